module tl1_tag_state
  import tl1_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               clear,

  input  logic                               tw_valid,
  input  logic [SET_BITS-1:0]                tw_set,
  input  logic [WAY_BITS-1:0]                tw_way,
  input  logic                               pending_valid,
  input  logic [SLOT_BITS-1:0]               pending_slot,
  input  logic [1:0]                         pending_sector,

  input  logic                               leave,
  input  logic [LINES*SLOT_BITS-1:0]         leave_slot,
  input  logic [LINES-1:0]                   leave_line_valid,
  input  logic                               done,

  input  logic [LINES*SET_BITS-1:0]          lookup_set,
  output logic [LINES*WAYS-1:0]              line_valid_row,
  output logic [LINES*WAYS*SECTORS-1:0]      absent_row,

  input  logic [LINES*SET_BITS-1:0]          victim_set,
  output logic [LINES*WAYS-1:0]              reference_row
);

  localparam int SLOTS = SETS * WAYS;

  logic [SLOTS-1:0]          line_valid;
  logic [SLOTS*SECTORS-1:0]  present;
  logic [SLOTS-1:0]          reference0;
  logic [SLOTS-1:0]          reference1;
  logic [SLOTS-1:0]          referenced;
  logic [SLOTS-1:0]          new_line;
  logic [SLOTS-1:0]          filled_line;
  logic [SECTORS-1:0]        filled_sector;
  logic [SLOTS*SECTORS-1:0]  new_sectors;
  logic [SLOTS*SECTORS-1:0]  filled;
  logic [SLOTS-1:0]          taken;
  logic                      current;
  logic [7:0]                count0;
  logic [7:0]                count1;
  logic                      retire0;
  logic                      retire1;
  logic                      release0;
  logic                      release1;

  function automatic int index(input logic [SET_BITS-1:0] set, input logic [WAY_BITS-1:0] way);
    return int'(set) * WAYS + int'(way) % WAYS;
  endfunction

  // slot decodes of the registered updates
  always_comb begin
    new_line = '0;
    filled_line = '0;
    taken = '0;
    if (tw_valid) begin
      new_line[index(tw_set, tw_way)] = 1'b1;
    end
    if (pending_valid) begin
      filled_line[index(pending_slot[SLOT_BITS-1 -: SET_BITS], pending_slot[WAY_BITS-1:0])] = 1'b1;
    end
    if (leave) begin
      for (int l = 0; l < LINES; l++) begin
        if (leave_line_valid[l]) begin
          taken[index(leave_slot[l*SLOT_BITS + WAY_BITS +: SET_BITS], leave_slot[l*SLOT_BITS +: WAY_BITS])] = 1'b1;
        end
      end
    end
  end

  assign filled_sector = SECTORS'(1) << pending_sector;

  for (genvar i = 0; i < SLOTS; i++) begin : g_sectors
    assign new_sectors[i*SECTORS +: SECTORS] = {SECTORS{new_line[i]}};
    assign filled[i*SECTORS +: SECTORS] = {SECTORS{filled_line[i]}} & filled_sector;
  end

  // a sector is present once it is pending or valid
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      line_valid <= '0;
      present <= '0;
    end else begin
      line_valid <= line_valid | new_line;
      present <= ~new_sectors & (present | filled);
    end
  end

  // a request sets its slots in the current reference plane, and the other plane is cleared and
  // made current once every request that set it is done
  assign retire0 = done & (current ? count0 != 8'd0 : count1 == 8'd0);
  assign retire1 = done & (current ? count0 == 8'd0 : count1 != 8'd0);
  assign release0 = current & (count0 == 8'd0);
  assign release1 = ~current & (count1 == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      reference0 <= '0;
      reference1 <= '0;
      current <= 1'b0;
      count0 <= 8'd0;
      count1 <= 8'd0;
    end else begin
      if (release0) begin
        reference0 <= '0;
      end else if (!current) begin
        reference0 <= reference0 | taken;
      end
      if (release1) begin
        reference1 <= '0;
      end else if (current) begin
        reference1 <= reference1 | taken;
      end
      count0 <= count0 + 8'({leave & ~current}) - 8'(retire0);
      count1 <= count1 + 8'({leave & current}) - 8'(retire1);
      if (release0 || release1) begin
        current <= ~current;
      end
    end
  end

  assign referenced = reference0 | reference1;

  // rows of the looked-up sets
  for (genvar l = 0; l < LINES; l++) begin : g_row
    logic [SET_BITS-1:0] lookup;
    logic [SET_BITS-1:0] victim;

    assign lookup = lookup_set[l*SET_BITS +: SET_BITS];
    assign victim = victim_set[l*SET_BITS +: SET_BITS];
    assign line_valid_row[l*WAYS +: WAYS] = line_valid[int'(lookup)*WAYS +: WAYS];
    assign absent_row[l*WAYS*SECTORS +: WAYS*SECTORS] = ~present[int'(lookup)*WAYS*SECTORS +: WAYS*SECTORS];
    assign reference_row[l*WAYS +: WAYS] = referenced[int'(victim)*WAYS +: WAYS];
  end

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // victim never referenced
  always @(posedge clk) begin
    if (!rst && checking && tw_valid) begin
      assert (!referenced[index(tw_set, tw_way)]);
    end
  end

endmodule

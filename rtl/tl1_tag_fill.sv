module tl1_tag_fill
  import tl1_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             allocate,
  input  logic [SLOT_BITS-1:0]             allocate_slot,
  input  logic [1:0]                       allocate_sector,
  output logic                             free_any,
  output logic [FILL_ID_BITS-1:0]          free_id,

  input  logic                             retire,
  input  logic [FILL_ID_BITS-1:0]          retire_id,

  input  logic [LINES*SET_BITS-1:0]        victim_set,
  output logic [LINES*WAYS-1:0]            pending_row,

  input  logic                             check_valid,
  input  logic [SLOT_BITS-1:0]             check_slot,

  output logic [5:0]                       count,
  output logic                             empty
);

  logic [FILL_ENTRIES-1:0]  busy;
  logic [SLOT_BITS-1:0]     slot [FILL_ENTRIES];
  logic [1:0]               sector [FILL_ENTRIES];
  logic                     retired;

  // lowest free entry
  always_comb begin
    free_id = '0;
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_id = FILL_ID_BITS'(e);
      end
    end
  end

  assign free_any = ~&busy;
  assign retired = retire & busy[retire_id];
  assign empty = ~|busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      count <= 6'd0;
    end else begin
      for (int e = 0; e < FILL_ENTRIES; e++) begin
        if (allocate && free_id == FILL_ID_BITS'(e)) begin
          busy[e] <= 1'b1;
        end else if (retired && retire_id == FILL_ID_BITS'(e)) begin
          busy[e] <= 1'b0;
        end
      end
      count <= count + 6'(allocate) - 6'(retired);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (allocate && free_id == FILL_ID_BITS'(e)) begin
        slot[e] <= allocate_slot;
        sector[e] <= allocate_sector;
      end
    end
  end

  // ways of each victim set with a pending sector
  for (genvar l = 0; l < LINES; l++) begin : g_row
    logic [WAYS-1:0] row;

    always_comb begin
      row = '0;
      for (int e = 0; e < FILL_ENTRIES; e++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (busy[e] && slot[e] == {victim_set[l*SET_BITS +: SET_BITS], WAY_BITS'(w)}) begin
            row[w] = 1'b1;
          end
        end
      end
    end

    assign pending_row[l*WAYS +: WAYS] = row;
  end

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // victim never pending, and a pending sector never allocated again
  always @(posedge clk) begin
    if (!rst && checking) begin
      for (int e = 0; e < FILL_ENTRIES; e++) begin
        assert (!(check_valid && busy[e] && slot[e] == check_slot));
        assert (!(allocate && busy[e] && slot[e] == allocate_slot && sector[e] == allocate_sector));
      end
    end
  end

endmodule

module tl1_tag_fifo
  import tl1_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               push,
  input  logic [LINES*SLOT_BITS-1:0]         push_slot,
  input  logic [LINES-1:0]                   push_line_valid,
  input  logic [LANES-1:0]                   push_lane_valid,
  input  logic [2*LANES-1:0]                 push_lane_line,
  input  logic [WORD_BITS*LANES-1:0]         push_lane_word,
  output logic                               full,
  output logic                               empty,

  output logic                               hd_valid,
  output logic [LINES*SLOT_BITS-1:0]         hd_slot,
  output logic [LINES-1:0]                   hd_line_valid,
  output logic [LANES-1:0]                   hd_lane_valid,
  output logic [2*LANES-1:0]                 hd_lane_line,
  output logic [WORD_BITS*LANES-1:0]         hd_lane_word,
  input  logic                               done,

  output logic [7:0]                         fifo_count
);

  localparam int ENTRY_BITS = LINES * SLOT_BITS + LINES + LANES + 2 * LANES + WORD_BITS * LANES;
  localparam int RAMS = 5;
  localparam int RAM_BITS = 64;
  localparam int POINTER_BITS = 7;

  logic [RAMS*RAM_BITS-1:0]    write_data;
  logic [RAMS*RAM_BITS-1:0]    read_data;
  logic [ENTRY_BITS-1:0]       head_entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       stored;
  logic [POINTER_BITS:0]       stored_next;
  logic [3:0]                  credits;
  logic                        reading;
  logic                        bypass;
  logic                        write;
  logic                        read;
  logic                        head_load;
  logic                        head_clk;

  assign write_data = {{(RAMS*RAM_BITS - ENTRY_BITS){1'b0}},
                       push_lane_word, push_lane_line, push_lane_valid, push_line_valid, push_slot};

  // bypass into the head register when nothing is stored or being read
  assign bypass = push & (stored == '0) & ~reading & (credits != 4'd0);
  assign write = push & ~bypass;
  assign read = (stored != '0) & (credits != 4'd0);
  assign stored_next = stored + (POINTER_BITS+1)'(write) - (POINTER_BITS+1)'(read);
  assign full = (stored == (POINTER_BITS+1)'(FIFO_DEPTH));
  assign empty = (stored == '0) & ~reading & ~hd_valid;

  for (genvar r = 0; r < RAMS; r++) begin : g_ram
    tl1_sram_rf128x64 u_sram (
      .clk           (clk),
      .write         (write),
      .write_address (write_pointer),
      .write_data    (write_data[r*RAM_BITS +: RAM_BITS]),
      .read          (read),
      .read_address  (read_pointer),
      .read_data     (read_data[r*RAM_BITS +: RAM_BITS])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      credits <= 4'(HEAD_CREDITS);
      reading <= 1'b0;
      hd_valid <= 1'b0;
      fifo_count <= 8'd0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write);
      read_pointer <= read_pointer + POINTER_BITS'(read);
      stored <= stored_next;
      credits <= credits - 4'(bypass | read) + 4'(done);
      reading <= read;
      hd_valid <= head_load;
      fifo_count <= 8'(stored_next) + 8'(read) + 8'(head_load);
    end
  end

  // head register
  assign head_load = bypass | reading;
  assign head_entry = bypass ? write_data[ENTRY_BITS-1:0] : read_data[ENTRY_BITS-1:0];

  tl1_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_gated   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {hd_lane_word, hd_lane_line, hd_lane_valid, hd_line_valid, hd_slot} <= head_entry;
  end

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // a head entry is sent only with a credit
  logic [3:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + 4'(hd_valid) - 4'(done);
    end
  end

  always @(posedge clk) begin
    if (!rst && checking) begin
      assert (!hd_valid || outstanding < 4'(HEAD_CREDITS));
      assert (credits <= 4'(HEAD_CREDITS));
    end
  end

endmodule

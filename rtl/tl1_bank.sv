module tl1_bank
  import tl1_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic          ps_valid,
  input  logic [159:0]  ps_lane_word,
  input  logic [31:0]   ps_row,
  input  logic [7:0]    gr_read,
  input  logic [23:0]   gr_line,
  input  logic [31:0]   gr_lanes,

  input  logic          wr_valid,
  input  logic [1:0]    wr_sector,
  input  logic [7:0]    wr_row,
  input  logic [4:0]    wr_id,
  input  logic [255:0]  wr_data,

  output logic [7:0]    rt_valid,
  output logic [39:0]   rt_id,
  output logic [31:0]   tx_mask,
  output logic [1023:0] tx_data
);

  localparam int SELECT_BITS = $clog2(BANKS) + 2;

  // size check, also at time 0 for a simulator that builds past elaboration messages
  if (BANKS < 4 || BANKS > 8) begin : g_size_check
    $fatal(1, "BANKS is %0d, but the bank mapping takes 4 to 8 banks", BANKS);
    initial begin
      $fatal(1, "BANKS is %0d, but the bank mapping takes 4 to 8 banks", BANKS);
    end
  end

  logic                         reset_n;
  logic                         pass_valid;
  logic                         pass_clock;
  logic [BANKS-1:0]             bank_read;
  logic [LANES*SELECT_BITS-1:0] pass_lane_word;
  logic [LINES*ROW_BITS-1:0]    pass_row;
  logic [LANES-1:0]             pass_lanes;
  logic [BANKS*128-1:0]         read_data;

  // chains are stitched after placement
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // pass register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_valid <= 1'b0;
      bank_read <= '0;
    end else begin
      pass_valid <= ps_valid;
      bank_read <= gr_read[BANKS-1:0];
    end
  end

  tl1_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (ps_valid),
    .test_enable (scan_en),
    .clk_gated   (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    pass_row <= ps_row;
    pass_lanes <= gr_lanes;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_word
    always_ff @(posedge pass_clock) begin
      pass_lane_word[lane*SELECT_BITS +: SELECT_BITS] <= ps_lane_word[lane*WORD_BITS +: SELECT_BITS];
    end
  end

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [1:0]          line;
    logic [ROW_BITS-1:0] line_row;
    logic [ROW_BITS-1:0] read_row;
    logic                load;
    logic [ROW_BITS-1:0] load_row;
    logic [127:0]        load_data;

    always_ff @(posedge pass_clock) begin
      line <= gr_line[3*bank +: 2];
    end

    assign line_row = pass_row[ROW_BITS*line +: ROW_BITS];

    if (BANKS == 8) begin : g_full
      assign read_row = line_row;
      assign load = wr_valid && (wr_sector == 2'(bank / 2));
      assign load_row = wr_row;
      assign load_data = wr_data[128*(bank%2) +: 128];
    end else if (BANKS == 4) begin : g_half
      logic half;

      always_ff @(posedge pass_clock) begin
        half <= gr_line[3*bank+2];
      end

      assign read_row = {line_row[ROW_BITS-1:1], half};
      assign load = wr_valid && (wr_sector[0] == 1'(bank / 2));
      assign load_row = {wr_row[ROW_BITS-1:1], wr_sector[1]};
      assign load_data = wr_data[128*(bank%2) +: 128];
    end else begin : g_mapped
      logic       half;
      logic [2:0] read_way;
      logic [2:0] read_start;
      logic [2:0] load_way;
      logic [5:0] load_first;
      logic       load_low;
      logic       load_high;

      always_ff @(posedge pass_clock) begin
        half <= gr_line[3*bank+2];
      end

      // bank word b of the line in way v is number 8v+b of its set, in order across the banks
      assign read_way = line_row[2:0];
      assign read_start = 3'((8 * int'(read_way)) / BANKS + int'(bank < (8 * int'(read_way)) % BANKS));
      assign read_row = {line_row[ROW_BITS-1:3], read_start + 3'(half)};

      assign load_way = wr_row[2:0];
      assign load_first = 6'(8 * int'(load_way) + 2 * int'(wr_sector));
      assign load_low = int'(load_first) % BANKS == bank;
      assign load_high = (int'(load_first) + 1) % BANKS == bank;
      assign load = wr_valid && (load_low || load_high);
      assign load_row = {wr_row[ROW_BITS-1:3], 3'((int'(load_first) + int'(load_high)) / BANKS)};
      assign load_data = wr_data[128*int'(load_high) +: 128];
    end

    tl1_bank_slice u_slice (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .load         (load),
      .load_row     (load_row),
      .load_id      (wr_id),
      .load_data    (load_data),
      .read         (bank_read[bank]),
      .read_row     (read_row),
      .read_data    (read_data[128*bank +: 128]),
      .retire_valid (rt_valid[bank]),
      .retire_id    (rt_id[FILL_ID_BITS*bank +: FILL_ID_BITS])
    );
  end

  if (BANKS < 8) begin : g_unused_banks
    assign rt_valid[7:BANKS] = '0;
    assign rt_id[39:FILL_ID_BITS*BANKS] = '0;
  end

  tl1_bank_texel_select u_texel_select (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .pass_valid (pass_valid),
    .lane_word  (pass_lane_word),
    .lanes      (pass_lanes),
    .read_data  (read_data),
    .tx_mask    (tx_mask),
    .tx_data    (tx_data)
  );

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  read_without_pass : assert property (@(posedge clk) disable iff (!reset_n || !checking) !((|bank_read) && !pass_valid));

endmodule

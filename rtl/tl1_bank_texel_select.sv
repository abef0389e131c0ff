module tl1_bank_texel_select
  import tl1_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 pass_valid,
  input  logic [LANES*($clog2(BANKS)+2)-1:0]   lane_word,
  input  logic [LANES-1:0]                     lanes,
  input  logic [BANKS*128-1:0]                 read_data,

  output logic [LANES-1:0]                     tx_mask,
  output logic [LANES*32-1:0]                  tx_data
);

  localparam int SELECT_BITS = $clog2(BANKS) + 2;

  logic                         read_valid;
  logic                         read_clock;
  logic [LANES*SELECT_BITS-1:0] read_lane_word;
  logic [LANES-1:0]             read_lanes;
  logic                         select_valid;
  logic                         select_clock;
  logic [LANES*SELECT_BITS-1:0] select_lane_word;
  logic [LANES-1:0]             select_lanes;
  logic                         output_live;
  logic                         output_clock;
  logic [31:0]                  words [BANKS*4];

  // lane fields beside the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pass_valid;
    end
  end

  tl1_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (scan_en),
    .clk_gated   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_lane_word <= lane_word;
    read_lanes <= lanes;
  end

  // lane fields beside the first select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  tl1_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .clk_gated   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_lane_word <= read_lane_word;
    select_lanes <= read_lanes;
  end

  // second select stage and output register
  for (genvar index = 0; index < BANKS * 4; index++) begin : g_word
    assign words[index] = read_data[32*index +: 32];
  end

  // the output register stays open one cycle after a pass to return to zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_live <= 1'b1;
    end else begin
      output_live <= select_valid;
    end
  end

  tl1_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (select_valid || output_live),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    tx_mask <= select_valid ? select_lanes : '0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SELECT_BITS-1:0] word;

    assign word = select_lane_word[lane*SELECT_BITS +: SELECT_BITS];

    always_ff @(posedge output_clock) begin
      tx_data[lane*32 +: 32] <= (select_valid && select_lanes[lane]) ? words[word] : '0;
    end
  end

endmodule

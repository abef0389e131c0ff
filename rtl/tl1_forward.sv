module tl1_forward
  import tl1_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  pass_valid,
  input  logic [LANES-1:0]                      pass_lanes,
  input  logic [$clog2(LANDING_DEPTH)-1:0]      pass_entry,
  input  logic [LANES-1:0][WORD_BITS-1:0]       pass_lane_word,

  output logic [$clog2(LANDING_DEPTH)-1:0]      read_entry,
  input  logic [255:0]                          read_data,
  output logic [LANDING_DEPTH-1:0]              reading,

  output logic [LANES-1:0]                      forward_mask,
  output logic [LANES-1:0][31:0]                forward_data
);

  localparam int LANDING_BITS = $clog2(LANDING_DEPTH);

  logic                          delay_valid;
  logic [LANES-1:0]              delay_lanes;
  logic [LANDING_BITS-1:0]       delay_entry;
  logic [LANES-1:0][2:0]         delay_word;
  logic                          wait_valid;
  logic [LANES-1:0]              wait_lanes;
  logic [LANES-1:0][2:0]         wait_word;
  logic [7:0][31:0]              wait_data;
  logic                          sector_valid;
  logic [LANES-1:0]              sector_lanes;
  logic [LANES-1:0][2:0]         sector_word;
  logic [7:0][31:0]              sector_data;
  logic                          south_valid;
  logic [LANES-1:0]              south_lanes;
  logic [LANES-1:0][2:0]         south_word;
  logic [7:0][31:0]              south_data;
  logic                          delay_clock;
  logic                          wait_clock;
  logic                          sector_clock;
  logic                          south_clock;

  // the landing entry is read two cycles after the pass, and held until then
  tl1_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (scan_en),
    .clk_gated   (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay_lanes <= pass_lanes;
    delay_entry <= pass_entry;
    for (int lane = 0; lane < LANES; lane++) begin
      delay_word[lane] <= pass_lane_word[lane][2:0];
    end
  end

  assign read_entry = delay_entry;

  tl1_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (delay_valid),
    .test_enable (scan_en),
    .clk_gated   (wait_clock)
  );

  always_ff @(posedge wait_clock) begin
    wait_lanes <= delay_lanes;
    wait_word <= delay_word;
    wait_data <= read_data;
  end

  tl1_clock_gate u_sector_gate (
    .clk         (clk),
    .enable      (wait_valid),
    .test_enable (scan_en),
    .clk_gated   (sector_clock)
  );

  always_ff @(posedge sector_clock) begin
    sector_lanes <= wait_lanes;
    sector_word <= wait_word;
    sector_data <= wait_data;
  end

  // south band copy, next to the lane merge
  tl1_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (sector_valid),
    .test_enable (scan_en),
    .clk_gated   (south_clock)
  );

  always_ff @(posedge south_clock) begin
    south_lanes <= sector_lanes;
    south_word <= sector_word;
    south_data <= sector_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      wait_valid <= 1'b0;
      sector_valid <= 1'b0;
      south_valid <= 1'b0;
    end else begin
      delay_valid <= pass_valid;
      wait_valid <= delay_valid;
      sector_valid <= wait_valid;
      south_valid <= sector_valid;
    end
  end

  for (genvar entry = 0; entry < LANDING_DEPTH; entry++) begin : g_reading
    assign reading[entry] = pass_valid && pass_entry == LANDING_BITS'(entry);
  end

  // word select per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign forward_mask[lane] = south_valid && south_lanes[lane];
    assign forward_data[lane] = forward_mask[lane] ? south_data[south_word[lane]] : '0;
  end

endmodule

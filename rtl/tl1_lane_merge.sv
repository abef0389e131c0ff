module tl1_lane_merge
  import tl1_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   pass_valid,
  input  logic                                   pass_last,
  input  logic [LANES-1:0]                       pass_lanes,

  input  logic [PARTITIONS-1:0][LANES-1:0]       tx_mask,
  input  logic [PARTITIONS-1:0][LANES*32-1:0]    tx_data,
  input  logic [LANES-1:0]                       forward_mask,
  input  logic [LANES-1:0][31:0]                 forward_data,

  output logic                                   tex_valid,
  output logic [LANES*32-1:0]                    tex_data,
  output logic [LANES-1:0]                       tex_mask,
  output logic                                   tex_last,
  output logic                                   busy
);

  localparam int DELAY = 4;

  logic [DELAY-1:0]              beat_valid;
  logic [DELAY-1:0]              beat_last;
  logic [DELAY:0][LANES-1:0]     expected;
  logic [LANES-1:0]              merged_mask;
  logic [LANES*32-1:0]           merged_data;
  logic                          output_clock;

  // beat timing follows the pass, five edges behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_last <= '0;
    end else begin
      beat_valid <= {beat_valid[DELAY-2:0], pass_valid};
      beat_last <= {beat_last[DELAY-2:0], pass_last};
    end
  end

  always_comb begin
    merged_mask = forward_mask;
    merged_data = forward_data;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      merged_mask = merged_mask | tx_mask[partition];
      merged_data = merged_data | tx_data[partition];
    end
  end

  // output register, captures the partitions' texel buses
  tl1_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat_valid[DELAY-1]),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    tex_data <= merged_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tex_valid <= 1'b0;
      tex_last <= 1'b0;
      tex_mask <= '0;
    end else begin
      tex_valid <= beat_valid[DELAY-1];
      tex_last <= beat_last[DELAY-1];
      tex_mask <= beat_valid[DELAY-1] ? merged_mask : '0;
    end
  end

  assign busy = pass_valid || (|beat_valid) || tex_valid;

  // lanes expected from the pass, for checking only
  always_ff @(posedge clk) begin
    expected <= {expected[DELAY-1:0], pass_lanes};
  end

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  beat_mask : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !tex_valid || tex_mask == expected[DELAY]);
  no_stray_lanes : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    beat_valid[DELAY-1] || merged_mask == '0);

endmodule

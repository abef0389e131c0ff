module tl1_clock_wrapper (
  input  logic clk,
  input  logic clk_axi_phase,
  input  logic test_mode,
  output logic clk_axi
);

  logic phase_sample;
  logic phase_q;
  logic test_mode_n;
  logic clk_axi_muxed;

  // The divider is clocked early so that clk_axi lines up with clk, which no port register may be. The
  // phase is therefore sampled at the port first, and the divider takes the inverted sample, which for the
  // alternating phase equals the phase one cycle back.
  // no reset, so clk_axi runs through every reset
  always_ff @(posedge clk) begin
    phase_sample <= clk_axi_phase;
    phase_q <= ~phase_sample;
  end

  assign test_mode_n = ~test_mode;

  // test mux, clk in scan shift
  AO22x2_ASAP7_75t_R u_clk_axi_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (phase_q),
    .B2 (test_mode_n),
    .Y  (clk_axi_muxed)
  );

  // generated clock source
  BUFx4_ASAP7_75t_R u_clk_axi_buf (
    .A (clk_axi_muxed),
    .Y (clk_axi)
  );

endmodule

module tl1_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       rst_n_top,
  output logic       rst_n_tag,
  output logic [3:0] rst_n_bank
);

  // one flip-flop per destination, placed near it
  always_ff @(posedge clk) begin
    rst_n_top <= rst_n;
    rst_n_tag <= rst_n;
    rst_n_bank <= {4{rst_n}};
  end

endmodule

module tl1_startup (
  input  logic clk,
  input  logic rst_n,
  output logic ports_open,
  output logic credits_open
);

  // rst_n here is one register behind the port, so count 0 falls in the second
  // cycle in which the port's rst_n is high: ports open in cycle 4, the first fill
  // credit leaves in cycle 16
  localparam int OPEN_COUNT = 1;
  localparam int CREDIT_COUNT = 12;

  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ports_open <= 1'b0;
      credits_open <= 1'b0;
    end else begin
      if (count != '1) begin
        count <= count + 1'b1;
      end
      ports_open <= ports_open || count >= 4'(OPEN_COUNT);
      credits_open <= credits_open || count >= 4'(CREDIT_COUNT);
    end
  end

endmodule

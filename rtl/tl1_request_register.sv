module tl1_request_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_port,
  input  logic         hold,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [155:0] req_line_addr,
  input  logic [3:0]   req_line_valid,
  input  logic [31:0]  req_lane_valid,
  input  logic [63:0]  req_lane_line,
  input  logic [159:0] req_lane_word,
  input  logic [1:0]   req_policy,
  output logic         lk_valid,
  input  logic         lk_ready,
  output logic [155:0] lk_line_addr,
  output logic [3:0]   lk_line_valid,
  output logic [31:0]  lk_lane_valid,
  output logic [63:0]  lk_lane_line,
  output logic [159:0] lk_lane_word,
  output logic [1:0]   lk_policy,
  output logic         accepted
);

  localparam int WIDTH = 156 + 4 + 32 + 64 + 160 + 2;

  logic             rst_n_q;
  logic             running;
  logic [WIDTH-1:0] request;
  logic [WIDTH-1:0] skid;
  logic [WIDTH-1:0] lookup;
  logic             skid_valid;
  logic             take;
  logic             lookup_free;
  logic             lookup_valid_next;
  logic             skid_valid_next;

  // either stage asserts the reset, the second releases it
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign running = rst_n & rst_n_q;

  assign request = {req_policy, req_lane_word, req_lane_line, req_lane_valid, req_line_valid, req_line_addr};
  assign take = req_valid & req_ready;
  assign lookup_free = ~lk_valid | lk_ready;

  assign lookup_valid_next = ~lookup_free | skid_valid | take;
  assign skid_valid_next = ~lookup_free & (skid_valid | take);

  // control
  always_ff @(posedge clk) begin
    if (!running) begin
      lk_valid <= 1'b0;
      skid_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      lk_valid <= lookup_valid_next;
      skid_valid <= skid_valid_next;
      accepted <= take;
    end
  end

  // ready takes the reset at the port, one edge ahead of the pipeline, so that
  // no request is taken at an edge that clears the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n_port || !running) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ~hold & ~skid_valid_next;
    end
  end

  // skid entry, filled only while the lookup register is stalled
  always_ff @(posedge clk) begin
    if (!skid_valid && !lookup_free) begin
      skid <= request;
    end
  end

  // lookup register
  always_ff @(posedge clk) begin
    if (lookup_free && (skid_valid || req_valid)) begin
      lookup <= skid_valid ? skid : request;
    end
  end

  assign {lk_policy, lk_lane_word, lk_lane_line, lk_lane_valid, lk_line_valid, lk_line_addr} = lookup;

endmodule

module tl1_tb_axi_master
  import tl1_tb_pkg::*;
(
  input  logic        drive_clk,
  input  logic        sample_clk,
  input  logic        clk_axi,
  input  logic [63:0] seed,
  output logic        s_axi_aresetn,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  localparam logic [31:0] ID_VALUE = {16'h544C, 7'd0, 1'(tl1_rev_pkg::REV_FINAL), 8'(tl1_pkg::BANKS)};

  logic [63:0] random_state = 64'd0;
  axi_op_t write_op;
  axi_op_t read_op;
  bit write_active = 1'b0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit read_active = 1'b0;
  bit ar_done = 1'b0;
  int reset_left = 0;
  bit reset_first = 1'b0;

  initial begin
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    write_op = '{default: '0};
    read_op = '{default: '0};
  end

  function automatic int unsigned below(int unsigned bound);
    random_state = random_state + 64'h9E3779B97F4A7C15;
    if (bound == 0) begin
      return 0;
    end
    return int'(mix64(random_state) % 64'(bound));
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // responses: SLVERR and zero data off the map, CONTROL reads zero, ID is fixed
  function automatic void finish_write(bit lost, logic [1:0] resp);
    axi_result_t result;
    if (!lost && resp != (register_mapped(write_op.addr) ? 2'b00 : 2'b10)) begin
      fail($sformatf("AXI write to %h: response %b", write_op.addr, resp));
    end
    result.lost = lost;
    result.resp = resp;
    result.data = '0;
    axi_write_results.push_back(result);
    write_active = 1'b0;
  endfunction

  function automatic void finish_read(bit lost, logic [1:0] resp, logic [31:0] data);
    axi_result_t result;
    if (!lost) begin
      if (resp != (register_mapped(read_op.addr) ? 2'b00 : 2'b10)) begin
        fail($sformatf("AXI read of %h: response %b", read_op.addr, resp));
      end
      if ((!register_mapped(read_op.addr) || register_word(read_op.addr) == REG_CONTROL) && data != 0) begin
        fail($sformatf("AXI read of %h returned %h, not zero", read_op.addr, data));
      end
      if (register_word(read_op.addr) == REG_ID && data != ID_VALUE) begin
        fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
      end
    end
    result.lost = lost;
    result.resp = resp;
    result.data = data;
    axi_read_results.push_back(result);
    read_active = 1'b0;
  endfunction

  function automatic void start_ops();
    if (!write_active && axi_write_ops.size() > 0) begin
      write_op = axi_write_ops.pop_front();
      write_active = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
    end
    if (!read_active && axi_read_ops.size() > 0) begin
      read_op = axi_read_ops.pop_front();
      read_active = 1'b1;
      ar_done = 1'b0;
    end
  endfunction

  // handshakes complete at the clk_axi edge that follows a low clk_axi cycle
  always @(posedge sample_clk) begin
    if (!clk_axi) begin
      if (!s_axi_aresetn) begin
        if (write_active) begin
          finish_write(1'b1, 2'b00);
        end
        if (read_active) begin
          finish_read(1'b1, 2'b00, '0);
        end
      end else begin
        if (s_axi_awvalid && s_axi_awready) begin
          aw_done = 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_done = 1'b1;
        end
        if (s_axi_bvalid && s_axi_bready && write_active && aw_done && w_done) begin
          finish_write(1'b0, s_axi_bresp);
        end
        if (s_axi_arvalid && s_axi_arready) begin
          ar_done = 1'b1;
        end
        if (s_axi_rvalid && s_axi_rready && read_active && ar_done) begin
          finish_read(1'b0, s_axi_rresp, s_axi_rdata);
        end
      end
    end
  end

  always @(posedge drive_clk) begin
    if (random_state == 64'd0) begin
      random_state = seed ^ 64'h4158_494D_4153_5400;
    end
    if (clk_axi) begin
      if (axi_reset_request > 0) begin
        reset_first = reset_left == 0;
        reset_left = axi_reset_request;
        axi_reset_request = 0;
      end
      if (reset_left > 0) begin
        reset_left--;
        s_axi_aresetn <= 1'b0;
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_arvalid <= 1'b0;
        // a master whose valids follow its reset a cycle late offers the next transfer in cycle 1
        if (reset_first && axi_offer_in_reset) begin
          start_ops();
          s_axi_awaddr <= write_op.addr;
          s_axi_wdata <= write_op.data;
          s_axi_wstrb <= write_op.strb;
          s_axi_araddr <= read_op.addr;
          s_axi_awvalid <= write_active && !aw_done;
          s_axi_wvalid <= write_active && !w_done;
          s_axi_arvalid <= read_active && !ar_done;
        end
        reset_first = 1'b0;
        // the readies are free in reset unless responses are held, and a response still shown in
        // its first cycle is ignored
        s_axi_bready <= !axi_hold_responses && below(2) == 1;
        s_axi_rready <= !axi_hold_responses && below(2) == 1;
      end else begin
        s_axi_aresetn <= 1'b1;
        start_ops();
        s_axi_awaddr <= write_op.addr;
        s_axi_wdata <= write_op.data;
        s_axi_wstrb <= write_op.strb;
        s_axi_araddr <= read_op.addr;
        s_axi_awvalid <= write_active && !aw_done
                         && (s_axi_awvalid || axi_eager || below(100) < axi_aw_percent);
        s_axi_wvalid <= write_active && !w_done
                        && (s_axi_wvalid || axi_eager || below(100) < axi_w_percent);
        s_axi_arvalid <= read_active && !ar_done
                         && (s_axi_arvalid || axi_eager || below(100) < axi_r_percent);
        s_axi_bready <= !axi_hold_responses && (axi_eager || below(100) < axi_b_percent);
        s_axi_rready <= !axi_hold_responses && (axi_eager || below(100) < axi_r_percent);
      end
    end
  end

endmodule

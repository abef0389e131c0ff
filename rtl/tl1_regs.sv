module tl1_regs (
  input  logic        clk,
  input  logic        clk_axi,
  input  logic        rst_n,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        ev_request,
  input  logic [4:0]  ev_hit_sectors,
  input  logic        ev_miss,
  input  logic        ev_fill,
  input  logic        ev_dropped,
  input  logic [5:0]  ev_forward_lanes,
  input  logic        ev_extra_pass,
  input  logic        st_idle,
  input  logic        st_inv_pending,
  input  logic [7:0]  st_fifo_count,
  input  logic [5:0]  st_fill_count,
  output logic        ctl_invalidate
);

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CONTROL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_REQUESTS = 4'd4;
  localparam logic [3:0] INDEX_HITS = 4'd5;
  localparam logic [3:0] INDEX_MISSES = 4'd6;
  localparam logic [3:0] INDEX_FILLS = 4'd7;
  localparam logic [3:0] INDEX_FORWARDS = 4'd8;
  localparam logic [3:0] INDEX_PASSES = 4'd9;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [31:0] ID_VALUE = {16'h544C, 7'd0, tl1_rev_pkg::REV_FINAL, 8'(tl1_pkg::BANKS)};
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  function automatic logic mapped(input logic [11:0] address);
    logic [3:0] index;
    index = address[5:2];
    mapped = address[11:6] == '0 && index != 4'd3 && index <= INDEX_PASSES;
  endfunction

  function automatic logic control(input logic [11:0] address);
    control = address[11:2] == CONTROL_ADDRESS[11:2];
  endfunction

  logic        aresetn_q;
  logic        axi_reset;
  logic        axi_tick;
  logic        core_ready;
  logic        port_open;

  logic        aw_take;
  logic        w_take;
  logic        aw_have;
  logic        w_have;
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        aw_control;
  logic        aw_error;
  logic        w_invalidate;
  logic        w_clear;
  logic        write_go;
  logic        write_control;
  logic        write_error;
  logic        write_invalidate;
  logic        write_clear;
  logic        bvalid_next;
  logic        invalidate_request;
  logic        clear_request;

  logic        ar_take;
  logic        rvalid_next;
  logic        read_request;
  logic [3:0]  read_index;
  logic        read_error;

  logic        rst_n_q;
  logic        running;
  logic        core_ready_q;
  logic        block_running;
  logic        tick_seen;
  logic        axi_slot;
  logic        read_seen;
  logic        invalidate_seen;
  logic        clear_seen;
  logic        clear_pulse;
  logic [31:0] register_value;
  logic [31:0] read_data;

  logic        event_request;
  logic [4:0]  event_hit_sectors;
  logic        event_miss;
  logic        event_fill;
  logic        event_dropped;
  logic [5:0]  event_forward_lanes;
  logic        event_extra_pass;
  logic [15:0] status;
  logic [31:0] count_requests;
  logic [31:0] count_hits;
  logic [31:0] count_misses;
  logic [31:0] count_fills;
  logic [31:0] count_forwards;
  logic [31:0] count_passes;
  logic [7:0]  count_dropped;

  // axi reset and phase
  always_ff @(posedge clk_axi) begin
    aresetn_q <= s_axi_aresetn;
  end

  // the tick restarts with the port, one edge before the registered reset,
  // so that core_ready is refreshed before the ready flip-flops open
  always_ff @(posedge clk_axi) begin
    if (!s_axi_aresetn) begin
      axi_tick <= 1'b0;
    end else begin
      axi_tick <= ~axi_tick;
    end
  end

  // the channels also follow the reset port directly, so that a handshake at
  // the first edge of a reset is dropped and the valids are low after it
  assign axi_reset = ~s_axi_aresetn | ~aresetn_q;
  assign port_open = s_axi_aresetn & aresetn_q & core_ready;

  // write channels
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign aw_have = aw_held | aw_take;
  assign w_have = w_held | w_take;
  assign write_go = aw_have & w_have;
  assign aw_held_next = aw_have & ~write_go;
  assign w_held_next = w_have & ~write_go;
  assign bvalid_next = write_go | (s_axi_bvalid & ~s_axi_bready);

  assign write_control = aw_take ? control(s_axi_awaddr) : aw_control;
  assign write_error = aw_take ? ~mapped(s_axi_awaddr) : aw_error;
  assign write_invalidate = w_take ? s_axi_wdata[0] & s_axi_wstrb[0] : w_invalidate;
  assign write_clear = w_take ? s_axi_wdata[1] & s_axi_wstrb[0] : w_clear;

  always_ff @(posedge clk_axi) begin
    if (aw_take) begin
      aw_control <= control(s_axi_awaddr);
      aw_error <= ~mapped(s_axi_awaddr);
    end
  end

  always_ff @(posedge clk_axi) begin
    if (w_take) begin
      w_invalidate <= s_axi_wdata[0] & s_axi_wstrb[0];
      w_clear <= s_axi_wdata[1] & s_axi_wstrb[0];
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      invalidate_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_awready <= port_open & ~aw_held_next & ~bvalid_next;
      s_axi_wready <= port_open & ~w_held_next & ~bvalid_next;
      s_axi_bvalid <= bvalid_next;
      if (write_go) begin
        s_axi_bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
      invalidate_request <= write_go & write_control & write_invalidate;
      clear_request <= write_go & write_control & write_clear;
    end
  end

  // read channels
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = read_request | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge clk_axi) begin
    if (ar_take) begin
      read_index <= s_axi_araddr[5:2];
      read_error <= ~mapped(s_axi_araddr);
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      read_request <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else begin
      read_request <= ar_take;
      s_axi_arready <= port_open & ~ar_take & ~rvalid_next;
      s_axi_rvalid <= rvalid_next;
      if (read_request) begin
        s_axi_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_request) begin
      s_axi_rdata <= read_error ? '0 : read_data;
    end
  end

  // core reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign running = rst_n & rst_n_q;

  // crossings into clk, edge detected so a two-cycle request acts once
  always_ff @(posedge clk) begin
    tick_seen <= axi_tick;
    read_seen <= read_request;
    invalidate_seen <= invalidate_request;
    clear_seen <= clear_request;
  end

  // values read on clk_axi change only in the first clk cycle of a clk_axi
  // cycle, or while the slave is in reset, so they are stable at every
  // clk_axi edge and simulation agrees with silicon on the crossing
  assign axi_slot = (axi_tick ^ tick_seen) | ~aresetn_q;

  always_ff @(posedge clk) begin
    if (axi_slot) begin
      core_ready <= running;
    end
  end

  // the clk side enters reset one edge after the clk_axi edge that closes the
  // port, so that no address or data is taken while it is in reset, and leaves
  // it with the core
  always_ff @(posedge clk) begin
    core_ready_q <= core_ready;
  end

  assign block_running = running | core_ready_q;

  always_ff @(posedge clk) begin
    if (read_request && !read_seen) begin
      read_data <= register_value;
    end
  end

  assign clear_pulse = clear_request & ~clear_seen;

  always_ff @(posedge clk) begin
    if (!block_running) begin
      ctl_invalidate <= 1'b0;
    end else begin
      ctl_invalidate <= invalidate_request & ~invalidate_seen;
    end
  end

  // event capture
  always_ff @(posedge clk) begin
    if (!block_running) begin
      event_request <= 1'b0;
      event_hit_sectors <= '0;
      event_miss <= 1'b0;
      event_fill <= 1'b0;
      event_dropped <= 1'b0;
      event_forward_lanes <= '0;
      event_extra_pass <= 1'b0;
    end else begin
      event_request <= ev_request;
      event_hit_sectors <= ev_hit_sectors;
      event_miss <= ev_miss;
      event_fill <= ev_fill;
      event_dropped <= ev_dropped;
      event_forward_lanes <= ev_forward_lanes;
      event_extra_pass <= ev_extra_pass;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!block_running || clear_pulse) begin
      count_requests <= '0;
      count_hits <= '0;
      count_misses <= '0;
      count_fills <= '0;
      count_forwards <= '0;
      count_passes <= '0;
      count_dropped <= '0;
    end else begin
      count_requests <= count_requests + 32'(event_request);
      count_hits <= count_hits + 32'(event_hit_sectors);
      count_misses <= count_misses + 32'(event_miss);
      count_fills <= count_fills + 32'(event_fill);
      count_forwards <= count_forwards + 32'(event_forward_lanes);
      count_passes <= count_passes + 32'(event_extra_pass);
      if (event_dropped && count_dropped != 8'hFF) begin
        count_dropped <= count_dropped + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    status <= {st_fill_count, st_fifo_count, st_inv_pending, st_idle};
  end

  // read select
  always_comb begin
    case (read_index)
      INDEX_ID: register_value = ID_VALUE;
      INDEX_CONTROL: register_value = '0;
      INDEX_STATUS: register_value = {count_dropped, 2'd0, status[15:2], 6'd0, status[1:0]};
      INDEX_REQUESTS: register_value = count_requests;
      INDEX_HITS: register_value = count_hits;
      INDEX_MISSES: register_value = count_misses;
      INDEX_FILLS: register_value = count_fills;
      INDEX_FORWARDS: register_value = count_forwards;
      INDEX_PASSES: register_value = count_passes;
      default: register_value = '0;
    endcase
  end

endmodule

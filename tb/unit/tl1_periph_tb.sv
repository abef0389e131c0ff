module tl1_periph_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time CLOCK_HALF = 424ps;
  localparam int REQUEST_BITS = 418;
  localparam int ENTRY_BITS = 48;
  localparam int TIMEOUT = 400;
  localparam int RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = {16'h544C, 7'd0, tl1_rev_pkg::REV_FINAL, 8'(tl1_pkg::BANKS)};

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t ps (cycle %0d): %s", $time, cycle, message);
    end
  endfunction

  // clocks and resets
  logic       clk = 1'b0;
  logic       clk_axi_phase = 1'b0;
  logic       clk_axi;
  logic       rst_n = 1'b0;
  logic       s_axi_aresetn = 1'b0;
  logic       rst_n_top;
  logic       rst_n_tag;
  logic [3:0] rst_n_bank;

  logic       probe_phase = 1'b0;
  logic       probe_test_mode = 1'b0;
  logic       probe_clk_axi;

  always #CLOCK_HALF clk = ~clk;

  always @(posedge clk) begin
    clk_axi_phase <= ~clk_axi_phase;
  end

  // request register
  logic                    hold = 1'b0;
  logic                    req_valid = 1'b0;
  logic                    req_ready;
  logic [REQUEST_BITS-1:0] req_bits = '0;
  logic                    lk_valid;
  logic                    lk_ready = 1'b0;
  wire  [REQUEST_BITS-1:0] lk_bits;
  logic                    accepted;

  // miss queue
  logic        fa_valid = 1'b0;
  logic [4:0]  fa_id = '0;
  logic [38:0] fa_line_addr = '0;
  logic [1:0]  fa_sector = '0;
  logic [1:0]  fa_policy = '0;
  logic        miss_valid;
  logic        miss_ready = 1'b0;
  logic [40:0] miss_addr;
  logic [4:0]  miss_id;
  logic [1:0]  miss_policy;
  logic        sent_valid;
  logic [4:0]  sent_id;

  // register block
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        ev_request = 1'b0;
  logic [4:0]  ev_hit_sectors = '0;
  logic        ev_miss = 1'b0;
  logic        ev_fill = 1'b0;
  logic        ev_dropped = 1'b0;
  logic [5:0]  ev_forward_lanes = '0;
  logic        ev_extra_pass = 1'b0;
  logic        st_idle = 1'b0;
  logic        st_inv_pending = 1'b0;
  logic [7:0]  st_fifo_count = '0;
  logic [5:0]  st_fill_count = '0;
  logic        ctl_invalidate;

  tl1_clock_wrapper u_clock (
    .clk           (clk),
    .clk_axi_phase (clk_axi_phase),
    .test_mode     (1'b0),
    .clk_axi       (clk_axi)
  );

  tl1_clock_wrapper u_clock_probe (
    .clk           (clk),
    .clk_axi_phase (probe_phase),
    .test_mode     (probe_test_mode),
    .clk_axi       (probe_clk_axi)
  );

  tl1_reset_tree u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_top  (rst_n_top),
    .rst_n_tag  (rst_n_tag),
    .rst_n_bank (rst_n_bank)
  );

  tl1_request_register u_request (
    .clk            (clk),
    .rst_n          (rst_n_top),
    .rst_n_port     (rst_n),
    .hold           (hold),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_line_addr  (req_bits[155:0]),
    .req_line_valid (req_bits[159:156]),
    .req_lane_valid (req_bits[191:160]),
    .req_lane_line  (req_bits[255:192]),
    .req_lane_word  (req_bits[415:256]),
    .req_policy     (req_bits[417:416]),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_line_addr   (lk_bits[155:0]),
    .lk_line_valid  (lk_bits[159:156]),
    .lk_lane_valid  (lk_bits[191:160]),
    .lk_lane_line   (lk_bits[255:192]),
    .lk_lane_word   (lk_bits[415:256]),
    .lk_policy      (lk_bits[417:416]),
    .accepted       (accepted)
  );

  tl1_miss_queue u_miss (
    .clk          (clk),
    .rst_n        (rst_n_top),
    .fa_valid     (fa_valid),
    .fa_id        (fa_id),
    .fa_line_addr (fa_line_addr),
    .fa_sector    (fa_sector),
    .fa_policy    (fa_policy),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_addr    (miss_addr),
    .miss_id      (miss_id),
    .miss_policy  (miss_policy),
    .sent_valid   (sent_valid),
    .sent_id      (sent_id)
  );

  tl1_regs u_regs (
    .clk              (clk),
    .clk_axi          (clk_axi),
    .rst_n            (rst_n_top),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .ev_request       (ev_request),
    .ev_hit_sectors   (ev_hit_sectors),
    .ev_miss          (ev_miss),
    .ev_fill          (ev_fill),
    .ev_dropped       (ev_dropped),
    .ev_forward_lanes (ev_forward_lanes),
    .ev_extra_pass    (ev_extra_pass),
    .st_idle          (st_idle),
    .st_inv_pending   (st_inv_pending),
    .st_fifo_count    (st_fifo_count),
    .st_fill_count    (st_fill_count),
    .ctl_invalidate   (ctl_invalidate)
  );

  // register map of the specification, decoded from address bits [11:2]
  function automatic bit address_mapped(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit address_control(input logic [11:0] address);
    return address[11:2] == 10'h001;
  endfunction

  function automatic logic [REQUEST_BITS-1:0] random_request();
    logic [447:0] value;
    for (int i = 0; i < 14; i++) begin
      value[i*32 +: 32] = $urandom();
    end
    return value[REQUEST_BITS-1:0];
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // test controls, changed at the falling edge of clk only
  int request_mode = 0;
  int request_valid_percent = 70;
  int lookup_ready_percent = 60;
  int hold_percent = 0;
  bit miss_on = 1'b0;
  int fa_percent = 50;
  int miss_ready_percent = 60;
  bit miss_stall = 1'b0;
  bit events_on = 1'b0;
  bit dropped_burst = 1'b0;
  bit expect_ready_cycle_four = 1'b0;
  bit checks_on = 1'b0;
  bit probe_checks = 1'b0;

  // reference state, updated at each rising edge of clk from the values before it
  int low_run = 0;
  int high_run = 0;
  logic rst_seen1 = 1'b0;
  logic rst_seen2 = 1'b0;
  bit flush_last = 1'b1;

  logic [REQUEST_BITS-1:0] request_queue [$];
  longint request_takes = 0;
  longint lookup_transfers = 0;
  bit hold_last = 1'b0;
  bit take_last = 1'b0;
  bit lookup_stall_last = 1'b0;
  logic [REQUEST_BITS-1:0] lookup_last;
  bit ready_four_seen = 1'b0;

  logic [ENTRY_BITS-1:0] miss_queue [$];
  int id_state [32];
  longint id_release [32];
  longint misses_sent = 0;
  longint allocations = 0;
  int miss_occupancy_max = 0;
  bit miss_transfer_last = 1'b0;
  bit miss_stall_last = 1'b0;
  logic [ENTRY_BITS-1:0] miss_last;

  int axi_low_run = 0;
  int axi_high_run = 0;
  bit axi_reset_q = 1'b0;
  bit model_aw = 1'b0;
  bit model_w = 1'b0;
  logic [11:0] model_aw_address;
  logic [31:0] model_w_data;
  logic [3:0] model_w_strobe;
  bit write_effect = 1'b0;
  bit write_invalidate = 1'b0;
  bit write_clear = 1'b0;
  bit write_optional = 1'b0;
  bit invalidate_due = 1'b0;
  bit invalidate_due_optional = 1'b0;
  bit clear_open = 1'b0;
  logic [1:0] response_queue [$];
  bit read_capture = 1'b0;
  logic [11:0] read_address;
  bit read_in_reset = 1'b0;
  logic [33:0] read_queue [$];
  logic [33:0] read_other_queue [$];
  bit read_free_queue [$];
  bit b_stall_last = 1'b0;
  logic [1:0] bresp_last;
  bit r_stall_last = 1'b0;
  logic [33:0] r_last;
  longint writes_accepted = 0;
  longint reads_accepted = 0;
  longint responses = 0;
  longint read_responses = 0;

  longint invalidate_expected = 0;
  longint invalidate_optional = 0;
  longint invalidate_seen = 0;
  bit invalidate_last = 1'b0;
  longint clear_expected = 0;

  logic [31:0] model_requests = '0;
  logic [31:0] model_hits = '0;
  logic [31:0] model_misses = '0;
  logic [31:0] model_fills = '0;
  logic [31:0] model_forwards = '0;
  logic [31:0] model_passes = '0;
  logic [7:0] model_dropped = '0;
  logic [22:0] model_events = '0;
  logic [31:0] shadow_requests = '0;
  logic [31:0] shadow_hits = '0;
  logic [31:0] shadow_misses = '0;
  logic [31:0] shadow_fills = '0;
  logic [31:0] shadow_forwards = '0;
  logic [31:0] shadow_passes = '0;
  logic [7:0] shadow_dropped = '0;
  logic [22:0] shadow_events = '0;
  logic [15:0] model_status = '0;

  longint aw_count = 0;
  longint w_count = 0;
  longint ar_count = 0;
  longint b_count = 0;
  longint r_count = 0;
  logic [1:0] b_seen;
  logic [33:0] r_seen;
  int request_ready_lag = 0;
  int miss_valid_lag = 0;
  int axi_ready_lag = 0;
  longint axi_edges = 0;
  longint first_edge_transfers = 0;
  longint first_edge_writes = 0;
  longint reads_in_reset = 0;
  int read_taken_after_core = 0;
  int read_taken_after_axi = 0;
  longint axi_edges_in_reset = 0;
  logic probe_phase_at_edge = 1'b0;
  logic probe_phase_before = 1'b0;
  logic phase_at_edge = 1'b0;

  // shadow: the counters as they would be without rst_n
  function automatic logic [31:0] model_register(input logic [11:0] address, input bit shadow);
    if (!address_mapped(address)) begin
      return '0;
    end
    case ({address[11:2], 2'b00})
      12'h000: return ID_VALUE;
      12'h008: return {shadow ? shadow_dropped : model_dropped, 2'd0, model_status[15:2], 6'd0, model_status[1:0]};
      12'h010: return shadow ? shadow_requests : model_requests;
      12'h014: return shadow ? shadow_hits : model_hits;
      12'h018: return shadow ? shadow_misses : model_misses;
      12'h01C: return shadow ? shadow_fills : model_fills;
      12'h020: return shadow ? shadow_forwards : model_forwards;
      12'h024: return shadow ? shadow_passes : model_passes;
      default: return '0;
    endcase
  endfunction

  always @(posedge clk) begin
    int low_now;
    int high_now;
    bit flush;
    bit axi_edge;
    int axi_low_now;
    int axi_high_now;
    bit aw_transfer;
    bit w_transfer;
    bit ar_transfer;
    bit clear_now;
    int free_count;
    int pick;
    logic [REQUEST_BITS-1:0] expected_request;
    logic [ENTRY_BITS-1:0] expected_entry;
    logic [ENTRY_BITS-1:0] entry;
    logic [33:0] expected_read;
    logic [33:0] other_read;
    bit read_free;
    logic [1:0] expected_response;

    cycle++;
    low_now = rst_n ? 0 : low_run + 1;
    high_now = rst_n ? high_run + 1 : 0;
    flush = !(rst_seen1 && rst_seen2);
    axi_edge = clk_axi_phase && !clk_axi;

    // reset tree
    if (cycle > 2) begin
      if (rst_n_top !== rst_seen1 || rst_n_tag !== rst_seen1 || rst_n_bank !== {4{rst_seen1}}) begin
        fail("reset tree output differs from rst_n one cycle earlier");
      end
    end

    // ports held low in and after rst_n
    if (checks_on) begin
      if (req_ready && (low_now >= 2 || (high_now >= 1 && high_now <= 3))) begin
        fail($sformatf("req_ready high with rst_n low for %0d or high for %0d cycles", low_now, high_now));
      end
      if (miss_valid && (low_now >= 3 || (high_now >= 1 && high_now <= 3))) begin
        fail($sformatf("miss_valid high with rst_n low for %0d or high for %0d cycles", low_now, high_now));
      end
    end
    if (checks_on && req_ready && low_now > request_ready_lag) begin
      request_ready_lag = low_now;
    end
    if (checks_on && miss_valid && low_now > miss_valid_lag) begin
      miss_valid_lag = low_now;
    end
    if (expect_ready_cycle_four && high_now == 4) begin
      ready_four_seen = 1'b1;
      if (req_ready !== 1'b1) begin
        fail("req_ready not high in cycle 4 after rst_n rose");
      end
    end

    // request register
    if (checks_on && hold_last && req_ready) begin
      fail("req_ready high in the cycle after hold");
    end
    if (checks_on && accepted !== (take_last && !flush_last)) begin
      fail("accepted does not follow the request transfer");
    end
    if (checks_on && lookup_stall_last && !flush_last && (lk_valid !== 1'b1 || lk_bits !== lookup_last)) begin
      fail("lookup register changed while stalled");
    end
    if (req_valid && req_ready) begin
      request_queue.push_back(req_bits);
      request_takes++;
    end
    if (checks_on && lk_valid && lk_ready) begin
      lookup_transfers++;
      if (request_queue.size() == 0) begin
        fail("lookup transfer without an accepted request");
      end else begin
        expected_request = request_queue.pop_front();
        if (lk_bits !== expected_request) begin
          fail("lookup bus differs from the accepted request");
        end
      end
    end
    hold_last = hold;
    take_last = req_valid && req_ready;
    lookup_stall_last = lk_valid && !lk_ready;
    lookup_last = lk_bits;

    // miss queue
    if (checks_on && sent_valid !== (miss_transfer_last && !flush_last)) begin
      fail("sent_valid does not follow the miss transfer");
    end
    if (checks_on && sent_valid && sent_id !== miss_last[45:41]) begin
      fail("sent_id differs from the transferred miss_id");
    end
    if (checks_on && sent_valid) begin
      if (id_state[sent_id] != 1) begin
        fail("sent_id not awaiting its miss");
      end
      id_state[sent_id] = 2;
      id_release[sent_id] = cycle + longint'($urandom_range(40, 1));
    end
    if (checks_on && miss_stall_last && !flush_last && (miss_valid !== 1'b1 || {miss_policy, miss_id, miss_addr} !== miss_last)) begin
      fail("miss port changed while stalled");
    end
    if (checks_on && miss_valid && miss_ready) begin
      misses_sent++;
      entry = {miss_policy, miss_id, miss_addr};
      if (miss_queue.size() == 0) begin
        fail("miss without an allocation");
      end else begin
        expected_entry = miss_queue.pop_front();
        if (entry !== expected_entry) begin
          fail($sformatf("miss %h differs from allocation %h", entry, expected_entry));
        end
      end
    end
    if (fa_valid && !flush) begin
      miss_queue.push_back({fa_policy, fa_id, fa_line_addr, fa_sector});
      allocations++;
    end
    if (miss_queue.size() > miss_occupancy_max) begin
      miss_occupancy_max = miss_queue.size();
    end
    miss_transfer_last = miss_valid && miss_ready;
    miss_stall_last = miss_valid && !miss_ready;
    miss_last = {miss_policy, miss_id, miss_addr};
    for (int i = 0; i < 32; i++) begin
      if (id_state[i] == 2 && id_release[i] <= cycle) begin
        id_state[i] = 0;
      end
    end

    // register block: a control write clears the counters one clk cycle after it is
    // taken and reaches the core with ctl_invalidate one cycle later. One taken in
    // clk_axi cycles 1 and 2 of rst_n, or acting while rst_n is low, may be dropped,
    // and the counters are then open until the reset has cleared them
    clear_now = 1'b0;
    if (invalidate_due) begin
      if (invalidate_due_optional || low_now >= 1) begin
        invalidate_optional++;
      end else begin
        invalidate_expected++;
      end
      invalidate_due = 1'b0;
    end
    if (write_effect) begin
      if (write_invalidate) begin
        invalidate_due = 1'b1;
        invalidate_due_optional = write_optional;
      end
      if (write_clear && (write_optional || low_now >= 1)) begin
        clear_open = 1'b1;
      end else if (write_clear && !flush) begin
        clear_expected++;
        clear_now = 1'b1;
      end
      write_effect = 1'b0;
    end
    if (flush_last && !flush) begin
      clear_open = 1'b0;
    end
    if (checks_on && ctl_invalidate === 1'b1) begin
      invalidate_seen++;
      if (invalidate_last) begin
        fail("ctl_invalidate high for two cycles");
      end
    end
    invalidate_last = ctl_invalidate === 1'b1;

    // register block: read capture one clk cycle after the address is taken; a read
    // taken in rst_n may still find the counters as they were before it
    if (read_capture) begin
      read_queue.push_back({address_mapped(read_address) ? OKAY : SLVERR, model_register(read_address, 1'b0)});
      read_other_queue.push_back({address_mapped(read_address) ? OKAY : SLVERR, model_register(read_address, read_in_reset)});
      read_free_queue.push_back(read_in_reset && clear_open);
      read_capture = 1'b0;
    end

    // register block: counters
    if (flush || clear_now) begin
      model_requests = '0;
      model_hits = '0;
      model_misses = '0;
      model_fills = '0;
      model_forwards = '0;
      model_passes = '0;
      model_dropped = '0;
    end else begin
      model_requests = model_requests + 32'(model_events[0]);
      model_hits = model_hits + 32'(model_events[5:1]);
      model_misses = model_misses + 32'(model_events[6]);
      model_fills = model_fills + 32'(model_events[7]);
      model_forwards = model_forwards + 32'(model_events[14:9]);
      model_passes = model_passes + 32'(model_events[15]);
      if (model_events[8] && model_dropped != 8'hFF) begin
        model_dropped = model_dropped + 1'b1;
      end
    end
    if (flush) begin
      model_events = '0;
    end else begin
      model_events = {7'd0, ev_extra_pass, ev_forward_lanes, ev_dropped, ev_fill, ev_miss, ev_hit_sectors, ev_request};
    end
    if (!flush) begin
      shadow_requests = model_requests;
      shadow_hits = model_hits;
      shadow_misses = model_misses;
      shadow_fills = model_fills;
      shadow_forwards = model_forwards;
      shadow_passes = model_passes;
      shadow_dropped = model_dropped;
    end else begin
      shadow_requests = shadow_requests + 32'(shadow_events[0]);
      shadow_hits = shadow_hits + 32'(shadow_events[5:1]);
      shadow_misses = shadow_misses + 32'(shadow_events[6]);
      shadow_fills = shadow_fills + 32'(shadow_events[7]);
      shadow_forwards = shadow_forwards + 32'(shadow_events[14:9]);
      shadow_passes = shadow_passes + 32'(shadow_events[15]);
      if (shadow_events[8] && shadow_dropped != 8'hFF) begin
        shadow_dropped = shadow_dropped + 1'b1;
      end
    end
    shadow_events = {7'd0, ev_extra_pass, ev_forward_lanes, ev_dropped, ev_fill, ev_miss, ev_hit_sectors, ev_request};
    model_status = {st_fill_count, st_fifo_count, st_inv_pending, st_idle};

    // register block: axi port at each clk_axi edge
    if (axi_edge) begin
      axi_edges++;
      if (!rst_n || !s_axi_aresetn) begin
        axi_edges_in_reset++;
      end
      aw_transfer = s_axi_awvalid && s_axi_awready;
      w_transfer = s_axi_wvalid && s_axi_wready;
      ar_transfer = s_axi_arvalid && s_axi_arready;
      aw_count += longint'(aw_transfer);
      w_count += longint'(w_transfer);
      ar_count += longint'(ar_transfer);
      if (s_axi_bvalid && s_axi_bready) begin
        b_count++;
        b_seen = s_axi_bresp;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_count++;
        r_seen = {s_axi_rresp, s_axi_rdata};
      end
      axi_low_now = s_axi_aresetn ? 0 : axi_low_run + 1;
      axi_high_now = s_axi_aresetn ? axi_high_run + 1 : 0;
      if (checks_on) begin
        if ((s_axi_awready || s_axi_wready || s_axi_arready) && (axi_low_now >= 2 || (axi_high_now >= 1 && axi_high_now <= 2))) begin
          fail($sformatf("AXI ready high with s_axi_aresetn low for %0d or high for %0d clk_axi cycles", axi_low_now, axi_high_now));
        end
        if ((s_axi_bvalid || s_axi_rvalid) && axi_low_now >= 2) begin
          fail($sformatf("AXI response valid with s_axi_aresetn low for %0d clk_axi cycles", axi_low_now));
        end
        if ((aw_transfer || w_transfer || ar_transfer) && axi_low_now >= 2) begin
          fail("AXI transfer after cycle 1 of s_axi_aresetn");
        end
        if ((s_axi_awready || s_axi_wready || s_axi_arready) && low_now > axi_ready_lag) begin
          axi_ready_lag = low_now;
        end
        if ((s_axi_awready || s_axi_wready || s_axi_arready) && (low_now >= 5 || (high_now >= 1 && high_now <= 5))) begin
          fail($sformatf("AXI ready high with rst_n low for %0d or high for %0d cycles", low_now, high_now));
        end
        if (b_stall_last && axi_reset_q && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_last)) begin
          fail("write response changed before bready");
        end
        if (r_stall_last && axi_reset_q && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_last)) begin
          fail("read response changed before rready");
        end
      end
      if ((aw_transfer || w_transfer || ar_transfer || (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) && axi_low_now == 1) begin
        first_edge_transfers++;
      end
      if ((aw_transfer || w_transfer) && (aw_transfer || model_aw) && (w_transfer || model_w) && axi_low_now == 1) begin
        first_edge_writes++;
      end
      if (ar_transfer) begin
        read_taken_after_core = high_now;
        read_taken_after_axi = axi_high_now;
      end
      // a handshake at the edge that ends cycle 1 of s_axi_aresetn is ignored
      if (!axi_reset_q || !s_axi_aresetn) begin
        model_aw = 1'b0;
        model_w = 1'b0;
        response_queue.delete();
        read_queue.delete();
        read_other_queue.delete();
        read_free_queue.delete();
      end else begin
        if (s_axi_bvalid && s_axi_bready) begin
          responses++;
          if (response_queue.size() == 0) begin
            fail("write response without a write");
          end else begin
            expected_response = response_queue.pop_front();
            if (s_axi_bresp !== expected_response) begin
              fail($sformatf("bresp %b, expected %b", s_axi_bresp, expected_response));
            end
          end
        end
        if (s_axi_rvalid && s_axi_rready) begin
          read_responses++;
          if (read_queue.size() == 0) begin
            fail("read response without a read");
          end else begin
            expected_read = read_queue.pop_front();
            other_read = read_other_queue.pop_front();
            read_free = read_free_queue.pop_front();
            if (read_free && s_axi_rresp === expected_read[33:32]) begin
              expected_read = {s_axi_rresp, s_axi_rdata};
            end
            if ({s_axi_rresp, s_axi_rdata} === other_read) begin
              expected_read = other_read;
            end
            if ({s_axi_rresp, s_axi_rdata} !== expected_read) begin
              fail($sformatf("read gave %b %h, expected %b %h", s_axi_rresp, s_axi_rdata, expected_read[33:32], expected_read[31:0]));
            end
          end
        end
        if (aw_transfer) begin
          model_aw = 1'b1;
          model_aw_address = s_axi_awaddr;
        end
        if (w_transfer) begin
          model_w = 1'b1;
          model_w_data = s_axi_wdata;
          model_w_strobe = s_axi_wstrb;
        end
        if (model_aw && model_w) begin
          writes_accepted++;
          response_queue.push_back(address_mapped(model_aw_address) ? OKAY : SLVERR);
          write_effect = 1'b1;
          write_optional = low_now >= 1 && low_now <= 4;
          write_invalidate = address_control(model_aw_address) && model_w_strobe[0] && model_w_data[0];
          write_clear = address_control(model_aw_address) && model_w_strobe[0] && model_w_data[1];
          model_aw = 1'b0;
          model_w = 1'b0;
        end
        if (ar_transfer) begin
          reads_accepted++;
          read_capture = 1'b1;
          read_address = s_axi_araddr;
          read_in_reset = low_now >= 1;
          reads_in_reset += longint'(read_in_reset);
        end
      end
      b_stall_last = s_axi_bvalid && !s_axi_bready;
      bresp_last = s_axi_bresp;
      r_stall_last = s_axi_rvalid && !s_axi_rready;
      r_last = {s_axi_rresp, s_axi_rdata};
      axi_reset_q = s_axi_aresetn;
      axi_low_run = axi_low_now;
      axi_high_run = axi_high_now;
    end

    low_run = low_now;
    high_run = high_now;
    flush_last = flush;
    if (flush) begin
      request_queue.delete();
      miss_queue.delete();
      for (int i = 0; i < 32; i++) begin
        id_state[i] = 0;
      end
    end
    rst_seen2 = rst_seen1;
    rst_seen1 = rst_n;
    probe_phase_at_edge <= probe_phase;
    probe_phase_before <= probe_phase_at_edge;
    phase_at_edge <= clk_axi_phase;

    // request stimulus
    if (request_mode != 0 && (req_valid && !req_ready)) begin
      req_valid <= 1'b1;
    end else if (request_mode == 1) begin
      req_valid <= 1'b1;
      req_bits <= random_request();
    end else if (request_mode == 2) begin
      req_valid <= chance(request_valid_percent);
      req_bits <= random_request();
    end else begin
      req_valid <= 1'b0;
    end
    lk_ready <= request_mode == 1 ? 1'b1 : chance(lookup_ready_percent);
    if (request_mode == 2 && hold_percent > 0) begin
      if (hold) begin
        hold <= !chance(20);
      end else begin
        hold <= chance(hold_percent);
      end
    end else begin
      hold <= 1'b0;
    end

    // allocation stimulus, only while the tag partition would be out of reset
    fa_valid <= 1'b0;
    if (miss_on && rst_n && high_now >= 4 && chance(fa_percent)) begin
      free_count = 0;
      for (int i = 0; i < 32; i++) begin
        if (id_state[i] == 0) begin
          free_count++;
        end
      end
      if (free_count > 0) begin
        pick = $urandom_range(free_count - 1);
        for (int i = 0; i < 32; i++) begin
          if (id_state[i] == 0) begin
            if (pick == 0) begin
              id_state[i] = 1;
              fa_valid <= 1'b1;
              fa_id <= 5'(i);
              fa_line_addr <= {$urandom(), 7'($urandom())};
              fa_sector <= 2'($urandom());
              fa_policy <= 2'($urandom());
            end
            pick--;
          end
        end
      end
    end
    miss_ready <= !miss_stall && chance(miss_ready_percent);

    // event stimulus
    if (events_on) begin
      ev_request <= chance(50);
      ev_hit_sectors <= 5'($urandom_range(16));
      ev_miss <= chance(30);
      ev_fill <= chance(30);
      ev_dropped <= chance(10);
      ev_forward_lanes <= 6'($urandom_range(32));
      ev_extra_pass <= chance(20);
      st_idle <= chance(50);
      st_inv_pending <= chance(50);
      st_fifo_count <= 8'($urandom());
      st_fill_count <= 6'($urandom_range(32));
    end else begin
      ev_request <= 1'b0;
      ev_hit_sectors <= '0;
      ev_miss <= 1'b0;
      ev_fill <= 1'b0;
      ev_dropped <= dropped_burst;
      ev_forward_lanes <= '0;
      ev_extra_pass <= 1'b0;
    end
  end

  // clock wrapper, checked in the middle of each half cycle
  always @(negedge clk) begin
    if (cycle > 2 && clk_axi !== phase_at_edge) begin
      fail("clk_axi differs from clk_axi_phase sampled at the last clk edge");
    end
    if (probe_checks) begin
      if (probe_test_mode && probe_clk_axi !== 1'b0) begin
        fail("test mode: clk_axi high while clk low");
      end
      if (!probe_test_mode && probe_clk_axi !== !probe_phase_before) begin
        fail("probe clk_axi differs from the inverse of the phase sampled one edge earlier");
      end
    end
  end

  always @(posedge clk) begin
    #(CLOCK_HALF / 2);
    if (probe_checks) begin
      if (probe_test_mode && probe_clk_axi !== 1'b1) begin
        fail("test mode: clk_axi low while clk high");
      end
      if (!probe_test_mode && probe_clk_axi !== !probe_phase_before) begin
        fail("probe clk_axi differs from the inverse of the phase sampled one edge earlier");
      end
    end
  end

  longint probe_edges = 0;

  always @(posedge probe_clk_axi) begin
    probe_edges++;
  end

  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_clocks(input int count);
    repeat (count) @(negedge clk_axi);
  endtask

  // axi master, driven at the falling edge of clk_axi because a process woken
  // by the derived clock races with its flip-flops in simulation; transfers
  // are taken from the monitor's counts; valids drop when s_axi_aresetn falls
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int gap, input int bready_delay,
                           output logic [1:0] response, output bit done);
    bit aw_done;
    bit w_done;
    int step;
    int delay;
    longint aw_start;
    longint w_start;
    longint b_start;
    aw_done = 1'b0;
    w_done = 1'b0;
    step = 0;
    delay = bready_delay;
    done = 1'b0;
    response = 2'bxx;
    aw_start = aw_count;
    w_start = w_count;
    while (!(aw_done && w_done)) begin
      if (!aw_done && (order != 2 || step >= gap)) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= address;
      end
      if (!w_done && (order != 1 || step >= gap)) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= data;
        s_axi_wstrb <= strobe;
      end
      @(negedge clk_axi);
      step++;
      if (!s_axi_aresetn) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        return;
      end
      if (aw_count != aw_start) begin
        aw_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (w_count != w_start) begin
        w_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (step > TIMEOUT) begin
        fail("write address or data not accepted");
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        return;
      end
    end
    step = 0;
    b_start = b_count;
    forever begin
      s_axi_bready <= delay == 0;
      @(negedge clk_axi);
      step++;
      if (!s_axi_aresetn) begin
        s_axi_bready <= 1'b0;
        return;
      end
      if (b_count != b_start) begin
        response = b_seen;
        done = 1'b1;
        break;
      end
      if (s_axi_bvalid && delay > 0) begin
        delay--;
      end
      if (step > TIMEOUT) begin
        fail("no write response");
        break;
      end
    end
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int rready_delay,
                          output logic [31:0] data, output logic [1:0] response, output bit done);
    int step;
    int delay;
    longint ar_start;
    longint r_start;
    step = 0;
    delay = rready_delay;
    done = 1'b0;
    data = 'x;
    response = 2'bxx;
    ar_start = ar_count;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    forever begin
      @(negedge clk_axi);
      step++;
      if (!s_axi_aresetn) begin
        s_axi_arvalid <= 1'b0;
        return;
      end
      if (ar_count != ar_start) begin
        s_axi_arvalid <= 1'b0;
        break;
      end
      if (step > TIMEOUT) begin
        fail("read address not accepted");
        s_axi_arvalid <= 1'b0;
        return;
      end
    end
    step = 0;
    r_start = r_count;
    forever begin
      s_axi_rready <= delay == 0;
      @(negedge clk_axi);
      step++;
      if (!s_axi_aresetn) begin
        s_axi_rready <= 1'b0;
        return;
      end
      if (r_count != r_start) begin
        data = r_seen[31:0];
        response = r_seen[33:32];
        done = 1'b1;
        break;
      end
      if (s_axi_rvalid && delay > 0) begin
        delay--;
      end
      if (step > TIMEOUT) begin
        fail("no read response");
        break;
      end
    end
    s_axi_rready <= 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int order, input int gap, input int bready_delay, input logic [1:0] expected);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, order, gap, bready_delay, response, done);
    if (!done || response !== expected) begin
      fail($sformatf("write %h: response %b done %0d, expected %b", address, response, done, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input int rready_delay,
                             input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi_read(address, rready_delay, data, response, done);
    if (!done || response !== expected || data !== expected_data) begin
      fail($sformatf("read %h: %h %b done %0d, expected %h %b", address, data, response, done, expected_data, expected));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, 0, data, response, done);
    if (!done || response !== OKAY) begin
      fail($sformatf("read %h failed", address));
    end
  endtask

  // resets at their minimum length; s_axi_aresetn changes between clk_axi edges
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    clocks(length);
    rst_n = 1'b1;
  endtask

  // with keep, the master drives its valids and readies on through cycle 1 of the reset
  task automatic axi_reset(input int length, input bit keep = 1'b0);
    @(negedge clk_axi);
    #1;
    s_axi_aresetn = 1'b0;
    if (keep) begin
      @(negedge clk_axi);
      #1;
      length--;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (length) @(negedge clk_axi);
    #1;
    s_axi_aresetn = 1'b1;
  endtask

  // each check judges the pulses since the one before
  longint checked_seen = 0;
  longint checked_expected = 0;
  longint checked_optional = 0;

  task automatic check_invalidates(input string where);
    longint seen;
    longint due;
    longint optional;
    clocks(6);
    seen = invalidate_seen - checked_seen;
    due = invalidate_expected - checked_expected;
    optional = invalidate_optional - checked_optional;
    if (seen < due || seen > due + optional) begin
      fail($sformatf("%s: %0d ctl_invalidate pulses, expected %0d and up to %0d that rst_n may drop",
                     where, seen, due, optional));
    end
    checked_seen = invalidate_seen;
    checked_expected = invalidate_expected;
    checked_optional = invalidate_optional;
  endtask

  task automatic drain_axi();
    axi_clocks(4);
    if (response_queue.size() != 0 || read_queue.size() != 0) begin
      fail("AXI responses outstanding");
    end
  endtask

  task automatic test_clock_wrapper();
    longint start;
    @(negedge clk);
    probe_test_mode = 1'b0;
    clocks(2);
    probe_checks = 1'b1;
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      probe_phase = 1'($urandom());
    end
    @(negedge clk);
    probe_phase = 1'b0;
    clocks(2);
    start = probe_edges;
    for (int i = 0; i < 100; i++) begin
      @(negedge clk);
      probe_phase = ~probe_phase;
    end
    clocks(2);
    if (probe_edges - start != 50) begin
      fail($sformatf("probe clk_axi gave %0d edges in 100 clk cycles", probe_edges - start));
    end
    probe_checks = 1'b0;
    probe_test_mode = 1'b1;
    clocks(2);
    probe_checks = 1'b1;
    start = probe_edges;
    for (int i = 0; i < 100; i++) begin
      @(negedge clk);
      probe_phase = 1'($urandom());
    end
    if (probe_edges - start != 100) begin
      fail($sformatf("test mode clk_axi gave %0d edges in 100 clk cycles", probe_edges - start));
    end
    probe_checks = 1'b0;
    probe_test_mode = 1'b0;
    clocks(2);
    probe_checks = 1'b1;
    clocks(20);
    probe_checks = 1'b0;
  endtask

  task automatic test_registers();
    longint previous;

    read_expect(12'h000, 0, ID_VALUE, OKAY);
    read_expect(12'h004, 3, 32'h0, OKAY);
    read_expect(12'h00C, 0, 32'h0, SLVERR);
    read_expect(12'h028, 2, 32'h0, SLVERR);
    read_expect(12'h040, 0, 32'h0, SLVERR);
    read_expect(12'hFFC, 1, 32'h0, SLVERR);
    read_expect(12'h00F, 0, 32'h0, SLVERR);
    read_expect(12'h029, 1, 32'h0, SLVERR);
    read_expect(12'hFFF, 0, 32'h0, SLVERR);
    write_expect(12'h00C, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, SLVERR);
    write_expect(12'h100, 32'h3, 4'hF, 1, 2, 1, SLVERR);
    write_expect(12'h804, 32'h3, 4'hF, 2, 3, 0, SLVERR);
    write_expect(12'h00D, 32'h3, 4'hF, 0, 0, 0, SLVERR);
    write_expect(12'h807, 32'h3, 4'hF, 1, 1, 0, SLVERR);
    write_expect(12'h000, 32'h0, 4'hF, 0, 0, 0, OKAY);
    write_expect(12'h003, 32'h3, 4'hF, 2, 1, 0, OKAY);
    read_expect(12'h000, 0, ID_VALUE, OKAY);
    check_invalidates("unmapped writes");

    // every byte address of a word reads its register
    for (int offset = 0; offset < 4; offset++) begin
      read_expect(12'h000 + 12'(offset), offset, ID_VALUE, OKAY);
      read_expect(12'h004 + 12'(offset), 0, 32'h0, OKAY);
      read_expect(12'h024 + 12'(offset), 0, 32'h0, OKAY);
    end

    // status inputs
    @(negedge clk);
    st_idle = 1'b1;
    st_inv_pending = 1'b0;
    st_fifo_count = 8'hA5;
    st_fill_count = 6'h2C;
    clocks(3);
    for (int offset = 0; offset < 4; offset++) begin
      read_expect(12'h008 + 12'(offset), 0, {8'd0, 2'd0, 6'h2C, 8'hA5, 6'd0, 1'b0, 1'b1}, OKAY);
    end

    // invalidate in every channel order, with response back-pressure
    for (int order = 0; order < 3; order++) begin
      for (int gap = 0; gap < 4; gap++) begin
        previous = invalidate_seen;
        write_expect(12'h004 + 12'(gap), 32'h1, 4'h1, order, gap, gap * 2, OKAY);
        clocks(4);
        if (invalidate_seen - previous != 1) begin
          fail($sformatf("order %0d gap %0d: %0d ctl_invalidate pulses", order, gap, invalidate_seen - previous));
        end
      end
    end
    previous = invalidate_seen;
    write_expect(12'h004, 32'h1, 4'hE, 0, 0, 0, OKAY);
    write_expect(12'h004, 32'h2, 4'h1, 0, 0, 0, OKAY);
    write_expect(12'h004, 32'hFFFF_FFFE, 4'hF, 1, 1, 0, OKAY);
    clocks(4);
    if (invalidate_seen != previous) begin
      fail("ctl_invalidate without bit 0 and its strobe");
    end
    for (int i = 0; i < 6; i++) begin
      write_expect(12'h004, 32'h3, 4'h1, i % 3, 0, 0, OKAY);
    end
    check_invalidates("back-to-back writes");
    if (invalidate_seen - previous != 6) begin
      fail("back-to-back invalidate writes lost");
    end

    // read back-pressure and a read beside a write
    for (int delay = 0; delay < 6; delay++) begin
      read_expect(12'h000, delay, ID_VALUE, OKAY);
    end
    fork
      write_expect(12'h004, 32'h1, 4'h1, 1, 3, 5, OKAY);
      read_expect(12'h000, 4, ID_VALUE, OKAY);
    join
    fork
      write_expect(12'h030, 32'h1, 4'h1, 2, 1, 0, SLVERR);
      read_expect(12'h008, 1, {8'd0, 2'd0, 6'h2C, 8'hA5, 6'd0, 1'b0, 1'b1}, OKAY);
    join
    check_invalidates("register access");
    drain_axi();
  endtask

  task automatic test_counters();
    logic [31:0] data;
    logic [11:0] address;
    @(negedge clk);
    events_on = 1'b1;
    for (int i = 0; i < 60; i++) begin
      address = 12'h010 + 12'(4 * $urandom_range(5));
      if (i % 7 == 0) begin
        address = 12'h008;
      end
      read_value(address, data);
      axi_clocks($urandom_range(6));
    end
    // clear under traffic
    for (int i = 0; i < 4; i++) begin
      write_expect(12'h004, 32'h2, 4'h1, i % 3, 1, 0, OKAY);
      read_value(12'h010, data);
      read_value(12'h020, data);
    end
    @(negedge clk);
    events_on = 1'b0;
    clocks(4);
    write_expect(12'h004, 32'h2, 4'h1, 0, 0, 0, OKAY);
    for (int i = 0; i < 6; i++) begin
      read_expect(12'h010 + 12'(4 * i), 0, 32'h0, OKAY);
    end
    // dropped count saturates
    @(negedge clk);
    dropped_burst = 1'b1;
    clocks(300);
    dropped_burst = 1'b0;
    clocks(4);
    read_value(12'h008, data);
    if (data[31:24] !== 8'hFF) begin
      fail($sformatf("dropped count %0d after 300 drops", data[31:24]));
    end
    write_expect(12'h004, 32'h2, 4'h1, 0, 0, 0, OKAY);
    read_value(12'h008, data);
    if (data[31:24] !== 8'h00) begin
      fail("dropped count not cleared");
    end
    drain_axi();
  endtask

  // counters across the carry into bit 31 and across the wrap; no run comes near 2^31 events, so
  // each counter and its reference are loaded 16 events short of the carry while events are off
  task automatic load_counters(input logic [31:0] value);
    @(negedge clk);
    force u_regs.count_requests = value;
    force u_regs.count_hits = value;
    force u_regs.count_misses = value;
    force u_regs.count_fills = value;
    force u_regs.count_forwards = value;
    force u_regs.count_passes = value;
    model_requests = value;
    model_hits = value;
    model_misses = value;
    model_fills = value;
    model_forwards = value;
    model_passes = value;
    @(negedge clk);
    release u_regs.count_requests;
    release u_regs.count_hits;
    release u_regs.count_misses;
    release u_regs.count_fills;
    release u_regs.count_forwards;
    release u_regs.count_passes;
  endtask

  task automatic test_counter_wrap();
    logic [31:0] data;
    logic [31:0] start;
    @(negedge clk);
    events_on = 1'b0;
    clocks(4);
    for (int round = 0; round < 2; round++) begin
      start = round == 0 ? 32'h7FFF_FFF0 : 32'hFFFF_FFF0;
      load_counters(start);
      for (int i = 0; i < 6; i++) begin
        read_value(12'h010 + 12'(4 * i), data);
      end

      // reads under traffic, then each counter once more after the carry
      @(negedge clk);
      events_on = 1'b1;
      for (int i = 0; i < 40; i++) begin
        read_value(12'h010 + 12'(4 * $urandom_range(5)), data);
      end
      @(negedge clk);
      events_on = 1'b0;
      clocks(4);
      for (int i = 0; i < 6; i++) begin
        read_value(12'h010 + 12'(4 * i), data);
        if (data[31] != !start[31]) begin
          fail($sformatf("counter %h at %h has not crossed bit 31 from %h", 12'h010 + 12'(4 * i), data, start));
        end
      end
    end
    write_expect(12'h004, 32'h2, 4'h1, 0, 0, 0, OKAY);
    drain_axi();
  endtask

  task automatic test_request_register();
    longint start;
    // full rate
    @(negedge clk);
    request_mode = 1;
    clocks(20);
    start = request_takes;
    clocks(500);
    if (request_takes - start != 500) begin
      fail($sformatf("%0d requests in 500 cycles at full rate", request_takes - start));
    end
    // random lookup back-pressure and hold
    request_mode = 2;
    request_valid_percent = 85;
    lookup_ready_percent = 60;
    hold_percent = 5;
    clocks(3000);
    lookup_ready_percent = 95;
    request_valid_percent = 100;
    hold_percent = 0;
    clocks(500);
    request_mode = 0;
    lookup_ready_percent = 100;
    clocks(10);
    if (request_queue.size() != 0 || lk_valid) begin
      fail("request register not drained");
    end
    $display("request register: %0d accepted, %0d sent", request_takes, lookup_transfers);
  endtask

  task automatic test_miss_queue();
    // random allocation and back-pressure
    @(negedge clk);
    miss_on = 1'b1;
    fa_percent = 60;
    miss_ready_percent = 50;
    clocks(3000);
    // fill all 32 entries, then drain
    fa_percent = 100;
    miss_stall = 1'b1;
    clocks(80);
    miss_stall = 1'b0;
    miss_ready_percent = 30;
    clocks(400);
    miss_on = 1'b0;
    miss_ready_percent = 100;
    clocks(40);
    if (miss_queue.size() != 0 || miss_valid) begin
      fail("miss queue not drained");
    end
    if (miss_occupancy_max < 32) begin
      fail($sformatf("miss queue reached only %0d entries", miss_occupancy_max));
    end
    $display("miss queue: %0d allocations, %0d misses, %0d entries at most", allocations, misses_sent, miss_occupancy_max);
  endtask

  task automatic traffic(input bit enable);
    @(negedge clk);
    request_mode = enable ? 2 : 0;
    request_valid_percent = 80;
    lookup_ready_percent = 70;
    hold_percent = enable ? 3 : 0;
    miss_on = enable;
    fa_percent = 40;
    miss_ready_percent = 60;
    events_on = enable;
  endtask

  // rst_n alone: the axi side completes what it took, the counters clear
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    traffic(1'b1);
    clocks(100);
    fork
      begin
        axi_write(12'h004, 32'h1, 4'h1, 1, 30, 0, response, done);
        if (!done || response !== OKAY) begin
          fail("write across rst_n not completed");
        end
      end
      begin
        axi_clocks(4);
        core_reset(RESET_CYCLES);
      end
    join
    read_value(12'h010, data);
    clocks(50);
    // a response held across rst_n
    fork
      begin
        axi_write(12'h000, 32'h0, 4'hF, 0, 0, 40, response, done);
        if (!done || response !== OKAY) begin
          fail("response held across rst_n lost");
        end
      end
      begin
        axi_clocks(6);
        core_reset(RESET_CYCLES);
      end
    join
    // counters cleared, and a read waiting through rst_n is taken when the port opens
    @(negedge clk);
    events_on = 1'b0;
    clocks(4);
    read_value(12'h018, data);
    if (data == 0) begin
      fail("no misses counted before rst_n");
    end
    fork
      core_reset(RESET_CYCLES);
      begin
        clocks(6);
        read_expect(12'h018, 0, 32'h0, OKAY);
      end
    join
    if (read_taken_after_core != 6 && read_taken_after_core != 7) begin
      fail($sformatf("read waiting through rst_n taken in cycle %0d after it", read_taken_after_core));
    end
    for (int i = 0; i < 6; i++) begin
      read_expect(12'h010 + 12'(4 * i), 0, 32'h0, OKAY);
    end
    traffic(1'b0);
    clocks(20);
    check_invalidates("rst_n alone");
    drain_axi();
  endtask

  // s_axi_aresetn alone: counters stay, a half-taken write is lost
  task automatic test_axi_reset();
    logic [31:0] previous;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint invalidates;
    traffic(1'b1);
    clocks(200);
    traffic(1'b0);
    clocks(6);
    read_value(12'h010, previous);
    if (previous == 0) begin
      fail("no requests counted previous the AXI reset test");
    end
    invalidates = invalidate_seen;
    fork
      begin
        axi_write(12'h004, 32'h3, 4'h1, 1, 100, 0, response, done);
        if (done) begin
          fail("write completed across s_axi_aresetn");
        end
      end
      begin
        axi_clocks(5);
        axi_reset(AXI_RESET_CYCLES);
      end
    join
    // access in the first cycle after the reset, taken in cycle 3 after it
    read_expect(12'h010, 0, previous, OKAY);
    if (read_taken_after_axi != 3) begin
      fail($sformatf("read offered after s_axi_aresetn taken in clk_axi cycle %0d after it", read_taken_after_axi));
    end
    clocks(6);
    if (invalidate_seen != invalidates) begin
      fail("half-taken write acted");
    end
    write_expect(12'h004, 32'h1, 4'h1, 0, 0, 0, OKAY);
    check_invalidates("s_axi_aresetn alone");
    read_value(12'h010, data);
    if (data != previous) begin
      fail("counters changed by s_axi_aresetn");
    end
    drain_axi();
  endtask

  task automatic test_joint_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    traffic(1'b1);
    clocks(150);
    @(negedge clk);
    events_on = 1'b0;
    clocks(4);
    read_value(12'h014, data);
    if (data == 0) begin
      fail("no hit sectors counted before the joint reset");
    end
    fork
      begin
        axi_write(12'h004, 32'h1, 4'h1, 2, 60, 0, response, done);
        if (done) begin
          fail("write completed across both resets");
        end
      end
      begin
        axi_clocks(3);
        fork
          core_reset(RESET_CYCLES);
          axi_reset(AXI_RESET_CYCLES);
        join
      end
    join
    for (int i = 0; i < 6; i++) begin
      read_expect(12'h010 + 12'(4 * i), 0, 32'h0, OKAY);
      if (i == 0 && read_taken_after_core != 6 && read_taken_after_core != 7) begin
        fail($sformatf("read after both resets taken in cycle %0d after rst_n", read_taken_after_core));
      end
    end
    read_value(12'h008, data);
    if (data[31:24] != 0) begin
      fail("dropped count not cleared by rst_n");
    end
    clocks(100);
    traffic(1'b0);
    clocks(20);
    check_invalidates("both resets");
    drain_axi();
  endtask

  // each reset at every clk cycle of a control write
  task automatic test_reset_offsets();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint start;
    for (int offset = 0; offset < 14; offset++) begin
      for (int order = 0; order < 3; order++) begin
        fork
          axi_write(12'h004, 32'h3, 4'h1, order, 1, 0, response, done);
          begin
            clocks(offset);
            core_reset(RESET_CYCLES);
          end
        join
        clocks(8);
        write_expect(12'h004, 32'h1, 4'h1, 0, 0, 0, OKAY);
      end
    end
    check_invalidates("rst_n at each offset");
    for (int offset = 0; offset < 7; offset++) begin
      for (int order = 0; order < 3; order++) begin
        fork
          axi_write(12'h004, 32'h1, 4'h1, order, 1, 1, response, done);
          begin
            axi_clocks(offset);
            axi_reset(AXI_RESET_CYCLES);
          end
        join
        write_expect(12'h004, 32'h1, 4'h1, 0, 0, 0, OKAY);
      end
    end
    check_invalidates("s_axi_aresetn at each offset");
    start = first_edge_writes;
    for (int offset = 0; offset < 5; offset++) begin
      for (int order = 0; order < 3; order++) begin
        for (int gap = 0; gap < 3; gap++) begin
          fork
            axi_write(12'h004, 32'h1, 4'h1, order, gap, 0, response, done);
            begin
              axi_clocks(offset);
              axi_reset(AXI_RESET_CYCLES, 1'b1);
            end
          join
          write_expect(12'h004, 32'h1, 4'h1, 0, 0, 0, OKAY);
        end
      end
    end
    check_invalidates("s_axi_aresetn with the master driving its first cycle");
    if (first_edge_writes == start) begin
      fail("no write completed at the first edge of s_axi_aresetn");
    end

    // reads across each reset, with the counters moving
    @(negedge clk);
    events_on = 1'b1;
    for (int offset = -8; offset < 14; offset++) begin
      fork
        begin
          clocks(offset < 0 ? -offset : 0);
          axi_read(12'h010 + 12'(4 * ((offset + 8) % 6)), (offset + 8) % 3, data, response, done);
        end
        begin
          clocks(offset > 0 ? offset : 0);
          core_reset(RESET_CYCLES);
        end
      join
      if (!done || response !== OKAY) begin
        fail($sformatf("offset %0d: read across rst_n not completed", offset));
      end
      clocks(8);
    end
    for (int offset = 0; offset < 7; offset++) begin
      for (int keep = 0; keep < 2; keep++) begin
        fork
          axi_read(12'h008 + 12'(4 * offset), keep, data, response, done);
          begin
            axi_clocks(offset);
            axi_reset(AXI_RESET_CYCLES, 1'(keep));
          end
        join
        read_value(12'h010, data);
      end
    end
    @(negedge clk);
    events_on = 1'b0;
    for (int offset = 0; offset < 10; offset++) begin
      fork
        axi_write(12'h004, 32'h1, 4'h1, offset % 3, 1, 0, response, done);
        begin
          clocks(offset);
          fork
            core_reset(RESET_CYCLES);
            axi_reset(AXI_RESET_CYCLES + offset % 2);
          join
        end
      join
      write_expect(12'h004, 32'h1, 4'h1, 0, 0, 0, OKAY);
    end
    check_invalidates("both resets at each offset");
    drain_axi();
  endtask

  // random traffic with random resets
  task automatic test_soak();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    traffic(1'b1);
    for (int i = 0; i < 40; i++) begin
      case ($urandom_range(5))
        0: core_reset(RESET_CYCLES + $urandom_range(4));
        1: axi_reset(AXI_RESET_CYCLES + $urandom_range(2));
        2: fork
             core_reset(RESET_CYCLES);
             axi_reset(AXI_RESET_CYCLES);
           join
        3: axi_write(12'h004 + 12'($urandom_range(3)), $urandom(), 4'($urandom()), $urandom_range(2), $urandom_range(3), $urandom_range(3), response, done);
        default: begin
          axi_read(12'($urandom_range(10) * 4 + $urandom_range(3)), $urandom_range(3), data, response, done);
        end
      endcase
      clocks($urandom_range(60));
    end
    traffic(1'b0);
    clocks(40);
    check_invalidates("soak");
  endtask

  initial begin
    for (int i = 0; i < 32; i++) begin
      id_state[i] = 0;
      id_release[i] = 0;
    end

    // power on from a random state, both resets
    clocks(20);
    checks_on = 1'b1;
    test_clock_wrapper();
    expect_ready_cycle_four = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk_axi);
    s_axi_aresetn = 1'b1;
    read_expect(12'h000, 0, ID_VALUE, OKAY);
    clocks(4);
    expect_ready_cycle_four = 1'b0;
    if (!ready_four_seen) begin
      fail("cycle 4 after reset not checked");
    end
    if (axi_edges_in_reset < 8) begin
      fail($sformatf("only %0d clk_axi edges during the power-on reset", axi_edges_in_reset));
    end

    test_registers();
    test_counters();
    test_counter_wrap();
    test_request_register();
    test_miss_queue();
    test_core_reset();
    test_axi_reset();
    test_joint_reset();
    test_reset_offsets();
    test_soak();

    // final figures
    $display("axi: %0d writes, %0d reads (%0d taken in rst_n), %0d write and %0d read responses",
             writes_accepted, reads_accepted, reads_in_reset, responses, read_responses);
    $display("ctl_invalidate: %0d pulses, %0d expected, up to %0d more that rst_n may drop; %0d clears",
             invalidate_seen, invalidate_expected, invalidate_optional, clear_expected);
    $display("clk_axi: %0d edges, %0d during a reset, %0d with a handshake at the first edge of s_axi_aresetn, %0d completing a write",
             axi_edges, axi_edges_in_reset, first_edge_transfers, first_edge_writes);
    $display("last cycle of rst_n low with the port open: req_ready %0d, miss_valid %0d, AXI ready %0d", request_ready_lag, miss_valid_lag, axi_ready_lag);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule

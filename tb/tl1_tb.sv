module tl1_tb;

  import tl1_tb_pkg::*;

  localparam int SCAN_WIDTH = 60;
  localparam int WAYS = tl1_pkg::WAYS;

  logic clk = 1'b0;
  logic drive_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_axi_phase = 1'b0;
  logic phase_sample = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  logic req_valid;
  logic req_ready;
  logic [155:0] req_line_addr;
  logic [3:0] req_line_valid;
  logic [31:0] req_lane_valid;
  logic [63:0] req_lane_line;
  logic [159:0] req_lane_word;
  logic [1:0] req_policy;
  logic tex_valid;
  logic [1023:0] tex_data;
  logic [31:0] tex_mask;
  logic tex_last;
  logic tex_credit;
  logic miss_valid;
  logic miss_ready;
  logic [40:0] miss_addr;
  logic [4:0] miss_id;
  logic [1:0] miss_policy;
  logic fill_valid;
  logic [4:0] fill_id;
  logic [255:0] fill_data;
  logic fill_credit;
  logic s_axi_aresetn;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  string test_name = "random";
  int unsigned seed_value = 1;
  logic [63:0] seed = 64'd1;
  logic [63:0] random_state = 64'd0;
  int period_ps = 847;

  tl1 dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_axi_phase(clk_axi_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_line_addr(req_line_addr),
    .req_line_valid(req_line_valid),
    .req_lane_valid(req_lane_valid),
    .req_lane_line(req_lane_line),
    .req_lane_word(req_lane_word),
    .req_policy(req_policy),
    .tex_valid(tex_valid),
    .tex_data(tex_data),
    .tex_mask(tex_mask),
    .tex_last(tex_last),
    .tex_credit(tex_credit),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .miss_id(miss_id),
    .miss_policy(miss_policy),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  tl1_tb_requester u_requester (
    .drive_clk(drive_clk),
    .sample_clk(sample_clk),
    .seed(seed),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_line_addr(req_line_addr),
    .req_line_valid(req_line_valid),
    .req_lane_valid(req_lane_valid),
    .req_lane_line(req_lane_line),
    .req_lane_word(req_lane_word),
    .req_policy(req_policy)
  );

  tl1_tb_filter u_filter (
    .drive_clk(drive_clk),
    .sample_clk(sample_clk),
    .seed(seed),
    .rst_n(rst_n),
    .tex_valid(tex_valid),
    .tex_credit(tex_credit)
  );

  tl1_tb_l2 u_l2 (
    .drive_clk(drive_clk),
    .sample_clk(sample_clk),
    .seed(seed),
    .rst_n(rst_n),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .miss_id(miss_id),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_data(fill_data),
    .fill_credit(fill_credit)
  );

  tl1_tb_axi_master u_axi (
    .drive_clk(drive_clk),
    .sample_clk(sample_clk),
    .clk_axi(clk_axi),
    .seed(seed),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  tl1_tb_monitor u_monitor (
    .sample_clk(sample_clk),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_line_addr(req_line_addr),
    .req_line_valid(req_line_valid),
    .req_lane_valid(req_lane_valid),
    .req_lane_line(req_lane_line),
    .req_lane_word(req_lane_word),
    .req_policy(req_policy),
    .tex_valid(tex_valid),
    .tex_data(tex_data),
    .tex_mask(tex_mask),
    .tex_last(tex_last),
    .tex_credit(tex_credit),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .miss_id(miss_id),
    .miss_policy(miss_policy),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_credit(fill_credit),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // clocks: inputs change a quarter period after the edge, outputs are read at three quarters
  initial begin
    real period;
    period = 0.847;
    void'($value$plusargs("period_ns=%f", period));
    period_ps = int'(period * 1000.0);
    forever begin
      #((period_ps - 3 * (period_ps / 4)) * 1ps);
      clk = 1'b1;
      #((period_ps / 4) * 1ps);
      drive_clk = 1'b1;
      #((period_ps / 4) * 1ps);
      clk = 1'b0;
      drive_clk = 1'b0;
      #((period_ps / 4) * 1ps);
      sample_clk = 1'b1;
    end
  end

  always @(posedge clk) begin
    sample_clk <= 1'b0;
  end

  // the cluster's phase, and the master's own clk_axi made from it as the DUT makes its own.
  // The sample starts low, so the master's clock is high until it follows the phase at the
  // second clk edge, and the monitor counts no AXI cycle before that.
  always @(posedge drive_clk) begin
    clk_axi_phase <= ~clk_axi_phase;
  end

  always @(posedge clk) begin
    phase_sample <= clk_axi_phase;
    clk_axi <= ~phase_sample;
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

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // sequence helpers

  function automatic logic [38:0] line_of(int set, logic [31:0] tag);
    return {tag, 7'(set)};
  endfunction

  function automatic logic [31:0] tag_of(int index, logic [31:0] base);
    return base ^ (32'(index) * 32'h9E3779B9);
  endfunction

  // requests are built in `draft`
  request_t draft;

  function automatic void new_draft();
    draft = '{default: '0};
    draft.policy = 2'(below(4));
  endfunction

  function automatic void draft_line(int line, logic [38:0] address);
    draft.line_addr[39 * line +: 39] = address;
    draft.line_valid[line] = 1'b1;
  endfunction

  function automatic void draft_lane(int lane, int line, int word);
    draft.lane_valid[lane] = 1'b1;
    draft.lane_line[2 * lane +: 2] = 2'(line);
    draft.lane_word[5 * lane +: 5] = 5'(word);
  endfunction

  // one line, every word of it
  function automatic request_t whole_line(logic [38:0] address, int gap);
    new_draft();
    draft_line(0, address);
    draft.lane_valid = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      draft.lane_word[5 * lane +: 5] = 5'(lane);
    end
    draft.gap = gap;
    return draft;
  endfunction

  // a hit of one beat: the whole line with eight banks, else the words in one row of the banks
  function automatic request_t one_beat_line(logic [38:0] address);
    request_t r;
    r = whole_line(address, 0);
    if (tl1_pkg::BANKS < 8) begin
      for (int lane = 0; lane < LANES; lane++) begin
        r.lane_word[5 * lane +: 5] = 5'(lane % (4 * tl1_pkg::BANKS));
      end
    end
    return r;
  endfunction

  // one line, the eight words of one sector
  function automatic request_t one_sector(logic [38:0] address, int sector, int gap);
    new_draft();
    draft_line(0, address);
    for (int word = 0; word < 8; word++) begin
      draft_lane(word * 4 + below(4), 0, sector * 8 + word);
    end
    draft.gap = gap;
    return draft;
  endfunction

  task automatic push(request_t r);
    directed_requests.push_back(r);
  endtask

  task automatic make_pool(int sets_per_partition, int tags_per_set, int set_offset, logic [31:0] tag_base);
    pool_lines.delete();
    for (int partition = 0; partition < 4; partition++) begin
      for (int k = 0; k < sets_per_partition; k++) begin
        int set;
        set = partition + 4 * ((k + set_offset) % 32);
        for (int t = 0; t < tags_per_set; t++) begin
          pool_lines.push_back(line_of(set, tag_of(t, tag_base)));
        end
      end
    end
  endtask

  task automatic wait_accepted(int count, int limit);
    int start;
    start = cycle;
    while (accepted < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d requests accepted in %0d cycles", accepted, count, limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_drained(int limit);
    int start;
    start = cycle;
    @(negedge clk);
    while (req_busy || directed_requests.size() > 0 || inflight != 0 || outstanding != 0 || l2_pending != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d requests, %0d misses in flight, L2 holds %0d",
                       limit, inflight, outstanding, l2_pending));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic normal_knobs();
    req_gap_percent = 20;
    req_gap_max = 4;
    req_lane_percent = 70;
    req_duplicate_percent = 0;
    req_invalid_lane_percent = 0;
    req_empty_percent = 0;
    req_line_count_max = 4;
    req_sector_focus_percent = 50;
    filter_buffers = 12;
    filter_return_min = 0;
    filter_return_max = 2;
    filter_withhold_percent = 0;
    filter_stop = 1'b0;
    l2_miss_ready_percent = 100;
    l2_miss_hold = 1'b0;
    l2_delay_min = 4;
    l2_delay_max = 40;
    l2_fill_hold = 1'b0;
    l2_fill_gap_percent = 0;
    l2_stale_percent = 0;
    l2_beside_miss_percent = 0;
    l2_repeat_percent = 0;
    l2_in_order = 1'b0;
  endtask

  // stop new requests, let everything in flight finish, and let credits come home
  task automatic quiesce();
    req_mode = MODE_IDLE;
    filter_stop = 1'b0;
    filter_withhold_percent = 0;
    l2_fill_hold = 1'b0;
    l2_miss_hold = 1'b0;
    l2_miss_ready_percent = 100;
    l2_stale_percent = 0;
    l2_beside_miss_percent = 0;
    l2_repeat_percent = 0;
    wait_drained(30000);
    wait_cycles(64);
    if (l2_credits != FILL_CREDITS) begin
      fail($sformatf("L2 holds %0d fill credits when idle, not %0d", l2_credits, FILL_CREDITS));
    end
    if (tex_credits != filter_buffers) begin
      fail($sformatf("TL1 holds %0d texel credits when idle, the filter granted %0d", tex_credits, filter_buffers));
    end
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output bit lost);
    axi_op_t op;
    axi_result_t result;
    int start;
    op.write = 1'b1;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    axi_write_ops.push_back(op);
    start = cycle;
    while (axi_write_results.size() == 0) begin
      if (axi_write_ops.size() == 0 && cycle > start + 4000) begin
        fail($sformatf("AXI write to %h got no response", addr));
        start = cycle + 1000000;
      end
      @(negedge clk);
    end
    result = axi_write_results.pop_front();
    lost = result.lost;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output bit lost);
    axi_op_t op;
    axi_result_t result;
    int start;
    op.write = 1'b0;
    op.addr = addr;
    op.data = '0;
    op.strb = '0;
    axi_read_ops.push_back(op);
    start = cycle;
    while (axi_read_results.size() == 0) begin
      if (axi_read_ops.size() == 0 && cycle > start + 4000) begin
        fail($sformatf("AXI read of %h got no response", addr));
        start = cycle + 1000000;
      end
      @(negedge clk);
    end
    result = axi_read_results.pop_front();
    lost = result.lost;
    data = result.data;
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data);
    bit lost;
    axi_read(addr, data, lost);
    if (lost) begin
      fail($sformatf("AXI read of %h lost with no reset", addr));
    end
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    bit lost;
    axi_write(addr, data, strb, lost);
    if (lost) begin
      fail($sformatf("AXI write to %h lost with no reset", addr));
    end
  endtask

  task automatic check_counter(string name, logic [11:0] addr, longint expected);
    logic [31:0] value;
    read_register(addr, value);
    if (value != expected[31:0]) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected[31:0]));
    end
  endtask

  // at rest: every register against what the ports showed
  task automatic check_registers();
    logic [31:0] value;
    longint dropped;
    read_register(REG_ID, value);
    read_register(REG_CONTROL, value);
    read_register(REG_STATUS, value);
    dropped = (exp_dropped > 255) ? 255 : exp_dropped;
    if (value[0] != 1'b1 || value[1] != 1'b0 || value[15:8] != 0 || value[21:16] != 0 || value[31:24] != dropped[7:0]) begin
      fail($sformatf("STATUS at rest reads %h (idle 1, pending 0, FIFO 0, fill table 0, dropped %0d expected)",
                     value, dropped));
    end
    check_counter("REQS", REG_REQS, exp_reqs);
    check_counter("MISSES", REG_MISSES, exp_misses);
    check_counter("FILLS", REG_FILLS, exp_fills);
    check_counter("PASSES", REG_PASSES, exp_passes);
    check_counter("HITS", REG_HITS, exp_hit_sectors - exp_misses);
    read_register(REG_FWDS, value);
    if (longint'(value) > exp_fwds_high) begin
      fail($sformatf("FWDS reads %0d, more than the %0d lanes whose sector arrived after their request",
                     value, exp_fwds_high));
    end
    read_register(12'h00C, value);
  endtask

  // rst_n low for exactly `length` cycles; the drivers stop a cycle before or keep offering in
  // cycle 1 of the reset, where a transfer may be taken and is then dropped. Junk requests,
  // fills and credits go from cycle 2 of the reset to cycle 3 after it.
  task automatic core_reset(int length, bit junk, bit resume);
    bit lead;
    lead = below(2) == 1;
    if (lead) begin
      quiet = 1'b1;
      req_block = 1'b1;
      @(negedge clk);
    end
    rst_n = 1'b0;
    for (int k = 1; k <= length; k++) begin
      if (k == CORE_CLOSED - 1) begin
        quiet = 1'b1;
        req_block = 1'b1;
        if (junk) begin
          req_junk = 1'b1;
          filter_junk = 1'b1;
          l2_junk = 1'b1;
        end
      end
      if (k == length) begin
        req_junk = 1'b0;
        req_block = !resume;
        quiet = 1'b0;
      end
      @(negedge clk);
    end
    rst_n = 1'b1;
    wait_cycles(4);
    filter_junk = 1'b0;
    l2_junk = 1'b0;
    if (!resume) begin
      // with no traffic, L2 holds all eight initial fill credits; one sent before its
      // counter leaves reset would be lost
      wait_cycles(60);
      if (l2_credits != FILL_CREDITS) begin
        fail($sformatf("L2 holds %0d fill credits 64 cycles after rst_n rose, not %0d", l2_credits, FILL_CREDITS));
      end
    end
  endtask

  task automatic axi_reset(int length);
    axi_reset_request = length;
    while (axi_reset_request != 0) begin
      @(negedge clk);
    end
    wait_cycles(2 * length + 2);
  endtask

  // both resets from power-up, each at its minimum length. The AXI reset counts from the first
  // clk_axi edge after the second clk edge, so the master's first clk_axi cycle comes on top.
  task automatic power_up();
    axi_reset_request = 5;
    core_reset(16, 1'b0, 1'b0);
    wait_cycles(20);
  endtask

  task automatic start_traffic(int mode);
    req_block = 1'b0;
    req_mode = mode;
  endtask

  // every sector of the lines, in requests of one line each
  task automatic warm_lines(logic [38:0] lines[$]);
    foreach (lines[i]) begin
      push(whole_line(lines[i], 0));
    end
  endtask

  task automatic expect_no_new_misses(int earlier, string what);
    if (misses_seen != earlier) begin
      fail($sformatf("%s: %0d misses where every sector was present", what, misses_seen - earlier));
    end
  endtask


  // steady hits, fill bursts and mixed traffic; prints the figures
  task automatic test_workload();
    int groups;
    int steady_cycles;
    int mixed_cycles;
    int texels_start;
    int cycle_start;
    real hit_rate;
    real fill_rate;
    int misses_before;
    normal_knobs();
    power_up();
    make_pool(16, 2, 0, 32'h7A11_0000);
    groups = pool_lines.size() / 4;
    steady_cycles = 6000;
    mixed_cycles = 18000;

    // warm-up in bursts of 32 sectors that L2 returns back to back
    req_block = 1'b0;
    req_mode = MODE_IDLE;
    l2_delay_min = 0;
    l2_delay_max = 0;
    for (int group = 0; group < groups; group += 2) begin
      l2_fill_hold = 1'b1;
      for (int g = group; g < group + 2; g++) begin
        for (int sector = 0; sector < 4; sector++) begin
          new_draft();
          for (int line = 0; line < 4; line++) begin
            draft_line(line, pool_lines[line * groups + g]);
            for (int k = 0; k < 8; k++) begin
              draft_lane(8 * line + k, line, 8 * sector + k);
            end
          end
          push(draft);
        end
      end
      wait_accepted(accepted + 8, 2000);
      for (int k = 0; k < 400 && outstanding < 32; k++) begin
        @(negedge clk);
      end
      if (outstanding != 32) begin
        fail($sformatf("%0d misses outstanding after a burst of 32 sectors was requested", outstanding));
      end
      l2_measure = 1'b1;
      l2_fill_hold = 1'b0;
      wait_drained(4000);
      l2_measure = 1'b0;
    end
    quiesce();
    check_registers();
    wait_cycles(300);

    // conflict-free hits, one request a cycle, credits returned three cycles after each beat
    misses_before = misses_seen;
    filter_return_min = 2;
    filter_return_max = 2;
    req_gap_percent = 0;
    req_sector_focus_percent = 0;
    start_traffic(MODE_SPREAD);
    wait_cycles(100);
    texels_start = texels;
    cycle_start = cycle;
    wait_cycles(steady_cycles);
    hit_rate = real'(texels - texels_start) / real'(cycle - cycle_start);
    quiesce();
    if (hit_rate < 32.0) begin
      fail($sformatf("conflict-free hits return %0.2f texels a cycle, not 32", hit_rate));
    end

    // single hits on all four partitions, each into an empty block, for the hit latency
    for (int k = 0; k < 24; k++) begin
      new_draft();
      for (int line = 0; line < 4; line++) begin
        draft_line(line, pool_lines[line * groups + (5 * k) % groups]);
        for (int j = 0; j < 8; j++) begin
          draft_lane(8 * line + j, line, 8 * ((k + line) % 4) + j);
        end
      end
      push(draft);
      wait_drained(200);
      wait_cycles(below(4));
    end
    expect_no_new_misses(misses_before, "steady and single hits on the warm working set");

    // mixed traffic: hits, misses, evictions, conflicts and register reads
    normal_knobs();
    make_pool(16, 10, 0, 32'h7A11_0000);
    req_gap_percent = 25;
    req_duplicate_percent = 3;
    l2_miss_ready_percent = 90;
    start_traffic(MODE_RANDOM);
    for (int k = 0; k < mixed_cycles / 500; k++) begin
      logic [31:0] status;
      wait_cycles(450);
      read_register(REG_STATUS, status);
      check_status_busy(status);
      if (k % 4 == 3) begin
        req_mode = MODE_IDLE;
        wait_cycles(40);
        req_mode = MODE_RANDOM;
      end
    end
    quiesce();
    check_registers();

    fill_rate = (l2_ready_cycles == 0) ? 0.0 : real'(l2_measured_fills) / real'(l2_ready_cycles);
    if (fill_rate < 1.0) begin
      fail($sformatf("fills are accepted at %0.3f sectors a cycle, not 1", fill_rate));
    end
    if (hit_latency_samples == 0 || forward_latency_samples == 0) begin
      fail($sformatf("latency not measured: %0d hits, %0d forwards", hit_latency_samples, forward_latency_samples));
    end
    $display("FIGURE hit_texels_per_cycle %0.2f", hit_rate);
    $display("FIGURE fill_sectors_per_cycle %0.3f", fill_rate);
    $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
    $display("FIGURE forward_latency_cycles %0d", worst_forward_latency);
  endtask

  // STATUS read in traffic, against what was in flight from a little before the read to its data
  task automatic read_status_window();
    logic [31:0] status;
    bit lost;
    int least_requests;
    int least_misses;
    int most_requests;
    int window_start;
    axi_op_t op;
    axi_result_t result;
    least_requests = requests_inside;
    least_misses = outstanding;
    most_requests = inflight;
    window_start = cycle;
    for (int k = 0; k < 8; k++) begin
      @(negedge clk);
      least_requests = (requests_inside < least_requests) ? requests_inside : least_requests;
      least_misses = (outstanding < least_misses) ? outstanding : least_misses;
      most_requests = (inflight > most_requests) ? inflight : most_requests;
    end
    op = '{write: 1'b0, addr: REG_STATUS, data: '0, strb: '0};
    axi_read_ops.push_back(op);
    while (axi_read_results.size() == 0) begin
      @(negedge clk);
      least_requests = (requests_inside < least_requests) ? requests_inside : least_requests;
      least_misses = (outstanding < least_misses) ? outstanding : least_misses;
      most_requests = (inflight > most_requests) ? inflight : most_requests;
    end
    result = axi_read_results.pop_front();
    status = result.data;
    if (result.lost) begin
      return;
    end
    check_status_busy(status);
    if (least_requests + least_misses > 0 && status[0]) begin
      fail($sformatf("STATUS %h read in cycles %0d to %0d shows idle with at least %0d requests and %0d misses in flight (oldest request: %s)",
                     status, window_start, cycle, least_requests, least_misses, oldest_request));
    end
    if (status[21:16] < least_misses) begin
      fail($sformatf("STATUS %h shows %0d fill-table entries with at least %0d misses outstanding",
                     status, status[21:16], least_misses));
    end
    if (status[15:8] > most_requests) begin
      fail($sformatf("STATUS %h shows %0d requests in the FIFO with at most %0d in flight",
                     status, status[15:8], most_requests));
    end
  endtask

  task automatic check_status_busy(logic [31:0] status);
    if (status[15:8] > 128) begin
      fail($sformatf("STATUS FIFO occupancy %0d is above 128", status[15:8]));
    end
    if (status[21:16] > 32) begin
      fail($sformatf("STATUS fill-table occupancy %0d is above 32", status[21:16]));
    end
  endtask

  // a line fetched, the block left idle, then single hits on it
  task automatic hit_probes(int count);
    int mode;
    mode = req_mode;
    req_mode = MODE_IDLE;
    wait_drained(30000);
    for (int k = 0; k < count; k++) begin
      logic [38:0] line;
      line = pool_lines[below(pool_lines.size())];
      push(whole_line(line, 0));
      wait_drained(4000);
      wait_cycles(70);
      push(one_beat_line(line));
      wait_drained(4000);
    end
    req_mode = mode;
  endtask

  // random traffic; stress adds few credits, long stalls, small sets and odd requests
  task automatic test_random(bit stress);
    int segments;
    normal_knobs();
    power_up();
    segments = stress ? 40 : 50;
    if (stress) begin
      make_pool(3, 12, below(32), 32'(mix64(seed)));
      filter_buffers = 1 + below(4);
      filter_return_max = 6;
      filter_withhold_max = 30;
    end else begin
      make_pool(12, 10, below(32), 32'(mix64(seed)));
    end
    start_traffic(MODE_RANDOM);
    for (int segment = 0; segment < segments; segment++) begin
      logic [31:0] status;
      random_profile(stress);
      wait_cycles(200 + below(300));
      if (stress) begin
        case (below(4))
          0: begin
            l2_miss_hold = 1'b1;
            wait_cycles(100 + below(200));
            l2_miss_hold = 1'b0;
          end
          1: begin
            filter_stop = 1'b1;
            wait_cycles(100 + below(200));
            filter_stop = 1'b0;
          end
          2: begin
            l2_fill_hold = 1'b1;
            wait_cycles(100 + below(200));
            l2_fill_hold = 1'b0;
          end
          default: begin
            filter_buffers = 1 + below(12);
          end
        endcase
      end
      read_status_window();
      if (segment % 5 == 1) begin
        hit_probes(2);
      end
      if (segment % 8 == 7) begin
        quiesce();
        check_registers();
        if (below(2) == 0) begin
          write_register(REG_CONTROL, 32'h2, 4'h1);
          check_registers();
        end
        start_traffic(MODE_RANDOM);
      end
    end
    quiesce();
    check_registers();
  endtask

  // the traffic of one segment
  task automatic random_profile(bit stress);
    req_mode = (below(6) == 0) ? MODE_SPREAD : MODE_RANDOM;
    req_gap_percent = (below(3) == 0) ? 70 : below(40);
    req_gap_max = 1 + below(12);
    req_lane_percent = 20 + below(81);
    req_line_count_max = 1 + below(4);
    req_sector_focus_percent = below(101);
    l2_delay_min = below(10);
    l2_delay_max = l2_delay_min + below(120);
    l2_in_order = below(4) == 0;
    l2_fill_gap_percent = below(3) == 0 ? below(60) : 0;
    if (stress) begin
      req_duplicate_percent = 20;
      req_invalid_lane_percent = 10;
      req_empty_percent = 5;
      l2_miss_ready_percent = 20 + below(60);
      l2_stale_percent = below(6);
      l2_beside_miss_percent = below(4);
      l2_repeat_percent = below(6);
      filter_withhold_percent = below(20);
      filter_return_max = below(8);
    end else begin
      req_duplicate_percent = below(8);
      req_invalid_lane_percent = below(5);
      req_empty_percent = below(3);
      l2_miss_ready_percent = 60 + below(41);
      l2_stale_percent = below(2);
      l2_beside_miss_percent = below(2);
      l2_repeat_percent = below(2);
      filter_withhold_percent = 0;
      filter_return_max = 2;
    end
  endtask

  // lines of one set, every sector present
  task automatic make_resident(int set, int count, logic [31:0] base);
    for (int t = 0; t < count; t++) begin
      push(whole_line(line_of(set, tag_of(t, base)), 0));
    end
    wait_drained(4000);
  endtask

  task automatic expect_misses(int earlier, int count, string what);
    if (misses_seen - earlier != count) begin
      fail($sformatf("%s: %0d misses, expected %0d", what, misses_seen - earlier, count));
    end
  endtask

  // design-review cases: allocation hazards, beat order, reads right after fills
  task automatic test_review();
    logic [31:0] base;
    int earlier;
    normal_knobs();
    power_up();
    req_block = 1'b0;
    req_mode = MODE_IDLE;
    l2_delay_min = 2;
    l2_delay_max = 12;
    base = 32'h0BAD_0000;

    // a lookup one, two and three cycles behind an allocation to the same set
    for (int distance = 1; distance <= 3; distance++) begin
      for (int variant = 0; variant < 3; variant++) begin
        int set;
        logic [38:0] p_line;
        logic [38:0] q_line;
        set = 4 * (distance * 3 + variant) + variant;
        make_resident(set, WAYS - 3, base);
        earlier = misses_seen;
        p_line = line_of(set, tag_of(WAYS - 3, base));
        q_line = line_of(set, tag_of(WAYS - 2, base));
        push(one_sector(p_line, 1, 0));
        case (variant)
          0: push(one_sector(line_of(set, tag_of(2 % (WAYS - 3), base)), 2, distance - 1));
          1: push(one_sector(p_line, 1, distance - 1));
          default: push(one_sector(q_line, 0, distance - 1));
        endcase
        wait_drained(4000);
        expect_misses(earlier, (variant == 2) ? 2 : 1, $sformatf("lookup %0d behind an allocation", distance));
        earlier = misses_seen;
        for (int t = 0; t < WAYS - 3; t++) begin
          push(whole_line(line_of(set, tag_of(t, base)), 0));
        end
        push(one_sector(p_line, 1, 0));
        if (variant == 2) begin
          push(one_sector(q_line, 0, 0));
        end
        wait_drained(4000);
        expect_no_new_misses(earlier, "reading back a set after allocations behind each other");
      end
    end

    // four misses of one request in one set, and a request behind it that looked up first; with
    // fewer than eight ways the set holds only the four
    for (int variant = 0; variant < 4; variant++) begin
      int set;
      request_t r;
      request_t b;
      set = 64 + 4 * variant + variant;
      if (WAYS >= 8) begin
        make_resident(set, 2, base);
      end
      earlier = misses_seen;
      new_draft();
      for (int line = 0; line < 4; line++) begin
        draft_line(line, line_of(set, tag_of(2 + line, base)));
        for (int k = 0; k < 8; k++) begin
          draft_lane(8 * line + k, line, 8 * line + k);
        end
      end
      r = draft;
      push(r);
      if (variant > 0) begin
        new_draft();
        draft_line(0, line_of(set, tag_of(3, base)));
        draft_line(1, line_of(set, tag_of((WAYS >= 8) ? 6 : 4, base)));
        draft_line(2, line_of(set, tag_of(5, base)));
        draft_line(3, line_of(set, tag_of((WAYS >= 8) ? 0 : 2, base)));
        for (int k = 0; k < 8; k++) begin
          draft_lane(k, 0, 8 + k);
          draft_lane(8 + k, 1, 16 + k);
          draft_lane(16 + k, 2, 24 + k);
          draft_lane(24 + k, 3, k);
        end
        draft.gap = variant - 1;
        b = draft;
        push(b);
      end
      wait_drained(4000);
      expect_misses(earlier, (variant > 0 && WAYS >= 8) ? 5 : 4, "four misses in one set");
      earlier = misses_seen;
      push(r);
      if (variant > 0) begin
        b.gap = 0;
        push(b);
      end
      wait_drained(4000);
      expect_no_new_misses(earlier, "reading back four allocations in one set");
    end

    // two victims in one tag RAM word: allocations in consecutive cycles after k resident lines
    for (int present = 0; present < WAYS - 1; present++) begin
      int set;
      set = 96 + present;
      if (present > 0) begin
        make_resident(set, present, base);
      end
      earlier = misses_seen;
      push(one_sector(line_of(set, tag_of(present, base)), 0, 0));
      push(one_sector(line_of(set, tag_of(present + 1, base)), 3, 0));
      wait_drained(4000);
      expect_misses(earlier, 2, "two allocations in consecutive cycles");
      earlier = misses_seen;
      for (int t = 0; t < present; t++) begin
        push(whole_line(line_of(set, tag_of(t, base)), 0));
      end
      push(one_sector(line_of(set, tag_of(present, base)), 0, 0));
      push(one_sector(line_of(set, tag_of(present + 1, base)), 3, 0));
      wait_drained(4000);
      expect_no_new_misses(earlier, "reading back two allocations made in consecutive cycles");
    end

    // a forward for the next request right behind the head's read passes
    make_resident(16, 1, base);
    make_resident(20, 1, base);
    for (int delay = 0; delay <= 12; delay++) begin
      request_t a;
      new_draft();
      draft_line(0, line_of(16, tag_of(0, base)));
      draft_line(1, line_of(20, tag_of(0, base)));
      for (int lane = 0; lane < LANES; lane++) begin
        draft_lane(lane, lane % 2, lane);
      end
      a = draft;
      l2_delay_min = delay;
      l2_delay_max = delay;
      push(a);
      push(one_sector(line_of(24 + 4 * (delay % 8) + (delay % 4), tag_of(40 + delay, base)), delay % 4, 0));
      push(a);
      wait_drained(4000);
    end

    // a sector read in the cycles around its fill
    l2_delay_min = 6;
    l2_delay_max = 6;
    for (int distance = 0; distance < 16; distance++) begin
      logic [38:0] line;
      line = line_of(33 + 4 * distance, tag_of(50 + distance, base));
      push(one_sector(line, distance % 4, 0));
      push(one_sector(line, distance % 4, distance));
      push(one_sector(line, distance % 4, 0));
      wait_drained(4000);
    end

    // every fill of a head request arriving while the filter grants nothing, so that
    // several forwards wait at once
    for (int variant = 0; variant < 4; variant++) begin
      logic [38:0] line;
      line = line_of(11 + 4 * variant, tag_of(70 + variant, base));
      spend_credits(line_of(16, tag_of(0, base)), 0);
      new_draft();
      for (int k = 0; k < 4; k++) begin
        draft_line(k, line_of(k + 4 * (20 + variant), tag_of(80 + variant, base)));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        draft_lane(lane, lane % 4, (lane * 5 + variant) % 32);
      end
      l2_delay_min = 0;
      l2_delay_max = 3 * variant;
      push(draft);
      wait_cycles(60 + 20 * variant);
      filter_stop = 1'b0;
      wait_drained(4000);
    end

    // back-to-back fills that need the same banks of one partition
    for (int variant = 0; variant < 3; variant++) begin
      l2_fill_hold = 1'b1;
      l2_in_order = variant == 0;
      l2_delay_min = 0;
      l2_delay_max = 0;
      for (int k = 0; k < 8; k++) begin
        push(one_sector(line_of(4 * (k + 8 * variant), tag_of(90 + variant, base)),
                        (variant == 2) ? k % 4 : 0, 0));
      end
      new_draft();
      draft_line(0, line_of(100 + 4 * variant, tag_of(90 + variant, base)));
      for (int lane = 0; lane < LANES; lane++) begin
        draft_lane(lane, 0, lane);
      end
      push(draft);
      wait_cycles(150);
      l2_fill_hold = 1'b0;
      wait_drained(4000);
      l2_in_order = 1'b0;
      earlier = misses_seen;
      for (int k = 0; k < 8; k++) begin
        push(one_sector(line_of(4 * (k + 8 * variant), tag_of(90 + variant, base)),
                        (variant == 2) ? k % 4 : 0, 0));
      end
      wait_drained(4000);
      expect_no_new_misses(earlier, "reading back sectors filled back to back on one partition's banks");
    end

    // fills held in the landing queue while hits keep their banks busy
    make_resident(1, 1, base);
    l2_delay_min = 2;
    l2_delay_max = 10;
    earlier = misses_seen;
    for (int k = 0; k < 20; k++) begin
      push(whole_line(line_of(1, tag_of(0, base)), 0));
    end
    for (int k = 0; k < 8; k++) begin
      push(one_sector(line_of(5 + 4 * k, tag_of(60 + k, base)), k % 4, 0));
    end
    for (int k = 0; k < 60; k++) begin
      push(whole_line(line_of(1, tag_of(0, base)), 0));
    end
    for (int k = 0; k < 8; k++) begin
      push(one_sector(line_of(5 + 4 * k, tag_of(60 + k, base)), k % 4, 0));
    end
    wait_drained(6000);
    expect_misses(earlier, 8, "fills behind a run of hits on their banks");
    quiesce();
    check_registers();
    protocol_model_cases();
    quiesce();
    check_registers();
    buffered_sector_hits();
    quiesce();
    check_registers();
    landed_sector_hits();
    quiesce();
    check_registers();
  endtask

  // a one-beat hit on a sector whose bank writes have waited behind reads of every bank of its
  // partition since its fill, one variant for each partition and sector; the filter grants the
  // most credits that TL1 counts, so that the reads never pause, and keeps them to the end of the test
  task automatic buffered_sector_hits();
    logic [31:0] base;
    base = 32'h0B0F_0000;
    l2_delay_min = 2;
    l2_delay_max = 4;
    filter_buffers = TEX_CREDIT_MAX;
    filter_return_min = 1;
    filter_return_max = 1;
    wait_cycles(20);
    for (int variant = 0; variant < 4; variant++) begin
      int partition;
      int sector;
      int filled;
      int start;
      int earlier;
      logic [38:0] pressure [4];
      logic [38:0] others [4];
      logic [38:0] line_x;
      request_t hit;
      partition = variant;
      sector = (variant + 2) % 4;
      for (int k = 0; k < 4; k++) begin
        pressure[k] = line_of(partition + 4 * (8 + k), tag_of(variant, base));
        others[k] = line_of(k + 4 * 13, tag_of(0, base));
        push(whole_line(pressure[k], 0));
        if (k != partition) begin
          push(whole_line(others[k], 0));
        end
      end
      line_x = line_of(partition + 4 * 12, tag_of(10 + variant, base));
      for (int other = 0; other < 4; other++) begin
        if (other != sector) begin
          push(one_sector(line_x, other, 0));
        end
      end
      wait_drained(4000);
      wait_cycles(64);

      // the miss of line X, then reads of every bank of the partition, one request a cycle
      earlier = fills_seen;
      push(one_sector(line_x, sector, 0));
      start = cycle;
      while (fills_seen == earlier && cycle - start < 2000) begin
        if (directed_requests.size() < 4) begin
          push(one_beat_line(pressure[directed_requests.size()]));
        end
        @(negedge clk);
      end
      if (fills_seen == earlier) begin
        fail("buffered sector case: no fill for line X");
      end
      filled = cycle;
      while (cycle - filled < 72) begin
        if (directed_requests.size() < 4) begin
          push(one_beat_line(pressure[(cycle + directed_requests.size()) % 4]));
        end
        @(negedge clk);
      end

      // line X on the sector just filled, and a present line in each other partition
      new_draft();
      for (int k = 0; k < 4; k++) begin
        draft_line(k, (k == partition) ? line_x : others[k]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane % 4 == 1) begin
          draft_lane(lane, partition, 8 * sector + lane / 4);
        end else begin
          draft_lane(lane, (partition + ((lane % 4 == 0) ? 1 : lane % 4)) % 4, lane % (4 * tl1_pkg::BANKS));
        end
      end
      hit = draft;
      push(hit);
      for (int k = 0; k < 16; k++) begin
        push(one_beat_line(pressure[k % 4]));
      end
      wait_drained(4000);
    end
  endtask

  // one-beat hits on sectors that have stayed in the landing queue since their fills. A bank
  // retires a buffered write only in a cycle without a read, and reads of every bank of the
  // partition in every cycle keep most of the sectors missed on one pair of banks in the queue.
  // Each variant takes another partition and sector, with requests of one to four missing lines.
  task automatic landed_sector_hits();
    logic [31:0] base;
    int groups [4][$];
    base = 32'h0B1A_0000;
    groups = '{'{1, 1, 1, 1, 1}, '{2, 2, 2}, '{4, 3}, '{1, 3, 4}};
    l2_delay_min = 0;
    l2_delay_max = 2;
    filter_buffers = TEX_CREDIT_MAX;
    filter_return_min = 1;
    filter_return_max = 1;
    wait_cycles(20);
    for (int variant = 0; variant < 4; variant++) begin
      int partition;
      int sector;
      int count;
      int filled;
      int start;
      int earlier;
      logic [38:0] first;
      logic [38:0] second;
      logic [38:0] others [4];
      logic [38:0] lines [8];
      request_t pressure;
      partition = variant;
      sector = (variant + 1) % 4;
      first = line_of(partition + 4 * 20, tag_of(variant, base));
      second = line_of(partition + 4 * 21, tag_of(variant, base));
      push(whole_line(first, 0));
      push(whole_line(second, 0));
      for (int k = 0; k < 4; k++) begin
        others[k] = line_of(k + 4 * 22, tag_of(variant, base));
        if (k != partition) begin
          push(whole_line(others[k], 0));
        end
      end
      foreach (lines[k]) begin
        lines[k] = line_of(partition + 4 * (23 + k), tag_of(16 + 8 * variant + k, base));
      end
      wait_drained(4000);
      wait_cycles(64);

      // two passes, each reading every bank
      new_draft();
      draft_line(0, first);
      draft_line(1, second);
      for (int lane = 0; lane < LANES; lane++) begin
        draft_lane(lane, lane / 16, 4 * (lane % tl1_pkg::BANKS));
      end
      pressure = draft;

      // reads one request a cycle, then the misses among them
      earlier = fills_seen;
      start = cycle;
      while (cycle - start < 40) begin
        if (directed_requests.size() < 4) begin
          push(pressure);
        end
        @(negedge clk);
      end
      count = 0;
      foreach (groups[variant][g]) begin
        new_draft();
        for (int line = 0; line < groups[variant][g]; line++) begin
          draft_line(line, lines[count + line]);
          for (int word = 0; word < 8; word++) begin
            draft_lane(8 * line + word, line, 8 * sector + word);
          end
        end
        count += groups[variant][g];
        push(draft);
        repeat (1 + below(3)) begin
          push(pressure);
        end
      end
      while (fills_seen - earlier < count && cycle - start < 2000) begin
        if (directed_requests.size() < 4) begin
          push(pressure);
        end
        @(negedge clk);
      end
      if (fills_seen - earlier < count) begin
        fail($sformatf("landed sector case: %0d of %0d fills", fills_seen - earlier, count));
      end
      filled = cycle;
      while (cycle - filled < 72) begin
        if (directed_requests.size() < 4) begin
          push(pressure);
        end
        @(negedge clk);
      end

      // each missed line on its sector, and a present line in each other partition
      earlier = one_beat_requests;
      for (int k = 0; k < count; k++) begin
        new_draft();
        for (int line = 0; line < 4; line++) begin
          draft_line(line, (line == partition) ? lines[k] : others[line]);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane % 4 == 3) begin
            draft_lane(lane, partition, 8 * sector + lane / 4);
          end else begin
            draft_lane(lane, (partition + 1 + lane % 4) % 4, lane % (4 * tl1_pkg::BANKS));
          end
        end
        push(draft);
        push(pressure);
      end
      for (int k = 0; k < 16; k++) begin
        push(pressure);
      end
      wait_drained(4000);
      if (one_beat_requests - earlier != count) begin
        fail($sformatf("landed sector case, partition %0d: %0d of %0d requests judged as one-beat hits",
                       partition, one_beat_requests - earlier, count));
      end
    end
  endtask

  // lines never requested before, a few to each of sets 112 to 127
  int fresh_count[128];
  int fresh_set = 0;

  function automatic int next_fresh_set();
    fresh_set = (fresh_set + 1) % 16;
    return 112 + fresh_set;
  endfunction

  function automatic logic [38:0] fresh_line_in(int set);
    fresh_count[set]++;
    return line_of(set, tag_of(1000 + fresh_count[set], 32'h5A1E_0000));
  endfunction

  function automatic logic [38:0] fresh_line();
    return fresh_line_in(next_fresh_set());
  endfunction

  // the failures that the protocol models showed in their broken variants, at full size
  task automatic protocol_model_cases();
    logic [31:0] base;
    int partner_sets [7];
    int earlier;
    base = 32'h5A1E_0000;
    partner_sets = '{51, 54, 58, 59, 62, 63, 103};
    l2_delay_min = 2;
    l2_delay_max = 12;

    // a lookup read before the allocation ahead of it, carrying the allocated line and three lines
    // that miss in other sets, behind a request of one line or of four (a bypass of recent writes)
    for (int variant = 0; variant < 9; variant++) begin
      request_t p;
      request_t q;
      int lines_p;
      bit same_sector;
      lines_p = (variant < 6) ? 1 : 4;
      same_sector = variant / 3 != 1;
      new_draft();
      for (int line = 0; line < lines_p; line++) begin
        draft_line(line, fresh_line());
      end
      for (int lane = 0; lane < LANES; lane++) begin
        draft_lane(lane, lane % lines_p, 8 * ((lane % lines_p + 1) % 4) + lane % 8);
      end
      p = draft;
      new_draft();
      draft_line(0, p.line_addr[38:0]);
      for (int line = 1; line < 4; line++) begin
        draft_line(line, fresh_line());
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < 8) begin
          draft_lane(lane, 0, (same_sector ? 8 : 24) + lane % 8);
        end else begin
          draft_lane(lane, lane / 8, 8 * (lane / 8) + lane % 8);
        end
      end
      draft.gap = variant % 3;
      q = draft;
      earlier = misses_seen;
      push(p);
      push(q);
      wait_drained(4000);
      expect_misses(earlier, lines_p + 3 + (same_sector ? 0 : 1), "a lookup carrying a line allocated just ahead of it");
      earlier = misses_seen;
      q.gap = 0;
      push(p);
      push(q);
      wait_drained(4000);
      expect_no_new_misses(earlier, "reading back lines allocated by requests one behind the other");
    end

    // two lines allocated in one set, then a lookup read before both writes that carries the
    // first of them and a line missing in another set
    for (int gap = 0; gap < 3; gap++) begin
      request_t p;
      request_t q;
      int set;
      set = next_fresh_set();
      new_draft();
      draft_line(0, fresh_line_in(set));
      draft_line(1, fresh_line_in(set));
      for (int lane = 0; lane < LANES; lane++) begin
        draft_lane(lane, lane / 16, (lane < 16) ? lane % 8 : 16 + lane % 8);
      end
      p = draft;
      new_draft();
      draft_line(0, p.line_addr[38:0]);
      draft_line(1, fresh_line());
      for (int lane = 0; lane < LANES; lane++) begin
        draft_lane(lane, lane / 16, (lane < 16) ? lane % 8 : 8 + lane % 8);
      end
      draft.gap = gap;
      q = draft;
      earlier = misses_seen;
      push(p);
      push(q);
      wait_drained(4000);
      expect_misses(earlier, 3, "a lookup behind two allocations in one set");
      earlier = misses_seen;
      q.gap = 0;
      push(p);
      push(q);
      wait_drained(4000);
      expect_no_new_misses(earlier, "reading back two allocations in one set and the lookup behind them");
    end

    // one request missing two lines of a set after `present` resident lines, so that its two
    // victims can share a tag RAM word
    for (int present = 0; present < WAYS - 1; present++) begin
      int set;
      request_t r;
      set = partner_sets[present];
      if (present > 0) begin
        make_resident(set, present, base);
      end
      new_draft();
      draft_line(0, line_of(set, tag_of(present, base)));
      draft_line(1, line_of(set, tag_of(present + 1, base)));
      for (int lane = 0; lane < LANES; lane++) begin
        draft_lane(lane, lane / 16, (lane < 16) ? lane % 8 : 24 + lane % 8);
      end
      r = draft;
      earlier = misses_seen;
      push(r);
      wait_drained(4000);
      expect_misses(earlier, 2, "one request missing two lines of one set");
      earlier = misses_seen;
      for (int t = 0; t < present; t++) begin
        push(whole_line(line_of(set, tag_of(t, base)), 0));
      end
      push(r);
      wait_drained(4000);
      expect_no_new_misses(earlier, "reading back a set after one request allocated two of its ways");
    end

    // a request missing lines of a set whose other ways the requests right behind it hit; it
    // must complete, since a request in the lookup stages holds no way
    for (int variant = 0; variant < 2; variant++) begin
      int set;
      int resident;
      set = (variant == 0) ? 107 : 111;
      resident = WAYS - 1 + variant;
      make_resident(set, resident, base);
      new_draft();
      draft_line(0, line_of(set, tag_of(20, base)));
      if (variant == 0) begin
        draft_line(1, line_of(set, tag_of(21, base)));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        draft_lane(lane, (variant == 0) ? lane / 16 : 0, 8 * (lane / 16) + lane % 8);
      end
      push(draft);
      for (int t = 0; t < resident; t++) begin
        push(one_sector(line_of(set, tag_of(t, base)), t % 4, 0));
      end
      wait_drained(4000);
    end

    // a request that finds a sector pending right behind the miss that fetches it: the miss's
    // lanes are forwarded, the later request's read later, and the beats keep request order
    for (int delay = 0; delay < 9; delay++) begin
      for (int variant = 0; variant < 2; variant++) begin
        logic [38:0] line;
        line = fresh_line();
        l2_delay_min = delay;
        l2_delay_max = delay;
        push(one_sector(line, delay % 4, 0));
        push((variant == 0) ? one_sector(line, delay % 4, 0) : whole_line(line, 0));
        wait_drained(4000);
      end
    end
  endtask

  // the filter stops granting, one-beat hits on a present line use up the credits TL1 holds,
  // and `waiting` more hits stay in flight
  task automatic spend_credits(logic [38:0] line, int waiting);
    int start;
    filter_stop = 1'b1;
    req_block = 1'b0;
    wait_cycles(8);
    for (int k = 0; k < tex_credits + waiting; k++) begin
      push(one_beat_line(line));
    end
    start = cycle;
    while ((tex_credits > 0 || inflight > waiting) && cycle - start < 2000) begin
      @(negedge clk);
    end
    if (tex_credits > 0) begin
      fail("texel credits not used up by hits");
    end
  endtask

  // credits at zero, a full FIFO, every fill entry out, long miss stalls, a set with no free way
  task automatic test_limits();
    logic [31:0] status;
    int earlier;
    int held;
    logic [31:0] base;
    normal_knobs();
    power_up();
    base = 32'h5EED_0000;
    make_pool(8, 2, 0, base);
    req_block = 1'b0;
    warm_lines(pool_lines);
    wait_drained(8000);
    quiesce();

    // no texel credit: the FIFO fills and req_ready stays low
    req_gap_percent = 0;
    spend_credits(pool_lines[0], 0);
    req_mode = MODE_SPREAD;
    earlier = accepted;
    held = cycle;
    while (cycle - held < 200) begin
      if (accepted != earlier) begin
        earlier = accepted;
        held = cycle;
      end
      @(negedge clk);
    end
    read_register(REG_STATUS, status);
    check_status_busy(status);
    $display("requests held with no texel credit: %0d, STATUS FIFO occupancy %0d", inflight, status[15:8]);
    if (status[0] || status[15:8] == 0 || status[15:8] > inflight) begin
      fail($sformatf("STATUS %h with %0d requests held for lack of credits", status, inflight));
    end
    req_mode = MODE_IDLE;
    filter_stop = 1'b0;
    quiesce();
    check_registers();

    // every fill-table entry outstanding
    l2_fill_hold = 1'b1;
    for (int k = 0; k < 12; k++) begin
      new_draft();
      for (int line = 0; line < 4; line++) begin
        draft_line(line, line_of(line + 4 * (k + 8), tag_of(100 + k, base)));
        for (int j = 0; j < 8; j++) begin
          draft_lane(8 * line + j, line, 8 * (k % 4) + j);
        end
      end
      push(draft);
    end
    wait_cycles(400);
    if (outstanding != FILL_IDS) begin
      fail($sformatf("%0d misses outstanding with 48 sectors wanted, expected all %0d entries", outstanding, FILL_IDS));
    end
    read_register(REG_STATUS, status);
    if (status[21:16] != FILL_IDS || status[0]) begin
      fail($sformatf("STATUS %h with every fill-table entry outstanding", status));
    end
    l2_fill_hold = 1'b0;
    wait_drained(6000);

    // miss_ready low for a long time
    l2_miss_hold = 1'b1;
    earlier = misses_seen;
    for (int k = 0; k < 6; k++) begin
      push(one_sector(line_of(2 + 4 * k, tag_of(200 + k, base)), k % 4, 2 * k));
    end
    wait_cycles(600);
    if (misses_seen != earlier) begin
      fail("a miss was taken while miss_ready was low");
    end
    l2_miss_hold = 1'b0;
    wait_drained(6000);
    expect_misses(earlier, 6, "misses held by miss_ready");

    // every way of a set referenced by requests in flight, then one line more
    for (int t = 0; t < WAYS; t++) begin
      push(whole_line(line_of(121, tag_of(300 + t, base)), 0));
    end
    wait_drained(6000);
    spend_credits(pool_lines[0], 0);
    for (int t = 0; t < WAYS; t++) begin
      push(one_sector(line_of(121, tag_of(300 + t, base)), t % 4, 0));
    end
    push(one_sector(line_of(121, tag_of(300 + WAYS, base)), 1, 0));
    for (int t = 0; t < WAYS; t++) begin
      push(one_sector(line_of(121, tag_of(300 + t, base)), (t + 1) % 4, 0));
    end
    wait_cycles(300);
    filter_stop = 1'b0;
    wait_drained(6000);

    // every way of a set waiting for a fill, then one line more
    l2_fill_hold = 1'b1;
    for (int t = 0; t <= WAYS; t++) begin
      push(one_sector(line_of(125, tag_of(400 + t, base)), t % 4, 0));
    end
    wait_cycles(300);
    l2_fill_hold = 1'b0;
    wait_drained(6000);

    // the most credits TL1 counts: 63 granted, then none until all are used
    filter_buffers = TEX_CREDIT_MAX;
    wait_cycles(100);
    filter_stop = 1'b1;
    for (int k = 0; k < 80; k++) begin
      push(whole_line(pool_lines[k % 8], 0));
    end
    held = cycle;
    while (tex_credits > 0 && cycle - held < 2000) begin
      @(negedge clk);
    end
    wait_cycles(50);
    if (tex_credits != 0 || inflight == 0) begin
      fail($sformatf("with 63 credits granted and 80 one-beat requests, %0d credits left and %0d requests held",
                     tex_credits, inflight));
    end
    filter_stop = 1'b0;
    wait_drained(6000);
    filter_buffers = 12;

    write_buffers_full(base);
    victims_waiting_for_writes(base);
    victim_choices();

    // the filter withholding credits, then granting fewer
    make_pool(8, 4, 0, base);
    start_traffic(MODE_RANDOM);
    filter_withhold_percent = 30;
    filter_withhold_max = 20;
    wait_cycles(1500);
    filter_buffers = 2;
    wait_cycles(1000);
    filter_buffers = 1;
    filter_withhold_percent = 10;
    wait_cycles(1000);
    quiesce();
    check_registers();
  endtask

  // two lines of one partition on one bank, so that each request takes two passes and the FIFO
  // fills up behind the head
  function automatic request_t bank_hog(logic [38:0] first, logic [38:0] second, int bank);
    new_draft();
    draft_line(0, first);
    draft_line(1, second);
    for (int lane = 0; lane < LANES; lane++) begin
      draft_lane(lane, lane % 2, 4 * bank + lane % 4);
    end
    return draft;
  endfunction

  // fills that land while reads hold one bank of their pair, for every bank, so that one write
  // buffer fills while its partner drains and the landing queue holds the rest. Each bank takes
  // two fills, three and two again, so that one of the rounds of two starts at either entry;
  // every round reads its sectors back at once, so that a write left in the buffer is seen
  // before a later fill pushes it out.
  task automatic write_buffers_full(logic [31:0] base);
    int earlier;
    int fills [3];
    fills = '{2, 3, 2};
    l2_delay_min = 0;
    l2_delay_max = 4;
    for (int partition = 0; partition < 4; partition++) begin
      logic [38:0] first;
      logic [38:0] second;
      first = line_of(112 + partition, tag_of(0, base));
      second = line_of(116 + partition, tag_of(0, base));
      push(whole_line(first, 0));
      push(whole_line(second, 0));
      wait_drained(4000);
      for (int bank = 0; bank < tl1_pkg::BANKS; bank++) begin
        for (int round = 0; round < 3; round++) begin
          logic [38:0] lines [$];
          lines.delete();
          for (int k = 0; k < fills[round]; k++) begin
            lines.push_back(line_of(partition + 4 * (k + 4 * (bank % 2)), tag_of(900 + 16 * bank + 4 * round + k, base)));
          end
          earlier = misses_seen;
          for (int k = 0; k < 30; k++) begin
            push(bank_hog(first, second, bank));
          end
          foreach (lines[k]) begin
            push(one_sector(lines[k], bank / 2, 0));
          end
          for (int k = 0; k < 8; k++) begin
            push(bank_hog(first, second, bank));
          end
          wait_drained(4000);
          expect_misses(earlier, fills[round], $sformatf("fills for a bank held by reads, partition %0d bank %0d round %0d",
                                                         partition, bank, round));
          earlier = misses_seen;
          foreach (lines[k]) begin
            push(one_sector(lines[k], bank / 2, 0));
          end
          wait_drained(4000);
          expect_no_new_misses(earlier, $sformatf("sectors read back after their writes waited, partition %0d bank %0d round %0d",
                                                  partition, bank, round));
        end
      end
    end
  endtask

  // a set whose ways hold, in one half, present lines referenced by a request in flight and, in
  // the other, lines of a request that is done while reads behind it keep its sectors' bank writes
  // waiting; a request
  // that needs a victim there must wait until those writes retire, so that a later read of that
  // sector of the new line misses instead of finding the old line's data. Every line position
  // runs twice, the second time after three more tag writes, so that the waiting lines take the
  // other half of the set from the rotating start.
  task automatic victims_waiting_for_writes(logic [31:0] base);
    for (int variant = 0; variant < 8; variant++) begin
      int partition;
      int sector;
      int position;
      int set;
      logic [38:0] hot;
      logic [38:0] newcomer;
      request_t waiting;
      request_t holder;
      partition = variant / 2;
      sector = variant % 4;
      position = variant / 2;
      set = partition + 4 * (24 + variant % 2);
      hot = line_of(112 + partition, tag_of(0, base));
      l2_delay_min = 0;
      l2_delay_max = 0;
      for (int k = 0; k < 3 * (variant % 2); k++) begin
        push(one_sector(line_of(partition + 4 * (20 + k), tag_of(930 + 4 * variant + k, base)), k, 0));
      end
      for (int line = 0; line < WAYS / 2; line++) begin
        push(whole_line(line_of(set, tag_of(910 + 8 * variant + line, base)), 0));
      end
      new_draft();
      for (int line = 0; line < WAYS / 2; line++) begin
        draft_line(line, line_of(set, tag_of(910 + 8 * variant + line, base)));
        for (int k = 0; k < 8; k++) begin
          draft_lane(8 * line + k, line, 8 * line + k);
        end
      end
      holder = draft;
      wait_drained(4000);
      new_draft();
      for (int line = 0; line < WAYS / 2; line++) begin
        draft_line(line, line_of(set, tag_of(914 + 8 * variant + line, base)));
        for (int k = 0; k < 8; k++) begin
          draft_lane(8 * line + k, line, 8 * sector + k);
        end
      end
      waiting = draft;
      newcomer = line_of(set, tag_of(950 + variant, base));
      l2_fill_hold = 1'b1;
      push(waiting);
      for (int k = 0; k < 40; k++) begin
        push(whole_line(hot, 0));
      end
      push(holder);
      for (int k = 0; k < 60; k++) begin
        push(whole_line(hot, 0));
      end
      new_draft();
      draft_line(position, newcomer);
      for (int k = 0; k < 8; k++) begin
        draft_lane(k, position, 8 * ((sector + 2) % 4) + k);
      end
      push(draft);
      for (int k = 0; k < 20; k++) begin
        push(whole_line(hot, 0));
      end
      push(one_sector(newcomer, sector, 0));
      wait_cycles(250);
      l2_fill_hold = 1'b0;
      wait_drained(6000);
      push(one_sector(newcomer, sector, 0));
      wait_drained(4000);
    end
  endtask

  // the write-buffer and victim cases of the limits run alone, for the planted RTL faults
  task automatic test_victims();
    normal_knobs();
    power_up();
    req_block = 1'b0;
    req_mode = MODE_IDLE;
    write_buffers_full(32'h5EED_0000);
    victim_choices();
    quiesce();
    check_registers();
  endtask

  // victim choice and held tags, from a reset: every set empty and the rotating start at its
  // reset value, so that allocations made one after another take known ways
  task automatic victim_choices();
    logic [31:0] base;
    base = 32'h71C7_0000;
    core_reset(16, 1'b0, 1'b0);
    req_block = 1'b0;
    req_mode = MODE_IDLE;
    l2_delay_min = 2;
    l2_delay_max = 12;
    partner_words(base);
    held_tags_by_position(base);
    pending_victims(base);
  endtask

  // one line at `position`, the eight words of one sector
  function automatic request_t sector_at(int position, logic [38:0] address, int sector, int gap);
    new_draft();
    draft_line(position, address);
    for (int word = 0; word < 8; word++) begin
      draft_lane(word * 4 + below(4), position, sector * 8 + word);
    end
    draft.gap = gap;
    return draft;
  endfunction

  task automatic wait_misses(int count, int limit);
    int start;
    start = cycle;
    while (misses_seen < count && cycle - start < limit) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until_inflight(int count, int limit, string what);
    int start;
    start = cycle;
    while (inflight > count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d requests in flight after %0d cycles, expected %0d", what, inflight, limit, count));
        return;
      end
      @(negedge clk);
    end
  endtask

  // one request missing a line in each of four sets that hold all but one way each. The sets
  // are filled one after another, so their invalid ways are neighbours, and each tag write of
  // the request after the first can share its tag RAM word with the way that the line before it
  // took in another set. The other way of that word must keep its tag. One more allocation per
  // round moves the invalid ways on by one, so that the rounds, with the sets filled in both
  // orders, put the pair of ways on every word and on both halves of it.
  task automatic partner_words(logic [31:0] base);
    int earlier;
    for (int round = 0; round < 2 * WAYS; round++) begin
      int sets [4];
      request_t r;
      for (int line = 0; line < 4; line++) begin
        sets[line] = 4 * round + line;
      end
      earlier = misses_seen;
      for (int k = 0; k < 4; k++) begin
        int line;
        line = (round < WAYS) ? k : 3 - k;
        for (int t = 0; t < WAYS - 1; t++) begin
          push(one_sector(line_of(sets[line], tag_of(t, base)), t % 4, 0));
        end
      end
      new_draft();
      for (int line = 0; line < 4; line++) begin
        draft_line(line, line_of(sets[line], tag_of(WAYS - 1, base)));
        for (int k = 0; k < 8; k++) begin
          draft_lane(8 * line + k, line, 8 * line + k);
        end
      end
      r = draft;
      push(r);
      push(one_sector(line_of(64 + round, tag_of(WAYS - 1, base)), 0, 0));
      wait_drained(6000);
      expect_misses(earlier, 4 * WAYS + 1, $sformatf("four nearly full sets and a request missing one line in each, round %0d",
                                                     round));
      earlier = misses_seen;
      for (int t = 0; t < WAYS - 1; t++) begin
        new_draft();
        for (int line = 0; line < 4; line++) begin
          draft_line(line, line_of(sets[line], tag_of(t, base)));
          for (int k = 0; k < 8; k++) begin
            draft_lane(8 * line + k, line, 8 * (t % 4) + k);
          end
        end
        push(draft);
      end
      push(r);
      wait_drained(4000);
      expect_no_new_misses(earlier, $sformatf("reading back four sets after one request took their invalid ways, round %0d",
                                              round));
    end
  endtask

  // the held tags of a lookup one to three cycles behind an allocation, with the allocated line
  // at each line position. The set is full and idle, so each allocation takes the way at the
  // rotating start, and as many allocations in a row as there are ways take every way. The
  // lookup needs the sector that the allocation missed, so it must find it pending and send no
  // miss.
  task automatic held_tags_by_position(logic [31:0] base);
    int set;
    int count;
    int earlier;
    set = 88;
    for (int t = 0; t < WAYS; t++) begin
      push(one_sector(line_of(set, tag_of(t, base)), t % 4, 0));
    end
    wait_drained(4000);
    count = WAYS;
    for (int position = 0; position < 4; position++) begin
      for (int distance = 1; distance <= 3; distance++) begin
        for (int way = 0; way < WAYS; way++) begin
          logic [38:0] line;
          int sector;
          line = line_of(set, tag_of(count, base));
          count++;
          sector = (way + distance) % 4;
          earlier = misses_seen;
          push(one_sector(line, sector, 0));
          push(sector_at(position, line, sector, distance - 1));
          wait_drained(4000);
          expect_misses(earlier, 1, $sformatf("a lookup %0d cycles behind an allocation, carrying its line at position %0d",
                                              distance, position));
        end
      end
    end
  endtask

  // a way whose line has a sector waiting for its bank writes is never a victim, even when no
  // request uses it. The line is the first of a set's worth of lines allocated one after
  // another, so it lies at the rotating start when the set is full again. Its sector misses
  // behind `entry` misses that L2 holds, so that it takes that fill entry; its fill is forwarded,
  // and reads of the sector's two banks by the requests behind keep both writes in the write
  // buffers while a line at one position of a later request needs a way in the same set, after
  // one more fill-table allocation. Each round moves the start on by one way, so every position
  // meets every way, twice, with fill entries 24 apart.
  task automatic pending_victims(logic [31:0] base);
    int earlier;
    for (int partition = 0; partition < 4; partition++) begin
      push(whole_line(line_of(112 + partition, tag_of(0, base)), 0));
      push(whole_line(line_of(116 + partition, tag_of(0, base)), 0));
    end
    wait_drained(4000);
    l2_delay_min = 0;
    l2_delay_max = 4;
    for (int round = 0; round < 8 * WAYS; round++) begin
      int position;
      int entry;
      int set;
      int partition;
      int sector;
      logic [38:0] spares [16];
      logic [38:0] line;
      logic [38:0] newcomer;
      request_t hog;
      position = (round / WAYS) % 4;
      entry = (round % (4 * WAYS) + 24 * (round / (4 * WAYS))) % FILL_IDS;
      set = 96 + 5 * position;
      partition = set % 4;
      sector = round % 4;
      line = line_of(set, tag_of(1000 + 8 * round, base));
      newcomer = line_of(set, tag_of(5000 + round, base));

      // sixteen spare lines with three absent sectors each, then a set's worth of lines
      for (int k = 0; k < 16; k++) begin
        spares[k] = line_of(89 + k / WAYS, tag_of(2000 + 16 * round + k, base));
        push(one_sector(spares[k], 0, 0));
      end
      push(one_sector(line, (sector + 2) % 4, 0));
      for (int t = 1; t < WAYS; t++) begin
        push(one_sector(line_of(set, tag_of(1000 + 8 * round + t, base)), t % 4, 0));
      end
      wait_drained(4000);
      wait_cycles(20);

      // held misses take the lower fill entries
      earlier = misses_seen;
      l2_fill_hold = 1'b1;
      for (int first = 0; first < entry; first += 12) begin
        new_draft();
        for (int miss = first; miss < entry && miss < first + 12; miss++) begin
          int busy_position;
          busy_position = (miss / 3) % 4;
          draft_line(busy_position, spares[miss / 3]);
          draft_lane(miss - first, busy_position, 8 * (1 + miss % 3) + below(8));
        end
        push(draft);
      end
      l2_held_sectors.delete();
      l2_held_sectors.push_back({line, 2'(sector)});
      push(one_sector(line, sector, 0));
      wait_misses(earlier + entry + 1, 400);
      expect_misses(earlier, entry + 1, $sformatf("misses held ahead of fill entry %0d", entry));
      l2_fill_hold = 1'b0;
      wait_until_inflight(1, 4000, "held misses ahead of a forward");

      // reads of both banks queue behind the waiting request, then its fill arrives. With five
      // to seven banks the sector's banks follow the way of its line, so each line's reads take
      // every bank in every pass.
      new_draft();
      draft_line(0, line_of(112 + partition, tag_of(0, base)));
      draft_line(1, line_of(116 + partition, tag_of(0, base)));
      for (int lane = 0; lane < LANES; lane++) begin
        if (8 % tl1_pkg::BANKS == 0) begin
          draft_lane(lane, lane / 16, 8 * sector + lane % 8);
        end else begin
          draft_lane(lane, lane / 16, 4 * ((lane % 16) % tl1_pkg::BANKS));
        end
      end
      hog = draft;
      for (int k = 0; k < 40; k++) begin
        push(hog);
      end
      wait_cycles(60);
      l2_held_sectors.delete();
      wait_until_inflight(40, 400, "a forward ahead of bank reads");

      earlier = misses_seen;
      push(sector_at(0, spares[15], 3, 0));
      push(sector_at(position, newcomer, (sector + 1) % 4, 0));
      for (int k = 0; k < 8; k++) begin
        push(hog);
      end
      wait_drained(4000);
      expect_misses(earlier, 2, $sformatf("a line at position %0d needing a way while a sector of its set waits for its writes",
                                          position));
      earlier = misses_seen;
      new_draft();
      draft_line(0, line);
      for (int k = 0; k < 16; k++) begin
        draft_lane(2 * k, 0, 8 * ((k < 8) ? sector : (sector + 2) % 4) + k % 8);
      end
      push(draft);
      wait_drained(4000);
      expect_no_new_misses(earlier, $sformatf("a line whose sector waited in fill entry %0d, read after a line at position %0d took a way of its set",
                                              entry, position));
    end
  endtask

  // each reset alone, in mid-traffic, at minimum length, together, and against AXI transfers
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] base;
    logic [38:0] lines[$];
    bit lost;
    int earlier;
    normal_knobs();
    base = 32'hC0DE_0000;
    make_pool(8, 4, 0, base);

    // power-up: both resets at minimum length, requests and a read offered from the first cycle after,
    // fills and credits offered in the ignored cycles. The AXI reset takes one more master cycle,
    // as in power_up.
    req_mode = MODE_RANDOM;
    axi_reset_request = 5;
    fork
      core_reset(16, 1'b1, 1'b1);
      begin
        wait_cycles(12);
        axi_read(REG_STATUS, value, lost);
        if (lost) begin
          fail("a read waiting through rst_n was lost");
        end
      end
    join
    wait_cycles(600);

    // misses outstanding and fills held in L2 when rst_n falls, then a stale fill
    quiesce();
    lines.delete();
    for (int k = 0; k < 6; k++) begin
      lines.push_back(line_of(64 + 4 * k + (k % 4), tag_of(500 + k, base)));
    end
    l2_fill_hold = 1'b1;
    req_block = 1'b0;
    foreach (lines[k]) begin
      push(one_sector(lines[k], k % 4, 0));
    end
    wait_cycles(200);
    if (outstanding != lines.size()) begin
      fail($sformatf("%0d misses outstanding before the reset, expected %0d", outstanding, lines.size()));
    end
    core_reset(16, 1'b1, 1'b1);
    l2_fill_hold = 1'b0;
    wait_cycles(20);
    earlier = l2_stale_sent;
    l2_stale_percent = 100;
    while (l2_stale_sent == earlier) begin
      @(negedge clk);
    end
    l2_stale_percent = 0;
    earlier = misses_seen;
    foreach (lines[k]) begin
      push(one_sector(lines[k], k % 4, 0));
    end
    wait_drained(4000);
    expect_misses(earlier, lines.size(), "sectors requested again after a reset");
    quiesce();
    check_registers();

    // every fill-table entry outstanding when rst_n falls, then other lines whose misses take
    // the same ids; only fills for the new misses may answer them
    l2_fill_hold = 1'b1;
    req_block = 1'b0;
    for (int k = 0; k < 12; k++) begin
      new_draft();
      for (int line = 0; line < 4; line++) begin
        draft_line(line, line_of(line + 4 * (k + 8), tag_of(540 + k, base)));
        for (int j = 0; j < 8; j++) begin
          draft_lane(8 * line + j, line, 8 * (k % 4) + j);
        end
      end
      push(draft);
    end
    wait_cycles(400);
    if (outstanding != FILL_IDS) begin
      fail($sformatf("%0d misses outstanding before the reset, expected all %0d entries", outstanding, FILL_IDS));
    end
    core_reset(16, 1'b0, 1'b0);
    l2_fill_hold = 1'b0;
    req_block = 1'b0;
    earlier = misses_seen;
    for (int k = 0; k < 8; k++) begin
      new_draft();
      for (int line = 0; line < 4; line++) begin
        draft_line(line, line_of(line + 4 * (k + 8), tag_of(560 + k, base)));
        for (int j = 0; j < 8; j++) begin
          draft_lane(8 * line + j, line, 8 * ((k + line) % 4) + j);
        end
      end
      push(draft);
    end
    wait_drained(4000);
    expect_misses(earlier, FILL_IDS, "other lines missed after a reset with every entry outstanding");
    quiesce();
    check_registers();

    // rst_n alone in mid-traffic, at minimum length, with fills outstanding
    l2_delay_min = 20;
    l2_delay_max = 200;
    start_traffic(MODE_RANDOM);
    for (int k = 0; k < 10; k++) begin
      wait_cycles(300 + below(600));
      core_reset(16, k[0], 1'b1);
    end
    wait_cycles(300);
    quiesce();
    check_registers();

    // s_axi_aresetn alone in mid-traffic, with transfers in progress and one offered at once after
    normal_knobs();
    start_traffic(MODE_RANDOM);
    for (int k = 0; k < 6; k++) begin
      fork
        begin
          axi_read(REG_REQS, value, lost);
          axi_write(REG_ID, 32'hFFFF_FFFF, 4'hF, lost);
        end
        begin
          wait_cycles(k);
          axi_reset(4);
        end
      join
      axi_eager = 1'b1;
      axi_reset_request = 4;
      axi_read(REG_STATUS, value, lost);
      axi_eager = 1'b0;
      if (lost) begin
        fail("a read offered in the first cycle after s_axi_aresetn was lost");
      end
      wait_cycles(100 + below(200));
    end
    quiesce();
    check_registers();

    // both resets together at minimum length, at offsets from each other
    start_traffic(MODE_RANDOM);
    for (int offset = -8; offset <= 8; offset += 4) begin
      wait_cycles(200 + below(200));
      fork
        begin
          wait_cycles((offset < 0) ? -offset : 0);
          axi_reset(4);
        end
        begin
          wait_cycles((offset > 0) ? offset : 0);
          core_reset(16, 1'b0, 1'b1);
        end
      join
    end
    wait_cycles(300);
    quiesce();
    check_registers();

    // rst_n falling in each clk cycle of an AXI read and write
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          axi_read(REG_REQS, value, lost);
          if (lost) begin
            fail($sformatf("a read lost to rst_n falling %0d cycles after it was offered", k));
          end
          axi_write(REG_ID, 32'h0, 4'hF, lost);
          if (lost) begin
            fail($sformatf("a write lost to rst_n falling %0d cycles after it was offered", k));
          end
        end
        begin
          wait_cycles(k);
          core_reset(16, 1'b0, 1'b0);
        end
      join
      wait_cycles(30);
    end

    // s_axi_aresetn falling in each clk cycle of a counter-clear write
    req_block = 1'b0;
    for (int k = 0; k < 10; k++) begin
      for (int j = 0; j < 3; j++) begin
        push(one_sector(line_of(40 + j, tag_of(600 + k, base)), j, 0));
      end
      wait_drained(4000);
      fork
        axi_write(REG_CONTROL, 32'h2, 4'h1, lost);
        begin
          wait_cycles(k);
          axi_reset(4);
        end
      join
      quiesce();
      check_registers();
    end

    // s_axi_aresetn falling in each clk cycle of an invalidation write
    for (int k = 0; k < 8; k++) begin
      bit armed;
      int expected;
      lines.delete();
      for (int t = 0; t < 3; t++) begin
        lines.push_back(line_of(80 + 4 * t, tag_of(700 + t, base)));
      end
      warm_lines(lines);
      wait_drained(4000);
      earlier = invalidations;
      fork
        axi_write(REG_CONTROL, 32'h1, 4'h1, lost);
        begin
          wait_cycles(k);
          axi_reset(4);
        end
      join
      wait_cycles(20);
      armed = invalidation_pending;
      expected = armed ? 4 * lines.size() : 0;
      earlier = misses_seen;
      warm_lines(lines);
      wait_drained(4000);
      expect_misses(earlier, expected, $sformatf("present lines read after an invalidation write cut by s_axi_aresetn at %0d", k));
    end

    // rst_n while an invalidation waits for requests held by the filter
    spend_credits(lines[0], 4);
    write_register(REG_CONTROL, 32'h1, 4'h1);
    wait_cycles(10);
    core_reset(16, 1'b0, 1'b0);
    filter_stop = 1'b0;
    wait_cycles(40);
    read_register(REG_STATUS, value);
    if (value[1:0] != 2'b01) begin
      fail($sformatf("STATUS %h after rst_n cut an invalidation", value));
    end
    quiesce();
    check_registers();

    // fills and texel credits offered in every ignored cycle, to cycle 3 after the rise,
    // with a single credit granted so that a counted one shows as an extra beat
    filter_buffers = 1;
    make_pool(4, 4, 0, base);
    req_mode = MODE_RANDOM;
    for (int k = 0; k < 3; k++) begin
      core_reset(16, 1'b1, 1'b1);
      wait_cycles(400);
    end
    quiesce();
    check_registers();

    reset_port_cases(base);
  endtask

  // rst_n low for `length` cycles while the address unit goes on offering requests, with a
  // STATUS read queued in the last cycle of the reset when `read` is set
  task automatic core_reset_offering(int length, bit read);
    rst_n = 1'b0;
    for (int k = 1; k <= length; k++) begin
      if (k == length && read) begin
        axi_read_ops.push_back('{write: 1'b0, addr: REG_STATUS, data: '0, strb: '0});
      end
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  // a request offered through rst_n is taken in cycle 5 after it, the first in which req_ready
  // may be high, since the block is empty
  task automatic expect_request_after_reset(string what);
    for (int k = 0; k < 20 && request_after_core_reset < 0; k++) begin
      @(negedge clk);
    end
    if (request_after_core_reset < 0) begin
      fail($sformatf("%s: no request taken within 20 cycles after rst_n", what));
    end else if (request_after_core_reset != CORE_QUIET_AFTER + 1) begin
      fail($sformatf("%s: the request offered through rst_n was taken in cycle %0d after it, not %0d", what,
                     request_after_core_reset, CORE_QUIET_AFTER + 1));
    end
  endtask

  // the read offered as rst_n ends is answered, and the port takes its first address or data
  // in the clk_axi cycle that begins in cycle 5 or 6 after the reset
  task automatic expect_read_after_reset(string what);
    axi_result_t result;
    int start;
    start = cycle;
    while (axi_read_results.size() == 0 && cycle - start < 200) begin
      @(negedge clk);
    end
    if (axi_read_results.size() == 0) begin
      fail($sformatf("%s: the STATUS read offered as the reset ended got no response", what));
      return;
    end
    result = axi_read_results.pop_front();
    if (result.lost) begin
      fail($sformatf("%s: the STATUS read offered as the reset ended was lost", what));
    end
    if (!(axi_after_core_reset inside {AXI_CORE_REOPEN, AXI_CORE_REOPEN + 1})) begin
      fail($sformatf("%s: the AXI port took its first address or data in the clk_axi cycle that began in cycle %0d after rst_n, not %0d or %0d",
                     what, axi_after_core_reset, AXI_CORE_REOPEN, AXI_CORE_REOPEN + 1));
    end
  endtask

  // the ports closed while the logic behind them is in reset
  task automatic reset_port_cases(logic [31:0] base);
    logic [38:0] lines[$];
    logic [31:0] value;
    bit lost;
    int earlier;
    normal_knobs();
    make_pool(8, 4, 0, base);
    lines.delete();
    for (int t = 0; t < 3; t++) begin
      lines.push_back(line_of(84 + 4 * t, tag_of(760 + t, base)));
    end

    // rst_n falling at random points of traffic in which the address unit offers a request in
    // every cycle; the request offered in the first cycle after it is taken and answered
    req_gap_percent = 0;
    for (int k = 0; k < 12; k++) begin
      start_traffic(MODE_RANDOM);
      wait_cycles(150 + below(150));
      axi_eager = 1'b1;
      core_reset_offering(16, 1'b1);
      expect_request_after_reset("requests offered through rst_n");
      expect_read_after_reset("requests offered through rst_n");
      axi_eager = 1'b0;
    end
    wait_cycles(200);
    quiesce();
    check_registers();

    // an invalidation write offered in each clk cycle from three before rst_n falls to eight
    // after, both channels at once; a write refused in the reset is taken after it
    for (int k = 0; k < 12; k++) begin
      start_traffic(MODE_RANDOM);
      wait_cycles(100 + below(100));
      fork
        begin
          wait_cycles(k);
          axi_eager = 1'b1;
          axi_write(REG_CONTROL, 32'h1, 4'h1, lost);
          if (lost) begin
            fail($sformatf("an invalidation write offered %0d cycles from rst_n falling was lost", k - 3));
          end
        end
        begin
          wait_cycles(3);
          core_reset_offering(16, 1'b1);
          expect_request_after_reset("an invalidation write offered through rst_n");
          req_mode = MODE_IDLE;
        end
      join
      expect_read_after_reset("an invalidation write offered through rst_n");
      axi_eager = 1'b0;
      wait_drained(4000);
      wait_cycles(20);
      read_register(REG_STATUS, value);
      if (value[1]) begin
        fail($sformatf("STATUS %h: the invalidation written %0d cycles from rst_n falling is still pending", value, k - 3));
      end
    end
    quiesce();
    check_registers();

    // the same write with its data held back until lines are present after the reset, so that its
    // effect shows: every sector misses again once it is answered
    for (int k = 0; k < 8; k++) begin
      axi_aw_percent = 100;
      axi_w_percent = 0;
      fork
        begin
          wait_cycles(k + 2);
          axi_write(REG_CONTROL, 32'h1, 4'h1, lost);
          if (lost) begin
            fail($sformatf("an invalidation write whose address was offered %0d cycles into rst_n was lost", k - 1));
          end
        end
        begin
          wait_cycles(3);
          core_reset_offering(16, 1'b0);
          req_mode = MODE_IDLE;
          wait_drained(4000);
          warm_lines(lines);
          wait_drained(4000);
          earlier = misses_seen;
          axi_w_percent = 100;
        end
      join
      wait_cycles(20);
      warm_lines(lines);
      wait_drained(4000);
      expect_misses(earlier, 4 * lines.size(),
                    $sformatf("lines read after an invalidation whose address was offered %0d cycles into rst_n", k - 1));
    end
    axi_aw_percent = 60;
    axi_w_percent = 60;
    quiesce();
    check_registers();

    // s_axi_aresetn while a write response and read data are held, from each clk cycle after both
    // show; a read offered in the first cycle after the reset is answered
    normal_knobs();
    start_traffic(MODE_RANDOM);
    for (int k = 0; k < 6; k++) begin
      int start;
      axi_hold_responses = 1'b1;
      axi_eager = 1'b1;
      axi_write_ops.push_back('{write: 1'b1, addr: REG_ID, data: 32'h0, strb: 4'hF});
      axi_read_ops.push_back('{write: 1'b0, addr: REG_ID, data: '0, strb: '0});
      start = cycle;
      while (!(s_axi_bvalid && s_axi_rvalid) && cycle - start < 200) begin
        @(negedge clk);
      end
      if (!(s_axi_bvalid && s_axi_rvalid)) begin
        fail("no write response and read data shown while the master held them");
      end
      wait_cycles(k);
      axi_reset_request = 4;
      while ((axi_write_results.size() == 0 || axi_read_results.size() == 0) && cycle - start < 400) begin
        @(negedge clk);
      end
      if (axi_write_results.size() == 0 || axi_read_results.size() == 0) begin
        fail("the held write and read were not ended by s_axi_aresetn");
      end else begin
        void'(axi_write_results.pop_front());
        void'(axi_read_results.pop_front());
      end
      fork
        begin
          axi_read(REG_STATUS, value, lost);
          if (lost) begin
            fail("a read offered in the first cycle after s_axi_aresetn, with responses held before it, was lost");
          end
          if (axi_after_axi_reset != AXI_REOPEN) begin
            fail($sformatf("the read offered in the first cycle after s_axi_aresetn was taken in cycle %0d after it, not %0d",
                           axi_after_axi_reset, AXI_REOPEN));
          end
        end
        begin
          wait (s_axi_aresetn);
          axi_hold_responses = 1'b0;
        end
      join
      axi_eager = 1'b0;
      wait_cycles(50 + below(50));
    end
    quiesce();
    check_registers();

    // a write and a read offered only in cycle 1 of s_axi_aresetn, whose handshakes are ignored:
    // the counters keep their counts, present lines still hit and no response follows
    for (int k = 0; k < 2; k++) begin
      start_traffic(MODE_RANDOM);
      wait_cycles(300);
      quiesce();
      warm_lines(lines);
      wait_drained(4000);
      if (exp_reqs == 0) begin
        fail("no requests counted before the write offered in cycle 1 of s_axi_aresetn");
      end
      axi_offer_in_reset = 1'b1;
      axi_write_ops.push_back('{write: 1'b1, addr: REG_CONTROL, data: (k == 0) ? 32'h3 : 32'h2, strb: 4'hF});
      axi_read_ops.push_back('{write: 1'b0, addr: REG_REQS, data: '0, strb: '0});
      axi_eager = 1'b1;
      axi_reset(4);
      axi_offer_in_reset = 1'b0;
      if (axi_write_results.size() != 1 || axi_read_results.size() != 1) begin
        fail("the write and read offered in cycle 1 of s_axi_aresetn did not end with the reset");
      end
      axi_write_results.delete();
      axi_read_results.delete();
      axi_read(REG_STATUS, value, lost);
      axi_eager = 1'b0;
      wait_cycles(20);
      check_registers();
      earlier = misses_seen;
      warm_lines(lines);
      wait_drained(4000);
      expect_no_new_misses(earlier, $sformatf("present lines read after an invalidation offered in cycle 1 of s_axi_aresetn (%0d)", k));
    end
    quiesce();
    check_registers();
  endtask

  // register map, counters, strobes, invalidation, dropped fills
  task automatic test_registers();
    logic [31:0] value;
    logic [38:0] lines[$];
    logic [31:0] base;
    int earlier;
    bit lost;
    normal_knobs();
    power_up();
    base = 32'hFACE_0000;
    register_low_bits(base);
    read_register(REG_ID, value);
    read_register(REG_CONTROL, value);
    for (int i = 0; i < 7; i++) begin
      logic [11:0] unmapped [7];
      unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
      read_register(unmapped[i], value);
      write_register(unmapped[i], 32'h3, 4'hF);
    end
    check_registers();

    make_pool(12, 6, 0, base);
    start_traffic(MODE_RANDOM);
    wait_cycles(1000);
    quiesce();
    check_registers();
    write_register(REG_ID, 32'hFFFF_FFFF, 4'hF);
    write_register(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    write_register(REG_REQS, 32'h0, 4'hF);
    write_register(REG_CONTROL, 32'h2, 4'hE);
    check_registers();
    write_register(REG_CONTROL, 32'h2, 4'h1);
    check_registers();

    // a write and a read at once
    start_traffic(MODE_RANDOM);
    for (int k = 0; k < 8; k++) begin
      fork
        write_register(REG_ID, 32'(k), 4'hF);
        begin
          read_register(REG_STATUS, value);
          check_status_busy(value);
        end
      join
    end

    // invalidation under traffic
    for (int k = 0; k < 8; k++) begin
      wait_cycles(300 + below(600));
      write_register(REG_CONTROL, 32'h1, 4'h1);
    end
    wait_cycles(500);
    quiesce();
    check_registers();
    if (invalidations < 8) begin
      fail($sformatf("%0d of 8 invalidations seen to complete", invalidations));
    end

    // a second invalidation write while one is pending
    lines.delete();
    for (int t = 0; t < 4; t++) begin
      lines.push_back(line_of(90 + t, tag_of(800 + t, base)));
    end
    warm_lines(lines);
    wait_drained(4000);
    spend_credits(lines[0], 4);
    write_register(REG_CONTROL, 32'h1, 4'h1);
    write_register(REG_CONTROL, 32'h1, 4'h1);
    read_register(REG_STATUS, value);
    if (value[1:0] != 2'b10) begin
      fail($sformatf("STATUS %h while an invalidation waits for held requests", value));
    end
    filter_stop = 1'b0;
    wait_drained(4000);
    wait_cycles(20);
    read_register(REG_STATUS, value);
    if (value[1:0] != 2'b01) begin
      fail($sformatf("STATUS %h after the invalidation", value));
    end
    earlier = misses_seen;
    warm_lines(lines);
    wait_drained(4000);
    expect_misses(earlier, 4 * lines.size(), "lines read after an invalidation");
    earlier = misses_seen;
    warm_lines(lines);
    wait_drained(4000);
    expect_no_new_misses(earlier, "lines read again after a second invalidation write");

    // fills that carry the id of the miss taken in the same cycle, so that the id is not yet
    // outstanding and the fill is dropped
    earlier = l2_beside_miss_sent;
    start_traffic(MODE_RANDOM);
    l2_beside_miss_percent = 50;
    for (int k = 0; k < 8000 && l2_beside_miss_sent < earlier + 20; k++) begin
      @(negedge clk);
    end
    l2_beside_miss_percent = 0;
    if (l2_beside_miss_sent < earlier + 20) begin
      fail($sformatf("only %0d fills sent beside the miss of their id", l2_beside_miss_sent - earlier));
    end
    quiesce();
    check_registers();

    // stale fills until the dropped count saturates
    quiesce();
    l2_stale_percent = 100;
    while (exp_dropped < 260) begin
      @(negedge clk);
    end
    l2_stale_percent = 0;
    quiesce();
    check_registers();
    write_register(REG_CONTROL, 32'h2, 4'h1);
    check_registers();

    // STATUS while hits pass one or two at a time, none waiting in the FIFO
    warm_lines(lines);
    wait_drained(4000);
    for (int gap = 8; gap <= 11; gap++) begin
      for (int k = 0; k < 100; k++) begin
        push(whole_line(lines[k % lines.size()], gap));
      end
      for (int k = 0; k < 16; k++) begin
        wait_cycles(below(gap + 1));
        read_status_window();
      end
      wait_drained(4000);
    end

    quiesce();
    check_registers();
  endtask


  // address bits [1:0]: each mapped register read at every low-bit value against its aligned
  // read, unmapped addresses still SLVERR and without effect, and CONTROL written at each value
  task automatic register_low_bits(logic [31:0] base);
    logic [11:0] mapped [9];
    logic [11:0] unmapped [9];
    logic [38:0] lines[$];
    logic [31:0] aligned;
    logic [31:0] value;
    int earlier;
    mapped = '{REG_STATUS, REG_ID, REG_CONTROL, REG_REQS, REG_PASSES, REG_HITS, REG_MISSES, REG_FILLS, REG_FWDS};
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    lines.delete();
    for (int t = 0; t < 4; t++) begin
      lines.push_back(line_of(100 + t, tag_of(900 + t, base)));
    end
    make_pool(8, 4, 0, base);
    start_traffic(MODE_RANDOM);
    wait_cycles(600);
    quiesce();
    if (exp_reqs == 0 || exp_misses == 0) begin
      fail("no requests or misses counted before the reads with address bits [1:0] set");
    end

    // reads at rest, where every register holds still
    foreach (mapped[i]) begin
      read_register(mapped[i], aligned);
      for (int low = 1; low < 4; low++) begin
        read_register(mapped[i] | 12'(low), value);
        if (value != aligned) begin
          fail($sformatf("read of %h returned %h, the read of %h %h", mapped[i] | 12'(low), value, mapped[i], aligned));
        end
      end
    end
    check_registers();

    // unmapped addresses and read-only registers written at every low-bit value change nothing
    warm_lines(lines);
    wait_drained(4000);
    foreach (unmapped[i]) begin
      for (int low = 0; low < 4; low++) begin
        read_register(unmapped[i] | 12'(low), value);
        write_register(unmapped[i] | 12'(low), 32'h3, 4'hF);
      end
    end
    for (int low = 1; low < 4; low++) begin
      write_register(REG_ID | 12'(low), 32'hFFFF_FFFF, 4'hF);
      write_register(REG_STATUS | 12'(low), 32'hFFFF_FFFF, 4'hF);
      write_register(REG_REQS | 12'(low), 32'h0, 4'hF);
    end
    check_registers();
    earlier = misses_seen;
    warm_lines(lines);
    wait_drained(4000);
    expect_no_new_misses(earlier, "present lines read after writes of 3 to unmapped addresses");

    // counter clear at CONTROL plus 1, 2 and 3; without the strobe of byte 0 it does nothing
    for (int low = 1; low < 4; low++) begin
      start_traffic(MODE_RANDOM);
      wait_cycles(300);
      quiesce();
      write_register(REG_CONTROL | 12'(low), 32'h2, 4'hE);
      check_registers();
      if (exp_reqs == 0) begin
        fail($sformatf("no requests counted before the clear written to %h", REG_CONTROL | 12'(low)));
      end
      write_register(REG_CONTROL | 12'(low), 32'h2, 4'hF);
      check_counter($sformatf("REQS after a clear written to %h", REG_CONTROL | 12'(low)), REG_REQS, 0);
      check_counter($sformatf("MISSES after a clear written to %h", REG_CONTROL | 12'(low)), REG_MISSES, 0);
      check_registers();
    end

    // invalidation at CONTROL plus 1, 2 and 3
    for (int low = 1; low < 4; low++) begin
      int invalidations_before;
      warm_lines(lines);
      wait_drained(4000);
      invalidations_before = invalidations;
      write_register(REG_CONTROL | 12'(low), 32'h1, 4'h1);
      wait_cycles(20);
      read_register(REG_STATUS, value);
      if (value[1:0] != 2'b01) begin
        fail($sformatf("STATUS %h after an invalidation written to %h", value, REG_CONTROL | 12'(low)));
      end
      earlier = misses_seen;
      warm_lines(lines);
      wait_drained(4000);
      expect_misses(earlier, 4 * lines.size(), $sformatf("lines read after an invalidation written to %h", REG_CONTROL | 12'(low)));
      if (invalidations != invalidations_before + 1) begin
        fail($sformatf("%0d invalidations seen after one written to %h", invalidations - invalidations_before,
                       REG_CONTROL | 12'(low)));
      end
    end
    quiesce();
    check_registers();
  endtask

  // directed streams written by the reference model, with its texels and counters
  localparam int CASE_INDEX_WORDS = 1024;
  localparam int CASE_REQUESTS = 4096;

  logic [31:0] case_index [CASE_INDEX_WORDS];
  logic [447:0] case_stream [CASE_REQUESTS];
  logic [1055:0] case_results [CASE_REQUESTS];

  task automatic check_model_counter(string name, logic [11:0] addr, logic [31:0] low, logic [31:0] high);
    logic [31:0] value;
    read_register(addr, value);
    if (value < low || value > high) begin
      fail($sformatf("%s reads %0d, the model expects %0d to %0d", name, value, low, high));
    end
  endtask

  task automatic test_cases();
    int cases;
    foreach (case_index[i]) begin
      case_index[i] = '0;
    end
    $readmemh("tests/cases/index.hex", case_index);
    $readmemh("tests/cases/requests.hex", case_stream);
    $readmemh("tests/cases/expected.hex", case_results);
    cases = int'(case_index[0]);
    if (cases == 0) begin
      fail("no cases in tests/cases/index.hex");
    end
    normal_knobs();
    power_up();
    for (int c = 0; c < cases; c++) begin
      int base;
      int count;
      int first;
      bit serial;
      base = 1 + 16 * c;
      count = int'(case_index[base]);
      serial = case_index[base + 2][0];
      first = int'(case_index[base + 13]);
      $display("case %0d: %0d requests, serial %0d", c, count, serial);
      core_reset(16, 1'b0, 1'b0);
      wait_cycles(20);
      generation = int'(case_index[base + 1]);
      l2_delay_min = int'(case_index[base + 3]);
      l2_delay_max = int'(case_index[base + 4]);
      use_case_expect = 1'b1;
      req_block = 1'b0;
      for (int i = 0; i < count; i++) begin
        logic [447:0] word;
        request_t r;
        expect_t e;
        word = case_stream[first + i];
        if (word[431]) begin
          wait_drained(6000);
          write_register(REG_CONTROL, 32'h1, 4'h1);
        end
        r.line_addr = word[155:0];
        r.line_valid = word[159:156];
        r.lane_valid = word[191:160];
        r.lane_line = word[255:192];
        r.lane_word = word[415:256];
        r.policy = word[417:416];
        r.gap = int'(word[447:432]);
        e.mask = case_results[first + i][1055:1024];
        e.data = case_results[first + i][1023:0];
        case_expect.push_back(e);
        push(r);
        if (serial) begin
          wait_drained(6000);
        end
      end
      quiesce();
      use_case_expect = 1'b0;
      if (case_expect.size() != 0) begin
        fail($sformatf("case %0d: %0d model results left over", c, case_expect.size()));
        case_expect.delete();
      end
      check_registers();
      check_model_counter("REQS", REG_REQS, case_index[base + 5], case_index[base + 5]);
      check_model_counter("MISSES", REG_MISSES, case_index[base + 6], case_index[base + 6]);
      check_model_counter("FILLS", REG_FILLS, case_index[base + 7], case_index[base + 7]);
      check_model_counter("HITS", REG_HITS, case_index[base + 8], case_index[base + 8]);
      check_model_counter("FWDS", REG_FWDS, case_index[base + 10], case_index[base + 11]);
      check_model_counter("PASSES", REG_PASSES, case_index[base + 12], 32'hFFFF_FFFF);
    end
  endtask

  task automatic test_xcheck();
    logic [31:0] value;
    normal_knobs();
    power_up();
    make_pool(4, 4, 0, 32'h0F0F_0000);
    start_traffic(MODE_RANDOM);
    wait_cycles(400);
    read_register(REG_STATUS, value);
    quiesce();
    check_registers();
  endtask

  // fill rate: 32 sectors in a burst after the misses, then a stream of misses answered after six cycles

  int fill_line_count = 0;

  // four new lines in four random sets, each lane on a word of sector (lane / 2) mod 4 of line lane / 8
  function automatic request_t sixteen_misses();
    int sets[4];
    new_draft();
    for (int line = 0; line < 4; line++) begin
      bit fresh;
      fresh = 1'b0;
      while (!fresh) begin
        sets[line] = below(128);
        fresh = 1'b1;
        for (int other = 0; other < line; other++) begin
          fresh &= sets[other] != sets[line];
        end
      end
      draft_line(line, line_of(sets[line], tag_of(fill_line_count, 32'h5EC7_0000)));
      fill_line_count++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      draft_lane(lane, lane / 8, 8 * ((lane / 2) % 4) + below(8));
    end
    return draft;
  endfunction

  task automatic fill_burst(int burst, bit in_order, output int span);
    int start;
    string order;
    order = in_order ? "miss" : "random";
    l2_fill_hold = 1'b1;
    l2_in_order = in_order;
    push(sixteen_misses());
    push(sixteen_misses());
    start = cycle;
    while (outstanding < 32 || l2_pending < 32 || l2_credits < FILL_CREDITS) begin
      if (cycle - start > 2000) begin
        fail($sformatf("burst %0d: %0d misses outstanding, L2 holds %0d and %0d fill credits after %0d cycles",
                       burst, outstanding, l2_pending, l2_credits, cycle - start));
        break;
      end
      @(negedge clk);
    end
    l2_fill_log.delete();
    l2_logging = 1'b1;
    l2_fill_hold = 1'b0;
    wait_drained(4000);
    l2_logging = 1'b0;
    span = (l2_fill_log.size() == 0) ? 0 : l2_fill_log[$] - l2_fill_log[0] + 1;
    if (l2_fill_log.size() != 32) begin
      fail($sformatf("burst %0d: %0d fills, not 32", burst, l2_fill_log.size()));
    end else if (span != 32) begin
      fail($sformatf("burst %0d in %s order: 32 fills take %0d cycles, not 32", burst, order, span));
    end
    for (int k = 0; k < 200 && l2_credits < FILL_CREDITS; k++) begin
      @(negedge clk);
    end
  endtask

  task automatic test_fill_rate();
    int span;
    int order_cycles;
    int order_worst;
    int random_cycles;
    int random_worst;
    int stream_requests;
    int due_cycles;
    int filled_cycles;
    int window;
    normal_knobs();
    power_up();
    l2_credit_check = 1'b1;
    req_block = 1'b0;
    req_mode = MODE_IDLE;

    // bursts: L2 holds all 32 misses and its eight credits, then sends a fill whenever it holds a credit
    l2_delay_min = 0;
    l2_delay_max = 0;
    order_cycles = 0;
    order_worst = 0;
    random_cycles = 0;
    random_worst = 0;
    for (int burst = 0; burst < 20; burst++) begin
      fill_burst(burst, burst < 10, span);
      if (burst < 10) begin
        order_cycles += span;
        order_worst = (span > order_worst) ? span : order_worst;
      end else begin
        random_cycles += span;
        random_worst = (span > random_worst) ? span : random_worst;
      end
    end
    quiesce();

    // stream: requests back to back, each fill due six cycles after its miss (L2 sends it in the
    // cycle after the due time it sets). Every cycle from the first miss to the last fill is judged.
    l2_delay_min = 5;
    l2_delay_max = 5;
    l2_in_order = 1'b1;
    stream_requests = 48;
    l2_ready_cycles = 0;
    l2_measured_fills = 0;
    l2_fill_log.delete();
    l2_logging = 1'b1;
    l2_measure = 1'b1;
    for (int k = 0; k < stream_requests; k++) begin
      push(sixteen_misses());
    end
    wait_drained(20000);
    l2_measure = 1'b0;
    l2_logging = 1'b0;
    due_cycles = l2_ready_cycles;
    filled_cycles = l2_measured_fills;
    window = (l2_fill_log.size() == 0) ? 1 : l2_fill_log[$] - l2_fill_log[0] + 1;
    if (l2_fill_log.size() != 16 * stream_requests) begin
      fail($sformatf("stream: %0d fills, not %0d", l2_fill_log.size(), 16 * stream_requests));
    end
    if (filled_cycles != due_cycles) begin
      fail($sformatf("stream: a fill in %0d of the %0d cycles in which one was due", filled_cycles, due_cycles));
    end
    quiesce();
    check_registers();

    $display("FIGURE fill_burst_cycles_miss_order %0d", order_worst);
    $display("FIGURE fill_burst_sectors_per_cycle_miss_order %0.3f", 320.0 / real'(order_cycles));
    $display("FIGURE fill_burst_cycles_random_order %0d", random_worst);
    $display("FIGURE fill_burst_sectors_per_cycle_random_order %0.3f", 320.0 / real'(random_cycles));
    $display("FIGURE fill_stream_fills_per_due_cycle %0.3f",
             (due_cycles == 0) ? 0.0 : real'(filled_cycles) / real'(due_cycles));
    $display("FIGURE fill_stream_sectors_per_cycle %0.3f", real'(l2_fill_log.size()) / real'(window));
    $display("FIGURE fill_credit_return_cycles %0d", l2_worst_credit_return);
  endtask

  bit test_started = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    seed = mix64(64'(seed_value) ^ 64'h544C_3142_454E_4348);
    random_state = seed;
    $display("test %s seed %0d", test_name, seed_value);
    if (!(test_name inside {"workload", "random", "stress", "review", "limits", "resets", "registers", "cases",
                            "xcheck", "victims", "fill_rate"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_started = 1'b1;
  end

  // one process per test keeps each one's code apart
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random" || test_name == "stress") begin
      test_random(test_name == "stress");
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review") begin
      test_review();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "limits") begin
      test_limits();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cases") begin
      test_cases();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "victims") begin
      test_victims();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "xcheck") begin
      test_xcheck();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fill_rate") begin
      test_fill_rate();
      finish_run();
    end
  end

  task automatic finish_run();
    $display("%0d cycles, %0d requests, %0d beats, %0d misses, %0d fills, %0d hit and %0d forward latencies judged",
             cycle, accepted, beats, misses_seen, fills_seen, hit_latency_samples, forward_latency_samples);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    wait_cycles(400000);
    fail("watchdog: the run did not finish in 400000 cycles");
    finish_run();
  end

endmodule

module tl1_tb_monitor
  import tl1_tb_pkg::*;
(
  input logic          sample_clk,
  input logic          clk_axi,
  input logic          rst_n,
  input logic          req_valid,
  input logic          req_ready,
  input logic [155:0]  req_line_addr,
  input logic [3:0]    req_line_valid,
  input logic [31:0]   req_lane_valid,
  input logic [63:0]   req_lane_line,
  input logic [159:0]  req_lane_word,
  input logic [1:0]    req_policy,
  input logic          tex_valid,
  input logic [1023:0] tex_data,
  input logic [31:0]   tex_mask,
  input logic          tex_last,
  input logic          tex_credit,
  input logic          miss_valid,
  input logic          miss_ready,
  input logic [40:0]   miss_addr,
  input logic [4:0]    miss_id,
  input logic [1:0]    miss_policy,
  input logic          fill_valid,
  input logic [4:0]    fill_id,
  input logic          fill_credit,
  input logic          s_axi_aresetn,
  input logic          s_axi_awvalid,
  input logic          s_axi_awready,
  input logic [11:0]   s_axi_awaddr,
  input logic          s_axi_wvalid,
  input logic          s_axi_wready,
  input logic [31:0]   s_axi_wdata,
  input logic [3:0]    s_axi_wstrb,
  input logic          s_axi_bvalid,
  input logic          s_axi_bready,
  input logic [1:0]    s_axi_bresp,
  input logic          s_axi_arvalid,
  input logic          s_axi_arready,
  input logic          s_axi_rvalid,
  input logic          s_axi_rready,
  input logic [31:0]   s_axi_rdata,
  input logic [1:0]    s_axi_rresp
);

  typedef struct {
    int id;
    int accept;
    request_t req;
    logic [31:0] requested;
    logic [31:0] remaining;
    logic [1023:0] expected;
    logic [16 * 41 - 1:0] sectors;
    int sector_count;
    bit qualified;
    bit one_beat;
    bit missed;
    int beats;
    int first_beat;
  } record_t;

  typedef struct {
    int id;
    logic [31:0] lanes;
    int fill;
    bit credit_ok;
  } watch_t;

  record_t requests[$];
  watch_t watches[$];
  int sector_fill[logic [40:0]];
  bit sector_pending[logic [40:0]];
  bit id_busy[FILL_IDS];
  logic [40:0] id_sector[FILL_IDS];

  // lines looked up since the last reset or invalidation, counted per set
  bit line_seen[logic [38:0]];
  int set_lines[128];

  int next_id = 0;
  int low_cycles = 0;
  int since_rise = 0;
  bit core_started = 1'b0;
  int axi_low_cycles = 0;
  int axi_since_rise = 0;
  int axi_core_low_cycles = 0;
  bit axi_started = 1'b0;
  int credit_low_cycle = 0;
  int last_completion = -1000;

  bit previous_ready = 1'b0;
  bit previous_miss_stall = 1'b0;
  logic [47:0] previous_miss = '0;
  bit previous_b_stall = 1'b0;
  logic [1:0] previous_bresp = '0;
  bit previous_r_stall = 1'b0;
  logic [33:0] previous_r = '0;

  // invalidation and counter-clear writes as seen on the AXI port
  bit write_aw = 1'b0;
  bit write_w = 1'b0;
  logic [11:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strb = '0;
  bit write_complete = 1'b0;
  bit reads_open = 1'b0;
  bit invalidation_armed = 1'b0;
  int invalidation_arm_cycle = 0;
  int invalidation_deadline = -1;
  bit invalidation_saw_low = 1'b0;
  bit invalidation_drained = 1'b0;
  bit invalidation_write_open = 1'b0;

  initial begin
    foreach (id_busy[i]) begin
      id_busy[i] = 1'b0;
      id_sector[i] = '0;
    end
    foreach (set_lines[i]) begin
      set_lines[i] = 0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void clear_lines();
    line_seen.delete();
    foreach (set_lines[i]) begin
      set_lines[i] = 0;
    end
  endfunction

  function automatic void clear_state();
    requests.delete();
    watches.delete();
    sector_fill.delete();
    sector_pending.delete();
    clear_lines();
    foreach (id_busy[i]) begin
      id_busy[i] = 1'b0;
    end
    inflight = 0;
    outstanding = 0;
  endfunction

  function automatic void clear_counts();
    exp_reqs = 0;
    exp_misses = 0;
    exp_fills = 0;
    exp_passes = 0;
    exp_hit_sectors = 0;
    exp_fwds_high = 0;
    exp_dropped = 0;
  endfunction

  function automatic logic [31:0] lanes_in_sector(record_t r, logic [40:0] sector);
    logic [31:0] lanes;
    lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = r.requested[lane] && lane_sector(r.req, lane) == sector;
    end
    return lanes;
  endfunction

  function automatic bit sector_resident(logic [40:0] sector, int age);
    if (sector_pending.exists(sector) || !sector_fill.exists(sector)) begin
      return 1'b0;
    end
    return sector_fill[sector] <= cycle - age;
  endfunction

  // each bank of a partition reads one row a beat; a row is a line and, with fewer than eight
  // banks, the half of the line that the bank word lies in. With five to seven banks a word's
  // bank also depends on the way of its line, which the ports do not show, so two lines in one
  // partition are taken to conflict.
  function automatic bit conflict_free(request_t r, logic [31:0] requested);
    logic [39:0] row [4][tl1_pkg::BANKS];
    bit used [4][tl1_pkg::BANKS];
    logic [38:0] partition_line [4];
    bit partition_used [4];
    foreach (used[partition, bank]) begin
      used[partition][bank] = 1'b0;
      row[partition][bank] = '0;
    end
    foreach (partition_used[partition]) begin
      partition_used[partition] = 1'b0;
      partition_line[partition] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (requested[lane]) begin
        logic [38:0] address;
        logic [2:0] word;
        logic [39:0] lane_row;
        int partition;
        int bank;
        address = r.line_addr[39 * r.lane_line[2 * lane +: 2] +: 39];
        word = r.lane_word[5 * lane + 2 +: 3];
        partition = int'(address[1:0]);
        bank = int'(word) % tl1_pkg::BANKS;
        lane_row = {address, 1'(int'(word) / tl1_pkg::BANKS)};
        if (used[partition][bank] && row[partition][bank] != lane_row) begin
          return 1'b0;
        end
        if (8 % tl1_pkg::BANKS != 0 && partition_used[partition] && partition_line[partition] != address) begin
          return 1'b0;
        end
        partition_used[partition] = 1'b1;
        partition_line[partition] = address;
        used[partition][bank] = 1'b1;
        row[partition][bank] = lane_row;
      end
    end
    return 1'b1;
  endfunction

  function automatic void accept_request();
    record_t r;
    bit all_lines_used;
    bit resident;
    if (invalidation_armed && invalidation_drained) begin
      if (requests.size() != 0 || outstanding != 0) begin
        fail("request accepted after an invalidation emptied the block, with work still in it");
      end
      generation++;
      invalidations++;
      sector_fill.delete();
      sector_pending.delete();
      clear_lines();
      invalidation_armed = 1'b0;
      invalidation_pending = 1'b0;
    end else if (invalidation_armed && invalidation_deadline >= 0 && cycle > invalidation_deadline) begin
      fail("request accepted while an invalidation was pending");
    end
    r = '{default: '0};
    r.id = next_id++;
    r.accept = cycle;
    r.req.line_addr = req_line_addr;
    r.req.line_valid = req_line_valid;
    r.req.lane_valid = req_lane_valid;
    r.req.lane_line = req_lane_line;
    r.req.lane_word = req_lane_word;
    r.req.policy = req_policy;
    r.requested = requested_lanes(r.req);
    r.remaining = r.requested;
    r.first_beat = -1;
    resident = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (r.requested[lane]) begin
        logic [40:0] sector;
        bit known;
        sector = lane_sector(r.req, lane);
        r.expected[32 * lane +: 32] = texel_value(sector, generation, r.req.lane_word[5 * lane +: 3]);
        known = 1'b0;
        for (int i = 0; i < r.sector_count; i++) begin
          known |= r.sectors[41 * i +: 41] == sector;
        end
        if (!known) begin
          r.sectors[41 * r.sector_count +: 41] = sector;
          r.sector_count++;
          resident &= sector_resident(sector, 64);
        end
      end
    end
    all_lines_used = 1'b1;
    for (int line = 0; line < LINES; line++) begin
      logic [38:0] address;
      bit used;
      address = r.req.line_addr[39 * line +: 39];
      used = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        used |= r.requested[lane] && r.req.lane_line[2 * lane +: 2] == 2'(line);
      end
      if (r.req.line_valid[line] && !used) begin
        all_lines_used = 1'b0;
      end
      if (r.req.line_valid[line] && !line_seen.exists(address)) begin
        line_seen[address] = 1'b1;
        set_lines[address[6:0]]++;
      end
    end

    // all lanes on sectors filled 64 cycles ago, no bank conflict: one beat, and the
    // hit latency when no older request is in TL1
    r.one_beat = resident && all_lines_used && conflict_free(r.req, r.requested) && !invalidation_armed;
    r.qualified = r.one_beat && requests.size() == 0;
    if (use_case_expect) begin
      expect_t model;
      logic [1023:0] model_data;
      if (case_expect.size() == 0) begin
        fail("no model result for an accepted request");
      end else begin
        model = case_expect.pop_front();
        model_data = model.data;
        if (model.mask != r.requested) begin
          fail($sformatf("request %0d: model lanes %h, bench lanes %h", r.id, model.mask, r.requested));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (r.requested[lane] && model_data[32 * lane +: 32] != r.expected[32 * lane +: 32]) begin
            fail($sformatf("request %0d lane %0d: model texel %h, bench texel %h", r.id, lane,
                           model_data[32 * lane +: 32], r.expected[32 * lane +: 32]));
          end
        end
      end
    end
    exp_reqs++;
    exp_hit_sectors += r.sector_count;
    accepted++;
    requests.push_back(r);
    inflight = requests.size();
    describe_oldest();
  endfunction

  function automatic void describe_oldest();
    oldest_request = (requests.size() == 0) ? "none"
                     : $sformatf("%0d, accepted in cycle %0d, %0d beats so far, lanes %h open, lines valid %b",
                                 requests[0].id, requests[0].accept, requests[0].beats, requests[0].remaining,
                                 requests[0].req.line_valid);
  endfunction

  function automatic void check_miss();
    bit needed;
    bit policy_seen;
    logic [40:0] sector;
    sector = miss_addr;
    if (id_busy[miss_id]) begin
      fail($sformatf("miss id %0d sent again before its fill", miss_id));
    end
    if (sector_pending.exists(sector)) begin
      fail($sformatf("second miss for sector %h, already missed and not filled", sector));
    end
    if (sector_fill.exists(sector) && set_lines[sector[8:2]] <= tl1_pkg::WAYS) begin
      fail($sformatf("miss for sector %h, filled in cycle %0d, in a set that has held %0d lines since the last reset or invalidation: a valid line was evicted while its set had an invalid way",
                     sector, sector_fill[sector], set_lines[sector[8:2]]));
    end
    needed = 1'b0;
    policy_seen = 1'b0;
    foreach (requests[i]) begin
      for (int s = 0; s < requests[i].sector_count; s++) begin
        if (requests[i].sectors[41 * s +: 41] == sector) begin
          needed = 1'b1;
          policy_seen |= requests[i].req.policy == miss_policy;
          requests[i].missed = 1'b1;
        end
      end
    end
    if (!needed) begin
      fail($sformatf("miss for sector %h that no request in flight needs", sector));
    end else if (!policy_seen) begin
      fail($sformatf("miss policy %0d for sector %h matches no request that needs it", miss_policy, sector));
    end
    id_busy[miss_id] = 1'b1;
    id_sector[miss_id] = sector;
    sector_pending[sector] = 1'b1;
    if (sector_fill.exists(sector)) begin
      sector_fill.delete(sector);
    end
    exp_misses++;
    misses_seen++;
    outstanding++;
  endfunction

  function automatic void complete_request(record_t r);
    int latency;
    if (r.qualified && !r.missed && credit_low_cycle < r.accept) begin
      latency = r.first_beat - r.accept;
      hit_latency_samples++;
      if (latency > worst_hit_latency) begin
        worst_hit_latency = latency;
      end
      if (latency > HIT_LIMIT) begin
        fail($sformatf("request %0d, a hit with an empty FIFO and no conflict, took %0d cycles", r.id, latency));
      end
    end
    if (r.one_beat && !r.missed && r.requested != 0) begin
      one_beat_requests++;
    end
    if (r.one_beat && !r.missed && r.requested != 0 && r.beats != 1) begin
      fail($sformatf("request %0d, a hit with no bank conflict, returned in %0d beats", r.id, r.beats));
    end
    if (r.requested == 0 && r.beats != 1) begin
      fail($sformatf("request %0d, with no requested lane, returned in %0d beats", r.id, r.beats));
    end
    exp_passes += r.beats - 1;
    last_completion = cycle;
  endfunction

  function automatic void check_beat();
    record_t r;
    logic [1023:0] lane_bits;
    if (tex_credits <= 0) begin
      fail("texel beat without a credit");
    end
    tex_credits--;
    beats++;
    if (requests.size() == 0) begin
      fail("texel beat with no request in flight");
      return;
    end
    r = requests[0];
    if ($isunknown(tex_mask) || (tex_mask & ~r.remaining) != 0) begin
      fail($sformatf("request %0d: beat carries lanes %h not requested or already returned (open %h)",
                     r.id, tex_mask, r.remaining));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bits[32 * lane +: 32] = {32{tex_mask[lane]}};
      if (tex_mask[lane] && r.remaining[lane]) begin
        logic [40:0] sector;
        if (tex_data[32 * lane +: 32] !== r.expected[32 * lane +: 32]) begin
          fail($sformatf("request %0d lane %0d: texel %h, expected %h (line %h word %0d)", r.id, lane,
                         tex_data[32 * lane +: 32], r.expected[32 * lane +: 32],
                         r.req.line_addr[39 * r.req.lane_line[2 * lane +: 2] +: 39],
                         r.req.lane_word[5 * lane +: 5]));
        end
        sector = lane_sector(r.req, lane);
        if (sector_fill.exists(sector) && sector_fill[sector] >= r.accept) begin
          exp_fwds_high++;
        end
        texels++;
      end
    end
    if ((tex_data & ~lane_bits) !== '0) begin
      fail($sformatf("request %0d: data outside the lane mask is not zero", r.id));
    end
    r.remaining &= ~tex_mask;
    r.beats++;
    if (r.first_beat < 0) begin
      r.first_beat = cycle;
    end
    for (int i = watches.size() - 1; i >= 0; i--) begin
      if (watches[i].id == r.id) begin
        watches[i].lanes &= ~tex_mask;
        if (watches[i].lanes == 0) begin
          if (watches[i].credit_ok) begin
            int latency;
            latency = cycle - watches[i].fill;
            forward_latency_samples++;
            if (latency > worst_forward_latency) begin
              worst_forward_latency = latency;
            end
          end
          watches.delete(i);
        end
      end
    end
    if (tex_last) begin
      if (r.remaining != 0) begin
        fail($sformatf("request %0d: last beat leaves lanes %h unreturned", r.id, r.remaining));
      end
      void'(requests.pop_front());
      complete_request(r);
    end else begin
      requests[0] = r;
    end
    inflight = requests.size();
    describe_oldest();
  endfunction

  // every other lane that the head still has to return waits for a sector that has not arrived
  function automatic bit head_waiting(record_t h, logic [40:0] sector);
    for (int lane = 0; lane < LANES; lane++) begin
      if (h.remaining[lane]) begin
        logic [40:0] other;
        other = lane_sector(h.req, lane);
        if (other != sector && !sector_pending.exists(other)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_fill();
    logic [40:0] sector;
    fill_credit_balance--;
    if (fill_credit_balance < 0) begin
      fail("the L2 model sent a fill without a credit");
    end
    if (!id_busy[fill_id]) begin
      exp_dropped++;
      return;
    end
    sector = id_sector[fill_id];
    id_busy[fill_id] = 1'b0;
    outstanding--;
    if (sector_pending.exists(sector)) begin
      sector_pending.delete(sector);
    end
    sector_fill[sector] = cycle;
    exp_fills++;
    fills_seen++;
    if (requests.size() > 0) begin
      record_t h;
      logic [31:0] lanes;
      h = requests[0];
      lanes = h.remaining & lanes_in_sector(h, sector);
      // the request ahead is in TL1 until the cycle of its last beat
      if (lanes != 0 && last_completion < cycle && head_waiting(h, sector)) begin
        watch_t w;
        w.id = h.id;
        w.lanes = lanes;
        w.fill = cycle;
        w.credit_ok = tex_credits >= 7;
        watches.push_back(w);
      end
    end
  endfunction

  function automatic void check_watches();
    for (int i = watches.size() - 1; i >= 0; i--) begin
      if (tex_credits < 7) begin
        watches[i].credit_ok = 1'b0;
      end
      if (cycle - watches[i].fill >= FORWARD_LIMIT) begin
        if (watches[i].credit_ok) begin
          fail($sformatf("request %0d: lanes %h of the sector filled in cycle %0d not forwarded within %0d cycles",
                         watches[i].id, watches[i].lanes, watches[i].fill, FORWARD_LIMIT));
        end
        watches.delete(i);
      end
    end
  endfunction

  function automatic void core_reset_fall();
    clear_state();
    clear_counts();
    generation++;
    tex_credits = 0;
    fill_credit_balance = 0;
    invalidation_armed = 1'b0;
    invalidation_pending = 1'b0;
    previous_miss_stall = 1'b0;
  endfunction

  function automatic void check_core_outputs_quiet(string phase);
    if (req_ready) begin
      fail($sformatf("req_ready high %s", phase));
    end
    if (tex_valid) begin
      fail($sformatf("tex_valid high %s", phase));
    end
    if (miss_valid) begin
      fail($sformatf("miss_valid high %s", phase));
    end
    if (fill_credit) begin
      fail($sformatf("fill_credit high %s", phase));
    end
  endfunction

  function automatic void check_unknown();
    if ($isunknown({req_ready, tex_valid, tex_last, miss_valid, fill_credit})) begin
      fail("a control output of the core is unknown after reset");
    end
    if (tex_valid === 1'b1 && $isunknown(tex_mask)) begin
      fail("tex_mask is unknown in a beat");
    end
    if (miss_valid === 1'b1 && $isunknown({miss_addr, miss_id, miss_policy})) begin
      fail("a miss field is unknown while miss_valid is high");
    end
  endfunction

  function automatic void check_axi_unknown();
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      fail("a control output of the AXI port is unknown after reset");
    end
    if ((s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) || (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))) begin
      fail("an AXI response field is unknown while its valid is high");
    end
  endfunction

  function automatic void core_cycle();
    bit judged;
    if (!rst_n) begin
      if (low_cycles == 0) begin
        core_reset_fall();
      end
      low_cycles++;
      since_rise = 0;
      if (low_cycles >= CORE_SETTLE) begin
        core_started = 1'b1;
      end
    end else begin
      if (low_cycles > 0) begin
        since_rise = 1;
      end else if (since_rise > 0) begin
        since_rise++;
      end
      low_cycles = 0;
    end
    if (!rst_n) begin
      request_after_core_reset = -1;
      axi_after_core_reset = -1;
    end
    if (!rst_n && core_started && low_cycles >= CORE_CLOSED && low_cycles < CORE_SETTLE && req_ready) begin
      fail($sformatf("req_ready high in cycle %0d of the reset", low_cycles));
    end
    judged = core_started && (rst_n || low_cycles >= CORE_SETTLE);
    if (!judged) begin
      return;
    end
    check_unknown();
    if (!rst_n) begin
      check_core_outputs_quiet("while rst_n is low");
      return;
    end
    if (since_rise <= CORE_QUIET_AFTER) begin
      check_core_outputs_quiet($sformatf("in cycle %0d after rst_n rose", since_rise));
      return;
    end
    if (fill_credit && since_rise < 16) begin
      fail($sformatf("fill_credit in cycle %0d after rst_n rose", since_rise));
    end

    // valid/ready stability of the miss port
    if (previous_miss_stall && (!miss_valid || {miss_addr, miss_id, miss_policy} != previous_miss)) begin
      fail("miss_valid or the miss fields changed before miss_ready");
    end
    previous_miss_stall = miss_valid && !miss_ready;
    previous_miss = {miss_addr, miss_id, miss_policy};

    // a fill in the cycle of its id's miss transfer is not outstanding yet
    if (tex_valid) begin
      check_beat();
    end
    if (fill_valid) begin
      check_fill();
    end
    if (miss_valid && miss_ready) begin
      check_miss();
    end
    if (fill_credit) begin
      fill_credit_balance++;
      if (fill_credit_balance > FILL_CREDITS) begin
        fail($sformatf("L2 holds %0d fill credits, more than the landing queue", fill_credit_balance));
      end
    end
    if (tex_credit) begin
      tex_credits++;
      if (tex_credits > TEX_CREDIT_MAX) begin
        fail("the filter model granted more than 63 texel credits");
      end
    end
    if (tex_credits < 7) begin
      credit_low_cycle = cycle;
    end
    check_watches();

    // invalidation progress: req_ready may rise in the cycle of the last beat
    if (invalidation_armed) begin
      if (!req_ready && cycle > invalidation_arm_cycle) begin
        invalidation_saw_low = 1'b1;
      end
      if (invalidation_deadline >= 0 && cycle > invalidation_deadline && !invalidation_saw_low) begin
        fail("req_ready did not fall within four cycles of the invalidation's write response");
        invalidation_deadline = -1;
      end
      if (invalidation_saw_low && (!req_ready || !previous_ready) && requests.size() == 0 && outstanding == 0) begin
        invalidation_drained = 1'b1;
      end
    end
    previous_ready = req_ready;
    requests_inside = requests.size();
    if (req_valid && req_ready) begin
      if (request_after_core_reset < 0) begin
        request_after_core_reset = since_rise;
      end
      accept_request();
    end
  endfunction

  // one clk_axi cycle, sampled in its second clk cycle
  function automatic void axi_cycle();
    bit core_reset_settled;
    bit judged;
    axi_core_low_cycles = rst_n ? 0 : axi_core_low_cycles + 1;
    if (!s_axi_aresetn) begin
      axi_low_cycles++;
      axi_since_rise = 0;
      axi_after_axi_reset = -1;
      if (axi_low_cycles >= AXI_SETTLE) begin
        axi_started = 1'b1;
      end
      write_aw = 1'b0;
      write_w = 1'b0;
      reads_open = 1'b0;
      previous_b_stall = 1'b0;
      previous_r_stall = 1'b0;
      if (write_complete) begin
        write_complete = 1'b0;
      end
    end else begin
      axi_since_rise = (axi_low_cycles > 0) ? 1 : (axi_since_rise > 0) ? axi_since_rise + 1 : 0;
      axi_low_cycles = 0;
    end
    judged = axi_started && (s_axi_aresetn || axi_low_cycles >= AXI_CLOSED);
    if (!judged) begin
      return;
    end
    check_axi_unknown();
    core_reset_settled = !rst_n && axi_core_low_cycles >= AXI_SETTLE;
    if (!s_axi_aresetn || core_reset_settled) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        fail($sformatf("the AXI port is ready for an address or data in clk_axi cycle %0d of %s low",
                       s_axi_aresetn ? axi_core_low_cycles : axi_low_cycles, s_axi_aresetn ? "rst_n" : "s_axi_aresetn"));
      end
    end

    // closed after each reset until it accepts again; the clk_axi cycle began one clk cycle ago
    if (s_axi_aresetn && axi_since_rise > 0 && axi_since_rise < AXI_REOPEN && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail($sformatf("the AXI port is ready for an address or data in clk_axi cycle %0d after s_axi_aresetn", axi_since_rise));
    end
    if (rst_n && since_rise > 0 && since_rise - 1 < AXI_CORE_REOPEN && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail($sformatf("the AXI port is ready for an address or data in the clk_axi cycle that begins in cycle %0d after rst_n",
                     since_rise - 1));
    end
    if (s_axi_aresetn && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))) begin
      if (rst_n && since_rise > 0 && axi_after_core_reset < 0) begin
        axi_after_core_reset = since_rise - 1;
      end
      if (axi_since_rise > 0 && axi_after_axi_reset < 0) begin
        axi_after_axi_reset = axi_since_rise;
      end
    end
    if (!s_axi_aresetn) begin
      if (s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("an AXI response in clk_axi cycle %0d of s_axi_aresetn low (bvalid %b rvalid %b)",
                       axi_low_cycles, s_axi_bvalid, s_axi_rvalid));
      end
      return;
    end
    if (previous_b_stall && (!s_axi_bvalid || s_axi_bresp != previous_bresp)) begin
      fail("bvalid or bresp changed before bready");
    end
    if (previous_r_stall && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != previous_r)) begin
      fail("rvalid, rresp or rdata changed before rready");
    end
    previous_b_stall = s_axi_bvalid && !s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_r_stall = s_axi_rvalid && !s_axi_rready;
    previous_r = {s_axi_rresp, s_axi_rdata};

    if (s_axi_bvalid && !write_complete) begin
      fail("bvalid with no write accepted on both channels");
    end
    if (s_axi_rvalid && !reads_open) begin
      fail("rvalid with no read accepted");
    end
    if (s_axi_bvalid && s_axi_bready) begin
      write_complete = 1'b0;
      if (invalidation_write_open) begin
        invalidation_deadline = cycle + 4;
        invalidation_write_open = 1'b0;
      end
    end
    if (s_axi_rvalid && s_axi_rready) begin
      reads_open = 1'b0;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      reads_open = 1'b1;
    end
    if (s_axi_awvalid && s_axi_awready) begin
      write_aw = 1'b1;
      write_addr = s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_w = 1'b1;
      write_data = s_axi_wdata;
      write_strb = s_axi_wstrb;
    end
    if (write_aw && write_w) begin
      write_aw = 1'b0;
      write_w = 1'b0;
      write_complete = 1'b1;
      invalidation_write_open = 1'b0;
      if (register_word(write_addr) == REG_CONTROL && write_strb[0]) begin
        if (write_data[1]) begin
          clear_counts();
        end
        if (write_data[0] && !invalidation_armed && rst_n) begin
          invalidation_armed = 1'b1;
          invalidation_pending = 1'b1;
          invalidation_arm_cycle = cycle;
          invalidation_deadline = -1;
          invalidation_saw_low = 1'b0;
          invalidation_drained = 1'b0;
          invalidation_write_open = 1'b1;
        end
      end
    end
  endfunction

  always @(posedge sample_clk) begin
    cycle++;
    core_cycle();
    if (!clk_axi) begin
      axi_cycle();
    end
  end

endmodule

module tl1_tag_tb;
  import tl1_pkg::*;

  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int ABSENT = 0;
  localparam int PENDING = 1;
  localparam int VALID = 2;

  typedef struct packed {
    logic [LINES*LINE_ADDR_BITS-1:0]  line_addr;
    logic [LINES-1:0]                 line_valid;
    logic [LANES-1:0]                 lane_valid;
    logic [2*LANES-1:0]               lane_line;
    logic [WORD_BITS*LANES-1:0]       lane_word;
    logic [1:0]                       policy;
    int                               gap;
    int                               number;
    int                               accepted;
    int                               fills;
    logic [LINES*SLOT_BITS-1:0]       slot;
  } request_t;

  logic                               clk = 1'b0;
  logic                               rst_n;
  logic                               lk_valid;
  logic                               lk_ready;
  logic [LINES*LINE_ADDR_BITS-1:0]    lk_line_addr;
  logic [LINES-1:0]                   lk_line_valid;
  logic [LANES-1:0]                   lk_lane_valid;
  logic [2*LANES-1:0]                 lk_lane_line;
  logic [WORD_BITS*LANES-1:0]         lk_lane_word;
  logic [1:0]                         lk_policy;
  logic                               hd_valid;
  logic [LINES*SLOT_BITS-1:0]         hd_slot;
  logic [LINES-1:0]                   hd_line_valid;
  logic [LANES-1:0]                   hd_lane_valid;
  logic [2*LANES-1:0]                 hd_lane_line;
  logic [WORD_BITS*LANES-1:0]         hd_lane_word;
  logic                               hd_done;
  logic                               fa_valid;
  logic [FILL_ID_BITS-1:0]            fa_id;
  logic [SLOT_BITS-1:0]               fa_slot;
  logic [1:0]                         fa_sector;
  logic [LINE_ADDR_BITS-1:0]          fa_line_addr;
  logic [1:0]                         fa_policy;
  logic                               fr_valid;
  logic [FILL_ID_BITS-1:0]            fr_id;
  logic                               inv_valid;
  logic                               tag_idle;
  logic [7:0]                         fifo_count;
  logic [5:0]                         fill_count;
  logic [4:0]                         ev_hit_sectors;
  logic [SCAN_CHAINS_TAG-1:0]         scan_out;

  always #0.5 clk = ~clk;

  tl1_tag dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_line_addr   (lk_line_addr),
    .lk_line_valid  (lk_line_valid),
    .lk_lane_valid  (lk_lane_valid),
    .lk_lane_line   (lk_lane_line),
    .lk_lane_word   (lk_lane_word),
    .lk_policy      (lk_policy),
    .hd_valid       (hd_valid),
    .hd_slot        (hd_slot),
    .hd_line_valid  (hd_line_valid),
    .hd_lane_valid  (hd_lane_valid),
    .hd_lane_line   (hd_lane_line),
    .hd_lane_word   (hd_lane_word),
    .hd_done        (hd_done),
    .fa_valid       (fa_valid),
    .fa_id          (fa_id),
    .fa_slot        (fa_slot),
    .fa_sector      (fa_sector),
    .fa_line_addr   (fa_line_addr),
    .fa_policy      (fa_policy),
    .fr_valid       (fr_valid),
    .fr_id          (fr_id),
    .inv_valid      (inv_valid),
    .tag_idle       (tag_idle),
    .fifo_count     (fifo_count),
    .fill_count     (fill_count),
    .ev_hit_sectors (ev_hit_sectors)
  );

  // bench state
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          request_number = 0;
  request_t    to_send [$];
  request_t    offer;
  bit          offering = 0;
  int          waited = 0;
  request_t    in_pipe [$];
  request_t    in_fifo [$];
  request_t    at_top [$];
  int          done_due [$];
  int          fill_due [FILL_ENTRIES];
  bit          hold_done = 0;
  bit          hold_fill = 0;
  int          done_delay_max = 6;
  int          fill_delay_max = 20;
  bit          next_done = 0;
  bit          next_fill = 0;
  int          next_fill_id = 0;
  bit          next_invalidate = 0;
  int          last_latency = -1;
  int          expected_ev = -1;

  // golden tag and sector model
  bit                          model_valid [SLOTS];
  logic [LINE_ADDR_BITS-1:0]   model_line [SLOTS];
  int                          model_sector [SLOTS][SECTORS];
  int                          model_reference [SLOTS];
  bit                          model_fill_busy [FILL_ENTRIES];
  int                          model_fill_slot [FILL_ENTRIES];
  int                          model_fill_sector [FILL_ENTRIES];
  int                          model_fills_out = 0;

  // statistics
  int          count_requests = 0;
  int          count_writes = 0;
  int          count_fills = 0;
  int          count_victim_waits = 0;
  int          count_fill_waits = 0;
  int          count_bypass = 0;
  int          count_duplicate_lines = 0;
  int          max_fifo_count = 0;
  int          max_fill_count = 0;
  int          ev_total = 0;
  int          ev_expected_total = 0;
  int          writes_in_set [SETS];
  int          last_write_cycle [SETS][4];
  int          count_partner_writes = 0;
  int          count_read_patches = 0;
  int          count_held_updates = 0;
  int          count_load_in_flight = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0d: error: %s", cycle, message);
  endfunction

  function automatic logic [LINE_ADDR_BITS-1:0] line_of(input request_t r, input int l);
    return r.line_addr[l*LINE_ADDR_BITS +: LINE_ADDR_BITS];
  endfunction

  function automatic logic [LINE_ADDR_BITS-1:0] address(input int set, input int tag);
    return {32'(tag), 7'(set)};
  endfunction

  function automatic request_t new_request(input logic [LINE_ADDR_BITS-1:0] a0, input logic [LINE_ADDR_BITS-1:0] a1,
                                           input logic [LINE_ADDR_BITS-1:0] a2, input logic [LINE_ADDR_BITS-1:0] a3,
                                           input logic [LINES-1:0] valid, input int gap);
    request_t r;
    r = '0;
    r.line_addr = {a3, a2, a1, a0};
    r.line_valid = valid;
    r.policy = 2'($urandom_range(0, 3));
    r.gap = gap;
    return r;
  endfunction

  function automatic void set_lane(inout request_t r, input int lane, input int line, input int word);
    r.lane_valid[lane] = 1'b1;
    r.lane_line[2*lane +: 2] = 2'(line);
    r.lane_word[WORD_BITS*lane +: WORD_BITS] = 5'(word);
  endfunction

  // lanes for the given sectors of each line, eight lanes per line
  function automatic void lanes_for(inout request_t r, input logic [LINES*SECTORS-1:0] sectors);
    for (int l = 0; l < LINES; l++) begin
      int lane;
      lane = 8 * l;
      for (int s = 0; s < SECTORS; s++) begin
        if (sectors[l*SECTORS + s]) begin
          set_lane(r, lane, l, 8 * s + int'($urandom_range(0, 7)));
          set_lane(r, lane + 1, l, 8 * s + int'($urandom_range(0, 7)));
          lane += 2;
        end
      end
    end
  endfunction

  function automatic logic [LINES*SECTORS-1:0] needed_of(input request_t r);
    logic [LINES*SECTORS-1:0] needed;
    needed = '0;
    for (int i = 0; i < LANES; i++) begin
      int line;
      int sector;
      line = int'(r.lane_line[2*i +: 2]);
      sector = int'(r.lane_word[WORD_BITS*i + 3 +: 2]);
      if (r.lane_valid[i] && r.line_valid[line]) begin
        needed[line*SECTORS + sector] = 1'b1;
      end
    end
    return needed;
  endfunction

  function automatic int distinct_needed(input request_t r);
    logic [LINES*SECTORS-1:0] needed;
    int total;
    needed = needed_of(r);
    total = 0;
    for (int l = 0; l < LINES; l++) begin
      logic [SECTORS-1:0] union_sectors;
      bit first;
      first = 1;
      union_sectors = needed[l*SECTORS +: SECTORS];
      for (int m = 0; m < LINES; m++) begin
        if (m != l && r.line_valid[l] && r.line_valid[m] && line_of(r, m) == line_of(r, l)) begin
          union_sectors |= needed[m*SECTORS +: SECTORS];
          if (m < l) begin
            first = 0;
          end
        end
      end
      if (r.line_valid[l] && first) begin
        for (int s = 0; s < SECTORS; s++) begin
          total += int'(union_sectors[s]);
        end
      end
    end
    return total;
  endfunction

  function automatic int slot_index(input logic [SLOT_BITS-1:0] slot);
    return int'(slot);
  endfunction

  // every valid line sits in its slot, and its needed sectors are pending or valid
  function automatic void check_slots(input request_t r, input logic [LINES*SLOT_BITS-1:0] slots, input string where);
    logic [LINES*SECTORS-1:0] needed;
    needed = needed_of(r);
    for (int l = 0; l < LINES; l++) begin
      if (r.line_valid[l]) begin
        int s;
        s = slot_index(slots[l*SLOT_BITS +: SLOT_BITS]);
        checks++;
        if (s % 8 >= WAYS) begin
          fail($sformatf("%s: request %0d line %0d way %0d out of range", where, r.number, l, s % 8));
        end else if (s / 8 != int'(line_of(r, l) % SETS)) begin
          fail($sformatf("%s: request %0d line %0d slot %0d has the wrong set", where, r.number, l, s));
        end else if (!model_valid[s] || model_line[s] != line_of(r, l)) begin
          fail($sformatf("%s: request %0d line %0d slot %0d holds %h (valid %0d), expected %h",
                         where, r.number, l, s, model_line[s], model_valid[s], line_of(r, l)));
        end else begin
          for (int k = 0; k < SECTORS; k++) begin
            if (needed[l*SECTORS + k] && model_sector[s][k] == ABSENT) begin
              fail($sformatf("%s: request %0d line %0d sector %0d absent", where, r.number, l, k));
            end
          end
        end
      end
    end
  endfunction

  // monitor and model, sampled at every rising edge
  always @(posedge clk) begin
    cycle++;

    if (rst_n) begin
      // request transfer
      if (lk_valid && lk_ready) begin
        request_t r;
        r = offer;
        r.accepted = cycle;
        in_pipe.push_back(r);
        offering = 0;
        count_requests++;
        for (int l = 0; l < LINES; l++) begin
          for (int m = l + 1; m < LINES; m++) begin
            if (r.line_valid[l] && r.line_valid[m] && line_of(r, l) == line_of(r, m)) begin
              count_duplicate_lines++;
            end
          end
        end
      end

      // fill allocation
      if (fa_valid) begin
        int s;
        bit wanted;
        s = slot_index(fa_slot);
        count_fills++;
        if (in_pipe.size() == 0) begin
          fail("fill allocation with no request in the allocation stage");
        end else begin
          request_t r;
          logic [LINES*SECTORS-1:0] needed;
          r = in_pipe[0];
          needed = needed_of(r);
          wanted = 0;
          for (int l = 0; l < LINES; l++) begin
            if (r.line_valid[l] && line_of(r, l) == fa_line_addr && needed[l*SECTORS + int'(fa_sector)]) begin
              wanted = 1;
            end
          end
          if (!wanted) begin
            fail($sformatf("fill allocation for %h sector %0d not needed by request %0d", fa_line_addr, fa_sector, r.number));
          end
          if (fa_policy != r.policy) begin
            fail("fill allocation policy differs from the request");
          end
          in_pipe[0].fills++;
        end
        if (model_fill_busy[fa_id]) begin
          fail($sformatf("fill entry %0d allocated twice", fa_id));
        end
        if (!model_valid[s] || model_line[s] != fa_line_addr) begin
          fail($sformatf("fill allocation slot %0d does not hold %h", s, fa_line_addr));
        end
        if (model_sector[s][fa_sector] != ABSENT) begin
          fail($sformatf("second miss for slot %0d sector %0d", s, fa_sector));
        end
        model_sector[s][fa_sector] = PENDING;
        model_fill_busy[fa_id] = 1;
        model_fill_slot[fa_id] = s;
        model_fill_sector[fa_id] = int'(fa_sector);
        model_fills_out++;
        if (model_fills_out > FILL_ENTRIES) begin
          fail("more than 32 fills outstanding");
        end
        fill_due[fa_id] = cycle + int'($urandom_range(3, fill_delay_max));
      end

      // tag write, checked against references, pending sectors and the request's own lines
      if (dut.u_alloc.tw_valid) begin
        int s;
        logic [LINE_ADDR_BITS-1:0] line;
        bit own;
        s = int'({dut.u_alloc.tw_set, dut.u_alloc.tw_way});
        line = {dut.u_alloc.tw_tag, dut.u_alloc.tw_set};
        count_writes++;
        writes_in_set[dut.u_alloc.tw_set]++;
        if (cycle - last_write_cycle[dut.u_alloc.tw_set][dut.u_alloc.tw_way / 2] <= 3) begin
          count_partner_writes++;
        end
        last_write_cycle[dut.u_alloc.tw_set][dut.u_alloc.tw_way / 2] = cycle;
        checks++;
        if (model_reference[s] != 0) begin
          fail($sformatf("victim slot %0d is referenced by %0d requests", s, model_reference[s]));
        end
        for (int k = 0; k < SECTORS; k++) begin
          if (model_valid[s] && model_sector[s][k] == PENDING) begin
            fail($sformatf("victim slot %0d has sector %0d pending", s, k));
          end
        end
        for (int w = 0; w < WAYS; w++) begin
          int other;
          other = int'(dut.u_alloc.tw_set) * 8 + w;
          if (model_valid[other] && model_line[other] == line) begin
            fail($sformatf("line %h allocated in slot %0d while slot %0d holds it", line, s, other));
          end
        end
        if (in_pipe.size() == 0) begin
          fail("tag write with no request in the allocation stage");
        end else begin
          request_t r;
          r = in_pipe[0];
          own = 0;
          for (int l = 0; l < LINES; l++) begin
            if (r.line_valid[l] && line_of(r, l) == line) begin
              own = 1;
            end
            if (r.line_valid[l] && model_valid[s] && model_line[s] == line_of(r, l)) begin
              fail($sformatf("request %0d evicts its own line %h", r.number, model_line[s]));
            end
          end
          if (!own) begin
            fail($sformatf("tag write of %h not requested by request %0d", line, r.number));
          end
        end
        model_valid[s] = 1;
        model_line[s] = line;
        for (int k = 0; k < SECTORS; k++) begin
          model_sector[s][k] = ABSENT;
        end
      end

      // tag writes seen by lookups behind them
      if (dut.u_alloc.tw_valid) begin
        for (int l = 0; l < LINES; l++) begin
          if (dut.move_read && dut.read_line_valid[l] && dut.read_set[l*SET_BITS +: SET_BITS] == dut.u_alloc.tw_set) begin
            count_read_patches++;
          end
          if (dut.held_valid && !dut.move_read && dut.held_line_valid[l] && dut.held_set[l*SET_BITS +: SET_BITS] == dut.u_alloc.tw_set) begin
            count_held_updates++;
          end
          if (dut.move_held && dut.held_line_valid[l] && dut.held_set[l*SET_BITS +: SET_BITS] == dut.u_alloc.tw_set) begin
            count_load_in_flight++;
          end
        end
      end

      // waits in the allocation stage
      if (dut.u_alloc.valid && |dut.u_alloc.miss && !dut.u_alloc.tw_go) begin
        count_victim_waits++;
      end
      if (dut.u_alloc.valid && !(|dut.u_alloc.miss) && |dut.u_alloc.fill_lines && !dut.u_alloc.free_any) begin
        count_fill_waits++;
      end

      // event count of the request that left in the previous cycle
      if (expected_ev >= 0) begin
        if (int'(ev_hit_sectors) != expected_ev) begin
          fail($sformatf("ev_hit_sectors %0d, expected %0d", ev_hit_sectors, expected_ev));
        end
        ev_total += int'(ev_hit_sectors);
      end else if (ev_hit_sectors != 0) begin
        fail("ev_hit_sectors without a request leaving");
      end
      expected_ev = -1;

      // request leaves the allocation stage and takes its references
      if (dut.u_alloc.leave) begin
        if (in_pipe.size() == 0) begin
          fail("leave with no request");
        end else begin
          request_t r;
          r = in_pipe.pop_front();
          check_slots(r, dut.u_alloc.slot, "allocation");
          for (int l = 0; l < LINES; l++) begin
            if (r.line_valid[l]) begin
              model_reference[slot_index(dut.u_alloc.slot[l*SLOT_BITS +: SLOT_BITS])]++;
            end
          end
          expected_ev = distinct_needed(r) - r.fills;
          ev_expected_total += expected_ev;
          in_fifo.push_back(r);
          if (dut.u_fifo.bypass) begin
            count_bypass++;
          end
        end
      end

      // head bus
      if (hd_valid) begin
        if (in_fifo.size() == 0) begin
          fail("head entry with no request");
        end else begin
          request_t r;
          r = in_fifo.pop_front();
          if (hd_line_valid != r.line_valid || hd_lane_valid != r.lane_valid || hd_lane_line != r.lane_line
              || hd_lane_word != r.lane_word) begin
            fail($sformatf("head entry of request %0d differs from the request", r.number));
          end
          check_slots(r, hd_slot, "head");
          last_latency = cycle - r.accepted;
          r.slot = hd_slot;
          at_top.push_back(r);
          done_due.push_back(cycle + int'($urandom_range(1, done_delay_max)));
          if (at_top.size() > HEAD_CREDITS) begin
            fail("head entry sent without a credit");
          end
        end
      end

      // occupancy outputs
      if (int'(fifo_count) > max_fifo_count) begin
        max_fifo_count = int'(fifo_count);
      end
      if (int'(fill_count) > max_fill_count) begin
        max_fill_count = int'(fill_count);
      end
      if (int'(fill_count) > FILL_ENTRIES) begin
        fail("fill_count above 32");
      end
    end

    // top model with done pulses in order and fills after a delay
    next_done = 0;
    if (!hold_done && at_top.size() > 0 && done_due[0] <= cycle && rst_n) begin
      request_t r;
      r = at_top.pop_front();
      void'(done_due.pop_front());
      check_slots(r, r.slot, "done");
      for (int l = 0; l < LINES; l++) begin
        if (r.line_valid[l]) begin
          model_reference[slot_index(r.slot[l*SLOT_BITS +: SLOT_BITS])]--;
        end
      end
      next_done = 1;
    end

    next_fill = 0;
    if (!hold_fill && rst_n) begin
      for (int e = 0; e < FILL_ENTRIES; e++) begin
        if (!next_fill && model_fill_busy[e] && fill_due[e] <= cycle) begin
          next_fill = 1;
          next_fill_id = e;
          model_fill_busy[e] = 0;
          model_sector[model_fill_slot[e]][model_fill_sector[e]] = VALID;
          model_fills_out--;
        end
      end
    end

    // request offer
    if (!offering && to_send.size() > 0) begin
      if (waited >= to_send[0].gap) begin
        offer = to_send.pop_front();
        offering = 1;
        waited = 0;
      end else begin
        waited++;
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > 200000) begin
      $display("0 passed, 1 failed");
      $fatal(1, "no end after %0d cycles", cycle);
    end
  end

  // inputs change at the falling edge
  always @(negedge clk) begin
    lk_valid <= offering;
    lk_line_addr <= offer.line_addr;
    lk_line_valid <= offer.line_valid;
    lk_lane_valid <= offer.lane_valid;
    lk_lane_line <= offer.lane_line;
    lk_lane_word <= offer.lane_word;
    lk_policy <= offer.policy;
    hd_done <= next_done;
    fr_valid <= next_fill;
    fr_id <= FILL_ID_BITS'(next_fill_id);
    inv_valid <= next_invalidate;
    next_invalidate = 0;
  end

  task automatic send(input request_t r);
    r.number = request_number;
    request_number++;
    to_send.push_back(r);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(input string phase);
    int limit;
    limit = 0;
    while (!(to_send.size() == 0 && !offering && in_pipe.size() == 0 && in_fifo.size() == 0 && at_top.size() == 0
             && model_fills_out == 0 && tag_idle && fill_count == 0 && fifo_count == 0)) begin
      @(posedge clk);
      limit++;
      if (limit > 20000) begin
        fail($sformatf("%s: no progress", phase));
        $display("to_send %0d offering %0d in_pipe %0d in_fifo %0d at_top %0d fills %0d idle %0d",
                 to_send.size(), offering, in_pipe.size(), in_fifo.size(), at_top.size(), model_fills_out, tag_idle);
        $fatal(1, "stopped");
      end
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic invalidate();
    wait_idle("invalidate");
    @(posedge clk);
    next_invalidate = 1;
    for (int s = 0; s < SLOTS; s++) begin
      model_valid[s] = 0;
      for (int k = 0; k < SECTORS; k++) begin
        model_sector[s][k] = ABSENT;
      end
    end
    wait_cycles(4);
    wait_idle("after invalidate");
  endtask

  // directed cases
  task automatic case_latency();
    request_t r;
    int writes;
    r = new_request(address(3, 100), '0, '0, '0, 4'b0001, 0);
    lanes_for(r, 16'h0001);
    send(r);
    wait_idle("latency miss");
    writes = count_writes;
    send(r);
    wait_idle("latency hit");
    if (count_writes != writes) begin
      fail("second lookup of a line did not hit");
    end
    if (last_latency != 5) begin
      fail($sformatf("hit latency %0d cycles, expected 5", last_latency));
    end
    $display("hit latency from lookup transfer to head valid: %0d cycles", last_latency);
  endtask

  // back-to-back hits, one request accepted and one head entry sent every cycle
  task automatic case_stream();
    request_t r;
    int first;
    int last;
    int heads;
    r = new_request(address(3, 100), address(40, 1), address(77, 20), address(9, 9), 4'b1111, 0);
    lanes_for(r, 16'h1234);
    send(r);
    wait_idle("stream warm");
    done_delay_max = 1;
    for (int i = 0; i < 200; i++) begin
      send(r);
    end
    while (in_pipe.size() == 0) begin
      @(posedge clk);
    end
    first = cycle;
    heads = 0;
    while (to_send.size() != 0 || offering) begin
      @(posedge clk);
      heads += int'(hd_valid);
    end
    last = cycle;
    wait_idle("stream");
    done_delay_max = 6;
    $display("hit stream: 200 requests accepted in %0d cycles, %0d head entries sent meanwhile", last - first + 1, heads);
    if (last - first + 1 > 205) begin
      fail("hit stream below one request a cycle");
    end
  endtask

  // a four-line allocation in one set, then lookups one to four cycles behind it
  task automatic case_behind(input int set, input int distance, input bit shift);
    request_t p;
    request_t q;
    request_t h;
    request_t check;
    if (shift) begin
      p = new_request(address(set + 1, 900 + distance), '0, '0, '0, 4'b0001, 0);
      send(p);
      wait_idle("shift");
    end
    p = new_request(address(set, 10), address(set, 11), address(set, 12), address(set, 13), 4'b1111, 0);
    lanes_for(p, 16'h8421);
    h = new_request(address(set, 13), address(set, 12), address(set, 11), address(set, 10), 4'b1111, distance - 1);
    lanes_for(h, 16'h1111);
    send(p);
    send(h);
    wait_idle("behind, hits");
    invalidate();
    q = new_request(address(set, 10), address(set, 14), address(set, 12), address(set, 11), 4'b1111, distance - 1);
    lanes_for(q, 16'h3113);
    send(p);
    send(q);
    check = new_request(address(set, 10), address(set, 11), address(set, 12), address(set, 13), 4'b1111, 0);
    send(check);
    check = new_request(address(set, 14), address(set, 13), '0, '0, 4'b0011, 0);
    send(check);
    wait_idle("behind, misses");
  endtask

  // a lookup that reaches the allocation stage while the tag write of a line without lanes is in flight
  task automatic case_write_in_flight();
    request_t p;
    request_t q;
    int set;
    set = 60;
    invalidate();
    for (int i = 0; i < WAYS; i += 4) begin
      p = new_request(address(set, 60 + i), address(set, 61 + i), address(set, 62 + i), address(set, 63 + i), 4'b1111, 0);
      lanes_for(p, 16'hffff);
      send(p);
    end
    wait_idle("set filled");
    p = new_request(address(set, 70), '0, '0, '0, 4'b0001, 0);
    q = new_request(address(set, 70), '0, '0, '0, 4'b0001, 0);
    lanes_for(q, 16'h000f);
    send(p);
    send(q);
    wait_idle("replaced line");
    invalidate();
    p = new_request(address(set, 71), address(set, 72), address(set, 73), address(set, 74), 4'b1111, 0);
    q = new_request(address(set, 74), address(set, 73), '0, '0, 4'b0011, 0);
    lanes_for(q, 16'h0012);
    send(p);
    send(q);
    wait_idle("empty way");
  endtask

  task automatic case_duplicates();
    request_t r;
    int set;
    set = 40;
    r = new_request(address(set, 1), address(set, 2), address(set, 1), address(set, 1), 4'b1111, 0);
    lanes_for(r, 16'h2143);
    send(r);
    r = new_request(address(set, 3), address(set, 3), address(set + 1, 3), address(set, 3), 4'b1111, 0);
    lanes_for(r, 16'hf00f);
    send(r);
    r = new_request(address(set, 1), address(set, 1), address(set, 4), address(set, 2), 4'b1011, 0);
    lanes_for(r, 16'h8f21);
    send(r);
    r = new_request(address(set, 5), address(set, 5), address(set, 5), address(set, 5), 4'b1110, 0);
    lanes_for(r, 16'h1248);
    send(r);
    wait_idle("duplicates");
  endtask

  // every way of a set referenced by requests in flight, so the allocation waits
  task automatic case_all_referenced();
    request_t r;
    int set;
    int writes;
    set = 77;
    hold_done = 1;
    for (int i = 0; i < WAYS; i += 4) begin
      r = new_request(address(set, 20 + i), address(set, 21 + i), address(set, 22 + i), address(set, 23 + i), 4'b1111, 0);
      lanes_for(r, 16'h1111);
      send(r);
    end
    while (to_send.size() != 0 || offering || in_pipe.size() != 0 || in_fifo.size() != 0 || model_fills_out != 0) begin
      @(posedge clk);
    end
    wait_cycles(10);
    writes = writes_in_set[set];
    r = new_request(address(set, 50), '0, '0, '0, 4'b0001, 0);
    lanes_for(r, 16'h0001);
    send(r);
    wait_cycles(60);
    if (writes_in_set[set] != writes || in_fifo.size() != 0 || in_pipe.size() != 1) begin
      $display("writes %0d -> %0d, in_fifo %0d, in_pipe %0d, at_top %0d", writes, writes_in_set[set], in_fifo.size(), in_pipe.size(), at_top.size());
      fail("allocation did not wait while every way was referenced");
    end
    if (count_victim_waits < 40) begin
      fail("no victim wait seen");
    end
    hold_done = 0;
    wait_idle("all referenced");
    if (writes_in_set[set] != writes + 1) begin
      fail("allocation did not proceed after the references were released");
    end
  endtask

  // more absent sectors than fill-table entries
  task automatic case_fill_full();
    request_t r;
    hold_fill = 1;
    for (int i = 0; i < 12; i++) begin
      r = new_request(address(4 * i + 1, 300 + i), address(4 * i + 2, 300 + i), address(4 * i + 3, 300 + i),
                      address(4 * i + 64, 300 + i), 4'b1111, 0);
      lanes_for(r, 16'hffff);
      send(r);
    end
    wait_cycles(150);
    if (model_fills_out != FILL_ENTRIES || fill_count != 6'(FILL_ENTRIES)) begin
      fail($sformatf("fill table not full: %0d outstanding, fill_count %0d", model_fills_out, fill_count));
    end
    if (count_fill_waits < 50) begin
      fail("no fill-table wait seen");
    end
    hold_fill = 0;
    wait_idle("fill table full");
  endtask

  task automatic case_invalidate();
    request_t r;
    int writes;
    r = new_request(address(3, 100), address(40, 1), address(77, 20), address(9, 9), 4'b1111, 0);
    lanes_for(r, 16'h1111);
    send(r);
    wait_idle("before invalidate");
    invalidate();
    writes = count_writes;
    send(r);
    wait_idle("after invalidate");
    if (count_writes != writes + 4) begin
      fail("lines still hit after the invalidation");
    end
  endtask

  // head credits withheld until the FIFO is full and the input stalls
  task automatic case_fifo_full();
    request_t r;
    int stalled;
    r = new_request(address(3, 100), address(40, 1), '0, '0, 4'b0011, 0);
    lanes_for(r, 16'h0011);
    send(r);
    wait_idle("fifo warm");
    hold_done = 1;
    for (int i = 0; i < FIFO_DEPTH + 20; i++) begin
      send(r);
    end
    stalled = 0;
    while (stalled < 20) begin
      @(posedge clk);
      stalled = lk_ready ? 0 : stalled + 1;
    end
    if (int'(fifo_count) != FIFO_DEPTH || at_top.size() != HEAD_CREDITS || in_pipe.size() == 0) begin
      fail($sformatf("fifo_count %0d with the FIFO full", fifo_count));
    end
    hold_done = 0;
    wait_idle("fifo full");
  endtask

  // random traffic over a few sets with more lines than ways
  task automatic case_random(input int count, input int sets, input int tags);
    bit running;
    running = 1;
    fork
      begin
        while (running) begin
          wait_cycles(int'($urandom_range(50, 400)));
          if ($urandom_range(0, 1) == 0) begin
            hold_done = 1;
          end else begin
            hold_fill = 1;
          end
          wait_cycles(int'($urandom_range(5, 150)));
          hold_done = 0;
          hold_fill = 0;
        end
      end
    join_none
    for (int i = 0; i < count; i++) begin
      request_t r;
      logic [LINE_ADDR_BITS-1:0] a [LINES];
      for (int l = 0; l < LINES; l++) begin
        a[l] = address(8 + 32 * int'($urandom_range(0, sets - 1)), int'($urandom_range(0, tags - 1)));
      end
      r = new_request(a[0], a[1], a[2], a[3], 4'($urandom_range(0, 15)), int'($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0));
      for (int k = 0; k < LANES; k++) begin
        if ($urandom_range(0, 9) < 6) begin
          set_lane(r, k, int'($urandom_range(0, 3)), int'($urandom_range(0, 31)));
        end
      end
      send(r);
      while (to_send.size() > 8) begin
        @(posedge clk);
      end
    end
    running = 0;
    wait_cycles(600);
    wait_idle("random");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int s = 0; s < SLOTS; s++) begin
      model_valid[s] = 0;
      model_reference[s] = 0;
      for (int k = 0; k < SECTORS; k++) begin
        model_sector[s][k] = ABSENT;
      end
    end
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      model_fill_busy[e] = 0;
      fill_due[e] = 0;
    end
    for (int s = 0; s < SETS; s++) begin
      writes_in_set[s] = 0;
      for (int w = 0; w < 4; w++) begin
        last_write_cycle[s][w] = -100;
      end
    end
    rst_n = 1'b0;
    offer = '0;
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(5);

    case_latency();
    case_stream();
    for (int d = 1; d <= 4; d++) begin
      case_behind(16 + 2 * d, d, 1'b0);
      case_behind(17 + 2 * d, d, 1'b1);
    end
    case_write_in_flight();
    case_duplicates();
    case_all_referenced();
    case_fill_full();
    case_invalidate();
    case_fifo_full();
    case_random(1500, 4, 14);
    done_delay_max = 2;
    fill_delay_max = 8;
    case_random(1500, 2, 12);

    $display("requests %0d, tag writes %0d, fill allocations %0d, duplicate line pairs %0d",
             count_requests, count_writes, count_fills, count_duplicate_lines);
    $display("victim-wait cycles %0d, fill-wait cycles %0d, bypasses %0d, max fifo_count %0d, max fill_count %0d",
             count_victim_waits, count_fill_waits, count_bypass, max_fifo_count, max_fill_count);
    if (ev_total != ev_expected_total) begin
      fail($sformatf("hit-sector events %0d, expected %0d", ev_total, ev_expected_total));
    end
    $display("hit-sector events %0d, checks %0d", ev_total, checks);
    $display("tag writes to a word written up to 3 cycles before %0d, read captures corrected %0d, held lines corrected %0d, loads with a write in flight %0d",
             count_partner_writes, count_read_patches, count_held_updates, count_load_in_flight);
    if (count_partner_writes == 0 || count_read_patches == 0 || count_held_updates == 0 || count_load_in_flight == 0) begin
      fail("a tag-write hazard was not exercised");
    end
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module tl1_top_tb;
  import tl1_pkg::*;
  import tl1_rev_pkg::*;

  localparam int LANDING_BITS = $clog2(LANDING_DEPTH);
  localparam int SET_CHOICES = 16;
  localparam int WAY_CHOICES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_top;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always_ff @(posedge clk) begin
    rst_n_top <= rst_n;
    cycle <= cycle + 1;
  end

  // signals of the units under test
  logic                                         ports_open;
  logic                                         credits_open;
  logic                                         hd_valid;
  logic [LINES-1:0][SLOT_BITS-1:0]              hd_slot;
  logic [LINES-1:0]                             hd_line_valid;
  logic [LANES-1:0]                             hd_lane_valid;
  logic [LANES-1:0][1:0]                        hd_lane_line;
  logic [LANES-1:0][WORD_BITS-1:0]              hd_lane_word;
  logic                                         hd_done;
  logic                                         fa_valid;
  logic [FILL_ID_BITS-1:0]                      fa_id;
  logic [SLOT_BITS-1:0]                         fa_slot;
  logic [1:0]                                   fa_sector;
  logic                                         fr_valid;
  logic [FILL_ID_BITS-1:0]                      fr_id;
  logic                                         advance;
  logic                                         head_valid;
  logic                                         head_loaded;
  logic [LINES-1:0][SLOT_BITS-1:0]              head_slot;
  logic [LINES-1:0]                             head_line_valid;
  logic [LANES-1:0]                             head_lane_valid;
  logic [LANES-1:0][1:0]                        head_lane_line;
  logic [LANES-1:0][WORD_BITS-1:0]              head_lane_word;
  logic                                         head_empty;
  logic                                         tex_credit;
  logic                                         ps_valid;
  logic [LANES-1:0][WORD_BITS-1:0]              ps_lane_word;
  logic [LINES-1:0][ROW_BITS-1:0]               ps_row;
  logic [PARTITIONS-1:0][7:0]                   gr_read;
  logic [PARTITIONS-1:0][7:0][2:0]              gr_line;
  logic [PARTITIONS-1:0][LANES-1:0]             gr_lanes;
  logic [PARTITIONS-1:0]                        wr_valid;
  logic [1:0]                                   wr_sector;
  logic [ROW_BITS-1:0]                          wr_row;
  logic [FILL_ID_BITS-1:0]                      wr_id;
  logic [255:0]                                 wr_data;
  logic [PARTITIONS-1:0][7:0]                   rt_valid;
  logic [PARTITIONS-1:0][7:0][FILL_ID_BITS-1:0] rt_id;
  logic [PARTITIONS-1:0][LANES-1:0]             tx_mask;
  logic [PARTITIONS-1:0][LANES*32-1:0]          tx_data;
  logic                                         allocation_valid;
  logic [FILL_ID_BITS-1:0]                      allocation_id;
  logic [SLOT_BITS-1:0]                         allocation_slot;
  logic [1:0]                                   allocation_sector;
  logic [LINE_ADDR_BITS-1:0]                    allocation_line_addr;
  logic [1:0]                                   allocation_policy;
  logic                                         sent_valid;
  logic [FILL_ID_BITS-1:0]                      sent_id;
  logic [FILL_ID_BITS-1:0]                      lookup_id;
  logic                                         lookup_sent;
  logic [SLOT_BITS-1:0]                         lookup_slot;
  logic [1:0]                                   lookup_sector;
  logic                                         land_valid;
  logic [FILL_ID_BITS-1:0]                      land_id;
  logic                                         write_valid;
  logic [FILL_ID_BITS-1:0]                      write_id;
  logic [PARTITIONS*8-1:0]                      retire_valid;
  logic [PARTITIONS*8-1:0][FILL_ID_BITS-1:0]    retire_id;
  logic [FILL_ENTRIES-1:0]                      table_block;
  logic [FILL_ENTRIES-1:0][SLOT_BITS-1:0]       table_slot;
  logic [FILL_ENTRIES-1:0][1:0]                 table_sector;
  logic                                         table_empty;
  logic [LANDING_DEPTH-1:0]                     landing_valid;
  logic [LANDING_DEPTH-1:0][SLOT_BITS-1:0]      landing_slot;
  logic [LANDING_DEPTH-1:0][1:0]                landing_sector;
  logic                                         arrival_valid;
  logic [LANDING_BITS-1:0]                      arrival_entry;
  logic [SLOT_BITS-1:0]                         arrival_slot;
  logic [1:0]                                   arrival_sector;
  logic [LANDING_DEPTH-1:0]                     landing_claimed;
  logic                                         landing_late;
  logic [LANDING_DEPTH-1:0]                     landing_reading;
  logic [LANDING_BITS-1:0]                      read_entry;
  logic [255:0]                                 read_data;
  logic                                         fill_busy;
  logic                                         fill_valid;
  logic [FILL_ID_BITS-1:0]                      fill_id;
  logic [255:0]                                 fill_data;
  logic                                         fill_credit;
  logic                                         pass_last;
  logic                                         forward_valid;
  logic [LANES-1:0]                             forward_lanes;
  logic [LANDING_BITS-1:0]                      forward_entry;
  logic [LANES-1:0]                             forward_mask;
  logic [LANES-1:0][31:0]                       forward_data;
  logic [LANES-1:0]                             pass_lanes;
  logic                                         pass_busy;
  logic                                         tex_valid;
  logic [LANES-1:0][31:0]                       tex_data;
  logic [LANES-1:0]                             tex_mask;
  logic                                         tex_last;
  logic                                         ev_fill;
  logic                                         ev_dropped;
  logic                                         ev_extra_pass;
  logic [5:0]                                   ev_forward_lanes;
  int                                           bank_errors [PARTITIONS];
  int                                           bank_buffer_reads [PARTITIONS];

  tl1_startup u_startup (
    .clk          (clk),
    .rst_n        (rst_n_top),
    .ports_open   (ports_open),
    .credits_open (credits_open)
  );

  tl1_head_queue u_head (
    .clk             (clk),
    .rst_n           (rst_n_top),
    .scan_en         (1'b0),
    .hd_valid        (hd_valid),
    .hd_slot         (hd_slot),
    .hd_line_valid   (hd_line_valid),
    .hd_lane_valid   (hd_lane_valid),
    .hd_lane_line    (hd_lane_line),
    .hd_lane_word    (hd_lane_word),
    .hd_done         (hd_done),
    .advance         (advance),
    .head_valid      (head_valid),
    .head_loaded     (head_loaded),
    .head_slot       (head_slot),
    .head_line_valid (head_line_valid),
    .head_lane_valid (head_lane_valid),
    .head_lane_line  (head_lane_line),
    .head_lane_word  (head_lane_word),
    .empty           (head_empty)
  );

  tl1_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n_top),
    .scan_en           (1'b0),
    .ports_open        (ports_open),
    .head_valid        (head_valid),
    .head_loaded       (head_loaded),
    .head_slot         (head_slot),
    .head_line_valid   (head_line_valid),
    .head_lane_valid   (head_lane_valid),
    .head_lane_line    (head_lane_line),
    .head_lane_word    (head_lane_word),
    .advance           (advance),
    .tex_credit        (tex_credit),
    .table_block       (table_block),
    .table_slot        (table_slot),
    .table_sector      (table_sector),
    .allocation_valid  (allocation_valid),
    .allocation_slot   (allocation_slot),
    .allocation_sector (allocation_sector),
    .landing_valid     (landing_valid),
    .landing_slot      (landing_slot),
    .landing_sector    (landing_sector),
    .arrival_valid     (arrival_valid),
    .arrival_entry     (arrival_entry),
    .arrival_slot      (arrival_slot),
    .arrival_sector    (arrival_sector),
    .landing_claimed   (landing_claimed),
    .landing_late      (landing_late),
    .ps_valid          (ps_valid),
    .ps_lane_word      (ps_lane_word),
    .ps_row            (ps_row),
    .gr_read           (gr_read),
    .gr_line           (gr_line),
    .gr_lanes          (gr_lanes),
    .pass_last         (pass_last),
    .forward_valid     (forward_valid),
    .forward_lanes     (forward_lanes),
    .forward_entry     (forward_entry),
    .ev_extra_pass     (ev_extra_pass),
    .ev_forward_lanes  (ev_forward_lanes)
  );

  tl1_fill_table u_fill_table (
    .clk                  (clk),
    .rst_n                (rst_n_top),
    .fa_valid             (fa_valid),
    .fa_id                (fa_id),
    .fa_slot              (fa_slot),
    .fa_sector            (fa_sector),
    .fa_line_addr         ('0),
    .fa_policy            ('0),
    .allocation_valid     (allocation_valid),
    .allocation_id        (allocation_id),
    .allocation_slot      (allocation_slot),
    .allocation_sector    (allocation_sector),
    .allocation_line_addr (allocation_line_addr),
    .allocation_policy    (allocation_policy),
    .sent_valid           (sent_valid),
    .sent_id              (sent_id),
    .lookup_id            (lookup_id),
    .lookup_sent          (lookup_sent),
    .lookup_slot          (lookup_slot),
    .lookup_sector        (lookup_sector),
    .land_valid           (land_valid),
    .land_id              (land_id),
    .write_valid          (write_valid),
    .write_id             (write_id),
    .retire_valid         (retire_valid),
    .retire_id            (retire_id),
    .table_block          (table_block),
    .table_slot           (table_slot),
    .table_sector         (table_sector),
    .fr_valid             (fr_valid),
    .fr_id                (fr_id),
    .empty                (table_empty)
  );

  tl1_fill_port u_fill (
    .clk            (clk),
    .rst_n          (rst_n_top),
    .scan_en        (1'b0),
    .ports_open     (ports_open),
    .credits_open   (credits_open),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .lookup_id      (lookup_id),
    .lookup_sent    (lookup_sent),
    .lookup_slot    (lookup_slot),
    .lookup_sector  (lookup_sector),
    .land_valid     (land_valid),
    .land_id        (land_id),
    .write_valid    (write_valid),
    .write_id       (write_id),
    .gr_read        (gr_read),
    .rt_valid       (rt_valid),
    .rt_id          (rt_id),
    .retire_valid   (retire_valid),
    .retire_id      (retire_id),
    .landing_valid  (landing_valid),
    .landing_slot   (landing_slot),
    .landing_sector (landing_sector),
    .arrival_valid  (arrival_valid),
    .arrival_entry  (arrival_entry),
    .arrival_slot   (arrival_slot),
    .arrival_sector (arrival_sector),
    .landing_hold   (landing_claimed | landing_reading),
    .landing_late   (landing_late),
    .read_entry     (read_entry),
    .read_data      (read_data),
    .wr_valid       (wr_valid),
    .wr_sector      (wr_sector),
    .wr_row         (wr_row),
    .wr_id          (wr_id),
    .wr_data        (wr_data),
    .ev_fill        (ev_fill),
    .ev_dropped     (ev_dropped),
    .busy           (fill_busy)
  );

  tl1_forward u_forward (
    .clk            (clk),
    .rst_n          (rst_n_top),
    .scan_en        (1'b0),
    .pass_valid     (forward_valid),
    .pass_lanes     (forward_lanes),
    .pass_entry     (forward_entry),
    .pass_lane_word (ps_lane_word),
    .read_entry     (read_entry),
    .read_data      (read_data),
    .reading        (landing_reading),
    .forward_mask   (forward_mask),
    .forward_data   (forward_data)
  );

  always_comb begin
    pass_lanes = forward_lanes;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      pass_lanes = pass_lanes | gr_lanes[partition];
    end
  end

  tl1_lane_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n_top),
    .scan_en      (1'b0),
    .pass_valid   (ps_valid),
    .pass_last    (pass_last),
    .pass_lanes   (pass_lanes),
    .tx_mask      (tx_mask),
    .tx_data      (tx_data),
    .forward_mask (forward_mask),
    .forward_data (forward_data),
    .tex_valid    (tex_valid),
    .tex_data     (tex_data),
    .tex_mask     (tex_mask),
    .tex_last     (tex_last),
    .busy         (pass_busy)
  );

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_bank
    tl1_bank_model u_bank (
      .clk          (clk),
      .rst_n        (rst_n_top),
      .ps_valid     (ps_valid),
      .ps_lane_word (ps_lane_word),
      .ps_row       (ps_row),
      .gr_read      (gr_read[partition]),
      .gr_line      (gr_line[partition]),
      .gr_lanes     (gr_lanes[partition]),
      .wr_valid     (wr_valid[partition]),
      .wr_sector    (wr_sector),
      .wr_row       (wr_row),
      .wr_id        (wr_id),
      .wr_data      (wr_data),
      .rt_valid     (rt_valid[partition]),
      .rt_id        (rt_id[partition]),
      .tx_mask      (tx_mask[partition]),
      .tx_data      (tx_data[partition]),
      .errors       (bank_errors[partition]),
      .buffer_reads (bank_buffer_reads[partition])
    );
  end

  // settings
  string test_name;
  int    request_total;
  int    stingy;
  int    stray_percent;
  int    evict_percent;
  int    alias_percent;
  int    request_percent;
  int    l2_latency_min;
  int    l2_latency_max;

  function automatic logic [31:0] content(int slot, int sector, int version, int word);
    logic [31:0] value;
    value = 32'(slot) * 32'h9E37_79B1 ^ 32'(word) * 32'h0001_0193 ^ 32'(version) * 32'h85EB_CA6B
            ^ 32'(sector) * 32'hC2B2_AE35;
    return value;
  endfunction

  // tag-side model
  typedef struct {
    logic [LANES-1:0]       lanes;
    logic [LANES-1:0][31:0] data;
    logic [LINES-1:0][SLOT_BITS-1:0] slot;
    logic [LINES-1:0]       line_valid;
    int                     sent_cycle;
    int                     beats;
    int                     index;
  } request_t;

  typedef struct {
    logic [FILL_ID_BITS-1:0] id;
    logic [SLOT_BITS-1:0]    slot;
    logic [1:0]              sector;
  } allocation_t;

  int          sector_state [1024][SECTORS];
  int          sector_version [1024][SECTORS];
  int          sector_id [1024][SECTORS];
  int          slot_refs [1024];
  logic        id_busy [FILL_ENTRIES];
  int          id_slot [FILL_ENTRIES];
  int          id_sector [FILL_ENTRIES];
  request_t    expected [$];
  request_t    outstanding [$];
  request_t    building;
  logic        building_valid = 1'b0;
  allocation_t allocations [$];
  int          head_credits;
  int          credit_return [$];
  int          requests_made = 0;
  int          requests_done = 0;
  int          directed_step = 0;
  int          rise_cycle = -1;
  logic [LANES-1:0]                building_lane_valid;
  logic [LANES-1:0][1:0]           building_lane_line;
  logic [LANES-1:0][WORD_BITS-1:0] building_lane_word;

  // l2 model
  int          miss_queue [$];
  int          miss_ready_cycle [$];
  int          l2_id [$];
  int          l2_due [$];
  int          l2_credits = 0;
  int          l2_credit_total = 0;
  int          fills_sent = 0;
  int          strays_sent = 0;
  int          dropped_seen = 0;
  int          last_sent_cycle [FILL_ENTRIES];
  int          fill_cycle [FILL_ENTRIES];

  // filter model
  int          tex_granted = 0;
  int          beats_seen = 0;
  int          tex_pending [$];
  int          tex_initial;
  int          credit_delay;

  // measurements
  int          hit_latency_min = 1000;
  int          hit_latency_max = 0;
  int          forward_latency_max = 0;
  int          forward_latency_count = 0;
  int          forward_lanes_seen = 0;
  int          extra_passes_seen = 0;
  int          first_beat_cycle = -1;
  int          last_beat_cycle = -1;
  int          beat_cycles = 0;
  int          first_credit_cycle = -1;

  function automatic int pick_slot();
    int set;
    int way;
    set = $urandom_range(SET_CHOICES - 1);
    way = $urandom_range(WAY_CHOICES - 1);
    return set * 8 + way;
  endfunction

  function automatic int free_ids();
    int count;
    count = 0;
    for (int id = 0; id < FILL_ENTRIES; id++) begin
      if (!id_busy[id]) begin
        count++;
      end
    end
    return count;
  endfunction

  // builds one request, taking references and allocating its absent sectors
  function automatic logic make_request(int kind);
    request_t request;
    int       needed [$];
    int       line_count;
    int       slot;
    int       sector;
    int       word;
    int       line;
    logic [LANES-1:0] lane_valid;
    logic [LANES-1:0][1:0] lane_line;
    logic [LANES-1:0][WORD_BITS-1:0] lane_word;

    request.slot = '0;
    request.line_valid = '0;
    line_count = $urandom_range(1, LINES);
    for (int index = 0; index < LINES; index++) begin
      if (kind == 1 || kind == 3) begin
        request.slot[index] = SLOT_BITS'((index * 8) + directed_step % 4);
        request.line_valid[index] = 1'b1;
      end else if (kind == 2) begin
        request.slot[index] = SLOT_BITS'(index * 8 + 1);
        request.line_valid[index] = index == 0;
      end else begin
        if (index > 0 && $urandom_range(99) < alias_percent) begin
          request.slot[index] = request.slot[$urandom_range(index - 1)];
        end else begin
          request.slot[index] = SLOT_BITS'(pick_slot());
        end
        request.line_valid[index] = index < line_count || $urandom_range(3) == 0;
        if ($urandom_range(15) == 0) begin
          request.line_valid[index] = 1'b0;
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (kind == 1 || kind == 3) begin
        lane_valid[lane] = 1'b1;
        lane_line[lane] = 2'(lane % 4);
        lane_word[lane] = (kind == 3) ? WORD_BITS'(lane / 4 * 4) : WORD_BITS'($urandom_range(31));
      end else if (kind == 2) begin
        lane_valid[lane] = lane < 8;
        lane_line[lane] = 2'd0;
        lane_word[lane] = WORD_BITS'(directed_step % 4 * 8 + lane % 8);
      end else begin
        lane_valid[lane] = $urandom_range(99) < 70;
        lane_line[lane] = 2'($urandom_range(3));
        lane_word[lane] = WORD_BITS'($urandom_range(31));
        if ($urandom_range(40) == 0) begin
          lane_valid[lane] = 1'b0;
        end
      end
    end
    if (kind == 0 && $urandom_range(40) == 0) begin
      lane_valid = '0;
    end

    // absent sectors need a fill-table entry each
    for (int lane = 0; lane < LANES; lane++) begin
      line = lane_line[lane];
      if (lane_valid[lane] && request.line_valid[line]) begin
        slot = request.slot[line];
        sector = lane_word[lane][4:3];
        if (sector_state[slot][sector] == 0) begin
          int key;
          logic seen;
          key = slot * 4 + sector;
          seen = 1'b0;
          foreach (needed[index]) begin
            if (needed[index] == key) begin
              seen = 1'b1;
            end
          end
          if (!seen) begin
            needed.push_back(key);
          end
        end
      end
    end
    if (needed.size() > free_ids()) begin
      return 1'b0;
    end

    foreach (needed[index]) begin
      allocation_t allocation;
      slot = needed[index] / 4;
      sector = needed[index] % 4;
      for (int id = 0; id < FILL_ENTRIES; id++) begin
        if (!id_busy[id]) begin
          id_busy[id] = 1'b1;
          id_slot[id] = slot;
          id_sector[id] = sector;
          allocation.id = FILL_ID_BITS'(id);
          break;
        end
      end
      allocation.slot = SLOT_BITS'(slot);
      allocation.sector = 2'(sector);
      sector_state[slot][sector] = 1;
      sector_version[slot][sector]++;
      sector_id[slot][sector] = allocation.id;
      allocations.push_back(allocation);
    end

    request.lanes = '0;
    request.data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      line = lane_line[lane];
      if (lane_valid[lane] && request.line_valid[line]) begin
        slot = request.slot[line];
        word = lane_word[lane];
        request.lanes[lane] = 1'b1;
        request.data[lane] = content(slot, word / 8, sector_version[slot][word / 8], word);
      end
    end
    for (int index = 0; index < LINES; index++) begin
      if (request.line_valid[index]) begin
        slot_refs[request.slot[index]]++;
      end
    end
    request.beats = 0;
    request.index = requests_made;
    building = request;
    building_lane_valid = lane_valid;
    building_lane_line = lane_line;
    building_lane_word = lane_word;
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("requests=%d", request_total)) begin
      request_total = 2000;
    end
    if (!$value$plusargs("stingy=%d", stingy)) begin
      stingy = 0;
    end
    if (!$value$plusargs("stray=%d", stray_percent)) begin
      stray_percent = 2;
    end
    if (!$value$plusargs("evict=%d", evict_percent)) begin
      evict_percent = 5;
    end
    if (!$value$plusargs("alias=%d", alias_percent)) begin
      alias_percent = 10;
    end
    if (!$value$plusargs("rate=%d", request_percent)) begin
      request_percent = 60;
    end
    if (!$value$plusargs("latency_min=%d", l2_latency_min)) begin
      l2_latency_min = 2;
    end
    if (!$value$plusargs("latency_max=%d", l2_latency_max)) begin
      l2_latency_max = 40;
    end
    if (!$value$plusargs("credits=%d", tex_initial)) begin
      tex_initial = stingy ? 2 : 16;
    end
    if (!$value$plusargs("credit_delay=%d", credit_delay)) begin
      credit_delay = 0;
    end
    if (test_name == "latency") begin
      stray_percent = 0;
      evict_percent = 0;
    end
    if (test_name == "throughput") begin
      stray_percent = 0;
      evict_percent = 0;
      l2_latency_min = 2;
      l2_latency_max = 6;
    end
    foreach (sector_state[slot, sector]) begin
      sector_state[slot][sector] = 0;
      sector_version[slot][sector] = 0;
    end
    foreach (slot_refs[slot]) begin
      slot_refs[slot] = 0;
    end
    foreach (id_busy[id]) begin
      id_busy[id] = 1'b0;
      last_sent_cycle[id] = -100;
    end
    head_credits = HEAD_CREDITS;
    hd_valid = 1'b0;
    fa_valid = 1'b0;
    fill_valid = 1'b0;
    sent_valid = 1'b0;
    tex_credit = 1'b0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && rise_cycle < 0) begin
      rise_cycle = cycle;
    end
  end

  // tag-side model, a register stage like the tag partition's outputs
  always @(posedge clk) begin
    logic send_allocation;

    if (!rst_n) begin
      hd_valid <= 1'b0;
      fa_valid <= 1'b0;
    end else begin
      hd_valid <= 1'b0;
      fa_valid <= 1'b0;

      if (fr_valid) begin
        int slot;
        int sector;
        slot = id_slot[fr_id];
        sector = id_sector[fr_id];
        if (!id_busy[fr_id] || sector_state[slot][sector] != 1) begin
          $display("ERROR: %0d: release of id %0d that is not pending", cycle, fr_id);
          errors++;
        end
        sector_state[slot][sector] = 2;
        id_busy[fr_id] = 1'b0;
      end

      if (hd_done) begin
        request_t done_request;
        credit_return.push_back(cycle + 3);
        done_request = outstanding.pop_front();
        for (int index = 0; index < LINES; index++) begin
          if (done_request.line_valid[index]) begin
            slot_refs[done_request.slot[index]]--;
          end
        end
      end
      while (credit_return.size() > 0 && credit_return[0] <= cycle) begin
        void'(credit_return.pop_front());
        head_credits++;
      end

      // reallocation of an unreferenced slot with no pending sector
      if (evict_percent > 0 && $urandom_range(99) < evict_percent) begin
        int slot;
        logic quiet;
        slot = pick_slot();
        quiet = slot_refs[slot] == 0;
        for (int sector = 0; sector < SECTORS; sector++) begin
          quiet = quiet && sector_state[slot][sector] != 1;
        end
        if (quiet) begin
          for (int sector = 0; sector < SECTORS; sector++) begin
            sector_state[slot][sector] = 0;
          end
        end
      end

      if (!building_valid && requests_made < request_total && ports_open) begin
        int kind;
        logic go;
        kind = 0;
        go = $urandom_range(99) < request_percent;
        if (test_name == "latency") begin
          kind = 2;
          go = outstanding.size() == 0 && expected.size() == 0 && table_empty && allocations.size() == 0
               && !hd_valid && cycle > 40;
        end else if (test_name == "throughput") begin
          kind = requests_made < 8 ? 3 : 1;
          go = requests_made < 8 ? (outstanding.size() == 0 && expected.size() == 0 && table_empty
                                    && cycle > 40 && !hd_valid && allocations.size() == 0) : 1'b1;
        end
        if (go) begin
          building_valid = make_request(kind);
          if (building_valid) begin
            directed_step++;
          end
        end
      end

      send_allocation = allocations.size() > 0;
      if (send_allocation) begin
        allocation_t allocation;
        allocation = allocations.pop_front();
        fa_valid <= 1'b1;
        fa_id <= allocation.id;
        fa_slot <= allocation.slot;
        fa_sector <= allocation.sector;
      end

      if (building_valid && allocations.size() == 0 && head_credits > 0) begin
        hd_valid <= 1'b1;
        hd_slot <= building.slot;
        hd_line_valid <= building.line_valid;
        hd_lane_valid <= building_lane_valid;
        hd_lane_line <= building_lane_line;
        hd_lane_word <= building_lane_word;
        building.sent_cycle = cycle + 1;
        expected.push_back(building);
        outstanding.push_back(building);
        building_valid = 1'b0;
        head_credits--;
        requests_made++;
      end
    end
  end

  // l2 model: accepts misses, returns fills out of order against fill credits
  always @(posedge clk) begin
    if (!rst_n_top) begin
      sent_valid <= 1'b0;
      fill_valid <= 1'b0;
      l2_credits = 0;
    end else begin
      sent_valid <= 1'b0;
      fill_valid <= 1'b0;

      if (fill_credit) begin
        l2_credits++;
        l2_credit_total++;
        if (l2_credit_total == 1) begin
          first_credit_cycle = cycle - rise_cycle + 1;
          if (first_credit_cycle < 16) begin
            $display("ERROR: %0d: first fill credit in cycle %0d after reset", cycle, first_credit_cycle);
            errors++;
          end
        end
      end
      if (l2_credits > LANDING_DEPTH) begin
        $display("ERROR: %0d: more fill credits than landing entries", cycle);
        errors++;
      end

      if (allocation_valid) begin
        miss_queue.push_back(int'(allocation_id));
        miss_ready_cycle.push_back(cycle + $urandom_range(1, 4));
      end

      if (miss_queue.size() > 0 && miss_ready_cycle[0] <= cycle) begin
        int id;
        id = miss_queue.pop_front();
        void'(miss_ready_cycle.pop_front());
        sent_valid <= 1'b1;
        sent_id <= FILL_ID_BITS'(id);
        last_sent_cycle[id] = cycle;
        l2_id.push_back(id);
        l2_due.push_back(cycle + 1 + $urandom_range(l2_latency_min, l2_latency_max));
      end

      if (l2_credits > 0) begin
        int choice;
        choice = -1;
        foreach (l2_id[index]) begin
          if (l2_due[index] <= cycle && (choice < 0 || $urandom_range(3) == 0)) begin
            choice = index;
          end
        end
        if (choice >= 0) begin
          int id;
          id = l2_id[choice];
          l2_id.delete(choice);
          l2_due.delete(choice);
          fill_valid <= 1'b1;
          fill_id <= FILL_ID_BITS'(id);
          for (int word = 0; word < 8; word++) begin
            fill_data[32 * word +: 32] <= content(id_slot[id], id_sector[id],
                                                  sector_version[id_slot[id]][id_sector[id]],
                                                  id_sector[id] * 8 + word);
          end
          fill_cycle[id] = cycle + 1;
          l2_credits--;
          fills_sent++;
        end else if (stray_percent > 0 && requests_done < request_total && $urandom_range(99) < stray_percent) begin
          int id;
          logic usable;
          id = $urandom_range(FILL_ENTRIES - 1);
          usable = cycle - last_sent_cycle[id] > 3;
          foreach (l2_id[index]) begin
            if (l2_id[index] == id) begin
              usable = 1'b0;
            end
          end
          if (usable) begin
            fill_valid <= 1'b1;
            fill_id <= FILL_ID_BITS'(id);
            fill_data <= {8{32'hDEAD_BEEF}};
            l2_credits--;
            strays_sent++;
          end
        end
      end

      if (ev_dropped) begin
        dropped_seen++;
      end
    end
  end

  // filter model: grants credits, returns one per beat
  always @(posedge clk) begin
    if (!rst_n_top) begin
      tex_credit <= 1'b0;
    end else begin
      tex_credit <= 1'b0;
      if (tex_valid) begin
        tex_pending.push_back(cycle + (credit_delay > 0 ? credit_delay
                                       : stingy ? $urandom_range(1, 20) : $urandom_range(1, 3)));
      end
      if (cycle >= 40 && tex_granted < tex_initial) begin
        tex_credit <= 1'b1;
        tex_granted++;
      end else if (tex_pending.size() > 0 && tex_pending[0] <= cycle) begin
        void'(tex_pending.pop_front());
        tex_credit <= 1'b1;
        tex_granted++;
      end
    end
  end

  // checker on the texel port
  always @(posedge clk) begin
    if (rst_n_top && tex_valid) begin
      beats_seen++;
      if (beats_seen > tex_granted) begin
        $display("ERROR: %0d: beat without a credit", cycle);
        errors++;
      end
      if (expected.size() > 0 && expected[0].index >= 8) begin
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        beat_cycles++;
      end
      if (expected.size() == 0) begin
        $display("ERROR: %0d: beat with no request outstanding", cycle);
        errors++;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (tex_mask[lane]) begin
            if (!expected[0].lanes[lane]) begin
              $display("ERROR: %0d: lane %0d not requested or already returned", cycle, lane);
              errors++;
            end else if (tex_data[lane] !== expected[0].data[lane]) begin
              $display("ERROR: %0d: lane %0d data %h, expected %h", cycle, lane, tex_data[lane],
                       expected[0].data[lane]);
              errors++;
            end
          end else if (tex_data[lane] !== '0) begin
            $display("ERROR: %0d: lane %0d outside the mask is not zero", cycle, lane);
            errors++;
          end
        end
        expected[0].lanes = expected[0].lanes & ~tex_mask;
        expected[0].beats++;
        if (tex_last) begin
          int latency;
          if (expected[0].lanes != '0) begin
            $display("ERROR: %0d: last beat leaves lanes %h", cycle, expected[0].lanes);
            errors++;
          end
          latency = cycle - expected[0].sent_cycle;
          if (expected[0].beats == 1) begin
            hit_latency_min = latency < hit_latency_min ? latency : hit_latency_min;
            hit_latency_max = latency > hit_latency_max ? latency : hit_latency_max;
          end
          void'(expected.pop_front());
          requests_done++;
        end else if (expected[0].lanes == '0) begin
          $display("ERROR: %0d: all lanes returned without the last mark", cycle);
          errors++;
        end
      end
    end
    if (rst_n_top && forward_valid) begin
      int id;
      id = -1;
      for (int index = 0; index < FILL_ENTRIES; index++) begin
        if (id_busy[index] && u_fill.landing_valid[forward_entry]
            && u_fill.landing_id[forward_entry] == FILL_ID_BITS'(index)) begin
          id = index;
        end
      end
      if (id >= 0 && u_scheduler.credit_ok) begin
        int latency;
        latency = cycle + 5 - fill_cycle[id];
        forward_latency_max = latency > forward_latency_max ? latency : forward_latency_max;
        forward_latency_count++;
      end
    end
    if (rst_n_top && ev_extra_pass) begin
      extra_passes_seen++;
    end
    if (rst_n_top) begin
      forward_lanes_seen += int'(ev_forward_lanes);
    end
  end

  // run and report
  initial begin
    int limit;
    int bank_error_total;
    int buffer_read_total;
    limit = 200 + request_total * 60;
    wait (rst_n);
    while (cycle < limit && !(requests_done == request_total && table_empty && !fill_busy
                              && l2_id.size() == 0 && miss_queue.size() == 0)) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);

    bank_error_total = 0;
    buffer_read_total = 0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      bank_error_total += bank_errors[partition];
      buffer_read_total += bank_buffer_reads[partition];
    end
    errors += bank_error_total;
    if (requests_done != request_total) begin
      $display("ERROR: %0d of %0d requests completed", requests_done, request_total);
      errors++;
    end
    if (dropped_seen != strays_sent) begin
      $display("ERROR: %0d fills dropped, %0d stray fills sent", dropped_seen, strays_sent);
      errors++;
    end
    if (l2_credits != LANDING_DEPTH) begin
      $display("ERROR: L2 holds %0d fill credits at the end", l2_credits);
      errors++;
    end
    if (test_name == "latency") begin
      if (hit_latency_min != 7 || forward_latency_max != 8) begin
        $display("ERROR: latency: hit from head bus %0d cycles, forward %0d cycles", hit_latency_min,
                 forward_latency_max);
        errors++;
      end
    end
    if (test_name == "throughput") begin
      if (last_beat_cycle - first_beat_cycle + 1 != beat_cycles || beat_cycles != request_total - 8) begin
        $display("ERROR: throughput: %0d beats over %0d cycles", beat_cycles, last_beat_cycle - first_beat_cycle + 1);
        errors++;
      end
    end

    $display("test %s rev %s: %0d requests, %0d beats, %0d extra passes, %0d forwarded lanes, %0d fills, %0d dropped, %0d bank reads from a write buffer",
             test_name, REV_FINAL ? "final" : "base", requests_done, beats_seen, extra_passes_seen,
             forward_lanes_seen, fills_sent, dropped_seen, buffer_read_total);
    $display("latency: single-beat request from head bus %0d to %0d cycles, forward %0d cycles (%0d measured), first fill credit in cycle %0d",
             hit_latency_min, hit_latency_max, forward_latency_max, forward_latency_count, first_credit_cycle);
    if (test_name == "throughput") begin
      $display("throughput: %0d beats over %0d cycles", beat_cycles, last_beat_cycle - first_beat_cycle + 1);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

module tl1_scheduler
  import tl1_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        ports_open,

  input  logic                                        head_valid,
  input  logic                                        head_loaded,
  input  logic [LINES-1:0][SLOT_BITS-1:0]             head_slot,
  input  logic [LINES-1:0]                            head_line_valid,
  input  logic [LANES-1:0]                            head_lane_valid,
  input  logic [LANES-1:0][1:0]                       head_lane_line,
  input  logic [LANES-1:0][WORD_BITS-1:0]             head_lane_word,
  output logic                                        advance,

  input  logic                                        tex_credit,

  input  logic [FILL_ENTRIES-1:0]                     table_block,
  input  logic [FILL_ENTRIES-1:0]                     table_buffered,
  input  logic [FILL_ENTRIES-1:0][SLOT_BITS-1:0]      table_slot,
  input  logic [FILL_ENTRIES-1:0][1:0]                table_sector,
  input  logic                                        allocation_valid,
  input  logic [SLOT_BITS-1:0]                        allocation_slot,
  input  logic [1:0]                                  allocation_sector,

  input  logic [LANDING_DEPTH-1:0]                    landing_valid,
  input  logic [LANDING_DEPTH-1:0][SLOT_BITS-1:0]     landing_slot,
  input  logic [LANDING_DEPTH-1:0][1:0]               landing_sector,
  input  logic                                        arrival_valid,
  input  logic [$clog2(LANDING_DEPTH)-1:0]            arrival_entry,
  input  logic [SLOT_BITS-1:0]                        arrival_slot,
  input  logic [1:0]                                  arrival_sector,
  output logic [LANDING_DEPTH-1:0]                    landing_claimed,
  input  logic                                        landing_late,

  output logic                                        ps_valid,
  output logic [LANES-1:0][WORD_BITS-1:0]             ps_lane_word,
  output logic [LANES-1:0][WORD_BITS-1:0]             ps_lane_select,
  output logic [LINES-1:0][ROW_BITS-1:0]              ps_row,
  output logic [PARTITIONS-1:0][7:0]                  gr_read,
  output logic [PARTITIONS-1:0][7:0][2:0]             gr_line,
  output logic [PARTITIONS-1:0][LANES-1:0]            gr_lanes,
  output logic                                        pass_last,
  output logic                                        forward_valid,
  output logic [LANES-1:0]                            forward_lanes,
  output logic [$clog2(LANDING_DEPTH)-1:0]            forward_entry,

  output logic                                        ev_extra_pass,
  output logic [5:0]                                  ev_forward_lanes
);

  // below eight banks a line spans two rows of a bank, so a bank's candidates are (half, line) keys
  localparam int HALVES = (BANKS == 8) ? 1 : 2;
  localparam int KEYS = LINES * HALVES;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int LANDING_BITS = $clog2(LANDING_DEPTH);
  localparam int PART_LOW = WAY_BITS;
  localparam int CREDIT_BITS = 6;

  // size check, also at time 0 for a simulator that builds past elaboration messages
  if (BANKS < 4 || BANKS > 8) begin : g_size_check
    $fatal(1, "BANKS is %0d, but the bank mapping takes 4 to 8 banks", BANKS);
    initial begin
      $fatal(1, "BANKS is %0d, but the bank mapping takes 4 to 8 banks", BANKS);
    end
  end

  logic [KEYS-1:0][BANKS-1:0]                done_cell;
  logic [LINES-1:0][SECTORS-1:0]             done_sector;
  logic                                      first;
  logic [LANDING_DEPTH-1:0][LINES-1:0][SECTORS-1:0] claim;
  logic [LANDING_DEPTH-1:0]                  claim_any;
  logic                                      credit_input;
  logic [CREDIT_BITS-1:0]                    credit_count;
  logic                                      credit_ok;

  logic [LINES-1:0]                          line_live;
  logic [KEYS-1:0][BANKS-1:0]                requested;
  logic [LINES-1:0][LANES-1:0]               line_lanes;
  logic [SECTORS-1:0][LANES-1:0]             sector_lanes;
  logic [KEYS-1:0][LANES-1:0]                key_lanes;
  logic [BANKS-1:0][LANES-1:0]               bank_lanes;
  logic [PARTITIONS-1:0][LANES-1:0]          partition_lanes;

  logic [LINES-1:0][PARTITIONS-1:0]          line_partition;
  logic [LINES-1:0][LINES-1:0]               same_partition;
  logic [LINES-1:0][LINES-1:0]               same_slot;
  logic [KEYS-1:0][KEYS-1:0]                 conflict;

  logic [KEYS-1:0][BANKS-1:0]                waiting;
  logic [LINES-1:0][SECTORS-1:0]             waiting_sector;
  logic [LINES-1:0][FILL_ENTRIES-1:0]        table_match;
  logic [SECTORS-1:0][FILL_ENTRIES-1:0]      table_sector_hot;
  logic [LINES-1:0][SECTORS-1:0]             blocked;
  logic [LINES-1:0][SECTORS-1:0]             buffered;
  logic                                      buffer_wait;
  logic                                      read_hold;
  logic [KEYS-1:0][BANKS-1:0]                candidate;
  logic [KEYS-1:0][BANKS-1:0]                selected;
  logic [KEYS-1:0][BANKS-1:0]                read_cell;
  logic [KEYS-1:0][BANKS-1:0]                read_covered;
  logic [KEYS-1:0][BANKS-1:0]                forward_covered;
  logic [KEYS-1:0][BANKS-1:0]                granted_covered;

  logic [LANDING_DEPTH-1:0]                  forward_candidate;
  logic [LANDING_DEPTH-1:0]                  forward_pick;
  logic                                      forward_any;
  logic [LINES-1:0][SECTORS-1:0]             forward_cell;
  logic [LANDING_BITS-1:0]                   forward_index;

  logic [LANES-1:0]                          read_lanes;
  logic [LANES-1:0]                          forward_served;
  logic                                      any_candidate;
  logic                                      any_waiting;
  logic                                      none_requested;
  logic                                      last;
  logic                                      issue;
  logic                                      head_free;
  logic [PARTITIONS-1:0][BANKS-1:0]          grant_read;
  logic [PARTITIONS-1:0][BANKS-1:0][2:0]     grant_line;

  logic [LANDING_DEPTH-1:0][LINES-1:0][SECTORS-1:0] claim_next;
  logic [LANDING_DEPTH-1:0]                  claim_any_next;
  logic [CREDIT_BITS-1:0]                    credit_next;
  logic                                      pass_clock;
  logic [5:0]                                forward_count;
  logic                                      row_conflict;
  logic [LANES-1:0]                          requested_lanes;
  logic [LANES-1:0]                          served_lanes;
  logic [KEYS-1:0][BANKS-1:0][1:0]           sector_of;

  function automatic int key_line(int key);
    return key % LINES;
  endfunction

  function automatic int key_half(int key);
    return key / LINES;
  endfunction

  function automatic int cell_sector(int key, int bank);
    return (key_half(key) * BANKS + bank) / 2;
  endfunction

  // at five to seven banks the line in a way starts at bank 8 * way mod BANKS
  function automatic int cell_word(int way, int half, int bank);
    return (bank + BANKS - (8 * way) % BANKS) % BANKS + half * BANKS;
  endfunction

  function automatic logic [2:0] word_bank(logic [WAY_BITS-1:0] way, logic [2:0] word);
    return 3'((8 * int'(way) + int'(word)) % BANKS);
  endfunction

  // sector of each cell
  for (genvar key = 0; key < KEYS; key++) begin : g_sector_of
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      if (BANKS == 8 || BANKS == 4) begin : g_fixed
        assign sector_of[key][bank] = 2'(cell_sector(key, bank));
      end else begin : g_mapped
        assign sector_of[key][bank] = 2'(cell_word(int'(head_slot[key_line(key)][WAY_BITS-1:0]), key_half(key), bank) / 2);
      end
    end
  end

  // lane decodes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar line = 0; line < LINES; line++) begin : g_line
      assign line_lanes[line][lane] = head_lane_line[lane] == 2'(line);
    end
    for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
      assign sector_lanes[sector][lane] = head_lane_word[lane][4:3] == 2'(sector);
    end
    for (genvar key = 0; key < KEYS; key++) begin : g_key
      if (HALVES == 1) begin : g_whole
        assign key_lanes[key][lane] = line_lanes[key_line(key)][lane];
      end else if (BANKS == 4) begin : g_half
        assign key_lanes[key][lane] = line_lanes[key_line(key)][lane]
                                      && (head_lane_word[lane][4] == 1'(key_half(key)));
      end else begin : g_mapped
        assign key_lanes[key][lane] = line_lanes[key_line(key)][lane]
                                      && ((head_lane_word[lane][4:2] >= 3'(BANKS)) == 1'(key_half(key)));
      end
    end
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      if (BANKS == 8 || BANKS == 4) begin : g_fixed
        assign bank_lanes[bank][lane] = head_lane_word[lane][2 +: BANK_BITS] == BANK_BITS'(bank);
      end else begin : g_mapped
        assign bank_lanes[bank][lane] = word_bank(head_slot[head_lane_line[lane]][WAY_BITS-1:0],
                                                  head_lane_word[lane][4:2]) == 3'(bank);
      end
    end
    for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
      assign partition_lanes[partition][lane] = line_partition[head_lane_line[lane]][partition];
    end
  end

  // line relations of the head
  for (genvar line = 0; line < LINES; line++) begin : g_head_line
    for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
      assign line_partition[line][partition] = head_slot[line][PART_LOW +: 2] == 2'(partition);
    end
    for (genvar other = 0; other < LINES; other++) begin : g_other
      assign same_partition[line][other] = head_slot[line][PART_LOW +: 2] == head_slot[other][PART_LOW +: 2];
      assign same_slot[line][other] = head_slot[line] == head_slot[other];
    end
  end

  for (genvar key = 0; key < KEYS; key++) begin : g_conflict
    for (genvar other = 0; other < KEYS; other++) begin : g_other
      if (key_half(key) == key_half(other)) begin : g_same_half
        assign conflict[key][other] = same_partition[key_line(key)][key_line(other)]
                                      && !same_slot[key_line(key)][key_line(other)];
      end else begin : g_other_half
        assign conflict[key][other] = same_partition[key_line(key)][key_line(other)];
      end
    end
  end

  // requested cells of the head, and those still waiting
  for (genvar line = 0; line < LINES; line++) begin : g_live
    assign line_live[line] = head_valid && head_line_valid[line];
  end

  for (genvar key = 0; key < KEYS; key++) begin : g_waiting_key
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign requested[key][bank] = line_live[key_line(key)]
                                    && (|(head_lane_valid & key_lanes[key] & bank_lanes[bank]));
      assign waiting[key][bank] = requested[key][bank] && !done_cell[key][bank]
                                  && !done_sector[key_line(key)][sector_of[key][bank]];
    end
  end

  always_comb begin
    waiting_sector = '0;
    for (int key = 0; key < KEYS; key++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        waiting_sector[key_line(key)][sector_of[key][bank]] =
          waiting_sector[key_line(key)][sector_of[key][bank]] || waiting[key][bank];
      end
    end
  end

  // fill-table search: a sector found pending is not readable
  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_table
    for (genvar line = 0; line < LINES; line++) begin : g_line
      assign table_match[line][entry] = table_slot[entry] == head_slot[line];
    end
    for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
      assign table_sector_hot[sector][entry] = table_sector[entry] == 2'(sector);
    end
  end

  for (genvar line = 0; line < LINES; line++) begin : g_blocked
    for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
      assign blocked[line][sector] = |(table_block & table_match[line] & table_sector_hot[sector])
                                     || (allocation_valid && allocation_slot == head_slot[line]
                                         && allocation_sector == 2'(sector));
    end
  end

  // a sector in a write buffer, in the base revision only, where the banks cannot return it. The head
  // then issues no read pass until its writes retire, so that it is not split, and with no read of
  // the head the arbiter retires them in the next free cycles of their banks.
  for (genvar line = 0; line < LINES; line++) begin : g_buffered
    for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
      assign buffered[line][sector] = |(table_buffered & table_match[line] & table_sector_hot[sector]);
    end
  end

  assign buffer_wait = |(waiting_sector & buffered);

  // no read pass either while the fill port has a sector that reads have long kept from its banks
  assign read_hold = buffer_wait || landing_late;

  for (genvar key = 0; key < KEYS; key++) begin : g_candidate
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign candidate[key][bank] = waiting[key][bank] && !blocked[key_line(key)][sector_of[key][bank]];
    end
  end

  // bank choice: lowest key, unless a lower key needs another row of the partition
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_select_bank
    for (genvar key = 0; key < KEYS; key++) begin : g_key
      logic [KEYS-1:0] lower;
      for (genvar other = 0; other < KEYS; other++) begin : g_other
        if (other < key) begin : g_lower
          assign lower[other] = candidate[other][bank] && conflict[other][key];
        end else begin : g_higher
          assign lower[other] = 1'b0;
        end
      end
      assign selected[key][bank] = candidate[key][bank] && !(|lower);
    end
  end

  // forward pass from a claimed landing entry
  for (genvar entry = 0; entry < LANDING_DEPTH; entry++) begin : g_forward
    assign forward_candidate[entry] = !head_loaded && landing_valid[entry] && claim_any[entry];
  end

  assign forward_pick = forward_candidate & ~(forward_candidate - 1'b1);
  assign forward_any = |forward_candidate;

  always_comb begin
    forward_cell = '0;
    forward_index = '0;
    for (int entry = 0; entry < LANDING_DEPTH; entry++) begin
      if (forward_pick[entry]) begin
        forward_cell = forward_cell | claim[entry];
        forward_index = forward_index | LANDING_BITS'(entry);
      end
    end
  end

  // served lanes
  assign read_cell = (forward_any || read_hold) ? '0 : selected;

  always_comb begin
    read_lanes = '0;
    forward_served = '0;
    for (int key = 0; key < KEYS; key++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_lanes = read_lanes | (key_lanes[key] & bank_lanes[bank] & {LANES{read_cell[key][bank]}});
      end
    end
    for (int line = 0; line < LINES; line++) begin
      for (int sector = 0; sector < SECTORS; sector++) begin
        forward_served = forward_served
                         | (line_lanes[line] & sector_lanes[sector] & {LANES{forward_cell[line][sector]}});
      end
    end
    read_lanes = read_lanes & head_lane_valid;
    forward_served = forward_served & head_lane_valid;
  end

  // last pass: every waiting cell is readable and no bank needs two rows, or
  // every waiting cell lies in the forwarded sector; this skips the bank choice
  for (genvar key = 0; key < KEYS; key++) begin : g_last
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic [KEYS-1:0] clash;
      for (genvar other = 0; other < KEYS; other++) begin : g_other
        if (other < key) begin : g_lower
          assign clash[other] = waiting[other][bank] && conflict[other][key];
        end else begin : g_higher
          assign clash[other] = 1'b0;
        end
      end
      assign read_covered[key][bank] = !waiting[key][bank]
                                       || (!blocked[key_line(key)][sector_of[key][bank]] && !(|clash));
      assign forward_covered[key][bank] = !waiting[key][bank]
                                          || forward_cell[key_line(key)][sector_of[key][bank]];
    end
  end

  assign any_candidate = |candidate;
  assign any_waiting = |waiting;
  assign none_requested = !(|requested);
  assign last = forward_any ? &forward_covered : (&read_covered && !(landing_late && any_waiting));
  assign issue = head_valid && credit_ok && (forward_any || (any_candidate && !read_hold) || (first && none_requested));
  assign advance = issue && last;
  assign head_free = !head_valid || advance;

  // grants per partition
  always_comb begin
    grant_read = '0;
    grant_line = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int key = KEYS - 1; key >= 0; key--) begin
          if (read_cell[key][bank] && line_partition[key_line(key)][partition]) begin
            grant_read[partition][bank] = 1'b1;
            grant_line[partition][bank] = {1'(key_half(key)), 2'(key_line(key))};
          end
        end
      end
    end
  end

  // landing entries matching the head's waiting sectors, for the next cycle
  for (genvar entry = 0; entry < LANDING_DEPTH; entry++) begin : g_claim
    for (genvar line = 0; line < LINES; line++) begin : g_line
      logic resident;
      logic arriving;
      assign resident = landing_valid[entry] && landing_slot[entry] == head_slot[line];
      assign arriving = arrival_valid && arrival_entry == LANDING_BITS'(entry)
                        && arrival_slot == head_slot[line];
      for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
        assign claim_next[entry][line][sector] =
          ((resident && landing_sector[entry] == 2'(sector)) || (arriving && arrival_sector == 2'(sector)))
          && waiting_sector[line][sector] && !(issue && forward_pick[entry]);
      end
    end
    assign claim_any_next[entry] = |claim_next[entry];
  end

  for (genvar entry = 0; entry < LANDING_DEPTH; entry++) begin : g_claimed
    assign landing_claimed[entry] = |claim[entry];
  end

  always_comb begin
    forward_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      forward_count = forward_count + 6'(forward_lanes[lane]);
    end
  end

  always_comb begin
    row_conflict = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int key = 0; key < KEYS; key++) begin
        for (int other = 0; other < KEYS; other++) begin
          row_conflict = row_conflict || (read_cell[key][bank] && read_cell[other][bank] && conflict[key][other]);
        end
      end
    end
  end

  // the last mark from the granted cells, for checking only
  for (genvar key = 0; key < KEYS; key++) begin : g_granted
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign granted_covered[key][bank] = !waiting[key][bank] || read_cell[key][bank]
                                          || forward_cell[key_line(key)][sector_of[key][bank]];
    end
  end

  // lanes of the head served so far, for checking only
  for (genvar lane = 0; lane < LANES; lane++) begin : g_requested_lane
    assign requested_lanes[lane] = head_lane_valid[lane] && line_live[head_lane_line[lane]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || head_free) begin
      served_lanes <= '0;
    end else if (issue) begin
      served_lanes <= served_lanes | read_lanes | forward_served;
    end
  end

  // texel credits, spent at issue
  always_comb begin
    credit_next = credit_count;
    if (credit_input && credit_count != '1) begin
      credit_next = credit_next + 1'b1;
    end
    if (issue) begin
      credit_next = credit_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_input <= 1'b0;
      credit_count <= '0;
      credit_ok <= 1'b0;
    end else begin
      credit_input <= tex_credit && ports_open;
      credit_count <= credit_next;
      credit_ok <= credit_next != '0;
    end
  end

  // head progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_cell <= '0;
      done_sector <= '0;
      first <= 1'b1;
      claim <= '0;
      claim_any <= '0;
    end else begin
      if (head_free) begin
        done_cell <= '0;
        done_sector <= '0;
        first <= 1'b1;
      end else if (issue) begin
        done_cell <= done_cell | read_cell;
        done_sector <= done_sector | forward_cell;
        first <= 1'b0;
      end
      claim <= claim_next;
      claim_any <= claim_any_next;
    end
  end

  // pass register; its shared part is a copy of the head, loaded once per head
  tl1_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (head_loaded),
    .test_enable (scan_en),
    .clk_gated   (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    ps_lane_word <= head_lane_word;
    for (int line = 0; line < LINES; line++) begin
      if (BANKS > 4) begin
        ps_row[line] <= {head_slot[line][SLOT_BITS-1 -: 5], head_slot[line][WAY_BITS-1:0]};
      end else begin
        ps_row[line] <= {head_slot[line][SLOT_BITS-1 -: 5], head_slot[line][1:0], 1'b0};
      end
    end
  end

  // lane select of the banks: bank and word in the bank word
  if (BANKS == 8 || BANKS == 4) begin : g_select_fixed
    assign ps_lane_select = ps_lane_word;
  end else begin : g_select_mapped
    always_ff @(posedge pass_clock) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ps_lane_select[lane] <= {word_bank(head_slot[head_lane_line[lane]][WAY_BITS-1:0], head_lane_word[lane][4:2]),
                                 head_lane_word[lane][1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
      gr_read <= '0;
      gr_line <= '0;
      gr_lanes <= '0;
      pass_last <= 1'b0;
      forward_valid <= 1'b0;
      forward_lanes <= '0;
      forward_entry <= '0;
      ev_extra_pass <= 1'b0;
      ev_forward_lanes <= '0;
    end else begin
      ps_valid <= issue;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        gr_read[partition] <= '0;
        gr_line[partition] <= '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          gr_read[partition][bank] <= credit_ok && grant_read[partition][bank];
          gr_line[partition][bank] <= grant_line[partition][bank];
        end
        gr_lanes[partition] <= credit_ok ? (read_lanes & partition_lanes[partition]) : '0;
      end
      pass_last <= advance;
      forward_valid <= issue && forward_any;
      forward_lanes <= credit_ok ? forward_served : '0;
      forward_entry <= forward_index;
      ev_extra_pass <= issue && !first;
      ev_forward_lanes <= forward_count;
    end
  end

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  no_pass_without_credit : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !issue || credit_ok);
  credit_in_range : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !(credit_input && credit_count == '1 && !issue));
  forward_never_read : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    (read_lanes & forward_served) == '0);
  served_once : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !issue || ((read_lanes | forward_served) & served_lanes) == '0);
  last_serves_all : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !advance || (served_lanes | read_lanes | forward_served) == requested_lanes);
  last_matches_grants : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !head_valid || last == (&granted_covered));
  one_row_per_bank : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !row_conflict);

endmodule

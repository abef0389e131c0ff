module tl1_tag
  import tl1_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               scan_en,
  input  logic [SCAN_CHAINS_TAG-1:0]         scan_in,
  output logic [SCAN_CHAINS_TAG-1:0]         scan_out,

  input  logic                               lk_valid,
  output logic                               lk_ready,
  input  logic [LINES*LINE_ADDR_BITS-1:0]    lk_line_addr,
  input  logic [LINES-1:0]                   lk_line_valid,
  input  logic [LANES-1:0]                   lk_lane_valid,
  input  logic [2*LANES-1:0]                 lk_lane_line,
  input  logic [WORD_BITS*LANES-1:0]         lk_lane_word,
  input  logic [1:0]                         lk_policy,

  output logic                               hd_valid,
  output logic [LINES*SLOT_BITS-1:0]         hd_slot,
  output logic [LINES-1:0]                   hd_line_valid,
  output logic [LANES-1:0]                   hd_lane_valid,
  output logic [2*LANES-1:0]                 hd_lane_line,
  output logic [WORD_BITS*LANES-1:0]         hd_lane_word,
  input  logic                               hd_done,

  output logic                               fa_valid,
  output logic [FILL_ID_BITS-1:0]            fa_id,
  output logic [SLOT_BITS-1:0]               fa_slot,
  output logic [1:0]                         fa_sector,
  output logic [LINE_ADDR_BITS-1:0]          fa_line_addr,
  output logic [1:0]                         fa_policy,
  input  logic                               fr_valid,
  input  logic [FILL_ID_BITS-1:0]            fr_id,

  input  logic                               inv_valid,
  output logic                               tag_idle,
  output logic [7:0]                         fifo_count,
  output logic [5:0]                         fill_count,
  output logic [4:0]                         ev_hit_sectors
);

  logic                               rst_q;
  logic                               rst;
  logic                               done_seen;
  logic                               fr_seen;
  logic [FILL_ID_BITS-1:0]            fr_id_q;
  logic                               inv_seen;
  logic                               done;
  logic                               retire;
  logic                               invalidate;
  logic                               invalidate_pending;
  logic                               invalidate_now;

  logic                               head_valid;
  logic [LINES*LINE_ADDR_BITS-1:0]    head_line_addr;
  logic [LINES-1:0]                   head_line_valid;
  logic [LANES-1:0]                   head_lane_valid;
  logic [2*LANES-1:0]                 head_lane_line;
  logic [WORD_BITS*LANES-1:0]         head_lane_word;
  logic [1:0]                         head_policy;
  logic                               skid_empty;

  logic                               read_valid;
  logic                               read_done;
  logic                               held_valid;
  logic                               alloc_valid;
  logic                               leave;
  logic                               move_held;
  logic                               move_read;
  logic                               read_head;
  logic                               reread;
  logic                               pipe_empty;

  logic [LINES*SET_BITS-1:0]          read_set;
  logic [LINES-1:0]                   read_line_valid;
  logic [LINES*SET_BITS-1:0]          ram_set;
  logic [LINES-1:0]                   ram_read;
  logic [LINES*WAYS*TAG_BITS-1:0]     ram_tags;

  logic [LINES*LINE_ADDR_BITS-1:0]    held_line_addr;
  logic [LINES-1:0]                   held_line_valid;
  logic [LANES-1:0]                   held_lane_valid;
  logic [2*LANES-1:0]                 held_lane_line;
  logic [WORD_BITS*LANES-1:0]         held_lane_word;
  logic [1:0]                         held_policy;
  logic [LINES*SET_BITS-1:0]          held_set;
  logic [LINES*SECTORS-1:0]           held_needed;
  logic [LINES*LINES-1:0]             held_duplicate;
  logic [LINES*LINES-1:0]             held_same_set;
  logic [LINES*WAYS*TAG_BITS-1:0]     held_tags;
  logic [LINES*WAYS-1:0]              held_line_valid_row;
  logic [LINES-1:0]                   held_hit;
  logic [LINES*WAY_BITS-1:0]          held_way;
  logic [LINES*SECTORS-1:0]           held_absent;

  logic [LINES*WAYS-1:0]              line_valid_row;
  logic [LINES*WAYS*SECTORS-1:0]      absent_row;
  logic [LINES*SET_BITS-1:0]          alloc_set;
  logic [LINES*SET_BITS-1:0]          victim_set;
  logic [LINES*WAYS-1:0]              reference_row;
  logic [LINES*WAYS-1:0]              pending_row;

  logic                               tw_valid;
  logic [SET_BITS-1:0]                tw_set;
  logic [WAY_BITS-1:0]                tw_way;
  logic [TAG_BITS-1:0]                tw_tag;
  logic [2*TAG_BITS-1:0]              tw_data;
  logic                               fill_go;
  logic [SLOT_BITS-1:0]               fill_slot;
  logic [1:0]                         fill_sector;
  logic                               free_any;
  logic [FILL_ID_BITS-1:0]            free_id;
  logic                               fill_empty;
  logic                               pending_valid;
  logic [SLOT_BITS-1:0]               pending_slot;
  logic [1:0]                         pending_sector;

  logic [LINES*SLOT_BITS-1:0]         alloc_slot;
  logic [LINES-1:0]                   alloc_line_valid;
  logic [LANES-1:0]                   alloc_lane_valid;
  logic [2*LANES-1:0]                 alloc_lane_line;
  logic [WORD_BITS*LANES-1:0]         alloc_lane_word;
  logic                               fifo_full;
  logic                               fifo_empty;

  assign scan_out = '0;

  // reset and single-bit inputs
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    done_seen <= hd_done;
    fr_seen <= fr_valid;
    fr_id_q <= fr_id;
    inv_seen <= inv_valid;
  end

  assign rst = ~rst_q;
  assign done = done_seen & rst_q;
  assign retire = fr_seen & rst_q;
  assign invalidate = inv_seen & rst_q;

  // an invalidation waits until no request is between the input and the FIFO
  assign pipe_empty = skid_empty & ~read_valid & ~held_valid & ~alloc_valid & ~tw_valid & ~pending_valid;
  assign invalidate_now = (invalidate | invalidate_pending) & pipe_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate_pending <= 1'b0;
    end else begin
      invalidate_pending <= (invalidate | invalidate_pending) & ~pipe_empty;
    end
  end

  // input register and skid buffer
  tl1_tag_skid u_skid (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hold            (invalidate | invalidate_pending),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
    .lk_line_addr    (lk_line_addr),
    .lk_line_valid   (lk_line_valid),
    .lk_lane_valid   (lk_lane_valid),
    .lk_lane_line    (lk_lane_line),
    .lk_lane_word    (lk_lane_word),
    .lk_policy       (lk_policy),
    .take            (read_head),
    .head_valid      (head_valid),
    .head_line_addr  (head_line_addr),
    .head_line_valid (head_line_valid),
    .head_lane_valid (head_lane_valid),
    .head_lane_line  (head_lane_line),
    .head_lane_word  (head_lane_word),
    .head_policy     (head_policy),
    .empty           (skid_empty)
  );

  // stage moves
  // read data is valid only in the cycle after a read, so a read stage that cannot move reads again
  assign move_held = held_valid & (~alloc_valid | leave);
  assign move_read = read_valid & read_done & (~held_valid | move_held);
  assign read_head = head_valid & (~read_valid | move_read) & ~tw_valid;
  assign reread = read_valid & ~move_read & ~tw_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_done <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      read_valid <= (read_valid & ~move_read) | read_head;
      read_done <= read_head | reread;
      held_valid <= (held_valid & ~move_held) | move_read;
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_ram_set
    assign ram_set[l*SET_BITS +: SET_BITS] = (read_valid & ~move_read) ? read_set[l*SET_BITS +: SET_BITS]
                                                                        : head_line_addr[l*LINE_ADDR_BITS +: SET_BITS];
    assign ram_read[l] = (read_head & head_line_valid[l]) | (reread & read_line_valid[l]);
  end

  tl1_tag_ram u_ram (
    .clk        (clk),
    .read       (ram_read),
    .read_set   (ram_set),
    .write      (tw_valid),
    .write_set  (tw_set),
    .write_way  (tw_way),
    .write_data (tw_data),
    .read_tags  (ram_tags)
  );

  tl1_tag_lookup u_lookup (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .load_read       (read_head),
    .load_held       (move_read),
    .held_valid      (held_valid),
    .head_line_addr  (head_line_addr),
    .head_line_valid (head_line_valid),
    .head_lane_valid (head_lane_valid),
    .head_lane_line  (head_lane_line),
    .head_lane_word  (head_lane_word),
    .head_policy     (head_policy),
    .ram_tags        (ram_tags),
    .tw_valid        (tw_valid),
    .tw_set          (tw_set),
    .tw_way          (tw_way),
    .tw_tag          (tw_tag),
    .pending_valid   (pending_valid),
    .pending_slot    (pending_slot),
    .pending_sector  (pending_sector),
    .line_valid_row  (line_valid_row),
    .absent_row      (absent_row),
    .read_set        (read_set),
    .read_line_valid (read_line_valid),
    .held_line_addr  (held_line_addr),
    .held_line_valid (held_line_valid),
    .held_lane_valid (held_lane_valid),
    .held_lane_line  (held_lane_line),
    .held_lane_word  (held_lane_word),
    .held_policy     (held_policy),
    .held_set        (held_set),
    .needed          (held_needed),
    .duplicate       (held_duplicate),
    .same_set        (held_same_set),
    .tags            (held_tags),
    .line_valid_now  (held_line_valid_row),
    .hit             (held_hit),
    .hit_way         (held_way),
    .absent          (held_absent)
  );

  // the victim rows follow the request that is in the allocation stage next cycle
  assign victim_set = move_held ? held_set : alloc_set;

  tl1_tag_state u_state (
    .clk              (clk),
    .rst              (rst),
    .clear            (invalidate_now),
    .tw_valid         (tw_valid),
    .tw_set           (tw_set),
    .tw_way           (tw_way),
    .pending_valid    (pending_valid),
    .pending_slot     (pending_slot),
    .pending_sector   (pending_sector),
    .leave            (leave),
    .leave_slot       (alloc_slot),
    .leave_line_valid (alloc_line_valid),
    .done             (done),
    .lookup_set       (read_set),
    .line_valid_row   (line_valid_row),
    .absent_row       (absent_row),
    .victim_set       (victim_set),
    .reference_row    (reference_row)
  );

  tl1_tag_fill u_fill (
    .clk             (clk),
    .rst             (rst),
    .allocate        (fill_go),
    .allocate_slot   (fill_slot),
    .allocate_sector (fill_sector),
    .free_any        (free_any),
    .free_id         (free_id),
    .retire          (retire),
    .retire_id       (fr_id_q),
    .victim_set      (victim_set),
    .pending_row     (pending_row),
    .check_valid     (tw_valid),
    .check_slot      ({tw_set, tw_way}),
    .count           (fill_count),
    .empty           (fill_empty)
  );

  tl1_tag_alloc u_alloc (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .load              (move_held),
    .in_line_addr      (held_line_addr),
    .in_line_valid     (held_line_valid),
    .in_lane_valid     (held_lane_valid),
    .in_lane_line      (held_lane_line),
    .in_lane_word      (held_lane_word),
    .in_policy         (held_policy),
    .in_needed         (held_needed),
    .in_duplicate      (held_duplicate),
    .in_same_set       (held_same_set),
    .in_tags           (held_tags),
    .in_line_valid_row (held_line_valid_row),
    .in_hit            (held_hit),
    .in_way            (held_way),
    .in_absent         (held_absent),
    .reference_row     (reference_row),
    .pending_row       (pending_row),
    .free_any          (free_any),
    .free_id           (free_id),
    .fifo_full         (fifo_full),
    .valid             (alloc_valid),
    .leave             (leave),
    .set               (alloc_set),
    .tw_valid          (tw_valid),
    .tw_set            (tw_set),
    .tw_way            (tw_way),
    .tw_tag            (tw_tag),
    .tw_data           (tw_data),
    .fill_go           (fill_go),
    .fill_slot         (fill_slot),
    .fill_sector_index (fill_sector),
    .fa_valid          (fa_valid),
    .fa_id             (fa_id),
    .fa_slot           (fa_slot),
    .fa_sector         (fa_sector),
    .fa_line_addr      (fa_line_addr),
    .fa_policy         (fa_policy),
    .pending_valid     (pending_valid),
    .pending_slot      (pending_slot),
    .pending_sector    (pending_sector),
    .slot              (alloc_slot),
    .line_valid        (alloc_line_valid),
    .lane_valid        (alloc_lane_valid),
    .lane_line         (alloc_lane_line),
    .lane_word         (alloc_lane_word),
    .ev_hit_sectors    (ev_hit_sectors)
  );

  tl1_tag_fifo u_fifo (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .push            (leave),
    .push_slot       (alloc_slot),
    .push_line_valid (alloc_line_valid),
    .push_lane_valid (alloc_lane_valid),
    .push_lane_line  (alloc_lane_line),
    .push_lane_word  (alloc_lane_word),
    .full            (fifo_full),
    .empty           (fifo_empty),
    .hd_valid        (hd_valid),
    .hd_slot         (hd_slot),
    .hd_line_valid   (hd_line_valid),
    .hd_lane_valid   (hd_lane_valid),
    .hd_lane_line    (hd_lane_line),
    .hd_lane_word    (hd_lane_word),
    .done            (done),
    .fifo_count      (fifo_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_idle <= 1'b0;
    end else begin
      tag_idle <= pipe_empty & fifo_empty & fill_empty & ~invalidate & ~invalidate_pending;
    end
  end

endmodule

module tl1
  import tl1_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clk_axi_phase,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [155:0]              req_line_addr,
  input  logic [3:0]                req_line_valid,
  input  logic [31:0]               req_lane_valid,
  input  logic [63:0]               req_lane_line,
  input  logic [159:0]              req_lane_word,
  input  logic [1:0]                req_policy,

  output logic                      tex_valid,
  output logic [1023:0]             tex_data,
  output logic [31:0]               tex_mask,
  output logic                      tex_last,
  input  logic                      tex_credit,

  output logic                      miss_valid,
  input  logic                      miss_ready,
  output logic [40:0]               miss_addr,
  output logic [4:0]                miss_id,
  output logic [1:0]                miss_policy,

  input  logic                      fill_valid,
  input  logic [4:0]                fill_id,
  input  logic [255:0]              fill_data,
  output logic                      fill_credit,

  input  logic                      s_axi_aresetn,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp
);

  localparam int LANDING_BITS = $clog2(LANDING_DEPTH);
  localparam int TAG_SCAN_LOW = SCAN_CHAINS_TOP;
  localparam int BANK_SCAN_LOW = SCAN_CHAINS_TOP + SCAN_CHAINS_TAG;

  // clocks and resets
  logic                                         clk_axi;
  logic                                         rst_n_top;
  logic                                         rst_n_tag;
  logic [PARTITIONS-1:0]                        rst_n_bank;
  logic                                         ports_open;
  logic                                         credits_open;

  // request register to the tag partition
  logic                                         hold;
  logic                                         accepted;
  logic                                         lk_valid;
  logic                                         lk_ready;
  logic [155:0]                                 lk_line_addr;
  logic [3:0]                                   lk_line_valid;
  logic [31:0]                                  lk_lane_valid;
  logic [63:0]                                  lk_lane_line;
  logic [159:0]                                 lk_lane_word;
  logic [1:0]                                   lk_policy;

  // tag partition buses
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
  logic [LINE_ADDR_BITS-1:0]                    fa_line_addr;
  logic [1:0]                                   fa_policy;
  logic                                         fr_valid;
  logic [FILL_ID_BITS-1:0]                      fr_id;
  logic                                         inv_valid;
  logic                                         tag_idle;
  logic [7:0]                                   fifo_count;
  logic [5:0]                                   fill_count;
  logic [4:0]                                   ev_hit_sectors;

  // bank partition buses
  logic                                         ps_valid;
  logic [LANES-1:0][WORD_BITS-1:0]              ps_lane_word;
  logic [LANES-1:0][WORD_BITS-1:0]              ps_lane_select;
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

  // head register
  logic                                         advance;
  logic                                         head_valid;
  logic                                         head_loaded;
  logic [LINES-1:0][SLOT_BITS-1:0]              head_slot;
  logic [LINES-1:0]                             head_line_valid;
  logic [LANES-1:0]                             head_lane_valid;
  logic [LANES-1:0][1:0]                        head_lane_line;
  logic [LANES-1:0][WORD_BITS-1:0]              head_lane_word;
  logic                                         head_empty;

  // fill table and landing queue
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
  logic [FILL_ENTRIES-1:0]                      table_buffered;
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

  // pass, forward and beat
  logic                                         pass_last;
  logic                                         forward_valid;
  logic [LANES-1:0]                             forward_lanes;
  logic [LANDING_BITS-1:0]                      forward_entry;
  logic [LANES-1:0]                             forward_mask;
  logic [LANES-1:0][31:0]                       forward_data;
  logic [LANES-1:0]                             pass_lanes;
  logic                                         pass_busy;

  // events and status
  logic                                         ev_fill;
  logic                                         ev_dropped;
  logic                                         ev_extra_pass;
  logic [5:0]                                   ev_forward_lanes;
  logic [4:0]                                   ev_hit_sectors_seen;
  logic                                         st_idle;
  logic                                         st_inv_pending;
  logic [7:0]                                   st_fifo_count;
  logic [5:0]                                   st_fill_count;
  logic                                         ctl_invalidate;

  // chains are stitched after placement
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

  tl1_clock_wrapper u_clock (
    .clk           (clk),
    .clk_axi_phase (clk_axi_phase),
    .test_mode     (test_mode),
    .clk_axi       (clk_axi)
  );

  tl1_reset_tree u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_top  (rst_n_top),
    .rst_n_tag  (rst_n_tag),
    .rst_n_bank (rst_n_bank)
  );

  tl1_startup u_startup (
    .clk          (clk),
    .rst_n        (rst_n_top),
    .ports_open   (ports_open),
    .credits_open (credits_open)
  );

  tl1_request_register u_request (
    .clk            (clk),
    .rst_n          (rst_n_top),
    .rst_n_port     (rst_n),
    .hold           (hold),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_line_addr  (req_line_addr),
    .req_line_valid (req_line_valid),
    .req_lane_valid (req_lane_valid),
    .req_lane_line  (req_lane_line),
    .req_lane_word  (req_lane_word),
    .req_policy     (req_policy),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_line_addr   (lk_line_addr),
    .lk_line_valid  (lk_line_valid),
    .lk_lane_valid  (lk_lane_valid),
    .lk_lane_line   (lk_lane_line),
    .lk_lane_word   (lk_lane_word),
    .lk_policy      (lk_policy),
    .accepted       (accepted)
  );

  tl1_tag u_tag (
    .clk            (clk),
    .rst_n          (rst_n_tag),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TAG_SCAN_LOW +: SCAN_CHAINS_TAG]),
    .scan_out       (scan_out[TAG_SCAN_LOW +: SCAN_CHAINS_TAG]),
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

  tl1_bank u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n_bank[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_LOW + 0 * SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out     (scan_out[BANK_SCAN_LOW + 0 * SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .ps_valid     (ps_valid),
    .ps_lane_word (ps_lane_select),
    .ps_row       (ps_row),
    .gr_read      (gr_read[0]),
    .gr_line      (gr_line[0]),
    .gr_lanes     (gr_lanes[0]),
    .wr_valid     (wr_valid[0]),
    .wr_sector    (wr_sector),
    .wr_row       (wr_row),
    .wr_id        (wr_id),
    .wr_data      (wr_data),
    .rt_valid     (rt_valid[0]),
    .rt_id        (rt_id[0]),
    .tx_mask      (tx_mask[0]),
    .tx_data      (tx_data[0])
  );

  tl1_bank u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n_bank[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_LOW + 1 * SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out     (scan_out[BANK_SCAN_LOW + 1 * SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .ps_valid     (ps_valid),
    .ps_lane_word (ps_lane_select),
    .ps_row       (ps_row),
    .gr_read      (gr_read[1]),
    .gr_line      (gr_line[1]),
    .gr_lanes     (gr_lanes[1]),
    .wr_valid     (wr_valid[1]),
    .wr_sector    (wr_sector),
    .wr_row       (wr_row),
    .wr_id        (wr_id),
    .wr_data      (wr_data),
    .rt_valid     (rt_valid[1]),
    .rt_id        (rt_id[1]),
    .tx_mask      (tx_mask[1]),
    .tx_data      (tx_data[1])
  );

  tl1_bank u_bank2 (
    .clk          (clk),
    .rst_n        (rst_n_bank[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_LOW + 2 * SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out     (scan_out[BANK_SCAN_LOW + 2 * SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .ps_valid     (ps_valid),
    .ps_lane_word (ps_lane_select),
    .ps_row       (ps_row),
    .gr_read      (gr_read[2]),
    .gr_line      (gr_line[2]),
    .gr_lanes     (gr_lanes[2]),
    .wr_valid     (wr_valid[2]),
    .wr_sector    (wr_sector),
    .wr_row       (wr_row),
    .wr_id        (wr_id),
    .wr_data      (wr_data),
    .rt_valid     (rt_valid[2]),
    .rt_id        (rt_id[2]),
    .tx_mask      (tx_mask[2]),
    .tx_data      (tx_data[2])
  );

  tl1_bank u_bank3 (
    .clk          (clk),
    .rst_n        (rst_n_bank[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_LOW + 3 * SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out     (scan_out[BANK_SCAN_LOW + 3 * SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .ps_valid     (ps_valid),
    .ps_lane_word (ps_lane_select),
    .ps_row       (ps_row),
    .gr_read      (gr_read[3]),
    .gr_line      (gr_line[3]),
    .gr_lanes     (gr_lanes[3]),
    .wr_valid     (wr_valid[3]),
    .wr_sector    (wr_sector),
    .wr_row       (wr_row),
    .wr_id        (wr_id),
    .wr_data      (wr_data),
    .rt_valid     (rt_valid[3]),
    .rt_id        (rt_id[3]),
    .tx_mask      (tx_mask[3]),
    .tx_data      (tx_data[3])
  );

  tl1_head_queue u_head (
    .clk             (clk),
    .rst_n           (rst_n_top),
    .scan_en         (scan_en),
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
    .scan_en           (scan_en),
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
    .table_buffered    (table_buffered),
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
    .ps_lane_select    (ps_lane_select),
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
    .fa_line_addr         (fa_line_addr),
    .fa_policy            (fa_policy),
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
    .table_buffered       (table_buffered),
    .table_slot           (table_slot),
    .table_sector         (table_sector),
    .fr_valid             (fr_valid),
    .fr_id                (fr_id),
    .empty                (table_empty)
  );

  tl1_miss_queue u_miss (
    .clk          (clk),
    .rst_n        (rst_n_top),
    .fa_valid     (allocation_valid),
    .fa_id        (allocation_id),
    .fa_line_addr (allocation_line_addr),
    .fa_sector    (allocation_sector),
    .fa_policy    (allocation_policy),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_addr    (miss_addr),
    .miss_id      (miss_id),
    .miss_policy  (miss_policy),
    .sent_valid   (sent_valid),
    .sent_id      (sent_id)
  );

  tl1_fill_port u_fill (
    .clk            (clk),
    .rst_n          (rst_n_top),
    .scan_en        (scan_en),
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
    .scan_en        (scan_en),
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
    .scan_en      (scan_en),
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

  tl1_status u_status (
    .clk                 (clk),
    .rst_n               (rst_n_top),
    .ports_open          (ports_open),
    .ctl_invalidate      (ctl_invalidate),
    .tag_idle            (tag_idle),
    .fifo_count          (fifo_count),
    .fill_count          (fill_count),
    .ev_hit_sectors      (ev_hit_sectors),
    .request_busy        (lk_valid),
    .head_busy           (!head_empty),
    .pass_busy           (pass_busy),
    .fill_busy           (fill_busy || !table_empty),
    .hold                (hold),
    .inv_valid           (inv_valid),
    .st_idle             (st_idle),
    .st_inv_pending      (st_inv_pending),
    .st_fifo_count       (st_fifo_count),
    .st_fill_count       (st_fill_count),
    .ev_hit_sectors_seen (ev_hit_sectors_seen)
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
    .ev_request       (accepted),
    .ev_hit_sectors   (ev_hit_sectors_seen),
    .ev_miss          (sent_valid),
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

endmodule

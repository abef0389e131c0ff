package tl1_tb_pkg;

  localparam int LANES = 32;
  localparam int LINES = 4;
  localparam int FILL_IDS = 32;
  localparam int FILL_CREDITS = 8;
  localparam int TEX_CREDIT_MAX = 63;
  localparam int HIT_LIMIT = 14;
  localparam int FORWARD_LIMIT = 8;

  // reset cycles as the interface counts them. In rst_n, req_ready is low and fills and texel
  // credits are ignored from cycle 2, and the other outputs are low from cycle 3; after it they
  // stay quiet to cycle 4, and fills and texel credits are ignored to cycle 3.
  localparam int CORE_CLOSED = 2;
  localparam int CORE_SETTLE = 3;
  localparam int CORE_QUIET_AFTER = 4;
  localparam int CORE_IGNORED_LAST = 3;

  // the AXI readies are low from clk_axi cycle 3 of rst_n, and the first clk_axi cycle that
  // accepts again begins in cycle 5 or 6 after it. In s_axi_aresetn the readies, s_axi_bvalid
  // and s_axi_rvalid are low from cycle 2, and the port accepts again from cycle 3 after it.
  localparam int AXI_SETTLE = 3;
  localparam int AXI_CORE_REOPEN = 5;
  localparam int AXI_CLOSED = 2;
  localparam int AXI_REOPEN = 3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_REQS = 12'h010;
  localparam logic [11:0] REG_HITS = 12'h014;
  localparam logic [11:0] REG_MISSES = 12'h018;
  localparam logic [11:0] REG_FILLS = 12'h01C;
  localparam logic [11:0] REG_FWDS = 12'h020;
  localparam logic [11:0] REG_PASSES = 12'h024;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_SPREAD = 2;

  typedef struct {
    logic [155:0] line_addr;
    logic [3:0] line_valid;
    logic [31:0] lane_valid;
    logic [63:0] lane_line;
    logic [159:0] lane_word;
    logic [1:0] policy;
    int gap;
  } request_t;

  typedef struct {
    logic [31:0] mask;
    logic [1023:0] data;
  } expect_t;

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } axi_op_t;

  typedef struct {
    bit lost;
    logic [1:0] resp;
    logic [31:0] data;
  } axi_result_t;

  // shared by the sequence and the drivers
  int req_mode = MODE_IDLE;
  int req_gap_percent = 0;
  int req_gap_max = 4;
  int req_lane_percent = 70;
  int req_duplicate_percent = 0;
  int req_invalid_lane_percent = 0;
  int req_empty_percent = 0;
  int req_line_count_max = 4;
  int req_sector_focus_percent = 50;
  bit req_block = 1'b1;
  bit req_junk = 1'b0;
  bit req_busy = 1'b0;
  request_t directed_requests[$];
  logic [38:0] pool_lines[$];

  int filter_buffers = 12;
  int filter_return_min = 0;
  int filter_return_max = 2;
  int filter_withhold_percent = 0;
  int filter_withhold_max = 20;
  bit filter_stop = 1'b0;
  bit filter_junk = 1'b0;

  int l2_miss_ready_percent = 100;
  bit l2_miss_hold = 1'b0;
  int l2_delay_min = 4;
  int l2_delay_max = 40;
  bit l2_fill_hold = 1'b0;
  logic [40:0] l2_held_sectors[$];
  int l2_fill_gap_percent = 0;
  int l2_stale_percent = 0;
  int l2_beside_miss_percent = 0;
  int l2_repeat_percent = 0;
  bit l2_in_order = 1'b0;
  bit l2_junk = 1'b0;
  bit quiet = 1'b0;
  int l2_pending = 0;
  int l2_credits = 0;
  int l2_stale_sent = 0;
  int l2_beside_miss_sent = 0;
  bit l2_measure = 1'b0;
  int l2_ready_cycles = 0;
  int l2_measured_fills = 0;

  // fill credit round trip and the cycles of the fills sent, for the fill rate run
  bit l2_credit_check = 1'b0;
  int l2_credit_limit = 7;
  int l2_worst_credit_return = 0;
  int l2_late_credits = 0;
  bit l2_logging = 1'b0;
  int l2_fill_log[$];

  axi_op_t axi_write_ops[$];
  axi_op_t axi_read_ops[$];
  axi_result_t axi_write_results[$];
  axi_result_t axi_read_results[$];
  int axi_aw_percent = 60;
  int axi_w_percent = 60;
  int axi_b_percent = 70;
  int axi_r_percent = 70;
  bit axi_eager = 1'b0;
  int axi_reset_request = 0;
  bit axi_hold_responses = 1'b0;
  bit axi_offer_in_reset = 1'b0;

  // kept by the monitor
  int cycle = 0;
  int errors = 0;
  int generation = 1;
  int accepted = 0;
  int inflight = 0;
  int requests_inside = 0;
  int outstanding = 0;
  int tex_credits = 0;
  int fill_credit_balance = 0;
  int beats = 0;
  int texels = 0;
  int fills_seen = 0;
  int misses_seen = 0;
  int invalidations = 0;
  string oldest_request = "";
  bit invalidation_pending = 1'b0;
  bit use_case_expect = 1'b0;
  expect_t case_expect[$];
  int worst_hit_latency = 0;
  int worst_forward_latency = 0;
  int hit_latency_samples = 0;
  int forward_latency_samples = 0;
  int one_beat_requests = 0;

  // the first acceptance after a reset: the cycle after rst_n of the first request and of the
  // start of the clk_axi cycle of the first AXI address or data, and the clk_axi cycle after
  // s_axi_aresetn of the first AXI address or data; -1 until then
  int request_after_core_reset = -1;
  int axi_after_core_reset = -1;
  int axi_after_axi_reset = -1;

  // expected register contents since the last clear
  longint exp_reqs = 0;
  longint exp_misses = 0;
  longint exp_fills = 0;
  longint exp_passes = 0;
  longint exp_hit_sectors = 0;
  longint exp_fwds_high = 0;
  longint exp_dropped = 0;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // texel of word `word` of a sector, the same function as the reference model
  function automatic logic [31:0] texel_value(logic [40:0] sector, int gen, logic [2:0] word);
    logic [31:0] x;
    x = sector[31:0];
    x = x + ({23'd0, sector[40:32]} * 32'h9E3779B1);
    x = x + (32'(gen) * 32'h85EBCA6B);
    x = x + ({29'd0, word} * 32'hC2B2AE35);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] sector_data(logic [40:0] sector, int gen);
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32 * w +: 32] = texel_value(sector, gen, 3'(w));
    end
    return data;
  endfunction

  function automatic logic [40:0] lane_sector(request_t r, int lane);
    logic [1:0] line;
    logic [4:0] word;
    line = r.lane_line[2 * lane +: 2];
    word = r.lane_word[5 * lane +: 5];
    return {r.line_addr[39 * line +: 39], word[4:3]};
  endfunction

  function automatic logic [31:0] requested_lanes(request_t r);
    logic [31:0] mask;
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = r.lane_valid[lane] && r.line_valid[r.lane_line[2 * lane +: 2]];
    end
    return mask;
  endfunction

  // address bits [1:0] are ignored
  function automatic logic [11:0] register_word(logic [11:0] addr);
    return {addr[11:2], 2'b00};
  endfunction

  function automatic bit register_mapped(logic [11:0] addr);
    return register_word(addr) inside {REG_ID, REG_CONTROL, REG_STATUS, REG_REQS, REG_HITS, REG_MISSES,
                                       REG_FILLS, REG_FWDS, REG_PASSES};
  endfunction

endpackage

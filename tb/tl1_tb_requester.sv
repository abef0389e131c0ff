module tl1_tb_requester
  import tl1_tb_pkg::*;
(
  input  logic         drive_clk,
  input  logic         sample_clk,
  input  logic [63:0]  seed,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [155:0] req_line_addr,
  output logic [3:0]   req_line_valid,
  output logic [31:0]  req_lane_valid,
  output logic [63:0]  req_lane_line,
  output logic [159:0] req_lane_word,
  output logic [1:0]   req_policy
);

  logic [63:0] random_state = 64'd0;
  request_t current;
  bit holding = 1'b0;
  int gap_left = 0;

  initial begin
    req_valid = 1'b0;
    req_line_addr = '0;
    req_line_valid = '0;
    req_lane_valid = '0;
    req_lane_line = '0;
    req_lane_word = '0;
    req_policy = '0;
    current = '{default: '0};
  end

  function automatic int unsigned below(int unsigned bound);
    random_state = random_state + 64'h9E3779B97F4A7C15;
    if (bound == 0) begin
      return 0;
    end
    return int'(mix64(random_state) % 64'(bound));
  endfunction

  function automatic logic [63:0] random_bits();
    random_state = random_state + 64'h9E3779B97F4A7C15;
    return mix64(random_state);
  endfunction

  function automatic logic [38:0] pick_line(int partition);
    logic [38:0] line;
    if (pool_lines.size() == 0) begin
      line = random_bits()[38:0];
    end else begin
      line = pool_lines[below(pool_lines.size())];
      for (int tries = 0; tries < 64 && partition >= 0 && line[1:0] != 2'(partition); tries++) begin
        line = pool_lines[below(pool_lines.size())];
      end
    end
    if (partition >= 0) begin
      line[1:0] = 2'(partition);
    end
    return line;
  endfunction

  function automatic logic [4:0] pick_word(logic [1:0] focus);
    if (below(100) < req_sector_focus_percent) begin
      return {focus, 3'(below(8))};
    end
    return 5'(below(32));
  endfunction

  // all four partitions, every lane valid; with fewer than eight banks a bank holds two words
  // of a line, so each line keeps to one half of its words
  function automatic request_t make_spread();
    request_t r;
    logic [1:0] focus [4];
    logic half [4];
    r = '{default: '0};
    for (int line = 0; line < LINES; line++) begin
      r.line_addr[39 * line +: 39] = pick_line(line);
      focus[line] = 2'(below(4));
      half[line] = 1'b0;
      if (tl1_pkg::BANKS < 8) begin
        half[line] = 1'(below(2));
        focus[line][1] = half[line];
      end
    end
    r.line_valid = 4'hF;
    r.lane_valid = 32'hFFFF_FFFF;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] line;
      line = 2'(below(4));
      r.lane_line[2 * lane +: 2] = line;
      r.lane_word[5 * lane +: 5] = pick_word(focus[line]);
      if (tl1_pkg::BANKS < 8) begin
        r.lane_word[5 * lane + 4] = half[line];
      end
    end
    r.policy = 2'(below(4));
    return r;
  endfunction

  function automatic request_t make_random();
    request_t r;
    int lines;
    logic [1:0] focus [4];
    r = '{default: '0};
    lines = 1 + below(req_line_count_max);
    for (int line = 0; line < LINES; line++) begin
      r.line_addr[39 * line +: 39] = pick_line(-1);
      focus[line] = 2'(below(4));
      r.line_valid[line] = line < lines;
    end
    if (lines > 1 && below(100) < req_duplicate_percent) begin
      int from;
      int to;
      from = below(lines);
      to = below(lines);
      r.line_addr[39 * to +: 39] = r.line_addr[39 * from +: 39];
    end
    if (below(100) < 30) begin
      r.line_valid = 4'(random_bits());
      if (r.line_valid == 4'h0) begin
        r.line_valid = 4'h1;
      end
    end
    if (below(100) < req_empty_percent) begin
      r.lane_valid = '0;
      if (below(4) == 0) begin
        r.line_valid = '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] line;
        r.lane_valid[lane] = below(100) < req_lane_percent;
        line = 2'(below(4));
        for (int tries = 0; tries < 8 && !r.line_valid[line]; tries++) begin
          line = 2'(below(4));
        end
        if (below(100) < req_invalid_lane_percent) begin
          line = 2'(below(4));
        end
        r.lane_line[2 * lane +: 2] = line;
        r.lane_word[5 * lane +: 5] = pick_word(focus[line]);
      end
    end
    r.policy = 2'(below(4));
    return r;
  endfunction

  function automatic request_t make_junk();
    request_t r;
    r.line_addr = {random_bits(), random_bits(), random_bits()};
    r.line_valid = 4'(random_bits());
    r.lane_valid = 32'(random_bits());
    r.lane_line = random_bits();
    r.lane_word = {random_bits(), random_bits(), random_bits()};
    r.policy = 2'(random_bits());
    r.gap = 0;
    return r;
  endfunction

  task automatic drive(request_t r, bit valid);
    req_valid <= valid;
    req_line_addr <= r.line_addr;
    req_line_valid <= r.line_valid;
    req_lane_valid <= r.lane_valid;
    req_lane_line <= r.lane_line;
    req_lane_word <= r.lane_word;
    req_policy <= r.policy;
  endtask

  always @(posedge drive_clk) begin
    if (random_state == 64'd0) begin
      random_state = seed ^ 64'h5245_5155_4553_5452;
    end
    if (req_block) begin
      holding = 1'b0;
      gap_left = 0;
      if (req_junk) begin
        drive(make_junk(), below(2) == 1);
      end else begin
        req_valid <= 1'b0;
      end
    end else begin
      if (!holding) begin
        if (directed_requests.size() > 0) begin
          current = directed_requests.pop_front();
          gap_left = current.gap;
          holding = 1'b1;
        end else if (req_mode == MODE_RANDOM || req_mode == MODE_SPREAD) begin
          current = (req_mode == MODE_SPREAD) ? make_spread() : make_random();
          gap_left = (below(100) < req_gap_percent) ? 1 + below(req_gap_max) : 0;
          holding = 1'b1;
        end
      end
      if (holding && gap_left > 0) begin
        gap_left--;
        req_valid <= 1'b0;
      end else if (holding) begin
        drive(current, 1'b1);
      end else begin
        req_valid <= 1'b0;
      end
    end
    req_busy = holding || directed_requests.size() > 0;
  end

  always @(posedge sample_clk) begin
    if (req_valid && req_ready && holding && !req_block) begin
      holding = 1'b0;
    end
  end

endmodule

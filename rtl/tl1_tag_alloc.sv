module tl1_tag_alloc
  import tl1_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic                                    load,
  input  logic [LINES*LINE_ADDR_BITS-1:0]         in_line_addr,
  input  logic [LINES-1:0]                        in_line_valid,
  input  logic [LANES-1:0]                        in_lane_valid,
  input  logic [2*LANES-1:0]                      in_lane_line,
  input  logic [WORD_BITS*LANES-1:0]              in_lane_word,
  input  logic [1:0]                              in_policy,
  input  logic [LINES*SECTORS-1:0]                in_needed,
  input  logic [LINES*LINES-1:0]                  in_duplicate,
  input  logic [LINES*LINES-1:0]                  in_same_set,
  input  logic [LINES*WAYS*TAG_BITS-1:0]          in_tags,
  input  logic [LINES*WAYS-1:0]                   in_line_valid_row,
  input  logic [LINES-1:0]                        in_hit,
  input  logic [LINES*WAY_BITS-1:0]               in_way,
  input  logic [LINES*SECTORS-1:0]                in_absent,

  input  logic [LINES*WAYS-1:0]                   reference_row,
  input  logic [LINES*WAYS-1:0]                   pending_row,
  input  logic                                    free_any,
  input  logic [FILL_ID_BITS-1:0]                 free_id,
  input  logic                                    fifo_full,

  output logic                                    valid,
  output logic                                    leave,
  output logic [LINES*SET_BITS-1:0]               set,

  output logic                                    tw_valid,
  output logic [SET_BITS-1:0]                     tw_set,
  output logic [WAY_BITS-1:0]                     tw_way,
  output logic [TAG_BITS-1:0]                     tw_tag,
  output logic [2*TAG_BITS-1:0]                   tw_data,

  output logic                                    fill_go,
  output logic [SLOT_BITS-1:0]                    fill_slot,
  output logic [1:0]                              fill_sector_index,
  output logic                                    fa_valid,
  output logic [FILL_ID_BITS-1:0]                 fa_id,
  output logic [SLOT_BITS-1:0]                    fa_slot,
  output logic [1:0]                              fa_sector,
  output logic [LINE_ADDR_BITS-1:0]               fa_line_addr,
  output logic [1:0]                              fa_policy,
  output logic                                    pending_valid,
  output logic [SLOT_BITS-1:0]                    pending_slot,
  output logic [1:0]                              pending_sector,

  output logic [LINES*SLOT_BITS-1:0]              slot,
  output logic [LINES-1:0]                        line_valid,
  output logic [LANES-1:0]                        lane_valid,
  output logic [2*LANES-1:0]                      lane_line,
  output logic [WORD_BITS*LANES-1:0]              lane_word,
  output logic [4:0]                              ev_hit_sectors
);

  logic                              request_clk;
  logic [LINES*LINE_ADDR_BITS-1:0]   line_addr;
  logic [1:0]                        policy;
  logic [LINES*SECTORS-1:0]          needed;
  logic [LINES*LINES-1:0]            duplicate;
  logic [LINES*LINES-1:0]            same_set;
  logic [LINES*WAYS-1:0]             line_valid_row;

  logic [LINES*WAYS*TAG_BITS-1:0]    tags;
  logic [LINES-1:0]                  resolved;
  logic [LINES*WAY_BITS-1:0]         way;
  logic [LINES*SECTORS-1:0]          absent;
  logic [4:0]                        fill_count;
  logic [WAY_BITS-1:0]               start;
  logic [LINES*WAYS-1:0]             referenced;
  logic [LINES*WAYS-1:0]             pending;
  logic [1:0]                        tw_line;

  logic [LINES-1:0]                  miss;
  logic [LINES-1:0]                  target;
  logic [LINES-1:0]                  fill_lines;
  logic [LINES-1:0]                  fill_target;
  logic [SECTORS-1:0]                fill_sector;
  logic [LINES-1:0]                  found;
  logic [LINES*WAY_BITS-1:0]         pick;
  logic [WAY_BITS-1:0]               victim;
  logic [LINES-1:0]                  resolve;
  logic [LINES-1:0]                  fill_clear;
  logic                              tw_go;
  logic [LINES*WAYS-1:0]             taken_row;
  logic [4:0]                        distinct;

  function automatic logic [LINES-1:0] lowest_of_four(input logic [LINES-1:0] request);
    logic [LINES-1:0] result;
    for (int i = 0; i < LINES; i++) begin
      result[i] = request[i] & ~|(request & ((LINES'(1) << i) - LINES'(1)));
    end
    return result;
  endfunction

  function automatic logic [WAYS-1:0] first_way(input logic [WAYS-1:0] request);
    logic [WAYS-1:0] result;
    for (int i = 0; i < WAYS; i++) begin
      result[i] = request[i] & ~|(request & ((WAYS'(1) << i) - WAYS'(1)));
    end
    return result;
  endfunction

  // first requested way at or after start, wrapping
  function automatic logic [WAYS-1:0] rotate_first(input logic [WAYS-1:0] request, input logic [WAY_BITS-1:0] first);
    logic [WAYS-1:0] upper;
    upper = request & ~((WAYS'(1) << first) - WAYS'(1));
    return |upper ? first_way(upper) : first_way(request);
  endfunction

  function automatic logic [WAY_BITS-1:0] encode_way(input logic [WAYS-1:0] onehot);
    logic [WAY_BITS-1:0] result;
    result = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (onehot[i]) begin
        result = result | WAY_BITS'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] encode_four(input logic [LINES-1:0] onehot);
    logic [1:0] result;
    result = '0;
    for (int i = 1; i < LINES; i++) begin
      if (onehot[i]) begin
        result = result | 2'(i);
      end
    end
    return result;
  endfunction

  // request fields, fixed while the request is here
  tl1_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_gated   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    line_addr <= in_line_addr;
    line_valid <= in_line_valid;
    lane_valid <= in_lane_valid;
    lane_line <= in_lane_line;
    lane_word <= in_lane_word;
    policy <= in_policy;
    needed <= in_needed;
    duplicate <= in_duplicate;
    same_set <= in_same_set;
    line_valid_row <= in_line_valid_row;
  end

  for (genvar l = 0; l < LINES; l++) begin : g_slot
    assign set[l*SET_BITS +: SET_BITS] = line_addr[l*LINE_ADDR_BITS +: SET_BITS];
    assign slot[l*SLOT_BITS +: SLOT_BITS] = {set[l*SET_BITS +: SET_BITS], way[l*WAY_BITS +: WAY_BITS]};
  end

  // victim choice per line
  assign miss = line_valid & ~resolved;
  assign target = lowest_of_four(miss);

  for (genvar l = 0; l < LINES; l++) begin : g_victim
    logic [WAYS-1:0] claimed;
    logic [WAYS-1:0] candidate;
    logic [WAYS-1:0] empty;
    logic [WAYS-1:0] choice;

    always_comb begin
      claimed = '0;
      for (int m = 0; m < LINES; m++) begin
        if (same_set[l*LINES + m] && resolved[m]) begin
          claimed = claimed | (WAYS'(1) << way[m*WAY_BITS +: WAY_BITS]);
        end
      end
    end

    assign candidate = ~claimed & ~referenced[l*WAYS +: WAYS] & ~pending[l*WAYS +: WAYS];
    assign empty = candidate & ~line_valid_row[l*WAYS +: WAYS];
    assign choice = |empty ? rotate_first(empty, start) : rotate_first(candidate, start);
    assign found[l] = |candidate;
    assign pick[l*WAY_BITS +: WAY_BITS] = encode_way(choice);
  end

  always_comb begin
    victim = '0;
    for (int l = 0; l < LINES; l++) begin
      if (target[l]) begin
        victim = victim | pick[l*WAY_BITS +: WAY_BITS];
      end
    end
  end

  assign tw_go = valid & |(target & found);

  always_comb begin
    resolve = target;
    for (int l = 0; l < LINES; l++) begin
      if (target[l]) begin
        resolve = resolve | (duplicate[l*LINES +: LINES] & miss);
      end
    end
  end

  // fill allocation once every line has a slot
  for (genvar l = 0; l < LINES; l++) begin : g_fill
    assign fill_lines[l] = line_valid[l] & resolved[l] & |absent[l*SECTORS +: SECTORS];
  end

  assign fill_target = lowest_of_four(fill_lines);

  always_comb begin
    fill_sector = '0;
    fill_slot = '0;
    fill_clear = fill_target;
    for (int l = 0; l < LINES; l++) begin
      if (fill_target[l]) begin
        fill_sector = fill_sector | lowest_of_four(absent[l*SECTORS +: SECTORS]);
        fill_slot = fill_slot | slot[l*SLOT_BITS +: SLOT_BITS];
        fill_clear = fill_clear | duplicate[l*LINES +: LINES];
      end
    end
  end

  assign fill_go = valid & ~|miss & |fill_lines & free_any;
  assign fill_sector_index = encode_four(fill_sector);
  assign leave = valid & ~|miss & ~|fill_lines & ~fifo_full;

  // per-line status
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= load | (valid & ~leave);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      resolved <= in_hit;
      way <= in_way;
      absent <= in_absent;
      fill_count <= 5'd0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (tw_go && resolve[l]) begin
          resolved[l] <= 1'b1;
          way[l*WAY_BITS +: WAY_BITS] <= victim;
          absent[l*SECTORS +: SECTORS] <= needed[l*SECTORS +: SECTORS];
        end else if (fill_go && fill_clear[l]) begin
          absent[l*SECTORS +: SECTORS] <= absent[l*SECTORS +: SECTORS] & ~fill_sector;
        end
      end
      fill_count <= fill_count + 5'(fill_go);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= '0;
    end else if (tw_go) begin
      start <= (start == WAY_BITS'(WAYS - 1)) ? '0 : start + WAY_BITS'(1);
    end
  end

  // reference and pending rows, refreshed every cycle
  // the request leaving at a load has not yet set its references, so its slots are added here
  always_comb begin
    taken_row = '0;
    for (int l = 0; l < LINES; l++) begin
      for (int m = 0; m < LINES; m++) begin
        if (leave && line_valid[m] && in_line_valid[l]
            && set[m*SET_BITS +: SET_BITS] == in_line_addr[l*LINE_ADDR_BITS +: SET_BITS]) begin
          taken_row[l*WAYS +: WAYS] = taken_row[l*WAYS +: WAYS] | (WAYS'(1) << way[m*WAY_BITS +: WAY_BITS]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    referenced <= reference_row | (load ? taken_row : '0);
    pending <= pending_row;
  end

  // held tags, updated by this stage's own tag writes
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (load) begin
          tags[(l*WAYS + w)*TAG_BITS +: TAG_BITS] <= in_tags[(l*WAYS + w)*TAG_BITS +: TAG_BITS];
        end else if (tw_valid && tw_set == set[l*SET_BITS +: SET_BITS] && tw_way == WAY_BITS'(w)) begin
          tags[(l*WAYS + w)*TAG_BITS +: TAG_BITS] <= tw_tag;
        end
      end
    end
  end

  // tag write one cycle after the choice, the partner way taken from the held tags
  always_ff @(posedge clk) begin
    if (rst) begin
      tw_valid <= 1'b0;
    end else begin
      tw_valid <= tw_go;
    end
  end

  always_ff @(posedge clk) begin
    tw_set <= '0;
    tw_tag <= '0;
    for (int l = 0; l < LINES; l++) begin
      if (target[l]) begin
        tw_set <= set[l*SET_BITS +: SET_BITS];
        tw_tag <= line_addr[l*LINE_ADDR_BITS + SET_BITS +: TAG_BITS];
      end
    end
    tw_way <= victim;
    tw_line <= encode_four(target);
  end

  always_comb begin
    logic [2*TAG_BITS-1:0] word;
    word = tags[(int'(tw_line)*WAYS + 2*int'(tw_way[WAY_BITS-1:1]))*TAG_BITS +: 2*TAG_BITS];
    tw_data = tw_way[0] ? {tw_tag, word[TAG_BITS-1:0]} : {word[2*TAG_BITS-1:TAG_BITS], tw_tag};
  end

  // fill allocation, with a copy of the port registers for the sector state
  always_ff @(posedge clk) begin
    if (rst) begin
      fa_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      fa_valid <= fill_go;
      pending_valid <= fill_go;
    end
  end

  always_ff @(posedge clk) begin
    fa_id <= free_id;
    fa_slot <= fill_slot;
    fa_sector <= fill_sector_index;
    pending_slot <= fill_slot;
    pending_sector <= fill_sector_index;
    fa_policy <= policy;
    fa_line_addr <= '0;
    for (int l = 0; l < LINES; l++) begin
      if (fill_target[l]) begin
        fa_line_addr <= line_addr[l*LINE_ADDR_BITS +: LINE_ADDR_BITS];
      end
    end
  end

  // hit sectors are the distinct needed sectors less the fills allocated
  always_comb begin
    logic [SECTORS-1:0] covered;
    distinct = '0;
    for (int l = 0; l < LINES; l++) begin
      covered = '0;
      for (int m = 0; m < l; m++) begin
        if (duplicate[m*LINES + l]) begin
          covered = covered | needed[m*SECTORS +: SECTORS];
        end
      end
      for (int s = 0; s < SECTORS; s++) begin
        distinct = distinct + {4'd0, needed[l*SECTORS + s] & ~covered[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_hit_sectors <= 5'd0;
    end else begin
      ev_hit_sectors <= leave ? distinct - fill_count : 5'd0;
    end
  end

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // a resolved line holds its tag, and a missing line matches no valid way
  for (genvar l = 0; l < LINES; l++) begin : g_check
    logic [TAG_BITS-1:0] tag;
    logic [TAG_BITS-1:0] resolved_tag;
    logic [WAYS-1:0]     stale;

    assign tag = line_addr[l*LINE_ADDR_BITS + SET_BITS +: TAG_BITS];
    assign resolved_tag = (tw_valid && tw_set == set[l*SET_BITS +: SET_BITS] && tw_way == way[l*WAY_BITS +: WAY_BITS])
                          ? tw_tag : tags[(l*WAYS + int'(way[l*WAY_BITS +: WAY_BITS]))*TAG_BITS +: TAG_BITS];

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign stale[w] = line_valid_row[l*WAYS + w] & (tags[(l*WAYS + w)*TAG_BITS +: TAG_BITS] == tag);
    end

    always @(posedge clk) begin
      if (!rst && checking && valid && line_valid[l]) begin
        if (resolved[l]) begin
          assert (resolved_tag == tag);
        end else begin
          assert (stale == '0);
        end
      end
    end
  end

endmodule

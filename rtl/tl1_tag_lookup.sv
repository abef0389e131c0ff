module tl1_tag_lookup
  import tl1_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic                                    load_read,
  input  logic                                    load_held,
  input  logic                                    held_valid,

  input  logic [LINES*LINE_ADDR_BITS-1:0]         head_line_addr,
  input  logic [LINES-1:0]                        head_line_valid,
  input  logic [LANES-1:0]                        head_lane_valid,
  input  logic [2*LANES-1:0]                      head_lane_line,
  input  logic [WORD_BITS*LANES-1:0]              head_lane_word,
  input  logic [1:0]                              head_policy,

  input  logic [LINES*WAYS*TAG_BITS-1:0]          ram_tags,

  input  logic                                    tw_valid,
  input  logic [SET_BITS-1:0]                     tw_set,
  input  logic [WAY_BITS-1:0]                     tw_way,
  input  logic [TAG_BITS-1:0]                     tw_tag,
  input  logic                                    pending_valid,
  input  logic [SLOT_BITS-1:0]                    pending_slot,
  input  logic [1:0]                              pending_sector,

  input  logic [LINES*WAYS-1:0]                   line_valid_row,
  input  logic [LINES*WAYS*SECTORS-1:0]           absent_row,

  output logic [LINES*SET_BITS-1:0]               read_set,
  output logic [LINES-1:0]                        read_line_valid,

  output logic [LINES*LINE_ADDR_BITS-1:0]         held_line_addr,
  output logic [LINES-1:0]                        held_line_valid,
  output logic [LANES-1:0]                        held_lane_valid,
  output logic [2*LANES-1:0]                      held_lane_line,
  output logic [WORD_BITS*LANES-1:0]              held_lane_word,
  output logic [1:0]                              held_policy,
  output logic [LINES*SET_BITS-1:0]               held_set,

  output logic [LINES*SECTORS-1:0]                needed,
  output logic [LINES*LINES-1:0]                  duplicate,
  output logic [LINES*LINES-1:0]                  same_set,
  output logic [LINES*WAYS*TAG_BITS-1:0]          tags,
  output logic [LINES*WAYS-1:0]                   line_valid_now,
  output logic [LINES-1:0]                        hit,
  output logic [LINES*WAY_BITS-1:0]               hit_way,
  output logic [LINES*SECTORS-1:0]                absent
);

  localparam int REQUEST_BITS = LINES * LINE_ADDR_BITS + LINES + LANES + 2 * LANES + WORD_BITS * LANES + 2;

  logic                              read_clk;
  logic                              held_clk;
  logic [REQUEST_BITS-1:0]           read_request;
  logic [REQUEST_BITS-1:0]           held_request;
  logic [LINES*LINE_ADDR_BITS-1:0]   read_line_addr;
  logic [LINES*WAYS*TAG_BITS-1:0]    held_tags;
  logic [LINES*WAYS*TAG_BITS-1:0]    ram_tags_now;
  logic [LINES*WAYS-1:0]             held_line_valid_row;
  logic [LINES*WAYS*SECTORS-1:0]     held_absent_row;
  logic [LINES*WAYS-1:0]             read_line_valid_now;
  logic [LINES*WAYS*SECTORS-1:0]     read_absent_now;
  logic [LINES*WAYS*SECTORS-1:0]     absent_now;
  logic [LINES*WAYS-1:0]             held_new;
  logic [LINES*WAYS-1:0]             match;

  // tag RAM read stage
  tl1_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (load_read),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_request <= {head_line_addr, head_line_valid, head_lane_valid, head_lane_line, head_lane_word, head_policy};
  end

  assign read_line_addr = read_request[REQUEST_BITS-1 -: LINES*LINE_ADDR_BITS];
  assign read_line_valid = read_request[REQUEST_BITS-1-LINES*LINE_ADDR_BITS -: LINES];

  for (genvar l = 0; l < LINES; l++) begin : g_read_set
    assign read_set[l*SET_BITS +: SET_BITS] = read_line_addr[l*LINE_ADDR_BITS +: SET_BITS];
    assign held_set[l*SET_BITS +: SET_BITS] = held_line_addr[l*LINE_ADDR_BITS +: SET_BITS];
  end

  // held-tag stage
  tl1_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load_held),
    .test_enable (scan_en),
    .clk_gated   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_request <= read_request;
  end

  assign {held_line_addr, held_line_valid, held_lane_valid, held_lane_line, held_lane_word, held_policy} = held_request;

  // the tag write and fill allocation in flight are applied to every held copy of their set
  for (genvar l = 0; l < LINES; l++) begin : g_patch
    logic [SET_BITS-1:0] read_line_set;
    logic [SET_BITS-1:0] held_line_set;

    assign read_line_set = read_set[l*SET_BITS +: SET_BITS];
    assign held_line_set = held_set[l*SET_BITS +: SET_BITS];

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic read_new;
      logic read_filled;
      logic held_filled;

      assign read_new = tw_valid & (tw_set == read_line_set) & (tw_way == WAY_BITS'(w));
      assign held_new[l*WAYS + w] = tw_valid & (tw_set == held_line_set) & (tw_way == WAY_BITS'(w));
      assign read_filled = pending_valid & (pending_slot == {read_line_set, WAY_BITS'(w)});
      assign held_filled = pending_valid & (pending_slot == {held_line_set, WAY_BITS'(w)});
      assign ram_tags_now[(l*WAYS + w)*TAG_BITS +: TAG_BITS] = read_new ? tw_tag : ram_tags[(l*WAYS + w)*TAG_BITS +: TAG_BITS];
      assign tags[(l*WAYS + w)*TAG_BITS +: TAG_BITS] = held_new[l*WAYS + w] ? tw_tag : held_tags[(l*WAYS + w)*TAG_BITS +: TAG_BITS];
      assign read_line_valid_now[l*WAYS + w] = line_valid_row[l*WAYS + w] | read_new;
      assign line_valid_now[l*WAYS + w] = held_line_valid_row[l*WAYS + w] | held_new[l*WAYS + w];

      for (genvar k = 0; k < SECTORS; k++) begin : g_sector
        localparam int BIT = (l*WAYS + w)*SECTORS + k;

        assign read_absent_now[BIT] = read_new | (absent_row[BIT] & ~(read_filled & (pending_sector == 2'(k))));
        assign absent_now[BIT] = held_new[l*WAYS + w] | (held_absent_row[BIT] & ~(held_filled & (pending_sector == 2'(k))));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_held) begin
      held_tags <= ram_tags_now;
      held_line_valid_row <= read_line_valid_now;
      held_absent_row <= read_absent_now;
    end else begin
      held_tags <= tags;
      held_line_valid_row <= line_valid_now;
      held_absent_row <= absent_now;
    end
  end

  // needed sectors per line
  always_comb begin
    needed = '0;
    for (int i = 0; i < LANES; i++) begin
      logic [1:0] line;
      logic [1:0] sector;
      line = held_lane_line[2*i +: 2];
      sector = held_lane_word[WORD_BITS*i + 3 +: 2];
      if (held_lane_valid[i] && held_line_valid[line]) begin
        needed[SECTORS*line + 32'(sector)] = 1'b1;
      end
    end
  end

  // line pairs
  always_comb begin
    duplicate = '0;
    same_set = '0;
    for (int l = 0; l < LINES; l++) begin
      for (int m = 0; m < LINES; m++) begin
        if (l != m && held_line_valid[l] && held_line_valid[m]) begin
          same_set[l*LINES + m] = held_line_addr[l*LINE_ADDR_BITS +: SET_BITS] == held_line_addr[m*LINE_ADDR_BITS +: SET_BITS];
          duplicate[l*LINES + m] = held_line_addr[l*LINE_ADDR_BITS +: LINE_ADDR_BITS] == held_line_addr[m*LINE_ADDR_BITS +: LINE_ADDR_BITS];
        end
      end
    end
  end

  // compare, the tag in flight compared apart
  for (genvar l = 0; l < LINES; l++) begin : g_compare
    logic [TAG_BITS-1:0]         tag;
    logic                        new_match;
    logic [SECTORS-1:0]          hit_absent;
    logic [WAY_BITS-1:0]         way;

    assign tag = held_line_addr[l*LINE_ADDR_BITS + SET_BITS +: TAG_BITS];
    assign new_match = (tw_tag == tag);

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic tag_match;

      assign tag_match = held_new[l*WAYS + w] ? new_match : (held_tags[(l*WAYS + w)*TAG_BITS +: TAG_BITS] == tag);
      assign match[l*WAYS + w] = held_line_valid[l] & line_valid_now[l*WAYS + w] & tag_match;
    end

    always_comb begin
      way = '0;
      hit_absent = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (match[l*WAYS + w]) begin
          way = way | WAY_BITS'(w);
          hit_absent = hit_absent | absent_now[(l*WAYS + w)*SECTORS +: SECTORS];
        end
      end
    end

    assign hit[l] = |match[l*WAYS +: WAYS];
    assign hit_way[l*WAY_BITS +: WAY_BITS] = way;
    assign absent[l*SECTORS +: SECTORS] = needed[l*SECTORS +: SECTORS] & hit_absent;
  end

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // no two ways of a set hold the same valid tag
  for (genvar l = 0; l < LINES; l++) begin : g_check
    logic [WAYS-1:0] line_match;

    assign line_match = match[l*WAYS +: WAYS];

    always @(posedge clk) begin
      if (!rst && checking && held_valid) begin
        assert ((line_match & (line_match - WAYS'(1))) == '0);
      end
    end
  end

endmodule

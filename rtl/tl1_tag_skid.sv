module tl1_tag_skid
  import tl1_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               hold,

  input  logic                               lk_valid,
  output logic                               lk_ready,
  input  logic [LINES*LINE_ADDR_BITS-1:0]    lk_line_addr,
  input  logic [LINES-1:0]                   lk_line_valid,
  input  logic [LANES-1:0]                   lk_lane_valid,
  input  logic [2*LANES-1:0]                 lk_lane_line,
  input  logic [WORD_BITS*LANES-1:0]         lk_lane_word,
  input  logic [1:0]                         lk_policy,

  input  logic                               take,
  output logic                               head_valid,
  output logic [LINES*LINE_ADDR_BITS-1:0]    head_line_addr,
  output logic [LINES-1:0]                   head_line_valid,
  output logic [LANES-1:0]                   head_lane_valid,
  output logic [2*LANES-1:0]                 head_lane_line,
  output logic [WORD_BITS*LANES-1:0]         head_lane_word,
  output logic [1:0]                         head_policy,
  output logic                               empty
);

  localparam int REQUEST_BITS = LINES * LINE_ADDR_BITS + LINES + LANES + 2 * LANES + WORD_BITS * LANES + 2;

  logic [REQUEST_BITS-1:0] capture;
  logic                    capture_seen;
  logic                    ready_last;
  logic                    capture_valid;
  logic [REQUEST_BITS-1:0] entry [2];
  logic [1:0]              load;
  logic [1:0]              count;
  logic [1:0]              count_next;
  logic                    write_pointer;
  logic                    read_pointer;
  logic                    direct;
  logic                    push;
  logic                    pop;
  logic [REQUEST_BITS-1:0] head;

  // input register, loaded every cycle
  always_ff @(posedge clk) begin
    capture <= {lk_line_addr, lk_line_valid, lk_lane_valid, lk_lane_line, lk_lane_word, lk_policy};
    capture_seen <= lk_valid;
    ready_last <= lk_ready;
  end

  assign capture_valid = capture_seen & ready_last;

  // two skid entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                    entry_clk;
    logic [REQUEST_BITS-1:0] request;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request <= capture;
    end

    assign entry[i] = request;
  end

  assign direct = (count == 2'd0);
  assign head_valid = direct ? capture_valid : 1'b1;
  assign head = direct ? capture : entry[read_pointer];
  assign push = capture_valid & ~(direct & take);
  assign pop = take & ~direct;
  assign load[0] = push & ~write_pointer;
  assign load[1] = push & write_pointer;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign empty = direct & ~capture_valid;

  assign {head_line_addr, head_line_valid, head_lane_valid, head_lane_line, head_lane_word, head_policy} = head;

  // ready allows for one transfer in flight and one more in the input register
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      lk_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      lk_ready <= ~hold & ({1'b0, count_next} + {2'b0, lk_ready} <= 3'd1);
    end
  end

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && checking) begin
      assert (count_next <= 2'd2);
    end
  end

endmodule

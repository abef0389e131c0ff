module tl1_head_queue
  import tl1_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               hd_valid,
  input  logic [LINES-1:0][SLOT_BITS-1:0]    hd_slot,
  input  logic [LINES-1:0]                   hd_line_valid,
  input  logic [LANES-1:0]                   hd_lane_valid,
  input  logic [LANES-1:0][1:0]              hd_lane_line,
  input  logic [LANES-1:0][WORD_BITS-1:0]    hd_lane_word,
  output logic                               hd_done,

  input  logic                               advance,
  output logic                               head_valid,
  output logic                               head_loaded,
  output logic [LINES-1:0][SLOT_BITS-1:0]    head_slot,
  output logic [LINES-1:0]                   head_line_valid,
  output logic [LANES-1:0]                   head_lane_valid,
  output logic [LANES-1:0][1:0]              head_lane_line,
  output logic [LANES-1:0][WORD_BITS-1:0]    head_lane_word,
  output logic                               empty
);

  localparam int ENTRY_BITS = LINES * SLOT_BITS + LINES + LANES + LANES * 2 + LANES * WORD_BITS;
  localparam int QUEUE_DEPTH = HEAD_CREDITS - 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [ENTRY_BITS-1:0]   incoming;
  logic [ENTRY_BITS-1:0]   queue [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]   queue_front;
  logic [ENTRY_BITS-1:0]   head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    queue_filled;
  logic                    head_free;
  logic                    head_load;
  logic                    head_offer;
  logic                    queue_push;
  logic                    queue_pop;
  logic [QUEUE_DEPTH-1:0]  entry_load;
  logic [QUEUE_DEPTH-1:0]  entry_clock;
  logic                    head_clock;

  assign incoming = {hd_slot, hd_line_valid, hd_lane_valid, hd_lane_line, hd_lane_word};

  // queue behind the head register
  assign queue_filled = count != '0;
  assign head_free = !head_valid || advance;
  assign head_load = head_free && (queue_filled || hd_valid);
  assign queue_pop = head_free && queue_filled;
  assign queue_push = hd_valid && !(head_free && !queue_filled);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    // written on every arrival, counted only when not taken straight into the head
    assign entry_load[entry] = hd_valid && (write_pointer == POINTER_BITS'(entry));

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .clk_gated   (entry_clock[entry])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= incoming;
    end

    assign queue[entry] = stored;
  end

  // the pointer has one code more than the queue has entries, and that code reads zero
  always_comb begin
    queue_front = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        queue_front = queue[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
    end
  end

  // head register, straight from the head bus when the queue is empty; the
  // clock runs whenever a request could load, and the late load decision
  // selects at the data input, since a gate's enable is due before its tree
  assign head_offer = queue_filled || hd_valid;

  tl1_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_offer),
    .test_enable (scan_en),
    .clk_gated   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_load) begin
      head <= queue_filled ? queue_front : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_loaded <= 1'b0;
      hd_done <= 1'b0;
    end else begin
      head_valid <= head_free ? (queue_filled || hd_valid) : 1'b1;
      head_loaded <= head_load;
      hd_done <= advance;
    end
  end

  assign {head_slot, head_line_valid, head_lane_valid, head_lane_line, head_lane_word} = head;
  assign empty = !head_valid && !queue_filled;

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !(queue_push && !queue_pop && count == COUNT_BITS'(QUEUE_DEPTH)));
  advance_with_head : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !advance || head_valid);

endmodule

module tl1_miss_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fa_valid,
  input  logic [4:0]  fa_id,
  input  logic [38:0] fa_line_addr,
  input  logic [1:0]  fa_sector,
  input  logic [1:0]  fa_policy,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [40:0] miss_addr,
  output logic [4:0]  miss_id,
  output logic [1:0]  miss_policy,
  output logic        sent_valid,
  output logic [4:0]  sent_id
);

  localparam int DEPTH = tl1_pkg::FILL_ENTRIES;
  localparam int POINTER_BITS = tl1_pkg::FILL_ID_BITS;
  localparam int WIDTH = 2 + 5 + 41;

  logic                  rst_n_q;
  logic                  running;
  logic                  input_valid;
  logic [WIDTH-1:0]      input_entry;
  logic [WIDTH-1:0]      entries [DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic                  queue_empty;
  logic                  output_free;
  logic                  pop;
  logic                  bypass;
  logic                  push;
  logic [WIDTH-1:0]      output_entry;

  // either stage asserts the reset, the second releases it
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign running = rst_n & rst_n_q;

  // allocation capture
  always_ff @(posedge clk) begin
    if (!running) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fa_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_entry <= {fa_policy, fa_id, fa_line_addr, fa_sector};
  end

  assign queue_empty = write_pointer == read_pointer;
  assign output_free = ~miss_valid | miss_ready;
  assign pop = output_free & ~queue_empty;
  assign bypass = output_free & queue_empty & input_valid;
  assign push = input_valid & ~bypass;

  // written on every allocation, counted only when not bypassed
  always_ff @(posedge clk) begin
    if (input_valid) begin
      entries[write_pointer[POINTER_BITS-1:0]] <= input_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!running) begin
      miss_valid <= 1'b0;
    end else if (output_free) begin
      miss_valid <= ~queue_empty | input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (!queue_empty || input_valid)) begin
      output_entry <= queue_empty ? input_entry : entries[read_pointer[POINTER_BITS-1:0]];
    end
  end

  assign {miss_policy, miss_id, miss_addr} = output_entry;

  // transfer report
  always_ff @(posedge clk) begin
    if (!running) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= miss_valid & miss_ready;
    end
  end

  always_ff @(posedge clk) begin
    sent_id <= miss_id;
  end

endmodule

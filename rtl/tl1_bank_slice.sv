module tl1_bank_slice
  import tl1_pkg::*;
  import tl1_rev_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    load,
  input  logic [ROW_BITS-1:0]     load_row,
  input  logic [FILL_ID_BITS-1:0] load_id,
  input  logic [127:0]            load_data,

  input  logic                    read,
  input  logic [ROW_BITS-1:0]     read_row,
  output logic [127:0]            read_data,

  output logic                    retire_valid,
  output logic [FILL_ID_BITS-1:0] retire_id
);

  logic                    pending;
  logic [ROW_BITS-1:0]     oldest_row;
  logic [FILL_ID_BITS-1:0] oldest_id;
  logic [127:0]            oldest_data;
  logic                    match;
  logic [127:0]            match_data;
  logic [127:0]            held_data;
  logic                    enable;
  logic                    write;
  logic [ROW_BITS-1:0]     address;
  logic [127:0]            macro_data;
  logic                    read_issued;
  logic                    read_clock;
  logic                    write_done;
  logic [FILL_ID_BITS-1:0] write_done_id;
  logic                    write_reported;
  logic [FILL_ID_BITS-1:0] write_reported_id;

  tl1_bank_write_buffer u_write_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (load),
    .load_row    (load_row),
    .load_id     (load_id),
    .load_data   (load_data),
    .retire      (write),
    .pending     (pending),
    .oldest_row  (oldest_row),
    .oldest_id   (oldest_id),
    .oldest_data (oldest_data),
    .match_row   (read_row),
    .match       (match),
    .match_data  (match_data),
    .hold        (read && match),
    .held_data   (held_data)
  );

  tl1_bank_arbiter u_arbiter (
    .read      (read),
    .read_row  (read_row),
    .pending   (pending),
    .write_row (oldest_row),
    .enable    (enable),
    .write     (write),
    .address   (address)
  );

  tl1_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (oldest_data),
    .read_data  (macro_data)
  );

  // read register, first select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read;
    end
  end

  tl1_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .clk_gated   (read_clock)
  );

  if (REV_FINAL) begin : g_buffer_read
    logic buffer_hit;

    // buffered row, aligned with the macro read data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_hit <= 1'b0;
      end else begin
        buffer_hit <= read && match;
      end
    end

    always_ff @(posedge read_clock) begin
      read_data <= held_data | ({128{!buffer_hit}} & macro_data);
    end

    // assertions only; two-state, so it is 0 until the first reset
    bit checking;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        checking <= 1'b1;
      end
    end

    held_entry : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      buffer_hit |-> held_data == $past(match_data));
  end else begin : g_direct
    // assertions only; two-state, so it is 0 until the first reset
    bit checking;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        checking <= 1'b1;
      end
    end

    always_ff @(posedge read_clock) begin
      read_data <= macro_data;
    end

    buffered_read : assert property (@(posedge clk) disable iff (!rst_n || !checking) !(read && match));
  end

  // retire report, two edges after the macro write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done <= 1'b0;
      write_reported <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      write_done <= write;
      write_reported <= write_done;
      retire_valid <= write_reported;
    end
  end

  always_ff @(posedge clk) begin
    write_done_id <= oldest_id;
    write_reported_id <= write_done_id;
    retire_id <= write_reported ? write_reported_id : '0;
  end

endmodule

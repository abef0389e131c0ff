module tl1_bank_write_buffer
  import tl1_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    load,
  input  logic [ROW_BITS-1:0]     load_row,
  input  logic [FILL_ID_BITS-1:0] load_id,
  input  logic [127:0]            load_data,

  input  logic                    retire,
  output logic                    pending,
  output logic [ROW_BITS-1:0]     oldest_row,
  output logic [FILL_ID_BITS-1:0] oldest_id,
  output logic [127:0]            oldest_data,

  input  logic [ROW_BITS-1:0]     match_row,
  output logic                    match,
  output logic [127:0]            match_data,

  input  logic                    hold,
  output logic [127:0]            held_data
);

  logic [WB_DEPTH-1:0]     valid;
  logic                    write_pointer;
  logic                    read_pointer;
  logic [WB_DEPTH-1:0]     load_entry;
  logic [WB_DEPTH-1:0]     retire_entry;
  logic [WB_DEPTH-1:0]     entry_clock;
  logic [ROW_BITS-1:0]     row [WB_DEPTH];
  logic [FILL_ID_BITS-1:0] id [WB_DEPTH];
  logic [127:0]            data [WB_DEPTH];
  logic [WB_DEPTH-1:0]     hit;
  logic                    match_select;
  logic [WB_DEPTH-1:0]     held;

  // entries, loaded straight from the write bus
  for (genvar entry = 0; entry < WB_DEPTH; entry++) begin : g_entry
    assign load_entry[entry] = load && (write_pointer == 1'(entry));
    assign retire_entry[entry] = retire && (read_pointer == 1'(entry));

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_entry[entry]),
      .test_enable (scan_en),
      .clk_gated   (entry_clock[entry])
    );

    logic [ROW_BITS-1:0]     entry_row;
    logic [FILL_ID_BITS-1:0] entry_id;
    logic [127:0]            entry_data;

    always_ff @(posedge entry_clock[entry]) begin
      entry_row <= load_row;
      entry_id <= load_id;
      entry_data <= load_data;
    end

    assign row[entry] = entry_row;
    assign id[entry] = entry_id;
    assign data[entry] = entry_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
      end else begin
        valid[entry] <= (valid[entry] && !retire_entry[entry]) || load_entry[entry];
      end
    end

    assign hit[entry] = valid[entry] && (row[entry] == match_row);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ load;
      read_pointer <= read_pointer ^ retire;
    end
  end

  // oldest entry to the macro
  assign pending = |valid;
  assign oldest_row = row[read_pointer];
  assign oldest_id = id[read_pointer];
  assign oldest_data = data[read_pointer];

  // row match, newer entry first
  assign match = |hit;
  assign match_select = hit[1] && !(hit[0] && read_pointer);
  assign match_data = data[match_select];

  // a matched entry neither retires nor reloads in the cycle of its read, so the entry is held by a
  // one-hot select alone and read again one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= hold ? {match_select, !match_select} : '0;
    end
  end

  always_comb begin
    held_data = '0;
    for (int entry = 0; entry < WB_DEPTH; entry++) begin
      held_data |= {128{held[entry]}} & data[entry];
    end
  end

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  full_write : assert property (@(posedge clk) disable iff (!rst_n || !checking) !(load && (&valid)));

endmodule

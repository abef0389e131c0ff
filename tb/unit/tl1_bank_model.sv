module tl1_bank_model
  import tl1_pkg::*;
  import tl1_rev_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             ps_valid,
  input  logic [LANES-1:0][WORD_BITS-1:0]  ps_lane_word,
  input  logic [LINES-1:0][ROW_BITS-1:0]   ps_row,
  input  logic [7:0]                       gr_read,
  input  logic [7:0][2:0]                  gr_line,
  input  logic [LANES-1:0]                 gr_lanes,

  input  logic                             wr_valid,
  input  logic [1:0]                       wr_sector,
  input  logic [ROW_BITS-1:0]              wr_row,
  input  logic [FILL_ID_BITS-1:0]          wr_id,
  input  logic [255:0]                     wr_data,

  output logic [7:0]                       rt_valid,
  output logic [7:0][FILL_ID_BITS-1:0]     rt_id,
  output logic [LANES-1:0]                 tx_mask,
  output logic [LANES-1:0][31:0]           tx_data,
  output int                               errors,
  output int                               buffer_reads
);

  // input registers
  logic                             pass_valid;
  logic [LANES-1:0][WORD_BITS-1:0]  pass_word;
  logic [LINES-1:0][ROW_BITS-1:0]   pass_row;
  logic [7:0]                       pass_read;
  logic [7:0][2:0]                  pass_line;
  logic [LANES-1:0]                 pass_lanes;
  logic                             write_valid;
  logic [1:0]                       write_sector;
  logic [ROW_BITS-1:0]              write_row;
  logic [FILL_ID_BITS-1:0]          write_id;
  logic [255:0]                     write_data;

  logic [127:0]                     memory [BANKS][256];
  logic [ROW_BITS-1:0]              buffer_row [BANKS][WB_DEPTH];
  logic [FILL_ID_BITS-1:0]          buffer_id [BANKS][WB_DEPTH];
  logic [127:0]                     buffer_data [BANKS][WB_DEPTH];
  int                               buffer_count [BANKS];

  logic [LANES-1:0]                 stage_mask [3];
  logic [LANES-1:0][31:0]           stage_data [3];
  logic [7:0]                       retire_stage [2];
  logic [7:0][FILL_ID_BITS-1:0]     retire_stage_id [2];

  always_ff @(posedge clk) begin
    pass_valid <= rst_n && ps_valid;
    pass_word <= ps_lane_word;
    pass_row <= ps_row;
    pass_read <= rst_n ? gr_read : '0;
    pass_line <= gr_line;
    pass_lanes <= rst_n ? gr_lanes : '0;
    write_valid <= rst_n && wr_valid;
    write_sector <= wr_sector;
    write_row <= wr_row;
    write_id <= wr_id;
    write_data <= wr_data;
  end

  // arbiter, macros, write buffers and texel select in one cycle, then delayed
  always_ff @(posedge clk) begin
    logic [127:0]          bank_word [BANKS];
    logic [LANES-1:0]      mask;
    logic [LANES-1:0][31:0] data;
    logic [7:0]            retired;
    logic [7:0][FILL_ID_BITS-1:0] retired_id;

    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        buffer_count[bank] = 0;
      end
      stage_mask[0] <= '0;
      retire_stage[0] <= '0;
    end else begin
      retired = '0;
      retired_id = '0;

      if (write_valid) begin
        for (int half = 0; half < 2; half++) begin
          int bank;
          bank = (2 * write_sector + half) % BANKS;
          if (buffer_count[bank] == WB_DEPTH) begin
            $display("ERROR: bank model: write buffer overflow, bank %0d", bank);
            errors <= errors + 1;
          end else begin
            buffer_row[bank][buffer_count[bank]] = (BANKS == 8) ? write_row : {write_row[ROW_BITS-1:1], write_sector[1]};
            buffer_id[bank][buffer_count[bank]] = write_id;
            buffer_data[bank][buffer_count[bank]] = write_data[128 * half +: 128];
            buffer_count[bank] = buffer_count[bank] + 1;
          end
        end
      end

      if (|pass_read && !pass_valid) begin
        $display("ERROR: bank model: read without a pass");
        errors <= errors + 1;
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        bank_word[bank] = 'x;
        if (pass_read[bank]) begin
          logic [ROW_BITS-1:0] row;
          row = pass_row[pass_line[bank][1:0]];
          if (BANKS == 4) begin
            row[0] = pass_line[bank][2];
          end
          bank_word[bank] = memory[bank][row];
          for (int entry = 0; entry < buffer_count[bank]; entry++) begin
            if (buffer_row[bank][entry] == row) begin
              if (!REV_FINAL) begin
                $display("ERROR: bank model: bank %0d read row %0d while its write is buffered", bank, row);
                errors <= errors + 1;
              end
              bank_word[bank] = buffer_data[bank][entry];
              buffer_reads <= buffer_reads + 1;
            end
          end
        end else if (buffer_count[bank] != 0) begin
          memory[bank][buffer_row[bank][0]] = buffer_data[bank][0];
          retired[bank] = 1'b1;
          retired_id[bank] = buffer_id[bank][0];
          for (int entry = 1; entry < WB_DEPTH; entry++) begin
            buffer_row[bank][entry-1] = buffer_row[bank][entry];
            buffer_id[bank][entry-1] = buffer_id[bank][entry];
            buffer_data[bank][entry-1] = buffer_data[bank][entry];
          end
          buffer_count[bank] = buffer_count[bank] - 1;
        end
      end

      mask = '0;
      data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pass_lanes[lane]) begin
          int bank;
          bank = pass_word[lane][2 +: $clog2(BANKS)];
          if (!pass_read[bank]) begin
            $display("ERROR: bank model: lane %0d served from bank %0d that is not read", lane, bank);
            errors <= errors + 1;
          end
          mask[lane] = 1'b1;
          data[lane] = bank_word[bank][32 * pass_word[lane][1:0] +: 32];
        end
      end
      stage_mask[0] <= mask;
      stage_data[0] <= data;
      retire_stage[0] <= retired;
      retire_stage_id[0] <= retired_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_mask[1] <= '0;
      stage_mask[2] <= '0;
      retire_stage[1] <= '0;
      rt_valid <= '0;
    end else begin
      stage_mask[1] <= stage_mask[0];
      stage_data[1] <= stage_data[0];
      stage_mask[2] <= stage_mask[1];
      stage_data[2] <= stage_data[1];
      retire_stage[1] <= retire_stage[0];
      retire_stage_id[1] <= retire_stage_id[0];
      rt_valid <= retire_stage[1];
      rt_id <= retire_stage_id[1];
    end
  end

  assign tx_mask = stage_mask[2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign tx_data[lane] = stage_mask[2][lane] ? stage_data[2][lane] : '0;
  end

  initial begin
    errors = 0;
    buffer_reads = 0;
  end

endmodule

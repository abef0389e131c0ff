module tl1_bank_tb;
  import tl1_pkg::*;
  import tl1_rev_pkg::*;

  localparam int ROWS = 256;
  localparam int ROW_POOL = 12;

  typedef struct packed {
    logic [ROW_BITS-1:0]     row;
    logic [FILL_ID_BITS-1:0] id;
  } write_entry_t;

  typedef enum int {
    EMPTY,
    BUFFERED,
    VALID
  } row_state_t;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          ps_valid = 1'b0;
  logic [159:0]  ps_lane_word = '0;
  logic [31:0]   ps_row = '0;
  logic [7:0]    gr_read = '0;
  logic [23:0]   gr_line = '0;
  logic [31:0]   gr_lanes = '0;
  logic          wr_valid = 1'b0;
  logic [1:0]    wr_sector = '0;
  logic [7:0]    wr_row = '0;
  logic [4:0]    wr_id = '0;
  logic [255:0]  wr_data = '0;
  logic [7:0]    rt_valid;
  logic [39:0]   rt_id;
  logic [31:0]   tx_mask;
  logic [1023:0] tx_data;

  tl1_bank dut (.*);

  always #5 clk = ~clk;

  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // scheduler view and golden contents
  logic [127:0]     golden [BANKS][ROWS];
  row_state_t       state [BANKS][ROWS];
  int               occupancy [BANKS];
  write_entry_t     sent [BANKS][$];
  write_entry_t     buffered [BANKS][$];
  logic [31:0]      expected_mask [int];
  logic [1023:0]    expected_data [int];
  logic [7:0]       expected_retire [int];
  logic [39:0]      expected_retire_id [int];

  // transfers driven for the coming edge
  logic [BANKS-1:0]    drive_read;
  logic [ROW_BITS-1:0] drive_read_row [BANKS];
  logic [BANKS-1:0]    drive_load;
  write_entry_t        drive_entry;

  bit checking = 1'b0;
  int passed = 0;
  int failed = 0;
  int lanes_checked = 0;
  int passes = 0;
  int writes = 0;
  int retires = 0;
  int buffer_reads = 0;
  int same_edge_reads = 0;
  int full_waits = 0;
  int tx_seen_edge = -1;
  int retire_seen_edge = -1;

  function automatic int low_bank(int sector);
    return (BANKS == 8) ? 2 * sector : 2 * (sector % 2);
  endfunction

  function automatic logic [ROW_BITS-1:0] write_row(logic [ROW_BITS-1:0] row, logic [1:0] sector);
    return (BANKS == 8) ? row : {row[ROW_BITS-1:1], sector[1]};
  endfunction

  function automatic int lane_bank(logic [4:0] word);
    return (BANKS == 8) ? int'(word[4:2]) : int'(word[3:2]);
  endfunction

  function automatic bit readable(int bank, logic [ROW_BITS-1:0] row);
    return (state[bank][row] == VALID) || (REV_FINAL && (state[bank][row] == BUFFERED));
  endfunction

  function automatic logic [ROW_BITS-1:0] pick_row();
    return ($urandom_range(0, 9) == 0) ? ROW_BITS'($urandom_range(0, ROWS - 1)) : ROW_BITS'($urandom_range(0, ROW_POOL - 1));
  endfunction

  task automatic fail(string message);
    failed++;
    if (failed <= 20) begin
      $display("error at edge %0d: %s", edge_count, message);
    end
  endtask

  // outputs loaded at edge e
  task automatic check_outputs(int e);
    logic [31:0]   mask;
    logic [1023:0] data;
    logic [7:0]    retire;
    logic [39:0]   retire_id;

    mask = '0;
    data = '0;
    retire = '0;
    retire_id = '0;
    if (expected_mask.exists(e)) begin
      mask = expected_mask[e];
      data = expected_data[e];
    end
    if (expected_retire.exists(e)) begin
      retire = expected_retire[e];
      retire_id = expected_retire_id[e];
    end
    expected_mask.delete(e);
    expected_data.delete(e);
    expected_retire.delete(e);
    expected_retire_id.delete(e);
    if (tx_mask !== mask) begin
      fail($sformatf("tx_mask %h, expected %h", tx_mask, mask));
    end else if (tx_data !== data) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_data[32*lane +: 32] !== data[32*lane +: 32]) begin
          fail($sformatf("mask %h lane %0d texel %h, expected %h", mask, lane, tx_data[32*lane +: 32], data[32*lane +: 32]));
          break;
        end
      end
    end else if (mask != 0) begin
      passed++;
      lanes_checked += $countones(mask);
    end
    if (rt_valid !== retire || rt_id !== retire_id) begin
      fail($sformatf("rt_valid %h rt_id %h, expected %h %h", rt_valid, rt_id, retire, retire_id));
    end else if (retire != 0) begin
      passed++;
    end
    if (tx_mask != 0 && tx_seen_edge < 0) begin
      tx_seen_edge = e;
    end
    if (rt_valid != 0 && retire_seen_edge < 0) begin
      retire_seen_edge = e;
    end
    if (scan_out !== '0) begin
      fail("scan_out not zero");
    end
  endtask

  // retire reports as the scheduler sees them
  task automatic take_reports();
    write_entry_t entry;

    for (int bank = 0; bank < BANKS; bank++) begin
      if (rt_valid[bank]) begin
        if (sent[bank].size() == 0) begin
          fail($sformatf("bank %0d reported a write that was not sent", bank));
        end else begin
          entry = sent[bank].pop_front();
          occupancy[bank]--;
          retires++;
          if (state[bank][entry.row] == BUFFERED) begin
            state[bank][entry.row] = VALID;
          end
        end
      end
    end
  endtask

  // arbiter of the cycle after edge e
  task automatic model_cycle(int e);
    write_entry_t entry;

    for (int bank = 0; bank < BANKS; bank++) begin
      if (drive_load[bank]) begin
        buffered[bank].push_back(drive_entry);
        if (buffered[bank].size() > WB_DEPTH) begin
          fail($sformatf("bank %0d write buffer overfilled by the bench", bank));
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (drive_read[bank]) begin
        for (int index = 0; index < buffered[bank].size(); index++) begin
          if (buffered[bank][index].row == drive_read_row[bank]) begin
            buffer_reads++;
          end
        end
      end else if (buffered[bank].size() != 0) begin
        entry = buffered[bank].pop_front();
        if (!expected_retire.exists(e + 3)) begin
          expected_retire[e + 3] = '0;
          expected_retire_id[e + 3] = '0;
        end
        expected_retire[e + 3][bank] = 1'b1;
        expected_retire_id[e + 3][FILL_ID_BITS*bank +: FILL_ID_BITS] = entry.id;
      end
    end
  endtask

  // idle bus, with stale values on the qualified fields
  task automatic idle_drive();
    ps_valid = 1'b0;
    gr_read = '0;
    ps_lane_word = {5{$urandom()}};
    ps_row = $urandom();
    gr_line = 24'($urandom());
    gr_lanes = $urandom();
    wr_valid = 1'b0;
    wr_sector = 2'($urandom());
    wr_row = 8'($urandom());
    wr_id = 5'($urandom());
    wr_data = {8{$urandom()}};
    drive_read = '0;
    drive_load = '0;
  endtask

  task automatic step();
    @(negedge clk);
    if (checking) begin
      check_outputs(edge_count);
      take_reports();
      model_cycle(edge_count);
    end
    idle_drive();
  endtask

  function automatic bit write_allowed(logic [1:0] sector, logic [ROW_BITS-1:0] row);
    int                  bank;
    logic [ROW_BITS-1:0] macro_row;

    bank = low_bank(int'(sector));
    macro_row = write_row(row, sector);
    return (occupancy[bank] < WB_DEPTH) && (occupancy[bank+1] < WB_DEPTH) &&
           (state[bank][macro_row] != BUFFERED) && (state[bank+1][macro_row] != BUFFERED);
  endfunction

  task automatic drive_write(logic [1:0] sector, logic [ROW_BITS-1:0] row);
    int                  bank;
    logic [ROW_BITS-1:0] macro_row;

    bank = low_bank(int'(sector));
    macro_row = write_row(row, sector);
    wr_valid = 1'b1;
    wr_sector = sector;
    wr_row = row;
    wr_id = 5'($urandom());
    wr_data = {8{$urandom()}};
    golden[bank][macro_row] = wr_data[127:0];
    golden[bank+1][macro_row] = wr_data[255:128];
    state[bank][macro_row] = BUFFERED;
    state[bank+1][macro_row] = BUFFERED;
    occupancy[bank]++;
    occupancy[bank+1]++;
    drive_entry = '{row: macro_row, id: wr_id};
    sent[bank].push_back(drive_entry);
    sent[bank+1].push_back(drive_entry);
    drive_load = '0;
    drive_load[bank] = 1'b1;
    drive_load[bank+1] = 1'b1;
    writes++;
  endtask

  task automatic try_write();
    logic [1:0]          sector;
    logic [ROW_BITS-1:0] row;

    for (int attempt = 0; attempt < 4; attempt++) begin
      sector = 2'($urandom());
      row = pick_row();
      if (write_allowed(sector, row)) begin
        drive_write(sector, row);
        return;
      end
    end
    full_waits++;
  endtask

  // one pass: rows per line, a line per read bank, lanes spread over the read banks
  task automatic drive_pass(logic [ROW_BITS-1:0] line_row [LINES], logic [BANKS-1:0] want, int lane_percent);
    logic [1:0]          line;
    logic                half;
    logic [ROW_BITS-1:0] macro_row;
    logic [4:0]          word;
    logic [1023:0]       data;
    int                  reads [$];
    int                  bank;
    int                  first;

    ps_valid = 1'b1;
    gr_read = '0;
    gr_line = '0;
    gr_lanes = '0;
    data = '0;
    for (int index = 0; index < LINES; index++) begin
      ps_row[ROW_BITS*index +: ROW_BITS] = line_row[index];
    end
    for (bank = 0; bank < BANKS; bank++) begin
      if (want[bank]) begin
        first = $urandom_range(0, 2 * LINES - 1);
        for (int offset = 0; offset < 2 * LINES; offset++) begin
          line = 2'((first + offset) % LINES);
          half = (BANKS == 8) ? 1'b0 : 1'(((first + offset) / LINES) % 2);
          macro_row = (BANKS == 8) ? line_row[line] : {line_row[line][ROW_BITS-1:1], half};
          if (!gr_read[bank] && readable(bank, macro_row)) begin
            gr_read[bank] = 1'b1;
            gr_line[3*bank +: 3] = {half, line};
            drive_read_row[bank] = macro_row;
            reads.push_back(bank);
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      word = 5'($urandom());
      if (reads.size() != 0 && $urandom_range(0, 99) < lane_percent) begin
        bank = reads[$urandom_range(0, reads.size() - 1)];
        word[1:0] = 2'($urandom());
        if (BANKS == 8) begin
          word[4:2] = 3'(bank);
        end else begin
          word[3:2] = 2'(bank);
          word[4] = gr_line[3*bank+2];
        end
        gr_lanes[lane] = 1'b1;
        data[32*lane +: 32] = golden[bank][drive_read_row[bank]][32*word[1:0] +: 32];
      end
      ps_lane_word[5*lane +: 5] = word;
    end
    for (bank = 0; bank < BANKS; bank++) begin
      if (gr_read[bank] && drive_load[bank] && drive_read_row[bank] == drive_entry.row) begin
        same_edge_reads++;
      end
    end
    drive_read = gr_read[BANKS-1:0];
    expected_mask[edge_count + 4] = gr_lanes;
    expected_data[edge_count + 4] = data;
    passes++;
  endtask

  task automatic random_pass(int read_percent);
    logic [ROW_BITS-1:0] line_row [LINES];
    logic [BANKS-1:0]    want;

    for (int index = 0; index < LINES; index++) begin
      line_row[index] = pick_row();
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      want[bank] = $urandom_range(0, 99) < read_percent;
    end
    drive_pass(line_row, want, 90);
  endtask

  task automatic random_traffic(int cycles, int write_percent, int pass_percent, int read_percent);
    repeat (cycles) begin
      step();
      if ($urandom_range(0, 99) < write_percent) begin
        try_write();
      end
      if ($urandom_range(0, 99) < pass_percent) begin
        random_pass(read_percent);
      end
    end
  endtask

  task automatic clear_model();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        state[bank][row] = EMPTY;
      end
      occupancy[bank] = 0;
      sent[bank].delete();
      buffered[bank].delete();
    end
    expected_mask.delete();
    expected_data.delete();
    expected_retire.delete();
    expected_retire_id.delete();
    drive_read = '0;
    drive_load = '0;
  endtask

  // rst_n low for length cycles, returning after the first edge that samples it high
  task automatic apply_reset(int length);
    @(negedge clk);
    checking = 1'b0;
    idle_drive();
    rst_n = 1'b0;
    repeat (length) begin
      @(negedge clk);
      idle_drive();
    end
    rst_n = 1'b1;
    @(negedge clk);
    clear_model();
    if (tx_mask !== '0 || tx_data !== '0 || rt_valid !== '0 || rt_id !== '0) begin
      fail("outputs not zero after reset");
    end
    checking = 1'b1;
  endtask

  task automatic wait_drained();
    int busy;

    for (int guard = 0; guard < 64; guard++) begin
      busy = expected_mask.num() + expected_retire.num();
      for (int bank = 0; bank < BANKS; bank++) begin
        busy += sent[bank].size();
      end
      if (busy == 0) begin
        return;
      end
      step();
    end
    fail("traffic did not drain");
  endtask

  // an idle write, then a write and a pass that reads it as soon as the scheduler may
  task automatic measure_latency();
    logic [ROW_BITS-1:0] line_row [LINES];
    int                  write_edge;
    int                  pass_edge;
    logic [BANKS-1:0]    want;

    step();
    drive_write(2'd0, 8'd2);
    write_edge = edge_count + 1;
    retire_seen_edge = -1;
    wait_drained();
    $display("write capture edge %0d, retire report edge %0d (+%0d)", write_edge, retire_seen_edge, retire_seen_edge - write_edge);
    if (retire_seen_edge - write_edge != 3) begin
      fail("write to retire report latency is not 3 edges");
    end

    line_row = '{8'd3, 8'd3, 8'd3, 8'd3};
    want = '0;
    want[low_bank(1)] = 1'b1;
    want[low_bank(1) + 1] = 1'b1;
    step();
    drive_write(2'd1, 8'd3);
    tx_seen_edge = -1;
    if (!REV_FINAL) begin
      while (state[low_bank(1)][write_row(8'd3, 2'd1)] != VALID || state[low_bank(1) + 1][write_row(8'd3, 2'd1)] != VALID) begin
        step();
      end
    end
    drive_pass(line_row, want, 100);
    pass_edge = edge_count + 1;
    wait_drained();
    $display("pass capture edge %0d, texel output edge %0d (+%0d)", pass_edge, tx_seen_edge, tx_seen_edge - pass_edge);
    if (tx_seen_edge - pass_edge != 3) begin
      fail("pass to texel latency is not 3 edges");
    end
  endtask

  // final revision: reads of a buffered row hold off its retirement, then both entries drain
  task automatic blocked_retire();
    logic [ROW_BITS-1:0] line_row [LINES];
    logic [BANKS-1:0]    want;

    line_row = '{8'd7, 8'd9, 8'd7, 8'd9};
    want = '1;
    step();
    drive_write(2'd0, 8'd7);
    drive_pass(line_row, want, 100);
    step();
    drive_write(2'd0, 8'd9);
    drive_pass(line_row, want, 100);
    repeat (6) begin
      step();
      drive_pass(line_row, want, 100);
    end
    wait_drained();
  endtask

  int                  seed;
  int                  cycles;
  logic [ROW_BITS-1:0] first_line_row [LINES];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    void'($urandom(seed));
    $display("tl1_bank_tb: BANKS %0d, revision %0s, seed %0d", BANKS, REV_FINAL ? "final" : "base", seed);

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        golden[bank][row] = '0;
      end
    end
    idle_drive();
    apply_reset(16);

    measure_latency();
    if (REV_FINAL) begin
      blocked_retire();
    end

    random_traffic(cycles / 2, 40, 70, 70);
    random_traffic(cycles / 8, 60, 90, 100);
    random_traffic(cycles / 8, 50, 40, 30);

    // reset in mid-traffic, then a write and a pass at the first edge after it
    apply_reset(16);
    drive_write(2'd2, 8'd1);
    first_line_row = '{8'd1, 8'd1, 8'd1, 8'd1};
    drive_pass(first_line_row, '1, 100);
    random_traffic(cycles / 4, 40, 70, 70);
    wait_drained();

    $display("passes %0d, lanes checked %0d, writes %0d, retires %0d, buffered reads %0d, same-edge reads %0d, write waits %0d",
             passes, lanes_checked, writes, retires, buffer_reads, same_edge_reads, full_waits);
    $display("tl1_bank_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tl1_bank_tb failed");
    end
    $finish;
  end

endmodule

module tl1_fill_table
  import tl1_pkg::*;
  import tl1_rev_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic                                        fa_valid,
  input  logic [FILL_ID_BITS-1:0]                     fa_id,
  input  logic [SLOT_BITS-1:0]                        fa_slot,
  input  logic [1:0]                                  fa_sector,
  input  logic [LINE_ADDR_BITS-1:0]                   fa_line_addr,
  input  logic [1:0]                                  fa_policy,

  output logic                                        allocation_valid,
  output logic [FILL_ID_BITS-1:0]                     allocation_id,
  output logic [SLOT_BITS-1:0]                        allocation_slot,
  output logic [1:0]                                  allocation_sector,
  output logic [LINE_ADDR_BITS-1:0]                   allocation_line_addr,
  output logic [1:0]                                  allocation_policy,

  input  logic                                        sent_valid,
  input  logic [FILL_ID_BITS-1:0]                     sent_id,

  input  logic [FILL_ID_BITS-1:0]                     lookup_id,
  output logic                                        lookup_sent,
  output logic [SLOT_BITS-1:0]                        lookup_slot,
  output logic [1:0]                                  lookup_sector,

  input  logic                                        land_valid,
  input  logic [FILL_ID_BITS-1:0]                     land_id,
  input  logic                                        write_valid,
  input  logic [FILL_ID_BITS-1:0]                     write_id,
  input  logic [PARTITIONS*8-1:0]                     retire_valid,
  input  logic [PARTITIONS*8-1:0][FILL_ID_BITS-1:0]   retire_id,

  output logic [FILL_ENTRIES-1:0]                     table_block,
  output logic [FILL_ENTRIES-1:0]                     table_buffered,
  output logic [FILL_ENTRIES-1:0][SLOT_BITS-1:0]      table_slot,
  output logic [FILL_ENTRIES-1:0][1:0]                table_sector,

  output logic                                        fr_valid,
  output logic [FILL_ID_BITS-1:0]                     fr_id,
  output logic                                        empty
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] ALLOCATED = 3'd1;
  localparam logic [2:0] SENT = 3'd2;
  localparam logic [2:0] LANDED = 3'd3;
  localparam logic [2:0] BUFFERED = 3'd4;
  localparam logic [2:0] RETIRED = 3'd5;

  logic [FILL_ENTRIES-1:0][2:0]  state;
  logic [FILL_ENTRIES-1:0][2:0]  state_next;
  logic [FILL_ENTRIES-1:0][1:0]  done;
  logic [FILL_ENTRIES-1:0][1:0]  done_next;
  logic [FILL_ENTRIES-1:0][1:0]  retire_decoded;
  logic [FILL_ENTRIES-1:0][1:0]  retire_hit;
  logic [FILL_ENTRIES-1:0]       retired;
  logic [FILL_ENTRIES-1:0]       release_pick;
  logic [FILL_ENTRIES-1:0]       in_use;
  logic [FILL_ID_BITS-1:0]       release_id;
  logic                          stray_retire;

  // allocation register on the tag partition's edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_valid <= 1'b0;
    end else begin
      allocation_valid <= fa_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fa_valid) begin
      allocation_id <= fa_id;
      allocation_slot <= fa_slot;
      allocation_sector <= fa_sector;
      allocation_line_addr <= fa_line_addr;
      allocation_policy <= fa_policy;
    end
  end

  // which bank word of its entry's sector a bank retired, at an odd number of banks
  function automatic int retired_word(int bank, int way, int sector);
    return int'(bank == (8 * way + 2 * sector + 1) % BANKS);
  endfunction

  // retirement reports, one bit per bank parity, decoded a cycle ahead. At an odd number of
  // banks a sector can lie in the last bank and bank 0, of the same parity, so there the bit is
  // the bank word, found from the entry's way and sector.
  always_comb begin
    retire_decoded = '0;
    for (int report = 0; report < PARTITIONS * 8; report++) begin
      if (retire_valid[report]) begin
        if (BANKS % 2 == 0) begin
          retire_decoded[retire_id[report]][report % 2] = 1'b1;
        end else begin
          retire_decoded[retire_id[report]][retired_word(report % 8, int'(table_slot[retire_id[report]][WAY_BITS-1:0]),
                                                         int'(table_sector[retire_id[report]]))] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_hit <= '0;
    end else begin
      retire_hit <= retire_decoded;
    end
  end

  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_retired
    assign retired[entry] = state[entry] == RETIRED;
    assign in_use[entry] = state[entry] != FREE;
  end

  always_comb begin
    stray_retire = 1'b0;
    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      stray_retire = stray_retire || (retire_hit[entry] != '0 && state[entry] != BUFFERED);
    end
  end

  // one release a cycle to the tag partition
  assign release_pick = retired & ~(retired - 1'b1);

  always_comb begin
    release_id = '0;
    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      if (release_pick[entry]) begin
        release_id = release_id | FILL_ID_BITS'(entry);
      end
    end
  end

  // entry states; the events of one entry are exclusive, so they select in parallel
  always_comb begin
    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      logic allocate;
      logic send;
      logic land;
      logic write;
      logic retire;
      allocate = allocation_valid && allocation_id == FILL_ID_BITS'(entry);
      send = sent_valid && sent_id == FILL_ID_BITS'(entry) && state[entry] == ALLOCATED;
      land = land_valid && land_id == FILL_ID_BITS'(entry);
      write = write_valid && write_id == FILL_ID_BITS'(entry);
      done_next[entry] = allocate ? 2'b00 : done[entry] | retire_hit[entry];
      retire = state[entry] == BUFFERED && done_next[entry] == 2'b11;
      state_next[entry] = ({3{allocate && !(sent_valid && sent_id == allocation_id)}} & ALLOCATED)
                          | ({3{(allocate && sent_valid && sent_id == allocation_id) || send}} & SENT)
                          | ({3{land}} & LANDED)
                          | ({3{write}} & BUFFERED)
                          | ({3{retire}} & RETIRED)
                          | ({3{!(allocate || send || land || write || retire || release_pick[entry])}}
                             & state[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      done <= '0;
      table_block <= '0;
      fr_valid <= 1'b0;
      fr_id <= '0;
    end else begin
      state <= state_next;
      done <= done_next;
      for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
        table_block[entry] <= state_next[entry] == ALLOCATED || state_next[entry] == SENT
                              || state_next[entry] == LANDED
                              || (state_next[entry] == BUFFERED && !REV_FINAL);
      end
      fr_valid <= |retired;
      fr_id <= release_id;
    end
  end

  // a sector in its write buffers, which only the final revision's banks return
  if (REV_FINAL) begin : g_buffer_read
    assign table_buffered = '0;
  end else begin : g_buffer_wait
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_buffered <= '0;
      end else begin
        for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
          table_buffered[entry] <= state_next[entry] == BUFFERED;
        end
      end
    end
  end

  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (allocation_valid && allocation_id == FILL_ID_BITS'(entry)) begin
        table_slot[entry] <= allocation_slot;
        table_sector[entry] <= allocation_sector;
      end
    end
  end

  // fill lookup: only an entry whose miss is out and whose fill has not arrived
  assign lookup_sent = state[lookup_id] == SENT;
  assign lookup_slot = table_slot[lookup_id];
  assign lookup_sector = table_sector[lookup_id];

  assign empty = !allocation_valid && !(|in_use);

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  allocate_free : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !allocation_valid || state[allocation_id] == FREE);
  sent_allocated : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !sent_valid || state[sent_id] == ALLOCATED || (allocation_valid && allocation_id == sent_id));
  land_sent : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !land_valid || (lookup_sent && lookup_id == land_id));
  write_landed : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !write_valid || state[write_id] == LANDED);
  retire_buffered : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !stray_retire);

endmodule

module tl1_fill_port
  import tl1_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        ports_open,
  input  logic                                        credits_open,

  input  logic                                        fill_valid,
  input  logic [FILL_ID_BITS-1:0]                     fill_id,
  input  logic [255:0]                                fill_data,
  output logic                                        fill_credit,

  output logic [FILL_ID_BITS-1:0]                     lookup_id,
  input  logic                                        lookup_sent,
  input  logic [SLOT_BITS-1:0]                        lookup_slot,
  input  logic [1:0]                                  lookup_sector,
  output logic                                        land_valid,
  output logic [FILL_ID_BITS-1:0]                     land_id,
  output logic                                        write_valid,
  output logic [FILL_ID_BITS-1:0]                     write_id,

  input  logic [PARTITIONS-1:0][7:0]                  gr_read,
  input  logic [PARTITIONS-1:0][7:0]                  rt_valid,
  input  logic [PARTITIONS-1:0][7:0][FILL_ID_BITS-1:0] rt_id,
  output logic [PARTITIONS*8-1:0]                     retire_valid,
  output logic [PARTITIONS*8-1:0][FILL_ID_BITS-1:0]   retire_id,

  output logic [LANDING_DEPTH-1:0]                    landing_valid,
  output logic [LANDING_DEPTH-1:0][SLOT_BITS-1:0]     landing_slot,
  output logic [LANDING_DEPTH-1:0][1:0]               landing_sector,
  output logic                                        arrival_valid,
  output logic [$clog2(LANDING_DEPTH)-1:0]            arrival_entry,
  output logic [SLOT_BITS-1:0]                        arrival_slot,
  output logic [1:0]                                  arrival_sector,
  input  logic [LANDING_DEPTH-1:0]                    landing_hold,
  output logic                                        landing_late,
  input  logic [$clog2(LANDING_DEPTH)-1:0]            read_entry,
  output logic [255:0]                                read_data,

  output logic [PARTITIONS-1:0]                       wr_valid,
  output logic [1:0]                                  wr_sector,
  output logic [ROW_BITS-1:0]                         wr_row,
  output logic [FILL_ID_BITS-1:0]                     wr_id,
  output logic [255:0]                                wr_data,

  output logic                                        ev_fill,
  output logic                                        ev_dropped,
  output logic                                        busy
);

  localparam int LANDING_BITS = $clog2(LANDING_DEPTH);
  localparam int PATIENCE = 32;
  localparam int AGE_BITS = $clog2(PATIENCE + 1);
  localparam int SPACE_BITS = $clog2(WB_DEPTH + 1);
  localparam int OWED_BITS = $clog2(LANDING_DEPTH + 3);
  localparam int PART_LOW = WAY_BITS;

  logic                                  fill_held;
  logic [FILL_ID_BITS-1:0]               fill_held_id;
  logic [255:0]                          fill_held_data;
  logic                                  fill_clock;
  logic                                  accept;
  logic                                  drop;
  logic [LANDING_DEPTH-1:0]              free_pick;
  logic [LANDING_BITS-1:0]               free_index;

  logic [LANDING_DEPTH-1:0][FILL_ID_BITS-1:0] landing_id;
  logic [255:0]                          landing_data [LANDING_DEPTH];
  logic [LANDING_DEPTH-1:0]              landing_clock;
  logic [LANDING_DEPTH-1:0]              landing_load;

  logic [PARTITIONS-1:0][BANKS-1:0][SPACE_BITS-1:0] space;
  logic [PARTITIONS-1:0][BANKS-1:0]      retiring;
  logic [PARTITIONS-1:0][BANKS-1:0]      room;
  logic [LANDING_DEPTH-1:0][PARTITIONS-1:0] entry_partition;
  logic [LANDING_DEPTH-1:0][BANKS-1:0]   entry_banks;
  logic [PARTITIONS-1:0]                 sent_partition;
  logic [FILL_ID_BITS-1:0]               send_id;
  logic [255:0]                          send_data;
  logic [LANDING_DEPTH-1:0]              eligible;
  logic [LANDING_DEPTH-1:0]              stalled;
  logic [LANDING_DEPTH-1:0]              landing_old;
  logic [LANDING_DEPTH-1:0]              eligible_ahead;
  logic [LANDING_DEPTH-1:0]              send_pick;
  logic [LANDING_BITS-1:0]               send_index;
  logic [LANDING_BITS-1:0]               send_pointer;
  logic [LANDING_DEPTH-1:0]              pool;
  logic [PARTITIONS-1:0][BANKS-1:0]      taken;
  logic                                  send;
  logic [1:0]                            send_sector;
  logic [SLOT_BITS-1:0]                  send_slot;
  logic                                  write_clock;
  logic [OWED_BITS-1:0]                  owed;
  logic                                  credit_pulse;
  logic                                  space_overflow;

  function automatic int sector_bank(int sector, int half);
    return (2 * sector + half) % BANKS;
  endfunction

  // at five to seven banks a line's first bank word lies in bank 8 * way mod BANKS
  function automatic int slot_sector_bank(int way, int sector, int half);
    return (8 * way + 2 * sector + half) % BANKS;
  endfunction


  // fill register on the west edge
  tl1_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .clk_gated   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_held_id <= fill_id;
    fill_held_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= fill_valid && ports_open;
    end
  end

  // id check and landing
  assign lookup_id = fill_held_id;
  assign accept = fill_held && lookup_sent;
  assign drop = fill_held && !lookup_sent;
  assign free_pick = ~landing_valid & ~(~landing_valid - 1'b1);

  always_comb begin
    free_index = '0;
    for (int entry = 0; entry < LANDING_DEPTH; entry++) begin
      if (free_pick[entry]) begin
        free_index = free_index | LANDING_BITS'(entry);
      end
    end
  end

  assign land_valid = accept;
  assign land_id = fill_held_id;
  assign arrival_valid = accept;
  assign arrival_entry = free_index;
  assign arrival_slot = lookup_slot;
  assign arrival_sector = lookup_sector;

  // landing queue
  for (genvar entry = 0; entry < LANDING_DEPTH; entry++) begin : g_landing
    assign landing_load[entry] = accept && free_pick[entry];

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (landing_load[entry]),
      .test_enable (scan_en),
      .clk_gated   (landing_clock[entry])
    );

    logic [FILL_ID_BITS-1:0] id;
    logic [SLOT_BITS-1:0]    slot;
    logic [1:0]              sector;
    logic [255:0]            data;

    logic [PARTITIONS-1:0]   partition_hot;
    logic [BANKS-1:0]        banks;

    // the entry keeps its partition and the two banks that its sector writes
    always_ff @(posedge landing_clock[entry]) begin
      id <= fill_held_id;
      slot <= lookup_slot;
      sector <= lookup_sector;
      data <= fill_held_data;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        partition_hot[partition] <= lookup_slot[PART_LOW +: 2] == 2'(partition);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (BANKS == 8 || BANKS == 4) begin
          banks[bank] <= bank == sector_bank(int'(lookup_sector), 0) || bank == sector_bank(int'(lookup_sector), 1);
        end else begin
          banks[bank] <= bank == slot_sector_bank(int'(lookup_slot[WAY_BITS-1:0]), int'(lookup_sector), 0)
                         || bank == slot_sector_bank(int'(lookup_slot[WAY_BITS-1:0]), int'(lookup_sector), 1);
        end
      end
    end

    assign entry_partition[entry] = partition_hot;
    assign entry_banks[entry] = banks;

    assign landing_id[entry] = id;
    assign landing_slot[entry] = slot;
    assign landing_sector[entry] = sector;
    assign landing_data[entry] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        landing_valid[entry] <= 1'b0;
      end else begin
        landing_valid[entry] <= (landing_valid[entry] && !send_pick[entry]) || landing_load[entry];
      end
    end

    // cycles in the queue, up to the patience
    logic [AGE_BITS-1:0] age;

    always_ff @(posedge clk) begin
      if (!rst_n || landing_load[entry]) begin
        age <= '0;
      end else if (age != AGE_BITS'(PATIENCE)) begin
        age <= age + 1'b1;
      end
    end

    assign landing_old[entry] = age == AGE_BITS'(PATIENCE);
  end

  assign read_data = landing_data[read_entry];

  // retirement reports, for the fill table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= '0;
    end else begin
      retire_valid <= rt_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_id <= rt_id;
  end

  // write-buffer space per bank in the next cycle. A bank retires its oldest entry in every cycle
  // in which it holds one and is not read, and it sees gr_read one cycle late, so the space counts
  // the retirement of the next cycle and needs no report from the bank.
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_room
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign room[partition][bank] = space[partition][bank] != '0;
      assign retiring[partition][bank] = space[partition][bank] != SPACE_BITS'(WB_DEPTH)
                                         && !gr_read[partition][bank];
    end
  end

  always_comb begin
    taken = '0;
    sent_partition = '0;
    for (int entry = 0; entry < LANDING_DEPTH; entry++) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        sent_partition[partition] = sent_partition[partition]
                                    || (send_pick[entry] && entry_partition[entry][partition]);
        for (int bank = 0; bank < BANKS; bank++) begin
          taken[partition][bank] = taken[partition][bank]
                                   || (send_pick[entry] && entry_partition[entry][partition]
                                       && entry_banks[entry][bank]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= {PARTITIONS * BANKS{SPACE_BITS'(WB_DEPTH)}};
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          space[partition][bank] <= space[partition][bank] + SPACE_BITS'(retiring[partition][bank])
                                    - SPACE_BITS'(taken[partition][bank]);
        end
      end
    end
  end

  // write bus: one sector a cycle, rotating from the last one sent
  for (genvar entry = 0; entry < LANDING_DEPTH; entry++) begin : g_eligible
    logic [PARTITIONS-1:0] fits;
    for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
      assign fits[partition] = entry_partition[entry][partition]
                               && ((entry_banks[entry] & ~room[partition]) == '0);
    end
    assign eligible[entry] = landing_valid[entry] && !landing_hold[entry] && (|fits);
    assign stalled[entry] = landing_valid[entry] && !landing_hold[entry] && !(|fits);
  end

  // a bank retires a buffered write only in a cycle without a read, so under a stream of reads a
  // sector could wait in the queue without bound. One that has waited PATIENCE cycles without room
  // stops the read passes until it has room, and the banks then retire their writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_late <= 1'b0;
    end else begin
      landing_late <= |(stalled & landing_old);
    end
  end

  assign eligible_ahead = eligible & ~((LANDING_DEPTH'(1) << send_pointer) - 1'b1);

  always_comb begin
    pool = (eligible_ahead != '0) ? eligible_ahead : eligible;
    send_pick = pool & ~(pool - 1'b1);
    send_index = '0;
    for (int entry = 0; entry < LANDING_DEPTH; entry++) begin
      if (send_pick[entry]) begin
        send_index = send_index | LANDING_BITS'(entry);
      end
    end
  end

  assign send = |eligible;
  assign write_valid = |wr_valid;
  assign write_id = wr_id;

  tl1_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .clk_gated   (write_clock)
  );

  always_comb begin
    send_slot = '0;
    send_sector = '0;
    send_id = '0;
    send_data = '0;
    for (int entry = 0; entry < LANDING_DEPTH; entry++) begin
      if (send_pick[entry]) begin
        send_slot = send_slot | landing_slot[entry];
        send_sector = send_sector | landing_sector[entry];
        send_id = send_id | landing_id[entry];
        send_data = send_data | landing_data[entry];
      end
    end
  end

  always_ff @(posedge write_clock) begin
    wr_sector <= send_sector;
    wr_id <= send_id;
    wr_data <= send_data;
    if (BANKS > 4) begin
      wr_row <= {send_slot[SLOT_BITS-1 -: 5], send_slot[WAY_BITS-1:0]};
    end else begin
      wr_row <= {send_slot[SLOT_BITS-1 -: 5], send_slot[1:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      send_pointer <= '0;
    end else begin
      wr_valid <= sent_partition;
      if (send) begin
        send_pointer <= send_index + 1'b1;
      end
    end
  end

  // fill credits: eight after reset, then one in the cycle after each sector sent on and each drop
  assign credit_pulse = credits_open && (owed != '0 || send || drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_BITS'(LANDING_DEPTH);
      fill_credit <= 1'b0;
      ev_fill <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      owed <= owed + OWED_BITS'(send) + OWED_BITS'(drop) - OWED_BITS'(credit_pulse);
      fill_credit <= credit_pulse;
      ev_fill <= accept;
      ev_dropped <= drop;
    end
  end

  always_comb begin
    space_overflow = 1'b0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        space_overflow = space_overflow || space[partition][bank] > SPACE_BITS'(WB_DEPTH)
                         || (taken[partition][bank] && space[partition][bank] == '0);
      end
    end
  end

  assign busy = fill_held || (|landing_valid);

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  landing_room : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !accept || (|free_pick));
  space_bounded : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !space_overflow);
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_retire_check
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      retire_foreseen : assert property (@(posedge clk) disable iff (!rst_n || !checking)
        rt_valid[partition][bank] == $past(retiring[partition][bank], 4));
    end
  end

  credits_bounded : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    owed <= OWED_BITS'(LANDING_DEPTH));

endmodule

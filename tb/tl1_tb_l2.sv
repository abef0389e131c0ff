module tl1_tb_l2
  import tl1_tb_pkg::*;
(
  input  logic         drive_clk,
  input  logic         sample_clk,
  input  logic [63:0]  seed,
  input  logic         rst_n,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [40:0]  miss_addr,
  input  logic [4:0]   miss_id,
  output logic         fill_valid,
  output logic [4:0]   fill_id,
  output logic [255:0] fill_data,
  input  logic         fill_credit
);

  typedef struct {
    logic [4:0] id;
    logic [40:0] sector;
    int gen;
    int due;
  } pending_t;

  logic [63:0] random_state = 64'd0;
  int low_cycles = 0;
  int since_rise = 0;
  int now = 0;
  int credits = 0;
  pending_t pending[$];
  logic [4:0] last_id = 5'd0;
  bit last_valid = 1'b0;

  typedef struct {
    int sent;
    bit late;
  } credit_wait_t;

  credit_wait_t credit_waits[$];
  int initial_credits = 0;

  initial begin
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
  end

  function automatic int unsigned below(int unsigned bound);
    random_state = random_state + 64'h9E3779B97F4A7C15;
    if (bound == 0) begin
      return 0;
    end
    return int'(mix64(random_state) % 64'(bound));
  endfunction

  function automatic logic [255:0] random_sector();
    logic [255:0] data;
    for (int i = 0; i < 4; i++) begin
      random_state = random_state + 64'h9E3779B97F4A7C15;
      data[64 * i +: 64] = mix64(random_state);
    end
    return data;
  endfunction

  function automatic bit sector_held(logic [40:0] sector);
    foreach (l2_held_sectors[i]) begin
      if (l2_held_sectors[i] == sector) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit id_pending(logic [4:0] id);
    foreach (pending[i]) begin
      if (pending[i].id == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // credits are not tagged: after the first eight, the n-th credit answers the n-th fill
  function automatic void track_credits();
    foreach (credit_waits[i]) begin
      if (l2_credit_check && !credit_waits[i].late && now - credit_waits[i].sent > l2_credit_limit) begin
        credit_waits[i].late = 1'b1;
        l2_late_credits++;
        errors++;
        $error("cycle %0d: no fill credit within %0d cycles of the fill sent in cycle %0d",
               cycle, l2_credit_limit, cycle - (now - credit_waits[i].sent));
      end
    end
    if (fill_credit && initial_credits < FILL_CREDITS) begin
      initial_credits++;
    end else if (fill_credit && credit_waits.size() > 0) begin
      credit_wait_t answered;
      answered = credit_waits.pop_front();
      if (now - answered.sent > l2_worst_credit_return) begin
        l2_worst_credit_return = now - answered.sent;
      end
    end
    if (fill_valid) begin
      credit_wait_t waiting;
      waiting.sent = now;
      waiting.late = 1'b0;
      credit_waits.push_back(waiting);
      if (l2_logging) begin
        l2_fill_log.push_back(now);
      end
    end
  endfunction

  // misses accepted before rst_n falls are cancelled
  always @(posedge sample_clk) begin
    now++;
    if (!rst_n) begin
      low_cycles++;
      since_rise = 0;
      credits = 0;
      pending.delete();
      credit_waits.delete();
      initial_credits = 0;
    end else begin
      low_cycles = 0;
      since_rise++;
      if (miss_valid && miss_ready && since_rise > CORE_QUIET_AFTER) begin
        pending_t entry;
        entry.id = miss_id;
        entry.sector = miss_addr;
        entry.gen = generation;
        entry.due = now + l2_delay_min + below(l2_delay_max - l2_delay_min + 1);
        pending.push_back(entry);
      end
      if (fill_credit && since_rise >= 16) begin
        credits++;
      end
      if (since_rise > CORE_QUIET_AFTER) begin
        track_credits();
      end
    end
    l2_pending = pending.size();
    l2_credits = credits;
  end

  always @(posedge drive_clk) begin
    bit ready;
    if (random_state == 64'd0) begin
      random_state = seed ^ 64'h4C32_4D4F_4445_4C00;
    end
    ready = !l2_miss_hold && below(100) < l2_miss_ready_percent;
    fill_valid <= 1'b0;
    fill_id <= 5'(below(32));
    fill_data <= random_sector();
    miss_ready <= ready;
    if (!rst_n || quiet) begin
      if (l2_junk && !rst_n && low_cycles + 1 >= CORE_CLOSED) begin
        fill_valid <= below(2) == 1;
      end
    end else if (since_rise + 1 <= CORE_QUIET_AFTER) begin
      if (l2_junk && since_rise + 1 <= CORE_IGNORED_LAST) begin
        fill_valid <= below(2) == 1;
      end
    end else if (below(100) >= l2_fill_gap_percent) begin
      int chosen;
      chosen = -1;
      if (!l2_fill_hold) begin
        for (int i = 0; i < pending.size(); i++) begin
          if (pending[i].due <= now && !sector_held(pending[i].sector)
              && (chosen < 0 || (!l2_in_order && below(3) == 0))) begin
            chosen = i;
          end
        end
      end
      if (l2_measure && chosen >= 0) begin
        l2_ready_cycles++;
        if (credits > 0) begin
          l2_measured_fills++;
        end
      end
      if (credits == 0) begin
        chosen = -1;
      end
      if (credits == 0) begin
        // no credit, no fill
      end else if (chosen < 0 && ready && miss_valid && l2_beside_miss_percent > 0
          && below(100) < l2_beside_miss_percent && !id_pending(miss_id)) begin
        // the id of the miss taken in this same cycle, which is not yet outstanding
        fill_valid <= 1'b1;
        fill_id <= miss_id;
        credits--;
        l2_stale_sent++;
        l2_beside_miss_sent++;
      end else if (chosen < 0 && last_valid && l2_repeat_percent > 0 && below(100) < l2_repeat_percent
          && !id_pending(last_id)) begin
        // the same id again, after its fill has arrived
        fill_valid <= 1'b1;
        fill_id <= last_id;
        credits--;
        last_valid = 1'b0;
        l2_stale_sent++;
      end else if (chosen < 0 && l2_stale_percent > 0 && below(100) < l2_stale_percent) begin
        logic [4:0] id;
        id = 5'(below(32));
        for (int tries = 0; tries < 32 && id_pending(id); tries++) begin
          id = 5'(below(32));
        end
        if (!id_pending(id)) begin
          fill_valid <= 1'b1;
          fill_id <= id;
          credits--;
          l2_stale_sent++;
        end
      end else if (chosen >= 0) begin
        fill_valid <= 1'b1;
        fill_id <= pending[chosen].id;
        fill_data <= sector_data(pending[chosen].sector, pending[chosen].gen);
        last_id = pending[chosen].id;
        last_valid = 1'b1;
        pending.delete(chosen);
        credits--;
      end
    end
    l2_pending = pending.size();
    l2_credits = credits;
  end

endmodule

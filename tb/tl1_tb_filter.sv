module tl1_tb_filter
  import tl1_tb_pkg::*;
(
  input  logic        drive_clk,
  input  logic        sample_clk,
  input  logic [63:0] seed,
  input  logic        rst_n,
  input  logic        tex_valid,
  output logic        tex_credit
);

  logic [63:0] random_state = 64'd0;
  int low_cycles = 0;
  int since_rise = 0;
  int now = 0;
  int to_grant = 0;
  int granted_buffers = 0;
  int withhold_left = 0;
  int release_at[$];

  initial begin
    tex_credit = 1'b0;
  end

  function automatic int unsigned below(int unsigned bound);
    random_state = random_state + 64'h9E3779B97F4A7C15;
    if (bound == 0) begin
      return 0;
    end
    return int'(mix64(random_state) % 64'(bound));
  endfunction

  always @(posedge sample_clk) begin
    now++;
    if (!rst_n) begin
      low_cycles++;
      since_rise = 0;
      to_grant = 0;
      granted_buffers = 0;
      release_at.delete();
    end else begin
      low_cycles = 0;
      since_rise++;
      if (since_rise > CORE_QUIET_AFTER && tex_valid) begin
        release_at.push_back(now + filter_return_min + below(filter_return_max - filter_return_min + 1));
      end
    end
  end

  // one pulse per freed buffer, the first ones from cycle 8 after rst_n rises
  always @(posedge drive_clk) begin
    if (random_state == 64'd0) begin
      random_state = seed ^ 64'h4649_4C54_4552_0000;
    end
    tex_credit <= 1'b0;
    if (!rst_n || quiet) begin
      if (filter_junk && !rst_n && low_cycles + 1 >= CORE_CLOSED) begin
        tex_credit <= below(2) == 1;
      end
    end else if (since_rise + 1 < 8) begin
      if (filter_junk && since_rise + 1 <= CORE_IGNORED_LAST) begin
        tex_credit <= below(2) == 1;
      end
    end else begin
      while (granted_buffers < filter_buffers) begin
        granted_buffers++;
        to_grant++;
      end
      for (int i = release_at.size() - 1; i >= 0; i--) begin
        if (release_at[i] <= now) begin
          release_at.delete(i);
          if (granted_buffers > filter_buffers) begin
            granted_buffers--;
          end else begin
            to_grant++;
          end
        end
      end
      if (withhold_left > 0) begin
        withhold_left--;
      end else if (filter_withhold_percent > 0 && below(100) < filter_withhold_percent) begin
        withhold_left = below(filter_withhold_max + 1);
      end
      if (to_grant > 0 && !filter_stop && withhold_left == 0) begin
        tex_credit <= 1'b1;
        to_grant--;
      end
    end
  end

endmodule

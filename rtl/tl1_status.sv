module tl1_status
  import tl1_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ports_open,

  input  logic                  ctl_invalidate,
  input  logic                  tag_idle,
  input  logic [7:0]            fifo_count,
  input  logic [5:0]            fill_count,
  input  logic [4:0]            ev_hit_sectors,

  input  logic                  request_busy,
  input  logic                  head_busy,
  input  logic                  pass_busy,
  input  logic                  fill_busy,

  output logic                  hold,
  output logic                  inv_valid,
  output logic                  st_idle,
  output logic                  st_inv_pending,
  output logic [7:0]            st_fifo_count,
  output logic [5:0]            st_fill_count,
  output logic [4:0]            ev_hit_sectors_seen
);

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] SETTLE = 2'd2;

  // quiet cycles before the invalidation, and after it before requests resume
  localparam int QUIET_CYCLES = 4;

  logic [1:0]   state;
  logic [2:0]   quiet_count;
  logic         tag_idle_seen;
  logic [1:0]   request_recent;
  logic         quiet;

  // status from the tag partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_idle_seen <= 1'b0;
      st_fifo_count <= '0;
      st_fill_count <= '0;
      ev_hit_sectors_seen <= '0;
    end else begin
      tag_idle_seen <= tag_idle;
      st_fifo_count <= fifo_count;
      st_fill_count <= fill_count;
      ev_hit_sectors_seen <= ev_hit_sectors;
    end
  end

  // a request handed to the tag partition shows in tag_idle_seen only from the
  // third cycle after the transfer, so the two cycles between are covered here;
  // no reset, since lk_valid is low through every reset
  always_ff @(posedge clk) begin
    request_recent <= {request_recent[0], request_busy};
  end

  assign quiet = tag_idle_seen && !request_busy && request_recent == '0 && !head_busy && !pass_busy && !fill_busy;

  // invalidation: hold requests, drain, clear the tags, resume
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RUN;
      quiet_count <= '0;
      inv_valid <= 1'b0;
      st_idle <= 1'b0;
      st_inv_pending <= 1'b0;
    end else begin
      inv_valid <= 1'b0;
      case (state)
        RUN: begin
          quiet_count <= '0;
          if (ctl_invalidate) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          quiet_count <= quiet ? quiet_count + 1'b1 : '0;
          if (quiet && quiet_count == 3'(QUIET_CYCLES - 1)) begin
            state <= SETTLE;
            quiet_count <= '0;
            inv_valid <= 1'b1;
          end
        end
        default: begin
          quiet_count <= quiet_count + 1'b1;
          if (quiet_count == 3'(QUIET_CYCLES - 1)) begin
            state <= RUN;
          end
        end
      endcase
      st_idle <= quiet;
      st_inv_pending <= state != RUN || ctl_invalidate;
    end
  end

  assign hold = state != RUN || ctl_invalidate || !ports_open;

  // assertions only; two-state, so it is 0 until the first reset
  bit checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  invalidate_idle : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !inv_valid || (tag_idle_seen && !request_busy));

endmodule

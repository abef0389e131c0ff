module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 16384;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] patterns [MAX_CYCLES];
  real period_ns;
  int cycles;
  int trace;
  string pattern_file;
  string trace_file;

  // functional inputs stay unconnected, so that in four states nothing but the chains can reach scan_out
  `SCAN_TOP dut (
    .clk       (clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: +patterns, +trace and +cycles are needed");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 5.0;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles, over %0d", cycles, MAX_CYCLES);
    end
    $readmemh(pattern_file, patterns, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan shift: can't write %s", trace_file);
    end

    // scan_out is read a quarter period after each new input bit, ahead of the rising edge that takes it
    clk = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = patterns[cycle];
      #(period_ns / 4.0);
      $fdisplay(trace, "%b", scan_out);
      #(period_ns / 4.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
    $fclose(trace);
    $display("scan shift: %0d cycles", cycles);
    $finish;
  end

endmodule

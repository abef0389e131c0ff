module tl1_tag_ram
  import tl1_pkg::*;
(
  input  logic                             clk,
  input  logic [LINES-1:0]                 read,
  input  logic [LINES*SET_BITS-1:0]        read_set,
  input  logic                             write,
  input  logic [SET_BITS-1:0]              write_set,
  input  logic [WAY_BITS-1:0]              write_way,
  input  logic [2*TAG_BITS-1:0]            write_data,
  output logic [LINES*WAYS*TAG_BITS-1:0]   read_tags
);

  localparam int WORDS = (WAYS + 1) / 2;

  // size check, also at time 0 for a simulator that builds past elaboration messages
  if (WAYS < 4 || WAYS > 8) begin : g_size_check
    $fatal(1, "WAYS is %0d, but the tag partition takes 4 to 8 ways", WAYS);
    initial begin
      $fatal(1, "WAYS is %0d, but the tag partition takes 4 to 8 ways", WAYS);
    end
  end

  // one copy per line, word i of a set holds ways 2i and 2i+1, and with an odd count the last word
  // holds one way in its low half
  for (genvar c = 0; c < LINES; c++) begin : g_copy
    logic [SET_BITS-1:0] address;

    assign address = write ? write_set : read_set[c*SET_BITS +: SET_BITS];

    for (genvar i = 0; i < WORDS; i++) begin : g_word
      logic                  enable;
      logic [2*TAG_BITS-1:0] read_word;

      assign enable = write ? (write_way[WAY_BITS-1:1] == (WAY_BITS-1)'(i)) : read[c];

      tl1_sram_128x64 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_word)
      );

      if (2 * i + 1 < WAYS) begin : g_pair
        assign read_tags[(c*WAYS + 2*i)*TAG_BITS +: 2*TAG_BITS] = read_word;
      end else begin : g_single
        assign read_tags[(c*WAYS + 2*i)*TAG_BITS +: TAG_BITS] = read_word[TAG_BITS-1:0];
      end
    end
  end

endmodule

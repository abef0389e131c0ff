module tl1_bank_arbiter
  import tl1_pkg::*;
(
  input  logic                read,
  input  logic [ROW_BITS-1:0] read_row,
  input  logic                pending,
  input  logic [ROW_BITS-1:0] write_row,
  output logic                enable,
  output logic                write,
  output logic [ROW_BITS-1:0] address
);

  // a granted read always wins, otherwise the oldest buffered write retires
  assign enable = read || pending;
  assign write = !read && pending;
  assign address = read ? read_row : write_row;

endmodule

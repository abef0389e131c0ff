package tl1_rev_pkg;

  localparam bit REV_FINAL = 1'b1;

endpackage

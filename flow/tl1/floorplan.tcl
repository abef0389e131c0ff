# tag column, 2 x 2 bank array and the bands, with 5 um channels: 5 + 92.34 + 5 + 160.38 + 5 + 160.38 + 5 wide,
# a 70.1 um south band, two bank rows with a 5 um channel and the north band above them (41 um with 135 um
# banks, 49 um with 131 um) high, inside a 0.54 um margin
set die_width 434.16
set die_height 387.18
set core_space 0.54

# tag column, 2 x 2 bank array and the bands, with 5 um channels: 5 + 92.34 + 5 + 160.38 + 5 + 160.38 + 5 wide,
# 55 (south band) + 135 + 5 + 135 + 30 (north band) high, inside a 0.54 um margin
set die_width 434.16
set die_height 361.26
set core_space 0.54

set place_density 0.45
set place_seed 1
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 10

# the top's nets are long: they run on M6 along the bands and on M7 over the partitions
set_wire_rc -signal -layers {M6 M7}

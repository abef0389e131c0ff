set place_density 0.72
set place_seed 1
# partition outputs drive the top's long wires
set port_buffer BUFx4_ASAP7_75t_R
set setup_margin 10

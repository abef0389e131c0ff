set place_density 0.72
set place_seed 1
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 10

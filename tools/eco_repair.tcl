# setup repair of the router on a routed database: cells sized a few at a time, no buffers added and no cells
# moved, so that few nets need routing again
proc eco_setup_repair {margin} {
  repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_buffering \
    -few_cells
}

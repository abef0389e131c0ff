set supply_pin_layer M6
set strap_layers {M5 M6}
set straps(M5) {0.12 0.072 5.4 0.3}
set straps(M6) {0.288 0.096 5.4 0.513}
set via_options(M5) {}
set via_options(M6) {}
set macro_straps {0.12 0.072 2.7 1.35}
set macro_grid_halo {0.5 0.5}

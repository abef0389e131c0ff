set supply_pin_layer M7
set strap_layers {M5 M6 M7}
set straps(M5) {0.12 0.072 5.4 0.3}
set straps(M6) {0.288 0.096 5.4 0.513}
# a partition's current reaches the M7 straps along its M6 pins; pairs every 5.4 um, the pitch of those pins,
# halve that run against 0.544 um pairs every 10.8 um, for the same M7 area
set straps(M7) {0.288 0.288 5.4 2.0}
set via_options(M5) {}
set via_options(M6) {}
set via_options(M7) {-cut_pitch {0.34 0.08}}
set macro_straps {}
set macro_grid_halo {0.5 0.5}
set partition_masters {tl1_tag tl1_bank}

set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set setup_margin 10
set hold_margin 10
# the sign-off timing reads hold at FF up to 3 ps below the flow's extraction
set fast_hold_margin 5

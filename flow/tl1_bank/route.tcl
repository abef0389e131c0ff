set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set setup_margin 10
set hold_margin 10
# scan shift paths between registers under different clock gates miss hold at FF by a few ps
set fast_hold_margin 5

# clock cells in the low threshold, so that the tree adds nothing to the SLVT share; the slew aim leaves
# room under the 60 ps clock pin limit for what routing adds
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_macro_buffer BUFx6f_ASAP7_75t_L
# the banks hang two tree levels above their registers' leaves, so that their clock comes early: the write
# data pins ask 50 ps of hold at every corner, which the short paths from the write buffers missed at FF
set clock_macro_lift 2
set clock_max_slew 50
set clock_max_skew 30
set setup_margin 10
# the data banks ask 50 ps of hold at their pins, and flat timing reads a partition's hold a few ps worse
set hold_margin 10

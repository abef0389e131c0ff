# clock cells in the low threshold, so that the tree adds nothing to the SLVT share; the slew aim leaves
# room under the 60 ps clock pin limit for what routing adds
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_macro_buffer BUFx6f_ASAP7_75t_L
set clock_max_slew 50
set clock_max_skew 30
set setup_margin 10
set hold_margin 10

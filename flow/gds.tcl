source flow/platform.tcl

# the kit ships layouts of its standard cells only; its memories are abstracts, with no layout to merge
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set macro_gds {}
set gds_allow_empty {fake(ram|regfile).*}
set gds_tech $platform_dir/KLayout/asap7.lyt

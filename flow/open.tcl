source flow/platform.tcl

# one corner a session, the slow one unless a stage names another
set corner SS
if {[info exists ::env(STAGE_CORNER)]} {
  set corner $::env(STAGE_CORNER)
}
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
foreach view $partition_views {
  read_liberty ${view}_$corner.lib
}

if {[file extension $stage_in] eq ".v"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach view $partition_views {
    read_lef $view.lef
  }
  read_verilog $stage_in
  link_design $level
} else {
  read_db $stage_in
}

read_sdc constraints/$level.func.sdc

# shift paths are timed and repaired beside functional ones, so the flow leaves the scan enable free;
# the enable itself switches only in shift, whose 5 ns period leaves its buffer tree ample time
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use

# kit and memory libraries at this session's corner
set flat_start [clock seconds]
suppress_msg 1212
foreach lib $flat_libs {
  read_liberty $lib
}

# the top and its partitions' netlists, linked as one design
foreach netlist $flat_netlists {
  read_verilog $netlist
}
link_design $flat_top
puts "flat: instances [llength [get_cells -hierarchical *]] [expr {[clock seconds] - $flat_start}]"

# each level's parasitics, a partition's on every instance of it; read whole, since -reduce keeps
# only the driver's side of a net that crosses a partition pin
foreach entry $flat_parasitics {
  lassign $entry path spef
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
sta::with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "flat: annotation [llength $flat_parasitics] $unannotated $partial [expr {[clock seconds] - $flat_start}]"

# the level's constraints as sign-off reads them, once the tree is built
set level $flat_top
set clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# the partitions' own derates on memories that have only a typical view
foreach derate $flat_derates {
  eval $derate
}
puts "flat: constrained [expr {[clock seconds] - $flat_start}]"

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

# drivers without parasitics, leaving out those with no load, such as a memory's unused outputs and unread
# inputs, which the sign-off extraction writes no net for
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set loads 0
    set connected [[sta::find_pin $name] connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "flat: annotation [llength $flat_parasitics] $unannotated $partial $unloaded [expr {[clock seconds] - $flat_start}]"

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

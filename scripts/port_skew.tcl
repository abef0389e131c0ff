proc fact {args} {
  puts "flat: [join $args { }]"
}

proc each {iterator body} {
  upvar 1 item item
  while {[$iterator has_next]} {
    set item [$iterator next]
    uplevel 1 $body
  }
  $iterator finish
}

# clock pins of the registers whose outputs reach a driver pin through logic
proc launches {pin} {
  set found {}
  set seen [dict create [get_full_name $pin] 1]
  set pending [$pin vertices]
  while {[llength $pending]} {
    set vertex [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[[$vertex pin] is_top_level_port]} {
      dict set found [get_full_name [$vertex pin]] [$vertex pin]
    }
    each [$vertex in_edge_iterator] {
      set role [$item role]
      set from [$item from_pin]
      if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
        dict set found [get_full_name $from] $from
      } elseif {$role in {wire combinational "tristate enable" "tristate disable"}} {
        set name [get_full_name $from]
        if {![dict exists $seen $name] && ![sta::is_clock $from]} {
          dict set seen $name 1
          lappend pending [$item from]
        }
      }
    }
  }
  return $found
}

# clock pins of the registers and memories whose checked inputs a load pin reaches through logic
proc captures {pin} {
  set found {}
  set seen [dict create [get_full_name $pin] 1]
  set pending [$pin vertices]
  while {[llength $pending]} {
    set vertex [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[[$vertex pin] is_top_level_port]} {
      dict set found [get_full_name [$vertex pin]] [$vertex pin]
      continue
    }
    set checked 0
    each [$vertex in_edge_iterator] {
      if {[$item role] eq "setup"} {
        dict set found [get_full_name [$item from_pin]] [$item from_pin]
        set checked 1
      }
    }
    if {$checked} {
      continue
    }
    each [$vertex out_edge_iterator] {
      if {[$item role] in {wire combinational "tristate enable" "tristate disable"}} {
        set name [get_full_name [$item to_pin]]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend pending [$item to]
        }
      }
    }
  }
  return $found
}

# register, memory, clock gate or port, by the cell behind a clock pin
proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [$pin instance]
  if {[get_name [$instance liberty_cell]] in $::flat_macros} {
    return memory
  }
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return gate
    }
  }
  return register
}

# {clock picoseconds}: the rising edge's arrival midway between early and late, as signoff takes it
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    each [$vertex path_iterator rise $side] {
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$item tag] -> clock]} continue
      set edge [[sta::find_clock $clock] time rise]
      dict lappend times $clock [sta::time_sta_ui [expr {[$item arrival] - $edge}]]
    }
  }
  if {[dict size $times] != 1} {
    return {}
  }
  set clock [lindex [dict keys $times] 0]
  set values [dict get $times $clock]
  list $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

proc timed {pins} {
  global arrivals
  set found {}
  dict for {name pin} $pins {
    if {![dict exists $arrivals $name]} {
      set kind [kind $pin]
      dict set arrivals $name [list $kind {*}[expr {$kind eq "port" ? {} : [arrival $pin]}]]
    }
    dict set found $name [dict get $arrivals $name]
  }
  return $found
}

# both sides of every partition pin, once the clocks are propagated
sta::worst_slack -max
set arrivals [dict create]
set reached [dict create]
set table [open $flat_out/port_skew.tsv w]
set pins 0
foreach partition $flat_partitions {
  foreach hierarchical [get_pins $partition/*] {
    set output [expr {[get_property $hierarchical direction] eq "output"}]
    set drivers {}
    set loads {}
    each [$hierarchical connected_pin_iterator] {
      if {![$item is_leaf] && ![$item is_top_level_port]} continue
      set inside [expr {[string first $partition/ [get_full_name $item]] == 0}]
      set port [$item is_top_level_port]
      if {$inside == $output && ([$item is_driver] || ($port && !$output))} {
        lappend drivers $item
      } elseif {$inside != $output && ([$item is_load] || ($port && $output))} {
        lappend loads $item
      }
    }
    if {1 in [lmap pin $drivers {sta::is_clock $pin}]} continue
    set name [get_full_name $hierarchical]
    foreach side {launch capture} ends [list $drivers $loads] {
      foreach pin $ends {
        set key $side,[get_full_name $pin]
        if {![dict exists $reached $key]} {
          dict set reached $key [timed [expr {$side eq "launch" ? [launches $pin] : [captures $pin]}]]
        }
        dict for {register timing} [dict get $reached $key] {
          puts $table [join [list $name $side $register {*}$timing] \t]
        }
      }
    }
    incr pins
  }
}
close $table
fact pins $pins [dict size $arrivals]
fact end [expr {[clock seconds] - $flat_start}]

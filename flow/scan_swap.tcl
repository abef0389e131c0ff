set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# the clk_axi divider stays a plain flip-flop. On a chain, scan_en would make it a port register in shift
# mode, where it stands early for func mode; in test mode clk_axi is clk, so the divider drives nothing.
set unscanned {u_clock.phase_q*}

proc unscanned {name} {
  foreach pattern $::unscanned {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# each plain flip-flop becomes the scan flip-flop of the same size and threshold, under the same name
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt] || [unscanned [$inst getName]]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master])
      && ![unscanned [$inst getName]]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  error "scan swap: [llength $left] registers have no scan twin: [lrange $left 0 9]"
}
global_connect
puts "scan swap: $swapped flip-flops"

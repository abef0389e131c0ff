# signal nets with two pins or more and no wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "unrouted nets $unrouted"

# the last routing stage hands a clean database to the final one, unless the miss stands in the
# pending list under flow/LEVEL-REV/routing
set pending_key flow/$level-$rev/routing
set listed 0
set pending [open signoff/pending]
foreach line [split [read $pending] \n] {
  if {[lindex [split [string trim $line]] 0] eq $pending_key} {
    set listed 1
  }
}
close $pending
if {$violations > 0 || $unrouted > 0} {
  set message "$violations router violations and $unrouted unrouted nets after routing"
  if {!$listed} {
    error "route check: $message"
  }
  puts "route check: $message, pending as $pending_key"
} elseif {$listed} {
  error "route check: nothing fails under the pending row $pending_key; remove it"
}

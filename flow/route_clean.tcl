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

# the last routing stage hands a clean database to the final one
if {$violations > 0 || $unrouted > 0} {
  error "route check: $violations router violations and $unrouted unrouted nets after routing"
}

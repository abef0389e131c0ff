# a chain that runs from one band to the other gets a channel repeater too, at the mean x of the net's pins
set block [ord::get_db_block]
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set array_bottom [tcl::mathfunc::min {*}[lmap box $blocks {$box yMin}]]
set array_top [tcl::mathfunc::max {*}[lmap box $blocks {$box yMax}]]
set channel_y [lindex [channel_box $block] 1]
set master [[ord::get_db] findMaster $channel_repeater]
set added {}
foreach entry [crossing_loads $block $array_bottom $array_top {}] {
  lassign $entry net far
  set xs [lmap iterm [$net getITerms] {[[$iterm getInst] getBBox] xCenter}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set repeater [channel_repeater $block $master $net $far channel_repeater_scan_[llength $added]]
  $repeater setLocation $x $channel_y
  $repeater setPlacementStatus PLACED
  lappend added $repeater
}
puts "channel: [llength $added] nets of the chains from band to band"
fix_channel_repeaters $block $added

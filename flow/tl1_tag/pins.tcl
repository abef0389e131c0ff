set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set width [expr {$right - $left}]
set middle [expr {$left + $width / 2}]

# line l is looked up in tag copy l: copies 0 and 1 on the west side, 2 and 3 on the east
proc line_x {line} {
  expr {$::left + ($line + 0.5) * $::width / 4}
}

# lookup and head buses, north edge
set north {}
foreach port [bus_bits lk_line_addr] {
  regexp {\[(\d+)\]} $port -> bit
  lappend north [list $port [line_x [expr {$bit / 39}]]]
}
foreach port [bus_bits lk_line_valid] {
  regexp {\[(\d+)\]} $port -> bit
  lappend north [list $port [line_x $bit]]
}
foreach bus {lk_valid lk_ready lk_lane_valid lk_lane_line lk_lane_word lk_policy \
             hd_valid hd_slot hd_line_valid hd_lane_valid hd_lane_line hd_lane_word hd_done \
             fa_valid fa_id fa_slot fa_sector fa_line_addr fa_policy fr_valid fr_id \
             inv_valid tag_idle fifo_count fill_count ev_hit_sectors clk rst_n test_mode scan_en} {
  foreach port [bus_bits $bus] {
    lappend north [list $port $middle]
  }
}
place_edge_pins north M5 $north $left $right

# scan chains start and end on the west edge, in bands with chain 0 lowest
set scan {}
foreach port [bus_bits scan_in] {
  regexp {\[(\d+)\]} $port -> bit
  lappend scan [list $port $bit]
}
foreach port [bus_bits scan_out] {
  regexp {\[(\d+)\]} $port -> bit
  lappend scan [list $port [expr {$bit + 0.5}]]
}
place_edge_pins west M4 $scan $bottom $top

check_pins_placed

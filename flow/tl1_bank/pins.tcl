set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set width [expr {$right - $left}]

# lane l is served under its own span of both edges, lane 0 at the west end
proc lane_x {lane} {
  expr {$::left + ($lane + 0.5) * $::width / 32}
}

# bank b sits in pair b/2, whose pin channel lies in the middle of the pair's span
proc bank_x {bank} {
  expr {$::left + ($bank / 2 + 0.5) * $::width / 4}
}

# texel bus, south edge
set south {}
for {set lane 0} {$lane < 32} {incr lane} {
  lappend south [list tx_mask\[$lane\] [lane_x $lane]]
}
foreach port [bus_bits tx_data] {
  regexp {\[(\d+)\]} $port -> bit
  lappend south [list $port [lane_x [expr {$bit / 32}]]]
}
place_edge_pins south M5 $south $left $right

# pass, write and retire buses, north edge
set north {}
foreach port [bus_bits ps_lane_word] {
  regexp {\[(\d+)\]} $port -> bit
  lappend north [list $port [lane_x [expr {$bit / 5}]]]
}
foreach port [bus_bits gr_lanes] {
  regexp {\[(\d+)\]} $port -> bit
  lappend north [list $port [lane_x $bit]]
}
foreach {bus width_per_bank} {gr_read 1 gr_line 3 rt_valid 1 rt_id 5} {
  foreach port [bus_bits $bus] {
    regexp {\[(\d+)\]} $port -> bit
    lappend north [list $port [bank_x [expr {$bit / $width_per_bank}]]]
  }
}
foreach port [bus_bits wr_data] {
  regexp {\[(\d+)\]} $port -> bit
  lappend north [list $port [expr {$left + (($bit % 128) + 0.5) * $width / 128}]]
}
set middle [expr {$left + $width / 2}]
foreach bus {ps_valid ps_row wr_valid wr_sector wr_row wr_id clk rst_n test_mode scan_en} {
  foreach port [bus_bits $bus] {
    lappend north [list $port $middle]
  }
}
place_edge_pins north M5 $north $left $right

# scan chains start and end on the east edge, chain 0 lowest; the ports gather beside the lower end of the
# macro row, so that every bank position at the top lies about 110 um from a die edge
set scan {}
foreach port [bus_bits scan_in] {
  regexp {\[(\d+)\]} $port -> bit
  lappend scan [list $port $bit]
}
foreach port [bus_bits scan_out] {
  regexp {\[(\d+)\]} $port -> bit
  lappend scan [list $port [expr {$bit + 0.5}]]
}
place_edge_pins east M4 $scan [expr {$bottom + 45.0}] [expr {$bottom + 65.0}]

check_pins_placed

source flow/tl1/timing.tcl

# the top routes M2 to M7 and crosses the partitions on M7 alone
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set setup_margin 10
set hold_margin 10
# the setup repair at SS that follows the hold repair at FF took up to 12.5 ps of FF hold from the lane
# merge's scan paths, so the FF repair keeps more in hand
set fast_hold_margin 15

# tracks of the given direction's layers inside a span, less those under the supply straps that cross a cut
proc cut_tracks {horizontal low high cut} {
  global signal_layers
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  lassign [lmap name [split $signal_layers -] {[$tech findLayer $name] getRoutingLevel}] bottom top
  set total 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top
        || ([$layer getDirection] eq "HORIZONTAL") != $horizontal} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set free {}
    foreach track $tracks {
      if {$track >= $low && $track <= $high} {
        dict set free $track 1
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          lassign [expr {$horizontal ? [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                                     : [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]}] along_min along_max across_min across_max
          if {$cut < $along_min || $cut > $along_max} {
            continue
          }
          set margin [$layer getPitch]
          foreach track [dict keys $free] {
            if {$track > $across_min - $margin && $track < $across_max + $margin} {
              dict unset free $track
            }
          }
        }
      }
    }
    incr total [dict size $free]
  }
  return $total
}

# wires of the global route that cross each gcell edge of a region in one direction, against the tracks
# there: a band or a channel between partitions is as tall or as wide as its worst cut asks
proc report_crossings {file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [$block getGCellGrid]

  # regions from the partitions' outlines
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set array_bottom [tcl::mathfunc::min {*}[lmap {name box} $boxes {lindex $box 1}]]
  set array_top [tcl::mathfunc::max {*}[lmap {name box} $boxes {lindex $box 3}]]
  set regions [list \
    [list "north band" 1 [$core xMin] $array_top [$core xMax] [$core yMax]] \
    [list "south band" 1 [$core xMin] [$core yMin] [$core xMax] $array_bottom]]
  set gap [expr {20 * $dbu}]
  dict for {left a} $boxes {
    lassign $a ax0 ay0 ax1 ay1
    dict for {right b} $boxes {
      lassign $b bx0 by0 bx1 by1
      if {$bx0 > $ax1 && $bx0 - $ax1 <= $gap && min($ay1, $by1) > max($ay0, $by0)} {
        lappend regions [list "channel $left | $right" 0 $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      }
      if {$by0 > $ay1 && $by0 - $ay1 <= $gap && min($ax1, $bx1) > max($ax0, $bx0)} {
        lappend regions [list "channel $left / $right" 1 [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      }
    }
  }

  # each guide as its span along the direction of its layer and its place across it
  set spans {1 {} 0 {}}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
        dict lappend spans 1 [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      } else {
        dict lappend spans 0 [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }

  set report [open $file w]
  puts $report [format "%-28s %-4s %6s %6s %5s %6s %s" region way worst tracks share mean "worst at"]
  foreach region $regions {
    lassign $region name horizontal x0 y0 x1 y1
    lassign [expr {$horizontal ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] along_min along_max across_min across_max
    set edges [expr {$horizontal ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $edges 0]
    set step [expr {[lindex $edges 1] - $origin}]
    set first [expr {($along_min - $origin) / $step + 1}]
    set last [expr {($along_max - $origin - 1) / $step}]
    if {$last < $first} {
      continue
    }

    # a wire adds one at each gcell edge that it crosses
    set counts [lrepeat [expr {$last - $first + 2}] 0]
    foreach span [dict get $spans $horizontal] {
      lassign $span middle low high
      if {$middle < $across_min || $middle > $across_max} {
        continue
      }
      set from [expr {max($first, ($low - $origin) / $step + 1)}]
      set to [expr {min($last, ($high - $origin - 1) / $step)}]
      if {$from <= $to} {
        lset counts [expr {$from - $first}] [expr {[lindex $counts [expr {$from - $first}]] + 1}]
        lset counts [expr {$to - $first + 1}] [expr {[lindex $counts [expr {$to - $first + 1}]] - 1}]
      }
    }
    set running 0
    set total 0
    set worst -1
    for {set index 0} {$index <= $last - $first} {incr index} {
      incr running [lindex $counts $index]
      incr total $running
      if {$running > $worst} {
        set worst $running
        set worst_cut [expr {$origin + ($first + $index) * $step}]
      }
    }
    set tracks [cut_tracks $horizontal $across_min $across_max $worst_cut]
    puts $report [format "%-28s %-4s %6d %6d %4.0f%% %6.0f %.1f um" $name [expr {$horizontal ? "E-W" : "N-S"}] \
      $worst $tracks [expr {100.0 * $worst / max($tracks, 1)}] [expr {double($total) / ($last - $first + 1)}] \
      [expr {double($worst_cut) / $dbu}]]
  }
  close $report
}

if {$stage eq "5_2_detail_route"} {
  report_crossings $report_dir/5_1_global_route.crossings.txt
}

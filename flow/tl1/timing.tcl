# the scan enable also reaches the clk_axi registers; counted in clk periods at the launch, its multicycle
# leaves every register two periods less the input delay, inside the test clock's capture cycle, and checks
# hold at the launch edge for both clocks
unset_path_exceptions -from [get_ports scan_en]
set_multicycle_path -setup -start 3 -from [get_ports scan_en]
set_multicycle_path -hold -start 2 -from [get_ports scan_en]

# in shift, clk launches the AXI inputs and clk_axi is clk behind the test multiplexer, which the flow does
# not time; the register block then clocks up to 55 ps after clk's mean arrival at FF (sign-off at 58aac55,
# where the inputs missed hold by 13 ps against 50), so repair meets the inputs' hold from 80 ps before that
# mean, which the inputs' 850 ps budget affords
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                           s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}[at_mean_arrival clk] -min -80 -add_delay $axi_inputs

# the register block is clocked about 20 ps before clk's mean in func and up to 55 ps after it in shift,
# behind the test multiplexer, so paths from clk's registers into clk_axi's, its scan path among them, keep
# 80 ps more hold in hand than func mode shows
set_clock_uncertainty -hold [expr {8 + 80}] -from [get_clocks clk] -to [get_clocks clk_axi]

# the internal clock latency of a partition, midway between the early and late clock tree paths of its view,
# at the given slew. A view written from a placed partition has ideal clocks and no such path, so its latency
# is zero; in a view that has them, a clock pin without both stops the stage.
proc internal_latency {pin slew} {
  global view_texts
  set port [get_property $pin liberty_port]
  set file [get_property [get_property $port lib_cell] filename]
  if {![info exists view_texts($file)]} {
    set view [open $file]
    set view_texts($file) [read $view]
    close $view
  }
  set text $view_texts($file)
  if {[string first "_clock_tree_path" $text] < 0} {
    return 0.0
  }
  set start [string first "pin(\"[get_property $port name]\")" $text]
  if {$start < 0} {
    error "clock latency: no pin [get_property $port name] in $file"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start $end]
  set total 0.0
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $kind]
    if {![regexp $pattern $body -> template values]} {
      error "clock latency: no ${kind}_clock_tree_path read for [get_property $port name] in $file"
    }
    set values [split $values ,]
    set slews {0}
    if {$template ne "scalar"} {
      if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template] $text -> slews]} {
        error "clock latency: no slew index for the table template $template in $file"
      }
      set slews [split $slews ,]
    }
    set value [lindex $values end]
    for {set i 1} {$i < [llength $values]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  expr {$total / 2}
}

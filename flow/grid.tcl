add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails along the rows, straps above them
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set below M2
foreach layer $strap_layers {
  lassign $straps($layer) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary
  add_pdn_connect -grid core -layers [list $below $layer] {*}$via_options($layer)
  set below $layer
}
add_pdn_connect -grid core -layers {M1 M2}

# memories: straps across their supply pins
if {[llength $macro_straps]} {
  define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $macro_grid_halo
  lassign $macro_straps width spacing pitch offset
  add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

# partitions: their M6 supply pins join the straps above
if {[info exists partition_masters]} {
  define_pdn_grid -name partitions -macro -cells $partition_masters -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M6 M7} {*}$via_options(M7)
}

pdngen

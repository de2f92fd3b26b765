# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# PDN_STRAPS holds {layer width spacing pitch offset} for each layer above the rails, and
# PDN_CONNECTS the layer pairs that vias join; further words of either go to the command
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $::env(PDN_STRAPS) {
  set options [lassign $strap layer width spacing pitch offset]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$options
}
foreach connect $::env(PDN_CONNECTS) {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# macro grids
# PDN_MACRO_CONNECTS holds {master pattern, layer pairs..}: the macros' own supply pins are
# joined to the straps that cross them
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend masters [$master getName] }
}
set masters [lsort -unique $masters]
set halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
foreach entry $::env(PDN_MACRO_CONNECTS) {
  set pairs [lassign $entry pattern]
  set cells [lsearch -all -inline -glob $masters $pattern]
  if {![llength $cells]} continue
  set name grid_[regsub -all {[^A-Za-z0-9]} $pattern {}]
  define_pdn_grid -macro -cells $cells -name $name -halo $halo -voltage_domains CORE
  foreach pair $pairs {
    add_pdn_connect -grid $name -layers [lrange $pair 0 1] {*}[lrange $pair 2 end]
  }
}

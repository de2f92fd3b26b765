# margins of repair at global route
# GRT_SLEW_MARGIN and GRT_CAP_MARGIN replace the flow's slew and capacitance margins for the repair
# on global-route parasitics alone, where the routes' detours are known, so that placement does not
# buffer every net for the few that detour
foreach name {SLEW_MARGIN CAP_MARGIN} {
  if {[info exists ::env(GRT_$name)]} {
    set ::env($name) $::env(GRT_$name)
    puts "grt_pre: $name $::env($name)"
  }
}

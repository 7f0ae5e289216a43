# Register and macro clock pin slew at the typical corner, where sign-off holds it to 150 ps, on the
# global-route estimate of a database or on a nominal SPEF. The flow itself times slow and fast only.
# DB=<odb> [SPEF=<nominal spef>] SDC=constraints/func.sdc RUN_DIR=<folder> THREADS=2 openroad -no_init -exit scripts/clock_slew_typical.tcl
source flow/common.tcl
source flow/parasitics.tcl

# VIEWS
define_corners typ
read_lef $::tech_lef
read_lef $::cell_lef
foreach lef $::macro_lefs {
  read_lef $lef
}
read_liberty -corner typ $::platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach name $::macro_names {
  read_liberty -corner typ [macro_view $name lib typ_1p20V_25C]
}
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
foreach {layer resistance capacitance} $::layer_rc {
  set_layer_rc -corner typ -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $::via_resistance {
  set_layer_rc -corner typ -via $via -resistance $resistance
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -global_routing
}

# SLEW
set scene [list [sta::find_scene typ]]
set rows {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
  lappend rows [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
}
# The floor of flow/clock_slew.tcl: below release 1.1's 18,429 register and macro clock pins.
if {[llength $rows] < 18300} {
  error "only [llength $rows] clock pins found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over [llength [lsearch -all -exact [lmap row $rows {expr {[lindex $row 0] > 0.150}}] 1]]
puts [format "TYPICAL clock pins %d, over 150 ps %d, worst %.1f ps" [llength $rows] $over [expr {[lindex $rows 0 0] * 1e3}]]
foreach row [lrange $rows 0 19] {
  lassign $row slew pin net
  puts [format "  %7.1f ps  %-70s %s" [expr {$slew * 1e3}] $pin $net]
}

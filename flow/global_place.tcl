source flow/common.tcl
load_stage $run/4_grid.odb

# PLACEMENT
# Routability mode is left out. At 52% it doubled the time of this stage (31 against 14 minutes at 100,000 cells) for 0.3 ns of slack.
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# PORT BUFFERS
# Every port that switches gets its own buffer beside the pin. buffer_ports leaves out scan_mode, which the SDC holds, so that one is buffered by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell $::driver_cell -net [get_nets scan_mode] -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# REPAIR
estimate_parasitics -placement
repair_design

# TIE CELLS
# Synthesis leaves one tie cell of each kind, with thousands of loads (every reset pin of a flop without reset is tied high). Each load now gets its own tie cell beside it, within the kit's fanout limit of 8.
repair_tie_fanout [get_lib_pins */[lindex $::tie_low 0]/[lindex $::tie_low 1]]
repair_tie_fanout [get_lib_pins */[lindex $::tie_high 0]/[lindex $::tie_high 1]]
foreach cell [list [lindex $::tie_low 0] [lindex $::tie_high 0]] {
  foreach inst [get_cells -quiet -filter "ref_name == $cell"] {
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]]
    if {$fanout > 8} {
      error "[get_full_name $inst] still drives $fanout loads"
    }
  }
}

# CHECKS
write_db $run/5_global_place.unchecked.odb
set cells_legal 0
source flow/checks.tcl

# TIMING
source flow/report_timing.tcl
report_groups $run/reports/5_global_place_timing.rpt

write_db $run/5_global_place.odb

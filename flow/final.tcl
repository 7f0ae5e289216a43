source flow/corners.tcl
source flow/parasitics.tcl
source flow/clock_slew.tcl
source flow/sram_slew.tcl
source flow/signal_slew.tcl
load_corners $run/9_3_margin.odb
set_corner_rc
# Read for the checks only. Ports are timed on the extraction, after the SDC is read again.
read_built_constraints

# ANTENNAS
# Each ECO round routes its nets again with one round of diodes, and a rerouted long net can break the rule once more, so diodes and routing are repeated here, ahead of fill, while the count of nets over falls. What is left is reported and judged at sign-off.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set violations [check_antennas]
for {set round 1} {$round <= 3 && $violations} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route -output_drc $run/reports/10_final_drc.rpt -drc_report_iter_step 5 -verbose 1
  set before $violations
  set violations [check_antennas]
  if {$violations >= $before} {
    break
  }
}
check_antennas -report_file $run/reports/10_final_antennas.rpt
puts "ANTENNA nets over their ratio after fill's repair: $violations"

# FILL
# Plain filler cells only. Decap cells break the Metal1 spacing rule next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKS
set cells_legal 1
source flow/checks.tcl

# FINAL VIEWS
write_db $run/final.odb
write_def $run/final.def
write_verilog $run/final.v

# TIMING
extract_scaled $run/final.spef
read_built_constraints
report_corners $run/reports/10_final_clock.rpt
check_clock_pin_slew $run/reports/10_final_clock_slew.rpt
report_sram_input_slew $run/reports/10_final_sram_slew.rpt
report_signal_slew $run/reports/10_final_signal_slew.rpt
source flow/report_timing.tcl
report_groups $run/reports/10_final_timing.rpt

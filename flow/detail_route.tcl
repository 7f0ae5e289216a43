source flow/corners.tcl
source flow/parasitics.tcl
source flow/clock_slew.tcl
load_corners $run/8_global_route.odb
set_corner_rc
# Read for the checks only. Ports are timed on the extraction, after the SDC is read again.
read_built_constraints

# ROUTING
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set route_arguments [list \
  -output_drc $run/reports/9_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# Each round of diodes runs the router again, so one round is made and whatever is left is reported.
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route {*}$route_arguments
}
check_antennas -report_file $run/reports/9_antennas.rpt

# CHECKS
check_placement -verbose
set cells_legal 1
source flow/checks.tcl

# The router's DRC patches live only in the database, so it is written before extraction.
write_db $run/9_detail_route.odb

# TIMING
extract_scaled $run/9_detail_route.spef
read_built_constraints
report_corners $run/reports/9_detail_route_clock.rpt
check_clock_pin_slew $run/reports/9_detail_route_clock_slew.rpt
source flow/report_timing.tcl
report_groups $run/reports/9_detail_route_timing.rpt

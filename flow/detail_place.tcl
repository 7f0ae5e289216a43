source flow/common.tcl
load_stage $run/5_2_spare_cells.odb

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
set cells_legal 1
source flow/checks.tcl

# TIMING
estimate_parasitics -placement
source flow/report_timing.tcl
report_groups $run/reports/6_detail_place_timing.rpt

write_db $run/6_detail_place.odb

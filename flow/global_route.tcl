source flow/corners.tcl
source flow/parasitics.tcl
source flow/clock_slew.tcl
load_corners $run/7_cts.odb
set_corner_rc
# Reports of an earlier run of this stage are removed, so that none is read as this run's.
file delete -force {*}[glob -nocomplain $run/reports/8_*.rpt]

# SRAM ANTENNA DIODES
# The macros' LEFs carry no antenna values, so check_antennas sees neither the gates behind their inputs nor the gates that their outputs drive across the macro edge. Each such pin gets a diode beside it. Clock pins are left out, because their buffers sit close and a diode would add load to the tree.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set targets {}
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lappend targets $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] - x y
      set diode [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "ANTENNA diodes at SRAM pins $diodes"
global_connect
detailed_placement
check_placement -verbose

# LAYERS
# Metal1 is kept mostly for pin access under the rails, and crowding Metal2 slows detailed routing, so the lower layers lose most of their capacity. Metal3 keeps 60%, because at 50% the east mouth of the luma band of the earlier three-row window stack was left with 20 GCells over by one horizontal track, and antenna repair did not finish rerouting around them.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ROUTING
# Timing-driven routing is left out. It recomputed slack at both corners inside every maze pass and had not finished after 12 minutes.
# Congestion is allowed and left to the detailed router, and the report lists any GCell that is over.
global_route -critical_nets_percentage 0 -allow_congestion -congestion_report_file $run/reports/8_congestion.rpt

# HOLD AND ELECTRICAL REPAIR
# Hold and a first electrical pass run on placement parasitics, because with global-route ones the router rerouted the congested nets after every inserted hold buffer. Incremental routing starts first, so that it follows every new net, and the changed nets are routed once at the end.
estimate_parasitics -placement
read_built_constraints
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental -critical_nets_percentage 0 -allow_congestion -congestion_report_file $run/reports/8_congestion_hold.rpt

# SETUP AND ELECTRICAL REPAIR
# Long nets around the macros are estimated here from their global routes, with sign-off's capacitance factor at each corner, and repaired before detailed routing. The margins on slew and capacitance cover the gap between these estimates and extraction, and keep every SRAM input well inside its characterized transition, where its setup time is small. Setup is repaired with margin, and against the tighter port budgets of the late I/O change.
estimate_parasitics -global_routing
report_corners $run/reports/8_global_route_before_repair_clock.rpt

# CLOCK PIN SLEW
# Register and macro clock pins over the limit on their global routes get a buffer beside them (flow/clock_slew.tcl), ahead of the setup repair, so that it sees their new latency.
check_clock_pin_slew $run/reports/8_global_route_clock_slew_before_repair.rpt
global_route -start_incremental
repair_clock_pin_slew
detailed_placement
global_route -end_incremental -critical_nets_percentage 0 -allow_congestion -congestion_report_file $run/reports/8_congestion_clock.rpt
estimate_parasitics -global_routing
read_built_constraints
set_revised_port_budgets
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2
detailed_placement
global_route -end_incremental -critical_nets_percentage 0 -allow_congestion -congestion_report_file $run/reports/8_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $run/reports/8_antennas.rpt

# TIMING
# Timed before the checks, because the routes that the estimate needs were gone after them. The stage report is against the base constraints, and the port paths then against the revised budgets.
estimate_parasitics -global_routing
read_built_constraints
report_corners $run/reports/8_global_route_clock.rpt
source flow/report_timing.tcl
report_groups $run/reports/8_global_route_timing.rpt
set_revised_port_budgets
report_port_margin $run/reports/8_global_route_port_margin.rpt
if {[check_clock_pin_slew $run/reports/8_global_route_clock_slew.rpt]} {
  error "clock pins over [expr {$::clock_pin_slew_limit * 1e3}] ps at the slow corner after repair"
}

# CHECKS
set cells_legal 1
source flow/checks.tcl

write_db $run/8_global_route.odb

source flow/corners.tcl
load_corners $run/7_cts.odb
read_built_constraints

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
# Metal1 is kept mostly for pin access under the rails, and crowding Metal2 slows detailed routing, so the lower layers lose most of their capacity. Metal3 keeps 60%, because at 50% the east mouth of the luma band was left with 20 GCells over by one horizontal track, and antenna repair did not finish rerouting around them.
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

# REPAIR
# Only hold and electrical repair run here, because setup met after the tree and setup repair on routed parasitics is slow at this size. Both work on placement parasitics, because with routed ones the router rerouted the congested nets after every inserted buffer. Incremental routing starts first, so that it follows every new net, and the changed nets are routed once at the end.
estimate_parasitics -placement
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental -critical_nets_percentage 0 -allow_congestion -congestion_report_file $run/reports/8_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $run/reports/8_antennas.rpt

# TIMING
# Timed before the checks, because the routes that the estimate needs were gone after them.
estimate_parasitics -global_routing
report_corners $run/reports/8_global_route_clock.rpt
source flow/report_timing.tcl
report_groups $run/reports/8_global_route_timing.rpt

# CHECKS
set cells_legal 1
source flow/checks.tcl

write_db $run/8_global_route.odb

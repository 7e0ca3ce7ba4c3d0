# Global route with repair and antenna check
source flow/backend.tcl
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
read_db $out/cts.odb
read_tree_mode full
set_wire_parasitics
set_dont_use $dont_use
file mkdir $out/reports

# global route
# Signals stay on M2 to M7 (M1 only for pin access) and clocks on M4 to M7. The M2 reduction keeps
# room for the detailed router's pin access in the dense rows.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.25
pin_access

# Leaf clock nets take the signal layers, and without a resistance cost the router puts them on M2 and
# M3. In run 7 a 47 um leaf came out at 53 ps of wire delay on them (10 ps estimated at the tree) and the
# core tree's skew rose from 82 to 204 ps; with the cost, clock and critical nets go to the upper layers.
global_route -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $out/reports/congestion.rpt -verbose

# repair with global-route parasitics
# The switch and the test muxes are held by dont_touch against resizing, which also stops a buffer in
# front of their pins (RSZ-3006); the hold is lifted from their gates for this repair, as in the shift
# step of the tree. The incremental route starts before the edits, so that it reroutes the nets they
# change.
set clock_cells [get_cells {u_clock_switch/u_*_gate u_hif_mux/u_*_gate u_cfg_mux/u_*_gate}]
# Routed slews came out up to 14% over the global-route estimate in run 9 (31 pins over 320 ps at SS,
# worst 364 ps), so the design repair aims 20% under the limit. The timing repair's buffer removal and
# hold buffers left 18 nets over the limit on run 43's global route (up to 530 ps at SS, and 484 ps
# once routed), which a second design repair after it cleared, with setup from -17.4 to -4.0 ps. Setup
# is repaired 20 ps beyond the target, because detailed routing took run 43 from -17.4 to -48.0 ps.
set route_setup_margin_ps 20
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  unset_dont_touch $clock_cells
  repair_design -slew_margin 20 -cap_margin 10
  set_dont_touch $clock_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_design_$round.rpt

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin_ps
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_timing_$round.rpt
}
check_placement -verbose

# antennas
# The kit's technology LEF has no antenna rules and no diode cell, so any violation is mended by layer
# jumpers alone.
if {[check_antennas -report_file $out/reports/antenna_global.log]} {
  repair_antennas -jumper_only -iterations 3
  check_antennas -report_file $out/reports/antenna_global.log
}

estimate_parasitics -global_routing
puts [format "route: global full wns %.1f tns %.1f hold %.1f" \
  [expr {1e12 * min(0, [sta::worst_slack_cmd max])}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
write_db $out/global_route_full.odb

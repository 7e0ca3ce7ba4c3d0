# Hold repair in shift mode on the global routes
source flow/backend.tcl
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
read_db $out/global_route_full.odb
read_tree_mode shift
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.25
file mkdir $out/reports

# In shift mode the capture paths between the domains are timed, and the tree step repaired their hold
# at placement only. Routed, run 9 missed hold at FF by up to 42.3 ps on them (78 endpoints, from the
# core's Gray pointers into the ck_hif synchronisers), so they are repaired again on the global routes.
estimate_parasitics -global_routing
puts [format "route: shift before repair wns %.1f hold %.1f" \
  [expr {1e12 * min(0, [sta::worst_slack_cmd max])}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
# A second pass takes what legalization and the rerouted nets of the first one left (-4.1 ps after one
# pass on run 9's routes).
for {set pass 0} {$pass < 2} {incr pass} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin_ps
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_shift.rpt
  estimate_parasitics -global_routing
  if {[sta::worst_slack_cmd min] >= 0} break
}
check_placement -verbose

estimate_parasitics -global_routing
puts [format "route: global shift wns %.1f tns %.1f hold %.1f" \
  [expr {1e12 * min(0, [sta::worst_slack_cmd max])}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
write_guides $out/route.guide
write_db $out/global_route.odb

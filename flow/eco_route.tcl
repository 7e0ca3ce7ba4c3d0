# Detailed route of the ECO round, from its global routes
source flow/backend.tcl
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
read_db $out/eco_global.odb
read_tree_mode full
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $out/reports

# detailed route
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
set repairs 0
while {[check_antennas -report_file $out/reports/antenna_eco.log] && $repairs < 3} {
  repair_antennas -jumper_only
  detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
  incr repairs
}
set violations 0
if {[file exists $out/reports/eco_drc.rpt]} {
  set report [open $out/reports/eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "eco: detailed, $violations router violations left"
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# The database is written ahead of extraction, because the extractor rewrites every wire of the
# database as ordered paths and drops the router's patches (a DEF of run 11's routed database had
# 116,487 patch shapes before extract_parasitics and none after), which left run 10's and run 11's
# final layouts with V1 enclosure and corner spacing errors on M2 and M3.
write_db $out/eco.odb

# timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/reports/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/reports/eco.spef
}
puts [format "eco: after wns %.1f tns %.1f hold %.1f" \
  [expr {1e12 * min(0, [sta::worst_slack_cmd max])}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

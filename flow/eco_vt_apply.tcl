# Applies the chosen flavour swaps to the routed database, then times it on extracted parasitics
source flow/backend.tcl
read_db $out/eco.odb
set db [ord::get_db]
set block [ord::get_db_block]

set file [open $out/reports/eco_vt_swaps.txt]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  if {[catch {llength $line} length] || $length != 2} {
    error "eco_vt_swaps.txt: unparsed line '$line'"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_vt_swaps.txt: no instance $name or master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "swap of $name to $master_name refused"
  }
  incr count
}
close $file
puts "vt: $count swaps applied"

# The database is written ahead of extraction, which rewrites the routed wires (see flow/eco_route.tcl).
write_db $out/eco_vt.odb

read_tree_mode full
set_wire_parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/reports/eco_vt.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/reports/eco_vt.spef
}
puts [format "vt: applied, wns %.1f tns %.1f hold %.1f" \
  [expr {1e12 * min(0, [sta::worst_slack_cmd max])}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Timing at each corner, clock insertion and skew of one stage after the tree, in one mode
source flow/backend.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $out/$stage.odb
read_tree_mode $mode
set_wire_parasitics

# parasitics: placement estimate before routing, extraction after
# The extracted SPEF is read for each corner, because a single read left the fast corner's hold a few
# ps away from sign-off.
if {[string match cts* $stage]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/reports/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/reports/$stage.spef
  }
}
file mkdir $out/reports
set report [open $out/reports/${stage}_$mode.timing w]

# slack by corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set line [format "report: %s %s %s wns %.1f tns %.1f hold %.1f" $stage $mode $corner \
    [expr {1e12 * min(0, $setup)}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * $hold}]]
  puts $line
  puts $report $line
}

# clock insertion and skew
# Insertion is the latest rising arrival at a register of the domain, switch and test mux included;
# skew is the spread of the arrivals over its flops. The switch's own flops and the select register
# sit on the raw clock ports, outside every tree.
proc rising_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      dict set found $clock [expr {1e12 * [$path arrival]}]
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set arrivals {}
set block [ord::get_db_block]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$block findBTerm [clock_root [sta::sta_to_db_pin $pin]]] ne "NULL"} continue
  set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "flops"}]
  dict for {clock arrival} [rising_arrivals $pin] {
    dict lappend arrivals $clock $kind [list $arrival [get_full_name $pin]]
  }
}
dict for {clock groups} $arrivals {
  set flops {}
  set macros {}
  foreach {kind entry} $groups {
    lappend $kind $entry
  }
  if {![llength $flops]} continue
  set flops [lsort -real -index 0 $flops]
  set macros [lsort -real -index 0 $macros]
  set insertion [lindex [lsort -real -index 0 [concat $flops $macros]] end 0]
  set line [format "clock: %s %s %s %d flops insertion %.0f ps skew %.0f ps" $stage $mode $clock [llength $flops] \
    $insertion [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]]
  if {[llength $macros]} {
    append line [format ", %d macro pins at %.0f to %.0f ps" [llength $macros] [lindex $macros 0 0] [lindex $macros end 0]]
  }
  puts $line
  puts $report $line
  puts $report "  earliest [lindex $flops 0 1] [format %.0f [lindex $flops 0 0]]"
  puts $report "  latest [lindex $flops end 1] [format %.0f [lindex $flops end 0]]"
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/reports/${stage}_$mode.setup
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/${stage}_$mode.hold
report_check_types -max_slew -max_capacitance -violators > $out/reports/${stage}_$mode.electrical

# Timing of a layout in one mode on extracted parasitics: the whole design, the predictor's registers
# and the endpoints on the ECO's changed nets
source flow/backend.tcl
read_db $::env(REPORT_DB)
read_tree_mode $::env(MODE)
set block [ord::get_db_block]
set_wire_parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(REPORT_OUT)].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
proc worst {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# data inputs of the predictor's registers, found by name in the database
set predictor {}
foreach inst [$block getInsts] {
  if {[string match {u_predictor\\/*_reg} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend predictor [get_pins "[$inst getName]/D"]
  }
}
# endpoints on the changed nets, and both ends of every flop on a changed clock leaf
set endpoints {}
set leaf_pins {}
set file [open $::env(ECO_CHANGED)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      foreach end {D QN} {
        if {[$inst findITerm $end] ne "NULL"} {
          lappend leaf_pins [get_pins "[$inst getName]/$end"]
        }
      }
    } else {
      lappend endpoints [get_pins "[$inst getName]/$pin"]
    }
  }
}
close $file

set report [open $::env(REPORT_OUT) w]
puts $report [format "report: %s wns %.1f tns %.1f hold %.1f" $::env(MODE) \
  [expr {1e12 * min(0, [sta::worst_slack_cmd max])}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $report [format "report: %s predictor registers setup %.1f hold %.1f on %d pins" $::env(MODE) \
  [worst $predictor slack_max] [worst $predictor slack_min] [llength $predictor]]
puts $report [format "report: %s changed-net endpoints setup %.1f hold %.1f on %d pins" $::env(MODE) \
  [worst $endpoints slack_max] [worst $endpoints slack_min] [llength $endpoints]]
puts $report [format "report: %s flops on changed clock leaves setup %.1f hold %.1f on %d pins" $::env(MODE) \
  [worst $leaf_pins slack_max] [worst $leaf_pins slack_min] [llength $leaf_pins]]
close $report
file delete $spef

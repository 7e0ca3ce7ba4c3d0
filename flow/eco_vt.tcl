# Threshold-voltage swaps on the routed database, one mode a session: a faster flavour on cells of the
# setup paths, a slower one on cells of the hold paths. The flavours of a cell share every pin and
# obstruction shape and differ only in the implant layer, so no wire changes.
source flow/backend.tcl
set mode $::env(MODE)
read_db $out/eco.odb
read_tree_mode $mode
set_wire_parasitics
set block [ord::get_db_block]

# swaps chosen in the modes before this one
set swaps {}
if {[file exists $out/reports/eco_vt_swaps.txt]} {
  set file [open $out/reports/eco_vt_swaps.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    if {[catch {llength $line} length] || $length != 2} {
      error "eco_vt_swaps.txt: unparsed line '$line'"
    }
    dict set swaps {*}$line
  }
  close $file
}

# Cells are swapped in the database, whose callbacks keep the timing graph in step.
proc swap {name master} {
  set inst [$::block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL" || ![$inst swapMaster $cell]} {
    error "no swap of $name to $master"
  }
}
dict for {name master} $swaps {
  swap $name $master
}

file mkdir $out/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/reports/eco_vt_$mode.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/reports/eco_vt_$mode.spef
}

proc setup_ps {} { expr {1e12 * [sta::worst_slack_cmd max]} }
proc hold_ps {} { expr {1e12 * [sta::worst_slack_cmd min]} }
proc electrical {file_name} {
  report_check_types -max_slew -max_capacitance -violators > $file_name
  set file [open $file_name]
  set count [regexp -all {VIOLATED} [read $file]]
  close $file
  return $count
}
puts [format "vt: %s, before wns %.1f hold %.1f, %d swaps read, %d slew and capacitance violations" $mode \
  [setup_ps] [hold_ps] [dict size $swaps] [electrical $out/reports/eco_vt_${mode}_before.electrical]]

proc flavour_step {master steps} {
  foreach {from to} $steps {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Cells on the paths below a slack, with the flavour one step faster or slower. Flops, latches, clock
# gates, macros and dont_touch cells (clock tree, spares) keep theirs: a flop of another flavour loads
# its clock net differently, and on run 43's routed database that moved hold elsewhere by 9 ps.
proc path_cells {delay slack_ps steps} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max [expr {$slack_ps * 1e-12}]] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$inst getName]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG|DLL|DHL|TAP|FILL|DECAP)} $master]} continue
      set to [flavour_step $master $steps]
      if {$to ne ""} {
        dict set cells $name [list $master $to]
      }
    }
  }
  return $cells
}

# Undoes the swaps of a batch that lie on paths below a slack of the other kind.
proc undo_on {batch delay slack_ps} {
  set undone 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max [expr {$slack_ps * 1e-12}]] {
    foreach pin [[$path_end path] pins] {
      set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      if {[dict exists $batch $name]} {
        swap $name [lindex [dict get $batch $name] 0]
        dict unset batch $name
        incr undone
      }
    }
  }
  return [list $batch $undone]
}

# Setup is taken to 10 ps and hold to 2 ps where the cells allow; a swap for one stays only while the
# other keeps 4 ps and 2 ps. A cell changes at most one flavour step a round.
set setup_target_ps 10.0
set setup_floor_ps 4.0
set hold_target_ps 2.0
set hold_floor_ps 2.0
set changed_total 0
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  if {[setup_ps] < $setup_target_ps} {
    set batch [path_cells max $setup_target_ps {_R _L _L _SL}]
    dict for {name swap} $batch {
      swap $name [lindex $swap 1]
    }
    lassign [undo_on $batch min $hold_floor_ps] batch undone
    dict for {name swap} $batch {
      dict set swaps $name [lindex $swap 1]
    }
    incr changed [dict size $batch]
    puts [format "vt: %s, round %d, setup: %d faster, %d undone, wns %.1f hold %.1f" \
      $mode $round [dict size $batch] $undone [setup_ps] [hold_ps]]
  }
  if {[hold_ps] < $hold_target_ps} {
    set batch [path_cells min $hold_target_ps {_SL _L _L _R}]
    dict for {name swap} $batch {
      swap $name [lindex $swap 1]
    }
    lassign [undo_on $batch max $setup_floor_ps] batch undone
    dict for {name swap} $batch {
      dict set swaps $name [lindex $swap 1]
    }
    incr changed [dict size $batch]
    puts [format "vt: %s, round %d, hold: %d slower, %d undone, wns %.1f hold %.1f" \
      $mode $round [dict size $batch] $undone [setup_ps] [hold_ps]]
  }
  incr changed_total $changed
  if {!$changed} break
}

set file [open $out/reports/eco_vt_swaps.txt w]
dict for {name master} $swaps {
  puts $file [list $name $master]
}
close $file
set electrical [electrical $out/reports/eco_vt_$mode.electrical]
puts [format "vt: %s, after wns %.1f tns %.1f hold %.1f, %d swaps, %d changed in this mode" $mode [setup_ps] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] [hold_ps] [dict size $swaps] $changed_total]
puts "vt: $mode, $electrical slew and capacitance violations"

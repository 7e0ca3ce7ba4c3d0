# Prefetch disable: hold in shift mode at FF on the new crossing and scan nets
# The changed nets carry no wires here, so they count with pin loads only and their delays can only
# grow once routed. Only new cells and changed nets may be repaired; every other cell and net is held.
source flow/backend.tcl
read_db $out/placed.odb
read_tree_mode shift
foreach corner {slow fast} {
  read_spef -corner $corner $out/placed.spef
}
set_dont_use $dont_use
set block [ord::get_db_block]

proc read_list {path} {
  set file [open $path]
  set items [split [string trim [read $file]] "\n"]
  close $file
  return $items
}
set changed [read_list $out/placed_nets.txt]
set added [read_list $out/placed_cells.txt]
set new_cells {}
foreach name $added {
  dict set new_cells $name 1
}
set changed_nets {}
foreach name $changed {
  dict set changed_nets $name 1
}

# endpoints of the changed nets
set endpoints {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
      lappend endpoints [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
puts [format "eco: shift hold before repair %.1f ps on %d endpoints of changed nets, %.1f ps in the design" \
  [worst_hold $endpoints] [llength $endpoints] [expr {1e12 * [sta::worst_slack_cmd min]}]]
foreach pin $endpoints {
  report_checks -path_delay min -to $pin -format end -corner fast
}

# hold repair
# Cells with a pin on a changed net stay free, because a held cell's pins can't be rewired.
set free $new_cells
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set free [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_ps

# buffers into free sites, start cells locked
set status {}
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend buffers $inst
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
global_route -end_incremental
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# nets that the repair changed join the changed list and lose their wires
set names [lmap inst $buffers {$inst getName}]
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![dict exists $changed_nets [$net getName]]} {
      dict set changed_nets [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts [format "eco: shift hold after repair %.1f ps on the changed nets, %d buffers" [worst_hold $endpoints] [llength $buffers]]
set list [open $out/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed_nets]] "\n"]
close $list
set list [open $out/added_cells.txt w]
puts $list [join [concat $added $names] "\n"]
close $list
write_db $out/hold.odb

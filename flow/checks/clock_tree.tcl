# Clock insertion, skew and clock-path slew of one mode at the slow, fast and typical corners
set database $::env(CHECK_DB)
set mode $::env(MODE)
set report_dir $::env(CHECK_OUT)
set corners {slow fast typical}

# typical corner beside the flow's two
rename define_corners define_corners_flow
proc define_corners {args} {
  define_corners_flow {*}$args typical
}
source flow/backend.tcl
rename define_corners {}
rename define_corners_flow define_corners
foreach lib [concat [liberty_files TT $flavours] $macro_libs] {
  read_liberty -corner typical $lib
}

# clock-path transition limits
# Every limit that the SDC puts on a clock's own path is recorded as it is set, whether it was given
# with -clock_path or on the clock alone, which covers both paths.
set slew_limits {}
rename sta::set_slew_limit_clk sta::set_slew_limit_clk_held
proc sta::set_slew_limit_clk {clock transition path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [sta::get_name $clock]
    if {![dict exists $::slew_limits $name] || $slew < [dict get $::slew_limits $name]} {
      dict set ::slew_limits $name $slew
    }
  }
  sta::set_slew_limit_clk_held $clock $transition $path_type $min_max $slew
}

read_db $database
read_tree_mode $mode
set_wire_parasitics
set block [ord::get_db_block]

# parasitics: extraction once detailed-routed, else the global routes or the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
file mkdir $report_dir
if {$routed} {
  # The SPEF is read back once for each corner, as in the flow's timing report, where a single read
  # left the fast corner a few ps away from sign-off.
  set parasitics extracted
  set spef $report_dir/clock_$mode.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
} elseif {[grt::have_routes]} {
  set parasitics "global route estimate"
  estimate_parasitics -global_routing
} else {
  set parasitics "placement estimate"
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# rising arrival of each clock at a pin, by corner
proc rising_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      dict set found $corner $clock [expr {1e12 * [$path arrival]}]
    }
  }
  $paths finish
  return $found
}

# sinks by corner, tree and clock
# A sink's tree is named by the switch or test mux at its root. The switch's own flops sit on the raw
# clock ports, outside every tree.
set trees {u_clock_switch core u_hif_mux hif u_cfg_mux cfg}
set sinks {}
set untreed 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set root [clock_root [sta::sta_to_db_pin $pin]]
  if {[$block findBTerm $root] ne "NULL"} {
    incr untreed
    continue
  }
  regexp {^[^\\/]+} $root top
  set tree [expr {[dict exists $trees $top] ? [dict get $trees $top] : $root}]
  set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "flops"}]
  dict for {corner clocks} [rising_arrivals $pin] {
    dict for {clock arrival} $clocks {
      dict lappend sinks [list $corner $tree $clock] $kind [list $arrival [get_full_name $pin]]
      dict lappend sinks [list $corner all $clock] $kind [list $arrival [get_full_name $pin]]
    }
  }
}

set report [open $report_dir/clock_$mode.rpt w]
puts $report "database: $mode $database, $parasitics, late arrivals with the SDC's derates, $untreed switch flops on the clock ports left out"

# insertion and skew
# A clock that reaches more than one tree (ck_tst in shift mode) gets a line for all its flops together.
foreach corner $corners {
  foreach key [lsort [dict keys $sinks [list $corner *]]] {
    lassign $key corner tree clock
    set flops {}
    set macros {}
    foreach {kind entry} [dict get $sinks $key] {
      lappend $kind $entry
    }
    if {$tree eq "all"} {
      if {[llength [dict keys $sinks [list $corner * $clock]]] < 3} continue
    }
    set flops [lsort -real -index 0 $flops]
    set macros [lsort -real -index 0 $macros]
    set latest [lindex [lsort -real -index 0 [concat $flops $macros]] end]
    set line [format "clock: %s %s %s %s flops %d insertion %.1f skew %.1f" $mode $corner $tree $clock \
      [llength $flops] [lindex $latest 0] [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]]
    if {[llength $macros]} {
      append line [format " macros %d from %.1f to %.1f" [llength $macros] [lindex $macros 0 0] [lindex $macros end 0]]
    }
    append line " latest [lindex $latest 1] earliest [lindex $flops 0 1]"
    puts $report $line
  }
}

# clock-path slew
# Every pin that carries the clock in this mode is measured, from the port through buffers, clock gates,
# the switch and the test muxes to the register clock pins. Pins behind a gate that the mode holds closed
# belong to the clock that passes instead.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc carries {pin clock} {
  return [expr {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]}]
}
proc tree_pins {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set found {}
  set drivers [list $source]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      lappend found $driver
      set pins [$driver connected_pin_iterator]
      while {[$pins has_next]} {
        set load [$pins next]
        if {![$load is_load] || [$load is_top_level_port] || ![carries $load $clock]} continue
        lappend found $load
        set cell [$load instance]
        if {[dict exists $::registers [get_full_name $cell]]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[carries $output $clock]} {
            lappend next $output
          }
        }
      }
      $pins finish
    }
    set drivers [lsort -unique $next]
  }
  return [lsort -unique $found]
}
if {![dict size $slew_limits]} {
  puts $report "slew: $mode none"
}
dict for {clock limit} $slew_limits {
  set pins [tree_pins $clock]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
          set slew [$vertex slew_scenes_string $transition [list $scene] max 0 3]
          if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
        }
      }
    }
    puts $report [format "slew: %s %s %s limit %.1f worst %.1f pins %d at %s" $mode $corner $clock \
      [expr {1e12 * $limit}] $worst [llength $pins] $worst_pin]
  }
}
close $report

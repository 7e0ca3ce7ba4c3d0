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
set sink_pins [all_registers -clock_pins]

# The write clocks of the register files have setup and hold checks but no clock-to-output arc, so the
# timer doesn't count them as register clock pins. Every macro input that carries a clock is a sink.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] && ![get_property $pin is_register_clock]} {
      lappend sink_pins $pin
    }
  }
}

set sinks {}
set untreed 0
foreach pin $sink_pins {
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
# Skew is the spread over every sink of the tree, flops, latches and macro clock pins alike. The flops'
# own spread and the macro pins' span are printed beside it.
# A clock that reaches more than one tree (ck_tst in shift mode) gets a line for all its sinks together.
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
    set every [lsort -real -index 0 [concat $flops $macros]]
    set earliest [lindex $every 0]
    set latest [lindex $every end]
    set line [format "clock: %s %s %s %s flops %d" $mode $corner $tree $clock [llength $flops]]
    if {[llength $flops]} {
      append line [format " from %.1f to %.1f" [lindex $flops 0 0] [lindex $flops end 0]]
    }
    append line [format " macros %d" [llength $macros]]
    if {[llength $macros]} {
      append line [format " from %.1f to %.1f" [lindex $macros 0 0] [lindex $macros end 0]]
    }
    append line [format " insertion %.1f skew %.1f latest %s earliest %s" [lindex $latest 0] \
      [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $latest 1] [lindex $earliest 1]]
    puts $report $line
  }
}

# clock-path slew
# Every pin that carries a clock in this mode is measured, from the port through port buffers, the switch,
# the test muxes, clock gates and tree buffers to the clock pins of flops, latches and macros. A pin counts
# for every tree whose sinks lie below it, so the port side of ck_tst counts for all three trees in shift
# mode. A pin with no sink below it (the clock pin of a gate that the mode holds closed) counts for the
# trees of the pin that drives it. The switch's own flops count for the core tree.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc carries {pin clock} {
  return [expr {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]}]
}

proc sink_tree {pin} {
  set root [clock_root [sta::sta_to_db_pin $pin]]
  set name $root
  if {[$::block findBTerm $root] ne "NULL"} {
    set name [get_full_name [get_cells -of_objects $pin]]
  }
  regexp {^[^\\/]+} $name top
  return [expr {[dict exists $::trees $top] ? [dict get $::trees $top] : $root}]
}

# pins of a clock from its port, each with its trees and whether it is a sink
proc tree_pins {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set order {}
  set parent {}
  set children [dict create $source {}]
  set sinks {}
  set level [list $source]
  while {[llength $level]} {
    set next {}
    foreach pin $level {
      lappend order $pin
      set found {}
      if {[$pin is_top_level_port] || [get_property $pin direction] eq "output"} {
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
          set load [$pins next]
          if {[$load is_load] && ![$load is_top_level_port] && [carries $load $clock]} {
            lappend found $load
          }
        }
        $pins finish
      } else {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $::registers [get_full_name $cell]]} {
          if {[get_property $pin is_register_clock]} {
            dict set sinks $pin [sink_tree $pin]
          }
        } else {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[carries $output $clock]} {
              lappend found $output
            }
          }
        }
      }
      foreach child $found {
        if {[dict exists $children $child]} continue
        dict set children $child {}
        dict set parent $child $pin
        dict lappend children $pin $child
        lappend next $child
      }
    }
    set level $next
  }

  set trees {}
  foreach pin [lreverse $order] {
    if {[dict exists $sinks $pin]} {
      dict set trees $pin [list [dict get $sinks $pin]]
      continue
    }
    set below {}
    foreach child [dict get $children $pin] {
      lappend below {*}[dict get $trees $child]
    }
    dict set trees $pin [lsort -unique $below]
  }
  foreach pin $order {
    if {![llength [dict get $trees $pin]] && [dict exists $parent $pin]} {
      dict set trees $pin [dict get $trees [dict get $parent $pin]]
    }
  }

  set result {}
  foreach pin $order {
    lappend result [list $pin [dict get $trees $pin] [dict exists $sinks $pin]]
  }
  return $result
}

proc worst_slew {pin scene} {
  set worst ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set slew [$vertex slew_scenes_string $transition [list $scene] max 0 3]
      if {[string is double -strict $slew] && ($worst eq "" || $slew > $worst)} {
        set worst $slew
      }
    }
  }
  return $worst
}

# slew of every clock pin by corner, and the worst pin and worst sink of each tree and clock
# The project's own limit is applied by the judge, not set in the SDC. A clock-path limit that the SDC
# does set is written beside each of its clock's lines, so that the judge holds every corner to it too.
set scenes [lmap corner $corners {sta::find_scene $corner}]
foreach clock [lsort [lmap found [all_clocks] {get_full_name $found}]] {
  set clock_pins [tree_pins $clock]
  set sdc_limit none
  if {[dict exists $slew_limits $clock]} {
    set sdc_limit [format %.1f [expr {1e12 * [dict get $slew_limits $clock]}]]
  }
  foreach corner $corners scene $scenes {
    set counts {}
    set worst {}
    set worst_sink {}
    foreach entry $clock_pins {
      lassign $entry pin pin_trees is_sink
      set slew [worst_slew $pin $scene]
      dict lappend slews $pin $corner [expr {$slew eq "" ? "-" : [format %.1f $slew]}]
      foreach tree $pin_trees {
        dict incr counts [list $tree pins]
        if {$is_sink} {
          dict incr counts [list $tree sinks]
        }
        if {$slew eq ""} continue
        if {![dict exists $worst $tree] || $slew > [lindex [dict get $worst $tree] 0]} {
          dict set worst $tree [list $slew [get_full_name $pin]]
        }
        if {$is_sink && (![dict exists $worst_sink $tree] || $slew > [lindex [dict get $worst_sink $tree] 0])} {
          dict set worst_sink $tree [list $slew [get_full_name $pin]]
        }
      }
    }
    foreach tree [lsort [dict keys $worst_sink]] {
      puts $report [format "slew: %s %s %s %s worst %.1f at %s sink %.1f at %s pins %d sinks %d sdc %s" \
        $mode $corner $tree $clock {*}[dict get $worst $tree] {*}[dict get $worst_sink $tree] \
        [dict get $counts [list $tree pins]] [dict get $counts [list $tree sinks]] $sdc_limit]
    }
  }

  # every pin of the trees that have sinks
  foreach entry $clock_pins {
    lassign $entry pin pin_trees is_sink
    set pin_trees [lmap tree $pin_trees {expr {[dict exists $worst_sink $tree] ? $tree : [continue]}}]
    if {![llength $pin_trees]} continue
    puts $report [format "slew pin: %s %s %s %s %s at %s" $mode [join $pin_trees ,] $clock \
      [expr {$is_sink ? "sink" : "inner"}] [join [dict get $slews $pin] " "] [get_full_name $pin]]
  }
  unset -nocomplain slews
}
close $report

# ECO round on the routed database: incremental repair on extracted parasitics, then the changed nets
# routed again

# typical corner beside the flow's two, for the clock trees' slew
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
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "full"}]
# the routed database after the shift-mode hold repair of flow/eco_shift.tcl
read_db $out/eco_shift.odb
read_tree_mode $mode
set_wire_parasitics
# The repair may size scan flops here: on run 13's routed database the worst path starts at an SDFHx1
# whose output drives 9 loads at 233 ps of slew, and SDFHx4 takes that path from -48.5 to +33.5 ps.
set_dont_use [concat [lsearch -all -inline -not -exact $dont_use SDF*] SDFL*]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# parasitics extracted from the routed wires, read for each corner as in the timing reports
file mkdir $out/reports
proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/reports/eco.spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::out/reports/eco.spef
  }
}
extract
puts [format "eco: before wns %.1f tns %.1f hold %.1f" \
  [expr {1e12 * min(0, [sta::worst_slack_cmd max])}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Pins of every net with their cells' masters and places, to find the nets that the repair touches.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# repair
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.25
set before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# clock tree drivers sized on the routed trees
# This runs here, in the last session that still has the routed wires: the incremental global route
# removes the wires of the nets that it routes again, and a later session would time the trees
# without them (75 ps early at SS on release 1.2's ck_hif tree).
source flow/eco_clock.tcl

# Only the switch's and the test muxes' gates are freed for repair: the NOR gates and inverters of their
# output stages keep the sizes that balance the clock's rise and fall.
set clock_cells [get_cells {u_clock_switch/u_*_gate u_hif_mux/u_*_gate u_cfg_mux/u_*_gate}]
unset_dont_touch $clock_cells
# The reroute below moves wires, so slew keeps the global route's margin: without it, two pins of run
# 11b came out of the reroute over the limit (333.6 and 323.2 ps on a way's read data).
repair_design -slew_margin 20 -cap_margin 10
set_dont_touch $clock_cells
# Buffer removal is left out: on run 10's routed database it crashed the resizer (signal 11 in
# UnbufferMove while it estimated slews on extracted parasitics), and an ECO keeps the buffers anyway.
# The reroute routes every net again, which moved the worst slack by 30 to 50 ps in runs 11, 11b and
# 13, so setup is repaired with a margin. With 20 ps (4e6c850 on run 13's routed database) the repair
# reached +20.1 ps and the reroute left one endpoint at -3.9 ps (u_lookup/l0_entry[2][50], 24 ps
# lost) and the next ones at +0.7 and +5.8 ps, so the margin covers that loss with 6 ps to spare.
set eco_setup_margin_ps 30
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps

# Only new and resized cells move: the others are locked while the rows are legalized.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# The detailed router can't take a routed database and reroute only the changed nets: in run 8 it
# routed every net from its guide over the old wires, which went from 0 to 2.3 million violations and
# ended in a connectivity error. So every signal and clock wire is removed, the changed nets get new
# guides, and the whole design is routed again from the guides.
set after [net_pins $block]
set touched 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  incr touched
}
puts "eco: $touched nets changed by the repair"
# nets that the shift-mode repair changed
set count [open $out/reports/eco_shift_nets.txt]
set shift_touched [string trim [read $count]]
close $count
if {![string is integer -strict $shift_touched]} {
  error "eco_shift_nets.txt holds no count: '$shift_touched'"
}
incr touched $shift_touched
puts "eco: $touched nets changed in both modes"
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt
if {$touched} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
}

# The reroute runs in a session of its own (flow/eco_route.tcl). With no change the routed database
# stands as it is, because this session's extraction has rewritten its wires without the router's
# patches.
if {$touched} {
  write_db $out/eco_global.odb
} else {
  file copy -force $out/routed.odb $out/eco.odb
}

# ECO round on the final database: incremental repair, then the changed nets routed again
source flow/backend.tcl
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "full"}]
read_db $out/final.odb
read_tree_mode $mode
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# parasitics: sign-off's own extraction when there is one, so that repair sees sign-off's slack
set signoff_parasitics build/signoff/atp/parasitics
if {[file exists $signoff_parasitics/slow.spef] && [file exists $signoff_parasitics/fast.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $signoff_parasitics/$corner.spef
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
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
remove_fillers
set before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set clock_cells [get_cells {u_clock_switch/u_* u_hif_mux/u_* u_cfg_mux/u_*}]
unset_dont_touch $clock_cells
repair_design
set_dont_touch $clock_cells
repair_timing -setup -setup_margin $setup_margin_ps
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

# Wires of every net whose pins changed are removed, so that the router connects them afresh.
set after [net_pins $block]
set touched 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt

# route and fill
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
set repairs 0
while {[check_antennas -report_file $out/reports/antenna_eco.log] && $repairs < 3} {
  repair_antennas -jumper_only
  detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
  incr repairs
}
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v

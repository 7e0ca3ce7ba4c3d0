# Prefetch disable: the new cells placed and connected on release 1.2's routed database
# Every cell of the start database stays where it is. Fill is taken out here and put back by
# eco/fill.tcl, around the new cells, so that the cells here and those of the hold repair find room.
source flow/backend.tcl
read_db $::env(ECO_START)
read_tree_mode full
foreach corner {slow fast} {
  read_spef -corner $corner $out/start.spef
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flattened names in the database escape the hierarchy divider and the bit brackets.
proc odb_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name is missing"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is unconnected"
  }
  return $net
}

# The net that logic reads from an input port: the port net, or the output of its input buffer.
proc port_logic_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# anchors
# Registers keep their RTL names, so the new logic hangs on them and on the ports.
set enable_reg [find_inst u_regs/enable_q_reg]
set ack_reg [find_inst u_regs/ack_q_reg]
set request_reg [find_inst u_regs/core_req_q_reg]
set reset_reg [find_inst u_regs/u_cfg_reset/reset_stable_reg]
set rdata_reg [find_inst {cfg_rdata[2]_reg}]
set below_reg [find_inst u_predictor/packet_below3_reg]

set ack_next [pin_net $ack_reg D]
set request_n [pin_net $request_reg QN]
set reset_n_stable [pin_net $reset_reg QN]
set rdata_next [pin_net $rdata_reg D]
set below_next [pin_net $below_reg D]
set write [port_logic_net cfg_write]
set wdata [port_logic_net {cfg_wdata[2]}]
set test_mode [port_logic_net tst_mode]
set reset_port [port_logic_net rst_cfg_n]
for {set bit 0} {$bit < 12} {incr bit} {
  set address($bit) [port_logic_net "cfg_addr\[$bit\]"]
}

# Nets and pins before the change, to find every net whose pins change.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list PIN [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# new cells
set added {}
proc add_cell {master name pins} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "master $master is missing"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}
# Nets take a prefix of their own, because a netlist can't declare a wire and a cell of one name.
proc new_net {name} {
  return [odb::dbNet_create $::block net_$name]
}

# address decode of CONTROL (0x004), and the access taken this cycle
# The acknowledge's next state is the start of a local access outside reset while no core request
# is pending, which is all that CONTROL needs besides its address.
set high_any [new_net eco_control_high_any]
set middle_any [new_net eco_control_middle_any]
set low_any [new_net eco_control_low_any]
set others_zero [new_net eco_control_others_zero]
add_cell OR4x1_ASAP7_75t_R eco_control_high [dict create A $address(11) B $address(10) C $address(9) D $address(8) Y $high_any]
add_cell OR4x1_ASAP7_75t_R eco_control_middle [dict create A $address(7) B $address(6) C $address(5) D $address(4) Y $middle_any]
add_cell OR3x1_ASAP7_75t_R eco_control_low [dict create A $address(3) B $address(1) C $address(0) Y $low_any]
add_cell NOR3x1_ASAP7_75t_R eco_control_others [dict create A $high_any B $middle_any C $low_any Y $others_zero]

set access [new_net eco_control_access]
set access_n [new_net eco_control_access_n]
set write_control [new_net eco_control_write]
add_cell AND4x1_ASAP7_75t_R eco_control_take [dict create A $others_zero B $address(2) C $ack_next D $request_n Y $access]
add_cell INVx1_ASAP7_75t_R eco_control_take_n [dict create A $access Y $access_n]
add_cell AND2x2_ASAP7_75t_R eco_control_write [dict create A $access B $write Y $write_control]

# register reset
# The register port's reset after its synchroniser, bypassed in test mode as in the other registers.
set reset_idle [new_net eco_reset_idle]
set reset [new_net eco_reset]
add_cell NOR2x1_ASAP7_75t_R eco_reset_stable [dict create A $test_mode B $reset_n_stable Y $reset_idle]
add_cell AOI21x1_ASAP7_75t_R eco_reset_select [dict create A1 $test_mode A2 $reset_port B $reset_idle Y $reset]

# prefetch_off register
set off_next [new_net eco_prefetch_off_next]
set off_hold [new_net eco_prefetch_off_hold]
set off_n [new_net eco_prefetch_off_n]
add_cell NOR3x1_ASAP7_75t_R eco_prefetch_off_hold [dict create A $off_n B $reset C $write_control Y $off_hold]
add_cell AO21x1_ASAP7_75t_R eco_prefetch_off_load [dict create A1 $write_control A2 $wdata B $off_hold Y $off_next]
set off_reg [add_cell SDFHx1_ASAP7_75t_L [odb_name u_regs/prefetch_off_q_reg] [dict create D $off_next QN $off_n]]

# read path
set read_bit [new_net eco_control_read_off]
set rdata_new [new_net eco_rdata_2_next]
add_cell NOR3x1_ASAP7_75t_R eco_control_read [dict create A $access_n B $write C $off_n Y $read_bit]
[$rdata_reg findITerm D] disconnect
add_cell OR2x2_ASAP7_75t_R eco_rdata_2 [dict create A $rdata_next B $read_bit Y $rdata_new]
[$rdata_reg findITerm D] connect $rdata_new

# synchroniser into the core domain
set sync_d [new_net eco_prefetch_off_sync_d]
set meta_n [new_net eco_prefetch_off_meta_n]
set stable_d [new_net eco_prefetch_off_stable_d]
set stable_n [new_net eco_prefetch_off_stable_n]
add_cell INVx1_ASAP7_75t_R eco_prefetch_off_sync_in [dict create A $off_n Y $sync_d]
set meta_reg [add_cell DFFHQNx1_ASAP7_75t_L [odb_name u_regs/u_prefetch_off_sync/sync_meta_reg] [dict create D $sync_d QN $meta_n]]
add_cell INVx1_ASAP7_75t_R eco_prefetch_off_sync_mid [dict create A $meta_n Y $stable_d]
set stable_reg [add_cell SDFHx1_ASAP7_75t_L prefetch_off_reg [dict create D $stable_d QN $stable_n]]

# advance enable
# The bit clears the registered page compare ahead of the predictor's update loop.
set below_new [new_net eco_packet_below3_next]
[$below_reg findITerm D] disconnect
add_cell AND2x2_ASAP7_75t_R eco_prefetch_off_gate [dict create A $below_next B $stable_n Y $below_new]
[$below_reg findITerm D] connect $below_new

# clock leaves
# A new flop joins a leaf net of its own domain near its place: the leaf whose flops have the most
# slack, among those whose clock slew is not above the median of the leaves around. Gated leaves and
# the ck_hif tree are never taken.
proc leaf_gated {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc pin_figure {name property} {
  set value [get_property [get_pins $name] $property]
  if {![string is double -strict $value]} {
    return 1e9
  }
  return $value
}

proc choose_leaf {domain_reg target radius} {
  set root [clock_root [$domain_reg findITerm CLK]]
  lassign $target tx ty
  set leaves {}
  foreach inst [$::block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![$inst isPlaced]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFHQN)} $master]} continue
    lassign [$inst getLocation] x y
    if {hypot($x - $tx, $y - $ty) > $radius * $::dbu} continue
    set net [$clock getNet]
    if {$net eq "NULL" || [clock_root $clock] ne $root || [leaf_gated $net]} continue
    dict lappend leaves [$net getName] $inst
  }
  if {![dict size $leaves]} {
    error "no leaf of [$domain_reg getName]'s tree within $radius um"
  }
  set figures {}
  dict for {leaf flops} $leaves {
    set setup 1e9
    set hold 1e9
    set slew 0
    foreach inst $flops {
      set name [$inst getName]
      set setup [expr {min($setup, [pin_figure $name/D slack_max], [pin_figure $name/QN slack_max])}]
      set hold [expr {min($hold, [pin_figure $name/D slack_min])}]
      set slew [expr {max($slew, [pin_figure $name/CLK slew_max])}]
    }
    lappend figures [list $leaf [llength $flops] $setup $hold $slew]
    puts [format "eco: leaf %s, %d flops near, setup %.1f hold %.1f slew %.1f ps" $leaf [llength $flops] $setup $hold $slew]
  }
  set slews [lsort -real [lmap figure $figures {lindex $figure 4}]]
  set median [lindex $slews [expr {([llength $slews] - 1) / 2}]]
  set best ""
  set best_slack -1e9
  foreach figure [lsort -index 0 $figures] {
    lassign $figure leaf count setup hold slew
    if {$slew > $median} continue
    if {min($setup, $hold) > $best_slack} {
      set best $leaf
      set best_slack [expr {min($setup, $hold)}]
    }
  }
  return [$::block findNet $best]
}

set cfg_target [centre [list $rdata_reg $ack_reg $enable_reg]]
set core_target [centre [list $below_reg]]
set cfg_leaf [choose_leaf $enable_reg $cfg_target 40]
set core_leaf [choose_leaf $below_reg $core_target 30]
puts "eco: prefetch_off_q on [$cfg_leaf getName], its synchroniser on [$core_leaf getName]"
[$off_reg findITerm CLK] connect $cfg_leaf
[$meta_reg findITerm CLK] connect $core_leaf
[$stable_reg findITerm CLK] connect $core_leaf

# scan
# Each new scan flop goes into its domain's chain just ahead of the nearest flop of that domain, and
# takes that flop's scan input and enable.
proc chain_successor {flop} {
  set root [clock_root [$flop findITerm CLK]]
  lassign [$flop getLocation] fx fy
  set best NULL
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $::start_cells [$inst getName]] == 0} continue
    if {[clock_root [$inst findITerm CLK]] ne $root} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $fx, $y - $fy)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no scan flop on the clock of [$flop getName]"
  }
  return $best
}
proc stitch {flop} {
  set successor [chain_successor $flop]
  set scan_in [pin_net $successor SI]
  [$flop findITerm SI] connect $scan_in
  [$flop findITerm SE] connect [pin_net $successor SE]
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect [pin_net $flop QN]
  puts "eco: [$flop getName] stitched ahead of [$successor getName]"
}

# places
# Each cell starts at the centre of the cells it connects to; the detailed placer then moves only the
# new cells into free sites, with every start cell locked and the fill taken out.
set cfg_cells {}
set core_cells {}
foreach inst $added {
  if {[$inst getName] in [list [odb_name u_regs/u_prefetch_off_sync/sync_meta_reg] prefetch_off_reg eco_prefetch_off_sync_mid eco_prefetch_off_gate]} {
    lappend core_cells $inst
  } else {
    lappend cfg_cells $inst
  }
}
foreach inst $cfg_cells {
  $inst setLocation {*}$cfg_target
  $inst setPlacementStatus PLACED
}
foreach inst $core_cells {
  $inst setLocation {*}$core_target
  $inst setPlacementStatus PLACED
}

set fill [open $out/fill.txt w]
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    puts $fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
close $fill
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at %.3f %.3f" [[$inst getMaster] getName] [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# scan after placement, so that the successor is the nearest flop to the placed new flop
stitch $off_reg
stitch $stable_reg
global_connect

# changed nets lose their wires; they are routed by eco/route.tcl with every other net held
set after [net_pins]
set changed {}
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  lappend changed $name
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list [open $out/placed_nets.txt w]
puts $list [join [lsort $changed] "\n"]
close $list
set list [open $out/placed_cells.txt w]
puts $list [join [lmap inst $added {$inst getName}] "\n"]
close $list
puts "eco: [llength $added] cells added, [llength $changed] nets changed"

write_db $out/placed.odb

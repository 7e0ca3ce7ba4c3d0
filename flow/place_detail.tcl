# Port buffers, electrical repair, legal placement and setup repair at full rate
source flow/session.tcl
read_db $out/stitch.odb
read_mode full
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# clock roots into their fences
# Global placement leaves the switch and the test muxes where their logic pulls them: the ck_hif mux's
# gates sat 130 um south of their fence at the ck_hif pin in release 1.2, so its port net and its first
# wire each crossed the die. A group per region would hold them in the fences, but it made global
# placement 45% longer in wire (HPWL 531 against 346 mm) and missed setup by 55 ps. The cells are
# therefore put into their fences here, row by row from the pin's edge, and the detailed placer below
# takes each to the nearest free site.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach region [$block getRegions] {
  set fence [lindex [$region getBoundaries] 0]
  set from_top [expr {[$fence yMax] >= [[$block getCoreArea] yMax]}]
  set row 0
  set x [$fence xMin]
  # The output inverter goes last, so that the tree's first buffer can abut it on the free side.
  set ordered {}
  foreach inst [$region getRegionInsts] {
    lappend ordered [list [string match */u_clock_out [$inst getName]] [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -index 1 $ordered]]
  foreach entry $ordered {
    set inst [lindex $entry 2]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > [$fence xMax]} {
      incr row
      set x [$fence xMin]
    }
    if {$from_top} {
      set y [expr {[$fence yMax] - ($row + 1) * $row_height}]
    } else {
      set y [expr {[$fence yMin] + $row * $row_height}]
    }
    if {$y < [$fence yMin] || $y + $row_height > [$fence yMax]} {
      error "the [$region getName] fence is too small for its cells"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  puts "place: [llength [$region getRegionInsts]] cells moved into the [$region getName] fence"
}

# ports and electrical repair
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# handshake outputs of the host interface beside their pins
# Legalized among the other port buffers of the north edge, these buffers can land rows down the
# channel beside their macro, and the port net then detours around the macro's corner, which the
# timing view carries as pin capacitance without its resistance. Each is put on the free site nearest
# its pin and held there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach 40000
set held_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    lappend held_boxes [$inst getBBox]
  }
}
foreach port {ats_cpl_ready ats_req_valid} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set width [[$buffer getMaster] getWidth]
  set near_boxes {}
  foreach box $held_boxes {
    if {[$box xMax] > $pin_x - $reach && [$box xMin] < $pin_x + $reach && [$box yMax] > $pin_y - $reach} {
      lappend near_boxes $box
    }
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - $pin_y) > $reach} {
      continue
    }
    set first [expr {max([$row_box xMin], $pin_x - $reach)}]
    set first [expr {[$row_box xMin] + ($first - [$row_box xMin]) / $site_width * $site_width}]
    set last [expr {min([$row_box xMax], $pin_x + $reach)}]
    for {set x $first} {$x + $width <= $last} {incr x $site_width} {
      set cost [expr {abs($x + $width / 2 - $pin_x) + abs([$row_box yMin] + $row_height / 2 - $pin_y)}]
      if {$best ne {} && $cost >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach box $near_boxes {
        if {$x < [$box xMax] && $x + $width > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMin] + $row_height > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $cost $x [$row_box yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq {}} {
    error "no free site near the $port pin"
  }
  lassign $best cost x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend held_boxes [$buffer getBBox]
  puts "place: [$buffer getName] for $port at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]), [ord::dbu_to_microns $cost] um from its pin"
}
repair_design
detailed_placement

# setup repair
# No gate cloning: a clone of one of the switch's gates would escape the case analysis on its pins.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_gate_cloning
detailed_placement
optimize_mirroring
check_placement -verbose

# clock roots' distance from their fences
foreach region [$block getRegions] {
  set fence [lindex [$region getBoundaries] 0]
  set worst 0
  foreach inst [$region getRegionInsts] {
    set box [$inst getBBox]
    set dx [expr {max(0, [$fence xMin] - [$box xMin], [$box xMax] - [$fence xMax])}]
    set dy [expr {max(0, [$fence yMin] - [$box yMin], [$box yMax] - [$fence yMax])}]
    set worst [expr {max($worst, $dx + $dy)}]
  }
  puts "place: [$region getName] cells at most [ord::dbu_to_microns $worst] um outside their fence"
}

# cells added above need their supply pins on the grid's nets
global_connect

write_db $out/placed.odb
write_verilog $out/placed.v
write_def $out/placed.def


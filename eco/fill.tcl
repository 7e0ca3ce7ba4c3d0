# Prefetch disable: release 1.2's fill back in place around the new cells, and new fill in the gaps
source flow/session.tcl
read_db $out/hold.odb
set db [ord::get_db]
set block [ord::get_db_block]

set file [open $out/added_cells.txt]
set added [split [string trim [read $file]] "\n"]
close $file

# rows of the new cells' boxes
set boxes {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}

# Fill that overlaps no new cell goes back with its name, master, place and orientation.
set file [open $out/fill.txt]
set restored 0
set displaced {}
while {[gets $file line] >= 0} {
  lassign $line name master x y orient
  set width [[$db findMaster $master] getWidth]
  set overlap 0
  if {[dict exists $boxes $y]} {
    foreach span [dict get $boxes $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set overlap 1
      }
    }
  }
  if {$overlap} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
close $file
set list [open $out/displaced_fill.txt w]
puts $list [join $displaced "\n"]
close $list

filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr new_fill
  }
}
puts "eco: $restored fill cells kept, [llength $displaced] displaced by new cells, $new_fill new"
write_db $out/filled.odb
write_def $out/filled.def

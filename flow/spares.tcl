# Spare-cell clusters, fixed in place before global placement
source flow/session.tcl
read_db $out/scan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# cluster
# Four rows, each listed west to east as master and name. Every input of a row pair is tied low by the
# tie cell of that pair, outputs stay open, and the flops' clocks are tied low too, so a spare holds no
# timing path, draws no clock power and joins no scan chain. The gates are RVT like the cells of release
# 1.3's change, the flops are the design's own (SDFH on the chains, DFFHQN for a synchronizer's first
# stage), and the three hold cells give about 24, 36 and 67 ps at SS (BUFx2, HB2xp67, HB4xp67).
set cluster {
  {SDFHx1_ASAP7_75t_L scan0 DFFHQNx1_ASAP7_75t_L flop TIELOx1_ASAP7_75t_L tielo0}
  {SDFHx1_ASAP7_75t_L scan1 NOR3x1_ASAP7_75t_R nor3 XOR2x1_ASAP7_75t_R xor2 INVx1_ASAP7_75t_R inv0}
  {NAND2x1_ASAP7_75t_R nand2 NOR2x1_ASAP7_75t_R nor2a NOR2x1_ASAP7_75t_R nor2b AND2x2_ASAP7_75t_R and2
   OR2x2_ASAP7_75t_R or2a OR2x2_ASAP7_75t_R or2b AND4x1_ASAP7_75t_R and4 OR4x1_ASAP7_75t_R or4}
  {AO21x1_ASAP7_75t_R ao21 AOI21x1_ASAP7_75t_R aoi21 INVx1_ASAP7_75t_R inv1 BUFx2_ASAP7_75t_R buf
   HB2xp67_ASAP7_75t_R hold0 HB4xp67_ASAP7_75t_R hold1 TIELOx1_ASAP7_75t_L tielo1}
}

set cluster_width 0
foreach cells_in_row $cluster {
  set width 0
  foreach {master_name cell} $cells_in_row {
    incr width [[$db findMaster $master_name] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# grid
# Distances are Manhattan, as a metal-only change routes them. A cluster is about 2.8 um wide and four
# rows high, so each kind lies within 2 um of the cluster's centre, and the grid must bring a cluster
# centre within 23 um of every row site for every logic cell to have each kind within 25 um. The band of
# full-width rows along the south edge (231.0 x 58.9 um) takes a staggered grid, in which each cluster
# covers a diamond of radius grid_reach: rows of clusters on both edges of the band and at most
# grid_reach apart (4 rows, 19.6 um), clusters at most 2 * grid_reach apart along a row (46.2 um), every
# other row shifted by half of that, so 6 + 5 + 6 + 5 = 22 clusters. A strip between macros (8.6 to
# 19.7 um wide) gets one column on its centre line, clusters at most 2 * grid_reach - width apart, the
# first half a step below the strip's top and the band's top row covering its foot: 23 clusters in the
# eight strips. The stage measures the result below (22.9 um from any site to a cluster centre, 1.8 um
# from a cell to its cluster's centre). With the extra clusters that makes about 51 clusters of 22
# cells, 1,122 cells (2% of the placed cells) and 138 um2 (0.4% of the core). An even spread at 1% would
# do in open area, but the band's edges and the narrow strips, where a cluster serves only the strip's
# width, need the rest.
set grid_reach 24.0

# standard-cell area
# The rows were cut around the macros and their halos, so the band is the run of rows from the south
# edge that still spans the core in one piece, and each strip is an x interval between macro edges over
# which the rows above the band continue unbroken.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_ys [lsort -integer [dict keys $segments]]
set band_top [$core yMax]
foreach y $row_ys {
  set pieces [dict get $segments $y]
  if {[llength $pieces] != 1 || [lindex $pieces 0 0] > [$core xMin] || [lindex $pieces 0 1] < [$core xMax]} {
    set band_top $y
    break
  }
}
set band [list [$core xMin] [$core yMin] [$core xMax] $band_top]

proc covered {y x0 x1} {
  if {![dict exists $::segments $y]} {
    return 0
  }
  foreach piece [dict get $::segments $y] {
    if {[lindex $piece 0] <= $x0 && [lindex $piece 1] >= $x1} {
      return 1
    }
  }
  return 0
}
set edges {}
foreach y $row_ys {
  if {$y < $band_top} continue
  foreach piece [dict get $segments $y] {
    lappend edges [lindex $piece 0] [lindex $piece 1]
  }
}
set edges [lsort -integer -unique $edges]
set strips {}
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
  set top $band_top
  while {[covered $top $x0 $x1]} {
    incr top $row_height
  }
  if {$top > $band_top && $x1 - $x0 > $cluster_width} {
    lappend strips [list $x0 $band_top $x1 $top]
  }
}

# grid points, in micrometres
set targets {}
lassign [lmap value $band {um $value}] x0 y0 x1 y1
set columns [expr {int(ceil(($x1 - $x0) / (2 * $grid_reach)))}]
set pitch [expr {($x1 - $x0) / $columns}]
set band_rows [expr {int(ceil(($y1 - $y0) / $grid_reach)) + 1}]
set spacing [expr {($y1 - $y0) / ($band_rows - 1)}]
for {set k 0} {$k < $band_rows} {incr k} {
  set y [expr {$y0 + $k * $spacing}]
  set shift [expr {$k % 2 ? 0.5 : 0.0}]
  for {set i 0} {$i + $shift <= $columns} {incr i} {
    lappend targets [list [format g%02d [llength $targets]] grid [expr {$x0 + ($i + $shift) * $pitch}] $y "band row $k"]
  }
}
puts [format "spares: band %.1f x %.1f um, %d rows of clusters %.1f um apart, %.1f um along a row" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $band_rows $spacing $pitch]
foreach strip $strips {
  lassign [lmap value $strip {um $value}] x0 y0 x1 y1
  set step [expr {2 * $grid_reach - ($x1 - $x0)}]
  set count [expr {int(ceil(($y1 - $y0) / $step))}]
  set step [expr {($y1 - $y0) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    lappend targets [list [format g%02d [llength $targets]] grid [expr {($x0 + $x1) / 2}] [expr {$y1 - ($k + 0.5) * $step}] \
      [format "strip %.1f to %.1f um" $x0 $x1]]
  }
  puts [format "spares: strip %.1f to %.1f um, %.1f um high, %d clusters %.1f um apart" $x0 $x1 [expr {$y1 - $y0}] $count $step]
}

# extra clusters
# The register decode and the core end of every crossing from ck_cfg are where a change to the
# register map lands (release 1.3's did, at both). Neither is placed yet, so a plain global placement of
# this database, thrown away afterwards, shows where they will sit: the decode at the mean of the cells
# that read cfg_addr, and each crossing at the mean of its synchronizer's first stages, which are the
# core-clocked flops whose D comes from a flop clocked by ck_cfg.
proc clock_ports {iterm} {
  set root [$iterm getNet]
  if {$root eq "NULL"} {
    return {}
  }
  if {[dict exists $::clock_port_cache [$root getName]]} {
    return [dict get $::clock_port_cache [$root getName]]
  }
  set ports {}
  set nets [list $root]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm CLK] getNet]
      } elseif {![[$inst getMaster] isSequential]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  dict set ::clock_port_cache [$root getName] [lsort -unique $ports]
  return [lsort -unique $ports]
}
set clock_port_cache {}
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [$driver getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set readers {}
foreach bterm [$block getBTerms] {
  if {![string match cfg_addr* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set readers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set crossings {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm D] eq "NULL"} continue
  set ports [clock_ports [$inst findITerm CLK]]
  if {"ck_core" ni $ports || "ck_cfg" in $ports} continue
  set source [driving_flop [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || "ck_cfg" ni [clock_ports [$source findITerm CLK]]} continue
  regsub {\\?/[^/]*$} [$inst getName] {} synchronizer
  dict lappend crossings $synchronizer $inst
}
if {![dict size $readers] || ![dict size $crossings]} {
  error "found [dict size $readers] cfg_addr readers and [dict size $crossings] crossings from ck_cfg"
}

set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED SUGGESTED PLACED}} {
    lappend kept [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
  }
}
global_placement -density $place_density
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [um [expr {$x / [llength $insts]}]] [um [expr {$y / [llength $insts]}]]]
}
lappend targets [list decode decode {*}[centre [dict values $readers]] "[dict size $readers] cells reading cfg_addr"]
set index 0
foreach synchronizer [lsort [dict keys $crossings]] {
  set flops [dict get $crossings $synchronizer]
  lappend targets [list crossing$index crossing {*}[centre $flops] "[string map {\\ {}} $synchronizer] ([llength $flops] first stages)"]
  incr index
}

# release 1.3's change
# The reach report measures from where release 1.3's change placed its cells. The decode cluster follows
# the trial placement and can drift away from them as the netlist changes, so one more cluster goes to
# the centre of that change's cells in the band.
set change_x 0.0
set change_y 0.0
set change_cells 0
set stream [open flow/checks/spare_reach_cells.txt]
foreach line [split [read $stream] \n] {
  if {[string match #* $line] || [llength $line] != 8} continue
  lassign $line name master x y orient centre_x centre_y origin
  if {$origin ne "change" || $centre_y > [um $band_top]} continue
  set change_x [expr {$change_x + $centre_x}]
  set change_y [expr {$change_y + $centre_y}]
  incr change_cells
}
close $stream
if {!$change_cells} {
  error "no cell of release 1.3's change in the band in flow/checks/spare_reach_cells.txt"
}
lappend targets [list change decode [expr {$change_x / $change_cells}] [expr {$change_y / $change_cells}] \
  "$change_cells cells of release 1.3's change"]
incr index

foreach entry $kept {
  lassign $entry inst status location orient
  $inst setPlacementStatus $status
  $inst setLocation {*}$location
  $inst setOrient $orient
}
foreach target [lrange $targets end-$index end] {
  puts [format "spares: %s at %.1f %.1f um, %s" {*}[lrange $target 0 0] {*}[lrange $target 2 4]]
}

# occupied stretches of each row: fixed cells, macros with their halos, fences and blockages
set busy {}
proc occupy {x0 y0 x1 y1} {
  foreach y $::row_ys {
    if {$y + $::row_height <= $y0 || $y >= $y1} continue
    dict lappend ::busy $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set halo 0
  if {[[$inst getMaster] isBlock]} {
    set halo [ord::microns_to_dbu $macro_halo]
  }
  occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Returns the site-aligned x nearest start (dbu) where width fits in a row piece, or "".
proc free_spot {y piece width start} {
  lassign $piece x0 x1
  set taken [lsort -integer -index 0 [expr {[dict exists $::busy $y] ? [dict get $::busy $y] : {}}]]
  set best ""
  set from $x0
  foreach stretch [concat $taken [list [list $x1 $x1]]] {
    lassign $stretch a b
    set to [expr {min($a, $x1)}]
    set x [expr {max($from, min($start, $to - $width))}]
    set x [expr {$x0 + int(ceil(double($x - $x0) / $::site_width)) * $::site_width}]
    if {$x + $width > $to} {
      incr x -$::site_width
    }
    if {$x >= $from && $x + $width <= $to && ($best eq "" || abs($x - $start) < abs($best - $start))} {
      set best $x
    }
    set from [expr {max($from, $b)}]
  }
  return $best
}

# placement
# Each row of a cluster takes the free stretch nearest its target, in the rows nearest the target first.
set low_master [$db findMaster TIELOx1_ASAP7_75t_L]
set records {}
set cells 0
set area 0.0
foreach target $targets {
  lassign $target name kind tx ty
  set tx [ord::microns_to_dbu $tx]
  set ty [ord::microns_to_dbu $ty]
  set used {}
  set row_index 0
  set tie_net NULL
  foreach cells_in_row $cluster {
    set width 0
    foreach {master_name cell} $cells_in_row {
      incr width [[$db findMaster $master_name] getWidth]
    }
    set best ""
    foreach y $row_ys {
      if {abs($y + $row_height / 2 - $ty) > [ord::microns_to_dbu 10] || $y in $used} continue
      foreach piece [dict get $segments $y] {
        set x [free_spot $y $piece $width [expr {$tx - $width / 2}]]
        if {$x eq ""} continue
        set cost [expr {abs($x + $width / 2 - $tx) + abs($y + $row_height / 2 - $ty)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $y $x [lindex $piece 2]]
        }
      }
    }
    if {$best eq ""} {
      error "no room for row $row_index of spare cluster $name"
    }
    lassign $best cost y x orient
    lappend used $y
    dict lappend busy $y [list $x [expr {$x + $width}]]
    if {$row_index % 2 == 0} {
      set tie_net [odb::dbNet_create $block spare_${name}_low$row_index]
    }
    foreach {master_name cell} $cells_in_row {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${name}_$cell]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {[$iterm isOutputSignal] && $master eq $low_master} {
          $iterm connect $tie_net
        }
      }
      lappend records [list [$inst getName] $master_name [um $x] [um $y] $orient $name]
      incr x [$master getWidth]
      incr cells
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    incr row_index
  }
}

# supplies, then dont_touch
# dont_touch keeps the gates and tie cells out of repair, resizing and buffer removal in every later
# stage, since the database keeps it. The flops stay free: the tree builder stops on a dont_touch flop
# (ODB-0370), and with their clocks tied nothing else has a reason to touch them. global_connect skips
# dont_touch cells, so their supply pins are connected first.
global_connect
set flops 0
foreach record $records {
  set inst [$block findInst [lindex $record 0]]
  if {[[$inst getMaster] isSequential]} {
    incr flops
  } else {
    $inst setDoNotTouch 1
  }
}

# reach of the grid, sampled every 2 um along every fourth row
set centres {}
foreach target $targets {
  set members [lsearch -all -inline -index 5 $records [lindex $target 0]]
  dict set centres [lindex $target 0] [centre [lmap record $members {$block findInst [lindex $record 0]}]]
}
set worst 0.0
set worst_at {}
for {set index 0} {$index < [llength $row_ys]} {incr index 4} {
  set y [lindex $row_ys $index]
  foreach piece [dict get $segments $y] {
    lassign $piece x0 x1
    for {set x $x0} {$x <= $x1} {incr x [ord::microns_to_dbu 2.0]} {
      set px [um $x]
      set py [um [expr {$y + $row_height / 2}]]
      set nearest 1e9
      foreach point [dict values $centres] {
        set nearest [expr {min($nearest, abs($px - [lindex $point 0]) + abs($py - [lindex $point 1]))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $px $py]
      }
    }
  }
}
set spread 0.0
foreach record $records {
  lassign [centre [list [$block findInst [lindex $record 0]]]] cx cy
  lassign [dict get $centres [lindex $record 5]] x y
  set spread [expr {max($spread, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "spares: %d clusters, %d cells (%d flops), %.1f um2, %.2f%% of the core" \
  [llength $targets] $cells $flops $area [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]]
puts [format "spares: every row site within %.1f um of a cluster centre (worst at %.1f %.1f um), every cell within %.1f um of its cluster's centre" \
  $worst {*}$worst_at $spread]

# list of the spares for the floorplan check
set file [open $out/spares.json w]
puts $file "\{\n  \"clusters\": \["
set lines {}
foreach target $targets {
  lassign $target name kind tx ty source
  set centre_point [dict get $centres $name]
  lappend lines [format "    {\"name\": \"%s\", \"kind\": \"%s\", \"target\": \[%.3f, %.3f\], \"centre\": \[%.3f, %.3f\], \"source\": \"%s\"}" \
    $name $kind $tx $ty {*}$centre_point $source]
}
puts $file "[join $lines ",\n"]\n  \],\n  \"cells\": \["
set lines {}
foreach record $records {
  lassign $record name master x y orient cluster_name
  lappend lines [format "    {\"name\": \"%s\", \"master\": \"%s\", \"x\": %.3f, \"y\": %.3f, \"orientation\": \"%s\", \"cluster\": \"%s\"}" \
    $name $master $x $y $orient $cluster_name]
}
puts $file "[join $lines ",\n"]\n  \]\n\}"
close $file

write_db $out/spares.odb

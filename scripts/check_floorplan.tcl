# Holds the placed mpie and the flow settings to the floorplan and scan targets

set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$run_dir/4_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$run_dir/2_floorplan.odb"}]

set failures 0
proc verdict {ok item detail} {
  if {$ok} {
    puts "pass  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr ::failures
  }
}

foreach file [list $placed_db $floorplan_db flow/floorplan.tcl] {
  if {![file exists $file]} {
    puts "FAIL  input: $file is missing"
    exit 1
  }
}

# flow settings
set floorplan_script [read [open flow/floorplan.tcl]]
set height_ok [regexp {\nset core_height ([0-9.]+)} $floorplan_script -> height_setting]
verdict [expr {$height_ok && $height_setting == 166.05}] "outline setting" \
  "floorplan.tcl fixes the core height at [expr {$height_ok ? $height_setting : {nothing}}] um, release 1.0's is 166.05"
# Comments may name the removed layers, layer settings may not.
set high_layers {}
foreach file [glob flow/*.tcl flow/*.mk] {
  set line_number 0
  foreach line [split [read [open $file]] "\n"] {
    incr line_number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {(-layers?|_layers|ROUTING_LAYER|set_layer_rc)[^#]*\mM[89]\M} $line]} {
      lappend high_layers $file:$line_number
    }
  }
}
verdict [expr {[llength $high_layers] == 0}] "flow layers" \
  "layer settings naming M8 or M9: [expr {[llength $high_layers] ? $high_layers : {none}}]"

# starting utilization
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc um2 {box} { return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}] }
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start [expr {$used / [um2 [$block getCoreArea]]}]
verdict [expr {abs($start - 0.52) <= 0.01}] "starting utilization" \
  [format "%.1f%% of the core, target 52%%" [expr {100.0 * $start}]]

# placed design
read_db $placed_db
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [$db getTech]

set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placed_utilization [expr {$used / [um2 $core]}]
verdict [expr {$placed_utilization <= 0.65}] "placed utilization" \
  [format "%.1f%% with taps and repair, at most 65%% to leave room for the tree and hold buffers" \
  [expr {100.0 * $placed_utilization}]]
verdict [expr {$unplaced == 0}] "placement" "$unplaced instances unplaced"

set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set aspect [expr {max($width / $height, $height / $width)}]
verdict [expr {$aspect <= 1.4}] "aspect ratio" [format "core %.2f x %.2f um, ratio %.3f" $width $height $aspect]
# Both speed grades keep release 1.0's outline, so that their abstracts match.
verdict [expr {abs($width - 205.308) < 0.001 && abs($height - 166.05) < 0.001 &&
               abs([$die dx] / double($dbu) - 209.628) < 0.001 && abs([$die dy] / double($dbu) - 170.37) < 0.001}] \
  "release 1.0 outline" [format "core %.3f x %.3f um, die %.3f x %.3f um, release 1.0 has 205.308 x 166.050 and 209.628 x 170.370" \
  $width $height [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# macros
# An SRAM may be mirrored so that its pin edge faces its channel, never
# rotated. The pins of fakeram are on the left edge of its master.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 10}] "macro count" "[llength $macros] SRAMs"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  verdict [expr {$orientation in {R0 MY}}] "orientation $name" "$orientation"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                 [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "inside core $name" \
    [format "(%.2f %.2f) (%.2f %.2f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "fixed $name" [$inst getPlacementStatus]
}

set overlaps 0
foreach inst $macros {
  foreach other $macros {
    set a [$inst getBBox]
    set b [$other getBBox]
    if {$other ne $inst && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "macro overlaps" "[expr {$overlaps / 2}] overlapping pairs"

# channels
# Along every macro edge, the space to the next macro or to the core edge is
# either at least 14 um wide or holds no row, because shorter rows get no tap.
proc rows_in {lx ly ux uy} {
  set count 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      incr count
    }
  }
  return $count
}
set narrowest 1e9
set open_gaps 0
foreach inst $macros {
  set box [$inst getBBox]
  set east [$core xMax]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
        [$other_box xMin] >= [$box xMax]} {
      set east [expr {min($east, [$other_box xMin])}]
    }
  }
  set gap [expr {double($east - [$box xMax]) / $dbu}]
  if {$gap > 0.0 && $gap < 14.0} {
    if {[rows_in [$box xMax] [$box yMin] $east [$box yMax]] > 0} {
      incr open_gaps
      puts "      open gap of [format %.2f $gap] um east of [$inst getName]"
    }
  } elseif {$gap >= 14.0} {
    set narrowest [expr {min($narrowest, $gap)}]
  }
}
verdict [expr {$open_gaps == 0}] "channels" \
  [format "narrowest channel %.2f um, %d gaps under 14 um with rows" $narrowest $open_gaps]

# The pin edge must face a channel of at least 14 um.
foreach inst $macros {
  set box [$inst getBBox]
  set facing [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  set space 1e9
  foreach other [concat $macros [list core]] {
    if {$other eq "core"} {
      set edge [expr {$facing eq "east" ? [$core xMax] : [$core xMin]}]
    } else {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      set edge [expr {$facing eq "east" ? [$other_box xMin] : [$other_box xMax]}]
    }
    set distance [expr {$facing eq "east" ? $edge - [$box xMax] : [$box xMin] - $edge}]
    if {$distance >= 0} {
      set space [expr {min($space, double($distance) / $dbu)}]
    }
  }
  verdict [expr {$space >= 14.0}] "pin edge [$inst getName]" [format "faces %s, %.2f um of channel" $facing $space]
}

# keep-outs
set halo 2.0
set crowded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set margin [expr {round($halo * $dbu) - 1}]
    if {[$cell xMin] < [$box xMax] + $margin && [$cell xMax] > [$box xMin] - $margin &&
        [$cell yMin] < [$box yMax] + $margin && [$cell yMax] > [$box yMin] - $margin} {
      incr crowded
      break
    }
  }
}
verdict [expr {$crowded == 0}] "keep-outs" "$crowded cells within $halo um of an SRAM"

# pins
# Capture on the west edge, result on the east, everything else on the north,
# and nothing on the south.
set misplaced 0
set counts [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    puts "      $name has no pin"
    incr misplaced
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  if {[string match cap_* $name]} {
    set wanted west
  } elseif {[string match res_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  if {$side ne "inside"} {
    dict incr counts $side
  }
  if {$side ne $wanted} {
    puts "      $name is on the $side edge, not $wanted"
    incr misplaced
  }
}
verdict [expr {$misplaced == 0}] "pin sides" \
  "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north, [dict get $counts south] south"

# layers
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
verdict [expr {$routing_layers eq {M1 M2 M3 M4 M5 M6 M7}}] "stack" "routing layers $routing_layers"
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "top layer" "$high pin or grid shapes above M7"

# The grid is M1 rails and M6 and M7 straps, and M2 to M5 carry only its via
# stacks, whose landings pdngen writes as short shapes. A shape longer than
# 1 um is a rail, strap or ring.
set grid_layers [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > $dbu} {
        dict incr grid_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set stray [lsearch -all -inline -not -regexp [dict keys $grid_layers] {^M[167]$}]
verdict [expr {[llength $stray] == 0 && [dict exists $grid_layers M7]}] "grid layers" \
  [join [lmap layer [lsort [dict keys $grid_layers]] {string cat $layer " " [dict get $grid_layers $layer]}] ", "]

# scan
# Every flop with a scan twin is a scan flop. The reset synchronizers' mask
# flops have asynchronous resets, and no ASAP7 scan flop has one.
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    incr scan
  } elseif {[regexp {^DFF} $master]} {
    lappend plain [list [$inst getName] $master]
  }
}
set unswapped 0
foreach entry $plain {
  lassign $entry name master
  if {![regexp {^DFFASRHQN} $master] || ![regexp {^u_rst_sync_} $name]} {
    puts "      $name ($master) is not a scan flop"
    incr unswapped
  }
}
set share [expr {100.0 * $scan / max(1, $scan + [llength $plain])}]
verdict [expr {$unswapped == 0 && $scan > 0}] "scan flops" \
  [format "%d of %d flops (%.2f%%), %d kept in the reset synchronizers, %d others" \
    $scan [expr {$scan + [llength $plain]}] $share [expr {[llength $plain] - $unswapped}] $unswapped]

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0

# Power grid of mpie: M1 rails, M7 straps placed from the floorplan, M6 ties and ring

set flow_dir [file dirname [file normalize [info script]]]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set_thread_count 4

read_db $run_dir/2_floorplan.odb
source [expr {[info exists ::env(SETUP_TCL)] ? $::env(SETUP_TCL) : "$flow_dir/setup.tcl"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Supply shapes of a layer, as {net xmin ymin xmax ymax} in dbu
proc layer_boxes {layer_name} {
  set block [ord::get_db_block]
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[[$sbox getTechLayer] getName] eq $layer_name} {
            lappend boxes [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend boxes [list $net_name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
    }
  }
  return $boxes
}

# Share of a layer's track length in the core that supply shapes take. A
# track counts as taken where a minimum-width wire on it would break spacing
# to a supply shape.
proc track_share {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set core [$block getCoreArea]
  set grid [$block findTrackGrid $layer]
  set half_wire [expr {[$layer getWidth] / 2}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
    lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] across_min across_max along_min along_max
  } else {
    set tracks [$grid getGridY]
    lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] across_min across_max along_min along_max
  }
  set core_tracks {}
  foreach track $tracks {
    if {$track >= $across_min && $track <= $across_max} {
      lappend core_tracks $track
    }
  }
  set pitch [expr {[lindex $core_tracks 1] - [lindex $core_tracks 0]}]
  set first [lindex $core_tracks 0]
  foreach box [layer_boxes $layer_name] {
    lassign $box net_name x0 y0 x1 y1
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [list $x0 $x1 $y0 $y1] low high start end
    } else {
      lassign [list $y0 $y1 $x0 $x1] low high start end
    }
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set reach [expr {[$layer getSpacing $width [expr {max($x1 - $x0, $y1 - $y0)}]] + $half_wire}]
    set start [expr {max($start, $along_min)}]
    set end [expr {min($end, $along_max)}]
    if {$end <= $start} {
      continue
    }
    set lowest [expr {max(0, int(ceil(double($low - $reach - $first) / $pitch)))}]
    set highest [expr {min([llength $core_tracks] - 1, int(floor(double($high + $reach - $first) / $pitch)))}]
    for {set index $lowest} {$index <= $highest} {incr index} {
      set track [lindex $core_tracks $index]
      if {$track > $low - $reach && $track < $high + $reach} {
        lappend taken($index) [list $start $end]
      }
    }
  }
  set taken_length 0.0
  foreach index [array names taken] {
    set reach_end -1
    foreach span [lsort -integer -index 0 $taken($index)] {
      lassign $span start end
      if {$start > $reach_end} {
        set taken_length [expr {$taken_length + $end - $start}]
        set reach_end $end
      } elseif {$end > $reach_end} {
        set taken_length [expr {$taken_length + $end - $reach_end}]
        set reach_end $end
      }
    }
  }
  return [expr {$taken_length / ([llength $core_tracks] * double($along_max - $along_min))}]
}

# macro columns
set sram_list {}
set columns {}
set sram_top $core_ly
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_list $inst
    set box [$inst getBBox]
    dict set columns [$box xMin] [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    set sram_top [expr {max($sram_top, double([$box yMax]) / $dbu)}]
  }
}

# M7 strap positions
# The core is cut at the macro edges into SRAM columns and channels, and each
# piece gets its own straps, VDD and VSS in turn at even steps. A strap that
# straddled a macro edge would get only part of its stacks on the macro's
# pins, and pdngen rips those out.
set pair_pitch 4.3
set m7_width 0.288
set pieces {}
set previous_edge $core_lx
foreach column [lsort -real -index 0 [dict values $columns]] {
  lassign $column lx ux
  if {$lx - $previous_edge >= 1.0} {
    lappend pieces [list $previous_edge $lx]
  }
  lappend pieces $column
  set previous_edge $ux
}
if {$core_ux - $previous_edge >= 1.0} {
  lappend pieces [list $previous_edge $core_ux]
}
set m7_straps {}
foreach piece $pieces {
  lassign $piece lx ux
  set pairs [expr {int(ceil(($ux - $lx) / $pair_pitch))}]
  set step [expr {($ux - $lx) / (2.0 * $pairs)}]
  for {set strap 0} {$strap < 2 * $pairs} {incr strap} {
    lappend m7_straps [expr {$strap % 2 ? "VSS" : "VDD"}] [expr {$lx + ($strap + 0.5) * $step}]
  }
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# M2 to M5 carry no supply, so each rail reaches the M7 straps of its net in
# one stack at every crossing.
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_ring -grid core -layers {M6 M7} -widths {0.544 0.544} -spacings {0.3 0.3} -core_offsets {0.2 0.2}
foreach {net_name x} $m7_straps {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch [expr {$core_ux - $core_lx}] \
    -offset [expr {$x - $core_lx}] -number_of_straps 1 -nets $net_name -snap_to_grid -extend_to_core_ring
}
# The deck wants 45 nm between V6 cuts, and pdngen packs them at 34 nm.
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins
# The M7 straps run over the macros, whose obstructions end at M4, and drop
# stacks onto the macros' M4 supply pins.
foreach inst $sram_list {
  set name [$inst getName]
  set grid sram_[regsub -all {[^A-Za-z0-9]} $name _]
  define_pdn_grid -name $grid -voltage_domains Core -macro -instances $name -halo {0 0 0 0}
  add_pdn_connect -grid $grid -layers {M4 M7} -cut_pitch 0.078
}

# build
set failed_vias $run_dir/reports/pdn_failed_vias.rpt
file mkdir [file dirname $failed_vias]
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias] && [file size $failed_vias] > 0} {
  error "pdn: pdngen left out vias, see $failed_vias"
}

# M6 ties
# pdngen counts every M6 shape, of its own net too, as an obstruction in a
# rail's M1-M7 stack, so an M6 strap of its making would cost the rail under
# it all its stacks (PDN-0179). The ties are drawn after pdngen instead, each
# centred on a rail of its own net, whose stacks join it to every M7 strap of
# the net. They stay above the SRAM row, clear of the stacks on the macro pins.
set tie_width 0.288
set tie_pitch 10.8
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set vdd_box [[$inst findITerm VDD] getBBox]
    set vdd_rail [expr {([$vdd_box yMin] + [$vdd_box yMax]) / 2.0 / $dbu}]
    set row_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    break
  }
}
set ties {}
set rail [expr {$vdd_rail + ceil(($sram_top + 1.0 - $vdd_rail) / (2 * $row_height)) * 2 * $row_height}]
while {$rail + $tie_pitch / 2.0 + $row_height < $core_uy - 1.0} {
  lappend ties VDD $rail VSS [expr {$rail + $tie_pitch / 2.0 + $row_height}]
  set rail [expr {$rail + $tie_pitch}]
}
set m6 [[ord::get_db_tech] findLayer M6]
set tie_half [expr {round($tie_width * $dbu / 2)}]
foreach {net_name y} $ties {
  set centre [expr {round($y * $dbu)}]
  odb::dbSBox_create [lindex [[$block findNet $net_name] getSWires] 0] $m6 \
    [$core xMin] [expr {$centre - $tie_half}] [$core xMax] [expr {$centre + $tie_half}] STRIPE
}

# tie clearance
set clearance [expr {[$m6 getSpacing [expr {2 * $tie_half}] [$core dx]] + $tie_half}]
foreach box [layer_boxes M6] {
  lassign $box net_name x0 y0 x1 y1
  foreach {tie_net y} $ties {
    set centre [expr {round($y * $dbu)}]
    if {$net_name ne $tie_net && $y1 > $centre - $clearance && $y0 < $centre + $clearance} {
      error "pdn: $net_name shape ($x0 $y0) ($x1 $y1) lies too close to the $tie_net tie at $y um"
    }
  }
}

# report
set widest_gap 0.0
foreach net_name {VDD VSS} {
  set previous {}
  foreach {name x} $m7_straps {
    if {$name eq $net_name} {
      if {$previous ne {}} {
        set widest_gap [expr {max($widest_gap, $x - $previous)}]
      }
      set previous $x
    }
  }
}
set m6_share [track_share M6]
set m7_share [track_share M7]
utl::report [format "Grid: %d M7 straps, at most %.2f um between straps of a net, %d M6 ties, %.1f%% of M6 and %.1f%% of M7 tracks" \
  [expr {[llength $m7_straps] / 2}] $widest_gap [expr {[llength $ties] / 2}] [expr {100.0 * $m6_share}] [expr {100.0 * $m7_share}]]
if {$m6_share > 0.4 || $m7_share > 0.4} {
  error "pdn: the grid takes more than 40% of the M6 or M7 tracks"
}

write_db $run_dir/3_pdn.odb

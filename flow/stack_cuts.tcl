# Grid via ECO of mpie: the end cuts of the rail stacks' V1 rows
#
# pdngen puts a row of V1 cuts under every crossing of an M1 rail and an M7
# strap. The M2 of that via ends within 5 nm of the row's outer cuts, so the
# outer edge of each end cut has no M2 end-cap, and the deck's corner rule
# for two V1 without an end-cap (30 nm, V1.S.3) then holds between it and a
# V1 on the next M2 track: a router via, or a cell's own V1 (the scan flops
# have some). The technology LEF has only a plain 18 nm cut spacing, so
# neither the router nor pdngen sees the rule. signoff-4 found 87 such
# markers on route-4, and every one lay beside the outer edge of an end cut.
#
# This session finds each end cut whose outer edge comes within the rule of
# another V1's facing edge and takes that cut out of its via. The next cut
# of the row then ends the row, and the M2 of the via runs on past it by
# more than 5 nm, so its outer edge has an end-cap and the rule no longer
# holds there. A row keeps at least one cut; one that would lose its last
# is counted and left as it is. Nothing else changes: the session reads and
# writes the database only, and the parasitics go on as they came.

set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set report_dir $run_dir/reports
file mkdir $report_dir

read_db $run_dir/$::env(FROM).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set v1 [$tech findLayer V1]
# The rule's reach and the grid of the search buckets, in database units.
set reach [expr {round(0.030 * [$block getDbUnitsPerMicron])}]
set bucket 200

# the V1 of routes and cells
# Router vias come from each net's wire. A cell's V1 comes from the kit's
# layout of the cell (scripts/cell_cuts.py), since the LEF obstructions
# leave some out, and is placed by the cell's orientation.
set others [dict create]
proc add_other {box} {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
    for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
      dict lappend ::others $bx,$by $box
    }
  }
}
set cut_of_via [dict create]
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $v1} {
      dict set cut_of_via [$via getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set route_cuts 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      if {![dict exists $cut_of_via [$via getName]]} {
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $v1} {
            dict set cut_of_via [$via getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    } else {
      continue
    }
    if {![dict exists $cut_of_via [$via getName]]} {
      continue
    }
    lassign [$decoder getPoint] x y
    lassign [dict get $cut_of_via [$via getName]] a b c d
    add_other [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
    incr route_cuts
  }
}
set cell_cuts 0
set master_cuts [dict create]
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $project_dir build stack platform]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set cell_gds [glob [file join $platform_dir gds asap7sc7p5t_28_*_220121a.gds]]
foreach line [split [exec $python [file join $project_dir scripts cell_cuts.py] {*}$cell_gds] "\n"] {
  if {[llength $line] != 5} {
    error "stack_cuts: cannot read the cell cut line '$line'"
  }
  dict lappend master_cuts [lindex $line 0] [lrange $line 1 end]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $master_cuts $master_name]} {
    continue
  }
  set boxes [dict get $master_cuts $master_name]
  set placed [$inst getBBox]
  set lx [$placed xMin]
  set ly [$placed yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    switch $orient {
      R0 { set placed_box [list [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]] }
      MX { set placed_box [list [expr {$lx + $x0}] [expr {$ly + $height - $y1}] [expr {$lx + $x1}] [expr {$ly + $height - $y0}]] }
      MY { set placed_box [list [expr {$lx + $width - $x1}] [expr {$ly + $y0}] [expr {$lx + $width - $x0}] [expr {$ly + $y1}]] }
      R180 { set placed_box [list [expr {$lx + $width - $x1}] [expr {$ly + $height - $y1}] [expr {$lx + $width - $x0}] [expr {$ly + $height - $y0}]] }
      default { error "stack_cuts: [$inst getName] has orientation $orient" }
    }
    add_other $placed_box
    incr cell_cuts
  }
}

# Does the outer edge of an end cut come within the rule of a facing edge?
# side is 1 for a row's right end and -1 for its left end. A V1 that
# overlaps the cut in x faces it with no edge parallel to the outer one.
proc too_close {cut side} {
  lassign $cut x0 y0 x1 y1
  set edge [expr {$side > 0 ? $x1 : $x0}]
  for {set bx [expr {($edge - $::reach) / $::bucket}]} {$bx <= ($edge + $::reach) / $::bucket} {incr bx} {
    for {set by [expr {($y0 - $::reach) / $::bucket}]} {$by <= ($y1 + $::reach) / $::bucket} {incr by} {
      if {![dict exists $::others $bx,$by]} {
        continue
      }
      foreach other [dict get $::others $bx,$by] {
        lassign $other ox0 oy0 ox1 oy1
        set dx [expr {$side > 0 ? $ox0 - $edge : $edge - $ox1}]
        if {$dx <= 0} {
          continue
        }
        set dy [expr {max(0, max($oy0 - $y1, $y0 - $oy1))}]
        if {$dx * $dx + $dy * $dy < $::reach * $::reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# the rail stacks' V1 rows
set edits {}
set unmended 0
set stack_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set cuts {}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $v1} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $cuts] == 0} {
        continue
      }
      incr stack_vias
      if {[llength [lsort -unique [lmap cut $cuts {lindex $cut 1}]]] != 1} {
        error "stack_cuts: via [$via getName] has V1 cuts in more than one row"
      }
      set cuts [lsort -integer -index 0 $cuts]
      lassign [$sbox getViaXY] x y
      set placed [lmap cut $cuts {lassign $cut a b c d; list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]}]
      set drop {}
      if {[too_close [lindex $placed 0] -1]} {
        lappend drop 0
      }
      if {[too_close [lindex $placed end] 1]} {
        lappend drop [expr {[llength $cuts] - 1}]
      }
      set drop [lsort -unique $drop]
      if {[llength $drop] == 0} {
        continue
      }
      if {[llength $drop] >= [llength $cuts]} {
        incr unmended
        continue
      }
      lappend edits [list $sbox $via $drop]
    }
  }
}

# new vias
# Each via with dropped cuts gets a copy without them, shared by every stack
# that drops the same cuts.
set copies [dict create]
set dropped 0
foreach edit $edits {
  lassign $edit sbox via drop
  set key [$via getName]_[join $drop _]
  if {![dict exists $copies $key]} {
    set name [$via getName]_without_[join $drop _]
    set copy [odb::dbVia_create $block $name]
    if {$copy eq "NULL"} {
      error "stack_cuts: via $name could not be made"
    }
    set index 0
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $v1} {
        # the cuts in order of x, as above
        continue
      }
      odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set cuts {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $v1} {
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set cuts [lsort -integer -index 0 $cuts]
    for {set index 0} {$index < [llength $cuts]} {incr index} {
      if {$index ni $drop} {
        odb::dbBox_create $copy $v1 {*}[lindex $cuts $index]
      }
    }
    dict set copies $key $copy
  }
  set copy [dict get $copies $key]
  set swire [$sbox getSWire]
  lassign [$sbox getViaXY] x y
  set shape_type [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  if {[odb::dbSBox_create $swire $copy $x $y $shape_type] eq "NULL"} {
    error "stack_cuts: the via at ($x $y) could not be placed again"
  }
  incr dropped [llength $drop]
}

set summary [format "Stack cuts: %d rail stack vias with V1, %d router and %d cell V1 cuts beside them; %d end cuts taken out of %d vias (%d new via masters); %d rows would lose their last cut and stay" \
  $stack_vias $route_cuts $cell_cuts $dropped [llength $edits] [dict size $copies] $unmended]
utl::report $summary
set channel [open $report_dir/stack_cuts.rpt w]
puts $channel $summary
close $channel

write_db $run_dir/$::env(TO).odb
if {[file exists $run_dir/$::env(FROM).spef]} {
  file copy -force $run_dir/$::env(FROM).spef $run_dir/$::env(TO).spef
}

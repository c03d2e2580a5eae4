# Clock leaf-net mend of mpie, sourced by flow/cts.tcl after the tree is
# built and by flow/eco.tcl in its clock session
#
# The specification limits the slew at every clock pin to 60 ps at the
# typical corner. On route-4 the pins over it hung on two kinds of leaf net:
# a net whose buffer the legalizer had put 50 um from its sinks, in the full
# solver and accumulator region, and nets of the register-file clock whose
# few sinks spread over up to 100 um. Both are mended the same way, with the
# number of buffers from the root kept: the sinks of such a net are grouped
# by place, the net's own buffer moves to the centroid of the group nearest
# it, and each other group gets a copy of that buffer, fed from the same
# input net and placed at the group's centroid. A buffer that is not a
# plain buffer (a clock gate) is reported and left alone. A net that also
# feeds buffers of the tree below keeps its buffer where it is, so that the
# subtrees' arrivals stay, and only its far register groups get copies.

proc is_clock_register {inst} {
  return [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]
}

# Register clock pins whose slew is over the target, by net.
proc slow_clock_nets {target} {
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        dict set worst $net [expr {max($slew, [dict exists $worst $net] ? [dict get $worst $net] : 0)}]
      }
    }
  }
  set nets [dict create]
  dict for {net slew} $worst {
    dict set nets $net [format "%.1f ps" $slew]
  }
  return $nets
}

# Clock nets driven by a plain buffer, as net and buffer pairs
proc buffered_clock_nets {} {
  set pairs {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      lappend pairs $net $buffer
    }
  }
  return $pairs
}

# Leaf nets that the tree left wide or far: every sink a register, and the
# sinks spread over more than `span` um or the group nearest the buffer more
# than `far` um from it (Manhattan), by net, with the reason.
proc wide_leaf_nets {span far} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set chosen [dict create]
  foreach {net buffer} [buffered_clock_nets] {
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      lappend sinks $iterm
    }
    if {!$leaf || [llength $sinks] == 0} {
      continue
    }
    set groups [sink_groups $sinks $span]
    lassign [inst_centre $buffer] bx by
    set nearest {}
    foreach group $groups {
      lassign [group_centroid $group] cx cy
      set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {[llength $groups] > 1 || $nearest > $far * $dbu} {
      dict set chosen $net [format "%d groups, nearest %.1f um away" [llength $groups] [expr {double($nearest) / $dbu}]]
    }
  }
  return $chosen
}

# Nets that feed both buffers of the tree and registers, with a group of
# registers (`span` um across) more than `far` um from the buffer, by net,
# with the reason.
proc far_mixed_nets {span far} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set chosen [dict create]
  foreach {net buffer} [buffered_clock_nets] {
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_clock_register [$iterm getInst]]} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
    if {$others == 0 || [llength $registers] == 0} {
      continue
    }
    lassign [inst_centre $buffer] bx by
    set farthest 0
    foreach group [sink_groups $registers $span] {
      lassign [group_centroid $group] cx cy
      set farthest [expr {max($farthest, abs($cx - $bx) + abs($cy - $by))}]
    }
    if {$farthest > $far * $dbu} {
      dict set chosen $net [format "%d registers and %d other loads, a group %.1f um away" \
        [llength $registers] $others [expr {double($farthest) / $dbu}]]
    }
  }
  return $chosen
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of sink pins, each within `span` um in x and in y, by greedy
# merging of the closest pair of groups.
proc sink_groups {iterms span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [inst_centre [$iterm getInst]] x y
    }
    lappend groups [list [list $iterm] $x $y $x $y]
  }
  set limit [expr {$span * $dbu}]
  while {[llength $groups] > 1} {
    set best {}
    set best_cost {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] - ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        lassign [lindex $groups $j] - bx0 by0 bx1 by1
        set dx [expr {max($ax1, $bx1) - min($ax0, $bx0)}]
        set dy [expr {max($ay1, $by1) - min($ay0, $by0)}]
        if {$dx > $limit || $dy > $limit} {
          continue
        }
        set cost [expr {$dx + $dy}]
        if {$best_cost eq {} || $cost < $best_cost} {
          set best_cost $cost
          set best [list $i $j]
        }
      }
    }
    if {$best eq {}} {
      break
    }
    lassign $best i j
    lassign [lindex $groups $i] a ax0 ay0 ax1 ay1
    lassign [lindex $groups $j] b bx0 by0 bx1 by1
    set merged [list [concat $a $b] [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
      [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
  }
  return $groups
}

proc group_centroid {group} {
  set sx 0
  set sy 0
  set iterms [lindex $group 0]
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Puts a cell with its centre at (x, y), on the row grid, for the legalizer
# to finish.
proc place_at {inst x y} {
  set master [$inst getMaster]
  set site [$master getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [[ord::get_db_block] getCoreArea]
  set lx [expr {$x - [$master getWidth] / 2}]
  set ly [expr {$y - $row_height / 2}]
  set lx [expr {[$core xMin] + round(double($lx - [$core xMin]) / $site_width) * $site_width}]
  set ly [expr {[$core yMin] + round(double($ly - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $lx $ly
  $inst setPlacementStatus PLACED
}

# Mends the nets of `nets` (a dict of net and reason). With keep 0 the
# net's buffer moves to its nearest group of sinks and every other group
# gets a copy; with keep 1 the buffer stays, the other loads stay on it, and
# each group of its registers more than `far` um from it gets a copy.
# Returns the number of nets mended.
proc mend_clock_nets {nets span {keep 0} {far 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mended 0
  set copies 0
  dict for {net reason} $nets {
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && (!$keep || [is_clock_register [$iterm getInst]])} {
        lappend sinks $iterm
      }
    }
    if {$driver eq {}} {
      utl::warn FLW 11 "Clock mend: [$net getName] has no driving cell, left alone"
      continue
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} {
      utl::warn FLW 12 "Clock mend: [$net getName] ($reason) is driven by [$buffer getName] ([$master getName]), not a buffer, left alone"
      continue
    }
    set input {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set groups [sink_groups $sinks $span]
    lassign [inst_centre $buffer] bx by
    # the group nearest the buffer keeps it (keep 0), or every group within
    # far of it (keep 1)
    set nearest 0
    set nearest_distance {}
    set stays {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [group_centroid [lindex $groups $i]] cx cy
      set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$nearest_distance eq {} || $distance < $nearest_distance} {
        set nearest $i
        set nearest_distance $distance
      }
      if {$keep && $distance <= $far * $dbu} {
        lappend stays $i
      }
    }
    if {!$keep} {
      set stays [list $nearest]
    }
    set line [format "Clock mend: %s (%s, %d sinks) from %s at (%.1f %.1f): %d groups" \
      [$net getName] $reason [llength $sinks] [$buffer getName] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] [llength $groups]]
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      lassign [group_centroid $group] cx cy
      if {$i in $stays} {
        if {$keep} {
          append line [format "; %d sinks stay" [llength [lindex $group 0]]]
        } else {
          place_at $buffer $cx $cy
          append line [format "; %d sinks keep the buffer, now at (%.1f %.1f)" [llength [lindex $group 0]] \
            [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
        }
        continue
      }
      incr copies
      # A second mend of a mended net (tree stage, then ECO) would meet the
      # first one's names, and dbNet_create returns NULL on a taken name.
      set name [$buffer getName]_eco_$i
      set net_name [$net getName]_eco_$i
      for {set retry 1} {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {incr retry} {
        set name [$buffer getName]_eco_${i}_$retry
        set net_name [$net getName]_eco_${i}_$retry
      }
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block $net_name]
      $copy_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
      }
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $copy_net
        }
      }
      foreach sink [lindex $group 0] {
        $sink disconnect
        $sink connect $copy_net
      }
      place_at $copy $cx $cy
      append line [format "; %d sinks on %s at (%.1f %.1f)" [llength [lindex $group 0]] $name \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    }
    utl::report $line
    incr mended
  }
  utl::report "Clock mend: $mended nets mended, $copies buffer copies"
  return $mended
}

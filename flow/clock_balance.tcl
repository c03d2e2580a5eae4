# Balance of the gated branches of the clock tree, sourced by cts.tcl after the tree is built

# The tree builder balances each clock gate's subtree in itself but not the
# subtrees against each other. After the tree the branches' mean arrivals
# spread over 90 ps at ss, from 470 ps below the result FIFO's gate to
# 562 ps below the register file's, while each branch kept within a few ps.
# A link between two branches then meets that skew: port registers fall
# outside the port-skew limit, and data and scan paths between branches need
# hold buffers. Each gate whose registers arrive early therefore gets a chain
# of delay buffers at its clock pin (about 22 ps each at ss), up to the 75th
# percentile of all registers' arrivals, which leaves the late branches as
# they are.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step 22.0
set delay_tolerance 8.0

source [file join [file dirname [info script]] clock_branches.tcl]

# Gates by depth, the number of gates between each and the clock port
proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $depth
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      incr depth
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

# Each net takes a name apart from its buffer's, because SPEF readers take
# the nodes of a net named like an instance for that instance's pins.
proc delay_gate {gate count} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$gate getLocation] x y
  set stem [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
  for {set index 0} {$index < $count} {incr index} {
    set suffix [incr ::delay_count]
    set buffer [odb::dbInst_create $block $::delay_master ${stem}_clock_delay_$suffix]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${stem}_clock_delay_net_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $clock_pin connect $net
}

set all_registers {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_register $inst]} {
    lappend all_registers [$inst findITerm CLK]
  } elseif {[is_gate $inst]} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}
set arrivals [lsort -real [lmap iterm $all_registers {pin_arrival $iterm}]]
set balance_target [lindex $arrivals [expr {[llength $arrivals] * 3 / 4}]]
utl::report [format "Balance: %d registers from %.1f to %.1f ps at ss, target %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $balance_target]

# Delay chains above late branches
# The tree builder balances its branches with chains of delay buffers
# (delaybuf_*), and the leaf-net mend in cts.tcl then lengthens the wires
# of the branches that it mends. The ungated control registers (register
# file, sequencer, capture's bank control) sit below such a chain, and
# after the mend they came 57 to 70 ps after the registers' mean (route-7:
# port skew 57.7 ps at sign-off, against 47). A branch whose registers'
# mean arrival is late against the target therefore loses buffers from the
# chain above it, from the nearest up, as many as the measured delay of
# the buffers taken keeps within its lateness against the mean of all
# registers, which is what the port-skew limit is read against. Only buffers that are the
# sole load of their own output net go, so that no other branch moves.
proc delay_chain_above {input} {
  set chain {}
  set net [$input getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match delaybuf_* [$buffer getName]]} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
  return $chain
}
proc late_branch_registers {inst} {
  if {[is_gate $inst]} {
    return [branch_registers $inst]
  }
  lassign [branch_loads [[$inst findITerm Y] getNet]] registers children
  foreach child $children {
    lappend registers {*}[branch_registers $child]
  }
  return $registers
}
# One branch a round, the latest first, since taking buffers above a branch
# also moves the branches below it.
proc late_chain_trim {} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
    if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set chain [delay_chain_above $input]
    if {[llength $chain] == 0} {
      continue
    }
    set registers [late_branch_registers $inst]
    if {[llength $registers] == 0} {
      continue
    }
    set late [expr {[mean_arrival $registers] - $::trim_target}]
    if {$best ne {} && $late <= [lindex $best 3]} {
      continue
    }
    set at_input [pin_arrival $input]
    set count 0
    set saved 0.0
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set above [pin_arrival [[lindex $chain $index] findITerm A]]
      if {$at_input - $above > $late} {
        break
      }
      set count [expr {$index + 1}]
      set saved [expr {$at_input - $above}]
    }
    if {$count > 0} {
      set best [list $inst $input [lrange $chain 0 [expr {$count - 1}]] $late $saved $registers]
    }
  }
  return $best
}
set trim_target [mean_arrival $all_registers]
utl::report [format "Balance: registers' mean %.1f ps at ss" $trim_target]
set trimmed 0
for {set round 0} {$round < 50} {incr round} {
  set trim [late_chain_trim]
  if {$trim eq {}} {
    break
  }
  lassign $trim inst input removed late saved registers
  set above [[[lindex $removed end] findITerm A] getNet]
  $input disconnect
  foreach buffer $removed {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  $input connect $above
  estimate_parasitics -placement
  incr trimmed [llength $removed]
  utl::report [format "Balance: %s, %d registers %.1f ps late, %d delay buffers taken from the chain above (%.1f ps), now %.1f ps late" \
    [$inst getName] [llength $registers] $late [llength $removed] $saved [expr {[mean_arrival $registers] - $trim_target}]]
}
utl::report "Balance: $trimmed delay buffers taken above late branches"

# Gates nearer the root are set first. A gate's delay is the smallest that
# any group below it still needs (its own registers, or the whole branch of
# a nested gate), rounded down, so that no group passes the target and each
# nested gate takes the rest. A gate with registers only of its own rounds
# to the nearest step. One estimate serves all gates of one depth.
set delay_count 0
set delayed [dict create]
foreach depth [lsort -integer -unique [lmap entry $gates {lindex $entry 0}]] {
  foreach entry $gates {
    if {[lindex $entry 0] != $depth} {
      continue
    }
    set gate [lindex $entry 1]
    lassign [branch_loads [[$gate findITerm GCLK] getNet]] registers children
    set shortfalls {}
    if {[llength $registers] > 0} {
      lappend shortfalls [expr {$balance_target - [mean_arrival $registers]}]
    }
    foreach child $children {
      set below [branch_registers $child]
      if {[llength $below] > 0} {
        lappend shortfalls [expr {$balance_target - [mean_arrival $below]}]
      }
    }
    if {[llength $shortfalls] == 0} {
      continue
    }
    set shortfall [tcl::mathfunc::min {*}$shortfalls]
    if {[llength $children] > 0} {
      set count [expr {int(floor($shortfall / $delay_step))}]
    } else {
      set count [expr {int(round($shortfall / $delay_step))}]
    }
    if {$shortfall >= $delay_tolerance && $count >= 1} {
      dict set delayed $gate [list [mean_arrival [branch_registers $gate]] $count]
      delay_gate $gate $count
    }
  }
  estimate_parasitics -placement
}
dict for {gate figures} $delayed {
  lassign $figures before count
  set registers [branch_registers $gate]
  utl::report [format "Balance: %s, %d registers, %.1f ps to %.1f ps with %d delay buffers" \
    [$gate getName] [llength $registers] $before [mean_arrival $registers] $count]
}
set delay_buffers $delay_count
set arrivals [lsort -real [lmap iterm $all_registers {pin_arrival $iterm}]]
utl::report [format "Balance: %d gates delayed with %d buffers, registers now from %.1f to %.1f ps" \
  [dict size $delayed] $delay_buffers [lindex $arrivals 0] [lindex $arrivals end]]

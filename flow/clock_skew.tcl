# Late clock branches on the routed database, sourced by eco.tcl (STEP=skew)

# The tree stage's balance step delays early gates with BUFx2 chains
# (*_clock_delay_*) on placement wires, up to the 75th percentile of the
# registers' arrivals. On route-9's routed layout the register file's read
# data gate, delayed there by one buffer, came 51 ps after the mean of all
# clk registers (sign-off read 51.2 ps of port skew, against 47.1). This
# session reads the routed extraction, and a gate whose latest register lies
# more than the target after the mean of clk's registers loses buffers from
# the delay chain at its clock pin, from the nearest up, as many as the
# measured delay of the buffers taken keeps within the lateness of the
# gate's mean arrival. Only chain buffers that are the sole load of their
# output net go, so no other branch moves. The AXI clock's gates are left
# alone, since its registers are judged against their own mean.

proc skew_is_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}
proc skew_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc skew_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc skew_mean {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [skew_arrival $iterm]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}

# registers below a gate, nested gates included
proc skew_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[skew_is_register $inst]} {
        lappend registers $iterm
      } elseif {[skew_is_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# the balance step's delay buffers at a gate's clock pin, nearest first
proc skew_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *_clock_delay_* [[$driver getInst] getName]]} {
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
    set buffer [$driver getInst]
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
  return $chain
}

# registers on clk, and the names of those on the AXI clock (below u_cg_aclk)
proc skew_domains {} {
  set block [ord::get_db_block]
  set axi {}
  set aclk_gate [$block findInst u_cg_aclk.u_icg]
  if {$aclk_gate ne "NULL"} {
    foreach iterm [skew_registers $aclk_gate] {
      dict set axi [[$iterm getInst] getName] 1
    }
  }
  set registers {}
  foreach inst [$block getInsts] {
    if {[skew_is_register $inst] && ![dict exists $axi [$inst getName]]} {
      lappend registers [$inst findITerm CLK]
    }
  }
  return [list $registers $axi]
}

# Each late gate with its chain buffers to take: {gate late saved buffers}
proc late_gates {target} {
  lassign [skew_domains] clk_registers axi
  set mean [skew_mean $clk_registers]
  set trims {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![skew_is_gate $inst]} {
      continue
    }
    set chain [skew_chain $inst]
    if {[llength $chain] == 0} {
      continue
    }
    set registers [skew_registers $inst]
    if {[llength $registers] == 0 || [dict exists $axi [[[lindex $registers 0] getInst] getName]]} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap iterm $registers {skew_arrival $iterm}]]
    if {$latest - $mean <= $target} {
      continue
    }
    set late [expr {[skew_mean $registers] - $mean}]
    set at_gate [skew_arrival [$inst findITerm CLK]]
    set taken {}
    set saved 0.0
    foreach buffer $chain {
      set above [skew_arrival [$buffer findITerm A]]
      if {$at_gate - $above > $late} {
        break
      }
      lappend taken $buffer
      set saved [expr {$at_gate - $above}]
    }
    if {[llength $taken] > 0} {
      lappend trims [list $inst $late $saved $taken]
    }
  }
  return [list $mean $trims]
}

proc trim_gate {gate buffers} {
  set clock_pin [$gate findITerm CLK]
  set above [[[lindex $buffers end] findITerm A] getNet]
  $clock_pin disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  $clock_pin connect $above
}

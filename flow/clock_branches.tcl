# Clock branches: gates, registers below them and their arrivals, for the
# tree stage's balance step and the ECO stage's skew session

proc is_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Registers below a clock net through buffers, and the gates nested there
proc branch_loads {net} {
  set registers {}
  set children {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend registers $iterm
      } elseif {[is_gate $inst]} {
        lappend children $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $registers $children]
}
proc branch_registers {gate} {
  lassign [branch_loads [[$gate findITerm GCLK] getNet]] registers children
  foreach child $children {
    lappend registers {*}[branch_registers $child]
  }
  return $registers
}
proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}

# Arrival midway between early and late, as sign-off reads port skew
proc mid_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

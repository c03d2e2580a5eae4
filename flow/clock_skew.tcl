# Late gated branches on the routed database, sourced by eco.tcl (STEP=skew)

# The tree stage balances the branches on placement wires, which read the
# big branches' long wires slower than the routes make them, so on the
# routed layout the small control branches, mostly cells, come late against
# the registers' mean (route-11: the sequencer's and register file's gates
# 56 to 59 ps, against a window of 44.4 ps). Each clk gate whose latest
# register lies more than the target after the mean moves its clock pin one
# level up, onto the input net of the buffer that drives it, if its latest
# register then lies within the target and its earliest no further before
# the mean. The AXI clock's gate and branch are judged against their own
# mean and left alone.
source [file join [file dirname [info script]] clock_branches.tcl]

proc late_gates {target} {
  set block [ord::get_db_block]
  set axi {}
  foreach iterm [branch_registers [$block findInst u_cg_aclk.u_icg]] {
    dict set axi [[$iterm getInst] getName] 1
  }
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[is_register $inst] && ![dict exists $axi [$inst getName]]} {
      set total [expr {$total + [mid_arrival [$inst findITerm CLK]]}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set moves {}
  foreach inst [$block getInsts] {
    if {![is_gate $inst] || [$inst getName] eq "u_cg_aclk.u_icg"} {
      continue
    }
    set registers [branch_registers $inst]
    if {![llength $registers] || [dict exists $axi [[[lindex $registers 0] getInst] getName]]} {
      continue
    }
    set arrivals [lmap iterm $registers {mid_arrival $iterm}]
    set latest [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
    if {$latest <= $target} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    set gain [expr {[mid_arrival $clock_pin] - [mid_arrival $input]}]
    if {$latest - $gain <= $target && $earliest - $gain >= -$target} {
      lappend moves [list $inst $input $latest $gain]
    }
  }
  return [list $mean $moves]
}

proc move_clock_pin {gate input} {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [$input getNet]
}

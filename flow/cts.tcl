# Clock tree stage of mpie: scan chains, tree, SRAM clocks

set flow_dir [file dirname [file normalize [info script]]]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/mpie_func.sdc"}]
set report_dir $run_dir/reports
file mkdir $report_dir
set_thread_count 4

read_db $run_dir/4_place.odb
source [expr {[info exists ::env(SETUP_TCL)] ? $::env(SETUP_TCL) : "$flow_dir/setup.tcl"}]
read_sdc $sdc
source $flow_dir/legalize.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFHQN* DFFLQN*}
set block [ord::get_db_block]

# scan chains
# The stitch adds loads to scan_en, and repair leaves a net under case
# analysis alone, so the test controls stay free until it is done.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
source $flow_dir/scan_stitch.tcl
estimate_parasitics -placement
repair_design
legalize
set_case_analysis 0 $test_controls

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked them far
# ahead of the registers. Their clock pins leave the net here and join the
# register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# tree
# Clock wires are estimated on M5, where the tree's trunks run, rather than at
# the platform's mean of 51 ohm/um. The tree gets no non-default rule, which
# upsets repair after it (ODB-0445) and the global router (GRT-0183). Dummy
# loads are off, because the builder finds no master for its SLVT inverter
# (CTS-0118).
set_wire_rc -clock -layer M5
repair_clock_inverters

# SLVT clock cells
# The tree's buffers and the clock gates are SLVT. On the 1.125 GHz grade's
# placement this took the registers' mean arrival from 495 to 411 ps at ss
# (placement estimate), and with it the 5% derate on the clock paths that
# launch and capture do not share. The tree's power at TT rose from 3.6 to
# 4.4 mW with them, and the idle ratio from 10.8% to 11.8% (signoff-10).
set slvt_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_L"} {
    $inst swapMaster $slvt_gate
  }
}

# The builder takes a generated clock for a clock of its own, so the gate
# of aclk became a leaf of clk and the AXI registers sat a whole insertion
# delay (500 ps) behind clk. aclk goes until the tree is built, and its gate
# then stands among the other root gates. The repair sessions read the SDC,
# which defines it again.
delete_generated_clock [get_clocks aclk]
# Leaf clusters are at most 20 um across. Clustered by the buffer's load
# alone, the ungated registers of capture, the sequencer and the solver's
# multipliers shared leaf nets 60 um wide, whose far ends came late (port
# skew 54.7 ps) and slow (clock slew 87 ps at TT) in route-3.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_max_diameter 20 \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load
legalize
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf nets by place
# The builder puts leaf buffers at branch points over the SRAMs, and the
# legalizer moves them to the SRAMs' west side, up to 45 um from their
# sinks (route-6: 58 clock pins over 60 ps at TT at global route, cts-3).
# A leaf net whose sinks spread over more than the cluster diameter, or
# whose buffer is more than 10 um from its nearest group of sinks, is mended
# as by the ECO clock session: its sinks are grouped within 20 um, the
# buffer moves to the nearest group and each other group gets a copy fed
# from the same net, so every register keeps its number of buffers from the
# root. A net that also feeds buffers of the tree keeps its buffer, so that
# the subtrees below it keep their arrivals, and each group of its
# registers gets a copy, which puts them as many buffers from the root as
# the registers of the leaf nets beside them: mending those nets like leaf
# nets moved the result FIFO's port registers 41.5 ps from the registers'
# mean (cts-3, trial C), and copies only for groups over 30 um away left a
# register 22 um from its buffer, on a net with ten buffer loads, at 63 ps
# of clock slew at TT (route-8's first tree stage).
source $flow_dir/clock_eco.tcl
set wide_nets [wide_leaf_nets 20 10]
set mixed_nets [far_mixed_nets 20 0]
utl::report "CTS: [dict size $wide_nets] leaf nets and [dict size $mixed_nets] mixed nets to mend"
mend_clock_nets $wide_nets 20
mend_clock_nets $mixed_nets 20 1 0
legalize
estimate_parasitics -placement

# gated branches
source $flow_dir/clock_balance.tcl
legalize
estimate_parasitics -placement

# SRAM clocks on the register tree
# Every SRAM runs on clk, so it hangs on the ungated part of the tree. Each
# gets a pair of buffers: one beside the driver of a net of that part of its
# own, which keeps the long wire to the SRAM off that net and off the
# registers that it clocks, and one at the SRAM's clock pin, which sharpens
# the edge at the end of the wire; repeaters split the wire between them
# (trunk repeaters, below). The net is the one whose arrival, with the
# buffers and the wire on M5, comes nearest to the registers' mean arrival
# at ss. In route-1 the wire hung on the tap net itself, which made
# its registers late (port skew) and slow-edged (clock slew).
proc ungated_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend nets {*}[ungated_tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach net [lrange [ungated_tree_nets [$block findNet clk]] 1 end] {
  set driver [[$net getFirstOutput] getInst]
  set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  lappend taps [list $net {*}[$driver getLocation] $arrival]
}
set target [mean_clock_arrival clk ss]
# About 18 ps through the buffer at the tap and through each trunk repeater
# (one every 60 um, see below), M5 at 19.3 ohm and 0.17 fF a um into a
# buffer input of 1.8 fF on each segment, and about 27 ps through the
# buffer into an SRAM clock pin, at ss
proc tap_arrival {arrival distance} {
  set length [expr {$distance / double($::dbu)}]
  set repeaters [expr {max(0, int(ceil($length / 60.0)) - 1)}]
  set segment [expr {$length / ($repeaters + 1)}]
  return [expr {$arrival + 18.0 * ($repeaters + 1) + ($repeaters + 1) * 0.0193 * $segment * (0.086 * $segment + 1.8) + 27.0}]
}

proc best_tap {x y target used} {
  set best {}
  foreach tap $::taps {
    lassign $tap net tx ty arrival
    if {$net in $used} {
      continue
    }
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    set expected [tap_arrival $arrival $distance]
    if {$best eq {} || abs($expected - $target) < abs([lindex $best 2] - $target)} {
      set best [list $net $distance $expected $tx $ty]
    }
  }
  return $best
}

# Trunk repeaters
# The wire from the tap buffer to the SRAM's buffer runs 50 to 230 um, and
# its delay, unbuffered, grows with the square of its length and does not
# shrink at the fast corner as the cells of the tree do. Between two global
# routes of route-8 the trunk of u_lag_0 (208 um) grew from 37.6 to 52.5 fF
# and from 92 to 157 ps, which took 65 ps of hold from that SRAM's inputs
# at ff. Each trunk therefore gets a buffer every 60 um along its path, x
# first, so that no segment's route can move the arrival by more than a few
# ps, and the trunk's delay is mostly cells, which follow the corner like
# the register tree. The repeaters are laid again whenever the tap moves.
set trunk_step 60.0
proc build_trunk {entry} {
  lassign $entry iterm tap_buffer x y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [[$iterm getInst] getName]
  set buffer [$block findInst ${name}_clock_buffer]
  set input [$buffer findITerm A]
  $input disconnect
  for {set index 1} {[set old [$block findInst ${name}_clock_repeater_$index]] ne "NULL"} {incr index} {
    set out [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $out
  }
  lassign [$tap_buffer getLocation] tx ty
  lassign [$buffer getLocation] bx by
  set dx [expr {$bx - $tx}]
  set dy [expr {$by - $ty}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {max(0, int(ceil(double($length) / ($::trunk_step * $dbu))) - 1)}]
  set net [$block findNet ${name}_clock_trunk]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($length) * $index / ($count + 1)}]
    if {$along <= abs($dx)} {
      set px [expr {$tx + ($dx < 0 ? -$along : $along)}]
      set py $ty
    } else {
      set px $bx
      set py [expr {$ty + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    set repeater [odb::dbInst_create $block $::clock_buffer ${name}_clock_repeater_$index]
    $repeater setLocation [expr {int($px)}] [expr {int($py)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clock_trunk_$index]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
  }
  $input connect $net
  return $count
}

set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sram_buffers {}
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  lassign [best_tap $x $y $target [lmap entry $sram_buffers {lindex $entry 5}]] tap_net distance expected tx ty
  set sram [$iterm getInst]
  set tap_buffer [odb::dbInst_create $block $clock_buffer [$sram getName]_clock_tap]
  $tap_buffer setLocation $tx $ty
  $tap_buffer setPlacementStatus PLACED
  [$tap_buffer findITerm A] connect $tap_net
  set trunk [odb::dbNet_create $block [$sram getName]_clock_trunk]
  $trunk setSigType CLOCK
  [$tap_buffer findITerm Y] connect $trunk
  set buffer [odb::dbInst_create $block $clock_buffer [$sram getName]_clock_buffer]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk
  set net [odb::dbNet_create $block [$sram getName]_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend sram_buffers [list $iterm $tap_buffer $x $y $expected $tap_net]
  build_trunk [lindex $sram_buffers end]
}
global_connect
legalize
estimate_parasitics -placement

# Early SRAM clocks
# The fakeram needs 55 ps of hold with the derate of its typical view, so
# each SRAM is clocked early against the registers that drive it, by what
# its worst input misses hold by (at ff, plus 15 ps in hand), scaled to ss
# by the tree's ff/ss delay ratio of 0.62. The shift is capped by the setup
# slack of those inputs at ss less 60 ps, which the repairs and the routes
# still take. Record SRAM inputs have about 400 ps of setup slack here and
# take the full shift; the lag SRAMs' inputs come through the lag mux and
# keep little.
set hold_reserve 15.0
set setup_reserve 60.0
set ff_ratio 0.62
proc sram_input_slacks {sram} {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins [$sram getName]/* -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set pin_hold [get_property $pin slack_min]
    set pin_setup [get_property $pin slack_max]
    if {[string is double -strict $pin_hold] && [string is double -strict $pin_setup]} {
      set hold [expr {min($hold, $pin_hold)}]
      set setup [expr {min($setup, $pin_setup)}]
    }
  }
  return [list $hold $setup]
}
set targets {}
foreach entry $sram_buffers {
  set sram [[lindex $entry 0] getInst]
  set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
  lassign [sram_input_slacks $sram] hold setup
  set shift [expr {max(0.0, min(($hold_reserve - $hold) / $ff_ratio, $setup - $setup_reserve))}]
  lappend targets [expr {min($target, $arrival - $shift)}]
  utl::report [format "CTS: %s at %.1f ps, input hold %.1f ps, input setup %.1f ps, shift %.1f ps" \
    [$sram getName] $arrival $hold $setup $shift]
}

# Measured tap choice
# The model misses the real wires and loads by 30 to 60 ps, more for taps
# far up the tree. Each SRAM therefore takes the five taps that the model,
# shifted by its first miss, puts nearest its target, and each is tried in
# turn and measured. The SRAM keeps the one that came nearest. No two SRAMs
# share a tap net.
proc connect_tap {tap_buffer tap_net tx ty} {
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne $tap_net} {
    $input disconnect
    $input connect $tap_net
  }
  $tap_buffer setLocation $tx $ty
}
proc sram_arrival {sram} {
  return [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
}
set candidate_count 5
set candidates {}
foreach entry $sram_buffers sram_target $targets {
  lassign $entry iterm tap_buffer x y expected
  set miss [expr {[sram_arrival [$iterm getInst]] - $expected}]
  set ranked {}
  foreach tap $taps {
    lassign $tap net tx ty arrival
    set model [expr {[tap_arrival $arrival [expr {abs($tx - $x) + abs($ty - $y)}]] + $miss}]
    lappend ranked [list [expr {abs($model - $sram_target)}] $net $tx $ty]
  }
  lappend candidates [lrange [lsort -real -index 0 $ranked] 0 [expr {3 * $candidate_count}]]
}
set measured [lrepeat [llength $sram_buffers] {}]
for {set round 0} {$round < $candidate_count} {incr round} {
  set used {}
  set index 0
  foreach entry $sram_buffers {
    set tap_buffer [lindex $entry 1]
    set tried [lmap trial [lindex $measured $index] {lindex $trial 1}]
    foreach candidate [lindex $candidates $index] {
      lassign $candidate error net tx ty
      if {$net ni $used && $net ni $tried} {
        connect_tap $tap_buffer $net $tx $ty
        build_trunk $entry
        lappend used $net
        break
      }
    }
    incr index
  }
  estimate_parasitics -placement
  set index 0
  foreach entry $sram_buffers {
    lassign $entry iterm tap_buffer
    set net [[$tap_buffer findITerm A] getNet]
    lassign [$tap_buffer getLocation] tx ty
    set trials [lindex $measured $index]
    lappend trials [list [sram_arrival [$iterm getInst]] $net $tx $ty]
    lset measured $index $trials
    incr index
  }
}

# Nearest measured tap, the SRAMs with the closest trials choosing first
set order {}
set index 0
foreach trials $measured sram_target $targets {
  foreach trial $trials {
    lappend order [list [expr {abs([lindex $trial 0] - $sram_target)}] $index {*}$trial]
  }
  incr index
}
set chosen [dict create]
set used {}
foreach trial [lsort -real -index 0 $order] {
  lassign $trial error index arrival net tx ty
  if {![dict exists $chosen $index] && $net ni $used} {
    dict set chosen $index [list $net $tx $ty]
    lappend used $net
  }
}
set index 0
foreach entry $sram_buffers {
  if {[dict exists $chosen $index]} {
    connect_tap [lindex $entry 1] {*}[dict get $chosen $index]
    build_trunk $entry
  }
  incr index
}
legalize
estimate_parasitics -placement
foreach entry $sram_buffers sram_target $targets {
  set sram [[lindex $entry 0] getInst]
  lassign [sram_input_slacks $sram] hold setup
  utl::report [format "CTS: %s clocked from %s at %.1f ps for %.1f ps, registers' mean %.1f ps, input hold %.1f ps, input setup %.1f ps" \
    [$sram getName] [[[[lindex $entry 1] findITerm A] getNet] getName] \
    [get_property [get_pins [$sram getName]/clk] arrival_max_rise] $sram_target $target $hold $setup]
}

# clock wiring rule
# Clock nets route on M5 to M7 at twice the spacing, which halves their
# coupling. The layers' width tables allow no double width (0.048 um on M5).
create_ndr -name clock_2s -spacing {M5 0.048 M6 0.064 M7 0.064} -width {M5 0.024 M6 0.032 M7 0.032}
assign_ndr -ndr clock_2s -all_clocks

# tree reports
report_clock_skew -setup -corner ss > $report_dir/cts_skew.rpt
report_clock_skew -hold -corner ff >> $report_dir/cts_skew.rpt
report_clock_latency -scenes ss >> $report_dir/cts_skew.rpt
report_cts -out_file $report_dir/cts.rpt

report_design_area
write_db $run_dir/5_1_cts_tree.odb

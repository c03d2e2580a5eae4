# Clock tree figures of a routed mpie database at one corner
# Usage: DATABASE=... CORNER=ss|ff ASAP7_USE_VT=... [SPEF=...] [SDC=...] [REPORT=file] openroad -no_init -exit scripts/clock_report.tcl

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/mpie-1062/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project_dir/constraints/mpie_func.sdc"}]

foreach name {CORNER ASAP7_USE_VT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat [list $database $sdc] [expr {$spef eq "placement" ? {} : [list $spef]}]] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
set corner $::env(CORNER)

read_db $database
source $project_dir/flow/corner.tcl
set ::clock_tree_built 1
read_sdc $sdc
# The SPEF comes after the SDC, because OpenSTA times a set_load read after
# the parasitics wrongly until they are read again.
# SPEF=placement takes the placement estimate, for a database before routing
if {$spef eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set_propagated_clock [all_clocks]

# sinks by clock
# The clock pin of every macro, clock gate and sequential cell is a sink.
# Arrival is taken at the rising edge, midway between early and late, as
# sign-off's mean_clock_arrival takes it.
set sinks {}
set unclocked 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins [$inst getName]/[$mterm getName]]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set slew [get_property $pin slew_max]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      incr unclocked
    }
    foreach clock $clocks {
      dict lappend sinks [sta::get_name $clock] [list $kind [get_full_name $pin] $arrival $slew]
    }
  }
}

# branch and levels of each sink
# A sink's branch is the nearest clock gate above it, or the root for an
# ungated sink. Its levels are the cells between it and the clock port, and
# delay buffers are those that the balance step or the tree builder added.
proc sink_branch {iterm} {
  set levels 0
  set delays 0
  set branch ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    incr levels
    set name [$inst getName]
    if {[string match delaybuf_* $name] || [string match *_clock_delay_* $name]} {
      incr delays
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$branch eq ""} {
        set branch $name
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  if {$branch eq ""} {
    set branch "(ungated)"
  }
  return [list $branch $levels $delays]
}
set branches {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  lassign [sink_branch $iterm] branch levels delays
  dict lappend branches $branch [list $arrival $levels $delays]
}

# port registers
# Registers that a data port reaches or that reach a data port, by clock,
# for the port-skew window of 5% of the clk period around each clock's
# mean register arrival.
set data_ports [get_ports {cap_* res_* s_axi_* axi_clk_en scan_in* scan_out*}]
set port_pins {}
set inputs [get_ports $data_ports -filter "direction == input"]
set outputs [get_ports $data_ports -filter "direction == output"]
# Path ends last only until the next search, so each list is read at once.
foreach ends {from to} {
  if {$ends eq "from"} {
    set path_ends [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set path_ends [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  foreach path_end $path_ends {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $clock_pin lib_pin_name] eq "CLK"} {
          dict set port_pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
}
set port_registers {}
foreach pin [dict values $port_pins] {
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  foreach clock [get_property $pin clocks] {
    dict lappend port_registers [sta::get_name $clock] [list [get_full_name $pin] $arrival]
  }
}
set window [expr {0.05 * [get_property [get_clocks clk] period]}]

# local skew
proc skew_by_clock {check} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 1
  set text [sta::redirect_string_end]
  set found {}
  foreach block [lrange [split [string map [list "\nClock " \x01] "\n$text"] \x01] 1 end] {
    regexp {^(\S+)} $block -> clock
    lassign {? ? ?} skew source target
    regexp {source latency (\S+)} $block -> source
    regexp {target latency (\S+)} $block -> target
    regexp "(\\S+) $check skew" $block -> skew
    dict set found $clock [list $skew $source $target]
  }
  return $found
}
set setup_skew [skew_by_clock setup]
set hold_skew [skew_by_clock hold]

proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# report
set lines [list "clock report, corner $corner" "database $database" "parasitics $spef" \
  "arrival at the rising edge, midway between early and late (ps)" \
  "skew as report_clock_skew gives it, with uncertainty and CRPR"]
set failed 0
if {![llength [all_clocks]]} {
  lappend lines "" "FAIL: $sdc defines no clock"
  set failed 1
}
foreach clock [lmap clock [all_clocks] {sta::get_name $clock}] {
  lappend lines "" "clock $clock"
  if {![dict exists $sinks $clock]} {
    lappend lines "  FAIL: no sinks"
    set failed 1
    continue
  }
  set members [dict get $sinks $clock]
  set by_kind {register {} gate {} sram {}}
  set srams {}
  foreach sink $members {
    dict lappend by_kind [lindex $sink 0] [lindex $sink 2]
    if {[lindex $sink 0] eq "sram"} {
      lappend srams $sink
    }
  }
  lappend lines [format "  %-16s %6s %8s %8s %8s" sinks count min mean max]
  foreach kind {register gate sram} label {registers "clock gates" SRAMs} {
    set arrivals [dict get $by_kind $kind]
    if {[llength $arrivals]} {
      lappend lines [format "  %-16s %6d %8.1f %8.1f %8.1f" $label [llength $arrivals] {*}[statistics $arrivals]]
    } else {
      lappend lines [format "  %-16s %6d" $label 0]
    }
  }
  lappend lines [format "  %-16s %6d %8.1f %8.1f %8.1f" "all sinks" [llength $members] \
    {*}[statistics [lmap sink $members {lindex $sink 2}]]]

  set registers [dict get $by_kind register]
  if {[llength $registers]} {
    lassign [statistics $registers] earliest register_mean latest
    lappend lines [format "  %-16s %8.1f" "register spread" [expr {$latest - $earliest}]]
  }
  foreach check {setup hold} skews [list $setup_skew $hold_skew] {
    if {[dict exists $skews $clock]} {
      lassign [dict get $skews $clock] skew source target
      lappend lines [format "  %-16s %8s  %s to %s" "$check skew" $skew $source $target]
    } else {
      lappend lines [format "  %-16s FAIL: not reported" "$check skew"]
      set failed 1
    }
  }
  if {[dict exists $port_registers $clock] && [llength $registers]} {
    set farthest {}
    foreach entry [dict get $port_registers $clock] {
      lassign $entry inst arrival
      set offset [expr {$arrival - $register_mean}]
      if {$farthest eq {} || abs($offset) > abs([lindex $farthest 1])} {
        set farthest [list $inst $offset]
      }
    }
    lappend lines [format "  %-16s %8.1f  %s (%d port registers, window %.1f ps)" "port skew" \
      [expr {abs([lindex $farthest 1])}] [lindex $farthest 0] [llength [dict get $port_registers $clock]] $window]
  }
  set worst [lindex [lsort -real -decreasing -index 3 $members] 0]
  lappend lines [format "  %-16s %8.1f  %s" "worst slew" [lindex $worst 3] [lindex $worst 1]]

  if {[llength $srams] && [llength $registers]} {
    lappend lines [format "  %-30s %8s  %s" "SRAM clock pin" arrival "against register mean"]
    foreach sram [lsort -index 1 $srams] {
      lassign $sram kind pin arrival
      lappend lines [format "  %-30s %8.1f  %+.1f" $pin $arrival [expr {$arrival - $register_mean}]]
    }
  }
}

lappend lines "" "sinks on no clock  $unclocked"

# registers by branch
lappend lines "" "registers by branch (arrival in ps; levels are cells from the clock port)"
lappend lines [format "  %-60s %5s %8s %8s %8s %7s %7s" branch count min mean max levels delays]
set rows {}
dict for {branch members} $branches {
  set arrivals [lmap member $members {lindex $member 0}]
  set levels [lmap member $members {lindex $member 1}]
  set delays [lmap member $members {lindex $member 2}]
  lappend rows [list $branch [llength $members] {*}[statistics $arrivals] \
    "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" [tcl::mathfunc::max {*}$delays]]
}
foreach row [lsort -real -index 3 $rows] {
  lappend lines [format "  %-60s %5d %8.1f %8.1f %8.1f %7s %7d" {*}$row]
}
set all_levels [concat {*}[lmap {branch members} $branches {lmap member $members {lindex $member 1}}]]
set all_delays [concat {*}[lmap {branch members} $branches {lmap member $members {lindex $member 2}}]]
lappend lines [format "  levels from %d to %d, mean %.2f; delay buffers above a register: mean %.2f, most %d" \
  [tcl::mathfunc::min {*}$all_levels] [tcl::mathfunc::max {*}$all_levels] \
  [expr {[tcl::mathop::+ {*}$all_levels] / double([llength $all_levels])}] \
  [expr {[tcl::mathop::+ {*}$all_delays] / double([llength $all_delays])}] [tcl::mathfunc::max {*}$all_delays]]

set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORT)]} {
  set file [open $::env(REPORT) w]
  puts $file $text
  close $file
}
exit $failed

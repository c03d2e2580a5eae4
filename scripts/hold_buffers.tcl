# Hold buffers of an mpie database by the endpoint that each one serves
# Usage: DATABASE=build/mpie-1062/6_final.odb [REPORT=file] openroad -no_init -exit scripts/hold_buffers.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/mpie-1062/6_final.odb"}]
if {![file exists $database]} {
  puts "FAIL: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# buffers
# Buffers are the BUF and HB masters. repair_timing -hold names its own
# hold<N> (all BUFx2_ASAP7_75t_R in route-3). A buffer that drives a clock
# net belongs to the tree, and any other counts as a repair buffer.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

set instances 0
set cells 0
set macros 0
set hold_buffers {}
set tree_buffers 0
set repair_by_name {}
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr cells
  }
  if {![is_buffer $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
    incr tree_buffers
  } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
  } else {
    regsub -all {[0-9]+} [$inst getName] {N} pattern
    dict incr repair_by_name $pattern
  }
}
if {$cells == 0} {
  puts "FAIL: no standard cells in $database"
  exit 1
}

# endpoint kinds
# The walk goes through every buffer on the way, so a chain of hold buffers
# takes the kind of the cell at its end. It stops at the first other cell,
# so a buffer in front of a gate counts as other whatever the gate drives.
# The test enable of a clock gate counts as an enable.
proc load_kinds {net} {
  set kinds {}
  if {$net eq "NULL"} {
    return other
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      lappend kinds {*}[load_kinds [[$inst findITerm Y] getNet]]
    } elseif {[$master isBlock]} {
      lappend kinds sram
    } elseif {[string match ICG* [$master getName]]} {
      lappend kinds [expr {$pin in {ENA SE} ? "gate" : "other"}]
    } elseif {[$master isSequential]} {
      lappend kinds [expr {$pin in {D SI SE} ? $pin : "other"}]
    } else {
      lappend kinds other
    }
  }
  if {![llength $kinds]} {
    return other
  }
  return [lsort -unique $kinds]
}

# A buffer whose loads are of several kinds counts once, under the first of
# them in this order.
set order {sram D SI SE gate port other}
set by_kind {sram 0 D 0 SI 0 SE 0 gate 0 port 0 other 0}
set mixed 0
foreach inst $hold_buffers {
  set kinds [load_kinds [[$inst findITerm Y] getNet]]
  if {[llength $kinds] > 1} {
    incr mixed
  }
  foreach kind $order {
    if {$kind in $kinds} {
      dict incr by_kind $kind
      break
    }
  }
}

# report
set register_pins [expr {[dict get $by_kind D] + [dict get $by_kind SI] + [dict get $by_kind SE]}]
set repair_buffers [tcl::mathop::+ 0 {*}[dict values $repair_by_name]]
set lines [list "buffers in $database" "hold buffers: buffer masters named hold<N>" ""]
lappend lines [format "%-28s %8s" "hold buffers serving" count]
lappend lines [format "%-28s %8d" "SRAM input pin" [dict get $by_kind sram]]
lappend lines [format "%-28s %8d" "register D, SI or SE pin" $register_pins]
foreach pin {D SI SE} {
  lappend lines [format "%-28s %8d" "  $pin" [dict get $by_kind $pin]]
}
lappend lines [format "%-28s %8d" "clock-gate enable" [dict get $by_kind gate]]
lappend lines [format "%-28s %8d" "output port" [dict get $by_kind port]]
lappend lines [format "%-28s %8d" "other" [dict get $by_kind other]]
lappend lines [format "%-28s %8d" "(of these, several kinds)" $mixed] ""
lappend lines [format "%-28s %8d" "clock tree buffers" $tree_buffers]
lappend lines [format "%-28s %8d" "repair buffers" $repair_buffers]
lappend lines [format "%-28s %8d" "hold buffers" [llength $hold_buffers]]
lappend lines [format "%-28s %8d" "standard cells" $cells]
lappend lines [format "%-28s %8d" "macros" $macros]
lappend lines [format "%-28s %8d" "all instances" $instances] ""
set names {}
dict for {pattern count} [lsort -stride 2 -index 1 -integer -decreasing $repair_by_name] {
  lappend names "$pattern $count"
}
lappend lines "repair buffers by name: [join $names {, }]"

set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORT)]} {
  set file [open $::env(REPORT) w]
  puts $file $text
  close $file
}
exit 0

# Hand-off views of mpie: abstract and copies, the SDC of one mode, or one corner's timing model

set flow_dir [file dirname [file normalize [info script]]]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : [info exists ::env(CORNER)] ? "model" : "abstract"}]
if {$view ni {abstract sdc model}} {
  error "views.tcl: VIEW is $view, not abstract, sdc or model"
}
set view_dir $run_dir/views
file mkdir $view_dir
set_thread_count 4

read_db $run_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# abstract
if {$view eq "abstract"} {
  set raw_lef $view_dir/mpie_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set channel [open $raw_lef]
  set lef [read $channel]
  close $channel
  file delete $raw_lef

  # supply pins
  # The chip grid lands on the M7 straps, so each supply pin is made of the
  # net's M7 special wires, ring included. write_abstract_lef only writes the
  # block pins that pdngen made, which follow the grid's -pins option, so
  # whatever it wrote for a supply net is replaced.
  set supply_pins {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {double($value) / $dbu}
          }]
        }
      }
    }
    if {[llength $straps] == 0} {
      error "views.tcl: supply net $name has no strap on M7"
    }
    set first [string first "\n  PIN $name\n" $lef]
    if {$first >= 0} {
      set closing "\n  END $name\n"
      set last [expr {[string first $closing $lef $first] + [string length $closing] - 1}]
      set lef [string replace $lef $first $last "\n"]
    }
    append supply_pins "  PIN $name\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT\n      LAYER M7 ;\n"
    foreach strap [lsort -real -index 0 $straps] {
      append supply_pins "        RECT  [join $strap] ;\n"
    }
    append supply_pins "    END\n  END $name\n"
    utl::report "Abstract: $name on [llength $straps] M7 shapes"
  }
  set obstruction [string first "\n  OBS\n" $lef]
  if {$obstruction < 0} {
    set obstruction [string first "\nEND mpie\n" $lef]
  }
  set lef [string replace $lef $obstruction $obstruction "\n$supply_pins"]

  # obstructions
  # write_abstract_lef bloats each occupied layer into one rectangle whose
  # lower edge follows the layout's lowest shape (y 0.139 um in release 1.0,
  # 0.337 um in the first 1.125 GHz build). Each layer is obstructed over the
  # whole outline instead, so that the abstract follows the outline alone and
  # the speed grades share one.
  set die_width [format %g [expr {double([[$block getDieArea] xMax]) / $dbu}]]
  set die_height [format %g [expr {double([[$block getDieArea] yMax]) / $dbu}]]
  set obstruction [string first "\n  OBS\n" $lef]
  set closing [string first "\n  END\nEND mpie\n" $lef $obstruction]
  if {$obstruction < 0 || $closing < 0} {
    error "views.tcl: the abstract has no obstruction block"
  }
  set layers [regexp -all -inline -line {^    LAYER (\S+) ;$} [string range $lef $obstruction $closing]]
  set obstructions "\n  OBS\n"
  foreach {line layer} $layers {
    append obstructions "    LAYER $layer ;\n     RECT  0 0 $die_width $die_height ;\n"
  }
  set lef [string replace $lef $obstruction [expr {$closing - 1}] [string trimright $obstructions \n]]

  # signal pins
  # Capture is on the west edge and the result port on the east edge, both on
  # M4. AXI, clock, reset and test are on the north edge, on M5.
  set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set shapes [dict create]
  set pin ""
  foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set layer ""
      continue
    }
    if {$pin eq ""} {
      continue
    }
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
    }
    if {[regexp {^  END (\S+)$} $line -> closing] && $closing eq $pin} {
      set pin ""
    }
  }
  set misplaced {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set name [$bterm getName]
    switch -glob -- $name {
      cap_* { set wanted {west M4} }
      res_* { set wanted {east M4} }
      default { set wanted {north M5} }
    }
    if {![dict exists $shapes $name]} {
      lappend misplaced "$name (no pin)"
      continue
    }
    foreach shape [dict get $shapes $name] {
      lassign $shape layer x1 y1 x2 y2
      if {abs($x1) < 0.001} {
        set edge west
      } elseif {abs($x2 - $width) < 0.001} {
        set edge east
      } elseif {abs($y2 - $height) < 0.001} {
        set edge north
      } elseif {abs($y1) < 0.001} {
        set edge south
      } else {
        set edge inside
      }
      if {[list $edge $layer] ne $wanted} {
        lappend misplaced "$name ($edge $layer, wanted [join $wanted { }])"
      }
    }
  }
  if {[llength $misplaced]} {
    error "views.tcl: [llength $misplaced] of $ports pins off their edge or layer: [lrange $misplaced 0 9]"
  }
  utl::report "Abstract: $ports signal pins on their edges and layers"

  set channel [open $view_dir/mpie.lef w]
  puts $channel "# mpie abstract, generated by flow/views.tcl (make views) from the final database; do not edit"
  puts -nonewline $channel $lef
  close $channel

  # netlist, parasitics and layout
  file copy -force $run_dir/6_final.v $view_dir/mpie.v
  file copy -force $run_dir/6_final.spef $view_dir/mpie.spef
  file copy -force $run_dir/6_final.gds $view_dir/mpie.gds
  exit
}

# one corner's cells and macros
if {![info exists ::env(CORNER)]} {
  error "views.tcl: VIEW=$view needs CORNER"
}
source $flow_dir/corner.tcl
read_spef $run_dir/6_final.spef

# SDC of one mode
if {$view eq "sdc"} {
  set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
  read_sdc constraints/mpie_$mode.sdc
  write_sdc -no_timestamp $view_dir/mpie_$mode.sdc
  exit
}

# timing model
# The model is written from the func SDC without its driving cells, because
# write_timing_model counts the clock port's driver into every arc.
set channel [open constraints/mpie_func.sdc]
set sdc_text [read $channel]
close $channel
set sdc_text [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]

# aclk as clk
# write_timing_model relates arcs only to a clock on a port, and aclk is made
# inside the block. The model's SDC therefore leaves aclk out, so that clk
# reaches the aclk registers through the root gate, and the AXI ports and
# axi_rst_n take their budgets on clk. Their arcs then count from the clk
# pin, and the chip gives them aclk's two-cycle relation to clk.
foreach {pattern replacement count} {
  {create_generated_clock -name aclk [^\n]*\\\n[^\n]*} {} 1
  {(?n)^set_clock_uncertainty .*\[get_clocks aclk\]$} {} 2
  {(?n)^set aclk_outside \[at_mean_arrival aclk\]$} {} 1
  {\{\*\}\$aclk_outside } "{*}\$clk_outside " 4
  {-clock aclk } "-clock clk " 1
} {
  set found [regsub -all -- $pattern $sdc_text $replacement sdc_text]
  if {$found != $count} {
    error "views.tcl: the func SDC has $found lines matching '$pattern' for the model, not $count"
  }
}
if {[regexp -line {^[^#]*aclk} $sdc_text line]} {
  error "views.tcl: the model's SDC still names aclk: $line"
}
set view_sdc $view_dir/mpie_func_model_$corner.sdc
set channel [open $view_sdc w]
puts $channel $sdc_text
close $channel
read_sdc $view_sdc
file delete $view_sdc
set model $view_dir/mpie_$corner.lib
write_timing_model -library_name mpie_$::env(GRADE)_$corner -cell_name mpie $model

set channel [open $model]
set liberty [read $channel]
close $channel

# supply pins
# write_timing_model gives VDD and VSS as signal inputs, because the
# database's supply terminals are ports of the top cell. They become pg_pins
# at the library's nominal voltage, as in the kit's cells.
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $liberty nominal volts]} {
  error "views.tcl: the $corner model has no nominal voltage"
}
set liberty [string map [list $nominal "$nominal  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);\n"] $liberty]
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pg_pin "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"
  if {[regsub "\n    pin\\(\"$name\"\\) \\{\n\[^\}\]*\\}\n" $liberty $pg_pin liberty] != 1} {
    error "views.tcl: the $corner model has no signal pin $name to turn into a pg_pin"
  }
}

set channel [open $model w]
puts $channel "/* mpie, grade $::env(GRADE), at $corner, generated by flow/views.tcl (make views) from the final database and its SPEF; do not edit */"
puts -nonewline $channel $liberty
close $channel

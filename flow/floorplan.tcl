# Floorplan stage of mpie: outline, macro row, regions, pins and taps

set flow_dir [file dirname [file normalize [info script]]]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/mpie-1062"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$run_dir/1_synth.v"}]
set_thread_count 4

source [expr {[info exists ::env(SETUP_TCL)] ? $::env(SETUP_TCL) : "$flow_dir/setup.tcl"}]
read_verilog $netlist
link_design mpie

source $flow_dir/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set sram_list {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend sram_list $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getSite] ne "NULL"} {
      set site [$master getSite]
    }
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# macro row
# The SRAM pins are all on the left edge. The west macro of each facing pair
# is mirrored (MY) so that both pin edges face the channel between them; no
# macro is rotated. Columns are listed west to east, each bottom to top.
set macro_row {
  {u_rec_err_a0}            MY
  channel                   {}
  {u_rec_err_b0}            R0
  {u_rec_err_a1}            MY
  channel                   {}
  {u_rec_err_b1}            R0
  channel                   {}
  {u_rec_sym_a u_rec_sym_b} R0
  {u_lag_0 u_lag_1}         MY
  channel                   {}
  {u_lag_2 u_lag_3}         R0
}

proc find_sram {wrapper} {
  foreach inst $::sram_list {
    if {[regexp "^${wrapper}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no SRAM macro under $wrapper"
}

# Stacked macros stand apart by two M4 tracks. Abutted, the upper macro's
# lowest pin came 48 nm from the lower macro's M4 obstruction, where wide
# metal needs 72 nm (route-1). The gap keeps the pins on the M4 tracks.
set stack_gap 0.096
set column_width 0.0
set column_count 0
set channel_count 0
set row_height_um 0.0
foreach {column orientation} $macro_row {
  if {$column eq "channel"} {
    incr channel_count
    continue
  }
  incr column_count
  set stack_height [expr {([llength $column] - 1) * $stack_gap}]
  foreach wrapper $column {
    set master [[find_sram $wrapper] getMaster]
    set column_width [expr {max($column_width, [um [$master getWidth]])}]
    set stack_height [expr {$stack_height + [um [$master getHeight]]}]
  }
  set row_height_um [expr {max($row_height_um, $stack_height)}]
}
if {[llength $sram_list] != 10} {
  error "floorplan: expected ten SRAM macros, found [llength $sram_list]"
}

# outline
# Width follows the macro row with channels of 22 um. The height is release
# 1.0's for every speed grade, so that each grade's abstract has the same
# outline and pins. It was sized at the time for a start of 52% and holds the
# capture bus above the SRAM row at four M4 tracks a pin.
set channel_width [snap 22.0 $site_width]
set core_height 166.05
set pin_pitch [expr {4 * 0.048}]
set capture_pins [llength [get_ports cap_*]]
if {$core_height < $row_height_um + $capture_pins * $pin_pitch + 4.0} {
  error "floorplan: a core of $core_height um is too low for the SRAM row and the capture bus"
}

# The core edge sits 2.16 um inside the die, room for the supply ring, and a
# multiple of the row height, the site width and the M4 pitch, so that rows,
# tracks and pins share one origin.
set margin 2.16

# macro positions
set macro_places {}
set x $margin
set y0 $margin
foreach {column orientation} $macro_row {
  if {$column eq "channel"} {
    set x [expr {$x + $channel_width}]
    continue
  }
  set y $y0
  set width 0.0
  foreach wrapper $column {
    set inst [find_sram $wrapper]
    lappend macro_places [list $inst $x $y $orientation]
    set y [expr {$y + [um [[$inst getMaster] getHeight]] + $stack_gap}]
    set width [expr {max($width, [um [[$inst getMaster] getWidth]])}]
  }
  set x [snap [expr {$x + $width}] $site_width]
}
set core_width [expr {$x - $margin}]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site [$site getName]

foreach place $macro_places {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set row_top [expr {$y0 + $row_height_um}]
utl::report [format "Floorplan: core %.3f x %.3f um, channels %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $channel_width $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks
source [file join $stack_dir make_tracks_7m.tcl]

# channels and keep-outs
# A gap under 14 um between macros would hold rows without taps, so it is
# blocked. Wider channels get a partial blockage that keeps half their area
# for the SRAM hold buffers and the wiring at their mouths.
set halo 2.0
set sram_boxes {}
foreach inst $sram_list {
  set box [$inst getBBox]
  lappend sram_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set sram_boxes [lsort -real -index 0 $sram_boxes]
set previous_edge $margin
foreach box [concat $sram_boxes [list [list $core_ux $y0 $core_ux $row_top]]] {
  lassign $box lx ly ux uy
  set gap [expr {$lx - $previous_edge}]
  if {$gap > 0.001 && $gap < 14.0} {
    create_blockage -region [list $previous_edge $y0 $lx $row_top]
  } elseif {$gap >= 14.0} {
    create_blockage -region [list $previous_edge $y0 $lx $row_top] -max_density 50
  }
  set previous_edge [expr {max($previous_edge, $ux)}]
}

# correlator region
# The array fills the middle above the record channels. Capture keeps a strip
# against the west edge, the registers a strip under the north edge, and the
# accumulator and solver the area over the lag SRAMs. The strips take the
# capture's and the control's shares of the cell estimates (3,000 and 7,000
# of 48,000 cells) at the placement density of 60%.
set density 0.60
set control_depth [expr {7000.0 / 48000 * $cell_area / $density / $core_width}]
set capture_width [expr {3000.0 / 48000 * $cell_area / $density / ($core_uy - $row_top - $control_depth)}]
set lag_west [um [[[find_sram u_lag_0] getBBox] xMin]]
set region_box [list [expr {$margin + $capture_width}] [expr {$row_top + $halo}] \
                     [expr {$lag_west - $halo}] [expr {$core_uy - $control_depth}]]
set region [odb::dbRegion_create $block corr_array]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $region_box {expr {round($value * $dbu)}}]

# Flat synthesis keeps the unit's name on flops only. The region therefore
# takes the correlator's flops and the gates in the fan-in cones of their D
# pins, which stop at the flops of the units that feed it.
set group [odb::dbGroup_create $region corr_array]
set members 0
foreach cell [get_fanin -to [get_pins {u_corr_array.*/D}] -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^u_corr_array[./]} [$inst getName]] || ![regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
    $group addInst $inst
    incr members
  }
}
utl::report [format "Floorplan: correlator region (%.2f %.2f) (%.2f %.2f) with %d instances" {*}$region_box $members]

# pins
# The capture and result buses abut the equalizer and the canceller, so their
# order is fixed: bit by bit from south to north. Each bus sits above the SRAM
# row, centered on its edge, at four M4 tracks a pin.
proc place_bus {names edge y_center} {
  set count [llength $names]
  set y [expr {$y_center - ($count - 1) * $::pin_pitch / 2.0}]
  set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
  set x [expr {$edge eq "west" ? 0.12 : $::core_ux + $::margin - 0.12}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
    set y [expr {$y + $::pin_pitch}]
  }
}

set capture_bus {}
for {set sample 0} {$sample < 32} {incr sample} {
  if {$sample == 16} {
    lappend capture_bus cap_valid cap_first cap_ready
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend capture_bus "cap_errors\[[expr {8 * $sample + $bit}]\]"
  }
  lappend capture_bus "cap_symbols\[[expr {2 * $sample}]\]" "cap_symbols\[[expr {2 * $sample + 1}]\]"
}
place_bus $capture_bus west [expr {($row_top + $halo + $core_uy) / 2.0}]

set result_bus {res_valid res_ready res_last}
for {set bit 0} {$bit < 12} {incr bit} { lappend result_bus "res_delay\[$bit\]" }
for {set bit 0} {$bit < 16} {incr bit} { lappend result_bus "res_strength\[$bit\]" }
place_bus $result_bus east [expr {($row_top + $core_uy) / 2.0}]

# The clock enters at the middle of the north edge, under the clock root.
set x_center [expr {$margin + $core_width / 2.0}]
set x_center [expr {round(($x_center - 0.012) / 0.048) * 0.048 + 0.012}]
set y_north [expr {$core_uy + $margin - 0.12}]
place_pin -pin_name clk -layer M5 -location [list $x_center $y_north] \
  -pin_size {0.024 0.24} -force_to_die_boundary

# Scan pins are spread along the north edge, one pair for each sixteenth of
# the width, so that chains stitched by location start and end near their flops.
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {$margin + ($chain + 0.5) * $core_width / 16.0}]
  set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x $y_north] \
    -pin_size {0.024 0.24} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.384}] $y_north] \
    -pin_size {0.024 0.24} -force_to_die_boundary
}

# AXI, reset and test pins go north of the register strip, and the pin placer
# orders them.
set north_pins [get_ports {s_axi_* rst_n axi_rst_n axi_clk_en scan_en test_mode}]
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:*

# rows and taps
set tap_master {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {$tap_master eq {} && [$master getType] eq "CORE_WELLTAP"} {
      set tap_master [$master getName]
    }
  }
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

write_db $run_dir/2_floorplan.odb

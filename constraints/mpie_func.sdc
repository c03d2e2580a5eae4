# mpie functional mode (ps, fF)

# Speed grade
# GRADE comes as a Tcl or an environment variable: 1062 (1.0625 GHz) or 1125
# (1.125 GHz). The project's own budgets on axi_clk_en and the scan ports are
# half the clk period, rounded down to the picosecond.
if {[info exists GRADE]} {
  set grade $GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  error "mpie_func.sdc: GRADE is not set (1062 or 1125)"
}
set clk_period [dict get {1062 941.2 1125 888.9} $grade]
set half_period [expr {floor($clk_period / 2)}]

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# aclk
# The root gate passes every second clk pulse, because axi_clk_en is the AXI
# clock's phase, so aclk is clk divided by two from the gate's output.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_cg_aclk.u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Test controls
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram has only a typical view, so its own delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Capture
set capture_inputs [get_ports {cap_valid cap_first cap_symbols[*] cap_errors[*]}]
set_input_delay {*}$clk_outside -max 376 $capture_inputs
set_input_delay {*}$clk_outside -min 0 $capture_inputs
set_output_delay {*}$clk_outside -max 376 [get_ports cap_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports cap_ready]

# Result
set result_outputs [get_ports {res_valid res_delay[*] res_strength[*] res_last}]
set_output_delay {*}$clk_outside -max 423 $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs
set_input_delay {*}$clk_outside -max 423 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]

# AXI
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$aclk_outside -max 941 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 941 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# AXI clock phase
set_input_delay {*}$clk_outside -max $half_period [get_ports axi_clk_en]
set_input_delay {*}$clk_outside -min 0 [get_ports axi_clk_en]

# Resets
# rst_n and axi_rst_n are asynchronous and meet only their own synchronizers.
# Each is held to one clk period from its domain's edge and has no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock aclk 0 [get_ports axi_rst_n]
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports
# The chains do not shift in this mode, but a chip-level test mux may share
# the pins, so the scan ports take half the clk period.
set_input_delay {*}$clk_outside -max $half_period [get_ports scan_in[*]]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$clk_outside -max $half_period [get_ports scan_out[*]]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out[*]]

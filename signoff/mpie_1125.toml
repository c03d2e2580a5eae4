# 1.125 GHz grade: clocks and port budgets

# clk at 888.9 ps, and aclk divided from it by two
# Sign-off binds each clock's period to the first entry of its name, which is
# the locked limits' 941.2 ps whatever the order of the includes (a 500 ps
# entry here passed a 941.2 ps SDC). The grade's period is therefore held by
# target_ns in design-1125.json, and these entries state the grade's clocks.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.030]

# From the interface specification
[[timing.port]]
name = "cap_ready"
modes = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.423]

# Half the clk period
[[timing.port]]
name = "axi_clk_en"
modes = ["func"]
input_ns = [0.0, 0.444]

# The chains do not shift in func mode; a chip-level test mux may share the
# scan pins, so they take half the clk period there.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

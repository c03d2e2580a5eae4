# 1.0625 GHz grade: port budgets that the limits leave open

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
input_ns = [0.0, 0.470]

# The chains do not shift in func mode; a chip-level test mux may share the
# scan pins, so they take half the clk period there.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

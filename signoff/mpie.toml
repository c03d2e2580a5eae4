# Speed grades: signoff run signoff/mpie.toml -D grade=1125
# The supply feed points come from scripts/power_sources.py (make refresh-views).
include = ["signoff/mpie_$grade.toml", "signoff/mpie.limits.toml", "signoff/mpie_sources.toml"]
name = "mpie-$grade"
design = "design-$grade.json"
patience = 4

[vars]
grade = "1062"
constraints = "$grade"
database = "6_final"

[files]
synth = "build/mpie-$grade/1_synth.v"
odb = "build/mpie-$grade/$database.odb"
gds = "build/mpie-$grade/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpie_func.sdc"]
vars = { GRADE = "$constraints" }

[[mode]]
name = "shift"
sdc = ["constraints/mpie_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own two-flop synchronizer"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2) only, so bit 0 of each is always 0"

[[allow]]
what = "unread_input"
names = [
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[3]",
]
reason = "registers are word aligned, so address bits 1:0 are ignored, and no writable field lies in bits 31:24, so that byte and its strobe are never read"

[power]
workload = "test=workload"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# The seven-metal technology, derived at build time by scripts/derive_stack.tcl
[platform]
lef = [
  "build/stack/tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Committed hand-off views against the ones that make views just built
# The abstract is one for both grades; each grade has its own timing models.
[[rebuilt]]
committed = "views/mpie.lef"
built = "build/mpie-$grade/views/mpie.lef"

[[rebuilt]]
committed = "views/$grade/mpie_*.lib"
built = "build/mpie-$grade/views/mpie_*.lib"

[[rebuilt]]
committed = "signoff/mpie_sources.toml"
built = "build/mpie-$grade/views/mpie_sources.toml"

#!/usr/bin/env bash
# Bounded comparison of the AXI slave with the one of an earlier commit.
# usage: axi_equiv.sh [COMMIT] [STEPS]
# Both slaves go into a yosys miter, with the mask as a synchronous input,
# every input free, every flop zero at the start and a reset in the first
# step. The request address and data count only while their request waits for
# its acknowledge, where the register file reads them, and the acknowledges
# follow the register file's rules. SAT looks for an
# output that differs in any of the first STEPS aclk cycles, so a pass is
# bounded only. Needs the git history of the checkout.
set -euo pipefail
cd "$(dirname "$0")/.."

commit=${1:-6593a87}
steps=${2:-40}
out=build/axi_equiv
mkdir -p "$out"

# assertions out, the earlier slave renamed
git show "$commit:rtl/mpie_axi.sv" | sed '/assert property/d; s/^module mpie_axi /module mpie_axi_reference /' \
  > "$out/reference.sv"
sed '/assert property/d' rtl/mpie_axi.sv > "$out/current.sv"
grep -q '^module mpie_axi_reference ' "$out/reference.sv" || { echo "FAIL: no slave in $commit"; exit 1; }

# wrappers that hide the request address and data while no request waits, and
# acknowledge as the register file does: a waiting request at any later
# edge, both toggles cleared by either reset
python3 - "$out" <<'PY'
import re
import sys

out = sys.argv[1]
hidden = {"wr_addr": "wr_waits", "wr_data": "wr_waits", "wr_strb": "wr_waits", "rd_addr": "rd_waits"}
acks = {"wr_ack_tgl": "wr_req_tgl", "rd_ack_tgl": "rd_req_tgl"}
for side, module in (("reference", "mpie_axi_reference"), ("current", "mpie_axi")):
    text = open(f"{out}/{side}.sv").read()
    header = text[text.index(f"module {module} ("):]
    header = header[:header.index(");")]
    ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header)
    outer = [f"  {kind} logic {width} {name}" for kind, width, name in ports if name not in acks]
    outer += [f"  input logic {name}_go" for name in acks]
    lines = [f"module {module}_used (", ",\n".join(outer), ");"]
    lines += [f"  logic {width} {name}_raw;" for kind, width, name in ports if name in hidden]
    lines += [f"  logic {name};" for name in acks]
    lines.append("  logic wr_waits;")
    lines.append("  logic rd_waits;")
    lines.append("  assign wr_waits = wr_req_tgl != wr_ack_tgl;")
    lines.append("  assign rd_waits = rd_req_tgl != rd_ack_tgl;")
    lines += [f"  assign {name} = {hidden[name]} ? {name}_raw : '0;"
              for kind, width, name in ports if name in hidden]
    for name, request in acks.items():
        lines.append(f"  always_ff @(posedge aclk) {name} <= (!rst_n || !clk_rst_n) ? 1'b0 : "
                     f"({name}_go ? {request} : {name});")
    connections = ", ".join(f".{name}({name}_raw)" if name in hidden else f".{name}({name})"
                            for kind, width, name in ports)
    lines.append(f"  {module} u_slave ({connections});")
    lines.append("endmodule")
    open(f"{out}/{side}_used.sv", "w").write("\n".join(lines) + "\n")
PY

cat > "$out/equiv.ys" <<EOF
read_slang --top mpie_axi_reference_used --top mpie_axi_used $out/reference.sv $out/current.sv $out/reference_used.sv $out/current_used.sv
proc; opt_clean
miter -equiv -flatten -make_outputs mpie_axi_reference_used mpie_axi_used miter
hierarchy -top miter
flatten; opt_clean
sat -seq $steps -prove trigger 0 -set-at 1 in_rst_n 0 -set-init-zero -show-inputs -show-outputs -dump_vcd $out/differ.vcd miter
EOF
yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1 || true

if grep -q 'SAT proof finished - no model found: SUCCESS' "$out/equiv.log"; then
  echo "PASS (bounded): no output differs in the first $steps aclk cycles after reset"
else
  echo "FAIL: the slaves differ, or the check did not finish (see $out/equiv.log and $out/differ.vcd)"
  exit 1
fi

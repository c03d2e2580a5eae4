#!/usr/bin/env python3
"""Where each reset's asynchronous mask can reach, in the elaborated RTL.

A mask may drive its own domain's handshake outputs and nothing else. Through
each of those port nets it may reach at most one flop, which then carries the
one decision that the rest of the design sees. Fails on any other flop,
memory, instance or output in a mask's combinational fanout.

usage: mask_reach.py [--rtl FOLDER] [--out FOLDER]
"""

import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

MASKS = {
    "u_rst_sync_clk.mask_n": ["cap_ready", "res_valid"],
    "u_rst_sync_axi.mask_n": ["s_axi_awready", "s_axi_wready", "s_axi_arready"],
}

# yosys cells that pass a value on within the cycle
COMBINATIONAL = {
    "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and",
    "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr",
    "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx",
    "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$pow",
    "$logic_not", "$logic_and", "$logic_or", "$mux", "$pmux", "$bmux", "$demux",
    "$bwmux", "$concat", "$slice", "$lut", "$sop", "$tribuf", "$buf",
}
# cells that only check or print in simulation
NON_HARDWARE = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print"}


def elaborate(rtl, out):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    files = [str(pathlib.Path(rtl) / pathlib.Path(f).name) for f in files]
    netlist = out / "mask_reach.json"
    # the macros and the clock gate cell as black boxes, from their models
    models = [str(ROOT / "sim" / name) for name in
              ("fakeram_256x128.v", "fakeram_256x64.v", "asap7_cells.v")]
    boxes = " ".join(f"--blackboxed-module {name}" for name in
                     ("fakeram_256x128", "fakeram_256x64", "ICGx2_ASAP7_75t_L"))
    script = (
        f"read_slang {boxes} --top mpie {' '.join(files + models)}; hierarchy -top mpie; "
        f"proc; flatten; opt_clean; write_json {netlist}"
    )
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    (out / "mask_reach_yosys.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        sys.exit(f"FAIL: yosys could not elaborate the RTL (see {out / 'mask_reach_yosys.log'})")
    return json.loads(netlist.read_text())["modules"]["mpie"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", default=str(ROOT / "build" / "mask_reach"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    module = elaborate(args.rtl, out)

    # bit to the cells that read it, and output ports by bit
    readers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append((name, port, index))
    outputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                outputs.setdefault(bit, []).append(name)
    nets = {name: net["bits"] for name, net in module["netnames"].items()}

    def fanout(start, stop):
        """Combinational fanout of the start bits, not passing the stop bits.
        Returns the sinks as (kind, name) pairs, one for each flop bit."""
        seen = set(start)
        todo = list(start)
        sinks = set()
        while todo:
            bit = todo.pop()
            for port_name in outputs.get(bit, []):
                sinks.add(("output", port_name))
            if bit in stop:
                continue
            for cell_name, port, index in readers.get(bit, []):
                cell = module["cells"][cell_name]
                kind = cell["type"]
                if kind in NON_HARDWARE:
                    continue
                if kind not in COMBINATIONAL:
                    sinks.add(("flop" if kind.startswith("$") and "ff" in kind else "cell",
                               f"{cell_name} ({kind}, pin {port}[{index}])"))
                    continue
                for out_port, bits in cell["connections"].items():
                    if cell["port_directions"].get(out_port) == "output":
                        for next_bit in bits:
                            if isinstance(next_bit, int) and next_bit not in seen:
                                seen.add(next_bit)
                                todo.append(next_bit)
        return sinks

    failed = False
    lines = []
    for mask, allowed in MASKS.items():
        if mask not in nets:
            lines.append(f"FAIL: no net {mask} in the elaborated design")
            failed = True
            continue
        missing = [port for port in allowed if port not in nets]
        if missing:
            lines.append(f"FAIL: no port {', '.join(missing)}")
            failed = True
            continue
        port_bits = {bit for port in allowed for bit in nets[port]}

        # the mask itself, cut at its own handshake outputs
        direct = fanout(nets[mask], port_bits)
        reached = sorted(name for kind, name in direct if kind == "output")
        others = sorted(f"{kind} {name}" for kind, name in direct
                        if kind != "output" or name not in allowed)
        lines.append(f"{mask}: reaches {', '.join(reached) or 'no output'}")
        for item in others:
            lines.append(f"  FAIL: {mask} reaches {item} other than through its handshake outputs")
            failed = True
        for port in allowed:
            if port not in reached:
                lines.append(f"  FAIL: {mask} does not reach {port}")
                failed = True

        # each handshake output onward
        for port in allowed:
            sinks = fanout(nets[port], set()) - {("output", port)}
            flops = sorted(name for kind, name in sinks if kind == "flop")
            rest = sorted(f"{kind} {name}" for kind, name in sinks if kind != "flop")
            lines.append(f"  {port}: {len(flops)} flop bit(s) {'; '.join(flops)}")
            if len(flops) > 1:
                lines.append(f"  FAIL: {port} reaches {len(flops)} flop bits, so they can take "
                             "different decisions at one edge")
                failed = True
            for item in rest:
                lines.append(f"  FAIL: {port} reaches {item}")
                failed = True

    lines.append("FAIL" if failed else "PASS")
    report = "\n".join(lines)
    (out / "mask_reach.txt").write_text(report + "\n")
    print(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

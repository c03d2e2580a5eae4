# Chipatora-MPIE

Chipatora-MPIE is the optical reflection and multipath-interference estimator
of one line-side lane of a 200G-per-lane PAM4 DSP. It captures records of
8,192 decided symbols with their equalizer errors, correlates the error
against delayed symbols at every lag from 0 to 2047, averages over 2^k
records, and a greedy solver reports up to eight reflections as a 12-bit delay
and a 16-bit strength. The block is closed flat as level `mpie` on ASAP7
trimmed to seven metals (M1 to M7) at 1.0625 GHz, with 12 correlator columns,
about 60,000 standard cells after synthesis and ten SRAM macros.

![routed mpie](runs/mpie_final.png)

Release 1.0 is commit a559f2b (tag `v1.0`). `make signoff` from a clean
checkout of it with an empty build folder gives **SIGNOFF PASS** on `mpie`,
with `signoff run signoff/mpie.toml --release` inside it (30 passed) and
every project check passing, in run release-1 (`runs/release-1.rst`). Its
figures equal those of signoff-9, the earlier `make signoff` of the same
flow in a build folder whose stages through the detailed route were made by
run route-9, figure for figure. Every figure below comes from release-1
unless its row names another run. Hold at the SRAM pins, the drop and the
power rest on the fakeram's typical-only view and are estimates.

## Targets and results

| Target | Limit (source) | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty (specification) | +14.3 ps setup slack at SS (`u_solver.lane_select_q[2][1]` to `u_solver.lag_wdata[95]`), the worst of every mode and corner after extraction | `release-1` |
| Hold at SS and FF | 8 ps uncertainty (specification) | +4.6 ps at FF (`u_solver.lag_wdata[19]` to `u_lag_0`), +13.1 ps at TT, +16.7 ps at SS, both modes | `release-1` |
| Port registers | within 5% of the period (47.1 ps) of the mean arrival (sign-off) | 37.3 ps at SS, none of 405 over; aclk 7.8 ps against 94.1 ps | `release-1` |
| Clock pin slew | at most 60 ps at TT (sign-off) | 38.8 ps, none over | `release-1` |
| Record time, 12 columns, k = 0, 8 iterations | at most 93,000 cycles (locked goal) | 90,271 cycles (`bench_record_cycles`) | `release-1` |
| Solver gap between sweeps | at most 20 cycles (specification) | results of a block at most 272 cycles apart at the result port in every bench run, against the testbench's bound of 256 + 20; the solver's RTL asserts the 20-cycle bound | `release-1` |
| Standard cells | about 48,000 (specification; the size check allows 72,000 after synthesis) | 60,282 after synthesis by sign-off's count, 56,960 without buffers and ties (see the plan, Column count); 65,489 in the final layout, of which 3,585 hold buffers and 888 clock-tree buffers | `release-1` |
| Die area | at most 36,800 um2 (locked goal) | 35,714 um2 (209.6 x 170.4 um) | `release-1` |
| Outline | aspect ratio at most 1.4, 52% starting utilization (specification) | 205.3 x 166.1 um core (1.24), 51.9% at the start, 53.9% final | `route-4`, `release-1` |
| Power grid | M1 rails, M6 and M7 straps (specification) | M1 rails, 104 M7 straps of 0.288 um, 14 M6 ties and an M6/M7 ring; 9.2% of M6 and 22.7% of M7 tracks | `route-4`, `release-1` |
| SLVT share | at most 35% of instances (specification) | 0.6% (388 of 65,489, `scripts/slvt_share.tcl`) | `release-1` |
| Static IR drop | at most 2.5% per rail (specification) | 1.16% on VSS, 0.68% on VDD | `release-1` |
| Idle standard-cell power | at most 15% of full load (specification) | 10.8% (2.40 mW against 22.22 mW, `scripts/idle_power.sh`, TT) | `release-1` |
| Power on the workload | | 104.3 mW at TT, of which 82.0 mW in the SRAMs (Liberty plus the specification's 7 and 4 mW a macro) | `release-1` |
| Layers | signals M1 to M7, no M8, M9 or upper vias in the GDS (specification) | none in `6_final.gds` (`scripts/check_gds_layers.py`) | `release-1` |
| DRC | no class of error beyond a stock block's (specification) | none judged (76 of 378 windows) | `release-1` |
| Scan | 16 chains, each shifts (specification) | 16 chains of 430 and 431 flops (6,889 in all) shift their pattern (`scripts/scan_shift.sh`) | `release-1` |
| Testbench | every run passes (sign-off) | 12 of 12 runs on the RTL and on both netlists | `release-1` |
| Coverage | 90% of lines and branches (sign-off) | 99.75% of lines, 98.7% of branches | `release-1` |
| Mutants | 85% of 30, 70% of 20 in control (sign-off) | 29 of 30, 19 of 20; the 2 survivors are reasoned in run function-3 | `release-1` |

## Status

The RTL is frozen at commit 74cd5b0. It was frozen at 56449da, which set
`NUM_COLUMNS` to 12, until two faults of the register file's window index
(design review rows W1 and W2), found by reading the RTL, got failing runs
(`window_race` and `reset_window`) and then the fix of commit 74cd5b0. After
the freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

Closed:

- Specification (`doc/plan.rst`), interface specification
  (`doc/interface.rst`), review table (`doc/design_review.rst`) and
  integration notes (`doc/integration.rst`).
- Reference model and its test cases (`model/`, `tests/cases/`).
- The full RTL at 12 columns, tested at 12, 16 and 20 columns; testbench,
  coverage and mutants, with the idle scenario (`+test=idle`) inside the
  top-level testbench, and the W1 and W2 runs.
- Synthesis that keeps every register element's name, so the rtl check
  pairs every register.
- The flow by `make`: floorplan at 52% from the 12-column netlist, the grid
  on M1, M6 and M7 only, placement, branch-aware scan stitching, a tree with
  mended leaf nets, balanced gated branches, repeated SRAM clock trunks and
  early SRAM clocks, repair in both modes, routing with no marker and no
  global-route overflow (congestion map in `runs/route-9_congestion.png`),
  the ECO stage (skew, setup and hold sessions, a route of every net, the
  rail stacks' end cuts), finish and the hand-off views.
- Sign-off: SIGNOFF PASS in signoff-9 with an empty `signoff/pending`, and
  every project check passing on the same layout (`runs/signoff-9.rst`).
  Port skew, setup, hold and slew, the misses of signoff-7, are met: the ECO
  stage's sessions and its route of every net closed setup, hold and slew
  (signoff-9a on route-9), and its skew session took port skew from 51.2 ps
  to 37.3 ps (eco-7).
- Release 1.0: `make signoff SIGNOFF_ARGS=--release` from a clean clone of
  commit a559f2b with an empty build folder passed in 3 hours 37 minutes
  (release-1), repeating route-9's and eco-7's stage figures and
  signoff-9's sign-off figures; the committed abstract, timing models and
  layout picture equal its rebuild.
- Hold buffers: 3,585 (route-3 had 11,644), 41 of them at SRAM inputs.

Open:

- Two mutant survivors whose change shows neither at the ports nor at the
  SRAM pins (`runs/function-3.rst`).
- Sign-off's rtl check proves 7,023 of the 7,030 register next states of
  the synthesis netlist equal to the RTL; the other 7, bit 27 (the delay's
  top bit) of the result queue's slots `u_solver.u_fifo.slot_q[0..6]`, rest
  on 64 random runs of 20,000 cycles with no difference
  (`runs/release-1.rst`, Not run). The final netlist's equivalence check
  proves every register against synthesis.
- The static drop is judged with every M7 strap fed along its length; the
  chip's landing pattern on the straps has not been modelled (integration
  notes, Not checked).

The design is flat, and its SDC sets no clock-path transition limit.

## Using it

Tools: the `signoff` sign-off command, OpenROAD-flow-scripts (synthesis
only), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
with its Python module, and Python 3 with NumPy. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7` at build time and nothing of it is committed.

`build/` may be a plain folder or a link to one outside the checkout; it is
not committed, and every result in it is rebuilt by `make` from committed
files.

| Command | What it does |
|---|---|
| `make stack` | derives the seven-metal technology under `build/stack/` |
| `make synth` | ORFS synthesis at the slow corner, `build/mpie/1_synth.v` |
| `make floorplan pdn place` | the project's own stages, `build/mpie/2_floorplan.odb` to `4_place.odb` |
| `make cts grt route eco finish views` | clock tree with scan stitching, routing, the ECO stage, final database, GDS and the hand-off views |
| `make refresh-views` | copies the abstract and the three timing models into `views/`, where sign-off compares them with each rebuild |
| `make signoff` | the whole flow, then `signoff run signoff/mpie.toml` and the project's own checks on the final layout; fails if any of them fails (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make congestion` | the congestion map and usage by layer of the last global route (`scripts/congestion_map.py`) |
| `make check_floorplan` | holds the placed design to the floorplan, grid and scan targets |
| `make test-columns` | the testbench at 12, 16 and 20 columns |
| `make test-fourstate` | four-state reset simulation in Icarus |
| `make ci` | the CI checks below |

The project's own checks, which `make signoff` runs on the final layout:

| Script | Fails when |
|---|---|
| `scripts/scan_shift.sh [--broken] NETLIST` | a chain traced in the netlist breaks, differs from the stitch report, or does not shift its pattern in Icarus (`--broken` ties one SI pin low in a copy, which must fail) |
| `scripts/fourstate.sh` | a control output is unknown after reset (Icarus, four-state) |
| `scripts/idle_power.sh [--limit R] [--broken] [--columns N] NETLIST SPEF` | idle standard-cell power (`+test=idle` of the testbench) is over 15% of the workload's (Verilator activity, OpenSTA at TT) |
| `scripts/slvt_share.tcl` (`DATABASE=...`) | more than 35% of the instances are SLVT |
| `scripts/check_gds_layers.py GDS` | the GDS holds V7, M8, V8, M9, V9 or pad shapes |
| `scripts/check_floorplan.tcl` (`PLACED_DB=...`) | utilization, aspect ratio, keep-outs, pin sides, macro orientation, grid layers, chains or routing layers miss the plan |

Two report scripts give figures for the run records: `scripts/clock_report.tcl`
(skew and insertion delay by clock from a routed database and its SPEF) and
`scripts/hold_buffers.tcl` (buffers by kind, and hold buffers by the endpoint
that they serve).

The test command, run by `.ci/run`, is:

    make ci

It runs the model's self-check, the four-state reset simulation,
`signoff run signoff/mpie.toml --only lock,design,bench,coverage,mutants`,
and side by side with those the flow through placement, the floorplan check,
`signoff run --early` on the placed database and the `placement`, `macros`
and `grid` checks on it. Runs of `.ci/run` from a clean clone with an empty
HOME passed in 17.6 to 22.0 minutes at earlier commits on the previous
machine (last at commit 3c9b464: 1,309 s, `SIGNOFF_CORES=8`, otherwise
idle), and on the current machine in 568 s (`SIGNOFF_CORES=8`, niced) at
commit a559f2b beside the first ten minutes of release-1's flow, and in
1,065 s (`SIGNOFF_CORES=8`) at commit 60ba43f on an otherwise idle machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and of the clock gate cell |
| `tb/` | the top-level testbench, and the wrappers that the scan and power scripts simulate |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases (`tests/cases/`) and the four-state testbench |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `scripts/` | stack derivation, the project's own checks and report scripts |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `views/` | the committed abstract and timing models, generated by `make refresh-views` |
| `doc/` | specification, interface specification, review table, integration notes |
| `runs/` | run table, run records, layout picture |

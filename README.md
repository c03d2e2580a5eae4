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

The design is **not signed off**. Its last whole sign-off run, signoff-7,
judged route-7's layout of the RTL frozen at 56449da, finished without the
ECO stage's timing sessions: 26 groups pass, among them DRC, LVS, routing,
static drop, power, equivalence, gatesim and mutants, and every project
script passes. The misses, each in `signoff/pending`: port skew (57.7 ps
against 47.1 ps), setup at SS (-4.0 ps), hold (-11.8 ps at FF), signal slew
on 8 pins, and the record group. The flow has since taken a fix for each,
which no sign-off run has judged yet: the tree stage takes delay buffers
above branches that its leaf-net mend left late (port skew), every SRAM
clock trunk has a repeater every 60 um, and the ECO stage edits in every
session and then routes the whole design once (on route-7, run eco-6, no
setup, hold or slew miss by the flow's own extraction). route-9, the fixed
RTL (74cd5b0) through the current flow of commit 5b243c7, routed with no
marker and was stopped at the start of its ECO route session (setup +12.2 ps
at SS, hold -13.4 ps at FF on its own extraction before the ECO's 429 hold
buffers); `make signoff` has not finished on it. See Status.

## Targets and results

Figures come from the runs named in the last column; the run table
(`runs/README.rst`) gives the commit of each run. Hold at the SRAM pins, the
drop and the power rest on the fakeram's typical-only view and are
estimates.

| Target | Limit (source) | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty (specification) | -4.0 ps setup slack at SS, 2 endpoints (`u_solver.multiplier_a_q[13]` to `u_mult_a.sum_q[26]`), the worst of every mode and corner after extraction | `signoff-7` |
| Hold at SS and FF | 8 ps uncertainty (specification) | -11.8 ps at FF, 29 endpoints in the func mode and 40 in the shift mode; -4.6 ps at SS | `signoff-7` |
| Port registers | within 5% of the period (47 ps) of the mean arrival (sign-off) | 57.7 ps, 8 of 404 over | `signoff-7` |
| Clock pin slew | at most 60 ps at TT (sign-off) | 34.9 ps, none over | `signoff-7` |
| Record time, 12 columns, k = 0, 8 iterations | at most 93,000 cycles (locked goal) | 90,271 cycles (`bench_record_cycles`) | `signoff-7` |
| Solver gap between sweeps | at most 20 cycles (specification) | not measured by a run; an RTL assertion in the solver states the 20-cycle bound | none |
| Standard cells | about 48,000 (specification; the size check allows 72,000 after synthesis) | 60,344 after synthesis by its statistics, 60,286 by sign-off's count (see the plan, Column count); 64,907 in the final layout, of which 3,051 hold buffers and 899 clock-tree buffers | `signoff-7`, `route-7` |
| Die area | at most 36,800 um2 (locked goal) | 35,714 um2 (209.6 x 170.4 um) | `signoff-7` |
| Outline | aspect ratio at most 1.4, 52% starting utilization (specification) | 205.3 x 166.1 um core (1.24), 51.9% at the start, 53.8% final | `route-4`, `signoff-7` |
| Power grid | M1 rails, M6 and M7 straps (specification) | M1 rails, 104 M7 straps of 0.288 um, 14 M6 ties and an M6/M7 ring; 9.2% of M6 and 22.7% of M7 tracks | `route-4` |
| SLVT share | at most 35% of instances (specification) | 0.6% (370 of 64,907) | `signoff-7` |
| Static IR drop | at most 2.5% per rail (specification) | 0.74% on the worst rail | `signoff-7` |
| Idle standard-cell power | at most 15% of full load (specification) | 9.8% (2.15 mW against 22.07 mW, `scripts/idle_power.sh`, TT) | `signoff-7` |
| Power on the workload | | 104 mW at TT, of which 82 mW in the SRAMs (Liberty plus the specification's 7 and 4 mW a macro) | `signoff-7` |
| Layers | signals M1 to M7, no M8, M9 or upper vias in the GDS (specification) | none in `6_final.gds` (`scripts/check_gds_layers.py`) | `signoff-7` |
| DRC | no class of error beyond a stock block's (specification) | none judged (76 of 378 windows) | `signoff-7` |
| Scan | 16 chains, each shifts (specification) | 16 chains of 430 and 431 flops pass (`scripts/scan_shift.sh`) | `signoff-7` |
| Testbench | every run passes (sign-off) | 11 of 11 runs on the frozen RTL and on both netlists (signoff-7); 12 of 12 with the W1 and W2 runs on the fixed RTL (function-3) | `signoff-7`, `function-3` |
| Coverage | 90% of lines and branches (sign-off) | 99.75% of lines, 98.7% of branches on the fixed RTL | `function-3` |
| Mutants | 85% of 30, 70% of 20 in control (sign-off) | 29 of 30, 19 of 20 on the fixed RTL; 2 survivors reasoned in run function-3 | `function-3` |

## Status

The figures of the targets table come from route-7 (`runs/route-7.rst`) and
its whole sign-off run signoff-7 (`runs/signoff-7.rst`): the flow of commit
deb2cd7 on the RTL of commit 56449da, built by `make route` (synthesis to
placement from route-6's build folder of commit 585c0f3, whose stamps were
still valid), then finished by hand with the ECO stage's stack-cut session
alone, because its timing sessions did not route clean. The testbench,
coverage and mutant figures of the fixed RTL come from run function-3.

RTL freeze: the RTL is frozen at commit 74cd5b0. It was frozen at 56449da,
which set `NUM_COLUMNS` to 12, until two faults of the register file's
window index (design review rows W1 and W2), found by reading the RTL, got
failing runs (`window_race` and `reset_window`) and then the fix of commit
74cd5b0. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message. No finished layout
of the fixed RTL exists yet (route-8 stopped at global route, route-9 in its
ECO stage), so the committed views and every layout figure
are of 56449da's RTL.

Closed:

- Specification (`doc/plan.rst`), interface specification
  (`doc/interface.rst`), review table (`doc/design_review.rst`) and
  integration notes (`doc/integration.rst`).
- Reference model and its test cases (`model/`, `tests/cases/`).
- The full RTL at 12 columns, tested at 12, 16 and 20 columns; testbench,
  coverage and mutants, with the idle scenario (`+test=idle`) inside the
  top-level testbench, and the W1 and W2 runs, which failed on the frozen
  RTL and pass on the fixed one (function-3).
- Synthesis that keeps every register element's name, so the rtl check
  pairs every register.
- Floorplan at 52% from the 12-column netlist, the grid on M1, M6 and M7
  only, placement, branch-aware scan stitching, a tree with mended leaf
  nets, balanced gated branches and early record SRAM clocks, repair in
  both modes and routing with no marker and no global-route overflow
  (congestion map in `runs/route-7_congestion.png`), all by `make`. Hold
  buffers fell from 11,644 (route-3) to 3,051.
- Clock pin slew: 34.9 ps at TT, none over 60 ps (signoff-7; route-4 had
  119.4 ps on 43 pins). The tree stage now mends leaf nets whose sinks
  spread over 20 um or whose buffer the legalizer left over 10 um away.
- The DRC deck's V1.S.3 rule, where signal V1s met the rail stacks: the ECO
  stage's stack-cut session leaves no marker (signoff-7; route-4 had 87).
- On route-7 (signoff-7): routing, LVS, DRC, static drop, power, placement,
  grid, macros, parasitics, corners, constrained paths, exceptions, sdc,
  size, equiv, rtl, structure, crossings, gatesim, goals and the committed
  views (`rebuilt`), and every project script.

Open (each in `signoff/pending` with its figure, unless said):

- `make signoff` has not finished on the current flow (not a sign-off
  item). route-8 (the fixed RTL from synthesis) was stopped at its global
  route, where an SRAM's 208 um clock trunk moved that SRAM's clock by
  65 ps between two global routes (`runs/route-8.rst`); the tree stage now
  puts repeaters along every trunk (`runs/cts-4.rst`). route-9 ran the
  current flow from the tree on, routed with no marker, and was stopped at
  the start of its ECO route session (`runs/route-9.rst`). Next: its ECO
  stage (about 75 minutes), finish and views, `make refresh-views`, `signoff/pending` set to the
  misses that a `--only slack,clocks,electrical` run finds, then `make
  signoff SIGNOFF_ARGS=--record` from a clean checkout.
- Setup at SS: -4.0 ps on 2 endpoints, and signal slew on 8 pins of one
  25-load net (signoff-7); the ECO setup session mends both (eco-6: +13.5 ps
  at SS, no slew miss, after its route).
- Hold: -11.8 ps at FF, 29 endpoints in the func mode and 40 in the shift
  mode, -4.6 ps at SS (signoff-7); the ECO hold sessions mend them (eco-6:
  +3.9 ps at FF, +2.3 ps at TT after its route).
- Port skew: 57.7 ps against 47.1 ps, 8 of 404 port registers (signoff-7;
  route-4 passed at 45.5 ps). The register-file branch's registers arrived
  58 to 70 ps after the mean, because the tree stage's leaf-net mend
  lengthened that branch after the tree builder had balanced it. The tree
  stage now takes delay buffers from the chain above a late branch
  (route-8's tree: from 70.3 to 23.5 ps after the mean at ss on placement
  wires).
- The record check holds route-3's figures until a whole run with
  `--record` renews them.
- Two mutant survivors whose change shows neither at the ports nor at the
  SRAM pins (`runs/function-3.rst`).
- The static drop is judged with every M7 strap fed along its length; the
  chip's landing pattern on the straps has not been modelled (integration
  notes, Not checked).
- Release 1.0 is not made: no `make signoff` of a clean checkout has
  finished.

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
HOME passed in 17.8 minutes at commit a28dde4, in 22.0 minutes at commit
fe1d3c3 and in 22.0 minutes (1,320 s, `SIGNOFF_CORES=6`) at commit 585c0f3,
each on 15 cores shared with a place-and-route run, in 17.6 minutes
(1,058 s) at commit 5dd6885 on an otherwise idle machine, and in 21.4
minutes (1,281 s, `SIGNOFF_CORES=6`) at commit 3c4353f beside a
place-and-route run.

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

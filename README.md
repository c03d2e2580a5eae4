# Chipatora-MPIE

Chipatora-MPIE is the optical reflection and multipath-interference estimator
of one line-side lane of a 200G-per-lane PAM4 DSP. It captures records of
8,192 decided symbols with their equalizer errors, correlates the error
against delayed symbols at every lag from 0 to 2047, averages over 2^k
records, and a greedy solver reports up to eight reflections as a 12-bit delay
and a 16-bit strength. The block is closed flat as level `mpie` on ASAP7
trimmed to seven metals (M1 to M7), with 12 correlator columns, about 60,000
standard cells after synthesis and ten SRAM macros. It comes in two speed
grades from one RTL and one outline: `mpie-1062` at 1.0625 GHz and
`mpie-1125` at 1.125 GHz (`make GRADE=1125`, `signoff run
signoff/mpie.toml -D grade=1125`).

![routed mpie-1125, route-15](runs/route-15_final.png)

The picture is `mpie-1125`'s final layout (route-15; `runs/route-14_final.png`
is `mpie-1062`'s, and `runs/route-14_congestion.png` and
`runs/route-15_congestion.png` are their last global routes). Flops are
coloured by unit (blue the correlator, green capture, orange the
accumulator and solver, purple registers and control), and the ten SRAMs
fill the lower half.

**Release 1.2 is commit d3fa721 (tag `v1.2`), and both grades are signed
off.** `make signoff GRADE=1062` and `make signoff GRADE=1125`, each from a
clean checkout of that commit with an empty build folder, give **SIGNOFF
PASS on `mpie-1062` and on `mpie-1125`**, with `signoff run
signoff/mpie.toml --release` inside each (30 passed, the lock, record and
rebuilt groups included) and every project check passing, in run release-3
(`runs/release-3.rst`), whose layouts equal route-14's and route-15's.

Release 1.2 carries two RTL fixes over release 1.1, to the reset masks of
capture, the result FIFO and the AXI slave, and to `STATUS`'s bank bits
(design review rows S1 and W3; run function-4). Its layouts are route-14's
and route-15's (RTL of 7d46230, flow of 1f88ac8, views of d00c6d7); the
figures below are release-3's, equal to signoff-16's and signoff-17's.
Commits after d3fa721 change run records, documents,
`scripts/drc_rest.py` (which no build step or sign-off uses) and, from
5ecd494, the bench: the case `ties` and its run, which the bench list runs
as `+test=registers,reset_write,ties` (run function-5). They change not the
RTL, flow or views. Release-3's sign-off ran the bench list before `ties`
was in it; sign-off's function checks pass with it at 5ecd494 (function-5).

| Target | Limit | `mpie-1062` | `mpie-1125` | Run |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS with `--release` from a clean checkout | **SIGNOFF PASS** (30 passed; lock 3 of 3, record 16 of 16, rebuilt 5 of 5) | **SIGNOFF PASS** (the same) | release-3 |
| Clock | 941.2 / 888.9 ps at SS, 5% OCV, 30 ps setup uncertainty | +9.5 ps setup slack at SS (`u_accum.r_q[2][1]` to `u_solver.u_divider.magnitude_q[30]`) | +8.5 ps (`u_solver.multiplier_b_q[3]` to `u_solver.u_mult_b.sum_q[15]`) | release-3 (signoff-16, signoff-17 the same) |
| Hold at SS and FF | 8 ps uncertainty | +6.9 ps at FF | +5.2 ps at FF | release-3 |
| Port registers | 5% of the period of the mean arrival (47.1 / 44.4 ps) | 39.3 ps at SS, none of 404 over | 35.3 ps, none over | release-3 |
| Static drop, fed every 50 um on each M7 strap | at most 2.5% per rail | 1.87% VSS, 1.65% VDD | 1.72% VDD, 1.61% VSS | release-3 |
| Power on the workload at TT | | 105.2 mW | 108.2 mW | release-3 |
| Idle standard-cell power | at most 15% of full load | 12.5% | 12.4% | own check in release-3 |
| SLVT share | at most 35% of instances | 1.8% (1,183 of 65,683) | 3.0% (1,989 of 66,458) | own check in release-3 |
| Registers' mean clock arrival at ss | | 373.2 ps (340 to 412 ps) | 376.9 ps (310 to 413 ps) | route-14, route-15 (`scripts/clock_report.tcl`) |
| Record time | at most 93,000 cycles | 90,271 | 90,271 | release-3 |
| Function | 90% coverage, mutant bars | 12 of 12 runs (`ties` among them), 99.76% lines, 98.74% branches, mutants 29 of 30 and 18 of 20 | the same | function-5 at 5ecd494 (release-3 the same, before `ties`) |
| DRC | nothing judged | 0 on the deck's 76 of 378 windows; 0 on 279 (73.8%) over 12 draws; the other 99 by the own script: no marker of a rule that sign-off judges | the same (279, 73.8%; 99) | release-3; drc-3 for the draws and the script |
| Timing models | one set per grade | `views/1062/`, arcs on every pin but 17 that reach no register or are constant | `views/1125/`, the same | route-14, route-15 |

The two tables below are release 1.0's and release 1.1's layouts, which
these replace.

**Release 1.1 is commit 6593a87 (tag `v1.1`), and both grades are signed
off.** `make signoff GRADE=1062` and `make signoff GRADE=1125`, each from a
clean checkout of that commit with an empty build folder, give **SIGNOFF
PASS on `mpie-1062` and on `mpie-1125`**, with `signoff run
signoff/mpie.toml --release` inside each (30 passed, the lock, record and
rebuilt groups included) and every project check passing, in run release-2
(`runs/release-2.rst`). Their figures are under Release 1.1 below. Items
still open are listed under Status.

Release 1.0 is commit a559f2b (tag `v1.0`), the 1.0625 GHz grade alone.
`make signoff` from a clean checkout of it with an empty build folder gives
**SIGNOFF PASS** on `mpie`, with `signoff run signoff/mpie.toml --release`
inside it (30 passed) and every project check passing, in run release-1
(`runs/release-1.rst`). The table below is release-1's unless its row names
another run. Hold at the SRAM pins, the drop and the power rest on the
fakeram's typical-only view and are estimates.

## Targets and results of release 1.0 (1.0625 GHz)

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

## Release 1.1: both speed grades

Both grades are built by `make` from the RTL of commit 74cd5b0 and the flow
of commit 33f24f0, each from a fresh clone with an empty build folder, side
by side (runs route-12 and route-13). After their views were committed,
`make signoff` on the same layouts gave **SIGNOFF PASS for `mpie-1062` and
for `mpie-1125`**, with every project check passing (runs signoff-12 and
signoff-13, `runs/route-12.rst`). With the views and figures committed,
`make signoff` with `--release` on the same layouts passed for both grades,
the record and rebuilt groups included (signoff-14, signoff-15, at commit
6fc7b34). The release, release-2, is `make signoff` with `--release` of
both grades from clean checkouts of commit 6593a87 (tag `v1.1`) with empty
build folders: SIGNOFF PASS for both, every project check passing, and
layouts equal to route-12's and route-13's (the same netlists and DEF, GDS
of the same geometry). Figures are sign-off's in release-2, which equal
signoff-12's and signoff-13's, unless a row names another run.

![routed mpie-1125](runs/mpie_1125_final.png)

The picture is the 1.125 GHz grade's final layout (route-13, byte for byte
the same as eco-8's).

| Target | Limit | `mpie-1062` | `mpie-1125` | Run |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS with `--release` from a clean checkout | **SIGNOFF PASS** (30 passed; lock 3 of 3, record 16 of 16, rebuilt 5 of 5) | **SIGNOFF PASS** (the same) | `release-2` |
| Clock | 941.2 / 888.9 ps at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | +10.6 ps setup slack at SS (`u_accum.word_q[1]` to `u_accum.read_q[4][24]`) | +10.3 ps (`u_solver.lane_select_q[7][8]` to `u_solver.lag_wdata[254]`); release 1.0's layout at this period: -40.4 ps (`speed-1`) | |
| Hold at SS and FF | 8 ps uncertainty | +5.1 ps at FF | +6.3 ps at FF | |
| Port registers | 5% of the period of the mean arrival (47.1 / 44.4 ps) | 31.5 ps, none of 405 over | 34.9 ps, none over (51.1 ps before the ECO stage's skew session, `signoff-11`) | |
| Clock pin slew | at most 60 ps at TT | 38.2 ps | 36.3 ps | |
| Slew and load | Liberty's and the SDC's limits | met (worst signal slew 272 ps of 320) | met (284 ps; 327 ps on the scan enable before the shift-mode design session, `signoff-11`) | |
| Registers' mean clock arrival at ss | | 374.3 ps (299 to 439 ps; release 1.0: 437.7 ps) | 371.9 ps (302 to 413 ps) | `route-12`, `route-13` (`scripts/clock_report.tcl`) |
| Static drop, chip landing every 50 um on each M7 strap | at most 2.5% per rail | 2.06% VSS, 1.38% VDD | 1.70% VSS, 1.57% VDD | |
| Power on the workload at TT | | 105.0 mW | 108.0 mW | |
| SLVT share | at most 35% of instances | 1.6% (1,022 of 64,797) | 2.1% (1,366 of 65,231) | own check |
| Idle standard-cell power | at most 15% of full load | 11.8% (2.72 of 22.98 mW; release 1.0: 10.8%) | 11.1% (2.70 of 24.23 mW) | own check |
| Record time | at most 93,000 cycles | 90,271 | 90,271 (same RTL) | |
| Outline and start | release 1.0's core, 52% within one point | 205.308 x 166.050 um, 51.9% | the same | own check |
| Abstract | one for both grades | `views/mpie.lef`, equal to both builds' | | |
| Timing models | one set per grade | route-12's, at tag `v1.1`: no arcs on the `s_axi_*` pins, `axi_rst_n` and seven scan ports (since replaced in `views/1062/`) | route-13's, the same (since replaced in `views/1125/`) | route-12, route-13 |
| DRC | nothing judged | 0 on the deck's 76 of 378 windows; 0 on 281 (74.3%) over 12 draws; the other 97 by the project's own script: no marker of a rule that sign-off judges | 0 on 76 of 378; 0 on 277 (73.3%) over 12 draws; the other 101 by the own script: the same | `drc-1` for the draws, `drc-2` for the script |
| Global route's hold session at FF | | 151 s in route-12, 240 s in release-2 (release-1: 1,330 s) | 178 s, 251 s | `route-12`, `route-13`, `release-2`, `grt-1` |
| Cells | | 64,797 instances | 65,231 instances | own check (SLVT share) |

## Status

The RTL is frozen at commit 7d46230. It was frozen at 56449da, which set
`NUM_COLUMNS` to 12, and each change since has had a failing test named in
its commit message: the window index faults W1 and W2 (`window_race`,
`reset_window`, fix 74cd5b0, release 1.1's RTL), the reset masks' reach S1
(`make test-mask`, fix 907b632) and the `STATUS` bank bits W3
(`status_banks`, fix 7d46230). The bench gained `status_banks` and
`reset_write` (run function-4), then the case and run `ties`, where the
lowest lag must win a tie at each level of the solver's search (run
function-5); every earlier run and case is as it was.

Closed in release 1.0 (1.0625 GHz): specification, interface
specification, review table and integration notes; the reference model and
its cases; the RTL at 12 columns with its testbench, coverage and mutants;
the flow by `make` from synthesis to the hand-off views; SIGNOFF PASS in
signoff-9 and, from a clean checkout of commit a559f2b, in release-1, with
every project check passing.

Done for release 1.1 (both grades, signed off):

- One SDC, build folder, design file and set of timing models per grade
  (`GRADE=1125`, `signoff/mpie.toml -D grade=1125`). A 1125 run given the
  1.0625 GHz constraints fails sign-off's `target/clk` (run grades-1).
  Sign-off binds a clock's period to the locked entry of its name, so the
  grade's period is held by `target_ns` in `design-1125.json`, not by the
  grade's `[[timing.clock]]` entries.
- Release 1.0's outline fixed in the floorplan for every grade, with the
  floorplan check holding it (design review row G4). Both grades start at
  51.9%, and their abstracts are equal.
- SLVT clock buffers and gates: insertion at ss down from 438 to 374 and
  372 ps on the final layouts, half the balance buffers, port skew at the
  tree stage from 33 to 19 ps (runs cts-5, route-12, route-13), for 0.8 mW
  more clock power at TT and an idle ratio of 11.8% instead of 10.8%. The
  resizer's Vt swaps close the rest of
  the period (160 swaps at the tree stage, 2.1% SLVT in the end, against
  35% allowed and an idle budget that would allow more).
- The global route's hold session at FF: from 1,330 s to 151 and 178 s, by
  routing the clock nets at default spacing in the global-route sessions,
  which avoids the global router's leftover usage on double-spaced clock
  nets (run grt-1).
- The chip's landing: every 50 um along each M7 strap, fed so in sign-off
  of both grades (`signoff/mpie_sources.toml`, `scripts/power_sources.py`,
  run ir-1, integration notes, Supply landing). Fed only at the strap ends
  or from the ring the drop would be about 9%.
- The ECO stage's skew session moves late gated branches up one level of
  the tree (it used to trim balance chains, and found none on either grade),
  and a shift-mode design session repairs the scan enable's net (run eco-8
  by hand, then route-12 and route-13 by `make`, where it moved two and
  five gates). The procedures that the skew session shares with the tree
  stage's balance step are in one file.
- Both grades by `make` from fresh clones with empty build folders (runs
  route-12 and route-13, flow of commit 33f24f0), and `make signoff` on
  their layouts after their views were committed: SIGNOFF PASS for both
  grades, with every own check passing (signoff-12, signoff-13). Their
  timing models are in `views/1062/` and `views/1125/`, and their figures in
  `runs/signoff.csv`, against which release-2's record group compared
  them. `make signoff SIGNOFF_ARGS=--release` on the same layouts at
  commit 6fc7b34 passed for both grades (signoff-14, signoff-15). The
  five worst setup and hold paths of each are in `runs/route-12.rst`
  (`scripts/worst_paths.py`).
- The integration notes give both grades' insertion delay, power and scan
  ports; the plan has the grade as built, lever by lever; the
  review table's rows G1 to G4 name their runs.
- `scripts/clock_report.tcl` by branch and levels, with the port registers'
  skew as sign-off reads it; `scripts/path_causes.tcl` and `.py`;
  `scripts/drc_windows.py` and `scripts/drc_seeds.sh` for DRC coverage,
  and `scripts/drc_rest.py` for the windows that sign-off's draws leave
  out (run drc-2).
- Release 1.1 (run release-2): `make signoff` of both grades with
  `--release` from clean clones of commit 6593a87 with empty build
  folders, side by side, 3 h 49 min and 3 h 51 min: SIGNOFF PASS for
  `mpie-1062` and `mpie-1125`, 30 passed each with the lock, record and
  rebuilt groups, every project check passing. Tag `v1.1` is on 6593a87.

Done for release 1.2 (RTL of 7d46230, layouts route-14 and route-15):

- The two RTL fixes with their failing checks (`make test-mask`,
  `status_banks`), the bench's `reset_write` run, the timing models with
  arcs on every AXI and scan port, and new layouts of both grades by `make`
  (runs function-4, route-14, route-15, signoff-16, signoff-17).
- Release 1.2 (run release-3): `make signoff` of both grades with
  `--release` from clean clones of commit d3fa721 with empty build folders,
  side by side, 3 h 46 min and 3 h 48 min: SIGNOFF PASS for `mpie-1062`
  and `mpie-1125`, 30 passed each with the lock, record and rebuilt groups,
  every project check passing, and layouts equal to route-14's and
  route-15's. Tag `v1.2` is on d3fa721.
- Eleven further DRC draws a grade and `make drc-rest` on the new layouts
  (run drc-3): every draw passed, the twelve draws judged 73.8% of each
  grade's windows, and the script judged the other 99 with no marker of a
  rule that sign-off judges. `scripts/drc_rest.py` as of commit 8674055
  made that run; drc-3 records its two fixes since d3fa721.
- Layout and congestion pictures of route-14 and route-15.
- The integration notes' insertion delay (`scripts/clock_report.tcl` on the
  route-14 and route-15 databases at ss, tt and ff), power, idle ratio and
  SLVT share, and what is left of the 2.5% drop for the chip grid, come
  from route-14, route-15, signoff-16 and signoff-17; so do the figures of
  the plan's As built section and the review table's rows G2 to G4.
- Sign-off's `port_skew_ns` figure (39.3 ps in signoff-16, 66.6 ps in
  signoff-17) is the largest port skew over both modes. In shift mode every
  scan flop is a port register and the window is 500 ps; signoff-17's 66.6
  ps is `u_solver.raw_q[5][2]` in shift mode at SS. The func-mode figures,
  held to 5% of the period, are 39.3 ps of 47.1 (`mpie-1062`) and 35.3 ps
  of 44.4 (`mpie-1125`) at SS, none of 404 port registers over, and 7.8 and
  8.1 ps of 94.1 and 88.9 on aclk (sign-off's clocks check, read in both
  runs' reports).

Open:

- DRC coverage by sign-off's draws (target 90% of the 378 windows), tool:
  sign-off's drc check draws its windows so that those over the SRAMs are
  seldom chosen. Eleven further draws a grade (seeds 101 to 111,
  `scripts/drc_seeds.sh`, run drc-1) all passed, and with sign-off's own
  draw judged 74.3% of the windows of `mpie-1062` and 73.3% of `mpie-1125`
  (3 or 4 of the 40 windows at least 90% over an SRAM were ever drawn,
  against 217 or 219 of the 228 with no SRAM), so further seeds add about
  three windows each and 90% is out of reach by seeds. The project's own
  script `scripts/drc_rest.py` (`make drc-rest`) stands in: it runs the
  flow's deck on each window that the draws left out and fails on a marker
  of any rule that those passing draws did not report. On route-12's and
  route-13's layouts, and again on release-2's (the same geometry), it
  passed on the other 97 and 101 windows (run drc-2). On the current
  layouts (route-14, route-15, release-3) the same twelve draws judged
  73.8% of each grade's windows and the script passed on the other 99
  (run drc-3), so every window of each grade has been judged once. The
  flow's deck on the whole die, tried as a probe, had run 28 of its 272
  rule outputs when its 50-minute limit stopped it.
- `flow/clock_skew.tcl` does not guard against a design without an aclk
  gate: such a design would stop the ECO stage with an error. This design
  has one, so the stage runs; the guard was left out to keep the flow of
  route-12 and route-13 unchanged for the release, and is still out at
  `v1.2`, whose flow is route-14's and route-15's.
- Three mutant survivors (runs function-4 and function-5). Mutant 108
  loads the solver's rho quotients into `found_strength_q` as well, which
  shows only on `res_strength` while `res_valid` is low, where the interface
  specification gives the result lines no value. Mutant 103 ends alignment's
  `busy` after the first pass and changes no gate enable, because the
  sequencer's `in_flight` covers `busy`. Mutant 13 inverts the reset term of
  `u_cg_corr`'s enable, which brings back design review row R1 for
  alignment and the array. From a start state with the array's hold
  register set while alignment and the sequencer are idle, the gate stays
  closed through a reset, and `STATUS` then shows a record done with the
  sequencer idle. The bench starts from no such state, so it cannot see a
  return of R1.
- Sign-off's rtl check proves 7,023 of the 7,030 register next states of
  the synthesis netlist equal to the RTL; the other 7, bit 27 (the delay's
  top bit) of the result queue's slots `u_solver.u_fifo.slot_q[0..6]`, rest
  on 64 random runs of 20,000 cycles with no difference
  (`runs/release-1.rst`, Not run). On the RTL of 7d46230 (signoff-16 and
  signoff-17) it proves 7,107 of 7,114, and the 7 left undecided are the
  same bits, again with no difference in 64 random runs of 20,000 cycles.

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
| `make synth` | ORFS synthesis at the slow corner, `build/mpie-GRADE/1_synth.v` (`GRADE=1062` by default, or `1125`; every target takes it) |
| `make floorplan pdn place` | the project's own stages, `build/mpie-GRADE/2_floorplan.odb` to `4_place.odb` |
| `make cts grt route eco finish views` | clock tree with scan stitching, routing, the ECO stage, final database, GDS and the hand-off views |
| `make refresh-views` | copies the abstract into `views/`, the grade's three timing models into `views/GRADE/` and the landing points into `signoff/mpie_sources.toml`, where sign-off compares them with each rebuild |
| `make signoff` | the whole flow, then `signoff run signoff/mpie.toml -D grade=GRADE` and the project's own checks on the final layout; fails if any of them fails (`SIGNOFF_ARGS=--record` renews the grade's rows of `runs/signoff.csv`) |
| `make congestion` | the congestion map and usage by layer of the last global route (`scripts/congestion_map.py`) |
| `make check_floorplan` | holds the placed design to the floorplan, grid and scan targets |
| `make drc-rest` | the flow's DRC deck on each window that the grade's sign-off runs under `build/mpie-GRADE/signoff/` did not judge (`scripts/drc_rest.py`); fails on a marker of a rule that those runs did not report |
| `make test-columns` | the testbench at 12, 16 and 20 columns |
| `make test-fourstate` | four-state reset simulation in Icarus |
| `make test-mask` | holds each reset mask to its own handshake outputs and one flop bit behind each (`scripts/mask_reach.py`, on the elaborated RTL) |
| `make test-grades` | holds `design-1062.json` and `design-1125.json` to `design.json` with each grade's period (`scripts/grade_design.py`) |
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

Report scripts give figures for the run records: `scripts/clock_report.tcl`
(insertion delay, levels and port skew by clock and branch, from a routed
database and its SPEF or a placed one), `scripts/path_causes.tcl` and
`scripts/path_causes.py` (failing setup paths by unit and cause),
`scripts/hold_buffers.tcl` (buffers by kind, and hold buffers by the
endpoint that they serve), `scripts/power_sources.py` (landing points on
the M7 straps), `scripts/drc_seeds.sh` with `scripts/drc_windows.py`
(further DRC draws and the share of the die judged), and
`scripts/worst_paths.py` (the worst setup and hold paths of a sign-off
run, from its path reports).

The test command, run by `.ci/run`, is:

    make ci

It runs the model's self-check, the grades' design files, the four-state
reset simulation, the reset masks' reach, `signoff run signoff/mpie.toml --only
lock,design,bench,coverage,mutants`, and side by side with those the flow
through placement of both grades, the floorplan check, `signoff run
--early` on each grade's placed database and the `placement`, `macros` and
`grid` checks on the 1.0625 GHz one. `.ci/run` from a clean clone with an
empty HOME, on an otherwise idle machine with `SIGNOFF_CORES=8` (the
Makefile's default), last passed at commit e3df389 in 761 s.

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

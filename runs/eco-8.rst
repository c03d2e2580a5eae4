eco-8: the 1.125 GHz grade's ECO stage with the skew session that moves late gates
==================================================================================

eco-8 ran the ECO stage by hand on route-11's routed database (a copy of
its build folder), with the ECO sessions of commit ecbeb4e in a scratch
copy of ``flow/``: the skew session that moves late gated branches up one
level, then setup at ss, the new design session in the shift mode, hold at
ff in both modes, hold at ss, the route of every net on seven threads, the
rail stacks' end cuts and finish. The scratch ``clock_skew.tcl`` held the
shared procedures itself; the committed one takes them from
``flow/clock_branches.tcl``, and on the same database it printed the same
five moves. The stack-cut session first stopped because the scratch copy
had no ``scripts/`` beside it, and ran again with it. Sign-off then judged
the result with ``--only timing`` (``-D database=`` the copy), and a whole
run was started on it.

Sessions
--------

::

    ECO 5_4_eco_skew_skew_func_ss: clk registers' mean 372.4 ps, 5 gates to move up with a register over 36.4 ps after it
    ECO 5_4_eco_skew_skew_func_ss: u_regs.clock_gate_0, latest register 41.1 ps late, clock pin onto delaynet_19_clk (25.5 ps earlier)
    ECO 5_4_eco_skew_skew_func_ss: u_regs.clock_gate_2, latest register 56.0 ps late, clock pin onto delaynet_12_clk (24.3 ps earlier)
    ECO 5_4_eco_skew_skew_func_ss: u_regs.clock_gate_3, latest register 39.6 ps late, clock pin onto delaynet_19_clk (25.3 ps earlier)
    ECO 5_4_eco_skew_skew_func_ss: u_regs.clock_gate_5, latest register 44.3 ps late, clock pin onto delaynet_12_clk (25.3 ps earlier)
    ECO 5_4_eco_skew_skew_func_ss: u_sequencer.clock_gate_1, latest register 59.0 ps late, clock pin onto delaynet_12_clk (25.4 ps earlier)
    ECO 5_4_eco_setup_setup_func_ss: setup slack -4.6 ps, margin 5.0 ps, 7 slew and load misses
    ECO 5_4_eco_scan_en_design_shift_ss: 6 slew and load misses, repair to 10% under the limits
    ECO 5_4_eco_hold_hold_func_ff: hold slack -7.8 ps, margin 8.0 ps, 0 slew and load misses
    ECO route: 553 nets changed by the sessions, wires of 65968 other nets taken up
    ECO route: 0 markers after the detailed route

The moves cost setup at ss (from +1.6 to -4.6 ps on the stale extraction,
at paths into the moved branches), which the setup session mended with 3
cells. The route of every net took 2,983 s.

Sign-off's timing group
-----------------------

::

    PASS  slack        39 of 39 items passed
    PASS  sdc          20 of 20 items passed
    port_skew/func/SS/clk pass 0.034918 ns (at most 0.044445), u_regs.framing_q[8]$_SDFFE_PP0P_/CLK at 0.4044, mean 0.3695; 0 of 405 port registers over
    slew/func/SS pass 0 pins over; worst _085014_/A2 0.292 ns (at most 0.32)
    figures: period_ns=0.8889 setup_slack_ns=0.010281 hold_slack_ns=0.006342

The only failed items were the three rows of ``signoff/pending`` under which
nothing failed any more, which sign-off asks to remove; they are removed.

==============================  ==============  ==============
Figure at 1.125 GHz             signoff-11      eco-8
==============================  ==============  ==============
setup at SS                     +9.0 ps         +10.3 ps
hold at FF                      +3.8 ps         +6.3 ps
port skew (window 44.4 ps)      51.1 ps         34.9 ps
worst slew at SS                327 ps (SE)     292 ps
clock pin slew at TT            40.9 ps         36.3 ps
clk registers' mean at ss       370.1 ps        369.5 ps
==============================  ==============  ==============

``scripts/clock_report.tcl`` on eco-8's final layout reads the latest clk
register at 412.6 ps against 431.1 ps before, and port skew 34.1 ps. The
worst setup path is again the solver's lane select into its lag write data
(``u_solver.lane_select_q[7][8]`` to ``u_solver.lag_wdata[254]``), the worst
hold path ``u_solver.lag_wdata[32]`` into ``u_lag_0``.

Not run by the flow: eco-8 came from route-11's tree and routes with the
committed ECO sessions, but not through ``make``, and the tree stage's
files have changed since (the balance step's procedures moved to
``flow/clock_branches.tcl``, and a comment), so a build by ``make`` starts
from the tree again.

Whole sign-off run
------------------

``signoff run signoff/mpie.toml -D grade=1125 -j 14`` on eco-8's layout,
with the folders renamed so that ``build/mpie-1125`` held it::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/mpie-1125/views/mpie.lef
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=90271 synth_cells=60282 die_area_um2=35714 core_area_um2=34091 cell_area_um2=8411.8 wire_length_um=5.569e+05 power_mw=107.96 period_ns=0.8889 setup_slack_ns=0.010281 hold_slack_ns=0.006342 ...
    SIGNOFF FAIL mpie-1125 (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Every check but rebuilt passed: the hand-run stage wrote no views, so
there was nothing to compare. The drop with landing points every 50 um
read 1.70% (VSS) and 1.57% (VDD), power 108 mW at TT, and the record check
held the figures within 2% of signoff-11's. The project's own checks were
not run on this layout.

Beside eco-8
------------

The first run of the ECO stage with the design session alone (``make
views`` on copies of route-10's and route-11's build folders, commit
4e82862's flow) finished for the 1.0625 GHz grade: the design session found
3 slew and load misses and placed 10 cells, and the flow's own report on
the final layout read setup +3.6 ps at ss and hold +6.4 ps at ff. That
layout was not signed off. The 1.125 GHz copy was stopped in its route of
every net to free the cores for eco-8, which has the design session too.

``scripts/scan_shift.sh`` passed on eco-8's final netlist, with the SLVT
clock gate modelled as a wrapper of the LVT one. The layout picture
``mpie_1125_final.png`` is eco-8's final database.
With the balance step's procedures moved to ``flow/clock_branches.tcl``,
``flow/cts.tcl`` on route-11's placement printed the same balance as
route-11's tree stage (5 buffers taken above late branches, 40 gates
delayed with 51 buffers, registers from 358.4 to 481.2 ps); the session was
stopped after that step.

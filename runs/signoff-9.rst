signoff-9: the whole sign-off run on eco-7's final layout
=========================================================

signoff-9 is ``make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` at
commit bd32185, in the build folder of route-9 and eco-7: synthesis to
detailed route from route-9 (the fixed RTL of commit 74cd5b0), the ECO
stage with its skew session (``runs/eco-7.rst``), then finish and views,
whose stamps were valid. ``signoff/pending`` was empty. The sign-off run
took 1,630 s beside a niced flow run, and its verdict is::

    SIGNOFF PASS mpie: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_record_cycles=90271 synth_cells=60282 die_area_um2=35714 core_area_um2=34091 cell_area_um2=8416.4 wire_length_um=5.5572e+05 power_mw=104.27 period_ns=0.9412 setup_slack_ns=0.014296 hold_slack_ns=0.004645 timed_endpoints=36837 exceptions=7 excepted_endpoints=16 max_delays_ns=0.9412

The record group is not applicable in a run with ``--record``, which wrote
its 14 figures to ``runs/signoff.csv``. The project's own checks then ran in
the same ``make signoff`` (below).

Each miss of signoff-7 and of signoff-9a is met::

    port_skew/func/SS/clk 0.037326 ns (at most 0.04706), u_capture.framing_error$_SDFF_PN0_/CLK at 0.4729, mean 0.4355; 0 of 405 port registers over
    slew/func/TT 38.78 ps (at most 60), u_accum.read_q[2][29]$_DFFE_PP_/CLK; 0 of 6893 pins over
    ir drop/VDD 0.68429 % (at most 2.5), 4.79 mV at u_rec_err_a0.u_macro_clock_buffer (21.438, 85.59)
    ir drop/VSS 1.1599 % (at most 2.5), 8.12 mV at u_rec_err_b0.u_macro_clock_buffer (38.34, 85.86)

Figures
-------

================================  ============  ============  ============
Figure                            signoff-7     signoff-9a    signoff-9
                                  (route-7)     (route-9)     (eco-7)
================================  ============  ============  ============
setup slack at SS (ps)            -4.0          +8.4          +14.3
hold slack at FF (ps)             -11.8         +4.8          +4.6
hold slack at TT / SS (ps)        -7.5 / -4.6   n/a           +13.1 / +16.7
port skew at SS, clk (ps, 47.1)   57.7          51.2          37.3
port skew at SS, aclk (ps, 94.1)  n/a           9.2           7.8
clock pin slew at TT (ps, 60)     34.9          39.7          38.8
slew misses at SS (pins)          8             0             0
static drop, worst rail (%)       0.74          n/a           1.16 (VSS)
power on the workload (mW, TT)    104.1         n/a           104.3
SRAM power (mW)                   82.0          n/a           82.0
placed cells                      64,907        n/a           65,489
cell area (um2)                   8,375         n/a           8,416
DRC deck markers (judged)         0             n/a           0
routing markers                   0             0             0
wire length (um)                  556,151       555,835       555,724
mutants (all, control)            29/30, 18/20  n/a           29/30, 19/20
================================  ============  ============  ============

signoff-9a is the ``--only slack,clocks,electrical`` run on route-9's final
layout before the skew session (``runs/route-9.rst``). The worst rail's drop
rose from 0.74% to 1.16%, on VSS at the clock buffer beside
``u_rec_err_b0``, where the tree stage now puts the trunk repeaters and the
SRAMs' own clock buffers along the top of the SRAM row. It stays under the
half of the limit that the grid was designed for (1.25%); the drop by
instance was not studied further.

The five worst setup paths at SS and hold paths at FF in the func mode
(from ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``, which
give the worst path of each group)::

    setup +14.3 ps  u_solver.lane_select_q[2][1]  -> u_solver.lag_wdata[95]
    setup +18.1 ps  u_accum.word_q[0]             -> u_accum.r_q[6][26]
    setup +19.8 ps  u_accum.state_q[2]            -> u_accum.read_q[3][30]
    setup +22.2 ps  u_accum.state_q[2]            -> u_accum.r_q[2][23]
    setup +23.5 ps  u_accum.state_q[2]            -> u_accum.r_q[5][31]
    hold   +4.6 ps  u_solver.lag_wdata[19]        -> u_lag_0.u_macro
    hold   +5.6 ps  u_corr_array...g_column[11].u_column.hold_sum[13] -> u_regs.rd_data[20]
    hold   +6.5 ps  u_corr_array.g_group[0].err_triple[81] -> u_corr_array.g_group[0].sym[27]
    hold   +7.3 ps  u_accum.read_q[2][28]         -> u_lag_1.u_macro
    hold   +7.3 ps  u_accum.read_q[3][6]          -> u_lag_1.u_macro

Clock tree
----------

``scripts/clock_report.tcl`` on the final database and the flow's SPEF
(register clock pins, rising edge, midway between early and late):

======  =====================  ==============  ===============================
Corner  clk registers (ps)     spread (ps)     aclk registers (ps)
        min / mean / max                       min / mean / max
======  =====================  ==============  ===============================
ss      344.3 / 437.7 / 491.7  147.4           466.3 / 473.1 / 481.0
tt      252.2 / 321.8 / 363.9  111.7           341.9 / 346.8 / 352.8
ff      200.3 / 256.5 / 291.8  91.5            271.8 / 275.6 / 280.6
======  =====================  ==============  ===============================

The SRAM clock pins at ss stand from 47.9 ps before the registers' mean
(``u_rec_err_a1``) to 2.8 ps after it (``u_lag_1``). The worst clock pin
slew by that script is 46.2 ps at ss and 37.2 ps at ff.

Cells
-----

``scripts/hold_buffers.tcl`` on the final database: 65,489 standard cells
and 10 macros, of which 888 clock-tree buffers, 4,008 repair buffers and
3,585 hold buffers. The hold buffers serve 41 SRAM input pins, 1,871
register D pins, 859 SI pins, 4 SE pins and 810 other pins (36 of them
serve several kinds). Synthesis gave 60,282 cells by sign-off's count
(56,960 with buffers and ties aside, against the size limit of 72,000).

Project checks
--------------

The project's own checks, run by the same ``make signoff`` on the final
layout:

- scan shift: 6,889 flops traced in 16 chains of 430 and 431, each equal to
  the stitch report, and each shifts its pattern in Icarus (``SCAN PASS``);
- four-state reset: 0 unknown control outputs in 200 cycles;
- idle power: 0.1079 (2.396 mW of standard-cell power at idle against
  22.216 mW on the workload, TT, limit 0.15); the SRAMs draw 29.9 mW by
  their Liberty in both;
- SLVT share: 388 of 65,489 instances, 0.6% (limit 35%);
- GDS layers: no M8, M9 or upper-via shapes in ``6_final.gds``;
- floorplan: 51.9% starting and 53.9% placed utilization, pin sides 323
  west, 31 east, 144 north, grid layers M1, M6 and M7, every check passed.

``make signoff`` ended with no failed step.

Release bars
------------

``signoff run signoff/mpie.toml --release -j 8`` on the same build folder
at commit 701cc29 (flow unchanged from bd32185, ``signoff/pending`` empty,
``runs/signoff.csv`` from the run above) took 2,285 s beside a flow run::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mpie: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of the run above, so the record group, which holds
them within 2% of ``runs/signoff.csv``, passed as well.

Not run: the deck ran on 76 of the die's 378 windows, as sign-off draws
them. ``make signoff`` from a clean checkout with an empty build folder has
not finished on this flow; this run used the build folder whose stages
through the detailed route were made by route-9.

A ``make views`` of a clean clone of commit 680c662 in another folder under
``/var/cache``, with an empty build folder (niced, beside route-9's ECO
stage and eco-7), was stopped in its detailed route, since that commit's
ECO stage lacks the skew session. Its stamps differ from route-9's because
the keys take the checkout's path, but up to there it repeated route-9: a
byte-equal synthesis netlist, global-route reports equal line for line but
for run times, the same stuck hold session at ff (one scan link at
+2.894 ps for over 200 iterations), and markers of 30,410, 6,453, 5,672 and
365 after the first four detailed-route passes, as in route-9.

A ``make signoff`` of a clean clone of commit e7573f6 (flow as above) with
an empty build folder was then started and stopped by hand in its tree
stage's repairs, after about 40 minutes, because it could not end in the
time that was left; it judged nothing.

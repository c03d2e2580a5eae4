release-2: make signoff of both grades from a clean checkout of release 1.1
===========================================================================

release-2 is ``make signoff GRADE=G SIGNOFF_CORES=7 SIGNOFF_ARGS=--release``
for ``G`` = 1062 and 1125, each in a fresh ``git clone`` of commit 6593a87
(tag ``v1.1``) whose ``build/`` was a link to an empty folder under
``/var/cache``. The two ran side by side on the machine's 15 cores, each
flow session at its pinned thread count (four, and seven for the detailed
route and the ECO stage's route). ``signoff run signoff/mpie.toml -D
grade=G --release`` ran inside the same make, since ``make signoff`` passes
``SIGNOFF_ARGS`` on to it, and the project's own checks after it.
``signoff/pending`` is empty at that commit. The clones stood beside the
locked originals, so the lock group compared the project with them.

Both makes began at 06:18:51 UTC on 28 December 2026. ``mpie-1062`` ended
at 10:08:10 UTC (3 h 49 min) and ``mpie-1125`` at 10:09:40 UTC (3 h 51 min),
each with exit status 0 and no failed step.

Verdicts
--------

::

    mpie-1062
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  record       16 of 16 items passed
    figures: bench_record_cycles=90271 synth_cells=60282 die_area_um2=35714 core_area_um2=34091 cell_area_um2=8364 wire_length_um=5.5382e+05 power_mw=105.04 period_ns=0.9412 setup_slack_ns=0.010609 hold_slack_ns=0.0051 timed_endpoints=36837 exceptions=7 excepted_endpoints=16 max_delays_ns=0.9412
    SIGNOFF PASS mpie-1062: 30 passed; not applicable: frozen, antenna, levels, faults

    mpie-1125
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  record       16 of 16 items passed
    figures: bench_record_cycles=90271 synth_cells=60282 die_area_um2=35714 core_area_um2=34091 cell_area_um2=8411.8 wire_length_um=5.569e+05 power_mw=107.96 period_ns=0.8889 setup_slack_ns=0.010281 hold_slack_ns=0.006342 timed_endpoints=36837 exceptions=7 excepted_endpoints=16 max_delays_ns=0.8889
    SIGNOFF PASS mpie-1125: 30 passed; not applicable: frozen, antenna, levels, faults

The lock group found 0 of 48 locked files missing or changed, 0 pending
rows off the locked list, and the limits file included. The record group
held each grade's figures to its rows of ``runs/signoff.csv`` (written by
signoff-12 and signoff-13). The rebuilt group found the abstract and the
landing points equal to the committed ones and no entry of the grade's
three timing models different.

Items that the README quotes (``mpie-1062`` / ``mpie-1125``):

::

    setup/func/SS   +10.609 ps, u_accum.word_q[1] to u_accum.read_q[4][24]
                    +10.281 ps, u_solver.lane_select_q[7][8] to u_solver.lag_wdata[254]
    hold/func/FF    +5.100 ps, u_solver.raw_q[7][24] to u_accum.read_q[4][29] (SI)
                    +6.342 ps, u_solver.lag_wdata[32] to u_lag_0.u_macro/wd_in[32]
    port_skew/func/SS/clk   31.535 ps of 47.06; 34.918 ps of 44.445; 0 of 405 port registers over
    port_skew/func/SS/aclk  11.741 ps of 94.12; 6.026 ps of 88.89
    slew/func/TT (clock)    38.244 ps; 36.295 ps (at most 60), 0 of 6893 pins over
    electrical slew/func/TT worst 271.8 ps; 283.8 ps (at most 320)
    ir drop/VDD     1.3824 %; 1.568 %, both at u_rec_err_a1.u_macro_clock_buffer (76.95, 86.13)
    ir drop/VSS     2.0611 % at u_rec_err_b0.u_macro_clock_buffer (38.34, 85.86); 1.7001 % at place9163 (38.637, 85.86)
    power total     105 mW; 108 mW on test=workload, mode func, TT
    size cells      56960 cells (at most 72000), buffers and ties aside
    drc             0 judged markers on 76 of 378 windows; 51,941 and 52,512 markers in 16 and 17 stock rules, not judged

These are signoff-12's and signoff-13's figures.

The layouts
-----------

The final databases are route-12's and route-13's: ``6_final.v`` and
``6_final.def`` of each grade are byte for byte those of route-12 and
route-13, ``6_final.spef`` differs only in its ``*DATE`` line, and KLayout's
``LayoutDiff`` found ``6_final.gds`` of the same geometry as theirs (the
files differ in their time stamps). So drc-1's draws and drc-2's script,
run on route-12's and route-13's layouts, judged these layouts.

Stages
------

From the stage logs' ``took`` lines and file times (``mpie-1062`` /
``mpie-1125``):

==========================  =====================  ============================
Stage                       Took                   Ended (UTC)
==========================  =====================  ============================
stack, synthesis            3 min                  06:22
floorplan, grid, placement  10 min                 06:32
tree stage and repairs      24.5 / 26.5 min        06:56:42 / 06:58:27
global route and repairs    22 / 24 min            07:18:29 / 07:22:06
 (hold session at ff)       240 / 251 s
detailed route              3,346 / 3,305 s        08:14:15 / 08:17:11
ECO stage's sessions        10 / 10 min            08:24:33 / 08:27:45
ECO stage's route           3,432 / 3,333 s        09:21:45 / 09:23:18
finish, reports, views      8 min                  09:30:09 / 09:31:25
sign-off run                about 28 min           09:58:01 / 09:59:30
project checks              10 min                 10:08:10 / 10:09:39
==========================  =====================  ============================

Detailed route and the ECO stage's route took 56 to 57 minutes each,
against 42 and 49 minutes in route-12 and route-13. From 06:21 to 07:12
the project's DRC script of drc-2 ran beside these makes on two to six
more cores; it had ended before detailed routing began. The cause of the
longer routes was not examined; their results are the same.

Project checks
--------------

- scan shift: 16 chains of 430 to 431 flops (6,889), each equal to the
  stitch report, each shifts its pattern in Icarus (``SCAN PASS``), both
  grades;
- four-state reset: 0 unknown control outputs in 200 cycles;
- idle power: 0.1184 (``mpie-1062``) and 0.1114 (``mpie-1125``) of the
  workload's standard-cell power (limit 0.15);
- SLVT share: 1,022 of 64,797 instances, 1.6%; 1,366 of 65,231, 2.1%
  (limit 35%);
- GDS layers: no M8, M9 or upper-via shapes;
- floorplan: 51.9% starting utilization; 53.7% and 53.9% placed; core
  205.31 x 166.05 um (1.236); every check passed.

Not run
-------

The deck ran on 76 of the die's 378 windows of each grade, as sign-off
draws them. The other windows were judged by drc-1's draws on route-12's
and route-13's layouts (the same geometry) and by drc-2's script, which
also ran on this run's GDS after it ended (``runs/drc-2.rst``); neither is
part of this run.

The rtl group's note, on both grades::

    not a full proof: 7 of 21932 compare points rest on 20000 random cycles (u_solver.u_fifo.slot_q[0][27], u_solver.u_fifo.slot_q[1][27], u_solver.u_fifo.slot_q[2][27] and 4 more)

as in release-1 and signoff-12 to -15: the RTL has not changed.

The SRAM views are typical only, so the hold at the SRAM pins, the drop and
the power are estimates.

release-3: make signoff of both grades from a clean checkout of release 1.2
===========================================================================

release-3 is ``make signoff GRADE=G SIGNOFF_CORES=7 SIGNOFF_ARGS=--release``
for ``G`` = 1062 and 1125, each in a fresh ``git clone`` of commit d3fa721
(tag ``v1.2``) whose ``build/`` was a link to an empty folder under
``/var/cache``. The two ran side by side on the machine's 15 cores, each
flow session at its pinned thread count (four, and seven for the detailed
route and the ECO stage's route). ``signoff run signoff/mpie.toml -D
grade=G --release`` ran inside the same make, and the project's own checks
after it. ``signoff/pending`` is empty at that commit. The clones stood
beside the locked originals, so the lock group compared the project with
them. Commit d3fa721 holds the RTL of 7d46230, the flow of 1f88ac8 and the
views of d00c6d7. Between 7d46230 and d3fa721 the bench gained the
reset_write run (17acc07, with the bench list in the three design files),
and the documents, run records and views changed; the RTL and the flow did
not.

Both makes began at 04:41 UTC on 29 December 2026. ``mpie-1062`` ended at
08:26:56 UTC (3 h 46 min) and ``mpie-1125`` at 08:29:04 UTC (3 h 48 min),
each with exit status 0 and no failed step.

Verdicts
--------

::

    mpie-1062
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  record       16 of 16 items passed
    figures: bench_record_cycles=90271 synth_cells=60578 die_area_um2=35714 core_area_um2=34091 cell_area_um2=8470.7 wire_length_um=5.5089e+05 power_mw=105.19 period_ns=0.9412 setup_slack_ns=0.009492 hold_slack_ns=0.006933 timed_endpoints=37257 exceptions=7 excepted_endpoints=16 max_delays_ns=0.9412
    SIGNOFF PASS mpie-1062: 30 passed; not applicable: frozen, antenna, levels, faults

    mpie-1125
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  record       16 of 16 items passed
    figures: bench_record_cycles=90271 synth_cells=60578 die_area_um2=35714 core_area_um2=34091 cell_area_um2=8549.3 wire_length_um=5.5511e+05 power_mw=108.19 period_ns=0.8889 setup_slack_ns=0.008541 hold_slack_ns=0.005219 timed_endpoints=37257 exceptions=7 excepted_endpoints=16 max_delays_ns=0.8889
    SIGNOFF PASS mpie-1125: 30 passed; not applicable: frozen, antenna, levels, faults

Every other group of both grades passed as well. The lock group found 0 of
45 locked files missing or changed, 0 pending rows off the locked list, and
the limits file included. The record group held each grade's figures to its
rows of ``runs/signoff.csv`` (written by signoff-16 and signoff-17). The
rebuilt group found the abstract and the landing points equal to the
committed ones and no entry of the grade's three timing models different.

Worst paths (``mpie-1062`` / ``mpie-1125``)::

    setup/func/SS   +9.492 ps, u_accum.r_q[2][1] to u_solver.u_divider.magnitude_q[30]
                    +8.541 ps, u_solver.multiplier_b_q[3] to u_solver.u_mult_b.sum_q[15]
    hold/func/FF    +6.933 ps, u_solver.lag_wdata[240] to u_lag_3.u_macro/wd_in[48]
                    +5.219 ps, u_solver.lane_select_q[0][4] to u_solver.u_mult_a.sum_q[26] (SI)

These equal signoff-16's and signoff-17's figures (``runs/route-14.rst``).

The layouts
-----------

The final databases are route-14's and route-15's: ``1_synth.v``,
``6_final.v`` and ``6_final.def`` of each grade are byte for byte those of
route-14 and route-15, ``6_final.spef`` differs only in its ``*DATE`` line,
and KLayout's ``LayoutDiff`` found ``6_final.gds`` of the same geometry as
theirs (the files differ in their time stamps). So drc-3's draws and
script, run on route-14's and route-15's layouts, judged these layouts.

Stages
------

From the stage logs' ``took`` lines and file times (``mpie-1062`` /
``mpie-1125``):

==========================  =====================  ============================
Stage                       Took                   Ended (UTC)
==========================  =====================  ============================
stack, synthesis            3 min                  04:43:39 / 04:43:35
floorplan, grid, placement  9 min                  04:52:21 / 04:52:33
tree stage and repairs      23 / 25 min            05:15:31 / 05:17:27
global route and repairs    20 / 22 min            05:35:08 / 05:39:10
 (hold session at ff)       230 / 249 s
detailed route              3,693 / 3,616 s        06:38:16 / 06:41:28
ECO stage's sessions        8.5 / 8 min            06:47:20 / 06:49:55
ECO stage's route           3,376 / 3,445 s        07:43:36 / 07:47:20
finish, reports, views      5.5 min                07:49:09 / 07:53:02
sign-off run                about 30 min           08:19:08 / 08:21:08
project checks              8 min                  08:26:56 / 08:29:04
==========================  =====================  ============================

Detailed route and the ECO stage's route took 56 to 62 minutes each,
against 38 to 41 minutes in route-14 and route-15. drc-3's draws and script
ran beside these makes from start to end, on three to six more cores; the
results are the same.

Project checks
--------------

- scan shift: 16 chains of 435 to 436 flops (6,973), each equal to the
  stitch report, each shifts its pattern in Icarus (``SCAN PASS``), both
  grades;
- four-state reset: 0 unknown control outputs in 200 cycles;
- idle power: 0.1252 (``mpie-1062``) and 0.1238 (``mpie-1125``) of the
  workload's standard-cell power (limit 0.15);
- SLVT share: 1,183 of 65,683 instances, 1.8%; 1,989 of 66,458, 3.0%
  (limit 35%);
- GDS layers: no M8, M9 or upper-via shapes;
- floorplan: 52.1% starting utilization; 54.1% and 54.3% placed; every
  check passed.

Not run
-------

The deck ran on 76 of the die's 378 windows of each grade, as sign-off
draws them. The other windows were judged by drc-3's draws and script on
route-14's and route-15's layouts (the same geometry); neither is part of
this run.

The rtl group's note, on both grades::

    not a full proof: 7 of 22184 compare points rest on 20000 random cycles (u_solver.u_fifo.slot_q[0][27], u_solver.u_fifo.slot_q[1][27], u_solver.u_fifo.slot_q[2][27] and 4 more)

the same bits as in release-1 and release-2.

The SRAM views are typical only, so the hold at the SRAM pins, the drop and
the power are estimates.

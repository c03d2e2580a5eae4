route-12 and route-13: both grades by make, with the ECO stage's skew and design sessions
=========================================================================================

route-12 is ``make signoff GRADE=1062 SIGNOFF_CORES=7`` and route-13 the
same with ``GRADE=1125``, each in a fresh ``git clone`` of commit 33f24f0
whose ``build/`` was a link to an empty folder under ``/var/cache``, run side
by side from 00:47 UTC on 2026-12-28: the flow's sessions on four threads
each, the detailed route and the ECO stage's route on seven each. RTL of
commit 74cd5b0. They are the first builds by ``make`` of the ECO stage with
the skew session that moves late gated branches up one level and the
shift-mode design session for the scan enable (run eco-8 ran both by hand).

Each make was stopped as it began sign-off, once the views were written
(03:16 and 03:17 UTC, 2 hours 29 minutes after the start), because the
committed views were still route-10's and route-11's, so the rebuilt group
could not pass. ``make refresh-views`` then copied the new views into each
clone, and ``make signoff SIGNOFF_ARGS=--record`` ran sign-off and the own
checks on the same final layouts: runs signoff-12 and signoff-13, which
renewed both grades' rows of ``runs/signoff.csv``. The abstract and the
landing points came out equal to the committed ones; only the six timing
models changed.

Stages
------

Times are from make's log (``took``).

=============================  ==============================  ==============================
Stage                          route-12 (1.0625 GHz)           route-13 (1.125 GHz)
=============================  ==============================  ==============================
synthesis to placement         11 min                          11 min
tree and its repairs           1,024 s                         1,086 s
global route, 7 sessions       865 s, no overflow; hold        962 s, no overflow; hold
                               session at ff 151 s, 186 hold   session at ff 178 s, 221 hold
                               buffers                         buffers
global route, last report      setup +10.5 ps (ss), hold       setup +10.1 ps (ss), hold
                               +9.4 ps (ff)                    +6.3 ps (ff)
detailed route                 2,555 s, 0 markers,             2,508 s, 0 markers,
                               553,561 um, 717,889 vias        556,464 um, 722,801 vias
ECO sessions (input)           setup -0.4 ps (ss), hold        setup -4.6 ps, hold -7.8 ps
                               -2.2 ps (ff), shift hold        (ff), shift hold +0.6 ps
                               -0.0 ps
ECO skew session               2 gates moved up a level        5 gates moved up a level
ECO edits                      4 cells for setup, 10 on the    3 cells for setup, 6 on the
                               scan enable, 211 and 23 hold    scan enable, 232 and 34 hold
                               buffers                         buffers
ECO route of every net         2,991 s, 0 markers              2,898 s, 0 markers
finish, flow's own report      setup +7.5 ps (ss), hold        setup +8.4 ps (ss), hold
                               +5.7 ps (ff), 18,322 um2        +6.8 ps (ff), 18,370 um2
sign-off run                   about 28 minutes                about 27 minutes
own checks                     about 8 minutes                 about 8 minutes
=============================  ==============================  ==============================

The skew session's lines (``logs/5_4_eco_skew_skew_ss.log``)::

    route-12: clk registers' mean 373.9 ps, 2 gates to move up with a register over 39.1 ps after it
      u_regs.clock_gate_4, latest register 45.9 ps late, clock pin onto delaynet_75_clk (22.1 ps earlier)
      u_regs.clock_gate_6, latest register 45.8 ps late, clock pin onto delaynet_75_clk (22.1 ps earlier)
    route-13: clk registers' mean 372.4 ps, 5 gates to move up with a register over 36.4 ps after it
      u_regs.clock_gate_0, latest register 41.1 ps late, clock pin onto delaynet_19_clk (25.5 ps earlier)
      u_regs.clock_gate_2, latest register 56.0 ps late, clock pin onto delaynet_12_clk (24.3 ps earlier)
      u_regs.clock_gate_3, latest register 39.6 ps late, clock pin onto delaynet_19_clk (25.3 ps earlier)
      u_regs.clock_gate_5, latest register 44.3 ps late, clock pin onto delaynet_12_clk (25.3 ps earlier)
      u_sequencer.clock_gate_1, latest register 59.0 ps late, clock pin onto delaynet_12_clk (25.4 ps earlier)

route-13 repeats route-11 and eco-8 exactly: the congestion map of its
global route (``make congestion``) is byte for byte route-11's, and the
picture of its final layout (``scripts/picture.py``) byte for byte eco-8's,
whose sign-off figures signoff-13 repeats. So the ECO stage by make gives
what eco-8 gave by hand. The stage times are shorter than route-10's and
route-11's (detailed route 43 minutes against 65) on the same thread counts,
and route-13 reached the same result; the cause of the difference in time
was not examined.

Sign-off: signoff-12 and signoff-13
-----------------------------------

``make signoff GRADE=... SIGNOFF_CORES=7 SIGNOFF_ARGS=--record`` in each
clone after ``make refresh-views``. Both pass, and so does every own check
in the same make (exit status 0). The lock group is not applicable in
these clones, which have no locked limits beside them, and the record group
is not applicable in a run that writes the record.

::

    signoff-12: figures: bench_record_cycles=90271 synth_cells=60282 die_area_um2=35714 core_area_um2=34091 cell_area_um2=8364 wire_length_um=5.5382e+05 power_mw=105.04 period_ns=0.9412 setup_slack_ns=0.010609 hold_slack_ns=0.0051 timed_endpoints=36837 exceptions=7 excepted_endpoints=16 max_delays_ns=0.9412
    SIGNOFF PASS mpie-1062: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    signoff-13: figures: bench_record_cycles=90271 synth_cells=60282 die_area_um2=35714 core_area_um2=34091 cell_area_um2=8411.8 wire_length_um=5.569e+05 power_mw=107.96 period_ns=0.8889 setup_slack_ns=0.010281 hold_slack_ns=0.006342 timed_endpoints=36837 exceptions=7 excepted_endpoints=16 max_delays_ns=0.8889
    SIGNOFF PASS mpie-1125: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Items that the targets quote (``report.json``):

=================================  ======================================  ======================================
Item                               signoff-12 (``mpie-1062``)              signoff-13 (``mpie-1125``)
=================================  ======================================  ======================================
setup/func/SS                      +10.6 ps, ``u_accum.word_q[1]`` to      +10.3 ps, ``u_solver.lane_select_q
                                   ``u_accum.read_q[4][24]``               [7][8]`` to ``u_solver.lag_wdata
                                                                           [254]``
hold, worst of modes and corners   +5.1 ps at FF, ``u_solver.raw_q[7]      +6.3 ps at FF, ``u_solver.lag_wdata
                                   [24]`` to ``u_accum.read_q[4][29]``     [32]`` to ``u_lag_0`` ``wd_in[32]``
                                   (SI)
port_skew/func/SS/clk              31.5 ps of 47.1, 0 of 405 over          34.9 ps of 44.4, 0 of 405 over
port_skew/func/SS/aclk             11.7 ps of 94.1                         6.0 ps of 88.9
clock pin slew at TT               38.2 ps of 60                           36.3 ps of 60
signal slew at TT                  271.8 ps of 320, 0 over                 283.8 ps of 320, 0 over
ir drop/VDD, landing every 50 um   1.38% (9.68 mV)                         1.57% (11.0 mV)
ir drop/VSS                        2.06% (14.4 mV) at ``u_rec_err_b0``'s   1.70% (11.9 mV)
                                   clock buffer
power total, workload at TT        105.0 mW                                108.0 mW
size cells                         56,960 of 72,000                        56,960 of 72,000
DRC                                0 markers on the deck's 76 windows      0 markers on the deck's 76 windows
=================================  ======================================  ======================================

The VSS drop of the 1.0625 GHz grade (2.06%) is above the faster grade's
(1.70%), as in signoff-10 (2.05%) and eco-8 (1.70%). Both worst spots lie at
y 85.9 um beside ``u_rec_err_b0``'s clock buffer, at the top of the SRAM
row, and the landing points are the same in both. Why the slower grade
drops more there was not examined.

Five worst paths (``scripts/worst_paths.py`` on each run's path reports,
which hold the five worst of each path group; a path that the func and
shift modes time alike is one row)::

    signoff-12 (mpie-1062)
    setup: 5 worst of 60 reported paths in 6 reports
        +10.6 ps  func/SS  clk  u_accum.word_q[1]$_SDFFE_PP0P_ -> u_accum.read_q[4][24]$_DFFE_PP_
        +11.0 ps  func/SS  clk  u_accum.word_q[1]$_SDFFE_PP0P_ -> u_accum.read_q[4][30]$_DFFE_PP_
        +11.0 ps  func/SS  clk  u_accum.word_q[1]$_SDFFE_PP0P_ -> u_accum.read_q[6][29]$_DFFE_PP_
        +11.1 ps  func/SS  clk  u_sequencer.first_record$_SDFFE_PN0P_ -> u_accum.r_q[1][30]$_DFFE_PP_
        +11.3 ps  func/SS  clk  u_accum.word_q[1]$_SDFFE_PP0P_ -> u_accum.r_q[4][30]$_DFFE_PP_
    hold: 5 worst of 30 reported paths in 6 reports
         +5.1 ps  func+shift/FF  clk  u_solver.raw_q[7][24]$_DFF_P_ -> u_accum.read_q[4][29]$_DFFE_PP_
         +6.1 ps  func+shift/FF  clk  u_solver.lag_wdata[191]$_DFFE_PP_ -> u_lag_2.u_macro
         +6.5 ps  func+shift/FF  clk  u_corr_array.g_group[2].g_column[11].u_column.hold_sum[17]$_DFFE_PP_ -> u_corr_array.g_group[1].g_column[6].u_column.compressed[53]$_DFF_P_
         +6.5 ps  func+shift/FF  clk  u_corr_array.g_group[1].err_triple[124]$_DFF_P_ -> u_corr_array.g_group[2].g_column[11].u_column.acc[20]$_DFF_P_
         +6.6 ps  func+shift/FF  clk  u_solver.raw_q[5][27]$_DFF_P_ -> u_solver.mag_1_q[4][22]$_DFF_P_

    signoff-13 (mpie-1125)
    setup: 5 worst of 60 reported paths in 6 reports
        +10.3 ps  func/SS  clk  u_solver.lane_select_q[7][8]$_SDFF_PN0_ -> u_solver.lag_wdata[254]$_DFFE_PP_
        +13.5 ps  func/SS  clk  u_accum.state_q[0]$_SDFFE_PN0P_ -> u_accum.read_q[7][20]$_DFFE_PP_
        +13.6 ps  func/SS  clk  u_solver.multiplier_b_q[5]$_DFFE_PP_ -> u_solver.u_mult_b.sum_q[13]$_DFF_P_
        +13.7 ps  func/SS  clk  u_solver.lane_select_q[7][2]$_SDFF_PN0_ -> u_solver.lag_wdata[245]$_DFFE_PP_
        +14.0 ps  func/SS  clk  u_accum.state_q[0]$_SDFFE_PN0P_ -> u_accum.r_q[7][20]$_DFFE_PP_
    hold: 5 worst of 31 reported paths in 6 reports
         +6.3 ps  func+shift/FF  clk  u_solver.lag_wdata[32]$_DFFE_PP_ -> u_lag_0.u_macro
         +6.6 ps  func+shift/FF  clk  u_solver.rho_q[7][5]$_DFFE_PP_ -> u_sequencer.blocks_done[13]$_SDFFE_PN0P_
         +6.7 ps  func+shift/FF  clk  u_solver.lag_wdata[51]$_DFFE_PP_ -> u_lag_0.u_macro
         +6.8 ps  func+shift/FF  clk  u_solver.span_q[2]$_DFFE_PP_ -> u_solver.multiplier_a_q[2]$_DFFE_PP_
         +6.8 ps  func+shift/FF  clk  u_solver.lag_wdata[84]$_DFFE_PP_ -> u_lag_1.u_macro

Own checks in the same make:

=============================  ==============================  ==============================
Check                          signoff-12                      signoff-13
=============================  ==============================  ==============================
scan shift                     16 chains of 430 and 431        the same
                               flops shift, SCAN PASS
four-state reset               0 unknown control outputs       the same
idle power (TT)                2.722 of 22.982 mW, 11.8%       2.698 of 24.225 mW, 11.1%
SLVT share                     1,022 of 64,797, 1.6%           1,366 of 65,231, 2.1%
GDS layers                     no M8, M9 or upper vias         the same
utilization and outline        start 51.9%, placed 53.7%,      start 51.9%, placed 53.9%,
                               release 1.0's core and die      release 1.0's core and die
=============================  ==============================  ==============================

Clock tree on the final layouts
-------------------------------

``scripts/clock_report.tcl`` on each ``6_final.odb`` with the flow's final
SPEF, rising edge at the registers' clock pins (6,796 on clk, 97 on aclk):

======  ===============================  ===============================
Corner  clk, route-12: min / mean / max  clk, route-13: min / mean / max
======  ===============================  ===============================
ss      298.7 / 374.3 / 438.9 ps         302.1 / 371.9 / 412.6 ps
tt      226.7 / 285.8 / 337.7 ps         229.8 / 284.0 / 317.1 ps
ff      187.0 / 237.3 / 281.5 ps         189.7 / 235.8 / 268.1 ps
======  ===============================  ===============================

Port skew by the same script at ss: 31.1 ps (route-12, window 47.1) and
34.1 ps (route-13, window 44.4), against sign-off's 31.5 and 34.9 ps.
Release-1's mean at ss was 438 ps (344 to 492 ps).

Not done in these runs: the release itself. ``make signoff`` from a clean
checkout of the commit that holds these views is still to run for both
grades, with ``--release``.

Release bars on the same layouts: signoff-14 and signoff-15
-----------------------------------------------------------

With these views and ``runs/signoff.csv`` committed, each clone was moved to
commit 6fc7b34, where ``make -n signoff`` showed every flow stage up to date
(the flow's keys equal those of commit 33f24f0 there), and
``make signoff SIGNOFF_CORES=7 SIGNOFF_ARGS=--release`` ran sign-off with
the release bars and the own checks on the same final layouts (05:13 to
05:41 UTC, both grades side by side)::

    signoff-14: PASS  rebuilt      5 of 5 items passed
                PASS  record       16 of 16 items passed
                SIGNOFF PASS mpie-1062: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    signoff-15: PASS  rebuilt      5 of 5 items passed
                PASS  record       16 of 16 items passed
                SIGNOFF PASS mpie-1125: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The figures lines equal signoff-12's and signoff-13's, every own check
passed again, and make ended with status 0 for both. These are not the
release: the layouts come from commit 33f24f0's checkout, not from a clean
checkout of the commit that carries their views, and the lock group was
not applicable in these clones.

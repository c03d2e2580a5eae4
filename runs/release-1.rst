release-1: make signoff from a clean checkout of release 1.0
============================================================

release-1 is ``make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--release`` in a
fresh ``git clone`` of commit a559f2b (tag ``v1.0``), whose ``build/`` was
a link to an empty folder under ``/var/cache``. No earlier build was on the
machine. The flow ran at its pinned thread counts (four for the flow's
sessions, fourteen for the detailed route and the ECO stage's route), and
``signoff run signoff/mpie.toml --release`` ran inside the same make, since
``make signoff`` passes ``SIGNOFF_ARGS`` on to it. ``signoff/pending`` is
empty at that commit. The lock group compared ``signoff/mpie.limits.toml``
with its locked original; in a clone without that original beside it, as in
CI, the group is not applicable.

The run began at 09:23:49 UTC on 2026-12-27 and ``make`` ended with no
failed step at 13:01:08 UTC, 3 hours 37 minutes later. A CI run of the same
commit (``.ci/run`` from another clean clone, empty HOME, niced) ran beside
its first ten minutes and passed in 568 s.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_record_cycles=90271 synth_cells=60282 die_area_um2=35714 core_area_um2=34091 cell_area_um2=8416.4 wire_length_um=5.5572e+05 power_mw=104.27 period_ns=0.9412 setup_slack_ns=0.014296 hold_slack_ns=0.004645 timed_endpoints=36837 exceptions=7 excepted_endpoints=16 max_delays_ns=0.9412
    SIGNOFF PASS mpie: 30 passed; not applicable: frozen, antenna, levels, faults

The figures line equals signoff-9's figure for figure, and the record group
held each of its 14 figures to ``runs/signoff.csv`` (written by signoff-9).
The rebuilt group found the abstract equal to the committed one and no
entry of the three timing models different. The items that signoff-9's
record quotes read the same::

    port_skew/func/SS/clk 0.037326 ns (at most 0.04706), u_capture.framing_error$_SDFF_PN0_/CLK at 0.4729, mean 0.4355; 0 of 405 port registers over
    port_skew/func/SS/aclk 0.0078484 ns (at most 0.09412), u_axi.s_axi_rdata[22]$_SDFFE_PN0P_/CLK at 0.4796, mean 0.4718; 0 of 94 port registers over
    slew/func/TT 38.78 ps (at most 60), u_accum.read_q[2][29]$_DFFE_PP_/CLK; 0 of 6893 pins over
    ir drop/VDD 0.68429 % (at most 2.5), 4.79 mV at u_rec_err_a0.u_macro_clock_buffer (21.438, 85.59)
    ir drop/VSS 1.1599 % (at most 2.5), 8.12 mV at u_rec_err_b0.u_macro_clock_buffer (38.34, 85.86)
    power total 104.3 mW on the run test=workload, mode func, corner TT
    size cells 56960 cells (at most 72000), buffers and ties aside; 48000 planned

The five worst setup paths at SS and hold paths at FF in the func mode (from
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``) are those of
signoff-9, at the same slacks (+14.3, +18.1, +19.8, +22.2 and +23.5 ps of
setup; +4.6, +5.6, +6.5, +7.3 and +7.3 ps of hold).

Stages
------

The stage logs repeat route-9's and eco-7's records where those give a
figure:

==========================  ===========  ===================================
Stage                       Took         Compared with the earlier build
==========================  ===========  ===================================
stack and synthesis         2 min        60,282 cells by sign-off's count
floorplan, grid, placement  7 min        grid of 104 M7 straps, 14 M6 ties
tree and its repairs        18 min
global route and repairs    43 min       254 hold buffers at ff, 14 in the
                                         shift mode; over 200 iterations at
                                         ``u_corr_array.g_group[0].err[79]``
                                         (+2.894 ps), 23.60% of resources,
                                         no overflow: as route-9
detailed route              39 min       markers after passes 0 to 8 of
                                         30,410, 6,453, 5,672, 365, 40, 4,
                                         3, 3 and 0; 555,264 um and 720,465
                                         vias: as route-9
ECO stage                   45 min       425 hold buffers at ff, 43 in the
                                         shift mode; route session markers
                                         30,198 after pass 0 to 0 after
                                         pass 8; 555,724 um and 722,688
                                         vias; 422 end cuts out of 420
                                         stacks: as eco-7
finish and views            11 min
sign-off run                1,435 s      figures as signoff-9
project checks              28 min       as signoff-9
==========================  ===========  ===================================

Times are from the logs' own ``took`` lines and the logs' file times. They
are shorter than route-9's and eco-7's (tree stage 346 s against 884 s,
detailed route 2,280 s against 3,410 s), which ran beside other runs; the
edits and figures did not change with them.

Project checks
--------------

The project's own checks, run by the same ``make signoff`` on the final
layout, gave what signoff-9's record gives:

- scan shift: 16 chains of 430 and 431 flops, each equal to the stitch
  report, each shifts its pattern in Icarus (``SCAN PASS``);
- four-state reset: 0 unknown control outputs in 200 cycles;
- idle power: 0.1079 (2.396 mW of standard-cell power at idle against
  22.216 mW on the workload, TT, limit 0.15);
- SLVT share: 388 of 65,489 instances, 0.6% (limit 35%);
- GDS layers: no M8, M9 or upper-via shapes in ``6_final.gds``;
- floorplan: 51.9% starting and 53.9% placed utilization, core 205.31 x
  166.05 um (1.236), pin sides 323 west, 31 east, 144 north, grid layers
  M1, M6 and M7, 6,889 of 6,893 flops on the chains; every check passed.

After the run, ``scripts/picture.py`` on this run's ``6_final.odb`` wrote
a picture byte-equal to ``mpie_final.png`` (eco-7's final database), and
``make congestion`` one byte-equal to ``route-9_congestion.png``, with the
usage by layer that route-9's record gives. ``scripts/hold_buffers.tcl`` on
the final database counted 65,489 standard cells, 888 clock-tree buffers,
4,008 repair buffers and 3,585 hold buffers, as in signoff-9.

Not run
-------

The deck ran on 76 of the die's 378 windows, as sign-off draws them.

The rtl group proved 7,023 of the 7,030 register next states of the
synthesis netlist equal to the RTL. Its note names the other 7::

    not a full proof: 7 of 21932 compare points rest on 20000 random cycles (u_solver.u_fifo.slot_q[0][27], u_solver.u_fifo.slot_q[1][27], u_solver.u_fifo.slot_q[2][27] and 4 more)

and its random item found 0 differences in 64 runs of 20,000 cycles. Bit 27
of a slot of ``mpie_result_fifo`` is the top bit of the 12-bit delay, which
``mpie_solver`` drives with a constant 0 (lags run from 0 to 2047), and the
slots have no reset; why the proof stops there was not looked into. signoff-9's record did not quote
this note. The equiv group proved all 6,893 registers of the final netlist
equal to the synthesis netlist.

The SRAM views are typical only, so the hold at the SRAM pins, the drop and
the power are estimates.

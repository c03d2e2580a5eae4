signoff-10 and signoff-11: sign-off of both grades' first builds
================================================================

signoff-10 is ``make signoff GRADE=1062 SIGNOFF_CORES=7
SIGNOFF_ARGS=--record`` on route-10's layout, and signoff-11 the same with
``GRADE=1125`` on route-11's, run side by side after ``make refresh-views``
of both grades (flow of commit 5d1dc1d, configuration of commit d87a5d0,
with ``signoff/pending`` empty). Both wrote their figures to
``runs/signoff.csv``, so their record checks were not applicable.

Verdicts
--------

::

    figures: bench_record_cycles=90271 synth_cells=60282 die_area_um2=35714 core_area_um2=34091 cell_area_um2=8362.5 wire_length_um=5.5381e+05 power_mw=105.03 period_ns=0.9412 setup_slack_ns=0.008648 hold_slack_ns=0.006322 timed_endpoints=36837 exceptions=7 excepted_endpoints=16 max_delays_ns=0.9412
    SIGNOFF PASS mpie-1062: 29 passed; not applicable: frozen, antenna, levels, faults, record

    figures: bench_record_cycles=90271 synth_cells=60282 die_area_um2=35714 core_area_um2=34091 cell_area_um2=8411.1 wire_length_um=5.568e+05 power_mw=107.97 period_ns=0.8889 setup_slack_ns=0.008991 hold_slack_ns=0.003821 timed_endpoints=36837 exceptions=7 excepted_endpoints=16 max_delays_ns=0.8889
    FAIL  clocks       12 of 13 items passed, 1332 s
            fail port_skew/func/SS/clk: 0.051113 ns (at most 0.044445), u_regs.win_addr[2]$_DFFE_PP_/CLK at 0.4212, mean 0.3701; 2 of 405 port registers over
    FAIL  electrical   11 of 13 items passed, 510 s
            fail slew/func/SS: 2 pins over; worst u_solver.lag_wdata[189]$_DFFE_PP_/SE 0.3269 ns (at most 0.32), u_solver.mag_1_q[5][25]$_DFF_P_/SE 0.3236 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; (the same pins)
    SIGNOFF FAIL mpie-1125 (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, faults, record

==================================  ==============================  ==============================
Figure                              signoff-10 (1.0625 GHz)         signoff-11 (1.125 GHz)
==================================  ==============================  ==============================
setup at SS                         +8.6 ps (``u_accum.word_q[1]``  +9.0 ps
                                    to ``u_accum.read_q[6][29]``)   (``u_solver.correction_q[1][20]``
                                                                    to ``u_solver.lag_wdata[222]``)
hold at FF                          +6.3 ps (``lag_wdata[191]`` to  +3.8 ps (``u_accum.r_q[1][17]``
                                    ``u_lag_2``)                    to ``u_accum.r_q[5][11]/SI``)
port skew, clk                      31.0 ps of 47.1                 **51.1 ps of 44.4**
port skew, aclk                     11.7 ps of 94.1                 6.1 ps of 88.9
clock pin slew at TT                37.4 ps                         40.9 ps
static drop, landing every 50 um    2.05% VSS, 1.38% VDD            1.70% VSS, 1.57% VDD
power at TT (SRAMs)                 105.0 mW (82.0)                 108.0 mW (83.7)
cell area                           8,362.5 um2                     8,411.1 um2
SLVT share                          1,019 of 64,787 (1.6%)          1,361 of 65,224 (2.1%)
drc                                 0 judged on 76 of 378 windows   0 judged on 76 of 378 windows
==================================  ==============================  ==============================

The 1.125 GHz grade meets setup and hold at every corner and mode. Its
two misses have these causes:

- Port skew. The late port registers are the sequencer's and the register
  file's: ``u_sequencer.clock_gate_1`` (31 registers, 58 ps after the
  registers' mean of 370 ps) and ``u_regs.clock_gate_2`` (56 ps)
  (``scripts/clock_report.tcl`` on the final layout reads 50.5 ps over the
  same 405 port registers as sign-off). A probe of the final layout's
  branches found that these gates' subtrees have two buffer levels and no
  delay chain of their own. The tree builder's chain above them
  (``delaybuf_70`` to ``75``, below ``clkbuf_1_1__f_clk``) also feeds 755
  registers that lie within the window (that branch's mean is 26.6 ps after
  the registers' mean), so neither the balance step's trim nor the old skew
  session, which trimmed only the balance step's own chains, could take it.
  The release-1.0 grade's window of 47.1 ps passes the same structure.
- Scan-enable slew. In func mode the scan enable is held at 0, and repair
  leaves its net alone; the ECO stage had no session in the shift mode. On
  the routed extraction before the ECO the two pins already read 342 and
  338 ps. The ECO stage now has a design session in the shift mode (commit
  4e82862), which found 6 misses on route-11's database and buffered 4
  nets; both grades' ECO stages are being run again with it.

The project's checks in the same ``make signoff`` passed for both grades
except scan shift and idle power, which stopped with ``no model for
ICGx2_ASAP7_75t_SL``: the simulation models had no SLVT clock gate. With
its model added (``sim/asap7_cells.v``, commit a17f4ea) both were run again
by hand on the same layouts, and both passed on both grades: scan shift
through 16 chains of 430 and 431 flops each, and idle power at 11.8% (2.72
of 22.98 mW) at 1.0625 GHz and 11.1% (2.70 of 24.23 mW) at 1.125 GHz,
against release-1's 10.8%. The rise comes from the SLVT clock cells, whose
internal power took the clock tree's power at TT from 3.58 mW (release-1)
to 4.38 mW (signoff-10). The SLVT share, four-state reset, GDS
layers and floorplan checks passed as listed above and in
``build/mpie-GRADE/signoff/logs/``.

A second probe read every clk gate whose latest register lies more than 30
ps after the registers' mean on route-11's final layout, with the driver of
its clock pin and that driver's input arrival (midway between early and
late, at ss; mean 372.4 ps, window 44.4 ps):

===========================  =========  ======  ==================  ==================
Gate                         Registers  Latest  Clock pin's driver  Its input, earlier
===========================  =========  ======  ==================  ==================
``u_sequencer.clock_gate_1``  31         +58.7   ``delaybuf_13_clk``  25.3 ps
``u_regs.clock_gate_2``       11         +55.7   ``delaybuf_13_clk``  24.3 ps
``u_regs.clock_gate_5``       32         +43.9   ``delaybuf_13_clk``  25.3 ps
``u_regs.clock_gate_0``       8          +41.0   ``delaybuf_16_clk``  25.3 ps
``u_regs.clock_gate_3``       8          +38.7   ``delaybuf_16_clk``  25.1 ps
===========================  =========  ======  ==================  ==================

Seven more gates (the accumulator's two, the register file's other three,
the sequencer's other two) lie 30 to 35 ps after the mean. The three gates
on ``delaybuf_13_clk`` would come about 25 ps earlier if their clock pins
hung on that buffer's input net, which puts the latest at +34 ps, within
the window with 10 ps to spare. That is the first fix to try, in the ECO
stage on the routed extraction, since the tree stage's placement estimate
put these branches inside the window: it reads the big branches' long
wires slower than the routes make them, so the mean falls by 39 ps from the
tree stage to the routed layout and the small branches, made mostly of
cells, by less.

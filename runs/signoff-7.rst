signoff-7: the whole sign-off run on route-7
============================================

signoff-7 is ``signoff run signoff/mpie.toml -j 10`` on route-7's final
layout: the tree with mended leaf nets, routed, then finished by hand with
the ECO stage's stack-cut session alone (``runs/route-7.rst``). The flow is
that of commit deb2cd7 and the RTL that of commit 56449da. It ran without
``--record``, with ``signoff/pending`` written before it from the flow's own
figures, and took 1,706 s beside an ECO trial of 6 threads. Its verdict::

    SIGNOFF FAIL mpie (not signed off): 26 passed; failed: clocks; open: slack, electrical, record; not applicable: frozen, antenna, levels, faults

The clocks group failed on port skew, which no pending row covered, and
``signoff/pending`` now has a row for it. Clock pin slew passes, and so does
the DRC deck's V1.S.3 rule, which the stack-cut session mends. The misses::

    fail port_skew/func/SS/clk: 0.057742 ns (at most 0.04706), u_capture.rec_we[0]$_SDFF_PN0_/CLK at 0.5155, mean 0.4578; 8 of 404 port registers over
    fail setup/func/SS: -0.00399 ns (at least 0), u_solver.multiplier_a_q[13]$_DFFE_PP_/QN to u_solver.u_mult_a.sum_q[26]$_DFF_P_/D; 2 of 14845 endpoints miss, by 0.005535 ns in all
    fail hold/func/FF: -0.011827 ns (at least 0), u_corr_array.g_group[1].g_column[6].u_column.compressed[11]$_DFF_P_/QN to u_sequencer.next_bank$_SDFF_PN0_/SI; 29 of 14841 endpoints miss, by 0.08262 ns in all
    fail hold/shift/FF: -0.011827 ns (at least 0), ...; 40 of 21806 endpoints miss, by 0.1135 ns in all
    fail slew/func/SS: 8 pins over; worst _091071_/A 0.3363 ns (at most 0.32), _091067_/A 0.3363 ns (at most 0.32)

Hold also misses at TT (-7.5 ps, 5 endpoints) and SS (-4.6 ps, 2 endpoints),
in both modes. Setup, hold and slew are what the ECO stage's sessions mend,
and route-7 was finished without them. The record group compares with
route-3's figures, as before.

Port skew
---------

The late registers are the ungated control registers, at 515 to 527 ps
against a mean of 458 ps at SS: the register file, the sequencer, capture's
bank control (``rec_we``, ``fill_bank``, ``bank_full``) and the reset
synchronizer of clk. Eight of them are port registers. On route-4 the same
check read 45.5 ps. The flow's own probe at global route, which takes the
registers reached from a data port through at most four buffers, read
14.1 ps, and it does not reach these registers, which sit behind logic.
``scripts/clock_report.tcl`` on the final database and its SPEF puts the
registers' arrivals at SS between 394.7 and 529.4 ps (route-4's: 424 and
518 ps), so the mend made the early end earlier and the late end later,
while the mean stayed.

The late registers hang on the register-file clock's tree (``clk_regs``).
The clock paths of three of them, walked from the pin to the root with
placement parasitics at SS on route-6's and route-7's routed databases
(a probe, not kept), part at ``clkbuf_0_clk_regs``::

    route-6  clkbuf_0_clk_regs  (110.3 124.5) fanout  5  489.9 ps
             clkbuf_2_1_0_clk_regs (94.6 138.2) fanout 17  540.8 ps  u_regs.cfg_k[0] 567.7 ps
    route-7  clkbuf_0_clk_regs  (110.3 124.5) fanout 12  495.5 ps
             clkbuf_2_1_0_clk_regs (64.9 158.5) fanout 16  620.4 ps  u_regs.cfg_k[0] 623.6 ps

The tree stage's mend moved the register-file clock's leaf buffers to the
middle of their sinks, up to 50 um from ``clkbuf_0_clk_regs``, and gave
that net 7 more copies, so the wire above each leaf buffer became long
(+80 ps at that buffer, +56 ps at ``cfg_k[0]``). The mend weighs only the
distance from a buffer to its sinks, not the wire from its driver. The fix
is for the mend to leave a buffer within reach of its driver (or to add a
buffer level on that wire), and the register-file clock's sinks, which
spread over about 100 um, to be clustered before the tree is built.

Figures
-------

================================  ============  ============
Figure                            signoff-4     signoff-7
                                  (route-4)     (route-7)
================================  ============  ============
setup slack (worst, ps)           +4.3          -4.0
hold slack (worst, ps)            -11.3         -11.8
hold endpoints missed, func FF    42            29
port skew at SS (ps, limit 47)    45.5          57.7
clock pin slew at TT (ps)         119.4         34.9
slew misses at SS (pins)          8             8
static drop (worst rail, %)       0.74          0.74
power on the workload (mW, TT)    104.1         104.1
SRAM power (mW)                   82.0          82.0
die area (um2)                    35,714        35,714
placed cells                      65,050        64,907
DRC deck markers (judged)         87            0
routing markers                   0             0
wire length (um)                  555,954       556,151
mutants (all, control)            29/30, 18/20  29/30, 18/20
================================  ============  ============

The five worst setup paths at SS and hold paths at FF in the func mode
(from ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``; each
report gives the worst path of each group)::

    setup  -4.0 ps  u_solver.multiplier_a_q[13]  -> u_solver.u_mult_a.sum_q[26]
    setup  -1.5 ps  u_solver.multiplier_a_q[13]  -> u_solver.u_mult_a.sum_q[25]
    setup  +1.0 ps  u_solver.multiplier_a_q[13]  -> u_solver.u_mult_a.sum_q[21]
    setup  +3.3 ps  u_solver.multiplier_a_q[13]  -> u_solver.u_mult_a.sum_q[23]
    setup  +6.6 ps  u_solver.multiplier_a_q[13]  -> u_solver.u_mult_a.sum_q[24]
    hold  -11.8 ps  u_corr_array...u_column.compressed[11] -> u_sequencer.next_bank (SI)
    hold   -7.3 ps  u_solver.center_q[6]          -> u_accum.state_q[2]
    hold   -6.6 ps  cap_errors[240]               -> u_capture.rec_err_wdata[240]
    hold   -6.1 ps  u_align.half_index[3]         -> u_rec_sym_b.u_macro
    hold   -5.1 ps  cap_errors[235]               -> u_capture.rec_err_wdata[235]

The project's own checks ran on the same layout, with the commands of
``make signoff``: scan shift through 16 chains of 430 and 431 flops passed,
the four-state reset simulation passed, the idle ratio is 0.0976 (2.153 mW
against 22.068 mW of standard-cell power at TT, limit 0.15), SLVT is 0.6%
(370 of 64,907), the GDS has no shape above M7, and the floorplan check
passed.

Not run: a whole ``make signoff`` in one call, since the ECO stage's timing
sessions did not route clean, and any sign-off of a database that they
mended.

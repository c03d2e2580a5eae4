ir-1: static drop with the chip's landing on the M7 straps
==========================================================

Sign-off fed every M7 strap along its whole length, which stands for a chip
grid that lands on the straps everywhere. These runs gave sign-off feed
points instead (``[power] sources``), written by
``scripts/power_sources.py`` from release-1's final database (commit
a559f2b's layout), and ran ``signoff run --only power,ir`` on that layout,
each with its own ``--out``. For the 1.125 GHz figures the functional SDC
had clk at 888.9 ps (with the grade's half-period budgets) and the workload
ran at 888.9 ps. Power is at TT with the SRAMs' Liberty power plus the
specification's 7 and 4 mW a macro, so every figure is an estimate. The
limit is 2.5% of 0.7 V (17.5 mV) on each rail.

====================================  =======  ========  ================  ================  =====
Feed points                           clk      Power     VDD               VSS               Time
====================================  =======  ========  ================  ================  =====
whole straps (sign-off of release-1)  941.2    104.27    0.68% (4.79 mV)   1.16% (8.12 mV)
every 30 um, centred, 324 a net       888.9    107.25    0.97% (6.81 mV)   1.62% (11.3 mV)   632 s
every 50 um, centred, 216 a net       888.9    107.25    1.39% (9.71 mV)   2.03% (14.2 mV)   529 s
every 50 um, centred                  941.2    104.27    1.31% (9.20 mV)   1.92% (13.4 mV)   708 s
every 60 um, centred, 162 a net       888.9    107.25    1.75% (12.2 mV)   1.98% (13.9 mV)   862 s
every 75 um, centred, 162 a net       888.9    107.25    2.14% (15.0 mV)   **2.50%** (17.5   795 s
                                                                           mV), fail
strap ends only, 108 a net            888.9    107.25    **9.17%**         **8.72%**         610 s
                                                         (64.2 mV)         (61.0 mV)
ring alone, every 10 um (M6 and M7)   888.9    107.25    **9.75%**         **9.13%**         549 s
                                                         (68.3 mV)         (63.9 mV)
====================================  =======  ========  ================  ================  =====

Power is in mW and clk in ps, and the time is that of the whole run. At 30 and 50 um the worst
drop sits at the top of the SRAM row in the record channels, on the SRAM
clock buffers (VSS at ``u_rec_err_b0.u_macro_clock_buffer``, (38.34,
85.86); VDD at ``u_rec_err_a1.u_macro_clock_buffer``, (76.95, 86.13)),
between the row's top edge (y 86.16 um) and the first M6 ties (VDD at
87.75 um, VSS at 93.42 um). The centred 50 um points fall at y 60.2 and
110.2 um there, so that spot lies midway between two landing rows, the worst
phase for it. Over the macros themselves the worst is 8.5 mV (1.2%). At 60
and 75 um the worst moves to the array's tree buffers at y 117 um (VSS at
``clkbuf_3_3_0_clk_corr_regs``), and the centred 60 um set has a landing
row at y 85 um, on the row top's spot, which is why it reads better than
50 um. Fed only at the strap ends or from the ring, the worst sits over
``u_rec_sym_b`` at the middle of the row, with the logic above the row at 8
to 9%.

So the block needs the chip grid to land on every M7 strap at least every
50 um along it, at any phase, for the 1.125 GHz grade's drop to stay within
2.5%. 60 um passed only at a phase that lands on the hot spot, and 75 um
failed. A chip that lands only at the block's edge sees nearly four times
the limit. The grid was not strengthened for that case, because the
specification has the chip grid land on the block's M7 straps.

``scripts/power_sources.py`` exited 1 with a message, and wrote nothing, on
a database without supply nets (release-1's ``2_floorplan.odb``: "has no
net VDD"), on ``--layer M5`` ("VDD has no vertical M5 straps"), on
``--layer M9`` ("has no routing layer M9") and without a pitch.
Sign-off of both grades now reads ``signoff/mpie_sources.toml``, the 50 um
set, which ``make views`` writes from each final database and sign-off
compares with the committed copy.

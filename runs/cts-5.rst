cts-5: tree trials on the 1.125 GHz placement
=============================================

The first 1.125 GHz build (``make cts GRADE=1125`` at commit ecc62b1's flow,
RTL 74cd5b0) placed with +1.0 ps of setup slack at ss on ideal clocks,
against +3.1 ps for release-1 at 941.2 ps. Its tree stage, the 1.0 tree, is
the baseline below. Each trial ran ``flow/cts.tcl`` by hand on the same
``4_place.odb`` in a folder of its own (tree stage only, none of its
repairs), and ``scripts/clock_report.tcl`` read each tree with the
placement estimate and the flow's M5 clock-wire setting at ss. The
placement estimate reads about 44 ps later than the routed layout (release-1:
481.6 ps at its tree stage, 437.7 ps after routing).

=========  ====================================  ============  =======  =========  ======  ======  ========  =======
Trial      Change                                Before        Balance  clk regs   Port    Levels  Delay     Balance
                                                 balance (ps)  target   mean (ps)  skew            buffers   buffers
=========  ====================================  ============  =======  =========  ======  ======  ========  =======
baseline   release 1.0's tree                    415.6-591.5   531.3    494.8      33.2    13.98   4.72      101
A          balance to the registers' mean,       415.6-591.5   513.8    485.5      26.4    13.50   4.24      22
           rounded down
B          ``-delay_buffer_derate 0``, balance   415.6-591.5   531.3    497.9      17.7    14.14   4.88      102
           also at the builder's register heads
C          B and ``-no_insertion_delay``         177.3-532.0   479.8    412.9      243.7   10.26   0.92      148
D          SLVT tree buffers and clock gates     358.4-496.2   441.3    411.0      18.6    13.14   3.88      51
E          D and A                               358.4-496.2   431.5    405.5      22.5    12.89   3.62      10
=========  ====================================  ============  =======  =========  ======  ======  ========  =======

"Before balance" is the span of all 6,893 registers' arrivals after the
builder and the leaf-net mend, as the balance step logs it; "clk regs mean"
the clock report's mean over clk's 6,796 registers after the whole stage;
port skew the farthest port register from that mean (window 44.4 ps);
levels the mean count of cells from the clock port to a register; delay
buffers the mean count of those that are the builder's or the balance
step's.

``-delay_buffer_derate 0`` changed nothing: the builder's delay buffers
(``delaybuf_*``) come from its balance of each gate's subtree against its
insertion delay, and ``-no_insertion_delay`` removed them (C), which left the
control branches (register file, sequencer, capture's bank control, the AXI
gate) at 170 to 300 ps. The balance step then raised the gated ones with up
to 11 buffers, but the ungated registers have no head to delay, and port
skew rose to 244 ps. A cut the balance buffers from 101 to 22 but lowered
the mean by only 9 ps. SLVT clock cells (D) cut every stage of the tree:
the registers' mean fell by 84 ps, the balance needed half the buffers, and
port skew fell from 33.2 to 18.6 ps. E saved another 5.5 ps of mean for a
worse port skew, so the flow took D alone.

With D in the flow (commit a3c76ab), the 1.125 GHz tree stage's first setup
repair started from -105.4 ps and 358 failing endpoints at ss (baseline
-132.8 ps, 389 endpoints) and ended at +0.1 ps with 160 Vt swaps and 20
upsizes (baseline: +0.0 ps, 198 and 40). The 1.0625 GHz build started
from -62.7 ps and 91 endpoints and needed 33 Vt swaps. The SLVT clock
cells' leakage is small (16.5 nW against 1.5 nW a cell in release-1's power
report), but their internal power is not: sign-off of the first full builds
read 4.38 mW of clock power at 1.0625 GHz against release-1's 3.58 mW, and
an idle ratio of 11.8% against 10.8% (runs signoff-10 and route-10's own
checks).

Files: ``build/try-tree*/``, ``build/g1125-cts-base/`` (not committed).

eco-3: the ECO stage's new sessions tried on route-4
====================================================

Two new ECO sessions were tried on route-4's databases, in folders of their
own (``build/eco_r4`` and ``build/cuts_test``), with the scripts of commits
1a20e46 and 96efa83: a clock session at TT (``flow/clock_eco.tcl``, run by
``flow/eco.tcl`` with ``STEP=clock``) on the routed database, and the
stack-cut session (``flow/stack_cuts.tcl``) on the final database that
signoff-4 judged. route-4's nets of the tree's delay chains bear their
buffers' names, so the flow's extraction of its routed database leaves those
nets unread (STA-1652); the figures below at TT and ss come from that
extraction and leave those nets' wires out.

Clock session
-------------

The session takes every leaf net with a register clock pin over 55 ps at TT
(the specification's 60 ps less 5 ps), groups its sinks within 20 um, moves
the net's buffer to the centroid of the group nearest it, and gives each
other group a copy of the buffer fed from the buffer's input net. It found 7
nets::

    Clock ECO: clknet_3_7_0__047385_ (120.0 ps, 7 sinks) from clkbuf_3_7_0__047385_ at (132.6 49.0): 1 groups; 7 sinks keep the buffer, now at (182.5 78.2)
    Clock ECO: clknet_2_1_0_clk_regs (88.3 ps, 16 sinks) from clkbuf_2_1_0_clk_regs at (95.0 138.4): 2 groups; 1 sinks on clkbuf_2_1_0_clk_regs_eco_0 at (152.7 137.3); 15 sinks keep the buffer, now at (65.3 163.0)
    Clock ECO: 7 nets mended, 11 buffer copies
    ECO 5_4_eco_clock_clock_func_tt: 18 new or moved cells, 1046 nets to route again

The legalizer moved the 18 cells by at most 4.3 um. The detailed route
began with 6,189 markers after its first pass, mostly shorts and spacing on
M2 and M3 among the 1,046 nets, and ended with none after 17 passes; the
session took 43 minutes on 8 threads.

================================  ==============  ==============
Figure (own extraction)           route-4 routed  after session
================================  ==============  ==============
clock pins over 60 ps at TT       43 of 6,901     0
slowest clock pin at TT           120.0 ps        56.0 ps
register arrival at ss (ps)       424.2 to 517.8  405.9 to 536.7
register spread at ss             93.7 ps         130.7 ps
arrivals moved by over 2 ps       n/a             1,694
================================  ==============  ==============

The spread grew because a moved buffer lengthens its input net, which it
shares with other branches. ``u_align.sym_word`` flops, whose buffer now
stands beside them, arrive 42 ps earlier; capture, reset-synchronizer,
sequencer and register-file flops on sibling branches arrive up to 24 ps
later (``u_regs.index_written`` from 511.3 to 535.8 ps). Port skew had 1.5 ps
left of its 47 ps in signoff-4, so the stage leaves the session out (commit
585c0f3), and clock pin slew stays open.

Stack-cut session
-----------------

The session lists every V1 that is not the grid's: router vias from each
net's wire, and the cells' own V1 placed by orientation. Taken from the
cells' LEF obstructions, those missed 6 of signoff-4's 87 V1.S.3 places, all
beside a V1 inside an SDFHx1 that its LEF leaves out (15 V1 in its layout, 11
in its LEF). With the cells' V1 taken from the kit's layouts
(``scripts/cell_cuts.py``, commit 96efa83)::

    Stack cuts: 21824 rail stack vias with V1, 202562 router and 106196 cell V1 cuts beside them; 417 end cuts taken out of 413 vias (3 new via masters); 0 rows would lose their last cut and stay

Each of signoff-4's 87 marker boxes was then checked against the grid's V1
cuts that remain: none touches one (it was 87 of 87 before). Of the 339
pairs of a router V1 and an end cut within 30 nm, the deck flagged 81. The
rule holds only where neither V1 has an M2 end-cap of 5 nm, and the session
does not model the end-caps of the other V1, so it takes out the end cuts of
the other pairs as well. Why the deck passed those 258 was not looked into.

Not run on this database: the deck itself, and the setup and hold sessions
after the clock session (they ran on, as the stage no longer runs them in
this order; see ``route-5.rst`` for the stage as built).

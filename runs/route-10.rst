route-10 and route-11: both grades through the flow, side by side
=================================================================

route-10 is ``make views GRADE=1062`` and route-11 ``make views GRADE=1125``,
each in its own build folder (``build/mpie-1062``, ``build/mpie-1125``) on
this machine, started from an empty folder (the stack was shared) and run
side by side: the flow's sessions on four threads each, the detailed route
and the ECO stage's route on seven each. RTL of commit 74cd5b0, flow inputs
of commit 5d1dc1d: the grade's SDC, release 1.0's outline, SLVT clock
cells, the global-route sessions with the clock nets at default spacing,
and the abstract obstructed over the whole outline. The ECO stage still ran
its skew session, which passed both databases on unchanged (see ECO).

Stages
------

=============================  ==============================  ==============================
Stage                          route-10 (1.0625 GHz)           route-11 (1.125 GHz)
=============================  ==============================  ==============================
synthesis                      211 s, 60,340 cells             210 s, the same netlist
floorplan                      core 205.308 x 166.050 um,      the same
                               start 51.9%
placement                      setup +3.1 ps (ideal clocks),   +1.0 ps, 17,979 um2
                               17,905 um2
tree                           559 s; registers 346.6 to       621 s; 358.4 to 496.2 ps
                               491.2 ps before balance, 76     before balance, 51 balance
                               balance buffers                 buffers
tree repairs, first setup      -62.7 ps (91 endpoints) to      -105.4 ps (358) to +0.1 ps,
                               +0.1 ps, 33 Vt swaps            160 Vt swaps, 20 upsizes
tree stage, last report        setup +0.1 ps (ss), hold        setup 0.0 ps, hold -4.8 ps at
                               +9.0 ps (ff)                    ff (one path, mended at the
                                                               global route)
global route, 7 sessions       1,207 s, no overflow            1,292 s, no overflow
global route, last report      setup +10.5 ps, hold +9.4 ps    setup +10.1 ps, hold +6.3 ps
                               (ff), 18,303 um2                (ff), 18,349 um2
detailed route                 3,878 s, 0 markers after 19     3,781 s, 0 markers after 10
                               passes                          passes
ECO sessions (input)           setup -0.4 ps (ss), hold        setup +1.6 ps, hold -7.8 ps
                               -2.2 ps (ff), shift hold        (ff), shift hold +0.6 ps
                               -0.0 ps
ECO edits                      4 cells for setup, 210 and 23   2 cells for setup, 231 and 34
                               hold buffers                    hold buffers
ECO route of every net         3,206 s, 0 markers              2,969 s, 0 markers
finish, flow's own report      setup +5.6 ps (ss), hold        setup +4.3 ps (ss), hold
                               +6.9 ps (ff), +27.9 ps (ss),    +3.7 ps (ff), +23.1 ps (ss),
                               18,320 um2                      18,369 um2
=============================  ==============================  ==============================

Both global-route stages ran their hold session at ff in 227 and 239 s,
where release-1's took 1,330 s (run grt-1). The detailed route on seven
threads took about 65 minutes for each grade, against 38 minutes on
fourteen threads for release-1.

Clock tree
----------

``scripts/clock_report.tcl`` on the routed layouts (``5_3_route.odb``, ss,
before the ECO stage), against release-1's final layout:

==============================  ==============  ==============  ==============
Figure                          release-1       route-10        route-11
==============================  ==============  ==============  ==============
clk registers' arrival (mean)   437.7 ps        373.9 ps        372.4 ps
clk registers' arrival (span)   344.3-491.7     298.3-438.6     302.0-431.4
levels, mean and range          13.44, 11-19    13.25, 11-19    13.14, 11-18
delay buffers above a register  4.17            3.98            3.88
port skew (window)              36.9 (47.1)     30.8 (47.1)     29.9 (44.4)
worst clock pin slew at ss      46.2 ps         45.4 ps         40.8 ps
==============================  ==============  ==============  ==============

ECO
---

The skew session printed, from the grade's period::

    ECO 5_4_eco_skew_skew_func_ss: clk registers' mean 399.8 ps, 0 gates with a register over 39.1 ps after it
    ECO 5_4_eco_skew_skew_func_ss: clk registers' mean 398.2 ps, 0 gates with a register over 36.4 ps after it

and so passed both databases on unchanged; the flow has no skew session
since (commit d87a5d0). The views stage of route-10 first failed in its ss
model session, and route-11's in its ff session, with ``invalid command name
"odel]"`` at ``flow/views.tcl`` line 199, because the file was being
rewritten in that second; both stages ran again in full with the committed
file and passed. ``make refresh-views`` took both grades' views, whose
abstracts are equal, and sign-off's rebuilt check passed on each.

The congestion map of route-11's last global route is
``route-11_congestion.png`` (``make congestion GRADE=1125``). Usage is
highest on the vertical layers over the lag SRAMs in the east half and on
M2 and M3 along the top of the SRAM row. M5 has the most full gcells (5,827
of 109,366 at 100%), and the global route has no overflow.

route-9: the fixed RTL through the current flow, from the tree on
==================================================================

``make route`` in this machine's build folder at commit 5b243c7 (flow) on
the RTL of commit 74cd5b0, from route-8's placement (synthesis, floorplan,
grid and placement of route-8, whose stamps were still valid). The tree
stage differs from route-8's by the repeaters on the SRAM clock trunks
(cts-4); its tree log matched the cts-4 trial's line for line.

Tree and its repairs
--------------------

66 leaf nets mended (28 copies), 4 mixed nets (5 copies). The balance step
took two delay buffers above the register-file branch (48 registers, 70.3
to 23.5 ps after the mean at ss on placement wires) and one each above
three more branches (28.6 to 50.8 ps late, then 5.0 to 27.4 ps), then
delayed 61 gates with 106 buffers. Each SRAM trunk got 0 to 3 repeaters
(13 in all). The tree stage took 884 s, its repairs 1,494 s, with 2,848
hold buffers (route-8: 2,987). After them setup was +0.7 ps at ss and hold
+2.7 ps at ff (placement wires).

Global route
------------

==================================  ===========  ===============================
Session                             Took         Result
==================================  ===========  ===============================
setup, ss                           412 s
slew and hold, shift mode, ss       403 s        1 hold buffer
hold, ff                            1,630 s      254 hold buffers (245 endpoints
                                                 from -11.5 ps)
hold, shift mode, ff                402 s        14 hold buffers (12 endpoints);
                                                 route-8 met 138 here, on the
                                                 SRAM trunk's swing
hold and setup, ss                  552 s
==================================  ===========  ===============================

The last reports, each on a fresh global route: setup +10.6 ps at ss (func),
hold +14.2 ps at ss, +8.4 ps at ff, +16.2 ps at ss in the shift mode; no
overflow (23.6% of resources used). The hold session at ff took as long as
route-8's (2,063 s) while it stayed at one scan link
(``u_corr_array.g_group[0].err[79]``, +2.9 ps against its 10 ps margin) for
over 200 iterations. Congestion map: ``route-9_congestion.png``. Usage by
layer (``scripts/congestion_map.py``): M2 58.8%, M3 61.7%, M4 43.5%, M5
55.7%, M6 43.5%, M7 45.8% of the gcells' capacity, M2 to M4 left out over
the SRAMs.

The SRAM clocks against the registers' mean, by the scratch probe of cts-4
with a fresh global route of its own (one thread, one corner a session):

====================  ====================
SRAM                  offset at ss / ff
                      (ps)
====================  ====================
``u_lag_0``           -26.1 / -9.6
``u_lag_1``           -30.8 / -13.4
``u_lag_2``           -38.9 / -16.6
``u_lag_3``           -44.7 / -20.3
``u_rec_err_a0``      -55.8 / -27.6
``u_rec_err_a1``      -73.2 / -39.2
``u_rec_err_b0``      -36.5 / -16.3
``u_rec_err_b1``      -49.9 / -24.9
``u_rec_sym_a``       -38.6 / -17.5
``u_rec_sym_b``       -51.7 / -26.4
====================  ====================

Each is within 6 ps of its tree-stage figure (cts-4), and every ff offset is
0.37 to 0.54 of the ss offset, as cells alone would give within a few ps.

The same probe read setup at ss at -32.4 ps (``u_solver.mag_1_q[0][1]`` to
``u_solver.mag_2_q[0][13]``, between two of the solver's magnitude
registers), where the flow's last report on its own fresh global
route read +10.6 ps. The probe ran one thread and the flow's sessions four,
and their global routes differ; which of them the detailed route follows is
settled only by the ECO stage's extraction. This was not looked into
further.

Detailed route
--------------

``flow/route.tcl`` at 14 threads took 3,410 s (53 minutes of detailed
routing, peak 9.8 GB; route-7's took 95 minutes at 8 threads). Markers
after passes 0 to 8: 30,410, 6,453, 5,672, 365, 40, 4, 3, 3 and 0. Wire
length 555,264 um (route-7: 556,151 um), 720,465 vias, no antenna
violation, 18,340 um2 of cells and macros.

ECO stage
---------

``make eco`` was first run on the routed database and stopped by hand at the
start of its route session, so that it could land between runs. It was then
run again in full (``make eco``, same build folder, commit 680c662, whose
ECO scripts differ from the first run's only in a check that the route
session repeats). The four timing sessions gave the same figures and edits
both times. What they read on the layout's own extraction, and did:

=================  ============================  ==========================
Session            Worst before                  Edits
=================  ============================  ==========================
setup, ss          +12.2 ps, no slew or load     none, passed through
                   miss
hold, ff           -13.4 ps (374 endpoints       375 hold buffers; 408 new
                   under the 8 ps margin)        or moved cells
hold, ff, shift    -2.4 ps (55 endpoints)        54 hold buffers
hold, ss           +17.6 ps                      none, passed through
=================  ============================  ==========================

The route session (``flow/eco_route.tcl``, 14 threads) took up the wires of
the 918 changed nets and of 65,858 others and routed the whole design from
the guides::

    ECO route: 918 nets changed by the sessions, wires of 65858 other nets taken up
    ECO route: 0 markers after the detailed route
    [INFO ANT-0002] Found 0 net violations.

Markers after passes 0 to 7: 30,387, 6,512, 5,604, 306, 21, 3, 3 and 0.
Wire length 555,835 um, 723,420 vias, peak 8.9 GB. The stack-cut session
then took 421 end cuts out of 419 of the 21,824 rail stacks.

=================  ======
Step               Took
=================  ======
extraction         60 s
setup, ss          82 s
hold, ff           201 s
hold, ff, shift    171 s
hold, ss           82 s
route              3,854 s
stack cuts         34 s
=================  ======

Setup at ss after detailed routing (+12.2 ps) came out above the last
global-route report (+10.6 ps), and the route left no slew miss, so the
-32.4 ps of the one-thread probe above did not come to the layout. The
sessions after the first read the nets that earlier sessions changed on
stale SPEF entries (``STA-1651``, 818 warnings in the shift-mode session and
912 in the last), as the plan says under ECO stage.

Finish
------

``make views`` then wrote the final database, GDS and views. The flow's own
report on its extraction of the final layout (``reports/6_final_ss.rpt``
and ``6_final_ff.rpt``, func mode)::

    setup WNS (ss)  6.3 ps
    hold WNS (ss)   18.8 ps
    setup WNS (ff)  270.6 ps
    hold WNS (ff)   5.9 ps

So the route of every net took setup at ss from +12.2 ps (what the
sessions read on the routed layout before their edits) to +6.3 ps, and left
hold at ff 2.1 ps under the 8 ps margin that the sessions aimed for. The
abstract came out as before, since pins and grid did not move, and the three
timing models changed (``make refresh-views``).

Sign-off of slack, clocks and electrical (signoff-9a)
------------------------------------------------------

``signoff run signoff/mpie.toml --only slack,clocks,electrical -j 8`` on
this final layout, into its own folder, took 21 minutes beside a flow run.
Its lines::

    fail pending/slew/*: nothing fails under the pending row mpie:electrical:slew/*: remove the row
    fail pending/hold/*: nothing fails under the pending row mpie:slack:hold/*: remove the row
    fail pending/setup/*: nothing fails under the pending row mpie:slack:setup/*: remove the row
    fail port_skew/func/SS/clk: 0.051171 ns (at most 0.04706), u_regs.rd_data[19]$_DFFE_PP_/CLK at 0.486, mean 0.4348; 2 of 405 port registers over
    figures: period_ns=0.9412 setup_slack_ns=0.008368 hold_slack_ns=0.004827

Setup (+8.4 ps), hold (+4.8 ps) and slew met in both modes at every
corner, so the ECO stage's sessions and its route of every net closed the
three misses of signoff-7. Port skew at SS missed by 4.1 ps (51.2 ps, from
57.7 ps in signoff-7); at TT and FF it met (37.2 and 29.3 ps), and the AXI
clock's met at 9.2 ps against 94.1 ps. Clock pin slew at TT was 39.7 ps.

The late registers, by a probe on the flow's extraction of the final
layout at ss (mean of clk's registers 467.9 ps; sign-off's is lower, the
lateness agrees within 0.2 ps):

===============================  =========  ===========  =================
Gate                             Registers  Mean after   Delay buffers of
                                            the mean     the balance step
===============================  =========  ===========  =================
``u_sequencer.clock_gate_1``     31         52.4 ps      none
``u_regs.clock_gate_5``          32         51.0 ps      1
``u_regs.clock_gate_3``          8          50.6 ps      none
``u_regs.clock_gate_4``          8          45.5 ps      none
``u_sequencer.clock_gate_0``     32         40.6 ps      1
===============================  =========  ===========  =================

The port registers over the limit sit below ``u_regs.clock_gate_5`` (the
register file's read data). At the tree stage that gate was 6.7 ps after the
mean on placement wires and 11 ps before the balance step's target (the
75th percentile of arrivals), and the step gave it one BUFx2 (tree log:
``u_regs.clock_gate_5, 32 registers, 507.4 ps to 534.3 ps with 1 delay
buffers``, mean 500.7 ps). The routes added about 17 ps more, which took
it past the limit. The other late gates hold no port register by
sign-off's count. The fix is the ECO stage's skew session
(``flow/clock_skew.tcl``), which takes that buffer off on the routed
extraction, run as eco-7.

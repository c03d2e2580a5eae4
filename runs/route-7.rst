route-7: the tree with mended leaf nets, routed, and the ECO stage
==================================================================

route-7 is the flow of commit 8f32d2b (the leaf-net mend of the tree stage)
on the RTL of commit 56449da, built by ``make route`` in the build folder of
route-6, whose synthesis, floorplan, grid and placement stamps were still
valid, so the run began at the tree stage. The ECO stage then ran by
``make refresh-views`` with the flow of commit deb2cd7 (below). Stage figures
are the flow's own, one corner a session.

Tree
----

The tree stage mended 85 leaf nets with 53 buffer copies and one net that
also feeds subtree buffers with one copy for its far register::

    CTS: 85 leaf nets and 1 mixed nets to mend
    Clock mend: 85 nets mended, 53 buffer copies
    Clock mend: 1 nets mended, 1 buffer copies

Clock pins were measured with placement parasitics after the tree stage and
with global-route parasitics after the last global-route session, by the
probes of run cts-3:

==================================  ===========  ===========  ===========
Figure                              route-6      cts-3 B      route-7
==================================  ===========  ===========  ===========
clock pins over 60 ps at TT, tree   82           1            0
slowest clock pin at TT, tree       86.6 ps      86.6 ps      33.4 ps
clock pins over 60 ps at TT, GRT    58           1            0
slowest clock pin at TT, GRT        n/a          107.0 ps     42.0 ps
port registers, worst distance      18.0 ps      16.4 ps      14.1 ps
from the mean at ss, GRT
==================================  ===========  ===========  ===========

Stages
------

================================  ========  ==========  ==========  =============
Stage                             Time (s)  Setup (ss)  Hold (ff)   Hold buffers
================================  ========  ==========  ==========  =============
clock tree (tree, mend, balance,  793       n/a         n/a         0
SRAM clocks)
tree repairs and reports          1,558     0.0 ps      +9.0 ps     2,678
global-route repairs and reports  2,512     +10.4 ps    -7.5 ps     376
detailed route (8 threads)        6,101     n/a         n/a         n/a
================================  ========  ==========  ==========  =============

The global routes had no overflow (663,722 um). The one hold miss at ff
after the last global-route session is a scan link between two solver
registers, whose clocks arrive 84 ps apart::

    Startpoint: u_solver.correction_q[6][30]$_DFFE_PP_
    Endpoint: u_solver.correction_q[1][19]$_DFFE_PP_
                                  -7.5   slack (VIOLATED)

The last session repairs hold at ss and setup at ss, and its setup repair
(42 Vt swaps, 10 upsizes) took this path's margin at ff after the ff session
had met it. The ECO stage's hold session at ff is there for such a path.

The detailed route ended with no marker after 9 passes (29,726, 6,373,
5,495, 274, 32, 8, 6, 6, 0), 556,151 um of wire. The routed database has
3,051 hold buffers (route-6: 3,264), 84 of them on SRAM inputs and 881 on
scan inputs, 899 clock-tree buffers (844) and 64,907 standard cells
(65,050), by ``scripts/hold_buffers.tcl``.

ECO stage
---------

The first ECO stage ran the flow of commit a49c9f4. Its setup session found
-7.7 ps of setup and 8 slew and load misses, which one buffer and one Vt
swap mended (+15.4 ps in the repair's own estimate). The route of its 4
nets stopped with DRT-1231 on a scan enable pin beside the new buffer::

    ECO 5_4_eco_setup_setup_func_ss: u_solver.u_fifo.head_q\[10\]$_DFFE_PP_/SE has no access point, net net9310 is routed again

Routing that scan enable net (56 pins) again, with the router bounded
to 8 passes, left 129 markers on 27 nets. The stage was run again with the
flow of commit deb2cd7, which keeps a site free beside every new cell. The
repair was the same, and so was the rest: DRT-1231 on the same pin, then
129 markers after the second route, 88 of them on ``_040757_``, the net that
the new buffer splits, and 2 shorts against VDD on M3::

    ECO 5_4_eco_setup_setup_func_ss: route 2 left 129 markers on 27 nets
    violation type: Short
            srcs: net:_040757_ net:VDD
            bbox = (97.4160, 168.1930) - (97.4340, 168.2270) on Layer M3

The count stood at 129 from the second pass to the eighth. The free site
did not help, so the pin's access is not blocked by the new buffer's
outline. The third route was stopped, about 35 minutes into the session.
The same session with the router's passes unbounded (a copy of
``flow/eco.tcl`` in a folder of its own, 6 threads, beside signoff-7) met
the same DRT-1231, and its second route read 302 markers after its first
pass; it was stopped there, 65 minutes in, without a result.

Finish without the ECO timing sessions
--------------------------------------

To judge the tree on a finished layout the same day, route-7 was finished
by hand from its routed database, as route-4 was: the ECO stage's last
session alone (the rail stacks' end cuts, ``flow/stack_cuts.tcl``) on
``5_3_route.odb``, then the recipes of the finish and views stages, and the
three Liberty views and the abstract copied to ``views/``. The commands are
those of ``flow/post.mk``. No ECO stamp was written, so the next ``make``
runs the ECO stage again. The layout keeps the misses that the setup and
hold sessions are there to mend: -7.7 ps of setup at ss and 8 slew and load
misses by the flow's own extraction, and the hold at ff of the lag SRAM
inputs. Its sign-off run is signoff-7.

Result
------

signoff-7 (``runs/signoff-7.rst``) judged the finished layout. Clock pin
slew passes (34.9 ps at TT, against 119.4 ps on route-4), and so does the
DRC deck (no V1.S.3 marker once the stack-cut session has run). Port skew
now fails (57.7 ps against 47.1 ps, 8 of 404 port registers), with the
ungated control registers 58 to 70 ps after the mean. Setup (-4.0 ps),
hold (-11.8 ps at FF) and the 8 slew misses are what the ECO stage's
timing sessions are there to mend.

Next step
---------

The ECO route meets two limits here. A long changed net (``_040757_``,
60 um along the top of the die) cannot be routed clean while every other
net keeps its wires, and a pin can lose its access point in a route that
did not touch its net (DRT-1231), so that a 56-pin scan enable net must be
routed again. Both need more freedom than the changed nets: either the
nets whose guides cross a marker's gcells, or one detailed route of the
whole design from the guides after all the ECO sessions have made their
edits, which took about 100 minutes at 8 threads here and always ended with
no marker. The second is the one with evidence behind it.

Port skew comes from the mend itself (``runs/signoff-7.rst``, Port skew):
it moved the register-file clock's leaf buffers up to 50 um from their
driver. The mend must keep each buffer within reach of its driver, which
can be judged at the tree stage with a clock-path probe before routing.

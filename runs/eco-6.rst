eco-6: edits in every session, then one route of the whole design, on route-7
==============================================================================

route-7's ECO setup session met a pin without an access point (DRT-1231) and
then 129 markers that no retry cleared, because each session routed its
changed nets alone around the kept wires (``route-7.rst``, ``eco-5.rst``).
This trial ran the stage as ``flow/eco.tcl`` and ``flow/eco_route.tcl`` now
make it, by hand at 10 threads in a folder of its own, on route-7's routed
database and its extraction (``flow/eco.tcl`` and ``flow/eco_route.tcl`` of
commit 0e7a2c9; RTL 56449da).
The four timing sessions edit, place and give the changed nets guides by
incremental global routing, and route nothing; the route session then takes
up every wire and routes the whole design from the guides. The margins were
5 ps of setup and 8 ps of hold.

Sessions
--------

=================  ========================  ==================================
Session            Worst before (own         Edits
                   extraction)
=================  ========================  ==================================
setup, ss          -7.7 ps, 8 slew misses    1 buffer (repair_design), 1 Vt
                                             swap; 4 nets changed
hold, ff           -10.9 ps, 131 endpoints   141 hold buffers, 281 nets
                   under 8 ps
hold, ff, shift    -7.0 ps, 109 endpoints    112 hold buffers, 223 nets
hold, ss           +15.2 ps                  none, passed through
route              505 changed nets, wires   0 markers after pass 8, 0
                   of 65,948 others taken    antenna violations, 556,486 um
                   up                        (route-7: 556,151 um)
=================  ========================  ==================================

The sessions after the first read the nets that the setup session changed
from the routed extraction, whose entries no longer match their pins: the
reader warned 38 times (STA-1651, pins of ``net6389`` that the new buffer
took over) and timed those nets on what matched. The sessions took 557 s in all and the route 4,188 s (66 minutes of
detailed routing at 10 threads; route-7's route stage took 95 minutes at
8). The router's passes went 29,848, 6,477, 5,582 and so on to 5, 5 and 0
markers, much as route-7's route stage did (29,726 at pass 0, 0 at pass 8).

Timing after the route
----------------------

Extracted by ``flow/extract.tcl`` and timed with one corner and one mode a
session (a scratch script that reads the database, the corner, the SDC and
the SPEF, as the ECO sessions do):

==========  ==============  ==============  =============  ================
Corner      Setup, func     Hold, func      Hold, shift    Slew, load
==========  ==============  ==============  =============  ================
SS          +13.5 ps        +15.2 ps        +14.6 ps       0, 0
TT          +204.7 ps       +2.3 ps         +12.5 ps       0, 0
FF          +255.0 ps       +3.9 ps         +3.6 ps        0, 0
==========  ==============  ==============  =============  ================

signoff-7 read route-7 without the sessions at -4.0 ps of setup at SS, and
at -11.8 ps (FF), -7.5 ps (TT) and -4.6 ps (SS) of hold. The sessions aimed
at +8 ps of hold at FF, and the new route of every net left +3.9 ps (func)
and +3.6 ps (shift): it took up to 4.4 ps from the short paths, inside the
margin. Setup came out 8.5 ps above the session's 5 ps aim. Sign-off was
not run on this database, which is of the frozen RTL before 74cd5b0; the
stage runs on the fixed RTL's layout in route-8.

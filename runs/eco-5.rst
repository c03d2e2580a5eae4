eco-5: the ECO hold session's routes, tried on route-6
======================================================

eco-4 left the ECO hold session with a floor of 7 to 13 markers, and a retry
that routed the whole set of nets again. These trials ran the hold session
of ``flow/eco.tcl`` on route-6's database after its setup session
(``5_4_eco_setup.odb`` and its extraction), at ff with a 3 ps margin, at 10
threads, in a folder of their own. Each changed ``flow/eco.tcl`` in one
respect, and the flow took each change as it was found. Every trial makes
the same repair: 92 new cells (hold buffers) for the -11.4 ps at
``u_lag_0.u_macro/wd_in[43]``.

Routes
------

The router's own passes are now bounded at 8, after which a retry routes
only the nets named in the markers, with every other net's wires kept.

=====================  ==========  ===========================  ==============
Nets routed again      First       Markers after pass 0 to 8    Retry
                       route
=====================  ==========  ===========================  ==============
changed nets and every 2,411       7,755, 452, 237, 47, 14,     the 6 marker
net on a cell within                13, 13, 7, 7                 nets: the same
1 um (H, eco-4)                                                  7 markers
as H, retry with every 2,411       as H                         120 nets: the
net on a cell within                                             same 7 markers
1 um of a marker
changed nets alone     184         139, 13, 3, 2, 2, 2          the 4 marker
                                                                 nets: the same
                                                                 2 markers
=====================  ==========  ===========================  ==============

The 7 markers of the 2,411-net route sat between two pins of one untouched
cell, on nets whose pins had not changed (``_040665_`` and ``net8823`` on
``_095598_``, an OA222x2, ``_044666_`` and ``_044667_`` on an AND4x1,
``net9072`` and ``accum_lag_wdata[102]`` on an AO221x1)::

    violation type: Corner Spacing
            srcs: net:_040665_ net:net8823
            bbox = (186.1250, 65.7360) - (186.1420, 65.7540) on Layer M2

Those nets had routed clean in route-6's own detailed route. Taking up the
wires of every cell's nets within 1 um of a new cell (a guard against
DRT-1231) is what put them on the list, and no retry cleared them, so the
session now routes the changed nets alone and meets DRT-1231, if it comes,
with its existing retry.

With the changed nets alone, the first route ended with 2 M2 shorts, each
between a new hold buffer's net and a neighbour's net::

    violation type: Short
            srcs: net:u_align.sym_rdata_a[55] net:net12724
            bbox = (132.2950, 18.9360) - (132.4310, 18.9540) on Layer M2

The retry of those 4 nets left the same 2 shorts. Each retry costs about 15
minutes whatever its size, most of it in pass 0, which visits the whole die.
The session now keeps a site free on each side of every new cell in the
legalizer (86 of the 92 cells moved, at most 0.7 um, in a legalizer trial on
the same repair), and a retry that leaves markers on the same nets as the
one before ends the session with its edits dropped. Neither change has been
through a route on this database. In route-7 the setup session with the
free site met the same DRT-1231 and 129 markers as without it
(``runs/route-7.rst``).

Times
-----

========================================  ==============
Step (10 threads, beside other runs)      Time
========================================  ==============
repair and legalizer                      about 5 min
first route, 2,411 nets, 9 passes         34 min
first route, 184 nets, 9 passes           about 25 min
retry of 4 to 120 nets                    15 to 20 min
========================================  ==============

Not done
--------

No trial routed clean, so no trial database reached extraction or timing
after its route. The kinds of the 2 shorts (a new cell's pin against a
neighbour's) were read from the marker report and the cell positions only;
the layout was not looked at.

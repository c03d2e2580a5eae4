route-6: one make signoff from an empty build folder, stopped in the ECO stage
==============================================================================

route-6 is ``make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` (after
``make synth``) on a new checkout of commit 585c0f3, with a build folder that
was empty at the start. It was to run synthesis, floorplan, grid, placement,
tree, routing, the ECO stage, finish, the views, the whole sign-off run and
the project's own checks in one call. The RTL is commit 56449da (12
columns). Stage figures are the flow's own, one corner a session. The run
was stopped in the ECO stage's hold session (below), so it reached no
sign-off.

Stages
------

================================  ========  ==========  ==========  =============  =========
Stage                             Time (s)  Setup (ss)  Hold (ff)   Hold buffers   Area um2
================================  ========  ==========  ==========  =============  =========
synthesis                         292       n/a         n/a         n/a            7,164
floorplan, grid, placement        about     +1.5 ps     n/a         n/a            8,072
                                  960
clock tree (tree, balance, SRAM   735       n/a         n/a         0              n/a
clocks)
tree repairs and reports          1,779     n/a         n/a         2,962          8,472
global-route repairs and reports  2,316     +10.1 ps    +3.7 ps     306            8,501
detailed route                    5,944     n/a         n/a         n/a            n/a
ECO setup session (ss)            1,211     +0.9 ps     n/a         0              n/a
                                  before
ECO hold session (ff)             stopped   n/a         -11.4 ps    see below      n/a
                                            before
================================  ========  ==========  ==========  =============  =========

Up to the detailed route every figure is route-4's and route-5's: the same
slack at the last global-route session, the same hold buffers by session
(1,051, 1,847 and 64 after the tree; 3, 280 and 23 on the global routes) and
the same congestion. The flow is deterministic at its fixed thread counts.

Congestion
----------

The last global-route session had no overflow (``GRT-0096``, 663 mm of
wire)::

    M2              773937        296962           38.37%             0 /  0 /  0
    M3              796598        319472           40.10%             0 /  0 /  0
    M4              678853        142597           21.01%             0 /  0 /  0
    M5              684854        113416           16.56%             0 /  0 /  0
    M6              624186         75332           12.07%             0 /  0 /  0
    M7              547167         21011            3.84%             0 /  0 /  0

``make congestion`` (``scripts/congestion_map.py`` on ``5_2_grt.odb``) reads
the usage that the router left in each 0.57 um gcell, with the tracks that
blockages and supply straps take counted as used::

    M2  horizontal gcells  79084  usage  59.1%  at or over 80% 16203, 90%  7589, 100%  4063  worst 100.0%
    M3  vertical   gcells  79084  usage  61.7%  at or over 80% 19885, 90%  6802, 100%  2971  worst 100.0%
    M4  horizontal gcells  79084  usage  43.3%  at or over 80%  3428, 90%  1726, 100%   691  worst 100.0%
    M5  vertical   gcells 109366  usage  55.6%  at or over 80% 16259, 90% 10176, 100%  5897  worst 100.0%
    M6  horizontal gcells 109366  usage  43.4%  at or over 80%  1085, 90%   487, 100%   487  worst 100.0%
    M7  vertical   gcells 109366  usage  45.8%  at or over 80%  1334, 90%   452, 100%   452  worst 100.0%

route-6's map, since replaced in this folder by route-7's, had the
horizontal layers on the left and the vertical ones on the right, each 2.3
um tile coloured by its layers' highest share. The fullest parts are the
vertical layers over the lag SRAMs and in the channel between them, where
the lag SRAM inputs and the solver's wires reach the SRAM pins on the west
edges, and M2 along the top of the record SRAM row.

ECO stage
---------

The setup session at ss (14 threads, the flow's extraction of the routed
database) read +0.9 ps with 9 slew and load misses, mended them with one
buffer (``RSZ-0038 Inserted 1 buffers in 1 nets``, then ``RSZ-0098 No setup
violations found``), and routed its 38 nets with no marker::

    ECO 5_4_eco_setup_setup_func_ss: route 1 left 0 markers, 0 more nets routed again

The hold session at ff read -11.4 ps at ``u_lag_0.u_macro/wd_in[43]``, the
pin where signoff-4 read -11.3 ps on the same routes. ``repair_timing -hold``
with the stage's 9 ps margin reached positive slack after 61 buffers, and
its iteration table counts 213 more in a second pass to +9.0 ps (301 new
or moved cells; ``RSZ-0032`` reports only the last pass's 1), and the
session took up 6,884 nets: the changed ones and every net on a cell within
1 um of a new or moved cell. Its detailed route's markers by pass::

    20813 1527 925 103 26 21 20 15 15 14 14 14 14 ... 61 ... 140 134

It fell to 14 in twelve passes, then the router's stubborn-tile passes made
it worse, and at its 35th pass (about 50 minutes in) the run was stopped, as
it was not converging and could not reach sign-off in the session's time.
route-5 stopped in the same session (20,813 after the first pass), and a
trial on route-4 stood at 20 markers after an hour (run eco-3's folder).

The session's own extraction and sign-off agree at the worst pin to 0.1 ps,
so the 9 ps margin, set from route-3's flow-to-sign-off change, buys about
200 hold buffers and several thousand rerouted nets that this layout does
not need. Run eco-4 tried the session with a 3 ps margin.

What failed or was not checked
------------------------------

- The ECO stage's hold session did not converge, so the shift and ss hold
  sessions, the stack-cut session, finish, the views, sign-off and the
  project's own checks did not run on route-6.
- The detailed route took 5,944 s, against 5,448 s in route-5, because the
  tree trials of cts-3 ran beside it on the same machine; its markers by
  pass and its wire were route-5's.

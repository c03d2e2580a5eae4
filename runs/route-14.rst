route-14 and route-15: both grades by make on the RTL of 7d46230
================================================================

route-14 is ``make views GRADE=1062`` and route-15 the same with
``GRADE=1125``, each in a fresh ``git clone`` of commit 7d46230 whose
``build/`` was a link to an empty folder under ``/var/cache``, run side by
side from 21:45 UTC on 2026-12-28: the flow's sessions on four threads each,
the detailed route and the ECO stage on seven each. This is the first
layout of the RTL with the reset masks' fix (907b632) and the sequencer's
``STATUS`` fix (7d46230), and the first with the timing models written by the
flow of 1f88ac8, which relates the AXI ports, ``axi_rst_n`` and the aclk
chains' scan ports to ``clk``. Nothing else in the flow changed since
route-12 and route-13.

``make refresh-views`` then copied the views into each clone. The abstract
and the landing points came out equal to the committed ones, and only the six
timing models changed (commit d00c6d7).

Stages
------

Times are from make's log (``took``).

=============================  ==============================  ==============================
Stage                          route-14 (1.0625 GHz)           route-15 (1.125 GHz)
=============================  ==============================  ==============================
synthesis                      138 s                           143 s
tree                           454 s                           434 s
global route, 7 sessions       1,040 s, no overflow            1,130 s, no overflow
global route, last report      setup +10.1 ps (ss), hold       setup +10.3 ps (ss), hold
                               +6.1 ps (ff)                    +6.1 ps (ff)
detailed route                 2,435 s, 0 markers,             2,361 s, 0 markers,
                               720,088 vias                    726,262 vias
ECO skew session               1 gate moved up a level         2 gates moved up a level
ECO sessions before the route  2,720 s, 328 hold buffers       2,811 s, 202 hold buffers
ECO route of every net         2,285 s, 0 markers,             2,426 s, 0 markers,
                               550,893 um, 721,338 vias        555,109 um, 727,579 vias
finish, flow's own report      setup +5.3 ps (ss), hold        setup +5.5 ps (ss), hold
                               +6.7 ps (ff), 18,429 um2 with   +5.6 ps (ff), 18,507 um2 with
                               the macros, 54%                 the macros, 54%
=============================  ==============================  ==============================

The global route of each grade ends with the usage of route-12 and route-13
within half a point on every layer (M2 37.9%, M3 39.1%, M7 3.5% and 3.8%).
The slack at the finish is about 2 to 3 ps lower than route-12's and
route-13's (+7.5 and +8.4 ps); the AXI slave's extra flops and the ECO stage's
own choices were not separated.

Timing models
-------------

In all six models (ss, tt and ff of each grade) every pin has a timing group
except 17: ``scan_en`` and ``test_mode``, which are constant in func mode,
``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:24]`` and
``s_axi_wstrb[3]``, which reach no register, and the tied ``s_axi_bresp[0]``
and ``s_axi_rresp[0]``. Release 1.1's models had none on all 106
``s_axi_*`` pins, ``axi_rst_n`` and seven scan ports a grade.

Not run yet
-----------

Sign-off of the two layouts (``make signoff SIGNOFF_ARGS=--record``,
signoff-16 and signoff-17) started at 03:11 UTC at commit d00c6d7 and had
not finished when this record was written. The release from clean checkouts
with empty build folders has not been run.

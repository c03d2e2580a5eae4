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

Sign-off: signoff-16 and signoff-17
-----------------------------------

``git pull`` of commit d00c6d7 into each clone (no flow stage ran again),
then ``make signoff GRADE=... SIGNOFF_CORES=7 SIGNOFF_ARGS=--record`` from
03:11 UTC, side by side, about 46 minutes each. Both pass, and so does every
own check in the same make (exit status 0)::

    SIGNOFF PASS mpie-1062: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mpie-1125: 29 passed; not applicable: frozen, antenna, levels, faults, record

================================  ======================  ======================
Figure (sign-off's)               signoff-16 (1062)       signoff-17 (1125)
================================  ======================  ======================
setup slack, worst                +9.5 ps (ss)            +8.5 ps (ss)
hold slack, worst                 +6.9 ps (ff)            +5.2 ps (ff)
static drop, worst rail           1.87% (13.1 mV)         1.72% (12.1 mV)
power on the workload, TT         105.2 mW                108.2 mW
cells placed                      65,683                  66,458
standard-cell area                8,470.7 um2             8,549.3 um2
synthesis cells                   60,578                  60,578
wire, vias                        550,894 um, 721,338     555,110 um, 727,579
DRC, deck's 76 windows            0 judged                0 judged
mutants                           29 of 30, 18 of 20      the same
idle / workload (own check)       12.5%                   12.4%
SLVT share (own check)            1.8%                    3.0%
================================  ======================  ======================

Against signoff-12 and signoff-13 (release 1.1's layouts) setup slack is
1.1 and 1.8 ps lower, hold at ff +1.8 ps and -1.1 ps, the cell area about
107 and 138 um2 larger, and power 0.1 and 0.2 mW higher. How much of the
area is the AXI slave's extra flops and how much the ECO stage's hold
buffers was not separated. ``runs/signoff.csv`` now holds these
runs' figures. Sign-off's drop per rail: 1.65% on VDD and 1.87% on VSS
(signoff-16), 1.72% and 1.61% (signoff-17); the worst VDD spot of both is
beside ``u_rec_err_a1``'s clock buffer, the worst VSS spot at
``u_rec_err_b1``'s (signoff-16) and ``u_rec_err_b0``'s (signoff-17). Its
clock figures are below.

Clock tree on the final layouts
-------------------------------

``scripts/clock_report.tcl`` on each ``6_final.odb`` with the flow's final
SPEF, one corner a session (29 December 2026), rising edge at the
registers' clock pins (6,796 on clk, 181 on aclk):

======  ===============================  ===============================
Corner  clk, route-14: min / mean / max  clk, route-15: min / mean / max
======  ===============================  ===============================
ss      340.1 / 373.2 / 412.4 ps         310.3 / 376.9 / 412.7 ps
tt      257.7 / 284.7 / 316.8 ps         236.8 / 287.4 / 316.7 ps
ff      212.8 / 236.3 / 264.0 ps         196.4 / 238.3 / 264.3 ps
======  ===============================  ===============================

Port skew by the same script at ss: 39.0 ps (route-14, window 47.1) and
34.9 ps (route-15, window 44.4), against sign-off's 39.3 and 35.3 ps in
func mode. Sign-off's ``port_skew_ns`` figure is the worst over both modes:
66.6 ps in signoff-17 is shift mode's, where every scan flop is a port
register and the window is 500 ps (``u_solver.raw_q[5][2]``, 66.6 ps early
at SS); in signoff-16 shift mode's 39.2 ps is below func mode's 39.3 ps.

Usage of the last global route (``make congestion``): M2 58.8% and 58.8%,
M3 61.0% and 61.0%, M5 55.6% and 55.7%, M7 45.5% and 45.7% (route-14,
route-15), M2 to M4 counted outside the SRAMs. The pictures are
``route-14_final.png``, ``route-15_final.png`` and the two
``_congestion.png`` files.

Not run
-------

The release from clean checkouts with empty build folders, and the further
DRC draws (``scripts/drc_seeds.sh``) and ``make drc-rest`` on these layouts,
are recorded in their own run records when they have run.

drc-3: further DRC draws and the windows left out, on route-14's and route-15's layouts
=======================================================================================

drc-3 repeats drc-1 and drc-2 on the layouts of the RTL of 7d46230:
``scripts/drc_seeds.sh GRADE P 101 102 ... 111`` and then ``make drc-rest
GRADE=GRADE SIGNOFF_CORES=3`` in the clones of route-14 (``mpie-1062``) and
route-15 (``mpie-1125``), on their final layouts after signoff-16 and
signoff-17, on 29 December 2026. Release-3's layouts have the same netlists
and DEF and GDS of the same geometry (``runs/release-3.rst``), so these
windows are judged for release-3 as well.

Draws
-----

Eleven draws a grade, each ``signoff run signoff/mpie.toml -D grade=GRADE
--only drc --seed N -j 2`` with its own ``--out``: ``mpie-1062`` three at a
time from 04:41 to 05:56 UTC, ``mpie-1125`` two at a time from 05:56 to
07:51 UTC, beside release-3's two makes. All 22 draws passed (``PASS drc 3
of 3 items passed``, 846 to 1,320 s each): the GDS holds every wire, via and
cell of the database, and the deck found no marker in a rule that stock
blocks keep clean. Each draw noted 48,761 to 52,659 markers in 16 to 18
rules that stock blocks break too, which sign-off does not judge; over all
draws of a grade these are the same 18 rules as in drc-1.

::

    mpie-1062                                                     mpie-1125
    signoff-16's draw: 76 windows, 76 new, 76 of 378 (20.1%)       signoff-17's: 76 new, 76 (20.1%)
    seed 101: 50 new, 126 of 378 judged (33.3%)                   47 new, 123 (32.5%)
    seed 102: 35 new, 161 (42.6%)                                 35 new, 158 (41.8%)
    seed 103: 29 new, 190 (50.3%)                                 30 new, 188 (49.7%)
    seed 104: 24 new, 214 (56.6%)                                 24 new, 212 (56.1%)
    seed 105: 16 new, 230 (60.8%)                                 15 new, 227 (60.1%)
    seed 106: 16 new, 246 (65.1%)                                 17 new, 244 (64.6%)
    seed 107:  5 new, 251 (66.4%)                                  5 new, 249 (65.9%)
    seed 108:  8 new, 259 (68.5%)                                  9 new, 258 (68.3%)
    seed 109: 10 new, 269 (71.2%)                                 11 new, 269 (71.2%)
    seed 110:  6 new, 275 (72.8%)                                  6 new, 275 (72.8%)
    seed 111:  4 new, 279 (73.8%)                                  4 new, 279 (73.8%)

The twelve draws judged 73.8% of each grade's windows, as drc-1 found on
the earlier layouts (74.3% and 73.3%): the draws pass over the windows that
lie over the SRAMs, so sign-off's coverage target of 90% stays out of reach
by seeds.

The windows left out
--------------------

``make drc-rest`` runs the flow's deck on each of the 99 windows that the
twelve draws of a grade did not judge, and fails on a marker of any rule
that those passing draws did not report.

The first ``make drc-rest GRADE=1062`` (06:17 UTC) failed all 99 windows
with ``ERROR FileNotFoundError`` and no report: ``make`` passes a relative
``--out``, and KLayout wrote each window's report relative to the deck's
folder. drc-2 had called the script with an absolute ``--out``. The script
now makes both paths absolute (commit a697bb9).

The second (07:33 UTC) judged 98 windows and failed window 2,1 on four
markers of ``LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing
between LISD and LIG not on the same net : 15nm``, taken as a rule that
sign-off judges. The flow's deck joins that output's name and its
description (``.output("LIG.LISD.S.7" "LIG.LISD.S.7 : ...")``, with no comma
between them), and sign-off reports those markers as ``LIG.LISD.S.7``, one
of the 18 rules that it does not judge; its own draws of this layout hold
such markers in many windows. The script now names a joined output by the
rule, if its head is the rule written twice, and fails on any other joined
name, which a made-up report showed (commit 8674055). Window 2,1 alone then
passed.

With both fixes:

=============  ==================================  ==================================
Grade          Windows run                         Verdict
=============  ==================================  ==================================
``mpie-1125``  99, 07:53 to 08:18 UTC              ``PASS: 99 windows, no marker of a
                                                   rule that sign-off judges``
``mpie-1062``  99, 08:19 to 08:30 UTC              ``PASS: 99 windows, no marker of a
                                                   rule that sign-off judges``
=============  ==================================  ==================================

So every window of each grade's current layout has been judged once, 73.8%
of them by sign-off's draws and the rest by the project's script. No
whole-die DRC figure exists for either grade (drc-1, last section).

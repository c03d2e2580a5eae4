drc-1: further DRC draws on both grades' final layouts
======================================================

Sign-off's drc check on ASAP7 runs the deck on a fifth of the die's 10 um
windows (76 of 378 here), and ``--seed N`` draws others. drc-1 is
``scripts/drc_seeds.sh GRADE 3 101 102 ... 111`` in the clones of route-12
(``mpie-1062``) and route-13 (``mpie-1125``), on their final layouts after
signoff-12 and signoff-13: eleven draws a grade, each
``signoff run signoff/mpie.toml -D grade=GRADE --only drc --seed N -j 2``
with its own ``--out``, three of a grade at a time, both grades side by
side (28 December 2026, 03:45 to 04:58 UTC). ``scripts/drc_windows.py`` then
placed each judged window on the die's grid of 21 x 18 windows, over the
eleven draws and signoff-12's or signoff-13's own.

Verdicts
--------

All 22 draws passed (``PASS drc 3 of 3 items passed``, 775 to 1,044 s
each): the GDS holds every wire, via and cell of the database, and the deck
found no marker in a rule that stock blocks keep clean. Each draw noted
48,328 to 52,609 markers in 15 to 18 rules that stock blocks break too,
which sign-off does not judge; over all draws of a grade these are the same
18 rules (most of them V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, M1.S.2 and
LIG.S.4-5).

Coverage
--------

::

    mpie-1062                                                     mpie-1125
    signoff-12's draw: 76 windows, 76 new, 76 of 378 (20.1%)       76 new, 76 (20.1%)
    seed 101: 49 new, 125 of 378 judged (33.1%)                   47 new, 123 (32.5%)
    seed 102: 39 new, 164 (43.4%)                                 39 new, 162 (42.9%)
    seed 103: 29 new, 193 (51.1%)                                 28 new, 190 (50.3%)
    seed 104: 24 new, 217 (57.4%)                                 23 new, 213 (56.3%)
    seed 105: 15 new, 232 (61.4%)                                 16 new, 229 (60.6%)
    seed 106: 16 new, 248 (65.6%)                                 16 new, 245 (64.8%)
    seed 107:  5 new, 253 (66.9%)                                  5 new, 250 (66.1%)
    seed 108:  6 new, 259 (68.5%)                                  7 new, 257 (68.0%)
    seed 109: 11 new, 270 (71.4%)                                  9 new, 266 (70.4%)
    seed 110:  8 new, 278 (73.5%)                                  8 new, 274 (72.5%)
    seed 111:  3 new, 281 (74.3%)                                  3 new, 277 (73.3%)

The twelve draws judged 74.3% and 73.3% of the windows, short of the 90%
that twelve uniform draws of a fifth would reach (93% expected). The draws
are not uniform. By the share of each window that the SRAMs cover:

=====================  =======  ======================  ======================
Windows                Count    mpie-1062: judged,      mpie-1125: judged,
                                draws that hit them     draws that hit them
=====================  =======  ======================  ======================
no SRAM                228      219, 804                217, 805
partly over an SRAM    110      58, 104                 57, 104
90% or more over one   40       4, 4                    3, 3
=====================  =======  ======================  ======================

A window free of SRAMs was drawn 3.5 times on average in twelve draws,
one at least 90% over an SRAM 0.1 times. So the draws pass over the SRAM
windows, which hold only the routing above the macros, and further seeds
add few windows (3 in the last draw of each grade). 90% is 341 windows,
more than the 338 that are not 90% over an SRAM, so it needs every one of
those and some of the 40 that the draws hit about once in a hundred. The
coverage target therefore stays open at 74.3% and 73.3%.

Map of judged windows for ``mpie-1125`` (row 17 at the top; a digit is the
number of draws that judged the window, up to 9; ``#`` a window at least
90% over an SRAM that no draw judged; ``.`` any other window not judged)::

    17 .1..183475553666321.1
    16 2122645554.3623543623
    15 533543435234242646341
    14 343374425243112869656
    13 .14324346373714457663
    12 225365253248441746874
    11 123347132253533655223
    10 326534333145235554733
     9 11422.167134542425934
     8 .112.##221#3611#1351.
     7 ..13.##23.#242##.421.
     6 .1232##141#121##.42..
     5 ..11.1#232#14.1#15311
     4 .....##141#332##131..
     3 .1.21##153#.41##..3..
     2 ..26.##255#.61##.33..
     1 .1.2.##132#43.##.13..
     0 ..21....3.1.31..111..

The window placer
-----------------

A window GDS keeps every shape that crosses its square, so its place on the
die has to be inferred. ``scripts/drc_windows.py`` first took the median of
the centres of the layers that stay within about a window, and on draw 103
of each grade put two windows on one place (``FAIL: 76 windows of
.../drc-seed-103 fall on only 75 places``): a window over an SRAM holds a
few shapes of a cell that crosses its edge, and the cell's many layers
outvoted the routing layers. It now lets each such layer vote for the places
whose centre its extent holds (commit ee931cc), and every one of the 24
draws maps its 76 windows to 76 places.

The deck on the whole die did not finish. As a probe, the flow's own
KLayout deck (the platform's ``asap7.lydrc``, deep mode, its own eight
threads) ran on route-13's whole GDS from 05:01 UTC under a 50-minute
limit. It had reached line 186 of 561, 28 of its 272 rule outputs, at 7.5
GB when the limit stopped it (exit status 137), mostly on one thread. It
would also not have said what sign-off's check says, since it reports the
markers of the rules that stock blocks break as well. No whole-die DRC
figure exists for either grade.

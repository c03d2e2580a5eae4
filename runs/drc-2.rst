drc-2: the flow's deck on the windows that sign-off's draws left out
====================================================================

drc-1 found that sign-off's drc draws pass over the windows above the SRAMs,
so that twelve draws judged only 74.3% (``mpie-1062``) and 73.3%
(``mpie-1125``) of the die's 378 windows, and further seeds cannot reach 90%.
drc-2 judges the rest by the project's own script, ``scripts/drc_rest.py``
(``make drc-rest``), which stands in for the draws that sign-off does not
make. It is not sign-off's check and does not replace it.

What the script does
--------------------

- Reads the windows that the given sign-off runs judged (with
  ``scripts/drc_windows.py``'s placement of each run's window GDS), and
  the rules of those runs' markers (``drc/violations.txt`` of runs whose
  drc check passed): each is a rule that stock blocks break too, which
  sign-off does not judge.
- Writes, for each window left out, a GDS of every cell and top-level
  shape of ``6_final.gds`` that touches the window grown by a 1 um halo,
  kept whole, and runs the flow's KLayout deck
  (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, its DSL text with the
  run-mode lines ``tiles``, ``tile_borders``, ``deep`` and ``threads``
  left out, so that a window runs flat on one thread) on it.
- Counts the markers whose centre lies in the window, by rule. One output
  of the deck has a blank name; it is named by its description
  (``M1.S.2``), as sign-off's ``violations.txt`` names it.
- Runs each window with a marker of the latch-up rule ``ACTIVE.LUP.1``
  (a tap within 30 um) again with a 30 um halo; that run decides.
- Fails on a marker of any rule that the sign-off runs did not report, a
  deck that does not finish (30 minutes), a report or marker that can't be
  read, or a window without shapes.

Runs
----

On route-12's and route-13's final layouts (the layouts of signoff-12 to
-15 and drc-1), 28 December 2026, 06:52 to 07:12 UTC, both grades side by
side, three windows at a time each::

    python scripts/drc_rest.py build/mpie-G/6_final.gds build/mpie-G/signoff/mpie \
        build/mpie-G/signoff/drc-seed-1?? --out ... --jobs 3

The sign-off runs are signoff-14's or signoff-15's own run and drc-1's eleven
draws of the grade.

::

    mpie-1062: 281 of 378 windows judged by 12 sign-off runs; 97 to run; 18 rules not judged by sign-off
    1 windows with a marker of ACTIVE.LUP.1 run again with a halo of 30 um
    window 3,17: pass, halo 30 um, 147027 cells, 63377 shapes, 434 markers inside (15298 in the run)
    PASS: 97 windows, no marker of a rule that sign-off judges

    mpie-1125: 277 of 378 windows judged by 12 sign-off runs; 101 to run; 18 rules not judged by sign-off
    2 windows with a marker of ACTIVE.LUP.1 run again with a halo of 30 um
    window 3,17: pass, halo 30 um, 147737 cells, 64019 shapes, 434 markers inside (15254 in the run)
    window 19,17: pass, halo 30 um, 115997 cells, 65127 shapes, 420 markers inside (12281 in the run)
    PASS: 101 windows, no marker of a rule that sign-off judges

The 18 rules are GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7, LIG.S.4-5,
LIG.SDT.S.8, M1.S.2, M1.S.4-5, M1.S.6, M4.S.3, M4.S.4, M4.S.5, M5.S.5,
V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V6.M7.AUX.2. In the
windows left out, the markers inside the windows were, over all windows of
a grade (``mpie-1062`` / ``mpie-1125``): V4.M5.AUX.2 10,914 / 11,472,
V2.M3.AUX.2 4,218 / 4,990, M1.S.2 156 / 217, LIG.S.4-5 147 / 208, V6.M7.AUX.2
84 / 84, V1.S.4 37 / 46, M4.S.5 10 / 20, M5.S.5 8 / 8, M1.S.6 7 / 7, M4.S.3
3 / 4, V0.S.1 2 / 1, GATE.ACTIVE.S.4 1 / 1, V5.M6.AUX.2 1 / 1, M4.S.4 1 / 0.
No other rule had a marker.

With sign-off's draws, every one of the 378 windows of each grade has now
been judged once: 281 by sign-off and 97 by the script (``mpie-1062``), 277
and 101 (``mpie-1125``). The windows left to the script lie mostly in rows
0 to 8 (y below 85 um), where the SRAMs stand.

On release-2's layouts
----------------------

The same command ran on release-2's final GDS of each grade (10:21 to 10:39
UTC, three windows at a time a grade), with release-2's own sign-off run and
drc-1's eleven draws as the sign-off runs (release-2's layouts have the
geometry of route-12's and route-13's). It judged the same 97 and 101
windows and printed, window by window, the same lines and totals as above:
``PASS: 97 windows`` and ``PASS: 101 windows``. release-2's own draw judged
the same 76 windows as signoff-14's and signoff-15's.

Trials before these runs
------------------------

A first version of the script ran the same windows with no halo (06:21 to
06:46 UTC, one window at a time a grade). It failed 15 windows of
``mpie-1062`` and 17 of ``mpie-1125``:

- The deck's blank-named output (M1.S.2) was read as a rule of its own,
  which sign-off did not report. The script now names it by its
  description.
- ``ACTIVE.LUP.1`` in windows 3,17 (both grades) and 19,17
  (``mpie-1125``): 4 to 6 markers on devices whose nearest tap lay outside
  the 10 um window. With a 30 um halo none is left.
- ``M4.W.5`` (1 marker, ``mpie-1125`` window 16,6, at x 169.69 to 169.73 um,
  on the window's east edge): the M4 of a via whose wire lay outside the
  window and was left out, so that the via's M4 alone was narrower than
  44 nm. With a 1 um halo it is gone.

Bad input
---------

An M3 rectangle 10 nm wide (``DBox(55.0, 80.0, 55.010, 80.5)``, added to a
copy of route-13's ``6_final.gds`` with KLayout's Python module) in window
5,8, over an SRAM:

::

    window 5,8: FAIL, halo 1 um, 320 cells, 282 shapes, 125 markers inside (183 in the run); rules sign-off judges: {'M3.W.1': 1}
    FAIL: 1 of 1 windows

The script exited with status 1.

Not run
-------

The script has not run on a layout with a real DRC error that sign-off's
draws judge, other than the rectangle above. It judges only against rules
that the given sign-off runs reported; a stock rule that none of them
reported would fail it, and would then need to be read by hand.

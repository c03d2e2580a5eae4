Function-5: a tie at the peak of a sweep
========================================

A fault with one character changed at ``rtl/mpie_solver.sv`` line 170, the
last compare of the solver's search tree::

    old: upper_4 = mag_3_q[1] > mag_3_q[0];
    new: upper_4 = mag_3_q[1] >= mag_3_q[0];

gives a tie between the halves of a lag word to the upper half, against the
plan's rule (Greedy solver: the lowest lag wins a tie). It passed all
twelve runs of the bench list at commit 995ab95 (the probe below; the
other CI checks were not run on it). No case had two lags of equal magnitude at the peak
of a sweep, so no compare of the search ever saw a tie that decided a
result.

Probe of the bench list at 995ab95
----------------------------------

Four copies of the RTL, each with one of the search's strict compares made
``>=``, were built with Verilator (bench and SRAM models as in the bench
README) and run through the twelve runs of the bench list:

==============================================  ================================
Compare made ``>=``                             Twelve runs at 995ab95
==============================================  ================================
``upper_4`` (line 170, the halves of a word)    12 of 12 pass
``upper_3`` (line 168, second level)            12 of 12 pass
``upper_2`` (line 165, first level)             12 of 12 pass
``candidate_wins`` (line 204, running maximum)  12 of 12 pass
==============================================  ================================

The added test
--------------

The case ``ties`` (``model/gen_cases.py``, commit 5ecd494) has symbols at +1
and -1 and errors that are zero but for the last sample, 127, so C[L] is 127
times the symbol L before the last: 127 in magnitude at every lag but four
pairs with symbols of +3 or -3 (381). Each pair lies in one lag word and
meets at one level of the tree: 83 and 84 (lanes 3 and 4) where the halves
meet, 321 and 322 (lanes 1 and 2) and 805 and 806 (lanes 5 and 6) at the
second level, 1600 and 1601 (lanes 0 and 1) at the first. All lags of the
eight not yet found share the peak of each sweep, so the eight results must
come in lag order. The generator replays the solve and asserts that each
pair is at the peak when its turn comes with no other lag of its word
there. A probe that moved the second pair to 89 and 90, within reach of the
first pair's neighbour update, failed that assertion.

``+test=ties`` in ``tb/mpie_tb.sv`` requires that the case's peak ties
across the halves of one lag word and that the first result is the lower
lag, then runs the block with ``CTRL.hold`` (sums while held, results,
residual lags and history after). Each requirement was seen to fail on an
edited copy of the case (the workload case in its place: "ties case has no
tie across the halves of a lag word at its peak"; the first result's delay
changed to 84: "ties case does not report the lowest lag at its peak
first"). The run is in the bench list as
``+test=registers,reset_write,ties``, because ``signoff`` takes at most
twelve runs.

On the RTL ``+test=ties`` passes in 124,918 cycles at 12 columns, and in
102,938 and 90,128 cycles at 16 and 20 columns (a probe build each, not in
``make test-columns``). With each fault, the run fails at the ports of
``mpie``:

==================  ===========================================================
Compare made >=     First mismatch in ``+test=registers,reset_write,ties``
==================  ===========================================================
``upper_4``         result 0: delay 84 strength -11, expected delay 83
                    strength 11 (results 0 and 1 swapped)
``upper_3``         result 2: delay 322, expected 321 (results 2 to 5 swapped
                    in pairs)
``upper_2``         result 6: delay 1601, expected 1600 (results 6 and 7)
``candidate_wins``  result 0: delay 1600, expected 83 (all 8 results out of
                    order)
==================  ===========================================================

No RTL changed.

Sign-off's function checks
--------------------------

``make test-function GRADE=1062`` and ``GRADE=1125`` (``signoff run
signoff/mpie.toml -D grade=G --only lock,design,bench,coverage,mutants -j
7``) on a clean clone of 5ecd494, side by side:

================================  ===========================  ===========================
Figure                            mpie-1062                    mpie-1125
================================  ===========================  ===========================
lock, design                      3 of 3, 14 of 14             the same
bench                             12 of 12 runs                12 of 12 runs
lines                             99.76% (821 of 823)          the same
branches                          98.74% (393 of 398)          the same
mutants, all                      29 of 30 (96.7%)             the same
mutants, control                  18 of 20 (90%)               the same
``bench_record_cycles``           90,271                       90,271
verdict                           SIGNOFF PARTIAL (5 passed)   the same
================================  ===========================  ===========================

Sign-off draws its own mutants, and none of its draw is a compare of the
search, so its figures are as in function-4. The survivors are the same
three, 13, 103 and 108 (function-4). The bench took 52 s and 55 s, the
mutants 317 s and 319 s.

Not run here
------------

No layout, gate-level run or whole sign-off run: the RTL, flow and views
are those of release 1.2, whose sign-off (release-3) ran the bench list
before the ties run was added.

grades-1: sign-off of the 1.125 GHz grade given the 1.0625 GHz constraints
==========================================================================

``signoff/mpie.toml`` takes ``-D grade=1125`` and then names the run
``mpie-1125`` and includes ``signoff/mpie_1125.toml`` (its clocks and port
budgets) and ``design-1125.json``. The functional SDC takes its grade from
the mode's ``GRADE`` variable, which is ``$constraints``, by default the
run's grade. Giving ``-D constraints=1062`` hands a 1125 run the 1.0625 GHz
constraints, the mistake that the grade's entries must catch.

Each run below is ``signoff run --early`` on the 1.125 GHz placement of the
first grade build (``4_place.odb``, flow of commit 5957f0d before the tree
change), with its own ``--out``, at the commits and settings named.

=====================  ====================================  ===============================================
Run                    Configuration                         sdc check
=====================  ====================================  ===============================================
early-1125-c1062       clk entry 0.8889 in mpie_1125.toml,    pass, 20 of 20 (``target/clk``: 0.9412 ns, at
                       included after the limits             most 0.9412)
early-1125-c1062b      the same, included before the limits   pass, 20 of 20
early-1125-p05         clk entry 0.5 ns, the grade's own SDC  pass, 20 of 20
g1-fail                ``design-1125.json`` (clk target_ns    **fail**, 19 of 20: ``target/clk: 0.9412 ns (at
                       0.8889), ``-D constraints=1062``       most 0.8889), the shortest period of any mode,
                                                              against the design's target_ns``
g1-pass                ``design-1125.json``, the grade's own  pass, 20 of 20 (``target/clk``: 0.8889 ns, at
                       SDC                                    most 0.8889); ``max_delays_ns=0.8889``
=====================  ====================================  ===============================================

The first three show that sign-off binds the clk period to the first entry
named ``clk``, which is the locked limits' 941.2 ps, wherever the grade's
file is included: even a 0.5 ns entry passed an 888.9 ps SDC, and a 0.8889
entry passed a 941.2 ps one. This follows the rule that the first entry
that matches a key binds. The grade's period is therefore held by
``target_ns`` in the grade's design file, which sign-off holds the SDC's
shortest period to; with it the 1125 run given the 1.0625 GHz constraints
fails, once, as required. The same design file makes the bench and the
power workload run clk at 888.9 ps. ``scripts/grade_design.py --check``
(CI's ``test-grades``) holds both design files to ``design.json`` with
the grade's period; with one bench run renamed in ``design-1125.json`` it
printed ``FAIL  design-1125.json: differs from design.json with clk at
888.9 ps`` and exited 1.

The port budgets of the grade (``axi_clk_en`` and the scan ports at 444 ps)
are lower bounds on the SDC's input and output delays, so the 1.0625 GHz
SDC's 470 ps passes them too; only the period catches that mistake.

The floorplan check's new outline items were tried on bad inputs in a
scratch folder: a copy of ``flow/floorplan.tcl`` with the core height at
170.1 um, and a copy of the 1.125 GHz ``4_place.odb`` with its die 2.7 um
wider. Both failed and the check exited 1::

  FAIL  outline setting: floorplan.tcl fixes the core height at 170.1 um, release 1.0's is 166.05
  FAIL  release 1.0 outline: core 205.308 x 166.050 um, die 212.328 x 170.370 um, release 1.0 has 205.308 x 166.050 and 209.628 x 170.370

On both grades' own placements the check passes, each reading a start of
51.9% and release 1.0's outline.

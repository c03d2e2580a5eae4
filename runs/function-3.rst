function-3: the register file's window index, W1 and W2
=======================================================

Design review rows W1 and W2 are two faults of ``mpie_regs`` found by
reading it after the freeze. Two bench scenarios were written for them
from the interface specification's Window and Resets rules, and seen to
fail on the frozen RTL before the RTL changed.

Failing runs on the frozen RTL
------------------------------

``window_race`` puts a WIN_ADDR write between a lag read and the next,
acting 1 to 9 cycles ahead of a waiting read's answer in a solve (one block
with its results on aclk edges, one with them between) and 0 to 3 aclk
cycles after an idle read. ``reset_window`` drops ``axi_rst_n`` 4 to 8 edges
ahead of a waiting read's answer in both kinds of block and 1 to 6 edges
after an idle read. The bench list runs them as one run,
``+test=window_race,reset_window +seed=8``. On the RTL of commit 56449da
(Verilator)::

    BENCH FAIL   workload block 0, results between aclk edges: WIN_ADDR write aimed 3 cycles ahead of a waiting lag read's answer: WIN_ADDR once the next lag read is answered read 000006c4, expected 000006c5 (at 84970000 ps, cycle 90298)
    BENCH FAIL   while idle: WIN_ADDR write taken 1 aclk edges after a lag read: WIN_ADDR once the next lag read is answered read 000006b6, expected 000006b7 (at 85298000 ps, cycle 90646)
    BENCH FAIL   workload block 0, results between aclk edges: axi_rst_n falling 7 edges ahead of a waiting lag read's answer: WIN_ADDR once the read was dropped read 0000020e, expected 0000020d (at 255014000 ps, cycle 271004)
    BENCH FAIL window_race,reset_window: 6 mismatches, 6 of 36 checks failed

In the block with its results on aclk edges ``window_race`` passed all five
offsets: a write acts only at an edge between aclk edges, and the lag word
there returns on an aclk edge, so no write lands in its cycle.

Fix
---

W1: the index-written flag is now set only by a write taken with the lag
read or while it waits for its grant, not by one in the cycle of the word's
return, where the write already wins over the count. W2: the register file
sees the synchronized AXI reset one clk edge after the aclk edge at which it
falls, so a word returning at that edge counted the index up, while the
slave, idle by the next aclk edge, never answered it. The count now comes
one clk cycle after the word returns, only if the synchronized reset is
still high then, and a WIN_ADDR write in the return cycle cancels it.

Runs on the fixed RTL
---------------------

``signoff run signoff/mpie.toml --only design,bench,coverage,mutants -j 4``
on the fixed RTL:

================================  ===========================  ===========================
Check                             function-2 (frozen RTL)      function-3 (fixed RTL)
================================  ===========================  ===========================
design                            pass                         pass, 14 of 14
bench                             11 of 11 runs                12 of 12 runs, 15 of 15 items
lines                             99.5%                        99.75% (804 of 806)
branches                          98.4%                        98.71% (383 of 388)
mutants, all                      29 of 30                     29 of 30
mutants, control                  18 of 20                     19 of 20
``bench_record_cycles``           90,271                       90,271
================================  ===========================  ===========================

The mutants are drawn again for each RTL, so the survivors are numbered
afresh. Two survive:

- 13, the reset term of ``u_cg_corr``'s enable inverted, function-2's 13
  and a return of design review row R1. Out of reset it changes only clock
  power at idle. From a start state with the array's hold register set while
  alignment and the sequencer are idle, the gate stays closed through a
  reset and ``STATUS`` shows a record done with the sequencer idle (the case
  is in function-2). The bench starts from no such state, so it cannot see
  the mutant. An earlier version of this record gave clock power as the
  only difference, which was wrong.
- 103, ``u_align.s_autocorr`` stuck at 1 in the term that clears
  alignment's ``busy``, so ``busy`` falls at the end of the first pass. It is
  the same fault class as function-2's 102: ``busy`` feeds only the
  correlator's gate enable, ORed with the sequencer's ``in_flight``, which
  rises before ``busy`` and falls after it. No new scratch assertion was run
  for it.

Not run
-------

The gate-level runs (gatesim) and the other sign-off groups need a netlist
of the fixed RTL, which no flow run has made yet. The layout of route-7 and
its sign-off are of the frozen RTL.

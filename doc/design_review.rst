Chipatora-MPIE design review
============================

The plan was reviewed before design work by working concrete cases through
it. Each row is a fault that a case showed, the fix that the plan (and now
the specification) carries, and the test or run that covers it. Rows R1 to
R10 come from the first review of the plan, rows S1 to S4 from a second
reading of the plan and the requirements. Rows C1 and C2 came after the
change to 12 columns, from a script on the reference model that showed which
faults of the 12-column alignment and accumulator the bench's 2,048-lag
comparison sees (run function-2). That change had no review of the plan of
its own. Rows W1 and W2 are faults of the register file (``mpie_regs``)
found by reading the RTL after the freeze, and W3 one of the sequencer found
after the layout of both grades. Their runs failed on the frozen
RTL and pass on the fixed one. Rows G1 to G4 come from the review of the
plan for the 1.125 GHz speed grade, and are covered by flow runs and sign-off
runs rather than by the testbench, which stays as it was for that grade. Test names are runs of the top-level
testbench (``+test=NAME``) unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` held 16 cycles from a random state. The root-gate enable
       flops reset to off at the first edge, so the gated units never see
       their synchronous reset and ``res_valid`` can stay high.
     - high
     - Every root gate's enable is held on while the synchronized reset is
       asserted (``mpie_root_gate``).
     - ``reset_traffic`` and the four-state reset simulation. Neither
       starts from a state in which the gated units hold work while the
       sequencer is idle, so neither sees the fault come back at
       ``u_cg_corr`` (mutant 13 of run function-2 survives both)
   * - R2
     - A block ends with results in the FIFO and ``res_ready`` low. The idle
       solver gate closes and the FIFO can no longer pop. An idle window read
       never answers.
     - high
     - The solver's enable covers a non-empty FIFO. Window reads are
       served by the lag SRAM mux and captured in the ungated register file.
     - ``threshold``, ``reflections``
   * - R3
     - A result is pushed before the next sweep decides whether it is last,
       and a block whose first sweep misses the threshold sends nothing.
     - high
     - A result waits in the solver until the next compare or the iteration
       count decides. An empty block sends delay 0, strength 0, last.
     - ``threshold``
   * - R4
     - A window read waits up to 276 cycles and a reset of one domain lands
       in the middle. The next read returns the stale word, or ``rvalid``
       never rises.
     - high
     - ``axi_rst_n`` drops the clk-side request and its data. On ``rst_n``
       the slave answers an accepted transfer with SLVERR.
     - ``reset_traffic`` (``axi_rst_n``), ``reset_solve`` (``rst_n``)
   * - R5
     - ``rst_n`` falls between edges while ``cap_ready`` holds 1 to the next
       edge, and a beat is lost.
     - medium
     - ``cap_ready`` and ``res_valid`` are ANDed with the clk reset mask, the
       three AXI readies with the AXI reset mask, each mask asserting at once.
     - ``reset_sweep`` and the handshake monitors of every run
   * - R6
     - At 20 columns a window 16p behind computes lag 16 and stores it as lag
       20. At 12 columns lags 12 to 15 are never computed.
     - high
     - The window sits p * NUM_COLUMNS behind, in four half-words, with a
       barrel shift by (p * NUM_COLUMNS) mod 16.
     - ``reflections`` and ``average`` (all 2,048 lags through the window),
       and ``make test-columns`` at 12, 16 and 20 columns
   * - R7
     - A reflection at lag 2047 is reported 25% low, because C[L] has only
       8192-L terms.
     - high
     - strength = C[L] * 8192 / (R[0] * (8192-L)). The search and the
       threshold stay on the raw C.
     - ``reflections``
   * - R8
     - In steady operation a finished average is overwritten before software
       can read it.
     - medium
     - The window reads the working value, status shows the state and the
       records done, and ``CTRL.hold`` stops the sequencer before the solve.
     - ``reflections``, ``average``
   * - R9
     - Seven macro columns and four channels do not fit a 180 um core.
     - medium
     - The core follows the SRAM row, 205.3 x 166.1 um in route-4.
     - floorplan check script on the placed design
   * - R10
     - A strap pitch leaves an SRAM with no VDD strap.
     - medium
     - Each SRAM gets its own straps, placed from its position by query.
     - ``signoff run --early`` and the grid and macros checks
   * - S1
     - A reset's asynchronous assertion reaches the other domain: ``rst_n``
       drops ``s_axi_awready`` unrelated to aclk, or ``axi_rst_n`` cuts some
       bits of a register write on clk.
     - high
     - Each reset has a mask and a reset synchronized at both edges, which is
       all the other domain reads. The mask drives only its own domain's
       handshake outputs. Capture and the result FIFO take and pop on their
       own flops, and the AXI slave samples each channel's take in one flop
       and forms the rest of its state from flops, so a reset falling at any
       point of a cycle gives one decision per channel. During ``rst_n`` the
       AXI readies close from aclk flops.
     - ``scripts/mask_reach.py`` (``make test-mask``) on the elaborated RTL,
       ``reset_sweep``, ``reset_traffic``, ``reset_solve`` and the crossings
       check
   * - S2
     - Two reflections one lag apart with correlated symbols. The solver
       reports lag L twice, and a canceller that loads one tap per delay ends
       with the wrong sign.
     - medium
     - The interface specification says that a delay may repeat and that the
       canceller adds the strengths of equal delays.
     - ``repeat_extremes``
   * - S3
     - ``rst_n`` asserts after the write address and before the write data.
       An immediate SLVERR breaks AXI, or the late data pairs with the next
       address.
     - high
     - The slave keeps the accepted half, takes the other half after the
       reset, does not write and answers SLVERR.
     - ``reset_sweep`` (each reset swept over every cycle of a write and a
       read)
   * - S4
     - Registered ``res_ready`` lets a result be taken twice, and registered
       ``cap_valid`` lets a beat in with no free bank. ``res_ready`` and
       ``cap_ready`` had no budget.
     - high
     - ``res_ready``, ``s_axi_bready`` and ``s_axi_rready`` act on the output
       flops directly, ``cap_valid`` feeds the ``cap_ready`` flop, and the
       SDC gives ``res_ready`` 423 ps of input delay and ``cap_ready`` 376 ps
       of output delay.
     - ``threshold`` (held results leave on consecutive edges),
       ``workload`` (``cap_ready`` after the beat that fills the second
       bank), and the ``sdc`` check
   * - C1
     - At 12 columns pass p lies 12p symbols behind, so the window shifts by
       0, 12, 8 and 4 symbols in turn. A shifter left as the wires of 16
       columns computes lags 0 to 11 again in pass 1 and stores them as
       lags 12 to 23. Three passes in four are wrong, 1,532 of the 2,048
       lags in ``reflections``.
     - high
     - The window holds four half-words and a barrel shift by
       (p * NUM_COLUMNS) mod 16 picks it out, in a pipeline stage of its own.
       At 12 columns the shift is a multiple of 4, so its stages by 4 and 8
       remain (``mpie_align``).
     - every run at 12 columns, and ``make test-columns``. ``reflections``,
       ``average`` and ``repeat_extremes`` compare all 2,048 lags with the
       model, about 510 of them in the passes of each nonzero shift.
   * - C2
     - At 12 columns a pass starts at lane (p * 12) mod 8, 0 or 4, of an
       8-lag word and covers two words. Pass 1 (lags 12 to 23) takes the
       upper half of word 1, whose lags 8 to 11 belong to pass 0. An
       accumulator that places a pass from lane 0, or that writes whole
       words in the first record of a block, loses lags 8 to 11 or stores
       lags 12 to 15 there.
     - high
     - Every word of a pass is read, added and written back. The sums are
       shifted onto the lanes by (p * NUM_COLUMNS) mod 8, and a lane mask
       keeps the add and the first record's write to the pass's own lanes
       (``mpie_accum``).
     - as C1, and ``reflections`` requires nonzero sums in the first two passes
   * - W1
     - A WIN_ADDR write taken so that it reaches the register file in the
       clk cycle in which a waiting lag read's word returns sets the
       register file's "index written" flag, which nothing clears until the
       next lag read returns. That next lag read then does not count the
       window index up, against the Window rule of the interface
       specification.
     - medium
     - The flag is now set only by a write taken with the lag read or while
       it waits for its grant, and a write in the cycle of the word's return
       cancels that read's count.
     - ``window_race``. On the frozen RTL a write acting 3 cycles ahead of
       a waiting read's answer, or taken one aclk cycle after an idle read,
       stopped the next lag read from counting the index up
   * - W2
     - A lag read whose word returns at the second aclk edge at which
       ``axi_rst_n`` is low counts the window index up, but its answer is
       dropped by the reset, against the rule that a read dropped by the AXI
       reset leaves the index as it was.
     - low
     - The count now comes one clk cycle after the word returns, and only if
       the synchronized AXI reset is still high then, because the slave is
       idle by the aclk edge that would answer a word returning at the edge
       where that reset falls.
     - ``reset_window``. On the frozen RTL, with ``axi_rst_n`` falling 6 or
       7 edges ahead of a waiting read's answer, the dropped read still
       counted the index up
   * - W3
     - At the edge where alignment ends its reads of a bank, the sequencer
       drops the bank's busy flag while capture still holds it full, so for
       one cycle ``STATUS`` shows that bank as full and waiting.
     - low
     - The bank stays busy while its release is pending, until capture has
       cleared its full flag.
     - ``status_banks``. On the frozen RTL the read taken at E+2 showed
       bank A full (``00010001``, ``00030001`` with the next record
       waiting)
   * - G1
     - A 1.125 GHz build given the 1.0625 GHz constraints by mistake. The
       limits give clk at most 941.2 ps, so sign-off of ``mpie-1125``
       would pass it, and two grades build two sets of timing models under
       one set of committed names.
     - high
     - ``signoff/mpie.toml -D grade=1125`` names the run ``mpie-1125`` and
       includes the grade's clocks and port budgets and
       ``design-1125.json``, whose clk ``target_ns`` of 0.8889 holds the
       SDC's period, since sign-off binds the period to the locked entry
       of the clock's name. Each grade builds in ``build/mpie-GRADE`` and
       commits its models under ``views/GRADE/``.
     - run grades-1: the 1125 run with ``-D constraints=1062`` fails
       ``target/clk`` (0.9412 ns, at most 0.8889), and passes with its own
       constraints. CI runs the early check of both grades and
       ``test-grades``
   * - G2
     - Sign-off feeds every M7 strap along its whole length, a landing
       density that no chip provides. A strap fed only at its ends drops
       far more over the SRAM row.
     - high
     - Sign-off feeds the straps at the landing pitch that the integration
       notes state (50 um), from ``signoff/mpie_sources.toml``, which
       ``scripts/power_sources.py`` writes from the database's straps.
     - run ir-1 (pitches of 30 to 75 um, the strap ends and the ring alone
       on release-1's layout at 888.9 ps) and each grade's sign-off drop:
       1.87% on VSS in signoff-16 (``mpie-1062``), 1.72% on VDD in
       signoff-17 (``mpie-1125``), against 2.5%
   * - G3
     - The port-register window shrinks to 44.4 ps at 1.125 GHz, and a tree
       with shorter balance chains may move port registers out of it.
     - medium
     - The ECO stage's skew target and the clock report's window come from
       the SDC's period. SLVT clock cells cut the tree's insertion, and
       port skew at the tree stage fell from 33.2 to 18.6 ps. Routing still
       made the register file's and sequencer's gated branches late (51.1
       ps in signoff-11), so the ECO stage's skew session moves each gate
       with a register later than 5% of the period less 8 ps after the
       mean onto its driver's input, one tree level up.
     - runs cts-5 (tree stage), signoff-11 (51.1 ps, failed), eco-8,
       signoff-13 (34.9 ps of 44.4, five gates moved, by ``make`` in
       route-13) and signoff-17 (35.3 ps of 44.4, two gates moved, by
       ``make`` in route-15)
   * - G4
     - The floorplan sized the core from the netlist at 52%, so a grade
       with more cell area would get a different core, pins and straps,
       and another abstract.
     - medium
     - Both grades take release 1.0's core (205.308 x 166.050 um). The
       floorplan check holds the outline to it and the start to 52% within
       one point.
     - the floorplan check of each grade (start 52.1% for both in
       signoff-16 and signoff-17), and the one committed abstract that both
       grades' rebuilds are compared with

Chipatora-MPIE interface specification
======================================

``mpie`` takes records from the lane equalizer on its capture port, hands
reflections to the long-span canceller on its result port and is set up and
read through an AXI4-Lite slave. Every rule here is stated as it is seen at
the ports and registers.

Ports
-----

Every port is sampled or launched at the rising edge of ``clk``, or of aclk
for the AXI ports. aclk is ``clk`` gated inside the block by ``axi_clk_en``,
so an aclk edge is a rising edge of ``clk`` that ends a cycle in which
``axi_clk_en`` is high. A handshake completes at an edge where valid and ready
are both high.

Capture (west edge)
~~~~~~~~~~~~~~~~~~~

====================  =====  =====  ===================================================
Port                  Dir    Width  Meaning
====================  =====  =====  ===================================================
``cap_valid``         in     1      a beat is offered
``cap_ready``         out    1      the block takes a beat at this edge if offered
``cap_first``         in     1      the beat is the first of a record
``cap_symbols``       in     64     32 symbols, sample i in bits [2i+1:2i]
``cap_errors``        in     256    32 errors, sample i in bits [8i+7:8i], two's complement
====================  =====  =====  ===================================================

A record is exactly 256 beats, sample 32b+i being sample i of beat b. The
block holds two records, in banks A and B. Bank A takes the first record
after ``rst_n``, and the banks then alternate. ``cap_ready`` is low while no
bank can take a beat, and falls in the cycle after the beat that completes
the last free bank. A beat taken before the first ``cap_first``, or after a
complete record and before the next ``cap_first``, is dropped. A
``cap_first`` beat in the middle of a record restarts that record and adds
one to ``FRAMING``.

Result (east edge)
~~~~~~~~~~~~~~~~~~

====================  =====  =====  ===================================================
Port                  Dir    Width  Meaning
====================  =====  =====  ===================================================
``res_valid``         out    1      a result is offered
``res_ready``         in     1      the canceller takes the result at this edge
``res_delay``         out    12     lag of the reflection in symbols
``res_strength``      out    16     signed strength, Q7.8
``res_last``          out    1      the last result of a block
====================  =====  =====  ===================================================

Results come out in the order in which they are found. ``res_valid`` and the
result stay steady until the result is taken or ``rst_n`` asserts. Every block
ends with exactly one result that has ``res_last`` set. A block that finds no
lag above the threshold sends one result with delay 0, strength 0 and
``res_last`` set.
A block can carry the same delay more than once (see the plan, greedy solver),
and the canceller adds the strengths of equal delays. While ``res_ready`` is
high the results of one block leave at most 276 cycles apart. ``res_ready``
acts on the output flops in the same cycle, so back-to-back results leave on
consecutive edges.

AXI4-Lite (north edge)
~~~~~~~~~~~~~~~~~~~~~~

====================  =====  =====  ============================================================
Port                  Dir    Width  Meaning
====================  =====  =====  ============================================================
``s_axi_awaddr``      in     12     write address, bits [1:0] ignored
``s_axi_awvalid``     in     1      a write address is offered
``s_axi_awready``     out    1      the slave takes the write address at this edge if offered
``s_axi_wdata``       in     32     write data
``s_axi_wstrb``       in     4      byte strobes, bit i for ``s_axi_wdata`` bits [8i+7:8i]
``s_axi_wvalid``      in     1      write data is offered
``s_axi_wready``      out    1      the slave takes the write data at this edge if offered
``s_axi_bresp``       out    2      write response, OKAY (0) or SLVERR (2)
``s_axi_bvalid``      out    1      a write response is offered
``s_axi_bready``      in     1      the master takes the write response at this edge
``s_axi_araddr``      in     12     read address, bits [1:0] ignored
``s_axi_arvalid``     in     1      a read address is offered
``s_axi_arready``     out    1      the slave takes the read address at this edge if offered
``s_axi_rdata``       out    32     read data
``s_axi_rresp``       out    2      read response, OKAY (0) or SLVERR (2)
``s_axi_rvalid``      out    1      read data and response are offered
``s_axi_rready``      in     1      the master takes the read data at this edge
====================  =====  =====  ============================================================

There is no protection port. The slave takes one write and one read at a
time. It takes the write address and write data in either order or together,
and raises ``bvalid`` after both. A byte whose ``wstrb`` bit is low is not
written, except in ``FRAMING`` (see the register map). SLVERR is given only
around ``rst_n`` (see Resets). An address outside the map reads as zero and
ignores writes, with OKAY.

Clock, reset and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  =======================================================
Port             Dir    Width  Meaning
===============  =====  =====  =======================================================
``clk``          in     1      1.0625 GHz main clock
``axi_clk_en``   in     1      high in every second clk cycle, the phase of aclk
``rst_n``        in     1      asynchronous reset of the clk domain, active low
``axi_rst_n``    in     1      asynchronous reset of the aclk domain, active low
``scan_en``      in     1      scan shift enable, low in func mode
``test_mode``    in     1      test mode, bypasses the reset synchronizers
``scan_in``      in     16     scan chain inputs
``scan_out``     out    16     scan chain outputs
===============  =====  =====  =======================================================

Port timing
~~~~~~~~~~~

Delays count from the mean clock arrival at the block's registers. The SDC
drives every input with ``BUFx2_ASAP7_75t_R`` and loads every output with 3 fF
(about two gate inputs next to the edge, since both neighbours abut).

==================================  =====  =========  ==========  ===============================
Ports                               Clock  Input max  Output max  Notes
==================================  =====  =========  ==========  ===============================
``cap_valid``, ``cap_first``,       clk    376 ps                 equalizer abuts
``cap_symbols``, ``cap_errors``
``cap_ready``                       clk               376 ps      read by the equalizer's
                                                                  next-state logic
``res_valid``, ``res_delay``,       clk               423 ps      canceller abuts
``res_strength``, ``res_last``
``res_ready``                       clk    423 ps                 drives output flops
``s_axi_*``                         aclk   941 ps     941 ps      half the aclk period
``axi_clk_en``                      clk    470 ps                 reaches the ICG latch
``scan_in``, ``scan_out``           clk    2 ns       2 ns        shift mode
``scan_in``, ``scan_out``           clk    470 ps     470 ps      func mode, for a chip-level
                                                                  test mux on shared pins
``rst_n``, ``axi_rst_n``                                          asynchronous
==================================  =====  =========  ==========  ===============================

Minimum delays are 0 ps on every timed port. ``scan_en`` and ``test_mode``
are held constant in each mode.

Resets
------

``rst_n`` and ``axi_rst_n`` assert asynchronously and must stay low for at
least 16 clk cycles with ``axi_clk_en`` toggling. Either may be asserted alone,
in any cycle, or both together. The rules below are those of func mode, with
``test_mode`` low.

- While ``rst_n`` is low, ``cap_ready`` and ``res_valid`` are low. They
  fall at once, and whatever capture and the result FIFO still do with
  ``cap_valid`` and ``res_ready`` after the fall is undone when the clk
  domain enters reset. ``cap_ready`` rises
  just after the third clk edge at which ``rst_n`` is high, where the clk
  domain leaves reset. Then every register holds its reset value, the
  sequencer is idle, both record banks are free and the result FIFO is
  empty. Every entry of the result history reads as zero until a result
  fills it, which the testbench's reset_traffic and reset_solve runs check
  after a reset with results in the history. The lag and R sums are not
  cleared and read as whatever the last block left. What the AXI slave does
  around ``rst_n`` is given below.
- While ``axi_rst_n`` is low, ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` are low, so no transfer is taken. They fall at once. If
  ``axi_rst_n`` falls inside the setup window of an aclk edge, each channel
  counts the fall at that edge or at the next, as one decision, so a
  transfer offered at that edge is taken whole, with its own address and
  data, or not at all. The slave returns to
  idle at the third aclk edge at which ``axi_rst_n`` is low, and ``bvalid``
  and ``rvalid`` fall there if they are still high. A write whose address and
  data were both taken before ``axi_rst_n`` fell is written. Its answer, and
  that of a read taken before the fall, rises as normal and can be taken up to
  that third edge. A lag read that still waits is the exception. It is
  answered, and counts the index up, only if its ``rvalid`` rises by the
  second aclk edge at which ``axi_rst_n`` is low, and is dropped otherwise. A
  write with only one half taken is dropped. After the release the readies
  rise just after the third aclk edge at which ``axi_rst_n`` is high, unless
  the clk domain is still in reset (see below). Capture, correlation, the
  solver and the result port carry on.
- After either reset ends, the first access that the readies allow completes
  normally.

The AXI slave around ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI slave sees ``rst_n`` only through the reset synchronizer of the clk
domain, so it can still take transfers for a few cycles after ``rst_n``
falls. The rule counts rising edges of ``clk`` from edge 1, the first edge at
which ``rst_n`` is low. If ``rst_n`` falls inside the setup window of edge 1,
the synchronizer can take it one edge later, and every edge below then moves
by one.

- The clk domain is in reset from edge 3. Every register takes its reset value
  there, including one written at edge 1 or 2.
- The slave sees the reset at edge R, the first aclk edge at or after edge 3.
  R is edge 3 or edge 4, by the phase of aclk. Its readies can still be high
  at R, so an address or data can be taken at any aclk edge up to and
  including R. None is taken after R until the reset ends.
- A transfer taken in full before edge 1 is answered as normal, with
  ``bvalid`` or ``rvalid`` rising at edge 2 at the latest. The one exception
  is a lag window read whose word has not returned by then.
- Every answer that rises at R or later, while the slave sees the reset, is
  SLVERR, and a read answered so returns zero data. This covers every
  transfer of which the read address, or the later half of a write, is taken
  at an edge from edge 1 to R. Such a transfer has no effect. Those taken
  before R are answered at R, as is a lag window read taken before edge 1
  whose word has not returned by edge 2.
- A write of which only the address or only the data has been taken by R
  keeps that half. It takes the other half after the reset ends and is then
  answered with SLVERR without writing.
- A transfer taken at R, and a write refused after the reset, are answered
  at the aclk edge that takes them (for the write, its later half).
- After the release, the readies of a channel with no answer waiting rise
  just after the first aclk edge at or after the edge at which the clk
  domain leaves reset. A channel whose answer still waits for the master
  (``bready`` or ``rready`` held low across the reset) keeps its readies low
  until that answer is taken, as one write and one read at a time requires.

The testbench checks looser bounds. Its monitor in every run fails an address
or data taken after edge 5 while ``rst_n`` is low. The reset_sweep and
reset_traffic runs fail three cases. The first is a transfer taken before the
release whose OKAY answer is taken after edge 6. The second is a transfer
taken at edge 1 or later, while ``rst_n`` is low, that is not answered with
SLVERR. The third is a write with one half taken before the release and one
after it that is not answered with SLVERR.

Register map
------------

All registers are 32 bits. Reset values are in brackets. Fields not listed
read as zero and ignore writes.

=======  ============  ======  ===================================================================
Offset   Name          Access  Fields
=======  ============  ======  ===================================================================
0x000    ``INFO``      RO      [7:0] NUM_COLUMNS, [15:8] passes per record (P + 1)
0x004    ``CTRL``      RW      [0] run [0], [1] hold [0]
0x008    ``AVERAGE``   RW      [3:0] k [0], averaging over 2^k records, and a write above 8
                               stores 8
0x00C    ``ITER``      RW      [2:0] iterations minus one [7]
0x010    ``THRESH``    RW      [23:0] threshold [0], in units of one record's C
0x014    ``STATUS``    RO      [1:0] state (0 idle, 1 correlate, 2 solve, 3 held), correlate
                               from a block's start to its last accumulate, also while waiting
                               for a record,
                               [12:4] records done in the current block, or while idle in the
                               last one,
                               [17:16] bank full and not yet under correlation (bit 16 bank A),
                               [23:20] result FIFO entries, counting the result at the result
                               port (8 when full)
0x018    ``FRAMING``   RW      [15:0] framing errors [0], saturating, cleared by any write
                               whatever its data and ``wstrb``
0x01C    ``BLOCKS``    RO      [31:0] blocks finished since reset [0], wrapping
0x020    ``WIN_ADDR``  RW      [11:0] index [0], [13:12] space [0]: 0 lag sums, 1 R sums,
                               2 result history
0x024    ``WIN_DATA``  RO      the value at ``WIN_ADDR``, and each read adds one to the index
=======  ============  ======  ===================================================================

``CTRL.run`` lets the sequencer start a new block when a bank is full.
Clearing it lets the block in progress finish. ``CTRL.hold`` stops the
sequencer after the last accumulate of a block, before the solve, and the
solve starts when it is cleared.

The edges at which ``STATUS`` and ``BLOCKS`` change follow from the capture
port. Let B be the clk edge that takes a record's last beat. The bit of its
bank in ``STATUS`` [17:16] sets at edge B+1. The record's correlation starts
at edge S, where the bit clears, and the bit stays clear until the bank holds
a new record. With the sequencer idle and ``CTRL.run`` set, S is B+2. Within a block, S is
the later of B+2 and the edge after the previous record's last accumulate.
For the first record of a block that waits for a solve to end, S is the later
of B+2 and the edge after the state returns to idle. The record's last
accumulate ends at edge S + (P+1) * 512 + 12, with P+1 as read from ``INFO``.
Records done counts at that edge. After a block's last record the state
moves there to solve, or to held if ``CTRL.hold`` is set just before that
edge. ``BLOCKS`` counts a block, and the state returns to idle, at the clk
edge after the block's last result enters the result FIFO.

The testbench's framing run clears ``FRAMING`` only with all four ``wstrb``
bits high, so the clear with strobe bits low is not checked.

Window
~~~~~~

``WIN_DATA`` returns, by space:

- 0, lag sums: the working value of lag ``index`` (0 to 2047), as a 32-bit
  two's complement number. Within a block this is the running sum, after a
  solve the residual. The read waits for a cycle in which neither the
  accumulator nor the solver uses the lag SRAMs, which begins at most 276 clk
  cycles after the aclk edge that takes the read. ``rvalid`` rises at most
  four clk cycles after that cycle begins, so at most 280 clk cycles after
  the take.
- 1, R sums: R[index] for index 0 to 8, and zero above.
- 2, result history: entry ``index`` (0 to 7, zero above), entry 0 being the
  newest result pushed into the result FIFO. An entry reads as
  [15:0] strength, [27:16] delay, [31] last.

An index outside these ranges, and space 3, read as zero without waiting.
The index counts up, wrapping at 4095, when a ``WIN_DATA`` read returns its
value. A lag read that ``axi_rst_n`` drops leaves the index as it was. A lag
read is the only register access that can wait.

Where requests meet
-------------------

A register access reaches the register file at the clk edge after the aclk
edge at which the slave takes it (for a write, its later half). A write
changes its register at that clk edge. Its answer rises at the next aclk
edge, except for a lag read and for the cases around ``rst_n`` in Resets. A
read returns the register as it stands just after the aclk edge that took
it, so it sees every change made at that edge or before and none made later.
A lag window read is the one exception, because it takes its word when the
lag SRAMs are free. The units change their state at clk edges as well, and
the outcome of each case below follows from the edges at which the two
requests act.

============================================  ================================================================
Case                                          Outcome
============================================  ================================================================
lag window read while the lag SRAMs are used  The read waits for a free cycle and returns the value stored
                                              then. A value in the middle of its read-modify-write reads as
                                              the old value.
write and read of one register                Taken at the same aclk edge, the read returns the value before
                                              the write. A read taken at a later aclk edge than the write
                                              returns the new value. Checked by the testbench's registers run
                                              on ``THRESH``, taken together and up to 4 aclk cycles apart
                                              either way.
``WIN_ADDR`` write and ``WIN_DATA`` read      The read uses the written index, and counts it up, only if the
                                              slave takes the write at an earlier aclk edge than the read.
                                              Otherwise the read uses the index as it was, and the written
                                              index stands without the count. This holds while a lag read
                                              waits as well. Checked by the testbench's reflections run in the
                                              result history space, taken together and 1 to 3 aclk cycles
                                              apart either way. A lag read against a write is not checked.
configuration written during a block          A block uses the ``AVERAGE``, ``ITER`` and ``THRESH`` values held
                                              just before the clk edge at which it starts. A write during the
                                              block takes effect at the next block. Checked by the testbench's
                                              average run, which writes wrong values and then the next block's
                                              own in mid-block.
``CTRL.run`` cleared as a block would start   The sequencer starts a block at a clk edge only if ``CTRL.run``
                                              is set just before that edge, and that block then runs to its
                                              end. With the sequencer idle, a record whose last beat is taken
                                              at clk edge B fills its bank at edge B+1 and starts a block at
                                              edge B+2. A clear taken at an aclk edge up to B stops that start,
                                              and the bank stays full until ``CTRL.run`` is set again. A clear
                                              taken later does not stop it. Not checked by the testbench.
``CTRL.hold`` set during a solve              The solve runs to its end and its results leave as normal. The
                                              sequencer reads ``CTRL.hold`` only at the clk edge at which the
                                              last accumulate of a block ends (see Register map for where it
                                              lies), as it stands just before that edge, and while held. So
                                              the hold stops the next block before its solve. Not checked by
                                              the testbench.
``CTRL.hold`` cleared while held              The solve starts at the clk edge after the write acts, so a
                                              ``STATUS`` read taken after the write's answer shows solve.
                                              Checked by the testbench's reflections run.
``FRAMING`` cleared at a framing error        A restart beat taken at clk edge X counts at edge X+1. A clear
                                              that acts at that edge wins, and the count is zero.
``STATUS`` or ``BLOCKS`` read as it changes   Every field of the read comes from the one clk cycle just after
                                              the aclk edge that takes the read address. A change made at that
                                              edge shows, and one made at the next clk edge shows only in a
                                              later read. The edges of each change are given under Register
                                              map. The testbench's status_banks run checks the bank bits, the
                                              state and records done at every clk edge from 24 before to 24
                                              after the end of alignment's reads of a record. Other changes
                                              are polled but their edges are not checked.
history read as a result enters the FIFO      A result that enters the result FIFO at the aclk edge that takes
                                              the read address, or earlier, is in the history that the read
                                              sees. One that enters at the next clk edge is not, and every
                                              entry then reads as it did before that push. With the FIFO
                                              empty, a result enters at the clk edge after which ``res_valid``
                                              rises. Not checked by the testbench, which reads the history
                                              only while the sequencer is idle.
result FIFO pop and push in one cycle         Both happen. The solver waits while the FIFO is full, so it
                                              pushes one cycle after the pop that makes room.
capture of a beat and correlation             Never the same bank, because the sequencer takes a full bank
                                              only.
record completes while both banks are used    ``cap_ready`` falls in the next cycle and no beat is lost.
``rst_n`` while a write has one half taken    See Resets.
============================================  ================================================================

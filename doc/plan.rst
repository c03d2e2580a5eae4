Chipatora-MPIE design plan
==========================

Chipatora-MPIE estimates optical reflections on one line-side lane of a
200G-per-lane PAM4 DSP. It captures a record of 8,192 decided symbols with the
equalizer error samples that go with them, correlates the error against delayed
symbols at every lag from 0 to 2047, and averages the correlations over 2^k
records (k from 0 to 8). A greedy solver then pulls out up to eight reflections.
Each one leaves on the result port as a 12-bit delay and a 16-bit signed
strength. The DSP has eight of these blocks, one per lane.

The block is closed flat as one level, ``mpie`` (top module ``mpie``), on ASAP7
trimmed to seven metals (M1 to M7). It holds about 48,000 standard cells and
ten SRAM macros. This document is the specification. What is seen at the ports
and registers is given in the Chipatora-MPIE interface specification, and the
review of this plan in the Chipatora-MPIE design review.

Arithmetic
----------

Symbol codes 0, 1, 2 and 3 stand for the levels -3, -1, +1 and +3. Errors are
8-bit two's complement. For one record the block computes

- C[L] = sum over n from L to 8191 of e[n] * s[n-L], for L = 0 to 2047,
- R[d] = sum over n from d to 8191 of s[n] * s[n-d], for d = 0 to 8.

Symbols before the start of the record count as zero. C and R are summed over
the 2^k records of an averaging block. One record gives \|C\| below 2^22
(128 * 3 * 8192) and R[0] at most 73,728, so 32-bit sums hold 256 records
without overflow. A column sum over one record fits 24 bits signed.

Because C[L] has only 8192-L terms, a reflection of strength h at lag L gives
C[L] close to h * R[0] * (8192-L)/8192. The reported strength is therefore

    strength = C[L] * 8192 / (R[0] * (8192-L))

in Q7.8, so that a reflection at lag 2047 is not reported 25% low. The search
for the largest lag and the threshold test both use the raw C.

Every rounding is fixed, and the reference model (``model/mpie_model.py``)
follows it bit for bit.

==========================  =====================================================
Quantity                    Exact rule
==========================  =====================================================
rho[d], d = 1 to 8          q = floor(\|R[d]\| * 2^15 / R[0]), limited to 32767,
                            negated when R[d] < 0 (Q1.15)
magnitude of a lag          \|C[L]\| as a 32-bit unsigned number
threshold test              the sweep stops when max \|C\| < threshold * 2^k
update of a neighbour       C[L+d] -= (C[L] * rho[\|d\|] + 2^14) >> 15, with an
                            arithmetic shift, for 1 <= \|d\| <= 8 and
                            0 <= L+d <= 2047, in 32-bit two's complement
found lag                   C[L] is set to zero
strength                    q = floor(\|C[L]\| * 2^21 / (R[0] * (8192-L))),
                            limited to 32767, negated when C[L] < 0
==========================  =====================================================

The update uses the value C[L] had when it was found, before it is set to zero.
A tie in the search goes to the lowest lag.

Units and pipeline
------------------

==============================  ======================================  ========  =======  ============
Unit                            Modules                                 Estimate  Synth    Clock
==============================  ======================================  ========  =======  ============
capture                         ``mpie_capture``                        3,000     744      clk
alignment and correlator array  ``mpie_align``, ``mpie_corr_array``,    26,000    30,936   gated clk
                                ``mpie_corr_column``
accumulator read-modify-write   ``mpie_accum``, ``mpie_lag_mux``        4,000     8,392    gated clk
greedy solver                   ``mpie_solver``, ``mpie_solver_mult``,  8,000     17,557   gated clk
                                ``mpie_divider``, ``mpie_result_fifo``
registers and control           ``mpie_axi``, ``mpie_regs``,            7,000     2,613    aclk and clk
                                ``mpie_sequencer``
==============================  ======================================  ========  =======  ============

The Synth column counts cells after synthesis at 12 columns (run ``synth-3``
in the run table), 60,344 in all with the wrappers. The estimate counted the
capture beat register as cells, where synthesis gates it by its enable. The
column count and the corrected estimate are derived under Column count below.

The wrappers ``mpie_sram_256x128``, ``mpie_sram_256x64``, ``mpie_clock_gate``,
``mpie_root_gate`` and ``mpie_reset_sync`` hold every macro, clock gate and
synchronizer flop.

Capture
~~~~~~~

Capture takes one beat per cycle (32 symbols and 32 errors). ``cap_first``
marks the first beat of a record, and a record is exactly 256 beats. The beat
is written, one cycle after it is taken, to the fill bank at the address of its
beat number. Errors of samples 0 to 15 of the beat go to ``u_rec_err_a0`` (or
``_b0``), samples 16 to 31 to ``u_rec_err_a1`` (or ``_b1``), and the 32 symbols
to ``u_rec_sym_a`` (or ``_b``).

Each bank is free, filling, full (a complete record not yet correlated) or under
correlation. Capture fills one bank at a time and moves to the other when a
record completes. When no bank is free or filling, ``cap_ready`` is low.
``cap_ready`` comes from a flop whose next state uses ``cap_valid`` directly, so
it falls in the cycle after the beat that fills the last free bank. A beat with
``cap_first`` in the middle of a record restarts the record in the same bank at
beat 0. Dropped beats and framing errors are given in the interface
specification, Capture.

Alignment
~~~~~~~~~

A record is correlated in passes of 512 cycles each. Cycle j of a pass (j = 0 to
511) handles the 16 samples n = 16j to 16j+15. In pass p the array sees the
errors of these samples and the symbol window that lies D = p * NUM_COLUMNS
samples behind them. Column c needs s[n-D-c], so the window is NUM_COLUMNS + 15
symbols wide. With D = 16q + r (r = D mod 16) the window spans the four
half-words (16 symbols each) j-q-3 to j-q, and a barrel shift by r picks it out.

Window element m (m = 0 to NUM_COLUMNS+14) is s[16j - D - (NUM_COLUMNS-1) + m],
so column c pairs sample i of the cycle with element i - c + NUM_COLUMNS - 1.
Half-words with a negative index read as zero. The window register is cleared
at the start of every pass.

One error word (256 bits, both SRAMs of the pair) is read every second cycle and
its two halves are used in turn, and the symbol SRAM is read every second cycle
on its own schedule (it runs q cycles behind). The SRAM outputs of both banks
go through a bank-select register, then the window and barrel shift take a
pipeline stage of their own. Any column count from 12 to 20 works.

A record takes P = ceil(2048 / NUM_COLUMNS) lag passes followed by one
autocorrelation pass. In the autocorrelation pass D = 0 and the symbol levels
(as 8-bit numbers) replace the errors, so that columns 0 to 8 produce R[0] to
R[8]. Lags at or above 2048 in the last lag pass are dropped.

Correlator array
~~~~~~~~~~~~~~~~

``NUM_COLUMNS`` columns (12 as built, accepted range 12 to 20) each own one lag
per pass: column c in pass p computes lag L = p * NUM_COLUMNS + c. Each cycle
every column forms 16 products of an error sample and a symbol. A product is
plus or minus e or 3e, with 3e computed once per sample, and the negation is an
inversion with the +1 added as a carry into the compressor. The column pipeline
has three stages: product select with 16:4 carry-save compression, then 4:2
compression and a carry-propagate add, then the 24-bit accumulate. The error
broadcast register is replicated once per group of four columns, because every
error sample fans out to all columns.

At the last cycle of each pass the column sums move to a holding register and
the columns start the next pass in the following cycle, so passes run back to
back. With 12 columns a record is 172 passes of 512 cycles, 88,064 cycles.

Accumulator read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2,048 sums of 32 bits live in four 256x64 SRAMs read in parallel, so one
address holds 8 lags. SRAM j (``u_lag_j``) holds lag 8a+2j in bits [31:0] and
lag 8a+2j+1 in bits [63:32] at address a. After each lag pass the unit adds the
held column sums (sign-extended) into the lags of that pass, one address at a
time: read all four SRAMs, add, write all four back. The SRAMs have no write
mask, so lags of the word that the pass does not own are written back
unchanged. In the first record of an averaging block the pass's lags are
written instead of added. A pass touches at most four addresses and the unit
finishes in about 16 cycles, well inside the 512 cycles of the next pass. R[0]
to R[8] are summed in registers in the same way after the autocorrelation pass.

Greedy solver
~~~~~~~~~~~~~

After the last record of a block the solver runs up to ``iterations`` (1 to 8)
sweeps. Before the first sweep ends, a serial divider computes rho[1] to rho[8].

A sweep reads all 256 addresses, one per cycle, takes the magnitude of the
8 lags, reduces them to one candidate with its lag through a pipelined tree,
and compares that candidate with the held maximum. Only the last compare and
update stays in one cycle, which is the solver's critical loop. A candidate
replaces the held maximum only when it is strictly larger, so the lowest lag
wins a tie.

If the maximum is below ``threshold`` * 2^k the block ends. Otherwise the
solver

1. re-reads the (up to three) words that hold lags L-8 to L+8,
2. forms C[L] * rho[d] for d = 1 to 8 on two pipelined 32x16 multipliers and
   subtracts each rounded product from C[L-d] and C[L+d] that lie in 0 to 2047,
   and sets C[L] to zero,
3. writes the words back and starts the next sweep,
4. computes the strength with the serial divider while the next sweep runs.

The last iteration writes its words back as well, so the residual that the
window reads after a solve has every found lag applied.

Between the last read of one sweep and the first read of the next the solver
spends at most 20 cycles: 6 for the read, magnitude, tree and final compare, 4
for the re-read, 6 for the products and 3 for the write-back, with one spare.
The RTL asserts this bound, and the testbench checks it at the result port,
where results of one block leave at most 256 + 20 cycles apart while
``res_ready`` stays high.

A result is held in the solver until the next sweep's compare, or the iteration
count, decides whether it is the block's last. Only then does it enter the
8-entry result FIFO, with ``res_last`` set accordingly. A block whose first
sweep is already below the threshold sends one entry with delay 0, strength 0
and ``res_last`` set, so every block ends on the port. A full FIFO stalls the
solver at that push. A block whose solver has not finished holds the next
correlation, because the solver owns the lag SRAMs during the solve.

The found lag is zeroed and its neighbours updated, but the other lags keep
their residual, so a later sweep can find the same lag again. This happens
when symbols are correlated and two reflections lie within 8 lags of each
other. The result port then carries that delay twice and the canceller adds the
strengths.

Registers and control
~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave (``mpie_axi``) runs on aclk. The register file
(``mpie_regs``), the sequencer (``mpie_sequencer``) and all status are on clk,
so that an AXI reset alone never disturbs the estimator. A register access
crosses from aclk to clk and back as a toggle request and a toggle
acknowledge, which are ordinary synchronous paths because aclk is divided from
clk. Configuration (k, iterations, threshold) is sampled at the start of each
averaging block.

The sequencer steps through idle, correlate (one record at a time), held and
solve. It starts a block when ``CTRL.run`` is set and a bank is full. After the
last accumulate of a block it goes to held while ``CTRL.hold`` is set, so that
software can read the finished sums, and to solve otherwise.

Memories
--------

The kit's fakeram is single-port with no write mask, gives read data one cycle
after the edge (218 ps clock-to-output in its typical-only Liberty) and needs
50 ps of setup. Its own Verilog model ORs each write into the old word, so the
project has correct models of both macros (``sim/``) and uses them in every
simulation. Read data is only used in the cycle after a read.

====================================  ===============  ===================================================
Instances                             Macro            Holds
====================================  ===============  ===================================================
``u_rec_err_a0``, ``u_rec_err_a1``    fakeram_256x128  bank A errors, samples 0-15 and 16-31 of a beat
``u_rec_err_b0``, ``u_rec_err_b1``    fakeram_256x128  bank B errors, the same split
``u_rec_sym_a``, ``u_rec_sym_b``      fakeram_256x64   bank A and bank B symbols
``u_lag_0`` to ``u_lag_3``            fakeram_256x64   lag sums, 8 lags per address
====================================  ===============  ===================================================

Capture writes one bank while alignment reads the other, so no record SRAM is
asked for a read and a write in one cycle. The lag SRAMs are shared by the
accumulator, the solver and the register window. The accumulator and the solver
never run at once, and a window read is granted in a cycle in which neither
accesses the SRAMs. All SRAM clock pins are on ``clk``.

Clocks, resets and modes
------------------------

========  =========================================================  ===================
Clock     Source                                                     Period
========  =========================================================  ===================
``clk``   port ``clk``                                               941 ps (1.0625 GHz)
``aclk``  output of the root clock gate ``u_cg_aclk`` on clk,        1882 ps (531.25 MHz)
          enabled by ``axi_clk_en``
========  =========================================================  ===================

``axi_clk_en`` is the AXI clock's phase from the chip's clock controller, high
in every second ``clk`` cycle, so the block and its AXI master divide in step.
Paths between clk and aclk are ordinary synchronous paths of one clk period.

Each of ``rst_n`` (clk domain) and ``axi_rst_n`` (aclk domain) goes to its own
synchronizer wrapper, which gives two outputs. The mask asserts asynchronously
and is released by two flops. It is ANDed only with its own domain's handshake
outputs: ``cap_ready`` and ``res_valid`` for ``rst_n``, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` for ``axi_rst_n``. The reset proper is
synchronized at both edges by two plain flops and is the synchronous reset of
every flop of its domain, because ASAP7's scan flops have no asynchronous reset.
The other domain reads it as an ordinary synchronous signal, so no reset
assertion reaches a flop of the other domain asynchronously. ``test_mode``
bypasses both outputs to the raw reset port.

Because the mask falls at any point of a cycle, no take term may use the
masked port signal where several flops sample it, or one edge could give
them different decisions. Capture takes on ``cap_valid`` and its ready flop,
and the result FIFO pops on ``res_ready`` and its head-valid flop, so both
still act while the port is masked, and the clk reset clears what they did
two edges later. The AXI slave takes through the masked readies, because a
transfer must not be taken while ``axi_rst_n`` is low, but samples each
channel's take in one flop (``aw_take_q``, ``w_take_q``, ``ar_take_q``). It
keeps its state as it stood before the last aclk edge and forms the state
after it, which drives the ports and the register file, from flops alone, so
a transfer is taken whole, with its own address and data, or not at all.
The address and data registers load from the port at every edge at which
their channel is open. ``scripts/mask_reach.py`` holds the RTL to this: a
mask may reach its handshake outputs, and through each of them one flop
bit.

What each reset does alone:

- ``rst_n`` low: capture, alignment, array, accumulator, solver, result FIFO,
  register file and sequencer return to their reset state. The lag SRAM
  contents and the accumulator's R sums are not cleared. The AXI slave stays
  up, and how it answers a transfer that the reset catches is given in the
  interface specification, Resets.
- ``axi_rst_n`` low: the AXI slave returns to idle and its readies are low. The
  register file drops the request that it holds and its data, including a
  window read that waits for the lag SRAMs. The estimator, its registers and
  the result port carry on.

The minimum reset length of 16 clk cycles with ``axi_clk_en`` toggling (see
the interface specification, Resets) covers both synchronizers (two clk edges
for ``rst_n``, two aclk edges for ``axi_rst_n``), the clk side's view of the
aclk reset, and the deepest pipeline that a reset clears (the column
pipeline, 7 stages).

There are two modes, ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are high and ``clk`` runs at 100 MHz. The AXI clock gate then
passes every edge, so there is one clock of 10 ns in that mode. Sixteen scan
chains (``scan_in[15:0]``, ``scan_out[15:0]``) are stitched by location after
placement. Clock gates take ``scan_en`` on their test-enable pin. No chain ends
on a synchronizer's first stage.

Clock gating
~~~~~~~~~~~~

Each gated unit has one root gate (``mpie_root_gate``) near the clock root: an
enable flop and an ICG cell beside it. The enable is computed one cycle early
(the cycle in which the sequencer computes the command that the unit will take),
so the gate's latch sees a stable value. Each root enable also holds its gate
open while the synchronized reset is asserted, because a synchronous reset
reaches a flop only through a clock edge.

===============  ============================  ==================================================
Gate             Clocks                        Open when
===============  ============================  ==================================================
``u_cg_aclk``    AXI slave, AXI reset sync     ``axi_clk_en`` (every edge in shift mode)
``u_cg_corr``    alignment and array           from the start of a record to its last accumulate
``u_cg_accum``   accumulator                   from the start of a record to its last accumulate
``u_cg_solver``  solver and result FIFO        solve, or the result FIFO is not empty
===============  ============================  ==================================================

Capture's bank control, the sequencer and the register file run on clk. The
capture data register and the register file's fields are gated further by their
beat and write enables, which synthesis maps to clock gates. When no record is
in flight only these, the AXI slave and the clock tree toggle, which keeps
standard-cell power at idle under 15% of full load.

Clock tree
~~~~~~~~~~

The tree is built from BUFx12 cells with leaf clusters at most 20 um across.
In route-3 the builder clustered the few ungated registers by load alone, so
capture's bank control and the solver's multipliers shared leaf nets 60 um
wide, whose far ends arrived late (port skew 54.7 ps against 47 ps) and slow
(87 ps of clock slew at TT against 60 ps). Clock nets route on M5 to M7 at
twice the minimum spacing. The layers' width tables allow no double width.
The global-route sessions route the clock nets at default spacing and put
the rule back before they write the database, since the global router's
accounting of the rule left overflow that no reroute could clear, and every
hold buffer then cost a full congestion loop (run grt-1).

The builder balances each gate's subtree in itself but not the subtrees
against each other. On the 12-column placement the gated branches' mean
arrivals spread from 470 ps (the result FIFO) to 562 ps (the register file)
at ss, while each branch kept within a few ps. A path or a scan link between
two branches meets that skew. So after the tree each gate whose registers
arrive early gets a chain of BUFx2 delay buffers at its clock pin, about
22 ps each, up to the 75th percentile of all register arrivals. Gates nearer
the root are set first, and a gate takes only what every group below it still
needs, so no nested branch passes the target. In the tree test this narrowed
the 5th to 95th percentile of register arrivals at ss from 86 ps to 46 ps.

Before the gated branches are balanced, the tree stage mends leaf nets. It
groups a net's sinks within 20 um, moves the net's buffer to the group
nearest it and gives each other group a copy of the buffer, fed from the same
input net. The tree builder puts each buffer at a branch point of its tree,
and where that point falls on an SRAM the legalizer moves the buffer to the
SRAMs' west side. The solver's registers in the channel between the lag SRAMs
were then clocked from buffers 45 um away. Every leaf net whose sinks spread
over 20 um or whose buffer stands over 10 um from them is mended (85 nets,
53 copies in route-7). A net that also feeds buffers of the tree keeps its
buffer in place, so that the subtrees below keep their arrivals, and each
group of its registers gets a copy, which puts them as many buffers from the
root as the registers on the leaf nets beside them. Mending such nets like
leaf nets moved the result FIFO's port registers to 41.5 ps from the mean
(run cts-3). In route-7 no clock pin was over 60 ps at TT at the global route
(the slowest 42.0 ps, against 58 pins over in route-6).

The mend lengthens the wires of the branches that it mends, after the tree
builder has balanced its branches with chains of delay buffers. The ungated
control registers (register file, sequencer, capture's bank control, the
reset synchronizers) hang on such a branch, whose leaf buffers the mend
moved up to 50 um from their driver, and in route-7 they came 58 to 70 ps
after the registers' mean at sign-off (port skew 57.7 ps against 47). The
balance step (``flow/clock_balance.tcl``) therefore first takes buffers from
the delay chain above any branch whose registers' mean arrival is late
against the mean of all registers. It takes the latest branch first, one
branch a round, and as many buffers as their measured delay keeps within its
lateness. It takes only buffers that are the sole load of their output net,
so that no other branch moves. In route-8 it took two buffers above that
branch (48 registers, 70.3 ps after the mean at ss on placement wires, then
23.5 ps), and one each above three other branches (capture's second clock
gate, a leaf of 83 registers, an AXI clock gate), which came 28.6 to 50.8 ps
late. The register file's ``cfg_k[0]`` then stood 24 ps after the mean of all
registers, against 92 ps in route-7's tree, and no clock pin was over 55 ps
at TT (the slowest 34.9 ps).

Scan chains are stitched by location before the tree, and within each half
of a chain's strip the flops go branch by branch. On the 12-column placement
382 of the 6,871 links between flops join two branches, against 2,227 for the
plain serpentine of route-3, where 7,558 of the 11,644 hold buffers served
scan inputs.

SRAM clock pins hang on the register tree rather than on a tree of their
own. Each SRAM takes its clock through two buffers, one beside the driver of
an ungated tree net and one at its clock pin. The first buffer keeps the long
wire off the registers of that net, which in ``route-1`` made them late and
slow-edged. The fakeram needs 50 ps of hold, 55 ps with the 10% derate of its
typical-only view, so each SRAM is clocked early against the registers that
drive it. After the tree its worst input hold slack at ff gives the shift:
what the input misses hold by, plus 15 ps, scaled to ss by the tree's ff/ss
delay ratio of 0.62. The shift is capped by the setup slack of the SRAM's
inputs at ss less 60 ps, which the repairs and the routes still take. The
record SRAMs' inputs come straight from registers and have about 400 ps of
setup slack after the tree, so they take the whole shift (50 to 78 ps at ss
on the 12-column placement). The lag SRAMs' inputs come through the lag mux
with little setup slack and stay at the registers' mean. The tap net of each
SRAM is chosen from five trials measured on the placement's wires, because
the buffer-and-wire model alone missed the target by 30 to 60 ps.

The wire between the two buffers, the trunk, runs 50 to 230 um from a tap
near the tree's centre to the SRAM row. Unbuffered, its RC delay grows with
the square of its length and does not shrink at ff as the tree's cells do.
In route-8 two global routes of the 208 um trunk of ``u_lag_0`` differed by
15 fF and 65 ps, which took its inputs from +15.3 to -49.5 ps of hold at
ff. Each trunk therefore has a BUFx12 every 60 um along its path, x first
(0 to 3 a trunk, 13 in all on route-8's placement), so that a segment's
detour moves the clock by a few ps, and the trunk's delay is mostly cells.
With the repeaters the lag SRAMs' clocks came 4 to 7 ps later at ff than the
tree's ss-to-ff ratio gives, against 17 to 21 ps without (run cts-4).

Seven-metal stack
-----------------

The respin drops M8 and M9, so the block is built on ASAP7 trimmed to M1
through M7. The trimmed technology is not committed. The stack-derivation
script ``scripts/derive_stack.tcl``, one of the deliverables, derives it from
the installed kit (``$FLOW_HOME/platforms/asap7``) at build time and writes it
under ``build/stack/``. ``make stack`` runs it.

What is trimmed
~~~~~~~~~~~~~~~

Every file that names a layer above M7 gets a trimmed copy. The script drops
whole blocks and lines. In the technology LEF, the RC script and the track
script, every line it keeps is the kit's, in the kit's order. The extraction
rules add only the new layer count and the empty width tables. The KLayout
technology keeps the kit's layer map with the dropped entries taken out, and
its paths point at the derived files.

======================  ==================================  ==================================================
Derived file            From the kit                        What goes
======================  ==================================  ==================================================
``tech_7m.lef``         ``lef/asap7_tech_1x_201209.lef``    the layers V7, M8, V8, M9, V9 and Pad, the vias
                                                            VIA78, VIA89 and VIA9Pad, and the via rules
                                                            M8_M7, M9_M8 and Pad_M9
``setrc_7m.tcl``        ``setRC.tcl``                       the ``set_layer_rc`` lines of those layers and
                                                            vias
``rcx_7m.rules``        ``rcx_patterns.rules``              the levels above 7 with every table that couples
                                                            to them (``LayerCount`` goes from 10 to 7)
``make_tracks_7m.tcl``  ``openRoad/make_tracks.tcl``        the track grids of M8 and M9
``asap7_7m.lyt``,       ``KLayout/asap7.lyt``,              the layer map entries of the dropped layers (GDS
``asap7_7m.lyp``        ``KLayout/asap7.lyp``               layers 75, 80, 85, 90 and 95), the connections
                                                            and symbols that use them, and their 19 layer
                                                            properties
======================  ==================================  ==================================================

In the extraction rules M7 then takes the form that the kit gives its own top
level, with empty UNDER and DIAGUNDER width tables and no OVERUNDER section.

``build/stack/platform/`` is a platform folder for ORFS. Every entry is a
link to the kit's, except ``setRC.tcl``, ``rcx_patterns.rules`` and
``KLayout/``, which link to the derived files. Its ``config.mk`` is the kit's
with ``TECH_LEF``, ``MAKE_TRACKS``, ``SET_RC_TCL``, ``KLAYOUT_TECH_FILE`` and
``RCX_RULES`` pointed at the derived files.

What stays as the kit has it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layers up to M7 and the vias between them keep their LEF blocks byte for
byte, their RC values and their GDS layer numbers. The cell and macro LEFs,
the cell GDS, the Liberty and the DRC deck (``drc/asap7.lydrc``) are not
copied at all, because the platform folder links to the kit's. The deck reads
the GDS by layer number, and every shape the block draws is on a layer whose
rules are unchanged, so the kit's DRC deck applies as it stands. Its rules for
M8, M9 and their vias find no shapes. The kit ships no LVS deck. Sign-off's
LVS traces the metal and vias of the GDS, by the same layer numbers, to the
pins of the cells, so the trim does not touch it either. Nothing is added to
the kit, and no rule is relaxed.

Checks
~~~~~~

The script writes into ``build/stack.tmp`` and reads every file back before
anything else can use it. It fails when a derived file still names a dropped
layer or maps a dropped GDS layer, when a kept line is not the kit's or is out
of order, when a layer up to M7 or a kept via differs from the kit's, when the
rules do not end at level 7 or their RESOVER and OVER tables for M1 to M7
differ from the kit's, when the KLayout files are not well-formed XML, or when
OpenROAD does not read exactly M1 to M7 as routing layers from
``tech_7m.lef``. Only when every check passes does ``build/stack.tmp``
replace ``build/stack``, and a failure removes both, so that no stage runs on
a stack that was not checked. ``build/stack/derive_stack.log`` lists what was
removed.

After finish, ``scripts/check_gds_layers.py`` fails when the GDS holds any
shape on V7, M8, V8, M9, V9 or Pad.

How the flow and sign-off read it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/stack.mk`` names the output folder (``STACK_DIR``, ``build/stack``)
and the kit's platform folder, and the ``stack`` target of the Makefile runs
the script. Its stamp is keyed on the script and on the seven kit files that
it reads, so the stack is derived again when either changes. Synthesis runs
ORFS on ``build/stack/platform`` (``PLATFORM_DIR`` in ``flow/config.mk``).

The stages that build the layout (floorplan to finish) source
``flow/setup.tcl``, which stops when ``build/stack/tech_7m.lef`` is missing.
It reads that technology LEF, then the cell and macro LEFs and the Liberty
through the platform folder, and sources ``setrc_7m.tcl`` once a design is
loaded. The sessions that time one corner (repair, ECO and views) read the
database, which holds the technology, and source ``flow/corner.tcl`` for that
corner's Liberty and ``setrc_7m.tcl``. The floorplan makes its tracks with
``make_tracks_7m.tcl``. Finish extracts the SPEF with ``rcx_7m.rules`` and
streams the GDS with the layer map of ``asap7_7m.lyt``, so its stamp is keyed
on the stack's key too.

Sign-off takes the technology from ``signoff/mpie.toml``. Its ``[platform]``
table lists ``build/stack/tech_7m.lef`` first, then the kit's three cell LEFs
and cell GDS files straight from ``$FLOW_HOME``, and the limits set M7 as the
top routing and supply layer. Note that sign-off extracts its own parasitics
with the kit's rule file, because no ``[[corner]]`` entry names
``rcx_7m.rules``, so the derived rules serve the flow's own extraction only.

Budgets
-------

==========================================  =======================================================
Item                                        Budget
==========================================  =======================================================
period at SS 0.63 V 100 C                   941 ps, 30 ps setup uncertainty, 5% OCV, scan flops
                                            and clock gates in
hold at SS and FF                           8 ps uncertainty
record time, 12 columns, k = 0,             at most 93,000 cycles between the last results of
8 iterations                                consecutive blocks (figure ``record_cycles``)
solver gap between sweeps                   at most 20 cycles
SLVT share                                  at most 35% of instances
static IR drop                              at most 2.5% on each rail
idle standard-cell power                    at most 15% of full load
layers                                      signals M1 to M7, no M8, M9 or upper-via shapes in
                                            the GDS
==========================================  =======================================================

As built
~~~~~~~~

The signed-off layout is that of run signoff-9 (flow of commit bd32185, RTL of
commit 74cd5b0), which run release-1 rebuilt from a clean checkout of release
1.0 (commit a559f2b) with the same figures. Against the budgets above it has
+14.3 ps of setup slack at SS and +4.6 ps of hold at FF, a record time of
90,271 cycles, an SLVT share of 0.6%, a static drop of 1.16% on the worse rail
and an idle ratio of 10.8%. Synthesis gave 60,282 cells, and the final layout
has 65,489, of which 3,585 are hold buffers and 888 clock-tree buffers. The
grid is on M1, M6 and M7 only. Port skew at SS is 37.3 ps against 47.1 ps, the
registers' clock arrivals at ss spread over 147 ps
(``scripts/clock_report.tcl``), and the slowest register clock pin is 38.8 ps
at TT.

Stage margins
~~~~~~~~~~~~~

Repair at each stage keeps a margin for what the later wires take. The
margins come from route-3, from each endpoint's slack at the stage against
its slack on the extracted layout, over the endpoints within 40 ps of a miss
(9,616 hold endpoints at ff, 168 setup endpoints at ss). The margin is the 99th
percentile of the loss, because a margin for the worst endpoint (19 ps of
hold) put a hold buffer on almost every scan link in route-3, and the ECO
stage is there for the last 1%.

=======================  ==========================  ===========  ========
From                     Check                       99th pct.    Margin
=======================  ==========================  ===========  ========
tree, placement wires    hold at ff                  8.5 ps       9 ps
global routes            hold at ff                  9.6 ps       10 ps
global routes            setup at ss                 10.2 ps      10 ps
flow's extraction        hold at ff, against         0.1 ps       8 ps
                         sign-off (route-4's worst)
flow's extraction        setup at ss, against        none         5 ps
                         sign-off
=======================  ==========================  ===========  ========

The last two rows set the ECO stage's margins. On route-4's worst pin the
ECO session's own extraction read -11.4 ps of hold at ff where signoff-4
read -11.3 ps, and +0.9 ps of setup where signoff-4 read +4.3 ps, so the
extraction itself needs little. The margins are for the ECO stage's route
of every net, which moves each path's wires after the sessions have timed
them (see ECO stage below). The earlier hold margin of 9 ps, from route-3,
whose extraction then read 3.9 ps of hold at ff where sign-off read
-4.4 ps, took about 270 buffers with routes of the changed nets alone, and
that route did not converge (run route-6).

ECO stage
~~~~~~~~~

The ECO stage mends the routed database in two steps. First come the timing
sessions (``flow/eco.tcl``), each with one corner and one mode loaded. Each
reads the routed layout's own extraction, which ``flow/extract.tcl`` writes
in a session of its own, since extraction in the same session dropped the
detailed router's patches and the router then met 2.6 million markers
(``eco-trial-2``). A session that finds nothing to mend passes the database
on as it came. One that edits starts the global router in incremental mode
and makes its edits. It locks every cell it left alone around the legalizer,
which keeps a site free on each side of every new cell. It then takes up the
wires of the nets of new or moved cells and of the nets whose pins changed,
and ends the incremental global route, which gives those nets guides. It
routes nothing in detail. Every session reads the one extraction of the
routed layout, so a net that an earlier session changed is timed on its stale
entry, or on its pins' load alone if it is new. The resizer estimates the
nets that it changes itself.

Then the route session (``flow/eco_route.tcl``) takes up every wire and
routes the whole design again from the guides, as the route stage did. The
changed nets follow their new guides, and every other net the guides that the
route stage followed to no marker. A database that no session changed
passes through. Routes of the changed nets alone, around the kept wires,
met pins without an access point (DRT-1231) and markers that no retry
cleared (runs eco-4, eco-5 and route-7's setup session), while the route
stage's full route has ended without a marker on every run since route-3.

The sessions, in order:

==============  ===========  ==================================================
Session         Corner       What it mends
==============  ===========  ==================================================
skew            ss           clock gates with a register over 39 ps after the
                             mean of clk's registers (port skew, 8 ps margin)
setup           ss           slew and load limits (repair_design), then setup,
                             5 ps margin
hold            ff           hold in the func mode, 8 ps margin
hold, shift     ff           hold in the shift mode, 8 ps margin
hold            ss           hold at ss, 8 ps margin
route           none         every net again, from the guides
                             (``flow/eco_route.tcl``)
stack cuts      none         the end cuts of the rail stacks' V1 rows that stand
                             within the deck's 30 nm corner rule (V1.S.3) of
                             another V1 (``flow/stack_cuts.tcl``)
==============  ===========  ==================================================

The stack cuts session edits only the grid. The M2 of a stack's V1 via ends
within 5 nm of the row's outer cuts, so the outer edge of each end cut has no
M2 end-cap, and the 30 nm corner rule holds between it and a V1 on the next
M2 track, a router via or one inside a scan flop. The technology LEF has only
an 18 nm cut spacing, so neither pdngen nor the router sees it. Taking such
an end cut out leaves the next cut at the end of the row, with more than
5 nm of the via's M2 beyond it, and a stack keeps its middle cuts. On
route-4's final layout the session took 417 end cuts out of 413 of the
21,824 rail stacks, and none of the 87 places where signoff-4 found the rule
broken kept its cut (run eco-3, a trial on that database). The cells' V1
comes from their layouts in the kit (``scripts/cell_cuts.py``), since their
LEF obstructions leave some out (SDFHx1 has 15 V1 cuts in its layout and 11
in its LEF).

Release 1.0's ECO stage began with a skew session, which mended port skew
that the routes added after the tree stage's balance step. On route-9's
routed layout the register file's read-data gate, delayed by one balance
buffer, came 51 ps after the registers' mean, against 47.1 ps (signoff-9a).
The session took buffers of such a gate's delay chain back off, nearest
first, as many as their measured delay kept within the gate's lateness, and
on route-9 (run eco-7) it took one buffer each from two gates, after which
signoff-9 read 37.3 ps. With SLVT clock cells (see Speed grade 1.125 GHz)
the tree stage needs fewer balance buffers, and on the routed layouts of
runs route-10 and route-11 that session found no balance chain to trim. But
the 1.125 GHz grade's sequencer and register-file gates still came 56 to 59
ps after the registers' mean (signoff-11: 51.1 ps of port skew against 44.4
ps), with two buffer levels below each and no chain of their own, under a
chain of the tree builder that also feeds 755 registers within the window.
The tree stage did not see it, because its placement estimate reads the
big branches' long wires slower than the routes make them: the registers'
mean falls 39 ps from the tree stage to the routed layout, and the small
branches, mostly cells, fall less.

The skew session now moves such gates up instead (``flow/clock_skew.tcl``).
It reads the routed extraction at ss, takes each arrival midway between
early and late as sign-off does, and moves the clock pin of each clk gate
whose latest register lies more than 36.4 ps (5% of the period less 8 ps)
after the mean onto the input net of the buffer that drives it, where that
brings the latest register inside the target and keeps the earliest within
it. On route-11's routed layout it moved five gates, each by about 25 ps:
``u_sequencer.clock_gate_1`` (from 59.0 ps late) and the register file's
gates 0, 2, 3 and 5. It comes first, since the setup and hold sessions must
see the paths at the moved gates as they end up. The procedures that it
shares with the balance step are in ``flow/clock_branches.tcl``.

``flow/eco.tcl`` also has a clock session (``STEP=clock``,
``flow/clock_eco.tcl``) that gives the tree stage's leaf-net mend (see Clock
tree) to leaf nets whose register clock pins are over 55 ps at TT, 5 ps under
the 60 ps limit. The stage leaves it out. On route-4's routed database it
mended every slow pin, but moved 1,694 register arrivals by more than 2 ps,
some 24 ps later, while port skew had 1.5 ps to spare (run eco-3).

Record time
~~~~~~~~~~~

With k = 0 each record is a block. A record is (P + 1) * 512 cycles of passes,
about 20 cycles to drain the array and the accumulator, then the solve: up to
8 sweeps of 256 reads and at most 20 cycles between sweeps, plus about 20
cycles for the last strength. At 12 columns P is 171, and that is 88,064 + 20 +
8 * 276 + 20 = 90,312 cycles, inside the goal of 93,000 cycles, which leaves
about 3% over that count. The lag passes alone at 12 columns are 65,536 * 16
/ 12 = 87,381 cycles. The testbench measures 90,271 cycles in run
``function-2`` (figure ``record_cycles``, which sign-off reports as
``bench_record_cycles``).

Column count
~~~~~~~~~~~~

The column count is 12, the smallest that the specification accepts. Trial
synthesis at 16 columns gave 69,194 cells against the estimate of 48,000, and
each column costs about 2,125 cells, so 12 columns come nearest the planned
size. Synthesis at 12 columns gives 60,344 cells. The corrected estimate by
unit is the Synth column of the table above. It differs from the first
estimate for these reasons:

- The correlator (30,936 against 26,000 with alignment) was estimated at 16
  columns. At 12 columns it is 25,500 cells of columns, 2,653 of broadcast and
  holding registers, and 2,783 of alignment, whose barrel shift by
  (p * 12) mod 16 is real logic (at 16 columns it reduced to wires).
- The accumulator (8,392 against 4,000) adds a pass's 24-bit column sums into
  eight 32-bit lanes, shifted by (p * 12) mod 8, and writes back the lags
  that the pass does not own. Each pass of 12 lags covers two words.
  It also holds R[0] to R[8] and the lag mux of the three SRAM users.
- The solver (17,557 against 8,000) holds two pipelined 32x16 multipliers
  (5,516 cells), the serial divider (985), the eight-entry result FIFO
  (1,422), and the absolute-value and maximum tree over 8 lags of 32 bits
  with the 17-lag update pipeline.
- Registers and control (2,613 against 7,000) came out smaller, because the
  register file is mostly read multiplexers.

Record time scales inversely with the column count, so the record-time goal
is set for 12 columns (Budgets). No function was cut and no logic padded to
reach a size.

Floorplan
~~~~~~~~~

The outline comes from 52% starting utilization (cells and macros over the
core) with an aspect ratio of at most 1.4. At 12 columns the estimate is about
8,000 um2 of cells after scan and 9,831 um2 of SRAM, so a core near
34,300 um2. Seven macro columns of 16.72 um and four channels of about 22 um
take about 205 um, and the core is close to 205 x 167 um (aspect ratio
1.23), a die of about 35,900 um2 with 2.16 um a side for the ring. The
specification's goal is a die of at most 36,800 um2, which leaves about 5%
for the cell area. The height stays above about 146 um so that the 323
capture pins fit on the west edge above the SRAM row at four M4 tracks a
pin.

The ten SRAMs stand in one row along the south edge, where there are no pins,
unrotated (16.72 um wide), so that each pin edge faces a vertical channel of
about 22 um. Facing pairs share a channel: ``u_rec_err_a0`` with
``u_rec_err_b0``, ``u_rec_err_a1`` with ``u_rec_err_b1``, the stacked symbol
pair with its own channel, and the lag SRAMs (stacked two high) with the
accumulator channel at the east end. The record channels hold the write
registers and the bank-select read registers, and the record buses go north
from them into the array. Capture sits against the west edge above the SRAM
row. The correlator array fills the middle above the record channels, in a soft
region. The accumulator and solver sit above the lag SRAMs, next to the east
edge and the result pins. Registers and control take a strip under the north
edge. Channels are either at least 14 um wide or blocked, because shorter rows
get no tap.

The fakeram has every pin on its west edge, so the west macro of each facing
pair is mirrored about the y axis (MY) and none is rotated. As built from
60,344 cells (run ``place-3``), the core is 205.3 x 166.1 um (aspect ratio
1.24) at 51.9% starting utilization, with four channels of 22.0 um, and the
die is 209.6 x 170.4 um (35,714 um2):

===================================  =========  ===========
Column                               x (um)     Orientation
===================================  =========  ===========
``u_rec_err_a0``                     2.160      MY
``u_rec_err_b0``                     40.932     R0
``u_rec_err_a1``                     57.672     MY
``u_rec_err_b1``                     96.444     R0
``u_rec_sym_a``, ``u_rec_sym_b``     135.216    R0
``u_lag_0``, ``u_lag_1``             151.956    MY
``u_lag_2``, ``u_lag_3``             190.728    R0
===================================  =========  ===========

Stacked macros stand 0.096 um apart, two M4 tracks. Abutted, the upper
macro's lowest pin lies 48 nm from the lower macro's M4 obstruction, and wide
metal needs 72 nm (three markers in run ``route-1``).

The correlator region spans (13.4, 88.3) to (150.0, 158.9) um and holds the
array's flops and the cones of their inputs (28,040 instances in place-3).

Power grid
~~~~~~~~~~

The grid uses M1, M6 and M7 only. Every row boundary carries an 18 nm M1
followpin rail. Vertical M7 straps 0.288 um wide, VDD and VSS in turn, run the
height of the core, and each rail reaches every M7 strap of its net through
one via stack (V1 to V6) at the crossing. The SRAM supply pins are M4 stripes,
and every M7 strap over a macro drops a V4 to V6 stack onto each stripe of its
net. M2 to M5 carry nothing but these stacks. The M7 straps and the sides of
an M6/M7 ring in the die margin are the block's power pins, where the chip
grid lands. Horizontal M6 ties 0.288 um wide join the M7 straps of a net above
the SRAM row.

The straps are placed from the floorplan by query. The core is cut at the
macro edges into SRAM columns and channels, and each piece gets its own pairs
at even steps, at most 4.3 um apart. A 16.72 um SRAM column gets four pairs
and a 22 um channel six, so that every SRAM has straps of both nets over it
whatever the pitch, and no strap straddles a macro edge, where pdngen would
rip out the stacks that only partly land on the macro pins.

Strap pitch
^^^^^^^^^^^

The specification allows 2.5% static drop on each rail (17.5 mV of 0.7 V),
shared between the block and the chip grid, whose drops add. The strap pitch
is set for half of it (8.75 mV) along an M1 rail and through its stacks. The
resistances come from the derived stack (its RC settings, which the sign-off
drop analysis also uses):

=========  ==============================================
Layer      Resistance
=========  ==============================================
M1         1.27 ohm/sq (70.4 ohm/um at 18 nm)
M6         0.38 ohm/sq
M7         0.40 ohm/sq (1.39 ohm/um at 0.288 um)
V1 to V3   17.2 ohm a cut
V4, V5     11.8 ohm a cut
V6         8.2 ohm a cut
=========  ==============================================

The extraction rules give M1 only 0.56 ohm/sq, and the larger figure is taken.
pdngen builds a rail stack with four cuts on V1 to V4 but a single cut on V5
and V6, because it sizes the M5 and M6 landings of an 18 nm rail at minimum
width, so a stack is 35.9 ohm.

The current comes from route-3's workload, whose sign-off power run gives the
power of each instance. Of 112 mW at TT, 82 mW is in the SRAMs and 30 mW in
standard cells. The SRAM figure is about 30 mW of Liberty power (about 3 mW a
macro) plus the specification's 7 mW for each 256x128 and 4 mW for each
256x64, which the drop analysis adds on top of the Liberty power. That sum is
pessimistic. The correlator region draws 25.4 mW over 10,870 um2
(2.3 uW/um2), the record channels 0.3 to 1.0 uW/um2. A rail carries the
current of the two rows beside it, which is 1.8 uA per um of rail on average in
the array. The densest rail lies just above the SRAM row over record channel 2
(y = 87.75 um), among clock-tree and repair buffers, at 22 uA/um over 4 um and
17 uA/um over 10 um.

A rail fed every L um by its net drops j r L^2 / 8 along its middle span plus
j L R through the stack at each feed, where j is its current per um, r its
resistance per um and R the stack. The design point is j = 27.5 uA/um, the
densest rail of route-3 with 25% added for a new placement and tree. With r = 70.4
ohm/um and R = 35.9 ohm, 8.75 mV allows L = 4.3 um. In the SRAM columns the
straps of a net then stand 4.18 um apart and in the channels 3.68 um.

A 256x128 draws 14.3 mA from 109 VDD stripes, each crossed by four VDD straps,
so each of its 436 stacks (23 ohm with one cut on V5 and V6) carries 33 uA and
drops 0.75 mV. A 256x64 draws 10 mA through 220 stacks, 1.04 mV each.

The chip grid lands on every M7 strap at least every 50 um, and sign-off
feeds the straps at those points, so the block's figure includes the drop
along M7. What the block takes of the 2.5% on each rail, and what it leaves
to the chip grid up to its landing points, is given in the integration
notes, Supply landing. The M6 ties join the M7 straps of a
net for a chip grid that lands on fewer of them, one VDD and one VSS tie
every 10.8 um. With every strap fed along its whole length they carried at
most 3 uA on route-3's workload.

M6 ties
^^^^^^^

pdngen removes a stack when any M6 shape lies in its path, of its own net as
well, so an M6 strap that pdngen draws over the rows leaves the rail under it
with no stack at all, and pdngen stops with PDN-0179. The ties are therefore
drawn after pdngen, each centred on a rail of its own net. That rail's stacks
then land in the tie and join it to every M7 strap of the net. The rails of
the other net lie 0.27 um away, and their stack landings (54 nm high) clear a
0.288 um tie by 0.099 um against the 0.072 um that M6 needs. The ties stay at
least 1 um above the SRAM row, clear of the stacks on the macro pins.

Tracks
^^^^^^

A strap 0.288 um wide takes seven tracks of M6 or M7. The record buses
(256 bits) run north out of the record channels over M5 to M7, and 260 of the
344 M7 tracks over each channel stay free.

======================  ======  ======
Share of track length   M6      M7
======================  ======  ======
straps and ties         3.8%    22.7%
stack landings          5.4%
total                   9.2%    22.7%
======================  ======  ======

Each strap column also carries a stack landing at every rail of its net. A
horizontal M6 wire therefore crosses a strap column only between landings, and
170 of the 1,269 M6 tracks above the SRAM row run the whole width untouched.
Global routing on the placement (no clock tree yet, the flow's layer
adjustment of 0.25) finds no overflow on either grid:

=====  =================  ==============  ============
Layer  Resource, M2/M5    Resource, this  Usage, this
       mesh grid          grid            grid
=====  =================  ==============  ============
M2     679,658            774,623         35.7%
M3     889,241            796,598         36.7%
M4     685,705            678,853         18.6%
M5     762,990            684,854         14.5%
M6     572,641            624,186         10.5%
M7     606,959            547,167         3.4%
=====  =================  ==============  ============

Checks
^^^^^^

The grid stage fails when pdngen leaves out any via (its failed-via report is
not empty), when a shape of the other net lies within M6 spacing of a tie, or
when the grid takes more than 40% of the M6 or M7 tracks. Each was seen to
fail on a bad input: an extra strap across the west edge of ``u_rec_err_a1``
(110 M4 to M7 vias not built), a VDD tie moved onto a VSS rail, and 0.416 um
straps at a 2.2 um pitch (56% of M7).

Static drop
^^^^^^^^^^^

The drop was computed with OpenROAD's analyze_power_grid, fed along the whole
length of every M7 pin (the resistances above), before the ir check could run
on a routed layout of this grid. The SRAM power rests on the typical-only
Liberty, so every figure here is an estimate.

================================  =============  ====================  ====================
Case                              Grid           VDD                   VSS
================================  =============  ====================  ====================
route-3's cells and workload      M2/M5 mesh     1.31% (9.15 mV)       0.86% (6.01 mV)
(112 mW)                          this grid      0.83% (5.80 mV) at    0.75% (5.23 mV) at
                                                 (77.0, 86.1), record  (188.5, 43.7),
                                                 channel 2             accumulator channel
12-column placement, OpenSTA      M2/M5 mesh     0.84% (5.86 mV) at    0.86% (6.05 mV) at
power (27.4 mW of cells) and                     ``u_lag_2``           ``u_lag_2``
81.9 mW of SRAM                   this grid      0.73% (5.14 mV) at    0.85% (5.93 mV) at
                                                 (68.4, 121.2), array  (67.6, 101.0), array
================================  =============  ====================  ====================

The route-3 figures with the mesh are sign-off's (run ``signoff-3``), and this
grid was rebuilt on route-3's final database. For the 12-column rows the
placement stage ran on each grid, and this grid was rebuilt on its placement
after its last change. The placement has no clock tree, so OpenSTA puts the
switching of each ideal clock net on its root gate, and the two root gates
above 27 uW (route-3's largest cell) were capped at that figure. The worst SRAM
pin drops 1.9 mV on either net.

On route-4's final layout, fed along the whole straps, sign-off read 0.70% on
VDD (4.89 mV) and 0.74% on VSS (5.16 mV) (run ``signoff-4``). Its DRC deck
found 87 V1.S.3 markers, where a signal V1 meets the V1 of a rail stack at a
strap crossing, on 76 of the die's 378 windows. The technology LEF has no corner rule for V1, so the
router does not see them.

Not checked: current density in the single V5 and V6 cuts of the stacks (up
to 66 uA in a rail stack and 80 uA in an SRAM stack on route-3's workload).
The kit has no current limits in its technology LEF, and sign-off does not
judge current density.

Speed grade 1.125 GHz
---------------------

The same RTL is also built for lanes that run at a higher symbol rate, with
clk at 888.9 ps (1.125 GHz) instead of 941.2 ps. Both grades are built and
signed off from one commit. Everything of the 1.0625 GHz grade holds at the
faster one except the periods and what follows from them: aclk is 1,777.8
ps, ``axi_clk_en`` and the scan ports in func mode take half the clk period
(444 ps), the resets' bound is one clk period, and port registers must lie
within 44.4 ps of the mean arrival. The neighbours' budgets stay in
picoseconds (capture 376 ps, result 423 ps, AXI 941 ps), so the block's own
share of those paths shrinks.

Grades and names
~~~~~~~~~~~~~~~~

``make GRADE=1125`` builds in ``build/mpie-1125`` and ``make`` (``GRADE=1062``)
in ``build/mpie-1062``, so the grades run side by side. The functional SDC
takes the grade from ``GRADE`` and holds the one table of periods, from which
the Makefile also takes synthesis's target. Sign-off of a grade is
``signoff run signoff/mpie.toml -D grade=1125``, named ``mpie-1125``, with the
grade's clocks and port budgets in ``signoff/mpie_1125.toml`` and its design
file ``design-1125.json``. The design file differs from ``design.json`` only
in clk's period and target (``scripts/grade_design.py``), so the bench and
the power workload run at the grade's period and sign-off holds the SDC's
period to the target. The target does the holding because sign-off binds a
clock's period to the first entry of its name, which is the limits' 941.2
ps (run grades-1). Each grade commits its timing models under
``views/GRADE/``, and both share the abstract ``views/mpie.lef``.

Both grades keep release 1.0's outline: the floorplan fixes the core at
205.308 x 166.050 um, so pins, SRAM places and straps are 1.0's, and each
grade must still start at 52% within one point. At that core each 1% of
synthesized cell area moves the start by about 0.23 points.

Where the period comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's routed layout timed at 888.9 ps misses setup at 139
endpoints, worst -40.4 ps, all in the accumulator, the solver and one in
the register file (run speed-1). Every path is about 800 ps of cells with
26 to 49 ps of wire on average, and the 5% derates on the clock paths that
launch and capture do not share cost 10 to 16 ps. The worst path starts at
the solver's lane select, an RVT flop with a fan-out of 32. So the levers
are taken in this order, each judged at the tree stage or the global route.

Threshold voltage. The resizer swaps cells to SLVT on failing paths at every
stage. The specification allows 35% of instances in SLVT, and the idle
budget is the other bound, since SLVT leakage counts in idle power. In
release-1's power report at TT an LVT cell leaks 1.5 nW on average, an RVT
cell 0.09 nW and an SLVT cell 16.5 nW, so a swap to SLVT adds about 15 nW.
Release-1 drew 22.2 mW of standard-cell power on the workload and 2.40 mW at
idle, almost all of it dynamic, so at 1.125 GHz about 23.5 and 2.54 mW. The
idle ratio stays within 15% while the added leakage X meets
(2.54 + X) / (23.5 + X) <= 0.15, that is X up to 1.16 mW, or about 70,000
SLVT cells. That is more than the block has, so the 35% share binds first
(about 23,000 instances), and the flow leaves the swaps to the resizer,
with ``scripts/slvt_share.tcl`` holding the share.

The clock tree. Release 1.0's registers see a mean insertion of 438 ps at ss
over 11 to 19 levels, of which 4.2 on average are delay buffers that the
tree builder or the balance step added. Trials at the tree stage (run cts-5)
showed that the builder's delay buffers come from its balance of each
gate's subtree against its insertion delay, and that building without them
leaves the control branches 200 ps early with no head to delay the ungated
ones. SLVT tree buffers and clock gates shortened every stage instead: the
registers' mean arrival at the tree stage fell from 495 to 411 ps
(placement estimate), the balance step needed 51 delay buffers instead of
101, and port skew fell from 33.2 to 18.6 ps against the 44.4 ps window.
On the first setup repair of the tree stage the worst path started 27 ps
better and the resizer needed 160 Vt swaps instead of 198. The SLVT clock
cells cost power: the clock tree's at TT rose from 3.58 to 4.38 mW at 1.0625
GHz (signoff-10 against release-1), mostly internal power, with 0.04 mW more
leakage, and the idle ratio from 10.8% to 11.8% (11.1% at 1.125 GHz),
within the 15% limit.

RTL. The paths that remain after these two are read from the path report of
the global route and of the routed layout. A change would name its path and
slack, keep the record time within 93,000 cycles and the testbench passing,
and both grades would be built again from it.

Global route run time. The global route's hold session at ff took over
1,300 s in every build, at 4.5 s a hold buffer, because the global router
charged clock nets with the double-spacing rule 100 times their cost on
three edges at the aclk gates and refunded only the plain cost, which left
overflow that no reroute could clear (run grt-1). The global-route sessions
now route the clock nets at default spacing and put the rule back before
writing the database. On release-1's tree database the stage took 1,685 s
instead of 2,605 s, with no overflow.

Supply landing. The specification has the chip grid land on the block's M7
straps. On release-1's layout at 888.9 ps, feed points every 50 um along
each strap kept the drop at 2.03% (VSS), at the phase that puts the top of
the SRAM row midway between two landing rows; 75 um failed, and feeds at
the strap ends only or on the ring alone gave about 9% (run ir-1). Sign-off
of both grades feeds the straps every 50 um (``signoff/mpie_sources.toml``,
written by ``scripts/power_sources.py``), and the integration notes ask the
chip for that pitch.

As built
~~~~~~~~

Both grades are built by ``make`` from the same RTL and the same flow, each
in its own folder. The levers below were measured on the RTL of commit
74cd5b0 (runs route-12 and route-13, SIGNOFF PASS with every own check in
signoff-12 and signoff-13); the current layouts are those of the RTL of
commit 7d46230 (runs route-14 and route-15, SIGNOFF PASS with every own
check in signoff-16 and signoff-17), built by the same flow. What each lever
gave at 1.125 GHz, against release 1.0's layout timed at 888.9 ps (-40.4 ps,
139 endpoints, run speed-1):

==============================  ==============================================
Lever                           What it gave
==============================  ==============================================
SLVT clock buffers and gates    mean insertion at ss from 438 to 372 ps on the
                                final layout (route-13), half the balance
                                buffers, and the first setup repair at the
                                tree stage started 27 ps better (cts-5)
resizer Vt swaps                the rest of the period: 1,366 SLVT instances
                                (2.1%), against 35% allowed and an idle budget
                                that would allow about 70,000; setup +10.3 ps
                                at SS in signoff-13
ECO skew session                port skew from 51.1 ps (signoff-11) to 34.9 ps
                                of 44.4 (signoff-13), by moving five gated
                                branches up one level; at 1.0625 GHz it moves
                                two (31.5 ps of 47.1)
ECO shift-mode design session   scan-enable slew from 327 ps (signoff-11) to
                                met (worst signal slew 284 ps of 320)
global-route clock spacing      the global route's hold session at ff from
                                1,330 s to 151 and 178 s (grt-1, route-12,
                                route-13)
RTL                             none needed: no path was left for it
==============================  ==============================================

On the current layouts the idle ratio is 12.5% at 1.0625 GHz and 12.4% at
1.125 GHz (limit 15%), against 10.8% in release 1.0; the SLVT share is 1.8%
and 3.0%; setup slack at SS is +9.5 and +8.5 ps, and port skew at SS 39.3 ps
of 47.1 and 35.3 ps of 44.4, after the ECO stage's skew session moved one
and two gated branches (signoff-16, signoff-17). The chip's landing is every
50 um along each M7 strap, at which the worse rail drops 1.87% (VSS) at
1.0625 GHz and 1.72% (VDD) at 1.125 GHz. The tree stage alone does not
meet port skew at the routed layout: its placement estimate reads the big
branches slow, and the late gated branches of the register file and the
sequencer show only after routing, which is why the ECO stage keeps its skew
session.

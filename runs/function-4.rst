function-4: the reset masks' reach and STATUS at the end of a record's reads
============================================================================

Two faults of the RTL of release 1.1 (commit 6593a87, RTL of 74cd5b0) got a
failing test each, then a fix. Design review row S1 has the first as built,
row W3 the second.

The asynchronous AXI reset mask reaches the slave's own state
--------------------------------------------------------------

The masked port readies were also the AXI slave's take terms, and each take
reached about twenty flops (``wr_req_q``, ``wr_wait``, the held flags, the
ready flops, the address and data enables, ``rd_req_q``, ``araddr_q``). An
``axi_rst_n`` fall inside the setup window of an aclk edge could therefore
toggle ``wr_req_q`` while ``awaddr_q`` or ``wdata_q`` kept the previous
write, and the register file acted on it before the synchronized AXI reset
arrived. A zero-delay simulation never places the fall across an edge, so
the test is structural: ``scripts/mask_reach.py`` (``make test-mask``, in
CI) elaborates the RTL with ``read_slang`` and follows each mask through
combinational cells. A mask may reach only its own handshake output ports,
and through each of them at most one flop bit. On the RTL of 6593a87::

    cap_ready: 342 flop bit(s) $driver$u_capture.beat_count ...
    FAIL: cap_ready reaches 342 flop bits, so they can take different decisions at one edge
    FAIL: u_rst_sync_clk.mask_n reaches flop $driver$u_solver.u_fifo.count_q ($dff, pin D) other than through its handshake outputs
    FAIL: s_axi_awready reaches 21 flop bits, so they can take different decisions at one edge
    FAIL: s_axi_wready reaches 45 flop bits, so they can take different decisions at one edge
    FAIL: s_axi_arready reaches 49 flop bits, so they can take different decisions at one edge

The fix (commit 907b632): capture takes, and the result FIFO pops, on their
own ready and valid flops, and the clk reset clears what they do while the
port is masked two edges later. The AXI slave still takes through the masked
readies, because the bench's held-valid scenarios and the interface
specification want no transfer taken while ``axi_rst_n`` is low, but it
samples each channel's take in one flop (``aw_take_q``, ``w_take_q``,
``ar_take_q``). It keeps its state as it stood before the last aclk edge,
and forms the state after the edge, which drives the ports and the register
file, from flops alone. The address and data registers load from the port at
every edge at which their channel is open. About 100 flops more.
On that RTL::

    u_rst_sync_clk.mask_n: reaches cap_ready, res_valid
      cap_ready: 0 flop bit(s)
      res_valid: 0 flop bit(s)
    u_rst_sync_axi.mask_n: reaches s_axi_arready, s_axi_awready, s_axi_wready
      s_axi_awready: 1 flop bit(s) $driver$u_axi.aw_take_q ($dff, pin D[0])
      s_axi_wready: 1 flop bit(s) $driver$u_axi.w_take_q ($dff, pin D[0])
      s_axi_arready: 1 flop bit(s) $driver$u_axi.ar_take_q ($dff, pin D[0])
    PASS

``scripts/axi_equiv.sh 6593a87 40`` compares the new slave with the old one
in a yosys miter (``sat -seq``), the mask as a synchronous input, every
other input free, all flops zero at the start and a reset in the first step.
The request address and data count only while their request waits for its
acknowledge, and the acknowledges follow the register file's rules. No
output differs in the first 40 aclk cycles; this is a bounded result only.
It fails on three planted changes (``bvalid`` dropped while the clk reset is
seen, the write address never loading, the address loading on the take flop
instead of the open channel). A first attempt with ``sat -tempinduct``, whose
result the message of 907b632 quotes, did not report even a planted
difference and showed nothing.

STATUS shows a bank that alignment has just read as full
--------------------------------------------------------

At the edge where alignment's reads of a bank end, the sequencer cleared
``reading`` and set ``release_q``, while capture cleared the bank's full
flag only at the next edge, so for one cycle ``STATUS`` [17:16] showed the
bank full and waiting. ``+test=status_banks`` (commit edfc9e5, run after
reset_sweep as ``+test=reset_sweep,status_banks +seed=5``, because
``signoff`` takes at most twelve runs) reads ``STATUS`` at every clk edge
from E-24 to E+24, E = B+2+(P+1)*512, over twelve records from ``rst_n``:
six alone and six with the next record waiting, at both aclk phases. On the
RTL of 6593a87 at 12 columns::

    BENCH FAIL   STATUS with one record, feed on aclk, first read at aclk edge 1 of the window: read taken at edge 176788 (E+2) gave 00010001, bank A reads full after its correlation began
    BENCH FAIL   STATUS with the next record waiting, feed on aclk, first read at aclk edge 1 of the window: read taken at edge 707158 (E+2) gave 00030001, bank A reads full after its correlation began
    BENCH FAIL status_banks: 2 mismatches, 2 of 13 checks failed

and the same at 20 columns. The blip shows only where E+2 is an aclk edge.
The fix (commit 7d46230) keeps the bank busy while its release is pending.
On it the run passes at 12 columns (1,060,779 cycles) and at 20 (642,987).

A new survivor and its test
---------------------------

The mutants of the new RTL are drawn again. The first run on 907b632 left
mutant 8 alive: ``~clk_rst_n_q`` inverted in the slave's ``b_answer``, which
loses the SLVERR answer of a write whose request toggle rose just as the
register file went into reset. ``+test=reset_write`` (commit 17acc07, after
registers as ``+test=registers,reset_write``) offers a write's later half at
each clk edge from -1 to 7 around ``rst_n``, both toggle directions, and
catches it::

    BENCH FAIL   write 010: no response in 100 cycles (at 4180000 ps, cycle 4442)
    BENCH FAIL registers,reset_write: 6 mismatches, 3 of 26 checks failed

Runs on the fixed RTL
---------------------

``signoff run signoff/mpie.toml -D grade=1062 --only design,bench`` and
``--only coverage,mutants`` at commit 17acc07 (and the bench at 1125 too):

================================  ===========================  ===========================
Figure                            function-3 (74cd5b0)         function-4 (17acc07)
================================  ===========================  ===========================
bench                             12 of 12 runs                12 of 12 runs
lines                             99.75% (804 of 806)          99.76%
branches                          98.71% (383 of 388)          98.74%
mutants, all                      29 of 30                     29 of 30
mutants, control                  19 of 20                     18 of 20
``bench_record_cycles``           90,271                       90,271
================================  ===========================  ===========================

Three survive:

- 13, ``u_cg_corr``'s reset term inverted. It brings back review row R1
  from a start state with the array's hold register set while alignment and
  the sequencer are idle, which the bench never reaches (function-2).
- 103, ``u_align.s_autocorr`` stuck at 1 in the term that clears ``busy``.
  ``busy`` feeds only the correlator's gate enable, ORed with the
  sequencer's ``in_flight``, which covers it (function-3).
- 108, ``u_solver.rho_active_q`` stuck at 0 as the condition that sends a
  divider quotient to ``rho_q`` rather than ``found_strength_q``, in the
  logic of ``found_strength_q``. ``found_strength_q`` then also takes the
  eight rho quotients at the start of each solve, before its first strength
  division overwrites it, and a push waits for that division
  (``strength_pending_q``). The change shows only on ``res_strength`` while
  ``res_valid`` is low, because the FIFO's output register reloads from the
  solver's current result while it holds no valid head. The interface
  specification gives the result lines no value while ``res_valid`` is low,
  so no test holds them. A probe build of the workload run showed 24 extra
  changes of ``res_strength`` with ``res_valid`` low and none while it was
  high.

``make test-fourstate`` passes (0 unknown control outputs in 200 cycles),
and ``make test-columns`` passes at 12, 16 and 20 columns (record_cycles
90,271, 68,255 and 55,455, as before).

Not run here
------------

The gate-level runs belong to the layout runs route-14 and route-15 and
their sign-off.

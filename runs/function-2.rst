function-2: testbench, coverage and mutants at 12 columns
==========================================================

Run on the RTL with ``NUM_COLUMNS`` at 12, the default of ``rtl/mpie.sv`` and
of the bench, and otherwise as frozen, with::

    signoff run signoff/mpie.toml --only lock,design,bench,coverage,mutants -j 6

The first run failed two bench runs on their watchdogs, and coverage and
mutants could not start::

    FAIL  bench        11 of 13 items passed, 71 s
            fail run/test=workload: BENCH FAIL   watchdog: workload still running after 260000 cycles
            fail run/test=average: BENCH FAIL   watchdog: average still running after 600000 cycles
    ERROR mutants      0 of 1 items passed, 108 s
            error run: with no mutant on, run test=workload of mpie_tb does not pass on the RTL as Yosys reads it

The watchdogs were fixed cycle counts sized for 16 columns. A record now
takes 172 passes of 512 cycles instead of 129, and ``workload`` needs 271,124
cycles. The long runs now set their watchdog as a multiple of one record's
time (``PASSES * 512 + 4000`` cycles), so it follows the column count. With
that alone every run passed, and the mutants left the same five survivors as
function-1, renumbered: 13, 18, 102, 104 and 109.

Survivors
---------

18 (``u_rec_sym_b.ce`` stuck at 1) and 104 (``u_align.err_re[1]`` stuck at 1)
only add SRAM reads, whose data nothing uses. A unit reads a word once before
it moves on and a window read can add one more, so the SRAM models in
``sim/`` now fail a run when one address is read in three cycles running with
no write. The check is armed in bench runs only and from the 64th edge, after
the power-on reset, because a netlist from random flops can enable a macro
before its reset acts. Both mutants are now caught, in the final run by
``registers``::

    %Error: fakeram_256x64.v:52: Assertion failed in mpie_tb.dut.u_rec_sym_b.u_macro: address 1 read in 61 cycles running
    %Error: fakeram_256x128.v:52: Assertion failed in mpie_tb.dut.u_rec_err_b1.u_macro: address 1 read in 61 cycles running

Three remain. No test at the ports or SRAM pins can catch 102 or 109, and
13 shows at the ports only from a start state that the bench never uses:

- 13, the reset term of ``u_cg_corr``'s enable inverted, which is the fault
  of design review row R1 for alignment and the array. Out of reset the gate
  is then open all the time, so the two units are clocked at idle, which
  changes only clock power. The idle scenario below measures that, but on a
  netlist, and mutants run on the RTL. In reset the gate follows the enable
  instead, and the units get their synchronous reset only while
  ``in_flight`` or alignment's ``busy`` holds it open. That is so from the
  bench's start states and after a reset in mid-record, but not from every
  state. Take a start state in which ``busy`` and ``in_flight`` are low and
  the array's ``hold_valid`` and ``hold_autocorr`` are set. With both resets
  held for 16 cycles and ``axi_clk_en`` toggling, the gate stays closed
  through the reset, and the unreset hold register drives an autocorrelation
  accumulate after the release. ``STATUS`` then reads one record done with
  the sequencer idle, and the sequencer's assertion that a record is done
  only while one is in flight fails. The RTL as built reads zero. A scratch
  simulation of both (not kept) showed this. The bench starts from no such
  state, so it cannot see a return of R1. An earlier version of this record
  said that only the clock power differs, which was wrong.
- 102, alignment's ``busy`` falling after the first pass. ``busy`` feeds only
  the correlator's gate enable, ORed with the sequencer's ``in_flight``, which
  rises before ``busy`` and falls after it. A scratch copy of the RTL with
  the assertion that ``busy`` never stands outside ``in_flight`` passes all
  eleven runs, and the inverted assertion fails at once, so the mutant
  changes no enable on any path the bench takes.
- 109, the strength register also loading the rho quotients. The rho
  divisions end before the first decision of a block, and every push of a
  found lag follows that lag's own strength division, so each loaded value
  is overwritten before it is used. A scratch assertion that every pushed
  strength comes from a strength division passes all eleven runs.

12-column datapath
------------------

At 12 columns the window shift (p * 12) mod 16 takes the values 0, 12, 8
and 4, and a pass starts at lane 0 or 4 of an 8-lag word and covers two
words, so pass 1 (lags 12 to 23) shares word 1 with pass 0. A short script
on the reference model and the committed records (not kept) showed that the
bench's 2,048-lag comparison sees a fault in either. For
``reflections``, ``average`` and ``extremes``:

- a barrel shift left as wires changes 1,532 (1,531 for ``average``) of the
  2,048 lags, about 510 in the passes of each nonzero shift, lags 12 to 23
  among them,
- placing each pass from lane 0 changes 1,360 lags, all of lags 8 to 23,
- writing whole words in the first record changes 340 lags, lags 8 to 11
  among them.

C[8] to C[23] are nonzero in every case that the bench reads through the
window. ``reflections`` now requires nonzero sums in the first two passes.
With C[13] set to zero in a copy of the case, the run fails with ``check
cannot run: reflections case has C[13] = 0``. Rows C1 and C2 of the design
review table record both cases.

Idle scenario
-------------

``+test=idle`` configures the block as in ``workload`` block 0, sets
``CTRL.run``, reads the registers back and leaves the block with no record
offered for 20,000 cycles, checking that ``cap_ready`` stays high,
``res_valid`` low and no beat is taken. It is the eleventh bench run.
``scripts/idle_power.sh`` now builds the bench once on the netlist inside
``tb/power/power_top.sv`` and runs ``workload`` and two ``idle`` runs of 0
and 20,000 window cycles, so ``tb/power/idle_tb.sv`` is gone. With the left
idle check forced on under ``+idle_traffic`` in a copy of the bench, the run
fails (``cap_ready 0``, 512 beats taken).

The last routed layout is at 16 columns, so the script ran on its netlist
and SPEF (``build/mpie_b``) with ``--columns 16`` and ``--build`` in a
scratch folder, at TT::

    workload  total   60.200 mW  SRAM  29.909 mW  standard cells   30.291 mW  annotated 272158 of 272158 pins (100.0%)
    idle      total   32.181 mW  SRAM  29.870 mW  standard cells    2.311 mW  annotated 272158 of 272158 pins (100.0%)
    idle to workload standard-cell power: 0.0763 (limit 0.15)
    idle power: PASS

This is the ratio that the separate idle bench gave on the same layout
(30.29 mW against 2.31 mW). The check still fails where it should.
``--limit 0.05`` gives ``FAIL: ratio 0.0763 is over 0.05``. ``--broken``
streams two records in through the window and gives ``FAIL: ratio 1.0705 is
over 0.15`` (512 beats taken). Each call took about 10 minutes with the
simulator built, and the first build on the netlist 11 minutes more. The
bench's ``workload`` and ``idle`` runs passed on that netlist with the new
SRAM checks.

Results
-------

=======================  ============  ============  ============  ============
Figure                   function-1    first run     watchdogs     after
                         (16 columns)                scaled
=======================  ============  ============  ============  ============
bench runs passing       10 of 10      8 of 10       10 of 10      11 of 11
mutants, all modules     28 of 30      not run       28 of 30      29 of 30
mutants, control         17 of 20      not run       17 of 20      18 of 20
coverage, lines          pass          not run       99.5%         99.5%
coverage, branches       pass          not run       98.4%         98.4%
``bench_record_cycles``  68,255        not run       90,271        90,271
=======================  ============  ============  ============  ============

``bench_record_cycles`` is inside the goal of 93,000. One mutant of all
modules (17) is set aside by the tool as changing only a RAM's idle pins or
scan mode. ``make test-columns`` passes ``reflections`` and ``workload`` at
12, 16 and 20 columns, with ``record_cycles`` of 90,271, 68,255 and 55,455.

Not run: the sign-off gate-level simulation, since there is no netlist at
12 columns yet, so the SRAM checks have not yet met a netlist that starts
from random flops. The idle ratio on a 12-column layout and the scan shift
simulation were not run either. The SRAM checks stay off in the scan shift
simulation, which passes no ``+test``. The four-state reset simulation was
built and run by hand with the new models in Icarus and passes.

Chipatora-MPIE integration notes
================================

``mpie`` is the reflection estimator of one line-side lane, and the DSP
places eight of them, one per lane. Each is a hard block on ASAP7 trimmed to
seven metals, with one supply (VDD and VSS), one clock (``clk``) and the AXI
clock made inside from the phase that the chip's clock controller gives on
``axi_clk_en``. The lane equalizer abuts the west edge, the long-span
canceller abuts the east edge, and the register bus and the clock, reset and
test pins come in from the north. The ten SRAMs stand in one row along the
south edge, which has no pins.

The block comes in two speed grades from one RTL: ``mpie-1062`` with clk at
1.0625 GHz (941.2 ps) and ``mpie-1125`` at 1.125 GHz (888.9 ps). Both have
the same outline, pins, SRAM places and M7 straps, and one abstract
(``views/mpie.lef``), so the chip floorplan takes either. Each grade has its
own timing models (``views/1062/``, ``views/1125/``) and must be timed with
its own. Figures below are the 1.0625 GHz grade's unless a table gives both.

Release 1.0 (commit a559f2b) is the 1.0625 GHz grade alone, signed off in
run ``signoff-9`` and rebuilt from a clean checkout in run ``release-1``.
Its layout keeps route-4's floorplan, pins and grid, so the figures read
from route-4's databases below hold for every later layout too.

Outline and placement
---------------------

The outline of route-4 is 209.628 x 170.370 um (35,714 um2), with its origin
at the lower left corner. The core (205.308 x 166.050 um) sits 2.16 um inside
each edge, which leaves room for the supply ring. The abstract declares no
symmetry, so the block is placed unrotated (R0). A mirrored block would put
the capture bus on the east edge, away from its equalizer.

The abstract obstructs M1 to M7 and the threshold-voltage implant layers over
the whole outline, because the block routes signals on all seven metals.
No chip wiring can cross the block, so feedthroughs between the lanes must go
around it.

Pins
----

Signal pins sit on the die edge, on M4 on the west and east edges and on M5 on
the north edge. M4 pins are 0.24 x 0.024 um. M5 pins are 0.024 um wide and
reach 0.24 um into the die for ``clk`` and the scan pins and 0.084 um for the
others. Positions are given at the pin centres.

=====  =====  ====  =======================================================  ========================
Edge   Layer  Pins  Ports                                                    Span in route-4
=====  =====  ====  =======================================================  ========================
west   M4     323   ``cap_valid``, ``cap_first``, ``cap_ready``,             y 97.308 to 159.132 um
                    ``cap_symbols[63:0]``, ``cap_errors[255:0]``
east   M4     31    ``res_valid``, ``res_ready``, ``res_last``,              y 124.332 to 130.092 um
                    ``res_delay[11:0]``, ``res_strength[15:0]``
north  M5     144   ``clk``, ``scan_in[15:0]``, ``scan_out[15:0]``,          x 8.556 to 208.860 um
                    ``s_axi_*``, ``rst_n``, ``axi_rst_n``, ``axi_clk_en``,
                    ``scan_en``, ``test_mode``
=====  =====  ====  =======================================================  ========================

The capture and result buses run bit by bit from south to north at a pitch of
0.192 um (four M4 tracks), centred on the part of their edge above the SRAM
row, so the neighbours can match the order wire for wire. Capture carries
samples 0 to 15, then ``cap_valid``, ``cap_first`` and ``cap_ready``, then
samples 16 to 31. Each sample is its eight error bits followed by its two
symbol bits, so the southmost pins are ``cap_errors[0]`` to ``cap_errors[7]``,
``cap_symbols[0]`` and ``cap_symbols[1]``. The result bus is ``res_valid``,
``res_ready``, ``res_last``, ``res_delay[0]`` to ``res_delay[11]`` and
``res_strength[0]`` to ``res_strength[15]``.

``clk`` enters at the middle of the north edge (x 104.796 um in route-4), over
the clock root. The scan pins come in pairs, one pair for each sixteenth of
the core width (about 12.83 um apart), with ``scan_out[i]`` 0.384 um east of
``scan_in[i]``. In route-4 they run from ``scan_in[0]`` at x 8.556 um to
``scan_out[15]`` at x 201.420 um. The pin placer orders the AXI, reset and
test pins on the north edge, so their positions are taken from the abstract.

Supply pins
-----------

The grid is described in the plan, Power grid. Its vertical M7 straps, VDD
and VSS in turn, run north to south across the core and the ring. An M6/M7
ring runs in the 2.16 um margin, with VDD outside and VSS inside.

The block's VDD and VSS pins are on M7, where the chip grid lands. Each pin is
made of its net's straps and the two M7 sides of its ring, found in the final
database, so it follows the grid as built. Above the SRAM row, horizontal M6
ties join the straps of each net, so a chip grid that lands on only some of
the straps still feeds the others. The ties are not pins.

================================  ======================================================
Item                              route-4
================================  ======================================================
M7 straps                         0.288 um wide, 52 of each net, VDD and VSS in turn
strap centres                     VDD x 3.216 to 204.304 um, VSS x 5.264 to 206.416 um
straps of one net                 3.65 to 4.22 um apart (centres)
next strap of the other net       1.79 to 2.11 um away (centres)
strap extent                      y 0.572 to 169.798 um
ring, M7 sides                    0.544 um wide. VDD with its west edges at x 0.572 and
                                  208.512 um (y 0.572 to 169.798 um), VSS at x 1.416 and
                                  207.668 um (y 1.416 to 168.954 um)
ring, M6 sides                    0.544 um wide. VDD with its south edges at y 0.572 and
                                  169.254 um, VSS at y 1.416 and 168.410 um
M7 shapes in each pin             54 (52 straps and two ring sides)
M6 ties                           0.288 um wide across the core (x 2.160 to 207.468 um),
                                  7 of each net at a pitch of 10.8 um. VDD centred at
                                  y 87.75 to 152.55 um, VSS at y 93.42 to 158.22 um
track length taken by the grid    9.2% of M6, 22.7% of M7
================================  ======================================================

The specification allows 2.5% of static drop on each rail, and the chip
grid's drop up to the landing points adds to the block's. Sign-off computes
the block's drop inside the block, with ideal supplies at the chip's landing
points on its M7 pins and the workload's power at TT, and holds it to 2.5%.
The drop rests on the specification's SRAM power (7 mW for each 256x128 macro
and 4 mW for each 256x64) and on a typical-only SRAM model, so it is an
estimate.

Supply landing
~~~~~~~~~~~~~~

**The chip grid must land on every M7 strap of the block, VDD and VSS, and
on the two M7 sides of the ring, at least every 50 um along each.** Sign-off
judges both grades with feed points every 50 um along each strap, centred on
its span, which puts the worst spot (the top of the SRAM row, beside the
SRAM clock buffers, at y 86 um) midway between two landing rows, the worst
phase for it. Other phases were not run. The points are in ``signoff/mpie_sources.toml``, written by
``scripts/power_sources.py`` from the final database.

=====================================  =======  =================  =================
Feed points, on release 1.0's layout   clk      VDD                VSS
=====================================  =======  =================  =================
whole length of every strap            941.2    0.68% (4.79 mV)    1.16% (8.12 mV)
every 30 um                            888.9    0.97% (6.81 mV)    1.62% (11.3 mV)
every 50 um                            888.9    1.39% (9.71 mV)    2.03% (14.2 mV)
every 50 um                            941.2    1.31% (9.20 mV)    1.92% (13.4 mV)
every 60 um, a row at the worst spot   888.9    1.75% (12.2 mV)    1.98% (13.9 mV)
every 75 um                            888.9    2.14% (15.0 mV)    2.50% (17.5 mV)
strap ends only                        888.9    9.17% (64.2 mV)    8.72% (61.0 mV)
ring alone, all four sides             888.9    9.75% (68.3 mV)    9.13% (63.9 mV)
=====================================  =======  =================  =================

These come from run ir-1, with the 1.125 GHz constraints on release 1.0's
layout where clk is 888.9 ps. A chip that lands only at the block's edge,
at the strap ends or on the ring, sees nearly four times the limit, with the
worst drop over the middle of the SRAM row.

On the final layouts of the two grades, fed every 50 um, sign-off read
1.65% on VDD and 1.87% on VSS for ``mpie-1062`` (run ``signoff-16``), and
1.72% on VDD and 1.61% on VSS for ``mpie-1125`` (run ``signoff-17``). The
worst VDD spot of both grades is at the top of the SRAM row beside
``u_rec_err_a1``'s clock buffer (about 76.7, 86 um). The worst VSS spot is
at ``u_rec_err_b1``'s clock buffer (93.9, 85.9 um) in ``mpie-1062`` and at
``u_rec_err_b0``'s (38.3, 85.9 um) in ``mpie-1125``. The block takes these
shares of the 2.5% (17.5 mV), and the chip grid's own drop up to the landing
points must fit in the rest:

=====  ==================  ==================
Rail   ``mpie-1062``       ``mpie-1125``
=====  ==================  ==================
VDD    0.85% (5.9 mV)      0.78% (5.4 mV)
VSS    0.63% (4.4 mV)      0.89% (6.2 mV)
=====  ==================  ==================

Clocks
------

=========  ==============================================  ======================  ======================
Clock      Source                                          ``mpie-1062``           ``mpie-1125``
=========  ==============================================  ======================  ======================
``clk``    port ``clk``                                    941.2 ps (1.0625 GHz)   888.9 ps (1.125 GHz)
aclk       output of the root clock gate ``u_cg_aclk``     1882.4 ps               1777.8 ps
           on ``clk``, enabled by ``axi_clk_en``
=========  ==============================================  ======================  ======================

``axi_clk_en`` is the AXI clock's phase from the chip's clock controller. It
is high in every second ``clk`` cycle and selects the aclk edges (see the
interface specification, Ports). The AXI master must clock on the same edges,
so the controller must give both the same phase. The enable goes straight to
the gate's latch, which is why its budget is half a ``clk`` period (see Port
budgets). Every AXI port is timed on aclk.

Port budgets count from the mean clock arrival at the block's registers, so
the chip's tree must balance ``clk`` at the block pin against the neighbours'
registers with the block's insertion delay in mind. The delay from the
``clk`` pin to the registers (rising edge, ``scripts/clock_report.tcl`` on
each grade's final database and its SPEF, runs route-14 and route-15, an
estimate) is:

======  ===================================  ===================================
Model   ``mpie-1062``: earliest, mean,       ``mpie-1125``: earliest, mean,
        latest                               latest
======  ===================================  ===================================
ss      340, 373, 412 ps                     310, 377, 413 ps
tt      258, 285, 317 ps                     237, 287, 317 ps
ff      213, 236, 264 ps                     196, 238, 264 ps
======  ===================================  ===================================

Release 1.0's layout had a mean of 438 ps at ss (344 to 492 ps); both
grades now build the tree from SLVT buffers and clock gates. The two grades'
mean insertion delays differ by under 4 ps at every corner.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the aclk domain. Both
are active low and assert asynchronously, and each is released inside the
block through a two-flop synchronizer, so the chip does not need to
synchronize them. Either reset can be asserted alone, in any cycle and in any
order with the other, or both together. Each must stay low for at least 16
``clk`` cycles with ``axi_clk_en`` toggling, which covers both synchronizers
and the deepest pipeline that a reset clears. The handshake outputs during
each reset and the handling of a transfer in flight are given in the
interface specification, Resets.

Each reset's mask clears at once when the reset asserts, so ``cap_ready`` and
``res_valid`` fall with ``rst_n``, and ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` with ``axi_rst_n``, asynchronously and at any point of the
neighbour's cycle. A neighbour that keeps running through the block's reset
must allow for that fall. The timing models do not show it, because they
time these outputs from ``clk`` alone and give them no arc from either
reset.

``test_mode`` bypasses both synchronizers. The SDC bounds each reset input to
one ``clk`` period from the pin to its synchronizer and gives it no hold
check.

Port budgets
------------

These are the external delays in the SDC. A neighbour must fit its side of
each path in the budget given. The budgets on the neighbours' paths are the
same at both grades, so the block's own share of each path is smaller at
1.125 GHz.

=================================  =====  ===============================================
Ports                              Clock  The neighbour must meet
=================================  =====  ===============================================
``cap_valid``, ``cap_first``,      clk    launch and wire, arriving within 376 ps
``cap_symbols``, ``cap_errors``
``cap_ready``                      clk    wire and next-state logic to its register,
                                          setup included, within 376 ps
``res_valid``, ``res_delay``,      clk    wire to its register, setup included,
``res_strength``, ``res_last``            within 423 ps
``res_ready``                      clk    launch and wire, arriving within 423 ps
``s_axi_*`` inputs                 aclk   launch and wire, arriving within 941 ps
``s_axi_*`` outputs                aclk   wire and logic to its register within 941 ps
``axi_clk_en``                     clk    arriving within half the clk period (470 ps
                                          at 1.0625 GHz, 444 ps at 1.125 GHz)
``scan_in``, ``scan_out``          clk    half the clk period each way in func mode (for
                                          a chip-level test mux on shared pins), 2 ns
                                          each way in shift mode
``rst_n``, ``axi_rst_n``                  asynchronous
=================================  =====  ===============================================

Minimum delays are 0 ps on all timed ports, so the block holds an input that
changes right at its mean clock arrival. A neighbour that drives an input
more weakly than the SDC's driving cell, or loads an output with more than
3 fF, must buffer at the edge (see the interface specification, Port timing).

Scan
----

The block has full scan, with 16 chains from ``scan_in[i]`` to
``scan_out[i]``. They shift with ``scan_en`` and ``test_mode`` high, both
resets high and ``clk`` at 100 MHz (see the plan, Clocks, resets and modes).
The shift SDC times both the scan input and the functional input of each flop
at 10 ns, so a capture cycle at 100 MHz with ``test_mode`` high is timed as
well. There is no at-speed capture mode.

The chains are stitched by location after placement, so their order and
length change with every layout. The flops are cut by x into sixteen groups
of equal count, one for each pin pair, and each chain runs south and back
north through its group, branch by branch of the clock tree. Every link goes
from a flop's QN output to the next SI, so a chain with an odd number of
flops inverts. In route-9 the 6,889 scan flops form these chains:

==============================  ======  ==============
Chains                          Flops   Polarity
==============================  ======  ==============
0, 2, 4, 6, 9, 11, 13           430     non-inverting
1, 3, 5, 7, 8, 10, 12, 14, 15   431     inverting
==============================  ======  ==============

A full load therefore takes 431 shift cycles. An inverting chain delivers at
``scan_out`` the complement of what was shifted in. The four mask flops of the
two reset synchronizers have an asynchronous set and reset, which no scan flop
of the kit has, and are on no chain. The chain order is traced from the final
netlist by ``scripts/scan_shift.sh``, which also shifts a pattern through
each chain in simulation.

Views
-----

``make views GRADE=1062`` (or ``1125``) writes a grade's hand-off views from
its final database into ``build/mpie-GRADE/views/``. ``make refresh-views``
copies the abstract into ``views/`` and the grade's three timing models into
``views/GRADE/``, where they are committed, each with a header line that
names its generator and grade. The models' library names carry the grade
(``mpie_1125_ss``), and the cell is ``mpie`` in each. Sign-off of each grade
compares the committed copies with the ones just built, the abstract for both
grades against the one file. The GDS, netlist, SPEF and SDC are not
committed.

=====================  ==============================================================
File                   Contents
=====================  ==============================================================
``mpie.lef``           abstract: outline, signal pins, VDD and VSS on their M7 straps,
                       obstructions on M1 to M7
``GRADE/mpie_ss.lib``  timing model at SS 0.63 V 100 C, for setup
``GRADE/mpie_tt.lib``  timing model at TT 0.70 V 25 C, typical
``GRADE/mpie_ff.lib``  timing model at FF 0.77 V 0 C, for hold
``mpie.gds``           final layout on M1 to M7 (the SRAMs are empty cells)
``mpie.v``             final netlist, without fill and tap cells
``mpie.spef``          parasitics of the final layout
``mpie_func.sdc``,     the SDC of each mode, as read on the final layout
``mpie_shift.sdc``
=====================  ==============================================================

Each model is written in a session with only its corner loaded, from the
func SDC without its driving cells and without aclk. All three read the same
SPEF, which the final extraction wrote with the kit's one set of RC rules
(trimmed to seven metals), so the ss and ff models differ from the tt model
in their cells only, not in their wires. The SRAM view is typical at all
three corners, and ``write_timing_model`` leaves out the SDC's derates (5% on
cells and nets and 10% on the SRAMs). The chip must therefore apply its
derates to the models, and all their figures are estimates.

A model holds setup and hold arcs from ``clk`` to the inputs, clock-to-output
tables on the outputs, the pin capacitances and the insertion delay of
``clk``. VDD and VSS are pg_pins. ``write_timing_model`` relates arcs only to
a clock on a port, and aclk is made inside the block, so the model session
leaves aclk out. ``clk`` then reaches the aclk registers through the root
gate, and the AXI ports, ``axi_rst_n`` and the scan ports of chains that
start or end on an aclk flop get arcs on ``clk`` like every other port. The
registers behind them take only the aclk edges, every second ``clk`` edge, so
the chip must time these arcs with aclk's two-cycle relation to ``clk``.
Between its AXI master's aclk registers and the block's ``clk`` pin it sets a
multicycle of two ``clk`` cycles for setup and one for hold, counted in
capture cycles for the inputs and in launch cycles for the outputs::

    set_multicycle_path 2 -setup -end -from [get_clocks aclk] -to [get_pins mpie_*/s_axi_*]
    set_multicycle_path 1 -hold  -end -from [get_clocks aclk] -to [get_pins mpie_*/s_axi_*]
    set_multicycle_path 2 -setup -start -through [get_pins mpie_*/s_axi_*] -to [get_clocks aclk]
    set_multicycle_path 1 -hold  -start -through [get_pins mpie_*/s_axi_*] -to [get_clocks aclk]

The names are the chip's (its aclk and its instances of ``mpie``). The pins
without arcs are ``scan_en`` and ``test_mode``, which are constant in func
mode, the AXI address and data bits that reach no register
(``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:24]``,
``s_axi_wstrb[3]``), and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, which are
tied low.

Power
-----

All figures are at TT, from the sign-off runs of the two grades' final
layouts (``signoff-16``, ``signoff-17``) and, for idle, from
``scripts/idle_power.sh`` on the same layouts in the same ``make signoff``.
The workload runs clk at each grade's period.

======================================  ====================  ====================
Figure                                  ``mpie-1062``         ``mpie-1125``
======================================  ====================  ====================
workload, whole block (sign-off)        105.2 mW              108.2 mW
standard cells on the workload          23.14 mW              24.47 mW
idle, standard cells                    2.90 mW               3.03 mW
idle to workload, standard cells        12.5% (limit 15%)     12.4% (limit 15%)
SLVT share of instances                 1.8% (1,183)          3.0% (1,989)
======================================  ====================  ====================

Release 1.0 drew 104.3 mW, with 2.40 mW at idle (10.8%). Both grades now
build the clock tree from SLVT buffers and gates, and the tree's power at TT
rose from 3.58 to 4.38 mW between release-1 and signoff-10 (the plan, Speed
grade 1.125 GHz); how much of the idle rise that is was not split out.

The workload is the testbench's sustained run. Sign-off's whole-block
figure adds to the cells the SRAMs' Liberty power plus the specification's
figure for each macro. Idle means no record in flight. At idle the SRAMs
draw a further 29.9 mW (31.6 mW at 1.125 GHz) by their Liberty,
and the specification gives no idle figure for them. All power figures rest
on the typical-only SRAM model and are estimates.

Not checked
-----------

- The abstract has not been placed or routed in a chip-level run, so pin
  access through its full-area obstructions and the landing of a chip grid on
  its M7 straps have not been tried.
- The timing models have not been compared with the flat timing of the
  block.
- The chip grid's drop up to the block's M7 pins has not been computed.
  The block's drop was judged with landing points every 50 um at the phase
  that puts its worst spot midway between rows, and at 30, 60 and 75 um at
  one phase each, not at every phase.
- Sign-off extracts the layout with the kit's RC rules, in which M7 has M8
  above it. The flow and the timing models use the rules trimmed to seven
  metals. The two were not compared.
- Antenna rules: the kit has none, so sign-off's antenna check has nothing
  to judge.
- Current density: the kit gives no current limits, and the single V5 and V6
  cuts of the rail stacks were not checked against any.
- No test protocol or chain order file for a test generator is delivered.


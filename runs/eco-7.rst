eco-7: the ECO stage with its skew session on route-9
=====================================================

``make eco`` and then ``make views`` at commit 503f13b, in the build folder
of route-9, whose stamps through the route stage were still valid. The ECO
stage differs from route-9's by the skew session, which comes first
(``flow/clock_skew.tcl``): route-9's final layout missed port skew at SS by
4.1 ps in signoff-9a, on the register file's read-data registers, which sit
below a clock gate that the tree stage's balance step had delayed by one
BUFx2 on placement wires (``runs/route-9.rst``).

Sessions
--------

The skew session read the routed extraction at ss::

    ECO 5_4_eco_skew_skew_func_ss: clk registers' mean 468.5 ps, 2 gates with a register over 39.1 ps after it
    ECO 5_4_eco_skew_skew_func_ss: u_regs.clock_gate_5, 32 registers 49.9 ps late on average, 1 delay buffers taken (24.7 ps)
    ECO 5_4_eco_skew_skew_func_ss: u_sequencer.clock_gate_0, 32 registers 40.3 ps late on average, 1 delay buffers taken (25.3 ps)
    ECO 5_4_eco_skew_skew_func_ss: 0 new or moved cells, 2 nets to route again

The count in the first line is of gates that have a delay chain of the
balance step to take from, not of every gate with a late register (the
log line's wording says more than that). Gates without such a chain that
had a register over the target, by the probe of route-9's record run on
route-9's routed database (the stage's input), include ``u_sequencer.clock_gate_1`` (latest register 54.7 ps after
the mean) and ``u_regs.clock_gate_3`` (52.2 ps); they hold no port register
by sign-off's count, so the session leaves them, and signoff-9 met port
skew with them as they are.

The other sessions then read the same extraction, with the two trimmed
clock nets on their stale entries:

=================  ===========================  ===========================
Session            eco-7                        route-9's ECO stage
=================  ===========================  ===========================
skew, ss           2 delay buffers taken        no such session
setup, ss          +12.2 ps, passed through     +12.2 ps, passed through
hold, ff           -13.4 ps, 425 hold buffers   -13.4 ps, 375 hold buffers
hold, ff, shift    -1.3 ps, 43 hold buffers     -2.4 ps, 54 hold buffers
hold, ss           +17.6 ps, passed through     +17.6 ps, passed through
route              936 changed nets             918 changed nets
=================  ===========================  ===========================

The func-mode hold session at ff put in 50 more buffers than route-9's, and
the shift-mode one 11 fewer.

Route
-----

The route session took up every wire and routed the whole design from the
guides in 4,009 s at 14 threads, beside a niced flow run of its own
(markers after passes 0 to 8: 30,198, 6,473, 5,791, 310, 32, 6, 4, 4 and
0)::

    ECO route: 936 nets changed by the sessions, wires of 65844 other nets taken up
    ECO route: 0 markers after the detailed route

Wire length 555,724 um, 722,688 vias. The stack-cut session took 422 end
cuts out of 420 of the 21,824 rail stacks.

Left as is
----------

``flow/clock_skew.tcl`` repeats small procedures of
``flow/clock_balance.tcl``: the gate and register tests, the arrival at a
pin, the mean arrival, the registers below a gate, the walk up a delay
chain (there for the tree builder's ``delaybuf_*``, here for the balance
step's ``*_clock_delay_*``) and the removal of chain buffers. One shared
file, sourced by both, would serve, but ``flow/clock_balance.tcl`` is an
input of the tree stage, so the change re-keys every stage from the tree
on and needs a whole rebuild to show that the layout is unchanged. The
cause itself also sits in the tree stage: its balance step aims delayed
gates at the 75th percentile of the arrivals and rounds to whole 22 ps
buffers, which took the read-data gate to 33.6 ps after the mean before any
route. Both are for the next change of the tree stage.

Finish
------

The flow's own report on its extraction of the final layout (func mode)::

    setup WNS (ss)  11.9 ps
    hold WNS (ss)   18.7 ps
    setup WNS (ff)  272.1 ps
    hold WNS (ff)   5.1 ps

``make refresh-views`` then copied the three timing models of this layout
into ``views/``; the abstract did not change.

route-8: the fixed RTL, the tree's delay-chain trim and mixed-net copies; stopped at global route
=================================================================================================

``make grt`` in this machine's build folder, from synthesis (the RTL of
commit 74cd5b0 had changed since route-7), flow of commits 4056a23 (first
tree) and e039461 (the tree that went on). Stopped by hand in the global
route's shift-mode hold session at ff, for the cause below.

Tree
----

The first tree (commit 4056a23) mended 66 leaf nets (28 copies) and 3
mixed nets, and the balance step took two delay buffers above the register
file's branch (``clkbuf_regs_0_clk``, 48 registers, 70.3 ps after the
registers' mean at ss on placement wires, then 23.5 ps). One solver
register stayed on a mixed net 22 um from its buffer, with ten buffer loads
beside it, at 63.0 ps of clock slew at TT (placement wires). The tree stage
was stopped and run again with a copy for every register group of a mixed
net (commit e039461): 66 leaf nets (28 copies) and 4 mixed nets (5 copies);
the trim took two buffers above the register-file branch (70.3 to 23.5 ps
late), and one each above capture's second clock gate (50.8 to 27.4 ps),
a leaf of 83 registers (32.3 to 9.0 ps) and an AXI clock gate (28.6 to
5.0 ps). Probes on the tree's database (placement wires):

==================================  ===============  ===================
Figure                              route-7's tree   route-8's tree
==================================  ===============  ===================
clock pins over 60 ps at TT         0                0 (worst 34.9 ps)
``u_regs.cfg_k[0]`` clock at ss     623.6 ps         556.4 ps
registers' mean at ss               ~531 ps          532.5 ps
port registers within 4 buffers     440 of 440       440 of 440, worst
of a port, within 47 ps of the                       24.2 ps from the
mean                                                 mean
==================================  ===============  ===================

The tree stage took 754 s and its five repair sessions 1,020 s; they put in
2,987 hold buffers (route-7: 3,051 at the same point). Setup at ss after
the tree's repairs: +0.7 ps; hold at ff +2.7 ps.

Global route: the SRAM trunks
-----------------------------

The setup session (567 s) and the shift-mode slew and hold session at ss
(552 s) went as in route-7. The hold session at ff started at -14.7 ps
(285 endpoints) and took 2,063 s for 318 buffers, against 448 s in route-7,
and left +10.0 ps by its own global route. The next session (shift mode,
ff), which routes afresh, then read -51.1 ps at ``u_lag_0.u_macro/wd_in[7]``
and 138 endpoints, nearly all inputs of ``u_lag_0``, and took ten minutes
for each ten buffers. A scratch probe with one fresh global route each, at
ff, read the same path before and after the ff hold session:

==============================================  ===========  ===========
``u_lag_0`` clock trunk (tap at (79.8, 160.9),  before       after
SRAM buffer at (170.8, 43.7), 208 um apart)
==============================================  ===========  ===========
trunk load on the tap buffer                    37.6 fF      52.5 fF
trunk wire and SRAM buffer delay                91.9 ps      156.5 ps
hold slack at ``wd_in[7]`` (func mode)          +15.3 ps     -49.5 ps
==============================================  ===========  ===========

The data path did not change (361.8 and 361.9 ps). The unbuffered trunk
from the tap to the SRAM's buffer is long (50 to 230 um in route-7 and
route-8) and its RC delay grows with the square of its length, so a detour
of the global route moved the SRAM's clock by 65 ps; the wire also does not
shrink at ff as the tree's cells do, which makes the SRAM late against its
drivers there. route-7 had trunks as long (226 um to ``u_lag_2``) and got
through by its routes. The fix is at the tree: repeaters along every trunk
(see cts-4). The global route had no overflow (23.6% of resources used).

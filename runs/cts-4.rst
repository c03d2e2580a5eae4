cts-4: repeaters on the SRAM clock trunks, tried at the tree stage
==================================================================

route-8's global route showed that an SRAM's unbuffered clock trunk, from
its tap buffer to its clock buffer, moved the SRAM's clock by 65 ps between
two global routes (``route-8.rst``). This trial ran ``flow/cts.tcl`` of
commit 5b243c7, which puts a BUFx12 every 60 um along each trunk and lays
them again whenever the tap moves, by hand at 4 threads in a folder of its
own, on route-8's placement (``4_place.odb``, RTL 74cd5b0). It ran the tree
stage only, none of its repairs.

The tree and the mend came out as in route-8 (66 leaf nets, 4 mixed nets).
The trunks got 0 to 3 repeaters (13 in all). A scratch probe timed each
SRAM's clock against the registers' mean arrival with placement wires and
the flow's M5 clock-wire setting, one corner a session, on this tree and on
route-8's (no repeaters):

====================  ================  ================  =========
SRAM                  route-8's tree,   cts-4, offset at  cts-4
                      offset at ss/ff   ss/ff (ps)        repeaters
                      (ps)
====================  ================  ================  =========
``u_lag_0``           -36.3 / +0.5      -20.3 / -4.9      3
``u_lag_1``           -33.9 / -12.9     -28.4 / -12.2     1
``u_lag_2``           -32.7 / -1.4      -33.9 / -13.5     2
``u_lag_3``           -33.3 / -10.2     -43.6 / -19.6     3
``u_rec_err_a0``      -35.6 / -9.1      -53.9 / -26.9     2
``u_rec_err_a1``      -58.5 / -29.6     -70.1 / -37.4     1
``u_rec_err_b0``      -64.0 / -30.0     -30.2 / -11.6     1
``u_rec_err_b1``      -41.5 / -21.7     -48.3 / -24.7     1
``u_rec_sym_a``       -36.8 / -6.8      -37.1 / -16.9     2
``u_rec_sym_b``       -52.9 / -22.6     -49.2 / -25.1     0
====================  ================  ================  =========

The tree's cells are about 0.58 times as fast at ff as at ss, so an offset
made of cells alone would shrink to 0.58 of its ss figure at ff. Without
repeaters the lag SRAMs came 17 to 21 ps later than that at ff (the long
wire); with them 4 to 7 ps. The tap choice at ss met each SRAM's target
within 13 ps (``CTS:`` lines of the tree log). The flow took the change,
and route-9 runs it from the tree on.

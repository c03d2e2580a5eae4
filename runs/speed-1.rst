speed-1: release 1.0's layout timed at 888.9 ps
===============================================

Before any change for the 1.125 GHz grade, we timed release-1's routed
database (``6_final.odb`` and its SPEF, commit a559f2b) at ss with the
functional SDC at ``GRADE=1125``: clk at 888.9 ps, everything else as
signed off. ``scripts/path_causes.tcl`` reports every failing setup
endpoint once, and ``scripts/path_causes.py`` splits each path into cell
delay, wire delay, launch and capture clock latency and the OCV that the 5%
derates cost on the clock paths that launch and capture do not share (late
launch and early capture latency times 0.05, less the reconvergence credit).

::

  worst slack max -40.4
  tns max -2363.8
  139 endpoints, worst slack -40.4 ps, total -2363.8 ps

========== ===== ====== ====== ====== ======= ======= =====
End unit   Ends  Worst  Cells  Wire   Launch  Capture OCV
========== ===== ====== ====== ====== ======= ======= =====
u_solver   26    -40.4  784.9  26.1   476.9   410.5   16.4
u_accum    112   -37.5  780.2  49.0   491.3   428.3   9.6
u_regs     1     -23.6  664.9  120.3  514.4   435.8   37.7
========== ===== ====== ====== ====== ======= ======= =====

Means in ps. Launch and capture are the derated clock arrivals. By launch
unit: u_accum to u_accum 108 endpoints (worst -37.5), u_solver to u_solver
17 (-40.4), u_accum to u_solver 9 (-31.8), u_sequencer to u_accum 4
(-24.8), u_regs to u_regs 1 (-23.6).

Every miss is small against its path, which is about 800 ps of cells. The
clock paths' OCV alone would cover the miss of 36 endpoints, the wires
alone (where OCV would not) 99, and neither 4. The worst path starts at
``u_solver.lane_select_q[2][1]`` (an RVT SDFHx2, 140 ps from clock to QN,
then a BUFx5 of 64 ps for its fan-out of 32), runs through the lane
correction mux and the 32-bit subtraction, and ends at
``u_solver.lag_wdata[95]``. Its launch clock passes the solver's root
gate, three of the tree builder's delay buffers and five more levels; its
capture clock the same gate, a nested gate with two balance buffers and
three levels. The accumulator's worst paths start at its state and word
registers (fan-out into the lane adders' operand muxes) and end at its
read and sum registers.

The same database's clock report (``scripts/clock_report.tcl``, ss)
gives the registers' mean arrival at 437.7 ps (344.3 to 491.7 ps) over 11
to 19 levels, of which 4.2 on average are delay buffers of the tree builder
or of the balance step (14 above the ungated registers). Its port skew reads
36.9 ps where sign-off read 37.3 ps.

So the grade needs faster cells on these paths first (Vt), then less clock
path that launch and capture do not share (the tree), and RTL only for
what remains. Files: ``build/analysis/release1_888.rpt`` and ``.txt``,
``build/analysis/release1_clock_ss.txt`` (not committed).

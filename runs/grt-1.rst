grt-1: the hold session at ff on the global routes
==================================================

In every build the global-route stage's hold session at ff took over
1,300 s (1,330 s in release-1, 1,630 s in route-9), where the other sessions
take 200 to 400 s. We ran it again on release-1's ``5_2_grt_scan.odb`` with
the flow of v1.0, four threads, then with the change below, and then the
whole ``grt`` stage with the change from release-1's ``5_1_cts.odb``, one
session at a time.

What the session does
---------------------

The Endpoint column of the hold repair's progress table names the design's
worst hold endpoint at the time of the row, not the endpoint being mended,
and an iteration is one endpoint. With the resizer's trace on
(``set_debug_level RSZ repair_hold 3``) the first pass mended each of the
245 endpoints once. ``u_corr_array.g_group[0].err[79]`` was the second::

    repair end u_corr_array.g_group[0].err[79]$_DFF_P_/SI hold_slack=-10.889 setup_slack=875.133
     u_corr_array.g_group[0].err_triple[79]$_DFF_P_/QN hold_slack=-0.602/-10.889 setup_slack=875.133/875.828 fanouts=1
     insert hold12194

One BUFx2 left it at +2.894 ps, the worst of the design from iteration 30
on, until the second pass gave it ``hold12440``. So the session did not
stall on that scan link. Each of its 254 buffers cost 4.5 s.

Where the time goes
-------------------

Sampled with ``perf``, 97% of the repair's time was in the incremental global
route that the resizer runs after each buffer
(``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``), in the
overflow count of every congestion iteration. Counted over the repair: 247
insertions, 494 router runs and 26,677 overflow counts. After each buffer the
first run went through all 100 congestion iterations (104 counts) and ended
with overflow, and the router then rerouted the nets at the overflow (4
counts). The 100 come from the session's ``-congestion_iterations 100``.

The overflow is present before the first buffer. The session's own global
route leaves three 2D edges at the aclk gates (``u_cg_aclk.u_icg``,
``clkbuf_0_aclk``, ``delaybuf_71_clk``) far over their capacity::

    comment: capacity:24 usage:218 overflow:194   bbox = (75.2400, 166.4400) - (75.8100, 167.0100) on Layer -
    comment: capacity:24 usage:217 overflow:193   bbox = (82.0800, 166.4400) - (82.6500, 167.0100) on Layer -
    comment: capacity:24 usage:218 overflow:194   bbox = (80.3700, 166.4400) - (80.9400, 167.0100) on Layer -

The nets crossing them are the AXI clock's root nets with the clock_2s
rule, and a few signal nets. Each usage is 198 over a real usage under the
capacity. 198 is (100 - 1) x 2, and 2 is a clock_2s net's edge cost. The
router charges an NDR net 100 times its edge cost on an edge without room
for its spacing, and on rip-up refunds 100 times the cost only if the
edge's count of such charges is not zero at that moment, otherwise the cost
alone. Here a charge of 200 got a refund of 2. The
OpenROAD pull request "GRT: fix NDR usage during 2D rip-up" (open) describes
the same mismatch. The layers' usage in the database is within capacity at
those gcells (M6 9 of 9), and the 3D report has no overflow, so the extra
usage belongs to no net, and no reroute removes it. The sessions before
(setup, shift) left only 1 or 2 tracks of real overflow elsewhere, and the
hold, hold-and-setup and report sessions all have these three edges.

With the rule taken off the clock nets before the session's route, the
route left no such edge, and each buffer took one router run of 4 overflow
counts (0.22 s between buffers, against 4.54 s).

Change
------

``flow/repair.tcl`` takes the rule off every net that has one before the
global route of a session on the global routes, and puts it back before the
database is written. The detailed router still sees clock_2s. The guides
that the last session writes for the route stage now have the clock nets at
default spacing.

Results
-------

The hold session at ff, from the same ``5_2_grt_scan.odb``:

=============================  ==============  ==============
                               v1.0            changed flow
=============================  ==============  ==============
took                           1,449 s         274 s
endpoints under 10 ps (worst)  245 (-11.5 ps)  190 (-0.4 ps)
iterations                     about 254       about 192
hold buffers                   254             188
hold WNS at ff, own routes     +10.0 ps        +10.0 ps
setup WNS at ss, own routes    -1.4 ps         -7.3 ps
instances                      69,353          69,287
=============================  ==============  ==============

The whole stage: 1,685 s against release-1's 2,605 s. The sessions took 294,
316, 315, 237, 356, 85 and 82 s (release-1: 197, 180, 1,330, 319, 405, 85
and 89 s), with no overflow in any route. The last reports: setup +10.2 ps
at ss (release-1: +10.6), hold +14.2 ps at ss (+14.2), +4.7 ps at ff
(+8.4), +14.2 ps at ss in the shift mode (+16.2). The shift-mode hold
session at ff put in 24 buffers (14).

The change moves the stage's clock estimate, so the figures above do not
compare like for like. Each database judged on the other flow's routes:

==================================  ===========  ===========
Hold session's output               v1.0 routes  new routes
==================================  ===========  ===========
v1.0, hold WNS at ff                +10.0 ps     +4.5 ps
changed flow, hold WNS at ff        -11.5 ps     +10.0 ps
v1.0, setup WNS at ss               -1.4 ps      -19.3 ps
changed flow, setup WNS at ss       -11.0 ps     -7.3 ps
==================================  ===========  ===========

The -11.5 ps is the scan link into
``u_corr_array.g_group[0].g_column[3].u_column.compressed[3]``, whose leaf
buffer ``clkbuf_leaf_39_clk_corr_regs`` takes 60.1 ps on the routes with the
rule and 36.7 ps on those without, at the same load (20.3 fF). On
release-1's extracted final layout it takes 53.3 ps, so on this path the
routes with the rule were the closer estimate.

Not checked
-----------

No detailed route, extraction or sign-off ran on the changed flow. The
stage margins (10 ps of hold at ff, 10 ps of setup at ss) were measured in
route-3 on global routes with the rule, and the one path above moved 23 ps
between the two estimates. The change needs a full ``make signoff`` and
a new measure of the global-route-to-extraction loss before it lands.

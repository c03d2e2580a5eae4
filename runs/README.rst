Runs
====

Each run that decided something has a record in this folder. Slack is setup
at ss (SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty). Area is standard-cell
area without the macros (9,831 um2).

============  ==============  ==============  ========  =========  ======  ===========  ==========  =========  ======================
Run           Commit (RTL)    Stage reached   WNS (ps)  TNS (ps)   Hold    Overflow     DRC         Area um2   Record
============  ==============  ==============  ========  =========  ======  ===========  ==========  =========  ======================
synth-1       c55a83e         synthesis       n/a       n/a        n/a     n/a          n/a         8,397      ``synth.rst``
place-1       c55a83e         placement       -28.6     -116.9     n/a     n/a          n/a         9,040      ``place.rst``
synth-2       b779041         synthesis       +38       0          n/a     n/a          n/a         8,415      ``synth.rst``
place-2       b779041         placement       +0.5      0.0        n/a     0.18% tiles  n/a         9,136      ``place.rst``
function-1    2de1113         RTL checks      n/a       n/a        n/a     n/a          n/a         n/a        ``function-1.rst``
cts-1         b779041         global route    +1.7      0.0        +10.0   0            n/a         n/a        ``cts-1.rst``
route-1       b779041         sign-off        -0.6      -1.7       -9.2    n/a          3           9,718      ``route-1.rst``
signoff-1     b779041         sign-off        -0.6      -1.7       -9.2    n/a          3           9,718      ``signoff-1.rst``
gatelevel-1   b779041         own checks      n/a       n/a        n/a     n/a          n/a         n/a        ``gatelevel-1.rst``
route-2       b779041         sign-off        +1.3      0.0        -0.9    0            0           10,145     ``route-2.rst``
route-3       b779041         sign-off        +10.4     0.0        -4.4    0            0           10,131     ``route-3.rst``
eco-trial-1   b779041         ECO, stopped    n/a       n/a        +5.1    n/a          2.3 M       n/a        ``eco-trial-1.rst``
synth-3       56449da         synthesis       n/a       n/a        n/a     n/a          n/a         7,164      ``synth.rst``
function-2    56449da         RTL checks      n/a       n/a        n/a     n/a          n/a         n/a        ``function-2.rst``
place-3       56449da         placement       +1.5      0.0        n/a     n/a          n/a         8,072      ``cts-2.rst``
cts-2         56449da         tree, tests     n/a       n/a        -46.0   n/a          n/a         n/a        ``cts-2.rst``
eco-trial-2   b779041         ECO on route-3  n/a       n/a        +3.9    n/a          64          n/a        ``eco-trial-2.rst``
route-4       56449da         detailed route  +10.1     0.0        +3.7    0            0           8,501      ``route-4.rst``
signoff-4     56449da         sign-off        +4.3      0.0        -11.3   n/a          87          8,375      ``signoff-4.rst``
eco-3         56449da         ECO on route-4  n/a       n/a        n/a     n/a          0           n/a        ``eco-3.rst``
route-5       56449da         ECO, stopped    +0.9      0.0        -11.4   0            20,813      n/a        ``route-5.rst``
cts-3         56449da         global route    +10.6     0.0        +3.3    0            n/a         n/a        ``cts-3.rst``
route-6       56449da         ECO, stopped    +0.9      0.0        -11.4   0            134         8,501      ``route-6.rst``
eco-4         56449da         ECO hold trial  n/a       n/a        -11.4   n/a          7           n/a        ``eco-4.rst``
eco-5         56449da         ECO hold trial  n/a       n/a        -11.4   n/a          2           n/a        ``eco-5.rst``
route-7       56449da         sign-off        -4.0      -5.5       -11.8   0            0           8,375      ``route-7.rst``
function-3    74cd5b0         RTL checks      n/a       n/a        n/a     n/a          n/a         n/a        ``function-3.rst``
signoff-7     56449da         sign-off        -4.0      -5.5       -11.8   n/a          0           8,375      ``signoff-7.rst``
eco-6         56449da         ECO on route-7  +13.5     0.0        +2.3    n/a          0           n/a        ``eco-6.rst``
route-8       74cd5b0         global route,   +0.7      0.0        -51.1   0            n/a         n/a        ``route-8.rst``
                              stopped
cts-4         74cd5b0         tree, trial     n/a       n/a        -56.0   n/a          n/a         n/a        ``cts-4.rst``
route-9       74cd5b0         ECO, stopped    +12.2     0.0        -13.4   0            0           n/a        ``route-9.rst``
signoff-9a    74cd5b0         slack, clocks   +8.4      0.0        +4.8    n/a          n/a         n/a        ``route-9.rst``
eco-7         74cd5b0         views           +11.9     0.0        +5.1    n/a          0           n/a        ``eco-7.rst``
signoff-9     74cd5b0         sign-off        +14.3     0.0        +4.6    n/a          0           8,416      ``signoff-9.rst``
release-1     74cd5b0         sign-off        +14.3     0.0        +4.6    0            0           8,416      ``release-1.rst``
grt-1         74cd5b0         global route    +10.2     0.0        +4.7    0            n/a         8,503      ``grt-1.rst``
speed-1       74cd5b0         timing at       -40.4     -2,363.8   n/a     n/a          n/a         n/a        ``speed-1.rst``
                              888.9 ps
cts-5         74cd5b0         tree, trials    +0.1      0.0        n/a     n/a          n/a         n/a        ``cts-5.rst``
grades-1      74cd5b0         early checks    n/a       n/a        n/a     n/a          n/a         n/a        ``grades-1.rst``
ir-1          74cd5b0         power, ir       n/a       n/a        n/a     n/a          n/a         n/a        ``ir-1.rst``
route-10      74cd5b0         views           +5.6      0.0        +6.9    0            0           n/a        ``route-10.rst``
route-11      74cd5b0         views           +4.3      0.0        +3.7    0            0           n/a        ``route-10.rst``
signoff-10    74cd5b0         sign-off        +8.6      0.0        +6.3    n/a          0           8,362.5    ``signoff-10.rst``
signoff-11    74cd5b0         sign-off        +9.0      0.0        +3.8    n/a          0           8,411.1    ``signoff-10.rst``
eco-8         74cd5b0         timing group    +10.3     0.0        +6.3    n/a          0           n/a        ``eco-8.rst``
route-12      74cd5b0         views           +7.5      0.0        +5.7    0            0           n/a        ``route-12.rst``
route-13      74cd5b0         views           +8.4      0.0        +6.8    0            0           n/a        ``route-12.rst``
signoff-12    74cd5b0         sign-off        +10.6     0.0        +5.1    n/a          0           8,364.0    ``route-12.rst``
signoff-13    74cd5b0         sign-off        +10.3     0.0        +6.3    n/a          0           8,411.8    ``route-12.rst``
signoff-14    74cd5b0         sign-off,       +10.6     0.0        +5.1    n/a          0           8,364.0    ``route-12.rst``
                              release bars
signoff-15    74cd5b0         sign-off,       +10.3     0.0        +6.3    n/a          0           8,411.8    ``route-12.rst``
                              release bars
drc-1         74cd5b0         drc draws       n/a       n/a        n/a     n/a          0           n/a        ``drc-1.rst``
drc-2         74cd5b0         own DRC script  n/a       n/a        n/a     n/a          0           n/a        ``drc-2.rst``
release-2     74cd5b0         sign-off        +10.6     0.0        +5.1    0            0           8,364.0    ``release-2.rst``
release-2     74cd5b0         sign-off        +10.3     0.0        +6.3    0            0           8,411.8    ``release-2.rst``
function-4    17acc07         RTL checks      n/a       n/a        n/a     n/a          n/a         n/a        ``function-4.rst``
route-14      7d46230         views           +5.3      0.0        +6.7    0            0           n/a        ``route-14.rst``
route-15      7d46230         views           +5.5      0.0        +5.6    0            0           n/a        ``route-14.rst``
signoff-16    7d46230         sign-off        +9.5      0.0        +6.9    n/a          0           8,470.7    ``route-14.rst``
signoff-17    7d46230         sign-off        +8.5      0.0        +5.2    n/a          0           8,549.3    ``route-14.rst``
drc-3         7d46230         drc draws, own  n/a       n/a        n/a     n/a          0           n/a        ``drc-3.rst``
                              DRC script
release-3     7d46230         sign-off        +9.5      0.0        +6.9    0            0           8,470.7    ``release-3.rst``
release-3     7d46230         sign-off        +8.5      0.0        +5.2    0            0           8,549.3    ``release-3.rst``
function-5    5ecd494         RTL checks      n/a       n/a        n/a     n/a          n/a         n/a        ``function-5.rst``
============  ==============  ==============  ========  =========  ======  ===========  ==========  =========  ======================

synth-2's slack is from OpenSTA on the netlist with ideal clocks and no wires,
on the RTL before the solver change; place-2's overflow is the routability
estimate of global placement. cts-1's slack is after the tree and repair
with placement parasitics, its hold figure the worst of ss and ff, and its
overflow that of global routing. route-1 is
extracted; its DRC figure is the router's markers, and the deck's are in
signoff-1's record.

signoff-1 is the whole sign-off run on route-1, gatelevel-1 the scan shift
and idle power scripts on it. route-2's figures are those of its whole
sign-off run (signoff-2, in ``route-2.rst``): slack and hold as sign-off
extracts and times them, DRC the router's markers (the deck's are in the
record). Their flow commits are given in their records.

eco-trial-1 was an ECO tried on route-1's routed database and stopped; its
hold figure is the one session's own extraction at ff, its DRC figure the
router's markers when it was stopped. route-3 is route-2 with the power mesh, and its figures are those of its
whole sign-off run (signoff-3, in ``route-3.rst``). ``signoff.csv`` holds
signoff-3's main figures, written by ``signoff run --record``, against which
the record check compares later runs.

route-4's slack and hold are the flow's at its last global-route session
(setup at ss, hold at ff), its DRC figure the detailed router's markers and
its area that after the global-route repairs; its flow commit is 506ad8b.
place-3's slack is the flow's after placement, and cts-2's hold the best
tree test's worst hold slack at ff before repair. signoff-4 is the whole
sign-off run on route-4's final database made without the ECO stage; its DRC
figure is the deck's judged markers (the router's are 0).

eco-3 tried the ECO stage's clock and stack-cut sessions on route-4's
databases; its DRC figure is the router's markers after the clock session.
route-5 is route-4 rebuilt from the tree on by the flow of commit 585c0f3
and stopped by a machine restart in its ECO hold session; its slack is the
ECO setup session's at ss, its hold the hold session's input at ff, and its
DRC figure the router's markers after that session's first pass.
cts-3 tried tree changes for clock pin slew on route-6's placement; its
figures are trial B's at its last global-route session. route-6 is one
``make signoff`` from an empty build folder at commit 585c0f3, stopped in the
ECO hold session; its slack is the ECO setup session's at ss, its hold that
session's input at ff, its DRC figure the router's markers when it was
stopped, and its area that after the global-route repairs. eco-4 tried the
hold session on route-6 with a 3 ps margin; its hold figure is the
session's input, its DRC figure the router's markers after its first route.

eco-5 tried the hold session's routes on route-6's database; its hold
figure is the session's input, its DRC figure the markers that its last
route left. route-7 is the tree with mended leaf nets, routed and finished
by hand without the ECO stage's timing sessions; its figures are those of
its whole sign-off run signoff-7, and its flow commit is deb2cd7.

eco-6 ran the ECO stage as it is now (timing sessions that only edit, then
one route of the whole design) by hand on route-7's routed database; its
figures are a scratch timing script's on the result's extraction, one
corner and mode a session, its hold figure the worst of SS, TT and FF, and
its DRC figure the router's markers.

route-8 is the fixed RTL from synthesis, stopped in its global route's
shift-mode hold session; its slack is the tree repairs' last figure at ss,
its hold the stopped session's input at ff, its overflow the global
route's. cts-4 tried repeaters on the SRAM clock trunks at the tree stage of
route-8's placement; its hold figure is the tree's worst at ff before
repair, as route-8's tree had.

route-9 is the fixed RTL through the current flow from the tree on, stopped
at the start of its ECO route session; its slack and hold are the ECO
sessions' inputs on the routed layout's extraction (setup at ss, hold at
ff), its overflow the global route's and its DRC figure the detailed
router's markers.

route-9 was then finished: its ECO stage routed the whole design to no
marker, and signoff-9a is the sign-off run of slack, clocks and electrical
on that final layout (port skew 51.2 ps against 47.1 ps, every other item
met). eco-7 is the ECO stage again on route-9's routed database, with the
skew session first, through finish and views; its slack and hold are the
flow's own report on the final layout. signoff-9 is the whole ``make
signoff`` on eco-7's layout, SIGNOFF PASS; its figures are sign-off's, DRC
the deck's judged markers.

release-1 is ``make signoff`` with ``--release`` from a clean clone of
commit a559f2b (release 1.0) with an empty build folder: every stage from
synthesis to views, the whole sign-off run and the project's checks, SIGNOFF
PASS. Its figures are sign-off's and equal signoff-9's; its overflow is the
global route's, its DRC figure the deck's judged markers (the router's are
0 too).

grt-1 is the global-route stage with the clock nets routed globally at
default spacing, from release-1's tree database; its slack and hold are its
last reports (setup at ss, hold at ff), its overflow the global routes', and
its area that after the stage's repairs.

The runs from speed-1 on are for the 1.125 GHz grade, and their slack is at
888.9 ps unless a record says otherwise. speed-1 is release-1's routed
layout timed at 888.9 ps. cts-5 tried trees on the first 1.125 GHz
placement; its slack is the chosen tree's first setup repair at the tree
stage (placement wires, margin 0). grades-1 is the early sign-off checks
that show the grade's period held, and ir-1 the drop with landing points on
release-1's layout. route-10 (1.0625 GHz, slack at 941.2 ps) and route-11
(1.125 GHz) are both grades through the flow from synthesis to views, side
by side; their slack and hold are the flow's own report on the final layout
and their DRC figure the router's markers. signoff-10 and signoff-11 are
their whole sign-off runs, with sign-off's figures: signoff-10 passed,
signoff-11 failed port skew and two scan-enable slews. eco-8 is the 1.125
GHz grade's ECO stage again on route-11's routed database, with the skew
session that moves late gates and the shift-mode design session, run by
hand; its figures are sign-off's timing group on the result, and its DRC
figure the router's markers.

route-12 (1.0625 GHz, slack at 941.2 ps) and route-13 (1.125 GHz) are both
grades by ``make`` from fresh clones of commit 33f24f0 with empty build
folders, side by side, through the ECO stage with its skew and design
sessions, to views; their slack and hold are the flow's own report on the
final layout, their DRC figure the router's markers. signoff-12 and
signoff-13 are ``make signoff`` with ``--record`` on the same layouts after
``make refresh-views``: SIGNOFF PASS for both, every own check passing, with
sign-off's figures and its deck's judged markers. route-13 repeats route-11
and eco-8 byte for byte in its pictures.
drc-1 is eleven further draws of sign-off's drc check on each of route-12's
and route-13's final layouts; its DRC figure is the deck's judged markers
over all draws (74.3% and 73.3% of the windows judged).
drc-2 is the project's ``scripts/drc_rest.py`` on the same layouts: the
flow's deck on the 97 and 101 windows that those draws left out; its DRC
figure is the markers of rules that sign-off judges (none).
release-2 is ``make signoff`` with ``--release`` of both grades from clean
clones of commit 6593a87 (tag ``v1.1``), side by side: its first row is
``mpie-1062`` (slack at 941.2 ps), its second ``mpie-1125`` (888.9 ps).
SIGNOFF PASS for both, every own check passing; the layouts equal
route-12's and route-13's.
route-14 and route-15 are ``make views`` of both grades on the RTL of
7d46230 from fresh clones, their slack the flow's own final report.
signoff-16 and signoff-17 are ``make signoff`` with ``--record`` on those
layouts after ``make refresh-views``: SIGNOFF PASS for both, every own check
passing.
drc-3 is ``scripts/drc_seeds.sh`` (eleven further draws a grade) and
``make drc-rest`` on route-14's and route-15's layouts: every draw passed,
the draws judged 73.8% of each grade's windows, and the script judged the
rest with no marker of a rule that sign-off judges, after two fixes to the
script that its first runs called for.
release-3 is ``make signoff`` with ``--release`` of both grades from clean
clones of commit d3fa721 (tag ``v1.2``), side by side: its first row is
``mpie-1062``, its second ``mpie-1125``. SIGNOFF PASS for both, every own
check passing; the layouts equal route-14's and route-15's.
signoff-14 and signoff-15 are ``make signoff`` with ``--release`` on
route-12's and route-13's layouts after their checkouts moved to commit
6fc7b34, which carries their views and figures: SIGNOFF PASS for both with
the record and rebuilt groups passing, every own check passing.

The layout picture ``mpie_final.png`` is eco-7's final database
(signoff-9), ``route-7_congestion.png`` the congestion map of route-7's last
global route, and ``route-9_congestion.png`` route-9's, which eco-7 and
signoff-9 share. ``scripts/picture.py`` and ``make congestion`` drew both
pictures byte for byte from release-1's databases.
``mpie_1125_final.png`` is eco-8's final layout and ``route-11_congestion.png``
route-11's global route; both files are byte for byte what
``scripts/picture.py`` and ``make congestion`` drew from route-13's
databases.
``route-14_final.png`` and ``route-15_final.png`` are ``scripts/picture.py``
on route-14's and route-15's ``6_final.odb``, and ``route-14_congestion.png``
and ``route-15_congestion.png`` are ``make congestion`` on their
``5_2_grt.odb`` (29 December 2026).

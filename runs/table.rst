.. ============================================================================
.. table.rst : runs of the l2p layout
.. ============================================================================

Runs
====

The RTL is frozen at commit 7b0fd6c, whose synthesis gives the outline of
the design specification, section 10.1. Later RTL changes need a reason
from a report, a review row or a failing test. Since c210195 the
write-back read queue is four entries deep (design review, R23).

Each run is listed with the stage it reached and its figures at the slow
corner in the functional mode. Slack is core_clk's unless stated; hold,
overflow and DRC count are blank where the stage does not give them.

====  =======  =================  ==========  ==========  ======  ========  ======  ===============
Run   Commit   Stage reached      WNS (ns)    TNS (ns)    Hold    Overflow  DRC     Cell area (um2)
====  =======  =================  ==========  ==========  ======  ========  ======  ===============
01    4bdb4fd  synthesis          n/a         n/a                                   1,556,615
02a   (2)      detailed place     -0.324      -53.6
02b   (2)      detailed place     -0.054      -12.4
02c   0db7e36  detailed place     +0.06       -12.85 (1)
03a            clock tree         -0.13 (3)   -1.76       +0.10                     2,117,739
03b            clock tree         +0.06       0.00        +0.10                     2,117,739
03c            global route                                       75,667
03d            global route                                       33,211
04a   (4)      global route (5)   -1.47       -1759.1
04b   (4)      global route (5)   -0.57 (3)   -13.67              88,186
04c   (4)      global route (5)   -0.61 (3)   -22.79              71,432
04d   (4)      global route (5)   -0.46 (3)   -12.85              30,518
05    5813e74  clock tree         +0.165      0.00        +0.164
06    026a6e5  GDS, route open                                    32,859    68,644
07a   (6)      global route (5)   -0.47       -12.42              10,283
07b   (6)      global route (5)   -0.45       -12.26              6,052
07c   (6)      global route (5)   -0.46       -12.24              5,935
07d   (6)      global route (5)   -0.45       -12.26              3,281
07e   (6)      global route (5)   -0.47       -12.29              4,805
07f   (6)      global route (5)   -0.46       -12.46              122
07    410b707  GDS, sign-off      -0.653 (7)  -4.197      -0.024  497       0       2,136,370
r07c  (8)      GDS, sign-off      -0.541 (7)  -2.945      -0.034  236       0       2,151,873
r07e  (8)      GDS, sign-off      -0.277 (7)  -3.646      -0.030  201       0       2,156,353
r07f  2f52558  GDS, sign-off      +0.073 (7)  0.00        -0.015  253       0       2,214,308
08    3f899f7  GDS, SIGNOFF PASS  +0.063 (7)  0.00        +0.098  262       0       2,192,390
tA    (9)      GDS                -0.08 (10)  -0.18       +0.10   103       0
09    c210195  GDS, sign-off      +0.096 (7)  0.00        +0.060  40        0       2,257,346
tB    (11)     global route                                       199
10    7fd8923  GDS, SIGNOFF PASS  +0.112 (7)  0.00        +0.060  150       0       2,291,299
11    c53a687  ECO 1, route open                                            1,688
12    f9f3752  ECO 1 repair (12)  -12.32      -534.72     +0.04             0
13    9bd83ea  ECO 1, GDS (13)    +0.045 (7)  0.00        +0.056            0
14a   (14)     ECO 1 repair       -0.44                   +0.08             0
14b   (14)     ECO 1 repair       -0.04                   +0.08             0
14    48203a5  GDS, SIGNOFF PASS  +0.036 (7)  0.00        +0.055            0       2,333,687
15a   (15)     ECO 2 route        -2.209                  +0.082            0
15b   (15)     ECO 2 route        -1.117                  +0.083            0
15c   (15)     ECO 2 settle       -0.063                  +0.078            0
15    d5e11b6  GDS, SIGNOFF PASS  +0.011 (7)  0.00        +0.060            0       2,247,561
16a   (16)     ECO 3 timing       +0.021                  +0.078            0
16    b70030c  GDS, SIGNOFF PASS  +0.011 (7)  0.00        +0.061            0       2,247,847
====  =======  =================  ==========  ==========  ======  ========  ======  ===============

(1) All of it in the write-back output window against wb_clk_out, which
is judged only once the clock tree is built.

(2) RTL of e3fa4d0 with the flow scripts as they stood before their first
commit, 0db7e36.

(3) Worst slack over all groups, in the write-back output window.

(4) Floorplan trials of run 04 on the RTL of d836b07, not committed.

(5) Global routing of the placed database with the clock nets left out,
slack after placement with ideal clocks.

(6) Floorplan trials of run 07 on the RTL of the freeze, at commit
0008963 with the settings of runs/07_back_to_back_strips.rst.

(7) Sign-off's figures (build/signoff/full07): setup at the slow corner in
the functional mode, hold the worst over modes and corners (shift, fast),
and the detailed router's violations after antenna repair.

(8) Trial builds of run 08, on the commits and changes listed in
runs/08_signoff_parasitics_and_eco.rst.

(9) On the RTL of 403b4cc with the estimates, routing and ECO changes of
runs/09_review_of_run_08.rst, not committed in that form.

(10) The flow's own slack after four ECO rounds; not judged by sign-off.

(11) As run 09 with the core_clk feeds 40 um out of the channel mouths,
stopped after global routing.

(12) The routed ECO before repair, whose first round of repair then left
6 router violations (runs/12_eco1_placement_and_repair.rst).

Run 11 is ECO 1 on run 10's final database (runs/11_eco1_first_trial.rst).
Its DRC column is the detailed router's violations after 24 rounds on the
changed nets; the stage stopped there.

(13) ECO 1 on run 10's database (runs/13_eco1_repair_at_placement.rst),
with sign-off's timing of the ECO's final database; hold is the shift
mode's at the fast corner. The ECO's cell area was not read out.

(14) ECO 1 on run 10's database (runs/14_eco1_whole_copies.rst). 14a:
the whole copies in the cone search's list, stopped after the routed
repair; 14b: run 13's cone list with the copies after placement, and the
release's four rounds of repair, stopped; both with the stage's own
timing. Row 14 is sign-off's record run of signoff/l2p_eco1.toml on the
ECO's final database (hold: wb_valid in shift mode at the fast corner).

(15) ECO 2 on run 14's database (runs/15_eco2_power_recovery.rst), with
the stage's own extraction for 15a to 15c: 15a the nets of the resized
cells routed with ECO 1's layer adjustments, 15b without adjustment, 15c
the routed step that gives sizes back, stopped at a path with no resized
cell left. Row 15 is sign-off's run of signoff/l2p_eco2.toml on the
database of commit d5e11b6 (power 117.94 mW; hold: shift mode at the fast
corner), which failed only the record, for want of its row; the record
run, the release run and the clean clone's run of a6f2804 then passed.

(16) ECO 3 on run 15's database (runs/16_eco3_write_back_reset.rst). Row
16a is the stage's own timing after its route and its clock step (hold:
functional mode at the fast corner). Row 16 is sign-off's record run of
signoff/l2p_eco3.toml on the database of commit 8ec41f4 (power 117.97 mW;
hold: shift mode at the fast corner), which failed only frozen, on an
exception list that commit 30d7abf corrects; make signoff on a clone at
b70030c then passed every level on the same database.

runs/signoff.csv is written by the sign-off command's --record runs: of
run 10 for l2p, of run 14 for l2p_eco1, of run 15 for l2p_eco2 and of run
16 for l2p_eco3. It holds the figures that later runs are compared with.

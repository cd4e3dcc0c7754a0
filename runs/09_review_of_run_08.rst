.. ============================================================================
.. 09_review_of_run_08.rst : the findings of the review of run 08
.. ============================================================================

Runs 09 and 10: the findings of the review of run 08
====================================================

A reading of run 08 found five weak points (design review, section 5, R20
to R24). Runs 09 and 10 are full builds with `make final` on 8 threads,
each from the commit named, and both were judged by a whole sign-off run.
The trials tA and tB were built in folders of their own from uncommitted
changes, and were judged at global routing or after the ECO.

=====  =========  ==========================================================
Run    Commit     Changes against run 08
=====  =========  ==========================================================
tA     (1)        fitted layer capacitance, Metal4 and Metal5 adjustment 0.05,
                  ECO shift-mode repair, RTL of run 08
09     c210195    as tA, with the four-entry write-back queue, the
                  ECO's area price and the outputs left out of its shift check
tB     (2)        as 09, with the core_clk feeds 40 um out of the channel
                  mouths
10     7fd8923    as 09, with the held port buffers moved onto their pins
=====  =========  ==========================================================

(1) The changes of 10eb13a and aa087fb and the first version of fd64d96,
on the RTL of 403b4cc. (2) On f95a971 with the feed offset, stopped after
global routing and taken back.

Sign-off figures (slow corner, functional mode, unless stated), each
from a whole `signoff run` with --record on the run's layout:

======================================  ===========  ===========  ===========
Figure                                  Run 08       Run 09       Run 10
======================================  ===========  ===========  ===========
Verdict                                 PASS         FAIL (3)     PASS
Setup (ns)                              +0.063       +0.096       +0.112
Hold, fast (ns)                         +0.098       +0.096       +0.074
Shift hold, fast, registers (ns)        +0.100       +0.105       +0.103
Shift hold, fast, outputs (ns)          +0.145       +0.060       +0.060
Synthesized cells                       106,519      105,467      105,467
Cell area (um2)                         2,192,390    2,257,346    2,291,299
Power (mW)                              119.6        124.0        124.4
IR drop, VDD / VSS (%)                  0.17 / 0.12  0.14 / -     0.18 / 0.15
Global route, tracks over               262          40           150
======================================  ===========  ===========  ===========

(3) Antenna: cmd_data[125], ratio 1,053 on Metal5 against 200, the only
miss; 28 checks passed.

1 Write-back read queue (R23)
-----------------------------

A check bound into the map cache (tb/l2p_tb_wbq_check.sv, `make
queue-bound`) counted the queue's valid entries in every cycle of the
twelve bench runs on the RTL of 403b4cc, under the simulator. It never
passed four, and `+wbq_bound=1` made the wb_reset run fail with "cycle
51292: 2 write-back reads queued, bound 1".

==================  =============  ==================  ==================
Run                 Most entries   Cycles, entry 2     Cycles, entry 3
==================  =============  ==================  ==================
workload            1              0                   0
updates (4)         3              34                  0
wb_reset            3              1                   0
core_reset, random  1              0                   0
the other six       0              0                   0
==================  =============  ==================  ==================

(4) With the new eviction phase, which puts update writes on the banks of
a victim's write-back reads during 24 evictions.

In that phase the compare that held a write-back read behind a
read-modify-write of its word was never 1, in any run: a slot with a
read-modify-write in flight is never chosen as a victim. The queue is now
four deep and the compare and its fields are gone (c210195, 1,038 cells
fewer). The mutant run of that RTL caught 28 of 30 in the full draw and 17
of 20 in the control draw. Its survivors:

- 3 (full): the eviction phase of miss entry 0, whose wrong index ORs to
  the same value.
- 30 (full): bit 0 of the write-back ring's reservation pointer. Caught
  since 73ebaf8 by 136 dirty misses without a reset in the fills run; the
  mutated netlist stalls after 126 frames.
- 95 (control): the read-modify-write replay of stage 1 held at 0.
- 99 (control): the tail flag of queue entry 3, which no run fills (three
  entries at most). The queue keeps four entries, because four is the
  bound that the write-back engine's own limit gives. That three is never
  passed rests on the arbitration's timing, which nothing proves.
- 103 (control): a bank's access enable held at 1, which changes only
  when a bank reads.

2 Estimates against the routed layout (R21)
-------------------------------------------

On run 08's routed layout the flow's estimates were below the extracted
capacitance that sign-off times at the slow corner, for nets of every
length (median of extracted over estimated wire capacitance):

==============  ===============  ===============
Net length      Global route     Placement
==============  ===============  ===============
50-100 um       1.09             1.15
100-200 um      1.14             1.13
200-400 um      1.26             1.13
400-800 um      1.26             1.22
over 800 um     1.22             1.33
==============  ===============  ===============

`make layer-capacitance CHECK_STAGE=droute` fits the extracted capacitance
of 26,641 routed nets to their length on each layer (median error 11.5%):

======  ===========  ===================  ==============
Layer   Routed (mm)  Fitted (pF/um)       Kit (pF/um)
======  ===========  ===================  ==============
Metal2  1,135        1.953e-4             1.691e-4
Metal3  2,285        2.075e-4             1.828e-4
Metal4  2,252        1.622e-4             1.665e-4
Metal5  3,120        1.612e-4             0.857e-4
======  ===========  ===================  ==============

Routed nets were 1.155 times their Steiner length at every length. The
flow now uses the fitted values, and the placement's signal value is their
mean times 1.155 (10eb13a). Slack of the routed layout before the ECO, as
the ECO stage reads it:

=====  ============  ============  ======================================
Run    Setup (ns)    TNS (ns)      ECO
=====  ============  ============  ======================================
08     -0.67         -12.42        1 round, setup and hold
tA     -0.39         -1.58         4 rounds, stopped at -0.08 (5)
09     +0.09         0.00          1 round, hold only (0.01 to 0.10)
10     +0.10         0.00          1 round, hold only (0.03 to 0.08)
=====  ============  ============  ======================================

(5) The repair held back because its steps cost more area than its price
allowed; the ECO now prices area lower (fd64d96).

The ten worst setup paths of the routed layout before the ECO and of the
final layout after it, from `make setup-paths` (slow corner, extraction
scaled by 1.12). In run 08 the routed layout's worst paths were the long
east-west band paths of stage 1 and the command port into the map cache's
stage-1 queue, about 4 to 5 mm of wire, two thirds of it on Metal5, with up
to 25 repair cells each:

=====  ======  ============================================  ========  ===========  =======
Run    Slack   Launch, capture                               Wire      x span (um)  Added
=====  ======  ============================================  ========  ===========  =======
08     -0.569  cmd_port skid_used, map_cache s1q fields      5,053     2167-3142    18
08     -0.406  replay queue head, tag array pinned_count     4,145     1737-3001    16
       to      (five of the ten)
       -0.331
08     -0.351  tag array c_slot, miss table segment          3,778     2558-3242    8
08     -0.327  cmd_port skid_used, s1q clock gate enables    3,823     1801-2382    25
       -0.326  (two)                                         4,186
=====  ======  ============================================  ========  ===========  =======

After the ECO of run 08, and in runs 09 and 10 before and after theirs,
none of those classes is among the ten. What is left are the SRAM read
paths, 250 to 530 um on Metal5 with one or two added cells:

==========  =================  ================================================  =====
Run         Slack (ns)         Class                                             Paths
==========  =================  ================================================  =====
08, after   +0.107 to +0.150   fill ring read data to the fill beat registers    8
\           +0.139             cmd_port skid_used, map_cache s1q fields          1
\           +0.144             bank 2 read data to its rdata register            1
10, before  +0.099 to +0.103   fill ring read data to the fill beat registers    2
\           +0.134             write-back data to wb_data[1]                     1
\           +0.167 to +0.177   bank 6 and bank 11 read data to rdata             7
10, after   +0.101 to +0.177   the same ten paths                                10
==========  =================  ================================================  =====

The routed layout now meets setup before the ECO, so the ECO repairs a
remainder of hold only. Sign-off's setup of run 09 was +0.096 ns, above
run 08's +0.063 ns.

3 Global routing (R20)
----------------------

Run 08's global routing ended 262 tracks over, most of them east-west
wires in band B1 just north of the east end of bank 6 (x 2.0 to 2.1 mm),
and north-south wires at the mouths of both channels of the middle strips.
The nets over those edges were mostly repair buffers' nets and stage-1 and
map-cache read data. runs/09_congestion_maps.txt holds the maps of runs
08, 09, tB and 10, written by flow/congestion_map.py from each global
route's congestion report (one character a 100 um square, tracks over
summed, horizontal and vertical layers apart). Run 08's, horizontal layers,
rows with an edge over:

::

     1500 |                    .               |
     1400 |                    #               |
     1300 |                    @.              |
     1200 |                    @         :.    |
     1100 |             .      @         =.    |
     1000 |           . .      *.        .     |
      600 |           .  -     =               |
      500 |              -     .               |
          0         1         2         3       (x in mm)

Three attempts, each at a cause:

========================================================  =====================  ==========
Attempt                                                   Global route, over     Most
========================================================  =====================  ==========
none (run 08)                                             262                    4
Metal5 adjustment 0.15 to 0.05, on run 08's placement     87                     3
Metal4 too, with the fitted capacitance (tA, run 09)      103, 40                3
core_clk feeds 40 um out of the channel mouths (tB)       199                    3
held port buffers at their pins (run 10)                  150                    3
========================================================  =====================  ==========

Metal4 and Metal5 carry no cell or SRAM signal pin, so the tracks held
back on them served nothing; the Metal5 change alone halved the overflow
on run 08's placement. Moving the feeds out of the channel mouths sent the
feed and balance nets further through the channel and raised its vertical
overflow from 11 to 106 tracks, so it was taken back. Runs 09 and 10 end
40 and 150 tracks over with the same settings, so the figure follows the
placement by a factor of four. The remaining edges lie at the north mouth
of the eastern channel and at bank 6's east end, where the core_clk feed,
its balance inverters and the repair buffers of the nets that cross the
strip meet the bank's read data. Detailed routing ends with 0 violations
in runs 09 and 10. The item stays open in signoff/pending.

4 Shift-mode hold in the ECO (R22)
----------------------------------

The ECO stage now defines a shift-mode scene at the fast corner after the
functional rounds and repairs its hold with the functional setup held.
`make eco-selftest` runs it on a copy of the routed database with shift
constraints whose hold no repair can mend, and the stage stops: "shift-mode
hold at the fast corner: -0.922 ns ... shift-mode hold is negative at the
fast corner after the ECO". On tA the check read -0.043 ns and the repair
brought it to +0.050 ns.

In run 09 the stage first stopped. It read -0.061 ns at the write-back
outputs, and its repair took the functional setup to 0 and left -0.034 ns.
Sign-off read +0.060 ns at the same output on the same layout: the outputs
are strobed against a register's clock pin, whose late arrival the layout
timer takes for hold and whose early arrival sign-off takes, about 0.14 ns
apart at the fast corner. The outputs are now left to sign-off's port
check, and the ECO prints their slack. For the registers the two agree:
+0.106 ns in the ECO of run 09 and +0.105 ns at sign-off.

5 Port buffers and the antenna miss of run 09
---------------------------------------------

Sign-off of run 09 failed one antenna rule, on cmd_data[125] (ratio 1,053
on Metal5 against 200). Its port buffer stood 1.3 mm inside the die, and
the net from the pin, held so that no repair removes the buffer, could
take neither a repeater nor the router's antenna repair (the ECO's log:
"1 net(s) ... under dont_touch, keep their antenna violations"). 314 of the
422 single-load port nets were over 100 um long. The held buffers now
stand at their pins (7fd8923); in run 10, 20 single-load port nets are
over 100 um, none of them held.

6 Not run or not checked
------------------------

- The figures of run 09's lane and clock reports were not recorded; those
  of run 10 are in the README. Run 09's VSS drop was not read.
- tA and tB were not judged by sign-off.
- The compare that R23 removed was shown never to fire in the bench runs
  only; the rule that keeps a slot with a read-modify-write in flight from
  eviction is not proved.

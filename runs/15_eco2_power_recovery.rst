.. ============================================================================
.. 15_eco2_power_recovery.rst : power breakdown of release 1.1 and ECO 2
.. ============================================================================

Run 15: where release 1.1's power goes, and the power recovery ECO 2
====================================================================

1 Breakdown of release 1.1
--------------------------

``make eco1-power ECO1_POWER_RUN=build/signoff/l2p_eco1_record`` grouped
the power table of run 14's record run of release 1.1 (commit 48203a5,
power_mw 125.859) by the final netlist's structure
(flow/power/breakdown.py). Its output is
runs/15_power_breakdown_release_1.1.txt; the design specification's
section 15 reads it and derives the measures. In short: registers 59.18 mW
(47.0%), the clock network with its gates 32.12 mW (25.5%), the SRAMs
13.29 mW (10.6%), combinational cells that the layout added 14.89 mW
(11.8%) and synthesized ones 6.38 mW (5.1%). Among the added cells the
clock tree's leaves take 13.86 mW (2,070 cells, 968 of them sg13g2_inv_8),
the levels above them 16.36 mW, the balance inverters 1.64 mW and the
repair buffers 13.48 mW (39,606 cells). The nets that take the most are
the clock nets above the leaves (up to 0.072 mW each).

The breakdown stops when its sum differs from sign-off's power_mw by over
0.01 mW: with a figure of 1.0 it failed, as it must (``make
power-breakdown-selftest``, which also feeds tests/cases/bad_activity.tcl
to flow/power/activity.py and sees it stop on the entry without a duty).

2 Estimates before the stage
----------------------------

The layout timer's power report, with run 14's workload activity and
sign-off's parasitics of run 14 read into a scratch session (the script
flow/power/estimate.tcl now does the same with the database's own
extraction), put release 1.1 at 100.0 mW: the same clock (32.1 mW),
combinational (21.2 mW) and SRAM (13.3 mW) figures as sign-off, but 33.6
mW of registers against sign-off's 59.2. Only differences between
databases estimated alike are used from it.

====================================================  ==========  ==========  ==========
Trial on release 1.1's database (timer estimate)      Power (mW)  Setup (ns)  Hold (ns)
====================================================  ==========  ==========  ==========
release 1.1                                           100.0       +0.036      +0.075
leaf inverters one size down (1,952)                  95.3        +0.023      +0.075
leaf inverters and buffers one size down (2,070)      95.1        -0.037      +0.071
the same, and every level above one size down (644)   not read    -0.227      +0.015
leaf inverters one size down, then the recovery       93.4        +0.067      +0.075
leaf inverters two sizes down                         93.3        +0.016      +0.085
====================================================  ==========  ==========  ==========

The leaves here are the cells that the tree builder named as leaves. The
recovery of the fifth row resized 17,491 cells and added 151 buffers.
Two sizes down left the worst register clock edge at 0.215 ns, within the
0.33 ns up to which the library's clock-pin energy is flat. The levels
above the leaves were left alone: their branches do not slow alike.

3 The stage, attempt by attempt
-------------------------------

Each attempt ran the stage's steps on ECO 1's final database, at 8
threads, with the stage's own extraction (the kit's rules, capacitance x
1.12 at the slow corner); ECO 1's final layout reads setup +0.022 ns, hold
+0.078 ns and shift-mode hold +0.098 ns there.

1. Leaves at the smallest inverter within a 0.25 ns slew: all 1,948 leaf
   inverters became sg13g2_inv_2 (sg13g2_inv_4 for four), and setup fell
   to -0.122 ns before any data cell changed. The power recovery then
   brought setup back to +0.040 ns by making 830 cells wider in place, 843
   of which overlapped a neighbour, and the resizing flipped 356 cells out
   of their rows' orientation: the placement was illegal.
2. The quarter-drive rule for the leaves (two sizes down, sg13g2_inv_2 at
   least): 975 sg13g2_inv_8 and 757 sg13g2_inv_4 to sg13g2_inv_2, 213
   sg13g2_inv_16 to sg13g2_inv_4; three launching leaves got their size
   back in two rounds, and setup read +0.024 ns, hold +0.084 ns. Rounds of
   the recovery from the same start, each keeping at their size the cells
   that the last made wider without room, did not converge (426, 86, 996,
   90, 14 and 11 cells without room).
3. One recovery, its crowded cells back to their sizes (426 of 830 made
   wider), then rounds that give back every changed cell on a path under
   the recovery's slack: six rounds, 247 cells back, setup +0.024 ns at the
   timer's estimate of the changed nets' wires. Every cell keeps its origin
   and orientation; 18,884 cells resized.
4. The nets of the resized cells (30,478) routed again with ECO 1's route
   settings: no violation, but setup -2.209 ns at the extraction. The
   global routes in the database already overflowed the router's capacity
   at ECO 1's layer adjustments, and freed nets took detours: the nets of
   the worst path, to an SRAM address pin, grew from 375 to 688 um.
5. The same route with no layer adjustment: the detours went (375 to 382
   um), total wire 12,758,154 um, but setup -1.117 ns. Against ECO 1's
   extraction the rerouted nets carry a median 4% more capacitance, 22% at
   the 90th percentile and up to twice as much; nets that were not rerouted
   kept theirs (median ratio 1.000). The worst path's buffers, made smaller
   by the recovery, now drove 0.18 to 0.39 pF.
6. Routing the resized cells' nets on their old global routes, without a
   new global route, was tried to keep the wires: 15,301 violations fell
   to 356 after 41 rounds and stayed there through two more calls (Metal1
   shorts and spacing at the resized cells' pins). Rejected.
7. A step on the routed layout (3_settle): extract, give every resized cell
   on a path under a setup floor of +0.02 ns, or under zero hold, its size
   of ECO 1 back, route their nets, again. Setup rose from -1.117 to
   -0.063 ns in 17 rounds and stopped: the last path had no resized cell
   left, and had lost its slack to the longer wires.
8. As 7, with one change: a setup path with no resized cell left gets one
   size more, in place and where it has room, for its cell with the slowest
   output edge. 15 rounds gave back 2,677 cells and made 2 larger; setup
   +0.021 ns, hold +0.078 ns, shift-mode hold +0.084 ns, no pin over its
   limits. Antenna repair found nothing to mend, and the filled layout has
   no router DRC marker.

Attempt 8 is the stage of this commit. Its timer estimate, with the
database's own extraction: release 1.1 100.539 mW, the settled layout
92.905 mW (-7.63 mW: clock -6.1, combinational -1.1, registers -0.4).

4 Sign-off of the stage's database
----------------------------------

`signoff run signoff/l2p_eco2.toml` on the database of attempt 8 passed
30 checks and failed one, the record, since runs/signoff.csv had no row for
l2p_eco2 yet. Its figures:

==================================  ==========================================
Figure                              Value
==================================  ==========================================
power_mw (goal: at most 119.5)      117.94 (release 1.1: 125.86, -6.3%)
clock / sequential / combinational  25.97 / 58.48 / 20.21 mW (32.12 / 59.18 /
/ macro power                       21.26 / 13.29 mW); macro 13.29
setup, slow, functional             +0.011 ns
hold, fast, functional / shift      +0.073 ns / +0.060 ns
cells added, removed, resized,      0, 0, 16,209, 0
moved
nets rerouted                       38,410
utilization                         73.5% (release 1.1: 75.0%)
IR drop VDD / VSS                   0.17% / 0.13%
DRC, LVS, antennas, frozen, equiv,  pass
rtl, mutants, coverage
bench                               18 of 18 items; the runs took 44 s in all,
                                    over the 40 s that the specification gives
                                    (sign-off's note), beside the stage's own
                                    rebuild and reports on the same machine
==================================  ==========================================

The sign-off setup slack, +0.011 ns, lies 10 ps under the stage's own
extraction (+0.021 ns), where ECO 1's read 14 ps above it (+0.036 against
+0.022 ns): the margin is small.

What each measure gained, from the breakdown of sign-off's power table of
ECO 2 (runs/15_power_breakdown_eco2.txt) against release 1.1's:

=======================================  ========  =========  =======
Group                                    1.1 (mW)  1.2 (mW)   Change
=======================================  ========  =========  =======
clock network: leaves                    13.86     11.64      -2.23
clock network: levels above the leaves   16.36     12.48      -3.88
clock network: balance inverters         1.64      1.64       0.00
registers                                59.18     58.48      -0.71
combinational, synthesized               6.38      6.21       -0.17
combinational, added by the layout       14.89     14.01      -0.88
SRAM macros                              13.29     13.29      0.00
total                                    125.86    117.94     -7.91
=======================================  ========  =========  =======

The leaves (measure 1) gained 6.1 mW on the clock network, most of it on
the levels above them, whose switching power charges the leaves' inputs,
and 0.7 mW on the registers' clock pins; the data path (measure 2) gained
1.05 mW, less than the 1.9 mW that the estimate before routing gave, since
2,677 of its cells got their sizes back and the rerouted nets carry more
capacitance.

The ten worst setup paths (slow corner) and hold paths (fast corner) of
release 1.1 and ECO 2, each database extracted and scaled as the
project's reports are (``make eco2-paths``):

::

   setup: ten worst endpoints, release 1.1 and ECO 2 (slack in ns)
    #  release   endpoint                                                       ECO 2  endpoint                                                  
    1     0.022  u_request_ctrl.u_miss_table.query_result[26]$_DFF_P_/D         0.021  u_request_ctrl.u_miss_table.staged_alloc$_DFF_P_/D        
    2     0.033  u_config.prefetch_count[41]$_DFF_P_/D                          0.022  u_request_ctrl.u_replay_queue.u_fifo.head_data[42]$_DFFE_P
    3     0.078  u_config.prefetch_count[25]$_DFF_P_/D                          0.022  u_map_cache.g_s1q[3].u_gate.u_cell/GATE                   
    4     0.087  u_config.prefetch_count[20]$_DFF_P_/D                          0.023  u_map_cache.g_s1q[2].u_gate.u_cell/GATE                   
    5     0.089  u_config.prefetch_count[32]$_DFF_P_/D                          0.024  u_map_cache.g_s1q[0].fields[10]$_DFF_P_/D                 
    6     0.091  u_config.prefetch_count[24]$_DFF_P_/D                          0.025  u_request_ctrl.u_replay_queue.u_fifo.count[1]$_DFFE_PP_/D 
    7     0.093  u_request_ctrl.u_miss_table.query_result[24]$_DFF_P_/D         0.026  u_map_cache.g_bank[11].u_bank.rdata[43]$_DFF_P_/D         
    8     0.095  u_config.prefetch_count[43]$_DFF_P_/D                          0.031  u_fill_engine.crc[17]$_DFFE_PP_/D                         
    9     0.102  u_fill_engine.beat_data[23]$_DFF_P_/D                          0.034  u_map_cache.g_s1q[1].u_gate.u_cell/GATE                   
   10     0.104  u_config.prefetch_count[19]$_DFF_P_/D                          0.035  u_map_cache.g_bank[11].u_bank.rdata[9]$_DFF_P_/D          
   worst setup slack: 0.022 ns in release 1.1, 0.021 ns in ECO 2
   hold: ten worst endpoints, release 1.1 and ECO 2 (slack in ns)
    #  release   endpoint                                                       ECO 2  endpoint                                                  
    1     0.078  u_fill_engine.u_ring.u_macro/A_ADDR[1]                         0.078  u_fill_engine.u_ring.u_macro/B_DIN[5]                     
    2     0.091  u_fill_engine.u_ring.u_macro/B_DIN[31]                         0.083  u_map_cache.g_s4[0].fields[4]$_DFF_P_/SCD                 
    3     0.098  u_map_cache.g_s1q[3].fields[12]$_DFF_P_/SCD                    0.083  u_map_cache.g_s4[0].fields[10]$_DFF_P_/D                  
    4     0.100  u_fill_engine.u_ring.u_macro/B_DIN[12]                         0.085  u_map_cache.g_s4[0].fields[38]$_DFF_P_/SCD                
    5     0.100  u_map_cache.g_s4[2].fields[12]$_DFF_P_/SCD                     0.085  u_map_cache.g_s4[0].fields[3]$_DFF_P_/D                   
    6     0.100  u_map_cache.g_s4[2].fields[2]$_DFF_P_/SCD                      0.087  u_map_cache.g_s4[0].fields[7]$_DFF_P_/D                   
    7     0.101  u_map_cache.g_s1q[3].fields[0]$_DFF_P_/SCD                     0.087  u_map_cache.g_s4[0].fields[6]$_DFF_P_/D                   
    8     0.103  u_map_cache.g_s1q[3].fields[25]$_DFF_P_/SCD                    0.088  u_map_cache.g_s4[0].fields[14]$_DFF_P_/D                  
    9     0.104  u_fill_engine.u_ring.u_macro/B_DIN[5]                          0.088  u_map_cache.g_s4[0].fields[8]$_DFF_P_/D                   
   10     0.106  u_fill_engine.u_ring.u_macro/B_DIN[28]                         0.089  u_map_cache.g_s4[0].fields[4]$_DFF_P_/D                   
   worst hold slack: 0.078 ns in release 1.1, 0.078 ns in ECO 2

The recovery left many paths at its floor: the tenth worst setup endpoint
lies at +0.035 ns, where release 1.1's lay at +0.104 ns.

5 The project's own scripts on ECO 2's database
-----------------------------------------------

=====================================  =============================================
Report                                 Result
=====================================  =============================================
core_clk insertion delay / skew        2.894 / 0.521 ns (limits 3.0 / 0.6; 1.1:
(slow, extraction x1.12)               2.864 / 0.506)
fill_clk insertion delay (slow)        0.984 ns (limit 2.7)
fill lanes, within / across            0.385 / 0.066 ns slow, 0.164 / 0.028 ns fast
write-back lanes                       -0.233 to +0.029 ns slow, -0.108 to -0.009
                                       ns fast (within +-0.5)
utilization                            73.5%
scan shift                             16 chains, 0 mismatches, no scan flop outside
                                       a chain, 4,890 cycles
scan shift power (estimate)            36.7 mW (release 1.1: 38.8 mW), integration
                                       notes, section 9
=====================================  =============================================

The pictures runs/14_eco1_changes.png and runs/15_eco2_changes.png draw
the cells that each ECO added (green), resized (blue) or removed (red)
over the placement that it started from (``make eco1-changes-picture``,
``make eco2-changes-picture``): ECO 1's 3,598 new cells in a few
clusters south and east of the middle strips, ECO 2's 16,209 resized cells
over the whole core, densest in the band north of the middle strips and at
the east end of the band south of them.

6 Repeatability, hand-off
-------------------------

After the stage's scripts were tidied for commit d5e11b6 (common procedures
in one file, no change of method), the stage ran again into a folder of its
own: every database from 2_route on, the final database and the DEF have the SHA-256
of the first build (3_settle 8c531d626d49, 5_fill 3c5366a06f19, final
265b4c79a0fd, DEF 5e6697ac6a9f); the GDS differs only in its header.

``make eco2-handoff`` built release 1.2's views from that database: every
check passed (runs/15_handoff_excerpt.txt; integration notes, section 9).

7 Record, release run and make signoff on a clean checkout
----------------------------------------------------------

`signoff run signoff/l2p_eco2.toml --record -j 12` on the stage's
database wrote l2p_eco2's 16 figures to runs/signoff.csv and ended
SIGNOFF PASS, 30 passed (runs/15_eco2_record_excerpt.txt); commit a6f2804
holds the row.

`make signoff SIGNOFF_JOBS=10` then ran on a clean clone of a6f2804 beside
the project, with build/ linked to an empty folder. The first attempt at
the release run in the working checkout, started beside it, was killed by
the kernel for want of memory 21 minutes in, when the clone's sign-off of
ECO 1 ran at the same time; the clone went on unharmed. The second
attempt ran while the clone built ECO 2, and the clone was paused by hand
at its final layout step from 15:00 to 15:17, so that the two sign-off
runs never overlapped. `signoff run signoff/l2p_eco2.toml --release -j 10`
ended SIGNOFF PASS, 31 passed, the record's 18 figures among them; the
bench's runs took 38.5 s (runs/15_eco2_release_excerpt.txt).

The clean clone's `make signoff` printed a pass on each of its 24 lines and
SIGNOFF PASS at l2p (30 passed), l2p_eco1 (31 passed) and l2p_eco2 (31
passed, the record's 18 figures among them), in 11,603 s of wall time,
16 min 40 s of it paused (runs/15_make_signoff_excerpt.txt). Release 1.0's
databases have run 10's SHA-256 (5_route 25d1630e4e7c, 6_final
26b40f3b85af), ECO 1's run 14's (final 9b93704b472b, DEF 0c7b967e7319), and
ECO 2's the working checkout's for every step (2_route c4e4a60e2935,
3_settle 8c531d626d49, 5_fill 3c5366a06f19) and for the final database and
DEF (265b4c79a0fd, 5e6697ac6a9f). The bench's runs took 41.4 s in the
clone's sign-off of ECO 2, over the specification's 40 s (a note of
sign-off, not a failure).

Release 1.2 is commit a6f2804, tagged l2p-1.2; the commits after it add
records and documents only.


Targets and results of release 1.2
----------------------------------

The table that the README gave for release 1.2 until release 1.3. Its
core_clk row was read without the constraints' derates; with them the
clock report reads 3.038 ns of insertion delay and 0.784 ns of skew on
the same database, both over their targets (runs/16_eco3_write_back_reset.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
     - State
   * - Power on the workload (ECO 2's goal)
     - <= 119.5 mW (5% below 1.1's 125.86)
     - 117.94 mW: clock network 25.97, registers 58.48, SRAMs 13.29, combinational 20.21
     - sign-off power, run 15, d5e11b6
     - met
   * - Cells moved by the ECO
     - 0
     - 0; 16,209 resized, 0 added, 0 removed, 38,410 nets routed again
     - sign-off frozen and goals, run 15, d5e11b6
     - met
   * - Logic, pins, pin order, outline, placement of release 1.1
     - unchanged
     - 0 changes in each
     - sign-off frozen, run 15, d5e11b6
     - met
   * - Hit throughput (conflict-free hits)
     - >= 4,000 lookups / 1,000 cycles
     - 4,000
     - sign-off bench, run 15, d5e11b6
     - met
   * - Hit latency, west to east port register
     - <= 8 cycles
     - 6
     - sign-off bench, run 15, d5e11b6
     - met
   * - Bench runs, time
     - 12 runs, < 40 s
     - 18 of 18 items; 38.5 s in the release run, 41.4 s in the clean clone's run, 44 s in the first two runs (with the stage's other jobs on the machine)
     - sign-off bench, run 15
     - open
   * - Coverage of lines and branches
     - >= 90%
     - 99.9% / 99.7%
     - sign-off coverage, run 15, d5e11b6
     - met
   * - Mutants caught
     - >= 26 of 30
     - 29 of 30
     - sign-off mutants, run 15, d5e11b6
     - met
   * - Equivalence with the synthesized and the RT-level design
     - proved
     - equiv and rtl pass (rtl: 68 of 45,228 points on random runs, as in 1.1)
     - sign-off, run 15, d5e11b6
     - met
   * - Synthesized cells
     - about 105,000 planned, ceiling 210,000
     - 107,185 (release 1.1's synthesis)
     - sign-off size, run 15
     - met
   * - Die area (outline of the RTL freeze)
     - <= 6,231,700 um2
     - 6,231,615 um2 (3,500.16 x 1,780.38 um)
     - sign-off goals, run 15, d5e11b6
     - met
   * - Starting utilization
     - 62%
     - 62.0% at synthesis (run 01); 73.5% after ECO 2 (75.0% in 1.1)
     - runs 01, 15
     - met
   * - core_clk skew / insertion delay
     - 0.6 / 3.0 ns
     - 0.521 / 2.894 ns (own report, slow, extraction x1.12)
     - run 15, d5e11b6
     - met
   * - fill_clk insertion delay
     - 2.7 ns
     - 0.984 ns (own report, slow)
     - run 15, d5e11b6
     - met
   * - Fill lane skew, within / across lanes
     - 0.5 / 0.8 ns
     - 0.385 / 0.066 ns slow, 0.164 / 0.028 ns fast (own lane report)
     - run 15, d5e11b6
     - met
   * - Write-back data-to-clock skew per lane
     - within +-0.5 ns
     - -0.233 to +0.029 ns slow, -0.108 to -0.009 ns fast (own lane report)
     - run 15, d5e11b6
     - met
   * - Fill and write-back pins (PHY view)
     - +-0.6 / +-0.5 ns
     - 4.21 ns fill margin at least; 0.206 ns early and 0.362 ns late write-back margin at least
     - make eco2-handoff, run 15, d5e11b6
     - met
   * - Setup and hold in func and shift, both corners, extracted
     - >= 0 ns
     - setup +0.011 ns (slow, func); hold +0.073 ns (func, fast), +0.060 ns (shift, fast)
     - sign-off slack, run 15, d5e11b6
     - met
   * - Scan chains
     - every flop in a chain
     - 16 chains, shift simulation 0 mismatches, no flop outside a chain
     - own scan-sim, run 15, d5e11b6
     - met
   * - Detailed routing violations
     - 0
     - 0 after each route of the stage and after fill
     - run 15, d5e11b6
     - met
   * - Static IR drop per rail
     - <= 3%
     - 0.17% VDD, 0.13% VSS
     - sign-off ir, run 15, d5e11b6
     - met
   * - DRC, LVS, antennas
     - clean
     - 0 DRC markers, LVS clean, no antenna violation
     - sign-off, run 15, d5e11b6
     - met
   * - Record of sign-off's figures
     - a row in runs/signoff.csv
     - 16 figures written by the record run, which ended SIGNOFF PASS, 30 passed (runs/15_eco2_record_excerpt.txt)
     - sign-off --record, run 15
     - met
   * - Release run of l2p_eco2
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 passed, the record's 18 figures among them (runs/15_eco2_release_excerpt.txt)
     - sign-off --release, run 15, a6f2804
     - met
   * - ``make signoff`` on a clean checkout
     - a pass on every line, SIGNOFF PASS at l2p, l2p_eco1 and l2p_eco2
     - 24 of 24 lines pass; SIGNOFF PASS l2p (30 passed), l2p_eco1 (31) and l2p_eco2 (31); the same databases as the working checkout (runs/15_make_signoff_excerpt.txt)
     - clean clone of a6f2804, run 15
     - met

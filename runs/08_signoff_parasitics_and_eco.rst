.. ============================================================================
.. 08_signoff_parasitics_and_eco.rst : repair at sign-off's parasitics, ECO
.. ============================================================================

Run 08: repair at sign-off's parasitics and the routed ECO
==========================================================

Run 07 routed cleanly, but sign-off found setup 0.65 ns short at the slow
corner, a netlist it could not read, 13 slew misses and small shift-mode
hold misses. This run mended them in four trial builds, each made from the
commit named and the changes listed, on 8 threads (r07d on 6), and judged
with sign-off (-D build=NAME) or the flow's own figures.

Trials
------

r07c, on a18edc6
   Delay nets named apart from their inverters; wire estimates at
   sign-off's corners (capacitance times 1.12 slow, 0.88 fast); setup
   margin 0.15 ns after the tree; test-tree nets free for repair; a first
   scan_clk balance taken from functional timing.
r07d
   As r07c, with a scan_clk line of its own and the balance measured with
   a probe clock in shift mode. Used to build the ECO.
r07e, on the changes of f0e4196 before the via resistance
   As r07d, with port nets held, wires cut at 600 um with 20% slew and load
   margins, and the ECO stage.
r07f, on 2f52558
   As r07e, with the vias at the kit's LEF resistance in the estimates and
   the extraction, and up to four ECO rounds at 0.15 ns margin.

Sign-off figures (slow corner, functional mode, unless stated):

=====  ==============  ===========  ==========================  ====================
Trial  Setup (ns)      Endpoints    Shift hold, fast (ns)       Other misses
=====  ==============  ===========  ==========================  ====================
07     -0.653          48           -0.024 (9 endpoints)        netlist unreadable,
                                                                13 slew pins
r07c   -0.541          27           -0.034 (10)                 2 ports unbuffered
r07e   -0.277          46           -0.030 (1, fill_rst_n)        none
=====  ==============  ===========  ==========================  ====================

In r07c, rtl, structure, equiv, gatesim, power, ir, parasitics, crossings,
routing, antenna, drc, lvs and clocks passed. In r07e the electrical check
passed as well.

Why the flow's slack differed from sign-off's
---------------------------------------------

On r07c the flow's final report read +0.16 ns where sign-off read -0.54 ns.
The worst path of r07e was timed both ways on the same database: the cells
and their loads agreed within 2%, but a net of the path had 53 ohms in the
flow's extraction and 288 in sign-off's, since the kit's layer settings,
which the flow takes, put 2 ohms on a via and its technology LEF puts 20
(22 on Cont; its Via3 line is commented out). The launch clock came 0.10 ns
later at sign-off for the same reason. Since r07f the flow sets the vias to
the LEF's values, for its estimates and its extraction alike.

ECO
---

The ECO stage extracts the routed layout with the kit's rules and the
vias above, scales the capacitance to sign-off's corners, repairs setup and
hold, routes the changed nets again and extracts again, in rounds:

=====  ======================  ============================  ===========  ==========
Trial  Routed (setup / hold)   After each round              Cells moved  Nets
=====  ======================  ============================  ===========  ==========
r07d   -0.34 / +0.07           -0.01; +0.06 / +0.10          371, 55      732, 109
r07e   -0.21 / +0.08           +0.05 / +0.10                 n/a          n/a
r07e   -0.32 / +0.07 (1)       -0.11; -0.07 / +0.11          833, 97      1,537, 198
r07e   -0.32 / +0.07 (2)       -0.15; -0.11; -0.06 / +0.11   n/a          n/a
r07f   -0.40 / +0.05           +0.06 / +0.10                 547          1,005
=====  ======================  ============================  ===========  ==========

(1) The ECO of r07e run again with the LEF's via resistance in the
extraction only, at 0.05 ns of setup margin and two rounds.

(2) The same at 0.15 ns of setup margin and three rounds.

With the vias right in the estimates as well (r07f), one round closed
setup in the ECO's own view. Each round took 25 to 40 s, and detailed
routing of the changed nets ended without violations each time.

r07f before the ECO: global routing 253 over, detailed routing from 3,859
violations after the first pass to none. The flow stages from the
floorplan to the GDS took 284 s on 8 threads.

Two shift-mode hold misses were left in r07f: sign-off found -0.015 ns at
the fast corner from scan_in[7] to its chain's first flop, and the flow's
own timing of r07g, with the ECO's fast-corner parasitics, -0.07 ns into the
fill reset synchronizer and -0.03 ns into the commit pointer's. Commits
a9585e6 and 3f899f7 put a delay cell in front of each chain's first flop
(16) and each synchronizer's first stage (35).

Run 08
------

The layout of commit 3f899f7 was built with make final on 8 threads in
build/l2p, in 298 s of flow stages after synthesis:

- global routing 262 over (4 tracks at most on an edge), detailed routing
  from 3,730 violations after the first pass to none;
- scan_clk balance: 13 inverter pairs for fill_clk and 13 for wb_ref_clk;
- ECO: -0.67 ns setup (tns -12.42) and +0.07 ns hold on the routed layout at
  sign-off's corners; after one round +0.07 and +0.10 ns, with 445 cells new,
  resized or moved and 898 nets routed again;
- own reports on the final database (slow corner unless stated): core_clk
  insertion 2.678 ns and skew 0.431 ns, fill_clk insertion 0.809 ns, fill
  lanes 0.340 to 0.367 ns within a lane and 0.063 ns across (fast 0.146 to
  0.158 and 0.028), write-back lanes -0.238 to -0.076 ns (fast -0.108 to
  -0.032), utilization 72.6%.

A whole sign-off run with --record (build/signoff/full08, -j 12, about
1,390 s) ended SIGNOFF PASS, with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable. runs/08_signoff_excerpt.txt holds
its check lines, and runs/signoff.csv the figures that it wrote. A second
whole run on the same layout without --record, at commit 365cc50
(build/signoff/full08b, about 1,510 s), ended SIGNOFF PASS with 30 checks
passed, the record check among them (18 of 18 figures within 2% of
runs/signoff.csv).

======================================  ==========  ===========================
Item                                    Figure      Corner, mode
======================================  ==========  ===========================
setup slack                             +0.063 ns   slow, func
hold slack                              +0.098 ns   fast, func
hold slack                              +0.100 ns   fast, shift
port skew of scan_clk                   0.268 ns    slow, shift (limit 1.2)
static IR drop                          0.17% VDD   0.12% VSS (limit 3%)
power on the workload                   119.6 mW    typical, func
DRC, LVS, antenna                       clean
======================================  ==========  ===========================

Sign-off's notes: the kit's extra DRC rules were not run, since the
configuration turns them off at this size; density was not checked; the
SRAMs are black boxes for DRC and LVS; activity for power comes from a run
without cell delays.

.. figure:: ../doc/images/l2p_routed.png

   The routed layout of run 08 (make doc/images/l2p_routed.png from the
   final DEF), signal wiring on Metal2 to Metal5: strips S1 and S4 on the
   core edges, S2 and S3 back to back in the middle with their 200 um
   channels, the ring buffers at the east corners.

CI
--

.ci/run on a clean clone of commit d509045 with an empty HOME passed all 14
steps in 26 min 16 s: the function checks, the four-state check and its
self-test, the flow to GDS, the early sign-off run, the floorplan check and
its bad case, sign-off's layout and timing checks on the routed layout
(SIGNOFF PARTIAL, 7 passed), and on the routed database the scan shift
simulation, the equivalence proof against the RTL (equivalent) and
the clock, lane and utilization reports, each with its self-test. The
flow's databases after global routing, detailed routing and the ECO had the
same hashes there as in run 08 (fff5de24b539, 4dc2e17df852, 1ddfe8a2fe88),
so the run repeats exactly at 8 threads.

Weak points
-----------

- Global routing still ends about 260 over, 4 tracks at most on an edge,
  in the channels of the middle strips; detailed routing resolves it.
- The flow repairs hold in the functional mode only. Shift-mode hold rests
  on the scan_clk balance and the delay cells, with 0.100 ns left at the
  fast corner in run 08.
- The scan_clk balance is measured at the tree stage with placement
  parasitics, and the ECO repairs against its own extraction, which agreed
  with sign-off's to within 0.01 ns of setup slack in run 08 (+0.07 against
  +0.063 ns).


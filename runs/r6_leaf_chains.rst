.. ----------------------------------------------------------------------------
.. r6_leaf_chains.rst
.. Scan chains in leaf order, gate clusters and the free leaf split; the
.. stopped ECO on R5 and R5's whole sign-off run
.. ----------------------------------------------------------------------------

===================================================
R6: scan chains in leaf order and a shallower tree
===================================================

1. What ran
===========

R6 takes R5's databases up to the scan stitch (RTL ``eef449e``, flow
``c38567a`` and ``02d2a53``) and runs the clock tree stage and everything
after it with the flow of commit ``c25ddf7``. Between the two, the stitch
stage only changed its form: the chain plan moved to the settings, and the
chain procedures and report to ``flow/scan_chains.tcl``. The new stitch
script, run on R5's placed database in a scratch folder, gave the same
eight chains as R5's (every length, chain wire and end flop equal), so the
stitched database was not rebuilt (``make -o``).

Beside it, the routed ECO ran on a copy of R5's routed database and was
stopped (section 6), and the sign-off command ran whole on R5's final
database (section 7).

2. Scan chains in leaf order
============================

The chains were stitched by location before the tree, so two thirds of
their hops joined flops on different leaves, and most of those missed hold
at FF before repair (R5: 10,084 of 15,343 such hops below the margin,
against 45 of 7,284 inside one leaf). The clock tree stage now stitches each
chain again after the tree, in leaf order: the flops of a domain are grouped
by their leaf net, the leaves sorted by their centre in x and cut into one
strip a chain at the chain's old length, and each chain visits its leaves
along a short path from its scan input to its scan output. Ports, domains,
lengths and parities stay as they were, and no chain ends on a
synchronizer's first stage. The chain report moved to ``6_1_cts.chains.rpt``
(the stitch stage keeps its own), and the scan shift test reads it for
every database after the tree.

The stage's log and its shift hold report, before hold repair::

    scan chains by leaf: 1 cells taken off SI paths,
      hops between leaves 15343 -> 1625, chain wire 34557 -> 56823 um

    hop         paths below margin
    within      21002       66
    between      1625      984
    other           8        5

Hold repair then inserted 2,532 cells at the clock tree stage (R5: 10,277)
and 63 at global routing (R5: 234).

3. Clock gate clusters
======================

The tree builder takes the clone gates below the block gate for macro sinks
and grouped them four to a leaf buffer (R5's log, CTS-0029), 395 leaves
seven buffers deep. Two scratch clock tree stages on R5's stitched database
tried larger groups:

.. table::

   ==============================  ==========  ==========  ==========
   Figure at SS, tree as built     R5          10 in 45    16 in 60
   ==============================  ==========  ==========  ==========
   leaves of the gated tree        395         161         101
   buffers, root to gate           7           6           5
   register mean (ps)              326.2       312.8       315.1
   register latest (ps)            371.7       368.8       365.6
   latest SRAM (ps)                368.9       370.7       419.3
   ==============================  ==========  ==========  ==========

(R5's column is its clock tree stage after repair; the scratch columns stop
before repair.) Groups of 16 left one SRAM gate no tap within 100 ps of its
target, so R6 takes groups of up to ten within 45 um. The mean came 13 ps
earlier; the latest register only 3 ps, since the latest leaves are the few
at the west edge behind a long wire (section 5).

4. Free leaf split
==================

R5's worst clock pin slew at TT (79.7 ps) was at the far end of one free
leaf: seven registers (the block gate's hold counter and the reset
synchronizers) over 96 x 56 um on one BUFx24. A free leaf whose registers
spread wider than 40 um (width plus height) is now cut at its widest gap,
and each part gets a copy of the driver on the same parent, at the part's
centre. In R6 that leaf became two, of 4 and 3 registers.

5. Stage figures
================

.. table::

   ===============================  =================  =================
   Stage figure                     R5                 R6
   ===============================  =================  =================
   setup after clock tree (SS)      +5.7 ps            +9.0 ps
   hold cells, clock tree           10,277             2,532
   clock tree stage                 2,459 s            1,552 s
   setup at global route            -24.4 ps           -12.5 ps
   TNS at global route              -111.5 ps          -110.1 ps
   hold cells, global route         234                63
   overflow                         0                  0
   cells after global route         143,034            133,654
   design area after global route   30,193 um2         29,188 um2
   clock at SS, estimate, every     303.3 to 370.6     293.4 to 367.0
   sink, global route (ps)
   mean / skew, same (ps)           327.5 / 67.3       315.0 / 73.6
   ===============================  =================  =================

The cell counts are those of the stage reports (every cell, taps and tie
cells included). The latest sinks at global route are the registers of
index lanes 0 and 1's map slots and of the loader at the west edge, behind
the same path in R5 and R6: a repeater (``wire14274``) between a level-4
buffer and a leaf buffer, 49 ps, and 55 ps from that leaf buffer's input to
its clock gates. 64 sinks lie over 350 ps on the estimate.

A third scratch clock tree stage left out the tree builder's dummy loads
(``-dont_use_dummy_load``), since one CKINVDCx20 dummy load sat on the late
west leaf. It put the latest register at 379.1 ps against 368.8 ps with
them, and the mean only 2 ps earlier, so the dummy loads stay.

6. Routed ECO on R5, stopped
============================

The ECO stage (flow ``fd1be36``, hold margin 8 ps) ran on a copy of R5's
routed database. Its repairs, timed on the extraction with changed nets on
placement estimates::

    6_4_eco: setup -26.1 ps, hold -10.7 ps, 50 slew misses before
    repair_design: 3 slew violations, 3 buffers inserted
    setup: WNS +2.7 ps after repair_design, +10.1 ps after one Vt swap
    hold: 277 endpoints, WNS -10.7 -> +8.0 ps
    6_4_eco: 269 cells added, 1 resized, 538 nets rerouted
    6_4_eco: cells added by master: HB4xp67_ASAP7_75t_R 266
             BUFx16f_ASAP7_75t_R 2 BUFx24_ASAP7_75t_R 1

The three buffers of ``repair_design`` also mended the setup miss (the
setup repair found +2.7 ps before its first move). Hold repair reported 101 hold buffers in its last pass, but added 266
HB4 cells in all (its buffer column restarts twice while one endpoint stays
at -0.7 ps for 270 iterations). The router's first attempt stopped on
DRT-1231, and the retry left 995 violations after its first whole-die
iteration, against 138 on R4's ECO (149 nets). The stage was stopped in its
second iteration, 1 h 50 min in, to free its 26 GB for R6's detailed route;
its repairs are estimates and reached no routed database.

7. Whole sign-off run on R5
===========================

``signoff run signoff/madoc_pal.toml -j 5`` ran whole on R5's final
database (flow ``02d2a53``, no ECO), beside R6's detailed route, in 98 min
31 s. Its verdict: SIGNOFF FAIL, 25 checks passed, ``record`` failed,
``slack``, ``clocks`` and ``electrical`` open under their pending rows, and
``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not
applicable.

.. table::

   ============  =======  ==================================================
   Check         Verdict  Figure or note
   ============  =======  ==================================================
   lock, size,   PASS
   placement,
   structure,
   design, grid
   crossings     PASS     6 of 6
   equiv         PASS     compared with ``scan_en`` and ``test_mode`` at 0
   bench         PASS     16 of 16; 13,685 cycles a superblock (workload)
   coverage      PASS     3 of 3
   lvs           PASS     7 of 7 (cell pins traced through the GDS's metal
                          and vias; the kit has no LVS deck)
   parasitics,   PASS
   corners,
   macros
   power         PASS     46.1 mW, 21.0 mW of it the SRAMs' stated power
                          (an estimate on their abstract views)
   ir            PASS     2.02% (14.2 mV), ideal supplies on the M9 pins
   exceptions,   PASS
   constrained,
   sdc
   rtl           PASS     7 of 7; 447 of 69,369 compare points rest on
                          20,000 random cycles
   routing       PASS     6 of 6
   gatesim       PASS     24 of 24
   drc           PASS     0 violations on 116 of the die's 580 windows
   mutants       PASS     93.3% of all, 95.0% of control (survivors as in
                          the README)
   goals         PASS     3 of 3
   slack         OPEN     setup -26.1 ps at SS (lane pointer), hold -10.7
                          ps at FF (11 endpoints) and -3.1 ps at SS
   clocks        OPEN     slew at TT 79.7 ps on 9 of 22,641 pins; latency
                          320.9 ps, skew 64.0 ps, port skew 41.7 ps
   electrical    OPEN     slew 39 (SS) to 50 (FF) pins over 320 ps, worst
                          347 ps at SS on the lane pointer's fanout
   record        FAIL     ``runs/signoff.csv`` held R4's core and die
                          areas (49,675 and 51,659 um2) and 3,582 excepted
                          endpoints; R5 has 52,824, 54,869 and 3,588
   ============  =======  ==================================================

The record file is renewed with ``--record`` by the sign-off items of R6
(section 8), whose figures the README reports.

8. R6 results
=============

Detailed routing took 8,435 s (R5: 9,718 s), from 42,366 violations to 0.
With no ECO, the final stage read the detailed route unchanged (its input
``6_4_eco.odb`` is a copy of ``6_3_detail_route.odb``, and ``make -o``
kept the stage from running). The sign-off items below ran on R6's final
database with ``--only`` and ``--record``; the extracted clock figures come
from ``flow/clock_report.tcl``.

.. table::

   ===============================  =================  =================
   Figure                           R5                 R6
   ===============================  =================  =================
   setup at SS, extracted           -26.1 ps (1)       -8.9 ps (3)
   hold at SS / TT / FF             -3.1 / 0 / -10.7   -14.4 / -37.6 /
                                    ps                 -56.4 ps
   hold endpoints missing, FF       11                 327
   slew misses, SS / TT / FF        39 / 45 / 50       96 / 88 / 106
   clock at SS, every sink          291.6 to 362.7     283.3 to 381.5
   mean / skew at SS                320.9 / 71.1       310.5 / 98.2
   clock at FF, every sink          199.4 to 261.2     191.2 to 285.4
   skew at FF                       61.8               94.2
   sinks over 350 ps at SS          428                555
   cells after routing              317,470            309,301
   scan shift, final netlist        16 / 0             16 / 0
   ===============================  =================  =================

(Cells after routing count fill, decap and tap cells too.) The leaf-order
chains and the hold cells they saved came through: 8,169 fewer cells, and the
scan shift test passed on the final netlist with the chains that the clock
tree stage reports. The clock tree did not: the larger gate groups made longer
leaf nets, which extraction put later than M7's figures did (the latest sink
14.5 ps over its global-route estimate, where R5's came 8 ps under it). Skew
at SS rose to 98.2 ps, and the new spread between leaves gave 327 hold misses
at FF, the worst -56.4 ps from ``u_source/rdata_v[231]`` (clock at 197.0 ps
at FF) into ``u_index_3/g_slot[2].slot_v_q[7]`` (309.6 ps), functional paths
that the global-route repair saw as met. The 555 sinks over 350 ps lie in
many units (the array's centroid and lane gates, the loader, the V plane
sources, index lane 3's map slots), the latest, 381.5 ps, behind
``clkbuf_leaf_149``. The gate grouping is therefore taken back out of the
flow (it is the third attempt on insertion, after R4b's trunk branch and
R5's wire model), and the next run keeps the leaf-order chains and the free
leaf split on R5's grouping.

The sign-off items on R6's final database (``signoff run --only`` with
``--record``, 27 min; SIGNOFF PARTIAL):

.. table::

   ============  =======  ==================================================
   Item          Verdict  Note
   ============  =======  ==================================================
   lock, size,   PASS
   placement,
   structure
   equiv         PASS     final netlist equal to the synthesized one
   macros,       PASS
   parasitics,
   corners
   routing       PASS     6 of 6
   exceptions,   PASS
   constrained
   slack         OPEN     setup -8.9 ps (3 endpoints, ``u_palette/
                          fmt_pointer[1]`` into ``u_cache/v_zeros_q``);
                          hold -56.4 ps at FF (327), -37.6 ps at TT (109),
                          -14.4 ps at SS (28)
   clocks        OPEN     slew at TT 68.5 ps on 13 of 22,641 pins: 7 on
                          one leaf of the ungated register tree
                          (``clknet_leaf_14_core_work_clk_regs``), 6 on
                          ``u_centroid/hold_clk``; port skew 34.0 ps
   electrical    OPEN     slew 96 (SS), 88 (TT), 106 (FF) pins over
                          320 ps, worst 380 ps at FF on ``clone16828/A``
   record        N/A      12 figures written to ``runs/signoff.csv``
   ============  =======  ==================================================

The split free leaf took R5's worst clock pins (the reset synchronizer at the
far end of a 96 x 56 um leaf) off the slew list. The four-state reset check
ran in CI at ``c25ddf7`` (24 of 24); the floorplan check, the power runs and
the DRC, LVS, IR, power, crossings, gatesim, bench, mutants, coverage, rtl
and ``sdc`` items did not run on R6 (R6 keeps R5's floorplan and placement;
their R5 verdicts are in section 7).

9. Next run
===========

The next run starts from R5's stitched database again with the current
flow: R5's clock-gate grouping, the leaf-order chains and the free leaf
split. It judges the tree at the clock tree stage against R5's figures, and
runs the routed ECO on the routed database before the whole sign-off.

Its clock tree stage ran at the end of this session from R5's stitched
database with flow ``4f33642`` (run R7, not yet routed): the tree came out
as R5's (registers 224.5 to 371.1 ps at SS on the estimate, R5: 224.5 to
371.7), the chains in leaf order as in R6 (952 of 1,625 hops between leaves
below the hold margin before repair), 1,382 hold cells (R5: 10,277; R6:
2,532), 133,817 cells (R5: 142,757), setup +6.6 ps, in 1,592 s. Global
and detailed routing, the ECO and the sign-off run remain.

.. ----------------------------------------------------------------------------
.. r3_block_gate.rst
.. Block clock gate, trunk tree and the frozen RTL to GDS
.. ----------------------------------------------------------------------------

==============================
R3: block clock gate to GDS
==============================

1. What ran
===========

R3 takes the RTL with the block clock gate (commit ``eef449e``, merged into
main by ``6ad6105``) from synthesis to the GDS, with the flow of the commits
listed below, and runs the whole sign-off command and the project's own
checks on the result. R3a is the first attempt with the same RTL; it was
stopped after the clock tree and is kept here because it decided two
settings of R3.

.. table::

   =====  =============================================  =========================
   Run    Flow                                           Stages
   =====  =============================================  =========================
   R3a    ``1da96b5`` (synthesis to scan stitch),         synthesis to clock tree
          ``2fc38ee`` (clock tree)
   R3     ``e6a9604`` (synthesis to clock tree; the       synthesis to GDS
          placement ran from ``2fc38ee`` with the
          synthesis script of ``e6a9604`` less its
          comment), ``9e239f6`` (global route onwards)
   =====  =============================================  =========================

2. Synthesis and placement
==========================

Both runs keep the RTL's register names, which run R1 lost: the reader hands
unpacked arrays of registers over as memories, and synthesis's memory
sharing widened them, so that ``delta_a_q[8]`` of 8-bit elements came out as
two 32-bit words and the ``rtl`` check paired different bits by name (789
registers differed in R1).

- R3a mapped the memories ahead of synthesis. Its netlist had 127,065 cells,
  and placed with a setup WNS of -57.6 ps (global placement) and -55.5 ps
  (detailed placement), on paths from the palette unit's format pointer into
  the sequencer's ring counter, against +11.2 ps for the same RTL synthesized
  as in R1.
- R3 runs the coarse steps of synthesis with memory sharing told not to
  widen. Its netlist has 126,916 cells (26,649 um2), and placed at +9.9 ps
  after resizing and +13.0 ps after detailed placement (TNS 0).

The ``rtl`` check passed on each stitched netlist (``signoff run --only
rtl,structure,equiv,crossings,size`` on ``5_4_scan_stitch.odb``, a trial
configuration that points the final database there): 7 of 7 items, with 22
registers first differing on R3a through four bits that synthesis keeps as a
constant 1; those are now listed as moved registers in the configuration
with their reason. Structure, equivalence, crossings and size passed on both.

The scan stitch now gives each chain an input buffer at its port (R1 left two
without), and ends a chain on a gated flop where no flop on the free clock
lies in its strip: only 11 core flops are ahead of the block gate. The scan
shift simulation passed on R3's stitched netlist (16 passed, 0 failed).

3. Clock tree
=============

The block clock gate (``u_work_gate``) feeds all 485 unit and SRAM gates and
1,030 registers, so the clone step no longer clones it: it is kept as one
trunk gate and the tree builder builds the tree below it like a root's.
Unit gates are cloned into groups of at most 24 registers within 36 um
(R1: 32 within 40), 1,077 clones in R3.

- R3a moved the trunk gate to the mean of its loads. The median register
  arrived at 381 ps at SS on the placement estimate, against 320 ps in R1,
  and the enable from ``cmd_valid`` into the trunk gate missed setup by
  86.5 ps after repair, 52.6 ps of it in the wire into ``ENA`` and 57.5 ps
  of the gate's own setup time at a 163 ps slew: the gate's clock arrives a
  whole tree ahead of the registers, from whose mean the input budgets
  count. Clock report at this stage (SS, estimate): registers 245.5 to
  393.2 ps, skew 147.7 ps. Stopped before global routing.
- R3 leaves the trunk gate where placement put it, beside its enable logic
  (71.0, 104.8 um; the clock pin is at the middle of the north edge and the
  sample and command pins on the west edge). Setup repair closed the enable
  (+6.0 ps at the end of setup repair, WNS +4.8 ps at the end of the stage,
  TNS 0). The tree below an off-centre root is longer: the median register
  arrived at 442 ps at SS on the placement estimate, and the clock report
  read registers 308.4 to 452.1 ps (mean 416.9, skew 143.7) at SS and 205.2
  to 310.5 ps (skew 105.2) at FF. Hold after the stage's repair (11,837
  buffers) was -79.6 ps on scan shift paths; global routing repairs it
  again. SLVT 14.7% of 136,591 cells.

Of the 22,573 register clock pins of ``core_clk``, 22,389 arrived between 420
and 500 ps and 47 on two leaf buffers near the trunk gate at about 330 ps;
those alone set the skew. Global routing now adds delay buffers ahead of any
leaf net that lies more than 20 ps ahead of the median: on R3's tree it
added three buffers to each of the two leaf nets and one to five gate clones
with one to three registers.

4. Global route
===============

The SRAM branches start at the root buffer below the trunk gate, so the
trunk gate still stops them. Seven SRAMs landed within 10 ps of their target
of 427.3 ps and the farthest (``u_src_y_a``) at 463.2 ps. Global routing had
no overflow; use by layer was 39.6% on M2, 30.9% on M3, 24.0% on M4, 4.4% on
M5, 10.6% on M6 and almost none on M7, with 980 mm of wire. Setup at SS read
-110.0 ps before repair and -32.3 ps (TNS -140 ps) after repair and a second
full route, against -67.9 ps (TNS -4.5 ns) in R1; hold read -4.0 ps at SS and
-5.9 ps at FF on the global-route parasitics after 2,455 hold buffers,
repaired on the placement estimate. The stage took 1,129 s.

A first start of this stage, before the early-leaf step existed, was
stopped after its SRAM branches, and the step was tried on a copy of the
clock-tree database before the stage was started again.

5. Detailed route and final views
=================================

Detailed routing took 6,214 s on ten threads, with fill placed first
(167,487 filler instances). For 47 minutes of that time a second copy of the
same stage ran beside it, started by mistake by a helper script that took
the stage's timing file, which GNU time creates at the start, for a sign of
its end; the copy was stopped, and the first run's log holds lines of both.
The violations by iteration were::

    0th 42484   1st 4338   2nd 2670   3rd 49   4th 1   5th 1   6th 0

with 744 mm of wire and 1.41 million vias. The extracted timing read setup
-8.6 ps at SS (TNS -13.1 ps over three endpoints: from the index control's
lane phase register into the even-row clock gate of index lane 0 and one
difference register), against -26.5 ps in R1, and hold -17.5 ps at SS and
-19.0 ps at FF on scan shift paths into the hold counter of the block gate
(``hold_q``), the free-clock flops at the end of chain 1. Those flops hang on
the delay buffers that the clock-tree stage put on the free registers'
branch; the buffers are LVT and the tree SLVT, so at FF the free flops land
44 ps after the gated flop that feeds them.

The ECO stage was not run in R3: the whole sign-off run takes about an hour
and the session had not the time for both, so ``6_4_eco.odb`` is a copy of
the routed database. The final stage wrote the views and read the same
slack. The GDS stream took 49 s and its own checks passed.

6. Clock tree after extraction
==============================

``flow/clock_report.tcl`` on the final database with its SPEF, one corner a
session (every sink of ``core_clk``, SRAMs included; ``hclk`` apart)::

    corner   clock  sinks        count   min_ps   max_ps  mean_ps  skew_ps
    SS       core_clk register     22565    340.8    406.2    359.4     65.4
    SS       core_clk macro            8    313.9    371.7    348.5     57.8
    SS       core_clk every        22573    313.9    406.2    359.4     92.2
    FF       core_clk register     22565    226.4    277.4    240.7     51.0
    FF       core_clk macro            8    216.0    266.2    244.1     50.1
    FF       core_clk every        22573    216.0    277.4    240.7     61.4
    SLVT share 14.5 % of 139082 cells

At SS the insertion (406.2 ps) and the skew over every sink (92.2 ps) miss
350 ps and 80 ps; at FF both are met. Against R1 (SS 236.2 to 291.3 ps) the
tree carries the trunk gate, the short tree from the clock pin to it and a
root 70 um off the die's centre. The early-leaf step held the registers to
65.4 ps of skew; the SRAM branches, timed on the placement estimate, land
the earliest SRAM 27 ps ahead of the earliest register after extraction.

7. Own checks
=============

- Index-lane loop (``flow/loop_report.tcl``, SS, extracted): the two halves
  of the loop at +147.9 ps and +88.2 ps (R1: +142.1 ps and +14.5 ps).
- Scan shift of the routed netlist (``tests/scan_shift``): 16 passed, 0
  failed, all eight chains, both patterns.
- Four-state reset check (``make reset-x``): 24 of 24.
- Floorplan check (``flow/check_floorplan.py``): 0 failed; utilization at
  floorplan 54.05% at an aspect of 1.500, of the synthesized netlist.
- Scan outline (``make scan-outline``): the scan netlist has 126,908 cells
  and 18,667.9 um2 of standard cells beside 9,831.4 um2 of macros; at 54% and
  1.5:1 its core would be 281.36 x 187.57 um and its die 285.68 x 191.89 um
  (54,821 um2). It fills 57.37% of the core that was built.
- Power ratios (``tests/power``, TT, extracted, gate-level activity of the
  final netlist)::

      Run        Load           Total (mW)   Std cells (mW)   Macros (mW)
      workload   full load        29.747*           26.552        3.194*
      idle       idle              2.166*            1.135        1.031*
      quarter    quarter load     11.615*           10.065        1.549*
      * estimate, since the SRAM macros have abstract views

      idle / full load                   4.3%     15%   met
      quarter load / full load          37.9%     40%   met

  R1, before the block clock gate, read 41.5% and 57.0%.

8. Sign-off
===========

The whole command (``signoff run signoff/madoc_pal.toml -j 6 --record``) was
started on R3's databases and had given these verdicts when the machine that
held the build folder was shut down, with the run still going; its databases,
reports and log were lost with it, so nothing of R3 can be read again and the
checks below that had not reported are not known for R3.

- Passed: lock, size, placement, structure, design, grid, bench (15 of 15),
  crossings, coverage, lvs, macros, equiv, parasitics, corners, power.
- Failed: ``slack``, on setup at SS in ``func`` (-8.6 ps, three endpoints)
  and hold in ``func`` and ``shift`` at every corner (worst -19.0 ps at FF on
  nine endpoints; -17.5 ps at SS, -15.7 ps at TT), the scan shift paths into
  ``hold_q`` named above; and ``electrical``, only because the pending list
  still held rows for slew and port-buffer misses of run R1 that R3 no longer
  had (a pending row that does not miss fails the check).
- Not seen: drc, routing, ir, gatesim, rtl (it had passed 7 of 7 on the
  stitched netlist, section 2), mutants, clocks, sdc, constrained,
  exceptions and the remaining items.

Run R4 repeats R3 from the same committed files on a new machine, adds the
routed ECO stage, and runs the whole command to its end.

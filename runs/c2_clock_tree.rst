.. ----------------------------------------------------------------------------
.. c2_clock_tree.rst
.. Clock tree with cloned gates and leaf balance
.. ----------------------------------------------------------------------------

==============================
C2: clock tree rework
==============================

1. Cause
========

Run C1 missed both tree limits (446 ps of insertion, 122 ps of skew at SS).
The netlist has 483 clock gates, and 11 of them drive more than 300
registers each, spread over most of the die (``u_array`` gate: 2,429
registers over 256 um). The tree builder gave each gate a tree of its own
below it and balanced the gated branches against the ungated registers with
delay buffers, so a gated register saw 10 to 11 stages. The reset
synchronizer, for one, sat behind ten delay buffers at 447 ps.

2. Fix
======

The clock tree stage (``flow/cts.tcl``) now works in four steps.

- Every clock gate is cloned, one clone for each compact group of its
  registers (at most 32 registers within 40 um, by halving the group along
  its longer side), and each clone is sized by its group and placed at the
  group's centre. The 483 gates became 1,298.
- Only the two root nets are built (``-clk_nets {core_clk hclk}``), so the
  clones are leaves of the one tree and drive their registers directly.
- Leaves whose registers' mean arrival lies more than 20 ps from the median
  are hung on a nearby tree buffer that brings them closer (three rounds).
- The SRAM gates are fed by a branch of their own from the root buffer, with
  delay buffers beside each gate until its SRAM lands 20 ps ahead of the
  median register (in ``flow/global_route.tcl``, ahead of routing).

The same stage lifts the case analysis on ``test_mode`` while it repairs
nets, because the test-mode net drives every clone and was left unbuffered
under its constant, which gave a 2,070 ps slew in run C1.

3. Trials
=========

Trials A to F ran the tree step alone on the stitched database of run S1
(four threads each), and were read as the late arrival of every
``core_clk`` register at SS with placement parasitics. A stock tree with
clones and balanced levels (A) stayed deep; building only the root nets (B)
removed the gates' own trees. Smaller groups (D) added a level, larger
ones (E) changed little.

.. table::

   =====  ==========================  =========  ============  ===========
   Trial  Clone group / tree cluster  Clones     Late arrival  Spread
   =====  ==========================  =========  ============  ===========
   A      32, 40 um / 24, 40 um       800        280 to 375    95 ps
   B      32, 40 um / 24, 40 um       800        251 to 339    88 ps
   D      20, 30 um / 20, 30 um       1,210      274 to 364    90 ps
   E      48, 50 um / 30, 50 um       554        254 to 338    83 ps
   F      32, 40 um / 30, 50 um       800        255 to 333    77 ps
   =====  ==========================  =========  ============  ===========

A, with the stock balancing, is given as free and gated means. Setting F was
kept.

4. Runs on the current netlist
==============================

Both runs started from ``5_4_scan_stitch.odb`` of a full rebuild at commit
``03c919b`` (129,650 placed cells, setup +16.0 ps at placement, the same as
run P5). The first resized late and early leaves along a ladder of buffer
sizes; that moved the ends by only a few picoseconds, so the second moved
leaves to other taps instead. The clock report (``flow/clock_report.tcl``,
one corner a session, midpoint of early and late arrival) read::

   corner   clock  sinks        count   min_ps   max_ps  mean_ps  skew_ps
   SS       core_clk register     22566    264.2    342.3    306.0     78.2
   SS       core_clk macro            8    290.2    361.8    328.5     71.6
   FF       core_clk register     22566    171.0    238.7    204.2     67.7
   FF       core_clk macro            8    199.8    263.3    235.8     63.5
   SLVT share 14.0 % of 143692 cells

The registers meet both limits at both corners. The SRAMs, hung on the
tree's own taps at this point, did not: the taps near them are leaves, and
the upper taps are far away. That is why the SRAM branch was added to the
next stage.

The stage took 1,634 s on eight threads, of which about 15 minutes went to
trying taps for the SRAM gates one estimate at a time. Hold repair inserted
12,299 buffers; about 4,100 were needed before the scan chains were
stitched (run C1), so most guard the chains' shift paths. Setup after repair
was +9.8 ps at SS; hold was left at -42.8 ps (SS) and -52.5 ps (FF) for
``core_clk`` and -45.7 ps for ``hclk`` at FF, which the routing stage repairs
again.

.. ----------------------------------------------------------------------------
.. r5_outline_closure.rst
.. Frozen RTL on the locked outline, with the closure fixes
.. ----------------------------------------------------------------------------

==========================================
R5: locked outline and the closure fixes
==========================================

1. What ran
===========

R5 takes the frozen RTL (``eef449e``) from synthesis to the GDS with the
flow of commits ``c38567a`` and ``02d2a53`` (stages up to detailed routing)
and puts every fix that the reports of R4 and R4b justified into one run.
Its sign-off ran on its final database. The routed ECO stage was made to
work on R4's routed database first (section 6). In R5 it did not run: its
two whole-die routing passes take about two hours, which this session could
not give, so the final stage read the detailed route unchanged.

2. Outline
==========

The floorplan had been sized from the synthesized netlist, before each flop
is swapped for its scan twin, so the scan netlist filled 57.37% of the core
against the 54% of the specification (``make scan-outline`` on R4). The
floorplan script and the floorplan check now count every flop at its scan
twin's size::

    standard cells            18682.1 um2
    macros                     9831.4 um2
    core                       281.50 x 187.65 um
    die                        285.82 x 191.97 um
    utilization                 53.98 %
    index strip                100.48 um

The die is 54,869 um2, within the locked 54,300 to 55,350 um2. The east strip
for the index lanes grew from 92 to 100 um. Placement read a setup WNS of
-12.7 ps at SS with ideal clocks, against +13.0 ps in R4, on paths from the
palette unit's lane pointer through its fanout buffers into the index lanes.

3. Register names
=================

The ``rtl`` check of R4 found 524 of 22,919 registers whose next states
differed from the RTL, the first in ``u_cache.delta_bits``, while ``equiv``
proved the final netlist equal to the synthesized one. The check pairs
registers by name. Synthesis ran ``memory -nomap -nowiden``, whose first
step, ``opt_mem``, removed constant lanes of unpacked arrays and shifted the
rest down::

    u_cache.delta_limit: removing const-0 lane 0..3, 28..31

so the netlist's ``delta_limit[0][0]`` held RTL bit 4. The synthesis script
now runs the memory steps without ``opt_mem``, and ``opt_dff`` removes the
constant flops later. R5's synthesis log has no such line, and its netlist
names ``delta_limit[0][4]``. It has 127,108 cells, against 126,916.

4. Clock tree
=============

Three changes went in. The free registers and early leaves get their delay
buffers ahead of the leaf driver, so no delay buffer drives registers (R4:
69 register clock pins up to 138.4 ps of slew at TT behind BUFx2 delay
buffers). The delay buffers are SLVT, like the tree, so they track it
across corners (R4: LVT delay buffers put the free flops 44 ps late at FF).
The tree and the SRAM branches are balanced on M7's wire figures: on R4's
routed tree, M7 put the SRAM and register arrivals 20 ps late of extraction
alike, while M5 put them 60 ps late and predicted 45.8 ps of skew where the
extraction read 92.2 ps. The trunk branch of ``b1b39df`` (R4b) is in too.

5. Hold buffers
===============

Hold repair may now use the kit's delay cells (HB), which the platform's
rule against xp cells had barred. Before hold repair at the clock-tree
stage, the scan shift hops were counted by whether both flops hang on one
leaf::

    hop         paths below margin
    within       7284       45
    between     15343    10084
    other           8        5

Almost every shift hold miss is a hop between leaves. The chains are still
stitched by location before the tree, so stitching each chain in leaf order
is the next fix. A scratch re-stitch in leaf order on a copy of R5's
clock-tree database cut the hops between leaves from 15,343 to 1,625 and the
scan inputs below the margin at FF from 10,108 to 1,013, for 64% more chain
wire (34.6 to 56.8 mm, 3.5% of the design's wire), and the scan shift
simulation passed on it. It is not in the flow yet.

Hold repair inserted 10,277 cells at the clock-tree stage and 234 at global
routing, 10,511 in all against 14,292 in R4, nearly all of them HB4 delay
cells. The HB4 cell is larger than the buffers it replaced, so the design
area after global routing is 30,193 um2 against 30,035 um2.

6. Routed ECO
=============

The ECO stage of R3 and R4 stopped at its first setup move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    place11500/Y net net11500 ... found route to 1 pins, expected 48

On a routed design ``repair_timing`` times every net on the router's routes,
and after ``global_route -start_incremental`` on a database read from disk
those routes are rebuilt and do not match the wires, so a rebuffering move on
an untouched 48-pin net failed. Its ``repair_design`` had no parasitics
source at all (EST-0027) and changed nothing. The stage now reads the SPEF at
each corner, sets the placement source, so that changed nets are timed on
placement estimates and every other net keeps its extracted values, and calls
the resizer's setup and hold repairs directly. The HB delay cells are free
for hold repair alone. Unchanged cells are locked for legalization, and only
the nets whose pins changed or whose cells were added, resized or moved lose
their wires before ``detailed_route``. On R4's routed database
(flow ``fd1be36`` with the earlier hold margin of 5 ps):

.. table::

   ========================  ==========  ==========
   Figure                    Before      After
   ========================  ==========  ==========
   setup WNS at SS (ps)      -8.6        +4.7
   setup TNS at SS (ps)      -13.1       0
   hold WNS at SS (ps)       -17.5       +6.8
   hold WNS at FF (ps)       -19.0       +0.6
   hold TNS at FF (ps)       -92.8       0
   cells added / resized     --          71 / 2
   nets rerouted             --          149
   DRC violations            0           0
   ========================  ==========  ==========

Setup was mended by one upsize and one Vt swap, hold by 71 HB4 cells. The
router passed twice over the whole die (138, then 5, then 0 violations), 43
minutes a pass, so the stage took 2 h 2 min and 28.1 GB. FF hold kept only
0.6 ps of the 5 ps margin after extraction, so the margin is now 8 ps; that
setting has not run yet.

7. Results
==========

The stage figures of R5 are listed below beside R4's. Timing is at SS with
5% OCV, hold at FF.

.. table::

   ===========================  =================  =================
   Stage figure                 R4                 R5
   ===========================  =================  =================
   synthesized cells            126,916            127,108
   die (um)                     277.29 x 186.30    285.82 x 191.97
   setup after detail place     +13.0 ps           -12.7 ps
   setup after clock tree       +4.6 ps            +5.7 ps
   hold cells, clock tree       11,837             10,277
   setup at global route        -32.3 ps           -24.4 ps
   hold cells, global route     2,455              234
   setup, routed, extracted     -8.6 ps (3)        -26.1 ps (1)
   hold at FF, extracted        -19.0 ps           -10.7 ps
   hold at SS, extracted        -17.5 ps           +3.7 ps
   clock at SS, every sink      313.9 to 406.2     291.6 to 362.7
   skew at SS                   92.2 ps            71.1 ps
   clock at FF, every sink      216.0 to 277.4     199.4 to 261.2
   cells after routing          139,082            136,548
   detailed route               10,563 s           9,718 s
   ===========================  =================  =================

Skew at SS now meets the 80 ps, and insertion came 43.5 ps earlier but still
misses 350 ps by 12.7 ps. The tree's estimate on M7 at global routing read
303.3 to 370.6 ps, 8 ps late of the extraction at the latest sink.

The one setup miss is a path from the palette unit's lane pointer
(``u_palette/lane_pointer[1]``) through a BUFx12f that drives 84 loads
(178.7 ps) into ``u_index_3/luma_diff[3][5]``. The lane pointer fans out to
every index lane, which the larger outline puts farther apart. The hold
misses at FF are scan shift hops between leaves, such as
``u_centroid/cent_b[28]`` into ``u_array/g_lane[3].u_lane/square_a_q[1][2]``
(-10.7 ps, 58 ps of clock skew between their leaves).

The sign-off command ran these items on R5's final database
(``signoff run --only``, not a whole run):

.. table::

   ============  =======  ==================================================
   Item          Verdict  Note
   ============  =======  ==================================================
   lock          PASS     limits equal the lock
   size          PASS
   placement     PASS
   structure     PASS
   equiv         PASS     final netlist equal to the synthesized one
   macros        PASS
   parasitics    PASS
   corners       PASS
   rtl           FAIL     7 of 8; the eighth is the pending row of R4, which
                          nothing misses any more (now removed)
   slack         OPEN     setup -26.1 ps (1 endpoint), hold -10.7 ps at FF
                          and -3.1 ps at SS, under pending rows
   electrical    FAIL     39 to 50 pins over the 320 ps slew limit, worst
                          347 ps at SS (``clone25592/A``, ``place13476/A``)
   clocks        OPEN     slew at TT 79.7 ps on 9 of 22,641 register clock
                          pins, worst ``u_ahb/u_hreset_sync/stage0_q``
                          (R4: 138.4 ps on 69)
   goals         ERROR    ``die_area_um2`` met (54,869 um2); the bench's
                          figure is measured only when the bench runs
   ============  =======  ==================================================

The ``rtl`` check now pairs every register: 447 of 69,369 compare points
rest on 20,000 random cycles rather than a proof. The slew misses are new:
they sit on the lane pointer's fanout buffers, where global-route repair saw
two on its estimates, and the routed ECO's ``repair_design`` reads the
extraction. The project's own checks on R5: scan shift 16 passed and 0
failed, the four-state reset check 24 of 24, the floorplan check 0 failed,
the index-lane loop +266.4 ps into the decision registers and +15.1 ps out
of them, and the power ratios 4.1% idle and 38.1% quarter load
(estimates on the abstract SRAM views). ``make handoff`` wrote every view;
the Liberty models missed the 5 ps tolerance on one arc, the result output's
clock-to-output (5.25 ps at SS, 5.51 ps at FF), and every other check
passed.

8. Not run
==========

The routed ECO did not run on R5 (section 1), so the setup and hold misses
above stand. The sign-off command ran only the items listed in section 7;
its DRC, LVS, routing, antenna, IR, power, crossings, gatesim, bench,
mutants, coverage and timing-exception items did not run on R5's database,
and no whole run was recorded. The leaf-order re-stitch ran on a scratch copy
only.

.. ----------------------------------------------------------------------------
.. r12_register_leaves.rst
.. Runs R12a and R12b: the clock pin slew miss of R11d read out and fixed
.. ----------------------------------------------------------------------------

==================================================
Runs R12a and R12b: register leaves and clock slew
==================================================

1. What ran
===========

The sign-off command on R11d failed ``clocks``: 9 of 22,641 register clock
pins over 60 ps of slew at TT, the worst 71.2 ps at
``u_index_control/done_cost_y[3]_reg/CLK`` (R11d's record). R11d's build
folder was not kept on this machine, so the flow ran again in a development
folder from synthesis.

- R12a: synthesis to the clock tree stage of ``7d240c1`` (the flow of R11d
  with one settings comment changed). Its clock tree stage repeats R11's
  exactly: 1,418 hold buffers and setup +9.8 ps at SS on the placement
  estimate, as in R11b, so the placement is R10's and the tree is the one
  that R11d routed. Its global route was stopped for the fix below.
- R12b: the clock tree stage onward of ``03749a3``, on R12a's placement.
  The stages before the clock tree were not run again: their inputs differ
  from ``7d240c1`` only in ``flow/settings.tcl``, by a setting that only the
  clock tree stage reads, and their outputs were kept (a development build).

A clean clone of ``59a9581`` (flow as ``03749a3``), built with ``make cts``
in an empty build folder on this machine, repeats R12b byte for byte from
synthesis through the clock tree stage: the SHA-256 of the synthesis
netlist and of every database from the floorplan to ``6_1_cts.odb`` equals
R12b's. So the stages that R12b kept from ``7d240c1`` are the ones that a
clean build of ``03749a3`` makes.

The read-out is ``make leaf-slew`` (``flow/leaf_slew.tcl``): for each net
into register clock pins, its driver, its loads, the span of its loads
(width plus height) and the worst slew at its register clock pins at TT,
from the kit's TT Liberty. It judges nothing; the sign-off command judges
the limit.

2. Cause
========

On R12a's clock tree, at TT on the placement estimate, the worst net is the
leaf buffer that drives ``done_cost_y[3]_reg``::

   # leaf_slew: 6_1_cts_r12a, TT, placement estimate
   # 22641 register clock pins on 1628 nets
   # slew ps  net                                  driver                 loads  regs  span um  worst pin
     56.5 clknet_leaf_14_core_work_clk_regs        BUFx16f_ASAP7_75t_SL    37    30    105.0  u_index_control/done_cost_y[3]_reg/CLK
     47.7 clknet_leaf_10_core_work_clk_regs        BUFx16f_ASAP7_75t_SL    31    30     79.3  u_rank_table/read_value_q[8]_reg/CLK
     44.5 clknet_leaf_16_core_work_clk_regs        BUFx16f_ASAP7_75t_SL    33    30     70.6  u_index_control/source_back[0]_reg/CLK
     43.7 u_rank_table\/g_entry\[265\].entry_clk   ICGx2_ASAP7_75t_SL      12    12     17.7  u_rank_table/entry[1017]_reg/CLK

Besides its 30 registers of ``u_index_control`` and ``u_cache``, that leaf
buffer drives seven ICGx1 clones of the index lanes' gates, up to 40 um
away (x from 192.5 to 268.1 um), which the leaf balance hung on it: every
tree buffer, the leaf buffers included, was a tap that an early leaf could
move to. Their wire and pins stretched the registers' net. Three more leaf
buffers drive 30 registers across 70 to 79 um, because the tree builder
clusters up to 30 sinks within its 50 um diameter; the worst of them,
47.7 ps on the estimate, is close to the limit once extracted: R11d's
sign-off figure on the first leaf, 71.2 ps, lies 14.7 ps above this
estimate. The clock gates'
groups, sized by load since R10, stay at 43.7 ps or less.

3. Fix
======

``03749a3`` changes the clock tree stage in two ways.

- A tap of the leaf balance, and of the SRAM gates, is a tree buffer that
  drives no register clock pin itself.
- Before the late leaves are branched, a leaf buffer below the trunk gate
  whose registers span more than 60 um (width plus height) is cut at the
  widest gap between them until each part fits, and each part gets a copy
  of the leaf buffer on the same parent, at the part's centre, as the free
  leaves have had since R7. On R12a's tree that splits five leaves and adds
  six drivers.

4. Figures
==========

At TT on the placement estimate (``make leaf-slew``):

.. table::

   ===============================  ==============  ==============  ==============
   Figure                           R12a tree       R12b tree       R12b global
                                                                    route
   ===============================  ==============  ==============  ==============
   Worst register clock pin (ps)    56.5            43.7            45.3
   Worst register leaf (ps)         56.5            38.2            38.4
   Nets over 40 ps                  106             101             104
   ===============================  ==============  ==============  ==============

The worst nets of R12b are clock gate groups (``u_index_1/lane_clk_clone28``,
4 registers on ICGx1 across 20.7 um, 45.3 ps at global route), the kind
that R10's extraction kept at 53.2 ps or less. The worst register leaf is
the free registers' BUFx24 (9 registers over 9.5 um, 38.4 ps).

The clock tree stage on R12b: the leaf balance's earliest leaf is 214.6 ps
at SS (R12a: 226.2 ps), since early gates can no longer hang on leaf
buffers; global route's early-leaf stage gives 25 leaf nets delay buffers
(R12a: 13 more than 20 ps ahead before its stop). Setup at the clock tree
stage is +0.4 ps (R12a: +9.8 ps), with 1,475 hold buffers (1,418).

The global-route estimate at SS and FF (``flow/clock_report.tcl`` on the
global-route database):

.. table::

   ====================================  ==========  ==========  ==========  ==========
   Database                              Min (ps)    Max (ps)    Mean (ps)   Skew (ps)
   ====================================  ==========  ==========  ==========  ==========
   R11c global route, SS                 288.1       332.0       310.4       43.9
   R12b global route, SS                 289.0       332.0       310.1       43.1
   R12b global route, FF                 192.0       231.9       208.2       39.9
   ====================================  ==========  ==========  ==========  ==========

The latest sink is still ``u_ahb/ack_q_reg`` at 332.0 ps, one of the nine
free registers of ``u_ahb``, within the 335 ps that the release plan sets
for routing. Global route has 0 overflow, and setup at SS on its estimate
after repair is -17.8 ps, TNS -56.2 ps (R11c: -27.6 ps, -415.2 ps).

Detailed route (9,780 s on 10 threads) ends with 0 router violations.
The flow's extracted timing on it gives setup at SS -28.5 ps (TNS -95.0 ps)
and hold at FF -6.2 ps before the ECO (R10: -28.9 ps and -15.6 ps).
``make leaf-slew`` on its extraction at TT (``LEAF_STAGE=6_3_detail_route``,
``LEAF_SPEF`` its extracted parasitics) gives the worst register clock pin
at 52.1 ps and no net over 60 ps::

   # leaf_slew: 6_3_detail_route, TT, extracted (build/flow/6_3_detail_route.spef)
   # 22641 register clock pins on 1634 nets
   # slew ps  net                                        driver              loads  regs  span um  worst pin
     52.1 u_cache\/g_entry\[4\].entry_clk_clone3     ICGx3_ASAP7_75t_SL     17    17     23.1  u_cache/g_entry[4].left_u_q[55]_reg/CLK
     45.6 u_cache\/g_entry\[1\].entry_clk_clone3     ICGx3_ASAP7_75t_SL     17    17     21.9  u_cache/g_entry[1].left_y_q[40]_reg/CLK
     45.4 u_sequencer\/first_beat_clk_clone6         ICGx5_ASAP7_75t_SL     20    20     28.2  u_sequencer/nbr_above_y[23]_reg/CLK

The worst nets are clock gate groups; no register leaf buffer is among
them. This is the flow's read-out on the detailed route, before the ECO
and route repair; the sign-off command's ``clocks`` check on the final
database decides the limit.

5. ECO, final stage and sign-off run
====================================

The routed ECO (5,970 s) swapped 184 cells' threshold voltage (164 for
hold) and added 60 hold buffers, rerouted 425 nets, and its router went from
727 violations to 21, 12 and 0 without a DRT-1231 stop. The route repair
stage found 0 violations in the ECO's report and passed the database on in
24 s; the final stage took 373 s and the GDS 71 s.

.. table::

   ===============================  ==============  ==============
   Figure                           Before the ECO  Final
   ===============================  ==============  ==============
   Setup at SS (ps)                 -28.5           +3.8
   TNS at SS (ps)                   -95.0           0
   Hold at SS (ps)                  +0.1            +25.7
   Hold at FF (ps)                  -6.2            +7.7
   Router violations                0               0
   ===============================  ==============  ==============

The final clock report (``make final-clock-report``, extracted) passes every
limit:

.. table::

   ====================================  ==========  ==========  ==========  ==========
   Corner, core_clk, every sink          Min (ps)    Max (ps)    Mean (ps)   Skew (ps)
   ====================================  ==========  ==========  ==========  ==========
   SS (22,573 sinks)                     280.5       328.2       303.8       47.7
   FF                                    187.4       232.2       208.2       44.8
   ====================================  ==========  ==========  ==========  ==========

The latest sink at SS is ``u_rank_table/entry[532]_reg/CLK`` (328.2 ps), 21.8 ps
inside the 350 ps limit; at FF ``u_rank_table/entry[1567]_reg/CLK``
(232.2 ps). The SLVT share is 15.8% of 127,534 cells.

The sign-off command on R12b's final database (``signoff run
signoff/madoc_pal.toml -j 8 --record``, 4,051 s, with both rows of the
pending list still in place) passed 27 checks and failed one, ``clocks``,
on its item ``pending/slew/*`` alone: "nothing fails under the pending row
madoc_pal:clocks:slew/*: remove the row". Its slew items give 52.082 ps at
TT at ``u_cache/g_entry[4].left_u_q[55]_reg/CLK``, 0 of 22,641 register
clock pins over 60 ps. Its own figures: setup +3.781 ps at SS, hold
+25.7 ps at SS, +16.6 ps at TT and +7.8 ps at FF, core port skew 22.5 ps
at SS against 55.6 ps, IR drop 2.20% on VDD, power 46.27 mW at TT on the
workload. It wrote its 14 recorded figures to ``runs/signoff.csv``. Both
rows were then taken out of the pending list: the slew row as the command
asks, and the insertion row because the final clock report passes at SS
and FF on a clean route. The command was then run again on R12b with the
empty pending list (``--out build/signoff_empty``, 3,862 s) and gave SIGNOFF
PASS: 29 passed, ``record`` 16 of 16 against the renewed file. The layout
picture is ``images/r12b_routed.png``.

6. Still open
=============

- R12b is a development run (its stages before the clock tree were kept
  from ``7d240c1``, although a clean clone repeats them byte for byte), so
  it is not the release run of release 1.1.
- This machine runs the flow about twice as slowly as the one of R10 and
  R11 (synthesis 501 s against 244 s, global placement 1,424 s against
  732 s, clock tree 2,255 s against 869 s).

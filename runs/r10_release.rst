.. ----------------------------------------------------------------------------
.. r10_release.rst
.. Run R10, the release run: a clean checkout to GDS, sign-off and hand-off
.. ----------------------------------------------------------------------------

==================================================
Run R10: release run from a clean checkout
==================================================

1. What ran
===========

R10 is the release run of release 1.0. A fresh clone of ``171a0a9`` with an
empty build folder ran ``make signoff THREADS=8`` (every stage from
synthesis to GDS, the sign-off command and the project's own checks) and
``make handoff THREADS=8``, which ran beside the sign-off command once the
GDS was written, and ``make picture``. The RTL is the frozen ``eef449e``. Before the
sign-off command started, the clone took ``d0fb8ac``, which changes only
``signoff/pending`` (the clock pin slew row goes, see section 3) and the
specification's paragraph on clock gate sizes; the flow
stages had all been built by then and no flow input differs between the two
commits. The commits after ``d0fb8ac`` change only the README, ``doc/``,
``runs/`` and the text of the pending insertion row.

``171a0a9`` holds two flow changes against R9:

- The clock tree stage sizes each clock gate by its load: the register count
  plus one register for each 3 um of the group's span (width plus height of
  its registers' box), on ICGx1 up to 11, ICGx2 up to 18, ICGx3 up to 26 and
  ICGx5 above. The weights come from a least-squares fit over R9's 1,580
  leaf gates of the slew at TT on the extracted wires, which grew by 3.5,
  2.7, 2.0 and 1.1 ps per register and by 1.10, 0.68, 0.62 and 0.48 ps per
  um of span on ICGx1, x2, x3 and x5. R9 sized by count alone, and six
  registers 35.5 um apart on ICGx1 took 72.3 ps.
- After global placement, each output port's buffer moves to its pin, and
  detailed placement legalizes it. R9's output buffers were a median
  15.2 um and up to 62.6 um from their pins, and the wire behind
  ``output334`` made the Liberty model's ``res_tdata[0]`` clock-to-output
  5.07 ps short of the block's own.

2. Flow
=======

.. table::

   ==================  ==========  ============================================
   Stage               Time (s)    Figures
   ==================  ==========  ============================================
   synthesis           244         127,100 cells
   floorplan, PDN      15, 109
   global placement    732         setup SS -3.0 ps; 102 output buffers moved
                                   1,641.8 um in all to their pins
   resize, detail      65, 48      setup SS -12.7 ps
   scan stitch         9
   clock tree          869         gates: 174 ICGx1 (8 of them SRAM gates,
                                   resized later), 488 ICGx2, 780 ICGx3,
                                   145 ICGx5; 2,291 hold buffers; setup
                                   +9.0 ps
   global route        702         setup SS -25.1 ps (TNS -542.8), 0 overflow
   detailed route      3,979       0 violations, setup SS -28.9 ps
                                   (TNS -46.0), hold FF -15.6 ps
   routed ECO          3,769       see below
   final, GDS          197, 26     setup SS +6.7 ps
   ==================  ==========  ============================================

R9 had 1,382 hold buffers at the clock tree stage on the same placement;
with the new gate sizes the stage's hold repair added 909 more (2,251
endpoints under its margin against R9's 2,288; which paths took the extra
cells was not read out). The detailed route's hold at FF came out at
-15.6 ps (R9: -3.64 ps).

Routed ECO
----------

::

   6_4_eco: setup -28.9 ps, hold -15.6 ps, 0 slew misses before
   [INFO RSZ-0051] Resized 25 instances: 0 up, 0 up match, 0 down, 25 VT
   6_4_eco: 211 Vt swaps (195 for hold), setup 6.8 ps, hold -5.7 ps after them
   6_4_eco: 35 cells added, 0 resized, 211 Vt swaps, 70 nets changed, 525 neighboring nets, 595 nets rerouted
   6_4_eco: cells added by master: HB4xp67_ASAP7_75t_R 35
   6_4_eco: 0 DRC violations

The swaps left two hold paths under zero, each with every cell already on
RVT, the slowest flavor (a probe of the swap phase on the same database):
a scan hop from ``u_index_2/square_error[6][11]`` into
``u_index_2/luma_half[2][4]`` SI (-5.74 ps) and a path from
``u_rank_table/entry[1365]`` through one OAI21 into
``u_rank_table/slice_y_q[177]`` D (-3.73 ps). The stage's cell-adding part
then ran for the first time to the end: hold repair added 35 delay cells
(HB4xp67) at the 8 ps margin, and 596 nets lost their wires and were
rerouted. The first router attempt stopped with DRT-1231 on
``u_rank_table/entry[473]_reg/SE``, whose net then lost its wires too; the
second ended clean (1,906 violations after the first pass, then 136, 36,
1, 1 and 0).

.. table::

   ==================  ==========  ==========
   Figure (ps)         before      after
   ==================  ==========  ==========
   setup WNS SS        -28.9       +6.7
   setup TNS SS        -46.0       0.0
   hold WNS SS         +20.6       +25.0
   hold WNS FF         -15.6       +5.8
   hold TNS FF         -168.6      0.0
   cells added                     35
   Vt swaps                        211
   nets rerouted                   596
   DRC violations                  0
   ==================  ==========  ==========

The ECO took 3,769 s; the second router attempt took 2,178 s, and the
router's peak was 27.7 GB.

3. Sign-off
===========

Before the sign-off command started, an own probe read the ECO database
with its extracted SPEF at TT and found every gated register clock pin at
52.3 ps or less, so the pending row for clock pin slew, written for R9's
72.3 ps, was removed (``d0fb8ac``). The sign-off command then ran whole, in
2,255 s at eight jobs:

::

   SIGNOFF PASS madoc_pal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. table::

   ==============  ==========  ==========  ==========
   Figure (ps)     SS          TT          FF
   ==============  ==========  ==========  ==========
   setup, func     +6.7        +194.0      +256.8
   hold, func      +25.0       +16.3       +5.6
   output hold     +88.9       +56.7       +38.2
   ==============  ==========  ==========  ==========

- ``slack``: the worst setup path runs from ``u_cache/read_pointer[0]`` into
  ``u_cache/cache_flags[1][2]``; the worst hold at FF from ``smp_tdata[1]``
  into ``u_loader/wr_data[1]``.
- ``clocks``: clock pin slew 53.2 ps at TT against 60 ps
  (``u_source/mm_bank_q[1]_reg/CLK``), 0 of 22,641 pins over; port skew
  43.0 ps at SS against 55.6 ps.
- ``electrical``: 0 pins over; worst slew 318.8 ps at FF against 320 ps,
  worst load 14.2 fF against 23.0 fF.
- ``ir``: 2.16% (15.1 mV) on VDD, 1.82% on VSS, ideal supplies on the M9
  pins.
- ``power``: 46.11 mW at TT on the workload (estimate, abstract SRAM views).
- ``mutants``: 28 of 30 (93.3%), control 19 of 20 (95%); ``coverage``:
  lines 100%, branches 99.4% (684 of 688).
- ``rtl``: 7 of 7 items; 443 of 69,369 compare points rest on 20,000 random
  cycles. ``equiv`` 6 of 6, ``gatesim`` 24 of 24, ``bench`` 16 of 16.
- ``drc`` 3 of 3 (0 violations; the deck ran on 116 of the die's 580
  windows, as the command draws them), ``lvs`` 7 of 7, ``routing`` 6 of 6.
- ``size``: 127,551 placed cells, 117,907 without buffers and ties.
- ``record``: 16 of 16 within 2% of ``runs/signoff.csv``, which holds R9's
  figures (setup 0.003225 ns and hold 0.001779 ns recorded; R10 gives
  0.006702 ns and 0.005578 ns, within the 0.0222 ns band).

The project's own items:

::

   signoff-run      pass
   clock-report     pass
   scan-shift       pass     16 passed, 0 failed (chains 0 to 6 of 3,223 flops, chain 7 of 74)
   reset-x          pass     24 passed, 0 failed
   check-floorplan  pass     0 failed
   power            pass     idle 4.2%, quarter load 38.2% of full-load standard-cell power

``make signoff`` took 14,581 s (4 h 3 min) from the empty build folder, and
reported ``signoff: all 6 items passed``. The power runs at TT on the final
netlist with its extracted wires (``tests/power``; every figure with an
SRAM in it is an estimate, since the SRAM views are abstract):

::

   Run        Load           Total (mW)   Std cells (mW)   Macros (mW)
   workload   full load        30.406*           27.211        3.194*
   idle       idle              2.172*            1.140        1.031*
   quarter    quarter load     11.950*           10.401        1.549*

The clock report (``flow/clock_report.tcl``, extracted, each corner in a
session of its own):

::

   corner   clock  sinks        count   min_ps   max_ps  mean_ps  skew_ps
   SS       core_clk register     22565    299.2    364.0    321.1     64.9
   SS       core_clk macro            8    291.5    333.2    315.7     41.7
   SS       core_clk every        22573    291.5    364.0    321.1     72.5
   FF       core_clk every        22573    198.7    261.6    220.1     63.0
   SLVT share 15.8 % of 127551 cells

Insertion at SS is 364.0 ps against 350 ps (R9: 362.8 ps), so the target
stays open under its pending row; skew is met at both corners. The latest
sink is ``u_loader/wr_data[68]_reg``, one of two registers on an ICGx1
clone of the loader's beat gate (``u_loader/u_beat_gate/u_icg_clone8``),
which already came latest on the clock tree stage's placement estimate
(376.0 ps, where R9's latest was 371.1 ps behind an index lane's ICGx1).

4. Hand-off views
=================

``make handoff THREADS=8`` took 756 s and wrote and checked every view
(``build/handoff/summary.txt``, step lines):

::

   step             verdict            time   views
   write-views      pass               21 s   madoc_pal.gds madoc_pal.lef madoc_pal.v madoc_pal.lvs.v madoc_pal_SS.spef madoc_pal_FF.spef madoc_pal_TT.spef
   write-sdc-func   pass              146 s   madoc_pal_func.sdc
   write-sdc-shift  pass              112 s   madoc_pal_shift.sdc
   write-lib-SS     pass              115 s   madoc_pal_SS.lib
   write-lib-FF     pass              128 s   madoc_pal_FF.lib
   check-gds        pass                8 s   madoc_pal.gds against the database
   check-lef        pass                3 s   madoc_pal.lef with the technology LEF against the database and netlists
   check-netlist    pass                4 s   madoc_pal.v and madoc_pal.lvs.v against the database
   check-spef       pass               75 s   madoc_pal_SS.spef madoc_pal_FF.spef madoc_pal_TT.spef on madoc_pal.v in OpenSTA
   check-sdc-func   pass               74 s   madoc_pal_func.sdc WNS in OpenSTA against the block
   check-sdc-shift  pass               69 s   madoc_pal_shift.sdc WNS in OpenSTA against the block
   check-lib-SS     pass                0 s   madoc_pal_SS.lib arcs in OpenSTA against the block
   check-lib-FF     pass                0 s   madoc_pal_FF.lib arcs in OpenSTA against the block
   handoff: every view written and checked

Every Liberty arc now agrees with the block within 0.5 ps at SS and FF, the
result clock-to-output included (``res_tdata[0]``: 507.47 ps in the block,
506.99 ps in the model at SS; R9: -5.07 ps). The standalone SDCs give the
block's own WNS within 0.01 ps (func: setup +6.70 ps and hold +24.97 ps at
SS, hold +5.84 ps at FF). The models' earliest outputs are optimistic for a
chip's hold check by up to 25.6 ps at SS and 14.2 ps at FF, as noted in the
integration notes.

The index-lane loop report on the final database (``make
final-loop-report``, 97 s, extracted, SS) gives +235.5 ps into the decision
registers (``u_index_3/near_cost[3]`` into ``decision[0]``) and +30.6 ps out
of them (``u_index_0/decision[2]`` into ``near_cost[6]``); R5 gave +266.4 ps
and +15.1 ps.

5. Still open
=============

- Insertion at SS, 364.0 ps against 350 ps, after three attempts (runs R4b,
  R5 and R6) and this run's gate sizes.
- Setup closes at +6.7 ps with the palette sort queue's pointer fanout
  unchanged in the frozen RTL; R10's worst setup path is now in the cache
  coder.
- The release run applied the pending list's change after its flow stages
  had run and before its sign-off command started, from a commit that
  changes only that list.

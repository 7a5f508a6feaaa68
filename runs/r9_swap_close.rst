.. ----------------------------------------------------------------------------
.. r9_swap_close.rst
.. Run R9, routed ECO by Vt swaps to a final database, and its sign-off
.. ----------------------------------------------------------------------------

==================================================
Run R9: routed ECO by Vt swaps, final and sign-off
==================================================

1. Route
========

R9 ran ``make route THREADS=8`` into an empty build folder at commit
``75bf48c``, whose flow up to detailed routing is that of ``1f19e1a`` (R8).
It gave R8's figures to the tenth of a picosecond.

.. table::

   ==================  ==========  ============================================
   Stage               Time (s)    Figures
   ==================  ==========  ============================================
   synthesis           220
   floorplan, PDN      16, 86
   global placement    720
   resize, detail      67, 45
   scan stitch         9
   clock tree          840
   global route        671         setup SS -21.9 ps (TNS -365.1), 0 overflow
   detailed route      3,839       0 violations, setup SS -21.3 ps (TNS -305.5)
   ==================  ==========  ============================================

The detailed route took 3,839 s against R8's 3,481 s, since probes of the
ECO ran beside it on four threads.

2. Why the ECO's hold phase crashed
===================================

A copy of the ECO's swap phase ran under gdb on R9's global-route database
(placement estimates) while the detailed route ran. It ended with an
assertion in ``sta::Path::prevArc``, called from ``PathExpanded`` through
``get_property $path points``, on the second path of the hold loop. The
loop had asked for a pin's ``slack_max`` between the first path and the
second; that query updates the timing after the setup swaps and frees the
path ends that ``find_timing_paths`` returned. A second probe that first
invalidated all arrivals ended with signal 11 in ``getProperty(PathEnd*)``,
the same cause one step earlier.

The fix (``f274774``) reads each batch of paths out to cell names before any
other timing query. The same probe then ran to the end: 566 hold swaps in
48 s with setup unchanged.

Two more faults were found on the way:

- The order of the slower flavors was SLVT to RVT and RVT to LVT. The kit's
  SS INVx11 rises in 6.7 ps as SLVT, 8.0 ps as LVT and 9.9 ps as RVT at its
  smallest slew and load, so the order is SLVT, LVT, RVT (``f274774``).
- A register took a slower flavor only with hold slack of its own past the
  margin, but its own slack included its output, which carries the very path
  being mended. Only the register's inputs count now, and they must keep
  10 ps, the most that the kit's slower SDFHx1 adds to its D hold time at FF
  (``2033265``). With the first rule three endpoints kept missing hold
  (worst -3.64 ps, a scan hop ``u_rank_table/entry[2128]`` QN into
  ``entry[1435]`` SI, whose launching flop had 12.8 ps at its own inputs),
  so the stage went on to add 64 hold cells and reroute 1,162 nets, and it
  was stopped in the router's first pass. The kit's SDFHx1 QN is 6 to 7 ps
  later at FF as RVT than as LVT.

3. Routed ECO and final
=======================

``make eco final gds final-clock-report THREADS=8`` at ``2033265`` on R9's
routed database. The stages before the ECO did not rerun: the only changed
settings are read by the ECO alone, so their input digests were dated back
to their outputs by hand.

::

   6_4_eco: setup -21.3 ps, hold -3.6 ps, 0 slew misses before
   [INFO RSZ-0051] Resized 30 instances: 0 up, 0 up match, 0 down, 30 VT
   6_4_eco: worst slack from the STA's own figure: setup 3.2 ps, hold 5.7 ps
   6_4_eco: 123 Vt swaps (99 for hold), setup 3.2 ps, hold 5.7 ps after them

.. table::

   ==================  ==========  ==========
   Figure (ps)         before      after
   ==================  ==========  ==========
   setup WNS SS        -21.3       +3.2
   setup TNS SS        -305.5      0.0
   hold WNS SS         +13.4       +13.4
   hold WNS FF         -3.6        +5.7
   hold TNS FF         -4.1        0.0
   cells added                     0
   Vt swaps                        123
   nets rerouted                   0
   ==================  ==========  ==========

The stage took 341 s; no wire changed, so the routed database's wires and
its extraction stand. The final stage took 188 s and the GDS 25 s; the
final stage gives setup +3.2 ps at SS.

The final clock report (``flow/clock_report.tcl``, extracted, each corner
in a session of its own):

::

   corner   clock  sinks        count   min_ps   max_ps  mean_ps  skew_ps
   SS       core_clk register     22565    299.1    362.8    321.3     63.7
   SS       core_clk macro            8    290.5    332.9    312.2     42.3
   SS       core_clk every        22573    290.5    362.8    321.3     72.2
   FF       core_clk every        22573    198.4    261.2    220.3     62.7
   SLVT share 15.8 % of 127432 cells

Insertion at SS stays at 362.8 ps against 350 ps (R5: 362.7 ps); skew is
met at both corners.

4. Hand-off views
=================

``make handoff`` on R9's final database wrote every view. Every check passed
but the Liberty models' result clock-to-output arc:

::

   FAIL  result_output        res_tdata[0]    474.28 ps    469.21 ps    -5.07 ps   (SS)
   FAIL  result_output        res_tdata[0]    299.16 ps    293.87 ps    -5.29 ps   (FF)

The other arcs agree within 0.7 ps, and the standalone SDCs give the block's
own WNS (setup +3.23 ps, hold +5.66 ps at SS; hold +1.82 ps at FF in
OpenSTA with the hand-off SPEF). The block's path ends in 17.0 ps of wire
from the output buffer ``output334`` (BUFx2) to the port at SS, which the
model's output table, indexed by the load outside the block, does not carry
in full. The output buffer sits far from its pin; placing it at the pin
would shorten the wire, which needs a new placement.

5. Sign-off
===========

``make signoff THREADS=8`` ran on R9's final database at ``2033265`` (the
stages were up to date, so it built only the placement maps and the clock
tree report). The sign-off command took 2,207 s at eight jobs:

::

   FAIL  electrical   13 of 14 items passed, 733 s
           fail pending/slew/*: nothing fails under the pending row madoc_pal:electrical:slew/*: remove the row
   FAIL  slack        42 of 44 items passed, 739 s
           fail pending/setup/func/SS: nothing fails under the pending row madoc_pal:slack:setup/func/SS: remove the row
           fail pending/hold/*: nothing fails under the pending row madoc_pal:slack:hold/*: remove the row
   OPEN  clocks       14 of 16 items passed, 1383 s
           fail slew/func/TT: 72.312 ps (at most 60), u_centroid/count_slot_reg/CLK; 6 of 22641 pins over
           fail slew/shift/TT: 72.312 ps (at most 60), u_centroid/count_slot_reg/CLK; 6 of 22641 pins over
   FAIL  record       15 of 16 items passed, 0 s
           fail hold_slack_ns: 0.001779, recorded as -0.056395 (within 0.0222)
   SIGNOFF FAIL madoc_pal (not signed off): 25 passed; failed: slack, electrical, record; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, placement, size, structure, grid, design,
bench (16 of 16), crossings, coverage (lines 100%, branches 99.4%), equiv,
lvs, parasitics, corners, macros, power (46.13 mW at TT), exceptions,
constrained, sdc, ir (2.03% on VDD, 1.82% on VSS), gatesim (24 of 24),
routing, drc, rtl (454 of 69,369 compare points on random cycles) and
mutants (28 of 30, control 19 of 20), and the goals. The slack items give:

.. table::

   ==============  ==========  ==========  ==========
   Figure (ps)     SS          TT          FF
   ==============  ==========  ==========  ==========
   setup, func     +3.2        +181.2      +244.1
   hold, func      +6.1        +8.8        +1.8
   output hold     +81.9       +49.6       +29.7
   ==============  ==========  ==========  ==========

The worst setup path runs from ``u_palette/fmt_pointer[1]`` into
``u_formatter/res_tdata[54]``; the worst hold at FF from ``smp_tlast`` into
``u_loader/discard_q``. Electrical has no pin over its limits (worst slew
303.2 ps at FF against 320 ps).

The three pending rows that no longer fail were removed. The clocks row was
renewed: the worst pin hangs on the centroid unit's holding-register gate,
an ICGx1 with six register clock pins on its output. The project's own
items all passed: the clock report, the scan shift simulation on the routed
netlist (16 passed, 0 failed; chains 0 to 6 of 3,223 flops and chain 7 of
74), the four-state reset check (24 of 24), the floorplan check (0 failed)
and the power runs (idle 4.2%, quarter load 38.2% of full-load standard-cell
power; estimates, abstract SRAM views).

A second, partial run (``--only slack,electrical,clocks,record --record``,
1,145 s) on the same database with the pending list renewed gave:

::

   PASS  electrical   13 of 13 items passed, 501 s
   PASS  slack        42 of 42 items passed, 503 s
   OPEN  clocks       14 of 16 items passed, 1145 s
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL madoc_pal (not signed off): 2 passed; open: clocks; not applicable: record; ...

The three slack figures in ``runs/signoff.csv`` are R9's now; the other
figures of the whole run were within 2% of the file. With the renewed
pending list, the whole run's one failing check outside ``record`` is
``clocks``, which is open under its row; the whole run has not been repeated
to show the ``SIGNOFF OPEN`` verdict.

6. Still open
=============

- Clock pin slew at TT on 6 pins behind the centroid unit's ICGx1 holding
  gate (72.3 ps against 60 ps). The clock tree stage sizes a gate by its
  register count alone (six or fewer on ICGx1), not by the span of its
  wire; sizing by both needs a new clock tree, route and ECO.
- Insertion at SS, 362.8 ps against 350 ps.
- The Liberty result clock-to-output arc, 5.07 ps and 5.29 ps against the
  5 ps tolerance, from the 17.0 ps port wire behind ``output334``.
- The rerouting part of the ECO has not finished on any database.
- The release run from a clean checkout has not been made.

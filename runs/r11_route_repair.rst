.. ----------------------------------------------------------------------------
.. r11_route_repair.rst
.. Run R11d: repair of the routed ECO's router violations
.. ----------------------------------------------------------------------------

==================================================
Run R11d: repair of the routed ECO's router violations
==================================================

1. Cause
========

R11's routed ECO ended with 112 router violations (80 of the router's type
Recheck, 13 shorts, 10 end-of-line keep-outs and 9 spacing violations on M2
and M3), most of them in the rank table beside clock nets and new hold
buffers. Its log shows how it got there. The router's first run stopped at
the start of its third pass with DRT-1231, the ECO removed that net's wires
and started the router again in the same OpenROAD session, and the second
run went from 2,731 violations to 225, 141 and 112 in its first four passes
and then stayed at 112 for the remaining 60 passes, each of which took under
a second.

::

   [INFO DRT-0199]   Number of violations = 112.
   [ERROR DRT-1231] Pin u_array\/g_lane\[3\].u_lane\/square_a_q\[7\]\[6\]_reg/D does not have access point
   6_4_eco: wires of _004354_ removed for u_array\/g_lane\[3\].u_lane\/square_a_q\[7\]\[6\]_reg/D
   ...
   [INFO DRT-0199]   Number of violations = 112.        (passes 4 to 63, 0 s each)

The router raises DRT-1231 when none of a pin's access points lies inside
the box that one of its workers routes, which depends on the worker grid of
each pass, so the same pin can pass in one pass and stop the router in the
next. A first try of the new stage (flow ``8c90599`` with every router run in
one session) repeated the stall. Its first run stopped on
``u_rank_table/entry[1160]_reg/D``, its second on
``u_rank_table/entry[4085]_reg/D``, and its third ran from 5,227 violations
to 443, 325 and 205, after which it stayed at 205 for 60 passes of under a
second each. That try was stopped.

2. Fix
======

A new stage after the routed ECO, ``6_5_route_repair``, reads the ECO's
database and router report. For each violation it removes the wires of the
nets that the violation names, of every net with a shape within 0.5 um of
its box and of the nets of every cell that meets that box, and routes them
again. Every router run has an OpenROAD process of its own. A run that the
router stops with DRT-1231 ends with exit code 4, and make starts the next
one from the same database with that pin's net unrouted as well. A round
that leaves violations ends the same way, and the next round starts from
its database. The stage allows five router runs in all and passes a clean
database on unchanged. The final stage reads its database.

3. Figures
==========

R11d ran in the development folder of R11, on R11's routed ECO database
(flow ``8c90599``; the stages before it are R11's). The router runs are
listed below.

.. table::

   ====  =========================  ============  ================================================================
   Run   Violations in, rerouted    Time (s)      End
   ====  =========================  ============  ================================================================
   1     112, 1,129 nets            3,342         DRT-1231 on ``u_rank_table/entry[1160]_reg/D`` at the start of pass 3
   2     112, 1,130 nets            3,148         0 violations after 6 passes (3,728, 148, 60, 11, 4, 0)
   ====  =========================  ============  ================================================================

The second run, a fresh process with ``net11964`` unrouted as well, passed
its third pass and reached 0 violations in its sixth, so the stage took
6,490 s. Its first run stopped on the same pin as the in-session try, which
had rerouted the nets within 1.0 um rather than 0.5 um, and a fresh process
passed that pin once its net was unrouted from the start.

The final stage on the repaired database gives the figures below, from the
flow's own extracted timing (the sign-off command's figures are in its
record, ``runs/signoff.csv``, when that run is listed in the runs table).

.. table::

   ===============================  ==============  ==============
   Figure                           R11             R11d
   ===============================  ==============  ==============
   Router violations                112             0
   Setup at SS (ps)                 +3.4            +3.4
   Hold at SS (ps)                  +20.6           +20.6
   Hold at FF (ps)                  +6.6            +3.1
   Core insertion SS / FF (ps)      334.1 / 244.0   334.1 / 244.0
   Core skew SS / FF (ps)           54.0 / 53.5     54.1 / 53.5
   SLVT share                       15.8%           15.8%
   ===============================  ==============  ==============

The final clock report passes every limit at SS and FF. The layout picture
of R11d is ``images/r11d_routed.png``.

4. Still open
=============

- Each stop on DRT-1231 costs a whole router run (3,342 s here), and the
  ECO's own router still restarts in its session, which is what stalls. A
  release run with both stops as here takes about 1 h 50 min more than R10.
- R11d is a development run (R11's stages up to the ECO, from R10's
  placement), so it is not the release run of release 1.1.
- The sign-off command on R11d (without ``--record`` kept, since the run
  does not close the release) passed 27 checks and failed ``clocks``: 9 of
  22,641 register clock pins over 60 ps at TT, worst 71.2 ps at
  ``u_index_control/done_cost_y[3]_reg/CLK``. Setup slack was +3.4 ps and
  hold slack +3.1 ps in its own figures.
- The hand-off views, the scan shift simulation, the four-state reset check,
  the floorplan check and the power ratios were not run on R11d.
- The nine free registers of ``u_ahb`` still land about 20 ps after the
  median at the clock tree stage (cause not found).

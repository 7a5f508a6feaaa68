.. ----------------------------------------------------------------------------
.. r8_swap_eco.rst
.. Runs R7 and R8, routed ECO by Vt swaps
.. ----------------------------------------------------------------------------

====================================
Runs R7 and R8: routed ECO by swaps
====================================

1. R7, global-route slew margin and the rerouting ECO
======================================================

R7 took the frozen RTL (``eef449e``) through R7's clock tree (flow
``4f33642``) and global and detailed routing at flow ``8c099b6``, where
global-route repair aims 20% under the slew limit. Its databases and logs
were lost with the machine that ran them, so the figures below are those
written down while it ran, and R8 (section 2) repeats its route exactly.

.. table::

   ===================  =============  ==========================================
   Stage                Setup SS (ps)  Note
   ===================  =============  ==========================================
   global route         -21.9          TNS -365, 0 overflow, 38 hold cells
   detailed route       -21.3          TNS -305.5, 0 violations, hold FF -3.64
   ECO estimate         +5.9           3 moves for setup, 88 hold cells
   ===================  =============  ==========================================

The worst path runs from ``lane_pointer[1]`` of the palette sort queue into
``u_index_3/luma_diff``. The pointer selects one of four 280-bit entries, so
its two low bits drive a buffer tree with a fanout of 84 on its last level
(125 ps), and the slew margin added a BUFx16f load buffer (55 ps). The flow's
view of the extracted slews showed no misses, against 88 to 106 pins in R6.

The first routed ECO (flow ``397c91d``) changed 180 nets and took the wires
off 1,544 nets beside them. The router's first incremental pass over the
whole die took 50 minutes and left 5,174 violations (M2 and M3 shorts, end
of line keep-out), so the stage was stopped. Cells added after routing
cost more in rerouting than they gain, which led to the swap-first ECO.

2. R8, the same route and the swap-first ECO
=============================================

R8 ran ``make`` from synthesis on a new machine at flow ``1f19e1a``, whose
stages up to detailed routing have the same inputs as R7's. It gave the
same figures to the tenth of a picosecond, so routing repeats at eight
threads.

::

   6_2_global_route: setup WNS -21.9 ps, TNS -365.1 ps
   6_3_detail_route: 0 DRC violations
   6_3_detail_route: setup WNS -21.3 ps, TNS -305.5 ps
   6_4_eco: setup -21.3 ps, hold -3.6 ps, 0 slew misses before
   [INFO RSZ-0051] Resized 30 instances: 0 up, 0 up match, 0 down, 30 VT

The stage times were 684 s for global placement, 868 s for the clock tree,
648 s for global routing and 3,481 s for detailed routing.

The ECO's setup phase swapped 30 cells to faster flavors and took setup at
SS from -21.3 ps to +3.2 ps with no cell added and no wire changed. OpenROAD then
ended with signal 11 before the hold phase printed anything, so no ECO database was written and
the final stage, GDS and sign-off did not run on R8. A probe on the routed
database read the first hold path at FF (-3.64 ps), a scan shift hop from
``u_rank_table/entry[2128]_reg/QN`` into ``entry[1435]_reg/SI``, and the
path, pin and slack queries all returned. The one step of the hold phase
that the probe did not take is ``replace_cell``, which here would swap the
launching scan flop itself, so the crash is most likely there. That was not
confirmed.

.. table::

   ==================  ==========  ==========  ==========
   Figure              R6          R8 routed   R8 swaps
   ==================  ==========  ==========  ==========
   Setup SS (ps)       -8.9        -21.3       +3.2
   Hold FF (ps)        -56.4       -3.64       not run
   Slew misses (flow)  88 to 106   0           0
   ==================  ==========  ==========  ==========

3. Still open
=============

- The hold swap phase crashes. The next step is to keep sequential cells
  out of it (a slower driver ahead of the flop, or the flop's fan-in cell)
  and to run it once on R8's routed database.
- No sign-off item ran on R7 or R8, so the pending rows keep R6's and R5's
  figures.
- The pointer fanout that sets the worst path is a structural cause. A copy
  of the low pointer bits per slice of the entry multiplexer would remove a
  buffer level, at the cost of an RTL change and a new run.

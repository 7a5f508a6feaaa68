.. ----------------------------------------------------------------------------
.. r10_clock_readout.rst
.. Read-out of the late core clock sinks of run R10
.. ----------------------------------------------------------------------------

==================================================
Run R10: read-out of the late clock sinks
==================================================

1. What was read
================

Release 1.0 misses core clock insertion at SS: 364.0 ps against 350 ps, with
min 291.5 ps, mean 321.1 ps and skew 72.5 ps over the 22,573 sinks
(``flow/clock_report.tcl``). The read-out below was made on R10's final
database (flow ``171a0a9``) with ``make clock-readout``
(``flow/clock_readout.tcl`` and ``flow/arrival_png.py``), at SS alone and
with R10's extracted SPEF. A latency is taken midway between the early and
late arrival, as the clock report takes it. The stage tables give each pin's
latency, and split the steps into cell delay (input to output of a cell) and
wire delay (driver to load). The same read-out ran on R10's global-route
database with the placement estimate, to measure the estimate's error.

2. Late sinks by unit
=====================

The units with sinks over 340 ps are listed below. Every sink over 350 ps
lies in the loader, the index lanes 0 and 1, the rank table and the
source buffers.

.. table::

   ================  =======  ==========  ==========
   Unit              Sinks    > 340 ps    > 350 ps
   ================  =======  ==========  ==========
   ``u_index_0``     901      40          40
   ``u_index_1``     895      48          48
   ``u_index_2``     1,016    111         0
   ``u_loader``      369      57          16
   ``u_palette``     1,414    2           0
   ``u_rank_table``  5,247    700         24
   ``u_source``      798      48          9
   ================  =======  ==========  ==========

The picture shows each sink at its register or SRAM, from blue at 290 ps
through green (320), yellow (335) and red (350) to white above 360 ps. The
late sinks form two groups: the north strip of the rank table near the top
edge, and the channels between the SRAMs and the west edge, where the
loader and the map slots of index lanes 0 and 1 sit.

.. image:: images/r10_clock_arrival.png

3. Stages of the latest sink
============================

The latest sink is ``u_loader/wr_data[68]_reg``, at (6.6, 58.3) um on the
west edge. Its path is given below, with each cell's delay and the wire into
each stage.

.. table::

   ==================================  ============  ===========  ========  ========
   Stage                               Cell          Latency      Cell      Wire
   ==================================  ============  ===========  ========  ========
   ``clkbuf_0_core_clk`` (pin)         BUFx24        34.2         24.7      9.5
   ``clkbuf_1_0__f_core_clk``          BUFx24        62.2         23.1      4.8
   ``u_work_gate/u_icg`` (trunk)       ICGx5         92.2         25.8      4.3
   ``clkbuf_0_core_work_clk``          BUFx24        122.7        29.7      0.8
   ``clkbuf_1_0_0`` (level 1)          BUFx16f       149.0        21.4      4.9
   ``clkbuf_2_0_0`` (level 2)          BUFx16f       171.7        18.7      3.9
   ``clkbuf_2_0_1`` (level 2)          BUFx16f       195.4        19.8      4.0
   ``clkbuf_3_0_0`` (level 3)          BUFx16f       219.7        20.5      3.7
   ``clkbuf_5_0_0`` (level 5)          BUFx16f       245.1        20.8      4.5
   ``wire14273`` (repeater)            BUFx16f       266.7        19.5      2.1
   ``clkbuf_leaf_10`` (leaf)           BUFx16f       336.5        29.0      40.8
   ``u_beat_gate/u_icg_clone8``        ICGx1         363.3        25.9      0.9
   ``wr_data[68]_reg/CLK``             SDFHx1        364.0        --        0.7
   ==================================  ============  ===========  ========  ========

Cells take 279.0 ps and wires 85.1 ps. Two buffers stand between the clock
pin and the trunk gate for 96 um, and they cost every sink below the trunk
gate 47.8 ps of cell delay. The leaf buffer's input wire takes 40.8 ps, and the
wire into the repeater ahead of it is part of a second long net, so the two
bottom nets of this branch hold 94 ps of wire in the late corner. The slow
input edge also makes the leaf buffer itself 29.0 ps, against about 21 ps
elsewhere in the tree. The rank table's late sinks show the same pattern on
a shorter net: ``u_rank_table/entry[22]_reg`` (353.4 ps) takes 33.6 ps of
wire from ``clkbuf_5_13_0`` to its leaf buffer, and 31.9 ps in that buffer.

4. Bottom level of the tree
===========================

The tree builder's bottom level (level 5, 32 buffers) drives the leaf
buffers, which drive the clock gates. Its nets carry 9 to 21 leaf buffers
each, and nine of them hold more than 20 ps of wire. The 433 leaf nets
below them hold 2.3 ps of wire on average and at most 15.3 ps. The longest
bottom nets are listed below (extracted, SS).

.. table::

   ===================================  =======  ==========  =========  =========
   Net                                  Loads    HPWL (um)   Cell (ps)  Wire (ps)
   ===================================  =======  ==========  =========  =========
   ``clknet_5_1_0_core_work_clk``       10       158.9       21.1       47.5
   ``net14273`` (behind the repeater)   16       130.9       19.5       46.6
   ``clknet_5_13_0_core_work_clk``      18       86.6        27.5       34.0
   ``clknet_5_14_0_core_work_clk``      21       57.0        25.0       31.5
   ``clknet_5_16_0_core_work_clk``      15       94.6        24.0       28.5
   ``clknet_5_7_0_core_work_clk``       11       100.2       23.5       24.4
   ===================================  =======  ==========  =========  =========

The leaf balance moves clock gates, not leaf buffers, and only to a tap
within 60 um, and near the die's edges those taps lie on the same late
nets. R10's clock tree stage ended its leaf balance with the latest register
at 393.9 ps against a median of 346.0 ps (late arrivals on the placement
estimate, both corners loaded).

5. Error of the estimate
========================

Against the placement estimate at global route (clock wires on M7), the
extracted latency of the 22,565 registers is 5.8 ps earlier on average and
lies from 17.3 ps earlier to 14.6 ps later. The sinks that come out later
than the estimate (by up to 14.6 ps) are rank table registers in the north
strip. The late tail comes out early of it, on the long nets: the 148
registers over 350 ps on the estimate all come out 1.3 to 13.7 ps earlier,
and the latest sink by 13.7 ps (377.7 ps on the estimate). The SRAM clock
pins, on branches of their own, lie from 19.4 ps earlier to 14.7 ps later.
Routing is therefore started only with every sink at 335 ps or less on that
estimate.

6. Cause and fix
================

The miss comes from the late tail, and the tail from the long bottom nets of
the tree at the die's edges, behind two buffers that every sink pays for
between the clock pin and the trunk gate. Two changes follow from this
read-out:

- One buffer, beside the pin, drives the 96 um to the trunk gate. On R10's
  clock tree database with the placement estimate, the second buffer's
  removal took every sink 17.5 ps earlier (median 323.6 to 306.1 ps, max
  376.0 to 358.4 ps).
- A leaf buffer whose latest register lands more than 20 ps after the median
  gets a branch of its own from an earlier tap of the tree, with a buffer
  beside the tap and repeaters at most 60 um apart. In trial branches on the
  same database, the loader's leaf went from 387.7 to 335.0 ps and lane 1's
  from 372.0 to 334.0 ps (late arrivals).

Both changes are in the clock tree stage. The run that tested them is
recorded in the runs table.

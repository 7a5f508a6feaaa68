.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the madoc_pal macro
.. ----------------------------------------------------------------------------

==============================
madoc_pal integration notes
==============================

1. The macro
============

madoc_pal is delivered as one flat ASAP7 hard macro with eight SRAM macros
inside. One instance sits in each of the eight encoder pipes, between mode
decision (samples and commands on the west edge), the entropy coder (results
on the east edge) and the fabric's AHB-Lite bus (north edge). The ports,
packets and registers are given in the madoc_pal interface document, and the
floorplan and clocking in the madoc_pal specification, sections 7 and 8.

The views come from the final database of run R14, the layout of the
current RTL, with setup +6.6 ps at SS and hold +5.9 ps at FF after
extraction. The sign-off command gives SIGNOFF PASS on it, and every
target of the project's own is met (see the README and the run records).

2. Outline and pins
===================

The die is 285.82 x 191.97 um (54,869 um2), with the core 2.16 um inside each
edge. The macro is an abstract of class BLOCK. Its pins sit on the die edge,
one track wide, as listed below.

.. table::

   ========  =====  =====  ============================================================
   Edge      Layer  Pins   Contents
   ========  =====  =====  ============================================================
   west      M4     261    samples (lower part) and commands (upper part)
   east      M4     67     results, above the map SRAMs
   north     M5     108    AHB (east half), ``core_clk`` near the centre, ``hclk``,
                           test and scan ports (west half)
   top       M9     2      ``VDD`` and ``VSS`` straps
   ========  =====  =====  ============================================================

The abstract obstructs M1 to M8 over the core, because the macro's own grid
runs on M8 as well, and leaves M9 free outside the supply pins. Chip signals
may therefore cross the macro on M9 only, between its straps.

The views were built and checked for the R0 orientation. A copy mirrored
about the vertical axis (MY) puts the samples and commands on the east edge
and the results on the west, which suits pipes whose data flow runs east to
west. It must be placed on the same site and track grid, and its views are
the same files mirrored by the placer. No other orientation is supported,
because MX and R180 move the AHB and clock pins to the south edge.

3. Supplies
===========

``VDD`` and ``VSS`` are M9 straps 1.6 um wide at a 21.6 um pitch, joined to
M8 straps of the same width and pitch, the first 2.0 um inside the core. The
chip's M9 straps over the macro must coincide with these pins, or its bumps
must land on them.
With ideal supplies at the M9 pins, the macro's own static drop is
1.60% on ``VDD`` and 1.83% on ``VSS`` (run R14, sign-off ``ir``), which
leaves about 1.2% of the 3% per rail to the chip's grid and bumps. That figure takes 2.5 mW for
each 256x128 SRAM and 1.5 mW for each 256x64 SRAM, since the SRAM views carry
no power.

4. Clocks and resets
====================

``core_clk`` runs at 900 MHz and ``hclk`` at 400 MHz, asynchronous to each
other. The macro's core clock lands at its registers and SRAMs as listed
below, with extracted wires. The chip's tree should balance the macro's
``core_clk`` pin against the motion-search and entropy-coder neighbors with
this insertion in mind.

.. table::

   =======  ==============  ==============  ==========
   Corner   Earliest sink   Latest sink     Skew
   =======  ==============  ==============  ==========
   SS       280.8 ps        329.7 ps        48.9 ps
   FF       188.6 ps        238.3 ps        49.7 ps
   =======  ==============  ==============  ==========

The figures come from run R14's extracted database (``flow/clock_report.tcl``),
SRAM clock pins included (estimates, since the SRAM views are typical-only),
against targets of 350 ps of insertion and 80 ps of skew at each corner.
``hclk`` reaches its registers in 99.5 to 103.0 ps at SS. Register clock
pins see at most 46.2 ps of slew at TT (sign-off ``clocks``), against
60 ps.

The core clock passes one block clock gate at the top of the macro's tree.
When the block has no work the whole tree below it stops. ``smp_tvalid`` and
``cmd_valid`` open it combinationally, so a beat offered while it is shut is
taken at the next edge, as with a free clock. Those two inputs are timed
into the gate's enable as well as into registers, within the budgets below.

``core_rst_n`` is released inside the macro through its own synchronizer. The
entropy coder must share the core reset, because a result packet in progress at
a core reset ends without ``res_tlast`` and is never resumed. ``hresetn`` must
be released synchronously to ``hclk``, as AMBA requires, because the AHB front
end takes it directly. Each domain's reset also reaches the other domain
through a synchronizer, and a transfer pending at a core reset completes with
ERROR. Any ratio of the two clocks is allowed with each clock at or below its
nominal frequency.

``core_rst_n`` may assert at any time and must stay low for at least one
``core_clk`` period, and ``hresetn`` for at least two ``hclk`` edges. Inside
the macro, ``core_rst_n`` and ``hresetn`` are each bounded to 1.111 ns from the
pin to the core's synchronizer (``hresetn`` 2.211 ns from the ``hclk`` edge
that launches it, 1.1 ns of which is the AHB input delay outside). The chip
must therefore bring ``hresetn`` to the pin within 1.1 ns of that edge, as any
AHB input, where it asserts it synchronously. The bound keeps an access that
the core end may start on the front end's reset of its request toggle from
writing (specification, section 7.3).

5. Port timing
==============

The budgets below are those the macro was closed to in functional mode,
counted from the mean clock arrival at the macro's port registers. Minimum
delays are 0. The chip's paths to and from the neighbors must fit the rest of
the period.

.. table::

   ======================  =========  ==============  ==============
   Ports                   Clock      Input delay     Output delay
   ======================  =========  ==============  ==============
   ``smp_*``               core_clk   400 ps          500 ps
   ``cmd_*``               core_clk   450 ps          500 ps
   ``res_*``               core_clk   500 ps          500 ps
   AHB ports               hclk       1.1 ns          1.1 ns
   ======================  =========  ==============  ==============

Every input is driven into the macro as from a BUFx4 cell, and every output
drives 10 fF. In shift mode both clocks run at 100 MHz, and the scan inputs
and outputs take 3 ns each (30% of the period).

6. Scan
=======

``test_mode`` and ``scan_en`` are held at 0 in functional mode and at 1 for
shift, which opens every clock gate and bypasses the reset synchronizers.
The chains are listed below. ASAP7's scan flop has only an inverted output,
so a chain inverts its data where it holds an odd number of flops.

.. table::

   ========  =========  ======  ==========================  ======================
   Chains    Clock      Flops   Ports                       Parity
   ========  =========  ======  ==========================  ======================
   0 to 6    core_clk   3,223   ``scan_in[6:0]``,           inverting
                                ``scan_out[6:0]``
   7         hclk       74      ``scan_in[7]``,             not inverting
                                ``scan_out[7]``
   ========  =========  ======  ==========================  ======================

The flops of the two reset synchronizers have an asynchronous clear and stay
out of the chains.

7. Power
========

Power at TT (0.7 V, 25 C) from the bench runs on the final netlist with its
extracted wires (run R14, ``tests/power``) is listed below. Every total includes the
SRAMs' abstract views and is an estimate.

.. table::

   ============  ==========  ===============  ==========
   Load          Total       Standard cells   SRAMs
   ============  ==========  ===============  ==========
   full          30.1 mW     26.9 mW          3.2 mW
   idle          2.2 mW      1.1 mW           1.0 mW
   quarter       11.8 mW     10.3 mW          1.6 mW
   ============  ==========  ===============  ==========

Idle and quarter load take 4.2% and 38.2% of full-load standard-cell
power, against limits of 15% and 40%.

8. Mode decision's obligations
==============================

Mode decision holds eight credits and sends a header only with one; each
``res_tlast`` returns one. It sends neighbor packets in header order, holding
back one that is ready early. The configuration (LAMBDA and the rank-cost
table) is written only under PAUSE once STATUS.DRAINED reads 1. Both have no
reset value, so software writes them after power-up.

9. Views
========

``make handoff`` writes every view into ``build/handoff/`` from the final
database and checks each one. Each corner's timing models are written in an
OpenROAD session of its own, and the two sessions run side by side with
four threads each. The views and their checks are listed below.

.. table::

   =======================  =====================================================
   View                     Check
   =======================  =====================================================
   ``madoc_pal.gds``        the final stream with fill, as sign-off reads it;
                            top cell, outline, instances and pin labels against
                            the database
   ``madoc_pal.lef``        read with the kit's technology LEF; size, pins, their
                            edges, layers and directions against the database
                            and netlists; supply pins on M9 only
   ``madoc_pal.v``          netlist for simulation and timing, without fill,
                            decap and tap cells; instances and ports against the
                            database
   ``madoc_pal.lvs.v``      netlist with every physical cell and the supplies
   SPEF at SS, FF and TT    every loaded net annotated in OpenSTA
   SDC for func and shift   standalone plain commands; OpenSTA with the netlist
                            and SPEF gives the block's own worst slack within
                            0.5 ps
   Liberty at SS and FF     a late and an early model per corner, read as a
                            pair; every port bit against the block (section 9.2)
   =======================  =====================================================

9.1 Timing models
-----------------

Each corner has two Liberty models of the cell ``madoc_pal``, which a chip
reads as a pair for its max and min analysis. They are listed below.

.. table::

   ==========================  ======================  ===========  ============================
   File                        Library                 Analysis     Clock-to-output
   ==========================  ======================  ===========  ============================
   ``madoc_pal_SS.lib``        ``madoc_pal_SS``        max (setup)  latest path of each output
   ``madoc_pal_SS_early.lib``  ``madoc_pal_SS_early``  min (hold)   earliest path of each output
   ``madoc_pal_FF.lib``        ``madoc_pal_FF``        max (setup)  latest path of each output
   ``madoc_pal_FF_early.lib``  ``madoc_pal_FF_early``  min (hold)   earliest path of each output
   ==========================  ======================  ===========  ============================

Both files of a pair have the same pins, timing groups and tables. They
differ only in the library name and in the clock-to-output and output
transition tables, so the setup and hold requirements of the inputs and the
``core_clk`` insertion are the same in both. In OpenSTA a chip reads one
corner's pair as follows, with its own netlist and SPEF after them:

.. code-block:: tcl

   read_liberty -max madoc_pal_SS.lib
   read_liberty -min madoc_pal_SS_early.lib

OpenSTA matches the two files by cell and pin name and prints a warning for
every port or timing group that one of them lacks, so any warning from these
commands means that the pair is broken. The check reads the pairs exactly
so, one corner at a time. A chip that times several corners in one session
reads each pair with the ``-corner`` option of its own corner, which the
check does not run.

The models must be timed with propagated clocks. With an ideal clock OpenSTA
takes the macro's clock tree arc out of every arc of the model, as if the
macro's own tree were ideal too.

The clock-to-output and output transition tables are indexed by the total
load on the pin, which OpenSTA takes as the chip's load plus the pin
capacitance written in the model (0.14 to 0.18 fF on a pin with its buffer
at the pin, up to 14.7 fF on a scan output). Every table value is the
block's own, timed with its extracted wires and with the output nets'
parasitics read again at that load.

Every output is driven by a buffer with one input, and the arrival and slew
at that input do not depend on the load on the port. The writer therefore
times the block in full only at the loads of the output drivers' own tables
(1.44 to 184.32 fF, so that no output is extrapolated inside that range).
Every other load is timed on the output stages alone: the 110 buffers and
their extracted nets in an OpenSTA session of their own, with the block's
slews at the buffer inputs and the coupling capacitors grounded as
``read_spef`` grounds them. The block's arrival at each buffer input is
added. A load costs about 0.06 s there, against about 8 s for a full timing
update of the block, and the stages agree with the block within 0.01 ps at
every load where both are timed (section 9.2).

The block's delay against load is smooth between steps. The steps come from
OpenSTA's delay calculator (DMP), whose search for the time at which the load
waveform crosses its threshold stops within 1% of that time. Where the search
takes one iteration more or fewer, the delay steps. The steps are up to 0.4 ps
on most outputs (2.4 ps on ``res_tdata[7]`` falling near 53.56 fF), and larger
on the scan outputs, whose buffers (``BUFx2``) drive about 2.3 kohm of wire
with most of its capacitance at the far end. There a step reaches 5.1 ps
(``scan_out[6]`` rising near 176.0 fF at SS). Beside the 2.7 ps step of
``scan_out[0]`` falling near 121.42 fF at SS, the figure flips between its two
values every 0.0012 fF for about 0.026 fF. Between two steps the delay can
also dip and return (0.037 ps over 0.75 fF on ``res_tdata[63]`` rising near
15.5 fF at SS).

Each table therefore has an index of its own. Each interval is timed at its
midpoint and at least every 0.1 fF (never fewer than five loads), and is
halved until every one of those loads lies within 0.05 ps of the straight
line between its ends, or until it is narrower than 0.001 fF. The line of
an interval then moves by twice the largest deviation timed in it and
0.1 ps more, up in the late model and down in the early one. An interval
narrower than 0.001 fF holds a step and moves by the step, or by its
largest deviation if that is more. A run of such intervals moves as a whole
by the largest move in it, because the figure flips anywhere in the run. An
index point takes the larger move of the two intervals beside it, and a
point 0.001 fF inside the neighbour that moves less carries that
neighbour's own line.

A Liberty table is continuous, while the block's delay is not. Around a
step larger than 0.5 ps the model is therefore pessimistic by up to the
step, over the narrow intervals that bracket it and 0.001 fF beyond them.
A dip narrower than the 0.1 fF between timed loads and deeper than 0.1 ps
would not be seen by the writer.

The models carry no driver delay, derates, clock uncertainty or port budget,
and the arcs are timed for an ideal transition at ``core_clk``, ``hclk`` and
the data inputs. The chip's own transitions at the pins are therefore not
modeled. The reset inputs carry plain recovery arcs to each clock that their
synchronizers use, because the block's bounds on them (``core_rst_n`` 1.111 ns
and ``hresetn`` to the core 2.211 ns, both without clock latency) have no
Liberty form, and the chip sets its own. ``core_rst_n`` and ``hresetn`` to the
core have no hold arc, as in the block's constraints. ``test_mode`` and
``scan_en`` have no arc, being held in functional mode, nor have
``htrans[0]`` and ``hwdata[31:16]``, which have no load in the netlist.
``hclk`` has no clock tree arc. The SRAMs are the kit's abstract fakeram
macros with a typical-only timing view, so every figure that includes them
is an estimate.

9.2 Check of the timing models
------------------------------

The check times the block in OpenROAD, with its extracted wires at the
corner, and each pair of models in OpenSTA inside a wrapper of the block's
ports, alike on both sides: budgets of 0 against each clock in turn, no
clock uncertainty and no derates. It covers every port bit of every
interface, the command inputs included:

- the setup and hold requirement of every input bit, rise and fall, against
  each clock that captures it;
- the latest and earliest clock-to-output of every output bit, rise and fall,
  at 10 fF (the SDC's load) and at a sixth, a third, two thirds and five
  sixths of every interval of the drivers' loads (on R14, 25 loads from
  1.68 to 84.48 fF);
- the earliest and latest ``core_clk`` insertion.

The output loads are fixed in advance. The writer places its index points at
binary fractions of the drivers' intervals and 0.001 fF beside them, so none
of the check's loads is an index point and every one of them tests the
interpolation. Some of the loads that the writer times to bound an interval
can fall on a check load, but they never become index points.

A figure passes when the model is within 0.5 ps of the block and never on the
optimistic side of it by more than 0.001 ps, the resolution of the
comparison. The late clock-to-output and the setup and hold requirements of
the model must be at least the block's, and the early clock-to-output at most
the block's. A missing file, a warning from the reader, a port bit with
neither an arc nor a stated reason, an arc on one side only and a line of the
block's figures that cannot be read all fail.

The figures of the last run (R14's final database, ``make handoff`` at flow
commit ``9532be6``) are listed below, as the model less the block. Every one
of the 436 port bits was covered: 1,660 arcs (port, clock, kind and
transition) and 12,220 figures per corner, of which 1,218 are setup and hold
requirements, 2 the ``core_clk`` insertion and 11,000 clock-to-output
figures at 25 loads. R10's views (1,661 arcs, 13,981 figures at 29 loads)
passed the same check.

.. table::

   ===========================  ================  ================
   Figures                      SS                FF
   ===========================  ================  ================
   setup (610), hold (608)      0.000 ps          0.000 ps
   ``core_clk`` insertion       0.000 ps          0.000 ps
   late clock-to-output         +0.100 to +0.242  +0.100 to +0.232
   early clock-to-output        -0.246 to -0.100  -0.229 to -0.100
   output figures failed        0 of 11,000       0 of 11,000
   of them optimistic           0                 0
   ===========================  ================  ================

The check passes at both corners, and every step of ``make handoff`` passed in
that run. The pair reads without a warning, the input arcs and the insertion
agree exactly, and every output, the eight ``scan_out`` bits included, lies
between 0.100 and 0.246 ps on the safe side of the block at every one of the
check's loads. The writer logged the following:

.. code-block:: text

   SS  index: 129329 loads timed in 8879 passes of the output stages
       late clock-to-output: largest move 2.6282 ps (res_tdata[12] cell_fall
       55.32890 to 55.32961 fF), 1018 runs of narrow intervals
       early clock-to-output: largest move 2.6287 ps (the same interval)
   FF  index: 119917 loads timed in 5607 passes of the output stages
       late clock-to-output: largest move 2.6111 ps (res_tdata[12] cell_fall
       55.32890 to 55.32961 fF), 606 runs of narrow intervals
       early clock-to-output: largest move 65.0468 ps (scan_out[0]
       cell_rise 62.23500 to 62.23570 fF), 606 runs of narrow intervals

The writers took 1,679 s (SS) and 1,638 s (FF) on R14, side by side with
four threads each on a machine shared with a sign-off run on eight.

The check was shown to fail on a bad input. The SS late model of a scratch
run (flow commit 5a74df9) with the ``scan_out[3]`` ``cell_rise`` table moved
1 ps down, and so optimistic, gave the following, with every one of the 29
``scan_out[3]`` rise figures optimistic by 0.875 to 0.900 ps:

.. code-block:: text

   FAIL  late            scan_out[3]    core_clk rise  13.440 fF   470.9990   470.0993      -0.9  optimistic
   FAIL  late clock-to-output        6380      29       -0.9      0.242   scan_out[3] rise 13.440 / res_tdata[62] rise 19.200
   model SS: 11 failed

The check does not cover the following, and no figure above rests on them:

- every load other than the check's 25, where the model rests on the
  writer's bound alone, which it times at least every 0.1 fF on the output
  stages (a dip narrower than that and deeper than 0.1 ps would be missed);
- inside the narrow intervals around a step, where the model is
  pessimistic by up to the step (on R14 up to 2.6 ps on the late side and
  65.0 ps on the early side, the latter on ``scan_out[0]`` at FF within
  0.001 fF of 62.235 fF);
- loads below 1.44 fF and above 184.32 fF, where OpenSTA extrapolates the
  first or last interval;
- the output transition tables, which are built the same way but never
  compared;
- a chip session that reads several corners with ``-corner``.

The release 1.0 models, read the same way with their late file for both
analyses, fail the check at both corners: the early file is missing, the
reader warns that the library is read twice, and all 1,540 late and 1,540
early figures fail at each corner. Their late clock-to-output is 0.12 to
55.3 ps below the block at SS (0.38 to 8.5 ps at 10 fF, up to 83.3 ps at FF
on the scan outputs at 69 fF), because ``write_timing_model`` leaves out the
wire between the output driver and the pin. Their early clock-to-output is
up to 132.4 ps above the block at SS and 92.7 ps at FF.

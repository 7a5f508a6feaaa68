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

The views come from the signed-off database of release 1.0, run R10 of the
frozen RTL: the sign-off command gives SIGNOFF PASS, with setup +6.7 ps at SS
and hold +5.6 ps at FF after extraction. One target of the project's own is
missed: core clock insertion at SS is 14.0 ps over the target (section 4;
see the README and the run records).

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
2.16% on ``VDD`` and 1.82% on ``VSS`` (run R10, sign-off ``ir``), which leaves about 0.8% of
the 3% per rail to the chip's grid and bumps. That figure takes 2.5 mW for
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
   SS       291.5 ps        364.0 ps        72.5 ps
   FF       198.7 ps        261.6 ps        63.0 ps
   =======  ==============  ==============  ==========

The figures come from run R10's extracted database (``flow/clock_report.tcl``),
SRAM clock pins included (estimates, since the SRAM views are typical-only).
The targets are 350 ps of insertion and 80 ps of skew at each corner, so SS
insertion is 14.0 ps over. ``hclk`` reaches its 76 registers in about
100 ps at SS. Register clock pins see at most 53.2 ps of slew at TT (sign-off
``clocks``), against 60 ps.

The core clock passes one block clock gate at the top of the macro's tree.
When the block has no work the whole tree below it stops. ``smp_tvalid`` and
``cmd_valid`` open it combinationally, so a beat offered while it is shut is
taken at the next edge, as with a free clock. Those two inputs are timed
into the gate's enable as well as into registers, within the budgets below.

``core_rst_n`` may assert at any time and is released inside the macro through
its own synchronizer. The entropy coder must share the core reset, because a
result packet in progress at a core reset ends without ``res_tlast`` and is
never resumed. ``hresetn`` must be released synchronously to ``hclk``, as
AMBA requires, because the AHB front end takes it directly. Each domain's
reset also reaches the other domain through a synchronizer, and a transfer
pending at a core reset completes with ERROR.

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
extracted wires (run R10, ``tests/power``) is listed below. Every total includes the
SRAMs' abstract views and is an estimate.

.. table::

   ============  ==========  ===============  ==========
   Load          Total       Standard cells   SRAMs
   ============  ==========  ===============  ==========
   full          30.4 mW     27.2 mW          3.2 mW
   idle          2.2 mW      1.1 mW           1.0 mW
   quarter       12.0 mW     10.4 mW          1.5 mW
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
database, one OpenROAD session for each corner's timing model, and checks
each one. The views and their checks are listed below.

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
   Liberty at SS and FF     loads in OpenSTA; sample setup and hold, command
                            enable, result and AHB clock-to-output, AHB input and
                            ``core_clk`` insertion agree with the block within
                            5 ps (within 0.5 ps on R10 at SS and FF; each
                            output's buffer sits at its pin)
   =======================  =====================================================

The Liberty models are written from constraints without a driving cell, so
their arcs carry no driver delay. They carry only the latest clock-to-output
of each output, so a chip's hold check on the outputs is optimistic by up to
about 26 ps at SS and 14 ps at FF (R10's sample outputs: 25.6 ps and
14.2 ps). They leave out derates, uncertainty and the 10% derate on
the SRAMs. The SRAMs are the kit's abstract fakeram macros with a
typical-only timing view, so every timing and power figure that includes them
is an estimate.

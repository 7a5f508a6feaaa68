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
inside. One instance sits in each encoder pipe, between mode decision (samples
and commands on the west edge), the entropy coder (results on the east edge)
and the fabric's AHB-Lite bus (north edge). The ports, packets and registers
are given in the madoc_pal interface document, and the outline, pin sides and
clocking in the madoc_pal specification, sections 7 and 8.

A routed GDS, netlist and SPEF exist but are not signed off. The abstract
views (LEF and Liberty at SS and FF) are not yet built; section 5 lists what
exists.

2. Clocks and resets
====================

``core_clk`` runs at 900 MHz and ``hclk`` at 400 MHz, asynchronous to each
other. The macro's core clock tree is to land within 350 ps of insertion and
80 ps of skew, to match the motion-search and entropy-coder neighbors, so the
chip's tree should balance the macro's ``core_clk`` pin against those blocks'
clock pins with that insertion in mind. The routed layout of the frozen RTL
(runs R3 and R4) lands its registers and SRAMs between 313.9 and 406.2 ps at
SS and between 216.0 and 277.4 ps at FF, with extracted wires, which misses
the 350 ps and 80 ps at SS (the run records say why). The first routed layout,
before the block clock gate, landed them between 236 and 291 ps at SS.

The core clock passes one block clock gate at the top of the macro's tree.
When the block has no work the whole tree below it stops; ``smp_tvalid`` and
``cmd_valid`` open it combinationally, so a beat offered while it is shut is
taken at the next edge, as with a free clock. Those two inputs are timed
into the gate's enable as well as into registers, within the budgets below.

``core_rst_n`` may assert at any time and is released inside the macro through
its own synchronizer. The entropy coder must share the core reset, because a
result packet in progress at a core reset ends without ``res_tlast`` and is
never resumed. ``hresetn`` must be released synchronously to ``hclk``, as
AMBA requires, because the AHB front end takes it directly.

3. Port timing
==============

The budgets below are those the macro was closed to, counted from the mean
clock arrival at the macro's port registers. Minimum delays are 0. The chip's
paths to and from the neighbors must fit the rest of the period.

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
drives 10 fF.

4. Mode decision's obligations
==============================

Mode decision holds eight credits and sends a header only with one; each
``res_tlast`` returns one. It sends neighbor packets in header order, holding
back one that is ready early. The configuration (LAMBDA and the rank-cost
table) is written only under PAUSE once STATUS.DRAINED reads 1. Both have no
reset value, so software writes them after power-up.

5. Views and estimates
======================

The SRAMs are the kit's abstract fakeram macros, with a typical-only timing
view. Every timing and power figure that includes them is an estimate, and
the timing carries a 10% derate on them. The static IR-drop budget assumes
2.5 mW for each 256x128 macro and 1.5 mW for each 256x64 macro. The supply
pins are on M9; the chip-level drop and the macro's own add, so the macro's
share of the 3% budget is to be agreed with the chip's power plan.

At present the flow reaches a routed GDS with its netlist and SPEF
(``build/flow/6_final.*``). Sign-off is open, and the abstract views are not
written yet (see the README).

.. ----------------------------------------------------------------------------
.. r11_clock_tail.rst
.. Runs R11a to R11: the late clock tail removed
.. ----------------------------------------------------------------------------

==================================================
Runs R11a to R11: the late clock tail removed
==================================================

1. What ran
===========

The runs test the two fixes that the read-out of R10 justified (R10's
read-out record): one buffer from the clock pin to the trunk gate, and a
branch of its own from an earlier tap for each leaf buffer whose latest
register lands more than 20 ps after the median. They ran in a development
folder that started from a copy of R10's clean-checkout build, so synthesis
to scan stitch are R10's (no input of those stages changed in effect), and
the clock tree stage onward was rebuilt. This is not a release run.

- R11a: the clock tree stage with both fixes. It stopped at its last step,
  because its script was edited while it ran. Its log showed a level-3
  buffer going from 4 to 12 loads (delay 40.7 to 47.0 ps), which led to the
  limit of two branches on one tap and a second round of branches after the
  leaf balance.
- R11b: the clock tree stage of ``0d0f52c``. Its free-register trim ran with
  a condition on the latest group that was later taken back; it trimmed
  nothing, as the committed condition does.
- R11c: global route of ``0d0f52c``, where an early-leaf stage that lands
  its group more than 20 ps after the median is taken back (in its first
  try, 30 registers of ``u_index_control`` went from early to 26.3 ps late
  in one stage, the latest sinks of the block).
- R11: detailed route, routed ECO, final stage and GDS on R11c.

2. Figures
==========

The clock figures over every core clock sink at SS are given below (latency
midway between early and late arrival).

.. table::

   ====================================  ==========  ==========  ==========
   Database                              Min (ps)    Max (ps)    Mean (ps)
   ====================================  ==========  ==========  ==========
   R10 global route, estimate            303.4       377.7       326.5
   R11c global route, estimate           288.1       332.0       310.4
   R10 final, extracted                  291.5       364.0       321.1
   R11 final, extracted                  280.0       334.1       304.5
   ====================================  ==========  ==========  ==========

The final clock report of R11 passes every limit: insertion 334.1 ps at SS
(``u_rank_table/entry[22]_reg``) and 244.0 ps at FF, skew 54.0 ps at SS and
53.5 ps at FF. R11c's latest sinks on the estimate are nine free registers
of ``u_ahb`` (332.0 ps), which sit on the short tree above the trunk gate
and did not move with it. The clock tree stage took 1,418 hold buffers
(R10: 2,291).

The routed ECO took setup at SS from -31.1 to +3.4 ps and hold at FF from
-17.7 to +6.6 ps (323 Vt swaps, 141 hold buffers, 1,235 nets rerouted), but
its router ended with 112 violations after 64 passes in 4,983 s. R11 is
therefore not routed clean, and the sign-off command was not run on it.

3. Still open
=============

- The routed ECO's router does not converge on R11 (112 violations). R10's
  reached 0 after one DRT-1231 retry.
- The insertion row stays in the pending list until a release run of one
  commit repeats the figure with a clean route.
- The nine free registers land about 20 ps after the median at the clock
  tree stage, and the trim of the tree builder's delay buffers did not
  remove one; the cause was not found.

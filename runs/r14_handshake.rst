.. ----------------------------------------------------------------------------
.. r14_handshake.rst
.. Run R14, register handshake mend and its layout
.. ----------------------------------------------------------------------------

==================================================
Run R14: register handshake mend and its layout
==================================================

1. Fault
========

The two ends of the register handshake left reset independently, and
nothing linked them. The front end took a transfer and flipped the request
toggle without knowing whether the core end was out of reset and armed. The
core end armed only after its request chain had shown the toggle at 0, so a
request flipped before that was never seen, the acknowledge never came and
``hreadyout`` stayed low for good. This hung the bus on the first transfer
after an AHB reset (``core_clk`` 2.0 ns, ``hclk`` 2.5 ns, and at the nominal
clocks when ``hresetn`` reached the core late in its ``hclk`` cycle) and on
transfers right after a core reset (``core_clk`` 2.5 ns, ``hclk`` 1.111 ns).

A second fault sat in the same module. The outputs of the reset synchronizers
assert at any point of the cycle, and two of them entered the next-state logic
of several flops directly. On ``hclk``, ``front_q``, ``resp_q`` and ``req_q``
could take a core reset on different edges, which can answer OKAY for a
transfer that the interface cancels with ERROR. On ``core_clk``, ``write_now``
took the core reset directly and drove the enable of the 16 LAMBDA flops and
the rank-cost table's write, so a core reset in the cycle of a configuration
write could leave a word of mixed bits that is kept over resets.

2. Mend
=======

The first mend (``7996ff6``) cleared the core end's armed flag (``armed_q``)
asynchronously with either reset synchronizer and passed it to ``hclk``
through a two-stage synchronizer (``u_armed_sync``). The front end held a
transfer in its check state, with wait states, until it saw the flag, and only
then flipped the request toggle. Each synchronizer output that decides
something that outlives the reset went through one register first, and
``hresp`` was decoded from the front end's state, which has a second error
state in place of ``resp_q``.

A review of that design, worked case by case with a harness of its own,
found three more faults, so its layout (R14a) was stopped at global route:

- After a short core reset the core end re-armed before the front end saw
  the reset. A write sent on the front end's stale flag was carried out, and
  the front end's reset of the toggle was taken as a second request. At
  ``core_clk`` 1.111 ns and ``hclk`` 10 ns the write was answered ERROR and
  still set CTRL.PAUSE.
- ``start``, which takes the asynchronously cleared flag, was sampled by
  ``execute_q`` and by the capture gate's latch, so an access could start
  without its capture.
- With ``hresetn`` asserted just before an ``hclk`` edge and 2.6 ns of delay
  inside the block (the bound of ``7996ff6``), the core end took the front
  end's reset of the toggle as a request and repeated the last write.

The second mend (``0ce675b``) added ``front_clear_q``, registered by the
front end while it saw no armed flag and its toggle at 0, and let the core end
arm only after seeing it. The capture gate opened on the pending request
alone, so only ``execute_q`` samples the armed flag. ``hresetn`` was bounded to
1.111 ns inside the block again (2.211 ns from its launching edge), now
because the armed flag must fall before the core end can act on the front
end's reset of its toggle, two ``core_clk`` edges after that edge. Its layout
(R14b) was stopped at the clock tree stage, because the review harness, run
with random core resets of 0.2 to 300 ns and up to 1.1 ns of skew between the
two synchronizers, still failed at ``core_clk`` 1.111 ns:

.. table::

   ===============  ===========================  ===========================
   ``hclk``         ``0ce675b``, faults a run    ``46811d9``, faults a run
   ===============  ===========================  ===========================
   10 ns            4 to 12 in 5 runs            0 in 6 runs
   20 ns            12 to 39 in 5 runs           0 in 6 runs
   2.5 and 4 ns     0                            0
   ===============  ===========================  ===========================

After a first reset the core end had armed, and its flag was still on its way
to the front end, whose ``front_clear_q`` came from the old ``armed_seen`` of 0.
A second short reset let the core end re-arm on that value while the front end
still held the first arm, and a write sent on it was carried out twice.

The third mend (``46811d9``) replaces that flag with a reset hold. The front
end raises ``reset_hold_q`` on a reset of either side and drops it once it sees
``hold_taken_q``, which the core end sets when it sees the hold. The core end
arms only after it has taken the hold and seen it fall, with its request chain
at 0. ``hold_taken_q`` and ``armed_q`` are cleared at once by either reset, and
the front end holds its synchronizers of both in reset with its own. The
harness cases of the review repeat clean on it, and with the ``hresetn`` path
modeled at 1.511 ns (the bound and 0.4 ns of clear arcs) at every lead tried
from 10 ps to 2 ns, where the same model at 2.789 ns repeats the write. The
first transfer after an AHB reset takes 11 to 14 wait states at the nominal
clocks (bench run resets), against 5 to 6 before the mend.

A second review of the third mend, with a harness of its own (independent
delays of up to 1.511 ns on each reset path, first stages that take an extra
edge, resets fired right after handshake events), found no fault in 660 runs
within the stated bounds, and two at their edges. Its layout (R14c) was
stopped at global placement:

- A pulse on ``core_rst_n`` near the minimum width could clear one of the two
  synchronizers and not the other. Taken by the core side alone, the bus hung;
  taken by the ``hclk`` side alone, the last write was carried out again.
- The race after an asynchronous ``hresetn`` rested on the clear arcs from the
  synchronizer to ``armed_q``, which the sign-off command does not time
  (``sta_preset_clear_arcs_enabled`` is 0). With 2.3 ns from the pin to the
  flag the last write was repeated, at 2.2 ns not.

The final RTL (``f476ecc``, and ``cdcfd10``, which writes one next state of
the front end as an if/else because Icarus would not build the four-state
reset check with an enum taken from a ternary) takes the ``hclk`` copy of the
core reset from the core domain's synchronizer output, so one synchronizer
decides, and ``write_now`` takes ``handshake_rst_q``, the registered reset of
either side, so an access started on the front end's reset of its toggle
cannot write. The new clear path from ``core_clk`` into ``u_hclk_core_reset``
is bounded to 1.111 ns (110.8 ps on the placed database of R14, 1,017.3 ps of
slack). Transfers after a core reset are now served from the fourth to seventh
``hclk`` edge after ``core_rst_n`` rises at the nominal clocks: the fourth to
fifth without metastability (probe below), one edge later for each first stage
that goes metastable. The bench's back-to-back reads first land a served
address phase on the fifth to seventh edge (bench run resets).

Zero-delay simulation cannot show the second fault, so every use of the three
reset synchronizer outputs is listed below, before and after the mend.

.. table::

   ===================  =======================================  =======================================
   Output               Before                                   After
   ===================  =======================================  =======================================
   ``hclk_core_rst_n``  ``core_down`` into ``refuse``, the       ``core_down_q``, one register on
   (``hclk``)           next state of ``front_q`` and            ``hclk``, feeds all of these and the
                        ``resp_q``, ``down_q``, and the reset    resets of ``u_armed_sync``,
                        of ``req_q`` and ``u_ack_sync``; its     ``u_hold_taken_sync`` and
                        synchronizer cleared from the pin        ``reset_hold_q``; its synchronizer
                                                                 cleared from ``core_rst_n_sync``
   ``hreset_core_n``    reset of ``u_req_sync``, ``settle_q``,   ``handshake_rst_q``, one register,
   (``core_clk``)       ``armed_q``, ``execute_q``,              resets the handshake and blocks
                        ``reply_q`` and ``ack_q``                ``write_now``; the clear pins of
                                                                 ``armed_q`` and ``hold_taken_q``
   ``rst``, the core    the same handshake reset;                ``handshake_rst_q`` and the clear
   reset                ``write_now``, hence the LAMBDA          pins of ``armed_q`` and
   (``core_clk``)       enable, the rank-cost write and          ``hold_taken_q``; the rest
                        ``CTRL``, ``ERRORS`` writes              unchanged (below)
   ``rst``, unchanged   enable of the register clock gate and    unchanged: one latch decides each
                        of the block and unit clock gates;       gate, the ports fall at once as the
                        AND into ``smp_tready``, ``cmd_ready``   interface requires, and every flop
                        and ``res_tvalid``; synchronous reset    that takes the reset is cleared by
                        of ``CTRL``, ``ERRORS``, ``RESULTS``     its second edge, so nothing that it
                        and every unit of the core               held is kept
   ===================  =======================================  =======================================

Wait states of the first transfer after a core reset
----------------------------------------------------

``runs/probes/core_reset_waits.sh`` applies ``core_reset_waits.patch`` to a
scratch copy of the bench (RTL ``cdcfd10``, no metastability), at
``core_clk`` 1.111 ns and ``hclk`` 2.5 ns, and tallies the wait states of
the first transfer served by the ``hclk`` edge after ``core_rst_n`` rises
that samples its address phase. Run at ``d190bd9`` (4 min):

.. table::

   ==========================================  ======  ==========  ========
   Trials                                      Count   Edge        Waits
   ==========================================  ======  ==========  ========
   back-to-back reads, first one served        600     5 to 7      7 to 11
   one read, 0 to 4 cycles after the rise      5,503   4 to 6      8 to 11
   ==========================================  ======  ==========  ========

The other 9,497 single reads came on the first to fourth edge and got ERROR
(the fourth edge is served or refused by phase). The interface document gives
7 to 11 wait states after a core reset, against 11 to 14 after an AHB reset.

3. Layout
=========

R14 is a clean clone of ``cdcfd10`` with an empty build folder, running
``make flow-all THREADS=8``, then ``make signoff`` and ``make handoff``. It
started at 23:20 UTC on 2026-12-24 and spans working sessions, resumed stage
by stage from its build folder. On the placed database of ``f476ecc`` (the
same netlist), the new clear path into ``u_hclk_core_reset`` has 110.8 ps of
delay against its 1.111 ns bound, and ``hresetn`` reaches the core
synchronizer's clear pin 4.3 ps after the pin (1,104.3 ps with the AHB input
delay, against 2,211 ps).

Its stages are listed below.

.. table::

   ==================  ==========  ==========================================
   Stage               Time (s)    Result
   ==================  ==========  ==========================================
   synthesis           611         beside CI
   floorplan, PDN      33, 199
   global placement    1,401       setup +22.2 ps
   detail placement    109         setup +18.7 ps, TNS 0
   clock tree          3,016       setup -25.9 ps after repair, 2,172 hold
                                   buffers, SLVT 15.7% of 127,334 cells
   global route        2,237       0 overflow; setup -53.4 ps, TNS -78.3 ps
                                   at SS, hold -12.3 ps at FF, after repair
   detailed route      11,228      0 violations; extracted, setup -21.8 ps,
                                   TNS -45.7 ps at SS, hold -12.8 ps at FF
   ECO (third)         8,579       127 Vt swaps, 29 hold buffers, 396 nets
                                   rerouted, 0 violations; setup +6.6 ps at
                                   SS, hold -2.6 ps at FF
   route repair        18.9        nothing to mend
   hold Vt swaps       517, 24     find and apply steps: 3 swap steps on two
                                   clock gates; hold +6.7 ps at FF
   final               319         setup +6.6 ps at SS, hold +8.7 ps at SS
                                   and +6.7 ps at FF, extracted
   GDS                 44          every stream check passed
   ==================  ==========  ==========================================

The clock report at the clock tree stage (placement parasitics) gives core
insertion 364.8 ps at SS at ``u_source/u_src_y_a/u_ram/clk`` and skew
157.4 ps, against 350 and 80 ps. Global route then feeds each SRAM gate from
the root through a branch of its own and delays the early leaves. On the
global-route database the same report reads the tree as R12b's did:

.. table::

   ====================================  ==========  ==========  ==========  ==========
   Database, SS, placement estimate      Min (ps)    Max (ps)    Mean (ps)   Skew (ps)
   ====================================  ==========  ==========  ==========  ==========
   R12b global route                     289.0       332.0       310.1       43.1
   R14 global route                      286.1       329.7       307.2       43.6
   ====================================  ==========  ==========  ==========  ==========

With the global-route estimate of the wires in place of the placement
estimate, the R14 tree reads 305.9 to 358.0 ps (mean 334.8 ps). That
estimate is the one the stage's own timing uses. The placement estimate
came close to extraction on R12b, whose latest sink read 332.0 ps on it at
global route and 328.2 ps extracted on the final database.

The worst setup path at global route runs from ``cmd_valid`` to the enable
of the block clock gate ``u_work_gate``, whose clock pin sits at the root
(47.8 ps). The port's input delay is counted from the mean register arrival
as the constraints measured it, and the register chosen there reads 372.2 ps
on the global-route estimate, so the path's budget shrinks by the estimate's
pessimism::

   450.0  822.2 v input external delay
    85.5  907.8 v cmd_valid (in)
    75.0 1064.3 v _117882_/Y (OR5x2_ASAP7_75t_SL)
    30.1 1133.9 v u_work_gate/u_icg/ENA (ICGx5_ASAP7_75t_SL)
  -48.3 1080.5   library setup time
          -53.4   slack (VIOLATED)

The next endpoints are at -7.4 ps (an SRAM gate's enable) and -4.6 ps. With 0
overflow and these three endpoints, detailed route was started; the ECO
stage repairs setup and hold on the extracted wires. Detailed route ran on
ten threads beside CI and the power preview, which made it 1,448 s longer
than R12b's (9,780 s). On its extraction, setup at SS (-21.8 ps, TNS
-45.7 ps) and hold at FF (-12.8 ps on ``core_clk``, -1.6 ps on ``hclk``)
are close to R12b's at the same point (-28.5 ps, -95.0 ps, -6.2 ps).

The first ECO stopped after its setup swaps (setup +4.3 ps). Its hold swaps
walk each failing hold path back from the endpoint, and one path ended at
the output port ``scan_out[7]``, which has no cell, so the script failed
(``Empty command name``). R12b had no hold path to a port within the swap
margin. The swaps now skip a path's port (``0e54017``), and the ECO was run
again from the detailed-route database, so R14's flow from the ECO on is
that commit's. The second ECO passed the same point with 127 Vt swaps and
hold at -4.9 ps before its repair, then added 29 hold buffers and rerouted
395 nets. Its router stopped on DRT-1231 at ``u_source/rdata_y[157]_reg/SE``,
and the stage removed that net's wires and routed again from the first pass
(1,161 violations after it). It was in the router's second pass when the
working session ended, which stops the run.

The third ECO, from the detailed-route database in a new session (8,579 s),
repeated the second step for step: 127 Vt swaps, 29 hold buffers, 396 nets
rerouted, the same DRT-1231 stop and restart, then 1,161, 75, 29 and 0
violations after the router's passes (5,315 s of routing after the
restart). On its extraction, setup at SS is +6.6 ps and hold +8.7 ps at SS
and -2.6 ps at FF, one endpoint: ``u_loader/wr_data[127]_reg`` into the
``wd_in[127]`` pin of ``u_src_y_b``'s SRAM, which needs 50 ps of hold. The
route repair stage found nothing to mend (18.9 s), and the final stage
(453.6 s) and GDS (71.2 s) followed.

The sign-off command on that database (run stopped after 1,620 s) failed
``slack`` on the same endpoint alone, by 2.616 ps in both the functional
and the shift mode at FF, and passed the 14 checks it had reached by then
(``size``, ``placement``, ``design``, ``structure``, ``grid``, ``bench``,
``coverage``, ``crossings``, ``equiv``, ``lvs``, ``electrical``,
``parasitics``, ``corners``, ``macros``). The path at FF::

   192.7 ^ u_loader/wr_data[127]_reg/CLK (SDFHx1_ASAP7_75t_R)
   236.5 ^ u_loader/wr_data[127]_reg/QN (SDFHx1_ASAP7_75t_R)
   287.8 ^ hold14745/Y (HB4xp67_ASAP7_75t_R)
   301.0 v _199655_/Y (INVx3_ASAP7_75t_R)
   305.2 v u_source/u_src_y_b/u_ram/wd_in[127] (fakeram_256x128)
   258.5 ^ u_source/u_src_y_b/u_ram/clk, capture
   307.8   data required time (10.0 uncertainty, -10.7 reconvergence,
           50.0 library hold)
    -2.6   slack (VIOLATED)

Each data cell of the path is already RVT, the slowest flavor the flow
uses, so no Vt swap on the path can add delay, and another hold buffer
would mean another routed ECO (about 2.4 hours here). The launching flop is
the only register on its gate clone ``u_loader/u_beat_gate/u_icg_clone10``
(ICGx1, SLVT), and the SRAM is the only load of its gate
``u_source/u_src_y_b/u_ram_gate/u_icg`` (ICGx5, LVT). A new stage,
``6_6_hold_vt`` (``flow/hold_vt.tcl``, ``7106c3f``), moves such clock edges
by Vt swaps of a clock cell that clocks one register or macro alone: a
slower flavor for the launching side, a faster one for the capturing side.
Each swap is timed again and undone unless the moved cell keeps 10 ps of
hold and setup slack on its other paths. The flavors share one layout, so
no wire changes and no router runs. In a scratch folder on the
route-repair database it made three steps (the clone SLVT to LVT to RVT,
the SRAM gate LVT to SLVT) and ended with hold at FF +6.7 ps and setup at
SS +6.6 ps, in 546 s with its own extraction. The launching flop keeps
13.6 ps of hold at its D pin; the SRAM's inputs keep 21.2 ps of setup at
SS.

Run in R14's build folder, that first version of the stage gave the same
swaps and figures, but the GDS check then failed: the KLayout DEF read
joined 26 short M2 segments. The stage had extracted the wires in the
session that wrote its database, and extraction drops the router's patches
from the database in memory (the final stage writes its database ahead of
extraction for that reason). The stage now runs in two sessions
(``9532be6``): the find step extracts, times and lists the swaps, and the
apply step makes them by odb on a fresh read of the route-repair database,
checking that each listed cell still has the master that the list expects.
R14's flow from that stage on is that commit's, and the final stage, GDS and
``make signoff`` ran again after it.

``make clear-arcs`` (added after this run started, reading only) gives the
delay from each reset pin through a synchronizer's clear arc to the flags of
the handshake. The ``hresetn`` rows are judged against the 1,511 ps with
which the handshake was shown safe.

.. table::

   ==============================  ==============  ==============  ==============
   Database                        ``hresetn`` to  ``core_rst_n``  ``core_rst_n``
                                   ``armed_q``     to ``armed_q``  to ``hclk``
                                                                   copy
   ==============================  ==============  ==============  ==============
   clock tree, placement, SS       534.7 ps        705.2 ps        329.4 ps
   detailed route, extracted, SS   540.8 ps        670.8 ps        320.7 ps
   detailed route, extracted, FF   268.0 ps        397.7 ps        179.3 ps
   final, extracted, SS            540.8 ps        671.2 ps        320.7 ps
   final, extracted, FF            268.0 ps        398.1 ps        179.3 ps
   ==============================  ==============  ==============  ==============

The power script, run on the global-route database with placement
parasitics as a preview (``tests/power/run.sh`` with ``POWER_ODB`` set to it
and ``POWER_SPEF`` empty), gives the ratios of standard-cell power below.
The clock network is 52% of the power at quarter load and 44% at full load,
so it sets how far the quarter-load figure can fall.

.. table::

   ==========  ============  ===============  ===========  ======
   Run         Total (mW)    Std cells (mW)   Ratio        Limit
   ==========  ============  ===============  ===========  ======
   workload    31.258        28.063           --           --
   idle        2.203         1.172            4.2%         15%
   quarter     12.422        10.836           38.6%        40%
   ==========  ============  ===============  ===========  ======

4. Final database
=================

``make signoff THREADS=8`` ran the sign-off command and the seven own
checks side by side on the final database (flow ``9532be6``); the check
lines and figures are in ``r14_signoff.txt``. The command gave SIGNOFF
FAIL with 28 checks passed and one failed, ``record``: the file of recorded
figures still held R12b's, and two figures moved with the handshake's
constraints (exceptions 15 against 13 recorded, excepted endpoints 2,818
against 3,588). The 14 other recorded figures lie within 2%. Its main
figures:

.. table::

   ==================================  ==========================================
   Figure                              R14 final, sign-off command
   ==================================  ==========================================
   setup, SS / TT / FF                 +6.6 / +163.9 / +230.4 ps
   hold, SS / TT / FF                  +8.1 / +6.6 / +5.9 ps (func and shift)
   register clock pin slew, TT         46.2 ps; port skew 24.1 ps
   static IR drop, VDD / VSS           1.60% / 1.83%
   power at TT, workload               45.78 mW (clock network 12.31 mW)
   placed cells, synthesis cells       127,642; 127,171
   wire length                         756,903 um, 0 router violations
   DRC, LVS, routing                   3 of 3, 7 of 7, 6 of 6
   gate-level bench runs               24 of 24
   mutants, all / control              93.3% / 95.0%
   ==================================  ==========================================

The own checks all passed:

.. table::

   ===============  ===========================================================
   Item             Result
   ===============  ===========================================================
   clock report     core insertion 329.7 ps at SS (at
                    ``u_rank_table/entry[2369]_reg``) and 238.3 ps at FF,
                    skew 48.9 and 49.7 ps; ``hclk`` 103.0 ps, 3.5 ps skew;
                    SLVT 15.7% (20,026 of 127,642 cells), limits 350 ps,
                    80 ps, 25%
   scan shift       16 passed on the routed netlist
   clear arcs       540.8 ps at SS, 268.0 ps at FF, against 1,511 ps
   reset-x          24 of 24
   reset-use        0 failures
   floorplan        0 failed
   power            idle 4.2%, quarter load 38.2% of full-load standard-cell
                    power (1.135, 10.260 and 26.881 mW), limits 15% and 40%
   ===============  ===========================================================

The quarter-load run was paced at 54,740 cycles a superblock, four times
the full-load run's own 13,685, with samples paced too. The full-load,
idle and quarter windows hold 41,056, 4,088 and 109,480 core cycles (three
superblocks at full pace, two at quarter pace). The index-lane loop report (``make final-loop-report``,
184 s, extracted, SS) gives +244.9 ps into the decision registers
(``u_index_3/near_cost[0]`` into ``decision[0]``) and +78.3 ps out of them
(``u_index_0/decision[2]`` into ``near_cost[6]``). The layout picture is
``images/r14_routed.png``.

``make handoff THREADS=8`` wrote and checked every view (the Liberty
writers 1,679 s at SS and 1,638 s at FF, side by side): the timing models
differ from the block by +0.100 to +0.242 ps late and -0.246 to -0.100 ps
early at SS, 0 of 12,220 figures failed at each corner, and the SDC check
reads the block's WNS within 0.5 ps in both modes (integration notes,
section 9).

A second run of the command on the same database with ``--record`` (its
own ``--out``) renewed ``runs/signoff.csv`` from R14 and gave SIGNOFF PASS,
28 checks passed (``r14_signoff.txt``).

.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs of madoc_pal
.. ----------------------------------------------------------------------------

==============================
madoc_pal runs
==============================

1. Runs
=======

Every run of the flow that decided something is listed below, failed ones too.
Timing is setup at SS, 0.63 V, 100 C with 5% OCV and 30 ps uncertainty. Up to
P5 it comes from estimated placement parasitics and ideal clocks, so it is an
estimate; C1, C2 and R3a have a built tree and placement or global-route
parasitics, and R1 to R12b and R14 extracted parasitics (R4b, R11c: global-route
parasitics; R11b, R12a: placement parasitics at the clock tree stage). Hold is before the clock tree and before hold repair up to P5,
and at FF after repair from C1 on (R3a: at the clock-tree stage, on scan shift
paths; R9, R10, R12b and R14: the sign-off run's FF figure). Overflow is that of the global route. Area is standard-cell area after
synthesis. Each run has a record in this folder.

.. table::

   ====  ==========  =================  ============  =========  ==========  ========  ========  =====  =========
   Run   RTL         Flow               Stage         WNS (ps)   TNS (ps)    Hold      Overflow  DRC    Area um2
   ====  ==========  =================  ============  =========  ==========  ========  ========  =====  =========
   P1    f891efd     development        detail place  -1,168.7   -106,640.6  -26       not run   --     17,306
   P2    f891efd     development        global place  -583.3     -71,860.7   -26.9     not run   --     17,306
   P3    a329154     ad31dcd            detail place  -72.8      -1,385.3    -25.8     0         --     17,005
   P4    a329154     ad31dcd            detail place  -8.9       -16.1       -25.8     0         --     17,102
   P5    ad31dcd     ad31dcd            detail place  +16.0      0           -26.3     0         --     17,050
   C1    a329154     8982d20            global route  -133.0     -1,160      -24.0     0         --     17,102
   C2    ad31dcd     e13f16f            clock tree    +9.8       0           -52.5     --        --     17,050
   R1    ad31dcd     497e1b7            detail route  -26.5      -678        -1.4      0         0      17,050
   R2    ad31dcd     497e1b7            routed ECO    not done   --          --        --        --     17,050
   R3a   eef449e     1da96b5, 2fc38ee   clock tree    -86.5      -86.5       -73.7     --        --     17,018
   R3    eef449e     e6a9604, 9e239f6   detail route  -8.6       -13.1       -19.0     0         0      17,018
   R4    eef449e     8787705            detail route  -8.6       -13.1       -19.0     0         0      17,018
   R4b   eef449e     b1b39df            global route  -6.5       -11.9       -3.7      0         --     17,018
   R5    eef449e     c38567a, 02d2a53   detail route  -26.1      -26.1       -10.7     0         0      17,032
   R5e   eef449e     fd1be36            routed ECO    stopped    --          --        --        --     17,032
   R6    eef449e     c25ddf7            detail route  -8.9       -14.4       -56.4     0         0      17,032
   R7    eef449e     4f33642, 8c099b6   detail route  -21.3      -305.5      -3.6      0         0      17,032
   R8    eef449e     1f19e1a            routed ECO    +3.2       0           not run   0         0      17,032
   R9    eef449e     1f19e1a, 2033265   final         +3.2       0           +1.8      0         0      17,032
   R10   eef449e     171a0a9            final         +6.7       0           +5.6      0         0      17,032
   R11b  eef449e     0d0f52c            clock tree    +9.8       0           --        --        --     17,032
   R11c  eef449e     0d0f52c            global route  -27.6      -415.2      --        0         --     17,032
   R11   eef449e     0d0f52c            routed ECO    +3.4       0           +6.6      0         112    17,032
   R11d  eef449e     8c90599            final         +3.4       0           +3.1      0         0      17,032
   R12a  eef449e     7d240c1            clock tree    +9.8       0           --        --        --     17,032
   R12b  eef449e     03749a3            final         +3.8       0           +7.8      0         0      17,032
   R13   eef449e     03749a3            clock tree    --         --          --        --        --     17,032
   R14a  7996ff6     7996ff6            clock tree    -19.8      -19.8       --        --        --     --
   R14b  0ce675b     0ce675b            clock tree    stopped    --          --        --        --     --
   R14c  46811d9     46811d9            global place  stopped    --          --        --        --     --
   R14   cdcfd10     cdcfd10, 9532be6   final         +6.6       0           +5.9      0         0      17,033
   ====  ==========  =================  ============  =========  ==========  ========  ========  =====  =========

The RTL column gives the commit whose ``rtl/`` the run synthesized; P3 took
the working tree while the fixes of a329154 were being made, so its netlist is
not exactly that commit's. The flow column gives the commit whose ``flow/``
and ``constraints/`` match the scripts that ran.

2. Records
==========

- P1 and P2: ``p1_p2_first_placement.rst``
- P3 and P4: ``p3_p4_placed_timing.rst``
- P5: ``p5_clean_checkout.rst``
- S1 (scan chains on P4): ``s1_scan_stitch.rst``
- C1 (clock tree and global route on P4): ``c1_clock_tree_global_route.rst``
- C2 (clock tree rework): ``c2_clock_tree.rst``
- R1 and R2 (routing, GDS, sign-off, routed ECO): ``r1_route_signoff.rst``
- R3a and R3 (block clock gate, frozen RTL to GDS, sign-off): ``r3_block_gate.rst``
- R4 and R4b (frozen RTL to GDS and whole sign-off, trunk branch): ``r4_route_eco.rst``
- R5 (locked outline, closure fixes, routed ECO on R4): ``r5_outline_closure.rst``
- R5e, R6 and R7's clock tree (routed ECO on R5, stopped; whole sign-off run on R5; scan chains in leaf order, gate groups, free leaf split): ``r6_leaf_chains.rst``
- R7 and R8 (global-route slew margin, rerouting ECO stopped, swap-first ECO): ``r8_swap_eco.rst``
- R9 (the ECO's crash found and mended, 123 Vt swaps close setup and hold, whole sign-off run, hand-off views): ``r9_swap_close.rst``
- R10 (release run of release 1.0 from a clean checkout: load-sized clock gates, output buffers at their pins, the routed ECO's reroute to a clean route, SIGNOFF PASS, hand-off views): ``r10_release.rst``; read-out of its late clock sinks: ``r10_clock_readout.rst``
- R11a to R11 (one trunk buffer, late leaves on branches of their own, insertion 334.1 ps at SS; the ECO's route not clean): ``r11_clock_tail.rst``
- R11d (route repair after the ECO, one router run a process, 112 violations to 0 on R11): ``r11_route_repair.rst``
- R13 (release run of release 1.1 from a clean clone of ``7f678b3``, stopped at the clock tree stage when its build folder was lost): ``r13_release.rst``
- R12a and R12b (clock pin slew of R11d read out: gates hung on a register leaf; taps that drive no register, register leaves split at 60 um; R12b routed, recorded, 328.2 ps of insertion at SS): ``r12_register_leaves.rst``
- R14a to R14c and R14 (register handshake mend: three attempts stopped after reviews and a harness sweep found faults; R14 of ``cdcfd10`` laid out to the final database, its last hold miss mended by the new clock-cell Vt stage, sign-off passing every check but ``record``): ``r14_handshake.rst``, ``r14_signoff.txt``

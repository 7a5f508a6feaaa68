.. ----------------------------------------------------------------------------
.. r1_route_signoff.rst
.. First routed layout, GDS and whole sign-off run
.. ----------------------------------------------------------------------------

==============================
R1: route, GDS and sign-off
==============================

1. What ran
===========

R1 continues the tree of run C2 (``build/flow2``) through global routing,
detailed routing, the final views and the GDS, with the scripts of commit
497e1b7. The results were copied to ``build/flow``, where the sign-off
configuration reads them, and ``signoff run signoff/madoc_pal.toml -j 6
--record`` ran on them whole. The own checks (clock report at SS and FF,
index-lane loop, scan shift, power ratios) ran on the same final database.

The ECO stage was left out of R1: its database is the detailed route's,
copied, because the ECO and the sign-off run could not both finish in the
session. The ECO ran beside the sign-off run and is recorded as R2.

2. Global route
===============

The SRAM branch stage landed seven SRAMs within 9 ps of their target of
306 ps and the farthest (``u_src_y_a``) at 338 ps, after a repeater halved
its branch. Global routing had no overflow. Use by layer was 40% on M2, 31%
on M3, 24% on M4, 4% on M5, 10% on M6 and almost none on M7, with 979 mm of
wire. Setup at SS was -95.1 ps before repair and -67.9 ps (TNS -4.5 ns) after
it and a second full route; hold at FF was -7.9 ps after 2,573 hold buffers.
The worst paths run from the palette unit's lane pointer to the index lanes'
difference registers, and through the ``u_src_y_a`` SRAM gate's enable,
whose clock now comes early by the gate's 107 ps. The stage took 913 s.

A first attempt repaired hold on the global-route parasitics and had taken
over 40 minutes at 15 s a pass, with the worst hold stuck at -21.1 ps on an
``hclk`` scan path, when it was stopped; hold repair now runs on the
placement estimate.

Detailed routing was started at -67.9 ps, because the kit's notes and run
C1 both read setup 20 to 45 ps better after routing, and the ECO stage was
ready for the rest.

3. Detailed route
=================

Detailed routing took 5,614 s on ten threads, with fill placed first. The
violations by iteration were::

    0th 42049   1st 4043   2nd 2470   3rd 58   4th 2   5th 0

The extracted timing (``flow/detail_route.tcl``, both corners in one session)
read setup -26.5 ps (TNS -678 ps, 58 endpoints) at SS and hold -1.4 ps at
FF. The final stage placed no further fill, wrote the netlist without
physical cells and the SPEF, and read the same slack. The GDS stream took
43 s and its own checks passed (cells and vias equal to the database's).

4. Clock tree after extraction
==============================

The clock report (``flow/clock_report.tcl``) on the final database with its
SPEF, one corner a session, read::

   corner   clock  sinks        count   min_ps   max_ps  mean_ps  skew_ps
   SS       core_clk register     22566    236.2    291.3    272.2     55.1
   SS       core_clk macro            8    241.0    281.1    261.8     40.1
   SS       core_clk every        22574    236.2    291.3    272.2     55.1
   SS       hclk   every             76     77.1     81.6     79.6      4.5
   FF       core_clk register     22566    155.5    199.6    182.2     44.1
   FF       core_clk macro            8    161.7    209.0    187.3     47.3
   FF       core_clk every        22574    155.5    209.0    182.2     53.5
   FF       hclk   every             76     48.0     52.7     50.6      4.7
   SLVT share 14.4 % of 140130 cells

Every sink, SRAMs included, lies within 291 ps of insertion and 55 ps of
skew at SS, and within 209 ps and 54 ps at FF, against 350 ps and 80 ps.
The extracted wires are faster than the placement estimate of run C2, which
read 342 ps and 78 ps for the registers. The SLVT share is 14.4% of the
140,130 cells, fill, decap and taps aside, against 25%.

5. Sign-off
===========

The run took 62 minutes with six jobs and ended ``SIGNOFF FAIL``, with 23
checks passed, five failed and six not applicable. The pending list did not
exist when it started, so the five failures were not yet rows of it; each
has one now. Its last lines were::

   FAIL  electrical   6 of 13 items passed, 1448 s
   FAIL  slack        39 of 42 items passed, 1459 s
   FAIL  clocks       14 of 16 items passed, 2458 s
   FAIL  sdc          19 of 21 items passed, 2458 s
   FAIL  rtl          5 of 6 items passed, 3056 s
   PASS  drc          3 of 3 items passed, 3606 s
   PASS  mutants      2 of 2 items passed, 3724 s
   SIGNOFF FAIL madoc_pal (not signed off): 23 passed; failed: rtl, slack,
   clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Lock, size, design, placement, structure, grid, bench, equiv, coverage,
crossings, LVS, macros, parasitics, corners, power, IR drop, exceptions,
constrained, routing, gatesim, DRC, mutants and goals passed. The figures
are in ``runs/signoff.csv``, written by this run's ``--record``.

.. table::

   ============================  ==========================================
   Figure                        Value
   ============================  ==========================================
   placed cells                  140,130 (127,344 synthesized)
   die, core                     277.72 x 186.57 um (51,815 um2), core
                                 273.40 x 182.25 um
   utilization after routing     60.3% (53.95% at the floorplan)
   wire                          742 mm, 1,408,988 vias, 0 router markers
   DRC                           0 on 107 of 532 windows, 37,619 markers in
                                 the 21 rules that stock blocks break too
   setup, hold                   -26.5 ps (SS), -1.4 ps (FF), both modes
   clock latency, skew           272 ps mean, 55 ps (SS); port skew 16 ps
   clock slew at TT              80.5 ps on 162 of 22,642 pins (limit 60)
   power (TT, workload)          44.4 mW, of which 21.0 mW macros
                                 (estimate) and 10.4 mW clock
   IR drop                       2.34% VDD, 1.85% VSS (limit 3%)
   mutants                       29 of 30, 20 of 20
   coverage                      100% lines, 99.4% branches
   ============================  ==========================================

The failures are these. Each but sdc has its row in ``signoff/pending``.

- slack: the setup and hold misses of section 3, the same figures as the
  flow's own extraction.
- electrical: 37 pins at SS, 4 at TT and 51 at FF over Liberty's 320 ps,
  worst 386 ps on the inputs of repair buffers with long wires; and
  ``scan_in[5]`` and ``scan_in[6]`` with no port buffer.
- clocks: 80.5 ps of slew at TT against 60 ps on 162 clock pins, at gate
  clones that drive up to 32 registers.
- sdc: the func mode had no port budget for the scan ports. The
  configuration now gives one (30% of the core clock period each way), and
  ``signoff run --only sdc`` on the same layout then passed (21 items); its
  row was removed again.
- rtl: 789 of 22,681 registers' next states differ. The netlist names the
  64 bits of unpacked arrays such as ``delta_a_q[8]`` as two 32-bit words,
  so equal names most likely pair different bits. The final netlist is
  proved equal to the synthesized one, and every bench run passes on both.

During the run a ``make check-floorplan`` in ``build/flow`` judged the
stages by date (no digest files existed yet) and rebuilt synthesis, the
floorplan, the grid and the scan swap before it was stopped. Size and equiv
had read the earlier netlist and gatesim read the new one. A third synthesis
in a scratch folder gave a byte-identical netlist, and the new one has the
same 127,344 cells and 118,093 logic cells as the earlier one, so the runs
read the same design.

6. Own checks
=============

The own checks ran on the final database and its SPEF, one session each.

.. table::

   =======================  ==========================================  =======
   Check                    Result                                      State
   =======================  ==========================================  =======
   clock report             section 4                                   met
   index-lane loop (SS)     into the decision registers +142.1 ps,      met
                            out of them +14.5 ps
   scan shift, routed       16 passed, 0 failed, every chain, in        met
                            Icarus from the netlist of 6_final
   four-state reset         24 of 24 checks (``make reset-x``)          met
   floorplan                53.95% at 1.50:1, die 277.72 x 186.57 um    met
   power ratios (TT)        idle 41.5%, quarter load 57.0% of full      missed
                            load
   =======================  ==========================================  =======

The power script (``tests/power``) simulated the netlist of ``6_final`` in
Verilator for the workload, idle and quarter-load runs, read each window's
activity into OpenROAD with the SPEF at TT, and reported::

   Run        Load           Total (mW)   Std cells (mW)   Macros (mW)
   workload   full load        28.675*           25.480        3.194*
   idle       idle             11.617*           10.586        1.031*
   quarter    quarter load     16.071*           14.521        1.549*

   Ratio of standard-cell power   Measured   Limit
   idle / full load                  41.5%     15%   MISSED
   quarter load / full load          57.0%     40%   MISSED

The starred figures rest on the fakeram abstract views and are estimates. In
idle the clock group is 8.6 mW of the 10.6 mW of standard-cell power. The
clock gates themselves stop (the array gate's output does not toggle in
idle), but the tree above them, the 1,298 gate clock pins and about 1,350
ungated registers run every cycle. Cloning multiplied the gate clock pins
that run in idle (483 became 1,298); no tree without clones was measured for
comparison. The fix is in the
RTL: a block-level gate that opens only while there is work, on branch
``power-gate``. On an unstitched clock-tree database of that branch, with
placement parasitics, the same script read 12.4% idle and 40.6% quarter
load; its scan stitch and its tree are not done yet.

7. R2: routed ECO
=================

The ECO stage (``flow/eco.tcl``) reads the routed database with its SPEF,
repairs setup and then hold with cells already placed held in place, and
removes the wires of every net whose pins were added, changed or moved by a
resized cell before an incremental global route and detailed route. On the
R1 route its repair read, before routing::

    setup  -26.5 ps -> +3.7 ps   7 cells resized, 1 cloned, 1 pin swap
    hold    -1.4 ps -> +5.0 ps   67 hold buffers
    86 nets rerouted

A first attempt on four threads, beside the sign-off run, was stopped by the
kernel's out-of-memory killer at 25 GB, 30% into its first routing pass. The
second, on ten threads as the stage sets them, was in its second routing
pass (188 violations open, 35 minutes in) when this work was landed, so its
routed timing is not known and it has not been through sign-off.

# madoc-pal

madoc-pal is the AV1 palette and color-index search block of one encoder pipe
of a screen-content transcoder. For each candidate block from mode decision it
finds luma and chroma palettes by k-means, prices them against the neighbor
cache as AV1 codes them, and decides every color index by distortion plus a
lambda-weighted rank cost. It is hardened flat as one ASAP7 macro,
`madoc_pal`, with eight SRAM macros, for a 900 MHz core clock at SS, 0.63 V,
100 C.

![Routed layout](runs/images/routed.png)

The design is **not signed off**. The RTL is frozen at commit `eef449e`.
Run R5 took it from synthesis to a routed GDS on the locked outline (die
285.82 x 191.97 um, 54,869 um2), with the flow of commits `c38567a` and
`02d2a53` up to detailed routing, and put in every fix that R4's reports
justified: the outline sized for the scan netlist, register names that keep
their RTL bits through synthesis, clock delay buffers ahead of the leaf
drivers in the tree's own SLVT family, a clock wire model that matches
extraction, and hold repair with the kit's delay cells. The routed ECO stage
now works (on R4's routed database it closed setup and hold), but it takes
about two hours and did not run on R5. The sign-off items listed in the
table ran on R5's final database; a whole `signoff run` did not.

## Targets

The table below gives each target against its latest measured figure, from
run R5 (RTL `eef449e`, flow `02d2a53`) and the sign-off items that ran on its
final database, unless the row names another run. Figures from R4 are those
of its whole sign-off run (flow `8787705`). Run records are in
[runs/](runs/runs.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cycles per superblock, largest of four throughput runs | 14,700 | 14,427 (big_then_small) | R4, `bench` | met |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12 (16 of 16 items) | R4, `bench`; CI at `fd1be36` | met |
| Bench runs on the synthesized and final netlists | every run | 24 of 24 items | R4, `gatesim` | met |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | R4, `mutants` | met |
| Line and branch coverage | 90% / 90% | 100% / 99.4% | R4, `coverage` | met |
| Die area | 54,300 to 55,350 um2 | 54,869 um2 (285.82 x 191.97 um) | R5, floorplan report | met |
| Starting utilization, aspect | 54%, 1.5:1 | 53.98% of the scan netlist, 1.50 | R5, floorplan check | met |
| Setup at SS, routed, extracted | 0 ps | -26.1 ps on 1 endpoint (lane pointer fanout into index lane 3) | R5, `slack` | open |
| Hold at SS, TT and FF, routed, extracted | 0 ps | -10.7 ps at FF on 11 endpoints, -3.1 ps at SS on one scan input, scan shift hops | R5, `slack` | open |
| Core insertion delay, every sink, SS / FF | 350 ps | 362.7 ps / 261.2 ps | R5, clock report | open at SS |
| Core skew, every sink, SS / FF | 80 ps | 71.1 ps / 61.8 ps | R5, clock report | met |
| SLVT share of cells | 25% | 14.7% of 136,548 | R5, clock report | met |
| Clock pin slew at TT, port skew | 60 ps, `clocks` | 79.7 ps on 9 of 22,641 register clock pins (worst the AHB reset synchronizer); R4: 138.4 ps on 69 | R5, `clocks` | open |
| Slew, capacitance, fanout at SS, TT, FF | Liberty | 39 to 50 pins over the 320 ps slew limit, worst 347 ps at SS, on the lane pointer's fanout buffers | R5, `electrical` | open |
| DRC (kit deck), LVS, routing | clean | R5: router 0 violations, not judged by sign-off; R4: DRC 0 on 107 of 532 windows, LVS 7 of 7, routing 6 of 6 | R4, `drc`, `lvs`, `routing` | not run on R5 |
| Static IR drop per rail | 3% | R4: 1.88% VDD, 2.01% VSS (ideal supplies on the M9 pins) | R4, `ir` | not run on R5 |
| Idle / quarter-load standard-cell power | 15% / 40% of full load | 4.1% / 38.1% (estimate: abstract SRAM views) | R5, `tests/power` | met |
| Scan shift through every chain, routed netlist | 8 chains | 16 passed, 0 failed | R5, `tests/scan_shift` | met |
| Four-state reset check (Icarus) | no unknown control output | 24 of 24 checks | R5, `make reset-x` | met |
| Final netlist equal to the synthesized one | proved | proved (6 of 6) | R5, `equiv` | met |
| Final netlist against the RTL | proved | passed (7 of 8 items; the eighth is the stale pending row, now removed); 447 of 69,369 compare points rest on 20,000 random cycles | R5, `rtl` | met |
| Placed cells, planned size | 50,000 | 136,548 (127,108 synthesized) | R5 | over plan, see below |

The planned size of about 50,000 placed cells does not hold: synthesis at the
smallest lane count gives 127,108 mapped ASAP7 cells, and the tree's gate
clones and 10,511 hold cells bring the layout to 136,548. The specification
records the measured size; no function was cut. The outline is sized for the
scan netlist (18,682 um2 of standard cells) at 54% and 1.5:1, which the
floorplan check holds.

## Open items

Each sign-off miss has a row in `signoff/pending`, and each miss of the
project's own checks a row without a colon. In short:

- Setup misses by 26.1 ps at SS on one endpoint, a path from the palette
  unit's lane pointer through a buffer that drives 84 loads into index lane
  3. Hold misses by 10.7 ps at FF on scan shift hops between clock-tree
  leaves. The routed ECO stage (`flow/eco.tcl`) repairs from the extracted
  parasitics and reroutes only the touched nets; on R4's routed database it
  took setup from -8.6 to +4.7 ps and FF hold from -19.0 to +0.6 ps with 71
  cells, 0 DRC. It takes about two hours (two whole-die routing passes) and
  did not run on R5.
- Insertion at SS is 362.7 ps against 350 ps. The trunk branch brought it
  43.5 ps earlier than R4, and skew now meets 80 ps (71.1 ps).
- About 10,000 hold cells guard scan shift hops between leaves (10,084 of
  15,343 such hops missed the hold margin before repair, against 45 of
  7,284 inside one leaf). A re-stitch of each chain in leaf order after the
  tree, tried on a scratch copy of R5's clock-tree database, cut the misses
  at FF from 10,108 to 1,013 and passed the scan shift simulation. It is
  the next flow change.
- DRC, LVS, routing, IR, power, crossings, gatesim and the timing-exception
  items of the sign-off command did not run on R5; their R4 verdicts stand
  in the table with R4 named.
- Slew misses 320 ps on 39 to 50 pins of the lane pointer's fanout buffers
  at SS, TT and FF, seen only after extraction. The global-route repair saw
  two on its estimates; the routed ECO's `repair_design` reads the
  extraction.
- Clock pin slew at TT misses 60 ps on 9 register pins (79.7 ps, the worst
  on the AHB reset synchronizer), against 69 pins up to 138.4 ps in R4.
- `make handoff` wrote every view from R5's database; its Liberty check
  misses the 5 ps tolerance on the result clock-to-output arc (5.25 ps at
  SS, 5.51 ps at FF). Release 1.0 waits for sign-off.
- Two drawn mutants survive that change no output: the rank-cost table's
  `read_offset >= 70` with bit 0 inverted (70 is even) and one term of a
  formatter word gate's enable that another term implies (a formal proof
  over the formatter and the map banks shows it). A third, a bit of the
  block gate's hold counter, keeps the core clock running and changes
  power only, which the bench cannot see at the ports. The bars are met.
- CI took 26 min 54 s on a clean clone of `fd1be36` with an empty HOME,
  beside a detailed route, against the 20-minute aim. Synthesis (572 s) and
  the early run's constraint items (570 s) bound it now that CI places
  without the timing and routability passes (201 s instead of 1,589 s).

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command,
which decides what is signed off), Yosys with `read_slang`, OpenROAD, Verilator
5, Icarus Verilog, KLayout, Python 3 with pytest, GNU time, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command is

    make test

which runs the reference model's unit tests, the four-state reset check and
`signoff run signoff/madoc_pal.toml --only lock,design,bench,mutants`. CI
(`.ci/run`) runs `make ci`: the tests and coverage side by side with the flow
through global placement, its constraint and floorplan checks, and
`signoff run --early` on the placed database.

CI builds its flow in `build/ci/flow/` and places without the timing and
routability passes, because its checks judge structure, constraints,
floorplan targets and taps, not timing. The placement mode is an input of
the placement stage, and `build/flow/`, which the sign-off configuration
names, refuses the quick mode, so a quick placement never reaches sign-off.
The flow side sets the length of CI. Synthesis (572 s), floorplan, power grid
and scan (265 s), the quick placement (201 s) and the early run (570 s, its
constraint items) follow one another, 26 min 54 s in all on a clean clone of
`fd1be36`, while the tests take about 16 minutes.

`make handoff` writes every view that chip integration receives (GDS, LEF
abstract, netlists, SPEF, standalone SDC and Liberty models at SS and FF)
into `build/handoff/` from the final database and checks each one; the
integration notes list them.

`make signoff` builds every result from a clean checkout to the GDS in
`build/flow/` and then runs the sign-off command and the project's own
checks: the clock report at SS and FF, the scan shift simulation on the
routed netlist, the four-state reset check, the floorplan check and the power
ratios. Each item writes its log to `build/signoff_items/`, and the target
fails at the end if any item failed. A flow stage reruns when the content of
its inputs changes, not their dates. The design is one flat level, so no flat
timing script across levels is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` lists them |
| `tb/` | self-checking testbench and the SRAM models it uses |
| `model/` | bit-exact Python reference model and the bench case generator |
| `tests/cases/` | bench cases written by the model's generator |
| `tests/reset_x/` | four-state reset simulation in Icarus |
| `tests/scan_shift/` | scan shift simulation of the stitched or routed netlist |
| `tests/power/` | gate-level power runs and the idle and quarter-load ratios |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and report excerpts |

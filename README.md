# madoc-pal

madoc-pal is the AV1 palette and color-index search block of one encoder pipe
of a screen-content transcoder. For each candidate block from mode decision it
finds luma and chroma palettes by k-means, prices them against the neighbor
cache as AV1 codes them, and decides every color index by distortion plus a
lambda-weighted rank cost. It is hardened flat as one ASAP7 macro,
`madoc_pal`, with eight SRAM macros, for a 900 MHz core clock at SS, 0.63 V,
100 C.

![Routed layout](runs/images/routed.png)

The design is **not signed off**. It has been taken to a routed GDS, and the
whole `signoff run` has been run on it (run R1). That run ended
`SIGNOFF FAIL`, with 23 checks passed and five failed (rtl, slack, clocks,
electrical, sdc). Every miss now stands in `signoff/pending` with its figure.
The RTL is not frozen, because the idle and quarter-load power ratios need
block-level clock gating, which is an RTL change.

## Targets

The table below gives each target against its latest measured figure. Figures
come from run R1, the flow of commit `497e1b7` from synthesis to GDS (the RTL
is unchanged since `ad31dcd`), and the sign-off run on its result. Run
records are in [runs/](runs/runs.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cycles per superblock, largest of four throughput runs | 14,700 | 14,427 (big_then_small) | R1, sign-off `bench` | met |
| Bench runs passing on the RTL | 11 of 11 | 11 of 11 | R1 | met |
| Bench runs on the synthesized and final netlists | every run, four starts | 22 of 22 | R1, `gatesim` | met |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | R1 | met |
| Line and branch coverage | 90% / 90% | 100% / 99.4% | R1, `coverage` | met |
| Setup at SS, routed, extracted | 0 ps | -26.5 ps, 58 endpoints (the ECO's repair estimate: +3.7 ps, not routed) | R1, `slack` | open |
| Hold at FF, routed, extracted | 0 ps | -1.4 ps on 2 scan paths (ECO estimate: +5.0 ps) | R1, `slack` | open |
| Core insertion delay / skew, every sink | 350 ps / 80 ps | SS 291 ps / 55 ps, FF 209 ps / 54 ps | R1, clock report | met |
| Clock pin slew at TT | 60 ps | 80.5 ps on 162 pins | R1, `clocks` | open |
| Slew at SS, TT, FF | Liberty 320 ps | 386 ps, 51 pins at FF | R1, `electrical` | open |
| SLVT share of cells | 25% | 14.4% | R1, clock report | met |
| Starting utilization, aspect | 54%, 1.5:1 | 53.95%, 1.50 | R1, floorplan check | met |
| DRC (kit deck), LVS, routing | clean | DRC 0 on 107 of 532 windows; LVS clean; routing 0 opens, shorts or markers | R1 | met |
| Static IR drop per rail | 3% | 2.34% VDD, 1.85% VSS | R1, `ir` | met |
| Idle / quarter-load standard-cell power | 15% / 40% of full load | 41.5% / 57.0% | R1, `tests/power` | open |
| Scan shift through every chain, routed netlist | 8 chains | 16 passed, 0 failed | R1, `tests/scan_shift` | met |
| Four-state reset check (Icarus) | no unknown control output | 24 of 24 checks | R1, `make reset-x` | met |
| Index-lane loop at SS, routed | 0 ps | +142.1 ps and +14.5 ps | R1, loop report | met |
| Final netlist equal to the synthesized one | proved | proved | R1, `equiv` | met |
| Final netlist against the RTL | proved | 789 registers paired wrongly by name | R1, `rtl` | open |
| Placed cells, planned size | 50,000 | 140,130 (127,344 synthesized) | R1 | over plan, see below |

The planned size of about 50,000 placed cells does not hold: synthesis at the
smallest lane count gives 127,344 mapped ASAP7 cells, within the sign-off size
bar of 150,000, and the tree's gate clones and about 15,000 hold buffers bring
the layout to 140,130. The specification records the measured size; no
function was cut.

## Open items

Each sign-off miss has a row in `signoff/pending`. In short:

- Setup misses by 26.5 ps and hold by 1.4 ps in R1, which carries no ECO. The
  scripted ECO on the routed database (`flow/eco.tcl`, run R2) estimated
  +3.7 ps of setup and +5.0 ps of hold after its repair, but its routing had
  not finished when this work was landed, so its routed timing is not known.
- 162 clock pins see up to 80.5 ps of slew at TT against 60 ps, at the gate
  clones that drive 32 registers. 51 data pins at FF exceed Liberty's 320 ps,
  and the ECO does not yet run `repair_design`. Two scan inputs have no port
  buffer.
- The idle and quarter-load power ratios are 41.5% and 57.0%, because the tree
  above the clock gates never stops. Branch `power-gate` adds a block-level
  gate that opens only while there is work. On an unstitched clock-tree
  database it reads 12.4% and 40.6%. It still needs the scan stitch to find
  chain ends on the free clock, and the flow must build the tree below the
  block gate instead of cloning it.
- The RTL is not frozen, because of that power change.
- The `rtl` check finds 789 registers whose next states differ. Synthesis
  names the 64 bits of an unpacked array such as `delta_a_q[8]` as two 32-bit
  words, so equal names most likely pair different bits. That is not yet
  confirmed by a synthesis that keeps the RTL's names. The final netlist is
  proved equal to the synthesized one (`equiv`).
- The func mode had no port budget for the scan ports, which failed `sdc` in
  R1. The configuration now has one, and `sdc` alone, rerun on the same
  layout, passes.
- CI takes about 35 minutes from an empty build folder against the 20-minute
  aim. Global placement of 130,000 cells takes 18 of them, and uses little
  more than one core.
- One mutant survives in the rank-cost table (`read_offset >= 70` with bit 0
  inverted). It cannot change any output, since 70 is even, but its proof did
  not finish. The bars are met without it.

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

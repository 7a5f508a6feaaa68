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
Run R9 took it from an empty build folder to a routed, extracted GDS on the
locked outline (die 285.82 x 191.97 um, 54,869 um2): the flow of `1f19e1a`
up to detailed routing (at `75bf48c`), then the routed ECO of `2033265`,
whose 123 Vt swaps closed setup and hold without adding a cell or changing a
wire. The sign-off command then ran whole on R9's final database
(`make signoff`): 25 checks passed, `slack` and `electrical` passed but for
their stale pending rows (removed since), `record` failed on R6's recorded
hold figure (renewed since with `--record`), and `clocks` is open on one
row: 6 register clock pins at 72.3 ps against 60 ps at TT, behind one
undersized clock gate. The project's own checks all ran on R9 and passed,
and the clock insertion at SS stays over its target (362.8 ps against
350 ps). Run records are in [runs/](runs/runs.rst), R9's in
[runs/r9_swap_close.rst](runs/r9_swap_close.rst). The layout picture is R9's
final database (`make picture`).

R9 was built in a working checkout while its ECO was being fixed, so it is
not the release run of issue 9, which is still to be made from a clean
checkout of a release commit. Release 1.0 is not tagged.

## Targets

The table below gives each target against its measured figure, from run R9
(RTL `eef449e`, flow `1f19e1a` to detailed routing, ECO `2033265`) and the
whole sign-off run and own checks on its final database, unless a row names
another run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cycles per superblock, largest of four throughput runs | 14,700 | 14,427 (big_then_small); workload 13,685 | R9, `bench`, `goals` | met |
| Bench runs passing on the RTL | 12 of 12 | 16 of 16 items | R9, `bench` | met |
| Bench runs on the synthesized and final netlists | every run | 24 of 24 items | R9, `gatesim` | met |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93.3%) / 19 of 20 (95%) | R9, `mutants` | met |
| Line and branch coverage | 90% / 90% | 100% / 99.4% (684 of 688) | R9, `coverage` | met |
| Die area | 54,300 to 55,350 um2 | 54,869 um2 (285.82 x 191.97 um) | R9, `goals`, `placement` | met |
| Starting utilization, aspect | 54%, 1.5:1 | 0 failed in the floorplan check | R9, `make check-floorplan` | met |
| Setup at SS, routed, extracted | 0 ps | +3.2 ps (`u_palette/fmt_pointer[1]` into `u_formatter/res_tdata[54]`); -21.3 ps before the ECO | R9, `slack` | met |
| Hold at SS, TT and FF, routed, extracted | 0 ps | +6.1 ps at SS, +8.8 ps at TT, +1.8 ps at FF; -3.64 ps at FF before the ECO | R9, `slack` | met |
| Core insertion delay, every sink, SS / FF | 350 ps | 362.8 ps / 261.2 ps | R9, clock report | open at SS |
| Core skew, every sink, SS / FF | 80 ps | 72.2 ps / 62.7 ps | R9, clock report | met |
| SLVT share of cells | 25% | 15.8% of 127,432 cells | R9, clock report | met |
| Clock pin slew at TT, port skew | 60 ps, `clocks` | 72.3 ps on 6 of 22,641 register clock pins (worst `u_centroid/count_slot_reg`, behind an ICGx1); port skew 41.5 ps against 55.6 ps | R9, `clocks` | open |
| Slew, capacitance at SS, TT, FF | Liberty | 0 pins over; worst slew 303.2 ps at FF against 320 ps | R9, `electrical` | met |
| DRC (kit deck), LVS, routing | clean | `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6 | R9 | met |
| Static IR drop per rail | 3% | 2.03% on VDD (14.2 mV), 1.82% on VSS, ideal supplies on the M9 pins | R9, `ir` | met |
| Power, every mode | `power` | 46.1 mW at TT on the workload (estimate: abstract SRAM views) | R9, `power` | met |
| Idle / quarter-load standard-cell power | 15% / 40% of full load | 4.2% / 38.2% (estimate: abstract SRAM views) | R9, `tests/power` | met |
| Clock domain crossings | `crossings` | 6 of 6 items | R9, `crossings` | met |
| Scan shift through every chain, routed netlist | 8 chains | 16 passed, 0 failed | R9, `tests/scan_shift` | met |
| Four-state reset check (Icarus) | no unknown control output | 24 of 24 checks | R9, `make reset-x` | met |
| Final netlist equal to the synthesized one | proved | 6 of 6 items | R9, `equiv` | met |
| Final netlist against the RTL | proved | 7 of 7 items; 454 of 69,369 compare points rest on 20,000 random cycles | R9, `rtl` | met |
| Figures against `runs/signoff.csv` | within 2% | 15 of 16 in the whole run (hold slack recorded from R6); renewed from R9 with `--record` | R9, `record` | see runs/ |
| Placed cells, planned size | 50,000 | 127,432 cells in the final database (117,910 without buffers and ties, `size`) | R9 | over plan, see below |

The planned size of about 50,000 placed cells does not hold: synthesis at the
smallest lane count gives 127,108 mapped ASAP7 cells, and the tree's gate
clones and hold cells bring the final layout to 127,432. The specification
records the measured size; no function was cut. The outline is sized for
the scan netlist (18,682 um2 of standard cells) at 54% and 1.5:1, which the
floorplan check holds.

## Open items

Each sign-off miss has a row in `signoff/pending`, and each miss of the
project's own checks a row without a colon. In short:

- Clock pin slew at TT: 6 register clock pins at up to 72.3 ps against
  60 ps (R9). The worst hangs on the centroid unit's holding-register gate,
  an ICGx1 with six clock pins on its output: the clock tree stage sizes a
  gate by its register count alone (six or fewer on ICGx1), not by the span
  of its wire. A larger gate needs a new clock tree run or a rerouting ECO;
  neither has run.
- Insertion at SS: 362.8 ps (R9; best 362.7 ps in R5) against 350 ps, after
  three attempts (R4b's trunk branch, R5's wire model and delay buffers
  ahead of the leaf drivers, R6's gate groups). The latest sinks sit behind
  long leaf nets at the die's edges (one repeater and a leaf buffer take
  about 100 ps at the west edge at global route), which the leaf balance
  cannot move to an earlier tap within its reach.
- Setup closes by Vt swaps alone, at +3.2 ps. Its root cause, the palette
  sort queue's pointer fanout (a 4:1 select of a 280-bit entry; R7 to R9),
  is unchanged in the frozen RTL; a copy of the pointer's low bits per slice
  would remove a buffer level at the cost of an RTL change and a new run.
- The rerouting part of the routed ECO (cells added, nets rerouted) has not
  finished on any routed database: R7's reroute left 5,174 violations after
  the router's first pass, and two attempts on R9 were stopped in their
  first pass when the swap rules were mended. R9 did not need it.
- `make handoff` wrote and checked every view from R9's database but one
  arc: the Liberty models' result clock-to-output is 5.07 ps (SS) and
  5.29 ps (FF) earlier than the block's path, against a 5 ps tolerance. The
  path ends in 17.0 ps of wire from its output buffer to the pin, which the
  model's load-indexed table does not carry in full.
- Release 1.0 waits for the release run (a clean checkout of the release
  commit, `make signoff` and `make handoff`) and for the items above.
- Two drawn mutants survive that change no output: the rank-cost table's
  `read_offset >= 70` with bit 0 inverted (70 is even) and one term of a
  formatter word gate's enable that another term implies (a formal proof
  over the formatter and the map banks shows it). A third, a bit of the
  block gate's hold counter, keeps the core clock running and changes
  power only, which the bench cannot see at the ports. The bars are met.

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
The flow side sets the length of CI. Synthesis, floorplan, power grid and
scan, the quick placement (165 s) and the early run (its constraint items,
458 s) follow one another; CI took 12 min 13 s on a clean clone of
`a5ae47d` with an empty HOME and an otherwise idle machine (19 min 6 s on
`b2e0815` beside a clock tree stage), while the tests take about 10 to 16
minutes.

`make handoff` writes every view that chip integration receives (GDS, LEF
abstract, netlists, SPEF, standalone SDC and Liberty models at SS and FF)
into `build/handoff/` from the final database and checks each one; the
integration notes list them.

`make picture` draws the final database offscreen and writes a 640-pixel
palette copy, of which `runs/images/routed.png` is a copy.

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

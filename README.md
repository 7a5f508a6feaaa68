# madoc-pal

madoc-pal is the AV1 palette and color-index search block of one encoder pipe
of a screen-content transcoder. For each candidate block from mode decision it
finds luma and chroma palettes by k-means, prices them against the neighbor
cache as AV1 codes them, and decides every color index by distortion plus a
lambda-weighted rank cost. It is hardened flat as one ASAP7 macro,
`madoc_pal`, with eight SRAM macros, for a 900 MHz core clock at SS, 0.63 V,
100 C.

![Routed layout](runs/images/r12b_routed.png)

**Release 1.0** (commit `171a0a9`, frozen RTL `eef449e`) is signed off: the
sign-off command gives **SIGNOFF PASS** (29 checks passed, none failed or
open) on its release run R10, a clean checkout built from synthesis to the
routed, extracted GDS on the locked outline (die 285.82 x 191.97 um,
54,869 um2) with `make signoff THREADS=8`, and `make handoff` wrote and
checked every view. One target that the clock report measures, and the
sign-off command does not, stayed open in release 1.0: core clock insertion
at SS was 364.0 ps against 350 ps
([runs/r10_release.rst](runs/r10_release.rst)). The release run's sign-off
command read `signoff/pending` at `d0fb8ac`, which differs from `171a0a9`
only in that list and in one paragraph of the specification.

**Release 1.1** (issue 17) has its release commit, `7f678b3`, but is not
signed off yet: the release run of that commit has not ended (see below).
The figures in this README are from the development run R12b of the same
flow, unless a row names R10. The layout picture is R12b's final database
(`make picture`). Run records are in [runs/](runs/runs.rst).

## Release 1.1, in progress

Release 1.1 closes core clock insertion at SS, makes the clock report judge
its targets, gives chip integration early and late Liberty models per
corner, and renews the run record. Its flow changes:

- The final clock report judges 350 ps of insertion and 80 ps of skew at SS
  and FF over every core clock sink and fails on a miss (`476f06d`).
- One buffer drives the trunk gate, and late leaves get branches of their
  own (`0d0f52c`, [runs/r11_clock_tail.rst](runs/r11_clock_tail.rst)).
- A route repair stage after the routed ECO reroutes every net within
  0.5 um of a router violation, each router run in a process of its own
  (`8c90599`, [runs/r11_route_repair.rst](runs/r11_route_repair.rst)).
- No clock gate hangs on a leaf buffer that drives registers, and a register
  leaf wider than 60 um gets one driver a part (`03749a3`,
  [runs/r12_register_leaves.rst](runs/r12_register_leaves.rst)). This fixed
  the clock pin slew miss of the development run R11d (71.2 ps at TT
  against 60 ps on 9 register clock pins).
- The early and late Liberty pairs are written per corner and checked as a
  chip reads them (`adc929c`; section 9 of the integration notes).

R12b ran the flow of `03749a3` in a development folder; its stages before
the clock tree were kept from `7d240c1`, which differs only in a setting
that the clock tree stage alone reads, and a clean clone of the same flow
repeats them byte for byte through the clock tree stage. On R12b's final,
extracted database:

- The final clock report passes every limit: core insertion 328.2 ps at SS
  (`u_rank_table/entry[532]_reg/CLK`) and 232.2 ps at FF, skew 47.7 ps and
  44.8 ps.
- The sign-off command (`signoff run signoff/madoc_pal.toml -j 8 --record`,
  with the old pending list) passed 27 checks and failed `clocks` only on
  its item for the pending slew row, under which nothing failed any more
  (52.1 ps at TT, 0 of 22,641 register clock pins over 60 ps). It wrote
  `runs/signoff.csv`.
- The project's own checks pass: scan shift 16 of 16, the four-state reset
  check 24 of 24, the floorplan check 0 failed, the power ratios 4.1% idle
  and 38.3% at quarter load. `make handoff` wrote and checked every view,
  the early and late Liberty arcs within 0.5 ps of the block and never
  optimistic at SS and FF (6,380 clock-to-output figures of each kind per
  corner).

The release commit `7f678b3` holds that record and an empty pending list.
Run again on R12b with that empty list (`signoff run
signoff/madoc_pal.toml -j 8 --out build/signoff_empty`, 3,862 s), the
sign-off command gives SIGNOFF PASS: 29 passed, `record` 16 of 16 against
the renewed file. R12b is a development run, so this does not sign off the
release.

The release run is a clean clone of `7f678b3` with an empty build folder,
running `make signoff THREADS=8` and then `make handoff` and `signoff run
signoff/madoc_pal.toml --release`. This machine runs the flow about twice
as slowly as the one of R10 and R11 (synthesis 501 s against 244 s, the
clock tree stage 2,255 s against 869 s), so a run from synthesis to the
sign-off command takes about nine to eleven hours, longer than one working
session. The release run therefore spans sessions, resumed stage by stage
from its build folder; its stages rerun only when their inputs' content
changes. It started at the release commit and had not ended when this was
written; through the clock tree stage each of its outputs has the same
SHA-256 as R12b's ([runs/r13_release.rst](runs/r13_release.rst)). Until it passes, release 1.1 is not signed off, and the
specification's measured figures, the integration notes' insertion table
and views, and two rows of the design review still give release 1.0's.

## Targets

The table below gives each target against its measured figure, from the
development run R12b of release 1.1's flow (RTL `eef449e`, flow `03749a3`,
the flow of the release commit `7f678b3`): its sign-off run with
`--record`, and the project's own checks and `make handoff` on its final
database. Release 1.0's figures from R10 are in
[runs/r10_release.rst](runs/r10_release.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cycles per superblock, largest of four throughput runs | 14,700 | 14,427 (big_then_small); workload 13,685 | R12b, `bench`, `goals` | met |
| Bench runs passing on the RTL | 12 of 12 | 16 of 16 items | R12b, `bench` | met |
| Bench runs on the synthesized and final netlists | every run | 24 of 24 items | R12b, `gatesim` | met |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93.3%) / 19 of 20 (95%) | R12b, `mutants` | met |
| Line and branch coverage | 90% / 90% | 100% / 99.4% (684 of 688) | R12b, `coverage` | met |
| Die area | 54,300 to 55,350 um2 | 54,869 um2 (285.82 x 191.97 um) | R12b, `goals`, `placement` | met |
| Starting utilization, aspect | 54%, 1.5:1 | 0 failed in the floorplan check | R12b, `make check-floorplan` | met |
| Setup at SS, routed, extracted | 0 ps | +3.8 ps (`u_palette/fmt_pointer[1]_reg` into `u_cache/v_zeros_q[2]_reg`); -28.5 ps before the ECO | R12b, `slack` | met |
| Hold at SS, TT and FF, routed, extracted | 0 ps | +25.7 ps at SS, +16.6 ps at TT, +7.8 ps at FF; -6.2 ps at FF before the ECO | R12b, `slack` | met |
| Core insertion delay, every sink, SS / FF | 350 ps | 328.2 ps / 232.2 ps (R10: 364.0 ps / 261.6 ps) | R12b, clock report | met |
| Core skew, every sink, SS / FF | 80 ps | 47.7 ps / 44.8 ps | R12b, clock report | met |
| SLVT share of cells | 25% | 15.8% of 127,534 cells | R12b, clock report | met |
| Clock pin slew at TT, port skew | 60 ps, `clocks` | 52.1 ps, 0 of 22,641 register clock pins over; core port skew 22.5 ps at SS against 55.6 ps | R12b, `clocks` | met |
| Slew, capacitance at SS, TT, FF | Liberty | 0 pins over; worst slew 298.3 ps at SS against 320 ps | R12b, `electrical` | met |
| DRC (kit deck), LVS, routing | clean | `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6 | R12b | met |
| Static IR drop per rail | 3% | 2.20% on VDD (15.4 mV), 1.82% on VSS, ideal supplies on the M9 pins | R12b, `ir` | met |
| Power, every mode | `power` | 46.27 mW at TT on the workload (estimate: abstract SRAM views) | R12b, `power` | met |
| Idle / quarter-load standard-cell power | 15% / 40% of full load | 4.1% / 38.3% (estimate: abstract SRAM views) | R12b, `tests/power` | met |
| Clock domain crossings | `crossings` | 6 of 6 items | R12b, `crossings` | met |
| Scan shift through every chain, routed netlist | 8 chains | 16 passed, 0 failed | R12b, `tests/scan_shift` | met |
| Four-state reset check (Icarus) | no unknown control output | 24 of 24 checks | R12b, `make reset-x` | met |
| Final netlist equal to the synthesized one | proved | 6 of 6 items | R12b, `equiv` | met |
| Final netlist against the RTL | proved | 7 of 7 items; 441 of 69,369 compare points rest on 20,000 random cycles | R12b, `rtl` | met |
| Figures against `runs/signoff.csv` | within 2% | 16 of 16 on R12b's second run, against the file that its first run wrote (`--record`); the release run compares a clean build against it | R12b, `record` | met on R12b; the release run is open |
| Hand-off views | written and checked | every view; early and late Liberty arcs within 0.5 ps of the block and never optimistic at SS and FF | R12b, `make handoff` | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS with the empty pending list (29 passed); the recorded run before it failed `clocks` only because its pending slew row had nothing left under it | R12b | met on R12b; the release run is open |
| Placed cells, planned size | 50,000 | 127,534 cells in the final database (117,910 without buffers and ties, `size`) | R12b | over plan, see below |

The planned size of about 50,000 placed cells does not hold: synthesis at the
smallest lane count gives 127,100 mapped ASAP7 cells, and the tree's gate
clones and hold cells bring the final layout to 127,534 (R12b). The specification
records the measured size; no function was cut. The outline is sized for
the scan netlist at 54% and 1.5:1, which the floorplan check holds.

## Open items

Each miss of the project's own checks has a row in `signoff/pending`
without a colon. The list is empty at the release commit `7f678b3`: on
R12b the final clock report passes at SS and FF, and the sign-off command
found nothing failing under the slew row. In short:

- The release run of release 1.1 (`make signoff` and `make handoff` from a
  clean checkout of `7f678b3`, then `signoff run --release`) has not ended;
  until it passes, release 1.1 is not signed off and `--release` has not
  run. The specification's measured figures, the integration notes'
  insertion table and views, and the design review's rows on the index
  lanes' loop timing and the cell estimate still give release 1.0's
  figures from R10.
- Setup closes at +3.8 ps on R12b after the routed ECO (-28.5 ps before it).
  The palette sort queue's pointer fanout (a 4:1 select of a 280-bit entry),
  the worst path of R7 to R9, is unchanged in the frozen RTL.
- The routed ECO's router still restarts in its own session after DRT-1231
  and can stall there (R11: 112 violations). The route repair stage after
  it cleans that up, but each of its stops on DRT-1231 costs a whole router
  run of about 55 minutes (R12b's ECO had no such stop).
- Nine free registers of `u_ahb` land about 20 ps after the median at the
  clock tree stage, and the trim of the tree builder's delay buffers does
  not remove one; the cause was not found. No limit is missed by it (on
  R12b's final database the latest sink is in `u_rank_table`).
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
458 s) follow one another; CI took 12 min 22 s on a clean clone of
the release commit `8f97748` with an empty HOME on an otherwise idle
machine (also 12 min 22 s on `171a0a9` beside the release run's synthesis
and placement), while the tests take about 10 to 16 minutes. On the slower
machine of R12 it took 24 min 47 s on `5e5d3cc`, beside a detailed route
on ten threads, and 24 min 25 s on `cb51fec`, beside the release run's
synthesis and floorplan.

`make handoff` writes every view that chip integration receives (GDS, LEF
abstract, netlists, SPEF, standalone SDC and Liberty models at SS and FF)
into `build/handoff/` from the final database and checks each one; the
integration notes list them.

`make leaf-slew` (with `LEAF_STAGE` naming a stage, the final one by
default) lists every net into register clock pins with its driver, loads,
span and worst slew at TT, from the kit's TT Liberty; it is a read-out for
finding the nets that set the clock pin slew, and judges nothing.

`make picture` draws the final database offscreen and writes a 640-pixel
palette copy, of which `runs/images/r12b_routed.png` is a copy (R12b;
`runs/images/routed.png` is R10's).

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

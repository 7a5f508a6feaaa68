# madoc-pal

madoc-pal is the AV1 palette and color-index search block of one encoder pipe
of a screen-content transcoder. For each candidate block from mode decision it
finds luma and chroma palettes by k-means, prices them against the neighbor
cache as AV1 codes them, and decides every color index by distortion plus a
lambda-weighted rank cost. It is hardened flat as one ASAP7 macro,
`madoc_pal`, with eight SRAM macros, for a 900 MHz core clock at SS, 0.63 V,
100 C.

![Routed layout](runs/images/routed.png)

This is **release 1.0**. The sign-off command gives **SIGNOFF PASS** (29
checks passed, none failed or open) on the release run R10: a clean checkout
of `171a0a9` (frozen RTL `eef449e`) built every stage from synthesis to the
routed, extracted GDS on the locked outline (die 285.82 x 191.97 um,
54,869 um2) with `make signoff THREADS=8`, and `make handoff` wrote and
checked every view that chip integration receives. The project's own checks
all ran on R10 and passed. One target that the clock report measures, and the
sign-off command does not, stays open: core clock insertion at SS is
364.0 ps against 350 ps (R9: 362.8 ps), after three attempts; it is listed
in `signoff/pending` and below. Run records are in
[runs/](runs/runs.rst), R10's in [runs/r10_release.rst](runs/r10_release.rst).
The layout picture is R10's final database (`make picture`).

The release run's sign-off command read `signoff/pending` at `d0fb8ac`,
which differs from `171a0a9` only in that list (the clock pin slew row went
once an own probe found every gated clock pin at 52.3 ps or less at TT) and
in one paragraph of the specification; the commits after it change only
the README, `doc/`, `runs/` and the text of the insertion row. Since one target
is open, `signoff run --release` has not been run.

## Release 1.1, in progress

Release 1.1 (issue 17) is not signed off, and its release run has not been
made. Its flow changes have landed: the final clock report judges 350 ps of
insertion and 80 ps of skew at SS and FF and fails on a miss, one buffer
drives the trunk gate, and late leaves get branches of their own. On the
development run R11 (flow `0d0f52c`, not a release run) core insertion at
SS is 334.1 ps and skew 54.0 ps, extracted
([runs/r11_clock_tail.rst](runs/r11_clock_tail.rst)).

R11's routed ECO ended with 112 router violations, because the router
stalls once it is restarted in the same session after DRT-1231. A new
stage after the ECO (`6_5_route_repair`, flow `8c90599`) reroutes every net
within 0.5 um of a violation, with each router run in a process of its own
([runs/r11_route_repair.rst](runs/r11_route_repair.rst)). On R11's
database (run R11d) it took the route from 112 violations to 0 in two
router runs, the first of which the router stopped with DRT-1231. The
final stage of R11d gives setup +3.4 ps at SS, hold +3.1 ps at FF,
insertion 334.1 ps at SS and 244.0 ps at FF, and skew 54.1 ps, and its
clock report passes every limit. The sign-off command on R11d (not a
release run, and not recorded) passes 27 checks and fails `clocks`: 9 of
22,641 register clock pins are over the 60 ps slew limit at TT (worst
71.2 ps at `u_index_control/done_cost_y[3]_reg/CLK`), a miss that release
1.0 did not have. It stands in `signoff/pending`. R11d is a development run
from R10's placement, not a release run.

The clock pin slew miss of R11d has been read out and fixed in the flow
(`03749a3`, [runs/r12_register_leaves.rst](runs/r12_register_leaves.rst)):
the leaf balance had hung seven clock gates on a leaf buffer that drives 30
registers, which stretched their net, and three more leaf buffers drove
their registers across 70 to 79 um. A leaf buffer that drives registers is
no longer a tap, and one whose registers span more than 60 um gets a driver
for each part. On the development run R12b the worst register clock pin
at TT is 45.3 ps at global route on the placement estimate (R12a, the tree
that R11d routed: 56.5 ps), with insertion 332.0 ps and skew 43.1 ps at SS
on the same estimate. R12b's detailed route ends with 0 router violations,
and on its extracted parasitics at TT the worst register clock pin is
52.1 ps (a clock gate group in `u_cache`), no net over 60 ps (`make
leaf-slew`, before the ECO). Its ECO, route repair, final stage and
sign-off run had not ended when this was written.

This machine runs the flow about twice as slowly as the one of R10 and
R11 (synthesis 501 s against 244 s, the clock tree stage 2,255 s against
869 s), and the development folders of R11d and R10 were not kept on it.
At that speed a run from synthesis to the sign-off command takes about
nine to eleven hours, longer than one working session. The release needs
two such runs, one recorded with `--record` and then the release run from
a clean checkout of the commit that holds that record, so the release run
will span sessions, resumed stage by stage from its build folder, unless a
faster machine serves.

The early and late Liberty pairs are written per corner, and their check
now passes on every port bit at SS and FF on R10's database (0 of 12,760
clock-to-output figures off by more than 0.5 ps or optimistic, flow
`778cd74`; section 9 of the integration notes). The insertion row stays in
`signoff/pending`, and `runs/signoff.csv` still holds R9's figures, until a
run of the release flow is routed clean and recorded.

## Targets

The table below gives each target against its measured figure, from the
release run R10 (RTL `eef449e`, flow `171a0a9`) and the whole sign-off run
and own checks on its final database.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cycles per superblock, largest of four throughput runs | 14,700 | 14,427 (big_then_small); workload 13,685 | R10, `bench`, `goals` | met |
| Bench runs passing on the RTL | 12 of 12 | 16 of 16 items | R10, `bench` | met |
| Bench runs on the synthesized and final netlists | every run | 24 of 24 items | R10, `gatesim` | met |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93.3%) / 19 of 20 (95%) | R10, `mutants` | met |
| Line and branch coverage | 90% / 90% | 100% / 99.4% (684 of 688) | R10, `coverage` | met |
| Die area | 54,300 to 55,350 um2 | 54,869 um2 (285.82 x 191.97 um) | R10, `goals`, `placement` | met |
| Starting utilization, aspect | 54%, 1.5:1 | 0 failed in the floorplan check | R10, `make check-floorplan` | met |
| Setup at SS, routed, extracted | 0 ps | +6.7 ps (`u_cache/read_pointer[0]` into `u_cache/cache_flags[1][2]`); -28.9 ps before the ECO | R10, `slack` | met |
| Hold at SS, TT and FF, routed, extracted | 0 ps | +25.0 ps at SS, +16.3 ps at TT, +5.6 ps at FF; -15.6 ps at FF before the ECO | R10, `slack` | met |
| Core insertion delay, every sink, SS / FF | 350 ps | 364.0 ps / 261.6 ps | R10, clock report | open at SS |
| Core skew, every sink, SS / FF | 80 ps | 72.5 ps / 63.0 ps | R10, clock report | met |
| SLVT share of cells | 25% | 15.8% of 127,551 cells | R10, clock report | met |
| Clock pin slew at TT, port skew | 60 ps, `clocks` | 53.2 ps, 0 of 22,641 register clock pins over; port skew 43.0 ps against 55.6 ps | R10, `clocks` | met |
| Slew, capacitance at SS, TT, FF | Liberty | 0 pins over; worst slew 318.8 ps at FF against 320 ps | R10, `electrical` | met |
| DRC (kit deck), LVS, routing | clean | `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6 | R10 | met |
| Static IR drop per rail | 3% | 2.16% on VDD (15.1 mV), 1.82% on VSS, ideal supplies on the M9 pins | R10, `ir` | met |
| Power, every mode | `power` | 46.1 mW at TT on the workload (estimate: abstract SRAM views) | R10, `power` | met |
| Idle / quarter-load standard-cell power | 15% / 40% of full load | 4.2% / 38.2% (estimate: abstract SRAM views) | R10, `tests/power` | met |
| Clock domain crossings | `crossings` | 6 of 6 items | R10, `crossings` | met |
| Scan shift through every chain, routed netlist | 8 chains | 16 passed, 0 failed | R10, `tests/scan_shift` | met |
| Four-state reset check (Icarus) | no unknown control output | 24 of 24 checks | R10, `make reset-x` | met |
| Final netlist equal to the synthesized one | proved | 6 of 6 items | R10, `equiv` | met |
| Final netlist against the RTL | proved | 7 of 7 items; 443 of 69,369 compare points rest on 20,000 random cycles | R10, `rtl` | met |
| Figures against `runs/signoff.csv` | within 2% | 16 of 16 (the file holds R9's figures) | R10, `record` | met |
| Hand-off views | written and checked | every view; Liberty arcs within 0.5 ps of the block at SS and FF | R10, `make handoff` | met |
| Placed cells, planned size | 50,000 | 127,551 cells in the final database (117,907 without buffers and ties, `size`) | R10 | over plan, see below |

The planned size of about 50,000 placed cells does not hold: synthesis at the
smallest lane count gives 127,100 mapped ASAP7 cells, and the tree's gate
clones and hold cells bring the final layout to 127,551. The specification
records the measured size; no function was cut. The outline is sized for
the scan netlist at 54% and 1.5:1, which the floorplan check holds.

## Open items

Each miss of the project's own checks has a row in `signoff/pending`
without a colon; on R10 no sign-off check failed or was open, and on R11d `clocks` fails.
In short:

- Insertion at SS: 364.0 ps on the release run R10 (best 362.7 ps in R5)
  against 350 ps. The fourth attempt (one trunk buffer, branches for late
  leaves) gives 334.1 ps on the development runs R11 and R11d, but no
  release run has repeated it yet, so the row stays in `signoff/pending`.
- Setup closes at +6.7 ps on R10 and +3.4 ps on R11d after the routed ECO.
  The palette sort queue's pointer fanout (a 4:1 select of a 280-bit entry),
  the worst path of R7 to R9, is unchanged in the frozen RTL.
- The routed ECO's router still restarts in its own session after DRT-1231
  and can stall there (R11: 112 violations). The route repair stage after
  it cleans that up, but each of its stops on DRT-1231 costs a whole router
  run of about 55 minutes.
- The release run of release 1.1 (`make signoff` and `make handoff` from a
  clean checkout of one commit, then `signoff run --release`) has not been
  made, and the hand-off views have not been written from R11d.
- Clock pin slew at TT on R11d: 71.2 ps on 9 register clock pins against
  60 ps (`clocks`). The cause (clock gates hung on a register leaf) is
  fixed in the flow at `03749a3`; on R12b the worst pin is 45.3 ps at TT
  on the global-route estimate and 52.1 ps on the detailed route's
  extraction (flow read-out), but no final database of that flow has been
  judged by the sign-off command yet, so the row stays in
  `signoff/pending`.
- Nine free registers of `u_ahb` land about 20 ps after the median at the
  clock tree stage, and the trim of the tree builder's delay buffers does
  not remove one; the cause was not found. No limit is missed by it.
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
on ten threads.

`make handoff` writes every view that chip integration receives (GDS, LEF
abstract, netlists, SPEF, standalone SDC and Liberty models at SS and FF)
into `build/handoff/` from the final database and checks each one; the
integration notes list them.

`make leaf-slew` (with `LEAF_STAGE` naming a stage, the final one by
default) lists every net into register clock pins with its driver, loads,
span and worst slew at TT, from the kit's TT Liberty; it is a read-out for
finding the nets that set the clock pin slew, and judges nothing.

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

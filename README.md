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
Run R5 (flow `c38567a` and `02d2a53`) took it from synthesis to a routed GDS
on the locked outline (die 285.82 x 191.97 um, 54,869 um2), and the
sign-off command then ran whole on R5's final database: 25 checks passed,
`slack`, `clocks` and `electrical` are open under pending rows, and `record`
failed on the stale figures of R4 in `runs/signoff.csv`. Run R6 (flow
`c25ddf7`, from R5's stitched database) routed clean with the scan chains
stitched again in clock-tree leaf order, 8,169 fewer cells than R5, and the
scan shift test passed on it; its larger clock-gate groups made the clock
tree worse after extraction (skew 98.2 ps at SS), so they are taken back
out of the flow at the current commit. The routed ECO stage has not yet
reached a routed database of R5 or R6: on R5 it was stopped in its second
routing iteration to free memory for R6's route. The layout picture is R5's.

Runs R7 and R8 (flow `8c099b6` and `1f19e1a`, records in
[runs/r8_swap_eco.rst](runs/r8_swap_eco.rst)) routed clean with a 20% slew
margin at global routing, which left no slew miss in the flow's view, at
-21.3 ps setup at SS and -3.64 ps hold at FF after extraction. R8 repeated
R7's route exactly on a new machine. Its routed ECO swapped 30 cells to
faster flavors and reached +3.2 ps setup without adding a cell or moving a
wire, but OpenROAD then crashed (signal 11) at the start of the hold swaps,
so R8 has no ECO database, GDS or sign-off run yet. The table below still
gives R6's and R5's sign-off figures.

## Targets

The table below gives each target against its measured figure. Flow and
timing figures come from run R6 (RTL `eef449e`, flow `c25ddf7`) and the
sign-off items that ran on its final database, with R5's beside them where
R5 was better; the checks that ran only in the whole sign-off run come from
R5 (flow `02d2a53`), and the bench, mutant and coverage figures are those of
that run on the RTL. Run records are in [runs/](runs/runs.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cycles per superblock, largest of four throughput runs | 14,700 | 14,427 (big_then_small); workload 13,685 | R4 and R5, `bench` | met |
| Bench runs passing on the RTL | 12 of 12 | 16 of 16 items | R5, `bench`; CI at `c25ddf7` | met |
| Bench runs on the synthesized and final netlists | every run | 24 of 24 items | R5, `gatesim` | met |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | R5, `mutants`; CI at `c25ddf7` | met |
| Line and branch coverage | 90% / 90% | 100% / 99.4% (R4); 3 of 3 items (R5 and CI at `c25ddf7`) | R4 and R5, `coverage` | met |
| Die area | 54,300 to 55,350 um2 | 54,869 um2 (285.82 x 191.97 um) | R5 and R6, `placement` | met |
| Starting utilization, aspect | 54%, 1.5:1 | 53.98% of the scan netlist, 1.50 | R5, floorplan check | met |
| Setup at SS, routed, extracted | 0 ps | -8.9 ps on 3 endpoints (the palette unit's format pointer into the cache's zero flags); R5: -26.1 ps on 1 | R6, `slack` | open |
| Hold at SS, TT and FF, routed, extracted | 0 ps | -56.4 ps at FF on 327 endpoints, -37.6 ps at TT, -14.4 ps at SS, from the clock spread of R6's tree; R5: -10.7 ps at FF on 11 | R6, `slack` | open |
| Core insertion delay, every sink, SS / FF | 350 ps | 381.5 ps / 285.4 ps; best R5: 362.7 ps / 261.2 ps | R6 and R5, clock report | open at SS |
| Core skew, every sink, SS / FF | 80 ps | 98.2 ps / 94.2 ps; R5: 71.1 ps / 61.8 ps | R6 and R5, clock report | open in R6, met in R5 |
| SLVT share of cells | 25% | 15.6% | R6, clock report | met |
| Clock pin slew at TT, port skew | 60 ps, `clocks` | 68.5 ps on 13 of 22,641 register clock pins (worst `u_index_control/done_cost_y[3]`); the split free leaf took R5's worst (79.7 ps on the AHB reset synchronizer) off the list; port skew 34.0 ps | R6, `clocks` | open |
| Slew, capacitance, fanout at SS, TT, FF | Liberty | 88 to 106 pins over the 320 ps slew limit, worst 380 ps at FF; R5: 39 to 50 | R6, `electrical` | open |
| DRC (kit deck), LVS, routing | clean | DRC 0 on 116 of 580 windows, LVS 7 of 7, routing 6 of 6 (R6: routing 6 of 6, router 0 violations) | R5, `drc`, `lvs`, `routing` | met |
| Static IR drop per rail | 3% | 2.02% (14.2 mV), ideal supplies on the M9 pins | R5, `ir` | met |
| Power, every mode | `power` | 46.1 mW, 21.0 mW of it the SRAMs (estimate: abstract SRAM views) | R5, `power` | met |
| Idle / quarter-load standard-cell power | 15% / 40% of full load | 4.1% / 38.1% (estimate: abstract SRAM views) | R5, `tests/power` | met |
| Clock domain crossings | `crossings` | 6 of 6 items | R5, `crossings` | met |
| Scan shift through every chain, routed netlist | 8 chains | 16 passed, 0 failed | R6, `tests/scan_shift` | met |
| Four-state reset check (Icarus) | no unknown control output | 24 of 24 checks | CI at `c25ddf7`, `make reset-x` | met |
| Final netlist equal to the synthesized one | proved | proved (6 of 6) | R6, `equiv` | met |
| Final netlist against the RTL | proved | passed (7 of 7); 447 of 69,369 compare points rest on 20,000 random cycles | R5, `rtl` | met |
| Figures against `runs/signoff.csv` | within 2% | R5 failed on R4's recorded areas; 12 figures renewed from R6 with `--record` (bench and power kept) | R5 and R6, `record` | compared at the next run |
| Placed cells, planned size | 50,000 | 127,168 cells after global route (R5: 136,548) | R6 | over plan, see below |

The planned size of about 50,000 placed cells does not hold: synthesis at the
smallest lane count gives 127,108 mapped ASAP7 cells, and the tree's gate
clones and about 2,600 hold cells bring the layout to 127,168 after global
routing in R6 (R5, with chains stitched only by location, had 10,511 hold
cells and 136,548). The specification records the measured size; no function
was cut. The outline is sized for the scan netlist (18,682 um2 of standard
cells) at 54% and 1.5:1, which the floorplan check holds.

## Open items

Each sign-off miss has a row in `signoff/pending`, and each miss of the
project's own checks a row without a colon. In short:

- Hold and skew: R6's clock-gate groups of ten made longer leaf nets that
  extraction put later than the wire model did, so skew rose to 98.2 ps at
  SS and 327 functional and shift endpoints miss hold at FF (worst
  -56.4 ps). The grouping is out of the flow at the current commit; the next
  run keeps the leaf-order chains and the free leaf split on R5's grouping.
  Its clock tree stage (run R7, flow `4f33642`) ran and gave R5's tree with
  1,382 hold cells (R5: 10,277). Routed in R7 and again in R8, it gives
  -3.64 ps hold at FF and +13.4 ps at SS after extraction; the ECO's hold
  swaps crashed on R8 and no sign-off item has run on it.
- Insertion at SS: 362.7 ps at best (R5) against 350 ps, after three
  attempts (R4b's trunk branch, R5's wire model and delay buffers ahead of
  the leaf drivers, R6's gate groups). The latest sinks sit behind long leaf
  nets at the die's edges (one repeater and a leaf buffer take about 100 ps
  at the west edge at global route), which the leaf balance cannot move to
  an earlier tap within its reach.
- Setup misses by 8.9 ps on 3 endpoints at SS (R6), and slew misses 320 ps
  on 88 to 106 pins. On R5's routed database, the routed ECO's repairs took
  setup from -26.1 to +10.1 ps and FF hold from -10.7 to +8.0 ps on their
  estimates, but its reroute of 538 nets and 266 hold cells left 995
  violations after the router's first iteration, and it was stopped in the
  second. R7's reroute of 1,724 nets left 5,174 violations after the first
  pass. R8's swap-first ECO reached +3.2 ps setup with 30 Vt swaps and no
  new wire, then crashed before its hold swaps; the root cause of the
  setup paths is the palette sort queue's pointer fanout (R7, R8), which
  the rerouting repairs and the swaps only patch.
- Clock pin slew at TT misses 60 ps on 13 register pins (68.5 ps, R6). The
  free leaf split mended R5's worst pins (79.7 ps at the far end of the hold
  counter and reset synchronizer leaf). Of R6's 13 pins, 7 hang on one leaf
  of the ungated register tree and 6 on the centroid unit's holding-register
  gate; none of them was over the limit in R5's tree.
- `record`: `runs/signoff.csv` held R4's figures when the whole run judged
  R5; it now holds R6's figures from `--record` (all but the bench's and
  power's, which R6 did not run), and is renewed from the release run.
- `make handoff` wrote every view from R5's database; its Liberty check
  misses the 5 ps tolerance on the result clock-to-output arc (5.25 ps at
  SS, 5.51 ps at FF). Release 1.0 waits for sign-off.
- Two drawn mutants survive that change no output: the rank-cost table's
  `read_offset >= 70` with bit 0 inverted (70 is even) and one term of a
  formatter word gate's enable that another term implies (a formal proof
  over the formatter and the map banks shows it). A third, a bit of the
  block gate's hold counter, keeps the core clock running and changes
  power only, which the bench cannot see at the ports. The bars are met.
- Not run on R6: DRC, LVS, IR, power, crossings, gatesim, bench, mutants,
  coverage, rtl, the `sdc` item, the power runs and the floorplan check (R6
  keeps R5's floorplan and placement). Their R5 verdicts stand in the table
  with R5 named.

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
458 s) follow one another; CI took 11 min 40 s on a clean clone of
`0017a0d` with an empty HOME and an otherwise idle machine (19 min 6 s on
`b2e0815` beside a clock tree stage), while the tests take about 10 to 16
minutes.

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

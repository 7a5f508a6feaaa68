# madoc-pal

madoc-pal is the AV1 palette and color-index search block of one encoder pipe
of a screen-content transcoder. For each candidate block from mode decision it
finds luma and chroma palettes by k-means, prices them against the neighbor
cache as AV1 codes them, and decides every color index by distortion plus a
lambda-weighted rank cost. It is hardened flat as one ASAP7 macro,
`madoc_pal`, with eight SRAM macros, for a 900 MHz core clock at SS, 0.63 V,
100 C.

![Routed layout](runs/images/routed.png)

The design is **not signed off**. The RTL is frozen at commit `eef449e`,
which adds the block clock gate that stops the whole core clock tree when
there is no work. Run R4 took the frozen RTL from synthesis to a routed GDS
with the flow of commit `8787705`, and the whole `signoff run` ran on the
result. It ended `SIGNOFF FAIL`, with 24 checks passed, `slack` and `electrical` failed and `rtl` and `clocks` open (failed only under pending rows). `electrical` failed only on two rows of run R1 that nothing misses any more, which are now removed. Every miss stands in `signoff/pending` with its
figure. The routed ECO stage did not run to its end in R4 (see the open
items), so the sign-off ran on the detailed route.

The flow at the head of `main` differs from R4's in the clock-tree stage
(commit `b1b39df`), which now sets the buffers between the clock pin and the
block clock gate on the line between them. Run R4b took that change from
R4's placement through global routing. There, every core clock sink came
80 ps earlier than in R4 and setup read -6.5 ps against -32.3 ps. R4b is not
yet routed, so no figure in the table below comes from it.

## Targets

The table below gives each target against its latest measured figure, from
run R4 (RTL `eef449e`, flow `8787705`) and the sign-off run on its result,
unless the row names another run. R4 repeated run R3 exactly up to the
routed database. Run records are in [runs/](runs/runs.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cycles per superblock, largest of four throughput runs | 14,700 | 14,427 (big_then_small) | R4, `bench` | met |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12 (16 of 16 items) | R4, `bench` | met |
| Bench runs on the synthesized and final netlists | every run | 24 of 24 items | R4, `gatesim` | met |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | R4, `mutants` | met |
| Line and branch coverage | 90% / 90% | 100% / 99.4% | R4, `coverage` | met |
| Setup at SS, routed, extracted | 0 ps | -8.6 ps, 3 endpoints, TNS -13.1 ps | R4, `slack` | open |
| Hold at SS, TT and FF, routed, extracted | 0 ps | -19.0 ps at FF (9 endpoints), -17.5 ps at SS, -15.7 ps at TT, scan shift paths | R4, `slack` | open |
| Core insertion delay, every sink, SS / FF | 350 ps | 406.2 ps / 277.4 ps | R4, clock report | open at SS |
| Core skew, every sink, SS / FF | 80 ps | 92.2 ps / 61.4 ps (registers alone 65.4 / 51.0) | R4, clock report | open at SS |
| SLVT share of cells | 25% | 14.5% of 139,082 | R4, clock report | met |
| Clock pin slew at TT, port skew | 60 ps, `clocks` | 138.4 ps on 69 of 22,641 register clock pins; port skew passed | R4, `clocks` | open |
| Slew, capacitance, fanout at SS, TT, FF | Liberty | no slew, capacitance or fanout miss | R4, `electrical` | met |
| Starting utilization, aspect | 54%, 1.5:1 | 54.05%, 1.50 | R4, floorplan check | met |
| DRC (kit deck), LVS, routing | clean | DRC 0 on 107 of 532 windows (stock-block rules aside); LVS 7 of 7 items; routing 6 of 6 items | R4, `drc`, `lvs`, `routing` | met |
| Static IR drop per rail | 3% | 1.88% VDD, 2.01% VSS (ideal supplies on the M9 pins) | R4, `ir` | met |
| Idle / quarter-load standard-cell power | 15% / 40% of full load | 4.3% / 37.9% (estimate: abstract SRAM views) | R4, `tests/power` | met |
| Scan shift through every chain, routed netlist | 8 chains | 16 passed, 0 failed | R4, `tests/scan_shift` | met |
| Four-state reset check (Icarus) | no unknown control output | 24 of 24 checks | R4, `make reset-x` | met |
| Index-lane loop at SS, routed | 0 ps | +147.9 ps and +88.2 ps | R4, loop report | met |
| Final netlist equal to the synthesized one | proved | proved | R4, `equiv` | met |
| Final netlist against the RTL | proved | 524 of 22,919 registers differ | R4, `rtl` | open |
| Placed cells, planned size | 50,000 | 139,082 (126,916 synthesized) | R4 | over plan, see below |

The planned size of about 50,000 placed cells does not hold: synthesis at the
smallest lane count gives 126,916 mapped ASAP7 cells, and the tree's gate
clones and about 14,300 hold buffers bring the layout to 139,082. The
specification records the measured size; no function was cut. At 54%
starting utilization and 1.5:1, the scan netlist (126,908 cells, 18,667.9
um2 of standard cells) gives a core of 281.36 x 187.57 um and a die of
285.68 x 191.89 um (54,821 um2), from `make scan-outline` on R4. The
floorplan was sized from the synthesized netlist, which the scan netlist
fills to 57.37%.

## Open items

Each sign-off miss has a row in `signoff/pending`, and each miss of the
project's own checks a row without a colon. In short:

- Setup misses by 8.6 ps on three endpoints (the index control's lane phase
  register into index lane 0's clock gate enables) and hold by 19.0 ps at FF
  on scan shift paths into the block gate's hold counter, whose free-clock
  flops land late at FF. The routed ECO (`flow/eco.tcl`) is the fix, but in
  R4 its first setup move stopped with RSZ-0074: the incremental global
  routes rebuilt from the routed database reached one of the 48 pins of a
  net. A repair that does not read those routes has not been tried yet.
- Core insertion at SS is 406.2 ps against 350 ps, and skew over every sink
  is 92.2 ps against 80 ps (registers alone 65.4 ps; the earliest SRAM lands
  27 ps ahead of the earliest register). The tree builder had put the root
  buffers 148 um from the clock pin, so the block clock gate was reached at
  157 ps. The clock-tree change of `b1b39df` reaches it at 78 ps; in R4b
  every sink came 80 ps earlier at global routing, which would put the
  extracted insertion near 327 ps. The skew after extraction is still
  expected near 92 ps, since the SRAM branches are balanced on the placement
  estimate.
- The `clocks` check finds 69 register clock pins over the 60 ps slew limit
  at TT, up to 138.4 ps. They hang on leaf nets that the clock-tree and
  global-route stages lengthened with small delay buffers, which then drive
  the registers themselves. A delay buffer ahead of the leaf driver, or a
  stronger one, is the fix.
- The `rtl` check finds 524 of 22,919 registers whose next states differ
  from the RTL on R4's final netlist, the first in the neighbor cache's
  `delta_bits`. The same check passed on R3's stitched netlist, and the
  final netlist is proved equal to the synthesized one (`equiv`). The cause
  is not yet found.
- Two drawn mutants survive that change no output: the rank-cost table's
  `read_offset >= 70` with bit 0 inverted (70 is even) and one term of a
  formatter word gate's enable that another term implies (a formal proof
  over the formatter and the map banks shows it). A third, a bit of the
  block gate's hold counter, keeps the core clock running and changes
  power only, which the bench cannot see at the ports. The bars are met.
- CI took 48 min 50 s on a clean clone against the 20-minute aim, 26
  minutes of it in timing- and routability-driven global placement. CI now
  places without those passes (240 s instead of 1,589 s), which should bring
  it to about 26 minutes. A whole CI has not been run since that change.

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
The flow side sets the length of CI. Synthesis (514 s), floorplan, power grid
and scan (219 s), the quick placement (240 s on R4's scan database) and the
early run (600 s, its constraint items) follow one another, about 26 minutes
in all, while the tests take about 16.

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

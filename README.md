# Wimble-STCH

Wimble-STCH is the module-boundary stitcher of an endcap calorimeter trigger
concentrator. It takes one local module record of up to eight trigger cells
per 8.3167 ns cycle (three modules per 25 ns bunch crossing), sends the
boundary cells to the left and right partner concentrators, adds the halves
they return to the matching local cells, and emits one address-ordered record
of up to 16 cells per cycle, after an alignment delay set over a register
ring. It is one flat block, `stch`, in IHP SG13G2 at 120.24 MHz, with 16
two-port 512 x 32 SRAMs and about 30,000 standard cells.

![Routed block](doc/stch_routed.png)

The picture is the routed GDS of run 33 (the hand-off) before fill, with
the TopMetal supply grid hidden (`make layout-image-final`).

## Status

Run 33 is the hand-off: run 15's routed and repaired database through the
SRAM clock leaf and trunk stages of commit `04446e7`, then fill. It gives
**SIGNOFF PASS** (28 checks), and every project check passes on it.
Run 36, one `make signoff NUM_CORES=8` from an empty build folder at commit
`4bcdd82`, rebuilt run 33's hand-off byte for byte, gave SIGNOFF PASS again
(29 checks, the record of run 33 included), passed every project check and
ended with exit status 0. The figures below are run 33's, from commit
`04446e7`, unless a row names another run. `runs/signoff.csv` is run 33's
record, and `runs/` holds the table of every run and a record of each.

Two checks of the kit's decks run outside the sign-off command. The extra
DRC rules, run by windows, find no marker (run 35). The antenna deck marks
one gate (run 37), which stays open in `signoff/pending`. An antenna stage
that protects every input but the clocks, and the release run that signs it
off, follow (see Release below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | run 33 |
| One `make signoff` from an empty build folder | exit status 0 | exit status 0, SIGNOFF PASS (29 checks), run 33's hand-off byte for byte | run 36, commit `4bcdd82` |
| Throughput | 100% | 100.00% (`test=workload`) | run 33 sign-off |
| Bench, gate level, BIST of 16 SRAMs on the final netlist | pass | bench 12 of 12, gate level 16 of 16, SRAM enable rule at 352 `BIST_EN` changes | run 33 sign-off |
| Mutants | 85% of all, 70% of control | 29 of 30, 19 of 20; survivors 12 and 92 reach no port check (verification plan) | run 33 sign-off |
| Coverage, equivalence, RTL match, crossings, structure | pass | pass | run 33 sign-off |
| Cells at RTL freeze | about 32,000 | 33,031 synthesized, 30,523 without buffers | run 8 synthesis |
| Utilization | 53% at start, 63% at most at the end | 57.3% at the final layout | `make check-final-layout`, run 33 |
| Setup, slow corner | 0 | +0.018 ns (`u_local_memory.g_slot[2]` read path) | run 33 sign-off |
| Hold, recovery, all corners and modes | 0 | met; hold +0.058 ns, recovery +1.312 ns | run 33 sign-off |
| Slew and capacitance | Liberty limits | met at every corner and mode | run 33 sign-off |
| Port buffers | every port | pass | run 33 sign-off |
| Clock insertion and skew, core_clk | 3.0 ns, 0.6 ns | 2.659 / 0.453 ns slow, 1.710 / 0.258 typical, 1.202 / 0.192 fast | `make check-clock-latency`, run 33 |
| SRAM clock advance | 0.3 ns | 0.282 ns slow, 0.193 typical, 0.139 fast | `make check-clock-latency`, run 33 |
| Clock slew | 0.6 ns slow | 0.210 ns worst | `make check-clock-slew`, run 33 |
| Trunk width | 2x minimum above leaves | 2.00 times minimum at the narrowest; 0 narrow segments, 0 pin tapers on 982 trunk nets | `make check-trunk-width`, run 33 |
| Routing, antennas, LVS | 0 | 0 markers, 0 antenna violations, LVS 10 of 10 on the filled GDS | run 33 sign-off |
| DRC, the kit's main and density rules | 0 | 0 markers (back end, front end, wells, density) on the filled GDS | run 33 sign-off |
| DRC, the kit's extra rules (outside sign-off) | 0 | 0 markers, all 272 rules, 35 flat windows with a 30 um halo | `make drc-extra`, run 35 on run 33's GDS |
| Antennas, the kit's deck on the GDS (outside sign-off) | 200 (Ant.b) | **1 gate over**: input port net `local_data[1]` at 200.19 (check_antennas: 194.79); strict form 3 gates, at most 202.38 | `make antenna-decks-run`, run 37 on run 36's GDS |
| Global density with fill | kit's ranges | Activ 35.04%, GatPoly 19.43%, Metal1 to Metal5 40.41% to 44.39% | run 33 sign-off |
| Setup at slow with the fill tied to ground (upper bound) | 0 | +0.009 ns, against +0.018 ns without fill | `make fill-timing`, run 33 |
| Power at the full-occupancy workload | | 310.43 mW at typical | run 33 sign-off |
| Static IR drop, five taps a rail | 2% at 1.25 times peak (1.6% at workload power) | 0.66% at workload power | run 33 sign-off |
| Supply electromigration at 1.25 times peak | 50% of LEF DC limits | 44.2% worst (Metal1 rail), TopMetal2 24.8%, at 388.0 mW from a 310.4 mW workload peak | `make check-supply-em`, run 33 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest wide pair 7.00 um | `make check-final-layout`, run 33 |
| Scan shift of the final netlist | 16 chains | 16 chains flushed, 0 wrong bits | `make scan-shift`, run 33 |
| Four-state reset simulation | no control output unknown | pass on the final netlist | `make four-state-final`, run 33 |

The sign-off command leaves the kit's extra DRC rules out (`[decks]
extra_rules = false`), as a release of a block over 10,000 cells does,
because two parts of them, run flat on one thread each, do not finish within
a session on this block. So **the sign-off verdict does not cover the kit's
extra rules**. `make drc-extra` runs the kit's full deck unchanged, flat, on
7 x 5 windows of the filled GDS, each with a 30 um halo. The windows are not
one flat run of the whole block, and the record of runs 24 and 35 says where
they can differ. The fill is added to the GDS alone, so the extraction that
sign-off times does not see it, and `make fill-timing` bounds its effect.

### Closed

The specification, interface and review documents; the full-size RTL and its
freeze at commit `d876bab` with the pin order of `flow/pin_order.txt`; the
reference model and bench; constraints for both modes; the flow from
synthesis to GDS with scan chains, clock tree, power grid, four repair
rounds on the routed database, the SRAM clock leaf stage and the trunk
stage; metal and Activ fill; the hand-off views, with antenna entries in the
abstract (run 37; `make views` wrote them at commit `b78f220`, run 38); every
target of the table above but the antenna deck; the project's checks, each
with its failing case; the kit's extra DRC rules by windows (run 35); one
`make signoff` from an empty build folder to exit status 0 (run 36); and CI.
Flat timing across a hierarchy does not apply, because the block is one flat
level.

### Open

- The kit's antenna deck, outside sign-off, marks one gate on the input port
  net `local_data[1]` at 200.19 against 200 (run 37), where `check_antennas`,
  the sign-off command's antenna check, reads 194.79. The strict form of the
  deck marks two more gates inside the block, at 200.66 and 202.38, within
  the 220 that the sign-off tool's notes let stand. `signoff/pending` holds
  this row alone. The antenna stage answers it, and its figures follow from
  the release run.
- Release 1.0 and its sign-off run (see Release below).

## Release

Release 1.0 is commit `<commit>`, signed off by run `<run>`: one `make
signoff NUM_CORES=8` from an empty build folder, which gave SIGNOFF PASS
with every project check passing and ended with exit status 0. Its record
in `runs/` gives its figures against run 33's. The release adds the antenna
stage to run 33's flow. It places an antenna diode beside the pin of each
input port that reaches a gate, except `core_clk` and `ring_clk`, and a
diode beside every gate within 10% of its antenna limit (integration notes,
section 8). The hand-off views are those of `build/views`, listed in the
integration notes, section 2, and the chip team starts from those notes.

## Tools

The project needs the tools installed on its build machine: the `signoff`
command (the project's sign-off, configured in `signoff/stch.toml`),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, the floorplan, final-layout, scan and floorplan IR checks and the four-state reset simulation, each with its failing case, and the SRAM enable rule, extra DRC rule and antenna deck cases; 873 s in a clean clone at commit `b78f220` with a bare environment (PATH and PDK_ROOT only), beside other runs |
| `make bench` | the testbench runs through `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement |
| `make finish` | clock tree, routing, fill and the flow's final report (variant base) |
| `make eco` | the four repair rounds on the routed database, each with its final report and GDS (variants eco1, eco2, eco3 and eco) |
| `make leaf` | the leaf stage: a driver of its own beside the SRAM for each SRAM clock pin that the final round left on a trunk net, and the changed nets routed with every other wire held (variant leaf) |
| `make trunk` | the trunk stage: the clock trunk nets' pin tapers and minimum-area patches widened on the leaf stage's database in two passes, with the signal nets in the way routed again between them, then its final report and GDS (variant trunk) |
| `make antenna` | the antenna stage: an antenna diode beside the pin of each input port that reaches a gate, except `core_clk` and `ring_clk`, and beside every gate within 10% of its antenna limit by `check_antennas`, the nets that gain one routed with every other wire held, then its final report and GDS (variant antenna, the hand-off); `make check-antenna-margin` holds the hand-off to both rules, and `make check-antenna-margin-case` must fail on the trunk stage's database |
| `make fill` | metal and Activ fill added to the hand-off GDS (`antenna/6_final_fill.gds`), which sign-off reads |
| `make fill-timing` | setup at slow extracted without fill and with the fill tied to ground, an upper bound of its effect |
| `make views` | the hand-off views in `build/views` but the supply reports, with the filled GDS, timing views written without driving cells at the ports, and the abstract with antenna entries on every signal pin (`make views-lef`; `make views-lef-case` must fail on three damaged abstracts); the views are listed in the integration notes, section 2 |
| `make views-supply` | the static IR drop and supply electromigration reports of the views, after the sign-off run, whose workload power they read |
| `make antenna-drc` | the kit's antenna deck, as shipped and in the strict form of the sign-off tool's closing notes, on the hand-off GDS (`build/antenna_drc/final/summary.txt`); `make antenna-drc-case` must fail on a gate under a long Metal1 plate |
| `make drc-extra` | the kit's extra DRC rules, which sign-off leaves out, flat on 7 x 5 windows of the filled GDS with a 30 um halo (`build/extra_drc/final/summary.json`); `make drc-extra-case` must fail on a narrow NWell |
| `make sram-rule-case` | the BIST run on an RTL copy with one SRAM function enable stuck at 1, which must fail the SRAM enable rule |
| `make signoff NUM_CORES=8` | every stage to the filled GDS from a clean checkout (8 threads repeat run 15's stages exactly, and the leaf, trunk and antenna stages always run on 4), then side by side the kit's extra DRC rules and antenna deck with their failing cases, the sign-off command, the views and the project's checks (clock tree, final layout, antenna margin, scan shift, four-state, fill timing, abstract), and after the sign-off command supply electromigration and the supply reports; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model with its case generator, test inputs |
| `constraints/` | SDC per mode |
| `flow/` | ORFS configuration, floorplan, pin, grid, scan, clock, routing and repair scripts, project checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, constraints, floorplan, verification, review and integration |
| `runs/` | table and records of the flow runs |

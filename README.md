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

The sign-off command gives **SIGNOFF PASS** on run 33, the hand-off (28
checks passed), and every project check passes, the trunk width check
included: every clock net above the leaf drivers is at twice the minimum
width or more, with no taper left at a pin. Run 33 is run 15's layout
through the leaf stage (`make leaf`), which gives the four SRAM read clock
pins that the final repair round had left on trunk nets a driver of their
own, and the trunk stage (`make trunk`), which widens the trunk wires at
the pins, then metal and Activ fill, judged with the kit's density rules as
well. The leaf stage costs `u_local_memory.g_slot[2]`'s read paths one
buffer delay, so the block's setup slack is +0.018 ns (run 22: +0.042 ns).
Run 36 (`runs/single_rebuild.rst`), one `make signoff NUM_CORES=8` from an
empty build folder at commit `4bcdd82`, resumed twice with the same command
in the same folder after the ends of sessions, rebuilt run 33's hand-off
database byte for byte (same checksums of the database, DEF, netlist and
constraints, the same SPEF but for its date line), the same filled GDS
geometry and the same timing and abstract views, passed every project
check with run 33's figures (supply electromigration and the kit's extra
DRC rules by windows included), gave SIGNOFF PASS (29 checks, the record
check against run 33's figures included), and returned exit status 0.
Run 37 (`runs/antenna.rst`, commit `d3c9c84`) added antenna entries to the
abstract, which `write_abstract_lef` leaves without them, and ran the kit's
antenna deck, which the sign-off command does not run, on run 36's GDS: it
marks one gate, on the input port net `local_data[1]`, at a ratio of
200.19 against 200, which stays open.
The RTL is frozen at commit `d876bab` with the pin order of
`flow/pin_order.txt` (integration notes, RTL freeze).

Run 15 (`runs/final_round.rst`) took run 12's layout through repair rounds
one to three, a rebuild from an empty build folder of the flow of commit
`2f16585`, and then ran the final repair round of commit `3d6a730`. Run 16
(`runs/second_rebuild.rst`) rebuilt that flow from an empty build folder:
every stage to the final repair round came out identical to run 15's, and
its sign-off run gave SIGNOFF PASS with every figure of run 18's record.
Runs 19 to 23 (`runs/trunk_widths.rst`) built the trunk stage and the fill
clearances; run 22 left 5 tapers at the pins. Runs 25 to 34
(`runs/sram_leaves.rst`) built the leaf stage and the trunk stage's stepped
widening. Run 33 (commit `04446e7`) put run 15's database through both
stages, the fill, the views, the sign-off command whole with `--record` and
the project's checks; run 34 ran both stages on run 16's database and gave
the same files. `runs/signoff.csv` is from run 33's whole sign-off run, and
every figure below is run 33's unless the row names another run. Commits
after `04446e7` change no stage of the flow up to the fill: one pins the
leaf and trunk stages to the 4 threads that runs 33 and 34 used, since the
detailed router's result depends on the thread count; `c963038` and
`d3c9c84` add the abstract's antenna entries to the views step and the
antenna deck target (run 37); the others change run records, documents,
`signoff/pending`, `runs/signoff.csv`, the picture and this README. Each
run has a record in `runs/`; `signoff/pending` lists what is open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | run 33 whole sign-off |
| Throughput | 100% | 100.00% | sign-off bench, `test=workload` |
| Bench, gate level, BIST of 16 SRAMs on the final netlist | pass | bench 12 of 12, gate level 16 of 16, SRAM enable rule at 352 BIST_EN changes | run 33 sign-off |
| Mutants | 85% of all, 70% of control | 29 of 30, 19 of 20; survivors 12 and 92 reach no port check (verification document) | run 33 sign-off |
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
| Trunk width | 2x minimum above leaves | 2.00 times minimum at the narrowest; 0 narrow segments, 0 pin tapers on 982 trunk nets (run 22: 5 pin tapers; before the trunk stage: 1 narrow segment, 116 narrow patches and 4,650 pin tapers) | `make check-trunk-width`, run 33 |
| Routing, antennas, LVS | 0 | 0 markers, 0 antenna violations, LVS 10 of 10 on the filled GDS | run 33 sign-off |
| DRC, the kit's main and density rules | 0 | 0 markers (back end, front end, wells, density) on the filled GDS | run 33 sign-off |
| DRC, the kit's extra rules (outside sign-off) | 0 | 0 markers, all 272 rules, 35 flat windows with a 30 um halo, see below | `make drc-extra`, run 35 on run 33's GDS |
| Antennas, the kit's deck on the GDS (outside sign-off) | 200 (Ant.b) | **1 gate over**: input port net `local_data[1]` at 200.19 (check_antennas: 194.79); strict form 3 gates, at most 202.38 | `make antenna-decks-run`, run 37 on run 36's GDS |
| Global density with fill | kit's ranges | Activ 35.04%, GatPoly 19.43%, Metal1 to Metal5 40.41% to 44.39% | run 33 sign-off |
| Setup at slow with the fill tied to ground (upper bound) | 0 | +0.009 ns, against +0.018 ns without fill | `make fill-timing`, run 33 |
| Power at the full-occupancy workload | | 310.43 mW at typical | run 33 sign-off |
| Static IR drop, five taps a rail | 1.6% at workload power | 0.66% | run 33 sign-off |
| Supply electromigration at 1.25 times peak | 50% of LEF DC limits | 44.2% worst (Metal1 rail), TopMetal2 24.8%, at 388.0 mW from a 310.4 mW workload peak | `make check-supply-em`, run 33 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest wide pair 7.00 um | `make check-final-layout`, run 33 |
| Scan shift of the final netlist | 16 chains | 16 chains flushed, 0 wrong bits | `make scan-shift`, run 33 |
| Four-state reset simulation | no control output unknown | pass on the final netlist | `make four-state-final`, run 33 |

DRC: the sign-off command runs the kit's main rules (back end, front end,
wells), its density rules where configured, and, unless told otherwise, its
extra rules. On this block two parts of the extra rules (the remaining
front-end rules and the latch-up rules) run flat on one thread each. They
did not finish within a session on run 8's layout (16 of 179 rules in
4 h 32 min), and with sign-off 1.6d, which splits the extra rules into six
parts, they had not finished after 2 h 26 min on run 22's filled GDS, where
the other four parts passed with no marker (`runs/extra_drc.rst`).
`signoff/stch.toml` therefore sets `[decks] extra_rules = false`, which
leaves the extra rules out as a release of a block over 10,000 cells does,
so **the sign-off verdict does not cover the kit's extra rules**. Outside
sign-off, `make drc-extra` runs the kit's full deck unchanged and flat on
7 x 5 windows of the filled GDS, each with a 30 um halo, and counts a
marker for the window whose core holds it: on run 22 all 272 rules finished
in every window with no marker (run 24), and so they did on run 33 (run
35). The windows are
not one flat run of the whole block; the record says where they can differ.
The main rules passed with no marker on run 11 in the first whole sign-off
run that finished (`runs/whole_signoff.rst`, 21 minutes in all), and on
runs 12 to 19, 21, 22, 25, 27 and 33; run 20 failed the Metal5 window density.
The density rules (`[decks] density`) run on the GDS with the project's
metal and Activ fill (`make fill`), which is added to the GDS alone, so the
extraction that sign-off times does not see it. Activ meets its global
minimum of 35% by 0.04 points.

What is closed: the specification, interface and review documents, the
full-size RTL and its freeze, the reference model and bench, constraints for
both modes, the flow from synthesis to GDS with scan chains, clock tree,
power grid, a repair stage of four rounds on the routed database, the leaf
and trunk stages, the hand-off views, the project's own checks with their
failing cases, a whole sign-off run and its record, setup, hold and the
electrical limits at every corner, the SRAM clock advance, the trunk width
rule, metal and Activ fill with DRC on the kit's main and density rules,
setup with the fill tied to ground (an upper bound of the fill's effect,
which the sign-off extraction does not see: +0.009 ns, run 33), the SRAM
datasheet's enable rule in the bench, a clean rebuild of the flow that
repeats run 15 exactly (run 16) and the last two stages repeated on it
(run 34), one `make signoff` from an empty build folder to exit status 0
(run 36), the abstract's antenna entries (run 37), and CI.

What is open: the kit's extra DRC rules, which ran only outside sign-off,
by windows (run 35); the kit's antenna deck, also outside sign-off, which
marks the one gate of `local_data[1]` at 200.19 against 200 (run 37;
`check_antennas`, the sign-off command's antenna check, reads 194.79), with
no fix tried; the strict form of that deck marks two more gates, at 200.66
and 202.38, within the 220 that the sign-off tool's notes let stand. The
abstract's antenna entries (commit `d3c9c84`) came after run 36, so `make
signoff` at this commit writes that abstract, which run 36 did not; run 38,
`make views` at commit `b78f220` in run 36's folder, wrote it, byte for
byte run 37's, with the timing views and netlist of run 33. Flat
timing across a hierarchy does not apply, because the block is one flat
level. `signoff/pending` holds one row: the
antenna deck's marker.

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
| `make trunk` | the trunk stage: the clock trunk nets' pin tapers and minimum-area patches widened on the leaf stage's database in two passes, with the signal nets in the way routed again between them, then its final report and GDS (variant trunk, the hand-off) |
| `make fill` | metal and Activ fill added to the hand-off GDS (`trunk/6_final_fill.gds`), which sign-off reads |
| `make fill-timing` | setup at slow extracted without fill and with the fill tied to ground, an upper bound of its effect |
| `make views` | the hand-off views in `build/views`, with the filled GDS, timing views written without driving cells at the ports, and the abstract with antenna entries on every signal pin (`make views-lef`; `make views-lef-case` must fail on three damaged abstracts) |
| `make antenna-drc` | the kit's antenna deck, as shipped and in the strict form of the sign-off tool's closing notes, on the hand-off GDS (`build/antenna_drc/final/summary.txt`); not part of `make signoff`; `make antenna-drc-case` must fail on a gate under a long Metal1 plate |
| `make drc-extra` | the kit's extra DRC rules, which sign-off leaves out, flat on 7 x 5 windows of the filled GDS with a 30 um halo (`build/extra_drc/final/summary.json`); `make drc-extra-case` must fail on a narrow NWell |
| `make sram-rule-case` | the BIST run on an RTL copy with one SRAM function enable stuck at 1, which must fail the SRAM enable rule |
| `make signoff NUM_CORES=8` | every stage to GDS from a clean checkout (8 threads repeat run 15's stages exactly, and the leaf and trunk stages always run on 4), the views, the sign-off command and, beside it, the project's checks (clock tree, final layout, scan shift, four-state), then supply electromigration and the kit's extra DRC rules |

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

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

The picture is the routed GDS of run 22 (the trunk stage) before fill, with
the TopMetal supply grid hidden (`make layout-image-final`).

## Status

The sign-off command gives **SIGNOFF PASS** on run 22, the hand-off: run
15's layout with the clock trunks widened at the pins (the trunk stage, which
also routes 18 signal nets again to make room) and with metal and Activ fill,
judged with the kit's density rules as well (28 checks passed). The
project's trunk width check still fails, at 5 shapes within 2 um of a pin,
so the specification's trunk rule stays open. Four are the last 0.54 to
0.56 um of wire into an SRAM clock pin, whose neighbouring pins leave no
room for a wire twice minimum width, and one is a 2.52 um segment beside a
signal wire that cannot be moved.
The RTL is frozen at commit `d876bab` with the pin order of
`flow/pin_order.txt` (integration notes, RTL freeze).

Run 15 (`runs/final_round.rst`) took run 12's layout through repair rounds
one to three, a rebuild from an empty build folder of the flow of commit
`2f16585`, and then ran the final repair round of commit `3d6a730`. Run 16
(`runs/second_rebuild.rst`) rebuilt that flow from an empty build folder:
every stage to the final repair round came out identical to run 15's, and
its sign-off run gave SIGNOFF PASS with every figure of run 18's record. Run 19
(`runs/trunk_widths.rst`, commit `56789c8`) put run 15's database through the
trunk stage (`make trunk`), which widens 3,525 of 3,561 pin tapers and 1,595
of 1,598 minimum-area patches on the trunk nets, and ran the sign-off command
whole and the project's checks; the stage gave the same result on run 16's
database. Run 21 (commit `e18346e`) is run 19's database with the fill kept
3.0 um (same layer) and 2.0 um (two layers either side) from critical wires
on Metal1 to Metal4; run 20, with those clearances on Metal5 too, failed the
kit's Metal5 window density over the SRAMs. Run 22 (commit `0fee356`) put
run 15's database through the trunk stage in two widening passes, with the
signal nets beside the remaining tapers routed again in a session of their
own, then through run 21's fill, the views, the sign-off command whole and
the project's checks; run 23 repeated the stage on run 16's database and
gave the same files. `runs/signoff.csv` is from run 22's whole sign-off run
with `--record`, and every figure below is run 22's unless the row names
another run. Commits after `0fee356` change no stage of the flow: they
change comments in `flow/widen_tapers.tcl`, add the extra-rule DRC check
(`make drc-extra`, commit `23b0874`, run 24 on run 22's GDS) with its
failing case in CI, and change run records, documents, `signoff/pending`,
`runs/signoff.csv`, the picture and this README. Each run has a record in
`runs/`; `signoff/pending` lists what is open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | run 22 whole sign-off |
| Throughput | 100% | 100.00% | sign-off bench, `test=workload` |
| Bench, gate level, BIST of 16 SRAMs on the final netlist | pass | bench 12 of 12, gate level 16 of 16, SRAM enable rule at 352 BIST_EN changes | run 22 sign-off |
| Mutants | 85% of all, 70% of control | 29 of 30, 19 of 20; survivors 12 and 92 reach no port check (verification document) | run 22 sign-off |
| Coverage, equivalence, RTL match, crossings, structure | pass | pass | run 22 sign-off |
| Cells at RTL freeze | about 32,000 | 33,031 synthesized, 30,523 without buffers | run 8 synthesis |
| Utilization | 53% at start, 63% at most at the end | 57.2% at the final layout | `make check-final-layout`, run 22 |
| Setup, slow corner | 0 | +0.042 ns | run 22 sign-off |
| Hold, recovery, all corners and modes | 0 | met; hold +0.058 ns, recovery +1.312 ns | run 22 sign-off |
| Slew and capacitance | Liberty limits | met at every corner and mode | run 22 sign-off |
| Port buffers | every port | pass | run 22 sign-off |
| Clock insertion and skew, core_clk | 3.0 ns, 0.6 ns | 2.659 / 0.452 ns slow, 1.710 / 0.258 typical, 1.202 / 0.193 fast | `make check-clock-latency`, run 22 |
| SRAM clock advance | 0.3 ns | 0.281 ns slow, 0.192 typical, 0.139 fast | `make check-clock-latency`, run 22 |
| Clock slew | 0.6 ns slow | 0.210 ns worst | `make check-clock-slew`, run 22 |
| Trunk width | 2x minimum above leaves | 0 narrow segments; 5 shapes at minimum width within 2 um of a pin, all on Metal2 (4 into SRAM clock pins, 1 segment of 2.52 um); run 19, before signal nets were moved: 42; before the trunk stage: 1 narrow segment, 116 narrow patches and 4,650 pin tapers (open) | `make check-trunk-width`, run 22 |
| Routing, antennas, LVS | 0 | 0 markers, 0 antenna violations, LVS 10 of 10 on the filled GDS | run 22 sign-off |
| DRC, the kit's main and density rules | 0 | 0 markers (back end, front end, wells, density) on the filled GDS | run 22 sign-off |
| DRC, the kit's extra rules (outside sign-off) | 0 | 0 markers, all 272 rules, 35 flat windows with a 30 um halo, see below | `make drc-extra`, run 24 |
| Global density with fill | kit's ranges | Activ 35.04%, GatPoly 19.43%, Metal1 to Metal5 40.41% to 44.39% | run 22 sign-off |
| Setup at slow with the fill tied to ground (upper bound) | 0 | +0.009 ns, against +0.042 ns without fill | `make fill-timing`, run 22 |
| Power at the full-occupancy workload | | 310.34 mW at typical | run 22 sign-off |
| Static IR drop, five taps a rail | 1.6% at workload power | 0.66% | run 22 sign-off |
| Supply electromigration at 1.25 times peak | 50% of LEF DC limits | 44.2% worst (Metal1 rail), TopMetal2 24.7%, at 387.9 mW from a 310.3 mW workload peak | `make check-supply-em`, run 22 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest wide pair 7.00 um | `make check-final-layout`, run 22 |
| Scan shift of the final netlist | 16 chains | 16 chains flushed, 0 wrong bits | `make scan-shift`, run 22 |
| Four-state reset simulation | no control output unknown | pass on the final netlist | `make four-state-final`, run 22 |

DRC: the sign-off command runs the kit's main rules (back end, front end,
wells), its density rules where configured, and, unless told otherwise, its
extra rules. On this block two parts
of the extra rules (the remaining front-end rules and the latch-up rules)
run flat on one thread each and did not finish within a session on run 8's
layout (16 of 179 rules in 4 h 32 min). `signoff/stch.toml` therefore sets
`[decks] extra_rules = false`, which leaves the extra rules out as a release
of a block over 10,000 cells does, so **the sign-off verdict does not cover
the kit's extra rules**. Outside sign-off, `make drc-extra` runs the kit's
full deck unchanged and flat on 7 x 5 windows of the filled GDS, each with a
30 um halo, and counts a marker for the window whose core holds it: on run
22 all 272 rules finished in every window with no marker (run 24,
`runs/extra_drc.rst`). The windows are not one flat run of the whole block;
the record says where they can differ. The main rules passed with no marker on run 11 in the first
whole sign-off run that finished (`runs/whole_signoff.rst`, 21 minutes in
all), and on runs 12 to 19, 21 and 22; run 20 failed the Metal5 window density. The density rules (`[decks] density`) run on
the GDS with the project's metal and Activ fill (`make fill`), which is
added to the GDS alone, so the extraction that sign-off times does not see
it. Activ meets its global minimum of 35% by 0.04 points.

What is closed: the specification, interface and review documents, the
full-size RTL and its freeze, the reference model and bench, constraints for
both modes, the flow from synthesis to GDS with scan chains, clock tree,
power grid, a repair stage of four rounds on the routed database and the
trunk stage, the hand-off views, the project's own checks with their failing
cases, a whole sign-off run and its record, setup, hold and the electrical
limits at every corner, the SRAM clock advance, metal and Activ fill with DRC
on the kit's main and density rules, setup with the fill tied to ground (an
upper bound of the fill's effect, which the sign-off extraction does not
see: +0.009 ns, run 22), the SRAM datasheet's enable rule in the bench, a
clean rebuild of the flow that repeats run 15 exactly (run 16), and CI.
What is open: the trunk width at 5 shapes beside the pins (`signoff/pending`). The
kit's extra DRC rules ran only outside sign-off, by windows (run 24). Flat
timing across a hierarchy does not apply, because the block is one flat
level.

## Tools

The project needs the tools installed on its build machine: the `signoff`
command (the project's sign-off, configured in `signoff/stch.toml`),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, the floorplan, final-layout, scan and floorplan IR checks and the four-state reset simulation, each with its failing case, and the SRAM enable rule and extra DRC rule cases; 722 s in a clean clone at commit `7caf6c4` with a bare environment (PATH and PDK_ROOT only), beside other runs |
| `make bench` | the testbench runs through `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement |
| `make finish` | clock tree, routing, fill and the flow's final report (variant base) |
| `make eco` | the four repair rounds on the routed database, each with its final report and GDS (variants eco1, eco2, eco3 and eco) |
| `make leaf` | the leaf stage: a driver of its own beside the SRAM for each SRAM clock pin that the final round left on a trunk net, and the changed nets routed with every other wire held (variant leaf) |
| `make trunk` | the trunk stage: the clock trunk nets' pin tapers and minimum-area patches widened on the leaf stage's database in two passes, with the signal nets in the way routed again between them, then its final report and GDS (variant trunk, the hand-off) |
| `make fill` | metal and Activ fill added to the hand-off GDS (`trunk/6_final_fill.gds`), which sign-off reads |
| `make fill-timing` | setup at slow extracted without fill and with the fill tied to ground, an upper bound of its effect |
| `make views` | the hand-off views in `build/views`, with the filled GDS and timing views written without driving cells at the ports |
| `make drc-extra` | the kit's extra DRC rules, which sign-off leaves out, flat on 7 x 5 windows of the filled GDS with a 30 um halo (`build/extra_drc/final/summary.json`); `make drc-extra-case` must fail on a narrow NWell |
| `make sram-rule-case` | the BIST run on an RTL copy with one SRAM function enable stuck at 1, which must fail the SRAM enable rule |
| `make signoff` | every stage to GDS from a clean checkout, the views, the sign-off command and, beside it, the project's checks (clock tree, final layout, scan shift, four-state), then supply electromigration and the kit's extra DRC rules |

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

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

The picture is release 1.0's hand-off GDS (run 41) before fill, with the TopMetal
supply grid hidden (`make layout-image-final`).

## Status

**The head of `main` is not signed off. Release 1.0, commit `5104ad6`, is.**

The head builds another layout than release 1.0. Its supply pins are
TopMetal2 pins drawn to the die edge, with the other rail's strap cut
around each, and its IR drop and electromigration are fed there; its read
registers stand beside their SRAMs and the SRAM read clocks lead them; its
estimates before routing use layer values from the extraction
(`flow/layer_rc.tcl`) with a 0.1 ns setup margin; its repair at global
routing runs in passes (`flow/route.tcl`); its shift mode times `scan_en`;
and its views hold a standalone SDC for each mode and corner. Run 48 took
the head's flow (commit `305d13a`; later commits change documents only)
from an empty build folder, and it **stopped in the global-route stage**:
after the first repair pass the incremental global route ended with
congestion (GRT-0116). So `make signoff` at the head stops there, and no
layout of the head has been routed, extracted or signed off.
`signoff/pending` lists every check that the head's layout has not passed,
with its figure and run. The head's figures below come from runs 45 to 48,
whose records in `runs/` name their commits (run 45 `e597a64` to `acaecfd`,
run 46 `db0dbdc` to `a5f181e`, run 47 `7ecad20`, run 48 `305d13a`).

| Head, item | Figure | Run |
|---|---|---|
| Bench, planted faults, coverage, mutants | 9 of 9 runs (`test=bist_faults` added), 3 of 3 faults caught, 706 of 706 lines and 219 of 219 branches, 29 of 30 and 19 of 20 | run 45 |
| Gate level on the synthesized netlist (run 43's, the same RTL and synthesis) | 18 of 18 | run 45 |
| Floorplan IR drop at the plan's power, fed at the pins | VDD 0.51%, VSS 0.54% (release 1.0's inner taps: 0.39%, 0.40%) | run 46 |
| Tap access, the kit's TopMetal2 rules on a chip strap to each pin | 0 markers on the floorplan's GDS | run 46 |
| View SDC against sign-off | within 0.1 ps at every mode and corner, on release 1.0's unrepaired base variant | run 47 |
| Early sign-off on the head's placed database | sdc, constrained, exceptions passed | run 48 |
| Setup and hold after the clock tree, placement estimate | +0.097 ns, hold met at its 0.1 ns margin | run 48 |
| Setup at global routing, estimate | -9.20 ns before repair, -0.928 ns after the first pass, then GRT-0116 | run 48 |
| Routed timing, DRC, LVS, IR drop, electromigration, views, project layout checks | not run: no routed layout | run 48 |

### Release 1.0

**Release 1.0 is signed off.** Run 41 (commit `2bea323`) rebuilt the
hand-off from run 33's routed database through the new antenna stage and
gave **SIGNOFF PASS** (28 checks) with every project check, supply
electromigration, the kit's extra DRC windows and the kit's antenna deck
passing, each with its failing case failing, and exit status 0. Run 42,
`signoff run signoff/stch.toml --release` on run 41's build at commit
`5104ad6`, with `signoff/pending` empty, gave **SIGNOFF PASS** under the
release bars (30 checks passed, the lock and the record of run 41
included). Its supply taps are squares inside the outline (integration
notes, section 6.1), not the pins at the die edge that the head draws.

The figures below are release 1.0's, run 41's from commit `2bea323`, unless
a row names another run. Run 41 is run 33's routed database (rebuilt byte for byte by
runs 36 and 39 from an empty build folder) through the antenna stage, then
fill, the views and every check of `make signoff`. `runs/signoff.csv` is
run 41's record, and `runs/` holds the table of every run and a record of
each (`runs/closure.rst` for runs 39 to 42).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | run 41 |
| Release verdict (`--release`) | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 checks passed, release bars applied, `signoff/pending` empty | run 42 |
| Die area (goal) | 6,140,000 um2 at most | 6,135,357 um2 (3,490.56 x 1,757.70 um) | run 41 sign-off |
| Throughput | 100% | 100% (`test=workload`) | run 41 sign-off |
| Bench, gate level, BIST of 16 SRAMs on the final netlist | pass | bench 12 of 12, gate level 16 of 16 | run 41 sign-off |
| Mutants | 85% of all, 70% of control | 29 of 30, 19 of 20; survivors 12 and 92 reach no port check (verification plan) | run 41 sign-off |
| Coverage, equivalence, RTL match, crossings, structure | pass | pass | run 41 sign-off |
| Cells at RTL freeze | about 32,000 | 33,015 synthesized, 30,523 without buffers | run 41 sign-off |
| Utilization | 53% at start, 63% at most at the end | 57.3% at the final layout | `make check-final-layout`, run 41 |
| Setup, slow corner | 0 | +0.018 ns (`u_local_memory.g_slot[2]` read path) | run 41 sign-off |
| Hold, all corners and modes | 0 | met; hold +0.059 ns, recovery +1.310 ns, removal +0.549 ns | run 41 sign-off |
| Slew, capacitance, port buffers | Liberty limits, every port | met | run 41 sign-off |
| Clock insertion and skew, core_clk | 3.0 ns, 0.6 ns | 2.659 / 0.453 ns slow, 1.710 / 0.258 typical, 1.201 / 0.191 fast | `make check-clock-latency`, run 41 |
| SRAM clock advance | 0.3 ns | 0.282 ns slow, 0.193 typical, 0.139 fast | `make check-clock-latency`, run 41 |
| Clock slew | 0.6 ns slow | 0.210 ns worst | `make check-clock-slew`, run 41 |
| Trunk width | 2x minimum above leaves | 2.00 times minimum; 0 narrow segments, 0 pin tapers on 982 trunk nets | `make check-trunk-width`, run 41 |
| Routing, antennas, LVS | 0 | 0 markers, 0 antenna violations, LVS 10 of 10 on the filled GDS | run 41 sign-off |
| DRC, the kit's main and density rules | 0 | 0 markers on the filled GDS | run 41 sign-off |
| DRC, the kit's extra rules (outside sign-off) | 0 | 0 markers, all 272 rules, 35 flat windows with a 30 um halo | `make drc-extra`, run 41 |
| Antennas, the kit's deck as shipped (outside sign-off) | 0 markers (Ant.b, 200) | 0 markers (run 37, before the antenna stage: 1 gate, `local_data[1]` at 200.19) | `make antenna-drc`, run 41 |
| Antennas, strict form of the deck | 220 may stand | 0 markers, no gate over 200 (run 37: 3 gates, at most 202.38) | `make antenna-drc`, run 41 |
| Antenna margin | no gate within 10% of its limit, a diode on each input | 0 gates, closest 89.6%; 442 of 442 inputs | `make check-antenna-margin`, run 41 |
| Setup at slow with the fill tied to ground (upper bound) | 0 | +0.020 ns, against +0.018 ns without fill | `make fill-timing`, run 41 |
| Power at the full-occupancy workload | | 310.4 mW at typical | run 41 sign-off |
| Static IR drop, five taps a rail | 2% at 1.25 times peak (1.6% at workload power) | 0.66% at workload power (VDD 7.92 mV, VSS 7.84 mV) | run 41 sign-off |
| Supply electromigration at 1.25 times peak | 50% of LEF DC limits | 44.2% worst (Metal1, VDD), TopMetal2 24.8%, at 388.0 mW from a 310.4 mW workload peak; worst tap 68.8 mA | `make check-supply-em`, run 41 |
| Scan shift of the final netlist | 16 chains | 16 chains flushed, 0 wrong bits | `make scan-shift`, run 41 |
| Four-state reset simulation | no control output unknown | pass on the final netlist | `make four-state-final`, run 41 |

The sign-off command leaves the kit's extra DRC rules out (`[decks]
extra_rules = false`), as a release of a block over 10,000 cells does,
because two parts of them, run flat on one thread each, do not finish within
a session on this block. So **the sign-off verdict does not cover the kit's
extra rules**. `make drc-extra` runs the kit's full deck unchanged, flat, on
7 x 5 windows of the filled GDS, each with a 30 um halo; the windows are not
one flat run of the whole block (`runs/extra_drc.rst`). The kit's antenna
deck is not part of the sign-off command either; `make antenna-drc` runs it,
and both are part of `make signoff`. The fill is added to the GDS alone, so
the extraction that sign-off times does not see it, and `make fill-timing`
bounds its effect.

### Closed

For release 1.0: the specification, interface and review documents; the full-size RTL and its
freeze at commit `d876bab` with the pin order of `flow/pin_order.txt`; the
reference model and bench; constraints for both modes; the flow from
synthesis to GDS with scan chains, clock tree, power grid, four repair
rounds on the routed database, the SRAM clock leaf stage, the trunk stage
and the antenna stage; metal and Activ fill; the hand-off views with
antenna entries in the abstract, a supply netlist, corner parasitics and
the supply reports; every target of the table above; the project's checks,
each with its failing case; the kit's extra DRC rules by windows and its
antenna deck inside `make signoff`; and CI. Flat timing across a hierarchy
does not apply, because the block is one flat level.

At the head, besides: the interface specification's cases of section 8 and
its reset and BIST cases; the bench run with a failing SRAM and the planted
BIST result-path faults (run 45); the supply pins with their floorplan
checks, access check and failing cases (run 46); the standalone view SDC
generator with its check and failing case, and `scan_en` timed in shift
mode (run 47). None of these is signed off on a layout of the head.

### Open

- The head's layout is not signed off, and its flow stops in the
  global-route stage (run 48: GRT-0116 after the first repair pass of
  `flow/route.tcl`, setup -0.928 ns by the estimate at that point). A probe
  that allowed the congestion met a second fault in the next pass: the
  repair after the script's own driver upsizing stops with EST-0104
  (`runs/head_flow.rst`).
  `signoff/pending` holds a row for every check that it has not passed:
  timing, routing and antennas, DRC and LVS, IR drop, supply
  electromigration and the tap currents, the final-netlist checks, the
  record, and the project's own layout checks and views.
- Supply electromigration at the pins is untried on a routed layout. The
  mid-west VSS pin takes 24.5% of its rail at the floorplan, 49.5% of its
  stub's TopMetal2 limit at 1.25 times release 1.0's peak against 50%, and
  a trial on a placed copy read 47.7% at the worst pin (run 46).
- One `make signoff` of release 1.0 from an empty build folder takes about 8 h 20 to 10 hours of
  machine time here (runs 36, 39 and 41), more than a working session, so it has not run in one piece.
  Run 39 ran it from an empty folder in three parts in one folder (cut once
  by a session's end, and stopped once after the trunk stage to take the
  antenna stage's passes), and gave run 41's hand-off byte for byte with
  SIGNOFF PASS and every check passing, exit status 0.
- The four repair rounds on the routed database take about 4 h 50 of the
  6 h 45 from an empty folder to the trunk stage (run 36: 1 h 03 to 1 h 23
  each; 1 h 04 to 1 h 34 in run 39, beside other runs), because each
  routes every signal net again. They follow from timing
  not being met before routing (run 6 routed at -1.771 ns). Closing timing
  before routing is the cure, but it changes the layout, so it is not done.
- The bench injects one stuck read bit in one SRAM at a time, on port B in
  BIST mode (`test=bist_faults` sees each of the 16 `BIST_FAIL` bits set);
  faults in the array, on the write port, between addresses or in several
  SRAMs at once are not simulated (verification plan, section 7).

## Release

Release 1.0 is the one release, and a release after it needs the head's
layout signed off. Release 1.0 is built from its own commit, not from the
head: `git checkout 5104ad6` (or `ac8fa6b`, which adds only its documents),
then `make signoff NUM_CORES=8`.

Release 1.0 is commit `5104ad6`, signed off by run 42: `signoff run
signoff/stch.toml --release` at that commit, reading run 41's build, gave

    SIGNOFF PASS stch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The tag `v1.0` marks the commit that completes its documents, `ac8fa6b`,
where the repository carries it. The
commits from `5104ad6` to `v1.0` change only this README, the
documents, the run records with their probes, the layout picture and one
comment of a check's script; no file that a stage of the flow or the
sign-off command reads (`runs/closure.rst`, section 7). CI passed at `5104ad6` in a clean clone. The
release adds the antenna stage to run 33's flow: a diode on each input port
that reaches a gate, except `core_clk` and `ring_clk`, and on every gate
within 10% of its antenna limit (integration notes, section 8). The
hand-off views are those of `build/views`, listed with their sources in the
integration notes, section 2, and with their sizes in `runs/closure.rst`,
section 6; the chip team starts from the integration notes.

## Tools

The project needs the tools installed on its build machine: the `signoff`
command (the project's sign-off, configured in `signoff/stch.toml`),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, the floorplan, final-layout, scan and floorplan IR checks and the four-state reset simulation, each with its failing case, and the SRAM enable rule, extra DRC rule and antenna deck cases; 754 s in a clean clone at commit `7db544b` with a bare environment (PATH and PDK_ROOT only and an empty HOME, `.ci/run`), beside a global-route probe |
| `make bench` | the testbench runs through `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement |
| `make finish` | clock tree, routing, fill and the flow's final report (variant base) |
| `make eco` | the four repair rounds on the routed database, each with its final report and GDS (variants eco1, eco2, eco3 and eco) |
| `make leaf` | the leaf stage: a driver of its own beside the SRAM for each SRAM clock pin that the final round left on a trunk net, and the changed nets routed with every other wire held (variant leaf) |
| `make trunk` | the trunk stage: the clock trunk nets' pin tapers and minimum-area patches widened on the leaf stage's database in two passes, with the signal nets in the way routed again between them, then its final report and GDS (variant trunk) |
| `make antenna` | the antenna stage: an antenna diode beside the gate nearest the pin of each input port that reaches a gate and has none, except `core_clk` and `ring_clk`, and beside every gate within 10% of its antenna limit by `check_antennas`, the nets that gain one routed with every other wire held, repeated on its own result until no gate is left within the margin, then its final report and GDS (variant antenna, the hand-off); `make check-antenna-margin` holds the hand-off to both rules, and `make check-antenna-margin-case` must fail on the trunk stage's database |
| `make fill` | metal and Activ fill added to the hand-off GDS (`antenna/6_final_fill.gds`), which sign-off reads |
| `make fill-timing` | setup at slow extracted without fill and with the fill tied to ground, an upper bound of its effect |
| `make views` | the hand-off views in `build/views` but the supply reports, with the filled GDS, timing views written without driving cells at the ports, and the abstract with antenna entries on every signal pin (`make views-lef`; `make views-lef-case` must fail on three damaged abstracts), and a standalone SDC for each mode and corner (`make views-sdc`); the views are listed in the integration notes, section 2 |
| `make check-view-sdc` | each view SDC timed in a fresh OpenSTA session on the view netlist and parasitics, which must open no file of the sign-off installation and give the sign-off run's worst setup and hold slack within 10 ps; `make check-view-sdc-case` must fail on a view SDC that sources the sign-off library |
| `make views-supply` | the static IR drop and supply electromigration reports of the views, after the sign-off run, whose workload power they read |
| `make antenna-drc` | the kit's antenna deck, as shipped and in the strict form of the sign-off tool's closing notes, on the hand-off GDS (`build/antenna_drc/final/summary.txt`); `make antenna-drc-case` must fail on a gate under a long Metal1 plate |
| `make drc-extra` | the kit's extra DRC rules, which sign-off leaves out, flat on 7 x 5 windows of the filled GDS with a 30 um halo (`build/extra_drc/final/summary.json`); `make drc-extra-case` must fail on a narrow NWell |
| `make sram-rule-case` | the BIST run on an RTL copy with one SRAM function enable stuck at 1, which must fail the SRAM enable rule |
| `make signoff NUM_CORES=8` | at the head it stops in the global-route stage (run 48); at commit `5104ad6` it builds and checks release 1.0: every stage to the filled GDS from a clean checkout (8 threads repeat run 15's stages exactly, and the leaf, trunk and antenna stages always run on 4), then side by side the kit's extra DRC rules and antenna deck with their failing cases, the sign-off command, the views and the project's checks (clock tree, final layout, antenna margin, scan shift, four-state, fill timing, abstract), and after the sign-off command supply electromigration and the supply reports; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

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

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

The picture is the hand-off GDS of run 12 with the TopMetal supply grid
hidden (`make layout-image-final`).

## Status

The block is **not signed off**. The RTL is frozen at commit `d876bab` with
the pin order of `flow/pin_order.txt` (integration notes, RTL freeze).

The figures below come from run 12 (`runs/read_clock.rst`), a rebuild
from an empty build folder of the flow of commit `2f16585` (the current
flow; later commits change documents, run records, `signoff/pending` and
the Makefile's export of `FLOW_HOME`), with the hand-off views written. The
sign-off command ran whole on it with `--record` (`runs/signoff.csv` is from
this run), and the project's checks ran beside it. Each run has a record in
`runs/`; `signoff/pending` lists what is open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | not signed off: slack and electrical open (below) | run 12 whole sign-off |
| Throughput | 100% | 100.00% | sign-off bench, `test=workload` |
| Bench, gate level, BIST of 16 SRAMs on the final netlist | pass | bench 12 of 12, gate level 16 of 16 | run 12 sign-off |
| Mutants | 26 of 30, 14 of 20 | pass; survivors 12, 92, 93 named | run 12 sign-off |
| Coverage, equivalence, RTL match, crossings, structure | pass | pass | run 12 sign-off |
| Cells at RTL freeze | about 32,000 | 33,031 synthesized, 30,523 without buffers | run 8 synthesis |
| Utilization | 53% at start, 63% at most at the end | 57.2% at the final layout | `make check-final-layout`, run 12 |
| Setup, slow corner | 0 | -0.123 ns, TNS -0.375 ns, 4 endpoints, read register of `u_left_memory.g_slot[0]` to the match stage (open) | run 12 sign-off |
| Hold, recovery, all corners and modes | 0 | met | run 12 sign-off |
| Slew and capacitance | Liberty limits | 3 slew and 4 capacitance pins over at slow, worst 2.694 ns (2.507) and 636.1 fF (600) (open); typical and fast met | run 12 sign-off |
| Port buffers | every port | pass | run 12 sign-off |
| Clock insertion and skew, core_clk | 3.0 ns, 0.6 ns | 2.651 / 0.449 ns slow, 1.707 / 0.258 typical, 1.202 / 0.191 fast | `make check-clock-latency`, run 12 |
| SRAM clock advance | 0.3 ns | 0.280 ns slow, 0.190 typical, 0.137 fast | `make check-clock-latency`, run 12 |
| Clock slew | 0.6 ns slow | 0.220 ns worst | `make check-clock-slew`, run 12 |
| Trunk width | 2x minimum above leaves | 3 segments of 1.04 um at minimum width, 3,524 pin tapers (open) | `make check-trunk-width`, run 12 |
| Routing, antennas, LVS | 0 | 0 markers, 0 antenna violations, LVS 10 of 10 | run 12 sign-off |
| DRC, the kit's main rules | 0 | 0 markers (back end, front end, wells); extra rules not run, see below | run 12 sign-off |
| Power at the full-occupancy workload | | 310.24 mW at typical | run 12 sign-off |
| Static IR drop, five taps a rail | 1.6% at workload power | pass | run 12 sign-off |
| Supply electromigration at 1.25 times peak | 50% of LEF DC limits | 43.3% worst (Metal1 rail), TopMetal2 24.8%, at 387.8 mW from a 310.2 mW workload peak | `make check-supply-em`, run 12 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest wide pair 7.00 um | `make check-final-layout`, run 12 |
| Scan shift of the final netlist | 16 chains | 16 chains flushed, 0 wrong bits | `make scan-shift`, run 12 |
| Four-state reset simulation | no control output unknown | pass on the final netlist | `make four-state-final`, run 12 |

DRC: the sign-off command runs the kit's main rules (back end, front end,
wells) and, unless told otherwise, its extra rules. On this block two parts
of the extra rules (the remaining front-end rules and the latch-up rules)
run flat on one thread each and did not finish within a session on run 8's
layout (16 of 179 rules in 4 h 32 min). `signoff/stch.toml` therefore sets
`[decks] extra_rules = false`, which leaves the extra rules out as a release
of a block over 10,000 cells does; **the kit's extra rules are not run on
this block**. The main rules passed with no marker on run 11 in the first
whole sign-off run that finished (`runs/whole_signoff.rst`, 21 minutes in
all), and on run 12. The kit's density rules (`[decks] density`) are not part of the
configuration either: the flow draws no metal or active fill, only filler
cells, and a probe run with them on run 11 found the global Activ and
Metal1 to Metal5 densities under 35% and the local Metal1 to Metal5
coverage under 25% in 10 to 32 windows of 800 x 800 um a layer
(`runs/whole_signoff.rst`). The stock flow's metal fill, tried on a copy,
kept LVS and the main rules clean but left every global density under 35%;
density fill is open.

What is closed: the specification, interface and review documents, the
full-size RTL and its freeze, the reference model and bench, constraints for
both modes, the flow from synthesis to GDS with scan chains, clock tree,
power grid and a repair stage of three rounds on the routed database, the
hand-off views, the project's own checks with their failing cases, a clean
rebuild with a whole sign-off run and its record, the SRAM clock advance,
DRC on the kit's main rules, and CI.
What is open: setup at the slow corner (4 endpoints), 3 slew and 4
capacitance pins at slow, the trunk width at pin tapers and three segments,
and density fill. The kit's extra DRC rules are not run. Flat timing
across a hierarchy does not apply, because the block is one flat level.

## Tools

The project needs the tools installed on its build machine: the `signoff`
command (the project's sign-off, configured in `signoff/stch.toml`),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, the floorplan, final-layout, scan and floorplan IR checks and the four-state reset simulation, each with its failing case; 658 s in a clean clone at commit `9e173db` with a bare environment (PATH and PDK_ROOT only), beside a flow run |
| `make bench` | the testbench runs through `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement |
| `make finish` | clock tree, routing, fill and the flow's final report (variant base) |
| `make eco` | the three repair rounds on the routed database, each with its final report and GDS (variants eco1, eco2 and eco, the last the hand-off) |
| `make views` | the hand-off views in `build/views` |
| `make signoff` | every stage to GDS from a clean checkout, the views, the sign-off command and, beside it, the project's checks (clock tree, final layout, scan shift, four-state), then supply electromigration |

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

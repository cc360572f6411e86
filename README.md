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

The picture is the hand-off GDS of run 8 with the TopMetal supply grid
hidden (`make layout-image-final`).

## Status

The block is **not signed off**. The RTL is frozen at commit `d876bab` with
the pin order of `flow/pin_order.txt` (integration notes, RTL freeze).

The figures below come from run 8, a rebuild from a clean checkout: the flow
and the repair stage of commit `cbd080d` from synthesis to GDS, then the
sign-off command and the project's checks with the configuration of commit
`bd70b17`. `make signoff` itself ran from the clean checkout through the
views; its checks and the sign-off command were then run target by target.
The sign-off command ran every check except DRC (`--only` with all other
checks), because the kit's DRC deck had not finished after 180 minutes in
the whole run on run 6's layout. Run 9, which placed the SRAM
read registers beside their pins, ended worse after routing and was
reverted, so the flow of the current commit is run 8's. Each run has a
record in `runs/`; `signoff/pending` lists what is open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% | 100.00% | sign-off bench, `test=workload` |
| Bench, gate level, BIST of 16 SRAMs on the final netlist | pass | bench 12 of 12, gate level 16 of 16 | run 8 sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | run 8 sign-off |
| Line and branch coverage | 90% | 99.7%, 99.5% | run 8 sign-off |
| Equivalence, RTL match, crossings, structure | pass | pass | run 8 sign-off |
| Cells at RTL freeze | about 32,000 | 33,031 synthesized, 30,523 without buffers | run 8 synthesis |
| Utilization | 53% at start, 63% at most at the end | 57.1% at the final layout | `make check-final-layout`, run 8 |
| Setup, slow corner | 0 | -0.915 ns, TNS -8.6 ns, 32 endpoints (open) | run 8 sign-off |
| Hold, recovery, removal, all corners and modes | 0 | met | run 8 sign-off |
| Slew and capacitance | Liberty limits | 103 slew and 54 capacitance pins over at slow (open) | run 8 sign-off |
| Clock insertion and skew, core_clk | 3.0 ns, 0.6 ns | 2.665 / 0.449 ns slow, 1.754 / 0.296 typical, 1.250 / 0.228 fast | `make check-clock-latency`, run 8 |
| SRAM clock advance | 0.3 ns | 0.292 ns slow | `make check-clock-latency`, run 8 |
| Clock slew | 0.6 ns slow | 0.260 ns worst | `make check-clock-slew`, run 8 |
| Trunk width | 2x minimum above leaves | no narrow segment, 3,521 pin tapers at minimum width (open) | `make check-trunk-width`, run 8 |
| Routing, antennas, LVS | 0 | 0 markers, 0 antenna violations, LVS 10 of 10 | run 8 sign-off |
| Power at the full-occupancy workload | | 310.3 mW at typical, 155.1 mW of it SRAM | run 8 sign-off |
| Static IR drop, five taps a rail | 1.6% at workload power | 0.66% VDD, 0.65% VSS | run 8 sign-off |
| Supply electromigration at 1.25 times peak | 50% of LEF DC limits | 39.1% worst (Metal1 rail), TopMetal2 24.8%, at 387.9 mW from a 310.3 mW workload peak | `make check-supply-em`, run 8 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest wide pair 7.00 um | `make check-final-layout`, run 8 |
| Scan shift of the final netlist | 16 chains | 16 chains flushed, 0 wrong bits | `make scan-shift`, run 8 |
| Four-state reset simulation | no control output unknown | pass on the synthesized and the final netlist | `make four-state`, `make four-state-final`, run 8 |
| DRC | 0 | not finished in 180 minutes (open) | run 6 sign-off |

What is closed: the specification, interface and review documents, the
full-size RTL and its freeze, the reference model and bench, constraints for
both modes, the flow from synthesis to GDS with scan chains, clock tree,
power grid and a repair stage on the routed database, the hand-off views,
the project's own checks with their failing cases, and CI. What is open:
setup at the slow corner and slew and capacitance limits after the repair
stage's rerouting, the trunk width at pin tapers, DRC, and the sign-off
record. Flat timing across a hierarchy does not apply, because the block is
one flat level.

## Tools

The project needs the tools installed on its build machine: the `signoff`
command (the project's sign-off, configured in `signoff/stch.toml`),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, the floorplan, final-layout, scan and floorplan IR checks and the four-state reset simulation, each with its failing case; 821 s in a clean clone at commit `089fedb`, beside two flow runs |
| `make bench` | the testbench runs through `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement |
| `make finish` | clock tree, routing, fill and the flow's final report (variant base) |
| `make eco` | the repair on the routed database, its final report and GDS (variant eco, the hand-off) |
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

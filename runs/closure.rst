.. ============================================================================
.. closure.rst : antenna stage, parallel sign-off target and stage times
.. ============================================================================

==========================================================================
Runs 39 to 42: the antenna stage, ``make signoff`` side by side, release
==========================================================================

1. Runs
=======

- Run 39, commits ``58c785e`` and ``aeb9fa4``: ``make signoff
  NUM_CORES=8`` from an empty build folder in a fresh clone, cut by the end
  of a working session in repair round four; resumed in the same folder
  with ``make trunk NUM_CORES=8`` at nice 15, after a fast-forward to
  ``aeb9fa4``, which changes no input of the stages up to the trunk stage.
- Run 40, commit ``aeb9fa4``: ``make signoff NUM_CORES=8
  SIGNOFF_ARGS=--record`` in a copy of run 36's folder, whose stages up to
  the trunk stage make found up to date, with the antenna stage in one
  pass.
- Run 41, commit ``2bea323``: the same command in run 40's folder, with the
  antenna stage in passes; make redid the antenna stage and everything
  after it.
- Run 42, commit ``5104ad6``: ``signoff run signoff/stch.toml --release``
  in a clean worktree of that commit, reading run 41's build folder, with
  its own ``--out``.

Runs 40 and 41 ran beside run 39 on the same 15 cores; run 39 used 8
threads, and from 14:18 it ran at nice 15, so that run 41 had the cores
first. The load average reached 22 while run 41's checks ran. Their stage
times are therefore upper bounds.

2. The gap between ``check_antennas`` and the kit's deck
========================================================

Run 37 found the kit's antenna deck, as shipped, marking one gate on the
hand-off: ``hold13697/A`` on input port net ``local_data[1]`` at 200.19
against 200 (Ant.b), where ``check_antennas``, the sign-off command's
antenna check, read 194.79. The deck counts the gates' Metal1 pins and the
port's pin shape, which ``check_antennas`` leaves out: 5.40 more on that
net.

``runs/probes/antenna_gap.py`` bounds that rise for every net that could
reach the limit: on run 36's trunk database (identical to run 33's), the
165 nets whose cumulative ratio by ``check_antennas -verbose``
(``runs/probes/antenna_verbose.tcl``) lies above 150 without a diffusion
credited, it adds the Metal1 pin area of each gate and the port's pin
shapes over the net's gate area:

.. code-block:: text

   antenna_gap: rise 5.70  check_antennas 194.79  local_data[1]  (smallest-gate bound 5.70, 1 gates)
   antenna_gap: rise 5.70  check_antennas 186.52  right_in_data[124]  (smallest-gate bound 5.70, 1 gates)
   ...
   antenna_gap: 165 nets above 150 without diffusion credit; largest rise 5.70 (local_data[1])

The largest rise is 5.70 (2.9% of 200), on input port nets whose only gate
is a hold buffer; the deck's own figure on ``local_data[1]`` is 5.40,
below the probe's, which counts the whole of each pin shape. The stage's margin of 10% (20 on a limit of 200)
is over three times the largest rise. ``repair_antennas -ratio_margin``
does not serve on the routed database: without the global routes in the
session it found no net to repair, so the stage reads the report of
``check_antennas -verbose`` itself (``flow/antenna_band.tcl``).

3. The antenna stage
====================

``make antenna`` (``flow/antenna_stage.tcl``) works on the trunk stage's
database:

- an ``sg13g2_antennanp`` beside the gate nearest the pin of each input
  port that reaches a gate, except ``core_clk`` and ``ring_clk`` and the
  inputs whose net already has a diode; a diode beside the pin, tried
  first, left the gates of five ring and scan inputs, whose buffers lie
  far from their pins, over the limit on the layers below the one that
  joined the diode;
- a diode beside every gate within 10% of its limit by ``check_antennas``;
- the diodes legalized with every other cell locked and the clock nets'
  Metal1 and Metal2 kept clear; the nets that gain a diode lose their wires
  and are routed with every other net held (``flow/antenna_route.tcl``) in
  rounds, where a round that leaves router markers adds the signal nets
  beside them to the next; the wires are laid into the database
  (``flow/splice_wires.tcl``), which checks their antennas;
- in passes: each later pass reads the spliced database of the pass
  before, since routing a net again moves its wires, until a pass changes
  nothing (at most three passes that change something).

.. table:: The antenna stage in runs 40 and 41

   ===================================== ============================== ==============================
   Item                                  Run 40 (one pass)              Run 41 (passes)
   ===================================== ============================== ==============================
   input diodes                          442                            421, and 21 inputs whose net
                                                                        had a diode from the flow's
                                                                        own antenna repair
   gates within 10% of the limit on the  46: 40 given a diode, 6        the same
   trunk database                        beside an input diode
   nets routed (pass 1)                  479 in round one, 498 in       458 in round one, 476 in
                                         round two (33 markers after    round two (31 markers after
                                         round one), 0 markers          round one), 0 markers
   pass 2                                none                           1 gate in the band:
                                                                        ``_38452_/A2`` on ``net9317``
                                                                        at 192.76 (96.4%), after
                                                                        pass 1 gave the net a diode
                                                                        beside another gate; 1 diode,
                                                                        1 net routed, 0 markers
   pass 3                                none                           0 gates in the band: changes
                                                                        nothing
   ``make check-antenna-margin``         FAIL: 1 gate in the band       pass: 0 violations, 0 gates in
                                         (``_38452_/A2``, 96.4%); 18    the band, closest
                                         input diodes over 20 um, up    ``fanout5523/A`` at 179.19 on
                                         to 26.5 um, from their gates,  Metal3 (89.6%); 442 of 442
                                         against the first form's 20 um inputs with a diode
   kit's deck as shipped                 0 markers                      0 markers
   strict form of the deck               0 markers (no gate over 200)   0 markers (no gate over 200)
   ===================================== ============================== ==============================

The first form of the margin check asked for each input's diode within
20 um of one of its net's gates. In run 40, 18 input diodes, which the
legalizer had moved out of the full rows of hold buffers along the north
edge, lay more than 20 um, up to 26.5 um, from their gates (the present
form of the check, run on run 40's database, gives the largest gap). The wire that the chip adds on a
port is etched after every layer of the block, so a diode anywhere on the
port's net drains it, and the block's own wires are judged by
``check_antennas`` and the band; the check now asks for a diode on the net
and reports the gap as a figure (run 41: 424 of 442 within 20 um, farthest
26.5 um).

.. table:: The kit's antenna deck, before and after

   ============================ ============================= ==================================
   Item                         Before: run 37, on run 36's   After: run 41, on the hand-off
                                GDS (no antenna stage)        GDS
   ============================ ============================= ==================================
   deck as shipped              1 gate: ``hold13697/A``,      0 markers
                                ``local_data[1]``, 200.19
   strict form (220 may stand)  3 gates over 200: 200.19,     0 markers (no gate over 200)
                                200.66, 202.38
   ``check_antennas``           0 violations, 46 gates        0 violations, 0 gates within 10%
                                within 10% of the limit
   inputs with a diode          21 of 442                     442 of 442
   ============================ ============================= ==================================

4. Stage times
==============

``make signoff`` now runs every check as soon as its inputs exist
(``flow/run_parallel.sh``): once the filled GDS exists, the kit's extra DRC
windows (7 workers) and antenna deck with their failing cases, the sign-off
command (4 cores) and, after the views, the project's checks three at a
time; after the sign-off command, supply electromigration with its case and
the supply reports. Every stage whose result depends on its thread count
keeps it: 8 up to the trunk stage, 4 for the leaf, trunk and antenna
stages' routing.

.. table:: Stage times, before (run 36, serial) and after (runs 39 and 41)

   ================================ ====================== ================================
   Stage                            Before: run 36         After
   ================================ ====================== ================================
   synthesis to the base variant's  1 h 34 (routing 51     1 h 40 (run 39, beside the
   final report                     min)                   antenna trials)
   repair round one (eco1)          1 h 03                 1 h 17 (run 39)
   repair round two (eco2)          1 h 19                 1 h 34 (run 39, beside run 40)
   repair round three (eco3)        1 h 03                 1 h 04 (run 39)
   repair round four (eco)          1 h 23                 1 h 55 (run 39, resumed, at nice
                                                           15 beside runs 41 and 42 and CI)
   leaf stage                       4 min                  2.8 min (run 39)
   trunk stage                      20 min                 17.9 min (run 39)
   antenna stage                    none                   21.5 min (run 41: three passes
                                                           16.4 min, final report and GDS
                                                           5.1 min)
   fill (critical wires and fill)   3 min                  2.2 min (run 41)
   views                            about 3 min            2.4 min (run 41)
   sign-off command                 28 min                 38 min (run 41, 4 cores)
   project checks                   about 14 min, serially 9.5 min for all 11, three at a
                                                           time (run 41; clock tree 8.0 min,
                                                           final layout 3.6, scan shift 2.0
                                                           and its case 2.6, fill timing
                                                           3.5, antenna margin 1.4 and its
                                                           case 1.7)
   supply electromigration          6 min, its case 6 min  7.6 min, its case 7.8 min, side by side (run 41)
   supply reports (views-supply)    none                   15.9 min (run 41)
   kit's antenna deck               25 to 43 min (run 37)  30.3 min, both forms at once (run 41)
   kit's extra DRC windows          1 h 42 (5 workers)     1 h 09 (7 workers, run 41)
   after the trunk stage, in all    about 2 h 25           1 h 33 (run 41: 14:22 to 15:55)
   ================================ ====================== ================================

The sign-off command, the extra DRC windows and the antenna deck now run
beside each other, so the time after the filled GDS is that of the longest
of them, the extra DRC windows, and no longer their sum.

The four repair rounds cost about 4 h 50 of run 36's 6 h 45 from an empty
folder to the trunk stage (1 h 03 to 1 h 23 each; 1 h 04 to 1 h 34 in run
39, beside other runs). Each routes every signal
net again, because timing was not met before routing (run 6 routed at
-1.771 ns). Closing timing before routing would remove them, but it changes
the layout, so it is left open (README, Open).

5. A whole run from an empty folder
===================================

``make signoff NUM_CORES=8`` from an empty folder takes about 8 h 20 (run
36's stages up to the trunk stage and run 41's after it) to 10 hours (run
39, beside other runs) of machine time on this machine, more than a
working session of eight hours, so it cannot run in one piece. Run 39 ran
it from an empty folder and was cut once by a session's end in repair
round four; it went on in the
same folder with the same stages, through the trunk stage, at 16:35. The
databases of the base variant, of each repair round, of the leaf stage and
of the trunk stage, and the trunk stage's netlist and constraints, are run
36's byte for byte, and so are their SPEF files but for the date line (the
trunk database's MD5 begins ``d23dfe5b7632``); the GDS files differ only in
their stream's date. Since run 40's folder is a copy of run 36's, run 41's
hand-off follows from the same trunk database. Run 39 then went on with
``make signoff NUM_CORES=8`` in the same folder at commit ``4e15254``
(section 8).

6. Sign-off of run 41
=====================

Run 41's ``make signoff`` ended with exit status 0 at 15:55, 1 h 33 after
it started. The sign-off command's verdict (``build/signoff/stch.log``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   figures: ... synth_cells=33015 die_area_um2=6.1354e+06 core_area_um2=6.0212e+06 cell_area_um2=1.0393e+06
     wire_length_um=5.355e+06 power_mw=310.42 period_ns=8.3167 setup_slack_ns=0.01768 hold_slack_ns=0.059 ...
   SIGNOFF PASS stch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not applicable there because the run's folder has no locked
copy beside it; run 42 compares it. Setup is +0.018 ns on the
``u_local_memory.g_slot[2]`` read path at slow, as in run 33, and hold
+0.059 ns at fast (``scan_in[1]`` into a scan input), against +0.058 ns in
run 33. IR drop 0.66% (VDD 7.92 mV, VSS 7.84 mV) at 310.4 mW. The die-area
goal passes at 6,135,357 um2 against 6,140,000.

The project's checks, each with its failing case failing:

.. code-block:: text

   clock_latency slow/func  core_clk insertion 2.659 ns  skew 0.453 ns  sinks 8994  pass
   clock_latency slow/func  ring_clk insertion 1.255 ns  skew 0.181 ns  sinks 393  pass
   clock_latency slow/func  sram     advance 0.282 ns at u_left_memory.g_slot[2].u_sram.u_macro  pass
   clock_slew slow/func  pins 14345  worst slew 0.210 ns ...  over 0  pass
   trunk_width nets 982  segments 13854  narrowest 2.00 times minimum  narrow 0  pin tapers 0 ...  pass
   check_floorplan: ok   utilization: 57.3% at the final layout (cells 1.039 mm2, SRAMs 2.410 mm2, core 6.021 mm2), at most 63%
   SCAN_SHIFT PASS  (16 chains: 0 to 4 of 596 registers, 5 to 14 of 595, 15 of 393; 0 wrong bits)
   FOUR-STATE PASS
   fill_timing none setup 0.018 ns
   fill_timing fill setup 0.020 ns
   antenna_margin: nets 48985  violations 0  gates within 10% of their limit 0  inputs 442  with a diode 442 (424 within 20 um of a gate, farthest 26.5 um)  pass
   antenna_margin: closest to its limit: fanout5523/A on net net5487, 179.19 against 200 on Metal3 (89.6% of it)
   supply_em: PASS  (VDD Metal1 44.2%, VSS TopMetal2 24.8% at 388.0 mW; worst tap 68.8 mA)
   extra_drc windows 35  halo 30 um  rules 272  markers 0  pass
   antenna_decks kit: 0 markers on 0 gate shapes
   antenna_decks strict: 0 markers on 0 gate shapes
   antenna_decks: PASS

The views that run 41 wrote (``build/views``), in bytes:

.. table:: Views of release 1.0 (run 41)

   =================== ============ =================== ============
   File                Bytes        File                Bytes
   =================== ============ =================== ============
   ``stch.gds``        149,553,522  ``stch_slow.spef``  71,182,120
   ``stch.lef``        477,570      ``stch_typ.spef``   71,200,911
   ``stch_slow.lib``   1,087,502    ``stch_fast.spef``  71,223,819
   ``stch_typ.lib``    1,087,499    ``stch.spef``       71,200,911
   ``stch_fast.lib``   1,087,497    ``stch_func.sdc``   6,606
   ``stch.v``          7,779,525    ``stch_shift.sdc``  5,551
   ``stch_pg.v``       9,347,936    ``pin_order.txt``   23,091
   ``stch_ir.rpt``     1,959        ``stch_em.rpt``     3,572
   =================== ============ =================== ============

Each timing view was written in a session of its own corner; the fast
view's clock-to-output on ``left_out_data[0]`` starts at 1.219 ns against
2.794 ns in the slow view. The layout picture of the README is run 41's
GDS (``make layout-image-final``).

7. Release verdict (run 42)
===========================

Run 42 ran ``signoff run signoff/stch.toml --release -D
work=/var/cache/stch-run40/build/flow --out /var/cache/stch-rel42 -j 4``
in a clean worktree of commit ``5104ad6`` (run 41's record in
``runs/signoff.csv`` and an empty ``signoff/pending``), beside the locked
limits, so that the lock was compared, and read run 41's build folder. It
took 38 minutes (15:30 to 16:08) and ended with exit status 0; the report
gives ``"verdict": "PASS"`` and ``"release": true``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 602 s
   PASS  lvs          10 of 10 items passed, 1441 s
   PASS  drc          3 of 3 items passed, 2260 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=6.1354e+06 ... power_mw=310.42 period_ns=8.3167 setup_slack_ns=0.01768 hold_slack_ns=0.059 ...
   SIGNOFF PASS stch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared run 42's figures with run 41's committed record
and found all 20 items within it. CI (``.ci/run`` with only ``PATH`` and
``PDK_ROOT`` set, in a clean clone of ``5104ad6``) passed in 801 s beside
runs 39, 41 and 42.

Release 1.0 is commit ``5104ad6``; the tag ``v1.0`` marks the commit that
completes its documents. The commits after ``5104ad6``
change only ``README.md``, ``doc/``, ``runs/`` (this record, the run table
and the probes of section 2), the layout picture and one comment of
``flow/checks/antenna_margin.tcl``; the sign-off command reads none of them,
and no stage of the flow reads any but that comment's script, which is a
check and no stage.

8. Run 39's third part
======================

Run 39 went on at 16:39 with ``make signoff NUM_CORES=8`` in its folder at
commit ``4e15254`` (no ``--record``), from the antenna stage on, alone on
the machine. It ended at 18:17 with exit status 0, 1 h 37 later:

.. code-block:: text

   antenna_stage: pass 3 changes nothing
   antenna_margin: nets 48985  violations 0  gates within 10% of their limit 0  inputs 442  with a diode 442 (424 within 20 um of a gate, farthest 26.5 um)  pass
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   supply_em: PASS
   antenna_decks: PASS  (kit 0 markers, strict 0 markers)
   extra_drc windows 35  halo 30 um  rules 272  markers 0  pass
   signoff: 18:16:46 end, exit status 0

Its antenna stage's database, netlist and GDS before fill are run 41's
byte for byte (the SPEF but for its date line, the filled GDS but for its
stream's date), and the record check found its figures equal to run 41's
committed record. Every view in ``build/views`` is run 41's byte for byte
but the GDS and SPEF files (dates) and the two supply reports, which name
their own run folder. Stage times: the antenna stage 23.7 min to its GDS
(its three passes 18.5 min),
the sign-off command 39.5 min, the project checks 11.6 min, the antenna
deck 34.4 min, the extra DRC windows 1 h 12, supply electromigration 7.3
min and the supply reports 13.4 min.

So every stage of ``make signoff NUM_CORES=8`` ran from an empty build
folder in run 39, in three parts in one folder, and gave release 1.0's
hand-off byte for byte with every check passing; it did not run in one
piece.

.. ============================================================================
.. single_rebuild.rst : make signoff from an empty build folder, one command
.. ============================================================================

==================================================================
Run 36: ``make signoff`` from an empty build folder, one command
==================================================================

1. Run
======

A fresh clone of commit ``4bcdd82`` (the flow of run 33 with the leaf and
trunk stages pinned to 4 threads) started ``make signoff NUM_CORES=8`` with
an empty build folder. The command was cut off twice by the end of a
working session, and each time went on with the same command in the same
folder:

- in the base variant's final report; make redid only that stage;
- after the sign-off verdict, in the supply electromigration check; make
  redid the steps that have no file of their own: the views (written again
  from the same database), the project's checks, the sign-off command, the
  supply electromigration check and the kit's extra DRC rules by windows,
  each with its failing case.

The third part ended with exit status 0. No file of the clone was changed
between the parts.

Each stage was compared as it finished with run 16 (the clean rebuild of
run 15's flow, up to repair round four) and with runs 33 and 34 (the leaf
and trunk stages on run 15's and run 16's databases): the database, the
netlist and the constraints by checksum, and the SPEF less its date line.

2. Result
=========

.. table:: Stages of run 36

   ================= ============= ================================================
   Stage             Finished at   Against the earlier runs
   ================= ============= ================================================
   synthesis to      22:57         synthesis netlist, floorplan, placement and
   final report                    clock tree databases with run 16's checksums;
   (base)                          final database, netlist and constraints with
                                   run 16's checksums, SPEF identical
   repair round one  00:00         database, netlist and constraints with run
   (eco1)                          16's checksums, SPEF identical
   repair round two  01:19         the same
   (eco2)
   repair round      02:22         the same
   three (eco3)
   repair round four 03:45         the same, and the same as runs 33's and 34's
   (eco)                           inputs
   leaf stage        03:49         database and constraints with runs 33's and
                                   34's checksums; 11 nets routed with the
                                   others held, 11 spliced, 0 with antenna
                                   violations, as in run 34
   trunk stage       04:09         database, DEF, netlist and constraints with
                                   runs 33's and 34's checksums, SPEF identical;
                                   the same widening counts
   ================= ============= ================================================

The times are those of the second working day (28 December, UTC); the
repair rounds took 1 h 03 min to 1 h 23 min each on 8 threads, against 1 h
23 min to 1 h 48 min in run 16, which shared the machine with other runs.
The hand-off database of run 36 is therefore run 33's, byte for byte.

The fill step wrote a GDS with run 33's geometry (KLayout's layout
comparison of the two filled GDS files, ``same``); its file differs only in
its header. The three timing views and the abstract are run 33's, byte for
byte.

3. Project checks
=================

The project's checks ran beside the sign-off command, as ``make signoff``
runs them, and gave run 33's figures:

.. code-block:: text

   clock_latency slow/func  core_clk insertion 2.659 ns  skew 0.453 ns  sinks 8994  pass
   clock_latency slow/func  sram     advance 0.282 ns at u_left_memory.g_slot[2].u_sram.u_macro  pass
   clock_slew slow/func  pins 14345  worst slew 0.210 ns at clock_leaf_6612536/A  ... over 0  pass
   trunk_width nets 982  segments 13854  narrowest 2.00 times minimum  narrow 0  pin tapers 0 (longest 0.00 um)  unrouted 0  pass
   check_floorplan: ok   utilization: 57.3% at the final layout (cells 1.037 mm2, SRAMs 2.410 mm2, core 6.021 mm2), at most 63%
   SCAN_SHIFT PASS   (16 chains, 0 wrong bits)
   FOUR-STATE PASS
   fill_timing none setup 0.018 ns
   fill_timing fill setup 0.009 ns

The failing cases of the clock checks (late tap, narrow patch, narrow
trunk, tight slew limit), of the final layout (crowded) and of the scan
shift (wrong chain length) failed as they must.

4. Sign-off
===========

The sign-off command, started by ``make signoff`` at 04:13, ended at 04:41
(the DRC check took 1,666 s):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=310.43 period_ns=8.3167 setup_slack_ns=0.017977 hold_slack_ns=0.057947 timed_endpoints=60544 ...
   SIGNOFF PASS stch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared every figure with run 33's ``runs/signoff.csv``
and found each again. The lock check had nothing to compare in the clone,
as in run 33's.

5. Third part: the steps after the stages
========================================

The third part started at 04:54 (28 December, UTC)
and wrote the views again: the three timing views, the abstract and
the netlist were again run 33's byte for byte, the SPEF the same less its
date line. The project's checks gave the figures of section 3 again, every
failing case failed as it must, and the sign-off command again gave SIGNOFF
PASS, 29 checks, with the record check's 20 items and the figures of
section 4 (DRC 1,601 s). Then:

.. code-block:: text

   Supply electromigration at 388.0 mW, 1.25 times a peak of 310.4 mW (SRAM 155.1 mW, logic 155.3 mW)
   VDD: ... Metal1  383702  0.195  0.440  44.2%  pass ...
   VDD: ... TopMetal2  20655  39.680  160.000  24.8%  pass ...
   supply_em: PASS
   tests/cases/supply_em/heavy_logic.tcl: failed as expected (^  TopMetal2 .* FAIL)
   extra_drc windows 35  halo 30 um  rules 272  markers 0  pass
   extra_drc windows 1  halo 30 um  rules 272  markers 1  FAIL
   drc-extra-case: the check fails on the narrow NWell, as it must

``make signoff`` returned exit status 0 at 07:18. So one ``make signoff
NUM_CORES=8`` from an empty build folder at commit ``4bcdd82`` rebuilt the
hand-off of run 33 and passed the sign-off command and every project check
that it runs; its working time was cut into three parts by the ends of
sessions, and make redid only what each cut had left unfinished or what
has no file of its own.

.. ============================================================================
.. head_flow.rst : the head's flow from an empty build folder
.. ============================================================================

==================================================================
Run 48: the head's flow from an empty build folder, global routing
==================================================================

1. Run
======

``make finish NUM_CORES=8`` at commit ``305d13a``, from an empty build
folder, with no other run on the machine: synthesis, the floorplan with
the supply pins at the die edge, placement with the read registers moved
beside their SRAMs, the clock tree with the SRAM read clock lead, and
global routing with the repair in passes of ``flow/route.tcl``, all with
the estimates of ``flow/layer_rc.tcl``. The commits after ``305d13a`` up to
this record change documents and run records only. The run started at
17:47 and stopped at 18:13 in the global-route stage, with exit status 2.

2. Result
=========

.. table:: Run 48 by stage, slow corner

   ====================== ================================================ ==============
   Stage                  Figure                                           Source
   ====================== ================================================ ==============
   floorplan              the ten supply pins drawn, grid built            ``2_taps.txt``
   clock tree and its     setup +0.097 ns, hold +0.100 ns (the margin),    ``4_1_cts.log``
   repair                 1,701 hold buffers, at the placement estimate;
                          3 SRAM read clocks moved up their branch
   global route           0 overflow on every layer, 24.1% usage           ``5_1_grt.log``
   global-route estimate  setup -9.20 ns, TNS -769.1 ns; worst path         ``5_global_route.rpt``
   before repair          ``u_left_memory.g_slot[0]`` read register
                          ``read_data[26]`` into
                          ``u_match.compare_tag_error[7]``; slew up to
                          7.79 ns against 2.51 ns
   first repair pass      slew and capacitance: 389 and 178 misses, 425    ``5_1_grt.log``
                          buffers in 436 nets, 177 cells resized; setup
                          from -2.756 ns (585 endpoints) to -0.928 ns
                          (TNS -689.8 ns, 6 endpoints left)
   incremental global     GRT-0116, global routing finished with           ``5_1_grt.log``
   route after the pass   congestion; the stage stopped
   ====================== ================================================ ==============

In the same build folder, ``make early`` (``signoff run --early`` on the
global placement) passed the sdc, constrained and exceptions checks with
the head's constraints (21, 19 and 3 items; placement not applicable).

The first pass of ``flow/route.tcl`` ends with ``global_route
-end_incremental``, which raises the congestion error and ends the stage,
so no database of global routing was written. The legalization before it
moved cells by up to 238.1 um. The incremental router runs without the
stage's 50 congestion iterations (``GLOBAL_ROUTE_ARGS``), and with an error
on congestion. Neither the cause of the congestion nor a change to the pass
was tried in this run.

A probe then ran the global-route stage again on a copy of run 48's clock
tree database (6 threads), with a copy of ``flow/route.tcl`` outside the
repository whose only change was ``-allow_congestion`` on the passes'
``global_route -end_incremental``. The incremental route again ended with
congestion, now as a warning (GRT-0115), and the fresh estimate after the
first pass read setup -1.030 ns (TNS -5.33 ns) and hold +0.083 ns at slow,
and hold -0.033 ns at fast. The second pass found 31 drivers over 1 ns of
slew near the critical paths and upsized 19, and its ``repair_timing``
then stopped with EST-0104 (inconsistent parasitics state). So the stage
meets two faults of the script in turn: the congestion error of the
incremental route, and repair after upsizing by hand without the
parasitics brought up to date. Neither is mended in the repository.

3. Reading
==========

- The head's flow does not reach detailed routing, so ``make signoff`` at
  the head stops in the global-route stage, and the head's layout has passed
  no check after the floorplan. ``signoff/pending`` lists each check with
  this run's figures.
- After the clock tree the placement estimate reads +0.097 ns; the
  global-route estimate of the same database reads -9.20 ns. The read
  registers beside their SRAMs now drive the long nets into ``u_match``,
  and the estimate gives those nets Metal5's capacitance of the extraction
  (``flow/layer_rc.tcl``), so the slew limit is missed by up to 5.3 ns
  before repair. Run 44 reached -0.579 ns by a fresh estimate with the
  stock repair, on release 1.0's floorplan (runs/grt_repair).

4. Not done
===========

Detailed routing, extraction, sign-off and the project's layout checks of
the head's layout. No figure of this run is a sign-off figure.

.. ============================================================================
.. fill.rst : fill, density rules and the SRAM enable check on run 15
.. ============================================================================

==============================================================
Runs 17 and 18: fill and density rules on run 15's layout
==============================================================

1. Run
======

Run 17 is run 15's hand-off database with three changes that leave the
database as it is. Metal and Activ fill are added to its GDS
(``flow/fill/fill.py``, commit ``ba21e60``), and sign-off reads the filled
GDS and runs the kit's density rules. The bench's SRAM model checks the
datasheet's enable rule at each ``BIST_EN`` change (commit ``e0319a4``). The
timing views are written from the constraints without their driving cells
(commit ``1c6cd26``). A clone of commit ``ba21e60`` read run 15's flow
folder, streamed the fill with the Makefile's command (2 min 5 s, 4
processes) and ran the sign-off command whole with ``--record`` on 6
threads (37 minutes). The project's own checks read only the database and
netlist, which are run 15's, so they were not run again.

2. Fill
=======

Before the fill, the kit's density rules run alone on run 15's GDS (22 min
36 s) found the global Activ density at 31.41% and the global Metal1 to
Metal5 densities at 10.09% to 26.29%, all under the kit's 35%, and 94 local
metal windows under 25%. The fill rules are given in the floorplan and power
grid description, section 11. A first version of the script took the via
cells of the GDS for macros and placed fill over via pads, and the kit's
deck found 19,479 markers on Metal2, Metal4 and Metal5 in a scratch run.
It was corrected before this run.

.. table:: Densities of run 17, printed by sign-off's density rules

   ========== ========== ==========
   Layer      Density    Kit's range
   ========== ========== ==========
   Activ      35.04%     35 to 55%
   GatPoly    19.43%     15% at least
   Metal1     43.37%     35 to 60%
   Metal2     43.97%     35 to 60%
   Metal3     47.76%     35 to 60%
   Metal4     46.12%     35 to 60%
   Metal5     42.72%     35 to 60%
   TopMetal1  57.61%     25 to 70%
   TopMetal2  57.26%     25 to 70%
   ========== ========== ==========

3. Sign-off
===========

.. table:: Sign-off of run 17 (whole run, ``--record``)

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   verdict                       SIGNOFF PASS, 28 checks passed
   DRC                           the kit's main rules and density rules, 590
                                 rules, no marker, 2,102 s; GDS matches the
                                 database (0 missing shapes, 0 cells differ)
   LVS                           10 of 10, 712,455 instances, 49,819 nets and
                                 1,344 ports compared, 2,268 s
   mutants                       29 of 30 and 19 of 20 caught; survivors 12
                                 and 92; mutant 93 caught by ``test=bist``
   bench, gate level             12 of 12, 16 of 16
   setup, hold, recovery         +0.042 ns, +0.058 ns, +1.312 ns, as run 15
   electrical, power, IR         met; 310.33 mW; 0.66%, as run 15
   ============================= =============================================

``runs/signoff.csv`` from this run holds the same 18 figures as run 15's.

4. Open
=======

Activ meets its global minimum by 0.04 points, with no free area left
outside the cell outlines. GatPoly has no fill.

The sign-off extraction does not include the fill. ``make fill-timing``
(commit ``c797b9b``, 2 threads, 4 min 10 s) extracted run 15's database
without fill and with the fill tied to ground, an upper bound of its effect,
and timed the register endpoints at slow.

.. table:: Setup at slow, register and SRAM endpoints

   ======================== ============ =====================================
   Extraction               Worst slack  Endpoint
   ======================== ============ =====================================
   without fill             +0.042 ns    ``u_right_memory.g_slot[2]`` read
                                         register, as sign-off
   fill tied to ground      -0.197 ns    ``u_match.compare_tag_error[7]``
   ======================== ============ =====================================

Along the scan enable tree, for example, the wire capacitance of each net
rose by 10 to 25% (0.366 to 0.462 pF on ``fanout11432``). Floating fill
couples less than grounded fill, so the loss lies between 0 and 0.24 ns.
Setup with fill is open. Keeping fill off the layers next to critical nets,
or a wider clearance, would reduce it, at the cost of density over the
SRAMs.

5. Run 18: fill clear of critical wires
=======================================

The fill of run 17 lay over and beside the wires of the paths that bind.
Commit ``c740ee0`` keeps metal fill 2.0 um from the wires of every net on a
setup path within 0.8 ns of a miss at slow, and 1.0 um from them on the two
layers above and below, with the clock nets to the registers at both ends
of those paths (2,426 paths, 1,860 nets, 14,523 segments). Three steps led
there, each judged by the grounded-fill bound on run 15's layout.

.. table:: Grounded-fill bound of setup at slow, by critical wire set

   ====================================================== ============
   Critical wires                                         Worst slack
   ====================================================== ============
   none (run 17)                                          -0.197 ns
   worst path of each endpoint within 0.6 ns, same and    -0.022 ns
   next layer
   plus the clock nets to the registers at both ends      -0.017 ns
   plus up to 50 paths an endpoint                        -0.011 ns
   within 0.8 ns, and two layers above and below (run 18) -0.003 ns
   ====================================================== ============

The first three rows were scratch runs of the same scripts, before the
commit. A clone of commit ``c740ee0`` made the fill with the Makefile's rule
(2 min 32 s), gave the bound with ``make fill-timing`` (+0.042 ns without
fill, -0.003 ns with it) and ran the sign-off command whole with
``--record`` on 6 threads.

.. table:: Sign-off of run 18 (whole run, ``--record``)

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   verdict                       SIGNOFF PASS, 28 checks passed
   DRC                           the kit's main rules and density rules, no
                                 marker, 2,659 s
   LVS                           10 of 10, 1,649 s
   density                       Activ 35.04%, GatPoly 19.43%, Metal1 41.79%,
                                 Metal2 41.73%, Metal3 45.50%, Metal4 42.40%,
                                 Metal5 40.41%
   every other check             as run 17; ``runs/signoff.csv`` unchanged
   ============================= =============================================

The bound still misses by 3 ps at ``u_match.compare_tag_error[7]``, so setup
with fill stays open, though floating fill takes less than the bound.

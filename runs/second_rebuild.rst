.. ============================================================================
.. second_rebuild.rst : clean rebuild of the current flow
.. ============================================================================

==============================================
Run 16: clean rebuild of the current flow
==============================================

1. Run
======

A fresh clone of commit ``8d51484``, the flow of run 15 (commit
``3d6a730``) with later records, started ``make signoff NUM_CORES=8`` with
an empty build folder. Run 12 was a rebuild of the same stages up to repair
round three on 8 threads, and run 15's round four ran on 8 threads from run
12's round three, so a rebuild that repeats exactly must give run 15's
layout. Each stage was compared with run 12 as it finished: its log less
run times, and its SPEF less the date line, its netlist and, at global
route, its DEF and route guides.

2. Result
=========

.. table:: Stages of run 16 against run 12

   ================= ============= ================================================
   Stage             Time          Against run 12
   ================= ============= ================================================
   synthesis to      1 h 58 min    logs identical; the database of each stage up
   final report                    to the clock tree has run 12's checksum; global
   (base)                          route's database differs in its checksum but
                                   writes the same DEF and guides; final SPEF
                                   and netlist identical
   repair round one  1 h 34 min    log, SPEF and netlist identical
   (eco1)
   repair round two  1 h 38 min    log, SPEF and netlist identical
   (eco2)
   repair round      1 h 23 min    log, SPEF and netlist identical
   three (eco3)
   repair round four 1 h 48 min    log, SPEF, netlist and DEF identical to run
   (eco)                           15's
   fill              2 min 25 s    global densities of run 18 to the hundredth
                                   of a point
   sign-off          about 40 min  SIGNOFF PASS, 29 checks passed, the record
                                   check included: every figure matches run
                                   18's ``runs/signoff.csv``
   ================= ============= ================================================

The stages ran slower than run 12's (global placement 4 min against 2 min
18 s, detailed routing 68 min against 57 min), because other runs shared the
machine.

3. Sign-off and checks
======================

The run stopped between rounds two and three when the session ended, and
went on with the same command in the same folder in the next (after a
``git pull`` of commits that touch no file that a flow stage reads); make
redid round three from its start. The flow is that of commit ``082ca00``
(run 18's: fill clear of critical wires, no trunk stage). Its sign-off run
gave SIGNOFF PASS with 29 checks passed, routing 6 of 6, DRC (main and
density rules) 3 of 3, LVS 10 of 10, and the record check found every
recorded figure of run 18 again. ``make signoff`` itself ended with an error,
because the project's trunk width check failed as in runs 15 and 18 (one
narrow segment and 3,560 pin tapers by the check of that commit). Every other
project check passed with run 15's figures: clock insertion 2.658 ns and
skew 0.452 ns at slow, the final layout at 57.2%, 16 scan chains with 0 wrong
bits, the four-state simulation, supply electromigration, and the grounded
fill bound of -0.003 ns.

The trunk stage, which came later (run 19, ``trunk_widths``), was run alone
on run 16's final database: its shape dump, candidates, decisions and
blocker list are identical to run 19's, made from run 15's database.

So a clean rebuild of the flow repeats run 15 and run 18 exactly, from an
empty build folder to the sign-off verdict, in about 9 hours of flow time
on 8 threads beside other runs.

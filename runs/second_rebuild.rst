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
   ================= ============= ================================================

The stages ran slower than run 12's (global placement 4 min against 2 min
18 s, detailed routing 68 min against 57 min), because other runs shared the
machine.

3. Open
=======

Repair rounds three and four, the fill, the views and the sign-off run had
not finished when these figures were taken. A clean rebuild of the current
flow to the sign-off verdict is still open. The stages that it reached
repeat run 12's exactly, and round four of run 15 ran on 8 threads from run
12's round three.

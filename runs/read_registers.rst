.. ============================================================================
.. read_registers.rst : SRAM read registers beside their pins
.. ============================================================================

=============================================
Run 9: SRAM read registers beside their pins
=============================================

1. Run
======

A fresh clone of commit ``655f0cc`` ran ``make eco`` on 6 threads. That
commit moved every register that captures an SRAM output (512 in all) beside
its SRAM pin, just outside the halo, after global placement and before the
scan chains were stitched. Everything else was the flow and repair of run 8.
The sign-off command judged the final layout with ``--only`` slack,
electrical, parasitics, corners, clocks, routing and antenna.

2. Result
=========

.. table:: Runs 8 and 9, slow corner

   ================================= ================ ================
   Figure                            Run 8            Run 9
   ================================= ================ ================
   setup after repair at placement   -0.219 ns        +0.006 ns
   setup of the routed base, nominal -2.70 ns         -2.32 ns
   SRAM outputs buffered by repair   28               0
   repair's own estimate, setup      -0.352 ns        +0.090 ns
   repair's own estimate, hold       +0.225 ns        +0.224 ns
   after rerouting, nominal          -0.33 ns         -1.18 ns
   sign-off setup                    -0.915 ns, 32    -1.991 ns, 38
   sign-off recovery                 met              -0.671 ns, 11
   sign-off slew / capacitance       103 / 54 pins    108 / 36 pins
   sign-off antenna                  pass             1 net at ratio 270
   ================================= ================ ================

3. Diagnosis
============

Up to the repair's own estimate the change did what it was for: the SRAM
outputs needed no buffer, and setup closed with 0.09 ns to spare. The worst
path after rerouting runs from ``u_left_memory.g_slot[1].u_sram.read_data[0]``,
now at its SRAM, to ``u_match.compare_partner_hit[1]`` in the north band,
and the reroute of the repaired block again changed the unchanged nets, this
time more than in run 8. Run 9 ends worse than run 8 on every sign-off
figure.

4. Fix
======

The change is reverted, so that the flow is again run 8's. The repair's
rerouting must keep the routes of unchanged nets before either placement can
be judged by its final layout.

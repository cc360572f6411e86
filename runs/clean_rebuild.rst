.. ============================================================================
.. clean_rebuild.rst : rebuild from a clean checkout with the repair stage
.. ============================================================================

=================================================
Run 8: rebuild from a clean checkout, with repair
=================================================

1. Run
======

A fresh clone of commit ``cbd080d`` ran ``make eco`` on 8 threads from
synthesis to the repaired GDS, with an empty build folder. The hand-off
views, the project's checks and the sign-off command followed with the
Makefile and configuration of commit ``bd70b17``, which change neither the
flow nor the repair. The sign-off command ran with ``--only`` and every
check but DRC (see the record of the run 6 sign-off).

2. Result
=========

.. table:: Stages

   ================================ ========= ===================================================
   Stage                            Run time  Result
   ================================ ========= ===================================================
   synthesis                        0:27      33,031 cells, 3.068 mm2
   placement                        13:00     setup -0.219 ns after repair at placement
   clock tree and repair            4:19      setup -0.503 ns on 43 endpoints
   global route with repair         14:09     overflow 0, 6.35 m of wire
   detailed route, antenna rounds   46:21     0 router markers
   fill, final report               5:15      slow setup -2.70 ns, hold -0.10 ns (nominal)
   repair and rerouting             about 50  see below
   final report, GDS                6:16      57% utilization
   hand-off views (three corners)   about 30
   ================================ ========= ===================================================

The repair stage read the base layout with its extraction scaled by 1.12
(slow) and 0.88 (fast). Its steps gave the figures below; the last line is
the flow's final report on the new extraction at nominal capacitance.

.. table:: Repair steps, slow corner

   ======================= ============ ============ ================
   Step                    Setup WNS    Hold WNS     Slew / cap. viol.
   ======================= ============ ============ ================
   before                  -3.666 ns    -0.096 ns    124 / 68
   SRAM outputs, slew      -3.666 ns    -0.096 ns    5 / 29
   strengthen              -1.786 ns    -0.096 ns    0 / 0
   setup                   -0.352 ns    -0.096 ns    0 / 0
   hold                    -0.352 ns    +0.225 ns    0 / 0
   after rerouting         -0.33 ns     met          81 / 30 (nominal)
   ======================= ============ ============ ================

28 SRAM outputs were buffered, 26 drivers upsized and 5 buffered, and 1,228
cells were new or changed in all. The global route of the repaired block
needed 17 congestion rounds, detailed routing cleared 27,776 first-pass
markers in nine passes, and three antenna rounds added diodes.

.. table:: Sign-off and project checks of the final layout

   ================================= ==================================================
   Check                             Result
   ================================= ==================================================
   sign-off, all checks but DRC      slack and electrical fail, record has no row; every
                                     other check passes
   setup, slow, func and shift       -0.915 ns, 32 endpoints, TNS -8.6 ns
   hold, recovery, all corners       met
   slew / capacitance over, slow     103 / 54 pins
   routing, antennas, LVS            0 markers, 0 violations, 10 of 10
   clock insertion / skew, slow      2.665 / 0.449 ns, SRAM advance 0.292 ns
   clock slew, slow                  0.260 ns worst, limit 0.6 ns
   trunk width                       no narrow segment, 3,521 pin tapers (fails)
   final layout                      57.1% utilization, TM2.bR closest pair 7.00 um,
                                     16 chains, all checks pass
   scan shift of the final netlist   16 chains, pass
   four-state reset                  pass on the final netlist
   power, IR drop at the workload    310.3 mW (155.1 mW SRAM), 0.66% VDD, 0.65% VSS
   supply electromigration           pass, worst 39.1% of the DC limit (Metal1 rail)
                                     at 387.9 mW, TopMetal2 24.8%
   ================================= ==================================================

3. Diagnosis
============

The repair itself closed setup, hold, slew and capacitance against the
extraction it read. The misses come from the rerouting: the fresh global
route of the repaired block routes the unchanged nets differently from the
base layout, so their extracted parasitics no longer match the ones the
repair judged. ``u_match.compare_partner_energy[22]`` now drives 758 fF at
the slow corner. The worst setup paths start at SRAM read registers, which
global placement left up to 100 um from their SRAM, where the SRAM's 6.99 ns
clock-to-output leaves 0.8 ns for the wire and the register's setup.

4. Fix
======

Commit ``655f0cc`` placed every SRAM read register beside its SRAM output
pin after global placement. Run 9 tried it and ended worse after the same
rerouting, so it was reverted. An incremental global route in the repair,
which would keep the routes of unchanged nets, stopped on run 8's base
layout with ``GRT-0232`` (routing congestion too high) during hold repair.
Keeping the routes of unchanged nets remains to be done.

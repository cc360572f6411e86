.. ============================================================================
.. supply_pins.rst : supply taps as pins at the die edge
.. ============================================================================

================================================
Run 46: supply pins at the die edge, floorplan
================================================

1. Run
======

Commits ``db0dbdc`` to ``a5f181e`` make each of the ten supply taps a
TopMetal2 pin that reaches the die edge (``flow/taps.tcl``), cut the other
rail's strap 5 um clear of it, feed the floorplan IR analysis and the
supply electromigration check at the pins (``flow/supply_sources.tcl``) and
clear the abstract's TopMetal2 obstruction around them
(``flow/views/lef_supply.py``). A copy of run 43's synthesized netlist ran
``make floorplan``, ``make ir-floorplan``, the floorplan checks and their
cases, ``make floorplan-views`` and ``make check-tap-access`` with its
cases, on 2 threads. The stub and gap are derived in the Wimble-STCH
floorplan and power grid description, section 5.

2. Result
=========

.. table:: Floorplan IR drop at the plan's power, 208 mA a rail

   ====== ================ ============== ================
   Rail   Fed at           Worst drop     Pin currents
   ====== ================ ============== ================
   VDD    pins, die edge   6.08 mV, 0.51% 40.8 to 42.7 mA
   VSS    pins, die edge   6.44 mV, 0.54% 37.7 to 51.1 mA
   VDD    release 1.0 taps 4.69 mV, 0.39% -
   VSS    release 1.0 taps 4.83 mV, 0.40% -
   ====== ================ ============== ================

The limit is 1.6% at workload power. ``check_floorplan`` passed its grid
check (closest wide TopMetal2 pair 7.00 um) and its tap check, and each of
its cases failed with its finding, the new ``uncut_strap`` case included.
``make check-tap-access`` on the floorplan's GDS found 0 markers in the
kit's TopVia2, TopMetal2 and pin rules (18 rules) and each of the ten
chip-side straps on its own rail only, in about 13 s. Its cases failed:
``crossing_strap`` with "VDD strap reaches VDD, VSS" and ``beside_strap``
with "TM2.bR: 3.00 um". The kit's TM2.bR rule marks nothing between two
10 um lines 3 um apart over 55 um, so the check measures that rule itself.

3. Current margin
=================

The mid-west VSS pin takes 24.5% of its rail in the floorplan analysis. At
release 1.0's 310.4 mW (323 mA a rail at 1.25 times peak) that is 79 mA,
49.5% of the stub's TopMetal2 limit against the 50% allowed. A trial of the
electromigration check on a placed copy of run 43 with the pins applied and
the workload power spread by OpenSTA, without parasitics, gave 76.3 mA and
47.7% at the worst pin. Both are estimates; the check on the routed
hand-off decides.

4. Not run
==========

Placement, routing, sign-off's IR drop and ``make check-supply-em`` on a
routed layout, and ``make check-tap-access`` on a filled hand-off GDS.

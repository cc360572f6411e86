.. ============================================================================
.. kept_wires.rst : a second repair round that kept the routed wires
.. ============================================================================

======================================================
Run 10: a second repair round over the kept wires
======================================================

1. Run
======

Commit ``50840ba`` added a second round to the repair stage. It read run 8's
repaired layout (round one) with the flow's own extraction of it, scaled by
1.12 (slow) and 0.88 (fast), and repaired as round one does, with buffer
removal off. Global routing ran incrementally: the guides of the database
were kept, and only the nets of new, moved or resized cells got new ones.
Those nets lost their wires; every other wire stayed for the detailed
router. The round ran on 8 threads in the clone of run 8, and the sign-off
command then ran whole, with ``--record``, on 6 threads; it had not ended
when this record was written, so no row of ``runs/signoff.csv`` comes from
it.

Before the round, the flow's scaled extraction of run 8's layout gave the
sign-off figures of run 8 exactly: setup -0.915 ns, TNS -8.59 ns, 103 slew
and 54 capacitance misses at slow.

2. Result
=========

.. table:: Round two, slow corner unless named

   ======================= ============ ============ ================
   Step                    Setup WNS    Hold WNS     Slew / cap. viol.
   ======================= ============ ============ ================
   before                  -0.915 ns    +0.242 ns    103 / 54
   SRAM outputs, slew      -0.823 ns    +0.242 ns    33 / 32
   strengthen              -0.823 ns    +0.242 ns    0 / 0
   setup                   -0.344 ns    +0.242 ns    0 / 0
   hold                    -0.344 ns    +0.253 ns    0 / 0
   ======================= ============ ============ ================

19 more SRAM outputs were buffered, 20 drivers upsized (16 of them read
registers) and 16 buffered; 208 cells were new or changed and 372 nets got
new guides. Detailed routing took 18:50 on 8 threads against 46:21 for the
whole block in run 8, and two antenna rounds added 61 and 8 diodes.

.. table:: Sign-off of the layout (whole run, ``--record``)

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   setup, func, slow             -0.174 ns, 22 endpoints, TNS -1.41 ns
   hold, func                    -0.045 ns slow, -0.050 ns typical, -0.071 ns
                                 fast, at scan inputs of SRAM read registers
   slew / capacitance, slow      11 / 4 pins over
   routing                       327 clock nets open; 556 minimum-area and 6
                                 spacing markers, all on clock nets
   parasitics, LVS               the same 327 nets open
   DRC                           seven of the deck's nine parts: 6 spacing
                                 (M2.b, M3.b) and 556 minimum-area markers
                                 (M2.d to M5.d), all on the open clock nets;
                                 the front-end and latch-up parts were still
                                 running four hours after the start
   other checks                  pass
   ============================= =============================================

3. Diagnosis
============

Timing and the electrical limits moved as the repair intended: the flow's
scaled extraction of the new layout read setup -0.174 ns and the sign-off
command the same. The layout itself is broken. The detailed router, run
over the kept wires, cut and rebuilt parts of clock nets, which carry the
double-width rule, and left 327 of them in pieces; it reported no marker,
and the flow's check that every net has wires passed. One such net,
``clknet_5_15__leaf_clock_tap_h23_1_out``, lost its Metal3 run to
``clock_leaf_312473`` and kept a Metal3 segment of zero length. None of its
cells had moved.

The hold misses come from the 16 upsized read registers: each resize
rerouted its leaf clock net and moved its neighbours' clock arrivals.

The capacitance misses that remain are on drivers that were upsized: a
resized cell's nets lose their extracted parasitics in the repair and are
judged by placement estimates, which read
``u_match.compare_partner_energy[22]`` within the new cell's 600 fF where
the extraction has 750 fF.

4. Fix
======

The later rounds (run 11) detail-route every signal net afresh along its
guides, kept or new, and offer the resizer no register or clock gate master.

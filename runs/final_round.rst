.. ============================================================================
.. final_round.rst : the final repair round on run 12's layout
.. ============================================================================

=====================================================
Runs 13 to 15: a final repair round on run 12
=====================================================

1. Runs
=======

The three runs start from run 12's layout. A copy of run 12's build folder kept
its base layout and repair rounds one to three, with round three renamed to
variant ``eco3`` as the Makefile of commit ``454bda0`` names it. Round four
(variant ``eco``) then ran with ``flow/eco.tcl`` in a script of its own
that gives the round's settings as the Makefile does, on 7 threads, followed
by the flow's final report and GDS step. The hand-off views were written,
the sign-off command ran whole with ``--record``, and the project's checks
ran beside it (``make signoff``, 8 threads).

Run 13 used the calibration, reset tree and useful skew steps of commit
``454bda0``. Run 14 added the slow driver step of commit ``b0ed4d5``, and
run 15 the SRAM input step of commit ``3d6a730``, on 8 threads. Rounds one to three are the same in all three, since every step
that the later commits add is off in them.

No clean rebuild of these commits was run.

2. Calibration and reset tree
=============================

Round four's calibration read the extraction of round three against the
placement estimate of the same nets.

.. table:: Calibration of round four (run 12's round three)

   ======= =========== ============== =============== ======= ===================
   Corner  Nets        Extracted      Estimated       Ratio   Signal wire values
   ======= =========== ============== =============== ======= ===================
   slow    14,604      890.8 pF       663.3 pF        1.343   2.485 ohm/um, 0.232 fF/um
   fast    14,604      699.9 pF       663.3 pF        1.055   2.485 ohm/um, 0.183 fF/um
   ======= =========== ============== =============== ======= ===================

The core reset tree holds 1,681 gates ahead of 9,173 reset and other
loads. 50 of them had an output slew over 0.5 ns at slow and were upsized.
Sign-off of run 12 had recovery at +0.105 ns on this tree; run 13 has
+1.378 ns.

3. A step that was dropped
==========================

A first try of round four split each long single-load net on a path still
missing setup by a ``buf_8`` halfway along. Five SRAM read nets of 230 to
505 fF were split, and the round's own estimate of setup went from
-0.093 ns to -0.235 ns and, after setup repair, to -0.182 ns. That run
stopped after detailed routing without writing its database, because its
script file was replaced while it ran, so the step was never judged on a
routed result. It is not in the flow. The useful skew step took its place.

4. Run 13
=========

Useful skew delayed the clocks of five SRAM read registers by one
``buf_4`` each, and the round's estimate of setup went from -0.093 ns to
+0.026 ns. 112 cells were new or changed and 163 nets got new guides.

.. table:: Sign-off of run 13 (whole run, ``--record``), slow corner unless named

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   setup, func, slow             -0.088 ns, 3 endpoints, TNS -0.119 ns,
                                 ``u_ingress.record_code[25]`` to
                                 ``u_right_edge.window_overflow[0]``
   setup, typical and fast       +2.204 ns, +2.832 ns
   hold                          +0.241 ns slow, +0.134 ns typical, +0.056 ns
                                 fast
   recovery                      +1.378 ns slow (run 12: +0.105 ns)
   slew, capacitance, fanout     none over at any corner; the pending row
                                 fails because nothing fails under it
   routing, antenna, LVS         pass, LVS 10 of 10
   DRC, main rules               pass
   power, IR                     310.35 mW, pass
   every other check             pass (26 passed in all)
   ============================= =============================================

The path that misses runs through ``_26388_``, a ``nand3_1`` driving
146 fF with an output slew of 1.97 ns and 1.63 ns of delay. The round had
read it at +0.026 ns or better. A gate with such a slew follows its load
almost linearly, and the few femtofarads that detailed routing moves are
worth a tenth of a nanosecond on it.

.. table:: Project checks of run 13

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   clock insertion / skew        2.664 / 0.468 ns slow, 1.714 / 0.271 typical,
                                 1.208 / 0.202 fast
   SRAM clock advance            0.293 ns slow (0.3), 0.203 typical, 0.150
                                 fast: pass
   clock slew                    0.210 ns worst: pass
   trunk width                   no narrow segment; 3,572 pin tapers: fail
   final layout                  57.2% utilization, TM2.bR 7.00 um: pass
   scan shift                    16 chains, 0 wrong bits: pass
   four-state reset              pass
   supply electromigration       44.0% worst (Metal1), TopMetal2 24.8%, at
                                 387.9 mW: pass
   ============================= =============================================

The useful skew step delayed two read registers of
``u_left_memory.g_slot[2]``, and that SRAM's clock advance over its latest
read register rose from 0.280 ns to 0.293 ns, against the limit of 0.3 ns.
The step does not yet weigh the advance of an SRAM whose read register it
delays.

5. Run 14
=========

The slow driver step found five drivers with an output slew over 1.0 ns on
paths within 0.3 ns of a miss, among them ``_26388_`` (1.83 ns by the
round's estimate), and upsized one and buffered four. Useful skew then
delayed the same five read registers as in run 13, and the round's estimate
of setup again ended at +0.026 ns. 117 cells were new or changed, 173 nets
got new guides, and two antenna rounds added 44 and 1 diodes.

.. table:: Sign-off of run 14 (whole run, ``--record``), slow corner unless named

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   setup, func, slow             +0.040 ns, ``u_right_memory.g_slot[2]``
                                 B_DOUT[31] to its read register: met
   setup, typical and fast       +2.199 ns, +2.828 ns
   hold                          +0.245 ns slow, +0.130 ns typical, +0.053 ns
                                 fast: met
   recovery                      +1.333 ns slow: met
   slew                          1 pin over at every corner and mode:
                                 ``u_local_memory.g_slot[7].u_sram.u_macro``
                                 A_ADDR[1], 0.705 ns at slow (0.595), 0.594 ns
                                 typical (0.476), 0.506 ns fast (0.38)
   capacitance, fanout           none over
   routing, antenna, LVS         pass, LVS 10 of 10
   DRC, main rules               pass
   gate level                    16 of 16, BIST of the 16 SRAMs included
   power, IR                     310.36 mW, drop 0.66%: pass
   mutants                       29 of 30 and 18 of 20 caught: pass
   every other check             pass (26 passed in all)
   ============================= =============================================

The run's verdict was FAIL, because its ``signoff/pending`` still held run
12's slack row, under which nothing failed. With that row removed, a run of
the slack and electrical checks alone (``--only``) gave slack PASS and
electrical OPEN.

.. table:: Project checks of run 14

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   clock insertion / skew        2.656 / 0.456 ns slow, 1.708 / 0.261 typical,
                                 1.199 / 0.184 fast
   SRAM clock advance            0.278 ns slow (0.3), 0.187 typical, 0.133
                                 fast: pass
   clock slew                    0.210 ns worst: pass
   trunk width                   2 narrow Metal2 segments of 1.04 um and 3,532
                                 pin tapers: fail
   final layout                  57.2% utilization, TM2.bR 7.00 um: pass
   scan shift                    16 chains, 0 wrong bits: pass
   four-state reset              pass
   supply electromigration       44.3% worst (Metal1), TopMetal2 24.8%, at
                                 388.0 mW: pass
   ============================= =============================================

The slew miss is on a net from one buffer, which an earlier round of run 12
inserted, to the address pins of SRAMs 5, 6 and 7 of the local queue. In
round four's input this pin read 0.569 ns, 96% of its limit, so the
near-limit step upsized the buffer from ``buf_8`` to ``buf_16``. The resized
cell's nets were routed again, the net's extracted capacitance went from
239 fF to 288 fF (278 fF in run 13, where the pin was within its limit),
and the slew at the farthest pin rose to 0.705 ns. The slew there is set by
the wire, which a stronger driver does not shorten.

6. Run 15
=========

The SRAM input step gave seven SRAM inputs whose slew by round three's
extraction was over 85% of their limit a ``buf_4`` of their own at the pin,
A_ADDR[1] of ``u_local_memory.g_slot[7]`` among them (0.364 ns of 0.380 at
fast). The near-limit step then upsized three drivers instead of four, and
the slow driver and useful skew steps made the same changes as in run 14.
123 cells were new or changed, 178 nets got new guides, and three antenna
rounds added 33, 2 and 1 diodes.

.. table:: Sign-off of run 15 (whole run, ``--record``), slow corner unless named

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   verdict                       SIGNOFF PASS, 28 checks passed
   setup, func, slow             +0.042 ns, ``u_right_memory.g_slot[2]``
                                 B_DOUT[31] to its read register
   setup, typical and fast       +2.204 ns, +2.832 ns
   hold                          +0.260 ns slow, +0.135 ns typical, +0.058 ns
                                 fast
   recovery                      +1.312 ns slow
   slew, capacitance, fanout     none over at any corner or mode
   routing, antenna, LVS         pass, LVS 10 of 10
   DRC, main rules               pass
   gate level                    16 of 16, BIST of the 16 SRAMs included
   power, IR                     310.33 mW, drop 0.66%
   mutants                       29 of 30 and 18 of 20 caught
   ============================= =============================================

.. table:: Project checks of run 15

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   clock insertion / skew        2.658 / 0.452 ns slow, 1.709 / 0.258 typical,
                                 1.202 / 0.193 fast
   SRAM clock advance            0.281 ns slow (0.3), 0.192 typical, 0.139
                                 fast: pass
   clock slew                    0.210 ns worst: pass
   trunk width                   1 narrow Metal2 segment of 1.04 um and 3,560
                                 pin tapers: fail
   final layout                  57.2% utilization, TM2.bR 7.00 um: pass
   scan shift, four-state        16 chains, 0 wrong bits; pass
   supply electromigration       44.2% worst (Metal1), TopMetal2 24.8%, at
                                 387.9 mW: pass
   ============================= =============================================

7. Next
=======

Run 15 is the hand-off. What is left open is the trunk width at pin tapers
and two short segments, which the router's tapering of non-default rules
at pins sets. The useful skew step should also weigh the SRAM clock
advance, which it raised to 0.293 ns in run 13.

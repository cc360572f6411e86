.. ============================================================================
.. read_clock.rst : clean rebuild with the SRAM read clock step
.. ============================================================================

=========================================================
Run 12: clean rebuild with the SRAM read clock step
=========================================================

1. Run
======

A fresh clone of commit ``23d93e4`` started ``make signoff`` on 8 threads
with an empty build folder. Before the repair stage began, the clone was
brought to commit ``2f16585``, whose only change to the flow is
``flow/eco.tcl`` (the SRAM read clock step and the near-limit
strengthening); the stages before the repair read nothing that changed, so
the run equals a clean rebuild of that commit. The later commits pulled
into the clone change documents, run records, ``signoff/pending`` and the
Makefile's export of ``FLOW_HOME``. Once the hand-off round was written,
the make was stopped, and the hand-off views (``make views``), the sign-off
command (``signoff run signoff/stch.toml --record -j 6``, whole) and the
project's checks ran side by side from the same clone; the supply
electromigration check followed the sign-off run.

2. Result
=========

The base layout came out identical to run 8's: the first repair round read
the same figures before repair (setup -3.666 ns at slow with the scaled
extraction, 124 slew and 68 capacitance misses).

.. table:: Repair rounds: the round's own estimate, and sign-off of its result (``--only``)

   =========== ================ ========================== =========================================
   Round       Read clocks      Own estimate after repair  Sign-off of the routed round, slow
               moved
   =========== ================ ========================== =========================================
   one (eco1)  4                setup -0.254 ns            setup -0.922 ns (20 endpoints), 108 slew
                                                           and 40 capacitance pins
   two (eco2)  1                setup -0.103 ns            setup -0.502 ns (6), recovery -0.343 ns
                                                           (75 reset endpoints), 31 slew, 5 cap.
   three (eco) 0                setup -0.069 ns            see below
   =========== ================ ========================== =========================================

Round one moved the read clocks of ``u_left_memory.g_slot[3]``,
``u_local_memory.g_slot[2]``, ``u_local_memory.g_slot[3]`` and
``u_right_memory.g_slot[3]``; round two moved that of
``u_left_memory.g_slot[3]`` one more level (advance 0.211 ns by its
estimate). In round one, seven SRAMs whose read paths missed the margin were kept,
because a move would have put their advance past 0.25 ns.

.. table:: Whole sign-off run and project checks of the hand-off (round three)

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   verdict                       SIGNOFF OPEN: 26 checks passed, slack and
                                 electrical open under their pending rows;
                                 lock, frozen, rebuilt, levels, faults and
                                 record not applicable (18 figures written)
   setup, func, slow             -0.123 ns, 4 of 20,346 endpoints, TNS
                                 -0.375 ns, ``u_left_memory.g_slot[0]``
                                 ``read_data[5]`` to
                                 ``u_match.compare_tag_error[5]``
   hold, recovery                met at every corner and mode (hold +0.065 ns
                                 worst)
   slew, slow                    3 pins over, worst ``_38200_/B1`` 2.694 ns
                                 (2.507)
   capacitance, slow             4 pins over, worst ``fanout15962/X``
                                 636.1 fF (600), ``u_right_edge.sort_cells[192]``
                                 Q 333.8 fF (300)
   DRC (main rules), LVS         0 markers; 10 of 10
   routing, antenna, parasitics  pass
   gate level, bench, mutants    16 of 16, 12 of 12, pass
   power, IR                     310.24 mW at typical; pass
   clock insertion / skew        2.651 / 0.449 ns slow, 1.707 / 0.258 typical,
                                 1.202 / 0.191 fast
   SRAM clock advance            0.280 ns slow (pass), 0.190 typical, 0.137
                                 fast
   clock slew                    0.220 ns worst at slow, pass
   trunk width                   3 segments of 1.04 um at minimum width on
                                 Metal2 and 3,524 pin tapers: fail
   final layout                  57.2% utilization, TM2.bR 7.00 um, pass
   scan shift                    16 chains, 0 wrong bits; the longer chain
                                 table fails
   four-state reset              pass on the final netlist
   supply electromigration       43.3% of the LEF DC limit worst (a Metal1
                                 rail), TopMetal2 24.8%, at 387.8 mW (1.25
                                 times the 310.2 mW workload peak): pass
   hand-off views                written (``make views``, three corners)
   ============================= =============================================

3. Diagnosis
============

The read clock step did what it was for: no SRAM read path misses in the
hand-off, and the SRAM clock advance dropped from 0.300 ns (run 11) to
0.280 ns. The misses that are left lie one stage further, from the read
registers of ``u_left_memory.g_slot[0]`` to the match stage, and in a few
long nets rerouted by the last round, whose extraction only the next
round would see. Round two's result also missed recovery on 75 endpoints
of the core reset tree (-0.343 ns), which round three mended; that tree
runs from the reset synchronizer through chains of ``buf_1`` fanout
buffers.

4. Next
=======

The remaining setup and electrical misses come from the last round's
rerouting, which no round judges. A final step that reads the hand-off's
own extraction and repairs only within its cells' footprints, or a reset
tree of stronger buffers, are the candidates; neither was tried.

.. ============================================================================
.. repair_rounds.rst : three repair rounds, the later two along kept guides
.. ============================================================================

===========================================================
Run 11: three repair rounds, the later two along kept guides
===========================================================

1. Run
======

A clone of commit ``ca48387`` took run 8's base and round-one results (the
repair of commit ``cbd080d``, which buffered no port) and ran the later
rounds on 8 threads: round two (variant ``eco2``) with ``flow/eco.tcl`` of
commit ``bc51403``, round three (variant ``eco``, the hand-off) with that of
commit ``6f9ae1f``, which adds the port buffers. Each later round reads the
round before with the flow's extraction scaled by 1.12 (slow) and 0.88
(fast), offers the resizer no register or clock gate master, keeps buffer
removal off, routes globally in incremental mode and then detail-routes every
signal net afresh along its guides. The sign-off command then ran every
check but DRC on the hand-off (``--only``, 6 threads), and the project's
checks ran from the Makefile of commit ``6f9ae1f``.

No clean rebuild of the commit was run: round one of the committed flow
also buffers ports, which run 8's round one did not.

2. Result
=========

.. table:: Repair rounds, slow corner, the flow's scaled extraction

   ============== ============= ============= ============ ============ ============ ==========
   Round          Setup before  Setup, own    Hold before  Slew / cap.  Cells new or Detailed
                                estimate                   before       changed      routing
   ============== ============= ============= ============ ============ ============ ==========
   two (eco2)     -0.915 ns     -0.344 ns     +0.242 ns    103 / 54     234          42:04
   three (eco)    -0.333 ns     -0.344 ns     +0.219 ns    9 / 4        70           32:43
   ============== ============= ============= ============ ============ ============ ==========

Round two buffered 19 SRAM outputs, upsized 24 drivers and buffered 17; 375
nets got new guides, and two antenna rounds added 82 and 1 diodes. Round
three buffered 17 ports (the 16 scan ports that sign-off had named and
``test_mode``) and one SRAM output, upsized 6 drivers and buffered 2; 87 nets
got new guides, and three antenna rounds added 64, 4 and 2 diodes. Each
round took about an hour on 8 threads with its final report and GDS.

The repair's own estimate of setup is worse than the routed result in both
rounds: a net that the repair changes loses its extracted parasitics and is
judged by a placement estimate, which for the SRAM read nets of
``u_left_memory.g_slot[3]`` reads up to 0.26 ns more delay than the
extraction of the rerouted net.

.. table:: Sign-off of round two (``--only`` routing, parasitics, slack, electrical)

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   setup, func, slow             -0.333 ns, 10 endpoints, TNS -0.81 ns, a
                                 BIST command into an SRAM command clock gate
   hold                          met at every corner and mode
   slew / capacitance, slow      9 / 4 pins over; one SRAM address pin 1% over
                                 its slew limit at typical and fast
   port buffers                  16 scan ports meet logic directly
   routing, parasitics           pass, no net open
   ============================= =============================================

.. table:: Sign-off (every check but DRC) and project checks of round three

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   setup, func, slow             -0.080 ns, 4 endpoints, TNS -0.19 ns, SRAM
                                 ``u_left_memory.g_slot[3]`` B_DOUT[4] to its
                                 read register
   setup, typical and fast       +2.162 ns, +2.818 ns
   hold, func and shift          +0.194 ns slow, +0.105 ns typical, +0.036 ns
                                 fast
   slew, slow                    none over
   capacitance, slow             2 pins over: ``u_control.u_bist.command[8]``
                                 607.4 fF (600), ``u_right_edge.sort_cells[174]``
                                 305.3 fF (300)
   port buffers                  pass
   routing, parasitics, antenna  pass, 0 router markers
   LVS                           10 of 10
   gate level (BIST of 16 SRAMs) 16 of 16
   power, workload               310.1 mW, 155.1 mW of it SRAM
   static IR drop                0.66% (7.9 mV)
   other checks                  design, size, bench, structure, equivalence,
                                 crossings, coverage, mutants, placement,
                                 grid, macros, corners, clocks, exceptions,
                                 constraints, SDC, RTL: pass
   clock insertion / skew        2.680 / 0.468 ns slow, 1.765 / 0.311 typical,
                                 1.263 / 0.242 fast
   SRAM clock advance            0.300 ns slow against 0.3: fail; 0.212 typical,
                                 0.161 fast
   clock slew                    0.200 ns worst at slow, pass
   trunk width                   1 narrow segment (0.23 um of Metal2 on
                                 ``clock_split_712520``) and 3,504 pin tapers:
                                 fail
   final layout                  57.2% utilization, TM2.bR 7.00 um, pass
   scan shift                    16 chains, 0 wrong bits; a chain table one
                                 flop longer fails
   four-state reset              pass
   ============================= =============================================

3. Diagnosis
============

The later rounds converge: each round's routed result is judged by the same
extraction that sign-off reads, no net is left open, and setup went from
-0.915 ns to -0.333 and -0.080 ns, the slew and capacitance misses from 157
to 13 and 2 pins. What is left sits at the SRAM read paths of one SRAM,
whose clock-to-output takes 6.99 ns of the 8.32 ns period at slow, and on
two flop outputs that are 1% over their limit. Rerouting every net along its
guides moves the clock wires slightly: the SRAM clock advance moved from
0.292 ns (run 8) to 0.300 ns, and one trunk segment of 0.23 um came out at
minimum width.

4. Next
=======

A fourth round of the same script on this result (variant ``eco4``, an
experiment outside the Makefile, 6 threads) changed 34 cells and gave 39
nets new guides. Sign-off (``--only`` routing, parasitics, antenna, slack,
electrical) of its result is worse than round three's: setup -0.097 ns on 6
endpoints, recovery -0.323 ns on 44 endpoints of the core reset tree, which
round three met, one SRAM address pin 5% over its slew limit at slow
(0.626 ns against 0.595) and 2% at typical and fast, and one capacitance pin
1% over. More rounds of the same repair do not converge by themselves, so
the flow stays at three. The SRAM read paths
would gain most from a clock tree that clocks each SRAM's read registers
together: in run 8, ``u_left_memory.g_slot[3]``'s clock pin was reached at
2.514 ns and its register ``read_data[0]`` at 2.271 ns, while the same
tree has another SRAM leading its latest read register by 0.3 ns. That is a
clock tree change before routing.

5. The SRAM read clock step, tried as a fourth round
====================================================

The repair script of commit ``2f16585`` adds two steps: an SRAM whose read
paths miss the setup margin gets its read clock one tree level up, and
drivers within 5% of a slew or capacitance limit are strengthened. It was
tried as a fourth round on run 11's hand-off (variant ``eco5``, an
experiment outside the Makefile, 5 threads), and sign-off ran routing,
parasitics, antenna, slack and electrical on the result (``--only``).

The step moved the read clocks of ``u_left_memory.g_slot[3]`` (read slack
-0.080 ns; advance 0.125 ns after the move) and ``u_local_memory.g_slot[2]``
(+0.084 ns; 0.142 ns), and kept two others whose advance would have passed
0.25 ns. The near-limit step upsized 8 drivers and buffered 2.

.. table:: Sign-off of the fourth round with the read clock step

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   setup, func, slow             +0.007 ns, ``u_left_memory.g_slot[3]`` B_DOUT[4]
                                 to its read register (-0.080 ns in run 11)
   recovery, func, slow          -0.222 ns on 24 endpoints of the core reset
                                 tree (``u_match.compare_partner_energy``),
                                 which run 11 met
   hold                          met, +0.073 ns worst
   capacitance, slow             1 pin over:
                                 ``u_match.compare_partner_energy[54]`` Q
                                 601.6 fF (600)
   routing, parasitics, antenna  pass
   ============================= =============================================

The read clock step removed the setup misses. As in the earlier fourth
round, rerouting every net once more took recovery slack from the core
reset tree, whose path from the reset synchronizer runs through a chain of
``buf_1`` fanout buffers with slews up to 1.19 ns (7.3 ns of the 8.3 ns
period at slow). The committed flow keeps three rounds; the clean rebuild
of the commit (run 12) judges the step there.

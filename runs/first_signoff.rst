.. ============================================================================
.. first_signoff.rst : first whole sign-off run, on the layout of run 6
.. ============================================================================

=================================================
Run 6 sign-off: first whole run of the command
=================================================

1. Run
======

``signoff run signoff/stch.toml -D work=build/backend/run5 -D variant=base``
judged the routed layout of run 6 (no repair after routing) with every check
and no ``--only``, in the func and shift modes at the slow, typical and fast
corners, with the power sources at the five taps of each rail. It took
3 hours 9 minutes, of which the DRC decks took the last two hours alone.

2. Result
=========

The verdict was ``SIGNOFF FAIL``: 25 checks passed, and structure, DRC,
slack, electrical and record failed.

.. table:: Checks that did not pass

   ========== ====================================================================
   Check      Finding
   ========== ====================================================================
   structure  102 unread inputs: the reserved bits 29:19 of every local slot and
              the tags of local slots 1 to 7, which the interface ignores
   slack      setup -2.726 ns at slow (SRAM read register to the match stage,
              108 endpoints), recovery -0.823 ns (reset tree of ``buf_1``),
              hold -0.205 ns slow, -0.121 ns typical, -0.096 ns fast at SRAM
              ``A_DIN``, the same in shift
   electrical 543 slew and 225 capacitance violations at slow, 22 and 162 at
              typical, 3 and 90 at fast, fanout up to 30 on repair buffers
   drc        the kit's deck had not finished after 180 minutes (``extra4``),
              ``klayout had not finished after 180 minutes (patience = 3)``
   record     no row in ``runs/signoff.csv`` yet
   ========== ====================================================================

Among the checks that passed: bench 12 of 12, coverage, mutants, gate-level
runs on the synthesized and final netlists including BIST of all 16 SRAMs
(16 of 16), equivalence and RTL match, crossings, placement, macros, grid,
routing (0 markers), antennas, LVS (10 of 10, 19 minutes), clocks, SDC,
constraints, exceptions, and power and IR. The workload drew 308.2 mW at the
typical corner (155.3 mW of SRAM), and the static drop from the five taps
was 0.63% of the supply.

3. Diagnosis
============

The slack and electrical failures are those of a layout that had no repair
after routing, judged with the nominal extraction's capacitance raised by
12% at the slow corner and lowered by 12% at the fast one. The unread
inputs are the interface's reserved and ignored bits. The SRAMs are black
boxes to the DRC deck, so its run time comes from the 3.7 mm2 of cell rows,
routing and fill around them; which rule group of ``extra4`` took the time
was not found.

4. Fix
======

The unread inputs are listed under ``[[allow]]`` with the interface's
reason. The repair stage on the routed database (run 7 and later) takes on
slack and electrical. DRC needs a run of its own with a larger patience.

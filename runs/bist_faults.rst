.. ============================================================================
.. bist_faults.rst : failing-SRAM bench run and its planted faults
.. ============================================================================

===============================================
Run 45: failing-SRAM bench run, planted faults
===============================================

1. Run
======

Commits ``e597a64`` to ``acaecfd`` add the bench run ``test=bist_faults``:
the bench's SRAM model forces one stuck read bit, in BIST mode only, into
the SRAM that the script selects by its ``BIST_FAIL`` number (Wimble-STCH
verification plan, section 4.1). Each output folder was a scratch folder
of its own, and every command ran with ``-j 2``:

- ``signoff run signoff/stch.toml --only lock,design,bench``;
- ``signoff run signoff/stch.toml --only faults``, which plants the three
  patches of ``[[fault]]`` in a copy of the project;
- ``signoff run signoff/stch.toml --only coverage,mutants``;
- ``signoff run signoff/stch.toml --only gatesim`` with a work folder that
  held the synthesized netlist and database of run 43 in place of a final
  one.

2. Result
=========

.. table:: Run 45

   =============================== =================================================
   Check                           Result
   =============================== =================================================
   bench, RTL                      9 of 9 runs pass; ``test=bist_faults`` reads each
                                   of the 16 fail bits set alone, pass 0, BIST done
   planted faults                  3 of 3 caught by ``test=bist_faults`` alone:
                                   compare stuck at pass (32 errors), pass bit blind
                                   to the fail map (16), fail bits of SRAMs 4 and 12
                                   swapped (2); the unpatched copy passes
   mutants                         29 of 30, 19 of 20 in control, survivors 12 and 92
                                   as before; lines 706 of 706, branches 219 of 219
   gate level, synthesized netlist 18 of 18
   =============================== =================================================

3. Not run
==========

The gate-level run on a final netlist, which every whole sign-off run
includes, was not run here, since no routed hand-off existed on the
machine.

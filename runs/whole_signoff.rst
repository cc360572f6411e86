.. ============================================================================
.. whole_signoff.rst : the first whole sign-off run that finished, on run 11
.. ============================================================================

==================================================
Run 11 sign-off: the first whole run that finished
==================================================

1. Run
======

``signoff run signoff/stch.toml --record -j 6`` (signoff 1.6d) judged run
11's hand-off (variant ``eco``, ``runs/repair_rounds.rst``) from a clone of
commit ``23d93e4`` with every check and no ``--only``, in the func and shift
modes at the slow, typical and fast corners. The commit differs from the
one that built run 11's last round (``6f9ae1f``) only in documents, run
records, ``signoff/pending`` and ``signoff/stch.toml``, which now leaves the
kit's extra DRC rules out: ``[decks] extra_rules = false``, as a release of a
block over 10,000 cells leaves them out. The kit's main rules ran in three
parts (back end, front end, wells). The run took 21 minutes.

The earlier whole runs (run 6, ``first_signoff``; run 10, ``kept_wires``)
ran the extra rules too; on run 8's layout two of their parts (the
remaining front-end rules and the latch-up rules) did not finish in a
session, so no whole run had finished before this one.

2. Result
=========

The verdict was ``SIGNOFF FAIL``: 26 checks passed, slack and electrical
were open under their pending rows, and record failed because the pending
row ``stch:record`` (no record yet) had nothing left to fail under it. The
run wrote its 18 figures to ``runs/signoff.csv``, which is committed from
this run. The DRC check's own note said the same of the row ``stch:drc``.

.. table:: Checks of the whole run

   ============ ==================================================================
   Check        Result
   ============ ==================================================================
   drc          pass, 3 of 3 parts with no marker: back end 430 s, front end
                512 s, wells 690 s of KLayout; the SRAMs are the kit's black
                boxes; the kit's extra rules were not run; density was not
                checked
   lvs          pass, 10 of 10 items
   slack        open: setup -0.080 ns at slow in func, 4 of 20,346 endpoints,
                TNS -0.19 ns, ``u_left_memory.g_slot[3]`` B_DOUT[4] to its read
                register; hold +0.036 ns worst (fast)
   electrical   open: 2 capacitance pins over at slow in both modes,
                ``u_control.u_bist.command[8]`` Q 607.4 fF (600),
                ``u_right_edge.sort_cells[174]`` Q 305.3 fF (300)
   record       fail: the row ``stch:record`` is stale; 18 figures written
   other        design, size, bench, coverage, structure, crossings,
                placement, equivalence, antenna, parasitics, corners, grid,
                macros, gate level (16 of 16), power (310.15 mW), routing,
                exceptions, clocks, constrained, SDC, RTL, IR, mutants,
                goals: pass; lock, frozen, rebuilt, levels, faults: not
                applicable (the clone has no lock folder beside it, nothing is
                frozen, no view is rebuilt, no hardened block, no fault is
                listed)
   ============ ==================================================================

Mutants: three survivors were named (12 and 92 in the settings and status
transfer sinks, 93 on an SRAM command bit stuck at 1), within the bars.

A second run, ``--only drc`` with ``[decks] density = true`` set in the
clone alone (not committed), ran the kit's density rules on the same GDS
(29 minutes for the density part). It found what a layout without metal or
active fill gives: the global minimum densities of Activ (AFil.g) and
Metal1 to Metal5 (M1.j to M5.j, 35%) missed, and the local coverage of
Metal1 to Metal5 with their fill under 25% in 10, 20, 16, 16 and 32 windows
of 800 x 800 um (M1Fil.h to M5Fil.h). The flow places filler cells only;
no density fill is drawn.

A third probe drew the stock flow's density fill (OpenROAD's
``density_fill`` with the platform's fill rules, Metal1 to TopMetal2, in a
copy of the hand-off outside the Makefile; a few minutes) and ran DRC with
density, LVS, routing, parasitics, slack and electrical on it. LVS (10 of
10), routing and the main DRC rules stayed clean and the slack and
capacitance figures did not move, but the density rules still missed:
global Activ and Metal1 to Metal5 under 35%, and local coverage in 9, 11,
3 and 3 windows on Metal1 to Metal4 (Metal5 met). The stock fill's shapes
and spacing do not reach the kit's densities around 16 SRAMs, and the
flow has no Activ fill, so the fill was not taken into the flow.

3. Diagnosis
============

With the extra rules left out, DRC on this layout takes about 11 minutes
of KLayout run in three parallel parts, and finds nothing. The pending
rows ``stch:drc`` and ``stch:record`` were removed after this run. The
density rules are not part of the block's sign-off configuration; the
block as handed off needs the chip's density fill, or a fill step of its
own, before its layout meets them.

4. Next
=======

The slack and capacitance rows stay open; the repair rounds of commit
``2f16585`` move an SRAM's read clock one tree level up where its read
paths miss, and strengthen drivers within 5% of a limit. A clean rebuild of
the commit (run 12) is to follow.

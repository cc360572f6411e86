.. ============================================================================
.. trunk_widths.rst : clock trunks widened at the pins on run 15's layout
.. ============================================================================

====================================================
Runs 19 to 22: clock trunk widths at the pins
====================================================

1. Run
======

Run 19 is run 15's hand-off database (variant ``eco``) through the new trunk
stage (variant ``trunk``, ``flow/widen_tapers.tcl``, floorplan and power grid
description, section 12), then the fill, the views, the sign-off command
whole with ``--record`` and the project's checks. A clone of commit
``56789c8`` read run 15's flow folder and ran each step with the Makefile's
own commands (``make .../trunk/6_final.gds``, the fill's GDS rule, ``make
views`` and the check targets, with the finished stages marked old so that
make did not rebuild them). The trunk stage took 9 minutes on 4 threads,
the widening itself 1 minute 25 seconds.

2. Trunk check before the stage
===============================

The trunk width check was rewritten for this stage (commit ``17d8c97`` and
later). The old check read each wire segment's box at its smaller side and
used the path iterator, which leaves out patches (RECT in a wire). It so
counted short segments of full width as narrow, and did not see the router's
minimum-area patches on trunk nets. On run 15's database the two checks give:

.. table:: Trunk width check on run 15's database

   ============================================ ============ =============
   Check                                        Narrow       Pin tapers
   ============================================ ============ =============
   old (shapes at their smaller side, no        1            3,560
   patches; run 15's record)
   new (segments at their path's width,         117          4,650
   patches at their smaller side)
   ============================================ ============ =============

Of the 117 narrow shapes of the new check, 116 are minimum-area patches of
0.20 x 0.57 um more than 2 um from a pin (108 on Metal3, 8 on Metal4), and one
is the 1.04 um Metal2 segment that the old check found. Of the 4,650 pin
tapers, 3,558 are path segments on Metal2 and 1,092 are patches (1,033 on
Metal2, 54 on Metal3, 5 on Metal4).

3. Widening
===========

.. table:: Trunk stage on run 15's database (``trunk/widen``)

   ===================================== ======= =========== ======
   Item                                  Centred One-sided   Kept
   ===================================== ======= =========== ======
   tapered paths (3,561)                 3,240   285         36
   narrow patches (1,598)                1,572   23          3
   ===================================== ======= =========== ======

Of the 36 tapers kept, 22 have only signal wires within 0.24 um of their
centred widening, 4 an SRAM's pins or obstructions, 2 a clock leaf net or
the ground grid besides signal wires, and 8 no other net at all
(``trunk/widen/blockers.txt``; an earlier version of this record counted
those 8 with the 22).

The check then gives 0 narrow shapes and 42 pin tapers, the longest
3.56 um (``make check-trunk-width``, run 19): the 36 tapered segments kept
(Metal2), the 3 patches kept (2 on Metal2, 1 on Metal3), and 3 one-sided
patches on Metal2 beside segments only 60 nm long, whose metal ends 0.26 um
long beyond the end of the wide wire, narrower than the check's 0.40 um
square. The rule is still not met.

Three earlier trunk runs on the same database were stopped or failed, and
each taught the stage something:

- The first widening saw neither the patches of other nets nor the SRAMs'
  real pin and obstruction shapes (it took an SRAM's outline as one shape,
  which hid the spacing to it). The kit's Metal(n) and via rules, run alone
  on its GDS, found 8 Mn.b and 1 Mn.e markers on Metal2. The stage now reads
  every patch, the SRAMs' shapes and the ports' shapes.
- Routing the signal nets beside the kept tapers again (``trunk_reroute.tcl``
  of commit ``a0da4a4``: 22 segments widened, 25 nets' wires removed) made
  the detailed router take up every net of the database, with 3,773
  violations after its first pass. The run was stopped after that pass; the
  flow keeps one widening pass.
- The second widening passed the kit's metal rules but grew 22 patches about
  a centre that was off the 5 nm grid. Sign-off's routing check found 40
  off-grid points on Metal2 and Metal3, and that sign-off run was stopped.
  Patches now grow about a centre on the grid, and an off-grid result stops
  the stage.

4. Sign-off and checks of run 19
================================

The fill was streamed with the critical wire clearances of run 18 (2.0 um
on the same layer, 1.0 um on the layers either side); the kit's Metal(n),
Metal1, via and off-grid rules, run alone on the GDS before fill, found no
marker (24 minutes, most of it the off-grid rules on one thread).

.. table:: Sign-off of run 19 (whole run, ``--record``, 6 threads)

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   verdict                       SIGNOFF PASS, 28 checks passed
   routing                       6 of 6 (868 s)
   DRC, main and density rules   3 of 3 (2,618 s); densities as run 18 within
                                 0.02 points (Metal2 41.75%)
   LVS                           10 of 10 (1,816 s)
   setup, slow                   +0.042 ns
   hold, fast                    +0.058 ns
   recovery, slow                +1.312 ns
   power, workload               310.34 mW
   IR drop                       0.66%
   ============================= =============================================

.. table:: Project checks of run 19

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   clock latency, core_clk       2.659 / 0.452 ns slow, 1.710 / 0.258 typical,
                                 1.202 / 0.193 fast; SRAM advance 0.281 ns
   clock slew                    0.210 ns worst, slow
   trunk width                   0 narrow, 42 pin tapers: fail
   trunk and latency cases       each fails as expected, the new patch case
                                 included
   final layout                  pass, 57.2% utilization
   scan shift and its case       16 chains, 0 wrong bits; case fails
   four-state, final netlist     pass
   supply electromigration       44.2% worst (Metal1), pass; case fails
   fill timing (grounded bound)  +0.042 ns without fill, -0.004 ns with it
   ============================= =============================================

Setup, hold and recovery are run 15's to the picosecond, the clock figures
within 1 ps (core_clk insertion 2.659 against 2.658 ns at slow) and the
workload power 310.34 against 310.33 mW: the wider metal at the pins changes
the clock nets' extraction very little.

5. Runs 20 and 21: fill clearance to critical wires
===================================================

Run 19's fill, with the clearances of run 18, gave a grounded-fill bound of
-0.004 ns at ``u_match.compare_tag_error[7]`` (``make fill-timing``). The
path report with and without the grounded fill showed where: the two long
nets of the path, driven by ``wire14382`` (``buf_16``) and
``eco_strong_design_014909`` (``buf_8``), gained 36 and 26 fF (to 0.286 and
0.671 pF at slow), which added 14 and 23 ps to their stages and 28 ps to the
next cell's delay through the slower slew. Both nets are critical wires, so
the fill already kept 2.0 um from them on their layer and 1.0 um on the two
layers either side; the rest came from fill just beyond those distances.

Run 20 kept the fill 3.0 um (same layer) and 2.0 um (two layers either side)
from critical wires on every metal (commit ``4d16216``). The bound rose to
+0.013 ns, but the sign-off run failed on the kit's density rules: three
800 um Metal5 windows, over the SRAMs, which take no fill, fell under 25%
(M5Fil.h, at x = 1,200, 1,600 and 2,000 um, y = 800 um). Everything else
passed (27 checks), with global densities of Activ 35.04%, Metal1 41.04%,
Metal2 40.49%, Metal3 44.39%, Metal4 40.96% and Metal5 39.06%.

Run 21 (commit ``e18346e``) keeps the larger clearances on Metal1 to Metal4
and run 19's on Metal5, whose fill is then run 19's. A scratch run of the
fill script on run 19's database gave a bound of +0.009 ns before the
change was committed.

.. table:: Sign-off of run 21 (whole run, ``--record``, 6 threads)

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   verdict                       SIGNOFF PASS, 28 checks passed
   routing                       6 of 6 (696 s)
   DRC, main and density rules   3 of 3 (2,119 s)
   LVS                           10 of 10 (2,184 s)
   global densities              Activ 35.04%, GatPoly 19.43%, Metal1 41.04%,
                                 Metal2 40.49%, Metal3 44.39%, Metal4 40.96%,
                                 Metal5 40.41%
   setup, slow                   +0.042 ns (0.042367)
   hold, fast                    +0.058 ns (0.057937)
   power, workload               310.34 mW
   fill timing (grounded bound)  +0.042 ns without fill, +0.009 ns with it,
                                 at ``u_match.compare_tag_error[7]``
   ============================= =============================================

Run 21 is the hand-off; ``runs/signoff.csv`` is its record. Against run
18's record, setup moved from 0.042031 to 0.042367 ns, hold from 0.058057 to
0.057937 ns and power from 310.328 to 310.338 mW, from the wider clock metal
at the pins. The project's checks read only the database and netlist, which
are run 19's, and were not run again.

6. Run 22: signal wires moved for the tapers
============================================

Run 22 is run 15's database through the trunk stage of commit ``0fee356``
(floorplan and power grid description, section 12), then the fill, the
views, the sign-off command whole with ``--record`` and the project's
checks, in a clone that read run 15's repair rounds. The stage now widens in
two passes with a routing step between them. It took 25 minutes on 4
threads: 2 minutes for the first pass, 15 for four routing rounds, 1 for the
second pass and 7 for the final report and GDS.

Run 19's kept tapers fell into three groups. Most had signal wires close
by. Eight had no other net within 0.24 um; on those examined, the widening
left a notch under 0.21 um to the net's own wiring. And three of
the one-sided patches stood on segments 60 nm long, where the check's
0.40 um square cannot fit. The first pass now closes a notch to the net's own metal with a
bridge, or fills the widening and its bridges to one block at least 0.40 um
both ways, and no longer takes a one-sided patch that the check would count.
It then lists, for each taper still kept, the widening that fits once the
plain signal wires beside it are taken away.

.. table:: First pass on run 15's database (``trunk/widen_first``)

   ====================== ======= ======== ========= ========= ==== =====
   Item                   Inside  Centred  One-sided Cut short Kept Of which
                                                                    targets
   ====================== ======= ======== ========= ========= ==== =====
   tapered paths (3,561)  25      3,229    297       2         8    8
   narrow patches (1,598) 459     1,115    21        0         3    3
   ====================== ======= ======== ========= ========= ==== =====

Thirty of the widenings needed a bridge or a block. The 11 targets named
17 signal nets. The routing step held the other 49,578 nets as 844,216
special shapes and routed those 17 with the detailed router stopped after 8
iterations:

.. table:: Routing rounds (``trunk/clear``)

   ===== ===== ================================== ==============================
   Round Nets  Left                               Next round
   ===== ===== ================================== ==============================
   1     17    9 markers                          6 more nets, 1 target dropped
   2     20    2 markers                          2 more nets, 1 target dropped
   3     22    0 markers, 1 net over the antenna  1 more target dropped
                ratio
   4     18    clean                              -
   ===== ===== ================================== ==============================

The dropped targets are ``clock_pad_u_control_u_core_control_u_apply_gate_u_cell_212771``
(its moved net ``_15654_`` cannot reach its pin beside the widened trunk;
dropped in rounds 1 and 2) and ``clknet_3_0_0_clock_tap_h23_1_out`` (its
moved net broke the antenna ratio). The second pass laid the 18 new wires in
by name (0 antenna violations on them) and widened 3 paths and 3 patches
centred, 1 path one-sided, and cut 2 paths short. Its log also counts
3 paths kept: the two that the first pass had cut short, which it read
again and left as they were, and the segment of
``clock_pad_u_control_u_core_control_u_apply_gate_u_cell_212771``. The other 323 tapered
paths and 790 patches that it read already lay in wide metal, most of them
beside a one-sided patch of the first pass.

The trunk width check then gives 0 narrow shapes and 5 pin tapers, the
longest 2.72 um, all on Metal2 (``make check-trunk-width``, run 22):

.. table:: Tapers left after run 22

   ============================================== =========================================
   Trunk net                                      Taper
   ============================================== =========================================
   ``clknet_0_clock_tap_h4_1_out``,               cut short; the last 0.54 um of wire into
   ``clknet_0_clock_tap_h4_3_out``,               an SRAM clock pin
   ``clock_tap_h4_0_out``
   ``clknet_3_0_0_clock_tap_h23_1_out``           cut short; the last 0.56 um of wire into
                                                  an SRAM clock pin
   ``clock_pad_u_control_u_core_control_u_apply`` kept; 2.52 um segment between two signal
   ``_gate_u_cell_212771``                        wires, one of which cannot be moved
   ============================================== =========================================

These four trunk nets drive an SRAM's clock pin directly, as the tree's
SRAM clock taps do. The pin is a Metal2 square of 0.26 um at the macro's
edge, its neighbours stand 0.51 um away with obstructions between them, and
the wire into it is vertical Metal2. A widening keeps 0.21 um (Mn.b) from
the pin's own edge and from those neighbours, so it ends short of the pin,
and no wire twice minimum width reaches it.

The kit's Metal(n), Metal1, via and off-grid rules, run alone on the GDS
before fill, found no marker (18 minutes). The fill, the views, the whole
sign-off run and the project's checks then ran as for run 19, with the fill
of run 21.

.. table:: Sign-off of run 22 (whole run, ``--record``, 6 threads)

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   verdict                       SIGNOFF PASS, 28 checks passed
   routing                       6 of 6 (529 s)
   antenna                       1 of 1
   DRC, main and density rules   3 of 3 (1,501 s); densities as run 21 to the
                                 hundredth of a point
   LVS                           10 of 10 (1,163 s)
   setup, slow                   +0.042 ns (0.042369)
   hold, fast                    +0.058 ns (0.057926)
   power, workload               310.34 mW (310.336)
   IR drop                       0.66%
   ============================= =============================================

.. table:: Project checks of run 22

   ============================= =============================================
   Check                         Result
   ============================= =============================================
   clock latency, core_clk       2.659 / 0.452 ns slow, 1.710 / 0.258 typical;
                                 SRAM advance 0.281 ns slow, as run 19
   trunk width                   0 narrow, 5 pin tapers (longest 2.72 um): fail
   trunk and latency cases       each fails as expected
   final layout                  pass, 57.2% utilization, closest wide
                                 TopMetal2 pair 7.00 um
   scan shift and its case       16 chains, 0 wrong bits; case fails
   four-state, final netlist     pass
   supply electromigration       44.2% worst (Metal1), pass
   fill timing (grounded bound)  +0.042 ns without fill, +0.009 ns with it
   ============================= =============================================

The 18 moved nets changed setup by 2 fs, hold by 11 fs and the workload
power by 2 uW against run 21. Run 22 is the hand-off; ``runs/signoff.csv``
is its record.

7. Run 23: the stage again on the clean rebuild
===============================================

Run 23 ran the trunk stage of commit ``0fee356`` alone (4 threads, the same
command) on the final repair round of run 16, the clean rebuild, whose
database is identical to run 15's. Every file of the stage came out the same
as run 22's: the first pass's decisions and targets, the four routing
rounds and their new wires, the second pass's decisions, the DEF and the
netlist byte for byte, the SPEF but for its date line, and the GDS with
identical geometry (KLayout's layout comparison; the record dates differ).
Nothing after the stage was run on it.

8. Open after run 22
====================

Run 22 left the trunk rule unmet at 5 shapes (``signoff/pending`` of that
commit). Four were the last 0.54 to 0.56 um of wire into SRAM clock pins,
where the macro's pin pitch leaves no room for a wire twice minimum width,
and one was a 2.52 um segment whose two neighbours stood on opposite sides
at its two ends. Both are closed in runs 25 to 34 (run record, SRAM clock
leaves): the SRAM clock pins moved to leaf nets of their own (the leaf
stage), and the segment took a stepped widening.

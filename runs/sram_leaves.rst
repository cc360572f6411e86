.. ============================================================================
.. sram_leaves.rst : SRAM clock leaves and the last trunk tapers
.. ============================================================================

=====================================================
Runs 25 to 30: SRAM clock leaves and the last tapers
=====================================================

1. Cause
========

After run 22 the trunk width check failed at 5 shapes within 2 um of a pin
(``make check-trunk-width``, run 22)::

   trunk_width nets 982  segments 13844  narrowest 1.00 times minimum  narrow 0  pin tapers 5 (longest 2.72 um)  unrouted 0  FAIL

Four of them were the last 0.54 to 0.56 um of wire into an SRAM read clock
pin (``B_CLK``). Those pins hung directly on trunk nets, because the final
repair round moves a late SRAM read clock pin one level up the tree, onto
the net that feeds its leaf buffer (floorplan and power grid description,
section 10). That net also feeds other tree buffers, so it is a trunk, and
the SRAM's pin pitch leaves no room for a wire twice the minimum width. A
one-off OpenSTA report of run 22 at slow, with sign-off's parasitics and the
functional constraints, gave these pins and their read slacks:

.. table:: SRAM read clocks on trunk nets (run 22)

   ============================= ==================================== ========== ==========
   SRAM                          Trunk net                            Read clock Read slack
                                                                      (ns)       (ns)
   ============================= ==================================== ========== ==========
   ``u_left_memory.g_slot[3]``   ``clock_tap_h4_0_out``               2.304      0.108
   ``u_local_memory.g_slot[2]``  ``clknet_3_0_0_clock_tap_h23_1_out`` 2.437      0.141
   ``u_local_memory.g_slot[3]``  ``clknet_0_clock_tap_h4_1_out``      2.393      0.150
   ``u_right_memory.g_slot[3]``  ``clknet_0_clock_tap_h4_3_out``      2.363      0.105
   ============================= ==================================== ========== ==========

A leaf buffer between each pin and its trunk net, fed from that net, would
have cost each read path one buffer delay. A trial in the same session,
with placement estimates for the new nets, read 0.010 to 0.063 ns of slack
left; fed from the net one level further up, 0.054 to 0.199 ns.

The fifth shape was a vertical Metal2 segment of 2.52 um on
``clock_pad_u_control_u_core_control_u_apply_gate_u_cell_212771``. A
centred or one-sided widening broke the 0.21 um space (Mn.b) to the via of
``_15654_`` on the pin of ``_22447_`` at its lower end, on the left, or to
the Via2 of ``u_control.u_core_control.received[113]`` at its upper end,
on the right. The two neighbours do not overlap along the segment, so a
patch on the right at the lower end and on the left at the upper end fits.

2. Fix
======

Two changes, each in a stage of its own (floorplan and power grid
description, section 12):

- The leaf stage (``make leaf``, ``flow/sram_leaves.tcl``, new) gives each
  SRAM clock pin on a trunk net a driver of its own, a copy of the pin's
  driver fed from the net ahead of it; where that net already drives 8
  loads, a copy of each buffer up to the first net with room. The changed
  nets are routed with every other wire held as special wiring
  (``flow/route_held.tcl``) and laid into the database by name with their
  non-default rule (``flow/splice_wires.tcl``). The trunk stage's routing
  step and splice now share that code (``flow/wire_edit.tcl``).
- The trunk stage's widening tries a stepped patch (one side up to a point,
  the other side from there on, overlapping by 0.20 um) after the block and
  before a target or a cut (``flow/widen_tapers.py``).

3. Runs
=======

Every run starts from run 15's final repair round, or from run 16's
(identical to run 15's), with 4 threads for the stages and 6 for sign-off.

.. table:: Runs of the leaf stage

   === =========== ======== ============================================= ===================================
   Run Commit      Database New driver of each SRAM clock pin             Result
   === =========== ======== ============================================= ===================================
   25  ``56fc0d2`` run 15   a copy of the pin's driver beside the SRAM,   trunk width passes; sign-off
                            fed from the net ahead where it has room,     fails: netlist unreadable
                            else from the pin's own net
   26  ``56fc0d2`` run 16   as run 25                                     identical to run 25
   27  ``1b38624`` run 15   copies up the tree to a net with room,        trunk width passes; sign-off
                            beside the SRAM                               passes; SRAM advance 0.305 ns
   28  ``1b38624`` run 16   as run 27                                     identical to run 27
   29  ``83ef3f8`` run 15   copies up the tree, each beside its original  trunk width passes; SRAM advance
                                                                          0.304 ns
   30  ``83ef3f8`` run 16   as run 29                                     identical to run 29
   31  ``4881c6c`` run 15   one copy beside the pin's driver, fed from    trunk width passes; SRAM advance
                            the net ahead where it has room, else from    0.282 ns
                            the pin's own net
   32  ``4e4882a`` run 15   buf_4 drivers up the tree, each beside the    stopped: 4 router markers in the
                            buffer it stands for                          held routing
   33  ``04446e7`` run 15   as run 31, written without the chain          see section 4
   34  ``04446e7`` run 16   as run 33                                     see section 4
   === =========== ======== ============================================= ===================================

Run 25 named each new buffer and its output net alike
(``clock_sram_leaf_0``). The trunk stage and the trunk check passed, but
the flow's Verilog netlist then declared a wire and a cell of one name, and
sign-off's Yosys stopped on it::

   ERROR: Cannot add cell `\clock_sram_leaf_0' because a signal with the same name was already created

so gate simulation, equivalence, structure, crossings, power and IR
failed, and the parasitics check found no or partial parasitics on three of
the new nets. Its setup slack (+0.026 ns, ``u_local_memory.g_slot[2]``
read path, one buffer later than before) was read without those nets'
wires. Run 27 named each output net ``..._out`` and, where the net ahead of
the driver was full (8 loads above ``u_local_memory.g_slot[2]``), went up
the tree: copies of ``clkbuf_0_clock_tap_h23_1_out`` and
``clkbuf_3_0_0_clock_tap_h23_1_out`` fed from ``clock_tap_h23_1_out``.

Run 27's sign-off passed (28 checks, setup +0.042 ns, hold +0.054 ns), but
the project's clock latency check failed, where the leaf stage's own
estimate after its edits had read 0.295 ns::

   clock_latency slow/func  sram     advance 0.305 ns at u_left_memory.g_slot[2].u_sram.u_macro  FAIL

Run 29 placed each copy beside its original rather than beside the SRAM,
and the advance stayed at 0.304 ns. The cause was the load itself, not its
wire. ``u_left_memory.g_slot[2]``'s latest read register is clocked from
the tap ``clock_tap_h23_1``, whose output net fed only
``clkbuf_0_clock_tap_h23_1_out`` (a buf_16) before; a second buf_16 input
there made the tap 12 ps later and its slew slower, and the whole tree below
it 23 ps later (read register ``read_data[22]`` at 2.631 ns in run 22 and
2.654 ns in run 29, the SRAM's read clock at 2.349 ns in both), which took
that SRAM's advance from 0.281 ns to 0.304 ns. Run 32 tried buf_4 drivers
(a fifth of the input load) up the tree; the held routing could not reach
their pins beside the h4 taps without moving other nets::

   [ERROR FLW-0944] route_held: 4 router markers (.../leaf/held/held_drc.rpt), 0 nets over the antenna ratios

Run 31 fed ``u_local_memory.g_slot[2]``'s copy from its own net instead,
and its clock latency check passed at 0.282 ns. Run 33 is that rule in its
final form.

4. Runs 33 and 34
=================

Run 33 is run 15's database through the leaf stage and the trunk stage of
commit ``04446e7``, then the fill, the views, the sign-off command whole
with ``--record`` and the project's checks. The leaf stage took 3 minutes on
4 threads (the held routing of 11 nets, 1 minute), the trunk stage 15.

.. table:: Leaf stage of run 33

   ============================= ================================== ===================================
   SRAM read clock pin           Trunk net before                   New driver, fed from
   ============================= ================================== ===================================
   ``u_left_memory.g_slot[3]``   ``clock_tap_h4_0_out``             copy of ``clock_tap_h4_0``, from
                                                                    ``clock_pad_clock_tap_h4_0_612905``
   ``u_local_memory.g_slot[2]``  ``clknet_3_0_0_clock_tap_h23_1_``  copy of its driver, from the same
                                 ``out``                            net (8 loads above)
   ``u_local_memory.g_slot[3]``  ``clknet_0_clock_tap_h4_1_out``    copy of ``clkbuf_0_...``, from
                                                                    ``clock_tap_h4_1_out``
   ``u_right_memory.g_slot[3]``  ``clknet_0_clock_tap_h4_3_out``    copy of ``clkbuf_0_...``, from
                                                                    ``clock_tap_h4_3_out``
   ============================= ================================== ===================================

The trunk stage's first pass widened 3,235 tapered paths centred, 298
one-sided and one stepped (the segment of
``clock_pad_u_control_u_core_control_u_apply_gate_u_cell_212771``), and
listed 5 paths and 3 patches as targets naming 13 signal nets. Three
routing rounds (3 markers, 1 marker, clean) moved 17 nets and dropped no
target, and the second pass widened the rest: no path or patch was kept or
cut short. The trunk width check::

   trunk_width nets 982  segments 13854  narrowest 2.00 times minimum  narrow 0  pin tapers 0 (longest 0.00 um)  unrouted 0  pass

.. table:: Sign-off and checks, run 22 against run 33

   ============================== ============================= =============================
   Item                           Run 22                        Run 33
   ============================== ============================= =============================
   sign-off verdict               SIGNOFF PASS, 28 checks       SIGNOFF PASS, 28 checks
   setup, slow                    +0.042369 ns,                 +0.017977 ns,
                                  ``u_right_memory.g_slot[2]``  ``u_local_memory.g_slot[2]``
                                  read path                     read path
   hold, fast                     +0.057926 ns                  +0.057947 ns
   recovery, slow                 +1.312 ns                     +1.312 ns
   power, workload                310.336 mW                    310.431 mW
   IR drop                        0.66%                         0.66%
   DRC, main and density rules    3 of 3                        3 of 3, densities as run 22
   LVS, routing, antenna          10 of 10, 6 of 6, 1 of 1      10 of 10, 6 of 6, 1 of 1
   trunk width                    5 pin tapers: fail            0 narrow, 0 pin tapers: pass
   clock insertion / skew, slow   2.659 / 0.452 ns              2.659 / 0.453 ns
   SRAM clock advance, slow       0.281 ns                      0.282 ns
   clock slew, slow               0.210 ns                      0.210 ns
   final layout                   57.2%                         57.3%
   scan shift, four-state         pass                          pass
   supply electromigration        44.2% (Metal1)                44.2% (Metal1)
   fill timing, grounded bound    +0.009 ns                     +0.009 ns
   ============================== ============================= =============================

The price is ``u_local_memory.g_slot[2]``'s read paths, whose clock now
comes one buffer later than in run 22: its worst read slack went from
+0.141 ns to +0.018 ns, and it sets the block's setup slack. The fill
timing bound is unchanged because its worst path lies elsewhere
(``u_match.compare_tag_error[7]``). The failing cases of the clock checks,
the scan shift and the supply electromigration check failed as they must.

Run 34 ran the same two stages on run 16's database. Its leaf stage's nets
and wires, both widening passes' decisions and targets, the routing rounds'
wires, the DEF, the netlist and the SPEF (but for its date line) are the
same as run 33's, and the GDS has the same geometry (KLayout's layout
comparison). Runs 26, 28 and 30 had shown the same for their commits.

5. Not done
===========

- The new drivers' timing is not estimated in the leaf stage itself: an
  estimate there would keep the old extraction of the nets that gain a
  load. The stage's result is judged after the trunk stage's extraction
  (``make check-clock-latency``) and at sign-off.
- Each copy stands beside its original, up to 64 um from it after
  legalization, so the new leaf nets run 66 to 139 um from the copy to the
  SRAM pin (pin to pin, Manhattan). The clock slew check passed with its
  worst pin elsewhere (0.210 ns).
- ``u_local_memory.g_slot[2]``'s read slack of +0.018 ns leaves little
  margin. A later clock for its read registers, or a stronger read data
  path, would restore it; neither was tried.

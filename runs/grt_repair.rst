.. ============================================================================
.. grt_repair.rst : read registers, SRAM read clock lead and repair at
..                  global routing on the clock tree of release 1.0's flow
.. ============================================================================

=====================================================================
Run 44: read registers, SRAM read clocks and repair at global routing
=====================================================================

1. Run
======

Run 44 took release 1.0's floorplan (inner supply taps, before the supply
pins at the die edge) through placement and the clock tree with the changes
of commit ``5ae8fa4``, then tried the repair at global routing three times
on that clock tree database. It never reached detailed routing. Its build
folder was lost with the machine at the end of the session, so the figures
below are those read from its logs while it ran, and cannot be read again.

2. Clock tree
=============

Release 1.0's flow left the SRAM read paths at -0.503 ns after the clock
tree's repair, at the placement estimate with the platform's layer values
(``u_left_memory.g_slot[3]``: the SRAM's read clock 0.39 ns after its read
registers, and the registers up to 414 um from the SRAM's data pins). With
the read registers moved beside their SRAM's ``B_DOUT`` pins after global
placement (``flow/sram_registers.tcl``, 512 registers) and each SRAM read
clock fed higher up its branch to lead its registers by up to 0.20 ns
(``flow/post_cts.tcl``), the setup slack after the tree's repair was
+0.022 ns at slow by the same estimate.

3. Repair at global routing
===========================

The three tries read the estimates of commit ``07852a8``
(``flow/layer_rc.tcl``, setup margin 0.1 ns).

- Try 1, the stock stage's repair (setup and hold together on incremental
  parasitics, then legalization and rerouting of the moved cells' nets):
  its own last figure was +0.100 ns at slow, and a fresh global-route
  estimate of the whole result read -1.075 ns.
- Try 2, a second stock repair on try 1's database: -0.579 ns by a fresh
  estimate.
- A probe on try 2's database, from -0.582 ns by a fresh estimate, repaired
  setup alone in three passes, each ending with legalization, incremental
  rerouting and a fresh estimate of the whole block: +0.086, +0.090 and
  +0.100 ns, each within 0.01 ns of the repair's own figure.

This is the reason for the repair in passes of ``flow/route.tcl`` (commit
``f366e8b``, ``SKIP_INCREMENTAL_REPAIR``). A third try with that script was
started on run 44's clock tree database; its result was not read before the
session ended, and it is not counted.

4. Not done
===========

Run 44 did not route, extract or sign off its layout; its figures are
estimates. The flow of commit ``f366e8b`` and later, with the supply pins
at the die edge, was first taken through detailed routing in run 48.

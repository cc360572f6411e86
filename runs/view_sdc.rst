.. ============================================================================
.. view_sdc.rst : standalone view SDC and scan_en timed in shift mode
.. ============================================================================

=====================================================================
Run 47: view SDC against sign-off, and scan_en timed in shift mode
=====================================================================

1. Run
======

The test vehicle is run 43's base variant of release 1.0's flow (checkout
at ``ac8fa6b``), routed but not repaired, so its setup and hold miss. The
sign-off command judged its timing with the constraints of commit
``7ecad20``:

    signoff run signoff/stch.toml --only timing -D work=FLOW -D variant=base -j 2 --out so-2

The views were then written from the same database (``make views-extra
views-sdc``, with ``FINAL_RESULTS`` and ``VIEWS`` pointed at the test
vehicle and a scratch folder), and ``make check-view-sdc`` and ``make
check-view-sdc-case`` compared them with run so-2. A first sign-off run
(so-1) stopped in every shift-mode session, because the sorting of the
``scan_en`` pins by clock met the antenna diodes on the ``scan_en`` net,
which have no clock pin. The SDC now sorts only clocked cells.

2. Sign-off
===========

Run so-2 passed the sdc, constrained, exceptions, clocks, corners and
parasitics checks with ``scan_en`` free in shift mode. Slack and
electrical fail as expected on an unrepaired layout (setup -3.665 ns at
slow in func mode, hold -0.096 ns at the SRAM data inputs in both modes).
The shift-mode slack of the paths that start at ``scan_en`` is taken from
the sign-off run's endpoint table and given below. Each endpoint is timed
against its own clock, and against the other clock under the shift-period
bound.

.. table:: scan_en paths in shift mode, run so-2

   ========= ================================= ======== ======== ==================================
   Corner    Setup slack                       Margin   Hold     Hold endpoint
   ========= ================================= ======== ======== ==================================
   slow      16.170 ns (bound), 16.79 ns       met      0.861 ns ``u_right_edge.window_address[43]``
             (own clock)
   typical   19.311 ns                         met      0.530 ns the same
   fast      21.104 ns                         met      0.338 ns the same
   ========= ================================= ======== ======== ==================================

At slow the worst path runs from the port through a chain of 13 buffers
(6.2 ns) to ``u_right_edge.decoded[49]``. The shift mode lets ``scan_en``
change 16 ns after the mean clock arrival, 24 ns before the capture edge,
so the block needs ``scan_en`` stable at its port 24 - 16.17 = 7.83 ns
before the capture edge at slow (7.21 ns against its own clock alone), and
2.90 ns at fast. The flow's form of the same paths, with the multicycle
path of three core periods, gives 14.41 ns at slow against 22.73 ns with
the four periods of release 1.0, so the flow's stand-in is the tighter, as
the constraints document derives, and still leaves the repair nothing to
do. The ``ring_clk`` registers are held by the crossing bound in the flow
(0.149 ns at slow, unchanged).

3. View SDC
===========

Each view SDC was timed in a fresh ``sta`` session under ``strace``, which
opened no file of the sign-off installation. The results against so-2 are
listed below.

.. table:: Worst slack, sign-off run so-2 against the view SDC

   ===== ======= ============== ============== ============== ==============
   Mode  Corner  Setup, s/o     Setup, view    Hold, s/o      Hold, view
   ===== ======= ============== ============== ============== ==============
   func  slow    -3.665 ns      -3.665 ns      -0.096 ns      -0.096 ns
   func  typ     1.247 ns       1.247 ns       -0.085 ns      -0.085 ns
   func  fast    2.936 ns       2.936 ns       -0.085 ns      -0.085 ns
   shift slow    7.126 ns       7.126 ns       -0.096 ns      -0.096 ns
   shift typ     7.687 ns       7.686 ns       -0.085 ns      -0.085 ns
   shift fast    7.970 ns       7.970 ns       -0.085 ns      -0.085 ns
   ===== ======= ============== ============== ============== ==============

Every difference is below 0.1 ps. The reference registers that the
generator resolved are those that sign-off chose at each corner
(``u_merge.stage[1391]`` at slow, 2.301 ns early and 2.543 ns late). The
first comparison read the flow's netlist, which leaves out the 432 antenna
diodes as physical cells while the parasitics hold their pins. That gave
-3.654 ns at slow in func mode (11.1 ps off) and 6.6 ps off at typical, and
96 loaded nets only partly annotated. The views' ``stch.v`` is now written
with the diodes, like the supply netlist, and the table above is from it.
``make check-view-sdc-case`` failed as required: the copy with a
``source`` of the sign-off library was refused by the file check, and the
session's trace showed the library opened.

4. Not covered
==============

The hand-off variant (antenna) was not run here; its views are written and
checked by ``make signoff``. The figures above are the unrepaired base
variant's. The abstract and Liberty views were not rebuilt.

.. ============================================================================
.. integration.rst : notes for chip integration of the stitcher
.. ============================================================================

==================================
Wimble-STCH integration notes
==================================

1. Block
========

Wimble-STCH is delivered as one hard block, ``stch``, in IHP SG13G2. Its
core is 3,470.40 x 1,735.02 um inside a die of 3,490.56 x 1,757.70 um, and
every signal port is on the north edge. The ports, formats and registers are
given in the Wimble-STCH interface specification, and the floorplan and grid
in the Wimble-STCH floorplan and power grid description.

2. Views
========

The hand-off views are built by ``make views`` into ``build/views/`` from
the final database of the trunk stage (``make trunk``), which follows the
repair stage and the SRAM clock leaf stage (``make leaf``), as listed below.

.. table:: Hand-off views

   =================== =========================================================
   View                Contents
   =================== =========================================================
   ``stch.gds``        layout, streamed from the final database, with metal and
                       Activ fill
   ``stch.lef``        abstract with pins on Metal4 and the supply taps; each
                       signal pin carries its net's gate area, driver and diode
                       diffusion area, and the block's own wire area per layer
                       (``flow/views/lef_antenna.py``), so that the chip's
                       antenna check sees the block's side of each net; the
                       clock ports are marked ``USE CLOCK``
   ``stch_CORNER.lib`` timing view of each corner, each written in a session
                       with only that corner loaded, from the constraints
                       without their driving cells
   ``stch.v``          scan- and BIST-inserted netlist
   ``stch.spef``       extracted parasitics
   ``stch_MODE.sdc``   constraints of the func and shift modes
   ``pin_order.txt``   north-edge pin order, slot by slot
   =================== =========================================================

The abstract that ``write_abstract_lef`` gives has no antenna entries, so a
chip's router would see no gate behind an input and no driver behind an
output, and pass nets into the block that break the antenna rule in the GDS.
``flow/views/lef_antenna.py`` adds them from the final database. The wire
area sums the route segments of each layer, so where segments overlap it is
counted twice, and vias are left out. The 102 reserved bits of the local
words (bits 29:19 of slot 0 and 31:19 of slots 1 to 7), which the block
ignores, connect to nothing inside it and carry no gate area. The script
stops on a pin without a port, a port missing from the abstract, an input
with wire but no gate, an output without a driver, or a missing clock port;
``make views-lef-case`` damages the abstract three ways and requires each
stop.

3. Clocks and resets
====================

``core_clk`` (120.24 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each
other. Both run at 25 MHz in scan shift. The port budgets count from the mean
clock arrival at the registers, so the chip's clock at the block pins must
follow the block's own insertion delay, which the timing views carry. The
views hold no driver at the clock ports, so the chip's clock tree supplies
that delay itself; with the specification's ``sg13g2_buf_4`` at the clock
port the slow view's clock-to-output times were 55 ps longer (run 15). Both
resets are asynchronous, active low, at least two cycles of their own clock
with the clock running.

4. Port environment
===================

The specification assumes every input driven by ``sg13g2_buf_4`` and every
output loaded with 10 fF. The budgets below are those of the specification,
with the ring output and scan budgets derived in the Wimble-STCH timing
constraints.

.. table:: Port budgets

   ======================================= ============ =============
   Ports                                   Input delay  Output delay
   ======================================= ============ =============
   ``local_*``                             3.3 ns
   ``left_in_*``, ``right_in_*``           4.2 ns
   ``left_out_*``, ``right_out_*``                      4.2 ns
   ``stitch_*``                                         3.7 ns
   ``ring_in_*``                           20 ns
   ``ring_out_*``                                       30 ns
   ``scan_in[14:0]``, ``scan_out[14:0]``   3.33 ns      3.33 ns
   ``scan_in[15]``, ``scan_out[15]``       20 ns        20 ns
   ======================================= ============ =============

5. Supply
=========

The block's only supply pins are five taps a rail on TopMetal2, three on the
south edge and one each at mid-east and mid-west, each sized for 75 mA at
half the technology LEF's DC limits. The chip's TopMetal2 straps must reach
every tap. The static drop inside the block is 0.39% (VDD) and 0.40% (VSS) at
an estimated 250 mW, from the floorplan analysis. This share of the
specification's 2% is the block's, and the chip's drop adds to it.

.. table:: Supply taps, TopMetal2, um

   ====== ====================== ======================
   Rail   South edge             Mid-west, mid-east
   ====== ====================== ======================
   VDD    (575.78, 32.35),       (31.78, 882.35),
          (1,731.78, 32.35),     (3,465.78, 882.35)
          (2,887.78, 32.35)
   VSS    (592.78, 15.35),       (14.78, 865.35),
          (1,748.78, 15.35),     (3,448.78, 865.35)
          (2,904.78, 15.35)
   ====== ====================== ======================

6. Test
=======

``test_mode`` and ``scan_en`` are held at 0 in operation. In shift both are 1,
``scan_en`` opens every clock gate and ``test_mode`` bypasses the reset
synchronizers. Chains 0 to 14 are on ``core_clk`` and chain 15 on
``ring_clk``. The memory BIST is started over the register ring and reports a
pass and fail map for all 16 SRAMs.

7. RTL freeze
=============

The RTL is frozen at commit ``d876bab``, the RTL behind every result of the
flow, and the north-edge pin order of ``flow/pin_order.txt`` is frozen with
it. A later change of either needs a reason from a report, a review or a
failing test, and is recorded in ``runs/``. The synthesized netlist at the
freeze is given below.

.. table:: Synthesized netlist at the RTL freeze

   ================================ =============================================
   Item                             Value
   ================================ =============================================
   cells                            33,031, of them 16 SRAMs
   cells without buffers            30,523 (sign-off size check)
   flip-flops                       9,323, swapped for scan flip-flops at the floorplan
   clock gates                      36
   area                             3.068 mm2, of which 2.410 mm2 of SRAM and
                                    0.658 mm2 of standard cells before scan
   ports                            1,342 port bits, 24 ports
   ================================ =============================================

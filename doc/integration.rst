.. ============================================================================
.. integration.rst : notes for chip integration of the stitcher
.. ============================================================================

==================================
Wimble-STCH integration notes
==================================

1. Block
========

Wimble-STCH is the module-boundary stitcher of an endcap calorimeter trigger
concentrator. It is delivered as one flat hard block, ``stch``, in IHP
SG13G2 at 120.24 MHz, with 16 two-port 512 x 32 SRAMs and about 30,000
standard cells. Its core is 3,470.40 x 1,735.02 um inside a die of
3,490.56 x 1,757.70 um, and every signal port is on the north edge, in the
pin order frozen with the RTL (section 10). The ports, formats and registers
are given in the Wimble-STCH interface specification, and the floorplan and
grid in the Wimble-STCH floorplan and power grid description.

These notes describe two layouts, and each figure names the run, and so the
layout, that gave it.

- The signed-off layout is release 1.0, commit ``5104ad6``: run 33's routed
  database (rebuilt byte for byte by runs 36 and 39 from an empty build
  folder) through the antenna stage of section 8, then fill, signed off by
  runs 41 and 42. Its supply taps are squares inside the outline (section
  6.1). Every figure of runs 33 to 42 belongs to it, and its views are those
  that run 41 wrote.
- The head of the repository builds another layout, which is not signed
  off. It has the supply pins at the die edge of section 6.2, the standalone
  view SDC files of section 2 and the timing of ``scan_en`` in shift mode of
  section 7, and its flow places and repairs differently before routing.
  ``signoff/pending`` lists each check that this layout has not passed. Run
  48 ran its flow from an empty build folder at commit ``305d13a`` and
  stopped at global routing (Wimble-STCH flow runs, run 48), so it has not
  been routed, and no hand-off views of it exist.

A chip team that integrates the block now integrates release 1.0, with the
supply taps of section 6.1. The pins of section 6.2 are those of the next
release, and hold only once it is signed off.

2. Views
========

``make views`` builds the hand-off views into ``build/views/`` from the
final database of the antenna stage (``make antenna``, section 8), which
follows the repair stage, the SRAM clock leaf stage and the trunk stage. It
writes every view below but the two supply reports. ``make views-supply``
writes those after the sign-off run, because they read the power of its
full-occupancy workload. ``make signoff`` runs both.

The views are listed below with their source and corners.

.. table:: Hand-off views

   =================== ================================ ================================ ==================
   View                Contents                         Source                           Corners
   =================== ================================ ================================ ==================
   ``stch.gds``        layout with metal and Activ      final database, streamed; fill
                       fill                             added to the GDS (``make fill``)
   ``stch.lef``        abstract: signal pins on         ``write_abstract_lef``, with
                       Metal4, supply taps on           antenna entries from the final
                       TopMetal2, antenna entries on    database (``make views-lef``)
                       every signal pin, the clock
                       ports ``USE CLOCK``
   ``stch_slow.lib``   timing view                      final database and its           slow_1p08V_125C
   ``stch_typ.lib``                                     extraction, func-mode            typ_1p20V_25C
   ``stch_fast.lib``                                    constraints without driving      fast_1p32V_m40C
                                                        cells, one session a corner
   ``stch.v``          scan- and BIST-inserted netlist, final database
                       antenna diodes kept
   ``stch_pg.v``       the same netlist with supply     final database
                       connections, for the chip's LVS
   ``stch_slow.spef``  parasitics                       nominal extraction x 1.12        slow
   ``stch_typ.spef``                                    nominal extraction               typical
   ``stch_fast.spef``                                   nominal extraction x 0.88        fast
   ``stch.spef``       the nominal parasitics, the      final database's extraction      typical
                       same file as ``stch_typ.spef``
   ``stch_*_*.sdc``    standalone constraints of each   each mode's file under           slow, typical and
                       mode (func, shift) at each       ``constraints/`` read as         fast
                       corner (``stch_func_slow.sdc``   sign-off reads it, written back
                       and so on), port delays numeric
                                                        (``make views-sdc``)
   ``pin_order.txt``   north-edge pin order, slot by    ``flow/pin_order.txt``
                       slot
   ``stch_ir.rpt``     static IR drop at peak workload  final database, the sign-off     workload power at
                       power: worst drop of each rail,  run's workload power             typical
                       its location, the ten tap        (``make views-supply``)
                       currents
   ``stch_em.rpt``     supply electromigration at 1.25  the same                         workload power at
                       times peak: worst of each layer                                   typical
                       and via of each rail against
                       the LEF DC limit, worst tap
   =================== ================================ ================================ ==================

The table gives the views that the head writes. Release 1.0's views (run
41) hold ``stch_func.sdc`` and ``stch_shift.sdc`` in place of the six
standalone files: copies of the files under ``constraints/``, which need
the sign-off library. Its ``stch.v`` leaves out the antenna diodes that its
parasitics name. The standalone files are described in the Wimble-STCH
constraints, section 10.

The parasitics of each corner are scaled as the sign-off command times
them, so a chip timed with these files sees the block as it was signed off.
The views of release 1.0 are those that run 41 wrote; their sizes are given
in its run record (closure, section 6).

The abstract that ``write_abstract_lef`` gives has no antenna entries, so a
chip's router would see no gate behind an input and no driver behind an
output. ``flow/views/lef_antenna.py`` adds to each signal pin its net's gate
area, its drivers' and diodes' diffusion area and the block's own wire area
on each layer, from the final database. The wire area sums the route
segments of each layer, so where segments overlap it is counted twice, and
vias are left out. The 102 reserved bits of the local words (bits 29:19 of
slot 0 and 31:19 of slots 1 to 7), which the block ignores, connect to
nothing inside it and carry no gate area. The script stops on a pin without
a port, a port missing from the abstract, an input with wire but no gate,
an output without a driver, or a missing clock port, and ``make
views-lef-case`` damages the abstract three ways and requires each stop.

3. Clocks
=========

The block has two clocks, asynchronous to each other, as listed below.

.. table:: Clocks

   ============ ======================== =========== ===================
   Clock        Func mode                Shift mode  Setup uncertainty
   ============ ======================== =========== ===================
   ``core_clk`` 120.24 MHz (8.3167 ns)   25 MHz      0.25 ns
   ``ring_clk`` 20 MHz (50 ns)           25 MHz      1.5 ns
   ============ ======================== =========== ===================

The ``core_clk`` tree of the hand-off gives the figures below at each
corner (run 41, ``make check-clock-latency``; 8,994 sinks; run 33 gave the
same to the picosecond but 1.201 and 0.191 ns fast, where it read 1.202
and 0.192). The SRAM clock
advance is the lead of an SRAM's clock pin over its capture registers.

.. table:: core_clk tree, run 41

   ========= ============= ========== ===================
   Corner    Insertion     Skew       SRAM clock advance
   ========= ============= ========== ===================
   slow      2.659 ns      0.453 ns   0.282 ns
   typical   1.710 ns      0.258 ns   0.193 ns
   fast      1.201 ns      0.191 ns   0.139 ns
   limit     3.0 ns        0.6 ns     0.3 ns
   ========= ============= ========== ===================

The ``ring_clk`` tree (393 sinks) gives an insertion of 1.255 ns and a skew
of 0.181 ns at slow, 0.805 and 0.107 ns typical, and 0.560 and 0.077 ns
fast (run 41). The worst clock slew is 0.210 ns at slow, against 0.6 ns
(run 41, ``make check-clock-slew``). The Liberty views carry both trees in
their arcs.

The port budgets count from the mean clock arrival at the block's
registers. The chip's clock tree must therefore deliver each clock to its
port early by the block's own insertion delay, so that the block's
registers and the chip's registers on the other side of each port see the
same edge. For ``core_clk`` that lead is about 2.66 ns at slow, 1.71 ns
typical and 1.20 ns fast, and for ``ring_clk`` about 1.26 ns, 0.81 ns and
0.56 ns. Whatever skew the chip's balancing leaves is
charged to the outside budgets of section 5.

The views hold no driving cell at the clock ports, because the chip's own
clock tree takes its place. The block was closed with ``sg13g2_buf_4`` at
every input, clocks included, and with it at the clock port the slow view's
clock-to-output times were 55 ps longer (run 15). The chip must drive each
clock port at least as strongly as ``sg13g2_buf_4``. Both clock ports carry
no antenna diode, so the chip protects their nets itself (section 8).

4. Resets
=========

Both resets, ``core_rst_n`` and ``ring_rst_n``, are asynchronous and active
low. Each asserts at once and releases through a two-stage synchronizer in
its own clock domain, which ``test_mode`` bypasses. Either reset must stay
low for at least two cycles of its own clock, with that clock running. A
reset of one domain alone leaves the other running, as the interface
specification, section 6, gives. The first record accepted after the core
reset is the one sampled at the third rising edge of ``core_clk``, and the
first ring byte after the ring reset the one at the third rising edge of
``ring_clk``.

5. Port environment
===================

The specification assumes every input, the clocks included, driven by
``sg13g2_buf_4`` and every output loaded with 10 fF. The func-mode budgets
below are those of the specification, with the ring output and scan budgets
derived in the Wimble-STCH timing constraints, section 4. In shift mode every
scan port takes 16 ns of the 40 ns period outside the block.

.. table:: Port budgets, func mode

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

6. Supply
=========

6.1 Release 1.0
---------------

The supply pins of release 1.0 are five taps a rail on TopMetal2, squares
of 10 x 10 um inside the outline over a TopMetal1 strap of their rail, three
on the south edge and one each at mid-west and mid-east, each sized for
75 mA at half the technology LEF's DC limits. The chip's TopMetal2 straps
must reach every tap, and carry its current within the chip's own rules.
The tap centres are given below (um, block origin at the die's lower left
corner).

.. table:: Supply taps of release 1.0, TopMetal2, um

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

The sign-off figures of release 1.0's supply are given below. The peak is the
testbench's full-occupancy workload (bench ``test=workload``, func mode),
which draws 310.4 mW at the typical corner in the sign-off run (155.1 mW in
the SRAMs, 155.3 mW in the logic).

.. table:: Supply at sign-off, run 41

   =============================== ================================ ================= ===========================
   Item                            Measured                         Limit             Run
   =============================== ================================ ================= ===========================
   static IR drop, worst rail      0.66% at 310.4 mW: VDD 7.92 mV   1.6% at workload  run 41 sign-off and
                                   at (1,679.02, 989.87) um, VSS    power             ``stch_ir.rpt``
                                   7.84 mV at (2,046.00,
                                   1,644.69) um
   supply electromigration at      44.2% of the LEF DC limit        50%               ``make check-supply-em``
   1.25 times peak (388.0 mW)      worst (Metal1, VDD), TopMetal2                     and ``stch_em.rpt``,
                                   24.8% (VSS), worst tap 68.8 mA                     run 41; run 33 gave the
                                   (VSS, south middle)                                same worst densities
   =============================== ================================ ================= ===========================

At the peak the ten taps carry the currents below (``stch_ir.rpt``, run
41): the two rails carry 258.7 mA each, and no tap more than 55.0 mA,
against the 75 mA that each tap is sized for. At 1.25 times the peak the
largest is 68.8 mA.

.. table:: Tap currents at the peak, run 41, mA

   ====== ======= ======= ============ ============ ============
   Rail   mid-    mid-    south, west  south,       south, east
          east    west                 middle
   ====== ======= ======= ============ ============ ============
   VDD    54.2    50.5    48.7         54.6         50.7
   VSS    53.9    49.6    49.0         55.0         51.2
   ====== ======= ======= ============ ============ ============

A static drop scales with the current, so the block's 0.66% at the
workload power is 0.66% x 1.25 = 0.83% at 1.25 times peak. The
specification's limit of 2% per rail at 1.25 times peak holds for the chip
and the block together, since their drops add. The chip may therefore spend
at most 2% less 0.83%, that is 1.17% (14.0 mV of 1.2 V), between its supply
and the block's taps at 1.25 times the block's peak, or 0.94% at the
workload power.

The reports ``stch_ir.rpt`` and ``stch_em.rpt`` name the run folder, the
database, the parasitics and the workload power file they read, and give
the worst points, the current of each tap and the worst tap.

6.2 Next release: pins at the die edge
--------------------------------------

In the layout that the head builds, the block's only supply pins are five a rail on TopMetal2, three on the
south edge and one each at mid-west and mid-east. Each pin is drawn metal
that runs at 10 um wide from the die edge to a tap over a TopMetal1 strap
of its rail, and each is sized for 75 mA at half the technology LEF's DC
limits. The chip feeds each pin with a TopMetal2 strap of the pin's width
that comes from outside the outline, in line with the pin, and overlaps it
by 5 um from the die edge. The strap crosses no metal of the other rail,
and it must carry the pin's current within the chip's own rules. The pins
are given below (um, block origin at the die's lower left corner).

.. table:: Supply pins, TopMetal2, um

   ====== =========== ======================================== ============
   Rail   Pin         Rectangle, x0 y0 x1 y1                   Die edge
   ====== =========== ======================================== ============
   VDD    south-west  570.78  0.00    580.78   37.35           south
   VDD    south       1726.78 0.00    1736.78  37.35           south
   VDD    south-east  2882.78 0.00    2892.78  37.35           south
   VDD    mid-west    0.00    877.35  36.78    887.35          west
   VDD    mid-east    3460.78 877.35  3490.56  887.35          east
   VSS    south-west  587.78  0.00    597.78   20.35           south
   VSS    south       1743.78 0.00    1753.78  20.35           south
   VSS    south-east  2899.78 0.00    2909.78  20.35           south
   VSS    mid-west    0.00    860.35  19.78    870.35          west
   VSS    mid-east    3443.78 860.35  3490.56  870.35          east
   ====== =========== ======================================== ============

Inside the outline the chip may use TopMetal2 only on these pins. Every
other part of the outline (0, 0) to (3,490.56, 1,757.70) is closed to the
chip's TopMetal2, and the abstract shows it as one TopMetal2 obstruction
that leaves 5.0 um clear around each pin and covers every other TopMetal2
shape of the block (``flow/views/lef_supply.py``). The script stops when a
supply pin of the abstract differs from the database's or reaches no die
edge, or when the abstract has no TopMetal2 obstruction, and ``make
views-lef-supply-case`` requires two of those stops. Outside the outline the
chip's straps keep 5 um from each other where they run side by side for
more than 50 um (TM2.bR): the VDD and VSS pins of a pair are 7 um apart, so
straps of the pins' width in line with them meet that rule. ``make
check-tap-access`` draws such a strap to every pin of the filled GDS and
requires the kit's TopMetal2 rules clean and each strap on its own rail
alone.

The supply figures of this layout are estimates before routing. At the
floorplan the pins raise the estimated drop at the plan's power from 0.39%
to 0.51% on VDD and from 0.40% to 0.54% on VSS (run 46; floorplan document,
static IR drop). The mid-west VSS pin takes 24.5% of its rail there, which
at 1.25 times release 1.0's peak is 79 mA, 49.5% of its stub's TopMetal2
limit against the 50% allowed (run 46). Sign-off's IR drop, the supply
electromigration check and the tap currents are taken on the routed layout,
which does not exist yet (run 48 stopped at global routing).

7. Test
=======

``test_mode`` and ``scan_en`` are held at 0 in operation. In shift both are
1, ``scan_en`` opens every clock gate and selects the scan input of every
register, and ``test_mode`` bypasses the reset synchronizers. Both clocks
shift at 25 MHz. The chains are given below.

.. table:: Scan chains

   ============ ============ ======================================
   Chains       Clock        Ports
   ============ ============ ======================================
   0 to 14      ``core_clk`` ``scan_in[14:0]``, ``scan_out[14:0]``
   15           ``ring_clk`` ``scan_in[15]``, ``scan_out[15]``
   ============ ============ ======================================

In the head's shift mode the sign-off command times ``scan_en`` as an input
of both shift clocks, with ``test_mode`` held at 1, so the chip must bring
it to the block as it brings the scan inputs, 16 ns outside the block, and
hold it stable from 24 ns before each capture edge (Wimble-STCH
constraints, sections 5 and 10). Release 1.0's shift mode held ``scan_en``
at 1 and did not time it.

The chains are stitched by placed location and never mix clocks. The
``core_clk`` chains differ in length by at most one register, a rule that
``make check-final-layout`` holds on the hand-off database. ``make
scan-shift`` lists the chains from the final database
(``build/final_checks/scan_chains.txt``): chains 0 to 4 hold 596 registers
each, chains 5 to 14 hold 595 and chain 15 holds 393, 9,323 in all (run
41). In run 41 all 16 chains were flushed through the final netlist with 0
wrong bits.

The memory BIST controller runs March C- over all 16 SRAMs at once, on
``core_clk``. It is started over the register ring by a write of 1 to
``BIST_CONTROL`` (0x0C) bit 0, and its result is read over the ring from
``BIST_STATUS`` (0x0D: busy, done, acknowledge and pass) and ``BIST_FAIL``
(0x0E, one bit for each SRAM), as the interface specification, section 5.4, gives.
While BIST runs, the stitched output is invalid and the partner outputs
carry on. A run ends within 5,300 ``core_clk`` cycles. The bench bounds one
run at 5,125 cycles, and BIST passes on all 16 SRAMs in simulation of the
final netlist (run 41's sign-off, gate level 16 of 16, as in run 33).

8. Antenna protection of the inputs
===================================

An input port takes the chip's wire on its outside, which the block's own
antenna check never sees. The antenna stage (``make antenna``) therefore
gives every input port that reaches a gate an antenna diode
(``sg13g2_antennanp``) on its net, so that the input is protected whatever
wire the chip adds: the chip's wire is etched after every layer of the
block, so a diode anywhere on the port's net drains it. The diode stands
in the core row beside the gate nearest the pin, the port's buffer as a
rule, so that it also joins that gate on the lowest layers. In run 41, 421
inputs got a diode from the stage and 21 already had one from the flow's
own antenna repair: 442 of 442 inputs that reach a gate. Of these diodes
424 lie within 20 um of a gate of their net, and the farthest 26.5 um. The
102 reserved input bits reach no gate and get no diode.

The clock ports ``core_clk`` and ``ring_clk`` get no diode, so that their
twice-width trunk wiring stays as routed. The chip must protect these two
nets itself, with its clock driver at the port or with a diode of its own,
from the gate area and wire area that the abstract gives for them.

The same stage gives a diode to every gate whose ratio by
``check_antennas`` lies within 10% of its limit. The kit's antenna deck
counts more metal than ``check_antennas`` on the same net, the gates'
Metal1 pins and the port's pin shape: on ``local_data[1]`` this added 5.4
to the ratio and put its gate at 200.19 against 200 in the deck, where
``check_antennas`` read 194.79 (run 37), and over the 165 nets above 150
without a diode it adds at most 5.7 (2.9% of the limit; run record
closure, section 2). The margin of 10% is over three times that. The nets
that gain a diode are routed again with every other net held, and the
stage runs again on its result until no gate is left in the band (run 41:
46 gates in the first pass, 1 in the second, none in the third).

The result on the hand-off (run 41):

.. table:: Antennas of the hand-off, run 41

   ======================================= ================================
   Item                                    Figure
   ======================================= ================================
   ``check_antennas``                      0 violations; 0 gates within 10%
                                           of the limit, the closest at
                                           89.6% (``fanout5523/A``, 179.19
                                           on Metal3)
   kit's antenna deck as shipped           0 markers
   strict form of the deck                 0 markers, no gate over 200
   inputs with a diode                     442 of 442 that reach a gate
   ======================================= ================================

``make check-antenna-margin`` requires a diode on every such input and no
gate within the margin on the hand-off database, and it must fail on the
trunk stage's database, which has neither. ``make antenna-drc``, part of
``make signoff``, fails on any marker of the deck as shipped and on any
gate of the strict form over 220. The abstract's diffusion area of each
protected input includes its diode, so the chip's antenna check credits
it.

9. Known limitations
====================

The limitations that the chip team must know of are listed below, each with
its figure and the run that gave it.

.. table:: Known limitations

   ==================================== ===================================== ==========================
   Limitation                           Figure                                Run
   ==================================== ===================================== ==========================
   setup margin of one SRAM's read      +0.018 ns at slow,                    run 41 sign-off
   paths                                ``u_local_memory.g_slot[2]``
   SRAM clock advance near its limit    0.282 ns at slow against 0.3 ns       run 41
   hold margin at fast                  +0.059 ns, ``scan_in[1]`` into a      run 41 sign-off
                                        scan input
   fill not seen by the sign-off        setup +0.020 ns at slow with the      ``make fill-timing``,
   extraction                           fill tied to ground (upper bound),    run 41
                                        +0.018 ns without
   Activ density at its minimum         35.04% global against 35%, no free    run 33 sign-off
                                        area left for more fill
   kit's extra DRC rules outside        0 markers in 35 windows with a 30 um  run 41
   sign-off, run by windows, not as     halo, all 272 rules
   one flat run
   kit's antenna deck outside           0 markers as shipped, 0 gates over    run 41
   sign-off, in ``make signoff``        200 in the strict form
   clock ports without a diode          ``core_clk`` and ``ring_clk``: the    run 41
                                        chip protects them (section 8)
   mutants that no port check reaches   29 of 30 and 19 of 20 caught;         run 41 sign-off
                                        survivors 12 and 92 (Wimble-STCH
                                        verification plan, section 6)
   ==================================== ===================================== ==========================

The bench injects one stuck read bit in one SRAM at a time, on port B in
BIST mode, and sees each of the 16 ``BIST_FAIL`` bits set with the pass bit
clear (``test=bist_faults``); faults in the array, on the write port, between
addresses or in several SRAMs at once are not simulated (Wimble-STCH
verification plan, sections 4.1 and 7).

10. RTL freeze
==============

The RTL is frozen at commit ``d876bab``, the RTL behind every result of the
flow, and the north-edge pin order of ``flow/pin_order.txt`` is frozen with
it. A later change of either needs a reason from a report, a review or a
failing test, and is recorded in ``runs/``. The synthesized netlist at the
freeze is given below (runs 2 and 8).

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

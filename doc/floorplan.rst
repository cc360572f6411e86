.. ============================================================================
.. floorplan.rst : floorplan, pins and power grid of the stitcher
.. ============================================================================

======================================
Wimble-STCH floorplan and power grid
======================================

1. Outline
==========

The block is a 2:1 rectangle sized for 53% utilization, SRAMs included, at
the floorplan of the synthesized and scan-replaced netlist. The first
full-size netlist held 0.779 mm2 of standard cells and 2.410 mm2 of SRAM
(16 x 685.49 x 219.77 um), 3.189 mm2 in all. The core area is therefore
3.189 / 0.53 = 6.02 mm2, and a 2:1 core of that area is 3,470 x 1,735 um.
The width is rounded to the 0.48 um site and the height to the 3.78 um row,
as given below. The current netlist, with 9,323 scan flip-flops, holds
0.800 mm2 of cells and gives 53.3%.

.. table:: Outline

   ======================== =================================== ================
   Item                     Value                               Grid
   ======================== =================================== ================
   core                     3,470.40 x 1,735.02 um              7,230 sites, 459 rows
   core origin              (10.08, 11.34) um                   21 sites, 3 rows
   die                      3,490.56 x 1,757.70 um
   core area                6.021 mm2
   utilization              53.3% at the floorplan
   ======================== =================================== ================

The margin between die and core holds no cells. The outline is recomputed
from the same formula whenever the checker of section 9 finds the
utilization more than 3 points from 53%.

2. SRAM placement
=================

The 16 SRAMs stand in four columns of four. The outer columns are flush with
the west and east core edges, and the three vertical channels between the
columns share what the columns leave of the width, (3,470.40 - 4 x 685.49) /
3 = 242.81 um each. Column 1 holds the left queue, columns 2 and 3 the delay
line (slots 0 to 3 and 4 to 7), and column 4 the right queue. Slot 0 of each
memory is in the north row. The script finds the SRAMs by master and by the
memory and slot in their instance names, so it holds no list of instances.

Rows are stacked from the south as listed below. Each SRAM bottom lies on a
row boundary, so every distance is rounded up to 3.78 um. Rows R1 and R2, and
R3 and R4, stand back to back, top edge to top edge, 3.25 um apart, because
the SRAM's Metal2 and NWell shapes reach within 0.03 um of that edge. The
pin edges of R2 and R3 face channel H23, and that of R4 faces channel H4 on
the south edge. No SRAM is rotated, because only a horizontal Metal5 strap
can cross its upright Metal4 supply pins.

.. table:: Rows, from north

   ============ =========== ===================== ================== ============
   Row          Orientation Pin edge faces        Bottom, core y     Height
   ============ =========== ===================== ================== ============
   north band                                     1,058.93 um        676.09 um
   R1           MX          north band            839.16 um          219.77 um
   gap                                                               3.25 um
   R2           R0          H23                   616.14 um          219.77 um
   H23                                                               101.53 um
   R3           MX          H23                   294.84 um          219.77 um
   gap                                                               3.25 um
   R4           R0          H4                    71.82 um           219.77 um
   H4                                             0                  71.82 um
   ============ =========== ===================== ================== ============

Every SRAM has a placement halo of 10 um on each side, and the cell rows are
cut back by the same 10 um. The halo keeps cells off the NWell that reaches
0.225 um past the pin edge and leaves the SRAM pins a strip for their Metal2
and Metal3 escapes. The rows left for cells are listed below. H4, H23 and the
north band run the full width of the core.

.. table:: Cell rows

   ================================= ============================== ============
   Region                            Row length                     Rows
   ================================= ============================== ============
   north band                        3,470.40 um                    176
   H23                               3,470.40 um                    21
   H4                                3,470.40 um                    16
   vertical channels, three          222.72 um                      246 each
   ================================= ============================== ============

3. Routing set-up
=================

Signals use Metal2 to Metal5. The platform's tracks miss the cell grid, so
Metal1 to Metal5 get tracks at 0.48 um in x and 0.42 um in y from the die
origin, which puts one on every site boundary and on 276 of the 278 signal
pins of the cell library in x and on all of them in y. TopMetal1 and
TopMetal2 keep the platform's tracks and carry only the supply.

Global routing keeps back 50% of Metal2 and Metal3 and 15% of Metal4 and
Metal5 for detailed routing. Metal2 keeps more than the third that suits a
block without macros, because the SRAMs block Metal2 to Metal4 and the
vertical channels carry all the north-south traffic. With 65% held back, a
trial global route of the placed design left 1,442 overflowed edges, 1,234
of them over the SRAMs of R1 and R2 and 203 in the vertical channels. With
50% the same placement routed without overflow, and so did the placement
made afresh with 50% (section 7).

4. Pins
=======

All 1,342 ports are on the north edge, on Metal4, 0.20 x 1.00 um, each on a
Metal4 track. The west-to-east order is generated by ``flow/pin_order.py``
into ``flow/pin_order.txt``, slot by slot, each bus led by its valid bit.
The order falls into five groups, and each group is spread evenly over its
own span of the edge, given below. The partner links stand over their own
queue column, the local record over the delay line up to the middle, and
``core_clk`` exactly in the middle of the edge (x = 1,745.28 um), followed by
the other control pins at 4.80 um.

.. table:: Pin groups, west to east

   ============== ================================================ ====== ================ ========
   Group          Ports                                            Pins   Span, x          Pitch
   ============== ================================================ ====== ================ ========
   left partner   ``left_out_*``, ``left_in_*``                    258    20.1 to 685.6    2.59 um
   local          ``local_*``                                      257    938.4 to 1,740.5 3.13 um
   control        clocks, resets, ``ring_*``, ``test_mode``,       56     1,745.3 to       4.80 um
                  ``scan_en``, ``scan_in``, ``scan_out``                  2,009.3
   stitched       ``stitch_*``                                     513    2,014.1 to       1.05 um
                                                                          2,552.2
   right partner  ``right_in_*``, ``right_out_*``                  258    2,805.0 to       2.59 um
                                                                          3,470.5
   ============== ================================================ ====== ================ ========

5. Power grid
=============

5.1 Layers
----------

The grid is built by ``flow/pdn.tcl`` from the layers below. TopMetal1 and
TopMetal2 carry no signals, so both are given about 30% per rail over the
whole core. The TopMetal2 straps are the horizontal supply above Metal1 that
the north band needs. Over the SRAMs only Metal5 is spent, at 8% per rail,
which leaves the rest of it to signals. VDD, ``VDD!`` and ``VDDARRAY!`` form
one net, and VSS and ``VSS!`` the other.

.. table:: Grid layers

   ============ ===== ======= ================== ================== ==========================================
   Layer        Dir   Width   Pitch of a pair    Region             Connection below
   ============ ===== ======= ================== ================== ==========================================
   Metal1       H     0.44    3.78 um rows       cell rows          cell rails
   Metal5       H     2.0     24 um, 12 um apart over each SRAM     Via4 arrays onto the SRAM Metal4 pins
   TopMetal1    V     10.0    34 um, 17 um apart whole core         TopVia1 to Metal5 over SRAMs, a two-cut
                                                                    stack to Metal1 elsewhere
   TopMetal2    H     10.0    34 um, 17 um apart whole core         TopVia2, 25 cuts at each crossing
   ============ ===== ======= ================== ================== ==========================================

The TopMetal1 and TopMetal2 patterns are centred on the core, VSS first from
the west and the south, so that the outermost straps of both rails lie
within 32 um of the core edges. The stacks from TopMetal1 down to the Metal1
rails are two cuts wide. A full-width stack would close the Metal2 and Metal4
tracks under every strap, 60% of the band's vertical tracks, while two cuts
close two tracks a strap and carry the 10 uA or so that each stack feeds.

5.2 SRAM connection
-------------------

The Metal5 straps cross every supply pin of the SRAM. In either orientation
two VDD straps land in the 47 um of ``VDD!`` at the pin edge, and the others
on ``VDDARRAY!`` and on the eight full-height ``VDD!`` pins in the middle.
The Via4 cuts that result are given below. They far exceed the 49 cuts a
rail that electromigration needs at 1.25 times peak (9.8 mA at 0.2 mA a cut)
and the about 150 cuts that keep the Via4 drop near 1 mV (20 ohm a cut). The
count costs no routing, because Metal4 over the SRAM is blocked in any case.

.. table:: Via4 cuts on each SRAM

   ============== ===================== ===================================
   Rail           Cuts, fewest SRAM     Arrays
   ============== ===================== ===================================
   VDD            12,096                4 x 9 on 4.42 um pins, 4 x 6 on 2.81 um
   VSS            10,752                4 x 9 on 4.42 um pins, 4 x 6 on 2.81 um
   ============== ===================== ===================================

5.3 Supply pins
---------------

Each rail is fed at five taps: three on its southernmost TopMetal2 strap, at
the TopMetal1 straps nearest a sixth, a half and five sixths of the width,
and one at each end of its TopMetal2 strap nearest the middle of the core
height. A tap is a 10 x 10 um square of TopMetal2 over a crossing with a
TopMetal1 strap of its rail, so that its current enters the grid through a
full TopVia2 array. Each tap is a block pin on TopMetal2 that runs from the
far side of the tap square to the nearest die edge, south for the south
taps and west or east for the middle ones, at the width of the tap. These
ten pins are the only supply pins of the block. A chip strap meets a pin
from outside the outline and crosses no metal of the other rail.
``flow/taps.tcl`` finds the straps by query, draws each pin as a TopMetal2
wire of its net under a pin shape of the same rectangle, cuts the other
rail's straps where they lie in the way, and writes the pins and cuts into
``2_taps.txt`` of the reports.

The pins are given below with the length of each stub, in um. The taps
stand where release 1.0 had them. The southernmost VSS strap (y 10.35 to 20.35) lies between the three south VDD
taps, on the VDD strap at y 27.35 to 37.35, and the south edge, so it is
cut at each of them. No other strap lies between a tap and its edge,
because the middle pins run along their own straps.

.. table:: Supply pins

   ===== =========== ======================================== ============ ==========
   Rail  Pin         Rectangle, x0 y0 x1 y1                   Edge         Stub
   ===== =========== ======================================== ============ ==========
   VDD   south-west  570.78  0.00    580.78   37.35           south        27.35
   VDD   south       1726.78 0.00    1736.78  37.35           south        27.35
   VDD   south-east  2882.78 0.00    2892.78  37.35           south        27.35
   VDD   mid-west    0.00    877.35  36.78    887.35          west         26.78
   VDD   mid-east    3460.78 877.35  3490.56  887.35          east         19.78
   VSS   south-west  587.78  0.00    597.78   20.35           south        10.35
   VSS   south       1743.78 0.00    1753.78  20.35           south        10.35
   VSS   south-east  2899.78 0.00    2909.78  20.35           south        10.35
   VSS   mid-west    0.00    860.35  19.78    870.35          west         9.78
   VSS   mid-east    3443.78 860.35  3490.56  870.35          east         36.78
   ===== =========== ======================================== ============ ==========

The stub is the part of a pin between the die edge and the strap that the
tap sits on. It carries the whole current of its tap, so it is sized as
the tap is, for 75 mA at half the DC limits of the technology LEF
(``DCCURRENTDENSITY``), as derived below. The stub takes the tap's width of
10 um, which runs at 47% of the TopMetal2 limit at 75 mA. The TopVia2 and
TopMetal1 rows apply to the tap square at the inner end of the pin, which
is unchanged. The analysis of section 6 gives at most 51.1 mA on a pin at
workload power, 63.8 mA at 1.25 times peak. That analysis rests on the
plan's 250 mW. Release 1.0's workload drew 310.4 mW, 323 mA a rail at 1.25
times peak, and at the largest share of section 6 (the mid-west VSS pin,
24.5% of its rail) a pin would carry 79 mA, 49.5% of the stub's TopMetal2
limit against the 50% allowed. The supply electromigration check judges
the real share on the routed layout.

.. table:: Pin sizing at 75 mA

   ============ ==================== ============== ============= ======================
   Layer        LEF limit            Half           Needed        Built
   ============ ==================== ============== ============= ======================
   TopMetal2    16 mA/um             8 mA/um        9.4 um        10 um stub and strap
   TopVia2      10 mA a cut          5 mA a cut     15 cuts       25 cuts (5 x 5)
   TopMetal1    15 mA/um             7.5 mA/um      10 um         10 um strap
   ============ ==================== ============== ============= ======================

At 0.0145 ohm a square the longest stub, 36.78 um at 10 um wide, adds
53 mOhm, 2.0 mV at 37.7 mA, its current at workload power.

5.4 Spacing and cuts
--------------------

TopMetal2 wider than 5 um must keep 5 um from a neighbour that runs beside
it for more than 50 um (the kit's TM2.bR), and any two TopMetal2 shapes keep
2.0 um (TM2.b). The VDD and VSS straps of a pair are 10 um wide and 7 um
apart, and the middle pins continue their straps to the edge at the same
pitch.

Where a south VDD pin crosses the VSS strap, the strap is cut from 5.0 um
west to 5.0 um east of the pin, 20 um in all. The cut ends face the pin
over the strap width of 10 um only, so the run is far below 50 um and TM2.b
sets the least gap at 2.0 um. The gap is made 5.0 um, TM2.bR's space, so
that every TopMetal2 edge of a pin keeps that space whatever the run
beside it. This costs nothing: the nearest TopMetal1 strap of VSS lies 7 um
from the pin, so the cut takes only strap metal and no TopVia2 array, and
each of the four pieces of the strap keeps its own vias. The abstract
keeps the same 5.0 um clear around every pin (integration notes, supply
pins).

5.5 Access from the chip
------------------------

``make check-tap-access`` (``flow/checks/tap_access.py``) draws a chip strap
to every supply pin of the filled GDS, at the pin's width, from 60 um
outside the die edge to 5 um inside it. The test layout holds TopMetal1,
TopVia2 and TopMetal2 with all their datatypes, the inductor marker and
the outline, since the straps touch no other layer. The kit's deck runs
its TopVia2, TopMetal2, TopMetal2 filler and pin tables on it, with the
recommended rules, and must give no marker. The deck writes TM2.bR as a
separation between TopMetal2 and its own wide part, and in a test that
form found no marker between two 10 um lines 3 um apart over 55 um, so the
script measures TM2.bR itself as well. A trace over TopMetal1, TopVia2 and
TopMetal2 with the pin labels must then find each strap on its own rail
and on no other.

``make check-tap-access-case`` runs the two cases of ``tests/cases/tap_access``,
and each must fail with its own finding, as listed below.

.. table:: Failing cases of the access check

   ======================== ================================================== ==============================
   Case                     Damage                                             Finding
   ======================== ================================================== ==============================
   ``crossing_strap.json``  the south-west VDD strap moved 34 um east and run  VDD strap reaches VDD, VSS
                            to the VDD strap, across the VSS strap
   ``beside_strap.json``    a second strap outside the die, 3 um beside the    TM2.bR: 3.00 um
                            south-west VSS strap over 60 um
   ======================== ================================================== ==============================

On the floorplan database, streamed to GDS by ``make floorplan-views``, the
check gave 0 markers on 18 rules, no TM2.bR pair and all ten straps on
their own rail alone, and both cases failed with their findings. It has not
yet run on a filled GDS.

6. Static IR drop at the floorplan
==================================

``flow/ir_floorplan.tcl`` solves each rail on ``2_floorplan.odb`` with
sources only where the chip meets its five pins: a square of the pin's width
at the die edge (``flow/supply_sources.tcl``). The current of each pin
therefore flows through its stub. The resistances are the technology
LEF's, set again because the database carries the platform's correlated
ones (2 ohm a via cut against the LEF's 20). The power is the plan's peak
workload estimate, 150 mW of SRAM and 100 mW of logic, 208 mA a rail at
1.2 V. Cells have no place at the floorplan, so they are spread as follows.

- The logic power is split 85% to the north band and 15% to the channels
  (H4, H23 and the vertical channels), where the staging, capture and
  collar registers stand.
- Within a region every cell is put down at an even step along the
  concatenated cell rows, with an equal share of that region's power.
- Each SRAM takes 9.38 mW, spread over its supply pins.

The result for the full-size netlist is given below, with the earlier
result fed at the tap squares inside the outline for comparison. The worst
point of both rails is in the middle of the north edge, farthest from every
pin. The stubs add about 1.4 mV to VDD and 1.6 mV to VSS. The VSS pins
share less evenly, because the mid-west VSS stub is the shortest (9.78 um)
and the mid-east one the longest (36.78 um). With 99% of the logic power
in the north band the drop rises to 6.30 mV on VDD and 6.66 mV on VSS, so
the result does not hang on the share.

.. table:: Drop at workload power

   ===== ================= ============ ============ ============ ====================================
   Rail  Fed at            Worst drop   Of 1.2 V     Limit        Pin currents
   ===== ================= ============ ============ ============ ====================================
   VDD   pins, die edge    6.08 mV      0.51%        1.6%         40.8 to 42.7 mA, 208 mA in all
   VSS   pins, die edge    6.44 mV      0.54%        1.6%         37.7 to 51.1 mA, 208 mA in all
   VDD   tap squares       4.69 mV      0.39%        1.6%         40.1 to 43.0 mA
   VSS   tap squares       4.83 mV      0.40%        1.6%         40.5 to 43.2 mA
   ===== ================= ============ ============ ============ ====================================

The limit of 1.6% at workload power is the specification's 2% at 1.25
times peak power. The figure rests on the plan's power estimate and on an
even spread of the logic, so it is an estimate. Sign-off repeats the
analysis on the routed layout with the workload's own power, fed at the
same points (``[power]`` of the sign-off configuration), and the supply
electromigration check feeds the same squares.

7. Placement set-up
===================

Global placement aims at a density of 0.60 and is routability-driven. It is
not timing-driven, because that mode removes and resizes buffers, which would
disturb the scan chains stitched right after it. Ports are buffered just
before global placement. The hooks run in the order below.

.. table:: Hooks

   ====================== ========================== ===============================================
   Step                   Hook                       Action
   ====================== ========================== ===============================================
   floorplan              ``scan_replace.tcl``       flip-flops to scan flip-flops, before the grid
   macro placement        ``floorplan.tcl``          SRAMs and halos, then ``pins.tcl``
   tapcell                ``rows.tcl``               rows cut at the halos
   power grid             ``pdn.tcl``, ``taps.tcl``  grid, then the supply pins
   global placement       ``global_place.tcl``       read registers beside their SRAM's data pins
                                                     (``sram_registers.tcl``), scan stitching,
                                                     supply pins of new cells
   detailed placement     ``detail_place.tcl``       supply pins of repair buffers
   ====================== ========================== ===============================================

The flow connects no supply pin of a cell added after the grid, so the two
placement hooks run ``global_connect`` again. The full-size netlist gives
the figures below. The global route was a trial on the detailed placement,
before clock tree synthesis and timing repair. It found no overflow, at the
channel mouths or elsewhere, so no placement blockage is set there.

.. table:: Placement

   ==================================== =====================================
   Item                                 Value
   ==================================== =====================================
   port buffers                         1,205
   cells after global placement         35,173, 53.5% utilization
   repair buffers (fanout, slew, cap)   7,197 in 1,465 nets
   cells after detailed placement       42,154, 54.5% utilization
   legalization displacement            3.3 um average, 235.6 um largest
   trial global route overflow          none
   trial global route usage             Metal2 36.6%, Metal3 35.9%,
                                        Metal4 18.2%, Metal5 18.4%
   trial global route wire length       6.19 m
   ==================================== =====================================

8. Running
==========

``make floorplan`` builds the floorplan through the grid, ``make
global-place`` and ``make place`` carry it through global and detailed
placement, and ``make ir-floorplan`` gives the drop of section 6 and stops
with an error when a rail is over the limit. ``make ir-floorplan-case``
shows that stop, with the logic power raised to 1.5 W
(``tests/cases/ir_floorplan/heavy_logic.tcl``, 51.3 mV on VDD). The results
are under ``build/flow/results/ihp-sg13g2/stch/base``. ``make
floorplan-views`` streams the floorplan database to GDS and writes its
abstract (variant ``floorplan_views``), so that the access check of section
5.5 and the abstract's supply pins can be seen before a routed layout
exists (``make check-tap-access TAP_ACCESS_GDS=...``).

9. Floorplan checks
===================

``flow/check_floorplan.tcl`` holds the placed database
(``3_3_place_gp.odb``) and the flow's settings to the targets below, and
``make check-floorplan`` runs it. It also runs the scan chain check
(``flow/check_scan.tcl``) on the same database and takes its verdict.
``make check-final-layout`` runs the same checks on the hand-off database,
where the utilization must be 63% or less instead. The clock tree, the
repair buffers, hold buffers and antenna diodes add 3 to 4 points to the
starting 53% (56.6% on run 6). The ceiling leaves room for two more
repairs of that size, and global routing of run 6 used only 24% of its
capacity. ``make check-final-layout-case`` adds 0.9 mm2 of flip-flops
(``tests/cases/final_layout/crowded.tcl``) and must fail on utilization.

.. table:: Checked targets

   ============== ==================================================================
   Check          Target
   ============== ==================================================================
   outline        core aspect 2.0 within 1%
   utilization    cells and SRAMs over the core, 53% within 3 points; on the
                  final layout 63% or less
   macros         16 SRAMs, fixed, inside the core, by memory in their column
   orientation    MX, R0, MX, R0 from the north row, nothing else
   columns        outer columns flush with the core edges, channels of 200 um or more
   rows           back-to-back gaps of 2 um or more, H23 95 um, H4 65 um or more
   halo           10 um or more on every side of every SRAM
   keep-out       no cell row, and after legalization no cell, in an SRAM or its halo
   pins           all ports on the north edge, on Metal4, in the committed order,
                  ``core_clk`` within 5 um of the middle
   layers         MAX_ROUTING_LAYER and the database's layers up to Metal5, no
                  supply shape above TopMetal2 (signal wires of the routed
                  database are held to Metal5 by the sign-off routing check)
   grid           every supply pin on VDD or VSS, each rail connected, 150 Via4
                  cuts a rail or more on every SRAM, TM2.bR spacing between
                  every pair of TopMetal2 shapes, in both directions
   taps           five pins a rail on TopMetal2, each drawn as metal of its rail
                  from its tap to a die edge, 9.4 um wide or more, its tap on
                  10 um TopMetal1 with 15 TopVia2 cuts or more, and no
                  TopMetal2 of the other rail within 5 um
   scan           the scan chain check passes
   ============== ==================================================================

Before legalization cells stand between rows, so on ``3_3_place_gp.odb`` the
cells in a halo are only counted and the rails are checked without them.

``make check-floorplan-cases`` shows the checker failing. Each script in
``tests/cases/floorplan`` damages the placed database in memory before the
checks, and the target passes only when every case fails with the finding
that it names, as listed below.

.. table:: Failing cases

   ============================ ==================================== ============
   Case                         Damage                               Finding
   ============================ ==================================== ============
   ``rotated_sram.tcl``         a delay line SRAM of R2 at R180      orientation
   ``south_pin.tcl``            ``core_clk`` on the south edge       pins
   ``thin_halo.tcl``            every halo cut to 2 um               halo
   ``signals_on_topmetal.tcl``  MAX_ROUTING_LAYER set to TopMetal1   layers
   ``missing_tap.tcl``          the mid-west VDD tap removed         taps
   ``uncut_strap.tcl``          the southern VSS strap closed across taps
                                the south-west VDD pin
   ============================ ==================================== ============

10. Repair on the routed database
=================================

The flow's repairs before routing judge wires by global-route estimates,
which on run 6 read 20% less capacitance than the extraction on nets of over
50 fF, and sign-off times the slow corner with the nominal extraction's
capacitance raised by 12% and the fast corner with it lowered by 12%. The
routed block is therefore repaired once more against its own extraction,
scaled in the same way for each corner (``make eco``, ``flow/eco.tcl``).

The repairs before routing read the layer values of ``flow/layer_rc.tcl``,
the upper quartile of the slow extraction per routed micron on release
1.0's base variant (Wimble-STCH flow runs, run 43), and the repair at global
routing runs in passes, each ending with a fresh estimate of the whole
block (``flow/route.tcl``, run 44). The first run of that flow from an empty
build folder stopped in its first pass, with congestion after the
incremental global route (run 48), so the rounds below have not yet run
after it. They are release 1.0's, unchanged.

.. table:: Repair steps

   ==================== =========================================================
   Step                 Action
   ==================== =========================================================
   ports                a ``buf_2`` of its own for every signal port that meets
                        logic directly: the scan ports, which the scan stitching
                        adds after the flow buffers its ports (16 in run 8's
                        sign-off)
   SRAM outputs         a ``buf_4`` at every SRAM output pin loaded past 51 fF,
                        since the pins allow 64 fF and the resizer leaves them
   SRAM read clock      an SRAM whose read paths miss the 0.1 ns setup margin
                        has its read clock pin (``B_CLK``) moved one level up
                        the tree, onto the net that feeds its leaf buffer, where
                        the SRAM then leads its latest read register by 0.25 ns
                        at most (the SRAM clock advance limit is 0.3 ns), the
                        leaf keeps a load and the net above stays within the
                        fanout limit of 8; in run 11 the read clock of
                        ``u_left_memory.g_slot[3]`` led its read registers by
                        0.01 ns and its read paths were the only setup misses.
                        The leaf stage then gives the pin a driver of its own
                        (section 12)
   slew, capacitance    ``repair_design`` with 10% margins
   strengthen           drivers over a limit by the extraction, or within 5% of
                        it, are upsized, or buffered where the kit has no larger
                        cell; clock tree cells are left alone. Run 11's
                        sign-off found two flop outputs 1% over their
                        capacitance limit after the last round's rerouting
   setup                ``repair_timing -setup`` with a 0.1 ns margin
   hold                 ``repair_timing -hold`` with a 0.05 ns margin, and 0.4 ns
                        more clock uncertainty at SRAM clock pins for this step
                        only
   placement            only new and changed cells are legalized
   routing              global routing with the flow's layer settings and
                        antenna repair, detailed routing, up to three antenna
                        rounds, fill
   ==================== =========================================================

The repair runs in four rounds (``make eco``). Round one (variant
``eco1``) reads the base layout and routes the block again from global
routing. Rerouting moves the clock trunk's wiring: on run 7 it moved clock
arrivals by up to 0.24 ns and took 0.36 ns from the hold slack at an SRAM
input, whose hold time is near 1 ns at the slow corner, which sets the SRAM
hold margin. A fresh global route also moves nets that the repair did not
touch, and on run 8 this left setup at -0.915 ns and 103 slew and 54
capacitance misses at sign-off, where the repair's own estimate had been
-0.352 ns and none.

Rounds two (``eco2``), three (``eco3``) and four (``eco``, the hand-off) each read the round
before with its own extraction, scaled as above. The flow's extraction so
scaled gave run 8's sign-off figures exactly (-0.915 ns, TNS -8.59 ns,
103 and 54 misses). These rounds differ from round one in three ways:

.. table:: Later repair rounds

   ==================== =========================================================
   Step                 Difference from round one
   ==================== =========================================================
   resizing             no register or clock gate master is offered to the
                        resizer, since a resized register reroutes its leaf
                        clock net (run 10: 16 upsized read registers left hold
                        misses of up to 0.07 ns); buffer removal is off, since
                        the incremental router stopped on a merged route
                        (GRT-0703)
   global routing       incremental: the database's guides are kept, and only
                        the nets of new, moved or resized cells, or whose pins
                        changed, get new guides
   detailed routing     every signal net is routed afresh along its guides;
                        routing over the kept wires (run 10) left 327 clock
                        nets open and 556 minimum-area shapes that the router
                        did not report, which sign-off found
   ==================== =========================================================

The final round four adds five steps that the earlier rounds leave out.
Rounds one to three judge the nets that they change by placement estimates
with the platform's nominal wire values, which read the long nets of this
block 20% shorter than routed and leave out the corner's 12%. On run 12,
round three read its worst path as -0.069 ns and the routed result missed by
0.123 ns. Two fourth rounds run on earlier layouts lost up to 0.34 ns of
recovery slack on the core reset tree by rerouting alone.

.. table:: Final round

   ==================== =========================================================
   Step                 Action
   ==================== =========================================================
   calibration          each corner's signal wire values are set to the
                        platform's times the ratio of extracted to estimated
                        wire capacitance over the signal nets of more than
                        10 fF (run 12's round three: 1.343 at slow and 1.055
                        at fast), before any repair
   SRAM inputs          every SRAM input whose slew by the extraction is over
                        85% of its limit gets a ``buf_4`` of its own beside the
                        pin, since one net often feeds the same pin of several
                        SRAMs and rerouting moves the slew at its far end (run
                        14: an address pin at 96% came out at 118% after its
                        driver was upsized)
   reset tree           every buffer and inverter of the core and ring reset
                        trees, and every gate within two levels of the
                        synchronizers, whose output slew at slow is over
                        0.5 ns is upsized to at least twice its drive
   slow drivers         after setup repair, every driver with an output slew
                        over 1.0 ns at slow on a path within 0.3 ns of a
                        setup miss is upsized, or buffered by a ``buf_8``
                        where the kit has no larger cell, since its delay
                        follows its load and rerouting moves that load (run
                        13: a ``nand3_1`` at 1.97 ns left a -0.088 ns miss
                        that the round had read at +0.026 ns)
   useful skew          after setup repair, the capture register of a path
                        that still misses the setup margin gets one or two
                        ``buf_4`` in its own clock branch, where the paths
                        from the register keep the margin plus 0.2 ns, the
                        hold, scan and removal checks at its inputs keep the
                        hold margin, and its clock stays within 0.5 ns of the
                        tree's earliest clock pin and under 2.9 ns (one
                        buffer where two would pass that and one clears the
                        miss); the leaf net above takes the double width
                        rule; setup repair then runs again
   ==================== =========================================================

11. Fill
========

Metal and Activ fill are added to the hand-off GDS alone (``make fill``,
``flow/fill/fill.py``), in the top cell, on the kit's filler datatype. The
database holds no fill, so the extraction and the timing that sign-off reads
do not include the fill's coupling capacitance (see the end of this section). Each layer is cut into pieces
of 1 to 4.58 um, 0.42 um apart, over the area that is free of its keep-outs,
as listed below.

.. table:: Fill rules

   ============ ================================================================
   Layer        Where fill goes
   ============ ================================================================
   Metal1       over filler cells only, 0.42 um from drawn metal
   Metal2, 3, 5 0.6 um from drawn metal, pins and via pads, off the SRAMs
   Metal4       1.0 um from drawn metal, off the SRAMs, whose supply pins run
                on Metal4
   Metal1 to 4  3.0 um from critical wires on the same layer and 2.0 um from
                those on the two layers above and below
   Metal5       2.0 um from critical wires on Metal5 and 1.0 um from those on
                Metal3 and Metal4
   Activ        outside every cell and SRAM outline, at the kit's spacing to
                Activ, Cont, GatPoly, NWell, nBuLay and the transistor marker
   GatPoly      none, since the cells alone give 19.4% against the kit's 15%
   ============ ================================================================

Critical wires are those of every net on a setup path at slow (extraction
raised by 12%) within 0.8 ns of a miss, up to 50 paths an endpoint, and of
the clock nets from the root to the registers and SRAMs at both ends of
those paths (``flow/fill/critical_wires.tcl``; on run 15's layout 2,426
paths, 1,860 nets and 14,523 wire segments). The clearances above the kit's
0.42 um keep the coupling to signal wires down and still leave every 800 um
window over the kit's minimum. The table
below gives the global densities that the kit's density rules print for run
15's layout, without fill (the rules run alone on its GDS) and with fill
(sign-off's density check, run 18, and run 21 after the trunk stage).

.. table:: Global density of run 15's layout

   ========== =========== ========== ========== ============
   Layer      Without     Run 18     Run 21     Kit's range
   ========== =========== ========== ========== ============
   Activ      31.41%      35.04%     35.04%     35 to 55%
   GatPoly    19.43%      19.43%     19.43%     15% at least
   Metal1     26.29%      41.79%     41.04%     35 to 60%
   Metal2     20.93%      41.73%     40.49%     35 to 60%
   Metal3     24.34%      45.50%     44.39%     35 to 60%
   Metal4     22.05%      42.40%     40.96%     35 to 60%
   Metal5     10.09%      40.41%     40.41%     35 to 60%
   ========== =========== ========== ========== ============

Runs 22 and 33, with the two-pass trunk stage (and in run 33 the leaf
stage), gave the same densities to the hundredth of a point. Activ meets its minimum by 0.04 points. About 2.4 mm2 of the rows are filler
cells with almost no Activ, and only 0.31 mm2 of the core lies outside every
cell outline, so a change to the rows or the border can take it under 35%.
The cure is more Activ in the rows, such as decap cells placed before
detailed routing, which needs a new routed database. The lowest metal
windows lie over the SRAMs, which take no fill. The kit's rules report only
windows that fail and found none in runs 17, 18, 19 and 21; an estimate
outside the flow in the same 800 um windows put the lowest of run 17's fill,
without the critical wire clearance, at 27.9% (Metal2) and 28.2% (Metal5),
against the kit's 25%. With 3.0 / 2.0 um on Metal5 as well (run 20), three
Metal5 windows over the SRAMs fell under 25% (M5Fil.h), which is why Metal5
keeps the smaller clearances. The windows of runs 18 to 21 were not
estimated.

The extraction cannot model floating fill. ``make fill-timing`` bounds its
effect instead: it extracts the hand-off database once without fill and once
with the fill tied to ground, scales both by the slow corner's 12%, and
times the register and SRAM endpoints at slow. Without fill it gives the
sign-off figure (+0.042 ns). The table below gives the worst setup slack with
the fill grounded, on run 15's layout (runs 17 and 18) and on the same layout
after the trunk stage (runs 19 to 21).

.. table:: Setup at slow with the fill tied to ground

   =================================== ============ ================================
   Fill                                Worst slack  Endpoint
   =================================== ============ ================================
   none                                +0.042 ns    ``u_right_memory.g_slot[2]``
                                                    read register
   without the critical wire clearance -0.197 ns    ``u_match.compare_tag_error[7]``
   (run 17)
   2.0 / 1.0 um from critical wires    -0.003 ns    ``u_match.compare_tag_error[7]``
   (run 18; run 19: -0.004 ns)
   3.0 / 2.0 um on Metal1 to 4,        +0.009 ns    ``u_match.compare_tag_error[7]``
   2.0 / 1.0 um on Metal5 (run 21)
   =================================== ============ ================================

Runs 22 and 33 gave the same bound, +0.009 ns. Floating fill couples less than
grounded fill, so with run 21's clearances the fill costs at most 0.033 ns
of setup at slow and setup with fill is met
by this bound. The bound rests on the flow's extraction rules, which model
the grounded fill as any other grounded metal; no tool here extracts
floating fill.

12. Clock trunks at the pins
============================

The clock tree's nets above the leaf drivers carry the rule
``clock_double_width`` (0.40 um on Metal2 to Metal5, twice the minimum). The
detailed router narrows such a wire to the minimum width within a few tracks
of every instance pin that it reaches (a pin taper), and adds minimum-width
patches beside via pads for the minimum area. This OpenROAD has no switch
that stops the taper. The trunk stage (``make trunk``, variant ``trunk``)
widens both on the leaf stage's database as a metal-only change, and the
flow's final report then extracts and streams the GDS again.

An SRAM clock pin is a square of 0.26 um on Metal2 at the macro's edge, with
its neighbouring pins 0.51 um away and obstructions between them, so no wire
twice the minimum width can reach it. The SRAM clock pins must therefore hang
on leaf nets. The repair's read clock step (section 10) moves a late read
clock pin one level up the tree, onto a net that also feeds tree buffers,
which makes that net a trunk. The leaf stage (``make leaf``, variant
``leaf``, ``flow/sram_leaves.tcl``) gives each SRAM clock pin that is left on
a trunk net a driver of its own: a copy of the pin's present driver, fed
from the net ahead of it, placed beside the original and legalized with
every other cell locked. The pin keeps about its arrival, and the net ahead
gains one load. Where that net already has 8 loads (the fanout limit), the
copy is fed from the pin's own net, one buffer later. Copies further up the
tree would load a tap's net, and every register below that tap would be
clocked later, which moves other SRAMs' clock advance (runs 27 and 29:
0.304 ns against the limit of 0.3 ns). The changed nets are routed in
a session of their own with every other wire held as special wiring
(``flow/route_held.tcl``), as in the trunk stage below, and their wires are
laid into the edited database by name, with their non-default rule
(``flow/splice_wires.tcl``). The stage stops on a router marker, an antenna
violation or an unrouted net.

Each tapered segment and each narrow patch gets the first choice below that
keeps the kit's Metal(n) rules for space and notch (Mn.b, 0.21 um), space to
a wide line over a parallel run of more than 1 um (Mn.e, 0.24 um) and width
(Mn.a). ``flow/widen_tapers.py`` checks each choice with KLayout's library on
every shape within 2 um, the widenings already made, SRAM pin and
obstruction shapes and port shapes included. A choice must also leave every
minimum-width patch it adds inside the net's metal that is twice the minimum
wide, as the trunk width check wants.

.. table:: Widening choices, in the order tried

   ============ ==============================================================
   Choice       Metal
   ============ ==============================================================
   inside       the shape already lies in wide metal of its net and stays
   centred      the segment takes the rule's width about its centre line; its
                end extensions stay as they were; a patch grows to 0.40 um
                about its centre
   one-sided    a minimum-width patch beside the segment, on the side that is
                free, makes the metal 0.40 um wide; a patch grows from one
                long edge
   bridged      either of the above, with metal of the net that closes a
                notch under 0.21 um to the net's own wiring
   block        the centred widening and its bridges filled to one rectangle
                at least 0.40 um both ways
   stepped      a minimum-width patch on one side of a straight segment from
                one end to a point, and on the other side from there on, the
                two overlapping by 0.20 um, where a different neighbour
                stands close at each end
   cut short    a new point splits a straight segment; a 0.40 um patch covers
                it from the far end to that point, as far as it can reach, and
                the part at the pin keeps its taper
   kept         nothing fits: the taper stays
   ============ ==============================================================

The stage runs in two passes with a routing step between them
(``flow/trunk_clear.tcl``). The first pass also lists each widening that
would fit if the signal wires beside it were taken away (a target, in
``trunk/widen_first/targets.txt``), with those nets. On the routed database
the detailed router takes up every net again, not only the few that were
unrouted (run record, trunk widths), so the routing step works on the first
pass's DEF in a session of its own. Every other net becomes special wiring,
which the routers keep and route around, the targets are added to their
trunk nets, and only the listed nets are routed again. Where the router
leaves a marker, the next round also moves the signal net beside the moved
one, or gives up the target when the moved net meets an SRAM, a pin, a
supply or a trunk net, or breaks an antenna ratio; the stage allows four
rounds. The second pass lays the new wires into the first pass's database by
name, checks their antenna ratios again and widens once more. Only there is
a segment cut short, because a cut leaves a taper that a moved wire might
have spared.

The project's trunk width check (``make check-trunk-width``,
``flow/checks/trunk_width.tcl`` and ``trunk_width.py``) reads each path
segment of a trunk net at its path's width across its direction, and each
patch at its smaller side. A shape narrower than twice the minimum passes
only where it lies inside the part of the net's merged metal that is at
least that wide (the kit deck's way of finding wide metal).

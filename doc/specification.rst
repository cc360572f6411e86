.. ============================================================================
.. specification.rst : block specification, floorplan and clocking
.. ============================================================================

===============================
Wimble-STCH block specification
===============================

1. Design
=========

Wimble-STCH is the module-boundary stitcher of an endcap calorimeter trigger
concentrator. The concentrator reads out three detector modules per 25 ns
bunch crossing, one module record per core cycle, so the core clock
``core_clk`` runs at three times the 40.08 MHz bunch clock, 120.24 MHz
(8.3167 ns). The chip has one stitcher, so this block is the full size.

A record holds up to eight selected trigger cells in address order, each a
12-bit address and a 7-bit floating-point energy. Cells on a module edge are
split with the neighbouring concentrators. The block sends this module's
boundary cells to the left and right partners, receives their halves already
relabeled to this module's addresses, adds matched energies, and merges
everything into one address-ordered record of up to 16 cells per cycle.

The block is one flat level, ``stch``, in IHP SG13G2. It holds 16 two-port
SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist``, 512 x 32) and about 32,000
standard cells. Ports, word formats, registers and the outcome of every case
that the ports can see are given in the Wimble-STCH interface specification.

2. Targets
==========

The block is signed off against the targets below. The locked sign-off limits
hold the same figures.

.. table:: Targets

   ======================== ==========================================================
   Item                     Target
   ======================== ==========================================================
   Core clock               120.24 MHz (8.3167 ns), uncertainty 250 ps setup, 50 ps hold
   Ring clock               20 MHz (50 ns), asynchronous, uncertainty 1.5 ns setup
   Shift mode               25 MHz (40 ns) on both clocks
   Setup                    closed at slow_1p08V_125C with 5% OCV
   Hold                     closed at slow and fast corners
   Input delay              3.3 ns local, 4.2 ns partner, 20 ns ring
   Output delay             3.7 ns stitched, 4.2 ns partner
   Port environment         driven by sg13g2_buf_4, loaded with 10 fF
   Throughput               one record per cycle, sustained
   Latency                  3D + 12 cycles, D from 1 to 160 crossings
   Outline                  2:1 rectangle, 53% starting utilization
   Signal layers            Metal1 to Metal5
   Static IR drop           2% per rail at 1.25 times peak power
   Supply electromigration  50% of the technology LEF's DC limits at 1.25 times peak
   Clock insertion, skew    at most 3.0 ns and 0.6 ns
   Clock trunk width        twice minimum or more above the leaf drivers
   Memory BIST              passes on all 16 SRAMs on the final netlist
   ======================== ==========================================================

3. Data path
============

3.1 Units
---------

A record takes one path through the units below, and every register stage
holds one record. The register counts are the plan's estimates.

.. table:: Units

   ================ ==================================================================== =========
   Unit             Function                                                             Registers
   ================ ==================================================================== =========
   ingress          port registers, energy decode, empty and absent word forms           520
   edge select      window test, first four per side, relabel, four-cell sort, output    800
   delay line       eight SRAMs, one per local slot, staging and capture registers       520
   partner queues   four SRAMs per side, staging and capture registers                   520
   match            tag check, 8 x 8 address compare, saturating add, drop, compaction   1,100
   merge            partner merge (3 levels), then local merge (4 levels)                3,700
   egress           slot limit, lost-cell count, stitched output register                530
   ring and control ring node, registers, clock-domain transfers, priming, counters      600
   memory BIST      March C- controller and a compare collar per SRAM                    400
   ================ ==================================================================== =========

3.2 Pipeline
------------

The local input and both partner inputs pass two register stages, the port
register and the staging register beside the SRAM, before the SRAM write. A
9-bit record index advances on every core cycle after reset and is taken at
the write. The read path from the SRAM read to the output port has the
stages below.

.. table:: Read pipeline

   ====== ====================================================================
   Edge   Stage
   ====== ====================================================================
   0      read address sampled by all 16 SRAMs
   1      read data captured beside each SRAM
   2      transport to the north band, tag check, 64 address compares
   3      match selection, removal of matched partner cells, compaction,
          tag-error count
   4-6    merge of the left and right partner lists; saturating add into the
          local cells at 4
   7-10   merge of the partner list with the local list
   11     slot limit, lost-cell count, stitched output register
   ====== ====================================================================

The local record is read 3D - 1 cycles after its write. The latency from the
local port to the stitched port is therefore 2 + (3D - 1) + 11 = 3D + 12
cycles, from 15 cycles at D = 1 to 492 cycles at D = 160. The specification
allows 12 cycles from the queue read to the output, and the design spends 11.

3.3 Merge order
---------------

An odd-even merge is not stable on equal keys. Each cell therefore carries
its source (0 local, 1 left, 2 right) through the network, and the compare
key is {empty, address, source}. Empty cells take part in no compare and no
count. The ``MERGE_SLOTS`` parameter sets how many output slots the merge
computes. It is 16, which is also the largest record (8 + 4 + 4), so the
slot limit never drops a cell in this implementation.

3.4 Boundary cells
------------------

Each side has a window of addresses and a relabel map, set over the ring. The
first four boundary cells of a side in slot order are relabeled as
((address XOR FLIP) + OFFSET) modulo 4096 and sorted by a four-input network
of five compare-exchanges in three levels. Relabeling is one-to-one, so the
sorted addresses are unique. The three modules of a concentrator share one
cell numbering, so one window and one map per side serve all of them, and no
module number is needed.

4. Memories and alignment
=========================

4.1 Sizing
----------

The eight delay-line SRAMs hold one local slot each, and the two partner
queues hold four SRAMs each, one per partner slot. Each word is a linear
word: an address, an 18-bit energy and a 2-bit crossing tag.

The local record is written at index I and read at index I - (3D - 1). The
read distance is between 2 and 479 cycles. It is less than the 512 words, so
no word is overwritten before it is read, and at least 2, so no word is read
in the cycle it is written.

4.2 Partner lag
---------------

Each partner side has a lag L, the number of cycles by which its records trail
the local records of the same crossing and module at the ports. Every word,
local or partner, is written at the current index, so no write depends on a
setting. The local word is read at I - (3D - 1) and the partner word at
I - (3D - 1) + L. The partner word for the local record written at cycle w is
written at cycle w + L and read at cycle w + 3D - 1, so it is in place in time
when L <= 3D - 2. A larger lag is a configuration error; that side is then
ignored and flagged. Applying the lag at the read keeps a change of lag from
reaching the write addresses two stages later than the read addresses.

4.3 Absent records
------------------

A cycle without a valid local record writes eight empty words whose address
is 0xFFF. Present records store their empty words with address 0, so the
marker in slot 0 tells the match stage that the local record was absent, and
the record tag is then taken from the first partner record that is present.
Partner inputs use the same marker. Words are written on every cycle, so no
stale entry survives a lap of the index.

4.4 Priming
-----------

After a core reset, a change of D or a lag, and around BIST, the stitched
output stays invalid until every word that will be read has been written
since the event. A counter restarts at the event, and a read is marked valid
once the counter has reached 3D - 2 reads after the first read under the new
settings. Reads already under way leave valid, so after a change the first new
record leaves 3D - 1 cycles after the last old one, and no record leaves twice.

4.5 SRAM interface
------------------

Each SRAM writes through port A and reads through port B. ``A_DLY`` and
``B_DLY`` are tied to 1 and the bit masks to all ones, as the SRAM datasheet
requires. The functional and BIST enables of a port are held at 0 for one
cycle on each side of a change of its ``BIST_EN``. The SRAM's hold time on its
inputs is about 1.0 ns at the slow corner and 0.4 ns at the fast corner, more
than a staging register beside the pin gives. The staging registers launch
on the rising edge of ``core_clk``, and hold is met with delay cells inserted
by hold repair, which are counted in the cell budget.

5. Clocks, resets and test
==========================

5.1 Clocks
----------

Two clocks enter the block. ``core_clk`` clocks the data path, the core side
of the control and the BIST. ``ring_clk`` clocks the register ring and the
ring side of the clock-domain transfers. The two are asynchronous. In shift
mode both run at 25 MHz.

5.2 Clock-domain transfers
--------------------------

Settings live in the ring domain and reach the core as a held snapshot under
a request and acknowledge handshake. The transfer runs continuously, each
round starting when the last one completes, and restarts by itself after
either reset. The holding registers have no reset, so a reset in mid-transfer
never leaves a mixture of old and new settings. Status and counters return
the same way. Request and acknowledge cross through two-stage synchronizers,
and the held buses are loaded under an enable that follows from the
synchronized request.

5.3 Resets
----------

Both resets assert asynchronously and release through a two-stage
synchronizer in their own domain. In ``test_mode`` the synchronizers are
bypassed. The interface specification gives what each reset does alone, its
minimum length, and the first access after it.

5.4 Test
--------

Every register is scanned. There are 16 chains, 15 on ``core_clk`` and one on
``ring_clk``, stitched by location and never mixing clocks. Register banks
with a load enable are clock gated by ``sg13g2_slgcp_1`` behind a wrapper, and
``scan_en`` opens the gates in shift. The BIST controller runs on
``core_clk`` and starts from a ring register.

6. Floorplan
============

6.1 Outline
-----------

The outline is a 2:1 rectangle sized for 53% utilization, macros included.
The plan's estimate, before the first synthesis, is given below. The final
size follows the synthesized netlist and is given in the Wimble-STCH
floorplan and power grid description.

.. table:: Outline estimate

   ================================ ==============
   Item                             Area
   ================================ ==============
   16 SRAMs at 150,650 um2          2.41 mm2
   8,870 scanned registers at 63.5  0.56 mm2
   other cells at 10 um2            0.22 mm2
   total                            3.19 mm2
   core at 53%                      6.0 mm2
   2:1 core                         3,470 x 1,735 um
   ================================ ==============

6.2 Macro placement
-------------------

The SRAMs stand in four columns of four, flush with the west and east core
edges, with vertical channels of about 240 um between the columns
(3,470 um less 4 x 685.49 um, shared by three channels). Column 1 holds the
left queue and column 4 the right queue, under their own link pins. Columns
2 and 3 hold the delay line. SRAMs are never rotated, because their supply
pins run upright on Metal4.

Rows pair up so that pin edges face a channel, as listed below. Rows that
stand back to back keep a gap of at least 2 um, because the SRAM's Metal2 and
NWell shapes reach within 0.03 um of its top edge. Every macro edge keeps a
placement halo.

.. table:: Rows

   ================= =========== ================================= ===========
   Row, from north   Orientation Pin edge faces                    Height
   ================= =========== ================================= ===========
   north band                    ports and the logic               about 680 um
   R1                MX          north band                        219.77 um
   gap                                                             2 um
   R2                R0          channel H23                       219.77 um
   H23                           staging, capture, BIST collars    about 100 um
   R3                MX          channel H23                       219.77 um
   gap                                                             2 um
   R4                R0          channel H4                        219.77 um
   H4                            staging, capture, BIST collars    about 70 um
   ================= =========== ================================= ===========

6.3 Routing
-----------

The SRAMs block Metal1 to Metal4. Over them only Metal5 is free for signals,
and it runs east-west. The north-south traffic of rows 2 to 4, about 800
signals, uses Metal2 and Metal4 in the vertical channels, about 830 tracks
against 300 signals in the busiest one. Metal5 over the SRAMs is mostly
given to the grid.

6.4 Pins
--------

Every port is on the north edge, 1,342 pins, west to east in this order: left
partner output and input, local input, clocks, resets, ring and test ports,
stitched output, right partner input and output. Each slot's 32 bits are
adjacent. ``core_clk`` sits as near the middle of the edge as this order
allows. The pin order file is generated slot by slot and is frozen at RTL
freeze.

7. Power
========

7.1 Current
-----------

At the typical corner each SRAM takes 42.3 pJ per write and 36.0 pJ per read.
At full occupancy every SRAM reads and writes each cycle.

.. table:: Peak current estimate

   ==================================== ===========
   Item                                 Value
   ==================================== ===========
   SRAM, 78.3 pJ x 120.24 MHz x 16      150.6 mW
   logic, estimate                      100 mW
   total at 1.2 V                       about 210 mA a rail
   at 1.25 times peak                   about 260 mA a rail
   ==================================== ===========

7.2 Grid
--------

The grid uses Metal1 rails, horizontal Metal5 straps over the SRAM rows onto
their Metal4 supply pins, vertical TopMetal1 straps over the whole core, and
horizontal TopMetal2 chip straps. The north band, which holds most of the
logic farthest from the taps, gets horizontal supply metal above Metal1 and
TopMetal1 at about 30% per rail.

Each rail is fed at five taps, three on the south edge and one each mid-east
and mid-west. The taps do not share the current evenly, and the mid-east and
mid-west taps carry up to 70 mA in a sheet model. Each tap is therefore sized
for 75 mA at half the technology LEF's DC limits, as derived below.

.. table:: Tap sizing at 75 mA

   ============ ==================== ================ ===============
   Layer        LEF limit            Half the limit   Needed
   ============ ==================== ================ ===============
   TopMetal2    16 mA/um             8 mA/um          9.4 um
   TopVia2      10 mA a cut          5 mA a cut       15 cuts
   TopMetal1    15 mA/um             7.5 mA/um        10 um
   ============ ==================== ================ ===============

Each SRAM draws about 9.8 mA a rail at 1.25 times peak. Via4 carries 0.4 mA a
cut, so 49 cuts a rail meet half the limit. About 150 cuts a rail are used,
sized for drop and not only for current. TopMetal2 wider than 5 um keeps 5 um
from a parallel neighbour over 50 um (the kit's TM2.bR).

7.3 Drop
--------

The specification allows 2% per rail at 1.25 times peak power, which is 1.6%
(19.2 mV) at workload power. The five-source analysis is run on the floorplan
before placement and again at sign-off, fed only at the taps.

8. Clock distribution
=====================

``core_clk`` enters near the middle of the north edge. A trunk runs east-west
through the band, with drops down the vertical channels to H23 and H4. Every
clock net above the leaf drivers is routed at twice minimum width or more, to
the same reliability rule as the supply. Leaves drive at most 8 loads, the
Liberty fanout limit. The targets are 3.0 ns insertion and 0.6 ns skew at
every corner. The SRAM read path is the critical one, so SRAM clock pins may
arrive early against their capture registers, by no more than 0.3 ns.
Every SRAM clock pin hangs on a leaf net, because the macro's pin pitch
leaves no room for a wire twice the minimum width.
``ring_clk`` has its own small tree in the band.

The estimated insertion at the slow corner is 2.1 to 2.6 ns: a path of
about 2.5 mm from the port to the farthest SRAM channel at H4, buffered about
every 200 um.

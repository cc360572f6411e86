.. ============================================================================
.. interface.rst : ports, formats and registers of the stitcher
.. ============================================================================

===================================
Wimble-STCH interface specification
===================================

1. Overview
===========

Wimble-STCH stitches the module records of an endcap calorimeter trigger
concentrator. It takes one local module record per core cycle, sends the
record's boundary cells to the left and right partner concentrators, receives
their halves of the cells on the shared edges, adds matched energies, and
emits one address-ordered record of up to 16 cells per cycle. The core clock
``core_clk`` runs at 120.24 MHz (8.3167 ns), three records per 25 ns bunch
crossing. Configuration and status travel over a byte-wide register ring on
``ring_clk`` (20 MHz), which is asynchronous to the core.

Every stream is qualified by a valid bit and has no back-pressure. The block
accepts one record per cycle on every input and emits one per cycle on every
output, sustained.

This document states what is seen at the ports and registers. The pipeline,
memories, floorplan and clocking are described in the Wimble-STCH block
specification.

2. Ports
========

All ports are on the north edge. The table below lists them in pin order from
west to east. Every data port is sampled or driven at the rising edge of its
clock.

.. table:: Ports

   ==================== ===== ===== ========= ================================================
   Port                 Width Dir   Clock     Function
   ==================== ===== ===== ========= ================================================
   ``left_out_valid``   1     out   core_clk  boundary record to the left partner is valid
   ``left_out_data``    128   out   core_clk  four linear words, slot k in bits 32k+31:32k
   ``left_in_valid``    1     in    core_clk  record from the left partner is valid
   ``left_in_data``     128   in    core_clk  four linear words, already relabeled
   ``local_valid``      1     in    core_clk  local module record is valid
   ``local_data``       256   in    core_clk  eight local input words
   ``core_clk``         1     in              core clock, 8.3167 ns
   ``ring_clk``         1     in              ring clock, 50 ns, asynchronous to the core
   ``core_rst_n``       1     in    async     core reset, active low
   ``ring_rst_n``       1     in    async     ring reset, active low
   ``ring_in_valid``    1     in    ring_clk  ring byte is valid
   ``ring_in_data``     8     in    ring_clk  ring byte
   ``ring_out_valid``   1     out   ring_clk  forwarded ring byte is valid
   ``ring_out_data``    8     out   ring_clk  forwarded ring byte
   ``test_mode``        1     in    static    test mode, 0 in operation
   ``scan_en``          1     in    static    scan shift enable, 0 in operation
   ``scan_in``          16    in    shift     scan chain inputs
   ``scan_out``         16    out   shift     scan chain outputs
   ``stitch_valid``     1     out   core_clk  stitched record is valid
   ``stitch_data``      512   out   core_clk  sixteen linear words
   ``right_in_valid``   1     in    core_clk  record from the right partner is valid
   ``right_in_data``    128   in    core_clk  four linear words, already relabeled
   ``right_out_valid``  1     out   core_clk  boundary record to the right partner is valid
   ``right_out_data``   128   out   core_clk  four linear words
   ==================== ===== ===== ========= ================================================

Scan chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``ring_clk``.
When an output's valid bit is low, its data bits are all zero.

3. Word formats
===============

3.1 Local input word
--------------------

Each of the eight local slots carries one trigger cell in the format below.
Slot k occupies ``local_data[32k+31:32k]``.

.. table:: Local input word

   ====== ============ =====================================================
   Bits   Field        Meaning
   ====== ============ =====================================================
   11:0   address      trigger-cell address in this module
   14:12  mantissa     energy code, mantissa m
   18:15  exponent     energy code, exponent e
   29:19  reserved     ignored
   31:30  tag          crossing number modulo 4
   ====== ============ =====================================================

A cell whose 7-bit code is zero is empty. The code decodes to the linear
energy m when e is 0, and to (8 + m) shifted left by e - 1 otherwise. The
largest code (e = 15, m = 7) gives 245,760.

The tag of slot 0 is the record's tag, whether slot 0 is empty or not. The tag
bits of the other slots are ignored.

3.2 Linear word
---------------

Partner inputs, partner outputs and the stitched output use the linear word
below.

.. table:: Linear word

   ====== ========= =======================================================
   Bits   Field     Meaning
   ====== ========= =======================================================
   11:0   address   trigger-cell address in this module's numbering
   29:12  energy    18-bit linear energy, 0 for an empty word
   31:30  tag       crossing number modulo 4
   ====== ========= =======================================================

A word whose energy is zero is empty. Every empty word that the block sends
has address 0 and carries the record's tag. An empty word received from a
partner may carry any address, which is ignored.

3.3 Record contract
-------------------

The valid cells of an incoming record, local or partner, occupy the lowest
slots in strictly increasing address order. Every word of a partner record
carries that record's tag. Section 8 gives the outcome for records that break
this contract.

4. Record flow
==============

4.1 Alignment
-------------

A local record sampled at rising edge n of ``core_clk`` appears at the
stitched output after rising edge n + 3D + 12, where D is the alignment delay
in crossings (register ``DELAY``, 1 to 160). A cycle in which ``local_valid``
is low is an absent local record, which takes the same path.

Each partner side has a lag L in cycles (registers ``LEFT_LAG`` and
``RIGHT_LAG``). The partner record sampled at edge n + L on that side is
stitched with the local record sampled at edge n. A lag is legal when
L <= 3D - 2. A side with an illegal lag is ignored, as if every one of its
records were absent, and its flag in ``STATUS`` is set.

4.2 Record tag
--------------

The tag of a stitched record is, in order of precedence, the tag of the local
record, the tag of the left partner record, or the tag of the right partner
record, taking the first that is present (valid and on a side with a legal
lag). A partner record's tag is the tag of its slot 0. With none present the
tag is 0. Every word of the stitched record,
empty ones included, carries that tag.

4.3 Matching
------------

A non-empty partner word whose tag differs from the record's tag is ignored
and counted in ``TAG_ERRORS_LEFT`` or ``TAG_ERRORS_RIGHT``. Empty words are
never checked or counted.

Each remaining non-empty partner cell is compared by address with every
non-empty local cell. On a match the partner energy is added to the local
cell and the partner cell is dropped. Additions saturate at 262,143. When a
left and a right cell both match one local cell, both energies are added.

4.4 Merge and slot limit
------------------------

The stitched record holds every local cell and every unmatched partner cell,
in increasing address order. Cells with equal addresses can come only from
both partner sides, and then the left cell comes first. The cells fill the
lowest slots and the remaining slots hold empty words.

The merge computes ``MERGE_SLOTS`` output slots (16 in this implementation).
When a record has more non-empty cells than that, the cells with the highest
addresses are lost, each lost cell is counted in ``LOST_CELLS``, and the slots
at and above ``MERGE_SLOTS`` are empty. With ``MERGE_SLOTS`` at 16 no cell can
be lost, since a record holds at most 8 + 4 + 4 cells.

4.5 Boundary cells and partner outputs
--------------------------------------

A non-empty local cell is a boundary cell of a side when its address lies in
that side's window, LOW <= address <= HIGH (registers ``LEFT_LOW`` and
``LEFT_HIGH``, ``RIGHT_LOW`` and ``RIGHT_HIGH``). A window with LOW greater
than HIGH is empty. A cell can lie in both windows. The same windows and
relabeling serve all three modules that the concentrator reads out, because
the modules share one cell numbering.

The first four boundary cells of a side, in slot order, are sent to that
side's partner. Further boundary cells of the record are not sent and each is
counted in ``OVERFLOW_LEFT`` or ``OVERFLOW_RIGHT``.

A sent cell is relabeled to the partner's numbering as

   address' = ((address XOR FLIP) + OFFSET) modulo 4096

with that side's ``FLIP`` and ``OFFSET`` registers. Its energy is the decoded
linear energy and its tag the record's tag. The relabeled cells are sent in
increasing order of their new addresses in the lowest slots, and the other
slots hold empty words with the record's tag. Relabeling is one-to-one, so no
two sent cells share an address.

A local record sampled at rising edge n appears on ``left_out_*`` and
``right_out_*`` after rising edge n + 6. The partner outputs follow
``local_valid`` alone. They do not depend on priming, on BIST or on the
partner inputs, but they stay invalid until the first settings have been
loaded after a core reset (section 6.1).

4.6 Priming
-----------

The stitched output is valid on every cycle once it is primed, including
cycles whose local record was absent; such a record holds only the surviving
partner cells. The output is not primed after a core reset, during and after
BIST, and after a change of D or of a lag, until every memory word that will
be read has been written again under the settings in force.

Priming restarts at an internal event: the first settings load after a core
reset, a load that changes ``DELAY``, ``LEFT_LAG`` or ``RIGHT_LAG``, the start
of BIST and the end of BIST. Records already read from the delay line under
the old settings still leave the block valid. After a change of D or a lag,
the first record under the new settings leaves exactly 3D - 1 cycles after the
last record under the old ones, D being the new delay, and the stitched output
is invalid in between. No local record leaves twice, and the local records
sampled in the gap are not output. After BIST and after the first load, the
output becomes valid within 3D + 14 cycles of the event. Every record that
leaves with ``stitch_valid`` high is correct for the settings under which it
was read.

5. Register ring
================

5.1 Frames
----------

The ring carries frames of four bytes. A byte is part of a frame when
``ring_in_valid`` is high at the sampling edge. Bytes of one frame need not
arrive on consecutive cycles. The frame's byte count restarts after a ring
reset.

.. table:: Frame bytes

   ====== =============================================================
   Byte   Contents
   ====== =============================================================
   0      bits 7:6 operation, bits 5:0 hop count
   1      register address
   2      data bits 15:8
   3      data bits 7:0
   ====== =============================================================

The operation codes are 0 (idle), 1 (write), 2 (read) and 3 (reply). A write
or read frame whose hop count is zero is executed by this block and forwarded
as a reply, with byte 0 set to 0xC0. A read reply carries the register's value
in bytes 2 and 3, sampled when byte 1 arrives. A write reply carries the
written data unchanged. A write or read frame with a hop count above zero is
forwarded with the hop count reduced by one and is not executed. Idle and
reply frames are forwarded unchanged.

Every byte sampled at ring_clk edge n leaves on ``ring_out_*`` after edge
n + 1, so ``ring_out_valid`` is ``ring_in_valid`` delayed by two edges. A write
takes effect in the ring register at the edge that samples byte 3.

5.2 Register map
----------------

Registers are 16 bits wide. Unused bits read as zero and are ignored on a
write. Unlisted addresses read as zero and ignore writes, as do writes to
read-only registers.

.. table:: Register map

   ======= ====================== ====== ========= ==============================================================
   Address Name                   Access Reset     Contents
   ======= ====================== ====== ========= ==============================================================
   0x00    ``IDENTITY``           RO     0x5354    block identity
   0x01    ``DELAY``              RW     0x0001    bits 7:0 alignment delay D in crossings, 1 to 160
   0x02    ``LEFT_LAG``           RW     0x0000    bits 8:0 left partner lag in cycles
   0x03    ``RIGHT_LAG``          RW     0x0000    bits 8:0 right partner lag in cycles
   0x04    ``LEFT_LOW``           RW     0x0FFF    bits 11:0 lowest address of the left window
   0x05    ``LEFT_HIGH``          RW     0x0000    bits 11:0 highest address of the left window
   0x06    ``LEFT_FLIP``          RW     0x0000    bits 11:0 left relabel XOR mask
   0x07    ``LEFT_OFFSET``        RW     0x0000    bits 11:0 left relabel offset
   0x08    ``RIGHT_LOW``          RW     0x0FFF    bits 11:0 lowest address of the right window
   0x09    ``RIGHT_HIGH``         RW     0x0000    bits 11:0 highest address of the right window
   0x0A    ``RIGHT_FLIP``         RW     0x0000    bits 11:0 right relabel XOR mask
   0x0B    ``RIGHT_OFFSET``       RW     0x0000    bits 11:0 right relabel offset
   0x0C    ``BIST_CONTROL``       RW     0x0000    bit 0 BIST request
   0x0D    ``BIST_STATUS``        RO     0x0000    bit 0 busy, bit 1 done, bit 2 acknowledge, bit 3 pass
   0x0E    ``BIST_FAIL``          RO     0x0000    bit i set when SRAM i failed
   0x0F    ``STATUS``             RO     0x0000    bit 0 left lag error, bit 1 right lag error, bit 2 primed, bit 3 settings loaded
   0x10    ``TAG_ERRORS_LEFT``    RO     0x0000    ignored left words
   0x11    ``TAG_ERRORS_RIGHT``   RO     0x0000    ignored right words
   0x12    ``LOST_CELLS``         RO     0x0000    cells lost at the slot limit
   0x13    ``OVERFLOW_LEFT``      RO     0x0000    left boundary cells beyond four
   0x14    ``OVERFLOW_RIGHT``     RO     0x0000    right boundary cells beyond four
   ======= ====================== ====== ========= ==============================================================

The lag error bits are 0 until the first settings load after a core reset.
A write to ``DELAY`` whose bits 7:0 are 0 or more than 160 is ignored, and
bits 15:8 are not checked. Writing 0 to ``BIST_CONTROL`` has no effect. The
five counters at 0x10 to 0x14 are 16 bits wide and wrap. They are cleared by a core reset
alone. Tag errors and lost cells are counted only for records that leave with
``stitch_valid`` high. Overflows are counted for every local record that
reaches the partner outputs valid.

The SRAMs are numbered for ``BIST_FAIL`` as follows: 0 to 7 are delay-line
slots 0 to 7, 8 to 11 are left queue slots 0 to 3, and 12 to 15 are right
queue slots 0 to 3.

5.3 Settings and status transfer
--------------------------------

The registers at 0x01 to 0x0C live in the ring domain. The core works from a
copy, which is refreshed whole by a continuous request and acknowledge
transfer between the clocks. A write reaches the core within 20 ring_clk
cycles after the edge that samples its byte 3. Registers written in separate
frames can take effect in different transfers, so a change of D and a lag can
pass through an intermediate pair, which restarts priming once more and can
raise a lag error briefly.

Window and relabel changes are not synchronized to record boundaries. The
first record sent under new ones is free within the bound above, and every
record is sent whole under either the old or the new settings.

The read-only registers at 0x0D to 0x14 are copies of core state, refreshed
by the same kind of transfer in the other direction. A read returns the core's
value from no more than 20 ring_clk cycles before byte 1 of the read frame. In
the first 12 ring_clk cycles after a ring reset is released, a read can still
return zero or the value from before the reset, since the cleared copies are
refilled by the first transfer. While the core is held in reset, and for up
to 20 ring_clk cycles after its release, a read can return the value from
before the reset.

5.4 BIST
--------

BIST runs March C- (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0) over all 512
words of all 16 SRAMs at once, with all-zero and all-one data, at the core
clock. It writes through port A and reads through port B of each SRAM.

A BIST run is requested by writing 1 to ``BIST_CONTROL`` bit 0. The bit reads
1 while the request is pending. The core acknowledges the request by setting
``BIST_STATUS`` bit 2, and the ring then clears the request bit, after which
the acknowledge returns to 0. A write of 1 while the request bit or the
acknowledge is set is ignored. The core starts BIST on the rising edge of its
copy of the request, so one write starts exactly one run. A request still
pending at a core reset starts one run after that reset, also when the reset
abandoned a run that the request had started. A request that reaches
the core while BIST runs is acknowledged when that run ends and starts the
next run then.

While BIST runs, ``BIST_STATUS`` bit 0 is set and the stitched output is
invalid. The start clears done and pass. The partner outputs carry on. BIST ends within 5,300 core_clk cycles
of its start, with bit 0 cleared, bit 1 (done) set, bit 3 (pass) set when no
SRAM failed, and ``BIST_FAIL`` holding one bit per failed SRAM. A failing bit
stays set until the next BIST start or core reset. Memory contents are lost,
and priming restarts at the end of BIST.

6. Resets
=========

Both resets assert asynchronously and release through a two-stage synchronizer
in their own clock domain. When ``test_mode`` is 1 the synchronizers are
bypassed. Either reset must stay low for at least two cycles of its own clock,
with that clock running. This clears every pipeline stage and handshake of the
domain, because every register behind the reset is cleared asynchronously.

6.1 Core reset alone
--------------------

``core_rst_n`` low clears every core register except the holding registers of
the status snapshot, which have no reset so that a transfer is never seen
half-old and half-new. The partner and stitched outputs drop to invalid and
zero at once, a running BIST is abandoned with ``BIST_FAIL`` and the done bit
cleared, and the five counters are cleared. The ring domain keeps its
registers and goes on forwarding frames. Its copies of the core status keep
their last values until the next transfer completes.

After ``core_rst_n`` rises, the first record accepted at the local and partner
inputs is the one sampled at the third rising edge of ``core_clk``. The core
takes a fresh copy of the settings within 20 ring_clk cycles of its release,
or of the ring's release when that comes later, and never earlier than the
sixth rising edge. Until then the partner outputs stay
invalid and records are dropped from them, and the stitched output primes
only after that load (section 4.6). The partner outputs start with the record
sampled at the edge of the load. The stitched output can start with an earlier
record accepted after the release. Which one it starts with is free, and
every record after it leaves.

6.2 Ring reset alone
--------------------

``ring_rst_n`` low returns every ring register to its reset value, clears a
pending BIST request, clears the ring's copies of the core status, drops
``ring_out_valid`` and restarts the frame byte count. Bytes sampled while the
ring is held in reset are dropped and not forwarded. The core keeps running
with its last settings until the ring is released, and then takes the reset
settings within 20 ring_clk cycles, which restarts priming when D or a lag
changes (section 4.6). A running BIST completes. A request that has already
reached the core, which it does within 20 ring_clk cycles of its write while
the core runs, can still start one run.

After ``ring_rst_n`` rises, the first byte accepted at the ring input is the
one sampled at the third rising edge of ``ring_clk``.

6.3 Both resets
---------------

With both resets low, all outputs are invalid. The block behaves after release
as from power-up. A reset of either domain in any cycle of a transfer between
the clocks leaves the core with either the whole old settings or the whole
new ones, never a mixture.

7. Test
=======

``test_mode`` bypasses the reset synchronizers, so with ``test_mode`` at 1 the
first byte or record accepted after a reset is the one sampled at the first
rising edge after the release, and the first settings load after a core reset
comes no earlier than the fourth rising edge. ``scan_en`` opens every
clock gate and turns each register into a scan stage. Both are held at 0 in
operation. The scan shift clock is 25 MHz on both clocks. Scan chains are
stitched by location in the layout and never mix the two clocks.

8. Cases that meet on one address or resource
=============================================

The table below gives the outcome wherever requests can meet on one address
or resource, including records that break the contract of section 3.3.

.. table:: Outcome of meeting requests

   ============================================ ============================================================
   Case                                         Outcome
   ============================================ ============================================================
   partner cell at the address of a local cell  energy added to the local cell with saturation, partner
                                                cell dropped
   left and right cells at one address, with a  both energies added to the local cell
   local match
   left and right cells at one address, without both survive, left first
   a local match
   equal local addresses (contract broken)      both local cells are kept, and a partner cell at that
                                                address adds its energy to each of them. Their order is
                                                free
   local record out of address order            the stitched record holds the same cells as a sorted
   (contract broken)                            record would, in free order. The partner outputs are still
                                                sorted
   equal addresses in one partner record        the order and the sum of those cells are free
   (contract broken)
   empty slots between cells, or a partner      the stitched record holds the same cells and sums as for
   record out of address order (contract        the packed, sorted record, in free order and free slots
   broken)
   partner cells at address 0 against empty     empty local slots match nothing, so the partner cell
   local slots                                  survives unless a non-empty local cell has address 0
   more cells than ``MERGE_SLOTS``              highest addresses lost and counted in ``LOST_CELLS``
   more than four boundary cells on a side      first four in slot order sent, the rest counted in
                                                ``OVERFLOW_LEFT`` or ``OVERFLOW_RIGHT``
   non-empty partner word with a foreign tag    ignored and counted in the side's tag error counter
   lag beyond 3D - 2                            that side is ignored and its lag error bit is set
   absent local record                          stitched record holds the surviving partner cells, with
                                                the tag of the first partner record present
   ring write during a settings transfer        the transfer carries the old value whole; the next
                                                transfer carries the new one
   ring write to ``DELAY`` of 0 or above 160    ignored
   BIST requested during traffic                stitched output invalid from the start of BIST until
                                                primed again; partner outputs unaffected
   BIST requested while one is pending or       ignored
   acknowledged
   ============================================ ============================================================

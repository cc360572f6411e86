.. ============================================================================
.. antenna.rst : antenna entries of the abstract and the kit's antenna deck
.. ============================================================================

===========================================================================
Run 37: antenna entries of the abstract and the kit's antenna deck on the GDS
===========================================================================

1. Run
======

Two gaps that the sign-off tool's closing notes ('signoff help closing',
ihp-sg13g2) describe were looked at on the hand-off of run 36, whose
database, abstract and GDS are run 33's byte for byte or by geometry:

- OpenROAD's ``write_abstract_lef`` gives the pins of a block no antenna
  values, so a chip's router sees no gate behind an input and no driver
  behind an output, and its antenna check passes nets into the block that
  break the rule in the GDS.
- The sign-off command's antenna check reads the LEF views
  (``check_antennas``), and its DRC runs no antenna deck, so the kit's
  antenna deck (``antenna.drc``) on the GDS is not part of the verdict. The
  notes give a strict form of the deck, which credits a diffusion (a diode or
  a driver) only once the metal that joins it is there, where the deck as
  shipped credits it whatever metal joins it, and they let a strict ratio up
  to 220 stand against the limit of 200.

Commit ``d3c9c84`` added ``flow/views/lef_antenna.py`` (``make views-lef``,
called by ``make views``) with three failing cases (``make views-lef-case``),
and ``make antenna-drc``, which runs both forms of the deck at once and lists
the marked gates (``flow/checks/antenna_decks.py``), with a failing case
(``make antenna-drc-case``, a gate under a 40 x 2 um Metal1 plate, ratio
1,231; in CI). Run 37 ran, at that commit, in a folder of its own:

- ``make views-lef views-lef-case`` with ``VIEW_RESULTS`` holding run 36's
  abstract (as written by ``write_abstract_lef``) and a link to run 36's
  hand-off database;
- ``make antenna-decks-run`` (the recipe of ``make antenna-drc`` without
  its dependency on the trunk stage) on run 36's hand-off GDS without fill
  (``trunk/6_final.gds``; the fill joins no net); the two decks ran at
  once, beside run 36's extra DRC windows, and took 43 minutes.

2. Abstract
===========

.. code-block:: text

   lef_antenna: 1342 signal pins annotated (546 inputs, 796 outputs), 2 marked USE CLOCK
   lef_antenna: 102 inputs connect to nothing in the block and get no gate area
   tests/cases/lef_antenna/missing_clock.sed: lef_antenna failed as expected
   tests/cases/lef_antenna/pin_dropped.sed: lef_antenna failed as expected
   tests/cases/lef_antenna/unknown_pin.sed: lef_antenna failed as expected

Each signal pin now carries ``ANTENNAPARTIALMETALAREA`` for each routing
layer of its net inside the block, ``ANTENNADIFFAREA`` (the drivers' and
diodes' diffusion; 817 pins) and ``ANTENNAMODEL OXIDE1`` with
``ANTENNAGATEAREA`` (the inputs' gates), as the kit's SRAM abstract does.
An input pin, for example:

.. code-block:: text

   PIN core_rst_n
     DIRECTION INPUT ;
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 0.4240 LAYER Metal3 ;
     ANTENNAPARTIALMETALAREA 3.2960 LAYER Metal4 ;
     ANTENNAMODEL OXIDE1 ;
       ANTENNAGATEAREA 0.1807 LAYER Metal4 ;

The 102 inputs without a gate are the reserved bits of the local words
(bits 29:19 of slot 0 and 31:19 of slots 1 to 7), which synthesis leaves
unconnected. OpenROAD reads the new abstract with the technology LEF
without a warning.

3. The kit's antenna deck
=========================

.. code-block:: text

   antenna_decks kit: 8 markers on 2 gate shapes
   antenna_decks kit:   ratio 200.19  polygon: (1026.86,1732.045;...)  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   antenna_decks kit:   ratio 200.19  polygon: (1026.86,1734.01;...)  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   antenna_decks strict: 30 markers on 6 gate shapes
   antenna_decks strict:   ratio 202.38  polygon: (613.03,1056.02;...)  Ant.b_Metal2 ... Ant.b_TopMetal2
   antenna_decks strict:   ratio 202.38  polygon: (613.03,1053.995;...)  Ant.b_Metal2 ... Ant.b_TopMetal2
   antenna_decks strict:   ratio 200.66  polygon: (2556.34,1085.45;...)  Ant.b_Metal3 ... Ant.b_TopMetal2
   antenna_decks strict:   ratio 200.66  polygon: (2557.225,1086.92;...)  Ant.b_Metal3 ... Ant.b_TopMetal2
   antenna_decks strict:   ratio 200.19  polygon: (1026.86,1732.045;...)  Ant.b_Metal4 ... Ant.b_TopMetal2
   antenna_decks strict:   ratio 200.19  polygon: (1026.86,1734.01;...)  Ant.b_Metal4 ... Ant.b_TopMetal2
   antenna_decks: FAIL the kit's deck as shipped marks 2 gate shapes

The two shapes of each pair are the two fingers of one gate, so the deck
as shipped marks one gate and the strict form three, each by less than
1.2% (rule Ant.b, cumulative metal area over gate area, 200 without a
diode):

.. table:: Marked gates

   ================================ ========== ====== ==================================
   Gate                             Kit deck   Strict Net, and check_antennas' reading
   ================================ ========== ====== ==================================
   ``hold13697/A``                  200.19     200.19 input port ``local_data[1]``, whose
   (``sg13g2_dlygate4sd3_1``)                         only gate it is; no diode; 194.79
                                                      up to Metal4
   ``u_match.select_local_``        not marked 200.66 ``u_match.compare_partner_``
   ``address[85]`` ``SCD``                            ``energy[74]``, whose diode joins
   (``sg13g2_sdfrbpq_1``)                             above Metal3; 198.21 up to Metal3,
                                                      passed by the diode's protection
   inside the SRAM of               not marked 202.38 by position and ratio most likely
   ``u_left_memory.g_slot[0]``,                       ``A_DIN[27]`` (``net7494``), whose
   15 um from its bit 27 pins                         driver joins on Metal3; 181.68 up
                                                      to Metal2 by the SRAM's LEF
   ================================ ========== ====== ==================================

The register's gate was found from the marker's position inside the cell
and the partial ratios of each input net (``check_antennas -verbose``:
0.65 at Metal2 and 197.56 at Metal3 in the deck against 0.65 and 197.56 for
``SCD``); the SRAM's gate lies inside the SRAM's own layout, so its net is
taken from the nearest pins and the ratio.

Diagnosis of the one marker of the deck as shipped: ``check_antennas -net
local_data[1] -verbose`` on the same database gives cumulative ratios of
25.94 at Metal2, 176.83 at Metal3 and 194.79 at Metal4 against 200, with the
gate area of the cell's LEF (0.1092 um2, which equals the drawn gate: two
fingers of 0.13 x 0.42 um). The deck counts, beside those, the cell's own
Metal1 pin and the port's pin shape on Metal4, which ``check_antennas``
leaves out; together they add 5.4 to the ratio. The sign-off command's
antenna check, which is ``check_antennas``, passed it (run 36: antenna 1
of 1).

4. What follows
===============

Nothing in the layout was changed: a diode on ``local_data[1]`` is a new
stage on the routed database, which would need a whole sign-off run and the
extra DRC windows again. The marker stays open in ``signoff/pending``
(``antenna_deck``), and ``make antenna-drc`` is not part of ``make
signoff``. In a chip, the port net goes on at the top, whose router reads
the block's gate area and wire from the new abstract and protects the net
with its own diode; the deck as shipped credits that diode, and the strict
form credits it from the metal that joins it upward, which leaves the
block's own ratio of 200.19 up to Metal4 unless the diode joins on Metal4
or below. The strict markers inside the block
are within the 220 that the tool's notes let stand.

5. Run 38: the views step at the new commit
===========================================

Run 36's clone was brought to commit ``b78f220`` (a fast-forward, which
changes no input of any stage up to the fill) and ran ``make views
views-lef-case NUM_CORES=8`` in run 36's folder. Make found every stage up
to the fill up to date and wrote the views again:

.. code-block:: text

   lef_antenna: 1342 signal pins annotated (546 inputs, 796 outputs), 2 marked USE CLOCK
   lef_antenna: 102 inputs connect to nothing in the block and get no gate area
   tests/cases/lef_antenna/missing_clock.sed: lef_antenna failed as expected
   tests/cases/lef_antenna/pin_dropped.sed: lef_antenna failed as expected
   tests/cases/lef_antenna/unknown_pin.sed: lef_antenna failed as expected

The three timing views and the netlist are run 33's byte for byte, and the
abstract is run 37's byte for byte. So ``make views`` at this commit gives
run 36's hand-off with the abstract of run 37.

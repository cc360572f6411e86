.. ============================================================================
.. extra_drc.rst : the kit's extra DRC rules on the hand-off layout
.. ============================================================================

==============================================
Run 24: the kit's extra DRC rules, by windows
==============================================

1. Run
======

The sign-off configuration leaves the kit's extra DRC rules out
(``[decks] extra_rules = false``), because two parts of them, the remaining
front-end rules and the latch-up rules, ran flat on one thread each and did
not finish within a session on run 8's layout. The extra rules are the
kit's full deck, ``sg13g2_maximal.drc``, with 272 rules.

Run 24 ran that deck unchanged on run 22's filled GDS with ``make
drc-extra`` (``flow/checks/extra_drc.py``, commit ``23b0874``), in run 22's
clone. The script cuts the top cell's box into 7 x 5 equal cores, clips
each core with a 30 um halo from the layout with the hierarchy kept, and
runs the deck on each window flat on one thread, with the recommended rules
on, five windows at a time. A marker counts for the window whose core holds
its centre, so the markers at the halo's cut edges are left out. A window
counts only if KLayout ends with status 0 and its log holds the deck's
completion line. ``make drc-extra-case`` runs the same script on a small
layout with a 0.30 um NWell, and it fails with one NW.a marker, as it must.

2. Result
=========

All 35 windows finished, each with all 272 rules, and no rule gave a marker
in any core (``build/extra_drc/final/summary.json``):

.. code-block:: text

   extra_drc windows 35  halo 30 um  rules 272  markers 0  pass
   FIGURE extra_drc_markers 0

The run took 76 minutes with five workers, from 6 to 16 minutes a window.
This is the first time every extra rule has run to completion on this block.

3. Method and its limits
========================

An exploratory run of the same method on run 21's filled GDS, which differs
from run 22's in the trunk stage's wiring and the fill around it, found no
marker either on the same 35 windows. A second pass on 48 windows, whose
cuts lay 249 um (x) and 176 um (y) away from the first grid's, was stopped
for time after 31 windows (79% of the area, every window centred on a
crossing of the first grid's cuts); those 31 found no marker. Every marker
that the first grid's windows gave,
109,255 in all, lay within 0.4 um of a cut, where the clip cuts shapes. The
same exploration ran the deck hierarchically (deep mode) on the whole block
in parts. There, 270 of the 272 rules finished, LU.c and LU.c1 did not, and
M2.c1 gave 64 markers, in two via positions of the SRAM macro's row decoder
cell (``RM_IHPSG13_2P_ROWDEC7``). Flat runs on clips around two whole SRAMs
found none, and at those vias Metal2 covers Via1 fully, so the deep-mode
markers were taken as a difference between KLayout's two modes.

The windows are not sign-off's single flat run. A rule that selects whole
polygons (interacting, covering, holes) can judge a polygon cut at a window
edge differently when the geometry that decides lies more than 30 um from
the core; the deck's longest reach is 20 um (LU.a), and the shifted grid of
the exploratory run, as far as it went, found nothing new. A real marker that a cut also
distorted could be lost at a core's edge. The extra rules are not part of
the sign-off verdict.

4. The extra rules in sign-off 1.6d
===================================

Sign-off 1.6d splits the kit's extra rules into six parts and runs some
distance checks on tiles. It was tried once more on run 22's filled GDS,
with ``extra_rules = true`` in a scratch copy of ``signoff/stch.toml`` and
``signoff run signoff/stch.toml --only drc -j 4``. The main parts (back
end, front end), the wells and density parts and four of the extra parts
finished within 35 minutes, each with no marker. The remaining front-end part (179 rules, from NW.a on) and
the latch-up part (LU.c and LU.c1) each ran flat on one KLayout process and
had not finished after 2 h 26 min, when the run was stopped. The
configuration therefore keeps ``extra_rules = false``.

5. Run 35: the hand-off
=======================

Run 35 ran ``make drc-extra`` of commit ``04446e7`` on run 33's filled GDS
(the hand-off, with the leaf and trunk stages), with 4 workers beside other
runs. All 35 windows finished with all 272 rules, and no window's core held
a marker, in 100 minutes::

   extra_drc windows 35  halo 30 um  rules 272  markers 0  pass

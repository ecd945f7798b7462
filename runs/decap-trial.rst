============
decap-trial
============

The flow's fill step has left the kit's decap cells out since release 1.0,
on the strength of a note that they break rule M1.b. No run of this block
had shown it. Run ``decap-trial`` (``make decap-trial``) tests the note on
release 1.1's final routed database as ``make eco-final`` builds it. It
takes every filler cell out, fills the rows again with
``sg13g2_decap_8`` and ``sg13g2_decap_4`` first and the one- and two-site
fillers after them, streams the GDS and runs the sign-off command's DRC on it
(``signoff run signoff/cayenne_eco1.toml --only drc -D build=build/decap-trial``).
No wire and no other cell changes.

.. image:: decap-trial.png
   :width: 500

The map (``scripts/eco_map.py``, 1.5 um a pixel) shows logic cells in grey,
decap cells in blue, the remaining fillers in dark grey and the SRAMs in
green. The detail below shows rows around (600, 300) um with nets hidden.
The decap cells are the blocks with wide Metal1 stripes between the logic
cells.

.. image:: decap-trial-zoom.png
   :width: 500

Result
======

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - trial
   * - ``sg13g2_decap_8``
     - 0
     - 45,532
   * - ``sg13g2_decap_4``
     - 0
     - 6,529
   * - fill cells
     - 65,907
     - 17,118
   * - DRC violations (862 rules)
     - 0 (run ``eco1``)
     - 0
   * - Activ over the outline
     - 31.2%
     - 34.7%
   * - GatPoly over the outline
     - 19.6%
     - 20.7%
   * - Metal1 over the outline
     - 26.6%
     - 35.5%

From the sign-off log of the trial::

    PASS  drc          3 of 3 items passed, 1018 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck's report for the base layers lists the Metal1 rules M1.a, M1.b,
M1.e, M1.f, M1.g and M1.i with no marker, and no other report of the run
holds a marker, so there are no marker lines to quote. The GDS held the
decap cells: the check that the GDS is the database's passed, and the
streamed top cell places 45,532 ``sg13g2_decap_8`` and 6,529
``sg13g2_decap_4``.

Where the decap cells stood
===========================

The router keeps signal wires on Metal2 and above. Its Metal1 is the
landing of each Via1 on a cell's own pin, 167,232 shapes in this layout,
all inside the outlines of the cells they serve. No decap cell of the
trial lies on such a shape, and 186 of them stand within 180 nm of one,
the spacing of rule M1.b, beside the pins of the neighbouring cell. None
of these broke a rule.

The rule that follows is that on a layout routed like this one a decap cell
may stand wherever a filler of its width stands, as long as no routed
Metal1 of a signal net lies on its sites. ECO 2 keeps that rule as a check
in its placement. The note's failure was not reproduced. It could come
from a flow that routes signals on Metal1 over the rows, which this block
does not do.

Not checked
===========

The density rules were not run, as in every sign-off run of the block. The
layer shares above are measured over the whole outline by
``scripts/layer_density.py`` and are not the deck's windowed check. The
kit's global limits for Activ are 35% and 55%, and the chip's fill
supplies the missing Activ. Timing, power and drop were not run on the
trial, since the decap cells have no signal pins.

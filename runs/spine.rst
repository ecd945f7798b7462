=====
Spine
=====

The first global route after the clock tree used the layer adjustments that
served other IHP blocks of this size (0.65 on Metal2, 0.5 on Metal3, 0.15 on
Metal4 and Metal5) on tracks of the cell grid (0.48 um across, 0.42 um up).

Cause
=====

The route left overflow in one row of gcells across the spine between the
two SRAM columns, where it meets the lower edge of ``u_work2`` and
``u_work3``, and a few gcells at the upper left corner of ``u_resid0``::

   [INFO GRT-9010] 53 gcell edges exceed the adjusted capacity by 80 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1411.2, 820.8) (1440.0, 849.6) um: 103% of what detailed routing can fill

The spine is the only way north on the east side of the die for the nets
between the butterfly channel and the middle band, and the placer had filled
it with peak search and butterfly logic (1,875 instances in 80 x 560 um). Lowering the adjustments moved the overflow but did not
remove it (20 edges and 22 tracks at 0.5, 0.4, 0.15, 0.15; 7 edges at 0.35,
0.25, 0.1, 0.1), and taking the non-default rule off the clock nets changed
nothing (57 edges).

Fix
===

A partial placement blockage holds the spine to 40% density over the full
height of the core (``flow/rows.tcl``). Blockages of the same kind at the
west mouths of the two channels, and a lower placement density of 0.58, were
tried as well and made the overflow worse (12 and 15 tracks), so neither was
kept.

.. list-table::
   :header-rows: 1

   * - placement
     - overflow after the first route
     - overflow after repair
     - setup WNS after the tree (ns)
   * - stock
     - 112 (86 on Metal2)
     - 80 tracks on 53 edges
     - +0.543
   * - spine at 40%
     - 3 (3 on Metal2)
     - 3 tracks on 3 edges
     - +0.518
   * - spine and channel mouths at 40%
     - 12
     - 12 tracks on 11 edges
     - +0.340
   * - spine at 40%, density 0.58
     - 15
     - 14 tracks on 12 edges
     - +0.644

Three gcell edges at the corner of ``u_resid0`` stay one track over the
adjusted capacity, with free tracks left in each. They were taken to detailed
routing, which ended with no violation.

.. image:: spine-placed.png

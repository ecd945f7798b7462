============
Route repair
============

The layout was built again from placement once the scan stitch had changed
(a buffer ahead of each ``scan_out`` port), with the SRAM hold padding of the
first route. The global route then left more overflow at the corner where
the middle band turns south past ``u_resid0``::

   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.

Cause
=====

The reserves of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above are stored at
the floorplan and serve both the placer's routability estimate and the
global route. Next to the corner of ``u_resid0`` a TopMetal1 strap runs at
x = 915 to 919 um, and its via stacks to Metal1 leave 5 or 6 of the usual 17
vertical tracks in that gcell column. A partial blockage at the corner moved
part of the overflow to the spine (10 tracks on 10 edges).

Lower reserves for the global route alone (``flow/route_layers.tcl``, 0.5 on
Metal2, 0.4 on Metal3, 0.1 above) left 2 tracks on 2 edges, with the
placement unchanged. The new routes cost setup on the ``rpt_ready`` paths,
where the output registers of the report queue sit near the east edge, far
from their logic. One ``sg13g2_buf_1`` drove 165 fF::

   1  165.4638    1.0455    0.8329    8.0683 ^ load_slew8827/X (sg13g2_buf_1)
                                        0.0866   slack (MET)

Fix
===

A timing repair on extracted wires now follows detailed routing. It sizes
and buffers, routes the changed nets and extracts again, and keeps a round
only if it gains. The flow's nominal extraction read these paths 0.18 ns
better than sign-off with maximum RC, so the repair aims at 0.6 ns of setup
slack and 0.05 ns of hold slack.

.. list-table::
   :header-rows: 1

   * - layout
     - overflow (tracks on edges)
     - setup, slow (ns)
     - hold, fast (ns)
   * - placer's reserves
     - 13 on 11
     - +0.431
     - +0.081
   * - lower reserves for the route
     - 2 on 2
     - +0.087
     - +0.080
   * - and repair at 0.3 ns
     - 2 on 2
     - +0.253
     - +0.081
   * - and repair at 0.6 ns
     - 2 on 2
     - +0.408
     - +0.081

Setup and hold are sign-off's. The two edges left are one track over the
adjusted capacity each, at the corner of ``u_resid0``, with free tracks in
both, and the router ended with no violation.

Not checked
===========

Metal density was not checked by the deck run. The SRAMs are black boxes to
DRC and LVS.

.. image:: route-repair.png

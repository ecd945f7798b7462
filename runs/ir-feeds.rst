==============================
Static drop at the feed points
==============================

Run ``ir-feeds`` measures the static drop on the final layout of run
``signoff-pass`` with the block fed only where the chip's TopMetal2 straps
cross its TopMetal1 stripes. The straps are assumed horizontal, 10 um wide
and 180 um apart on each net, with the first VDD strap 45 um and the first
VSS strap 135 um above the south die edge, as the Cayenne-SIC specification
states under Floorplan, Power grid. This gives 171 feed points on VDD,
three of them on the short stripes in the east spine, and 168 on VSS.
``make feed-points`` writes them into ``signoff/cayenne.feeds.toml``, which
the sign-off configuration includes. The run was ``signoff run
signoff/cayenne.toml -j 4 --only power,ir --out build/ir/feeds``.

Until now the drop was measured with every TopMetal1 pin shape as an ideal
supply, the sign-off command's default. The figure before is from a whole
sign-off run of the same layout in that way (SIGNOFF PASS, 76 VDD and 72
VSS pin shapes).

::

   PASS  power        5 of 5 items passed, 120 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 269 s
           note: static, with ideal supplies: VDD at the 171 points of power.sources; VSS at the 168 points of power.sources
   figures: power_mw=29.526

The ir items of its report:

::

   drop/VDD  0.051204 % (at most 2), 0.553 mV at load_slew6394 (52.77, 820.092)
   drop/VSS  0.05287 % (at most 2), 0.571 mV at _61961_ (1061.17, 967.432)

.. list-table::
   :header-rows: 1

   * - net
     - fed at
     - drop (%)
     - drop (mV)
     - worst pin (um)
   * - VDD
     - every TopMetal1 pin shape
     - 0.0479
     - 0.517
     - ``clk_core_trunk14417`` (277.68, 146.91)
   * - VDD
     - 171 strap crossings
     - 0.0512
     - 0.553
     - ``load_slew6394`` (52.77, 820.09)
   * - VSS
     - every TopMetal1 pin shape
     - 0.0481
     - 0.520
     - ``_62145_`` (1217.51, 967.42)
   * - VSS
     - 168 strap crossings
     - 0.0529
     - 0.571
     - ``_61961_`` (1061.17, 967.43)

Both rails stay far inside the specification's 2% (21.6 mV), and the
drop grows by only 0.04 to 0.05 mV. Most of it lies on the Metal1 rails and
via stacks between a cell and the nearest stripe of its net, which the
feed points do not change. The stripes themselves carry at most 0.31 mA,
on a TopMetal1 stripe next to a crossing (``ir/VDD.current.csv``). The
worst VSS pin stays in the butterfly channel at the same height as before.
The worst VDD pin moves to the west edge just below ``u_sbuf1``, where
the rails west of the first VDD stripe are fed from one side only and the
nearest VDD strap is 55 um away. The grid needs no change.

The picture shows the drop of each rail on one scale, with the feed points
in red and the SRAMs in grey. ``scripts/ir_map.py`` draws it from the run's
voltage files, the feed points, the final DEF and the SRAM LEFs.

.. image:: ir-feeds.png
   :width: 700

``scripts/feed_points.py`` was run on two damaged copies of the final DEF
and failed on both, with exit code 1 and no file written: one without the
VSS TopMetal1 stripes (``VSS has no TopMetal1 stripes in SPECIALNETS``) and
one with every VDD stripe cut to the band from 60 to 210 um, which no VDD
strap crosses (``no VDD strap crosses a TopMetal1 stripe of VDD``).

Not checked
===========

* Current density is not judged by the sign-off command, and the segment
  currents were not compared with the kit's limits layer by layer.
* The chip's own drop on TopMetal2 and TopVia2 up to the feed points is
  outside the model, since the feed points are ideal supplies.
* The drop is static, on the workload at the slow corner, without glitch
  power. Dynamic drop is not measured.
* The feed points hold only for the assumed strap plan. A different chip
  plan needs ``scripts/feed_points.py`` run again with its width, pitch and
  offsets.

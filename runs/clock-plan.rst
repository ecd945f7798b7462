==========
Clock plan
==========

The trees were built on the ``KERNEL_TAPS`` 1 placement in several variants
before the plan was fixed. Each variant ran the tree builder alone on
``3_place.odb`` and was read at the slow corner with the placement's wire
estimates, before any timing repair. Latencies are late rising edges (5%
derate included) at register and SRAM clock pins in ``func``.

Cause
=====

The stock tree trades skew for setup slack. It clocked the SRAMs up to
0.7 ns ahead of the registers, because their read paths are the longest on
the die, and this alone broke the 0.6 ns window on ``clk_core`` and
``clk_smp``. The registers themselves, clock gate clones and OCC flops
included, spread by 0.1 ns. ``clk_cfg`` came 0.5 ns ahead of ``clk_core``.

A trunk that ended in a tap and a tree built from that tap alone (the tap
net and the gated nets given to the builder as its only clock nets) left the
gated branches unbalanced and the OCC flops on the raw clock::

   CLASS clk_core flop   3481  2.644  3.491 mean  3.094
   CLASS clk_core occ       6  0.210  0.211 mean  0.210
   [WARNING CTS-0915] ... The worst is at _01058_: slews of 6011 and 5508 ps

Fix
===

The builder's skew is bounded at 0.3 ns, which keeps the SRAMs inside the
window at the early side. The ``clk_core`` trunk is placed before the tree
and held with ``set_dont_touch``, so that the builder keeps it and balances
everything below the tap, clock gates and OCC flops included. It runs from
the OCC northwards and then east to the centroid of the 3,491 sinks at
(1192, 611), in the channel between the residual and work SRAMs, with three
``sg13g2_buf_16`` at most 800 um apart. The trunk and the 585 upper tree
nets route on Metal4 and Metal5 with twice the width and spacing. After the
tree, four ``sg13g2_buf_4`` ahead of the functional input of the cfg clock
mux move ``clk_cfg`` to the level of ``clk_core``. The scan input of that mux
is left alone, because the builder had already balanced ``clk_scan`` across
all three trees for ``shift``.

.. list-table::
   :header-rows: 1

   * - variant
     - ``clk_core`` (ns)
     - SRAMs on ``clk_core`` (ns)
     - ``clk_smp`` (ns)
     - ``clk_cfg`` (ns)
     - ``clk_core`` and ``clk_cfg`` window (ns)
   * - stock tree
     - 1.099 to 1.878
     - 1.099 to 1.545
     - 0.988 to 1.708
     - 1.288 to 1.330
     - 0.779
   * - skew bounded at 0.3 ns
     - 1.513 to 1.782
     - 1.513 to 1.583
     - 1.240 to 1.489
     - 1.359 to 1.395
     - 0.423
   * - tap only, gated nets listed
     - 0.210 to 3.491
     - 2.425 to 2.673
     - 0.211 to 5.096
     - 0.982 to 1.660
     - 3.281
   * - trunk held, skew bounded
     - 1.922 to 2.200
     - 1.922 to 2.025
     - 1.232 to 1.442
     - 1.376 to 1.405
     - 0.824
   * - trunk held, skew bounded, ``clk_cfg`` delayed (flow)
     - 1.535 to 1.852
     - 1.535 to 1.652
     - 1.111 to 1.340
     - 1.787 to 1.848
     - 0.317

The last row is the flow's tree after timing repair, read the same way from
``4_cts.odb``. The trunk adds 0.3 to 0.4 ns of latency against the bounded
tree without it, and the latest sink stays at 1.85 ns, well inside the
3.0 ns budget. Setup after the tree and repair was +0.518 ns at the slow
corner, hold +0.217 ns slow and +0.100 ns fast, by the flow's timer.

Not checked
===========

The variants were not routed. The typical corner was not read here.

.. image:: clock-plan-tree.png

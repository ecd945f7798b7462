=================
Sign-off, all modes
=================

The layout of the route-repair record went through one whole sign-off run
(``make signoff`` stages, then ``signoff run`` with ``--record``) in
``func``, ``shift`` and ``capture`` at the slow and fast corners. The
configuration now lists the lockup latches, the ignored address bits and
the AXI inputs in ``shift``, which the first full run had failed on.

::

   PASS  slack        51 of 51 items passed
   PASS  clocks       21 of 21 items passed
   PASS  crossings    17 of 17 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_users4_cycles=16124 synth_cells=38822 die_area_um2=2.3955e+06
     core_area_um2=2.2242e+06 cell_area_um2=7.4687e+05 power_mw=29.526
     setup_slack_ns=0.40752 hold_slack_ns=0.081281
   SIGNOFF PASS cayenne: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed instances
     - 46,601
   * - utilization of the core
     - 60.0%
   * - worst setup slack, all modes, slow
     - +0.408 ns
   * - worst hold slack, all modes, fast
     - +0.081 ns
   * - router violations
     - 0
   * - static IR drop
     - 0.048%
   * - power on the workload, slow corner
     - 29.5 mW

The own checks (``make own-checks``) on the same final netlist and DEF, with
the sign-off run's slow SPEF for the clock check, all passed: scan shift
through eight chains of 712 and 713 flops (5,703 in all), the four-state
reset simulation, the OCC check over 200 trigger phases, and the floorplan
check. Clock arrivals at the slow corner with 5% derate:

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - sinks
     - insertion (ns)
     - skew (ns)
   * - func
     - ``clk_core``
     - 3,497
     - 1.582 to 1.995
     - 0.414
   * - func
     - ``clk_cfg``
     - 1,295
     - 1.724 to 1.802
     - 0.078
   * - func
     - ``clk_core`` with ``clk_cfg``
     - 4,792
     - 1.582 to 1.995
     - 0.414
   * - func, capture
     - ``clk_smp``
     - 937
     - 1.155 to 1.427
     - 0.273
   * - capture
     - ``clk_scan`` at the cfg flops
     - 1,295
     - 1.819 to 1.897
     - 0.078
   * - shift
     - ``clk_scan``
     - 5,717
     - 1.464 to 1.917
     - 0.453

Not checked or weak
===================

* The static IR drop is fed at every TopMetal1 pin shape of the block, the
  sign-off command's default, not at the crossings with the chip's
  TopMetal2 straps, whose pitch no integration note states yet. The figure
  is therefore optimistic.
* Metal density was not checked by the deck run, and the SRAMs are black
  boxes to DRC and LVS.
* The sign-off rtl check rests 437 of 19,101 compare points on random
  simulation; the equivalence check between the synthesized and the final
  netlist is a full proof.

.. image:: signoff-final.png

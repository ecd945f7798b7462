===========================
Kernel taps and first place
===========================

The whole design was synthesized at ``KERNEL_TAPS`` 1, 2 and 3 and placed at
1 and 2 on the designed floorplan, with scan flops swapped after the
floorplan, eight chains stitched and clock gates cloned after the first
global placement, and timing repair in the placement stage. The goal was the
value whose placed count comes nearest the planned 33,000 instances.

.. list-table::
   :header-rows: 1

   * - ``KERNEL_TAPS``
     - synthesized cells
     - registers
     - cell and SRAM area (um2)
     - placed instances
   * - 1
     - 37,604
     - 5,712
     - 1,168,398
     - 43,177
   * - 2
     - 44,079
     - 6,272
     - 1,253,785
     - 49,435
   * - 3
     - 51,007
     - 6,832
     - 1,340,406
     - not placed

``KERNEL_TAPS`` 1 is taken. It is still 31% above the plan's estimate, so the
specification now plans about 43,000 placed instances instead of padding or
cutting the design. Each complex multiplier costs about 4,400 cells in this
kit, and the design holds three of them at one tap (butterfly, phase ramp,
convolution) plus the peak search's squarers and the configuration tables
(about 6,700 cells).

Floorplan at ``KERNEL_TAPS`` 1: die 1895.5 x 1263.8 um (1.50:1), SRAMs as the
specification places them, starting utilization 53%, 58% after placement
and repair.

Placed timing
=============

Before the placement repair the worst ``clk_core`` paths were the single-cycle
17 x 18 products of the shared complex multiplier, for example::

   0 |  0 | 0 | 0 | 0 | 0 | +0.0% | -1.565 | -47.6 | 138 | u_core.u_bfly.b_im\[14\]$_DFF_P_/D
   2b | 1914 | 5172 | 2067 | 0 | 103 | -0.4% | 0.125 | -0.1 | 2 | u_core.u_rebuild.g_tap\[0\].u_conv.k3_q\[32\]$_DFF_P_/D
   30f | 2997 | 10120 | 2837 | 0 | 195 | -0.3% | 0.627 | 0.0 | 0 | u_sbuf.u_sbuf0.rd_data\[1\]$_DFFE_PP_/D

Sizing and buffering in the placement stage closed every clock (worst
slack +0.627 ns on ``clk_core``), inside the target of -0.365 ns, so no RTL
change was needed. The multiplier stage remains the closest path and is
the first to watch after the clock tree.

Trial clock tree (``KERNEL_TAPS`` 2)
====================================

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - insertion (ns)
     - skew (ns)
   * - func
     - ``clk_core``
     - 2.074
     - 0.799
   * - func
     - ``clk_smp``
     - 1.733
     - 0.736
   * - func
     - ``clk_cfg``
     - 1.300
     - 0.030
   * - capture
     - ``clk_scan`` at the cfg flops
     - 1.980
     - 0.030

Insertion delay is inside 3.0 ns everywhere. Skew misses 0.6 ns on
``clk_core`` and ``clk_smp``: the stock tree clocks the SRAMs earliest and the
flops behind clock gates latest, and ``clk_cfg`` sits 0.8 ns before the core
tree. The clock plan is therefore changed for the first full pass: SRAM clock
pins join the register tree, the skew is bounded and the ``clk_cfg`` root is
delayed to the core tree's level. Global routing after the trial tree had no
overflow.

Not checked in this run: hold, the fast corner, and the trial tree at
``KERNEL_TAPS`` 1.

.. image:: kernel-taps-placed.png

===========
Constraints
===========

``cayenne`` is timed in three modes, ``func``, ``shift`` and ``capture``, each
with its own SDC in ``constraints/``. The mode is chosen by case analysis on
``test_mode`` and ``scan_en``. Every clock is created on its port, so the OCCs,
the cfg clock mux and the clock gates are part of the propagated clock network.
Sign-off reads the layout flat, and the constraints name ports, clocks and leaf
pins only.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
     - modes
   * - ``clk_core``
     - 7.299
     - 0.219
     - 0.05
     - ``func``, ``capture``
   * - ``clk_smp``
     - 8.138
     - 0.245
     - 0.05
     - ``func``, ``capture``
   * - ``clk_cfg``
     - 14.598
     - 0.438
     - 0.05
     - ``func``
   * - ``clk_scan``
     - 40.0
     - 1.2
     - 0.05
     - ``shift``, ``capture``

The setup uncertainty is 3% of each period. Cell and net delays are derated by
5% early and late in every mode. Both corners of the SRAMs have their own
Liberty views, so no extra derate applies to them.

``clk_cfg`` is ``clk_core`` divided by two outside the block with rising edges
aligned. It is created on its own port with its rising edge at 0, like
``clk_core``, so paths between the two are timed in both directions as
ordinary synchronous paths. The worst relation is one ``clk_core`` period.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks at the flops
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``clk_smp``, ``clk_cfg``
   * - ``shift``
     - 1
     - 1, timed as a scan input
     - ``clk_scan`` at every flop but the OCC flops
   * - ``capture``
     - 1
     - 0
     - ``clk_core`` and ``clk_smp`` through the OCCs, ``clk_scan`` at the
       ``clk_cfg`` flops

In ``shift`` the ``clk_core`` and ``clk_smp`` ports are held at 0. They reach
only the OCC flops there, which are timed in ``func`` and ``capture``.
``scan_en`` is not held in ``shift``: it is timed as a scan input at 16 ns,
which bounds its arrival at every scan flop and clock gate and so proves that
it settles before the OCC's first capture pulse.

The layout flow reads ``constraints/func.sdc`` as its only SDC. Sign-off sets
``SIGNOFF_MODE`` before it reads a mode. Without it, ``func.sdc`` also creates
``clk_scan``, leaves ``test_mode`` and ``scan_en`` free and gives the scan ports
their ``shift`` budgets, so that the scan chains and the ``scan_en`` tree are
repaired with the functional paths. ``clk_scan`` and the functional clocks
then meet at the test muxes only, and are declared logically exclusive there.

Port budgets
============

Each budget is the part of the period that lies outside the block. It counts
from the mean clock arrival at the block's registers, and every input is
driven by ``sg13g2_buf_4`` and every output loaded with 20 fF. The inside
column is what is left for the path from the port to the first register, or
from the last register to the port, after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - input min / max (ns)
     - output min / max (ns)
     - inside (ns)
   * - ``smp_valid``, ``smp_sop``, ``smp_i``, ``smp_q``
     - ``clk_smp``
     - ``func``, ``capture``
     - 0.5 / 3.7
     -
     - 4.19
   * - AXI inputs
     - ``clk_cfg``
     - ``func``
     - 0.0 / 7.3
     -
     - 6.86
   * - AXI outputs
     - ``clk_cfg``
     - ``func``
     -
     - 0.0 / 7.3
     - 6.86
   * - ``rpt_ready``
     - ``clk_core``
     - ``func``
     - 0.0 / 3.3
     -
     - 3.78
   * - ``rpt_valid``, ``rpt_data``
     - ``clk_core``
     - ``func``
     -
     - 0.0 / 2.9
     - 4.18
   * - ``scan_in``, ``scan_en``
     - ``clk_scan``
     - ``shift``
     - 0.0 / 16.0
     -
     - 22.8
   * - ``scan_out``
     - ``clk_scan``
     - ``shift``
     -
     - 0.0 / 16.0
     - 22.8

The AXI budget splits the ``clk_cfg`` period evenly between the host and the
block. The minimum input delays of 0 ns (0.5 ns on the samples) leave hold to
be met inside the block against the board's fastest change.

A port that a mode does not use gets a nominal delay of 0 ns and a false path
in that mode (see Exceptions). Resets, ``test_mode``, and ``scan_in`` outside
``shift``, have no input delay.

Crossings and asynchronous inputs
=================================

Every path between unrelated clocks, and every path from a reset port, is
bounded by ``set_max_delay 7.299 -ignore_clock_latency``, and its hold check is
cut. The bound is one ``clk_core`` period, the shortest period on either side
of any crossing. A bit that leaves its register therefore settles at the
receiving synchronizer within one cycle of the fastest receiving clock. The
bits of the Gray-coded ``clk_smp`` counters arrive within less than one
``clk_smp`` period of each other, so ``clk_cfg`` never sees two of their steps
at once.

In ``capture`` the same bound applies between ``clk_scan`` and the OCC clocks.
The second OCC pulse comes no later than the ninth fast cycle after ``scan_en``
falls, counting one cycle for the synchronizer, and the ``clk_scan`` pulse no
earlier than the tenth. One fast cycle therefore separates them, and a path
within the bound has settled before the other side samples it.

Exceptions
==========

.. list-table::
   :header-rows: 1

   * - modes
     - exception
     - reason
   * - ``func``
     - case analysis: ``test_mode`` 0, ``scan_en`` 0
     - selects the functional clocks and opens the OCC gates
   * - ``shift``
     - case analysis: ``test_mode`` 1
     - selects ``clk_scan`` at the cfg mux; the OCC muxes pass it because the
       fast clocks are held
   * - ``shift``
     - case analysis: ``clk_core`` 0, ``clk_smp`` 0
     - the fast clocks reach only the OCC flops in ``shift``
   * - ``capture``
     - case analysis: ``test_mode`` 1, ``scan_en`` 0
     - the OCCs pass their pulses and the cfg mux passes ``clk_scan``
   * - all
     - max delay 7.299 ns from each reset port, hold cut
     - resets are asynchronous to every clock
   * - ``func``
     - max delay 7.299 ns between ``clk_smp`` and ``clk_core``, and between
       ``clk_smp`` and ``clk_cfg``, both ways, hold cut
     - unrelated clocks, met only at synchronizers and at data that a
       synchronized pointer or enable qualifies
   * - ``capture``
     - max delay 7.299 ns between each pair of ``clk_core``, ``clk_smp`` and
       ``clk_scan``, hold cut
     - unrelated clocks, and the ``clk_scan`` pulse comes after the OCC pulses
   * - ``shift``
     - false paths from the sample, AXI and ``rpt_ready`` inputs and to the
       AXI and report outputs
     - the tester holds the functional inputs and does not strobe the
       functional outputs while the chains shift
   * - ``capture``
     - false paths from the AXI and ``rpt_ready`` inputs and to the AXI,
       report and ``scan_out`` outputs
     - the same around the capture pulses, and the chains are not read
   * - ``func``
     - false path to ``scan_out``
     - the chains are read only in ``shift``
   * - ``func``, ``capture``
     - max delay 7.299 ns from ``scan_in``, hold cut
     - ``scan_in`` reaches the chain heads of every clock domain, and moves
       only in ``shift``

The layout flow alone adds the logically exclusive clock groups described
under Modes. There are no other exceptions, and no clock groups in sign-off.

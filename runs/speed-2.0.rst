======================================
Release 2.0 timed at the 160 MHz grade
======================================

Release 2.0's final database was timed with the constraints of the 160 MHz
grade, to see which paths of a layout made for 137 MHz fail at the new
period and why. The grade sets ``clk_core`` to 6.25 ns (setup uncertainty
0.1875 ns), ``clk_cfg`` to 12.5 ns (0.375 ns) and the crossing bounds to
6.25 ns. ``clk_smp``, ``clk_scan`` and the port budgets in ns are those of
release 2.0. At 160 MHz, 284 endpoints fail setup in ``func`` and 256 in
``capture``, with a worst slack of -0.582 ns and a TNS of -55.395 ns in
``func``. Hold and every check in ``shift`` still pass.

Inputs
======

.. list-table::
   :header-rows: 1

   * - input
     - source
   * - database
     - ``build/v2/layout/results/ihp-sg13g2/cayenne/v2/6_final.odb``, release
       2.0's final database as rebuilt by ``make v2-final``
   * - parasitics
     - sign-off run ``v2``, extracted from release 2.0's own final layout
       (``build/signoff/v2/parasitics``, slow and fast corner)
   * - constraints
     - ``constraints/grade160/func.sdc``, ``shift.sdc`` and ``capture.sdc``,
       read with ``SIGNOFF_MODE`` set to the mode
   * - libraries
     - ``SLOW_LIBS`` for setup and recovery, ``FAST_VIEW_LIBS`` for hold and
       removal

The sign-off run ``v2`` was made with the parasitics check alone. Its
report gives 0 of 47,900 loaded nets without parasitics at each of the three
corners. In the timer 788 drivers carry no parasitics, and none of them has
a load (spare cell outputs, the unread ``A_DOUT`` pins of the two sample
buffer SRAMs and ``axi_araddr``/``axi_awaddr`` bits 0 and 1).

Commands
========

::

   signoff run signoff/cayenne_v2.toml --only parasitics -j 4 --out build/signoff/v2
   make -j4 speed-2.0
   make speed-fails

``flow/speed_paths.tcl`` times one mode at one corner in one timer thread and
lists every endpoint under 0.1 ns with its worst path.
``scripts/speed_table.py`` puts each endpoint in one class and writes
``build/speed/2.0/classes.rst``, ``worst_paths.txt`` and ``endpoints.tsv``
beside the six tables. A path takes the first class that fits it:

#. reset recovery and removal (a recovery or removal check)
#. crossing bound (a ``set_max_delay`` path between asynchronous clocks,
   from an asynchronous or held input, or to a held output)
#. clock gating (ends at ``GATE`` or ``SCE`` of ``sg13g2_slgcp_1`` or
   ``sg13g2_lgcp_*``)
#. SRAM read data (starts at an ``RM_IHPSG13_*`` macro)
#. SRAM inputs (ends at an ``RM_IHPSG13_*`` macro pin)
#. scan path (ends at ``SCD``, ``SCE``, a lockup latch or ``scan_out``, or
   starts at ``scan_in`` or ``scan_en``)
#. port (any other path from an input or to an output port)
#. registers by the endpoint's unit: ``u_core.u_rebuild``,
   ``u_core.u_bfly``, ``u_core.u_peak``, ``u_core.u_rptq``,
   ``u_core.u_seq``, other ``u_core``, ``u_sbuf``, ``u_front``, ``u_cfg``
   and the rest

The table's sum of negative slacks must equal the timer's TNS, and its worst
row the timer's worst slack. It fails on a missing report, a report cut
short, a line it cannot read, a timer run that did not finish, a check of
the wrong kind for the corner, or a loaded driver without parasitics.
``make speed-fails`` shows four of these on copies of this run's tables::

   speed table FAIL: .../doctored/cut/func_slow.tsv: no completion line, the report is cut short
   speed table FAIL: .../doctored/unread/capture_slow.tsv line 2: 'x.y' is not a number
   speed table FAIL: .../doctored/stopped/shift_fast.log: the timer did not finish
   speed table FAIL: .../doctored/missing/func_fast.paths is missing

The same script with the 137 MHz constraints of release 2.0, on the same
database and parasitics, gives +0.436 ns of setup slack from
``u_core.u_rebuild.count_q[0]`` to ``g_tap[0].u_conv.a_sum_q[17]`` and
+0.075 ns of hold slack from ``u_front.clear_ack`` to
``u_sbuf.u_sync_ack.meta``. Run ``v2`` signed off the same two paths at
+0.4365 ns and +0.0745 ns.

Before and after
================

Slack in ns. The 137 MHz column is the script's reading with release 2.0's
own constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - 137 MHz
     - 160 MHz
   * - setup WNS, ``func`` and ``capture``, slow
     - +0.436
     - -0.582
   * - setup TNS, ``func``, slow
     - 0.000
     - -55.395
   * - failing setup endpoints, ``func`` / ``capture``
     - 0 / 0
     - 284 / 256
   * - setup endpoints under 0.1 ns, ``func``
     - 0
     - 356
   * - hold worst, fast (``shift``)
     - +0.075
     - +0.075

Totals
======

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - failing
     - WNS (ns)
     - TNS (ns)
     - under 0.1 ns
   * - ``func``
     - slow
     - setup
     - 284
     - -0.582
     - -55.395
     - 356
   * - ``func``
     - fast
     - hold
     - 0
     - 0.000
     - 0.000
     - 20
   * - ``shift``
     - slow
     - setup
     - 0
     - 0.000
     - 0.000
     - 0
   * - ``shift``
     - fast
     - hold
     - 0
     - 0.000
     - 0.000
     - 12
   * - ``capture``
     - slow
     - setup
     - 256
     - -0.582
     - -52.621
     - 309
   * - ``capture``
     - fast
     - hold
     - 0
     - 0.000
     - 0.000
     - 10

The count under 0.1 ns includes the failing endpoints. Two clock gating
checks that the timer infers at the OCC clock multiplexers, where
``scan_en`` selects the clock, read -18.88 and -18.66 ns of hold in
``shift``. They are left out of every figure, as in run ``margins``,
because sign-off infers no check there.

Setup by class
==============

Slow corner. Count of failing endpoints, TNS and worst slack in ns.

.. list-table::
   :header-rows: 1

   * - class
     - ``func`` count
     - ``func`` TNS
     - ``func`` worst
     - ``capture`` count
     - ``capture`` TNS
     - ``capture`` worst
   * - SRAM read data
     - 44
     - -6.618
     - -0.422
     - 44
     - -6.618
     - -0.422
   * - port
     - 28
     - -2.773
     - -0.193
     - 0
     - 0.000
     - no path under 0.1
   * - registers ``u_core.u_rebuild``
     - 89
     - -17.500
     - -0.582
     - 89
     - -17.500
     - -0.582
   * - registers ``u_core.u_bfly``
     - 80
     - -18.292
     - -0.497
     - 80
     - -18.292
     - -0.497
   * - registers ``u_core.u_peak``
     - 43
     - -10.212
     - -0.424
     - 43
     - -10.212
     - -0.424

No other class has a setup endpoint under 0.1 ns in any mode. ``shift``
has none at all, since ``clk_scan`` keeps its 40 ns period.

Hold by class
=============

Fast corner. No endpoint fails. Count of endpoints under 0.1 ns and the worst
slack in ns.

.. list-table::
   :header-rows: 1

   * - class
     - ``func``
     - ``shift``
     - ``capture``
   * - scan path
     - 10, +0.086
     - 10, +0.086
     - 10, +0.086
   * - port
     - 8, +0.082
     - 0
     - 0
   * - registers ``u_core.u_rebuild``
     - 1, +0.082
     - 0
     - 0
   * - registers ``u_core.u_seq``
     - 1, +0.098
     - 0
     - 0
   * - registers ``u_sbuf``
     - 0
     - 2, +0.075
     - 0

Worst paths
===========

Slack and times in ns from ``build/speed/2.0/worst_paths.txt``, ``func`` at
the slow corner. The clock cost is the launch clock's arrival less the
capture clock's and less the CRPR, derates included. Each point line gives
the stage delay, the arrival and the pin, with the largest stages of the
path.

SRAM read data::

   -0.422  u_sbuf.u_sbuf1.u_mem/B_DOUT[14] -> u_sbuf.u_sbuf1.rd_data[14]$_DFF_P_/D  (clk_core -> clk_core, setup)
           launch clock 1.854, capture clock 1.794, CRPR 0.093, clock cost -0.032, library setup 0.459
           arrival 7.912, required 7.490; 2 stages, 0.481 ns in cells and 0.017 ns in wires, 507 um start to end
             +5.560   7.414  u_sbuf.u_sbuf1.u_mem/B_DOUT[14] (RM_IHPSG13_2P_256x32_c2_bm_bist, clock to output, slew 0.073)
             +0.097   7.511  rebuffer11658/Y (sg13g2_inv_1, slew 0.081)
             +0.384   7.896  rebuffer11659/Y (sg13g2_inv_1, slew 0.457)
             +0.016   7.912  u_sbuf.u_sbuf1.rd_data[14]$_DFF_P_/D (wire of 355 um to sg13g2_sdfrbpq_1, slew 0.458)
   -0.381  u_sbuf.u_sbuf0.u_mem/B_DOUT[10] -> u_sbuf.u_sbuf0.rd_data[10]$_DFF_P_/D  (clk_core -> clk_core, setup)
           arrival 7.934, required 7.554; 2 stages, 0.482 ns in cells and 0.013 ns in wires, 508 um start to end
             +5.587   7.440  u_sbuf.u_sbuf0.u_mem/B_DOUT[10] (RM_IHPSG13_2P_256x32_c2_bm_bist, clock to output, slew 0.101)
             +0.328   7.925  rebuffer16294/Y (sg13g2_inv_1, slew 0.335)

Port::

   -0.193  rpt_ready -> u_core.u_rptq.rpt_data[7]$_DFF_P_/D  (clk_core -> clk_core, setup)
           capture clock 1.741, CRPR 0.000, library setup 0.342
           arrival 7.655, required 7.461; 12 stages, 2.343 ns in cells and 0.029 ns in wires, 182 um start to end
                  -   5.283  rpt_ready (input delay, slew 0.038)
             +0.371   6.364  remap15585/Y (sg13g2_nor2_1, slew 0.329)
             +0.298   7.044  rebuffer16435/X (sg13g2_buf_1, slew 0.217)

Registers ``u_core.u_rebuild``::

   -0.582  u_core.u_rebuild.count_q[0]$_DFF_PP0_/Q -> u_core.u_rebuild.g_tap[0].u_conv.a_sum_q[17]$_DFF_P_/D  (clk_core -> clk_core, setup)
           launch clock 1.981, capture clock 1.820, CRPR 0.139, clock cost +0.022, library setup 0.358
           arrival 8.245, required 7.663; 39 stages, 5.766 ns in cells and 0.046 ns in wires, 371 um start to end
   -0.570  u_core.u_rebuild.g_tap[0].u_conv.a_re_q[4]$_DFF_P_/Q -> u_core.u_rebuild.g_tap[0].u_conv.k2_q[31]$_DFF_P_/D  (clk_core -> clk_core, setup)
           arrival 8.210, required 7.641; 37 stages, 5.742 ns in cells and 0.040 ns in wires, 116 um start to end

Registers ``u_core.u_bfly``::

   -0.497  u_core.u_bfly.u_cmul.a_im_q[2]$_DFF_P_/Q -> u_core.u_bfly.u_cmul.k3_q[32]$_DFF_P_/D  (clk_core -> clk_core, setup)
           launch clock 2.010, capture clock 1.819, CRPR 0.117, clock cost +0.074, library setup 0.345
           arrival 8.151, required 7.653; 39 stages, 5.706 ns in cells and 0.039 ns in wires, 390 um start to end
   -0.483  u_core.u_bfly.mode_inv$_DFFE_PP0P_/Q -> u_core.u_bfly.result_lower[6]$_DFF_P_/D  (clk_core -> clk_core, setup)
           arrival 8.049, required 7.566; 37 stages, 5.611 ns in cells and 0.080 ns in wires, 394 um start to end

Registers ``u_core.u_peak``::

   -0.424  u_core.u_peak.mag_low_q[0]$_DFF_P_/Q -> u_core.u_peak.imbalance_q[31]$_DFFE_PP_/D  (clk_core -> clk_core, setup)
           launch clock 1.975, capture clock 1.810, CRPR 0.093, clock cost +0.072, library setup 0.351
           arrival 8.038, required 7.614; 36 stages, 5.658 ns in cells and 0.022 ns in wires, 75 um start to end
   -0.391  u_core.u_peak.square_q[0][1]$_DFF_P_/Q -> u_core.u_peak.mag_low_q[30]$_DFF_P_/D  (clk_core -> clk_core, setup)
           arrival 7.966, required 7.575; 34 stages, 5.586 ns in cells and 0.025 ns in wires, 191 um start to end

Causes
======

SRAM read data. All 44 failing endpoints are the read data registers of
the two sample buffer SRAMs (``u_sbuf.u_sbuf0`` 20, ``u_sbuf.u_sbuf1``
24), fed from port B. The SRAM's clock-to-output is 5.55 to 5.63 ns at the
slow corner, 89% of the new period. The capture registers sit 208 to 775 um
from their ``B_DOUT`` pins (``B_DOUT[14]`` of ``u_sbuf1`` at x = 284 um,
``rd_data[14]`` at x = 755 um), and the wire is carried by two ``inv_1``
or one ``buf_1`` or ``buf_2``. The last driver takes 0.12 to 0.43 ns at
0.09 to 0.46 ns of slew, and the flop's setup time rises with that slew
from 0.33 to 0.46 ns. With the register at the pin, the same launch
and capture clocks would leave about +0.2 ns on the worst path, so the
cause is the SRAM's access time together with the wire from the pins to the
registers. The clock does not add to it (clock cost -0.02 to -0.06 ns).
The SRAMs in ``u_core`` have no read data endpoint under 0.1 ns.

Registers ``u_core.u_rebuild``, ``u_core.u_bfly`` and ``u_core.u_peak``.
Logic depth. The failing paths have 27 to 39 stages (median 33 to 34) and
5.1 to 5.8 ns in cells, against about 5.3 ns that a 6.25 ns period leaves
after clock-to-output, setup and uncertainty. Wire delay is under 0.1 ns on
every failing path and no driver on them shows a slew above 0.36 ns. The
clock costs a median of 0.06 to 0.08 ns and at most 0.15 ns. In
``u_rebuild``, 30 paths run from ``g_tap[*].u_conv.k1_q`` to ``h_q`` and
the rest end in the convolution and ramp stages (``k1_q``, ``k2_q``,
``k3_q``, ``a_sum_q``). In ``u_bfly``, 60 of the 80 paths start at
``mode_inv`` and end at ``result_upper`` and ``result_lower``. In
``u_peak``, 15 paths run from ``mult_a_q`` to ``product_q`` and 8 from
``in_high_q`` to ``square_q``. These paths had at
least +0.436 ns at 137 MHz, and the period is 1.049 ns shorter.

Port. All 28 failing endpoints are ``u_core.u_rptq.rpt_data[*]``, loaded
under ``rpt_ready``. The input budget stays 3.3 ns after the mean clock
arrival (1.983 ns), so the part left inside the block falls from 4.0 ns at
137 MHz to 2.95 ns. The capture registers' clock arrives at 1.741 ns, which
costs another 0.24 ns against the mean arrival, and the 10 to 12 stages of
the queue's head selection take 2.17 to 2.35 ns. The cause is the port
budget. In ``capture`` the report ports are held and fall under the
crossing bound, which they meet.

Hold. Nothing fails, since the hold checks do not depend on the period. The
near misses are those of release 2.0 (``u_front.clear_ack`` to
``u_sbuf.u_sync_ack.meta`` at +0.075 ns in ``shift``, Q-to-``SCD`` hops at
+0.086 ns, ``axi_wdata`` to ``u_cfg.write_data`` at +0.082 ns).

Reset recovery and removal, crossing bounds, clock gating, SRAM inputs,
scan paths in ``shift`` and the registers of ``u_core.u_rptq``,
``u_core.u_seq``, the other ``u_core`` units, ``u_front``, ``u_cfg`` and
the rest have no setup endpoint under 0.1 ns.

Failed and unchecked
====================

* Release 3.0 was not timed. ``make speed-3.0`` was not run.
* Sign-off's own slack check was not run with the 160 MHz constraints.
  The figures come from the layout tool's timer through the project's
  script, which agreed with sign-off on one setup and one hold path at
  137 MHz (above).
* Only setup and recovery at the slow corner and hold and removal at the
  fast corner were timed. The typical corner was not timed. Slew,
  capacitance, pulse width and clock tree checks were not read.
* Endpoints at or above 0.1 ns are not listed, so a class missing from the
  tables has no endpoint under 0.1 ns, and its margin was not read.
* The timer warned once in ``shift`` at the fast corner of a loop through
  the reference pin of ``scan_en``'s input delay, which it cuts. The paths
  through that cut were not examined.
* The script was first tried on release 1.0's final database with
  parasitics estimated from the placement. Those figures only served to
  exercise the script and are not recorded.

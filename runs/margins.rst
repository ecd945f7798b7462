=================================
Timing margins read by path class
=================================

The layout of run ``signoff-pass`` met setup by +0.408 ns and hold by
+0.081 ns. Run ``margins`` read the ten worst setup and hold endpoints of
each mode and corner on that layout (``make margins`` on the parasitics of
its whole sign-off run, ``base``), sorted them by class and looked for the
cause of the worst path of each class. Where the cause was a placement or
tree artefact it was fixed in the flow, and the trial layouts below were
judged with ``signoff run --only slack,clocks,electrical`` or a whole run.
No uncertainty, derate or port budget was changed.

The classes are: macro bus (a path that starts or ends at an SRAM pin),
report-queue output (to ``rpt_valid`` and ``rpt_data``), port (any other
port), crossing bound (between unrelated clocks), reset recovery, scan path
(to SCD or SCE, and ``scan_in``/``scan_out``) and register (the rest). The
layout tool infers a clock-gating check where ``scan_en`` selects the clock
at each OCC mux (-14.7 ns of hold in ``shift``). Sign-off infers none there,
and the tester parks ``clk_scan`` low across ``scan_en``'s edges, so these
two checks are left out of the classes. Worst slacks then equal sign-off's
within 1 ps.

Worst of each class on the base layout
======================================

Slack in ns, ``func`` mode (``capture`` gives the same paths for
``clk_core`` and ``clk_smp``, and ``shift`` has only scan, reset and
register paths on ``clk_scan``).

::

   func slow setup
     0.725  macro bus            u_sbuf.u_sbuf0.u_mem/B_DOUT[12] -> u_sbuf.u_sbuf0.rd_data[12]/D
     0.513  port                 rpt_ready -> u_core.u_rptq.rpt_data[35]/D
     6.204  crossing bound       u_front.front_idle/Q -> u_cfg.u_front_idle_sync.meta/D
     2.941  reset recovery       u_rst_sync_core.synced/Q -> u_core.u_rptq.tail[1]/RESET_B
     2.790  scan path            u_sbuf.u_sbuf0.write_data[31]/Q -> scan_lockup_3_1/D
     0.407  register             u_core.u_seq.state[0]/Q -> u_core.u_bfly.mp_rd_resid/D
   func slow hold
     0.467  macro bus            u_sbuf.u_sbuf0.write_data[28]/Q -> u_sbuf.u_sbuf0.u_mem/A_DIN[28]
     0.391  report-queue output  u_core.u_rptq.rpt_data[11]/Q -> rpt_data[11]
     0.300  port                 axi_awaddr[3] -> u_cfg.address[1]/D
     0.350  scan path            u_core.u_rptq.g_entry[2].value[52]/Q -> u_core.u_rptq.g_entry[3].value[52]/SCD
     0.299  register             u_occ_smp.scan_en_meta/Q -> u_occ_smp.scan_en_sync/D
   func fast hold
     0.172  macro bus            u_sbuf.u_sbuf0.write_addr[6]/Q -> u_sbuf.u_sbuf0.u_mem/A_ADDR[6]
     0.134  report-queue output  u_core.u_rptq.rpt_data[25]/Q -> rpt_data[25]
     0.104  port                 axi_awaddr[3] -> u_cfg.address[1]/D
     0.087  scan path            u_core.u_peak.sum_index_q[0]/Q -> u_core.u_rptq.g_entry[5].value[45]/SCD
     0.081  register             u_core.u_seq.occasions[2]/Q -> u_core.u_rptq.g_entry[3].value[62]/D

Causes
======

Port (``rpt_ready`` to the report output registers, +0.513 ns). The input
arrives 3.3 ns after the mean clock and drives the load enable of the 64
output registers through the queue's head selection. The output registers
sat at the east edge beside their pins, but the queue's 522 entry registers
spread from x = 803 to 1821 um, pulled west by the peak search that loads
them, so the selection logic sat 600 um from the registers and its last
stage was a buf_1 with 0.64 ns of slew. A placement artefact, fixed.

Register (``u_seq.state[0]`` to ``u_bfly.mp_rd_resid``, +0.407 ns). A
12-level control cone from the sequencer in the middle band to the
multiply-pass request flop beside the residual SRAMs, which the plan puts
at the macro pins. The wire runs 250 um down and back twice, and three X1
drivers carry 90 to 125 fF. The distance is the design's, but the X1
drivers on long wires are a repair artefact (below), fixed.

Macro bus, setup (``B_DOUT`` of the sample buffer, +0.725 ns). The SRAM's
clock-to-output of 5.1 to 5.6 ns at the slow corner, with the capture flop at
the pin edge as the plan requires. Not an artefact.

Macro bus, hold (SRAM inputs). The kit's SRAM needs 0.98 ns of hold at
``A_DIN`` at the slow corner, and its clock pin arrives 0.11 ns before its
pin flops' clocks, which helps. Each input carries one or two delay cells
(about 0.84 ns). Clocking the SRAMs earlier by the whole hold time would move
them 0.8 ns out of the 0.6 ns window that the specification sets for every
sink of ``clk_core`` and ``clk_cfg``. The delay cells are the plan's
(0.8 ns of padding at slow), not an artefact.

Scan path, hold (+0.087 ns at fast). A Q-to-SCD hop between neighbouring
flops of different clock-gate clusters, where the clusters' skew eats the
flop's own delay. Met with hold repair. Not an artefact.

Report-queue output, port hold, crossing bounds and reset recovery have
margins of 0.1 ns (hold) and 2.8 ns (setup) or more and follow from the
budgets.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial layout
     - change
     - sign-off setup / hold (ns)
     - result
   * - ``rq`` 1
     - region at the east end of the middle band, 360 um wide, for the
       queue's named cells
     - -0.316 / +0.007
     - fail: the queue's gates have no hierarchical names after flat
       synthesis, stayed outside and were pulled to the region's edge and
       into the rebuilder channel (an a22oi_1 and a nand4_1 on 90 and 60 fF)
   * - ``rq`` 2
     - the region also takes every gate whose loads all lie in the queue
     - +0.385 / -0.007
     - fail: a Q-to-SCD hold in the packed queue, 60 ps below the flow's
       figure
   * - ``rq`` 3
     - routed hold repair margin 0.05 to 0.1 ns
     - +0.383 / +0.039
     - fail: clock slew 393 ps at 154 clock pins of the queue and port skew
       0.96 ns, since the tree's buffers could not be placed among the
       queue's cells; 317 fF on one output register
   * - ``rq`` 4
     - region 520 um wide
     - +0.232 / -0.095
     - fail: clock slew 633 ps at 296 pins, so the region itself, not its
       density, kept the tree out
   * - ``rq`` 5
     - 360 um again, region removed after detailed placement, before repair
       and the tree
     - +0.344 / +0.095
     - pass; port class +0.780
   * - ``rq`` 6
     - every port buffer moved beside its pin
     - +0.212 / +0.104
     - pass, but a rebuilder path through three X1 drivers on 103 to
       161 fF at 1.0 to 1.4 ns slew read +0.63 ns in the flow and +0.21 ns
       at sign-off
   * - ``rq2``
     - layout flow repairs every net to 0.6 ns of slew
     - +0.575 / +0.107
     - pass, 1,383 more cells
   * - ``cand``
     - the same, whole sign-off run
     - +0.575 / +0.107
     - fail: the slew limit added 0.1% to the synthesized area, the die
       followed it through the utilization setting to 1896.57 x 1264.43 um,
       and the die-area goal failed
   * - ``cand2``
     - outline given as the frozen coordinates
     - not read
     - fail: crossings, a scan chain left the ``clk_cfg`` flops through
       ``u_cfg.u_framing_errors_sync.meta[8]`` into a lockup latch, since the
       stitch's name pattern missed escaped bus bits and never looked at a
       domain's last flop
   * - ``cand3``
     - every domain's last flop kept off synchronizer first stages
     - see run ``closure``
     - the flow of run ``closure``

The flow's own extraction explains trial 6. It reads the final layout's
wires at 21% of the resistance that sign-off's extraction gives (and 4%
more capacitance), so its timing repair saw no need to size drivers of long
wires. The slew limit in the layout flow's reading of the constraints makes
repair size or buffer every such net, whatever the extraction says.

The classes on the final layout are in run ``closure``.

==========================
Closure at the feed points
==========================

Run ``closure`` is the release-grade run of the layout that closed the
timing margins (run ``margins``) with the IR drop fed at the chip's strap
crossings (run ``ir-feeds``). It was made by ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of commit 11213aa with no build
folder, with the flow at 4 threads and the sign-off command at 8 cores
(``-j 8``). It rebuilt the block from the RTL to GDS, ran every own check,
the whole sign-off run and the hand-off views, in 24 min 19 s, and wrote
``runs/signoff.csv``. Its final DEF is byte-identical to that of trial
``cand3`` in run ``margins``, built from the same files in the working
tree.

::

   own-scan-shift PASS 8 chains, 5703 flops, walking one, walking zero and random pattern intact
   own-reset-x PASS control outputs and 442 status flops known after reset, 1519 reset flops known in reset
   own-occ PASS 200 triggers, two capture pulses at every sink, none in shift
   own-clock-skew PASS insertion delay at most 3.0 ns and skew at most 0.6 ns in func, capture, shift
   own-floorplan PASS floorplan, utilization figure, pins and scan chains of .../build/cayenne/placed.def
   PASS  slack        57 of 57 items passed, 134 s
   PASS  ir           2 of 2 items passed, 501 s
           note: static, with ideal supplies: VDD at the 171 points of power.sources; VSS at the 168 points of power.sources
   PASS  drc          3 of 3 items passed, 1215 s
   N/A   lock         there is no .../lock, so nothing was compared
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_users4_cycles=16124 synth_cells=38918 die_area_um2=2.3955e+06 core_area_um2=2.2242e+06
     cell_area_um2=7.6693e+05 wire_length_um=2.3566e+06 power_mw=30.097 period_ns=7.299 setup_slack_ns=0.54575
     hold_slack_ns=0.11029 timed_endpoints=46592 exceptions=20 excepted_endpoints=10203 max_delays_ns=7.299
   SIGNOFF PASS cayenne: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-lef PASS pins, supplies, obstructions and size of .../build/views/lef/cayenne.lef
   own-sdc PASS 3 constraint files stand alone
   own-lvs-netlist PASS .../build/views/verilog/cayenne.pg.v is the netlist that LVS passed in .../build/signoff/full
   own-liberty worst difference -9.1 ps, setup of scan_out[2] in capture at the slow corner
   own-liberty PASS the models of func, shift, capture at the slow and fast corners agree with the flat timing

The clone lies outside the folder that holds the specification's locked
limits, so the lock check had nothing to compare there. It passed in the
project's own checkout on the same limits file (``signoff run --only lock``),
and the release run compares it again.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-pass``
     - ``closure``
   * - setup slack, slow (ns)
     - +0.408
     - +0.546
   * - hold slack, fast (ns)
     - +0.081
     - +0.110
   * - worst port path, ``rpt_ready`` (ns)
     - +0.513
     - +0.978
   * - IR drop, worst rail
     - 0.048% (every TopMetal1 pin)
     - 0.059% (171 and 168 strap crossings)
   * - insertion delay, worst (ns)
     - 1.995
     - 2.054 (1.938 by the layout tool's extraction)
   * - skew ``clk_core`` with ``clk_cfg`` (ns)
     - 0.414
     - 0.386 (0.357)
   * - placed instances
     - 46,601
     - 48,670
   * - standard-cell area (um2)
     - 746,867
     - 766,927
   * - power on the workload (mW)
     - 29.5
     - 30.1
   * - timed endpoints, under exceptions
     - 46,366, 10,066
     - 46,592, 10,203
   * - die (um)
     - 1895.545 x 1263.760
     - 1895.545 x 1263.760
   * - router, DRC, LVS, antenna faults
     - 0
     - 0

The worst setup path is now in the rebuilder's kernel multiplier
(``g_tap[0].u_conv.b_re_q[2]`` to ``k1_q[23]``), a two-stage product that the
plan expected among the critical paths. The worst hold is the OCC's
``scan_en`` synchronizer at the fast corner. The static drop is 0.632 mV on
VDD at ``u_front.sample_i0[2]`` (42.3, 804.6 um), west of the first VDD
stripe, and 0.588 mV on VSS.

Worst of each class
===================

``make margins`` on the same layout (``cand3``, whose DEF is identical),
slack in ns.

::

   func slow setup
     0.645  macro bus            u_sbuf.u_sbuf1.u_mem/B_DOUT[7] -> u_sbuf.u_sbuf1.rd_data[7]/D
     0.978  port                 rpt_ready -> u_core.u_rptq.rpt_data[39]/D
     6.257  crossing bound       u_sbuf.write_ptr/Q -> u_sbuf.u_sync_write_ptr.meta/D
     1.388  reset recovery       u_rst_sync_core.synced/Q -> u_core.u_bfly.write_req[2]/RESET_B
     3.157  scan path            u_sbuf.u_sbuf0.write_data[30]/Q -> scan_lockup_3_1/D
     0.545  register             u_core.u_rebuild.g_tap[0].u_conv.b_re_q[2]/Q -> ...u_conv.k1_q[23]/D
   func slow hold
     0.448  report-queue output  u_core.u_rptq.rpt_data[55]/Q -> rpt_data[55]
     0.423  port                 axi_wstrb[2] -> u_cfg.write_strobe[2]/D
     0.405  scan path            u_core.u_rptq.g_entry[6].value[55]/Q -> u_core.u_rptq.g_entry[4].value[51]/SCD
     0.331  register             u_occ_core.scan_en_meta/Q -> u_occ_core.scan_en_sync/D
   func fast hold
     0.143  report-queue output  u_core.u_rptq.rpt_data[42]/Q -> rpt_data[42]
     0.124  port                 axi_wdata[23] -> u_cfg.write_data[23]/D
     0.115  scan path            u_core.u_rptq.g_entry[3].value[63]/Q -> u_core.u_rptq.stored[1]/SCD
     0.110  register             u_occ_core.scan_en_meta/Q -> u_occ_core.scan_en_sync/D
   capture slow setup
     1.144  crossing bound       u_cfg.fwd_scale[3]/Q -> u_core.u_bfly.result_lower[7]/D (clk_scan -> clk_core)
   shift slow and fast
     1.344  reset recovery       rst_core_n -> u_core.u_bfly.write_req[1]/RESET_B (slow setup)
     0.101  scan path            u_front.taper_copy[31][15]/Q -> scan_out[1] (fast hold)

No SRAM pin is among the 300 worst hold endpoints of any path group, in
any mode or corner, so every SRAM input has more hold margin than the
figures above; their delay cells remain, as the plan requires. The reset
recovery margin fell from +2.9 to +1.4 ns with the new placement. Its cause
was not read, and it is far from the limit.

Ten worst endpoints
===================

The ten worst setup and the ten worst hold endpoints of each mode and
corner on the same layout (``make margins``), grouped by class, slack in ns.
The cause of the worst path of each class is given above and in run
``margins``. In ``shift`` the paths to D pins are functional paths clocked
by ``clk_scan``, which the mode times but never captures at speed.

::

   func slow setup
        0.545  register             u_core.u_rebuild.g_tap[0].u_conv.b_re_q[2]/Q -> u_core.u_rebuild.g_tap[0].u_conv.k1_q[23]/D
        0.558  register             u_core.u_rebuild.g_tap[0].u_conv.b_re_q[1]/Q -> u_core.u_rebuild.g_tap[0].u_conv.k1_q[32]/D
        0.571  register             u_core.u_rebuild.g_tap[0].u_conv.b_re_q[1]/Q -> u_core.u_rebuild.g_tap[0].u_conv.k1_q[31]/D
        0.586  register             u_core.u_rebuild.g_tap[0].u_conv.k1_q[0]/Q -> u_core.u_rebuild.h_q[0][3]/D
        0.596  register             u_core.u_rebuild.g_tap[0].u_conv.b_re_q[2]/Q -> u_core.u_rebuild.g_tap[0].u_conv.k1_q[22]/D
        0.605  register             u_core.u_rebuild.g_tap[0].u_conv.k1_q[0]/Q -> u_core.u_rebuild.h_q[0][6]/D
        0.612  register             u_core.u_rebuild.u_ramp.a_sum_q[5]/Q -> u_core.u_rebuild.u_ramp.k1_q[32]/D
        0.614  register             u_core.u_rebuild.g_tap[0].u_conv.b_sum_q[2]/Q -> u_core.u_rebuild.g_tap[0].u_conv.k3_q[32]/D
        0.617  register             u_core.u_peak.mag_low_q[1]/Q -> u_core.u_peak.imbalance_q[31]/D
        0.619  register             u_core.u_rebuild.g_tap[0].u_conv.k1_q[0]/Q -> u_core.u_rebuild.h_q[0][1]/D
   func slow hold
        0.405  scan path            u_core.u_rptq.g_entry[6].value[55]/Q -> u_core.u_rptq.g_entry[4].value[51]/SCD
        0.406  scan path            u_core.u_rptq.g_entry[3].value[63]/Q -> u_core.u_rptq.stored[1]/SCD
        0.412  scan path            u_core.u_rptq.g_entry[3].value[28]/Q -> u_core.u_rptq.g_entry[5].value[31]/SCD
        0.414  scan path            u_core.u_rptq.g_entry[6].value[8]/Q -> u_core.u_rptq.g_entry[0].value[8]/SCD
        0.414  scan path            u_core.u_rptq.g_entry[6].value[15]/Q -> u_core.u_rptq.head[2]/SCD
        0.331  register             u_occ_core.scan_en_meta/Q -> u_occ_core.scan_en_sync/D
        0.332  register             u_occ_smp.scan_en_meta/Q -> u_occ_smp.scan_en_sync/D
        0.362  register             u_occ_core.scan_en_sync/Q -> u_occ_core.pulse_open/D
        0.365  register             u_occ_smp.count[0]/Q -> u_occ_smp.count[0]/D
        0.369  register             u_occ_smp.scan_en_sync/Q -> u_occ_smp.pulse_open/D
   func fast setup
        2.685  port                 rpt_ready -> u_core.u_rptq.rpt_data[39]/D
        2.688  port                 rpt_ready -> u_core.u_rptq.rpt_data[41]/D
        2.703  port                 rpt_ready -> u_core.u_rptq.rpt_data[45]/D
        2.709  port                 rpt_ready -> u_core.u_rptq.rpt_data[1]/D
        2.716  port                 rpt_ready -> u_core.u_rptq.rpt_data[5]/D
        2.716  port                 rpt_ready -> u_core.u_rptq.rpt_data[42]/D
        2.719  port                 rpt_ready -> u_core.u_rptq.rpt_data[53]/D
        2.723  port                 rpt_ready -> u_core.u_rptq.rpt_data[57]/D
        2.725  port                 rpt_ready -> u_core.u_rptq.rpt_data[48]/D
        2.726  port                 rpt_ready -> u_core.u_rptq.rpt_data[37]/D
   func fast hold
        0.115  scan path            u_core.u_rptq.g_entry[3].value[63]/Q -> u_core.u_rptq.stored[1]/SCD
        0.120  scan path            u_core.u_rebuild.u_resid0.mem_addr[7]/Q -> u_core.u_rebuild.u_resid0.rd_data[15]/SCD
        0.122  scan path            u_core.u_rptq.g_entry[2].value[62]/Q -> u_core.u_rptq.stored[2]/SCD
        0.122  scan path            u_cfg.taper[6]/Q -> u_cfg.kernel_offsets[20]/SCD
        0.123  scan path            u_core.u_rptq.g_entry[6].value[15]/Q -> u_core.u_rptq.head[2]/SCD
        0.110  register             u_occ_core.scan_en_meta/Q -> u_occ_core.scan_en_sync/D
        0.111  register             u_occ_smp.scan_en_meta/Q -> u_occ_smp.scan_en_sync/D
        0.120  register             u_occ_smp.count[0]/Q -> u_occ_smp.count[0]/D
        0.120  register             u_occ_core.scan_en_sync/Q -> u_occ_core.pulse_open/D
        0.121  register             u_occ_smp.scan_en_sync/Q -> u_occ_smp.pulse_open/D
   shift slow setup
        1.344  reset recovery       rst_core_n -> u_core.u_bfly.write_req[1]/RESET_B
        1.344  reset recovery       rst_core_n -> u_core.u_bfly.read_req[1]/RESET_B
        1.345  reset recovery       rst_core_n -> u_core.u_bfly.read_req[0]/RESET_B
        1.351  reset recovery       rst_core_n -> u_core.u_bfly.write_req[2]/RESET_B
        1.351  reset recovery       rst_core_n -> u_core.u_bfly.write_req[3]/RESET_B
        1.352  reset recovery       rst_core_n -> u_core.u_bfly.write_req[0]/RESET_B
        1.638  reset recovery       rst_core_n -> u_core.u_bfly.buf_rd_en/RESET_B
        1.644  reset recovery       rst_core_n -> u_core.u_bfly.issued[0]/RESET_B
        1.645  reset recovery       rst_core_n -> u_core.u_bfly.stage[0]/RESET_B
        1.664  reset recovery       rst_core_n -> u_core.u_bfly.stage_valid/RESET_B
   shift slow hold
        0.405  scan path            u_core.u_rptq.g_entry[6].value[55]/Q -> u_core.u_rptq.g_entry[4].value[51]/SCD
        0.406  scan path            u_core.u_rptq.g_entry[3].value[63]/Q -> u_core.u_rptq.stored[1]/SCD
        0.408  scan path            u_front.taper_copy[31][15]/Q -> scan_out[1]
        0.412  scan path            u_core.u_rptq.g_entry[3].value[28]/Q -> u_core.u_rptq.g_entry[5].value[31]/SCD
        0.414  scan path            u_core.u_rptq.g_entry[6].value[8]/Q -> u_core.u_rptq.g_entry[0].value[8]/SCD
        0.414  scan path            u_core.u_rptq.g_entry[6].value[15]/Q -> u_core.u_rptq.head[2]/SCD
        0.415  scan path            u_core.u_rptq.g_entry[6].value[35]/Q -> u_core.u_rptq.g_entry[5].value[35]/SCD
        0.415  scan path            u_core.u_rptq.g_entry[6].value[23]/Q -> u_core.u_rptq.g_entry[5].value[29]/SCD
        0.416  scan path            u_core.u_rptq.g_entry[6].value[45]/Q -> u_core.u_rptq.g_entry[2].value[45]/SCD
        0.417  scan path            u_core.u_rptq.g_entry[6].value[12]/Q -> u_core.u_rptq.g_entry[0].value[12]/SCD
   shift fast setup
        4.941  reset recovery       rst_core_n -> u_core.u_bfly.read_req[1]/RESET_B
        4.941  reset recovery       rst_core_n -> u_core.u_bfly.read_req[0]/RESET_B
        4.942  reset recovery       rst_core_n -> u_core.u_bfly.write_req[1]/RESET_B
        4.944  reset recovery       rst_core_n -> u_core.u_bfly.write_req[2]/RESET_B
        4.944  reset recovery       rst_core_n -> u_core.u_bfly.write_req[3]/RESET_B
        4.946  reset recovery       rst_core_n -> u_core.u_bfly.write_req[0]/RESET_B
        5.063  reset recovery       rst_core_n -> u_core.u_bfly.buf_rd_en/RESET_B
        5.067  reset recovery       rst_core_n -> u_core.u_bfly.issued[0]/RESET_B
        5.067  reset recovery       rst_core_n -> u_core.u_bfly.stage[0]/RESET_B
        5.068  reset recovery       rst_core_n -> u_core.u_bfly.read_req[3]/RESET_B
   shift fast hold
        0.101  scan path            u_front.taper_copy[31][15]/Q -> scan_out[1]
        0.115  scan path            u_core.u_rptq.g_entry[3].value[63]/Q -> u_core.u_rptq.stored[1]/SCD
        0.120  scan path            u_core.u_rebuild.u_resid0.mem_addr[7]/Q -> u_core.u_rebuild.u_resid0.rd_data[15]/SCD
        0.122  scan path            u_core.u_rptq.g_entry[2].value[62]/Q -> u_core.u_rptq.stored[2]/SCD
        0.122  scan path            u_cfg.taper[6]/Q -> u_cfg.kernel_offsets[20]/SCD
        0.123  scan path            u_core.u_rptq.g_entry[6].value[15]/Q -> u_core.u_rptq.head[2]/SCD
        0.124  scan path            u_core.u_peak.in_index_q[3]/Q -> u_core.u_peak.alias_index[8]/SCD
        0.126  scan path            u_core.u_rebuild.g_tap[0].u_conv.a_re_q[9]/Q -> u_core.u_rebuild.u_ref0.mem_din[14]/SCD
        0.116  register             u_front.clear_ack/Q -> u_sbuf.u_sync_ack.meta/D
        0.117  register             u_rst_level_smp.level/Q -> u_sbuf.u_sync_smp_reset.meta/D
   capture slow setup
        0.545  register             u_core.u_rebuild.g_tap[0].u_conv.b_re_q[2]/Q -> u_core.u_rebuild.g_tap[0].u_conv.k1_q[23]/D
        0.558  register             u_core.u_rebuild.g_tap[0].u_conv.b_re_q[1]/Q -> u_core.u_rebuild.g_tap[0].u_conv.k1_q[32]/D
        0.571  register             u_core.u_rebuild.g_tap[0].u_conv.b_re_q[1]/Q -> u_core.u_rebuild.g_tap[0].u_conv.k1_q[31]/D
        0.586  register             u_core.u_rebuild.g_tap[0].u_conv.k1_q[0]/Q -> u_core.u_rebuild.h_q[0][3]/D
        0.596  register             u_core.u_rebuild.g_tap[0].u_conv.b_re_q[2]/Q -> u_core.u_rebuild.g_tap[0].u_conv.k1_q[22]/D
        0.605  register             u_core.u_rebuild.g_tap[0].u_conv.k1_q[0]/Q -> u_core.u_rebuild.h_q[0][6]/D
        0.612  register             u_core.u_rebuild.u_ramp.a_sum_q[5]/Q -> u_core.u_rebuild.u_ramp.k1_q[32]/D
        0.614  register             u_core.u_rebuild.g_tap[0].u_conv.b_sum_q[2]/Q -> u_core.u_rebuild.g_tap[0].u_conv.k3_q[32]/D
        0.617  register             u_core.u_peak.mag_low_q[1]/Q -> u_core.u_peak.imbalance_q[31]/D
        0.619  register             u_core.u_rebuild.g_tap[0].u_conv.k1_q[0]/Q -> u_core.u_rebuild.h_q[0][1]/D
   capture slow hold
        0.405  scan path            u_core.u_rptq.g_entry[6].value[55]/Q -> u_core.u_rptq.g_entry[4].value[51]/SCD
        0.406  scan path            u_core.u_rptq.g_entry[3].value[63]/Q -> u_core.u_rptq.stored[1]/SCD
        0.412  scan path            u_core.u_rptq.g_entry[3].value[28]/Q -> u_core.u_rptq.g_entry[5].value[31]/SCD
        0.414  scan path            u_core.u_rptq.g_entry[6].value[8]/Q -> u_core.u_rptq.g_entry[0].value[8]/SCD
        0.414  scan path            u_core.u_rptq.g_entry[6].value[15]/Q -> u_core.u_rptq.head[2]/SCD
        0.331  register             u_occ_core.scan_en_meta/Q -> u_occ_core.scan_en_sync/D
        0.332  register             u_occ_smp.scan_en_meta/Q -> u_occ_smp.scan_en_sync/D
        0.362  register             u_occ_core.scan_en_sync/Q -> u_occ_core.pulse_open/D
        0.365  register             u_occ_smp.count[0]/Q -> u_occ_smp.count[0]/D
        0.369  register             u_occ_smp.scan_en_sync/Q -> u_occ_smp.pulse_open/D
   capture fast setup
        3.860  port                 smp_q[1] -> u_front.sample_q0[1]/D
        3.861  port                 smp_i[8] -> u_front.sample_i0[8]/D
        3.869  port                 smp_i[3] -> u_front.sample_i0[3]/D
        3.873  port                 smp_i[2] -> u_front.sample_i0[2]/D
        3.874  port                 smp_q[0] -> u_front.sample_q0[0]/D
        3.877  port                 smp_q[8] -> u_front.sample_q0[8]/D
        3.877  port                 smp_sop -> u_front.sop_in/D
        3.885  port                 smp_valid -> u_front.valid_in/D
        3.888  port                 smp_i[9] -> u_front.sample_i0[9]/D
        3.552  scan path            u_sbuf.u_sbuf0.write_data[30]/Q -> scan_lockup_3_1/D
   capture fast hold
        0.115  scan path            u_core.u_rptq.g_entry[3].value[63]/Q -> u_core.u_rptq.stored[1]/SCD
        0.120  scan path            u_core.u_rebuild.u_resid0.mem_addr[7]/Q -> u_core.u_rebuild.u_resid0.rd_data[15]/SCD
        0.122  scan path            u_core.u_rptq.g_entry[2].value[62]/Q -> u_core.u_rptq.stored[2]/SCD
        0.122  scan path            u_cfg.taper[6]/Q -> u_cfg.kernel_offsets[20]/SCD
        0.123  scan path            u_core.u_rptq.g_entry[6].value[15]/Q -> u_core.u_rptq.head[2]/SCD
        0.110  register             u_occ_core.scan_en_meta/Q -> u_occ_core.scan_en_sync/D
        0.111  register             u_occ_smp.scan_en_meta/Q -> u_occ_smp.scan_en_sync/D
        0.120  register             u_occ_smp.count[0]/Q -> u_occ_smp.count[0]/D
        0.120  register             u_occ_core.scan_en_sync/Q -> u_occ_core.pulse_open/D
        0.121  register             u_occ_smp.scan_en_sync/Q -> u_occ_smp.pulse_open/D

Hand-off views
==============

``make views`` built all six kinds of view in this run, and each check
passed. The timing models are held to the flat timing within 20 ps on every
port path's setup and hold slack, in each mode at each corner: that is two
fifths of the 50 ps hold uncertainty and under 0.3% of the shortest period.
The worst difference was -9.1 ps (setup of ``scan_out[2]`` in ``capture`` at
the slow corner, the model pessimistic). On the earlier layout, with port
buffers beside their loads, ``scan_in[6]`` and ``scan_in[7]`` differed by up
to 48 ps, which led to placing every port buffer at its pin (run
``margins``, row C7 of the design review).

Not checked
===========

* Metal density is not judged at this level, because fill is the chip's:
  the block's GDS holds neither fill nor decap cells.
* The kit SRAMs are black boxes to DRC and LVS by the sign-off command's
  rule, and are timed from the kit's Liberty at each corner.
* Current density in the grid, and dynamic drop, are not measured.
* The own clock check inside ``make signoff`` extracts its wires with the
  layout tool, whose resistance is a fifth of sign-off's. Run again on the
  run's sign-off parasitics (``make clock-skew CHECK_SPEF=...``) it read up to
  0.12 ns more insertion delay: 2.054 ns at most, and skew 0.386 ns
  (``clk_core`` with ``clk_cfg``), 0.235 ns (``clk_smp``) and 0.393 ns
  (``clk_scan`` in ``shift``), still within the specification's 3.0 and
  0.6 ns. The table gives both.

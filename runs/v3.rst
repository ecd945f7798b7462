==============================
Release 3.0: the 160 MHz grade
==============================

Release 3.0 runs ``clk_core`` at 160 MHz (6.25 ns) and ``clk_cfg`` at 80 MHz
(12.5 ns), with the function, registers, ``ID``, outline and pins of release
2.0. It is a new layout of release 2.0's RTL, synthesized and laid out again
against the constraints of the 160 MHz grade (``constraints/grade160``).
Sign-off run ``v3`` judged it at 23.801 mW on the workload at 160 MHz,
against the goal of at most 30.3 mW, with setup slack +0.279 ns and hold
slack +0.035 ns at the 6.25 ns period, and the repair audit found no excess
hold cell on it. No RTL changed, so ``eco/v3`` holds
no patch.

.. image:: v3.png
   :width: 500

The picture is the final layout of run ``v3``, reduced to 256 colors with
ImageMagick's ``convert`` from the flow's picture. The ten SRAMs stand where
release 2.0 has them.

Cause
=====

Run record ``speed-2.0`` timed release 2.0's final layout with the 160 MHz
constraints on its own parasitics. Setup failed on 284 endpoints in ``func``
(worst -0.582 ns) in five classes: the rebuilder, the butterfly engine and
the peak search by logic depth, the sample buffer's SRAM read data by the
SRAMs' 5.6 ns clock-to-output and capture flops far from the pins, and
``rpt_ready`` with 2.95 ns left in the block. Hold and every other class had
no endpoint within 0.1 ns. The plan is in the Cayenne-SIC specification,
section 160 MHz grade.

Flow
====

::

   make v3-final       # synthesis, layout, proofs, final database
   make v3-checks      # scan, reset, OCC, floorplan, reach, ties, pins
   signoff run signoff/cayenne_v3.toml -j 8 --record --out build/signoff/v3
   make v3-clock-skew V3_SPEF=build/signoff/v3/parasitics/slow_1p08V_125C.spef
   make v3-gate-checks v3-gate-checks-fails v3-gate-leads v3-cfg-window v3-cfg-window-fails
   make v3-decoupling power-3.0 v3-mode-power speed-3.0 repair-audit
   make views SIGNOFF_RUN=build/signoff/v3

Release 3.0's flow (``flow/v3.mk``) is release 2.0's with these changes, in
the order of the stages:

#. Synthesis and every repair work against 6.25 ns.
#. After the last global placement, each flop whose D an SRAM output drives
   alone is placed beside that pin, outside the halo (320 flops, FLW-0130),
   and the spare groups follow, so that their lattice reaches the flops in
   the sample buffer's channel (67 groups, 804 cells).
#. After the tree is built, each SRAM clock pin that is the only load of
   its leaf buffer moves one level up (12 pins, FLW-0131), and the layout's
   constraints give ``clk_cfg`` release 2.0's window of -0.082 to +0.211 ns
   against ``clk_core``.
#. After detailed routing, one round of repair, then the trim of hold cells
   and oversized repair buffers on parasitics extracted as sign-off does,
   timed in sign-off's three modes at both corners from the grade's own
   constraint files, then decap cells in every gap that is left.

Reports
=======

Sign-off run ``v3``::

   PASS  bench        18 of 18 items passed, 94 s
   PASS  slack        57 of 57 items passed, 189 s
   PASS  frozen       4 of 4 items passed, 219 s
   PASS  clocks       21 of 21 items passed, 309 s
   PASS  power        5 of 5 items passed, 435 s
   PASS  lvs          11 of 11 items passed, 659 s
   PASS  gatesim      24 of 24 items passed, 892 s
   PASS  ir           2 of 2 items passed, 1016 s
   PASS  mutants      2 of 2 items passed, 1138 s
   PASS  drc          3 of 3 items passed, 1792 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_users4_cycles=16125 synth_cells=36909 die_area_um2=2.3955e+06 core_area_um2=2.2242e+06 cell_area_um2=7.6753e+05 wire_length_um=2.3686e+06 power_mw=23.801 period_ns=6.25 setup_slack_ns=0.27896 hold_slack_ns=0.034645 timed_endpoints=47222 exceptions=20 excepted_endpoints=10204 max_delays_ns=6.25
   SIGNOFF PASS cayenne_v3: 30 passed; not applicable: rebuilt, levels, faults, record

The routed repair and the trim, from the route log::

   [INFO RCX-0910] Routed: setup slack 0.237, total 0.000, hold slack -0.039, pins at or over limits 2.
   [INFO RCX-0911] Round 1 kept: setup slack 0.367, total 0.000, hold slack 0.108, pins at or over limits 0.
   [INFO FLW-0140] 1365 hold cells removed, 0 put back, 4 port delay cells made buffers
   [INFO FLW-0142] 71 repair buffers and inverters downsized, 0 kept at their drive
   [INFO FLW-0149] 40 removed hold cells put back for slew or hold after the route
   [INFO FLW-0156] 1 hold cells of 21 in chains with a repeater put back removed, 0 of them put back
   [INFO FLW-0157] 3 of 660 hold cells would by estimate leave 0.02 ns of hold without them
   [INFO FLW-0145] 1094 nets routed again, 0 violations
   [INFO FLW-0146] worst hold 0.021 ns, worst setup 0.279 ns, in sign-off's modes at both corners
   [INFO FLW-0122] 46316 sg13g2_decap_8 and 6590 sg13g2_decap_4 placed

FLW-0157 takes each hold cell alone, at its worst scene over both corners
less its fast-corner delay; the repair audit (below) takes a chain's cells
together and asks the estimate at each corner with that corner's delay, and
finds none.

Timing by class before and after
================================

Worst setup slack in ns in ``func`` at the slow corner with the 160 MHz
constraints. Release 2.0 is its final layout on its own parasitics (run
record ``speed-2.0``), release 3.0 the final layout of run ``v3`` (``make
speed-3.0``, read to 1 ns). Capture gives the same figures.

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0 at 6.25 ns
     - release 3.0
     - what moved it
   * - registers of ``u_core.u_rebuild``
     - -0.582 (89 failing)
     - +0.279
     - synthesis and repair at 6.25 ns
   * - SRAM read data
     - -0.422 (44 failing)
     - +0.286
     - capture flops beside the pins, SRAM clocks one level up
   * - registers of ``u_core.u_peak``
     - -0.424 (43 failing)
     - +0.317
     - synthesis and repair at 6.25 ns
   * - port ``rpt_ready``
     - -0.193 (28 failing)
     - +0.370
     - synthesis and repair at 6.25 ns
   * - registers of ``u_core.u_bfly``
     - -0.497 (80 failing)
     - +0.375
     - synthesis and repair at 6.25 ns
   * - clock gating checks
     - met, none under 0.1 ns
     - +0.469
     -
   * - hold, all modes, fast corner
     - +0.075
     - +0.035
     - routed repair, then the trim

At the slow corner no setup endpoint of release 3.0 is within 0.1 ns in any
mode. At the fast corner 70 hold endpoints in ``func`` are under 0.1 ns,
44 of them at SRAM inputs, the trim's doing, none of them failing. The
figures are from ``make speed-3.0`` on run ``v3``, with the near-miss bound
set to 1 ns (``SPEED_NEAR=1``) for the setup classes.

Trials
======

Each trial was a layout from synthesis with the flow of its row, judged by
sign-off's ``slack``, ``electrical`` and ``clocks`` checks unless stated.

.. list-table::
   :header-rows: 1

   * - trial
     - flow
     - setup, hold (ns)
     - result
   * - ``v3-first``
     - release 2.0's flow at 6.25 ns, decap cells after the routed repair
     - +0.084, +0.066
     - a whole sign-off run passed all but the record check, 23.827 mW.
       Worst path: ``u_sbuf.u_sbuf1.rd_data[0]`` from ``B_DOUT[0]``, two
       inverters on 88 fF between pin and flop. 1,751 hold cells
   * - ``v3-pins``
     - capture flops beside their pins
     - +0.299, +0.109
     - the routed repair's second round was taken back for too little gain,
       which stops the flow
   * - ``v3-margin``
     - routed setup aim 0.15 ns in place of 0.6 ns
     - +0.151, +0.109
     - no round taken back, but 0.15 ns of setup lost; not kept. One round
       at the 0.6 ns aim was kept instead
   * - ``v3-spares``
     - one round
     - not judged
     - the spare reach check failed: the capture flops in the sample
       buffer's channel lay 366 um from a spare flop, since the spare plan
       left the channel's soft blockage empty and ran before the flops moved
   * - ``v3-trim1``
     - spares after the flops, the first trim on the flow's own extraction
     - +0.157, -0.025
     - hold failed (a ``clk_cfg`` to ``clk_core`` path read 0.085 ns better
       by the flow's extraction), slew failed at two SRAM data inputs whose
       only repeater was a removed hold cell, and ``axi_rready`` lost its
       port buffer
   * - ``v3-trim2``
     - the trim on parasitics extracted as sign-off does
     - +0.154, +0.031
     - slack passed, the slew and port faults stayed
   * - ``v3-trim3``
     - SRAM clock pins one level up, port cells kept, merged nets checked
       for slew after the route
     - +0.227, +0.024
     - passed; repair audit 53 excess hold cells, 8 oversized buffers
   * - ``v3-trim4``
     - port delay cells made buffers, downsizing from 0.1 ns under the bar
     - +0.227, +0.024
     - passed; repair audit 26 excess, none oversized. Its whole sign-off
       run was stopped when the review found the ``clk_cfg`` window fault
       (design review, row T1): ``make v3-cfg-window`` failed by 0.071 ns
   * - ``v3-window``
     - the ``clk_cfg`` window in the layout's constraints after the tree
     - +0.289, +0.062
     - SIGNOFF PASS at 23.800 mW, recorded at commit 7d2ba52 and released
       as the first candidate (tag ``v3.0-rc1``); repair audit 30 excess
       hold cells, none oversized: the trim judged hold on the layout's
       constraints, which time every mode at once, with a margin of
       0.03 ns, and kept cells between a port buffer and its port
   * - ``v3-modes``
     - the trim in sign-off's three modes at both corners from the grade's
       constraint files, 0.02 ns kept, cells before ports removable
     - +0.279, +0.022
     - repair audit 2 excess hold cells: one measured 0.018 ns without it
       in the trim and read 0.022 ns by the audit's estimate after the
       route, one left in a chain whose other cell came back as a repeater
       after the route. Its sign-off run failed every bench run, since the
       bench reads its cases from release 1.3's copy of the sources, which
       that build folder lacked (``make v3-src`` now makes it)
   * - ``v3``
     - the trim down to 0.015 ns, and the cells of a chain with a repeater
       put back tried again after the route
     - +0.279, +0.035
     - this run; repair audit passes

Power
=====

Sign-off run ``v3`` measured 23.801 mW on the workload at the slow corner with
``clk_core`` at 160 MHz, against 23.106 mW for release 2.0 at 137 MHz in run
``v2`` and the goal of at most 30.3 mW. The workload is paced by the
samples, whose clock keeps its rate, so the core does the same work per
symbol and idles longer between occasions behind its clock gates. Only what
runs on every edge scales with the rate: the tree ahead of the gates, the
gates themselves and the clock pins and data of the flops behind no gate.
Release 2.0's 23.1 mW scaled whole to 160 MHz, 27.0 mW, is thus an upper
bound that the block does not reach. By class, from ``make power-3.0`` and
``make power-2.0``, in mW:

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0 (``v2``)
     - release 3.0 (``v3``)
     - change
   * - clock tree ahead of the clock gates
     - 2.712
     - 2.975
     - +0.263
   * - clock tree after the clock gates
     - 1.465
     - 1.359
     - -0.106
   * - unit and bank clock gates
     - 0.234
     - 0.263
     - +0.029
   * - OCC pulse gates
     - 0.007
     - 0.008
     - +0.001
   * - flop clock pins
     - 2.686
     - 2.875
     - +0.189
   * - flop data
     - 6.361
     - 6.725
     - +0.364
   * - SRAMs
     - 4.632
     - 4.418
     - -0.214
   * - logic
     - 4.855
     - 5.073
     - +0.218
   * - hold delay cells
     - 0.144
     - 0.093
     - -0.051
   * - decap, fill, tie, antenna and spare cells
     - 0.010
     - 0.011
     - +0.001
   * - total
     - 23.106
     - 23.801
     - +0.695

By unit, with the flops' share in parentheses:

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.0 (``v2``)
     - release 3.0 (``v3``)
   * - ``u_core.u_bfly``
     - 9.164 (4.756)
     - 9.245 (5.036)
   * - ``u_core.u_rebuild``
     - 1.634 (1.360)
     - 1.724 (1.459)
   * - ``u_core.u_peak``
     - 0.408 (0.391)
     - 0.424 (0.404)
   * - ``u_core.u_seq``
     - 0.053 (0.052)
     - 0.072 (0.071)
   * - ``u_core.u_rptq``
     - 0.067 (0.055)
     - 0.077 (0.063)
   * - ``u_cfg``
     - 0.490 (0.480)
     - 0.573 (0.562)
   * - ``u_front``
     - 1.563 (1.534)
     - 1.588 (1.559)
   * - ``u_sbuf``
     - 0.297 (0.291)
     - 0.314 (0.308)
   * - clock tree
     - 4.184
     - 4.343
   * - other
     - 5.247
     - 5.441

The fixes cost little power. The SRAM capture flops and the earlier SRAM
clocks add no clocked load, the trim took 0.051 mW of hold cells away, and
synthesis at 6.25 ns gave 195 cells fewer. Why the SRAMs draw 0.214 mW less
was not analysed. Leakage is 0.060 mW.

Area and cells
==============

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (``v2``)
     - release 3.0 (``v3``)
   * - synthesized cells
     - 37,104
     - 36,909
   * - cell area (um2)
     - 768,776
     - 767,526
   * - wire length (m)
     - 2.355
     - 2.369
   * - hold delay cells
     - 969
     - 650
   * - spare groups, cells
     - 60, 720
     - 67, 804
   * - decap cells, capacitance (estimate)
     - 52,668, 2,372 pF
     - 52,906, 2,381 pF
   * - scan chains
     - 8 of 718 flops, 2 lockup latches
     - 8 of 718 flops, 2 lockup latches

Release 3.0 holds seven spare groups more, because its plan runs after the
SRAM capture flops are placed beside their pins and must reach them in the
SRAM channels.

Own checks on run ``v3``
========================

.. list-table::
   :header-rows: 1

   * - check
     - result on release 3.0
   * - scan shift (``make v3-checks``)
     - PASS, 8 chains of 718 flops, walking one, walking zero and random
       pattern intact
   * - four-state reset
     - PASS, control outputs and 462 status flops known after reset
   * - OCC, 200 trigger phases at 6.25 ns
     - PASS, two pulses at every ungated sink 6.0 to 8.0 fast cycles after
       ``scan_en`` falls, and the pulses that the enable lets through at 98
       gated flops; ``occ-check-fails`` fails with one ``SCE`` open
   * - floorplan, reach, ties, pins
     - PASS; farthest register 140.8 um from a spare flop; 231 signal pins
       and the outline equal to release 2.0's, and a copy with one pin moved
       fails
   * - clock check (``make v3-clock-skew``)
     - PASS, insertion 1.057 to 2.108 ns, skew at most 0.523 ns
   * - clock gating check (``make v3-gate-checks``)
     - PASS, 130 gates, worst setup +0.469 ns, worst hold +0.280 ns;
       fails on a doctored table
   * - ``clk_cfg`` window (``make v3-cfg-window``)
     - PASS, hold +0.021 ns and setup +2.920 ns with ``clk_cfg`` 0.082 ns
       early to 0.211 ns late; fails with the window doubled
   * - decoupling (``make v3-decoupling``)
     - 958 pF needed for a 10% one-cycle droop at 137.4 pC per cycle,
       2,381 pF placed, droop 51 mV (4.7%)
   * - mode power (``make v3-mode-power``)
     - 21.4 mW in ``shift``, 129 mW during the capture pulses at 160 MHz
       (estimates at an activity of 0.5)
   * - static IR drop (sign-off ``ir``)
     - 0.0687% on ``VDD``, 0.0594% on ``VSS``, within the block's 0.5%

Repair audit
============

``make repair-audit`` judges the layout on sign-off's parasitics and mode
constraints, with the ``clk_cfg`` window in ``func``::

   repair audit PASS build/v3/layout/results/ihp-sg13g2/cayenne/v3/6_final.odb: 8519 repair cells, 660 hold cells in 607 chains, 0 excess in 0 chains, 0 oversized buffers, 385 of drive 4 above 0.625 ns

It passes: no hold cell whose removal would, by slack less its delay, leave
0.02 ns of hold at both corners, and no repair buffer or inverter of drive 8
or more with more than 0.625 ns of setup slack (release 2.0: 48, the first
layout of release 3.0: 85). ``make repair-audit-fails`` fails on doctored
tables: a drive-4 buffer made a drive 8, a hold cell doubled, a line cut
short, a run that stopped and a table missing. Trial ``v3-window`` had 30
excess hold cells (8 before output ports and 1 more in ``shift``, 8 on scan
inputs in ``shift``, 6 at SRAM pins and 7 at register inputs in ``func``),
trial ``v3-modes`` 2.

Failed and unchecked
====================

* Decoupling and test-mode droop rest on the one-cycle model, with no
  dynamic drop analysis.
* Glitch power is not in any figure.
* The typical corner was not read for the ``clk_cfg`` window.
* The analysis that the specified clocks never reach the window of the
  surviving mutant 94 was made at 137 MHz and not repeated at 160 MHz
  (``tb/pending``).

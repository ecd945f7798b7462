====================================================
Release 3.1: reference SRAM requests mended at reset
====================================================

Release 3.1 is release 3.0 with the reference SRAM requests formed so that a
core or cfg reset that asserts at a reference write gives the SRAM the whole
write or none, and changes no other reference word. It is a new layout of
the patched RTL by release 3.0's flow at 160 MHz, in release 3.0's outline
and pins. Sign-off run ``v31`` judged it SIGNOFF PASS at 24.352 mW on the
workload, with setup slack +0.430 ns and hold slack +0.016 ns at the 6.25 ns
period, and every own check passes on it, the repair audit and the two new
reset checks included.

.. image:: v31.png
   :width: 500

The picture is the final layout of run ``v31``, reduced to 256 colors with
ImageMagick's ``convert`` from the flow's picture.

Cause
=====

The reference SRAM wrappers' input flops (``mem_en``, ``mem_write``,
``mem_read``, ``mem_addr``, ``mem_din``, ``mem_mask``) have no reset, but in
releases 1.0 to 3.0 their inputs, and the enables of the clock gates in front
of the address, data and mask flops, were formed combinationally from flops
that a reset clears asynchronously. ``make ref-fanin`` lists them on release
3.0's final netlist::

   own-ref-fanin FAIL 15 register bits in the fan-in of the reference SRAMs' input flops have an
   asynchronous reset or set: u_cfg.ref_req 1, u_core.u_bfly.mp_rd_ref 1, u_core.u_rebuild.ref_bin_q 9,
   u_core.u_rebuild.ref_quiet_q 1, u_core.u_rebuild.ref_run_q 1, u_core.u_rebuild.ref_seen_q 1,
   u_core.u_seq.engine_idle 1

A reset that asserts inside the window of the edge that registers a write
makes each wrapper flop, and each of those clock gates, settle on its own.
No zero-delay simulation shows it, which is why the locked bench's reset runs
passed. The new bench ``make ref-reset`` (below) shows it on release 3.0's
final netlist::

   own-ref-reset FAIL 15 of 240 trials changed reference words other than the whole cut word:
   10 of 120 cutting REF[508] in bank 0 changed bank 0 REF[2, 12, 136, 160, 176, 392];
   5 of 120 cutting REF[509] in bank 1 changed bank 1 REF[3, 197, 329, 497]

Every failing trial had the reset at the registering edge itself, with
``mem_en``, ``mem_write``, address bits and the wrapper's clock gates drawn
at random.

Fix
===

The patch set ``eco/v31/rtl.patch``, applied after release 2.0's, changes
four files:

* ``rebuilder.sv``: ``ref_go`` is registered in ``ref_go_q``, which alone
  forms the host's reference requests, so the acknowledgement comes one
  ``clk_core`` cycle later (``ref_pend_q`` has four stages). ``ref_seen_q``,
  ``ref_run_q`` and ``ref_bin_q`` take their reset at a clock edge. A reset
  can then only lower ``ref_go`` between edges, never raise it.
* ``bfly_engine.sv``: ``mp_rd_ref`` takes its reset at a clock edge.
* ``cfg_regs.sv``: the slave's ``ref_req`` takes the cfg reset at a clock
  edge.
* ``sram_1p_256x32.sv`` and the rebuilder's collision assertion skip the
  cycles before the first reset edge, when these requests are still unknown
  in a four-state simulation.

``ref_quiet_q`` and the engine idle flag keep their asynchronous reset,
since they only lower ``ref_go``, and ``ref_go_q`` stands between them and
the wrappers.

Flow
====

::

   make v31-final      # patched copy, clock gates, synthesis, layout, proofs, final database
   make v31-checks     # scan, reset, OCC, floorplan, reach, ties, pins against release 3.0
   signoff run signoff/cayenne_v31.toml -j 8 --record --out build/signoff/v31
   make v31-clock-skew V3_SPEF=build/signoff/v31/parasitics/slow_1p08V_125C.spef
   make v31-gate-checks v31-gate-checks-fails v31-gate-leads v31-cfg-window v31-cfg-window-fails
   make v31-decoupling v31-repair-audit v31-repair-audit-fails v31-mode-power power-3.1
   make ref-fanin ref-fanin-fails ref-reset ref-reset-fails
   make views SIGNOFF_RUN=build/signoff/v31

The flow is release 3.0's (``flow/v3.mk``) with one addition in
``flow/v31.mk``: ``TRIM_RETRY``, which runs the hold cell trim once more on
the trimmed layout (below).

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - flow
     - setup, hold (ns)
     - result
   * - ``v31-first``
     - release 3.0's flow on the patched RTL
     - +0.430, +0.016
     - a whole sign-off run passed every check but the record (no row yet),
       24.352 mW, but the repair audit failed: ``hold21943``, a
       ``sg13g2_dlygate4sd2_1`` before ``u_sbuf.u_sbuf1``'s ``A_ADDR[7]``,
       kept 0.0263 ns of hold without it by the audit's estimate (slack less
       the cell's delay) on the final parasitics. The trim had judged that
       chain before its own routes moved the timing (FLW-0157 reported one
       such cell)
   * - ``v31``
     - the trim tried once more on the trimmed layout (``TRIM_RETRY``)
     - +0.430, +0.016
     - the timer gave -0.0129 ns of hold without the cell, so it went back
       where it was, and after its net was routed again the estimate counts
       no excess cell. Whole sign-off run with ``--record``, SIGNOFF PASS;
       repair audit PASS. The final DEF repeats to the checksum on a second
       run of the route stage

From the route log of run ``v31``::

   [INFO FLW-0140] 1520 hold cells removed, 2 put back, 2 port delay cells made buffers
   [INFO FLW-0142] 88 repair buffers and inverters downsized, 5 kept at their drive
   [INFO FLW-0149] 8 removed hold cells put back for slew or hold after the route
   [INFO FLW-0160] hold21943 (sg13g2_dlygate4sd2_1) put back before the route, by estimate 0.0263 ns of hold without it, by the timer -0.0129 ns
   [INFO FLW-0157] 0 of 637 hold cells would by estimate leave 0.02 ns of hold without them
   [INFO FLW-0146] worst hold 0.016 ns, worst setup 0.425 ns, in sign-off's modes at both corners

The audit passes on the final database because the cell's estimate moved
under 0.02 ns after its net was routed again, not because the cell became
unneeded: the estimate was 0.039 ns above what the timer measured for this
cell. This is listed as a weakness of the audit's estimate.

Reports
=======

Sign-off run ``v31``::

   PASS  bench        18 of 18 items passed, 46 s
   PASS  slack        57 of 57 items passed, 157 s
   PASS  frozen       4 of 4 items passed, 163 s
   PASS  power        5 of 5 items passed, 268 s
   PASS  clocks       21 of 21 items passed, 324 s
   PASS  lvs          11 of 11 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 613 s
   PASS  ir           2 of 2 items passed, 787 s
   PASS  mutants      2 of 2 items passed, 850 s
   PASS  drc          3 of 3 items passed, 1420 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_users4_cycles=16125 synth_cells=37522 die_area_um2=2.3955e+06 core_area_um2=2.2242e+06 cell_area_um2=7.7612e+05 wire_length_um=2.3568e+06 power_mw=24.352 period_ns=6.25 setup_slack_ns=0.43025 hold_slack_ns=0.01609 timed_endpoints=47204 exceptions=20 excepted_endpoints=10222 max_delays_ns=6.25
   SIGNOFF PASS cayenne_v31: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path is the sample buffer's SRAM read data
(``u_sbuf.u_sbuf0.u_mem/B_DOUT[22]`` to ``u_sbuf.u_sbuf0.rd_data[22]``). The
mutants gave 30 of 30 and 18 of 20 in control logic, with release 3.0's two
survivors (93 and 96 in this draw), and coverage was 99.1% of lines and
98.5% of branches.

Reset checks on the final netlist of run ``v31``::

   own-ref-fanin PASS no register bit in the fan-in of the reference SRAMs' input flops or of their
   clock gates' enables has an asynchronous reset or set (cayenne.v)
   own-ref-reset PASS 60 trials per bank and reset (bank 0 REF[508] after REF[2], bank 1 REF[509]
   after REF[3]; rst_core_n, rst_cfg_n) at each bank's registering edge (8.00 core cycles after the
   write started in bank 0, 8.00 core cycles after the write started in bank 1) and 2 before it,
   122880 words compared, 992 window violations at the cuts in 11 registers (wrapper flops and gates:
   bank 0 cuts none; bank 1 cuts none); every trial kept the other words, left the cut word old or
   new and had an answer that its reset allows

``make ref-reset`` simulates the final netlist with models of every
sequential kit cell that settle to a random value when an input changes
inside a 60 ps setup and 40 ps hold window (50 and 30 ps for clock gates).
In each bank it writes one word and then cuts the write of another with
``rst_core_n``, and in other trials with ``rst_cfg_n``, so that the core
reset synchronizer's output falls at five offsets across the window of the
edge that registers the write and of the two edges before it, with four
seeds, then reads all 512 words back through the AXI port. On release 3.1
no wrapper flop or clock gate saw a window violation, every ``rst_core_n``
trial was answered SLVERR and every ``rst_cfg_n`` trial got no answer, and
the cut word came back new, old or, one edge before the registering edge,
either.

The release bars were run on the same build (run ``v31-release``,
``signoff run signoff/cayenne_v31.toml -j 8 --release``)::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cayenne_v31: 31 passed; not applicable: rebuilt, levels, faults

The release run from a fresh clone followed on commit a8f3592 (run record
``release-3.1``). Release 3.0's route stage was run again with release 3.1's trim script and
gave release 3.0's final DEF to the checksum
(d0ea0b017ebfa14512384f22b4fd912f).

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run ``v3``)
     - release 3.1 (run ``v31``)
   * - setup slack, every mode
     - +0.279 ns
     - +0.430 ns
   * - hold slack, every mode, fast corner
     - +0.035 ns
     - +0.016 ns
   * - power on the workload at 160 MHz
     - 23.801 mW
     - 24.352 mW
   * - synthesized cells
     - 36,909
     - 37,522
   * - placed cells, decap and fill not counted
     - 48,050
     - 48,925
   * - hold cells (repair audit)
     - 660 in 607 chains, 0 excess
     - 637 in 593 chains, 0 excess
   * - insertion delay, skew (``clk_core`` with ``clk_cfg``)
     - 2.108 ns, 0.515 ns
     - 2.202 ns, 0.524 ns
   * - ``clk_cfg`` window, hold and setup
     - +0.021 ns, +2.920 ns
     - +0.021 ns, +2.730 ns
   * - static drop, worst rail
     - 0.0687%
     - 0.0763% (``VSS``)
   * - registers with an asynchronous reset feeding the reference SRAMs'
       input flops
     - 15 bits in 7 registers
     - none
   * - reset window bench, trials that changed another reference word
     - 15 of 240
     - 0 of 240

The synthesized netlist grew by 613 cells although the RTL change adds two
flops and a few gates, since synthesis maps the whole design again. Its
estimate of the worst path moved from the rebuilder to the peak search's
multiplier, and the layout ended with more setup slack than release 3.0.

Not checked
===========

* The reset window bench draws a clean random value at a fixed delay for
  every window violation: metastability that lasts longer, skew between
  the core and cfg reset synchronizer outputs and wire delays are not
  simulated, and only host writes with the engine idle are cut. The fan-in
  check covers the structure for every access, the engine's reads included.
* No proof compares release 3.1's RTL with release 3.0's outside the
  reference request logic. The locked bench and its mutants pass on it.
* The repair audit's estimate overstated the hold left without one cell by
  0.039 ns, so its verdict on a single cell can be wrong either way.

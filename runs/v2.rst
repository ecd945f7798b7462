====================================================
Release 2.0: power recovery in release 1.3's outline
====================================================

Release 2.0 keeps the function of release 1.3 (``ID`` 0xCA5E0131 and the
same registers) and replaces its layout with a new one, from synthesis on,
in release 1.3's outline and pins. Sign-off run ``v2`` judged it at
23.106 mW on the workload, against 30.331 mW for release 1.3 in run
``eco3`` and the goal of at most 27.0 mW in the Cayenne-SIC specification,
section Power. Setup and hold slack, insertion delay and skew all stay
within their limits, and cell area and wire length are lower than in
release 1.3.

Run ``v2`` is the second sign-off run of that name. The first one (record
commit e37cb0a) passed, but the check of the hand-off views then failed on
one scan input, so the layout was rebuilt from the tree stage with the fix
and the whole run was made again (record commit ca5130a). Every figure in
this record is the second run's unless it names the first run, whose
figures stay in its record commit.

.. image:: v2.png
   :width: 500

The picture is the final layout of run ``v2``, with the ten SRAMs where
release 1.0 placed them.

Cause
=====

Run ``power-1.3`` split release 1.3's 30.331 mW by class and unit. The
clock network (tree, gates and flop clock pins) took 11.27 mW, and 7.73 mW
of flop power sat behind no clock gate, most of it in ``u_core.u_bfly``,
``u_core.u_rebuild``, ``u_cfg`` and ``u_sbuf``. Enable banks of 4 bits or
more with a duty below 1% drew 1.68 mW, nearly all on ungated clocks. The
SRAMs drew 5.214 mW with ``MEN`` high only on an access. The address, data
and mask registers in front of them loaded on every cycle, so the SRAM
input pins toggled between accesses. Plain registers that load every cycle
carried 9.84 mW.

Measures
========

Four measures were planned for one new layout. Three of them took effect.

#. Bank clock gates. ``flow/clock_gates.tcl`` runs an open tool's clock gate
   pass ahead of synthesis, for the reason given under Failed and
   unchecked. It puts one ``sg13g2_slgcp_1`` on the enable of each register
   word of ``GATE_BANK_BITS`` (4) bits or more that is not
   already behind a unit clock gate: 73 words on 64 gates
   (``clock_gate_0`` to ``clock_gate_63``), since words with a common
   enable share a gate. The ``clk_cfg`` registers are included. The width
   of 4 bits was set, not derived, and narrower words keep their
   multiplexers (Cayenne-SIC specification, section Bank clock gates). The
   floorplan stage (``flow/v2_floorplan.tcl``) moves the ``SCE`` pin of
   each bank gate from its tie cell to ``scan_en`` (64 pins moved, 64 tie
   cells removed), so shift clocks every flop and capture follows the enable
   as the RTL does. The 66 unit gates are kept.
#. SRAM input registers. ``eco/v2/rtl.patch``, applied after ECO 3's
   patches, gives the SRAM wrappers' input registers an enable. In
   ``sram_1p_256x32`` the address loads only on a read or write request and
   the data and mask only on a write request. In ``sram_2p_256x32`` the
   write address and data load only on a write request and the read address
   only on a read request. Every register is kept, the macro reads these
   pins only with its enables, and the ports behave as in release 1.3.
   The report lines that call for it are those of run ``power-1.3``
   (``make power-1.3``, SRAM table, columns SRAM, port, clock MHz, ``MEN``,
   ``REN`` and ``WEN`` duty, accesses per clock, ``MEN`` without access,
   mW). A sample buffer SRAM is enabled on under 1% of its cycles and still
   draws 0.108 mW, and every SRAM's enable already follows its accesses,
   so the power left at the SRAMs comes from inputs that toggle between
   accesses::

      u_sbuf.u_sbuf0.u_mem     A  122.9  0.0075  0.0000  0.0075  0.0075  +0.0000  0.108
      u_sbuf.u_sbuf0.u_mem     B  137.0  0.0068  0.0068  0.0000  0.0068  +0.0000
      u_core.u_bfly.u_work0.u_mem  A  137.0  0.6078  0.3039  0.3039  0.6078  -0.0000  1.224

   In run ``v2`` the two sample buffer SRAMs draw 0.003 mW each and the
   work SRAMs 1.011 to 1.177 mW, with the same enable duties.
#. Repair with release 1.0's settings. The post-route repair is set to aim
   at 0.6 ns of setup and 0.1 ns of hold slack (``HOLD_SLACK_MARGIN`` 0.1).
   In release 2.0 it made no change, because the decap cells fill every
   free site before detailed routing and its first round could not be
   placed (section Power recovery in repair). The hold slack at sign-off is
   +0.075 ns.
#. Clock tree with release 1.0's settings: the Metal4 and Metal5 trunk with
   ``sg13g2_buf_16`` repeaters to a tap, and below it the tree builder with
   ``-max_skew`` 0.3, clusters of 8 sinks and 60 um diameter, the unit gates
   cloned per cluster of at most 64 sinks and placed with it. The placer
   puts each bank gate beside its registers. A bank gate drives 4 to 64
   clock pins in the final netlist (``clock_gate_0`` and ``clock_gate_3``
   drive 64, and the 41 of ``clock_gate_37`` include the lockup latch
   ``scan_lockup_3_1``), and the leaves behind it are built like any other
   leaf.

The floorplan, macro placement and power grid are release 1.0's. Power
fell, the static drop stays at 0.07% of a 2% limit, the outline and pins
are fixed to release 1.3's, and the placement at 61% utilization routed
with no overflow, so none of them needed a change.

Flow
====

``flow/v2.mk`` includes release 1.0's ``flow/config.mk`` and adds the hooks
below. From synthesis to the final database the flow took about 9 minutes
on 8 threads for the first run's layout. The layout of run ``v2`` was
rebuilt from the tree stage on the same placement.

.. list-table::
   :header-rows: 1

   * - variable
     - script
     - step
   * - ``POST_FLOORPLAN_TCL``
     - ``flow/v2_floorplan.tcl``
     - scan flop swap, bank gates' ``SCE`` on ``scan_en``
   * - ``IO_CONSTRAINTS``
     - ``flow/v2_pins.tcl``
     - ``place_pin`` of the 231 signal pins of release 1.3's final DEF,
       written by ``make v2-pins`` (``scripts/pin_freeze.py``)
   * - ``POST_GLOBAL_PLACE_SKIP_IO_TCL``
     - ``flow/v2_place.tcl``
     - scan chains stitched by location, unit gate clones
   * - ``POST_GLOBAL_PLACE_TCL``
     - ``flow/v2_spares.tcl``
     - 60 spare groups of 12 cells on a lattice from the global placement
       (``scripts/spare_plan.py plan --placed``), each input on its own
       ``sg13g2_tielo``, do-not-touch, spare flops held ``FIRM`` during
       placement and released after it
   * - ``POST_CTS_TCL``
     - ``flow/v2_cts.tcl``
     - release 1.0's tree (``flow/clock_tree.tcl``), then each port cell
       that the tree's repair left more than 20 um from its pin moved back
       beside it (``flow/port_buffers.tcl``)
   * - ``PRE_DETAIL_ROUTE_TCL``
     - ``flow/v2_decap.tcl``
     - decap cells in every free site, widest first

Each spare group holds release 1.2's mix: ``sdfrbpq_1``, ``slgcp_1``,
``buf_2``, ``mux2_1``, ``a22oi_1``, ``o21ai_1`` and two each of ``inv_1``,
``nand2_1`` and ``nor2_1``. Sixty groups keep every register within 150 um
of a spare flop on this placement, where release 1.2 has 73.

Commands
========

::

   make v2-final
   make v2-checks
   signoff run signoff/cayenne_v2.toml -j 8 --record
   make v2-clock-skew V2_SPEF=build/signoff/v2/parasitics/slow_1p08V_125C.spef
   make v2-gate-checks v2-gate-checks-fails
   make v2-decoupling
   make power-2.0
   make v2-mode-power
   make views SIGNOFF_RUN=build/signoff/v2

``make v2-final`` proves the synthesized netlist against release 2.0's RTL
(mode replace, each clock gate taken as its registers' enable,
``scan_en`` at 0), and the routed netlist, written from ``5_route.odb``,
against the synthesized one (mode strict, register by register, cloned
gates allowed), before it writes the final database. Both ended
EQUIVALENT (exit 0). The first run's layout was built from the build inputs
of commit 3433d24, and the layout of run ``v2`` from those of commit
6d3b9f8, which adds the ``POST_CTS_TCL`` hook. The tree stage moved one
port cell::

    port buffer rebuffer11460 of scan_in[6] moved to its pin
    port buffers moved to their pins: 1

Reports
=======

In run ``v2`` the last check, DRC, ended after 1,803 s::

    PASS  frozen       4 of 4 items passed, 191 s
    PASS  power        5 of 5 items passed, 662 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 1060 s
            note: static, with ideal supplies: VDD at the 171 points of power.sources; VSS at the 168 points of power.sources
    PASS  mutants      2 of 2 items passed, 1125 s
    PASS  drc          3 of 3 items passed, 1803 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_users4_cycles=16124 synth_cells=37104 ... cell_area_um2=7.6878e+05 wire_length_um=2.3553e+06
      power_mw=23.106 period_ns=7.299 setup_slack_ns=0.4365 hold_slack_ns=0.074511 timed_endpoints=47222 exceptions=20 ...
    SIGNOFF PASS cayenne_v2: 30 passed; not applicable: rebuilt, levels, faults, record

Items of the run's report::

    slack/setup/func/slow_1p08V_125C   0.4365 ns (at least 0), u_core.u_rebuild.count_q[0]$_DFF_PP0_/Q to u_core.u_rebuild.g_tap[0].u_conv.a_sum_q[17]$_DFF_P_/D
    slack/hold/shift/fast_1p32V_m40C   0.074511 ns (at least 0), u_front.clear_ack$_DFF_PP0_/Q to u_sbuf.u_sync_ack.meta$_DFF_PP0_/D
    ir/drop/VDD        0.071944 % (at most 2), 0.777 mV at u_front.sample_i1[1]$_DFF_P_ (66.772, 745.151)
    ir/drop/VSS        0.066759 % (at most 2), 0.721 mV at _53215_ (931.79, 884.767)
    power/total        23.11 mW on the run test=workload, mode func, corner slow_1p08V_125C
    frozen/ports       0 changes
    frozen/pins        0 changes
    frozen/pin_order   0 changes
    frozen/outline     0 changes
    goals/power_mw     23.106 (at most 27)

The hold slack at the fast corner is +0.081 ns in ``func`` (``u_cfg.ref_req``
to ``u_core.u_rebuild.ref_seen_q``) and +0.086 ns in ``capture``. The
frozen items compare the layout with release 1.3's final DEF. The router,
DRC (862 KLayout rules), LVS and antenna checks found no fault, no net runs
above Metal5, no pin breaks a slew, capacitance or fanout limit, and the
clock slew is 55 ps at the typical corner (limit 150 ps). The bench passed
18 of 18 runs with the four-user figure of 16,124 cycles unchanged. The
mutants gave the two survivors of every earlier release (94,
``u_cfg.engine_en`` in ``engine_writable``, and 97, ``state == S_LOAD`` in
``load_abort``).

Own checks::

    own-scan-shift PASS 8 chains, 5744 flops, walking one, walking zero and random pattern intact
    own-reset-x PASS control outputs and 462 status flops known after reset, 1560 reset flops known in reset
    own-occ PASS 200 triggers, two capture pulses at every sink, none in shift
    own-floorplan PASS floorplan, utilization figure, pins and scan chains of .../build/v2/final/cayenne.def
    reach PASS (limit 150.0 um)
    ties PASS every spare input on its own tie-low net, every spare output open
    231 signal pins compared, outline ( 0 0 ) ( 1895545 1263760 )
    pins PASS
    pins FAIL 1 differences
    own-clock-skew func     clk_core+clk_cfg     4833   1.692   2.045   0.354
    own-clock-skew shift    clk_scan             5758   1.554   1.907   0.354
    own-clock-skew PASS insertion delay at most 3.0 ns and skew at most 0.6 ns in func, capture, shift
    gates PASS func_slow: 130 gates, worst +1.398 ns at u_core.u_rptq.u_gate.u_icg from rpt_ready
    gates PASS func_fast: 130 gates, worst +0.259 ns at clock_gate_38 from u_sbuf.u_sbuf0.read_done$_DFF_P_/Q
    gates PASS capture_slow: 130 gates, worst +2.858 ns at clock_gate_32 from u_core.u_peak.step_q[0]$_DFF_PP0_/Q
    gates PASS capture_fast: 130 gates, worst +0.259 ns at clock_gate_38 from u_sbuf.u_sbuf0.read_done$_DFF_P_/Q
    gates FAIL doctored: 130 gates, worst -0.001 ns at clock_gate_0 from u_cfg.ref_addr[0]$_DFF_P_/Q, untimed: clock_gate_1, 1 negative

The second ``pins`` line is the comparison of release 1.3's DEF with a copy
in which ``axi_araddr[10]`` moved by one grid step (5 nm), and the last line
is ``make v2-gate-checks-fails`` on a table with one negative slack and one
untimed gate. Both must fail. The gate check times the enable of all 130
functional gates (64 bank gates and 66 unit gate clones) on run ``v2``'s
parasitics, setup at the slow corner and hold at the fast one. The OCC
check watches the output of each OCC and four flops per OCC that sit behind
no clock gate, so "every sink" in its line means every watched sink, and
no flop behind a bank or unit gate is watched. The chains hold 718 flops
each and two lockup latches. The farthest register from a spare flop is
``u_core.u_rebuild.u_ramp.a_re_q[1]``, 138.42 um from
``spare_g17_sdfrbpq_1_0``.

``make views SIGNOFF_RUN=build/signoff/v2`` built the hand-off views after
the run and checked them::

    own-lef PASS pins, supplies, obstructions and size of .../build/views/lef/cayenne.lef
    own-sdc PASS 3 constraint files stand alone
    own-lvs-netlist PASS .../build/views/verilog/cayenne.pg.v is the netlist that LVS passed in .../build/signoff/v2, with .../build/views/gds/cayenne.gds
    own-liberty worst difference -7.8 ps, setup of scan_out[6] in capture at the slow corner
    own-liberty PASS the models of func, shift, capture at the slow and fast corners agree with the flat timing

The netlist of the views was also proven equal to release 2.0's RTL through
the synthesized netlist (each clock gate taken as its registers' enable,
``scan_en`` at 0), and the spare table lists 60 groups, 720 spare cells and
720 tie cells.

Power before and after
======================

``make power-2.0`` splits run ``v2``'s figure as run ``power-1.3`` split
run ``eco3``'s. Both add up to their run's ``power_mw``. Slow corner,
``func``, workload, mW.

.. list-table::
   :header-rows: 1

   * - class
     - 1.3 (``eco3``)
     - 2.0 (``v2``)
     - change
   * - clock tree ahead of the clock gates
     - 5.041
     - 2.712
     - -2.329
   * - clock tree after the clock gates
     - 1.030
     - 1.465
     - +0.435
   * - unit clock gates (66)
     - 0.124
     - 0.124
     - 0.000
   * - bank clock gates (64)
     - 0.000
     - 0.110
     - +0.110
   * - OCC pulse gates (2)
     - 0.007
     - 0.007
     - 0.000
   * - flop clock pins
     - 5.065
     - 2.686
     - -2.379
   * - flop data
     - 8.353
     - 6.361
     - -1.992
   * - SRAMs
     - 5.214
     - 4.632
     - -0.582
   * - logic
     - 4.957
     - 4.855
     - -0.102
   * - hold delay cells
     - 0.529
     - 0.144
     - -0.385
   * - decap, fill, tie and antenna cells
     - 0.009
     - 0.010
     - +0.001
   * - unused spare cells
     - 0.001
     - 0.000
     - -0.001
   * - total
     - 30.331
     - 23.106
     - -7.225

By unit, with the flops' share in parentheses:

.. list-table::
   :header-rows: 1

   * - unit
     - 1.3 (``eco3``)
     - 2.0 (``v2``)
   * - ``u_core.u_bfly``
     - 10.129 (5.522)
     - 9.164 (4.756)
   * - ``u_core.u_rebuild``
     - 3.404 (2.959)
     - 1.634 (1.360)
   * - ``u_core.u_peak``
     - 0.461 (0.444)
     - 0.408 (0.391)
   * - ``u_core.u_seq``
     - 0.387 (0.385)
     - 0.053 (0.052)
   * - ``u_core.u_rptq``
     - 0.067 (0.055)
     - 0.067 (0.055)
   * - ``u_cfg``
     - 1.221 (1.211)
     - 0.490 (0.480)
   * - ``u_front``
     - 1.747 (1.718)
     - 1.563 (1.534)
   * - ``u_sbuf``
     - 1.190 (0.973)
     - 0.297 (0.291)
   * - clock tree
     - 6.079
     - 4.184
   * - other
     - 5.646
     - 5.247
   * - flops, behind a gate and behind none
     - 13.418 (5.688, 7.730)
     - 9.047 (7.246, 1.800)

The SRAMs, by group:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - 1.3 (``eco3``)
     - 2.0 (``v2``)
   * - four work banks of ``u_core.u_bfly``
     - 4.574 (1.224, 1.227, 1.061, 1.062)
     - 4.375 (1.174, 1.177, 1.011, 1.013)
   * - ``u_ref0``, ``u_ref1``
     - 0.041 each
     - 0.039 each
   * - ``u_resid0``, ``u_resid1``
     - 0.171, 0.170
     - 0.087, 0.087
   * - ``u_sbuf0``, ``u_sbuf1``
     - 0.108 each
     - 0.003 each

``MEN`` equals the read plus the write enable on every SRAM in both
releases, and its duty did not change. The 2,431 enable bits of release
2.0's RTL form 167 banks, and every bank of 4 bits or more is now behind a
gate (0.002 mW of them on an ungated clock). The banks with a duty below 1%
draw 0.321 mW in 40 banks of 866 bits, against 1.681 mW in 34 banks of 642
bits in release 1.3.

What each measure gained
========================

Every measure went into the same new layout, and no run isolated one of
them. Classes mix measures, so the gains below are read by class and are
not a split by measure.

The bank gates show in three classes. The tree ahead of the gates fell by
2.329 mW and the flop clock pins by 2.379 mW, against 0.435 mW more in the
tree after the gates, whose leaves now include those behind the bank
gates, and 0.110 mW for the 64 new gate cells. The clock network as a
whole fell from 11.267 to 7.104 mW. Flop power behind no gate fell from
7.730 to 1.800 mW, and the units with most ungated registers in release 1.3
fell most (``u_cfg`` 1.221 to 0.490 mW, ``u_core.u_seq`` 0.387 to 0.053 mW,
``u_core.u_rebuild`` 3.404 to 1.634 mW). The clock tree's 2,043 cells,
gates included, draw 4.184 mW against 6.079 mW.

The SRAM input change shows in the SRAM class, 0.582 mW less at an
unchanged access duty, most of it in the sample buffers (0.210 mW), the
work banks (0.199 mW) and the residual SRAMs (0.167 mW). It also shows in
part of the flop data class, which fell by 1.992 mW. That class moves with
the new synthesis and placement too, so the SRAM registers' share of it is
not known. Run ``power-1.3`` expected SRAM power to fall only with fewer
accesses. With the same accesses it fell through input pins that no longer
toggle between them.

The hold delay cells draw 0.144 mW against 0.529 mW, with 969 cells
against 1,002. All of them come from the repairs before detailed routing,
since the post-route repair made no change. Why they draw less per cell was
not analysed. Synthesis gave 37,104 cells against 39,095. Gated registers
need no multiplexer, but the count was not split by cause.

Timing and area
===============

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (``eco3``)
     - 2.0 (``v2``)
   * - setup slack, slow (ns)
     - +0.543
     - +0.437 (``u_core.u_rebuild.count_q[0]`` to
       ``u_core.u_rebuild.g_tap[0].u_conv.a_sum_q[17]``)
   * - hold slack, fast, all three modes (ns)
     - +0.110
     - +0.075 (``shift``), +0.081 (``func``), +0.086 (``capture``)
   * - insertion delay (ns, limit 3.0)
     - 2.061
     - 2.045
   * - skew ``clk_core`` with ``clk_cfg``, ``clk_smp``, ``clk_scan`` in
       ``shift`` (ns, limit 0.6)
     - 0.386, 0.235, 0.396
     - 0.354, 0.231, 0.354
   * - static IR drop, ``VDD``
     - 0.074%
     - 0.072%
   * - cell area (um2)
     - 794,355
     - 768,776
   * - synthesized cells
     - 39,095
     - 37,104
   * - placed cells
     - 51,103 placed instances
     - 48,188 without decap and fill (61.0% utilization)
   * - wire length (um)
     - 2.507e6
     - 2.355e6
   * - timed endpoints
     - 47,002
     - 47,222
   * - spare cells, groups
     - 876, 73
     - 720, 60
   * - decap cells, capacitance (upper estimate)
     - 49,578, 2,229 pF
     - 52,668, 2,372 pF

The first run ``v2`` read +0.461 ns of setup and +0.076 ns of hold slack,
769,233 um2 of cells and 48,192 placed cells. The flow's own clock report
reads ``clk_core`` insertion from 1.548 to 1.898 ns at the slow corner, and
sign-off's clock latency is 1.880 ns.

Decoupling and mode power
=========================

``make v2-decoupling`` repeats release 1.1's derivation at release 2.0's
power. The 46,179 ``sg13g2_decap_8`` and 6,489 ``sg13g2_decap_4`` hold
about twice the need.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - dynamic power on the workload
     - 23.05 mW
   * - charge per ``clk_core`` cycle
     - 155.8 pC
   * - own decoupling (half the nets that do not switch)
     - 305.7 pF
   * - droop without decap cells
     - 510 mV
   * - decap needed for a 10% droop
     - 1,136 pF (1,594 pF at release 1.1's 30.24 mW)
   * - decap placed, upper estimate
     - 2,372 pF (SRAM 91.5, butterfly multipliers 381.5, rebuild
       multipliers 414.1, sample front 547.9, other logic 937.1)
   * - droop with the placed decap, 155.8 pC over 2,678 pF
     - 58 mV, 5.4% of 1.08 V

The last row is worked from the rows above. The script's own droop line
counts only free rows of the final layout, which holds none, and reads
510 mV.

``make v2-mode-power`` estimates the test modes at the slow corner on run
``v2``'s parasitics, with an activity of 0.5 per clock cycle on every net.

.. list-table::
   :header-rows: 1

   * - mode
     - mW
   * - ``shift`` (``clk_scan`` 40 ns, every gate open)
     - 21.5 (sequential 7.68, combinational 6.17, clock 2.52, SRAMs 5.08)
   * - ``capture``, pulses at the full ``clk_core`` rate
     - 112
   * - ``func`` on the workload (run ``v2``)
     - 23.1

The capture figure bounds the two-pulse burst. Two pulses come in each
pattern, so averaged over a pattern capture adds little to shift.

The same one-cycle model gives far more droop in the test modes, since the
bank gates save nothing there. A shift edge at 21.5 mW and 40 ns carries
796 pC and a capture pulse at 112 mW and 7.299 ns 757 pC, which over the
2,678 pF of the block droop about 297 mV (27.5%) and 283 mV (26.2%), both
estimates and both over the 10% limit. No free site is left for more decap
cells, so the chip's test program must bound the scan activity
(Cayenne-SIC integration, section Power by mode). No dynamic drop analysis
was run.

Power recovery in repair
========================

The post-route repair (``tools/route_repair.tcl``) made no change in
release 2.0. Its first round inserted 510 hold buffers, which the
legalizer could not place, because the decap cells put in before detailed
routing fill every free site. The round was undone and the flow went on
with the routed layout as it stood. The route log of run ``v2``'s layout
gives 0.499 ns of setup and 0.004 ns of hold slack after routing, by the
flow's own extraction, then the failed legalization between a decap cell
and a new hold buffer, and the undone round. The excerpt is in
``tools/README.rst``, section Repair after routing in release 2.0.

The first run's layout showed the same. The routed figures are the flow's
own estimate. Sign-off met +0.437 ns of setup and +0.075 ns of hold slack,
positive but short of the 0.1 ns aim for hold.

Two trials of power recovery ran on the first run's layout, and their
figures compare with that run.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - power (mW)
     - setup, hold (ns)
   * - first run ``v2``
     - none
     - 23.104
     - +0.461, +0.076
   * - ``v2-recover``
     - power recovery after the tree's repair, setup margin 0.35 ns
       (``make v2-final RECOVER_MARGIN=0.35`` in a scratch clone, hook in
       ``flow/clock_tree.tcl``), 872 cells sized down and 147 up
     - 23.102
     - +0.431, +0.061
   * - ``v2-repair-recover``
     - power recovery in the post-route repair, margin 0.4 ns
     - 23.104
     - +0.461, +0.076

``v2-recover`` was judged with ``signoff --only power,slack,electrical``.
It saved 0.002 mW for 30 ps of setup and 15 ps of hold slack, since the
logic's power follows its activity rather than its drive strength, so it
was not adopted and the hook stays off. ``v2-repair-recover`` left the
layout as it was, because its round was undone as above.

Failed and unchecked
====================

* The first run ``v2`` (record commit e37cb0a, 23.104 mW, +0.461 ns setup,
  +0.076 ns hold) passed sign-off, but the Liberty check of its views
  failed on ``scan_in[6]``::

      own-liberty FAIL func slow setup of scan_in[6] (->clk_core): flat 7.763 ns, through the model 7.735 ns, -28 ps (3 more misses)

  The hold of the same input in ``shift`` missed by +22 ps. The tree's
  repair had rebuffered ``scan_in[6]`` and left its first cell
  (``rebuffer11460``, ``sg13g2_inv_4``) 276 um from the pin, so the model
  saw a long wire where the flat timing sees a cell. Commit 6d3b9f8 makes
  ``flow/v2_cts.tcl`` the ``POST_CTS_TCL`` hook. It runs release 1.0's
  ``flow/clock_tree.tcl`` and then ``flow/port_buffers.tcl``, release 1.0's
  move of port cells beside their pins, now in a file of its own, for cells
  more than 20 um from their pin. The layout was rebuilt from the tree
  stage and the whole sign-off run repeated (commit ca5130a). The views
  then passed with a worst difference of -7.8 ps.
* Synthesis's own clock gating was tried on release 1.3's RTL and gated
  only 320 of 1,981 enable bits. It keeps the multiplexer of every register
  whose reset passes the test-mode bypass of its synchronizer, which is
  every reset of the block. The open tool's pass stands in for it (Tools of
  the cayenne flow, section Clock gates of release 2.0).
* A bank gate behind a unit gate, two gates in series, left the
  equivalence proof without an answer (exit 2). Registers behind unit gates
  therefore keep their multiplexers, and the enable patch of the sample
  front end (``smp_front``), whose banks sit behind unit gates, was
  dropped.
* The post-route repair made no change (section Power recovery in repair),
  and the flow does not stop on an undone round. Hold ends at +0.075 ns,
  below the repair's 0.1 ns aim.
* The pin list was first written with rounded coordinates.
  ``scripts/pin_freeze.py`` now writes pins with three decimals so that
  they match release 1.3's DEF exactly, and the pin comparison fails on one
  pin moved by 5 nm.
* The first gate check did not run, because the recipe named its tables
  with a brace list that make's shell does not expand. It failed, as a
  check that cannot run must, and the recipe now names each table.
* Glitch power is not in the sign-off figure. The activity comes from a
  simulation without cell delays.
* The mode power figures are estimates at a uniform activity, not from
  simulated patterns. Shift power is not reduced, since every bank gate is
  open in shift. By the one-cycle model the droop of a shift edge and of a
  capture pulse exceeds 10% (section Decoupling and mode power).
* Mutants of the patch's enables that hold a value which no port shows are
  not distinguished by the bench. No such mutant was run. No proof
  compares release 2.0's RTL with release 1.3's, so the unchanged port
  behaviour rests on the locked bench (18 of 18 runs) and on the SRAMs
  reading address, data and mask only with their enables.
* The sign-off ``rtl`` check is not a full proof. 435 of 19,224 compare
  points rest on 20,000 random cycles. The two proofs of
  ``make v2-final`` are full proofs, with ``scan_en`` at 0. Shift is
  checked by the scan shift simulation only.
* No simulation covers the capture of a flop behind a clock gate. The OCC
  check watches ungated flops only, so capture through the gates rests on
  the clock gating check and the equivalence proofs, which take each gate
  as its registers' enable.
* The decap capacitance is an upper estimate from the kit's device sizes
  and oxide thickness, and the need comes from the one-cycle charge model
  of release 1.1. No transient drop analysis was run.
* The chains are stitched anew by location, 8 of 718 flops with different
  order and membership, so release 1.3's test patterns do not load release
  2.0. ATPG was not run on release 2.0's netlist.
* Release 2.0 has 60 spare groups (720 spare cells) against 73 (876). Their
  reach is measured between cell centres, and no spare has been used.

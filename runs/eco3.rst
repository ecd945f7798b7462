====
eco3
====

ECO 3 makes release 1.3: the waited bit of ``RESULT`` and ``ID`` 0xCA5E0131,
in the metal layers of release 1.2 from its spare cells. It starts from
release 1.2's final routed database as ``make eco2-final`` rebuilds it.
``make eco3-final`` builds it, ``make eco3-checks``, ``make eco3-clock-skew``
and ``make eco3-paths`` run the own checks, and sign-off run ``eco3``
(``signoff run signoff/cayenne_eco3.toml -j 8 --record``) judged the result.
The specification gives the change (sections Result and Metal-only change of
release 1.3).

.. image:: eco3.png
   :width: 500

The map (``scripts/eco_map.py``, 1.5 um a pixel) shows logic in grey, decap
cells in blue, unused spares in red with their tie cells in orange, the 20
used spares in white, the wires of the 52 routed nets in cyan and the SRAMs
in green. The patch spans groups g03 at the bottom to g41 near the middle.

Patch
=====

The RTL change is ``eco/eco3/rtl.patch``: a ``waited`` flag in the sequencer,
``RESULT`` widened to ten bits in the core, the synchronizer and the third
flop, bit 9 read at ``RESULT`` bit 5, and the new ``ID``. Synthesis of the
patched copy gives the netlist for the proof only.

The layout change is ``flow/eco3_connections.tcl``, one line for each spare
with every pin named. ``flow/eco3_patch.tcl`` applies it to a copy of release
1.2's final database: each used spare leaves its tie net, which keeps its tie
cell alone, and loses its do-not-touch mark, and five released pins move
(four scan inputs and ``u_cfg.axi_rdata[5]/D``). The 52 touched nets lose
their wires. The patched netlist is proven equal to the patched RTL's
netlist before anything is routed::

    [INFO FLW-0127] 20 spares used, 20 new nets, 52 nets touched
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... scan_en=0 ...

The proof pairs registers by name, so the five spare flops are named there
as the registers they stand for (``eco3_registers.txt`` of the patch stage).

.. list-table::
   :header-rows: 1

   * - spare
     - group
     - function
     - drives
     - nearest cell joined (um)
     - farthest (um)
   * - ``spare_g41_a22oi_1_0``
     - g41
     - waited, hold term
     - ``eco3_waited_hold_n``
     - 7.1 (``spare_g41_nor2_1_0``)
     - 290.7
   * - ``spare_g41_nor2_1_0``
     - g41
     - waited, next state
     - ``eco3_waited_next``
     - 7.1 (``spare_g41_a22oi_1_0``)
     - 325.7
   * - ``spare_g41_sdfrbpq_1_0``
     - g41
     - waited flag
     - ``eco3_waited``
     - 11.4 (``u_core.u_peak.step_q[2]$_DFFE_PP0P_``)
     - 263.9
   * - ``spare_g26_mux2_1_0``
     - g26
     - bit 9 load
     - ``eco3_result_9_next``
     - 19.1 (``spare_g26_sdfrbpq_1_0``)
     - 334.9
   * - ``spare_g26_sdfrbpq_1_0``
     - g26
     - RESULT bit 9, core
     - ``eco3_result_9``
     - 6.9 (``hold17923``)
     - 121.3
   * - ``spare_g22_sdfrbpq_1_0``
     - g22
     - synchronizer, first stage
     - ``eco3_result_sync_meta_9``
     - 5.7 (``u_cfg.kernel_taps[184]$_DFFE_PP1P_``)
     - 121.1
   * - ``spare_g17_sdfrbpq_1_0``
     - g17
     - synchronizer, second stage
     - ``eco3_result_sync_9``
     - 5.0 (``rebuffer15783``)
     - 323.0
   * - ``spare_g16_inv_1_0``
     - g16
     - third flop, input
     - ``eco3_result_sync_9_n``
     - 4.5 (``spare_g16_nor2_1_0``)
     - 371.5
   * - ``spare_g16_nor2_1_0``
     - g16
     - third flop, clear
     - ``eco3_result_seen_9_next``
     - 4.5 (``spare_g16_inv_1_0``)
     - 163.0
   * - ``spare_g16_sdfrbpq_1_0``
     - g16
     - third flop
     - ``eco3_result_seen_9``
     - 6.7 (``spare_g16_inv_1_1``)
     - 251.9
   * - ``spare_g16_inv_1_1``
     - g16
     - read term
     - ``eco3_result_seen_9_n``
     - 6.7 (``spare_g16_sdfrbpq_1_0``)
     - 31.7
   * - ``spare_g16_nor2_1_1``
     - g16
     - read term, core reset
     - ``eco3_result_bit_5``
     - 8.8 (``spare_g16_inv_1_1``)
     - 256.6
   * - ``spare_g21_inv_1_0``
     - g21
     - ID address
     - ``eco3_id_address``
     - 22.5 (``eco1_34513``)
     - 100.1
   * - ``spare_g16_a22oi_1_0``
     - g16
     - ID or RESULT bit
     - ``eco3_bit_5_n``
     - 11.4 (``spare_g16_nor2_1_1``)
     - 100.1
   * - ``spare_g03_nor2_1_0``
     - g03
     - EXECUTE decode
     - ``eco3_state_2_0_n``
     - 12.9 (``_34360_``)
     - 368.2
   * - ``spare_g03_nand2_1_0``
     - g03
     - EXECUTE decode
     - ``eco3_execute_n``
     - 19.9 (``spare_g03_inv_1_0``)
     - 48.7
   * - ``spare_g03_inv_1_0``
     - g03
     - EXECUTE decode
     - ``eco3_execute``
     - 19.9 (``spare_g03_nand2_1_0``)
     - 281.0
   * - ``spare_g16_nand2_1_0``
     - g16
     - read of EXECUTE
     - ``eco3_bit_5_held``
     - 12.1 (``spare_g16_o21ai_1_0``)
     - 281.0
   * - ``spare_g16_nand2_1_1``
     - g16
     - released next value, inverted
     - ``eco3_rdata_5_released_n``
     - 19.7 (``spare_g16_o21ai_1_0``)
     - 25.6
   * - ``spare_g16_o21ai_1_0``
     - g16
     - rdata[5] next value
     - ``eco3_rdata_5_next``
     - 12.1 (``spare_g16_nand2_1_0``)
     - 27.2

Distances are Manhattan between cell centres. Each part sits in the group
nearest the logic it joins: g41 beside the peak search's report step and
the copies of ``occasion_start`` and ``rq_full``, g26 between it and the
configuration registers, with a ``clk_core`` leaf without Metal5 within
14 um, g22 and g17 30 um apart for the synchronizer, each by a ``clk_cfg``
leaf, g16 beside ``u_cfg.axi_rdata[5]`` and the decodes it reads, g21 for
the ID decode's inverter that g16 lacked, and g03 beside the state register
of the AXI slave. The farthest joins are the wires between groups.

The five flops take their clock from an ungated leaf of their domain, as in
the RTL, their reset from the domain's synchronized reset net and their scan
enable from a scan enable net, each with at most seven loads before. Each is
inserted into a scan chain between two flops of its clock: g41 before
``u_core.u_seq.search_clear`` (chain 5), g26 before
``u_core.u_rebuild.ref_bin_q[2]`` (chain 4), g22 and g17 before
``u_cfg.ref_addr[4]`` and g16 before ``u_cfg.axi_rdata[4]`` (chain 0).

Route
=====

``flow/eco3_route.tcl`` reads the patched DEF in a scratch session, turns
every wire of the 50,608 untouched nets into special wiring, which the
router leaves alone, and routes the 52 touched nets in Metal1 to Metal4.
``scripts/def_splice.py`` takes their wiring into the patched DEF, and
``flow/eco3_finish.tcl`` reads it, marks the unused spares, all tie cells and
the remaining tie nets do-not-touch again and writes the database for the
final report and the GDS::

    [INFO FLW-0126] 50608 nets held as 808558 special shapes
    [INFO GRT-0018] Total wirelength: 7624 um
    [INFO GRT-0014] Routed nets: 52
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    splice: wiring of 52 nets taken into .../eco3_routed.def
    [INFO FLW-0131] 2608 unused spares, tie cells and tie nets marked do-not-touch, 20 spares used
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... scan_en=0 ...

The last line is the proof of the routed netlist, written from the spliced
database, against the patched RTL's netlist, before the final report and
the GDS are written.

Every net routed below Metal5 at the first attempt, no antenna rule broke
and no layer left the held list.

Masks
=====

``make eco3-masks`` compares the GDS of releases 1.2 and 1.3 layer by layer.
Only the layers of the plan differ::

    Metal1.drawing   8/0   ...    2.453975  differs, allowed
    Metal2.drawing  10/0   ...  271.395650  differs, allowed
    Via1.drawing    19/0   ...    3.779100  differs, allowed
    Via2.drawing    29/0   ...   12.270200  differs, allowed
    Metal3.drawing  30/0   ...  533.012800  differs, allowed
    Via3.drawing    49/0   ...    2.960200  differs, allowed
    Metal4.drawing  50/0   ...  335.360000  differs, allowed
    Via4.drawing    66/0   ...    0.000000  same
    Metal5.drawing  67/0   ...    0.000000  same
    total   1161.231925  7 of 27 layers differ
    mask list PASS: only allowed layers differ

The same comparison of release 1.1 with release 1.2 fails on Activ,
GatPoly, Cont, pSD, NWell, Via4 and Metal5 (``make eco3-masks-fails``).

Timing of the new paths
=======================

``make eco3-paths`` times the D, scan and reset pins of the five flops, the
moved pins and the released flops after the spares on the chains, on the
sign-off run's parasitics, one mode and corner a session.

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup, slow (ns)
     - worst hold, fast (ns)
   * - ``func``
     - +1.340 (``spare_g26_sdfrbpq_1_0/D``)
     - +0.151 (``spare_g16_sdfrbpq_1_0/SCD``)
   * - ``shift``
     - +2.569 (``spare_g41_sdfrbpq_1_0/RESET_B``)
     - +0.151 (``spare_g16_sdfrbpq_1_0/SCD``)
   * - ``capture``
     - +1.340 (``spare_g26_sdfrbpq_1_0/D``)
     - +0.151 (``spare_g16_sdfrbpq_1_0/SCD``)

No spare buffer and no rerouting was needed for timing. The block's worst
setup and hold slack are those of release 1.2 (+0.543 and +0.110 ns), on
paths the patch does not touch.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, eight chains
     - PASS, 5,744 flops: chain 0 742, chains 4 and 5 714 each, the rest as
       in release 1.2; the 68 unused spare flops off the chains
   * - four-state reset
     - PASS, the five used flops read 0 in reset and after release
   * - OCC, 200 phases
     - PASS, g26 and g41 among the sinks with two pulses each
   * - insertion and skew, every mode
     - PASS, 2.061 ns, 0.386 ns (``clk_core`` with ``clk_cfg``), 0.396 ns
       (``clk_scan`` in ``shift``)
   * - floorplan
     - PASS
   * - ties
     - PASS, 856 unused spares tied, the 20 used ones on functional nets and
       their tie cells alone
   * - reach of the remaining spare flops
     - 270.7 um (``u_core.u_peak.kernel_q[2]`` to g38), PASS against the
       release 1.3 bound of 292 um, FAIL against 150 um
       (``make eco3-reach-fails``)

Sign-off
========

``signoff/cayenne_eco3.toml`` holds the frozen table (start: release 1.2's
final DEF; ports, pins, pin order, outline, base layers and clock tree kept;
Metal5, Via4, TopVia1 and TopMetal1 held; the five flops excepted from the
clock tree item, which counts each as a new sink) and the project's bounds:
no cell added, removed, moved or resized, and at most 72 nets rerouted, the
52 nets of the connection list and the 20 tie nets that the used spares
leave.

Run ``eco3`` (``-j 8 --record``, after ``make eco3-final`` and ``make
eco3-checks``) wrote the figures to ``runs/signoff.csv``::

    PASS  crossings    18 of 18 items passed, 88 s
    PASS  slack        57 of 57 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  frozen       11 of 11 items passed, 177 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  lvs          11 of 11 items passed, 475 s
    PASS  rtl          7 of 7 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 822 s
    PASS  drc          3 of 3 items passed, 1306 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... setup_slack_ns=0.54297 hold_slack_ns=0.11029 ... nets_rerouted=72
    SIGNOFF PASS cayenne_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    own-clock-skew func     clk_core+clk_cfg     4833   1.674   2.061   0.386
    own-clock-skew shift    clk_scan             5758   1.530   1.926   0.396
    own-clock-skew PASS insertion delay at most 3.0 ns and skew at most 0.6 ns in func, capture, shift

The five used flops see their clock 1.92 to 2.01 ns after the pins, within
the spread of the registers they join. Coverage was 99.1% of lines and
98.4% of branches, and the mutants 30 of 30 and 18 of 20, with the two
survivors of release 1.1. The views of release 1.3 built from this run and
passed their checks (LVS netlist, LEF, SDC, Liberty within 9.1 ps,
equivalence).

The first whole run failed ``crossings`` in ``capture`` on the two spare
flops of bit 9 (design review, row M1), and its ``record`` check. Earlier
attempts that did not reach sign-off:

* The proof without the flops renamed ended INCONCLUSIVE (exit 2).
* A net that random simulation of the netlist had matched with
  ``occasion_start`` also carried the start of a multiply pass at the end of
  a rebuild, which random states seldom reach. The proof found it, and a
  buffered copy of ``occasion_start`` (``net8275``) replaced it.
* The read term was first gated by the load of the read data register,
  which also loads zeros in ``REF_HOLD`` under a core reset. The proof found
  it, and the EXECUTE decode of group g03 replaced it.
* With the used spares' tie cells on no net, sign-off's ``frozen`` figures
  counted 20 removed cells. Each tie cell keeps a net of its own output.
* Writing the scratch DEF with the held nets special stopped on a 5 nm wide
  shape (ODB-0465), so the held shapes are dropped before it is written.

===========
Release 3.0
===========

Release 3.0 is commit 34dbfed, tagged ``v3.0``. Run ``release-3.0`` cloned
main into a fresh checkout beside the specification's locked limits, with
an empty build folder, at commit b4222d6, and started ``make signoff
SIGNOFF_JOBS=8``. While it was at release 1.3's own checks, the checkout was
fast-forwarded to commit 3394d7a, before release 2.0 and 3.0 were built.
The two commits between them change the hold trim of release 3.0
(``flow/repair_trim.tcl``) and make release 1.3's source copy before
release 2.0's and 3.0's where it is missing, which this build folder already
held; no input of releases 1.0 to 1.3 changed. ``make signoff`` then built
release 2.0 and release 3.0 with the trim of 3394d7a, and ran every check
and sign-off run of the six releases: releases 1.0, 1.1, 1.2 and 1.3 with
their own checks, whole sign-off runs and clock checks, the power table of
release 1.3, release 2.0 with its own checks, sign-off run, clock and clock
gating checks, decoupling figures, power tables, mode power and the
report-wait proof, then release 3.0 from synthesis to GDS with its own
checks (the OCC check at 6.25 ns), its whole sign-off run, the clock check,
the clock gating check and its leads, the ``clk_cfg`` window check with its
failing run, the decoupling figures, the power tables, the mode power, the
timing tables of releases 2.0 and 3.0 at 160 MHz and release 3.0's hand-off
views with their checks. The checkout's ``make signoff`` predates the line
that adds the repair audit to it, so ``make repair-audit
repair-audit-fails`` ran after it as a command of its own. The checkout was then
fast-forwarded to 34dbfed, whose commits after 3394d7a record run ``v3``
(``runs/signoff.csv``, the picture), change documents, and add that
repair-audit line to ``make signoff``, and it ran ``signoff run
signoff/cayenne_v3.toml -j 12 --release``. Later commits change documents
only.

::

   make signoff SIGNOFF_JOBS=8
   SIGNOFF PASS cayenne: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco3: 31 passed; not applicable: rebuilt, levels, faults
   total 30.3311 mW against power_mw 30.3311 mW, tables in .../build/power-analysis/1.3/tables
   SIGNOFF PASS cayenne_v2: 31 passed; not applicable: rebuilt, levels, faults
   total 23.1063 mW against power_mw 23.1063 mW, tables in .../build/power-analysis/2.0/tables
   [INFO FLW-0140] 1365 hold cells removed, 0 put back, 4 port delay cells made buffers
   [INFO FLW-0156] 1 hold cells of 21 in chains with a repeater put back removed, 0 of them put back
   [INFO FLW-0146] worst hold 0.021 ns, worst setup 0.279 ns, in sign-off's modes at both corners
   own-scan-shift PASS 8 chains, 5744 flops, walking one, walking zero and random pattern intact
   own-occ PASS 200 triggers, two capture pulses at every ungated sink and the pulses that the enable lets through at each of 98 gated flops, none in shift
   reach PASS (limit 150.0 um)
   pins PASS
   SIGNOFF PASS cayenne_v3: 31 passed; not applicable: rebuilt, levels, faults
   own-clock-skew PASS insertion delay at most 3.0 ns and skew at most 0.6 ns in func, capture, shift
   gates PASS capture_fast: 130 gates, worst +0.286 ns at clock_gate_2 from u_core.u_rebuild.u_ref0.read_done$_DFF_P_/Q
   cfg window PASS worst hold +0.0214 ns from clk_cfg to clk_core (...) over clk_cfg 0.082 ns early to 0.211 ns late
   cfg window FAIL worst hold -0.1738 ns ... over the window   (the window doubled, as it must)
   total 23.8008 mW against power_mw 23.8008 mW, tables in .../build/power-analysis/3.0/tables
   own-lvs-netlist PASS .../build/views/verilog/cayenne.pg.v is the netlist that LVS passed in .../build/signoff/v3
   own-liberty worst difference -7.9 ps, setup of axi_rdata[21] in shift at the slow corner

   make repair-audit repair-audit-fails
   repair audit PASS build/v3/layout/results/ihp-sg13g2/cayenne/v3/6_final.odb: 8519 repair cells, 660 hold cells in 607 chains, 0 excess in 0 chains, 0 oversized buffers, 385 of drive 4 above 0.625 ns
   repair audit FAIL doctored: 8519 repair cells, 660 hold cells in 607 chains, 0 excess in 0 chains, 1 oversized buffers, 384 of drive 4 above 0.625 ns
   repair audit FAIL doctored: 8520 repair cells, 661 hold cells in 607 chains, 1 excess in 1 chains, 0 oversized buffers, 385 of drive 4 above 0.625 ns
   (and the cut line, the stopped run and the missing table, each failing)

   signoff run signoff/cayenne_v3.toml -j 12 --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 609 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s         (power_mw 23.801, at most 30.3)
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=23.801 period_ns=6.25 setup_slack_ns=0.27896 hold_slack_ns=0.034645 ...
   SIGNOFF PASS cayenne_v3: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` took 186 min 16 s, with other work on the machine for part
of it, and the release run 10 min 36 s. Everything passed, and the lock and
record checks compared the project with the locked limits and with
``runs/signoff.csv`` of run ``v3``. The figures equal run ``v3``'s, which
the README gives: 23.801 mW on the workload at 160 MHz against the goal of
30.3 mW, setup +0.279 ns and hold +0.035 ns at 6.25 ns, and releases 1.0 to
2.0 unchanged (release 1.3 30.331 mW, release 2.0 23.106 mW). Run ``ci``
(``.ci/run`` on a fresh clone of 34dbfed, with no home folder) passed in
12 min 5 s.

Checksums
=========

Each release's final DEF and GDS from this clone. The DEF checksum is MD5
of the file, and the GDS checksum that of ``scripts/gds_digest.py``, MD5 with
the library and structure dates set to zero. Releases 1.0 to 2.0 match run
``release-2.0`` exactly, and release 3.0 matches run ``v3``.

.. list-table::
   :header-rows: 1

   * - release
     - final DEF (MD5)
     - final GDS (``gds_digest.py``)
   * - 1.0, ``build/cayenne/final``
     - ``716ecd354a603ac0548d667498dbf046``
     - ``5cf42003bd628ac33442a705d03bbbd0``
   * - 1.1, ``build/eco1/final``
     - ``c5e4c5f09743740af030cf002c3a9da6``
     - ``70734db57072bc4fcc429499d1cce086``
   * - 1.2, ``build/eco2/final``
     - ``14120a06b3f359a89b3326b04ea7c1c0``
     - ``7717f1a6be3f0011ef0a7f66a516e109``
   * - 1.3, ``build/eco3/final``
     - ``30e9f381c4ab4ebeb02ca9aa562edf92``
     - ``dac57dc573c01b1a0414a9639369b3b6``
   * - 2.0, ``build/v2/final``
     - ``9512a4fd0082e26e9e3e5d287898fc01``
     - ``78f028d3ed3e2c2275d168f3270d8eed``
   * - 3.0, ``build/v3/final``
     - ``d0ea0b017ebfa14512384f22b4fd912f``
     - ``fcdf6cacdc1023393c61f5ae3bac5cd8``

The first candidate
===================

Commit 4b943fd, now tagged ``v3.0-rc1``, was the first candidate of
release 3.0. Its release run, then named ``release-3.0`` and here
``release-3.0-rc1``, rebuilt all six releases from a fresh clone in
161 min 3 s and gave SIGNOFF PASS at 23.800 mW, setup +0.289 ns and hold
+0.062 ns, with release 3.0's final DEF ``f2c337ea011be66ddce4c83bb6006034``
and GDS ``628bccead31ed05b45844efb18cf8c91`` and releases 1.0 to 2.0 at the
checksums above. The repair audit, then outside ``make signoff``, failed on
it with 30 hold cells that sign-off's modes would let go (``runs/v3.rst``,
trial ``v3-window``), so it was not released. Its layout differs from
release 3.0's from the trim on.

===========
Release 1.3
===========

Release 1.3 is commit 2cfa196, tagged ``v1.3``. Run ``release-1.3`` cloned
it into a fresh checkout beside the specification's locked limits, with an
empty build folder, and ran ``make signoff``: release 1.0 from RTL to GDS,
its own checks and its whole sign-off run at ``-j 8``, the clock check on
that run's parasitics, then ECO 1, ECO 2 and ECO 3 in turn, each with its own
checks, its whole sign-off run and the clock check on its parasitics, and
release 1.3's hand-off views with their checks. It then ran ``signoff run
signoff/cayenne_eco3.toml -j 8 --release``. Everything passed with nothing
pending, and the lock and record checks compared the project with the locked
limits and with ``runs/signoff.csv`` of run ``eco3``.

::

   make signoff
   SIGNOFF PASS cayenne: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco2: 31 passed; not applicable: rebuilt, levels, faults
   own-clock-skew func     clk_core+clk_cfg     4828   1.674   2.061   0.386
   [INFO FLW-0127] 20 spares used, 20 new nets, 52 nets touched
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
   [INFO FLW-0131] 2608 unused spares, tie cells and tie nets marked do-not-touch, 20 spares used
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
   own-scan-shift PASS 8 chains, 5744 flops, walking one, walking zero and random pattern intact
   own-reset-x PASS control outputs and 460 status flops known after reset, 1560 reset flops known in reset
   own-occ PASS 200 triggers, two capture pulses at every sink, none in shift
   ties PASS every unused spare input on its own tie-low net and every unused output open, every used
     spare on functional nets with its tie cell alone on its net
   reach PASS (limit 292.0 um)
   mask list PASS: only allowed layers differ (Metal1.drawing, Metal2.drawing, Via1.drawing,
     Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing)
   mask list FAIL: Activ.drawing (1/0), GatPoly.drawing (5/0), Cont.drawing (6/0), ...   (release 1.1 against 1.2, as it must)
   SIGNOFF PASS cayenne_eco3: 31 passed; not applicable: rebuilt, levels, faults
   own-clock-skew func     clk_core+clk_cfg     4833   1.674   2.061   0.386
   own-clock-skew shift    clk_scan             5758   1.530   1.926   0.396
   own-lvs-netlist PASS .../build/views/verilog/cayenne.pg.v is the netlist that LVS passed in .../build/signoff/eco3
   own-liberty worst difference -9.1 ps, setup of scan_out[2] in capture at the slow corner
   own-liberty PASS the models of func, shift, capture at the slow and fast corners agree with the flat timing

   signoff run signoff/cayenne_eco3.toml -j 8 --release
   PASS  frozen       11 of 11 items passed, 132 s
   PASS  drc          3 of 3 items passed, 485 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=30.331 period_ns=7.299 setup_slack_ns=0.54297 hold_slack_ns=0.11029 ...
   SIGNOFF PASS cayenne_eco3: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` took 92 min 34 s and the release run 11 min 26 s.

Checksums
=========

Each release's final DEF and GDS from this clone. The DEF checksum is MD5
of the file, and the GDS checksum that of ``scripts/gds_digest.py``, MD5 with
the library and structure dates set to zero. Releases 1.0, 1.1 and 1.2 match
run ``release-1.2`` exactly, and release 1.3 matches run ``eco3``.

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

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - README (``eco3``)
     - ``release-1.3``
   * - setup slack, slow (ns)
     - +0.543
     - +0.543
   * - hold slack, fast (ns)
     - +0.110
     - +0.110
   * - insertion delay, skew ``clk_core`` with ``clk_cfg`` (ns)
     - 2.061, 0.386
     - 2.061, 0.386
   * - power on the workload (mW)
     - 30.3
     - 30.3
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 72
     - 72
   * - scan flops, chains 0, 4, 5
     - 5,744, 742, 714, 714
     - 5,744, 742, 714, 714
   * - masks changed
     - Metal1 to Metal4, Via1 to Via3
     - Metal1 to Metal4, Via1 to Via3
   * - farthest register from a remaining spare flop (um)
     - 270.7
     - passed against 292

A first clone of commit 0533f58 was stopped in its first minutes, before any
check, to add the proof of the routed netlist; the run above is the second.

Not checked
===========

The release run leaves out the kit's extra DRC rules for a design of this
size; ``make signoff`` ran them in the whole sign-off runs. The rest is as
listed in the README.

===========
Release 3.1
===========

Release 3.1 is commit a8f3592, tagged ``v3.1``. Run ``release-3.1`` cloned
main at that commit into a fresh checkout beside the specification's locked
limits, with an empty build folder, and ran ``make signoff
SIGNOFF_JOBS=8``. It built and judged all seven releases: releases 1.0, 1.1,
1.2 and 1.3 with their own checks, whole sign-off runs and clock checks, and
release 1.3's power tables; release 2.0 with its own checks, sign-off run,
clock and clock gating checks, decoupling figures, power tables, mode power
and the report-wait proof; release 3.0 from synthesis to GDS with its own
checks, sign-off run, clock, clock gating and ``clk_cfg`` window checks,
decoupling figures, power tables, mode power, the timing tables at 160 MHz
and the repair audit; and release 3.1 with the same steps, its repair
audit, the fan-in check and the reset window bench, each with its failing
run on release 3.0, and release 3.1's hand-off views with their checks.
It then ran ``signoff run signoff/cayenne_v31.toml -j 8 --release``, in
parallel with the last own checks and the views of ``make signoff``. Later
commits change documents and run records only.

::

   make signoff SIGNOFF_JOBS=8
   SIGNOFF PASS cayenne: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cayenne_v2: 31 passed; not applicable: rebuilt, levels, faults
   total 23.1063 mW against power_mw 23.1063 mW, tables in .../build/power-analysis/2.0/tables
   SIGNOFF PASS cayenne_v3: 31 passed; not applicable: rebuilt, levels, faults
   total 23.8008 mW against power_mw 23.8008 mW, tables in .../build/power-analysis/3.0/tables
   repair audit PASS build/v3/layout/results/ihp-sg13g2/cayenne/v3/6_final.odb: 8519 repair cells, 660 hold cells in 607 chains, 0 excess in 0 chains, 0 oversized buffers, 385 of drive 4 above 0.625 ns
   [INFO FLW-0160] hold21943 (sg13g2_dlygate4sd2_1) put back before the route, by estimate 0.0263 ns of hold without it, by the timer -0.0129 ns
   SIGNOFF PASS cayenne_v31: 31 passed; not applicable: rebuilt, levels, faults
   total 24.3522 mW against power_mw 24.3522 mW, tables in .../build/power-analysis/3.1/tables
   repair audit PASS build/v31/layout/results/ihp-sg13g2/cayenne/v31/6_final.odb: 9342 repair cells, 637 hold cells in 593 chains, 0 excess in 0 chains, 0 oversized buffers, 367 of drive 4 above 0.625 ns
   own-ref-fanin PASS no register bit in the fan-in of the reference SRAMs' input flops or of their clock gates' enables has an asynchronous reset or set (cayenne.v)
   own-ref-reset PASS 60 trials per bank and reset (bank 0 REF[508] after REF[2], bank 1 REF[509] after REF[3]; ...)
   own-ref-reset FAIL 15 of 240 trials changed reference words other than the whole cut word: ... (release 3.0, expected)
   own-liberty worst difference -11.0 ps, setup of scan_out[5] in func at the slow corner
   own-liberty PASS the models of func, shift, capture at the slow and fast corners agree with the flat timing

   signoff run signoff/cayenne_v31.toml -j 8 --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 710 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s         (power_mw 24.352, at most 30.3)
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=24.352 period_ns=6.25 setup_slack_ns=0.43025 hold_slack_ns=0.01609 ...
   SIGNOFF PASS cayenne_v31: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` took 227 min 21 s and the release run 17 min 39 s, the
two overlapping for the last checks and views. Everything passed, and the
lock and record checks compared the project with the locked limits and with
``runs/signoff.csv`` of run ``v31``. The figures equal run ``v31``'s, which
the README gives: 24.352 mW on the workload at 160 MHz against the goal of
30.3 mW, setup +0.430 ns and hold +0.016 ns at 6.25 ns, and releases 1.0 to
3.0 unchanged (release 2.0 23.106 mW, release 3.0 23.801 mW). The reset
window bench passed on release 3.1 and failed on release 3.0 as it must.

Checksums
=========

Each release's final DEF and GDS from this clone. The DEF checksum is MD5
of the file, and the GDS checksum that of ``scripts/gds_digest.py``, MD5 with
the library and structure dates set to zero. Releases 1.0 to 3.0 match run
``release-3.0`` exactly, and release 3.1 matches run ``v31``.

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
   * - 3.1, ``build/v31/final``
     - ``a15d2211738f1b505ef3b2d5a5c09ccb``
     - ``a20ab302ca4cf1ccc8b6841516ea0509``

===========
Release 2.0
===========

Release 2.0 is commit ca5130a, tagged ``v2.0``. Run ``release-2.0`` cloned
it into a fresh checkout beside the specification's locked limits, with an
empty build folder, and ran ``make signoff``: release 1.0 from RTL to GDS,
its own checks and its whole sign-off run at ``-j 8``, the clock check on
that run's parasitics, then ECO 1, ECO 2 and ECO 3 in turn, each with its own
checks, its whole sign-off run and the clock check on its parasitics, the
power table of release 1.3, then release 2.0 from synthesis to GDS with its
own checks, its whole sign-off run, the clock and clock gating checks on its
parasitics, the decoupling figures, the power tables, the mode power, the
report-wait proof and release 2.0's hand-off views with their checks. It
then ran ``signoff run signoff/cayenne_v2.toml -j 8 --release``. Later
commits change documents, ``tools/README.rst`` and one comment of the
report-wait proof's properties, and no build input.

::

   make signoff
   SIGNOFF PASS cayenne: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco3: 31 passed; not applicable: rebuilt, levels, faults
   total 30.3311 mW against power_mw 30.3311 mW, tables in .../build/power-analysis/1.3/tables
   SIGNOFF PASS cayenne_v2: 31 passed; not applicable: rebuilt, levels, faults
   own-clock-skew PASS insertion delay at most 3.0 ns and skew at most 0.6 ns in func, capture, shift
   gates PASS func_fast: 130 gates, worst +0.259 ns at clock_gate_38 from u_sbuf.u_sbuf0.read_done$_DFF_P_/Q
   gates FAIL doctored: 130 gates, worst -0.001 ns ... (a doctored table, as it must)
   own-scan-shift PASS 8 chains, 5744 flops, walking one, walking zero and random pattern intact
   own-reset-x PASS control outputs and 462 status flops known after reset, 1560 reset flops known in reset
   own-occ PASS 200 triggers, two capture pulses at every sink, none in shift
   reach PASS (limit 150.0 um)
   pins PASS
   pins FAIL 1 differences   (release 1.3 against a copy with one pin moved, as it must)
   total 23.1063 mW against power_mw 23.1063 mW, tables in .../build/power-analysis/2.0/tables
   report_wait_v2 ... DONE (PASS, rc=0)
   own-lvs-netlist PASS .../build/views/verilog/cayenne.pg.v is the netlist that LVS passed in .../build/signoff/v2
   own-liberty PASS the models of func, shift, capture at the slow and fast corners agree with the flat timing

   signoff run signoff/cayenne_v2.toml -j 8 --release
   PASS  frozen       4 of 4 items passed, 168 s       (ports, pins, pin order and outline of release 1.3: 0 changes)
   PASS  drc          3 of 3 items passed, 520 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s         (power_mw 23.106, at most 27)
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=23.106 period_ns=7.299 setup_slack_ns=0.4365 hold_slack_ns=0.074511 ...
   SIGNOFF PASS cayenne_v2: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` took 134 min 46 s and the release run 12 min 10 s.
Everything passed with nothing pending, and the lock and record checks
compared the project with the locked limits and with ``runs/signoff.csv``
of run ``v2``. Its figures equal run ``v2``'s, which the README gives:
23.106 mW on the workload against the goal of 27.0 mW, setup +0.437 ns,
hold +0.075 ns, and releases 1.0 to 1.3 unchanged (release 1.3 30.331 mW,
setup +0.543 ns, hold +0.110 ns).

Checksums
=========

Each release's final DEF and GDS from this clone. The DEF checksum is MD5
of the file, and the GDS checksum that of ``scripts/gds_digest.py``, MD5 with
the library and structure dates set to zero. Releases 1.0 to 1.3 match run
``release-1.3`` exactly, and release 2.0 matches run ``v2``.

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

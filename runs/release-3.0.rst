===========
Release 3.0
===========

Release 3.0 is commit 4b943fd, tagged ``v3.0``. Run ``release-3.0`` cloned
it into a fresh checkout beside the specification's locked limits, with an
empty build folder, and ran ``make signoff SIGNOFF_JOBS=12``: releases 1.0,
1.1, 1.2 and 1.3 with their own checks, whole sign-off runs and clock
checks, the power table of release 1.3, release 2.0 with its own checks,
sign-off run, clock and clock gating checks, decoupling figures, power
tables, mode power and the report-wait proof, then release 3.0 from
synthesis to GDS with its own checks (the OCC check at 6.25 ns), its whole
sign-off run, the clock check, the clock gating check and its leads, the
``clk_cfg`` window check with its failing run, the decoupling figures, the
power tables, the mode power, the timing tables of releases 2.0 and 3.0 at
160 MHz and release 3.0's hand-off views with their checks. It then ran
``signoff run signoff/cayenne_v3.toml -j 12 --release``. The figures of run
``v3`` were recorded (``--record``) at commit 7d2ba52, and the one commit
between it and the release changes the OCC check's clock, no layout input.
Later commits change documents only.

::

   make signoff SIGNOFF_JOBS=12
   SIGNOFF PASS cayenne: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cayenne_eco3: 31 passed; not applicable: rebuilt, levels, faults
   total 30.3311 mW against power_mw 30.3311 mW, tables in .../build/power-analysis/1.3/tables
   SIGNOFF PASS cayenne_v2: 31 passed; not applicable: rebuilt, levels, faults
   total 23.1063 mW against power_mw 23.1063 mW, tables in .../build/power-analysis/2.0/tables
   .../report_wait_v2] DONE (PASS, rc=0)
   own-scan-shift PASS 8 chains, 5744 flops, walking one, walking zero and random pattern intact
   own-occ PASS 200 triggers, two capture pulses at every ungated sink and the pulses that the enable lets through at each of 98 gated flops, none in shift
   reach PASS (limit 150.0 um)
   pins PASS
   SIGNOFF PASS cayenne_v3: 31 passed; not applicable: rebuilt, levels, faults
   own-clock-skew PASS insertion delay at most 3.0 ns and skew at most 0.6 ns in func, capture, shift
   gates PASS capture_fast: 130 gates, worst +0.286 ns at clock_gate_2 from u_core.u_rebuild.u_ref0.read_done$_DFF_P_/Q
   cfg window PASS worst hold +0.0491 ns from clk_core to clk_cfg (...) over clk_cfg 0.082 ns early to 0.211 ns late
   cfg window FAIL worst hold -0.1619 ns ... over the window   (the window doubled, as it must)
   total 23.8003 mW against power_mw 23.8003 mW, tables in .../build/power-analysis/3.0/tables
   own-lvs-netlist PASS .../build/views/verilog/cayenne.pg.v is the netlist that LVS passed in .../build/signoff/v3
   own-liberty worst difference -8.0 ps, setup of axi_rdata[12] in shift at the slow corner

   signoff run signoff/cayenne_v3.toml -j 12 --release
   PASS  drc          3 of 3 items passed, 518 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s         (power_mw 23.800, at most 30.3)
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=23.8 period_ns=6.25 setup_slack_ns=0.28887 hold_slack_ns=0.061529 ...
   SIGNOFF PASS cayenne_v3: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` and the release run together took 161 min 3 s, the
release run about 9 min of it. Everything passed, and the lock and record
checks compared the project with the locked limits and with
``runs/signoff.csv`` of run ``v3``. The figures equal run ``v3``'s, which
the README gives: 23.800 mW on the workload at 160 MHz against the goal of
30.3 mW, setup +0.289 ns and hold +0.062 ns at 6.25 ns, and releases 1.0 to
2.0 unchanged (release 1.3 30.331 mW, release 2.0 23.106 mW). Run ``ci``
(``.ci/run`` on a fresh clone of the same commit, with no home folder) passed
in 14 min 19 s while the release run was going.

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
     - ``f2c337ea011be66ddce4c83bb6006034``
     - ``628bccead31ed05b45844efb18cf8c91``

Not run here: the repair audit, which fails on release 3.0 (run record
``v3``) and is not part of ``make signoff``.

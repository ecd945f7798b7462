===========
Release 1.2
===========

Release 1.2 is commit ea76ba1, tagged ``v1.2``. Run ``release-1.2`` cloned
it into a fresh checkout beside the specification's locked limits, with an
empty build folder, and ran ``make signoff``: release 1.0 from RTL to GDS,
its own checks and its whole sign-off run at ``-j 8``, the clock check on
that run's parasitics, then ECO 1 and ECO 2 in turn, each with its own
checks, its whole sign-off run and the clock check on its parasitics, and
release 1.2's hand-off views with their checks. It then ran ``signoff run
signoff/cayenne_eco2.toml -j 8 --release``. Everything passed with nothing
pending, and the lock and record checks compared the project with the locked
limits and with ``runs/signoff.csv`` of run ``eco2``.

::

   make signoff
   SIGNOFF PASS cayenne: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-clock-skew func     clk_core+clk_cfg     4792   1.668   2.054   0.386
   [INFO FLW-0071] patch: 1052 cells added, 618 cells removed
   SIGNOFF PASS cayenne_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own-clock-skew func     clk_core+clk_cfg     4828   1.674   2.061   0.386
   [INFO FLW-0103] 73 spare groups, 1752 cells with their tie cells
   [INFO FLW-0104] 49578 decap cells
   [INFO FLW-0106] 2628 spare cells, tie cells and tie nets marked do-not-touch
   own-scan-shift PASS 8 chains, 5739 flops, walking one, walking zero and random pattern intact
   own-reset-x PASS control outputs and 460 status flops known after reset, 1555 reset flops known in reset
   own-occ PASS 200 triggers, two capture pulses at every sink, none in shift
   own-floorplan PASS floorplan, utilization figure, pins and scan chains of .../build/eco2/final/cayenne.def
   reach PASS (limit 150.0 um)
   ties PASS every spare input on its own tie-low net, every spare output open
   PASS  frozen       8 of 8 items passed
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cayenne_eco2: 31 passed; not applicable: rebuilt, levels, faults
   own-clock-skew func     clk_core+clk_cfg     4828   1.674   2.061   0.386
   own-clock-skew shift    clk_scan             5753   1.530   1.926   0.396
   own-clock-skew PASS insertion delay at most 3.0 ns and skew at most 0.6 ns in func, capture, shift
   own-lef PASS pins, supplies, obstructions and size of .../build/views/lef/cayenne.lef
   own-sdc PASS 3 constraint files stand alone
   own-lvs-netlist PASS .../build/views/verilog/cayenne.pg.v is the netlist that LVS passed in .../build/signoff/eco2
   own-liberty worst difference -9.1 ps, setup of scan_out[2] in capture at the slow corner
   own-liberty PASS the models of func, shift, capture at the slow and fast corners agree with the flat timing

   signoff run signoff/cayenne_eco2.toml -j 8 --release
   PASS  frozen       8 of 8 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=7.9436e+05 wire_length_um=2.5044e+06 power_mw=30.307 period_ns=7.299
     setup_slack_ns=0.54297 hold_slack_ns=0.11029 timed_endpoints=46952 exceptions=20
   SIGNOFF PASS cayenne_eco2: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` took 71 min 56 s and the release run 13 min 26 s.

Checksums
=========

Each release's final DEF and GDS from this clone. The DEF checksum is MD5
of the file. Each stream of a GDS carries the date it was written, so the
GDS checksum is that of ``scripts/gds_digest.py``, MD5 with the library and
structure dates set to zero. Releases 1.0 and 1.1 match the DEFs and GDS
digests of runs ``release-1.0`` and ``release-1.1`` (their build folders
were still on the machine) and release 1.2 matches run ``eco2``.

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

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - README (``eco2``)
     - ``release-1.2``
   * - setup slack, slow (ns)
     - +0.543
     - +0.543
   * - hold slack, fast (ns)
     - +0.110
     - +0.110
   * - insertion delay, skew ``clk_core`` with ``clk_cfg`` (ns)
     - 2.061, 0.386
     - 2.061, 0.386
   * - IR drop, worst rail
     - 0.074%
     - 0.074%
   * - power on the workload (mW)
     - 30.3
     - 30.3
   * - cells added, removed, moved
     - 1,752, 0, 0
     - 1,752, 0, 0
   * - nets rerouted
     - 1,113
     - 1,113
   * - spare groups, farthest register (um)
     - 73, 142.5
     - 73, 142.5
   * - decap cells
     - 49,578
     - 49,578

First attempt
=============

The first clone, of commit 0cc403c, passed all three sign-off runs and the
release run, but ``make signoff`` stopped at the views: the netlist check
expected the 50,730 nets of the sign-off database where LVS had compared
51,606, the 876 open spare outputs counted as nets of their own. Commit
ea76ba1 counts the open pins, and the run above is the second clone.

Not checked
===========

The release run leaves out the kit's extra DRC rules for a design of this
size; ``make signoff`` ran them in the whole sign-off runs. The rest is as
listed in the README.

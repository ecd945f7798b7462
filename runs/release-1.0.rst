===========
Release 1.0
===========

Release 1.0 is commit b012c70. Run ``release-1.0`` cloned it into a fresh
checkout beside the specification's locked limits, with an empty build
folder, and ran ``make signoff`` (RTL to GDS, own checks, the whole sign-off
run at ``-j 8`` and the hand-off views) and then ``signoff run
signoff/cayenne.toml -j 8 --release``. Both passed with nothing pending, and
the lock and record checks compared the project with the locked limits and
with ``runs/signoff.csv`` of run ``closure``.

::

   make signoff
   own-scan-shift PASS 8 chains, 5703 flops, walking one, walking zero and random pattern intact
   own-reset-x PASS control outputs and 442 status flops known after reset, 1519 reset flops known in reset
   own-occ PASS 200 triggers, two capture pulses at every sink, none in shift
   own-clock-skew PASS insertion delay at most 3.0 ns and skew at most 0.6 ns in func, capture, shift
   own-floorplan PASS floorplan, utilization figure, pins and scan chains of .../build/cayenne/placed.def
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1123 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cayenne: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-lef PASS pins, supplies, obstructions and size of .../build/views/lef/cayenne.lef
   own-sdc PASS 3 constraint files stand alone
   own-lvs-netlist PASS .../build/views/verilog/cayenne.pg.v is the netlist that LVS passed in .../build/signoff/full
   own-liberty worst difference -9.1 ps, setup of scan_out[2] in capture at the slow corner
   own-liberty PASS the models of func, shift, capture at the slow and fast corners agree with the flat timing

   signoff run signoff/cayenne.toml -j 8 --release
   PASS  drc          3 of 3 items passed, 426 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_users4_cycles=16124 synth_cells=38918 die_area_um2=2.3955e+06 core_area_um2=2.2242e+06
     cell_area_um2=7.6693e+05 wire_length_um=2.3566e+06 power_mw=30.097 period_ns=7.299 setup_slack_ns=0.54575
     hold_slack_ns=0.11029 timed_endpoints=46592 exceptions=20 excepted_endpoints=10203 max_delays_ns=7.299
   SIGNOFF PASS cayenne: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the README's, which come from run ``closure`` on the
same build inputs (commit 11213aa; the commits up to b012c70 change only
documents and run records). ``make signoff`` took 22 min 7 s and the release
run 8 min 41 s.

.. list-table::
   :header-rows: 1

   * - figure
     - README (``closure``)
     - ``release-1.0``
   * - setup slack, slow (ns)
     - +0.546
     - +0.546
   * - hold slack, fast (ns)
     - +0.110
     - +0.110
   * - IR drop, worst rail
     - 0.059%
     - 0.059%
   * - die area (um2)
     - 2,395,514
     - 2,395,514
   * - power (mW)
     - 30.1
     - 30.1
   * - ``users4_cycles``
     - 16,124
     - 16,124

The release run left out the kit's extra DRC rules, as the sign-off command
does for a release of over 10,000 cells, but the ``make signoff`` run before
it ran them and passed. The integration notes and the README were brought
to the figures of run ``closure`` after b012c70, in commits that change no
build input. Metal density, current density and the inside of the kit
SRAMs are not checked, as the README states.

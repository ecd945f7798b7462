===========
Release 1.1
===========

Release 1.1 is commit ee336eb, tagged ``v1.1``. Run ``release-1.1`` cloned it
into a fresh checkout beside the specification's locked limits, with an empty
build folder, and ran ``make signoff``: release 1.0 from RTL to GDS, its own
checks and its whole sign-off run at ``-j 8``, the clock check on that run's
parasitics, then ECO 1 on release 1.0's final database, its own checks, the
whole sign-off run of ``signoff/cayenne_eco1.toml`` at ``-j 8``, the clock
check on that run's parasitics and release 1.1's hand-off views. It then ran
``signoff run signoff/cayenne_eco1.toml -j 8 --release``. Everything passed
with nothing pending, and the lock and record checks compared the project
with the locked limits and with ``runs/signoff.csv`` of run ``eco1``.

::

   make signoff
   SIGNOFF PASS cayenne: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-clock-skew func     clk_core+clk_cfg     4792   1.668   2.054   0.386
   own-clock-skew PASS insertion delay at most 3.0 ns and skew at most 0.6 ns in func, capture, shift
   [INFO FLW-0071] patch: 1052 cells added, 618 cells removed
   [INFO FLW-0080] 27 flops stitched after u_cfg.ref_addr\[5\]$_DFFE_PP_, before u_cfg.u_engine_idle_sync.q$_DFF_PP0_
   [INFO FLW-0080] 9 flops stitched after u_core.u_rebuild.ref_pend_q\[2\]$_DFF_PP0_, before u_core.u_rebuild.ref_rdata\[11\]$_DFFE_PP0P_
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... scan_en=0
   own-scan-shift PASS 8 chains, 5739 flops, walking one, walking zero and random pattern intact
   own-reset-x PASS control outputs and 460 status flops known after reset, 1555 reset flops known in reset
   own-occ PASS 200 triggers, two capture pulses at every sink, none in shift
   own-floorplan PASS floorplan, utilization figure, pins and scan chains of .../build/eco1/final/cayenne.def
   PASS  frozen       7 of 7 items passed, 195 s
   PASS  drc          3 of 3 items passed, 1151 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cayenne_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own-clock-skew func     clk_core+clk_cfg     4828   1.674   2.061   0.386
   own-clock-skew shift    clk_scan             5753   1.530   1.926   0.396
   own-clock-skew PASS insertion delay at most 3.0 ns and skew at most 0.6 ns in func, capture, shift
   own-lef PASS pins, supplies, obstructions and size of .../build/views/lef/cayenne.lef
   own-sdc PASS 3 constraint files stand alone
   own-lvs-netlist PASS .../build/views/verilog/cayenne.pg.v is the netlist that LVS passed in .../build/signoff/eco1
   own-liberty worst difference -9.1 ps, setup of scan_out[2] in func at the slow corner
   own-liberty PASS the models of func, shift, capture at the slow and fast corners agree with the flat timing

   signoff run signoff/cayenne_eco1.toml -j 8 --release
   PASS  frozen       7 of 7 items passed, 198 s
   PASS  drc          3 of 3 items passed, 504 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_users4_cycles=16124 synth_cells=38451 die_area_um2=2.3955e+06 core_area_um2=2.2242e+06
     cell_area_um2=7.7475e+05 wire_length_um=2.4975e+06 power_mw=30.295 period_ns=7.299 setup_slack_ns=0.54575
     hold_slack_ns=0.11029 timed_endpoints=46952 exceptions=20 excepted_endpoints=10365 max_delays_ns=7.299
   SIGNOFF PASS cayenne_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0's final DEF from this clone has the same checksum as the one
built from commit b012c70 in run ``release-1.0``, and the ECO's final DEF the
same as run ``eco1``'s. ``make signoff`` took 43 min 25 s and the release run
9 min 24 s.

.. list-table::
   :header-rows: 1

   * - figure
     - README (``eco1``)
     - ``release-1.1``
   * - setup slack, slow (ns)
     - +0.546
     - +0.546
   * - hold slack, fast (ns)
     - +0.110
     - +0.110
   * - insertion delay, skew ``clk_core`` with ``clk_cfg`` (ns)
     - 2.061, 0.386
     - 2.061, 0.386
   * - IR drop, worst rail
     - 0.059%
     - 0.059%
   * - die area (um2)
     - 2,395,514
     - 2,395,514
   * - placed instances
     - 49,351
     - 49,351
   * - cells added, removed, moved
     - 1,299, 618, 0
     - 1,299, 618, 0
   * - power (mW)
     - 30.3
     - 30.3
   * - ``users4_cycles``
     - 16,124
     - 16,124

The release run left out the kit's extra DRC rules, as the sign-off command
does for a release of over 10,000 cells, but the ``make signoff`` run before
it ran them and passed. Metal density, current density, the inside of the
kit SRAMs and the reset-skew window of the ``RESULT`` copy are not checked,
as the README states.

====
Runs
====

Each row is one layout run that decided something. Slack is at the slow
corner with 5% derate and the specification's uncertainty, in ns. Hold is
the worst hold slack where the run measured it. Area is standard cells plus
SRAMs inside the core. The record of each run gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``kernel-taps`` (KERNEL_TAPS 2)
     - placement, trial tree
     - 0.000 (-1.844 before repair)
     - 0.000
     - not measured
     - 0 after the trial tree
     - not routed
     - 1,387,314
   * - ``kernel-taps`` (KERNEL_TAPS 1)
     - placement
     - 0.000 (-1.565 before repair)
     - 0.000 (-47.6 before repair)
     - not measured
     - not routed
     - not routed
     - 1,281,228
   * - ``first-route`` (KERNEL_TAPS 1)
     - GDS, whole sign-off run
     - +0.342
     - 0.000
     - +0.008 (fast)
     - not recorded
     - 0
     - 1,329,063
   * - ``route-repair``
     - GDS
     - +0.408
     - 0.000
     - +0.081 (fast)
     - 2 tracks on 2 edges, router clean
     - 0
     - 1,335,308
   * - ``signoff-pass``
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.408
     - 0.000
     - +0.081 (fast)
     - 2 tracks on 2 edges, router clean
     - 0
     - 1,335,308
   * - ``ir-feeds`` (layout of ``signoff-pass``)
     - power and IR at the strap crossings
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 1,335,308
   * - ``margins``, trial ``rq`` 1
     - GDS, slack only
     - -0.316
     - not read
     - +0.007 (fast)
     - not read
     - not run
     - not read
   * - ``margins``, trial ``rq`` 4
     - GDS, slack, clocks, electrical
     - +0.232
     - not read
     - -0.095 (fast)
     - not read
     - not run
     - not read
   * - ``margins``, trial ``rq`` 6
     - GDS, slack, clocks, electrical
     - +0.212
     - 0.000
     - +0.104 (fast)
     - not read
     - not run
     - not read
   * - ``margins``, trial ``cand``
     - GDS, whole sign-off run, FAIL (die-area goal)
     - +0.575
     - 0.000
     - +0.107 (fast)
     - not read
     - 0
     - 1,354,171
   * - ``closure``
     - GDS, whole sign-off run from a fresh clone, SIGNOFF PASS
     - +0.546
     - 0.000
     - +0.110 (fast)
     - not read
     - 0
     - 1,355,368
   * - ``release-1.0`` (commit b012c70)
     - GDS, make signoff and the release run, SIGNOFF PASS
     - +0.546
     - 0.000
     - +0.110 (fast)
     - not read
     - 0
     - 1,355,368
   * - ``eco1``
     - ECO 1 on release 1.0's routed database, whole sign-off run of the
       ECO configuration, SIGNOFF PASS
     - +0.546
     - 0.000
     - +0.110 (fast)
     - not read
     - 0
     - 1,363,193
   * - ``release-1.1`` (commit ee336eb)
     - GDS of both releases, make signoff and the release run of ECO 1,
       SIGNOFF PASS
     - +0.546
     - 0.000
     - +0.110 (fast)
     - not read
     - 0
     - 1,363,193
   * - ``decap-trial``
     - release 1.1 with decap cells in every filler gap, DRC of the sign-off
       command only
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0
     - 1,363,193
   * - ``eco2``
     - ECO 2 on release 1.1's routed database, whole sign-off run of the
       ECO configuration, SIGNOFF PASS
     - +0.543
     - 0.000
     - +0.110 (fast)
     - not read
     - 0
     - 1,382,796
   * - ``release-1.2`` (commit ea76ba1)
     - GDS of all three releases, make signoff and the release run of ECO 2,
       SIGNOFF PASS
     - +0.543
     - 0.000
     - +0.110 (fast)
     - not read
     - 0
     - 1,382,796
   * - ``eco3``
     - ECO 3 on release 1.2's routed database, metal only, whole sign-off run
       of the ECO configuration, SIGNOFF PASS
     - +0.543
     - 0.000
     - +0.110 (fast)
     - 0 in the scratch route
     - 0
     - 1,382,796
   * - ``release-1.3`` (commit 2cfa196)
     - GDS of all four releases, make signoff and the release run of ECO 3,
       SIGNOFF PASS
     - +0.543
     - 0.000
     - +0.110 (fast)
     - 0 in the scratch route
     - 0
     - 1,382,796
   * - ``release-2.0`` (commit ca5130a)
     - GDS of all five releases, make signoff and the release run of
       release 2.0, SIGNOFF PASS
     - +0.437
     - 0.000
     - +0.075 (fast)
     - 0
     - 0
     - 1,357,217
   * - ``power-1.3`` (sign-off run ``eco3``)
     - power by class, unit, enable bank and SRAM from the run's
       per-instance power, nothing rebuilt
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 1,382,796
   * - ``v2`` (release 2.0, first run, record commit e37cb0a)
     - synthesis to GDS in release 1.3's outline and pins, whole sign-off
       run, SIGNOFF PASS at 23.104 mW, then the views' Liberty check
       failed on ``scan_in[6]``
     - +0.461
     - 0.000
     - +0.076 (fast)
     - 0
     - 0
     - 1,357,674
   * - ``v2`` (release 2.0, second run, record commit ca5130a)
     - synthesis to GDS in release 1.3's outline and pins, tree stage
       rebuilt with port cells at their pins, whole sign-off run, SIGNOFF
       PASS at 23.106 mW
     - +0.437
     - 0.000
     - +0.075 (fast)
     - 0
     - 0
     - 1,357,217
   * - ``speed-2.0`` (release 2.0's layout)
     - release 2.0's final database timed with the 160 MHz constraints on
       its own parasitics, nothing rebuilt
     - -0.582
     - -55.395
     - +0.075 (fast)
     - not read
     - not run
     - 1,357,217
   * - ``v3-window`` (release 3.0, first candidate, record commit 7d2ba52,
       tag ``v3.0-rc1``)
     - synthesis to GDS at 160 MHz in release 2.0's outline and pins, whole
       sign-off run, SIGNOFF PASS at 23.800 mW, then the repair audit found
       30 excess hold cells
     - +0.289
     - 0.000
     - +0.062 (fast)
     - 0
     - 0
     - not recorded
   * - ``v3`` (release 3.0, record commit aaf0756)
     - synthesis to GDS at 160 MHz, trim in sign-off's modes, whole sign-off
       run, SIGNOFF PASS at 23.801 mW, repair audit passed
     - +0.279
     - 0.000
     - +0.035 (fast)
     - 0
     - 0
     - 1,355,967
   * - ``release-3.0`` (commit 34dbfed)
     - GDS of all six releases, make signoff and the release run of
       release 3.0, SIGNOFF PASS
     - +0.279
     - 0.000
     - +0.035 (fast)
     - 0
     - 0
     - 1,355,967
   * - ``v31-first`` (release 3.1, first layout)
     - synthesis to GDS of the patched RTL by release 3.0's flow, whole
       sign-off run passing every check but the record, 24.352 mW; the
       repair audit failed on one hold cell
     - +0.430
     - 0.000
     - +0.016 (fast)
     - 0
     - 0
     - 1,364,556
   * - ``v31`` (release 3.1)
     - the trim tried once more, whole sign-off run with ``--record``,
       SIGNOFF PASS at 24.352 mW, repair audit, fan-in check and reset
       window bench passed
     - +0.430
     - 0.000
     - +0.016 (fast)
     - 0
     - 0
     - 1,364,556
   * - ``release-3.1`` (commit a8f3592)
     - GDS of all seven releases, make signoff and the release run of
       release 3.1, SIGNOFF PASS
     - +0.430
     - 0.000
     - +0.016 (fast)
     - 0
     - 0
     - 1,364,556

====
eco2
====

ECO 2 adds decap cells and spare cells to the base layers of release 1.1,
on release 1.1's final routed database as ``make eco-final`` rebuilds it,
and changes no function. ``make eco2-final`` builds it, ``make eco2-checks``
and ``make eco2-clock-skew`` run the own checks, and sign-off run ``eco2``
(``signoff run signoff/cayenne_eco2.toml -j 8 --record``) judged the result.
The specification gives the plan (sections Spare cells and Decoupling).

.. image:: eco2.png
   :width: 500

The map (``scripts/eco_map.py``, 1.5 um a pixel) shows logic cells in grey,
decap cells in blue, spare cells in red and their tie cells in orange, each
drawn two pixels larger so that a group shows, and the SRAMs in green.

Stage
=====

``make eco2-plan`` reads release 1.1's final DEF and writes the 73 group
points. ``flow/eco2_patch.tcl`` then works on a copy of the final database:

#. It marks every row site that routed Metal1 of a signal net covers, the
   rule of run ``decap-trial``. Of 65,907 fillers none lay on such a site.
#. It places each group's flop first, with its centre as near its point as
   a gap of fillers allows, then the other eleven spares of the group, each
   followed by its own ``sg13g2_tielo``, and removes the fillers they take.
   Every input of a spare joins its tie net, outputs stay open, and spares
   and tie cells are marked do-not-touch.
#. It takes out the remaining fillers and fills each gap with
   ``sg13g2_decap_8``, then ``sg13g2_decap_4``, from its west end.
#. It routes the 876 tie nets incrementally, checks antennas, fills what
   remains with the kit's fill cells and checks that no released cell moved.

The routed netlist is then proven equal to release 1.1's final netlist,
before the final database is written::

    [INFO FLW-0101] 65907 fillers free, 0 beside routed Metal1
    [INFO FLW-0103] 73 spare groups, 1752 cells with their tie cells
    [INFO FLW-0104] 49578 decap cells
    [INFO DRT-0199]   Number of violations = 343.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... scan_en=0 ...
      instances dropped: 0 in the golden, 68582 in the candidate

The dropped instances are the 49,578 decap and 19,004 fill cells, which have
no signal pins. The spare cells are read by the proof: the 73 spare flops
have no partner in release 1.1 and nothing compared depends on them.

Plan and result
===============

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - placed (run ``eco2``)
   * - spare groups
     - 73 at a 142 um checkerboard pitch
     - 73
   * - spare cells, tie cells
     - 876, 876
     - 876, 876
   * - farthest register from a spare flop (limit 150 um)
     - 141.9 um from a planned point
     - 142.5 um (``u_cfg.kernel_offsets[0]`` to ``spare_g32``)
   * - decap capacitance, upper estimate
     - 1,594 pF needed, about 2,049 pF in the free four- and eight-site gaps
     - 2,229 pF
   * - one-cycle droop, the specification's model
     - 684 mV without decap cells, 10% (108 mV) allowed
     - 80 mV (7.5%)

More decap capacitance is placed than the free gaps' count promised,
because a gap of several fillers holds more eight-site decap cells than the
fill_8 cells it had. By region (``make eco2-figures``):

.. list-table::
   :header-rows: 1

   * - region
     - ``decap_4``
     - ``decap_8``
     - area (um2)
     - pF, estimate
   * - around the SRAMs
     - 339
     - 1,686
     - 23,874
     - 89
   * - butterfly multipliers
     - 1,052
     - 6,635
     - 91,905
     - 344
   * - rebuild multipliers
     - 1,469
     - 7,959
     - 111,747
     - 417
   * - sample front
     - 997
     - 11,879
     - 158,109
     - 594
   * - other logic
     - 2,413
     - 15,149
     - 209,917
     - 785
   * - total
     - 6,270
     - 43,308
     - 595,551
     - 2,229

The spares by cell are 146 each of ``sg13g2_inv_1``, ``sg13g2_nand2_1`` and
``sg13g2_nor2_1`` and 73 each of ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_1``, ``sg13g2_buf_2``, ``sg13g2_sdfrbpq_1`` and
``sg13g2_slgcp_1``, with 876 ``sg13g2_tielo``.

The reach check (``make eco2-reach``) is seen to fail on release 1.1's final
DEF, which has no spare flop, and on release 1.2 with a limit of 140 um
(``make eco2-reach-fails``)::

    reach FAIL .../build/eco1/final/cayenne.def: no spare flops
    largest distance to a spare flop 142.50 um: u_cfg.kernel_offsets[0]$_DFFE_PP0P_ at (599.28, 436.59), nearest spare_g32_sdfrbpq_1_0
    reach FAIL (limit 140.0 um)

The tie check (``make eco2-ties``) reads the final netlist and passes when
every spare input is on the tie-low net of its own tie cell and every output
is open. On a copy with one input left open and one tie cell made a tie-high
it fails (``make eco2-ties-fails``)::

    ties PASS every spare input on its own tie-low net, every spare output open
    spare_g00_nand2_1_0/A is on nothing, not on its tie net spare_g00_nand2_1_0_tie
    spare_g05_inv_1_0 has no sg13g2_tielo named spare_g05_tie_inv_1_0
    ties FAIL every spare input on its own tie-low net, every spare output open

Decap cells take every free site, so a later ECO that places cells takes
them out. ``make eco2-room`` places a scan flop near the farthest register
on a copy of the final database with the ECO flow's placement::

    [INFO FLW-0107] room_trial_flop at 548160 442260 in place of sg13g2_decap_8 sg13g2_decap_8 sg13g2_decap_8 sg13g2_decap_8 sg13g2_decap_8

Every spare cell, tie cell and tie net keeps its do-not-touch mark to the
final database, which the stage checks before it writes it::

    [INFO FLW-0106] 2628 spare cells, tie cells and tie nets marked do-not-touch

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run ``eco1``)
     - release 1.2 (run ``eco2``)
   * - setup slack, all modes
     - +0.546 ns
     - +0.543 ns
   * - hold slack, all modes (fast)
     - +0.110 ns
     - +0.110 ns
   * - insertion delay, own clock check on sign-off parasitics
     - 2.061 ns
     - 2.061 ns
   * - skew ``clk_core`` with ``clk_cfg``, ``clk_smp``, ``clk_scan`` in shift
     - 0.386, 0.235, 0.396 ns
     - 0.386, 0.235, 0.396 ns
   * - power on the workload
     - 30.295 mW
     - 30.307 mW, leakage 0.061 mW against 0.051
   * - static drop, ``VDD`` and ``VSS``
     - 0.059%, 0.054%
     - 0.074%, 0.053%
   * - placed instances
     - 49,351
     - 51,103
   * - wire length, vias
     - 2,497,472 um, 373,024
     - 2,504,373 um, 377,971
   * - cells added, removed, moved, resized
     - 1,299, 618, 0, 0
     - 1,752, 0, 0, 0
   * - nets rerouted
     - 3,465
     - 1,113

Sign-off run ``eco2`` ended ``SIGNOFF PASS cayenne_eco2: 30 passed; not
applicable: rebuilt, levels, faults, record`` in 23 min 54 s. The sign-off
configuration bounds the ECO at 1,800 cells added (the 1,752
spare and tie cells of the plan, with room for antenna diodes on the tie
nets, of which none were needed), none removed, none moved and 1,300 nets
rerouted (the 876 tie nets, and released nets that the router takes up
beside them, 237 in this run). Decap and fill cells have no signal pins
and the sign-off command does not count them. The frozen table keeps ports,
pins, pin order, outline, placement, the clock tree and the netlist (every
cell and connection) against release 1.1's final DEF, and excepts the 1,752
spare and tie cells, which the netlist item counts as new cells. The
``clock_tree`` item counts the 73 spare flops and 73 spare clock gates among
them, although none is on a clock tree. ``make eco2-frozen`` writes the
table from the patch report. Run ``eco2`` judged the table before the
netlist item was added; ``signoff run signoff/cayenne_eco2.toml --only
frozen`` then passed with it (8 of 8 items), and the release run judges
the whole configuration.

Setup slack fell by 3 ps. The router took up and routed again 237 released
nets beside the tie nets, 15 of them clock leaves, which moved clock
arrivals by 0.6 to 4.8 ps. The leakage rose by 9.8 uW: 9.2 uW from the
decap cells, which the sign-off power lists although they are not in the
netlist, and 0.6 uW from the spare and tie cells. The static
drop on ``VDD`` rose from 0.633 to 0.801 mV at the same cell, while its
average fell from 0.107 to 0.098 mV. The drop solver's model of ``VDD``
grew from 261,249 to 506,588 resistors, since the supply pins of every
decap cell join the rails. The cause of the higher worst value was not
traced beyond these logs.

The own checks on the final netlist and layout passed (``make
eco2-checks``, ``make eco2-clock-skew`` on the run's parasitics)::

    own-scan-shift spares: 73 spare flops (spare_*) left out, 0 on a chain, 0 with scan enable not tied low
    own-scan-shift PASS 8 chains, 5739 flops, walking one, walking zero and random pattern intact
    own-reset-x spares: 73 spare flops (spare_*) counted apart, 0 not held in reset by a tie cell, 0 unknown in reset, 0 unknown after release
    own-reset-x PASS control outputs and 460 status flops known after reset, 1555 reset flops known in reset
    own-occ spares: 73 spare flops and 73 spare clock gates (spare_*) left out, 0 with a clock pin not tied low, 0 behind an OCC
    own-occ PASS 200 triggers, two capture pulses at every sink, none in shift
    own-floorplan PASS floorplan, utilization figure, pins and scan chains of .../build/eco2/final/cayenne.def
    reach PASS (limit 150.0 um)
    own-clock-skew spares: 73 spare flops and 73 spare clock gates (spare_*) left out of the skew, 0 with CLK off a spare tie net, 0 spare clock pins reached by a clock in 3 modes
    own-clock-skew PASS insertion delay at most 3.0 ns and skew at most 0.6 ns in func, capture, shift

Failed attempts
===============

* The first stage kept every new cell 180 nm from routed Metal1, the
  spacing of rule M1.b, and so left out 391 fillers beside pin vias. The
  decap trial had put 186 decap cells that close with no violation, so the
  stage now keeps new cells off routed Metal1 only.
* The first proof against release 1.1's netlist gave no answer: the golden
  side kept its two lockup latches, which the candidate's copy had bypassed.
  Both sides are now bypassed alike (``equiv.sh layouts``).
* The first build named each spare with the ``spare_`` prefix twice.
* The review of the plan and the first build (design review, rows P1 to
  P15) found that the released wiring was not kept as first written, that
  no check saw an open spare input, that the decap cells left a later ECO no
  room, and that the tie nets had no do-not-touch mark. The rows give the
  fixes.

Not checked
===========

No transient drop analysis was run, and the decap capacitance is an
estimate. No fix has used a spare. Density rules were not run, and the
layer shares of the final GDS (``scripts/layer_density.py``) are 34.7%
Activ, 20.4% GatPoly and 35.3% Metal1 of the outline.

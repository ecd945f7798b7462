=========================
Cayenne-SIC integration
=========================

``cayenne`` is handed to the chip as one hard block, a routed layout with ten
kit SRAMs in IHP SG13G2, with its signal pins on three edges, its supply pins
on TopMetal1 and nothing drawn on TopMetal2.
It runs on four clocks (``clk_core``, ``clk_smp``, ``clk_cfg`` and
``clk_scan``) in three modes (``func``, ``shift``, ``capture``). Releases 1.0
to 2.0 are the 137 MHz grade, with ``clk_core`` at 7.299 ns, and releases
3.0 and 3.1 are the 160 MHz grade, with ``clk_core`` at 6.25 ns (section
Clocks). Its function is defined in the specification
(Cayenne-SIC specification), its ports and registers in the interface
document (Cayenne-SIC interface), and its timing constraints in the
constraints document (Constraints).

Release 1.1 is the routed layout of release 1.0 with the ``RESULT`` register
added as a functional ECO. The ECO keeps the outline, the pins, and the
placement and clock tree of the release 1.0 cells, and the sign-off of release
1.1 compares them with the final layout of release 1.0. To firmware the two
releases differ in ``RESULT`` and in the value of ``ID``, by which firmware
tells them apart (Cayenne-SIC interface, section ID and RESULT). For test they
differ in the lengths of two scan chains (section Test).

Release 1.2 is the routed layout of release 1.1 with decap cells and spare
cells added as a physical ECO (ECO 2). Its function, pins, outline, scan
chains, clock tree cells and every connection of release 1.1 are kept, and
no release 1.1 cell moved. The router took up and routed again 237 released
nets beside the new tie nets, 15 of them clock leaves, which moved clock
arrivals by at most 5 ps. The sign-off of release 1.2 compares the layout
with the final layout of release 1.1.

Release 1.3 is the routed layout of release 1.2 with 20 of its spare cells
connected in Metal1 to Metal4 and Via1 to Via3, as a metal-only functional
ECO (ECO 3). It adds the waited bit of ``RESULT`` and changes ``ID`` to
0xCA5E0131 (Cayenne-SIC interface, section ID and RESULT). No cell was added,
removed, moved or resized, and the base layers, Metal5, Via4, TopVia1 and
TopMetal1 are those of release 1.2, so release 1.3 needs new masks for Metal1
to Metal4 and Via1 to Via3 only (section Masks of release 1.3). Every other
wire of release 1.2 was held, and the router routed the 52 nets of the
connection list alone. The sign-off of release 1.3 compares the layout with
the final layout of release 1.2. For test, three chains are longer (section
Test), so patterns of release 1.2 do not load release 1.3. The five clock
leaf nets that gained a spare flop were routed again, and their 19 released
sinks see the clock 7 to 23 ps later than in release 1.2, and 22 sinks of
neighbouring leaves up to 3 ps later (own clock check at the slow corner, on
the sign-off parasitics of runs ``eco2`` and ``eco3``).

Release 2.0 is a new layout of release 1.3's function, built again from
synthesis with clock gates on the enable registers and with the SRAM inputs
held between accesses, which brings the power on the workload from 30.3 to
23.1 mW (Cayenne-SIC specification, section Power). Firmware sees release 1.3
exactly. The registers, their behaviour and ``ID`` 0xCA5E0131 are those of
release 1.3 (Cayenne-SIC interface, section ID and RESULT), and the locked
testbench passes unchanged. The outline, the pins, their order and their
layers are those of release 1.3 as well. The sign-off of release 2.0
compared ports, pins, pin order and outline with the final DEF of release
1.3 and found no change, and the pin comparison (``make v2-pin-compare``)
passed against the same DEF and fails on a copy with ``axi_araddr[10]``
moved by one grid step. The cells, their placement, the clock tree, the
scan chains, the spare and decap cells and the wiring inside the outline
are all new, so release 2.0 needs a full mask set and the chip's work on
the block must be done again (section Taking release 2.0 in place of
release 1.3).

Release 3.0 is the 160 MHz grade of release 2.0, a new layout of release
2.0's RTL with ``clk_core`` at 160 MHz (6.25 ns) and ``clk_cfg`` at 80 MHz
(12.5 ns), synthesized and repaired against these periods (Cayenne-SIC
specification, section 160 MHz grade). Its registers, their behaviour and
``ID`` 0xCA5E0131 are those of release 2.0, so firmware sees no difference.
The outline, the pins, their order and their layers are release 2.0's. The
pin comparison (``make v3-pin-compare``) passed against the final DEF of
release 2.0 and fails on a copy with ``axi_araddr[10]`` moved by one grid
step (``make v3-pin-compare-fails``). The cells, their placement, the clock
tree, the scan chains, the spare and decap cells and the wiring inside the
outline are new, so release 3.0 needs a full mask set and the chip's work
on the block must be done again (section Taking release 3.0 in place of
release 2.0). Release 2.0 remains the 137 MHz part, and its figures below
still apply to it.

Release 3.1 is release 3.0 with the reference SRAM requests formed so that
a core or cfg reset that cuts a reference write changes no other reference
word (Cayenne-SIC specification, section Resets). A reference access is
answered one ``clk_core`` cycle later than in release 3.0. Release 3.1 was
synthesized and laid out again by release 3.0's flow, with one more round
of the hold cell trim, in release 3.0's outline, pins, floorplan, SRAM
places, grid and clock plan, and runs at the clocks of the 160 MHz grade.
Its registers, their behaviour and ``ID`` 0xCA5E0131 are release 3.0's, so
firmware needs no change. The outline, the pins, their order and their
layers are release 3.0's as well. The sign-off of release 3.1 compared
ports, pins, pin order and outline with the final DEF of release 3.0 and
found no change, and the pin comparison of ``make v31-checks`` passed
against the same DEF for all 231 signal pins and fails on a copy with
``axi_araddr[10]`` moved by one grid step. The cells, their placement, the
clock tree, the scan chains, the spare and decap cells and the wiring
inside the outline are new, so release 3.1 needs a full mask set and the
chip's work on the block must be done again (section Taking release 3.1 in
place of release 3.0).

Figures name the run that made them. Sign-off run ``closure`` built the
final layout from a fresh clone of commit 11213aa (``make signoff`` with
``--record``), judged it in all three modes at three corners with the supply
fed at the chip's feed points, and ended SIGNOFF PASS. Release 1.0 has
48,670 placed instances and release 1.1 has 49,351, and the sign-off run
of release 1.1 is ``eco1``. Unless a figure names release 1.1, it is release
1.0's from run ``closure``.

Figures of release 2.0 name it. They come from its sign-off run ``v2``, which
judged the layout of ``make v2-final`` and ended SIGNOFF PASS with 30 checks
passed, and from own checks by make target on the layout and parasitics of
run ``v2``. Release 2.0 has 48,188 placed cells besides its decap and fill
cells, at 61.0% utilization. Run ``v2`` is the second sign-off run of that
name. The first (record commit e37cb0a) judged a layout whose views then
failed their timing model check, and its figures are not used here.

Figures of release 3.0 name it. They come from its sign-off run ``v3``,
which judged the layout of ``make v3-final`` with the constraints of the
160 MHz grade and ended SIGNOFF PASS with 30 checks passed, and from own
checks by make target on the layout and parasitics of run ``v3``. Release
3.0 has 48,084 placed cells besides its decap and fill cells, at 61.0%
utilization. Run ``v3`` is the second sign-off run of that name. The first
judged an earlier layout, whose repairs did not hold the ``clk_cfg``
window of section ``clk_cfg`` and ``clk_core``, and its figures are not
used here.

Figures of release 3.1 name it. They come from its sign-off run ``v31``,
which judged the layout of ``make v31-final`` with the constraints of the
160 MHz grade and ended SIGNOFF PASS with 30 checks passed, and from own
checks by make target on the layout and parasitics of run ``v31``. Release
3.1 has 48,925 placed cells besides its decap and fill cells, at 61.4%
utilization. Every own check that ``make signoff`` runs on release 3.1
passes, among them the repair audit (``make v31-repair-audit``), which
finds no excess among its 637 hold cells and no oversized repair buffer.

Placement
=========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 1895.545 x 1263.760 um (2.3955 mm2)
   * - origin
     - lower left corner of the outline, which is also the origin of the GDS
   * - orientation
     - R0 (N), as the LEF declares no symmetry
   * - cell rows
     - x 34.08 to 1861.44 um, y 22.68 to 1239.84 um
   * - signal layers
     - Metal1 to Metal5, pins on Metal2 (south edge) and Metal3 (west and
       east edges)
   * - supply layer
     - TopMetal1, whose stripes are the supply pins
   * - free for the chip
     - TopMetal2 over the whole outline

The block is placed as drawn. Mirroring keeps each layer's routing direction
but was not checked, and a quarter turn would put the TopMetal1 stripes
parallel to the chip's TopMetal2 straps.

Keep-out and halo
-----------------

The LEF obstructs Metal1 to TopMetal1 over the whole outline and leaves open
only each pin and the layer's spacing around it. The chip draws nothing inside
the outline on these layers and keeps the layer's spacing from the block's
shapes on the edge: the pins, and the TopMetal1 stripes, which run to the
north and south edges (1.64 um on TopMetal1).

The block needs no placement halo. Its cells end at least 34.08 um inside the
west and east edges and 22.68 um inside the south and north edges, and the
kit needs no well taps, so the chip's cells may abut the outline.

Pins
----

Clock and reset pins stand near the southwest corner, where the specification
expects the chip's clock generator and test controller. The samples enter on
the west edge, the AXI slave, ``test_mode`` and the scan ports are on the
south edge, and the report stream leaves on the east edge. The north edge has
no pins. Signal pins are 0.20 x 0.72 um shapes on Metal2 (south) and
0.72 x 0.20 um shapes on Metal3 (west and east), each touching the outline.

Positions are shape centres from the origin, x on the south edge and y on the
west and east edges. The pin placer did not keep the bits of a bus in index
order, so a bus row gives the span of its bits and the LEF gives each one.
``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` reach no gate, because the slave
ignores the two low address bits, and carry no antenna data. The other pins
carry the antenna data of their nets inside the block.

.. include:: pins.inc

Supply
======

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its grid
is drawn on three levels, and the chip feeds it only where its TopMetal2
straps cross the block's TopMetal1 stripes, ``VDD`` on ``VDD`` and ``VSS`` on
``VSS``. The strap plan below is the one the specification assumes (section
Floorplan, Power grid).

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - width (um)
     - pitch (um)
     - placement
   * - rails
     - Metal1
     - horizontal
     - 0.44
     - 7.56 per net
     - on the row edges, ``VDD`` and ``VSS`` alternating
   * - SRAM straps
     - Metal5
     - horizontal
     - 3.0
     - 20.0
     - over each SRAM, across its Metal4 supply pins
   * - stripes, the block's pins
     - TopMetal1
     - vertical
     - 4.0
     - 75.6 per net
     - full height, 24 of each net, ``VDD`` 37.8 um east of ``VSS``, and
       four short ``VDD`` stripes in the east spine
   * - straps, the chip's
     - TopMetal2
     - horizontal
     - 10
     - 180 per net
     - centres 45 um (``VDD``) and 135 um (``VSS``) above the south edge,
       seven of each net over the block

A feed point is the crossing of a strap with a stripe of the same net. With
this plan ``VDD`` is fed at 171 points (x = 85.48 + 75.6 i, y = 45 + 180 j,
and three on the short stripes at x = 1389.98) and ``VSS`` at 168 points
(x = 47.68 + 75.6 i, y = 135 + 180 j), for i from 0 to 23 and j from 0 to 6,
in um from the origin. ``make
feed-points`` lists them for the sign-off configuration. Another strap plan
needs its feed points found and the drop measured again.

Power by mode
-------------

The power in ``func`` is measured on the workload. The test modes have no
workload, so their figures are estimates at the slow corner on the layout
and parasitics of each release's sign-off run, by ``make v31-mode-power``
on run ``v31``, ``make v3-mode-power`` on run ``v3`` and ``make
v2-mode-power`` on run ``v2``, with a switching
activity of 0.5 per clock cycle on every net in place of random scan data.
The currents are the power over 1.08 V on each net.

.. list-table:: Release 3.1
   :header-rows: 1

   * - mode
     - power (mW)
     - current (mA)
     - basis
   * - ``func``
     - 24.4
     - 22.5
     - measured, workload, ``clk_core`` at 6.25 ns, run ``v31``
   * - ``shift``
     - 21.5
     - 19.9
     - estimate, ``clk_scan`` at 40 ns, ``scan_en`` high, every clock gate
       open (flops 7.74, logic 6.15, clock 2.57, SRAMs 5.07 mW)
   * - ``capture``, during the pulses
     - 130
     - 120
     - estimate, ``clk_core`` pulses at 6.25 ns (flops 46.2, logic 39.2,
       clock 13.0, SRAMs 31.7 mW)

.. list-table:: Release 3.0
   :header-rows: 1

   * - mode
     - power (mW)
     - current (mA)
     - basis
   * - ``func``
     - 23.8
     - 22.0
     - measured, workload, ``clk_core`` at 6.25 ns, run ``v3``
   * - ``shift``
     - 21.4
     - 19.8
     - estimate, ``clk_scan`` at 40 ns, ``scan_en`` high, every clock gate
       open (flops 7.75, logic 6.12, clock 2.44, SRAMs 5.07 mW)
   * - ``capture``, during the pulses
     - 129
     - 119
     - estimate, ``clk_core`` pulses at 6.25 ns (flops 46.3, logic 39.0,
       clock 12.0, SRAMs 31.7 mW)

.. list-table:: Release 2.0
   :header-rows: 1

   * - mode
     - power (mW)
     - current (mA)
     - basis
   * - ``func``
     - 23.1
     - 21.4
     - measured, workload, ``clk_core`` at 7.299 ns, run ``v2``
   * - ``shift``
     - 21.5
     - 19.9
     - estimate, ``clk_scan`` at 40 ns, ``scan_en`` high, every clock gate
       open (flops 7.68, logic 6.17, clock 2.52, SRAMs 5.08 mW)
   * - ``capture``, during the pulses
     - 112
     - 104
     - estimate, ``clk_core`` pulses at 7.299 ns (flops 39.6, logic 33.7,
       clock 11.3, SRAMs 27.5 mW)

The capture figure is an upper bound for the burst of two pulses. A pattern
has two pulses and a load of 718 shift cycles (719 in release 3.1), so
averaged over a pattern capture adds little to the shift power. The shift
power hardly changes from release 2.0 to release 3.0, since ``clk_scan``
keeps its period, while the capture power rises with the rate of the
``clk_core`` pulses.

The supply droop of each mode is estimated with the one-cycle model of the
specification (Cayenne-SIC specification, section Floorplan, Decoupling).
The charge of one cycle is the power times the period over 1.08 V, and the
droop is that charge over the capacitance that the model counts, the decap
cells by their upper estimate and the block's own decoupling (section
Decoupling). This is 2,661 pF in release 3.1 (2,348.9 pF of decap cells
and 312.4 pF of own decoupling), 2,695 pF in release 3.0 (2,381.2 pF and
313.6 pF) and 2,678 pF in release 2.0 (2,372 pF and 305.7 pF). Every figure
below is an estimate.

.. list-table::
   :header-rows: 1

   * - mode
     - release
     - power (mW)
     - period (ns)
     - charge per cycle (pC)
     - droop (mV)
     - droop (% of 1.08 V)
   * - ``func``, workload
     - 3.1
     - 24.29 (dynamic)
     - 6.25
     - 140.6
     - 53
     - 4.9
   * - ``shift``, one edge
     - 3.1
     - 21.5
     - 40
     - 796
     - 299
     - 27.7
   * - ``capture``, one pulse
     - 3.1
     - 130
     - 6.25
     - 752
     - 283
     - 26.2
   * - ``func``, workload
     - 3.0
     - 23.74 (dynamic)
     - 6.25
     - 137.4
     - 51
     - 4.7
   * - ``shift``, one edge
     - 3.0
     - 21.4
     - 40
     - 793
     - 294
     - 27.2
   * - ``capture``, one pulse
     - 3.0
     - 129
     - 6.25
     - 747
     - 277
     - 25.6
   * - ``func``, workload
     - 2.0
     - 23.05 (dynamic)
     - 7.299
     - 155.8
     - 58
     - 5.4
   * - ``shift``, one edge
     - 2.0
     - 21.5
     - 40
     - 796
     - 297
     - 27.5
   * - ``capture``, one pulse
     - 2.0
     - 112
     - 7.299
     - 757
     - 283
     - 26.2

By this model both test modes exceed the 10% limit in all three releases.
The model leaves out the charge that the grid delivers within the cycle, which
makes it pessimistic, most of all for the 40 ns shift cycle, and no dynamic
drop analysis was run, so the droop that the block will see is not known.
Every free site of the block already holds a decap cell, so the block cannot
add capacitance, and the limit is handed to the chip's test program.

The toggle condition follows from the capacitance. At 10% (108 mV) the
2,695 pF of release 3.0 allow 291 pC per cycle, an average of
7.9 mW over a 40 ns shift cycle and 50.3 mW during the 6.25 ns capture
pulses. The figures above assume a toggle activity of 0.5. Scaled in
proportion, the limit is reached at an activity of 0.18 in ``shift`` and
0.19 in ``capture``. The clock power (2.44 mW in ``shift``, 12.0 mW in
``capture``) does not fall with the scan data, so pattern generation for
release 3.0 must keep the toggle activity of the scan data at most 0.14
per shift cycle and 0.16 per capture pulse (estimates), for example with
low-toggle fill, until a dynamic drop analysis of the block sets other
limits.

For release 2.0 the same steps give 289 pC per cycle from its 2,678 pF, an
average of 7.8 mW over a shift cycle and 42.8 mW during the 7.299 ns
capture pulses, and the limit at an activity of 0.18 in ``shift`` and 0.19
in ``capture``. With its clock power (2.52 mW in ``shift``, 11.3 mW in
``capture``) the toggle activity of the scan data must stay at most 0.14
per shift cycle and 0.16 per capture pulse (estimates), the same limits as
release 3.0's. The faster capture pulses of release 3.0 raise both the
capture power and the average power that the model allows during the
pulses, so the limit stays where it was.

For release 3.1 the same steps give 287 pC per cycle from its 2,661 pF, an
average of 7.8 mW over a shift cycle and 49.7 mW during the 6.25 ns capture
pulses, and the limit at an activity of 0.18 in ``shift`` and 0.19 in
``capture``. With its clock power (2.57 mW in ``shift``, 13.0 mW in
``capture``) the toggle activity of the scan data must stay at most 0.14
per shift cycle and 0.16 per capture pulse (estimates), the limits of
releases 2.0 and 3.0.

Drop and current
----------------

On the workload at the slow corner the block draws 30.1 mW (sign-off run
``closure``), which is 27.9 mA on each net at 1.08 V. The same run measured
the static drop from the feed points to the cell and SRAM supply pins:

.. list-table::
   :header-rows: 1

   * - net
     - drop (%)
     - drop (mV)
     - sign-off limit
   * - ``VDD``
     - 0.0585
     - 0.632
     - 2% (21.6 mV)
   * - ``VSS``
     - 0.0544
     - 0.588
     - 2% (21.6 mV)

The limit of 2% per rail holds for the whole path from the chip's supply to
a cell, so it is shared out between the two levels. Their drops add,
because a cell sees the chip's drop from its supply to the feed points plus
the block's drop from the feed points on. The block takes 0.5% per rail
(5.4 mV) from the feed points on, and the chip's grid, TopMetal2 and
TopVia2 included, may drop the other 1.5% (16.2 mV) up to the feed points.
The block's sign-off still checks its own drop against the whole 2%, as in
the table, and release 1.0 uses about 0.06% of it.

Release 2.0 draws 23.1 mW on the workload at the slow corner (run ``v2``),
21.4 mA on each net, with a new placement and so a new distribution of the
current. Run ``v2`` measured the static drop from the same feed points with
its own activity, so the block uses about 0.07% of its share of 0.5% per
rail.

.. list-table::
   :header-rows: 1

   * - net
     - drop (%)
     - drop (mV)
     - sign-off limit
   * - ``VDD``
     - 0.0719
     - 0.777
     - 2% (21.6 mV)
   * - ``VSS``
     - 0.0668
     - 0.721
     - 2% (21.6 mV)

Release 3.0 draws 23.8 mW on the workload at the slow corner (run ``v3``),
22.0 mA on each net, with ``clk_core`` at 6.25 ns and a placement of its
own. Run ``v3`` measured the static drop from the same feed points,
and the block again uses about 0.07% of its share of 0.5% per rail.

.. list-table::
   :header-rows: 1

   * - net
     - drop (%)
     - drop (mV)
     - sign-off limit
   * - ``VDD``
     - 0.0687
     - 0.742
     - 2% (21.6 mV)
   * - ``VSS``
     - 0.0594
     - 0.641
     - 2% (21.6 mV)

Release 3.1 draws 24.4 mW on the workload at the slow corner (run ``v31``),
22.5 mA on each net, with a placement of its own. Run ``v31`` measured the
static drop from the same feed points, and the block uses about 0.08% of
its share of 0.5% per rail.

.. list-table::
   :header-rows: 1

   * - net
     - drop (%)
     - drop (mV)
     - sign-off limit
   * - ``VDD``
     - 0.0661
     - 0.714
     - 2% (21.6 mV)
   * - ``VSS``
     - 0.0763
     - 0.824
     - 2% (21.6 mV)

Decoupling
----------

From release 1.2 every free row site of the block that a spare cell does
not take holds a decap cell, 43,308 ``sg13g2_decap_8`` and 6,270
``sg13g2_decap_4`` (run ``eco2``), about 2.2 nF by an upper estimate from
the kit's device sizes. The specification derives the need (section
Floorplan, Decoupling). Releases 1.0 and 1.1 have no decap cells. The
chip places nothing in the block's rows, so this is all the decoupling
inside the outline apart from the SRAMs' own.

Release 2.0 places its decap cells in the layout flow, 46,179
``sg13g2_decap_8`` and 6,489 ``sg13g2_decap_4``, about 2.4 nF by the same
estimate. The specification derives its need again at release 2.0's power
(``make v2-decoupling`` on run ``v2``), which gives a one-cycle droop of
58 mV (5.4%) with these cells on the workload. In ``shift`` and ``capture``
the same model gives more than 10% (section Power by mode).

Release 3.0 places its decap cells after the routed repair and its trim,
in every gap that is left, 46,316 ``sg13g2_decap_8`` and 6,590
``sg13g2_decap_4``, about 2.4 nF (2,381.2 pF) by the same estimate (``make
v3-figures``). ``make v3-decoupling`` derives the need again at release
3.0's power on run ``v3``, with the ``clk_core`` period of 6.25 ns.

Release 3.1 places its decap cells in the same way, 45,691
``sg13g2_decap_8`` and 6,494 ``sg13g2_decap_4``, about 2.3 nF
(2,348.9 pF) by the same estimate (``make v31-checks``). ``make
v31-decoupling`` derives the need at release 3.1's power on run ``v31``.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
     - release 3.1
     - basis
   * - dynamic power on the workload
     - 23.74 mW
     - 24.29 mW
     - power less leakage, slow corner
   * - charge per ``clk_core`` cycle
     - 137.4 pC
     - 140.6 pC
     - power x 6.25 ns / 1.08 V
   * - switched capacitance per cycle
     - 127.2 pF
     - 130.2 pF
     - charge / supply
   * - net capacitance
     - 754.5 pF
     - 755.0 pF
     - wire and input pins, 382.5 and 372.0 pF on 114,694 pins in release
       3.0, 376.5 and 378.5 pF on 115,504 pins in release 3.1
   * - own decoupling
     - 313.6 pF
     - 312.4 pF
     - half of the net capacitance that does not switch
   * - droop without decap cells
     - 438 mV
     - 450 mV
     - charge / own decoupling
   * - capacitance for a 10% droop
     - 1,272 pF
     - 1,302 pF
     - charge / 108 mV
   * - decap capacitance needed
     - 958 pF
     - 989 pF
     - less the own decoupling
   * - decap capacitance placed
     - 2,381.2 pF
     - 2,348.9 pF
     - the decap cells above, upper estimate

With the decap cells the one-cycle droop of release 3.0 on the workload is
137.4 pC / (313.6 + 2,381.2 pF) = 51 mV, 4.7% of the supply. The charge of
one cycle is lower than release 2.0's 155.8 pC, because the power on the
workload rises by 3% while the period falls by 14%. The decap cells fill
every free site, and ``make v3-decoupling`` finds no free filler site left.

In release 3.1 the droop on the workload is 140.6 pC / (312.4 +
2,348.9 pF) = 53 mV, 4.9% of the supply. Its decap cells fill every free
site as well, and ``make v31-decoupling`` finds no free filler site left.
Every figure of this table is an estimate.

Clocks
======

The block comes in two speed grades, which differ in the periods of
``clk_core`` and ``clk_cfg`` alone. The chip must run the clocks of the
grade of the release it takes.

.. list-table::
   :header-rows: 1

   * - clock
     - 137 MHz grade, releases 1.0 to 2.0 (ns)
     - 160 MHz grade, releases 3.0 and 3.1 (ns)
     - modes
   * - ``clk_core``
     - 7.299
     - 6.25
     - ``func``, ``capture``
   * - ``clk_smp``
     - 8.138
     - 8.138
     - ``func``, ``capture``
   * - ``clk_cfg``
     - 14.598
     - 12.5
     - ``func``
   * - ``clk_scan``
     - 40
     - 40
     - ``shift``, ``capture``

In both grades ``clk_cfg`` is ``clk_core`` divided by two with rising edges
aligned (section ``clk_cfg`` and ``clk_core``), and in ``capture`` each OCC
passes two pulses at the period of its own clock. ``clk_smp`` may stop
between symbols while no reset is in progress.

Every clock is created on its pin with no source latency, and the port
budgets count from the mean clock arrival at the block's registers. The block
therefore expects nothing of the chip's tree up to its pins. The chip's
registers that talk to the block should see each clock edge when the block's
registers do, so the chip's tree treats each clock pin as a sink with the
block's mean arrival as its insertion delay (sign-off run ``closure``):

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``
     - ``func``, ``capture``
     - 1.869
     - 1.208
     - 0.830
   * - ``clk_smp``
     - ``func``, ``capture``
     - 1.315
     - 0.838
     - 0.567
   * - ``clk_cfg``
     - ``func``
     - 1.841
     - 1.163
     - 0.791
   * - ``clk_scan``
     - ``shift``
     - 1.707
     - 1.091
     - 0.748
   * - ``clk_scan`` at the ``clk_cfg`` flops
     - ``capture``
     - 1.661
     - 1.048
     - 0.710

Insertion delay and skew over all flop, latch and SRAM clock pins come from the
clock check (``make clock-skew``) on the final layout with the slow parasitics
of sign-off run ``closure``, at the slow corner with 5% derate. The clock check
inside run ``closure`` extracted its own parasitics from the routing and read up
to 0.12 ns less insertion delay (1.938 ns at most) and 0.357 ns of skew for
``clk_core`` with ``clk_cfg``. The specification's budget is 3.0 ns of insertion
delay and 0.6 ns of skew per domain.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - sinks
     - insertion (ns)
     - skew (ns)
   * - ``func``
     - ``clk_core``
     - 3,497
     - 1.668 to 2.054
     - 0.386
   * - ``func``
     - ``clk_cfg``
     - 1,295
     - 1.903 to 1.967
     - 0.064
   * - ``func``
     - ``clk_core`` with ``clk_cfg``
     - 4,792
     - 1.668 to 2.054
     - 0.386
   * - ``func``, ``capture``
     - ``clk_smp``
     - 937
     - 1.182 to 1.417
     - 0.235
   * - ``capture``
     - ``clk_core``
     - 3,497
     - 1.668 to 2.054
     - 0.386
   * - ``capture``
     - ``clk_scan`` at the ``clk_cfg`` flops
     - 1,295
     - 1.714 to 1.778
     - 0.064
   * - ``shift``
     - ``clk_scan``
     - 5,717
     - 1.527 to 1.920
     - 0.393

Release 2.0 has a new tree, whose insertion delay and skew at the slow
corner are given in the specification (Cayenne-SIC specification, section
Floorplan, Clocking), from ``make v2-clock-skew`` on the slow parasitics of
run ``v2``. Its insertion delay is 2.045 ns at most (release 1.3:
2.061 ns), and the skew of ``clk_core`` with ``clk_cfg`` is 0.354 ns. The
mean arrivals in the first table are release 1.0's. Release 2.0's arrivals
at each corner come with its timing models, and the chip's tree must be
balanced with them.

Release 3.0 has a new tree with release 2.0's settings. Sign-off run ``v3``
counts the port budgets of each clock from the arrival at the register
nearest the mean arrival, which it records at each corner. These arrivals
are the insertion delays for the chip's tree, and the timing models of
release 3.0 carry the block's clock insertion as well.

.. list-table::
   :header-rows: 1

   * - clock (release 3.0)
     - mode
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``
     - ``func``
     - 1.924
     - 1.234
     - 0.842
   * - ``clk_smp``
     - ``func``, ``capture``
     - 1.309
     - 0.827
     - 0.552
   * - ``clk_cfg``
     - ``func``
     - 1.827
     - 1.145
     - 0.771
   * - ``clk_scan``
     - ``shift``
     - 1.764
     - 1.118
     - 0.761
   * - ``clk_scan`` at the ``clk_cfg`` flops
     - ``capture``
     - 1.739
     - 1.086
     - 0.731

The clock check of release 3.0 (``make v3-clock-skew`` on the slow
parasitics of run ``v3``) measured every flop, latch and SRAM clock pin at
the slow corner with 5% derate. Every domain stays within the budget of
3.0 ns of insertion delay and 0.6 ns of skew.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - sinks
     - insertion (ns)
     - skew (ns)
   * - ``func``
     - ``clk_core``
     - 3,508
     - 1.593 to 2.108
     - 0.515
   * - ``func``
     - ``clk_cfg``
     - 1,325
     - 1.888 to 1.989
     - 0.100
   * - ``func``
     - ``clk_core`` with ``clk_cfg``
     - 4,833
     - 1.593 to 2.108
     - 0.515
   * - ``func``, ``capture``
     - ``clk_smp``
     - 937
     - 1.057 to 1.418
     - 0.362
   * - ``capture``
     - ``clk_core``
     - 3,508
     - 1.593 to 2.108
     - 0.515
   * - ``capture``
     - ``clk_scan`` at the ``clk_cfg`` flops
     - 1,325
     - 1.796 to 1.896
     - 0.100
   * - ``shift``
     - ``clk_scan``
     - 5,758
     - 1.449 to 1.972
     - 0.523

The skew of release 3.0 is larger than release 2.0's on purpose. Each of
the twelve SRAM clock pins, ten on ``clk_core`` and the sample buffer's two
write ports on ``clk_smp``, is the only load of its leaf buffer and is taken
one tree level up, so that the SRAMs see their edge ahead of the flops
(Cayenne-SIC specification, section 160 MHz grade).
In ``func`` at the slow corner the SRAM clock pins of ``clk_core`` see the
edge at 1.593 to 1.732 ns and its flops and latches at 1.873 to 2.108 ns
(0.235 ns of skew among them). On ``clk_smp`` the two SRAM pins see it at
1.057 ns and the flops and latches at 1.340 to 1.418 ns, and in ``shift``
the SRAM pins at 1.449 to 1.596 ns and the flops and latches at 1.732 to
1.972 ns. The 67 spare flops and 67 spare clock gates have no clock and are
left out. The earliest sink of ``clk_core`` is the clock pin of
``u_core.u_rebuild.u_ref0.u_mem`` and the latest
``u_core.u_peak.in_low_q[2]``.

Release 3.1 has a new tree with the settings of release 3.0. Sign-off run
``v31`` counts the port budgets from the register nearest the mean arrival
in the same way, and the table gives the arrival at that register, which
the run records at each corner with its timing. For ``clk_scan`` in
``capture`` the run records no such register, and the table gives the mean
arrival that it records instead. Where the run records both, they differ by
less than 0.1 ps. The timing models of release 3.1 carry the block's clock
insertion as well.

.. list-table::
   :header-rows: 1

   * - clock (release 3.1)
     - mode
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``
     - ``func``
     - 1.986
     - 1.283
     - 0.885
   * - ``clk_smp``
     - ``func``, ``capture``
     - 1.294
     - 0.824
     - 0.557
   * - ``clk_cfg``
     - ``func``
     - 1.830
     - 1.151
     - 0.781
   * - ``clk_scan``
     - ``shift``
     - 1.923
     - 1.228
     - 0.842
   * - ``clk_scan`` at the ``clk_cfg`` flops, mean arrival
     - ``capture``
     - 1.978
     - 1.243
     - 0.836

The clock check of release 3.1 (``make v31-clock-skew`` on the slow
parasitics of run ``v31``) measured every flop, latch and SRAM clock pin in
the same way. Every domain stays within the budget of 3.0 ns of insertion
delay and 0.6 ns of skew.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - sinks
     - insertion (ns)
     - skew (ns)
   * - ``func``
     - ``clk_core``
     - 3,510
     - 1.678 to 2.202
     - 0.524
   * - ``func``
     - ``clk_cfg``
     - 1,325
     - 1.858 to 1.962
     - 0.103
   * - ``func``
     - ``clk_core`` with ``clk_cfg``
     - 4,835
     - 1.678 to 2.202
     - 0.524
   * - ``func``, ``capture``
     - ``clk_smp``
     - 937
     - 1.168 to 1.390
     - 0.222
   * - ``capture``
     - ``clk_core``
     - 3,510
     - 1.678 to 2.202
     - 0.524
   * - ``capture``
     - ``clk_scan`` at the ``clk_cfg`` flops
     - 1,325
     - 2.013 to 2.117
     - 0.103
   * - ``shift``
     - ``clk_scan``
     - 5,760
     - 1.608 to 2.132
     - 0.524

The SRAM clock pins of release 3.1 again see the edge ahead of the flops. In
``func`` at the slow corner the SRAM clock pins of ``clk_core`` see the
edge at 1.678 to 1.777 ns and its flops and latches at 1.926 to 2.202 ns.
On ``clk_smp`` the two SRAM pins see it at 1.168 to 1.169 ns and the flops
and latches at 1.324 to 1.390 ns, and in ``shift`` the SRAM pins at 1.608
to 1.760 ns and the flops and latches at 1.915 to 2.132 ns. The 67 spare
flops and 67 spare clock gates are left out again. The earliest sink of
``clk_core`` is the clock pin of ``u_core.u_bfly.u_work0.u_mem`` and the
latest ``u_core.u_rebuild.u_ref0.mem_addr[6]``.

The constraints keep 3% of each period as setup uncertainty (0.219 ns on
``clk_core`` at 137 MHz, 0.1875 ns at 160 MHz) and 0.05 ns for hold. The
chip's jitter and the skew of its tree at the block's pins must fit inside
them. Each input, the clocks included,
was timed driven by ``sg13g2_buf_4``.

``clk_cfg`` and ``clk_core``
----------------------------

``clk_cfg`` is ``clk_core`` divided by two in the chip, and the block times the
paths between the two as synchronous, both clocks rising at 0. The chip must
make ``clk_cfg`` from the same source as ``clk_core``, with its rising edges on
rising edges of ``clk_core``, and deliver the two to the block's pins with
their rising edges aligned. ``clk_cfg`` may reach its pin at most 0.153 ns
before ``clk_core`` or 0.219 ns after it. These margins are the worst hold
slack of the paths from ``clk_cfg`` to ``clk_core`` and from ``clk_core`` to
``clk_cfg``, read at the fast corner on the layout and parasitics of sign-off
run ``closure``. The setup margins are larger at all corners (0.754 ns from
``clk_cfg`` to ``clk_core`` at the slow corner).

Release 2.0 has smaller margins. ``clk_cfg`` may reach its pin at most
0.082 ns before ``clk_core`` or 0.211 ns after it, the worst hold slack of
the paths from ``clk_cfg`` to ``clk_core`` (``u_cfg.ref_req`` to
``u_core.u_rebuild.ref_seen_q``) and from ``clk_core`` to ``clk_cfg``, read
by the timer in ``func`` at the fast corner on the final database and
parasitics of run ``v2``. The setup margin from ``clk_cfg`` to ``clk_core``
is 0.744 ns at the slow corner. The typical corner was not read.

Release 3.0 keeps release 2.0's margins, so the chip's delivery of the two
clocks need not change. ``clk_cfg`` may reach its pin at most 0.082 ns
before ``clk_core`` or 0.211 ns after it. Its layout was repaired with
``clk_cfg`` shifted over this window (Cayenne-SIC specification, section 160
MHz grade), and ``make v3-cfg-window`` times the paths between the two
clocks in both directions with ``clk_cfg`` anywhere in the window, on the
final database and parasitics of run ``v3``. The worst hold over the window
is +0.021 ns at the fast corner from ``clk_cfg`` to ``clk_core``
(``u_cfg.ref_wdata[24]`` to ``u_core.u_rebuild.u_ref1.mem_din[24]``) and
+0.037 ns from ``clk_core`` to ``clk_cfg`` (``u_core.u_rebuild.ref_rdata[17]``
to ``u_cfg.axi_rdata[17]``), and the worst setup is +2.920 ns at the slow
corner. With the window doubled, 0.164 ns before and 0.422 ns after, the
check fails, as it should, with a hold slack of -0.174 ns (``make
v3-cfg-window-fails``). Beyond the window the block keeps only 0.021 ns of
hold. The typical corner was not read.

Release 3.1 keeps the same window, so a chip that delivers the two clocks
for release 3.0 delivers them for release 3.1 as well. ``make
v31-cfg-window`` times the paths between the two clocks over the window on
the final database and parasitics of run ``v31``. Its worst hold at the
fast corner is +0.021 ns from ``clk_cfg`` to ``clk_core``
(``u_cfg.max_users[1]`` to ``u_core.u_seq.final_user[1]``) and +0.035 ns
from ``clk_core`` to ``clk_cfg`` (``u_core.u_seq.discarded_gray[14]`` to
``u_cfg.u_discarded_sync.meta[14]``), and the worst setup is +2.730 ns at
the slow corner. With the window doubled the check fails, as it should,
with a hold slack of -0.176 ns (``make v31-cfg-window-fails``). The
typical corner was not read for release 3.1 either.

Resets
======

Each domain has a reset port of its own, asserted low and asynchronously, and
released through a two-flop synchronizer on the domain's clock. The core
synchronizer takes ``rst_core_n`` AND ``rst_cfg_n``, so ``rst_cfg_n`` resets the
core too. The resets may be released in any order and at any phase. Each
domain also holds a reset level for eight cycles of its clock after its
release, which tells the other domains through their synchronizers that it
has been reset.

At power-up all three resets are held low, with all clocks running, for at
least 16 ``clk_cfg`` cycles, as in the four-state reset check (``make
reset-sim``, which releases them in a random order). The flops that drive SRAM
pins have no reset. In releases 1.0 to 1.3 they become known at the first
clock edges. In releases 2.0, 3.0 and 3.1 the 480 address, data and mask
bits load only on an access, so each stays unknown until the first access
of its SRAM.
This is harmless, because the SRAM reads these pins only with its enables,
but a four-state simulation of the chip shows x on them until then. Later,
a reset of one domain may be as short as one cycle of its clock.

.. list-table::
   :header-rows: 1

   * - reset alone
     - domains reset
     - out of reset
     - effect on the others
   * - ``rst_cfg_n``
     - ``clk_cfg`` and ``clk_core``
     - second ``clk_cfg`` and second ``clk_core`` edge after the rise
     - Configuration returns to its reset values, which disable the front and
       the engine, and the core resets as with ``rst_core_n``. The front drops
       any partial symbol when it sees its enable fall. The AXI ready and
       valid outputs stay low while the reset is low.
   * - ``rst_core_n``
     - ``clk_core``
     - second ``clk_core`` edge after the rise
     - The engine and the report queue reset, and ``rpt_valid`` falls. The
       front clears its write side through a handshake on ``clk_smp``, which
       must be running. Configuration and SRAM contents are kept. The core
       drops its clear request on the fifth ``clk_core`` edge after the rise,
       or later after a short reset, and the front takes samples again from
       the second ``clk_smp`` edge after that. At 137 MHz the front takes
       ``smp_sop`` from the seventh ``clk_smp`` edge after the rise, and at
       160 MHz from the sixth, or from the seventh after a reset shorter than
       two ``clk_core`` cycles. An earlier one may be ignored.
   * - ``rst_smp_n``
     - ``clk_smp``
     - second ``clk_smp`` edge after the rise
     - Samples are ignored. The core clears its read pointer and drops a load
       in progress with no report. An occasion already loaded goes on. The
       front takes ``smp_sop`` from the fifth ``clk_smp`` edge after the rise.
       An earlier one is ignored.

The host may start an AXI access in the first ``clk_cfg`` cycle after the cfg
synchronizer releases, so after ``rst_cfg_n`` rises the first address can be
accepted on the fourth ``clk_cfg`` edge. Reads of the core's status
(``STATUS``, ``RESULT``, ``DISCARDED``, ``OCCASIONS``) answer SLVERR while the
slave sees the core reset level, and reference accesses do so for three
``clk_cfg`` cycles more. The level falls ten ``clk_core`` edges after
``rst_core_n`` (or ``rst_cfg_n``) rises and crosses two ``clk_cfg`` flops to
the slave. At both grades and in every phase, a core status read whose
address is accepted (``axi_arvalid`` and ``axi_arready`` high) up to the sixth
``clk_cfg`` edge after either reset rises answers SLVERR, and from the seventh
OKAY. A reference access accepted up to the ninth edge answers SLVERR, and from
the tenth OKAY.

Test
====

``test_mode`` is high for the whole of a test and low in ``func``. It selects
``clk_scan`` at the ``clk_cfg`` flops, lets the two on-block clock controllers
(OCCs) pass ``clk_scan`` in shift and pulses in capture, and makes each reset
port drive its domain's reset directly, past the synchronizer. The tester
holds the resets high from the first shift to the last capture. ``scan_en``
must be low whenever ``test_mode`` is low. The clock muxes are plain muxes, so
``test_mode`` changes only on entry to and exit from test. The first shift
loads the chains after entry, and the chip resets the block after exit.

Eight chains hold the scan flops, 5,703 in release 1.0 and 5,739 in release
1.1, and shift on ``clk_scan`` at up to 25 MHz. The twelve OCC flops are not on
a chain. Where a chain passes from one clock domain to the next, a lockup
latch holds the last bit of the first domain for half a ``clk_scan`` cycle and
adds no shift cycle. The ECO stitched its 27 new ``clk_cfg`` flops into chain 0
and its 9 new ``clk_core`` flops into the ``clk_core`` part of chain 3. The
lengths below were counted from the final DEF of each release, and the scan
check (``make scan-shift``) shifted a walking one, a walking zero and a random
pattern through each chain of the final netlist in the simulator (run
``closure`` for release 1.0, run ``eco1`` for release 1.1).

.. list-table::
   :header-rows: 1

   * - chain
     - in, out
     - flops, release 1.0
     - flops, releases 1.1 and 1.2
     - flops, release 1.3
     - clock domains in shift order
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 712
     - 739
     - 742
     - ``clk_cfg``
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 713
     - 713
     - 713
     - ``clk_cfg`` (582), lockup latch, ``clk_smp`` (131)
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 713
     - 713
     - 713
     - ``clk_smp``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 713
     - 722
     - 722
     - ``clk_smp`` (84), lockup latch, ``clk_core`` (629 in release 1.0, 638
       from release 1.1)
   * - 4, 5
     - ``scan_in[4]``, ``scan_in[5]``, ``scan_out[4]``, ``scan_out[5]``
     - 713 each
     - 713 each
     - 714 each
     - ``clk_core``
   * - 6, 7
     - ``scan_in[6]``, ``scan_in[7]``, ``scan_out[6]``, ``scan_out[7]``
     - 713 each
     - 713 each
     - 713 each
     - ``clk_core``

Release 1.2 has the chains of release 1.1. Its 73 spare flops are on no
chain and their scan enable is tied low.

Release 1.3 inserts each of its five used spare flops between two flops of
its own clock, so no lockup latch is added. Chain 0 gains the three
``clk_cfg`` flops of the ``RESULT`` bit 9 crossing and has 742 flops, and
chains 4 and 5 gain one ``clk_core`` flop each and have 714. The other chains
are those of release 1.1, and the 68 unused spare flops stay off the chains.
The scan check shifted all eight chains of release 1.3 with these lengths
(run ``eco3``).

A load therefore takes 713 ``clk_scan`` cycles in release 1.0 (28.5 us at
25 MHz), 739 in releases 1.1 and 1.2 (29.6 us) and 742 in release 1.3
(29.7 us). The functional inputs are held
steady while the chains shift, and the functional outputs are not strobed.

Release 2.0 has new chains, stitched by location after global placement
with the flops behind its bank clock gates among them. Their membership and
order differ from release 1.3's in every chain, so patterns of release 1.3
do not load release 2.0, and patterns must be generated again from release
2.0's netlist, with its 64 bank clock gates modelled. A load takes 718
``clk_scan`` cycles (28.7 us at 25 MHz). The scan check of release 2.0
(``make v2-checks``) shifted a walking one, a walking zero and a random
pattern through each chain of the final netlist. The domains below were
counted from the check's chain order and the clock of each flop in the
clock check of run ``v2``.

.. list-table::
   :header-rows: 1

   * - chain
     - in, out
     - flops, releases 2.0 and 3.0
     - flops, release 3.1
     - clock domains in shift order
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 718
     - 718
     - ``clk_cfg``
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 718
     - 718
     - ``clk_cfg`` (606), lockup latch, ``clk_smp`` (112)
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 718
     - 718
     - ``clk_smp``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 718
     - 718
     - ``clk_smp`` (98), lockup latch, ``clk_core`` (620)
   * - 4, 5
     - ``scan_in[5:4]``, ``scan_out[5:4]``
     - 718 each
     - 718 each
     - ``clk_core``
   * - 6, 7
     - ``scan_in[7:6]``, ``scan_out[7:6]``
     - 718 each
     - 719 each
     - ``clk_core``

Release 3.0 stitches its chains again by location after global placement,
in the same way as release 2.0 but on its own placement. The stitch put
5,744 scan flops on eight chains of 718 flops with two lockup latches
(messages FLW-0020 and FLW-0021 in the placement log of ``make
v3-place``). The scan check of release 3.0 (``make v3-checks``) shifted a
walking one, a walking zero and a random pattern through each chain of the
final netlist, with every length at 718. Counted with the clock of each
flop in the clock check of run ``v3``, each chain holds the domains of
release 2.0 in the table above, in the same order and numbers, with the
two lockup latches in chains 1 and 3.

The order of the flops is new. The chains were traced from each
``scan_in`` through buffers, delay cells and lockup latches to
``scan_out`` in the final netlists of both releases (``make v2-final`` and
``make v3-final``). The final DEFs have no scan chain section, so the
netlists were compared, and the trace of release 3.0 equals the chain order
of its scan check. The same 5,744 flops are on the chains in both releases,
but only 34 of them stand at the same place of the same chain, and of the
718 flops of a chain 406 to 663 stay in that chain. Patterns of release 2.0
therefore do not load release 3.0, and patterns must be generated again
from release 3.0's netlist. A load takes 718 ``clk_scan`` cycles (28.7 us
at 25 MHz), as in release 2.0.

Release 3.1 stitches its chains again by location on its own placement, in
the same way. Its scan check (``make v31-checks``) found 5,746 scan flops
on the eight chains of the final netlist, two ``clk_core`` flops more than
release 3.0 from the RTL change, and shifted a walking one, a walking zero
and a random pattern through each of them. Chains 0 to 5 have 718 flops
and chains 6 and 7 have 719. Counted with the clock of each flop in the
clock check of run ``v31``, the domains of each chain are those of the
table, in the same order and numbers, with the two lockup latches in
chains 1 and 3. The order of the flops is new and two chains are longer,
so patterns of release 3.0 do not load release 3.1, and patterns must be
generated again from release 3.1's netlist. A load takes 719 ``clk_scan``
cycles (28.8 us at 25 MHz).

Every clock gate of releases 2.0, 3.0 and 3.1, the 66 unit gates and the 64
bank gates, has ``scan_en`` on its ``SCE`` pin. In ``shift`` every gate is
open, so every flop shifts. In ``capture`` a gated flop captures on a pulse only
if its gate's enable is high, as in the RTL. This rests on the clock gating
check and on the equivalence proofs, which take each gate as its registers'
enable, and the OCC check simulates the capture of one flop behind each of
the 98 gates behind an OCC (section Capture). The other 32 gates clock
``clk_cfg`` flops, which capture on ``clk_scan``, and their capture is not
simulated. The 60 spare flops of release 2.0 and the 67 of releases 3.0
and 3.1 are on no chain. Patterns must keep the scan toggle activity within
the limits of section Power by mode, which come out the same for all three
releases.

Capture
-------

``clk_core`` and ``clk_smp`` may keep running in ``shift``, where they reach
only the OCC flops, and must run at their functional periods for the capture.
Each OCC cuts exactly two pulses from its own clock. The test controller
drives the sequence below. The OCC check (``make occ-check``) simulates
the final netlist over 200 phases of the ``scan_en`` fall. It counted two
pulses at the output of each OCC and at four flops per OCC that sit behind
no clock gate, none in shift, with the first pulse six fast cycles after
the fall (run ``closure``). The check of release 2.0 in ``make v2-checks``
on the layout of run ``v2`` passed in the same way and watched these
ungated sinks only.

The OCC check now also watches one flop behind every bank and unit gate of
each OCC, 80 behind the ``clk_core`` OCC and 18 behind the ``clk_smp`` OCC.
Before each capture it loads every scan flop with a random bit, as a full
pattern would, so that the enables are known, and at each gated flop it
expects one pulse for each OCC pulse at which the gate's enable was high
just before the edge. On release 3.0's final netlist (``make v3-checks``)
no sink and no gated flop showed an error in 200 phases. The first pulse
came 6.0 fast cycles or more and the second 8.0 or fewer after the fall.
Gates were open at both pulses 5,653 times behind the ``clk_core`` OCC and
676 times behind the ``clk_smp`` OCC, and an enable changed between the
two pulses 3,526 and 1,344 times. The check fails, as it should, on a copy
of the netlist whose sequencer clock gate has its ``SCE`` pin open (``make
occ-check-fails``, part of ``make v3-checks``). Run by the check's script
on the final netlist of ``make v2-final``, outside ``make v2-checks``, the
extended check passes on release 2.0 with the same 98 gated flops.

On release 3.1's final netlist (``make v31-checks``) the check passed in
the same way, with no error at any sink or gated flop in 200 phases and
every pulse 6.0 to 8.0 fast cycles after the fall. Gates were open at both
pulses 5,919 times behind the ``clk_core`` OCC and 629 times behind the
``clk_smp`` OCC, and an enable changed between the two pulses 3,490 and
1,360 times. The copy with the sequencer clock gate's ``SCE`` pin open
fails, as it should.

The simulation has no cell delays and counts pulses in fast cycles. It
runs ``clk_core`` at 7.299 ns for releases 1.0 to 2.0 and at 6.25 ns for
releases 3.0 and 3.1, on a copy of its testbench with the grade's period
(``OCC_CORE_PERIOD`` in ``make v3-checks`` and ``make v31-checks``), where
the pulses of every watched sink came 6.0 to 8.0 fast cycles after
``scan_en`` fell over the 200 phases.

.. list-table::
   :header-rows: 1

   * - step
     - test controller
     - block
   * - 1
     - Raises ``scan_en`` with ``clk_scan`` low, shifts, then parks
       ``clk_scan`` low.
     - The OCCs pass ``clk_scan`` and keep their pulse gates closed.
   * - 2
     - Lowers ``scan_en``, at any phase of the fast clocks.
     - Each OCC takes the fall through two flops on its fast clock.
   * - 3
     - Waits, holding the AXI inputs and ``rpt_ready`` steady. The samples
       may be held or driven within their budget.
     - Each OCC opens its gate for two fast cycles, the first pulse at least
       six and the second at most nine fast cycles after the fall.
   * - 4
     - Gives one ``clk_scan`` pulse, rising at least ten cycles of each fast
       clock after the fall (81.4 ns at the ``clk_smp`` period).
     - The ``clk_cfg`` flops capture on ``clk_scan``.
   * - 5
     - Parks ``clk_scan`` low, raises ``scan_en`` and shifts the result out.
     - The OCCs pass ``clk_scan`` again and are ready for the next fall.

``scan_en`` is timed in ``shift`` as a scan input, which bounds its arrival at
the scan flops and clock gates to 25.8 ns, clock latency included. The first
capture pulse comes later than that.

Port budgets
============

The budgets are the constraints document's (section Port budgets). Each is the
part of the period that lies outside the block, counted from the mean clock
arrival at the block's registers (see Clocks), with every input driven by
``sg13g2_buf_4`` and each output loaded with 20 fF. The resets have no budget,
and their paths are bounded by a maximum delay of one ``clk_core`` period
(7.299 ns, 6.25 ns in releases 3.0 and 3.1). ``test_mode`` is a constant
in each mode. The budgets are the same in both grades, in ns, because the chip's
paths outside the block keep their delays, so at 160 MHz the block keeps
less of each period.

The measured columns give the slack that the block leaves on each interface, the
worst over all ports of the interface and over the three corners: setup at the
slow corner and hold at the fast corner. They were read on the layout and
parasitics of sign-off run ``closure`` with the committed constraints of the
mode, and equal the endpoint slacks that its timer recorded.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - modes
     - input min / max (ns)
     - output min / max (ns)
     - setup slack (ns)
     - hold slack (ns)
   * - ``smp_valid``, ``smp_sop``, ``smp_i``, ``smp_q``
     - ``clk_smp``
     - ``func``, ``capture``
     - 0.5 / 3.7
     -
     - +3.267
     - +0.561
   * - AXI inputs
     - ``clk_cfg``
     - ``func``
     - 0.0 / 7.3
     -
     - +5.204
     - +0.124
   * - AXI outputs
     - ``clk_cfg``
     - ``func``
     -
     - 0.0 / 7.3
     - +5.616
     - +0.168
   * - ``rpt_ready``
     - ``clk_core``
     - ``func``
     - 0.0 / 3.3
     -
     - +0.978
     - +0.152
   * - ``rpt_valid``, ``rpt_data``
     - ``clk_core``
     - ``func``
     -
     - 0.0 / 2.9
     - +3.344
     - +0.186
   * - ``scan_in``
     - ``clk_scan``
     - ``shift``
     - 0.0 / 16.0
     -
     - +21.156
     - +0.274
   * - ``scan_en``
     - ``clk_scan``
     - ``shift``
     - 0.0 / 16.0
     -
     - +12.405
     - +0.368
   * - ``scan_out``
     - ``clk_scan``
     - ``shift``
     -
     - 0.0 / 16.0
     - +20.973
     - +0.177

The chip must meet the budgets. The slack belongs to the block and may shrink
when the layout is built again. ``rpt_ready`` has the least, on its paths to
the report queue's output registers at the east edge.

Release 2.0 was built again, and its slacks below were read by the timer on
the final database and parasitics of run ``v2`` with the committed
constraints, in ``func`` and ``capture`` for the functional ports and in
``shift`` for the scan ports, setup at the slow corner and hold at the fast
corner. The typical corner was not read. The clock gating check that the
timer infers where ``scan_en`` selects the clock at each OCC mux, which
sign-off does not make, is left out, as in run ``margins``.

.. list-table::
   :header-rows: 1

   * - interface
     - setup slack (ns)
     - hold slack (ns)
   * - ``smp_valid``, ``smp_sop``, ``smp_i``, ``smp_q``
     - +3.239
     - +0.577
   * - AXI inputs
     - +5.256
     - +0.082
   * - AXI outputs
     - +5.693
     - +0.113
   * - ``rpt_ready``
     - +0.824
     - +0.189
   * - ``rpt_valid``, ``rpt_data``
     - +3.289
     - +0.103
   * - ``scan_in``
     - +21.293
     - +0.142
   * - ``scan_en``
     - +15.861
     - +0.202
   * - ``scan_out``
     - +20.913
     - +0.134

Release 3.0's slacks below are the endpoint slacks that sign-off run ``v3``
recorded with the constraints of the 160 MHz grade, in ``func`` and
``capture`` for the functional ports and in ``shift`` for the scan ports,
setup at the slow corner and hold at the fast corner. For each interface
the worst line was taken whose path starts at one of its input ports or
ends at one of its output ports. Sign-off records only the worst path of
each endpoint, and it counts an output's budget from the clock pin of the
register nearest the mean arrival. Read the same way, run ``v2`` gives the
input slacks of release 2.0's table above within 1 ps, but output slacks
0.03 to 0.17 ns larger, so release 3.0's output slacks may be high by as
much. The timer was not run on release 3.0 for a reading like release
2.0's.

Release 3.1's slacks were read in the same way from the endpoint slacks
that sign-off run ``v31`` recorded in its timing tables of each mode and
corner, so its output slacks may be high by as much. The timer was not run
on release 3.1 either.

.. list-table::
   :header-rows: 1

   * - interface
     - setup slack, release 3.0 (ns)
     - hold slack, release 3.0 (ns)
     - setup slack, release 3.1 (ns)
     - hold slack, release 3.1 (ns)
   * - ``smp_valid``, ``smp_sop``, ``smp_i``, ``smp_q``
     - +3.280
     - +0.567
     - +3.153
     - +0.563
   * - AXI inputs
     - +2.700
     - +0.420
     - +2.452
     - +0.324
   * - AXI outputs
     - +3.913
     - +0.190
     - +3.873
     - +0.156
   * - ``rpt_ready``
     - +0.369
     - +0.140
     - +0.478
     - +0.092
   * - ``rpt_valid``, ``rpt_data``
     - +2.349
     - +0.162
     - +2.284
     - +0.138
   * - ``scan_in``
     - +20.767
     - +0.274
     - +21.440
     - +0.016
   * - ``scan_en``
     - +14.931
     - +0.237
     - +15.798
     - +0.157
   * - ``scan_out``
     - +21.254
     - +0.226
     - +20.947
     - +0.178

The AXI inputs lose 2.556 ns of setup slack against release 2.0, 2.098 ns
of it because ``clk_cfg`` is shorter while their budget keeps its value.
``rpt_ready`` has the least slack in release 3.0 as well, +0.369 ns on its
paths to the report queue's output registers.

In release 3.1 ``rpt_ready`` again has the least setup slack, +0.478 ns on
the same paths. The least hold slack is that of ``scan_in``, +0.016 ns at
the fast corner from ``scan_in[4]`` to the first flop of chain 4, which is
also the worst hold of the block in run ``v31``.

Spare cells
===========

Release 1.2 holds 73 groups of spare cells in its base layers for a fix
after tape-out that changes only the metal layers. Release 2.0 holds 60
groups and releases 3.0 and 3.1 hold 67 groups each of the same mix, each
release in places of its own. Every register lies within 150 um
(Manhattan, cell centres) of a group's flop.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - in release 1.2
     - left in release 1.3
     - in release 2.0
     - in release 3.0 and in release 3.1
   * - ``sg13g2_inv_1``
     - 2
     - 146
     - 142
     - 120
     - 134
   * - ``sg13g2_nand2_1``
     - 2
     - 146
     - 143
     - 120
     - 134
   * - ``sg13g2_nor2_1``
     - 2
     - 146
     - 142
     - 120
     - 134
   * - ``sg13g2_a22oi_1``
     - 1
     - 73
     - 71
     - 60
     - 67
   * - ``sg13g2_o21ai_1``
     - 1
     - 73
     - 72
     - 60
     - 67
   * - ``sg13g2_mux2_1``
     - 1
     - 73
     - 72
     - 60
     - 67
   * - ``sg13g2_buf_2``
     - 1
     - 73
     - 73
     - 60
     - 67
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 1
     - 73
     - 68
     - 60
     - 67
   * - ``sg13g2_slgcp_1`` (clock gate)
     - 1
     - 73
     - 73
     - 60
     - 67
   * - ``sg13g2_tielo``, one for each spare
     - 12
     - 876
     - 876, 856 of them tying a spare
     - 720
     - 804

A spare is named ``spare_gNN_CELL_K`` and its tie cell
``spare_gNN_tie_CELL_K``, where NN is the group and K counts the cells of
one type in the group; the tie net is ``spare_gNN_CELL_K_tie``. The tie
cell holds every input of its spare low, and the outputs are open. The
spare flop is held in reset at 0 with its clock low, and the spare clock
gate passes no edge. No spare is on a clock tree or in a scan chain. The
spares and their tie cells carry a do-not-touch mark in the block's
database, so that a repair step of a later ECO leaves them alone. The mark
is not in the hand-off views, and a tool that repairs the chip's netlist
must be told to leave ``spare_*`` alone.

The chip team finds each spare's place in ``spares/cayenne_spares.csv`` of
the hand-off views (name, cell, group, tie cell or not, lower left corner
and centre in um from the block's origin, and orientation), which
``make views`` writes from the final DEF. The spares are also in both
netlists of the views, by the same names, so a fix is written against them
there. To use a spare, the fix cuts its tie net at the spare's pins and
connects the spare in the metal layers. The sign-off of such a fix is a new
ECO of the block.

The chip's tools see the spares as ordinary cells. Timing finds 73 flops
(68 in release 1.3) and 73 clock gates with no clock and reports them as
unclocked, and test finds the same flops on no chain and spare logic whose
faults cannot be observed. The chip's timing, test coverage and netlist
repair should leave the unused ``spare_*`` cells out.

Release 1.3 used 20 spares from groups g03, g16, g17, g21, g22, g26 and g41
(Cayenne-SIC specification, section Metal-only change of release 1.3). They
are ordinary cells of the block now: the five flops are clocked, reset and on
scan chains, and none carries a do-not-touch mark. In the spare table of
release 1.3 a last column marks them used. Their tie cells stay in place, each
driving a net of its own that nothing else is on. Once the five flops are
taken, the farthest register lies 270.7 um from a remaining spare flop
(``make eco3-reach``), so the 150 um reach of release 1.2 no longer holds
around groups g16, g17, g22, g26 and g41. A later fix there takes a flop from
a neighbouring group.

Release 2.0 has 720 spare cells and 720 tie cells, placed by its own layout
flow on a lattice planned from its global placement (Cayenne-SIC
specification, section Spare cells). None is used. The names, ties,
outputs, reset state and do-not-touch mark follow the rules of release 1.2
above, but the group numbers and places are new, so a fix planned on the
spares of release 1.3 does not carry over. The farthest register lies
138.42 um from a spare flop (``u_core.u_rebuild.u_ramp.a_re_q[1]`` to group
g17, ``make v2-reach``). The spare table of release 2.0 in the hand-off views
lists the 720 spares and their 720 tie cells and has no column of used
spares. The chip's timing finds 60 unclocked spare flops and 60 spare clock
gates in release 2.0.

Release 3.0 has 804 spare cells and 804 tie cells in 67 groups (``make
v3-figures``). Its layout flow plans the lattice from its own global
placement, after the SRAM capture flops have been placed beside their pins
(Cayenne-SIC specification, section 160 MHz grade). None is used. The names,
ties, outputs, reset state and do-not-touch mark follow the rules of release
1.2, and the group numbers and places are new, so a fix planned on the
spares of release 2.0 does not carry over. The capture flops of the sample
buffer stand in the channel between its two SRAMs, so the groups may stand
in the soft placement blockage of that channel as well, outside the SRAM
halos. Groups g57, g58, g60 and g61 and 15 of the 24 cells of g62 stand
there (final DEF of ``make v3-final`` against the blockages of the placed
DEF). The farthest register lies 140.82 um from a spare flop
(``u_core.u_rptq.rpt_data[38]`` to group g41, ``make v3-reach``). The spare
table of release 3.0 in the hand-off views (``make views``, step
``views-spares``) lists the 804 spares and their 804 tie cells and has no
column of used spares. The chip's timing finds 67 unclocked spare flops and
67 spare clock gates in release 3.0.

Release 3.1 has 804 spare cells and 804 tie cells in 67 groups as well
(``make v31-checks``), planned by its own layout flow in the same way as
release 3.0's. None is used. The names, ties, outputs, reset state and
do-not-touch mark follow the rules of release 1.2, and the group places are
new, so a fix planned on the spares of release 3.0 does not carry over.
The farthest register lies 143.82 um from a spare flop
(``u_core.u_rebuild.g_tap[0].u_conv.k1_q[21]`` to group g16, ``make
v31-checks``). The spare table of release 3.1 in the hand-off views lists
the 804 spares and their 804 tie cells and has no column of used spares.
The chip's timing finds 67 unclocked spare flops and 67 spare clock gates
in release 3.1.

Masks of release 1.3
--------------------

The mask list compares the GDS of release 1.2 and release 1.3 layer by layer
(``make eco3-masks``, an XOR of the flattened layouts). Only the layers below
differ, every base layer, Metal5, Via4, TopVia1 and TopMetal1 are unchanged,
and texts are equal. The same comparison of release 1.1 with release 1.2
fails, as it should, on Activ, GatPoly, Cont, pSD, NWell, Via4 and Metal5.

.. list-table::
   :header-rows: 1

   * - layer
     - GDS layer
     - changed area (um2)
   * - Metal1
     - 8/0
     - 2.45
   * - Via1
     - 19/0
     - 3.78
   * - Metal2
     - 10/0
     - 271.40
   * - Via2
     - 29/0
     - 12.27
   * - Metal3
     - 30/0
     - 533.01
   * - Via3
     - 49/0
     - 2.96
   * - Metal4
     - 50/0
     - 335.36

The changed area is the XOR of the two layouts on each layer, so a moved
wire counts at both its old and its new place.

Releases 2.0, 3.0 and 3.1 are new layouts with new base layers, so each
needs a full mask set. The mask comparison was not run for them.

Left to the chip
================

The block does not provide the following:

* Metal fill. The GDS holds none, so fill and metal density over the block are
  the chip's work. The decap cells of release 1.2 raise the Activ share of
  the outline from 31.2% to 34.7% (run ``eco2``), still under
  the kit's 55% global limit and short of its 35% minimum, which the chip's
  fill makes up. The Activ share of releases 2.0, 3.0 and 3.1 was not
  measured.
* Decoupling beyond the block's rows, and any decoupling in releases 1.0 and
  1.1, which have no decap cells.
* Spare cells in releases 1.0 and 1.1, which have none.

Basis of the figures
====================

Sign-off reads the layout flat, with the SRAMs timed from the kit's Liberty
at each corner. Cell and net delays are derated by 5% early and late in all
modes, and no further derate applies to the SRAMs.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - parasitics
     - used for
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - nominal capacitance x 1.12
     - setup, insertion delay, power and drop
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
     - clock slew, setup and hold
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``, the kit's only fast view
     - nominal capacitance x 0.88
     - hold

The kit's extraction rules are nominal only, so the slow and fast corners
scale the extracted capacitance and keep its resistance.

The following was not checked:

* The SRAMs are black boxes to DRC and LVS. Their layout and netlist are the
  kit's.
* Metal density was not checked.
* Current density is not judged by sign-off, and the segment currents of the
  grid were not compared with the kit's limits.
* The drop is static, on the workload at the slow corner and without glitch
  power. Dynamic drop was not measured, and the drop on the chip's TopMetal2
  and TopVia2 up to the feed points lies outside the model.
* The crossings check judges structure only. Gray coding and the stability of
  qualified data rest on the testbench.
* The equivalence proofs hold ``scan_en`` at 0. The scan path is covered by
  the scan shift check only.
* The hand-off views cover the slow and fast corners. The typical corner was
  timed at sign-off but has no view.
* In releases 2.0, 3.0 and 3.1 the equivalence proofs take each clock gate
  as the enable of its bank, with ``scan_en`` at 0. The synthesized netlist
  was proven against the RTL and the routed netlist against the synthesized
  one inside ``make v2-final``, ``make v3-final`` and ``make v31-final``.
  The RTL check of sign-off run ``v2`` is not a full proof, since 435 of its
  19,224 compare points rest on 20,000 random cycles. The RTL check of run
  ``v3`` leaves the same 435 compare points to random cycles, and that of
  run ``v31`` leaves 436 of 19,230.
* The fault coverage of releases 2.0, 3.0 and 3.1 was not measured.
* The power of releases 2.0, 3.0 and 3.1 in ``shift`` and ``capture`` is an
  estimate with a uniform activity, and their droop comes from the
  one-cycle model alone. No dynamic drop analysis was run.
* The OCC check simulates the capture of one flop behind each of the 98
  gates behind an OCC, but not of the flops behind the 32 gates on
  ``clk_cfg``. It runs without cell delays, so the pulse widths at the
  sinks rest on the timing of ``capture``.
* The port slacks of releases 3.0 and 3.1 were read from sign-off's
  endpoint records rather than from the timer (section Port budgets).

Hand-off views
==============

``make views`` writes the views from the final database into ``build/views/``
and then checks them against the layout. In run ``closure`` the slack of every
port path through the timing models was within 9.1 ps of the flat timing of the
layout (setup of ``scan_out[2]`` in ``capture`` at the slow corner), where 20 ps
is allowed.

The views are release 3.1's by default, written from the final database
of ``make v31-final`` with the constraints of the 160 MHz grade
(``constraints/grade160``), so their SDCs and timing models are at 160 MHz
(``clk_core`` at 6.25 ns, ``clk_cfg`` at 12.5 ns). ``RELEASE=3.0`` gives
release 3.0's views, also at 160 MHz, ``RELEASE=2.0`` release 2.0's, at
137 MHz, and ``RELEASE=1.3`` (or 1.2, 1.1, 1.0) an earlier release's. The
views of release 3.1 are built by ``make views
SIGNOFF_RUN=build/signoff/v31`` after run ``v31``, as the last step of
``make signoff``. Every check passed on them: the LEF against the netlist
and the DEF, the three SDCs standing alone, the netlist with supplies equal
to the one that LVS passed in run ``v31`` and, through the synthesized
netlist, to the RTL, and the timing models against the flat timing of the
layout, where the worst difference is -11.0 ps (setup of ``scan_out[5]``
in ``func`` at the slow corner) against the 20 ps allowed.

Release 3.0's views, built after run ``v3`` while they were the default,
passed the same checks, with a worst difference of -7.9 ps (setup of
``axi_rdata[21]`` in ``shift`` at the slow corner), and ``make views
RELEASE=3.0 SIGNOFF_RUN=build/signoff/v3`` builds them now.

The 9.1 ps above is release 1.0's. Release 2.0's views, built after run
``v2`` while they were the default, passed every check, and ``make views
RELEASE=2.0 SIGNOFF_RUN=build/signoff/v2`` builds them now. The abstract
matches the netlist and the DEF, the three SDCs stand alone, the
netlist with supplies is the one that LVS passed in run ``v2`` and was
proven equal to the RTL through the synthesized netlist, and the worst port
path through the timing models is within 7.8 ps of the flat timing (setup
of ``scan_out[6]`` in ``capture`` at the slow corner). The views of the
first run ``v2`` missed the flat timing of ``scan_in[6]`` by 28 ps, and the
layout was rebuilt with the port cells at their pins before run ``v2``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use in the chip
   * - layout
     - ``gds/cayenne.gds``
     - Merged into the chip's GDS, placed by its origin. It holds the kit
       SRAMs' layouts.
   * - abstract
     - ``lef/cayenne.lef``
     - Placement and routing: outline, pins with antenna data, obstructions
       on Metal1 to TopMetal1. The pin table above is generated from it by
       ``make pin-table``.
   * - netlist
     - ``verilog/cayenne.v``
     - Flat timing and simulation of the chip, with the parasitics below. It
       has no supply pins and no fill, decap or other cells without signal
       pins. It holds the spare cells and their tie cells.
   * - netlist with supplies
     - ``verilog/cayenne.pg.v``
     - The chip's LVS. It has all cells and their supply connections.
   * - spare cells (from release 1.2)
     - ``spares/cayenne_spares.csv``
     - The place of every spare and tie cell, for a fix in the metal layers.
       In release 1.3 a last column marks the 20 spares that the release
       uses, which are ordinary cells of the block. Releases 2.0, 3.0 and
       3.1 use none and have no such column.
   * - parasitics
     - ``spef/cayenne_slow.spef``, ``spef/cayenne_fast.spef``
     - Flat timing of the chip with ``cayenne.v``, at the slow and fast
       corners.
   * - constraints
     - ``sdc/cayenne_func.sdc``, ``sdc/cayenne_shift.sdc``,
       ``sdc/cayenne_capture.sdc``
     - The block's constraints in each mode, written after the clock tree with
       propagated clocks and all delays as numbers. They serve to time the
       block alone inside a flat chip run and to carry its exceptions into the
       chip's. ``sdc/source/`` holds the constraint files they come from.
   * - timing models
     - ``lib/cayenne_MODE_CORNER.lib``, MODE ``func``, ``shift`` or
       ``capture``, CORNER ``slow`` or ``fast``
     - Hierarchical timing of the chip. Each model holds the block's arcs in
       one mode, its clock insertion included, and no driver at the inputs,
       so the chip's drivers are timed with it. The chip times each of its modes
       with the block's model of the same mode. The models of releases 3.0
       and 3.1 are timed at the 160 MHz grade and release 2.0's at 137 MHz.

Taking release 2.0 in place of release 1.3
==========================================

Release 2.0 fits the place, pins and firmware of release 1.3, but every view
of the block changes. The chip team must do the following again.

* Merge the GDS of release 2.0. Every mask layer of the block changes.
* Read the abstract again. Outline, pins and pin layers are release 1.3's,
  but its antenna data and obstructions are written from the new layout.
* Replace both netlists and the SPEF files. The cells and nets inside the
  block come from a new synthesis and layout.
* Time the chip with release 2.0's timing models or flat netlist in all
  three modes. The port slacks (section Port budgets) and the margin for
  ``clk_cfg`` against ``clk_core`` (0.082 ns before, 0.211 ns after,
  section Clocks) are smaller than before. The views' checks passed in run
  ``v2`` (section Hand-off views).
* Balance the chip's clock tree with release 2.0's insertion delays, which
  the timing models carry (2.045 ns at most at the slow corner, against
  2.061 ns in release 1.3).
* Run the chip's DRC and LVS with the new GDS and the netlist with supplies.
* Run the chip's IR drop with release 2.0's power (23.1 mW on the workload,
  new placement), and check the supply current in ``shift`` and ``capture``
  against the estimates of section Power by mode. The chip's grid may drop
  1.5% per rail up to the feed points, and the block keeps 0.5% (section
  Supply, Drop and current).
* Generate the test patterns again on release 2.0's netlist, with chains of
  718 flops and the 64 bank clock gates modelled. Release 1.3's patterns do
  not load.
* Keep the toggle activity of the scan data at most 0.14 per shift cycle
  and 0.16 per capture pulse (estimates), since at the activity of 0.5 the
  one-cycle droop of both modes exceeds 10% (section Power by mode).
* Expect x on the SRAM address, data and mask pins in a four-state
  simulation until each SRAM's first access (section Resets). The SRAMs
  ignore these pins without their enables.
* Replace the spare list for metal fixes with release 2.0's spare table (60
  groups, new places and names), and leave its 720 ``spare_*`` cells out of
  timing, test coverage and netlist repair as before.
* Fill the metal over the block again, and check density with the new
  layout.

Firmware needs no change, because the registers and ``ID`` are release
1.3's.

Taking release 3.0 in place of release 2.0
==========================================

Release 3.0 fits the place, pins and firmware of release 2.0, but it runs
at the 160 MHz grade and every view of the block changes. A chip that stays
at 137 MHz keeps release 2.0 and its views. The chip team that takes
release 3.0 must do the following again.

* Merge the GDS of release 3.0. Every mask layer of the block changes.
* Read the abstract again. Outline, pins and pin layers are release 2.0's
  (``make v3-pin-compare``), but its antenna data and obstructions are
  written from the new layout.
* Replace both netlists and the SPEF files. The cells and nets inside the
  block come from a new synthesis and layout.
* Run ``clk_core`` at 6.25 ns and ``clk_cfg`` at 12.5 ns, still divided by
  two from ``clk_core`` with rising edges aligned. ``clk_core`` keeps its
  period during the capture, because the OCCs cut their pulses from it.
  ``clk_smp`` and ``clk_scan`` keep their periods.
* Time the chip at these clocks with release 3.0's timing models or flat
  netlist in all three modes. The port budgets keep their values in ns, but
  the port slacks are smaller (section Port budgets, ``rpt_ready`` +0.369 ns
  against +0.824 ns). ``clk_cfg`` may reach its pin within release 2.0's
  window, at most 0.082 ns before ``clk_core`` or 0.211 ns after it
  (section Clocks). The checks of release 3.0's views must pass first
  (section Hand-off views).
* Balance the chip's clock tree with release 3.0's insertion delays, which
  the timing models carry (for ``clk_core`` 1.924 ns at the register
  nearest the mean and 2.110 ns at most at the slow corner, against
  2.045 ns at most in release 2.0).
* Run the chip's DRC and LVS with the new GDS and the netlist with supplies.
* Run the chip's IR drop with release 3.0's power (23.8 mW on the
  workload at 160 MHz, new placement), and check the supply current in
  ``shift`` and ``capture`` against the estimates of section Power by mode,
  now 119 mA during the capture pulses. The chip's grid may drop 1.5% per
  rail up to the feed points, and the block keeps 0.5% (section Supply,
  Drop and current).
* Generate the test patterns again on release 3.0's netlist, with chains
  of 718 flops, the 64 bank and 66 unit clock gates modelled and the
  capture pulses at 6.25 ns. Release 2.0's patterns do not load, because
  the chains are stitched anew by location (section Test).
* Keep the toggle activity of the scan data at most 0.14 per shift cycle
  and 0.16 per capture pulse (estimates), the limits of release 2.0, since
  at the activity of 0.5 the one-cycle droop of both modes exceeds 10%
  (section Power by mode).
* Replace the spare list for metal fixes with release 3.0's spare table (67
  groups, new places and names), and leave its 804 ``spare_*`` cells out of
  timing, test coverage and netlist repair as before.
* Fill the metal over the block again, and check density with the new
  layout.

Firmware needs no change, because the registers and ``ID`` are release
2.0's, which are release 1.3's.

Taking release 3.1 in place of release 3.0
==========================================

Release 3.1 fits the place, pins, clocks and firmware of release 3.0, but
every view of the block changes. The chip team that takes release 3.1 must
do the following again.

* Merge the GDS of release 3.1. Every mask layer of the block changes.
* Read the abstract again. Outline, pins and pin layers are release 3.0's
  (the pin comparison of ``make v31-checks``), but its antenna data and
  obstructions are written from the new layout.
* Replace both netlists and the SPEF files. The cells and nets inside the
  block come from a new synthesis and layout.
* Time the chip with release 3.1's timing models or flat netlist in all
  three modes. The clocks, the port budgets and the window of ``clk_cfg``
  against ``clk_core`` are release 3.0's, but the port slacks change
  (section Port budgets, ``rpt_ready`` +0.478 ns against +0.369 ns, and
  ``scan_in`` keeps only +0.016 ns of hold). The checks of release 3.1's
  views must pass first (section Hand-off views).
* Balance the chip's clock tree with release 3.1's insertion delays, which
  the timing models carry (for ``clk_core`` 1.986 ns at the register
  nearest the mean and 2.202 ns at most at the slow corner, against 1.924 ns
  at the register nearest the mean in release 3.0, section Clocks).
* Run the chip's DRC and LVS with the new GDS and the netlist with supplies.
* Run the chip's IR drop with release 3.1's power (24.4 mW on the workload
  at 160 MHz, new placement), and check the supply current in ``shift`` and
  ``capture`` against the estimates of section Power by mode, now 120 mA
  during the capture pulses. The chip's grid may drop 1.5% per rail up to
  the feed points, and the block keeps 0.5% (section Supply, Drop and
  current).
* Generate the test patterns again on release 3.1's netlist, with chains of
  718 flops and of 719 in chains 6 and 7, the 64 bank and 66 unit clock
  gates modelled and the capture pulses at 6.25 ns. Release 3.0's patterns
  do not load, because the chains are stitched anew and two of them are
  longer (section Test).
* Keep the toggle activity of the scan data at most 0.14 per shift cycle
  and 0.16 per capture pulse (estimates), the limits of release 3.0, since
  at the activity of 0.5 the one-cycle droop of both modes exceeds 10%
  (section Power by mode).
* Replace the spare list for metal fixes with release 3.1's spare table (67
  groups, new places), and leave its 804 ``spare_*`` cells out of timing,
  test coverage and netlist repair as before.
* Fill the metal over the block again, and check density with the new
  layout.

Firmware needs no change, because the registers and ``ID`` are release
3.0's, and ``ID`` therefore does not tell the two releases apart.

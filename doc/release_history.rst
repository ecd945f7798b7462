=============================
Cayenne-SIC release history
=============================

``cayenne`` is the ranging receiver of one receive beam of an LEO uplink
gateway, one flat block in IHP SG13G2 with ten kit SRAMs. Releases 1.0 to
2.0 run ``clk_core`` at 7.299 ns (137 MHz) and keep one outline of
1895.545 x 1263.760 um. Release 1.0 is the first layout. Releases 1.1, 1.2
and 1.3 were each made as an ECO on the routed database of the release
before (ECO 1, ECO 2 and ECO 3), and release 2.0 is a new layout of release
1.3's function for less power. Release 3.0 is the 160 MHz grade of release
2.0 in its outline and pins. Release 2.0 remains a product, the 137 MHz
part, beside release 3.1, the 160 MHz grade that the README describes.

Releases 1.0 to 3.0, the 137 MHz part included, keep a fault that release
3.1 mends. A core or cfg reset that asserts inside the setup and hold window
of the ``clk_core`` edge that registers a reference write can make the SRAM
write at an address that mixes the bits of two addresses, so a reference
word other than the one written can change. The host avoids it by loading
the reference with no reset pending, or by writing all 512 words again
after a reset that cut a reference write.

Every release is a tagged commit. Its release run cloned that commit into
a fresh checkout with an empty build folder, ran ``make signoff`` and then
``signoff run`` on the release's sign-off file with ``--release``, and both
gave SIGNOFF PASS with nothing pending. The routed layouts of all six
releases give SIGNOFF PASS from the sign-off command in all three modes at
every corner, and every own check passes on them. The record of each run is
kept in ``runs/`` under the run's name.

.. list-table::
   :header-rows: 1

   * - release
     - commit and tag
     - made as
     - ``ID``
     - sign-off file
     - release run
   * - 1.0
     - b012c70, ``v1.0``
     - first layout
     - 0xCA5E0101
     - ``signoff/cayenne.toml``
     - ``release-1.0``
   * - 1.1
     - ee336eb, ``v1.1``
     - ECO 1 on release 1.0
     - 0xCA5E0111
     - ``signoff/cayenne_eco1.toml``
     - ``release-1.1``
   * - 1.2
     - ea76ba1, ``v1.2``
     - ECO 2 on release 1.1
     - 0xCA5E0111
     - ``signoff/cayenne_eco2.toml``
     - ``release-1.2``
   * - 1.3
     - 2cfa196, ``v1.3``
     - ECO 3 on release 1.2, metal only
     - 0xCA5E0131
     - ``signoff/cayenne_eco3.toml``
     - ``release-1.3``
   * - 2.0
     - ca5130a, ``v2.0``
     - new layout of release 1.3's function
     - 0xCA5E0131
     - ``signoff/cayenne_v2.toml``
     - ``release-2.0``
   * - 3.0
     - 34dbfed, ``v3.0``
     - new layout of release 2.0's RTL at 160 MHz
     - 0xCA5E0131
     - ``signoff/cayenne_v3.toml``
     - ``release-3.0``

Targets
=======

Release 1.0's figures are from run ``closure`` (commit 11213aa), and
release 1.1's from run ``release-1.1`` (commit ee336eb).

Release 1.2's figures are from run ``release-1.2``. It ran ``make signoff``
from a fresh clone of commit ea76ba1 with an empty build folder, which
rebuilt release 1.0, ECO 1 and ECO 2, each with its own checks, its whole
sign-off run and the clock check on that run's parasitics, and then
``signoff run signoff/cayenne_eco2.toml --release``. They equal those of
run ``eco2``, which recorded them.

Release 1.3's figures are from run ``release-1.3``. It ran ``make signoff``
from a fresh clone of commit 2cfa196 with an empty build folder, which
rebuilt all four releases with their checks, sign-off runs and clock
checks, and then ``signoff run signoff/cayenne_eco3.toml --release``. They
equal those of run ``eco3``, which recorded them.

Release 2.0's figures are from run ``v2`` (commit ca5130a). It is the whole
sign-off run of ``signoff/cayenne_v2.toml`` on the layout of ``make
v2-final``, with the own checks on that layout and on the run's parasitics
(clock, clock gating and decoupling checks) and the views built from it
with their checks. Run ``release-2.0``, ``make signoff`` from a fresh clone
of commit ca5130a with an empty build folder and then ``signoff run
signoff/cayenne_v2.toml --release``, rebuilt all five releases and gave the
same figures.

Figures are at the slow corner with 5% OCV unless stated. Insertion delay
and skew are from the own clock check on each sign-off run's own
parasitics, inside ``make signoff``. An empty cell marks a target that did
not apply to the release.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0
     - release 1.3
     - release 1.2
     - release 1.1
     - release 1.0
   * - setup, all modes
     - met
     - +0.437 ns
     - +0.543 ns
     - +0.543 ns
     - +0.546 ns
     - +0.546 ns
   * - hold, all modes, slow and fast
     - met
     - +0.075 ns (fast)
     - +0.110 ns (fast)
     - +0.110 ns (fast)
     - +0.110 ns (fast)
     - +0.110 ns (fast)
   * - sample, AXI, report and scan port budgets
     - the specification's
     - met
     - met
     - met
     - met
     - met, worst port path +0.978 ns (``rpt_ready``)
   * - insertion delay, every flop and SRAM, every mode
     - 3.0 ns
     - 2.045 ns
     - 2.061 ns
     - 2.061 ns
     - 2.061 ns
     - 2.054 ns
   * - skew per domain, and ``clk_core`` with ``clk_cfg``
     - 0.6 ns
     - 0.354 ns (``clk_core`` with ``clk_cfg``), 0.231 ns (``clk_smp``),
       0.354 ns (``clk_scan`` in ``shift``)
     - 0.386 ns, 0.235 ns, 0.396 ns
     - 0.386 ns, 0.235 ns, 0.396 ns
     - 0.386 ns, 0.235 ns, 0.396 ns
     - 0.386 ns, 0.235 ns, 0.393 ns
   * - static IR drop per rail, fed at the chip's TopMetal2 crossings
     - 2%
     - 0.072%
     - 0.074%
     - 0.074%
     - 0.059%
     - 0.059%
   * - OCC pulses over 200 trigger phases
     - exactly two, none in shift
     - passed, first pulse 6 fast cycles after the fall
     - passed, first pulse 6 fast cycles after the fall
     - passed, first pulse 6 fast cycles after the fall
     - passed, first pulse 6 fast cycles after the fall
     - passed, first pulse 6 fast cycles after the fall
   * - four users reported after the last sample
     - 20,000 core cycles
     - 16,124 (bench ``test=workload``)
     - 16,124 (bench ``test=workload``, the stream drained, bit 5 clear)
     - 16,124 (bench ``test=workload``)
     - 16,124
     - 16,124
   * - die area
     - 2,395,520 um2
     - 2,395,514 um2 (release 1.3's outline)
     - 2,395,514 um2 (unchanged)
     - 2,395,514 um2 (1895.545 x 1263.760 um, unchanged)
     - 2,395,514 um2 (unchanged)
     - 2,395,514 um2 (1.5:1, 53.1% starting utilization)
   * - placed instances
     - about 33,000 planned, 43,000 after the first synthesis
     - 48,188 cells, decap and fill not counted
     - 51,103 (none added)
     - 51,103 (876 spare and 876 tie cells added)
     - 49,351
     - 48,670 with clock tree and repairs
   * - spare cells, every register within 150 um of a spare flop
     - 1 to 2% of the placed instances, the project's
     - 720 (1.49% of the placed cells) in 60 groups, farthest register 138.4 um
     - 856 left of 876 (20 used), farthest register 270.7 um from a
       remaining spare flop, over the 150 um
     - 876 (1.78%) in 73 groups, farthest register 142.5 um
     - none
     - none
   * - decap cells, capacitance (upper estimate)
     - 1,594 pF for a 10% one-cycle droop, the project's
     - 52,668 cells, 2,372 pF (1,136 pF needed at 23.05 mW on the workload)
     - 49,578 cells, 2,229 pF (unchanged)
     - 49,578 cells, 2,229 pF
     - none
     - none
   * - ECO cells added, removed, moved (own bounds)
     - the project's
     - 
     - 0, 0, 0 (bounds 0, 0, 0; none resized, bound 0)
     - 1,752, 0, 0 (bounds 1,800, 0, 0; none resized)
     - 1,299, 618, 0 (bounds 1,400, 650, 0; none resized)
     - 
   * - ECO nets rerouted (own bound)
     - the project's
     - 
     - 72 (bound 72)
     - 1,113 (bound 1,300)
     - 3,465 (bound 3,700)
     - 
   * - masks changed from the previous release
     - Metal1 to Metal4 and Via1 to Via3 for a metal-only change, the project's
     - not compared (a new layout)
     - Metal1 to Metal4, Via1 to Via3 (1,161 um2 of XOR)
     - base layers and metal, Activ, GatPoly, Cont, pSD, NWell, Via4 and
       Metal5 among them
     - not compared (new cells in the base layers)
     - 
   * - router, DRC, LVS and antenna faults
     - none
     - none
     - none
     - none
     - none
     - none
   * - power on the workload
     - 27.0 mW from release 2.0 (the specification's goal), none before
     - 23.1 mW
     - 30.3 mW
     - 30.3 mW, with 9.2 uW of decap leakage
     - 30.3 mW
     - 30.1 mW
   * - clock gating setup and hold, every functional gate
     - met in ``func`` and ``capture``
     - +1.398 ns setup (slow), +0.259 ns hold (fast), 130 gates
     - 
     - 
     - 
     - 
   * - pins, pin order and outline
     - those of release 1.3, from release 2.0
     - 0 changes, 231 signal pins compared
     - 
     - 
     - 
     - 

Release 1.0
===========

Release 1.0 is the first layout, built from the RTL frozen at commit
b04be6a with ``KERNEL_TAPS`` at 1. It has 48,670 placed instances with clock
tree and repairs and draws 30.1 mW on the workload. It holds neither spare
nor decap cells, which release 1.2 added, and it answers SLVERR at 0x002C,
where later releases hold ``RESULT``. Run ``closure`` recorded its figures
and measured the bench coverage at 99.1% of lines and 98.4% of branches.
Its timing margins were read by class in run ``margins``.

Release 1.0 is commit b012c70, tagged ``v1.0``. Run ``release-1.0`` made
``make signoff`` and ``signoff run signoff/cayenne.toml --release`` from a
fresh clone of it with an empty build folder, and both gave SIGNOFF PASS
with nothing pending.

Surviving mutants
-----------------

Run ``closure`` caught 30 of 30 mutants overall and 18 of 20 in control
logic. The benches of releases 1.1, 1.3 and 2.0 left the same two
survivors, and neither changes anything that the block can reach.

The mutant that drops the load-state term from the sequencer's load abort
is equivalent. The engine acts on the abort only in its load mode, and the
engine leaves that mode in the cycle that raises ``op_done``, on which the
sequencer leaves its load state. ``make proof`` proves by k-induction with
SymbiYosys (``formal/load_abort.sby``) that the load mode implies the load
state (``load_mode_in_load_state``) and that the engine's abort is the same
without the term (``abort_without_state_term``). The proof runs on the
unmodified ``sic_core`` RTL at ``KERNEL_TAPS`` 1. The property module is
bound into the sequencer and reads the engine's load mode by hierarchical
reference, so no copy of the logic is made. Every input is free, the reset
is asserted at the start and may be asserted at any later step, and the
SRAMs and kit cells are cut to free outputs, so gated clocks may tick at
any step. The proof takes about 5 seconds and is not part of ``make ci``.
An undecided or failed proof makes the target fail.

The mutant that drops ``ENGINE_EN`` from the engine-rule write check differs
only when an engine-rule access (a full-strobe write to ``FWD_SCALE``,
``INV_SCALE``, ``ALIAS_OFFSET``, ``GAIN``, a ``BREAKPOINT`` or a ``KERNEL``
word, or any reference access) is in the slave's execute cycle while
``ENGINE_EN`` is 1, the synchronized engine idle level is still 1 and no
core reset level is seen. The RTL then answers SLVERR and the mutant OKAY.
The table counts ``clk_cfg`` cycles after the execute cycle of the ``CTRL``
write that sets ``ENGINE_EN``, with the host as fast as the slave allows.

.. list-table::
   :header-rows: 1

   * - cycle
     - slave state
     - ``ENGINE_EN``
     - engine idle seen
   * - 1
     - response
     - 1
     - 1
   * - 2
     - idle
     - 1
     - 1
   * - 3
     - accept
     - 1
     - 0
   * - 4
     - execute of the next access
     - 1
     - 0

The engine's idle flop clears at the first ``clk_core`` edge after the
write, half a ``clk_cfg`` cycle later, and the two-flop synchronizer shows
it from the third cycle. The next access executes in the fourth, so the
window is missed by two ``clk_cfg`` cycles. A synchronizer two stages
longer, a slave two cycles quicker or a ``clk_core`` period of two
``clk_cfg`` cycles or more would reach it. The ``slverr`` run reads
``STATUS`` in the earliest cycle after ``ENGINE_EN`` rises, and the
assertion ``idle_clear_when_enabled`` checks in every run that ``STATUS``
never shows the engine idle while ``ENGINE_EN``, as last written, is set. A
``STATUS`` read takes the same slave cycles as an engine-rule write, so the
assertion fails once the window can be reached. At the specified clocks it
does not catch the mutant. With a four-flop synchronizer in a copy of the
RTL the assertion failed, and the mutant was then caught by the existing
write check right after ``ENGINE_EN``.

Release 1.1
===========

Release 1.1 adds the read-only ``RESULT`` register at 0x002C, where release
1.0 answers SLVERR, and changes ``ID`` from 0xCA5E0101 to 0xCA5E0111. It was
made as ECO 1 on release 1.0's routed database. The RTL change is a patch in
``eco/``, applied to a copy of the released sources, and ``rtl/`` stays as
released, so that ``make`` still rebuilds release 1.0 exactly.

Ports, pins, outline, the placement of every released cell and the clock
tree are those of release 1.0. Two scan chains changed length. Chain 0
holds 739 flops (712 in release 1.0) and chain 3 holds 722 (713).

Release 1.1 is commit ee336eb, tagged ``v1.1``. Run ``release-1.1`` made
``make signoff`` and ``signoff run signoff/cayenne_eco1.toml --release``
from a fresh clone of it with an empty build folder, and both gave SIGNOFF
PASS with nothing pending (run record ``release-1.1``).

The patched copy's bench (``eco/tb.patch``, with the model and case
generator patches) keeps the twelve runs and adds the ``RESULT`` checks. A
watcher reads ``RESULT`` through the ``workload``, ``users8``,
``backpressure``, ``framing``, ``disabled``, ``ties``, ``edges`` and
``counters`` runs and holds every value to the model's sequence of results.
Directed cases cover threshold ends with zero and with some users, ends at
``MAX_USERS`` (1 and 8), writes during an occasion, a read before the
reports leave, reads in and just after the core reset level, a core reset
in mid-occasion, writes with any strobes, an abandoned load and the new
``ID``. On release 1.0's RTL every run fails. In run ``eco1`` the mutants
gave 30 of 30 and 18 of 20, with the two survivors of release 1.0, and
coverage was 99.1% of lines and 98.4% of branches. The gaps in the
verification of ``RESULT`` that still hold are listed among the weaknesses
in the README.

ECO 1 copies whole cones, which release 2.0 no longer does because it is
synthesized anew. Synthesis of the patched RTL restructures the read mux of
the configuration registers, so the patch carries 1,016 gates and sweeps
618 for a change of 36 flops and a decode. The released registers whose
logic changes are named in the Makefile (``ECO_REGISTERS``), and the proof
of the routed patch against the patched netlist, with sign-off's ``equiv``
and ``rtl`` checks, shows the list whole.

Release 1.2
===========

Release 1.2 has the function of release 1.1 and adds decap cells and 73
groups of spare cells to the base layers, as ECO 2 on release 1.1's routed
database. It differs from release 1.1 only in its base layers and in the
wires of its tie nets. There are 43,308 ``sg13g2_decap_8`` and 6,270
``sg13g2_decap_4`` in free row sites, and 73 groups of 12 spare cells, each
spare with its own tie cell (run record ``eco2``, Cayenne-SIC integration,
section Spare cells). Function, ``ID``, ports, pins, outline, scan chains,
the clock tree's cells, and the place and connections of every release 1.1
cell are those of release 1.1. The router took up and routed again 237
released nets beside the new tie nets, 15 of them clock leaves. Run
``eco2`` recorded the figures.

Release 1.2 is commit ea76ba1, tagged ``v1.2``. Run ``release-1.2`` made
``make signoff`` and ``signoff run signoff/cayenne_eco2.toml --release``
from a fresh clone of it with an empty build folder, and both gave SIGNOFF
PASS with nothing pending (run record ``release-1.2``, which also gives the
checksums of each release's final DEF and GDS). Its sign-off also covers
the reach of the spare flops and the ties of the spares.

The static drop of release 1.2 reads 0.074% on ``VDD`` against 0.059% for
release 1.1 at the same power. The drop solver's model of ``VDD`` has
506,588 resistors against 261,249, since every decap cell's supply pins
join the rails, and the average drop fell from 0.107 to 0.098 mV. The
change was read from the solver's logs and not traced further.

The reach of the spares is measured between cell centres. In release 1.2
the farthest register and spare flop pins are 156 um apart, and no spare
was used in a fix before release 1.3.

Release 1.3
===========

Release 1.3 adds bit 5 of ``RESULT``, set when the occasion waited for room
in the report queue, and changes ``ID`` to 0xCA5E0131 (0xCA5E0111 in
release 1.2). It is a metal-only ECO (ECO 3) on release 1.2's routed
database and differs from release 1.2 only in the masks of Metal1 to Metal4
and Via1 to Via3. Of its spare cells, 20 in groups g03, g16, g17, g21, g22,
g26 and g41 are connected by 52 routed nets (run record ``eco3``,
Cayenne-SIC integration, sections Spare cells and Masks of release 1.3). No
cell is added, removed, moved or resized, and every other wire of release
1.2 is kept. Chains 0, 4 and 5 hold 742, 714 and 714 flops (739, 713 and 713
in release 1.2). The RTL change is a second patch set in ``eco/eco3/``,
applied to a copy after ECO 1's. Run ``eco3`` recorded the figures, and
``make power-1.3`` makes the power tables of the release.

The picture is release 1.3's final layout from run ``eco3``: logic in grey,
decap cells in blue, unused spare groups in red with their tie cells in
orange, the used spares in white, the patch's wires in cyan and the SRAMs in
green.

.. image:: ../runs/eco3.png
   :width: 500

Release 1.3 is commit 2cfa196, tagged ``v1.3``. Run ``release-1.3`` made
``make signoff`` and ``signoff run signoff/cayenne_eco3.toml --release``
from a fresh clone of it with an empty build folder, and both gave SIGNOFF
PASS with nothing pending (run record ``release-1.3``, with the checksums
of each release's final DEF and GDS, which match run ``release-1.2`` for
releases 1.0 to 1.2). Its sign-off also covers the reach and ties of the
spares and the mask list, and its hand-off views were built and checked.
Each own check treats the 20 used spares as ordinary cells, and in the
reset check the five used spare flops read 0.

Release 1.3's copy adds the second patch set, and its bench expects the
waited bit in every ``RESULT`` value. The ``backpressure`` run leaves
reports in the queue so that an occasion's first, fourth, last or only
report waits. It starts one occasion on a full queue that never waits,
makes one wait exactly one cycle and another none, writes ``MAX_USERS``
while a report waits, and resets the block by cfg reset and by core reset
(once while a report waits) with bit 5 set. The ``workload`` run keeps the
stream drained, with bit 5 clear and the four-user figure unchanged. In run
``eco3`` the mutants gave 30 of 30 and 18 of 20 with the same two
survivors, and coverage was 99.1% of lines and 98.4% of branches. Of 15
hand mutants of the new logic, 12 were caught. The three survivors still
apply and are listed among the weaknesses in the README.

These weaknesses of release 1.3 do not apply to release 2.0:

* Release 1.3 used five spare flops, so the farthest register lies 270.7 um
  from a remaining spare flop. The 150 um reach of release 1.2 no longer
  holds, and the release 1.3 check is held to 292 um (design review, row
  M4).
* The patch's nets were chosen in part by random simulation of the netlist,
  which once matched a net that differed only in a rarely reached state. The
  equivalence proof found it, and only the proof, not the simulation,
  decides the patch.
* Sign-off's ``rtl`` check leaves ``u_cfg.axi_rdata[5]`` to random runs,
  which seldom fill the report queue. The proofs of the patched netlist
  decide it.
* Three nets that gained a load in release 1.3 drive eight pins, the kit's
  fanout limit (design review, row M8).

Release 2.0
===========

Release 2.0 has the function of release 1.3 in a new layout for less power,
in release 1.3's outline and pins. Its RTL is release 1.3's patched copy
with a third patch set in ``eco/v2/``, which loads the SRAM address, data
and mask registers only on an access. An open tool's clock gate pass adds
64 gates on the enables of register banks of 4 bits or more ahead of
synthesis. The layout is built again from the synthesized netlist with
release 1.0's floorplan, power grid and settings, its own scan chains, 60
spare groups and decap cells in every free site (run ``v2``).

The function, ``ID``, registers, ports, pins and outline are those of
release 1.3, and everything inside the outline is new. The GDS, the
netlist, the LEF obstructions, the parasitics, the timing models and the
spare table differ from release 1.3's. The eight chains hold 718 flops each
in a new order, and 60 spare groups of 12 cells and 52,668 decap cells are
placed by the flow. Power on the workload is 23.1 mW against 30.3 mW. The
chip has to run its top-level timing, its LVS and DRC, its IR drop and its
test patterns again with release 2.0's views, and check its clock balance
for an insertion delay of 2.045 ns against 2.061 ns (Cayenne-SIC
integration, section Taking release 2.0 in place of release 1.3).

Run ``v2`` recorded the figures and signed the release off (SIGNOFF PASS,
nothing pending), with its clock gating check in ``func`` and ``capture``,
the comparison of its pins and outline with release 1.3's final DEF, the
decoupling figures at its power and its views, whose timing models agree
with the flat timing within 7.8 ps. It is the second run of that name. The
first (commit e37cb0a) passed sign-off, but its views failed the Liberty
check on ``scan_in[6]``, and the layout was rebuilt from the tree stage
with the port cells at their pins (run record ``v2``).

Release 2.0 is commit ca5130a, tagged ``v2.0``. Run ``release-2.0`` made
``make signoff`` and ``signoff run signoff/cayenne_v2.toml --release`` from
a fresh clone of it with an empty build folder, and both gave SIGNOFF PASS
with nothing pending (run record ``release-2.0``, with the checksums of
each release's final DEF and GDS, which match run ``release-1.3`` for
releases 1.0 to 1.3 and run ``v2`` for release 2.0).

Release 2.0's copy adds the third patch set and leaves the bench as it is.
In run ``v2`` the bench passed 18 of 18 runs, the mutants gave 30 of 30 and
18 of 20 with the same two survivors, and coverage was 99.1% of lines and
98.4% of branches. ``make proof-report-wait`` proves by k-induction with
SymbiYosys (``formal/report_wait.sby``), on release 1.3's patched RTL and
on release 2.0's, that a report's wait ends before its push and that every
wait reaches the waited bit of ``RESULT``.

Release 2.0 has these weaknesses of its own:

* Its bank clock gates come from an open tool's clock gate pass ahead of
  synthesis, not from synthesis. Synthesis's own gating gated only 320 of
  1,981 enable bits, because every reset of the block passes the test-mode
  bypass of its synchronizer.
* No bank gate sits behind a unit clock gate. Two gates in series left the
  equivalence proof without an answer, so registers behind unit gates keep
  their multiplexers, and the enables tried for the sample front end were
  dropped.
* Shift power is not reduced, because every bank gate is open while
  ``scan_en`` is high. The power of ``shift`` and ``capture`` (21.5 mW and
  a 112 mW bound for the capture pulses) is estimated at a uniform activity
  and was not simulated.
* Glitch power is not in the power figures, since the sign-off command's
  activity comes from a simulation without cell delays.
* Its decap capacitance (2,372 pF against a need of 1,136 pF) rests on the
  same upper estimate and one-cycle charge model as release 1.2's.
* By that one-cycle model, the supply droops about 297 mV (27.5%) on a
  shift edge and 283 mV (26.2%) on a capture pulse at the estimated test
  power and a toggle activity of 0.5, against the 10% limit (design review,
  row L1). Every free site already holds a decap cell, so this is not cured
  in the block. The integration notes give the chip's test program the
  toggle activity that keeps the estimate at 10%. No dynamic drop analysis
  was run.
* The post-route repair made no change. Its first round could not place its
  hold buffers, since the decap cells fill every free site before detailed
  routing, and it was undone. Hold ends at +0.075 ns, positive but below the
  repair's 0.1 ns aim (design review, row L3).
* The scan chains are stitched anew by location, 8 chains of 718 flops, so
  release 1.3's test patterns do not apply. ATPG has to be run on release
  2.0's netlist.
* It has 60 spare groups (720 spare cells) where release 1.2 has 73 (876).
  Sixty keep every register within 150 um of a spare flop on release 2.0's
  placement.
* No proof compares release 2.0's RTL with release 1.3's. The unchanged
  behaviour at the ports rests on the locked bench, and mutants of the SRAM
  input enables, whose held values no port shows, were not run.

Release 3.0
===========

Release 3.0 runs ``clk_core`` at 160 MHz and ``clk_cfg`` at 80 MHz with the
RTL of release 2.0, unchanged, so its function, registers and ``ID`` are
release 2.0's (Cayenne-SIC specification, section 160 MHz grade). Release
2.0 timed at 160 MHz failed setup by up to 0.582 ns in the rebuilder, the
butterfly engine, the peak search, the sample buffer's SRAM read data and
``rpt_ready`` (``runs/speed-2.0.rst``). Release 3.0 is synthesized and laid
out again against the 160 MHz constraints (``constraints/grade160``) in
release 2.0's outline, pins, floorplan, SRAM places, grid, clock gates and
scan plan, with these changes to the layout flow (``flow/v3.mk``):

* each flop that captures an SRAM output is placed beside its pin, and the
  spare groups are planned after it;
* each SRAM clock pin that is the only load of its leaf buffer is taken one
  tree level up;
* after the tree the constraints hold the paths between ``clk_cfg`` and
  ``clk_core`` over release 2.0's window of ``clk_cfg`` arrival (-0.082 to
  +0.211 ns), so that release 3.0 fits every chip made for release 2.0;
* one round of repair after routing, then a trim of the hold cells and
  repair buffers that the routed timing on sign-off's parasitics no longer
  needs, and decap cells after both. A repair round that is taken back
  stops the flow.

Release 3.0 is commit 34dbfed, tagged ``v3.0``, and is signed off by run
``v3`` (SIGNOFF PASS), whose figures the README gives beside release 3.1's.
Run ``release-3.0``, ``make signoff`` and ``signoff run
signoff/cayenne_v3.toml --release`` from a fresh clone of commit 34dbfed
with an empty build folder, rebuilt all six releases and gave the same
figures (``runs/release-3.0.rst``). The first candidate, tagged
``v3.0-rc1``, signed off too, but the repair audit found 30 excess hold
cells on it, and it was not released (``runs/v3.rst``, trial
``v3-window``). Every own check passes on release 3.0, and its views pass
their checks, with timing models within 7.9 ps of the flat timing.

Release 3.0 has these weaknesses beyond the fault above:

* The SRAM clock pins lead their flops on purpose, and the ``clk_core``
  skew is 0.515 ns against the 0.6 ns limit (0.523 ns for ``clk_scan`` in
  ``shift``).
* Hold at the fast corner is +0.035 ns after the trim, and the
  ``clk_cfg`` window keeps 0.021 ns of hold.
* By the one-cycle model it droops 294 mV on a shift edge and 277 mV on a
  capture pulse at an activity of 0.5 (design review, row L1).
* Two mutants survive the locked bench at 160 MHz (94 and 97 in its draw).
  The analysis that the specified clocks miss the window of the first was
  made at 137 MHz only.
* The typical corner was not read for the ``clk_cfg`` window.

Building a release
==================

The tree builds every release of this history, each in its own build
folder:

* ``make final`` rebuilds release 1.0's layout in ``build/cayenne``, and
  ``make signoff`` judges it with ``signoff/cayenne.toml`` first.
* ``make eco-final`` builds release 1.1 on top of it in ``build/eco1``, and
  ``make signoff`` judges it with ``signoff/cayenne_eco1.toml`` after 1.0.
* ``make eco2-final`` builds release 1.2 on top of release 1.1 in
  ``build/eco2``, and ``make signoff`` judges it with
  ``signoff/cayenne_eco2.toml`` after 1.1.
* ``make eco3-final`` builds release 1.3 on top of release 1.2 in
  ``build/eco3``, and ``make signoff`` judges it with
  ``signoff/cayenne_eco3.toml`` after 1.2.
* ``make v2-final`` builds release 2.0 in ``build/v2`` from its patched
  copy (``make v2-src``), its clock gates (``make v2-gates``) and its
  synthesis (``make v2-synth``), through ``v2-place``, ``v2-cts`` and
  ``v2-route``, with both proofs before the final database. ``make
  v2-checks`` compares its pins with release 1.3's final DEF, so release 1.3
  is built first, and ``make signoff`` judges it with
  ``signoff/cayenne_v2.toml``.
* ``make v3-final`` builds release 3.0 in ``build/v3`` in the same way
  from its patched copy, and ``make v3-checks`` compares its pins with
  release 2.0's final DEF. ``make signoff`` judges it with
  ``signoff/cayenne_v3.toml``.
* ``make views`` writes release 3.1's views (README), ``make views
  RELEASE=3.0 SIGNOFF_RUN=build/signoff/v3`` release 3.0's, ``make views
  RELEASE=2.0 SIGNOFF_RUN=build/signoff/v2`` release 2.0's, ``make views RELEASE=1.3
  SIGNOFF_RUN=build/signoff/eco3`` release 1.3's, ``make views RELEASE=1.2
  SIGNOFF_RUN=build/signoff/eco2`` release 1.2's, ``make views RELEASE=1.1
  SIGNOFF_RUN=build/signoff/eco1`` release 1.1's and ``make views RELEASE=1.0
  SIGNOFF_RUN=build/signoff/full`` release 1.0's.

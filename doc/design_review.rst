=============
Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it. Rows R1 to R14 come from the first review
of the plan, rows S1 to S4 from a second reading of the plan and the
requirements, and rows C1 to C8 from a review of the first full pass and
from reading its timing margins. Rows E1 to E9 come from working cases through
the ``RESULT`` change of release 1.1, as first proposed, against the release
1.0 specification, the interface document and the RTL. Nothing was simulated
in that review. Rows P1 to P15 come from working cases through the plan of
ECO 2 and its first build against the requirements, the specification and
the integration notes, with the own checks, the kit's density deck and
short scripts on copies of the build's files; no whole sign-off run was
part of it. Rows M1 to M12 come from working cases through ECO 3, the
metal-only change of release 1.3, against the requirements, the
specification, the interface document, the integration notes and the
connection list, with the first whole sign-off run of the ECO, its build
files, short scripts and equivalence runs on copies of its netlists. Rows
L1 to L7 come from release 2.0, rows T1 to T5 from release 3.0 and rows V1
to V4 from release 3.1, each set in its own section below. Bench
runs are named by their plusargs (see the testbench section of the README),
layout runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An AXI read of the reference during the rebuild or the multiply pass
       either skips a bin or stalls the rebuild, and a one-cycle stall puts a
       read and the nine-cycle write-back into one residual bank.
     - serious
     - Reference reads follow the engine rule like writes and answer SLVERR
       unless the engine is disabled and idle.
     - bench ``test=slverr``
   * - R2
     - A reset of one domain changes flops that a running domain reads at an
       arbitrary phase (``rst_cfg_n`` clears the enable and kernels the engine
       reads; the smp and core resets clear pointers under the other side).
     - serious
     - One reset synchronizer per domain resets the whole domain, the core
       synchronizer takes ``rst_core_n`` AND ``rst_cfg_n``, and every other
       effect travels as a stretched level through a two-flop synchronizer.
     - bench ``test=resets`` at several seeds; crossings entries; the
       four-state reset check (``make reset-sim``)
   * - R3
     - With ``rst_smp_n`` in the middle of a load the loader finishes and a
       stale symbol is reported; with ``rst_core_n`` mid-capture the front
       commits a symbol with stale words.
     - serious
     - The synchronized smp reset level abandons a load and clears the read
       pointer; the core reset level clears the front's capture state through
       the clear handshake.
     - bench ``test=resets``
   * - R4
     - In ``capture`` the cfg flops on ``clk_scan`` and the engine on OCC
       pulses had no timing relation, or lost their bound in clock groups.
     - serious
     - The capture constraints bound both directions with
       ``set_max_delay -ignore_clock_latency`` of 7.299 ns and
       ``set_false_path -hold``, with reasons; the tester gives the capture
       pulse at least ten fast cycles after ``scan_en`` falls.
     - early sign-off in ``capture`` in CI; sign-off in ``capture``; the OCC
       netlist check (``make occ-check``)
   * - R5
     - The unit estimates were too low for a kit without a full adder, so
       the placed size and the rebuilder channel were underestimated.
     - serious
     - Sizes follow the first synthesis; ``KERNEL_TAPS`` is chosen from the
       placed count.
     - cell counts for ``KERNEL_TAPS`` 1, 2 and 3 in ``runs/``
   * - R6
     - One clock gate per unit cannot meet the insertion budget under the
       kit's fanout limit of 8.
     - serious
     - Each unit's gate is cloned per leaf cluster of at most 64 sinks and
       placed with it.
     - trial clock tree on the first placement and the clock check on the
       final layout (``make clock-skew``), in ``runs/``
   * - R7
     - A symbol captured while the engine was disabled was processed when the
       engine was enabled again, possibly much later.
     - minor
     - While disabled the core releases each published symbol at once and
       counts it as discarded.
     - bench ``test=disabled``
   * - R8
     - The taper table and prefix length crossed into ``clk_smp`` on every
       sample.
     - minor
     - The front loads its own copy when its synchronized enable rises.
     - crossings check in ``func``
   * - R9
     - The handover from rebuild to multiply pass is safe only for an odd
       distance between written and read bins.
     - minor
     - The multiply pass reads in the cycle after the rebuild's last read;
       every SRAM wrapper asserts one access per cycle.
     - the wrapper assertion, active in every bench run
   * - R10
     - Equal peaks at delays 100 and 300 arrive in cycles 100 and 44 of the
       last stage, so a running maximum keeps the wrong one.
     - minor
     - The lowest delay wins among equal magnitudes, compared by index.
     - bench ``test=ties``
   * - R11
     - A reset during an AXI write to the reference can corrupt the word or
       another word, because flops that the reset clears asynchronously
       drive the macro's inputs, or form them, inside a clock edge's window.
     - serious
     - SRAM pin flops have no reset. The reference requests come from one
       request flop, every flop that forms the reference SRAMs' inputs has
       no asynchronous reset, and the flops that could raise the request
       take their reset at a clock edge (release 3.1).
     - ``make ref-reset``, a netlist bench whose flops settle to a random
       value inside their window, with ``rst_core_n`` and ``rst_cfg_n`` at
       the registering edge and the two before it, then a read-back of all
       512 words; it fails on release 3.0 (``make ref-reset-fails``)
   * - R12
     - SRAM input hold binds at the slow corner, and padding sized at the
       fast corner falls short.
     - minor
     - Hold is repaired with both corners loaded and SRAM inputs are padded
       at the slow corner.
     - hold at both corners in sign-off (``first-route`` and ``signoff-pass``
       runs)
   * - R13
     - The OCC's own flops run on the raw clock far outside the domain's skew
       window.
     - minor
     - They take their clock from a delayed branch inside the window.
     - the clock check (``make clock-skew``), which counts every flop
   * - R14
     - The 1.5:1 ratio belongs to the die, not the core.
     - minor
     - The die is 1.5:1 and the core margins keep the ratio.
     - the floorplan rules check in CI
   * - S1
     - An AXI write to the reference is answered OKAY but lost when
       ``rst_core_n`` asserts just before the slave accepts it, because the
       slave learns of the reset two to three cycles late.
     - serious
     - The response waits four ``clk_cfg`` cycles after the synchronized
       acknowledgement and answers SLVERR if the stretched core reset level
       appears from request to response.
     - bench ``test=resets``
   * - S2
     - A core reset changes the engine's idle status asynchronously at the
       inputs of running ``clk_cfg`` flops, so a protected write can be
       partly applied under SLVERR.
     - serious
     - Core status enters ``clk_cfg`` only through two-flop synchronizers, and
       protected writes need the synchronized idle level.
     - crossings check; bench ``test=slverr``
   * - S3
     - A one-cycle ``rst_core_n`` clears the read pointer before the front has
       cleared the write pointer, so the core reloads an old symbol.
     - serious
     - The read side stays cleared until the front has acknowledged its
       pointer clear and dropped the acknowledgement again.
     - bench ``test=resets`` (one-cycle core reset with the engine enabled)
   * - S4
     - The OCC could pulse before ``scan_en`` had reached every flop, since
       ``scan_en`` is not timed in ``capture``.
     - serious
     - The OCC waits four more fast cycles after the synchronized fall, so
       the first pulse comes at least six fast cycles after the fall, while
       ``shift`` timing bounds the arrival of ``scan_en`` to 25.8 ns.
     - ``shift`` timing of ``scan_en``; the OCC netlist check
       (``make occ-check``), first pulse at least six fast cycles after the
       fall
   * - C1
     - The static IR drop of 0.048% was measured with every TopMetal1 pin
       shape as an ideal supply, close to a perfect grid, while the chip
       feeds the block only where its TopMetal2 straps cross those stripes,
       and no document stated where that is.
     - serious
     - The specification's power grid section states the assumed strap plan
       (10 um TopMetal2 straps, 180 um per net) and its derivation, and the
       sign-off configuration feeds each rail only at the crossings, which a
       script finds in the final DEF.
     - run ``ir-feeds``; the sign-off ir check at the feed points (run
       ``closure``)
   * - C2
     - 10,066 of 46,366 endpoints sat under 20 exceptions with no count or
       proof per exception, and the ports that a mode does not use had a
       false path inside one clock without a proof.
     - serious
     - Those ports are bounded like asynchronous inputs, only the shift
       inputs keep a false path, and the constraints document lists each
       exception with its endpoint count and reason.
     - ``make exceptions``, which fails on an unproved false path inside one
       clock; the sign-off sdc, constrained and exceptions checks
   * - C3
     - The load-abort mutant was called equivalent on a proof that was kept
       outside the repository, and the ``engine_en`` survivor had no written
       condition.
     - minor
     - The k-induction proof is committed, and the exposing condition of the
       ``engine_en`` mutant is written down with an assertion that fails once
       the window can be reached.
     - ``make proof``; assertion ``idle_clear_when_enabled`` in every bench
       run
   * - C4
     - The CI entry installed only make, python3 and git, so a new machine
       failed somewhere inside ``make ci`` without saying what was missing.
     - minor
     - The entry checks every program that ``make ci`` runs, installs the
       Debian packages among them and names the rest when they are missing.
     - fresh clones with an empty build folder and an empty HOME
   * - C5
     - The macro and pin scripts typed the SRAM sizes, so another macro
       variant would have been placed on the old outlines.
     - minor
     - The sizes come from the masters in the database.
     - byte-identical placed DEF; the floorplan rules check in CI
   * - C6
     - The report queue's entries spread 1 mm west of the east edge, and
       ``rpt_ready`` reached the output registers over 600 um with a buf_1 at
       the end, the worst port path at +0.513 ns.
     - minor
     - The queue is placed in a region at the east end of the middle band,
       which is removed before timing repair and the clock tree.
     - ``make margins`` on run ``closure``
   * - C7
     - Port buffers were placed next to their loads, up to 800 um from the
       pin (``scan_in[7]``), so the chip saw a long wire at the pin, and the
       block's timing model differed from flat timing by 48 ps there.
     - minor
     - Every port's buffer is moved beside its pin before timing repair.
     - ``make check-liberty``
   * - C8
     - The layout tool's extraction reads long wires at a fifth of
       sign-off's resistance, so repair left X1 drivers on 100 to 160 fF at
       up to 1.4 ns slew, and a path through three of them lost 0.4 ns at
       sign-off.
     - minor
     - The layout flow repairs every net to 0.6 ns of slew.
     - the sign-off slack check (run ``closure``)
   * - E1
     - ``RESULT`` was to be written in the cycle in which the engine goes
       idle, but the idle bit stays 0 while ``ENGINE_EN`` is 1, so ``RESULT``
       would never change while the engine runs. A write two edges late
       could take the next occasion's number.
     - serious
     - An occasion finishes on the ``clk_core`` edge on which the sequencer
       leaves its last user, and ``RESULT`` is written on that edge with the
       number the occasion ran under. With the engine enabled, firmware
       compares ``RESULT`` bits 11:8 with ``OCCASIONS``.
     - bench ``test=edges`` (the sixth occasion starts in the cycle after the
       fifth finishes), ``test=workload`` and ``test=users8``, which read
       ``RESULT`` throughout with the engine enabled and accept only the held
       or the next result in order; bench ``test=disabled`` (``ENGINE_EN``
       cleared during an occasion, ``STATUS`` idle, then ``RESULT``)
   * - E2
     - At a last user whose peak is not above ``THRESHOLD`` both end
       conditions hold, and the proposed bit 4 had a different value under
       each (0x100 for ``MAX_USERS`` 1 with no peak). Bit 4 was also stated
       against ``THRESHOLD`` and ``MAX_USERS``, which may be rewritten during
       the occasion, and a write on the start edge had no stated outcome.
     - serious
     - Bit 4 is set when the occasion made fewer reports than the
       ``MAX_USERS`` sampled at its start, which happens exactly when a
       user's peak, the last included, was not above the sampled
       ``THRESHOLD``. A write that completes on the start edge leaves the
       occasion with the old value.
     - the reference model's tests (``RESULT`` at the limits of ``MAX_USERS``
       and ``THRESHOLD``, bit 4 against the report count); bench
       ``test=edges`` (``THRESHOLD`` and ``MAX_USERS`` written during an
       occasion, ``MAX_USERS`` 1 with no peak above) and ``test=resets`` (one
       user under ``MAX_USERS`` 1). No run aims a write at the ``clk_cfg``
       edge on which an occasion starts, so that case is covered by the RTL
       alone (the settings flops load on the start edge) and stays open.
   * - E3
     - A load abandoned by ``rst_smp_n`` counts in ``OCCASIONS`` but makes no
       report. Writing ``RESULT`` on every return to idle would record a
       result that the occasion never had, built from the previous
       occasion's last decision.
     - serious
     - An abandoned load does not finish an occasion and leaves ``RESULT``
       unchanged, and the register keeps its proposed fields with no
       abandoned bit. ``RESULT`` bits 11:8 lag ``OCCASIONS`` until the next
       occasion finishes. ``RESULT`` is written only when an occasion leaves
       its last user.
     - bench ``test=resets`` (``rst_smp_n`` during a load leaves ``RESULT``
       unchanged and counts in ``OCCASIONS``, and the next occasion gives its
       own result)
   * - E4
     - A core reset between the ``STATUS`` read and the ``RESULT`` read
       clears ``RESULT``, so firmware got SLVERR or a 0 with no stated
       meaning, and the reset table did not list ``RESULT``.
     - minor
     - ``rst_core_n`` and ``rst_cfg_n`` clear ``RESULT``, and the reset table
       says so. ``RESULT`` reads 0 until an occasion finishes after the last
       core or cfg reset, and no occasion writes 0. The firmware procedure
       allows SLVERR or 0 after a core reset.
     - bench ``test=slverr`` (SLVERR in a core reset, 0 after it, and the
       first OKAY read after the level falls returns 0); bench
       ``test=resets`` (0 after core and cfg resets, the first read after a
       cfg reset SLVERR or 0); the four-state reset check (``make
       reset-sim``) on the ECO's final netlist
   * - E5
     - A core reset reaches the result flops and the core reset level flop at
       different times, so the ``clk_cfg`` copy could take a partly cleared
       value (0x110 from 0x113) one cycle before the level is seen and return
       it OKAY. ``DISCARDED`` and ``OCCASIONS`` have the same window.
     - serious
     - ``RESULT`` crosses through a two-flop synchronizer and a third flop
       that is cleared while the core reset level is seen, which holds while
       the reset reaches the result flops and the level flop within one
       ``clk_cfg`` period. ``DISCARDED`` and ``OCCASIONS`` keep the crossing
       of release 1.0, so their window stays open, and the specification
       states it.
     - No simulation covers the window, because the bench and the netlist
       checks run with zero delay and cannot show it. It is covered by the
       structure of the RTL, which the equivalence check proves to be kept in
       the routed layout (``make eco-final``). The assertion skew of the core
       reset network was not measured.
   * - E6
     - With ``MAX_USERS`` 8 and eight users above ``THRESHOLD``, a count
       formed as the user index plus one in three bits wraps to 0. That gives
       0 users with bit 4 clear, and the reset value 0 at occasion numbers
       that are multiples of 16.
     - serious
     - The count is formed in four bits, so bits 3:0 range from 0 to 8.
     - bench ``test=users8`` and ``test=edges`` (eight users, bits 3:0 read
       8); the reference model's tests
   * - E7
     - The proposed change kept ``ID``, and a read of 0x002C just after a
       cfg reset answers SLVERR in both releases (release 1.0 as an unmapped
       address, release 1.1 while the core reset level is seen), so firmware
       could not tell the releases apart.
     - serious
     - ``ID`` bits 15:8 hold the major and bits 7:4 the minor release, so
       ``ID`` changes in release 1.1, and firmware identifies the release by
       ``ID``. The netlist change is one bit of the constant.
     - every bench run, which reads ``ID`` at bring-up against the model's
       value; bench ``test=slverr`` (0x002C read-only, writes SLVERR with any
       strobes) and ``test=resets`` (the first read of ``RESULT`` after a cfg
       reset SLVERR or 0 OKAY); release 1.0's bench ``test=slverr``, which
       lists 0x002C among the unmapped addresses
   * - E8
     - An occasion finishes when its last report enters the report queue, so
       with ``rpt_ready`` low ``RESULT`` counts reports that have not left,
       and a core reset discards them.
     - minor
     - Bits 3:0 count the reports placed in the report queue, and the
       interface document states that they may not have left and that a core
       reset discards them.
     - bench ``test=backpressure`` (``RESULT`` of the first occasion read
       while ``rpt_ready`` is low and no report has left)
   * - E9
     - New flops left off the chains break full scan, and stitching them in
       changes the chains and the load length against the integration notes.
       New clock sinks on full leaves need another buffer, and a clock gate
       for the result flops would add a clock-tree cell.
     - serious
     - ``RESULT`` is loaded through an enable with no clock gate. The 27 new
       ``clk_cfg`` flops and the 9 new ``clk_core`` flops are stitched into
       chains of their own domains and take their clock from leaves with
       spare fanout. The integration notes give the new chain lengths.
     - the scan check (``make scan-shift``) and the four-state reset check
       (``make reset-sim``) on the ECO's final netlist and DEF; the
       equivalence check of the routed ECO netlist (``make eco-final``); the
       clock check (``make clock-skew``) on the parasitics of the ECO's
       sign-off run ``eco1``
   * - P1
     - The router took up and routed again 237 released nets beside the new
       tie nets, 15 of them clock leaves and one the first stage of a
       synchronizer, so the released wiring is not kept as the first text
       said. The frozen ``clock_tree`` item compares cells, places and sinks
       and does not see wires. Clock arrivals moved by 0.6 to 4.8 ps and
       setup slack by 3 ps.
     - moderate
     - The flow comment, the integration notes and the release history name
       the rerouted nets. The sign-off bounds them with ``nets_rerouted``, the
       frozen table also keeps ``netlist`` (every cell and connection) with
       only the added spare and tie cells excepted, and timing is judged at
       sign-off. Holding the released wires as special nets was not tried.
     - run ``eco2`` (``frozen`` with ``netlist`` and ``clock_tree``, goal
       ``nets_rerouted``, ``slack``)
   * - P2
     - Decap cells take every free site, so the widest free run of release
       1.2 is 4.8 um and no 16.8 um flop of a later base-layer ECO fits. The
       ECO flow's placement used fill cells only as room.
     - moderate
     - The placement of the ECO flow counts decap cells as room and removes
       those it takes, and the specification says so.
     - ``make eco2-room`` (a scan flop placed on a copy of release 1.2's
       database in place of five decap cells, placement legal)
   * - P3
     - A copy of the netlist with one spare input left open and one tie
       cell made a tie-high proves equal to release 1.1, since nothing
       compared reads a spare. The reset and OCC checks catch the flop, and
       no check catches the open gate input.
     - moderate
     - An own check reads the final netlist: every spare input on the
       tie-low net of its own tie cell, every output open, and no other pin
       on the tie net.
     - ``make eco2-ties``, which fails on that doctored copy
       (``make eco2-ties-fails``)
   * - P4
     - The specification and the run record said that the sign-off power
       leaves out the decap cells' leakage. The sign-off run lists all
       49,578 of them, 9.2 uW in all.
     - minor
     - Both texts give the decap leakage as part of the sign-off power.
     - run ``eco2`` (power, leakage 0.061 mW against 0.051 mW)
   * - P5
     - The reach of 150 um is measured between cell centres. From the
       register's pins to the spare flop's pins the farthest pair is 156 um.
     - minor
     - The specification states that the limit is between centres and gives
       the pin distance.
     - the reach check (``make eco2-reach``)
   * - P6
     - The failing case of the reach check only had no spare flop at all, not
       a register too far away.
     - minor
     - The check must also fail on release 1.2 with a limit of 140 um.
     - ``make eco2-reach-fails``
   * - P7
     - The decap trial's make target ignored the DRC verdict, and its
       comment still said that violations were expected.
     - minor
     - The target fails unless the DRC passes, and the comment gives the
       trial's result.
     - ``make decap-trial``
   * - P8
     - The decoupling table counted one decap cell per four- and eight-site
       filler and called the seven-site ``sg13g2_decap_8`` an eight-site cell,
       while the ECO placed 2,229 pF.
     - minor
     - The table names the filler cells it counts, and the specification
       quotes the placed figures.
     - ``make eco2-figures``
   * - P9
     - The first whole sign-off run of the ECO failed its ``record`` check,
       since no figures of the configuration were recorded, and it judged
       the configuration before its goals were written.
     - minor
     - Run ``eco2`` records the figures with the goals in place, and the
       release run is judged against them.
     - runs ``eco2`` and ``release-1.2``
   * - P10
     - ``SPARE_WINDOW`` bounds the rows searched, not the distance along a
       row, as its comment said. The farthest tie cell lies 46 um from its
       group's point.
     - minor
     - The comment says what the setting bounds.
     - 
   * - P11
     - The comment of the ECO 2 section said that make rebuilds release 1.1
       first, which only ``make signoff`` does.
     - minor
     - The comment names the targets.
     - 
   * - P12
     - A later ECO copied from ECO 1's script clears every do-not-touch
       mark, the tie nets carried none, and the hand-off views carry none.
     - moderate
     - The tie nets are marked too, ECO 2 fails unless every spare cell, tie
       cell and tie net is still marked when the database is written, and
       the integration notes ask the chip to leave ``spare_*`` alone.
     - ``make eco2-final`` (message FLW-0106 with 2,628 marks)
   * - P13
     - The chip's timing and test tools see 73 flops and 73 clock gates with
       no clock, 73 scan flops on no chain and spare logic whose faults
       cannot be observed.
     - minor
     - The integration notes say so and ask the chip to leave ``spare_*``
       out of timing, test coverage and repair.
     - 
   * - P14
     - The requirements ask that every cell serve the function. Spare, tie
       and decap cells serve none.
     - minor
     - No change. The rule is read as one for the RTL, where it stands; the
       spare and decap cells are layout cells that serve a later fix and the
       supply, and the specification gives their reason.
     - 
   * - P15
     - The worst static drop on ``VDD`` rose from 0.633 to 0.801 mV at the
       same cell, although the decap cells only add conductance to the
       rails and 2.8 uW of load.
     - minor
     - Listed in the release history as read from the drop solver's logs (twice the
       resistors, a lower average drop) and not traced further. The figure
       is 0.074% against the limit of 2%.
     - run ``eco2`` (``ir``)
   * - M1
     - The first whole sign-off run of ECO 3 failed ``crossings`` in
       ``capture``: the spare flops of ``RESULT`` bit 9 (g26, ``clk_core``)
       and of its first ``clk_cfg`` stage (g22) carry no unit's name, so the
       capture entry of ``u_core.*`` to ``u_cfg.*`` did not cover them. Its
       ``record`` check failed too, since no figures were recorded.
     - moderate
     - The ECO 3 configuration lists that crossing with the capture entry's
       reason, and run ``eco3`` recorded the figures.
     - runs ``eco3`` and ``release-1.3``
   * - M2
     - A rerun of ``make eco3-final`` after that sign-off run wrote the
       final GDS again with a new date, so the file in ``build/eco3/final``
       was no longer the stream that DRC and LVS had judged, and the views'
       LVS netlist check refused it.
     - minor
     - ``make signoff`` builds, judges and hands off in one pass, and the
       release record gives the GDS content digest, which leaves the date
       out.
     - run ``release-1.3``
   * - M3
     - The interface document said that a write of ``MAX_USERS`` while a
       report waits answers SLVERR. ``MAX_USERS`` is writable at any time
       and sampled at the occasion's start, so the write completes OKAY and
       takes effect at the next occasion.
     - moderate
     - The row says so.
     - bench ``test=backpressure``
   * - M4
     - With the five spare flops taken, the farthest register lies 270.7 um
       from a remaining spare flop, so the 150 um reach of release 1.2 no
       longer holds around the groups used.
     - moderate
     - The specification and the integration notes state the figure, and
       release 1.3 holds its registers to 292 um, the 150 um of release 1.2
       plus one lattice pitch. A later fix there takes a neighbouring
       group's flop.
     - ``make eco3-reach``, and ``make eco3-reach-fails`` (150 um fails)
   * - M5
     - The integration notes gave four longer chains (three are), no chain
       lengths of release 1.3, no word that release 1.2's patterns no longer
       load, and asked the chip to leave every ``spare_*`` cell out of
       timing, test and repair, which would drop the 20 used spares.
     - moderate
     - The notes give the lengths and the pattern change, limit the rule to
       unused spares, and the spare table marks the used ones.
     - ``make eco3-checks`` (scan shift), ``make views``
   * - M6
     - Sign-off's ``rtl`` check leaves ``u_cfg.axi_rdata[5]`` and 439 other
       points to random runs, which seldom fill the report queue, so it
       says little about bit 5.
     - minor
     - No change to the check. The proof of the patched netlist against
       the patched RTL's netlist and sign-off's ``equiv`` check decide every
       register, bit 5 included.
     - ``make eco3-final`` (equivalence), run ``eco3`` (``equiv``)
   * - M7
     - The proof's renaming of spare flops found each register with an awk
       escape that one awk reads and another does not, so on a machine
       with the other awk the proof stops.
     - minor
     - The register name reaches awk through the environment.
     - ``make eco3-final``
   * - M8
     - Three nets that gained a load (``u_cfg.state[2]``, ``net10528``,
       ``net11595``) now drive eight pins, the kit's fanout limit, with no
       margin left for a later fix on them.
     - minor
     - No change; listed for the next fix.
     - run ``eco3`` (``electrical``)
   * - M9
     - The five clock leaves that gained a spare flop were routed again,
       and their 19 released sinks see the clock later than in release 1.2.
     - minor
     - The integration notes give the shift, and the clock check of each
       release on its own sign-off parasitics bounds skew.
     - ``make eco3-clock-skew``
   * - M10
     - The floorplan check finds a chain that ends on a synchronizer's first
       stage by register name, so it cannot see that spare flop g22 is one.
       g22 lies inside chain 0.
     - minor
     - No change to the check; sign-off's ``crossings`` check fails a chain
       that ends on a first stage whatever its name.
     - run ``eco3`` (``crossings``)
   * - M11
     - Three hand mutants of the new logic survive the bench: the waited
       flop without its reset, and reset values of 1 for bit 9 in the
       synchronizer and in the third flop. An occasion's start clears the
       flag, and the core reset level, which resets as seen, holds the
       third flop's input at 0, so none shows at the ports.
     - minor
     - No change; the reset check shows the five flops at 0 in and after
       reset.
     - ``make eco3-checks`` (reset check)
   * - M12
     - The specification said that every report waits before it is placed.
     - minor
     - It says that a report's wait always ends before it is placed.
     - ``make proof-report-wait``, a k-induction proof on the patched RTL of
       releases 1.3 and 2.0 that a report's wait ends before its push and
       that every wait, the last one included, reaches the waited bit of
       ``RESULT``. A mutant of the patched RTL that breaks either property
       fails it.

Release 2.0
===========

Rows L1 to L7 come from a single review of release 2.0. Cases were worked
through the requirements, the specification, the interface document, the
integration notes and the power plan, with release 2.0's RTL, its gated
netlist and a layout built by its flow, and with short simulations and
timer runs. The review did not use the database of run ``v2``, and its
figures were taken again from run ``v2`` where they enter the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Supply droop in the test modes. By the specification's one-cycle
       model, over release 2.0's 2,372 pF of decap cells and 305.7 pF of
       own decoupling, a shift edge with every gate open (21.5 mW at 40 ns,
       796 pC) droops about 297 mV (27.5%) and a capture pulse (112 mW at
       7.299 ns, 757 pC) about 283 mV (26.2%), against a limit of 10%. The
       need for decap had been derived from the workload in ``func`` alone,
       where the bank gates cut the power.
     - serious
     - The droop in the test modes is not cured in the block, because every
       free site already holds a decap cell. The specification (Floorplan,
       Decoupling) and the integration notes (Supply, Power by mode) give
       both figures as estimates, say that the model leaves out the grid's
       supply within the cycle and that no dynamic drop analysis was run,
       and hand the limit to the chip's test program with a stated
       condition. The scan data must toggle at most 0.14 per shift cycle
       and 0.16 per capture pulse (289 pC per cycle, estimates). The README
       lists the case among the weaknesses.
     - ``make v2-mode-power`` and ``make v2-decoupling`` on run ``v2``;
       Cayenne-SIC integration, sections Power by mode and Taking release
       2.0 in place of release 1.3
   * - L2
     - The static drop limit of 2% per rail was not shared between block
       and chip. The requirements share it out between the levels, since
       their drops add, but the specification gave the block's drop from
       its feed points the whole 2%, and the integration notes asked the
       chip to set aside 2% per rail for the block.
     - minor
     - A stated split in the specification (Floorplan, Power grid) and the
       integration notes (Supply, Drop and current). The block takes 0.5%
       per rail (5.4 mV) from its feed points on, and the chip's grid
       1.5% (16.2 mV) up to them. The block uses 0.072% on ``VDD`` and
       0.067% on ``VSS``. The sign-off limit stays at 2%, so the share rests
       on the measured drop.
     - run ``v2`` (``ir``); Cayenne-SIC specification, section Floorplan,
       Power grid
   * - L3
     - The post-route repair of release 2.0 made no change. The decap cells
       fill every free site before detailed routing, so the 510 hold
       buffers of its first round could not be placed and the round was
       undone. The specification and the run record described a repair to
       0.6 ns of setup and 0.1 ns of hold slack, and the run record held an
       empty section on power recovery. Hold ends at +0.075 ns.
     - minor
     - The specification (Power, Repair settings and Measured result), the
       run record and the release history say that the repair made no change, give
       the route log and the hold slack reached, and report the two power
       recovery trials. No change to the flow.
     - run ``v2`` (``slack``) and its route log; run record ``v2``,
       section Power recovery in repair
   * - L4
     - The bank width of 4 bits was asserted, and the plan's own figures
       contradict it. A gate (30.8 um2) is smaller than the two
       multiplexers of a 2-bit word (36.3 um2), and at a duty below 1% a
       2-bit word would save about 5 uW net and a 3-bit word about 10 uW.
     - minor
     - The specification (Power, Bank clock gates) says that the width was
       set, not derived, and costs the 44 narrower banks behind no gate by
       the plan's arithmetic. The 31 of them that would pay save about
       0.1 mW together (estimate). No change to the gating, so narrower
       banks stay ungated.
     - ``make power-2.0`` (bank table of run ``v2``); Cayenne-SIC
       specification, section Bank clock gates
   * - L5
     - The integration notes said that the flops driving SRAM pins become
       known at the first clock edges. With release 2.0's patch the 480
       address, data and mask bits load only on an access, so they stay
       unknown until their SRAM's first access, and a four-state
       simulation of the chip shows x on those pins.
     - minor
     - The integration notes (Resets) say so and that it is harmless,
       because the SRAM ignores these pins without its enables, and the
       list for the chip team has the item.
     - Cayenne-SIC integration, sections Resets and Taking release 2.0 in
       place of release 1.3. No check of the block lists these flops.
   * - L6
     - Figures that did not match the design. The run record gave 4 to 46
       registers per bank gate, but ``clock_gate_0`` and ``clock_gate_3``
       drive 64 clock pins, and the 41 of ``clock_gate_37`` include a
       lockup latch. The OCC check of release 2.0 was reported as two
       capture pulses at every sink, but it watches the OCC outputs and
       four ungated flops per OCC, so the capture of a gated flop rests on
       the clock gating check and the equivalence proofs, not on a
       simulation.
     - minor
     - The run record gives 4 to 64 clock pins per gate. The run record,
       the specification (Clocks, modes and resets, Scan chains) and the
       integration notes (Test) say what the OCC check watches and what the
       capture of a gated flop rests on. From release 3.0 the OCC check also
       watches one flop behind every bank and unit gate of each OCC, with
       random scan data loaded before each capture, and expects the pulses
       that each gate's simulated enable lets through, among them gates
       whose enable the first pulse changes. It fails with one gate's
       ``SCE`` left open.
     - ``make v2-checks`` and ``make v3-checks`` (OCC check and
       ``occ-check-fails``) on releases 2.0 and 3.0; ``make v2-gate-checks``
       on run ``v2``; Cayenne-SIC integration, section Test
   * - L7
     - The integration notes told the chip to time with release 2.0's
       timing models but said that the results of their checks were not
       recorded, and the list for the chip team lacked the items of L1, L2
       and L5.
     - minor
     - The views of the first run ``v2`` failed the model check on
       ``scan_in[6]`` by 28 ps, and the layout was rebuilt with the port
       cells at their pins. The integration notes (Hand-off views) give the
       result on run ``v2``, a worst difference of 7.8 ps against the 20 ps
       allowed, and the list for the chip team has the droop condition,
       the IR split and the unknown SRAM pins.
     - ``make views SIGNOFF_RUN=build/signoff/v2`` after run ``v2``;
       Cayenne-SIC integration, section Taking release 2.0 in place of
       release 1.3

Release 3.0
===========

Rows T1 to T5 come from a single review of release 3.0, made apart from its
design work. Cases were worked through the requirements, the
specification with its timing plan (section 160 MHz grade), the interface
document, the integration notes and the constraints, with timer runs on the
final database and parasitics of the first sign-off run of release 3.0, which
had release 2.0's clock constraints in the layout flow. Cases without a
fault: the residual loop (no RTL change, the one-access assertion active in
every bench run), ``rpt_ready`` (+0.492 ns to the flops, +0.578 ns to the
report queue's gates), the capture bound between the ``clk_scan`` flops and
the OCC pulses (worst path 4.71 ns against 6.25 ns), the two-clock sample
buffer (worst crossing 1.15 ns against 6.25 ns) and hold after the repair
and the trim (met in every mode at every corner).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - row
     - fault
     - severity
     - fix
     - covered by
   * - T1
     - The chip may deliver ``clk_cfg`` 0.082 ns before ``clk_core`` or
       0.211 ns after it (the margins published for release 2.0). The first
       layout of release 3.0 failed hold inside that window, by 0.023 ns
       from ``clk_cfg`` to ``clk_core`` and by 0.071 ns from ``clk_core``
       to ``clk_cfg`` (``u_cfg.u_occasions_sync``, ``u_result_sync``),
       where a torn ``RESULT`` could reach firmware. A chip made for
       release 2.0 could then fail with release 3.0 in its place.
     - serious
     - Once the tree is built, the 160 MHz layout constraints give
       ``clk_cfg`` a source latency of -0.082 ns early and +0.211 ns late
       (``constraints/clocks.tcl``, ``constraints/func.sdc``), so every
       repair and the trim hold these paths over the window. Sign-off's
       mode files keep the clocks aligned. The final layout holds the
       window with +0.021 ns of hold and +2.920 ns of setup.
     - ``make v3-cfg-window``, which failed on the first layout and fails
       with the window doubled (``make v3-cfg-window-fails``), on run
       ``v3``; Cayenne-SIC integration, section ``clk_cfg`` and
       ``clk_core``
   * - T2
     - The integration notes gave release 2.0's or release 1.0's figures
       for the clock periods and uncertainty, the crossing bound, the port
       slacks, the mean clock arrivals, the capture pulse power and the
       default of the views.
     - moderate
     - The integration notes give release 3.0's figures beside release
       2.0's, from run ``v3`` and its checks.
     - Cayenne-SIC integration; ``make views`` builds release 3.0's views
       by default
   * - T3
     - The clock gating check budget was given at 7.299 ns with release
       2.0's leads, and the ``clk_cfg`` gates at 14.598 ns.
     - minor
     - The specification (160 MHz grade, Clock gating check) derives the
       budget again at 6.25 and 12.5 ns with release 3.0's leads, and gives
       the worst slacks of the check.
     - ``make v3-gate-leads``, ``make v3-gate-checks`` and
       ``make v3-gate-checks-fails`` on run ``v3``
   * - T4
     - The plan said that the earlier SRAM clock keeps the read margin of
       the trial with the capture flops at the pins (+0.329 ns). The final
       layout has +0.227 ns there, and taking the SRAM clocks one level up
       raised the ``clk_core`` skew from 0.354 to 0.533 ns against the limit
       of 0.6 ns. The trial runs had no record, and the clock check read the
       137 MHz mode files.
     - minor
     - The specification states the final figures and the skew left, the
       run record ``v3`` records the trials, and the clock check reads the
       mode files of the grade.
     - run ``v3`` (``slack``) and ``make v3-clock-skew``; run record
       ``v3``
   * - T5
     - Decoupling, test-mode droop and static IR drop were derived at
       137 MHz only.
     - minor
     - The specification (160 MHz grade, Decoupling and droop) and the
       integration notes derive them again at release 3.0's power and at
       6.25 ns.
     - ``make v3-decoupling`` and ``make v3-mode-power`` on run ``v3``;
       sign-off's ``ir`` check of run ``v3``

Release 3.1
===========

Rows V1 to V4 come from a single review of release 3.1's RTL change (the
patch set ``eco/v31``), made apart from its design work. Cases were worked
clock edge by clock edge through the patched RTL against the specification
and the interface document, with the locked bench, the reset window bench
of ``make ref-reset``, a listing of the registers that feed the reference
SRAM wrappers' input flops in the final netlists of releases 3.0 and 3.1,
and a copy of release 3.1's RTL whose bank 1 requests keep the old
combinational request, synthesized and simulated. Cases without a fault:
``rst_cfg_n`` at the edge where the slave launches a request (the address
and data may settle mixed, but the core's quiet count blocks the request
and the next launch loads them again); either reset at each edge from the
launch to the macro access, for writes and reads; the engine's reads of the
reference, which start only after the host's answer; reset release, which
is synchronous; the acknowledgement, which lines up with the read data one
``clk_core`` cycle later than in release 3.0; the sixteen quiet cycles
after a reset; and test mode, where the tester holds the resets high.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - row
     - fault
     - severity
     - fix
     - covered by
   * - V1
     - Every write that the reset window bench cut was in bank 0, and it
       probed only ``u_ref0``, so it passed the copy that keeps the fault in
       bank 1. The same bench cutting REF[509] after REF[3] failed that
       copy in 8 of 120 trials.
     - minor
     - The bench cuts a write in each bank, each at its own registering
       edge. The register listing became a check that fails on any
       register with an asynchronous reset or set in the fan-in of the
       wrappers' input flops or of their clock gates' enables.
     - ``make ref-reset`` and ``make ref-fanin``, which fail on release
       3.0 (``make ref-reset-fails``, ``make ref-fanin-fails``) and on the
       bank 1 copy
   * - V2
     - The bench accepted an OKAY answer to a cut write whose word kept
       its old value, a lost write that the interface forbids.
     - minor
     - After ``rst_core_n`` an OKAY answer needs the new value.
     - ``make ref-reset``
   * - V3
     - The bench draws each violation as a clean random value at a fixed
       clock-to-output time, with no wire, tree or reset skew, and cuts only
       host writes with the engine idle. Late metastable resolution, skew
       between the core and cfg synchronizer outputs and reads during the
       engine's passes are not simulated.
     - minor
     - None in the bench. ``make ref-fanin`` holds the structure that the
       mend rests on for every access, reads included.
     - ``make ref-fanin``
   * - V4
     - ``ID`` reads 0xCA5E0131 in releases 1.3 to 3.1, so firmware cannot
       tell release 3.1 from the releases that keep the fault and need the
       reference written again after a reset that cut a reference write.
     - minor
     - None: the change is held to the mend. Firmware that may meet an
       earlier release writes the whole reference again after such a reset,
       which is harmless on release 3.1.
     - Cayenne-SIC release history

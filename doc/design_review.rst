=============
Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it. Rows R1 to R14 come from the first review
of the plan, rows S1 to S4 from a second reading of the plan and the
requirements, and rows C1 onward from a review of the first full pass and
from reading its timing margins. Bench runs are named by their plusargs (see the testbench
section of the README), layout runs by their record in ``runs/``.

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
       write address 0, because reset flops drive the macro pins.
     - minor
     - SRAM pin flops have no asynchronous reset and enables clear
       synchronously.
     - bench ``test=resets`` (core reset during a reference load, then a
       read-back)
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

===========
Constraints
===========

``cayenne`` is timed in three modes, ``func``, ``shift`` and ``capture``, each
with its own SDC in ``constraints/``. The mode is chosen by case analysis on
``test_mode`` and ``scan_en``. Every clock is created on its port, so the OCCs,
the cfg clock mux and the clock gates are part of the propagated clock network.
Sign-off reads the layout flat, and the constraints name ports, clocks and leaf
pins only.

Clocks
======

Releases 1.0 to 2.0 are the 137 MHz grade and releases 3.0 and 3.1 the 160 MHz grade.
``constraints/clocks.tcl`` gives each grade's ``clk_core`` and ``clk_cfg``
periods and setup uncertainties, and the bound of every crossing and
asynchronous input, one ``clk_core`` period. The mode files in
``constraints/`` are the 137 MHz grade. Those in ``constraints/grade160`` set
the grade to 160 and read the shared files, so both grades have the same
constraints apart from these figures.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
     - modes
   * - ``clk_core``, 137 MHz grade
     - 7.299
     - 0.219
     - 0.05
     - ``func``, ``capture``
   * - ``clk_core``, 160 MHz grade
     - 6.25
     - 0.1875
     - 0.05
     - ``func``, ``capture``
   * - ``clk_smp``
     - 8.138
     - 0.245
     - 0.05
     - ``func``, ``capture``
   * - ``clk_cfg``, 137 MHz grade
     - 14.598
     - 0.438
     - 0.05
     - ``func``
   * - ``clk_cfg``, 160 MHz grade
     - 12.5
     - 0.375
     - 0.05
     - ``func``
   * - ``clk_scan``
     - 40.0
     - 1.2
     - 0.05
     - ``shift``, ``capture``

The setup uncertainty is 3% of each period. Cell and net delays are derated by
5% early and late in every mode. Both corners of the SRAMs have their own
Liberty views, so no extra derate applies to them.

``clk_cfg`` is ``clk_core`` divided by two outside the block with rising edges
aligned. It is created on its own port with its rising edge at 0, like
``clk_core``, so paths between the two are timed in both directions as
ordinary synchronous paths. The worst relation is one ``clk_core`` period.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks at the flops
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``clk_smp``, ``clk_cfg``
   * - ``shift``
     - 1
     - 1, timed as a scan input
     - ``clk_scan`` at every flop but the OCC flops
   * - ``capture``
     - 1
     - 0
     - ``clk_core`` and ``clk_smp`` through the OCCs, ``clk_scan`` at the
       ``clk_cfg`` flops

In ``shift`` the ``clk_core`` and ``clk_smp`` ports are held at 0. They reach
only the OCC flops there, which are timed in ``func`` and ``capture``.
``scan_en`` is not held in ``shift``: it is timed as a scan input at 16 ns,
which bounds its arrival at every scan flop and clock gate and so proves that
it settles before the OCC's first capture pulse.

The layout flow reads ``constraints/func.sdc`` as its only SDC. Sign-off sets
``SIGNOFF_MODE`` before it reads a mode. Without it, ``func.sdc`` also creates
``clk_scan``, leaves ``test_mode`` and ``scan_en`` free and gives the scan ports
their ``shift`` budgets, so that the scan chains and the ``scan_en`` tree are
repaired with the functional paths. ``clk_scan`` and the functional clocks
then meet at the test muxes only, and are declared logically exclusive there.

Port budgets
============

Each budget is the part of the period that lies outside the block. It counts
from the mean clock arrival at the block's registers, and every input is
driven by ``sg13g2_buf_4`` and every output loaded with 20 fF. The inside
column is what is left for the path from the port to the first register, or
from the last register to the port, after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - input min / max (ns)
     - output min / max (ns)
     - inside (ns)
   * - ``smp_valid``, ``smp_sop``, ``smp_i``, ``smp_q``
     - ``clk_smp``
     - ``func``, ``capture``
     - 0.5 / 3.7
     -
     - 4.19
   * - AXI inputs
     - ``clk_cfg``
     - ``func``
     - 0.0 / 7.3
     -
     - 6.86
   * - AXI outputs
     - ``clk_cfg``
     - ``func``
     -
     - 0.0 / 7.3
     - 6.86
   * - ``rpt_ready``
     - ``clk_core``
     - ``func``
     - 0.0 / 3.3
     -
     - 3.78
   * - ``rpt_valid``, ``rpt_data``
     - ``clk_core``
     - ``func``
     -
     - 0.0 / 2.9
     - 4.18
   * - ``scan_in``, ``scan_en``
     - ``clk_scan``
     - ``shift``
     - 0.0 / 16.0
     -
     - 22.8
   * - ``scan_out``
     - ``clk_scan``
     - ``shift``
     -
     - 0.0 / 16.0
     - 22.8

The AXI budget splits the ``clk_cfg`` period evenly between the host and the
block. The minimum input delays of 0 ns (0.5 ns on the samples) leave hold to
be met inside the block against the board's fastest change.

A port that a mode does not use has no clock in that mode, and its paths are
bounded like those of an asynchronous input (see Crossings and asynchronous
inputs). The functional inputs in ``shift`` are the exception: they keep a
nominal delay of 0 ns and are cut (see Exceptions). Resets and ``test_mode``
have no input delay in any mode.

Crossings and asynchronous inputs
=================================

Every path between unrelated clocks, every path from a reset port, and every
path through a port that the mode does not use, is bounded by
``set_max_delay`` of one ``clk_core`` period with ``-ignore_clock_latency``
(7.299 ns at 137 MHz, 6.25 ns at 160 MHz), and its hold check, where it has
one, is cut. The bound is the shortest period on either side of any
crossing. A bit that leaves its register therefore settles at the
receiving synchronizer within one cycle of the fastest receiving clock. The
bits of the Gray-coded ``clk_smp`` counters arrive within less than one
``clk_smp`` period of each other, so ``clk_cfg`` never sees two of their steps
at once.

In ``capture`` the same bound applies between ``clk_scan`` and the OCC clocks.
The second OCC pulse comes no later than the ninth fast cycle after ``scan_en``
falls, counting one cycle for the synchronizer, and the ``clk_scan`` pulse no
earlier than the tenth. One fast cycle therefore separates them, and a path
within the bound has settled before the other side samples it.

Exceptions
==========

Every exception of the sign-off modes, and the clock groups of the layout flow,
is listed below with the endpoints it covers on the final layout of sign-off run
``closure``, at commit 11213aa. ``make exceptions`` makes the counts. It reads
each mode's SDC on that layout in the layout tool at the slow corner and writes
``build/exceptions/MODE.txt``. A path exception covers the endpoints of the
paths that its ``-from`` and ``-to`` name, counted before any false path
applies, as sign-off counts them. A case analysis covers the endpoints that are
timed without it, or at least not constant, and become untimed or constant with
it. A bound from inputs comes with a hold cut on the same paths, and the two
have a row each. A max delay of one period is 7.299 ns in the 137 MHz grade
and 6.25 ns in the 160 MHz grade, whose exceptions are the same.

.. list-table::
   :header-rows: 1
   :widths: 9 20 16 9 12 34

   * - mode
     - from
     - to
     - endpoints
     - kind
     - reason
   * - ``func``
     - ``test_mode`` 0
     -
     - 3
     - case analysis
     - Selects the functional clocks at the test muxes and the synchronized
       resets, and keeps the OCC gates open. The endpoints are the
       ``clk_scan`` input of the cfg clock mux and the pulse enables of the
       two OCC gates.
   * - ``func``
     - ``scan_en`` 0
     -
     - 0
     - case analysis
     - Keeps the OCCs from switching to ``clk_scan``. No endpoint becomes
       untimed, since the kit's scan flops check D and SCD without a
       condition on SCE.
   * - ``func``
     - resets, ``scan_in``
     - every endpoint
     - 17
     - max delay of one period
     - The resets are asynchronous to every clock and reach the reset
       synchronizers. ``scan_in`` reaches the chain heads of every domain and
       moves only in ``shift``.
   * - ``func``
     - resets, ``scan_in``
     - every endpoint
     - 17
     - false path, hold
     - Goes with the bound. The inputs have no clock, so the cut covers no
       hold check inside one clock.
   * - ``func``
     - every register
     - ``scan_out``
     - 8
     - max delay of one period
     - The chains are read only in ``shift``, and their tails lie in every
       domain. Hold is timed against a nominal ``clk_core`` output delay of
       0 ns.
   * - ``func``
     - ``clk_smp``
     - ``clk_core``, ``clk_cfg``
     - 40
     - max delay of one period
     - Unrelated clocks. The endpoints are the synchronizers of the smp
       levels, pointers and Gray-coded counters, one scan input where a chain
       passes from the smp flops to the core flops, and the two ``scan_out``
       bits whose chains end in the smp flops.
   * - ``func``
     - ``clk_core``, ``clk_cfg``
     - ``clk_smp``
     - 531
     - max delay of one period
     - Unrelated clocks. Three synchronizers, one scan input where a chain
       enters the smp flops, and 527 flops of the front's copies of the taper
       and prefix settings, which a clock gate opened by the synchronized
       FRONT_EN qualifies.
   * - ``func``
     - ``clk_smp``
     - ``clk_core``, ``clk_cfg``
     - 40
     - false path, hold
     - Goes with the bound, between unrelated clocks.
   * - ``func``
     - ``clk_core``, ``clk_cfg``
     - ``clk_smp``
     - 531
     - false path, hold
     - Goes with the bound, between unrelated clocks.
   * - ``shift``
     - ``test_mode`` 1
     -
     - 4
     - case analysis
     - Selects ``clk_scan`` at the cfg mux and the reset ports at the three
       bypass muxes, whose other inputs are the four endpoints. The OCC muxes
       pass ``clk_scan`` because the fast clocks are held.
   * - ``shift``
     - ``clk_core`` 0, ``clk_smp`` 0
     -
     - 12
     - case analysis
     - The fast clocks reach only the twelve OCC flops in ``shift``, which are
       timed in ``func`` and ``capture``.
   * - ``shift``
     - sample, AXI and ``rpt_ready`` inputs
     - D of scan flops, GATE of clock gates
     - 167
     - false path
     - Inside ``clk_scan``. Proved by the exception report: with ``scan_en``
       at 1, every one of the 167 endpoints is a D or GATE pin whose cell has
       SCE at 1, so nothing that a held input sets up is captured.
   * - ``shift``
     - every register
     - AXI and report outputs
     - 106
     - max delay of one period
     - The tester does not strobe these outputs while the chains shift.
       ``func`` times them with their budgets.
   * - ``shift``
     - resets
     - every endpoint
     - 1,519
     - max delay of one period
     - In ``test_mode`` the reset ports bypass the synchronizers and reach
       the flops directly. The tester holds them inactive.
   * - ``shift``
     - resets
     - every endpoint
     - 1,519
     - false path, hold
     - Goes with the bound. The resets have no clock.
   * - ``capture``
     - ``test_mode`` 1
     -
     - 4
     - case analysis
     - As in ``shift``.
   * - ``capture``
     - ``scan_en`` 0
     -
     - 2
     - case analysis
     - The OCCs pass their pulses, so the ``clk_scan`` inputs of the two OCC
       muxes are cut.
   * - ``capture``
     - resets, AXI inputs, ``rpt_ready``, ``scan_in``
     - every endpoint
     - 1,668
     - max delay of one period
     - The resets as in ``shift`` and ``scan_in`` as in ``func``. The tester
       holds the AXI inputs and ``rpt_ready`` steady around the capture
       pulses, and ``func`` times them with their budgets.
   * - ``capture``
     - resets, AXI inputs, ``rpt_ready``, ``scan_in``
     - every endpoint
     - 1,668
     - false path, hold
     - Goes with the bound. The inputs have no clock in ``capture``.
   * - ``capture``
     - every register
     - AXI and report outputs, ``scan_out``
     - 114
     - max delay of one period
     - The tester strobes no output around the capture pulses, and the
       chains are read in ``shift``. Hold to ``scan_out`` is timed against a
       nominal ``clk_scan`` output delay of 0 ns.
   * - ``capture``
     - ``clk_smp``
     - ``clk_core``, ``clk_scan``
     - 40
     - max delay of one period
     - Unrelated clocks, as in ``func``.
   * - ``capture``
     - ``clk_core``
     - ``clk_smp``, ``clk_scan``
     - 75
     - max delay of one period
     - Unrelated clocks. The ``clk_scan`` pulse of the cfg flops comes at
       least one fast cycle after the second OCC pulse.
   * - ``capture``
     - ``clk_scan``
     - ``clk_core``, ``clk_smp``
     - 1,026
     - max delay of one period
     - The configuration that the engine and the front read. The cfg flops
       last changed in ``shift``, before ``scan_en`` fell.
   * - ``capture``
     - ``clk_smp``
     - ``clk_core``, ``clk_scan``
     - 40
     - false path, hold
     - Goes with the bound, between unrelated clocks.
   * - ``capture``
     - ``clk_core``
     - ``clk_smp``, ``clk_scan``
     - 75
     - false path, hold
     - Goes with the bound, between unrelated clocks.
   * - ``capture``
     - ``clk_scan``
     - ``clk_core``, ``clk_smp``
     - 1,026
     - false path, hold
     - Goes with the bound. The OCC pulses and the ``clk_scan`` pulse are
       separated by at least one fast cycle.
   * - layout flow
     - ``clk_core``, ``clk_smp``, ``clk_cfg``
     - ``clk_scan``, both ways
     - 19,377
     - clock groups, logically exclusive
     - Each test mux passes one of the two, and the flow leaves ``test_mode``
       free. Every path that the groups drop between ``clk_scan`` and the
       ``clk_cfg`` flops is timed at least as tightly through ``clk_cfg`` on
       the same pins.

No multicycle path or disabled arc is used, and no clock group in sign-off. The
layout flow also reads the reset bound and the ``clk_smp`` bounds of ``func``,
where they cover 1,519, 38 and 531 endpoints.

A false path or multicycle inside one clock needs a proof. The exception report
sets the ports to the values that the specification gives each mode (including
``scan_en`` at 1 in ``shift``, where the SDC leaves it free to time it) and
accepts an endpoint inside one clock only where it is the D pin of a scan flop
or the GATE pin of a clock gate whose SCE is 1. It fails otherwise.
``clk_cfg`` and ``clk_core`` count as one clock there.

Ports that a mode does not use
------------------------------

The constraints at commit be4540b gave every port that a mode does not use a
nominal clock and cut all of its paths. On the final layout of sign-off run
``base`` the exception report found these false paths inside one clock with
nothing to prove them (6, 106 and 248 endpoints in ``func``, ``shift`` and
``capture``) and failed on them. Timing the ports against their nominal clock
instead is not possible, because sign-off then asks for a budget that the
specification gives only in the mode that uses the port. The unused inputs
therefore have no clock, and the paths through unused ports get the crossing
bound, which still checks each of them. ``scan_out`` keeps its nominal clock for
hold, which also keeps the chain tails of the other domains crossings into it.
The functional inputs in ``shift`` stay cut, because the proof above covers
them, and a nominal clock keeps them synchronous inputs of the mode.

.. list-table::
   :header-rows: 1

   * - mode
     - false path at be4540b
     - endpoints, run ``base``
     - now
   * - ``func``
     - to ``scan_out``
     - 8
     - max delay of one period, hold timed
   * - ``shift``
     - from the sample, AXI and ``rpt_ready`` inputs
     - 167
     - kept, with its proof
   * - ``shift``
     - to the AXI and report outputs
     - 106
     - max delay of one period
   * - ``capture``
     - from the AXI inputs
     - 58
     - max delay of one period and hold cut, with the resets
   * - ``capture``
     - from ``rpt_ready``
     - 83
     - max delay of one period and hold cut, with the resets
   * - ``capture``
     - to the AXI outputs and ``scan_out``
     - 49
     - max delay of one period, hold to ``scan_out`` timed
   * - ``capture``
     - to ``rpt_valid`` and ``rpt_data``
     - 65
     - max delay of one period

Sign-off run ``closure`` records 20 exceptions over 10,203 endpoints, with
46,592 endpoints timed in the three modes. The exception figure counts each call
of the constraints once, case analysis included, and the endpoint figure adds
up the path exceptions of every mode. The exception report counts 10,227 on the
same layout and constraints. The difference is the reset pins of the twelve OCC
flops in ``shift``, under both the reset bound and its hold cut, which the
layout tool times and the sign-off timer leaves out because their clocks are
held.

Sign-off run ``base`` judged its final layout with the constraints of commit
be4540b. The partial sign-off run ``after`` (sdc, constrained, exceptions,
slack and clocks) passed on that layout with the constraints above, and a run
of the crossings check on them passed too.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``base``
     - run ``after``
     - run ``closure``
   * - exceptions
     - 20
     - 20
     - 20
   * - excepted endpoints, sign-off
     - 10,066
     - 10,207
     - 10,203
   * - excepted endpoints, exception report
     - 10,090
     - 10,231
     - 10,227
   * - endpoints under a false path for setup and hold
     - 536
     - 167
     - 167
   * - timed endpoints
     - 46,366
     - 46,594
     - 46,592
   * - worst setup slack, all modes
     - +0.408 ns
     - +0.408 ns
     - +0.546 ns
   * - worst hold slack, all modes
     - +0.081 ns
     - +0.081 ns
     - +0.110 ns
   * - worst slack on a newly bounded output
     -
     - +6.051 ns (``scan_out[6]`` in ``capture``, slow)
     - +5.557 ns (``scan_out[7]`` in ``func`` and ``capture``, slow)
   * - worst hold slack on ``scan_out`` in ``capture``
     -
     - +1.020 ns (fast)
     - +0.963 ns (fast)

The excepted endpoints rise by 141 from run ``base`` to run ``after`` because
the inputs that ``capture`` does not use now count twice, under the bound and
under its hold cut. On the final layout of run ``closure`` the four rows of the
resets and ``scan_in`` in ``func`` and ``capture`` each cover one endpoint fewer
than in run ``after``.

Hand-off constraints
====================

``constraints/ports.tcl`` sources the sign-off command's SDC helper for the
port budgets from the mean clock arrival, and falls back to a plain ``-clock``
where the helper cannot be reached, as in synthesis. That is right for the
project's own runs, but the SDC handed to the chip must not depend on the
helper. The hand-off SDC of each mode is written by the timer after the clock
tree, with propagated clocks and every delay as a number, and the hand-off
views are built by ``make views``.

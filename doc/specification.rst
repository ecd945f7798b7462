=========================
Cayenne-SIC specification
=========================

Cayenne-SIC is the ranging receiver of one receive beam. It takes one 512-sample
ranging symbol every 250 us, finds up to eight users in it by successive
cancellation in the frequency domain, and reports each user's delay, leakage
kernel and complex gain on a 64-bit stream. The block is one flat level,
``cayenne``, in IHP SG13G2 with ten kit SRAMs, clocked at 137 MHz, or at
160 MHz in releases 3.0 and 3.1.

The symbol is transformed once. For each user the residual spectrum is
multiplied by the conjugate reference and transformed back, and the strongest
delay above a threshold is taken. The user is then rebuilt in the frequency
domain from the reference, a phase ramp, a leakage kernel and a gain, and
subtracted from the residual before the next search.

This document defines the function bit-exactly. The reference model in
``model/`` follows it line for line, and the testbench's expected reports come
from that model. Ports, registers and access rules are in the interface
document (Cayenne-SIC interface).

The document covers releases 1.0 to 1.3 and release 2.0. Release 1.1 adds
``RESULT``, the result of the last finished occasion, and a new ``ID`` value.
Every rule that names ``RESULT`` applies from release 1.1 on, and every other
rule to all five. Release 1.2 has the function of release 1.1 and adds decap
cells and spare cells to the base layers (sections Spare cells and
Decoupling). Release 1.3 adds the waited bit of ``RESULT`` and a third ``ID``
value, and is made in the metal layers of release 1.2 from its spare cells
(section Metal-only change of release 1.3). Rules that name the waited bit
apply to releases 1.3 and 2.0.

Release 2.0 has the function, registers and ``ID`` of release 1.3 exactly. It
is a new layout, synthesized again with clock gates on the enable registers
and an RTL change at the SRAM inputs, in the outline and pins of release 1.3,
to bring the power on the workload under 27.0 mW (section Power). A rule that
names release 2.0 applies to it alone.

Release 3.0 has the function, registers and ``ID`` of release 2.0 exactly. It
is a new layout of release 2.0's RTL in release 2.0's outline and pins, with
``clk_core`` at 160 MHz and ``clk_cfg`` at 80 MHz (section 160 MHz grade).
Every rule for release 2.0 applies to it, unless that section says
otherwise.

Release 3.1 is release 3.0 with the reference SRAM requests formed as
section Resets states, laid out again in release 3.0's outline and pins at
160 MHz. Every rule for release 3.0 applies to it.

Number formats
==============

A complex word is 32 bits, ``{re[15:0], im[15:0]}``, both parts two's
complement. The following operators are used throughout.

``rnd(x, k)``
   Round half up and shift: ``(x + 2**(k-1)) >> k``, with an arithmetic shift
   (floor) on the exact integer ``x``.

``sat16(x)``
   Clamp to ``[-32768, 32767]``.

``cmul(a, b)``
   Complex product rounded to Q1.15, unsaturated:
   ``re = rnd(a.re*b.re - a.im*b.im, 15)``, ``im = rnd(a.re*b.im + a.im*b.re, 15)``.
   The products are exact before the single rounding, so a three-multiplier
   form gives the same result.

``cmuls(a, b)``
   ``cmul`` followed by ``sat16`` on each part.

``conj(a)``
   ``(a.re, -a.im)``. Note that ``-(-32768)`` is kept as the 17-bit value 32768
   inside a product and is never stored.

``bitrev(n)``
   The nine-bit bit reversal of ``n``.

Twiddle factors
---------------

``W[n] = (floor(32767*cos(2*pi*n/512) + 0.5), floor(-32767*sin(2*pi*n/512) + 0.5))``
for ``n`` in 0 to 511. The forward transform uses ``W[n]`` and the inverse
transform ``conj(W[n])``. The rebuilder's phase ramp uses ``W[n]`` from its
own copy of the table.

Sample front
============

Samples are 12-bit two's complement I and Q, taken on a rising ``clk_smp`` edge
where ``smp_valid`` is high. Samples without ``smp_valid`` are ignored,
``smp_sop`` included.

The front counts valid samples from the one that carries ``smp_sop``, which is
sample 0 of the prefix. The first ``PREFIX_LEN`` valid samples are dropped.
The next 512 valid samples are the symbol, ``x[n]`` for ``n`` 0 to 511.

Each symbol sample is tapered and widened to a 16-bit word:

* with ``L = TAPER_LEN`` (0 to 32) and ``c = TAPER[j]`` (16-bit unsigned),
  ``j = n`` for ``n < L`` and ``j = 511 - n`` for ``n >= 512 - L``;
* a tapered part is ``rnd(x * c, 12)``;
* any other part is ``x * 16``.

The word is written to buffer address ``n``. The ranges cannot overflow, so no
saturation is applied.

Framing and overflow
--------------------

A valid ``smp_sop`` on or before the 512th symbol sample, in the prefix
included, restarts the capture at prefix sample 0 and increments
``FRAMING_ERRORS``. The front publishes a symbol
only after its 512th word is written, so the core never sees a partial symbol.

The buffer holds one symbol. When the first symbol sample arrives and the
buffer still holds a symbol that the core has not released, the whole new
symbol is dropped, ``OVERFLOWS`` is incremented and the front waits for the
next ``smp_sop``, which starts a new capture and is not a framing error.
The decision is taken at the first symbol sample only, so a release later in
that symbol does not save it.

Front enable
------------

``FRONT_EN`` reaches ``clk_smp`` through a two-flop synchronizer. When the
synchronized enable rises, the front loads its own copies of ``PREFIX_LEN``,
``TAPER_LEN`` and the taper table, and waits for ``smp_sop``. When it falls,
any partial symbol is dropped and the front goes idle. The copies are never
read across the clock boundary on a sample.

Occasion
========

An occasion starts when the core sees a published symbol while the engine is
enabled and idle. ``THRESHOLD`` and ``MAX_USERS`` are sampled at that point
and ``OCCASIONS`` is incremented. The occasion number in the reports is the
low four bits of ``OCCASIONS`` after that increment, so the first occasion
after a core reset reports 1. A load abandoned by a smp reset has already
counted.

While ``ENGINE_EN`` is low, the core releases each published symbol as soon as
it is seen and increments ``DISCARDED``, so enabling the engine never
processes an old symbol. A symbol published while an occasion runs waits in
the buffer and starts the next occasion. If the core sees ``ENGINE_EN`` low
while the symbol waits, the symbol is released and counted at once.

Load and forward transform
--------------------------

The symbol is read from the buffer and word ``x[n]`` is written to work
position ``bitrev(n)``, after which the buffer is released. A 512-point
radix-2 decimation-in-time transform follows, in nine stages ``s`` of span
``h = 2**s``. Each stage computes, for every pair ``i1 = g*2h + j``,
``i2 = i1 + h`` with ``j < h``, and twiddle index ``n = j * (256 >> s)``:

* ``t = cmul(W[n], v[i2])``;
* when bit ``s`` of the scale schedule is 1:
  ``v'[i1] = sat16(rnd(v[i1] + t, 1))`` and ``v'[i2] = sat16(rnd(v[i1] - t, 1))``;
* otherwise ``v'[i1] = sat16(v[i1] + t)`` and ``v'[i2] = sat16(v[i1] - t)``.

Each part is computed alone. The forward schedule is ``FWD_SCALE``. The
forward result ``X[k]``, in natural order, becomes the first residual
``R[k]``.

Search for one user
-------------------

For user ``u`` (0 to ``MAX_USERS - 1``):

#. Multiply pass: ``Z[k] = cmuls(R[k], conj(F[k]))``, where ``F`` is the
   reference held in the reference SRAMs. ``Z[k]`` is written to work position
   ``bitrev(k)``.
#. Inverse transform of ``Z``: the same nine stages with ``conj(W[n])`` and
   the schedule ``INV_SCALE``. Its natural-order result is the correlation
   ``c[d]`` for delay ``d``.
#. Peak: ``m[d] = c[d].re**2 + c[d].im**2`` (32-bit unsigned). The peak delay
   ``p`` is the ``d`` with the largest ``m[d]``; among equal magnitudes the
   lowest ``d`` wins. If ``m[p] <= THRESHOLD`` the occasion ends with no
   report for this user.
#. Aliases: with ``A = ALIAS_OFFSET``,
   ``Mp = m[(p + A) mod 512]`` and ``Mm = m[(p - A) mod 512]``. The imbalance
   ``D = Mp - Mm`` is a signed 33-bit value.
#. Kernel: the kernel index ``q`` (0 to 7) is the number of breakpoints
   ``j`` (0 to 6) for which ``D * 32768 >= BREAKPOINT[j] * m[p]``, with
   ``BREAKPOINT[j]`` signed 16-bit. The comparison is exact.
#. Gain: ``g = (sat16(rnd(c[p].re * GAIN, 12)), sat16(rnd(c[p].im * GAIN, 12)))``,
   with ``GAIN`` 16-bit unsigned (Q4.12).
#. Report: one 64-bit word (see Reports) enters the report queue. If the
   queue is full the occasion waits here.
#. Rebuild, skipped for user ``MAX_USERS - 1``: with kernel ``q`` holding
   taps ``K[t]`` (``t`` below ``KERNEL_TAPS``) and start offset ``o`` (signed
   4-bit),

   * ``P[k] = cmuls(F[k], W[(k * p) mod 512])``;
   * ``H[t] = cmuls(g, K[t])``;
   * ``Y[k] = sum over t of cmul(H[t], P[(k - o - t) mod 512])``;
   * ``R'[k] = sat16(R[k] - Y[k])``, part by part.

The occasion ends after user ``MAX_USERS - 1`` or at the first user without a
peak above ``THRESHOLD``.

Result
------

An occasion finishes on the ``clk_core`` edge on which the sequencer leaves
its last user. That is after user ``MAX_USERS - 1`` has made its report, or at
the first user whose peak is not above the sampled ``THRESHOLD``, the last
user included. ``RESULT`` is written on that edge with the number of reports
the occasion placed in the report queue (0 to 8), a below-threshold bit and
the occasion number that its reports carry. The bit is set when the occasion
made fewer reports than the sampled ``MAX_USERS``, which happens exactly when
a user's peak was not above the sampled ``THRESHOLD``. The bit positions are
given in the interface document.

.. list-table::
   :header-rows: 1

   * - ``MAX_USERS``
     - peaks above ``THRESHOLD``
     - reports
     - below-threshold bit
   * - 1
     - user 0
     - 1
     - clear
   * - 1
     - none
     - 0
     - set
   * - 4
     - users 0 to 2, not user 3
     - 3
     - set
   * - 8
     - users 0 to 7
     - 8
     - clear

Writes to ``THRESHOLD`` or ``MAX_USERS`` during an occasion change neither the
occasion nor its result, because both are sampled at its start.

From release 1.3 ``RESULT`` also holds a waited bit. It is set when one of the
occasion's reports found the report queue full for at least one ``clk_core``
cycle, so that the occasion waited for the host to take a report, and clear
otherwise. The core keeps a waited flag that is cleared when an occasion
starts and set in every cycle in which the report step waits, and the flag is
written to ``RESULT`` with the other fields when the occasion finishes. A
report's wait always ends before the report is placed, so a wait in the
occasion's last report is included. An occasion that made no report, or whose reports all found room,
has the bit clear. With the bit set, the occasion's latency against the
20,000-cycle figure includes the time the host held ``rpt_ready`` low. The
waited bit follows every rule of ``RESULT`` below: it is cleared by a core or
cfg reset, including one that comes while the occasion waits, it is left
unchanged by a load that a smp reset abandons, and it crosses into
``clk_cfg`` with the other fields.

A load abandoned by a smp reset has counted in ``OCCASIONS`` but does not
finish an occasion. ``RESULT`` is left unchanged, and its occasion number lags
``OCCASIONS`` until the next occasion finishes. A smp reset alone never
changes ``RESULT``.

A core or cfg reset clears ``RESULT``, and an occasion that such a reset
abandons leaves it at 0. ``RESULT`` therefore reads 0 until an occasion
finishes after the last core or cfg reset. No occasion writes 0, because an
occasion that makes no report has the below-threshold bit set.

Reports
=======

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - occasion number, modulo 16
   * - 59:57
     - user ``u``
   * - 56:48
     - peak delay ``p``
   * - 47:45
     - kernel index ``q``
   * - 44:32
     - ``m[p]`` bits 31 to 19
   * - 31:16
     - ``g.re``
   * - 15:0
     - ``g.im``

Reports leave in the order they were made. The queue holds eight, the
output register included. A report that finds the queue full waits until the
host takes one, and from release 1.3 the wait is recorded in ``RESULT``. Breakpoints need not be sorted: the kernel index
is the count defined above.

Pass schedule and cycle budget
==============================

.. list-table::
   :header-rows: 1

   * - step
     - pass
     - cycles
   * - 1
     - commit seen, 512 words from the buffer into P0, bit-reversed
     - 520
   * - 2
     - forward transform, nine stages alternating P0 and P1, result in P1
     - 9 x (256 + 10)
   * - 3
     - multiply pass into P0, bit-reversed (user 0 reads P1 and copies it to
       the residual SRAMs)
     - 520
   * - 4
     - inverse transform, result in P1, last stage feeding the peak search
     - 2,394
   * - 5
     - alias reads, kernel choice, gain, report
     - 40
   * - 6
     - rebuild and subtract over 512 bins
     - 533

Steps 3 to 6 repeat for each user. One occasion of ``U`` users takes about
``2,914 + 3,487 * U`` core cycles, so the fourth report leaves about 16,900
cycles after the symbol is published, against the required 20,000, and eight
users take about 30,800 cycles (225 us) of the 250 us period.

Each butterfly stage reads two words from one work pair and writes two to the
other in every cycle. A work index ``i`` lives in bank ``parity(i)`` of its
pair at word ``i[8:1]``, so the two operands and the two results of every
butterfly fall in different banks. The residual and reference bins live in
bank ``k[0]`` at word ``k[8:1]``.

In the rebuild the residual bin ``k`` is read in one cycle and written back
exactly nine cycles later, so the read and the write of each cycle fall in
opposite residual banks. The next multiply pass issues its first residual
read in the cycle after the rebuild's last read, which keeps the distance
between written and read bins odd through the tail. Every SRAM wrapper
asserts that it never receives a read and a write in one cycle.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk_core``
     - 7.299 ns
     - sequencer, engine, peak search, rebuilder, report queue, work,
       residual and reference SRAMs, buffer read port
   * - ``clk_smp``
     - 8.138 ns, asynchronous
     - sample front, buffer write port
   * - ``clk_cfg``
     - 14.598 ns, ``clk_core`` divided by two with rising edges aligned
     - AXI slave, configuration registers, kernel and taper tables
   * - ``clk_scan``
     - 40 ns
     - every flop in ``shift``, the ``clk_cfg`` flops in ``capture``

``clk_core`` and ``clk_smp`` each pass an on-block clock controller (OCC).
``clk_cfg`` passes a test clock mux that selects ``clk_scan`` when
``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``clk_smp``, ``clk_cfg``
   * - ``shift``
     - 1
     - 1
     - ``clk_scan`` at every flop
   * - ``capture``
     - 1
     - 0
     - two ``clk_core`` and two ``clk_smp`` pulses, ``clk_cfg`` flops on ``clk_scan``

OCC
---

While ``scan_en`` is high in ``test_mode`` the OCC passes ``clk_scan`` and
holds its pulse gate closed. The fall of ``scan_en`` is synchronized by two
flops on the fast clock. A counter then waits four more fast cycles, opens a
latch-based gate for exactly two fast cycles and keeps it closed until
``scan_en`` rises again. The first capture pulse therefore comes at least six
fast cycles after the fall, later than ``scan_en`` reaches any flop (the
``shift`` timing bounds that arrival to 25.8 ns including clock latency). In
``func`` the gate is open. The tester parks ``clk_scan`` low across both
``scan_en`` transitions and gives the ``clk_scan`` capture pulse for the cfg
flops at least ten fast cycles after ``scan_en`` falls.

The OCC check (``make occ-check``) simulates the final netlist over 200 random
phases of the ``scan_en`` fall. It expects two capture pulses at each OCC
output and at four ungated flops per OCC. At one flop behind every bank and
unit gate of either OCC it expects one pulse for each OCC pulse at which the
gate's enable was high just before the edge. Every sink must follow
``clk_scan`` in ``shift`` and carry no unknown value or pulse of the wrong
width.

The OCC flops are not on the scan chains. They are sinks of their domain and
take their clock from a delayed branch inside the domain's skew window.

Scan chains
-----------

Every functional flop except the twelve OCC flops is on one of eight chains,
which shift on ``clk_scan`` while ``scan_en`` is high. Where a chain passes
from one clock domain to the next, a lockup latch holds the last bit of the
first domain for half a ``clk_scan`` cycle. The chains of releases 1.0 to
1.3 are listed in the integration notes (Cayenne-SIC integration, section
Test).

Release 2.0 stitches its chains again after global placement, by location
(``flow/v2_place.tcl``), with the flops behind the bank clock gates among
them. It has eight chains of 718 flops, 5,744 in all, and two lockup
latches, one from ``clk_cfg`` to ``clk_smp`` in chain 1 and one from
``clk_smp`` to ``clk_core`` in chain 3. The ``SCE`` input of every bank gate
is ``scan_en``, so in ``shift`` every gate is open and every flop shifts. In
``capture`` a gated flop captures only on a pulse at which its bank's enable
is high, as in the RTL. The clock gating check (section Power, Clock gating
check) and the equivalence proofs, which take each gate as its registers'
enable, cover every gated flop. The OCC check simulates one flop behind each
gate (section OCC). Before each capture it loads every scan flop with a
random bit, as a full pattern would, so that the enables are known. The enable
of every gate behind an OCC depends on registers clocked by that OCC, so the
first capture pulse can open or close the gate for the second. The check fails
unless, for each OCC, some gate passed both pulses and some enable changed
between them.

Resets
------

Each domain has one reset synchronizer, two flops that assert
asynchronously and release on the domain's clock. The core synchronizer's
input is ``rst_core_n`` AND ``rst_cfg_n``. In ``test_mode`` the synchronizer is
bypassed by the reset port. Flops that drive SRAM pins have no reset. From
release 3.1 the reference SRAMs' requests, addresses and data come only from
flops without an asynchronous reset, the host's requests through one request
flop, and the flops that could raise that request take their reset at a clock
edge. A reset therefore never changes a reference SRAM's inputs inside an
edge's window, and a reference write cut by a reset reaches the SRAM whole or
not at all. The inputs of the other SRAMs can change when a reset asserts,
and their contents are written again before any use after such a reset.

Each domain also keeps a reset level, a flop that is set while the domain is in
reset and clears eight cycles of its clock after release, so that a one-cycle
reset is still seen by the other domains. Every effect of one domain's reset
on another travels as this level through a two-flop synchronizer and acts
there as a synchronous clear or abort.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_cfg_n``
     - Configuration returns to its reset values, which disable the front and
       the engine. The core resets with it, which clears ``RESULT``. The front
       sees its enable fall and drops any partial symbol. AXI ready outputs
       stay low.
   * - ``rst_core_n``
     - The engine, the report queue and the buffer's read side reset,
       ``RESULT`` is cleared and ``rpt_valid`` is low. The read side then
       raises a clear request to the front, which clears its write pointer and
       capture state while it sees the request and acknowledges it. The read side stays cleared until the
       acknowledgement has risen and fallen again, so a short reset never
       compares an old write pointer with a cleared read pointer. The AXI slave
       answers reference and core status accesses with SLVERR while it sees the
       core reset level. Configuration and SRAM contents are kept.
   * - ``rst_smp_n``
     - The front and the buffer's write side reset, and samples are ignored.
       The core sees the smp reset level: the read pointer clears and a load
       in progress is abandoned with no report. An occasion already loaded
       goes on, and ``RESULT`` is kept.

Core and configuration handshakes
---------------------------------

``clk_cfg`` and ``clk_core`` are timed together, so the engine reads
configuration registers directly. Configuration that the engine reads can
only change while the engine is disabled and idle, and ``ENGINE_EN`` itself is
read as a static level. Status from the core enters ``clk_cfg`` through
two-flop synchronizers only, because a core reset changes core flops
asynchronously: the engine's idle level, the core reset level, the reference
access acknowledgement, and the ``DISCARDED`` and ``OCCASIONS`` counters as
registered Gray codes.

``RESULT`` crosses into ``clk_cfg`` through a two-flop synchronizer and a third
flop that is cleared while the core reset level is seen. A core reset clears
the result flops asynchronously, but it does not reach them and the reset
level flop at the same instant, so the synchronizer can hold a partly cleared
value one ``clk_cfg`` cycle before the level is seen. The third flop keeps
such a value from being read, provided the reset reaches the result flops and
the level flop within one ``clk_cfg`` period of each other. All bits of a
normal update are captured on one ``clk_cfg`` edge, because the two clocks are
timed together, and the copy changes on the third ``clk_cfg`` edge after the
finish.

``DISCARDED`` and ``OCCASIONS`` have no such third flop. A read sampled in the
``clk_cfg`` cycle before the core reset level is seen can therefore return a
partly cleared count. This window is left open.

A reference access is a toggle handshake. The AXI slave toggles a request
with address, data and mask held in its own flops; the core performs the SRAM
access when it sees the toggle, then toggles its acknowledgement with the read
data held. The slave completes the access four ``clk_cfg`` cycles after the
synchronized acknowledgement changes, and answers SLVERR instead if the
synchronized core reset level appears at any time from the request to the
response.

Size
====

``KERNEL_TAPS`` is 1. The requirements plan about 33,000 placed instances
and accept 1 to 3 taps, and the value whose placed count comes nearest that
estimate is taken. The first synthesis and placement gave the counts below
(run ``kernel-taps`` of the run records), so the planned size of the block is
corrected to about 43,000 placed instances with ten SRAMs. The difference
comes from the complex multipliers, which cost over 4,000 cells each in a
kit without a full adder, and the configuration tables.

.. list-table::
   :header-rows: 1

   * - ``KERNEL_TAPS``
     - synthesized cells
     - registers
     - placed instances
   * - 1
     - 37,604
     - 5,712
     - 43,177
   * - 2
     - 44,079
     - 6,272
     - 49,435
   * - 3
     - 51,007
     - 6,832
     - not placed

Floorplan
=========

The die is a 1.5:1 rectangle. Its core is sized for 53% starting
utilization, counting the synthesized cell area and the ten SRAMs, and the
margins between core and die keep the same ratio. Clock and reset pins lie
within 100 um of the southwest corner, beside the chip's clock generator and
test controller. Samples enter on the west edge, AXI and scan on the south
edge, and reports leave on the east edge. Signals use Metal1 to Metal5. The
grid uses Metal1 rails, Metal5 straps and TopMetal1 straps, which are the
block's supply pins, and each SRAM gets Metal5 straps across its Metal4
supply pins. TopMetal2 belongs to the chip.

Release 2.0 keeps the die, the core, the SRAM placement and the power grid
of release 1.0 given below, and takes the pin places of release 1.3's final
layout (``flow/v2_pins.tcl``). Nothing called for a change, because its
power is lower than release 1.3's, its static drop stays near 0.07% against
the 2% limit (section Power grid), its outline and pins must equal release
1.3's, and its placement at 61.0% utilization routed with no overflow. Sign-off
run ``v2`` found no change in ports, pins, pin order or outline against
release 1.3's final DEF.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - synthesized cell area
     - 591,672 um2
     - first synthesis at ``KERNEL_TAPS`` 1
   * - SRAM area
     - 588,441 um2
     - 8 x 416.64 x 118.78 plus 2 x 702.83 x 136.97
   * - core
     - 1827.5 x 1218.4 um
     - (591,672 + 588,441) / 0.53, at 1.5:1
   * - margins
     - 34.02 um west and east, 22.68 um south and north
     - ratio 1.5, on the site and row grid
   * - die
     - 1895.5 x 1263.8 um (2.396 mm2)
     - core plus margins
   * - SRAM halo
     - 10 um
     - room for the pin flops and hold cells at each pin edge

The outline was frozen with the RTL at these figures and is given to the
layout as coordinates, die (0, 0) to (1895.545, 1263.760) and core (34.02,
22.68) to (1861.525, 1241.08), so that later changes of the synthesized area
do not move it.

The two rows of SRAMs in the north need 702.83 + 211 + 2 x 416.64 + 80 um,
so the core width of 1827.5 um leaves the sample buffer pair in the
northwest with a 211 um gap to the work quad.

SRAM placement
--------------

Every SRAM has its pins on one long edge (south in R0). Each pair faces its
pins into the channel that holds the logic it serves. Positions are lower
left corners in um.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - x
     - y
     - orientation
     - channel
   * - ``u_sbuf0``
     - 34.08
     - 1102.87
     - R0
     - 120 um sample channel below, front and load logic
   * - ``u_sbuf1``
     - 34.08
     - 845.90
     - MX
     - the same channel above
   * - ``u_work0``, ``u_work1``
     - 948.16, 1444.80
     - 1121.06
     - R0
     - 180 um butterfly channel below
   * - ``u_work2``, ``u_work3``
     - 948.16, 1444.80
     - 822.28
     - MX
     - the same channel above
   * - ``u_resid0``, ``u_ref0``
     - 948.16, 1444.80
     - 441.46
     - R0
     - 300 um rebuilder channel below
   * - ``u_resid1``, ``u_ref1``
     - 948.16, 1444.80
     - 22.68
     - MX
     - the same channel above

An 80 um spine runs between the two columns of each quad and carries the
multiply pass, the peak to rebuilder signals and the clock trunk. The band
of 262 um between the quads holds the peak search, the sequencer and the
report queue, which sits at the east edge with the ``rpt_`` pins. The
configuration registers, the AXI slave and the test logic lie in the south
and southwest behind the south pins, and the OCCs, the cfg clock mux and
the reset synchronizers at the southwest corner.

Clocking
--------

Each clock tree starts at its pin in the southwest corner. The ``clk_core``
trunk runs on Metal4 and Metal5 at twice the width and spacing from the
OCC to a tap at the centroid of its sinks, in the band between the work
and residual quads, with ``sg13g2_buf_16`` repeaters at most 800 um apart.
Below the tap the tree is built with its skew bounded at 0.3 ns and leaves
of at most eight sinks, the kit's fanout limit. Every unit's clock gate is
cloned per cluster of at most 64 sinks and placed with its cluster. The OCC
flops are balanced into their domain like any other sink. The ``clk_cfg``
root is delayed by a chain of buffers ahead of the cfg clock mux so that
``clk_core`` and ``clk_cfg`` sinks, SRAMs included, fall in one 0.6 ns
window. ``clk_scan`` reaches every flop through the OCC muxes and the cfg
mux. The budget is 3.0 ns of insertion delay at the slow corner and 0.6 ns
of skew per domain; the measured figures are in the run records.

Release 2.0 keeps these settings. Its 64 bank clock gates (section Power)
are not cloned. The placer puts each beside its registers, the tree reaches
its ``CLK`` pin from a leaf net like any sink, and the tree below each gate
is built like any other leaf, with two to four levels of buffers and
inverters to the gate's 4 to 64 clock pins (counted in the final netlist).
``clock_gate_0`` and ``clock_gate_3`` drive 64, and the 41 pins of
``clock_gate_37`` include the lockup latch ``scan_lockup_3_1``.
The unit gates are cloned as before. The tree holds 2,043 cells, gates
included.

The own clock check (``make v2-clock-skew``) on the slow parasitics of
sign-off run ``v2`` passed, at the slow corner with 5% derate over every
flop, latch and SRAM clock pin. Release 1.3 had 2.061 ns of insertion delay
at most and 0.386, 0.235 and 0.396 ns of skew for ``clk_core`` with
``clk_cfg``, ``clk_smp`` and ``clk_scan`` in ``shift``.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - sinks
     - insertion (ns)
     - skew (ns)
   * - ``func``, ``capture``
     - ``clk_core``
     - 3,508
     - 1.692 to 2.045
     - 0.354
   * - ``func``
     - ``clk_cfg``
     - 1,325
     - 1.851 to 1.931
     - 0.079
   * - ``func``
     - ``clk_core`` with ``clk_cfg``
     - 4,833
     - 1.692 to 2.045
     - 0.354
   * - ``func``, ``capture``
     - ``clk_smp``
     - 937
     - 1.188 to 1.419
     - 0.231
   * - ``capture``
     - ``clk_scan`` at the ``clk_cfg`` flops
     - 1,325
     - 1.770 to 1.850
     - 0.079
   * - ``shift``
     - ``clk_scan``
     - 5,758
     - 1.554 to 1.907
     - 0.354

A gate's own delay from ``CLK`` to ``GCLK`` is part of the insertion delay
of its registers, and the tree reaches the gate's ``CLK`` pin earlier than
the registers by that delay and the levels below the gate. At the slow
corner a bank gate adds 0.143 to 0.258 ns (0.176 ns on average) and a unit
gate 0.148 to 0.241 ns (0.187 ns), which is 7% to 15%
of the mean insertion delay of the gate's registers (9.3% for bank gates
and 10.3% for unit gates on average). These delays were read by the timer
on release 2.0's final database with the slow parasitics of run ``v2`` in
``func``.

Spare cells
-----------

From release 1.2 the base layers hold spare cells, so that a logic fix after
tape-out needs new metal masks only. The spares stand in groups of twelve,
chosen from the cell types of the release 1.1 patch and what a small logic
fix needs.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - use
   * - ``sg13g2_inv_1``
     - 2
     - inversion, small delay
   * - ``sg13g2_nand2_1``
     - 2
     - any gate, with the inverters
   * - ``sg13g2_nor2_1``
     - 2
     - any gate, with the inverters
   * - ``sg13g2_a22oi_1``
     - 1
     - AND-OR of two terms, the commonest gate of the release 1.1 patch
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold
   * - ``sg13g2_buf_2``
     - 1
     - a repeater or a hold buffer
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register, the design's scan flop with reset
   * - ``sg13g2_slgcp_1``
     - 1
     - a clock gate, the one the units use

Every spare has its own ``sg13g2_tielo`` beside it, which holds all its
inputs low. Outputs are open. The flop is thus held in reset at 0 with its
clock low, and the clock gate passes no edge, so no spare drives an unknown
value, and none is on a clock tree or in a scan chain. A fix cuts the tie
net of each spare it uses and connects the spare in the metal layers. The
spares are named ``spare_gNN_CELL_K`` and their tie cells
``spare_gNN_tie_CELL_K``, with NN the group.

Every register must lie within 150 um (Manhattan, between cell centres) of
a group's flop, so that a fix reaches a free register over a short wire. A
fix's wire runs from pin to pin, which can add a few micrometres: in the
layout of run ``eco2`` the farthest pair of register and spare flop pins
lies 156 um apart (design review, row P5).

A checkerboard lattice of pitch a covers the plane within a Manhattan
distance a of its nearest point, with one point per 2a\ :sup:`2`. A group's
flop needs a filler gap of 16.8 um, which is rare near some SRAM pin edges,
so each lattice point moves to the nearest gap that holds the flop, and 8 um
is left for the snap to the site grid. The pitch is therefore 142 um. Points
over an SRAM, or whose registers a moved point cannot reach, are moved or
split into nearer points, and points that are the nearest of no register
are dropped. On release 1.1 (run ``eco2``) this gives the figures below.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - registers
     - 5,753
   * - lattice pitch
     - 142 um
   * - groups
     - 73
   * - spare cells
     - 876, 1.78% of the 49,351 placed instances of release 1.1
   * - tie cells
     - 876
   * - largest distance from a register to a planned flop
     - 141.9 um

Release 2.0 places its spares in the layout flow. After global placement
``flow/v2_spares.tcl`` plans the lattice from the placed registers
(``scripts/spare_plan.py plan --placed``) and inserts the groups, with
release 1.2's mix of twelve cells, each spare on its own ``sg13g2_tielo``
and every spare and tie cell marked do-not-touch. The spare flops stay
fixed for the rest of placement and are released afterwards. On release
2.0's placement 60 groups reach every register within 150 um, 13 fewer than
release 1.2 needed. Release 2.0 uses none of its spares.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - groups
     - 60
   * - spare cells
     - 720
   * - tie cells
     - 720, one for each spare (``make v2-ties``)
   * - farthest register from a spare flop
     - 138.42 um, ``u_core.u_rebuild.u_ramp.a_re_q[1]`` to group g17
       (``make v2-reach``)

Metal-only change of release 1.3
--------------------------------

Release 1.3 is release 1.2 with 20 of its spares connected in Metal1 to
Metal4 and Via1 to Via3. No cell is added, removed, moved or resized, and the
base layers, Metal5, Via4, TopVia1 and TopMetal1 are those of release 1.2. The
connections are listed in ``flow/eco3_connections.tcl``, one line a spare with
every pin named. The groups were chosen nearest to the logic that each part
joins, and the flops nearest to a clock leaf net of their domain that has no
Metal5.

.. list-table::
   :header-rows: 1

   * - group
     - spares
     - function
   * - g41
     - flop, ``a22oi``, ``nor2``
     - waited flag, beside the peak search's report step (``clk_core``)
   * - g26
     - flop, ``mux2``
     - bit 9 of the core's result, the waited bit (``clk_core``)
   * - g22, g17
     - flop each
     - two-flop synchronizer of bit 9 into ``clk_cfg``
   * - g16
     - flop, two ``inv``, two ``nor2``, two ``nand2``, ``a22oi``, ``o21ai``
     - third flop, cleared while the core reset level is seen, and the new
       term of read data bit 5
   * - g21
     - ``inv``
     - ID address decode
   * - g03
     - ``nor2``, ``nand2``, ``inv``
     - EXECUTE state decode of the AXI slave

Read data bit 5 takes the released next value of the bit, ORed with the new
term only in the EXECUTE state of a read, because in other states the released
logic loads reference data or zeros. Each used flop is clocked from a leaf net
of its clock that is not gated, as the registers it stands for are in the RTL,
is reset by its domain's synchronized reset and is inserted into a scan chain
between two flops of its own clock, so the block keeps full scan. The used
spares' tie cells stay in place, each on a net of its own output alone. The
other 856 spares keep the rules of release 1.2, except reach: with the five
flops taken, the farthest register lies 270.7 um from a remaining spare flop
(run ``eco3``), against 141.9 um planned. A register of a group that lost its
flop reaches the next group's, about one lattice pitch further, so release
1.3 holds its registers to 292 um (150 um plus the 142 um pitch), and a later
fix near groups g16, g17, g22, g26 or g41 needs longer wires or another
group's flop.


Power grid
----------

The block's grid is drawn on three levels. The TopMetal1 stripes are the
block's supply pins, and the chip feeds them only where its own TopMetal2
straps cross them, VDD on VDD and VSS on VSS.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - placement
   * - Metal1
     - horizontal
     - 0.44
     - 7.56 per net
     - rails on every row edge, VDD and VSS alternating
   * - Metal5
     - horizontal
     - 3.0
     - 20.0
     - over each SRAM, across its Metal4 supply pins, with a 2 um halo
   * - TopMetal1
     - vertical
     - 4.0
     - 75.6 per net
     - over the whole die height, first stripe 13.6 um inside the core,
       VDD and VSS 37.8 um apart

This gives 24 full-height stripes of each net. VDD has four short stripes
of the same width in the east spine beside the SRAM rows.

The chip's straps are assumed as follows, with offsets from the south die
edge to the strap's centre line.

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - direction
     - horizontal
     - horizontal
   * - width
     - 10 um
     - 10 um
   * - pitch
     - 180 um
     - 180 um
   * - offset
     - 45 um
     - 135 um
   * - straps over the block
     - 7
     - 7
   * - feed points
     - 171
     - 168

On the workload at the slow corner the block draws 29.5 mW (run
``signoff-pass``), which is 27.3 mA on each net at 1.08 V. TopMetal2 has
0.0145 ohm per square and a current limit of 16 mA per um of width, so one
10 um strap would carry about six times the block's current. Across the
block such a strap has 190 squares (2.75 ohm), and with seven straps per
net fed from both sides the chip's own drop over the block stays near
1.3 mV. A crossing of a strap with a 4.0 um stripe holds 2 x 5 TopVia2
cuts of 0.9 um at 1.06 um spacing with 0.5 um enclosure. These give
0.22 ohm and, at the kit's 10 mA per um2 of cut, about 80 mA, against
0.16 mA on average. Neither limit sets the pitch, so the block assumes a
coarse one, with VDD and VSS straps alternating every 90 um.

The static drop from the feed points to every cell and SRAM supply pin
is signed off against 2% of the supply on each rail (21.6 mV at 1.08 V), at
the slow corner on the workload activity. ``make feed-points`` writes the
feed points from the final DEF for the sign-off configuration, and the
measured drop is in the run records.

The requirements' limit of 2% per rail holds for the whole path from the
chip's supply to a cell, and it is shared out between the levels, because
their drops add. The block's share is 0.5% per rail (5.4 mV) from the feed
points on, and the chip's grid, TopMetal2 and TopVia2 included, takes the
other 1.5% (16.2 mV) up to the feed points. The sign-off configuration still
checks the block against the whole 2%, so the share rests on the measured
drop, at most 0.074% in releases 1.0 to 1.3 and 0.072% in release 2.0. The
chip's own drop over the block, estimated above at about 1.3 mV (0.12%),
fits its share.

Release 2.0 has the same grid and feed points. On the workload at the slow
corner it draws 23.1 mW (run ``v2``), 21.4 mA on each net at 1.08 V and
0.13 mA per feed point on average. Run ``v2`` measured the static drop from
the 171 ``VDD`` and 168 ``VSS`` feed points with its own activity.

.. list-table::
   :header-rows: 1

   * - net
     - drop (%)
     - drop (mV)
     - release 1.2 (%, run ``eco2``)
     - block's share
     - sign-off limit
   * - ``VDD``
     - 0.0719
     - 0.777
     - 0.074
     - 0.5% (5.4 mV)
     - 2% (21.6 mV)
   * - ``VSS``
     - 0.0668
     - 0.721
     - 0.053
     - 0.5% (5.4 mV)
     - 2% (21.6 mV)

Decoupling
----------

From release 1.2 the block carries decap cells in its free row sites. The
chip places nothing in the block's rows, so decoupling over the block can
only come from the block.

The need is set by the charge of one ``clk_core`` cycle. If that charge came
from the local capacitance alone, the supply would drop by the charge over
that capacitance. The grid delivers much of the charge within the cycle, so
this bound is pessimistic, and a droop of 10% of the supply is taken as the
limit. The figures below come from the sign-off run of release 1.1 (run
``eco1``) at the slow corner on the workload, by ``make eco2-decoupling``.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - basis
   * - dynamic power
     - 30.24 mW
     - power less leakage
   * - charge per ``clk_core`` cycle
     - 204.4 pC
     - power x 7.299 ns / 1.08 V
   * - switched capacitance per cycle
     - 189.3 pF
     - charge / supply
   * - net capacitance
     - 787.3 pF
     - 410.3 pF of wire and 377.0 pF on 118,001 input pins
   * - own decoupling
     - 299 pF
     - half of the net capacitance that does not switch, since a net held
       high ties VDD to VSS through its driver and a net held low does not
   * - droop without decap cells
     - 684 mV
     - charge / own decoupling
   * - capacitance for a 10% droop
     - 1,893 pF
     - charge / 108 mV
   * - decap capacitance needed
     - 1,594 pF
     - less the own decoupling

The well and junction capacitance is left out of the own decoupling, so the
droop without decap cells is overstated.

The capacitance of a decap cell is estimated from the kit's device sizes as
the gate oxide capacitance of its two transistors, with the oxide thickness
of the kit's typical models (2.24 nm n-channel, 1.97 nm p-channel). The
estimate leaves out poly depletion and the inversion layer, so it is an
upper bound.

.. list-table::
   :header-rows: 1

   * - cell
     - devices (W x L, um)
     - size (um)
     - capacitance (estimate)
   * - ``sg13g2_decap_4``
     - n 0.42 x 1.0, p 1.0 x 1.0
     - 1.92 x 3.78
     - 24 fF
   * - ``sg13g2_decap_8``
     - n 0.84 x 1.0, p 2.0 x 1.0
     - 3.36 x 3.78
     - 48 fF

If each free ``sg13g2_fill_4`` and ``sg13g2_fill_8`` of release 1.1 held
the decap cell of its width class, the block would carry about 2,049 pF,
more than the need, so every free site that a spare does not take gets a
decap cell, widest first. A decap cell may stand wherever a filler
stands, provided that no routed Metal1 of a signal net lies on its sites
(run ``decap-trial``). The free sites give the following amounts by region.
A site is in the SRAM region within 20 um of an SRAM, and otherwise in the
unit of the nearest named register.

.. list-table::
   :header-rows: 1

   * - region
     - free ``sg13g2_fill_4``
     - free ``sg13g2_fill_8``
     - area (um2)
     - capacitance (pF, estimate)
   * - around the SRAMs
     - 414
     - 1,589
     - 26,069
     - 86
   * - butterfly multipliers
     - 1,266
     - 5,961
     - 95,713
     - 316
   * - rebuild multipliers
     - 1,803
     - 7,231
     - 118,045
     - 390
   * - sample front
     - 1,235
     - 10,426
     - 160,299
     - 530
   * - other logic
     - 3,044
     - 13,598
     - 219,470
     - 726
   * - total
     - 7,762
     - 38,805
     - 619,596
     - 2,049

With the free rows filled, the one-cycle droop falls to about 87 mV (8.1%
of the supply). ECO 2 placed 43,308 ``sg13g2_decap_8`` and 6,270
``sg13g2_decap_4``, 2,229 pF by the same estimate and an 80 mV droop (run
``eco2``). That is more than the count above, because a gap of several
fillers holds more ``sg13g2_decap_8`` cells, which are seven sites wide,
than it had ``sg13g2_fill_8`` cells. The decap cells add leakage, 197 pW
for each ``sg13g2_decap_8`` and 99 pW for each ``sg13g2_decap_4`` at the
slow corner, 9.2 uW for the block, which the sign-off power includes.

A later ECO that places cells in the base layers takes decap cells out for
the room it needs, and the ECO flow's placement counts them as free sites.

Release 2.0 derives the need again at its own power, from sign-off run
``v2`` by ``make v2-decoupling``, with the model above.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - basis
   * - dynamic power
     - 23.05 mW
     - power less leakage
   * - charge per ``clk_core`` cycle
     - 155.8 pC
     - power x 7.299 ns / 1.08 V
   * - switched capacitance per cycle
     - 144.2 pF
     - charge / supply
   * - net capacitance
     - 755.6 pF
     - 383.3 pF of wire and 372.3 pF on 114,766 input pins
   * - own decoupling
     - 305.7 pF
     - half of the net capacitance that does not switch
   * - droop without decap cells
     - 510 mV
     - charge / own decoupling
   * - capacitance for a 10% droop
     - 1,442 pF
     - charge / 108 mV
   * - decap capacitance needed
     - 1,136 pF
     - less the own decoupling

Because release 2.0 is a new layout, the layout flow places its decap cells
before detailed routing (``flow/v2_decap.tcl``), in every free site, widest
first, so the router sees them. It placed 46,179 ``sg13g2_decap_8`` and
6,489 ``sg13g2_decap_4``, 52,668 cells and 2,372 pF by the estimate above,
against 49,578 cells and 2,229 pF in releases 1.2 and 1.3. With them the
one-cycle droop is 155.8 pC / (305.7 + 2,372 pF) = 58 mV, 5.4% of the
supply.

.. list-table::
   :header-rows: 1

   * - region
     - decap capacitance (pF, estimate)
   * - around the SRAMs
     - 91.5
   * - butterfly multipliers
     - 381.5
   * - rebuild multipliers
     - 414.1
   * - sample front
     - 547.9
   * - other logic
     - 937.1
   * - total
     - 2,372

The need above comes from the workload in ``func``, where the clock gates
cut the power. In ``shift`` every gate is open, and in ``capture`` the
pulses come at the full ``clk_core`` rate with the toggle activity of the
test data. With the mode power estimates of release 2.0 (``make
v2-mode-power``, toggle activity 0.5, Cayenne-SIC integration, section
Power by mode) the same model gives the figures below, all of them
estimates.

.. list-table::
   :header-rows: 1

   * - case
     - charge per cycle
     - droop over 2,678 pF
     - decap for a 10% droop
   * - ``shift`` edge, 21.5 mW at 40 ns
     - 796 pC
     - 297 mV, 27.5%
     - 7,067 pF
   * - ``capture`` pulse, 112 mW at 7.299 ns
     - 757 pC
     - 283 mV, 26.2%
     - 6,703 pF

Both exceed the 10% limit by this model. The model leaves out the grid's
supply within the cycle, so it is pessimistic, most of all for the 40 ns
shift cycle, but no dynamic drop analysis was run to bound the real droop.
Every free site already holds a decap cell, so the block cannot meet the
limit in these modes, and it is a condition on the test patterns instead.
At 10% the 2,678 pF allow 289 pC per cycle. Scaled from the estimates'
activity of 0.5, that is a toggle activity of 0.18 in ``shift`` and 0.19 in
``capture``, or 0.14 and 0.16 for the scan data if the clock power (2.52
and 11.3 mW) is taken as fixed. The integration notes pass the second pair
to the chip's test program.

Power
=====

Release 2.0 must draw at most 27.0 mW on the workload at the slow corner in
``func``. Release 1.3 draws 30.33 mW there (sign-off run ``eco3``), and
release 2.0 draws 23.106 mW (sign-off run ``v2``). Release 2.0 gates the
clocks of the enable registers that no unit gate covers, holds the SRAM
inputs between accesses, and builds its layout again from synthesis with
release 1.0's settings. The savings below are estimates from release 1.3's
figures alone, and the result is measured on release 2.0's sign-off run.

Budget of release 1.3
---------------------

The run record Power of release 1.3 by class and unit splits the power of
run ``eco3`` as follows.

.. list-table::
   :header-rows: 1

   * - class
     - mW
   * - clock tree ahead of the clock gates
     - 5.041
   * - clock tree after the clock gates
     - 1.030
   * - unit clock gates (66) and OCC pulse gates (2)
     - 0.131
   * - flop clock pins
     - 5.065
   * - flop data
     - 8.353
   * - SRAMs
     - 5.214
   * - logic
     - 4.957
   * - hold delay cells
     - 0.529
   * - decap, fill, tie, antenna and unused spare cells
     - 0.010
   * - total
     - 30.331

.. list-table::
   :header-rows: 1

   * - unit
     - mW
     - flop mW
     - flop mW behind no unit gate
   * - ``u_core.u_bfly``
     - 10.129
     - 5.522
     - 2.302
   * - ``u_core.u_rebuild``
     - 3.404
     - 2.959
     - 2.187
   * - ``u_front``
     - 1.747
     - 1.718
     - 0.390
   * - ``u_cfg``
     - 1.221
     - 1.211
     - 1.207
   * - ``u_sbuf``
     - 1.190
     - 0.973
     - 0.973
   * - ``u_core.u_peak``, ``u_core.u_seq``, ``u_core.u_rptq``
     - 0.915
     - 0.884
     - 0.519
   * - clock tree
     - 6.079
     -
     -
   * - other
     - 5.646
     - 0.150
     - 0.150
   * - total
     - 30.331
     - 13.418
     - 7.730

The clock network takes 11.27 mW. Of the 1,951 enable bits, those in banks
of 4 bits or more with a duty below 1% draw 1.68 mW, and the SRAM read data
registers, loaded on 9% to 30% of the cycles, 1.24 mW, nearly all on
ungated clocks. Every SRAM is enabled only on an access. The two sample
buffer SRAMs are accessed on fewer than 1% of the cycles and still draw
0.108 mW each.

Measures
--------

Release 2.0 takes four measures. Each saving below is an estimate from
release 1.3's tables, with the arithmetic in the following subsections.

.. list-table::
   :header-rows: 1

   * - measure
     - change
     - estimated saving (mW)
   * - bank clock gates
     - a gate on each enable of a register word of 4 bits or more that no
       unit gate covers
     - 1.39 at the flop clock pins, less 0.12 for the gates
   * - SRAM input registers
     - address, data and mask registers load only for an access
     - 0.94 at the flop clock pins and 0.77 at the SRAMs
   * - clock tree for gated clocks
     - sinks behind the bank gates leave the tree ahead of the gates
     - 2.97
   * - repair settings
     - release 1.0's
     - none estimated (the repair after routing made no change, see
       Repair settings)
   * - total
     -
     - 5.95, so 24.38 mW for release 2.0

The estimate counts no saving in flop data, logic or hold delay cells.

Bank clock gates
~~~~~~~~~~~~~~~~

An open tool's clock gate pass ahead of synthesis (``flow/clock_gates.tcl``)
puts one ``sg13g2_slgcp_1``, the kit's scan-enabled latch gate and the cell
of the unit gates, on the enable of every register word of
``GATE_BANK_BITS`` (4) bits or more that is not already behind a unit gate.
Words that share an enable share a gate, so 73 words take 64 gates,
``clock_gate_0`` to ``clock_gate_63``. The ``clk_cfg`` registers are
included. A word behind a unit gate gets no second gate, because two gates
in series left the equivalence proof undecided, and the unit gates are
kept.

The bank width of 4 bits was set, not derived, and words narrower than
4 bits keep their enable multiplexers. By the figures of this section a
narrower bank would pay as well. A gate (8.16 x 3.78 um, 30.8 um2) is
smaller than the two ``sg13g2_mux2_1`` (4.8 x 3.78 um each) of a 2-bit
word (36.3 um2). At a duty below 1% a 2-bit ``clk_core`` word saves
2 x 2.31 uW at its clock pins and 2 x 2.67 uW of tree share (section Clock
tree for gated clocks), less 1.9 uW for the gate and 2.67 uW for the gate's
own tree sink, about 5 uW net, and a 3-bit word about 10 uW. Release 2.0's
RTL has 46 enable banks narrower than 4 bits, 44 of them (68 bits) behind
no gate. Costed in the same way with their duties and the clock pin power of
each bank in run ``v2`` (``make power-2.0``), the 31 of them that would pay
save about 0.1 mW together (estimate), 0.5% of release 2.0's power. They
were not gated, and each would add a gate, a tree leaf and a clock gating
check.

In release 1.3's bank table an ungated ``clk_core`` bank of 32 bits draws
0.074 mW at its clock pins, 2.31 uW a bit at 137 MHz, and a ``clk_cfg``
bank of 46 bits 0.053 mW, 1.15 uW a bit. A gate stops that power on every
edge at which its enable is low, so a bank saves bits x power per bit x
(1 - duty). Release 1.3 has 861 enable bits in banks of 4 bits or more
outside the unit gates, the bits of its duty table less its gated flops.

.. list-table::
   :header-rows: 1

   * - banks
     - bits
     - duty
     - saving
     - mW
   * - work SRAM read data (4)
     - 128
     - 0.3039, 0.2505
     - 64 x 2.31 uW x (0.696 + 0.750)
     - 0.214
   * - reference and residual read data (4)
     - 128
     - 0.1013, 0.0945
     - 64 x 2.31 uW x (0.899 + 0.906)
     - 0.267
   * - others below 0.01
     - 513
     - below 0.01
     - 0.861 mW clock pins of the duty class x 1.643 / 1.681 (its ungated
       share) x 0.99
     - 0.833
   * - others from 0.01 to 0.5
     - 74
     - 0.01 to 0.5
     - 19 x 2.31 uW x 0.99, and 0.072 mW x 0.5
     - 0.079
   * - duty 0.5 and above
     - 18
     - 0.5 and above
     - not counted
     - 0
   * - total
     - 861
     -
     -
     - 1.39

The gates themselves draw power on every edge. At the 1.9 uW of a unit gate
in release 1.3 (0.124 mW over 66), 64 gates take 0.12 mW.

SRAM input registers
~~~~~~~~~~~~~~~~~~~~

The power patch set of release 2.0 changes the SRAM wrappers only. In the
single-port wrapper ``mem_addr`` loads only on ``rd_req`` or ``wr_req``, and
``mem_din`` and ``mem_mask`` only on ``wr_req``. In the two-port wrapper
``write_addr`` and ``write_data`` load only on ``wr_req``, and ``read_addr``
only on ``rd_req``. Every register is kept, the ports behave as before, and
the locked testbench passes unchanged (18 of 18 in run ``v2``). The change
makes 480 register bits that loaded on every cycle in release 1.3 into
enable registers, and the clock gate pass puts them behind bank gates.
Enables in the sample front were tried and dropped, because their registers
sit behind unit gates, where a second gate left the proof undecided.

Their clock pins save bits x power per bit x (1 - duty), with the duty of
the SRAM pin that the register feeds, from release 1.3's SRAM table.
``clk_smp`` runs at 122.9 MHz, so a bit there draws 2.07 uW.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - duty
     - mW
   * - work SRAM address
     - 32
     - ``MEN`` 0.6078, 0.5544
     - 0.031
   * - work SRAM data
     - 128
     - ``WEN`` 0.3039
     - 0.206
   * - residual SRAM address
     - 16
     - ``MEN`` 0.1486
     - 0.032
   * - residual SRAM data
     - 64
     - ``WEN`` 0.0540
     - 0.140
   * - reference SRAM address
     - 16
     - ``MEN`` 0.1030
     - 0.033
   * - reference SRAM data and mask
     - 128
     - ``WEN`` 0.0017
     - 0.296
   * - sample buffer read address
     - 16
     - ``REN`` 0.0068
     - 0.037
   * - sample buffer write address and data, ``clk_smp``
     - 80
     - ``WEN`` 0.0075
     - 0.165
   * - total
     - 480
     -
     - 0.94

At the SRAMs, an input that holds between accesses is taken to save what a
sample buffer SRAM draws with almost no access, 0.108 mW, times the share of
cycles without an access. Over the ten SRAMs (1 - accesses per clock) sums
to 7.16, which gives 0.77 mW. This assumes that every SRAM's inputs toggled
like those of the sample buffer in release 1.3, which its power record did
not measure.

Clock tree for gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 builds its tree with release 1.0's settings (section Floorplan,
Clocking), places the bank gates beside their registers and builds the
leaves behind them like any leaf. In release 1.3 the 5.041 mW of tree ahead
of the unit gates fed 1,891 sinks (1,811 flops, two lockup latches, 12 SRAM
clock pins and 66 unit gates, counted in its final netlist), 2.67 uW a sink.
A sink behind a bank gate takes that share only on the edges at which its
enable is high. Summed over the bits that the gates take, with the duties
above, (1 - duty) is 762 for the enable banks and 414 for the SRAM input
registers, and the 64 gates are new sinks clocked on every edge, so the
saving is (762 + 414 - 64) x 2.67 uW = 2.97 mW. The share per sink treats
the trunk and the upper levels as if they shrank with the sinks, so this
figure is an upper bound.

Repair settings
~~~~~~~~~~~~~~~

Release 2.0 keeps release 1.0's repair settings, which aim repair after
routing at 0.6 ns of setup and 0.1 ns of hold slack, with
``HOLD_SLACK_MARGIN`` 0.1. No saving was estimated for them, and the
0.529 mW of hold delay cells of release 1.3 is kept in the estimate.

In release 2.0 the repair after routing made no change. The decap cells are
placed in every free site before detailed routing, so the hold buffers of
the repair's first round could not be legalized, and the round was undone.
The flow estimated +0.499 ns of setup and +0.004 ns of hold slack after
routing, and sign-off run ``v2`` measured +0.437 ns and +0.075 ns, so hold
is met but short of the 0.1 ns aim. Every hold delay cell of release 2.0
comes from the repairs before detailed routing. Two trials of power
recovery, one after the tree's repair and one in the repair after routing,
saved 0.002 mW and nothing (run record of ``v2``), and neither was
adopted.

Margin
------

The goal leaves 27.0 - 24.38 = 2.62 mW, 10.7% of the estimate, for what the
estimate cannot see.

* Layouts of the same RTL differ. Release 1.0's RTL drew 29.526 mW in
  sign-off run ``signoff-pass`` and 30.097 mW in run ``closure``, two
  layouts from different flow settings, a spread of 0.57 mW (1.9%).
* The tree term is the largest and the weakest. If only half of it scales
  with the sinks, the saving is 1.48 mW smaller and the estimate 25.86 mW.
* Glitch power is in no figure. Sign-off takes its activity from a
  simulation without cell delays, and glitch power was not measured for any
  release.

With the layout spread and half the tree term the estimate reaches
26.43 mW, which leaves 0.57 mW, 11% of release 1.3's logic power, for glitch
power and the error of the other terms.

Cost
----

.. list-table::
   :header-rows: 1

   * - kind
     - cost
   * - timing
     - 64 more clock gating checks, each with less than a period (section
       Clock gating check). Each gate adds its own delay to its registers'
       insertion delay, 0.143 to 0.258 ns at the slow corner, which the tree
       takes up (section Floorplan, Clocking). Run ``v2`` has +0.437 ns of
       setup slack (release 1.3: +0.543 ns), on a path from the rebuilder's
       tap counter to a kernel sum (``u_core.u_rebuild.count_q[0]`` to
       ``g_tap[0].u_conv.a_sum_q[17]``), and +0.075 ns of hold slack
       (release 1.3: +0.110 ns).
   * - area
     - 64 gates of 30.8 um2, 1,974 um2. The enable multiplexers of the 861
       release 1.3 bits go, about 15,600 um2 at the size of
       ``sg13g2_mux2_1`` (estimate). The 64 tie cells that held the gates'
       ``SCE`` low are removed. Run ``v2`` has 37,104 synthesized cells and
       768,776 um2 of cells against 39,095 and 794,355 um2 in release 1.3,
       with 720 spare cells in place of 876.
   * - test
     - The pass ties each gate's ``SCE`` low, and the floorplan step
       (``flow/v2_floorplan.tcl``) connects the 64 ``SCE`` pins to
       ``scan_en``. ``shift`` clocks every flop, and ``capture`` follows the
       enables as the RTL does, so test pattern generation must model the
       gates. The chains are stitched again (section Clocks, modes and
       resets, Scan chains), and release 1.3's patterns do not load. The
       equivalence proofs hold ``scan_en`` at 0 and take each gate as its
       bank's enable, so the scan path rests on the scan shift check. Fault
       coverage was not measured. With every gate open in ``shift`` the
       one-cycle droop exceeds 10%, so the patterns must keep the scan
       toggle activity low (section Floorplan, Decoupling).

Clock gating check
------------------

Every bank and unit gate is the latch-based ``sg13g2_slgcp_1``. Its latch is
open while ``CLK`` is low, and ``GATE`` is checked against the rising edge of
``CLK``, setup before it and hold after it, with the uncertainty of the
constraints (3% of the period for setup, 0.219 ns on ``clk_core``, and
0.05 ns for hold). ``SCE`` is ``scan_en``, a constant in ``func`` and
``capture``, so only ``GATE`` is checked in the two modes that gate.

A gate stands above the leaf buffers of its cluster, so its ``CLK`` sees an
edge a lead L earlier than its registers do. An enable launched by one of
those registers must reach ``GATE`` within T - L - setup - uncertainty of
the register's clock edge, where a path between two flops of one cluster
has T - setup - uncertainty. For hold, the path from the register's clock
pin to ``GATE`` must take at least hold + 0.05 ns - L, so the lead works
for it. L below is the gate's ``CLK`` arrival against the mean arrival at
the clock pins that it drives, read by the timer on release 2.0's final
database in ``func`` with the slow and fast parasitics of run ``v2``. The
setup and hold of ``GATE`` were read on four of the worst paths, and they
follow the slews at the gate.

.. list-table::
   :header-rows: 1

   * - item
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - lead L, bank gates
     - 0.283 to 0.725
     - 0.109 to 0.264
   * - lead L, unit gates
     - 0.363 to 0.715
     - 0.139 to 0.261
   * - setup or hold of ``GATE``
     - 0.130 to 0.225
     - -0.041 to -0.032
   * - uncertainty
     - 0.219
     - 0.05
   * - budget, ``clk_core`` (T = 7.299 ns)
     - 7.299 - 0.725 - 0.225 - 0.219 = 6.130 from the register's clock pin
       to ``GATE``
     - at least -0.032 + 0.05 - 0.109 = -0.091, met by any path

``clk_core`` and ``clk_smp`` keep their periods in ``capture``, where their
gates see the OCC pulses, so the budget of ``func`` holds there. The gates
of ``clk_cfg`` registers see 14.598 ns in ``func`` and ``clk_scan`` (40 ns)
in ``capture``. A register outside the gate's cluster has its own clock
arrival, which the timer takes.

The clock gating check (``make v2-gate-checks``) times all 130 functional
gates, 64 bank gates and 66 unit gate clones, in ``func`` and ``capture``
with the slow and fast parasitics of run ``v2``, and fails on a gate
without a timed enable or with a negative slack, as it does on a doctored
table (``make v2-gate-checks-fails``). It passed with the worst slacks
below.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - slack (ns)
     - gate
     - enable from
   * - ``func``, slow
     - setup
     - +1.398
     - ``u_core.u_rptq.u_gate.u_icg``
     - port ``rpt_ready``
   * - ``func``, slow, bank gates
     - setup
     - +2.566
     - ``clock_gate_31``
     - ``u_core.u_bfly.count[2]``
   * - ``func``, fast
     - hold
     - +0.259
     - ``clock_gate_38``
     - ``u_sbuf.u_sbuf0.read_done``
   * - ``capture``, slow
     - setup
     - +2.858
     - ``clock_gate_32``
     - ``u_core.u_peak.step_q[0]``
   * - ``capture``, fast
     - hold
     - +0.259
     - ``clock_gate_38``
     - ``u_sbuf.u_sbuf0.read_done``

The worst setup is a port path. ``rpt_ready`` arrives 3.3 ns after the mean
clock arrival (Cayenne-SIC integration, section Port budgets) and reaches
the report queue's unit gate through its input buffer and six more cells.
The worst hold is a direct wire from ``read_done`` to ``GATE``. Its register
sees the edge 0.078 ns after the gate and has 0.132 ns of clock-to-output
delay, which covers the gate's hold with 0.259 ns to spare. In ``shift``
``scan_en`` reaches the gates' ``SCE`` pins with +16.158 ns of setup at the
slow corner and +0.557 ns of hold at the fast corner, read by the timer in
the same way.

Measured result
---------------

Power by class on the workload at the slow corner, from run ``eco3`` for
release 1.3 (its power record) and from run ``v2`` for release 2.0 by
``make power-2.0``, in mW.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - release 2.0
     - change
   * - clock tree ahead of the clock gates
     - 5.041
     - 2.712
     - -2.329
   * - clock tree after the clock gates
     - 1.030
     - 1.465
     - +0.435
   * - unit clock gates (66)
     - 0.124
     - 0.124
     - 0
   * - bank clock gates (64)
     - 0
     - 0.110
     - +0.110
   * - OCC pulse gates (2)
     - 0.007
     - 0.007
     - 0
   * - flop clock pins
     - 5.065
     - 2.686
     - -2.379
   * - flop data
     - 8.353
     - 6.361
     - -1.992
   * - SRAMs
     - 5.214
     - 4.632
     - -0.582
   * - logic
     - 4.957
     - 4.855
     - -0.102
   * - hold delay cells
     - 0.529
     - 0.144
     - -0.385
   * - decap, fill, tie and antenna cells
     - 0.009
     - 0.010
     - +0.001
   * - unused spare cells
     - 0.001
     - 0.000
     - -0.001
   * - total
     - 30.331
     - 23.106
     - -7.225

The measured saving is 7.22 mW against 5.95 mW estimated. The flop clock
pins fell by 2.38 mW against 2.33 mW estimated, and the SRAMs by 0.58 mW
against 0.77 mW, all of it at the address, data and mask pins, since the
enable duty of every SRAM is unchanged (the sample buffer SRAMs fell from
0.108 to 0.003 mW each). The tree ahead of the gates fell by 2.33 mW and the
tree after them rose by 0.44 mW, a net 1.89 mW against the 2.97 mW upper
bound. Flop data, hold delay cells and logic fell by 2.48 mW together,
which the estimate did not count. The hold delay cells fell from 1,002 to
969 and from 0.529 to 0.144 mW. The repair after routing made no change
(section Repair settings), and why the cells draw less was not analysed.
In release 2.0 every enable bank of 4 bits or more is behind a gate, and
the ungated ones draw 0.002 mW. The largest unit falls are ``u_core.u_rebuild``
(3.404 to 1.634 mW), ``u_sbuf`` (1.190 to 0.297 mW) and ``u_cfg``
(1.221 to 0.490 mW).

Not checked
-----------

* Glitch power, as above.
* The estimate's bases: the share per sink of the tree, the idle power of
  an SRAM taken from the sample buffer, and the clock pin power per bit of
  the duty classes whose clock the table does not give.
* Power in ``shift`` and ``capture`` is an estimate with a uniform
  activity (Cayenne-SIC integration, section Supply), and its droop comes
  from the one-cycle model alone. By that model both modes exceed the 10%
  limit (section Floorplan, Decoupling), and no dynamic drop analysis was
  run.
* Banks narrower than 4 bits were not gated, and no trial measured what
  they would save.

160 MHz grade
=============

Release 3.0 is a speed grade of release 2.0. ``clk_core`` runs at 160 MHz
(6.25 ns) and ``clk_cfg`` at 80 MHz (12.5 ns), still ``clk_core`` divided by
two with rising edges aligned. ``clk_smp`` (122.88 MHz) and ``clk_scan``
(25 MHz) keep their periods, and the OCCs pass their two capture pulses at
the new rate. The setup uncertainty stays at 3% of each period (0.1875 ns on
``clk_core``, 0.375 ns on ``clk_cfg``), the hold uncertainty at 0.05 ns, and
every crossing bound falls to one ``clk_core`` period, 6.25 ns. The port
budgets keep their values in ns, since the chip's paths outside the block
keep their delays, so ``rpt_ready`` leaves 6.25 - 3.3 = 2.95 ns inside the
block. The function, registers and ``ID`` (0xCA5E0131) are release 2.0's,
and so are the outline and the pins. The power on the workload at the slow
corner must stay at or below 30.3 mW, no more than release 1.3 draws.

The constraints of the grade are the mode files in ``constraints/grade160``.
Each sets the grade and reads the shared mode file, and
``constraints/clocks.tcl`` gives the periods and uncertainties of each grade
(Cayenne-SIC constraints, section Clocks).

Release 2.0 at 160 MHz
----------------------

Release 2.0's final layout was timed with the constraints of the grade on its
own sign-off parasitics (run record ``speed-2.0``, ``make speed-2.0``). Setup
fails on 284 endpoints in ``func`` and 256 in ``capture``, all at the slow
corner. Hold, ``shift``, reset recovery and removal, the crossing bounds,
the clock gating checks, the SRAM inputs and the scan paths have no endpoint
within 0.1 ns of failing.

.. list-table::
   :header-rows: 1

   * - class (``func``, slow corner)
     - failing endpoints
     - TNS (ns)
     - worst (ns)
     - cause in the paths
   * - registers of ``u_core.u_rebuild``
     - 89
     - -17.500
     - -0.582
     - logic depth, 27 to 39 stages and 5.1 to 5.8 ns in cells
   * - registers of ``u_core.u_bfly``
     - 80
     - -18.292
     - -0.497
     - logic depth, 60 paths from ``mode_inv``
   * - registers of ``u_core.u_peak``
     - 43
     - -10.212
     - -0.424
     - logic depth
   * - SRAM read data (sample buffer)
     - 44
     - -6.618
     - -0.422
     - 5.55 to 5.63 ns from the SRAM clock to its data, capture flops 208
       to 775 um from the pins behind one or two small repeaters
   * - port ``rpt_ready``
     - 28
     - -2.773
     - -0.193
     - 2.95 ns in the block, capture flops clocked 0.24 ns ahead of the
       mean arrival that the budget counts from

Wire delay on the logic paths is under 0.1 ns and the clock costs them at
most 0.15 ns, so they fail because release 2.0's netlist was mapped and
sized for 7.299 ns.

Plan
----

Each class is taken at its cause in the implementation. No class calls for
an RTL change, so ``eco/v3`` holds no patch, and the latencies, the residual
loop (a bin written back nine cycles after its read), the register map and
the cycle count of four users stay those of release 2.0.

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - expected gain
     - cost
   * - logic depth in the rebuilder, butterfly engine and peak search
     - synthesis and repair against the 6.25 ns constraints
     - the whole miss. Synthesis read the worst path at 0.96 ns short of
       6.25 ns on its wire model, and the first layout closed it with
       +0.090 ns at sign-off (trial run ``v3-first``)
     - none in cycles or test. 36,909 synthesized cells against 37,104
       in release 2.0
   * - SRAM read data
     - each flop whose D is driven by an SRAM output alone is placed beside
       that pin, outside the halo, before the spare groups
       (``flow/v3_place.tcl``), and each SRAM clock pin that is the only
       load of its leaf buffer is taken one tree level up, so the SRAMs see
       their edge ahead of the flops (``flow/v3_cts.tcl``)
     - the capture flops at the pins took the class from +0.084 to
       +0.329 ns (trial runs ``v3-first`` and ``v3-pins``, run record
       ``v3``). The spare groups that followed them into the channel and
       the trim moved the tree and took the class to +0.154 ns, and the
       earlier SRAM clock brought it back to +0.227 ns, and to +0.286 ns in
       the final layout
     - the capture flops' outputs now carry the wire to the logic, with a
       full cycle from a flop. The 320 flops stand in the SRAM channels, so
       spare groups may stand in the soft blockage of the sample buffer's
       channel. The SRAM clocks lead their flops by up to the tree level
       they skip, inside the 0.6 ns skew limit
   * - ``rpt_ready``
     - synthesis and repair against the 6.25 ns constraints, the port cell
       at its pin as in release 2.0
     - met at +0.35 ns in trial run ``v3-pins``
     - none
   * - hold
     - the routed repair with every free site open (decap cells go in after
       it), then a trim that takes back the hold cells and the drive that
       the routed timing no longer needs (section Repair)
     - hold met with the fewest cells that the layout's constraints allow
     - none

The layout keeps release 2.0's floorplan, SRAM places and orientations,
power grid, bank and unit gates, scan stitch and spare mix. The sample
buffer's SRAMs already face their data pins into their shared channel, so no
orientation changes.

Power budget
------------

The goal is 30.3 mW on the workload at the slow corner. Release 2.0 draws
23.106 mW at 137 MHz (run ``v2``), and scaled whole with the rate that is
23.106 x 160 / 137 = 27.0 mW, an upper bound, since the workload is paced by
the samples and the parts behind the clock gates do the same work per symbol
at either rate. Only the tree ahead of the gates (2.71 mW), the gates, and
the clock pins and data of the flops behind no gate (about 1.8 mW) run on
every edge and scale, about 0.8 mW at 160 MHz. The fixes add no clocked
load: the plan changes no RTL, the capture flops only move, the SRAM clock
pins drop a leaf buffer each, and the trim removes hold cells (0.144 mW in
release 2.0). The budget is thus about 24 mW, which leaves 6 mW of the goal
for what the estimate cannot see. Run ``v3`` measured 23.801 mW (section
Result; run record ``v3`` splits it by class and unit).

Margins
-------

Setup at the slow corner has the 5% late derate, the 3% setup uncertainty
(0.1875 ns) and the sign-off's maximum RC, so the layout aims at these and
no more. The routed repair aims at +0.6 ns of setup and +0.1 ns of hold on
its own extraction, which at 160 MHz read setup 0.03 to 0.05 ns better than
sign-off and hold within a few ps. It runs one round: at 160 MHz the first
round reached +0.33 ns with hold met, and a second round gained too little
and was taken back, which the flow treats as an error. The trim keeps
0.015 ns of hold on sign-off's extraction, before the touched nets are
routed again and after.

Clock tree
----------

The tree keeps release 2.0's settings: a Metal4 and Metal5 trunk from the
OCC to the tap, skew bounded at 0.3 ns below it, leaves of at most eight
sinks and the ``clk_cfg`` delay chain. At 160 MHz the budget is unchanged,
3.0 ns of insertion delay and 0.6 ns of skew per domain in every mode. The
only arrivals skewed on purpose are the twelve SRAM clock pins taken one
level up, which reach the SRAMs 0.14 to 0.28 ns ahead of the earliest flop
of their domain.

The own clock check (``make v3-clock-skew``) on the slow parasitics of
sign-off run ``v3`` passed, at the slow corner with 5% derate over every
flop, latch and SRAM clock pin, with the mode files of the grade.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - sinks
     - insertion (ns)
     - skew (ns)
     - SRAM clock pins (ns)
   * - ``func``, ``capture``
     - ``clk_core``
     - 3,508
     - 1.593 to 2.108
     - 0.515
     - 1.593 to 1.732
   * - ``func``
     - ``clk_cfg``
     - 1,325
     - 1.888 to 1.989
     - 0.100
     -
   * - ``func``
     - ``clk_core`` with ``clk_cfg``
     - 4,833
     - 1.593 to 2.108
     - 0.515
     - 1.593 to 1.732
   * - ``func``, ``capture``
     - ``clk_smp``
     - 937
     - 1.057 to 1.418
     - 0.362
     - 1.057
   * - ``capture``
     - ``clk_scan`` at the ``clk_cfg`` flops
     - 1,325
     - 1.796 to 1.896
     - 0.100
     -
   * - ``shift``
     - ``clk_scan``
     - 5,758
     - 1.449 to 1.972
     - 0.523
     - 1.449 to 1.596

Without the SRAM pins the flops and latches of ``clk_core`` spread over
0.235 ns (1.873 to 2.108 ns). The SRAMs' lead leaves 0.085 ns of the 0.6 ns
skew limit for ``clk_core`` and 0.077 ns in ``shift``.

The chip may deliver ``clk_cfg`` up to 0.082 ns before ``clk_core`` or
0.211 ns after it, the margins that release 2.0 gives, and release 3.0 keeps
them, so that it fits every chip made for release 2.0. Once the tree is
built, the layout's constraints give ``clk_cfg`` a source latency of
-0.082 ns early and +0.211 ns late (``constraints/clocks.tcl``), so that
every repair and the trim hold the paths between the two clocks over the
window. Sign-off's mode files keep the two clocks aligned. ``make
v3-cfg-window`` times both directions with the window on the run's
parasitics and fails on a negative slack. On run ``v3`` the worst hold is
+0.021 ns (``u_cfg.ref_wdata[24]`` to ``u_core.u_rebuild.u_ref1.mem_din[24]``)
and the worst setup +2.920 ns. With the window doubled the check fails
(``make v3-cfg-window-fails``), and on the first layout of release 3.0,
whose repairs did not see the window, it failed by 0.071 ns (design review,
row T1).

Clock gating check
------------------

The budget of section Power, Clock gating check, derived again at 6.25 ns.
The leads L are read by ``make v3-gate-leads`` on the final database and
parasitics of run ``v3`` in ``func``, late arrivals at the slow corner and
early ones at the fast corner. The setup and hold of ``GATE`` are the
library's, as for release 2.0.

.. list-table::
   :header-rows: 1

   * - item
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - lead L, bank gates
     - 0.311 to 0.652 (``clock_gate_59``)
     - 0.116 to 0.247
   * - lead L, unit gates
     - 0.360 to 0.641
     - 0.135 to 0.245
   * - setup or hold of ``GATE``
     - 0.130 to 0.225
     - -0.041 to -0.032
   * - uncertainty
     - 0.1875 (``clk_core``), 0.375 (``clk_cfg``)
     - 0.05
   * - budget, ``clk_core`` (T = 6.25 ns)
     - 6.25 - 0.652 - 0.225 - 0.1875 = 5.186 from the register's clock pin
       to ``GATE``
     - at least -0.032 + 0.05 - 0.116 = -0.098, met by any path
   * - budget, ``clk_cfg`` (T = 12.5 ns)
     - 12.5 - 0.652 - 0.225 - 0.375 = 11.248
     - as for ``clk_core``

The gates of ``clk_cfg`` registers see 12.5 ns in ``func`` and ``clk_scan``
(40 ns) in ``capture``. The clock gating check (``make v3-gate-checks``)
times all 130 functional gates in ``func`` and ``capture`` with the slow
and fast parasitics of run ``v3``, and fails on a doctored table (``make
v3-gate-checks-fails``). It passed with these worst slacks.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - slack (ns)
     - gate
     - enable from
   * - ``func``, slow
     - setup
     - +0.469
     - ``u_core.u_rptq.g_entry[3].u_gate.u_icg``
     - port ``rpt_ready``
   * - ``func``, fast
     - hold
     - +0.280
     - ``clock_gate_12``
     - ``u_cfg.ref_we``
   * - ``capture``, slow
     - setup
     - +2.259
     - ``u_core.u_peak.u_gate.u_icg_clone6``
     - ``u_core.u_peak.step_q[0]``
   * - ``capture``, fast
     - hold
     - +0.286
     - ``clock_gate_2``
     - ``u_core.u_rebuild.u_ref0.read_done``

The worst setup is again the port path from ``rpt_ready``, which arrives
3.3 ns after the mean clock arrival and has 2.95 ns in the block at
160 MHz.

Repair
------

Release 2.0's repair after routing was undone, because decap cells filled
every free site before detailed routing and its 510 hold buffers found no
room. In release 3.0 the decap cells go in after the repair and the trim,
into every gap that is left, and an undone repair round stops the flow
(``make v3-route``).

The hold margins of the stages before routing (0.1 ns, and 0.15 ns of hold
uncertainty at the SRAM clock pins against the flow's own extraction) leave
hold cells that the routed layout no longer needs, and the sizing before
routing leaves large repeaters on paths with slack. The trim
(``flow/repair_trim.tcl``) runs after the routed repair on parasitics that
OpenROAD extracts from the routed layout as sign-off does, each corner in a
session of its own, and times them in sign-off's three modes at both
corners, each mode from its own constraint file of the grade with its
clocks propagated and, where it has ``clk_cfg``, the ``clk_cfg`` window. It
removes the hold cells of each chain, the smallest first, while hold stays
at 0.015 ns or more and setup is not made negative. The audit below counts a
cell as excess at 0.02 ns by an estimate on the routed layout, and the
routes after the trim move hold by some ps: with a guard of 0.02 ns one
delay cell that the trim measured at 0.018 ns without it read 0.022 ns by
that estimate. It keeps a port's own
buffer, a cell on a port's net whose removal would leave the port without a
buffer (a port delay cell becomes a buffer where hold allows), and lets a
hold cell between a port buffer and its port go. It downsizes each repair
buffer or inverter of drive 8 or more whose setup slack exceeds a tenth of
the period, less 0.1 ns, to the smallest drive that keeps that slack, its
slew under 0.6 ns and its load within the Liberty limit. The touched nets
are routed again, extracted again, and a removed cell whose net then has
more than 0.5 ns of slew or less than 0.015 ns of hold goes back, as a
buffer where slew alone wants it. Such a buffer is faster than the delay
cell that its chain was judged with, so the hold cells left in that chain
are tried again on the routed layout and checked after a route of their
own. The trim ends with the repair audit's estimate on its last
parasitics: the hold cells whose chain would keep 0.02 ns without them, by
slack less the cell's delay (FLW-157).

The first trim of release 3.0 timed hold on the layout's own constraints,
which time every mode at once with ``scan_en`` and ``test_mode`` free and
refer some port delays to other clock pins than the mode files do, kept a
margin of 0.03 ns, and never removed a cell between a port buffer and its
port. The repair audit found 30 hold cells on it that sign-off's modes
would let go.

The repair audit (``make repair-audit``) judges the result on sign-off's
parasitics and mode constraints: a hold cell is excess when hold would keep
0.02 ns with it removed, and a buffer or inverter of drive 8 or more is
oversized when its output has more setup slack than a tenth of the period.
It fails on a damaged table (``make repair-audit-fails``).

Decoupling and droop
--------------------

The need of section Floorplan, Decoupling, derived again at release 3.0's
power and at 6.25 ns, from sign-off run ``v3`` by ``make v3-decoupling``.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0 (``v2``)
     - release 3.0 (``v3``)
   * - dynamic power on the workload
     - 23.05 mW
     - 23.74 mW
   * - charge per ``clk_core`` cycle
     - 155.8 pC (7.299 ns)
     - 137.4 pC (6.25 ns)
   * - own decoupling
     - 305.7 pF
     - 313.6 pF
   * - decap capacitance needed for a 10% droop
     - 1,136 pF
     - 958 pF
   * - decap cells placed, capacitance (estimate)
     - 52,668, 2,372 pF
     - 52,906, 2,381 pF
   * - one-cycle droop
     - 58 mV, 5.4%
     - 51 mV, 4.7%

The decap cells go in after the repair and the trim, into every gap that is
left, so they no longer take the repair's sites. The charge per cycle falls
at 160 MHz, because the workload is paced by the samples and the power rose
less than the rate.

In the test modes the estimates of ``make v3-mode-power`` (toggle activity
0.5, slow corner) give 21.4 mW in ``shift`` at 40 ns, 792.6 pC per edge, and
129 mW during the capture pulses at 6.25 ns, 746.5 pC per pulse. Over
313.6 + 2,381 pF the one-cycle droop is 294 mV (27.2%) on a shift edge and
277 mV (25.6%) on a capture pulse, against the 10% limit, as in release 2.0
(design review, row L1). The charge per pulse does not depend on the rate,
so the condition on the test patterns holds at 160 MHz: at 10% the 2,695 pF
allow 291 pC per cycle, a toggle activity of the scan data of at most 0.14
per shift cycle and 0.16 per capture pulse with the clock power (2.44 and
12.0 mW) taken as fixed. The one-cycle model leaves out the grid's supply
within the cycle, which has less time to act at 6.25 ns, and no dynamic drop
analysis was run.

The static drop of run ``v3`` is 0.0687% on ``VDD`` and 0.0594% on ``VSS``,
within the block's share of 0.5% per rail (section Floorplan, Power grid).

Result
------

Sign-off runs ``v3`` and ``v31`` gave SIGNOFF PASS on releases 3.0 and 3.1
with the limits of the 160 MHz grade.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run ``v3``)
     - release 3.1 (run ``v31``)
     - limit
   * - setup slack, every mode, slow corner
     - +0.279 ns (``u_core.u_rebuild``; the sample buffer's SRAM read
       data +0.286 ns)
     - +0.430 ns (the sample buffer's SRAM read data)
     - met
   * - hold slack, every mode, fast corner
     - +0.035 ns
     - +0.016 ns (``shift``), +0.046 ns (``func``)
     - met
   * - ``clk_cfg`` window, hold and setup
     - +0.021 ns, +2.920 ns
     - +0.021 ns, +2.730 ns
     - met over -0.082 to +0.211 ns
   * - insertion delay, skew
     - 2.108 ns at most, 0.523 ns at most
     - 2.202 ns at most, 0.524 ns at most
     - 3.0 ns, 0.6 ns
   * - power on the workload at 160 MHz
     - 23.801 mW
     - 24.352 mW
     - 30.3 mW
   * - static drop per rail
     - 0.0687%
     - 0.0763%
     - 0.5% (the block's share)
   * - four users after the last sample
     - 16,125 core cycles
     - 16,125 core cycles
     - 20,000

No setup endpoint of release 3.0 lies within 0.1 ns in any mode (``make
speed-3.0``). The repair audit finds no oversized repair buffer and no
excess hold cell among 660 in release 3.0 (run record ``v3``) and among 637
in release 3.1 (run record ``v31``).

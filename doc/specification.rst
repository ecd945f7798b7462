=========================
Cayenne-SIC specification
=========================

Cayenne-SIC is the ranging receiver of one receive beam. It takes one 512-sample
ranging symbol every 250 us, finds up to eight users in it by successive
cancellation in the frequency domain, and reports each user's delay, leakage
kernel and complex gain on a 64-bit stream. The block is one flat level,
``cayenne``, in IHP SG13G2 with ten kit SRAMs, clocked at 137 MHz.

The symbol is transformed once. For each user the residual spectrum is
multiplied by the conjugate reference and transformed back, and the strongest
delay above a threshold is taken. The user is then rebuilt in the frequency
domain from the reference, a phase ramp, a leakage kernel and a gain, and
subtracted from the residual before the next search.

This document defines the function bit-exactly. The reference model in
``model/`` follows it line for line, and the testbench's expected reports come
from that model. Ports, registers and access rules are in the interface
document (Cayenne-SIC interface).

The document covers releases 1.0 to 1.3. Release 1.1 adds ``RESULT``, the
result of the last finished occasion, and a new ``ID`` value. Every rule that
names ``RESULT`` applies from release 1.1 on, and every other rule to all four.
Release 1.2 has the function of release 1.1 and adds decap cells and spare
cells to the base layers (sections Spare cells and Decoupling). Release 1.3
adds the waited bit of ``RESULT`` and a third ``ID`` value, and is made in the
metal layers of release 1.2 from its spare cells (section Metal-only change
of release 1.3). Rules that name the waited bit apply to release 1.3 only.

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

A valid ``smp_sop`` before the 512th symbol sample, in the prefix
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
the buffer and starts the next occasion, unless ``ENGINE_EN`` is low by then,
in which case it is released and counted at once.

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

In release 1.3 ``RESULT`` also holds a waited bit. It is set when one of the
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
host takes one, and in release 1.3 the wait is recorded in ``RESULT``. Breakpoints need not be sorted: the kernel index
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

The OCC flops are not on the scan chains. They are sinks of their domain and
take their clock from a delayed branch inside the domain's skew window.

Resets
------

Each domain has one reset synchronizer, two flops that assert
asynchronously and release on the domain's clock. The core synchronizer's
input is ``rst_core_n`` AND ``rst_cfg_n``. In ``test_mode`` the synchronizer is
bypassed by the reset port. Flops that drive SRAM pins have no asynchronous
reset, and the memory enables are cleared synchronously.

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
must stay within 2% of the supply on each rail (21.6 mV at 1.08 V), at the
slow corner on the workload activity. ``make feed-points`` writes the feed
points from the final DEF for the sign-off configuration, and the measured
drop is in the run records.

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

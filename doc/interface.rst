=======================
Cayenne-SIC interface
=======================

This document gives every port and register of ``cayenne`` and the outcome
wherever two requests can meet on one address or resource. The function behind
the registers is defined in the Cayenne-SIC specification.

The document covers releases 1.0 to 1.3, which differ in two registers only.
Release 1.1 adds ``RESULT`` at 0x002C, an address that release 1.0 answers
with SLVERR on every access, and changes the value of ``ID``. Release 1.2 has
the registers of release 1.1. Release 1.3 adds the waited bit, bit 5 of
``RESULT``, and changes the value of ``ID`` again. Every other rule applies to
all four releases. Releases 2.0, 3.0 and 3.1 have the registers, ``ID`` and
rules of release 1.3.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - 137 MHz core clock
   * - ``clk_smp``
     - in
     - 1
     -
     - 122.88 MHz sample clock, asynchronous to ``clk_core``
   * - ``clk_cfg``
     - in
     - 1
     -
     - 68.5 MHz, ``clk_core`` divided by two, rising edges aligned
   * - ``clk_scan``
     - in
     - 1
     -
     - 25 MHz scan clock
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_cfg_n``
     - in
     - 1
     - async
     - active-low resets, asserted asynchronously
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - sample valid
   * - ``smp_sop``
     - in
     - 1
     - ``clk_smp``
     - first prefix sample of an occasion, qualified by ``smp_valid``
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - ``clk_smp``
     - sample, two's complement
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     -
     - ``clk_cfg``
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_cfg``
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``clk_cfg``
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     -
     - ``clk_cfg``
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_cfg``
     - read data
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - out, in, out
     -
     - ``clk_core``
     - report stream
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift`` and ``capture``
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - scan shift enable, also the OCC trigger
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - ``clk_scan``
     - scan chains; ``scan_out`` is low in the RTL, the chains are stitched
       in the layout

AXI4-Lite slave
===============

Addresses are byte addresses of 32-bit words; the two low address bits are
ignored. There are no protection signals. The slave handles one access at a
time. When a write (both ``axi_awvalid`` and ``axi_wvalid``) and a read are
presented in the same cycle, the write is taken first. ``axi_awready`` and
``axi_wready`` rise together, for one cycle, once both channels are valid.
The response stays valid until its ready. ``axi_bresp`` and ``axi_rresp`` are
OKAY (0) or SLVERR (2). A SLVERR write changes nothing, and a SLVERR read
returns 0.

While ``rst_cfg_n`` is low, every ready and valid output of the slave is low.
The first access may start in the first ``clk_cfg`` cycle after the cfg reset
synchronizer releases.

Write strobes apply to the reference only. On every other register a write
with any strobe low completes with SLVERR.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0xCA5E0130 + ``KERNEL_TAPS`` in release 1.3, 0xCA5E0110 +
       ``KERNEL_TAPS`` in releases 1.1 and 1.2, 0xCA5E0100 + ``KERNEL_TAPS``
       in release 1.0
     - block identifier, release and taps per kernel
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENGINE_EN``, bit 1 ``FRONT_EN``
   * - 0x0008
     - ``STATUS``
     - RO core
     - 0x3
     - bit 0 engine idle, bit 1 front idle (the front has seen ``FRONT_EN``
       low), bit 2 core reset level, bit 3 smp reset level
   * - 0x000C
     - ``THRESHOLD``
     - RW any time
     - 0x00010000
     - 32-bit peak threshold
   * - 0x0010
     - ``MAX_USERS``
     - RW any time
     - 4
     - 1 to 8; a write of another value is SLVERR
   * - 0x0014
     - ``PREFIX_LEN``
     - RW front
     - 32
     - 9 bits, 0 to 511
   * - 0x0018
     - ``TAPER_LEN``
     - RW front
     - 0
     - 0 to 32; a write of another value is SLVERR
   * - 0x001C
     - ``FWD_SCALE``
     - RW engine
     - 0x1FF
     - nine-bit scale schedule, bit ``s`` for stage ``s``
   * - 0x0020
     - ``INV_SCALE``
     - RW engine
     - 0x1FF
     - nine-bit scale schedule
   * - 0x0024
     - ``ALIAS_OFFSET``
     - RW engine
     - 16
     - 9 bits
   * - 0x0028
     - ``GAIN``
     - RW engine
     - 0x1000
     - 16-bit unsigned, Q4.12
   * - 0x002C
     - ``RESULT``
     - RO core
     - 0
     - result of the last finished occasion
   * - 0x0030
     - ``FRAMING_ERRORS``
     - RO front
     - 0
     - 16-bit count, wraps
   * - 0x0034
     - ``OVERFLOWS``
     - RO front
     - 0
     - 16-bit count, wraps
   * - 0x0038
     - ``DISCARDED``
     - RO core
     - 0
     - 16-bit count of symbols released while the engine was disabled
   * - 0x003C
     - ``OCCASIONS``
     - RO core
     - 0
     - 16-bit count of occasions started
   * - 0x0040 + 4 ``j``
     - ``BREAKPOINT[j]``, ``j`` 0 to 6
     - RW engine
     - 0
     - 16-bit signed, Q1.15 of the peak magnitude
   * - 0x0100 + 4 ``j``
     - ``TAPER[j]``, ``j`` 0 to 31
     - RW front
     - 0xFFFF
     - 16-bit unsigned
   * - 0x0200 + 16 ``q``
     - ``KERNEL[q].OFFSET``, ``q`` 0 to 7
     - RW engine
     - 0
     - 4-bit signed start offset
   * - 0x0204 + 16 ``q`` + 4 ``t``
     - ``KERNEL[q].TAP[t]``, ``t`` below ``KERNEL_TAPS``
     - RW engine
     - ``{0x7FFF, 0}`` for ``t`` = 0, else 0
     - ``{re[15:0], im[15:0]}``
   * - 0x1000 + 4 ``k``
     - ``REF[k]``, ``k`` 0 to 511
     - RW engine, reference SRAM
     - kept
     - reference bin ``{re, im}``; ``axi_wstrb`` masks bytes

Any other address completes with SLVERR. Fields are right-aligned and unused
bits read as 0 and are ignored on write.

Access rules
------------

The access column gives the rule:

* RW any time: written in any state. ``THRESHOLD`` and ``MAX_USERS`` take
  effect at the start of the next occasion.
* RW front: a write completes only while ``FRONT_EN`` is 0 and the front is
  idle as seen through its synchronizer; otherwise SLVERR and no change.
  Reads are always OKAY.
* RW engine: a write completes only while ``ENGINE_EN`` is 0, the engine is
  idle as seen through its synchronizer, and the core reset level is low;
  otherwise SLVERR and no change. Reads of registers are always OKAY.
* The reference follows the engine rule for reads as well as writes, because
  the engine reads it in every cycle of the multiply and rebuild passes. A
  reference access is carried out by the core through the toggle handshake,
  and answers SLVERR if the core reset level is seen at any time from the
  request to the response, or during the three ``clk_cfg`` cycles after that
  level falls. A reference write answered SLVERR in this way may or may not
  have reached the SRAM, and the host writes it again. A reference write with
  every strobe low that the engine rule allows is answered OKAY and changes
  nothing.
* RO core: while the core reset level is seen, a read answers SLVERR.
* RO front: counters cross from ``clk_smp`` as Gray codes and are always
  OKAY; they read 0 after a smp reset once the level has crossed.

A write to a read-only register (``ID``, ``STATUS``, ``RESULT`` or a counter)
completes with SLVERR. ``MAX_USERS`` and ``TAPER_LEN`` are range-checked on the
whole 32-bit word. A write to ``CTRL`` with every strobe high is always accepted. Clearing
``ENGINE_EN`` lets the occasion in progress finish; the engine counts as idle once that occasion
has ended and the core has seen the cleared enable.

ID and RESULT
-------------

.. list-table::
   :header-rows: 1

   * - ``ID`` bits
     - field
     - release 1.0
     - releases 1.1 and 1.2
     - release 1.3
   * - 31:16
     - identifier
     - 0xCA5E
     - 0xCA5E
     - 0xCA5E
   * - 15:8
     - major release
     - 1
     - 1
     - 1
   * - 7:4
     - minor release
     - 0
     - 1
     - 3
   * - 3:0
     - ``KERNEL_TAPS``
     - 1
     - 1
     - 1

With ``KERNEL_TAPS`` 1, ``ID`` reads 0xCA5E0101 in release 1.0, 0xCA5E0111 in
releases 1.1 and 1.2 and 0xCA5E0131 in release 1.3. Releases 1.1 and 1.2 have
the same function and the same ``ID``. Firmware identifies the release by
``ID`` and not by probing 0x002C or bit 5 of ``RESULT``, because a read of
0x002C in the first cycles after a cfg reset answers SLVERR in every release,
and bit 5 reads 0 in release 1.3 whenever no occasion waited.

``RESULT`` holds the outcome of the last finished occasion, as defined in the
specification (Cayenne-SIC specification, section Occasion, Result).

.. list-table::
   :header-rows: 1

   * - ``RESULT`` bits
     - field in releases 1.1 and 1.2
     - field in release 1.3
   * - 3:0
     - reports the occasion placed in the report queue, 0 to 8
     - as in release 1.1
   * - 4
     - set when the occasion made fewer reports than the ``MAX_USERS``
       sampled at its start
     - as in release 1.1
   * - 5
     - 0
     - waited bit, set when one of the occasion's reports found the report
       queue full for at least one ``clk_core`` cycle
   * - 11:8
     - occasion number modulo 16, the low four bits of ``OCCASIONS`` after the
       increment at its start, as carried by its reports
     - as in release 1.1
   * - 7:6, 31:12
     - 0
     - 0

The waited bit is captured at the finish with the other fields and crosses
into ``clk_cfg`` with them, so every rule below applies to it. With the bit
set, the occasion's latency against the 20,000-cycle figure includes the time
the host held ``rpt_ready`` low, and is the host's rather than the block's.

``RESULT`` follows the RO core rule, so a read answers SLVERR with data 0
while the core reset level is seen. A read in the first ``clk_cfg`` cycle
after the level is no longer seen returns 0 OKAY.

Firmware reads the result of an occasion in one of two ways:

* With ``ENGINE_EN`` at 0, it reads ``STATUS`` until the engine idle bit is
  set and then reads ``RESULT``, which returns the result of the occasion that
  ended last. The idle bit rises one ``clk_core`` cycle after the finish at the
  earliest, the ``RESULT`` copy changes at most one ``clk_cfg`` cycle after the
  idle bit, and consecutive reads are sampled at least four ``clk_cfg`` edges
  apart. If a core reset comes between the two reads, the ``RESULT`` read
  answers SLVERR or returns 0.
* With the engine enabled, the idle bit stays 0. Firmware reads ``OCCASIONS``
  and then ``RESULT``. When ``RESULT`` bits 11:8 equal ``OCCASIONS`` bits 3:0,
  ``RESULT`` holds the result of the last occasion started. Otherwise that
  occasion is still running, or a smp reset abandoned its load.

The reports counted in bits 3:0 have entered the report queue, but they may
not yet have left on the report stream (``rpt_valid``, ``rpt_ready``), and a
core reset discards them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI reference access and the engine's multiply or rebuild pass
     - SLVERR, the engine is not disturbed (the engine rule)
   * - AXI write to an engine register while an occasion runs
     - SLVERR, no change
   * - AXI write of ``THRESHOLD`` or ``MAX_USERS`` that completes on the
       ``clk_cfg`` edge on which an occasion starts
     - the occasion keeps the old value, and the next one takes the new value
   * - AXI write and read presented together
     - the write is served first
   * - ``rst_core_n`` during a reference access
     - SLVERR, or OKAY with the access complete; never OKAY with the access
       lost. In release 3.1 a write answered SLVERR reaches the SRAM whole or
       not at all, and no other reference word changes
   * - ``rst_cfg_n`` during any access
     - the access is abandoned with no response; the host must treat the
       cfg reset as ending every outstanding transaction. In release 3.1 an
       abandoned reference write reaches the SRAM whole or not at all, and no
       other reference word changes
   * - ``rst_smp_n`` during a load
     - the load is abandoned, no report is made and ``RESULT`` is left
       unchanged
   * - symbol published as the smp reset level reaches the core
     - which the core sees first is free, so the symbol is lost with no
       count, or its load starts, counts in ``OCCASIONS`` and is abandoned
   * - ``CTRL`` write that changes ``ENGINE_EN`` as the core first sees a
       published symbol
     - which the core sees first is free, so the symbol starts an occasion or
       is discarded and counted in ``DISCARDED``
   * - new ``smp_sop`` inside a symbol
     - capture restarts, ``FRAMING_ERRORS`` increments
   * - symbol while the buffer holds an unreleased one
     - the new symbol is dropped, ``OVERFLOWS`` increments
   * - report queue full
     - the occasion waits before its next report, and in release 1.3 sets the
       waited bit of its ``RESULT``
   * - report queue full at the occasion's last report
     - the occasion finishes on the edge that places the report, and in
       release 1.3 ``RESULT`` has the waited bit set and counts the report
   * - last user reached (``MAX_USERS`` reports) while its report waits
     - as for the last report: the finish waits for the place in the queue,
       bit 4 is clear and bits 3:0 equal ``MAX_USERS``
   * - AXI write of ``MAX_USERS`` while a report waits
     - OKAY, as at any time: the waiting occasion finishes with the value it
       sampled at its start, and the next occasion takes the new one
   * - ``rst_core_n`` while a report waits
     - the occasion is abandoned, the waiting report and the queue are lost,
       and ``RESULT`` reads 0 with the waited bit clear once the core reset
       level is no longer seen

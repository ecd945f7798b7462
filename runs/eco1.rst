====
eco1
====

ECO 1 adds the ``RESULT`` register at 0x002C and the ``ID`` of release 1.1 to
release 1.0's final routed database, as ``make eco-final`` rebuilds it. The
RTL change is ``eco/rtl.patch``. Sign-off run ``eco1``
(``signoff run signoff/cayenne_eco1.toml -j 8 --record``) judged the result.

.. image:: eco1.png
   :width: 500

Patch
=====

The patched RTL is synthesized with the release's script. Synthesis
restructures the read mux of the configuration registers throughout, so the
released registers whose logic the patch changes are named in the Makefile
(``ECO_REGISTERS``): read data bits 0 to 4 and 8 to 11, and the response bits
``axi_rresp[1]`` and ``axi_bresp[1]``. New registers are found by name. For
each changed pin the patched netlist's cone is copied into the database,
except where a net matches a net of the released layout by structure, with
registers, ports and macros as the only anchors by name. Gates that then
drive nothing are swept.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - changed register pins (11 released, 108 of the 36 new flops)
     - 119
   * - gates copied from the patched netlist
     - 1,016
   * - new flops (9 ``clk_core``, 27 ``clk_cfg``)
     - 36
   * - buffers and resized copies from repair of the patch's nets
     - 247
   * - released gates swept
     - 618
   * - released cells moved or resized
     - 0

The 27 ``clk_cfg`` flops join chain 0 after ``u_cfg.ref_addr[5]``, which
grows from 712 to 739 flops. The 9 ``clk_core`` flops join chain 3 after
``u_core.u_rebuild.ref_pend_q[2]``, which grows from 713 to 722. No domain
segment ends on a synchronizer's first stage. Each new flop hangs on a leaf
of its unit's clock that had at most five sinks, one new flop to a leaf, and
sits beside the leaf's buffer.

New cells go into runs of filler cells near their logic, and those fillers are
removed. The released cells are locked around legalization and checked in
place after each step. Only the patch's nets lose their wires, and the router
works incrementally. Before the final database is written, the patched and
routed netlist is proven equal to the patched synthesized netlist.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run ``closure``)
     - ECO 1 (run ``eco1``)
   * - setup slack, all modes
     - +0.546 ns
     - +0.546 ns
   * - hold slack, all modes (fast)
     - +0.110 ns
     - +0.110 ns
   * - insertion delay, own clock check on sign-off parasitics
     - 2.054 ns
     - 2.061 ns
   * - skew ``clk_core`` with ``clk_cfg``, ``clk_smp``, ``clk_scan`` in shift
     - 0.386, 0.235, 0.393 ns
     - 0.386, 0.235, 0.396 ns
   * - cells added, removed, moved, resized
     - 
     - 1,299, 618, 0, 0
   * - nets rerouted
     - 
     - 3,465

The sign-off configuration bounds the ECO at 1,400 cells added, 650
removed, none moved and 3,700 nets rerouted. Its frozen table keeps ports,
pins, pin order, outline, placement and the clock tree, and excepts only the
618 swept gates and the 36 new flops, generated from the patch report
(``make eco-frozen``).

Failed attempts
===============

* Nets of the patched netlist were first matched to released nets by random
  simulation. A patched read-data function that differs from the old one at
  one new address agreed with it on every random value, and the equivalence
  check found 47 differing points.
* Matching against the released synthesized netlist by gate name failed too.
  Layout repair had put an inverter ahead of a released inverter
  (``rebuffer11687`` ahead of ``_34262_``), which kept its name but changed
  its function. The layout's own gates are now matched by structure.
* The copied cones carry none of synthesis's buffers: the first layout had 24
  fanout, 136 slew and one capacitance violation until the patch's nets were
  repaired. The resizer moved 509 released cells to legalize its buffers, so
  every cell is put back and the buffers go into filler gaps.
* With up to eight sinks on a leaf and flops placed by their logic, ten clock
  pins (21 in an earlier try) had 171 ps of slew against 150 ps at the typical
  corner.

Not checked
===========

The reset-skew window of the ``RESULT`` copy is covered by the RTL structure
alone, as the design review records. Mutants and coverage ran on the patched
copy inside the sign-off run.

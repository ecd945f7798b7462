===========
First route
===========

The first routed layout took the clock plan and the thinned spine through
global and detailed routing, antenna repair, fill cells and the final
database, DEF and GDS. The router ended with no violation and no antenna
fault, and the whole sign-off run passed every layout, timing and deck check.
It failed only on configuration items (two lockup latches and four unread
address bits not listed, and 89 AXI crossings in ``shift`` without an entry),
which the sign-off configuration now lists, and on the missing record.

Cause
=====

Hold at the fast corner passed by 8 ps, on the data inputs of the sample
buffer SRAM::

   hold/func/fast_1p32V_m40C pass 0.007904 ns (at least 0),
      u_sbuf.u_sbuf0.write_data[8]$_DFF_P_/Q to u_sbuf.u_sbuf0.u_mem/A_DIN[8]

The flow had padded these ends to its hold margin of 0.1 ns at placement
wire estimates. Its nominal extraction after routing still read 0.06 ns on
the same end, and sign-off, with minimum RC at the fast corner, read less.

Fix
===

During the repairs after the tree and at global routing, the SRAM clock pins
carry a hold uncertainty of 0.15 ns instead of the 0.05 ns of the
constraints, so that the SRAM inputs alone get 0.1 ns more padding
(``flow/clock_tree.tcl``). A global hold margin of 0.15 ns was tried first
and rejected: the fast corner hold end did not move, and setup after
extraction fell from +0.467 to +0.144 ns.

.. list-table::
   :header-rows: 1

   * - layout
     - setup, func slow (ns)
     - hold, fast (ns)
     - hold, slow (ns)
   * - first route
     - +0.342
     - +0.008
     - +0.176
   * - SRAM inputs padded 0.1 ns more
     - +0.404
     - +0.044
     - +0.279

Figures are sign-off's. The first route otherwise gave: 46,124 placed
instances, 740,622 um2 of cells and 588,441 um2 of SRAMs, 2,412,532 um of
wire, 0 router and 0 KLayout markers (862 rules), LVS clean, 0.064% static
drop and 29.3 mW on the workload at the slow corner.

Not checked
===========

Metal density was not checked by the deck run. The SRAMs are black boxes to
DRC and LVS.

.. image:: first-route.png

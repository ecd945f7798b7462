======================================
Power of release 1.3 by class and unit
======================================

Release 1.3 draws 30.33 mW on the workload, slow corner, ``func`` mode, in
sign-off run ``eco3`` (commit 2cfa196, ``runs/signoff.csv``). Run
``power-1.3`` split that figure by class, unit, enable bank and SRAM, to
show where clock gating or an RTL change can save power for release 2.0. It
read the run's per-instance power and pin activity, release 1.3's final
netlist and the slow Liberty of the cells and SRAMs, and nothing was rebuilt.

How the figures were made
=========================

``scripts/power_table.py`` follows the clock nets from the four clock ports
through buffers, inverters, the clock muxes and the OCC pulse gates up to the
first unit clock gate (``sg13g2_slgcp_1``), and on from each gate's output to
the flops and SRAMs. Tree cells ahead of a unit gate and after one are
counted apart. The internal power of each flop is split into a clock pin part
and a data part. The clock pin part is the Liberty energy of the ``CLK`` pin
for a held flop (``D`` equal to ``Q``, ``RESET_B`` high, ``SCE`` low), rise
plus fall read at a 0.1 ns clock transition, times half the pin's transition
rate from the workload simulation, since each clock cycle has two
transitions. Everything else of the flop, including the switching power of
its output net, is data. Unused spare cells (every input on its own tie net)
form a class of their own. Classes and units each add up to 30.3311 mW
against ``power_mw`` 30.3311 mW.

``scripts/enable_duty.py`` flattens release 1.3's patched RTL in Yosys
(``proc``, ``flatten``, ``opt_dff``, ``memory``), groups the enable flops by
enable net and clock into banks, adds a counter per bank to that netlist and
runs it in the locked testbench with ``+test=workload``. The bench printed
``BENCH PASS`` with the counters in place. A bank's duty is the share of its
clock's edges at which its enable was active. Of 1,951 enable bits, 1,948
match a flop of the same name in the final netlist.

``make power-1.3`` runs both scripts on release 1.3's build and its
sign-off run (``build/signoff/eco3``) and writes the tables to
``build/power-analysis/1.3``. The simulator is the four-state netlist
simulator of ``tools/``, with the script's own file list in place of the
bench's. Release 1.3 has no bank clock gates and no antenna cells, so those
rows are zero.

By class
========

.. list-table::
   :header-rows: 1

   * - class
     - mW
     - share
   * - clock tree ahead of the clock gates
     - 5.041
     - 16.6%
   * - clock tree after the clock gates
     - 1.030
     - 3.4%
   * - unit clock gates (66)
     - 0.124
     - 0.4%
   * - bank clock gates
     - 0.000
     - 0.0%
   * - OCC pulse gates (2)
     - 0.007
     - 0.0%
   * - flop clock pins
     - 5.065
     - 16.7%
   * - flop data
     - 8.353
     - 27.5%
   * - SRAMs
     - 5.214
     - 17.2%
   * - logic
     - 4.957
     - 16.3%
   * - hold delay cells
     - 0.529
     - 1.7%
   * - decap, fill, tie and antenna cells
     - 0.009
     - 0.0%
   * - unused spare cells
     - 0.001
     - 0.0%
   * - total
     - 30.331
     - 100.0%

The clock network (tree, gates and flop clock pins) takes 11.27 mW, 37% of
the block. The flops together take 13.418 mW, which equals the run's
sequential power.

By unit
=======

Flop power in mW, split by whether the flop's clock passes a unit gate, and
by the synthesis tag of its name (``$_DFFE_`` enable, ``$_DFF_`` plain).
Untagged flops are the used spare flops of ECO 3. The clock tree unit holds
the tree cells and OCC gates. Repair buffers, hold cells and the ECO cells
have no unit in their names and are counted as other.

.. list-table::
   :header-rows: 1

   * - unit
     - mW
     - flops
     - flop mW
     - gated
     - ungated
     - enable
     - plain
   * - ``u_core.u_bfly``
     - 10.129
     - 979
     - 5.522
     - 3.220
     - 2.302
     - 0.794
     - 4.728
   * - ``u_core.u_rebuild``
     - 3.404
     - 1160
     - 2.959
     - 0.772
     - 2.187
     - 0.875
     - 2.084
   * - ``u_core.u_peak``
     - 0.461
     - 606
     - 0.444
     - 0.359
     - 0.085
     - 0.129
     - 0.315
   * - ``u_core.u_seq``
     - 0.387
     - 119
     - 0.385
     - 0.002
     - 0.383
     - 0.360
     - 0.026
   * - ``u_core.u_rptq``
     - 0.067
     - 523
     - 0.055
     - 0.003
     - 0.051
     - 0.028
     - 0.027
   * - ``u_cfg``
     - 1.221
     - 1319
     - 1.211
     - 0.004
     - 1.207
     - 0.833
     - 0.378
   * - ``u_front``
     - 1.747
     - 835
     - 1.718
     - 1.329
     - 0.390
     - 0.185
     - 1.533
   * - ``u_sbuf``
     - 1.190
     - 184
     - 0.973
     - 0.000
     - 0.973
     - 0.278
     - 0.695
   * - clock tree
     - 6.079
     - 0
     - 
     - 
     - 
     - 
     - 
   * - other
     - 5.646
     - 33
     - 0.150
     - 0.000
     - 0.150
     - 0.069
     - 0.056
   * - total
     - 30.331
     - 5758
     - 13.418
     - 5.688
     - 7.730
     - 3.552
     - 9.841

The SRAMs lie in ``u_core.u_bfly`` (four, 4.57 mW), ``u_core.u_rebuild``
(four, 0.42 mW) and ``u_sbuf`` (two, 0.22 mW), and are counted in those
units' totals.

Enable banks
============

The 15 banks of most power. Every one of them runs on the ungated core or
configuration clock.

.. list-table::
   :header-rows: 1

   * - bank
     - width
     - clock
     - duty
     - mW
     - clock pin mW
   * - ``u_core.u_bfly.u_work0.rd_data``
     - 32
     - ``clk_core``
     - 0.3039
     - 0.176
     - 0.074
   * - ``u_core.u_bfly.u_work1.rd_data``
     - 32
     - ``clk_core``
     - 0.3039
     - 0.168
     - 0.074
   * - ``u_core.u_bfly.u_work3.rd_data``
     - 32
     - ``clk_core``
     - 0.2505
     - 0.159
     - 0.074
   * - ``u_core.u_bfly.u_work2.rd_data``
     - 32
     - ``clk_core``
     - 0.2505
     - 0.159
     - 0.074
   * - ``u_core.u_rebuild.u_ref1.rd_data``
     - 32
     - ``clk_core``
     - 0.1013
     - 0.151
     - 0.074
   * - ``u_core.u_seq.discarded_gray`` and ``discarded``
     - 32
     - ``clk_core``
     - 0.0000
     - 0.150
     - 0.074
   * - ``u_core.u_rebuild.u_ref0.rd_data``
     - 32
     - ``clk_core``
     - 0.1013
     - 0.148
     - 0.074
   * - ``u_core.u_rebuild.u_resid1.rd_data``
     - 32
     - ``clk_core``
     - 0.0945
     - 0.147
     - 0.074
   * - ``u_core.u_seq.occasions_gray`` and two more
     - 32
     - ``clk_core``
     - 0.0000
     - 0.147
     - 0.074
   * - ``u_core.u_rebuild.ref_rdata``
     - 32
     - ``clk_core``
     - 0.0000
     - 0.142
     - 0.074
   * - ``u_core.u_rebuild.u_resid0.rd_data``
     - 32
     - ``clk_core``
     - 0.0945
     - 0.136
     - 0.074
   * - ``u_sbuf.u_sbuf1.rd_data``
     - 32
     - ``clk_core``
     - 0.0068
     - 0.133
     - 0.074
   * - ``u_sbuf.u_sbuf0.rd_data``
     - 32
     - ``clk_core``
     - 0.0068
     - 0.129
     - 0.074
   * - ``u_cfg.ref_wdata`` and three more
     - 46
     - ``clk_cfg``
     - 0.0068
     - 0.104
     - 0.053
   * - ``u_cfg.write_data`` and ``write_strobe``
     - 36
     - ``clk_cfg``
     - 0.0076
     - 0.082
     - 0.042

A duty of 0.0000 is 4 or fewer loads in 151,637 core edges. All 101 enable
banks of width 4 or more, by duty:

.. list-table::
   :header-rows: 1

   * - duty
     - banks
     - bits
     - mW
     - clock pin mW
     - gated flops
     - ungated mW
   * - below 0.01
     - 34
     - 642
     - 1.681
     - 0.861
     - 129
     - 1.643
   * - 0.01 to 0.1
     - 56
     - 972
     - 0.402
     - 0.204
     - 889
     - 0.376
   * - 0.1 to 0.5
     - 9
     - 247
     - 1.103
     - 0.516
     - 0
     - 1.103
   * - 0.5 and above
     - 2
     - 18
     - 0.092
     - 0.042
     - 0
     - 0.092

The full table of 147 banks is ``build/power-analysis/tables/banks.tsv``.

SRAMs
=====

Duty is the share of time the pin is high, and accesses per clock is the
read plus the write enable duty. ``MEN`` is high exactly while a read or a
write is, on every SRAM.

.. list-table::
   :header-rows: 1

   * - SRAM
     - port
     - clock (MHz)
     - ``MEN``
     - ``REN``
     - ``WEN``
     - accesses per clock
     - mW
   * - ``u_core.u_bfly.u_work0.u_mem``
     - A
     - 137.0
     - 0.6078
     - 0.3039
     - 0.3039
     - 0.6078
     - 1.224
   * - ``u_core.u_bfly.u_work1.u_mem``
     - A
     - 137.0
     - 0.6078
     - 0.3039
     - 0.3039
     - 0.6078
     - 1.227
   * - ``u_core.u_bfly.u_work2.u_mem``
     - A
     - 137.0
     - 0.5544
     - 0.2505
     - 0.3039
     - 0.5544
     - 1.061
   * - ``u_core.u_bfly.u_work3.u_mem``
     - A
     - 137.0
     - 0.5544
     - 0.2505
     - 0.3039
     - 0.5544
     - 1.062
   * - ``u_core.u_rebuild.u_ref0.u_mem``
     - A
     - 137.0
     - 0.1030
     - 0.1013
     - 0.0017
     - 0.1030
     - 0.041
   * - ``u_core.u_rebuild.u_ref1.u_mem``
     - A
     - 137.0
     - 0.1030
     - 0.1013
     - 0.0017
     - 0.1030
     - 0.041
   * - ``u_core.u_rebuild.u_resid0.u_mem``
     - A
     - 137.0
     - 0.1486
     - 0.0945
     - 0.0540
     - 0.1486
     - 0.171
   * - ``u_core.u_rebuild.u_resid1.u_mem``
     - A
     - 137.0
     - 0.1486
     - 0.0945
     - 0.0540
     - 0.1486
     - 0.170
   * - ``u_sbuf.u_sbuf0.u_mem``
     - A, B
     - 122.9, 137.0
     - 0.0075, 0.0068
     - 0.0000, 0.0068
     - 0.0075, 0.0000
     - 0.0075, 0.0068
     - 0.108
   * - ``u_sbuf.u_sbuf1.u_mem``
     - A, B
     - 122.9, 137.0
     - 0.0075, 0.0068
     - 0.0000, 0.0068
     - 0.0075, 0.0000
     - 0.0075, 0.0068
     - 0.108

Where the savings lie
=====================

The SRAMs are enabled only on an access, so their 5.21 mW can fall only with
fewer accesses, an RTL matter. The clock tree ahead of the unit gates
(5.04 mW) and the clock pins of ungated flops are the largest share that
gating can reach: 7.73 mW of flop power sits behind no unit gate, most of it
in ``u_core.u_bfly`` (2.30 mW), ``u_core.u_rebuild`` (2.19 mW), ``u_cfg``
(1.21 mW) and ``u_sbuf`` (0.97 mW).

Among the enable registers, the 34 banks of width 4 or more with a duty
below 1% draw 1.68 mW, 1.64 mW of it on ungated clocks, and half of that is
clock pin power that a gate on the bank's enable would stop on most cycles.
The largest are three ``clk_core`` banks loaded 4 times or never in the run
(``u_core.u_rebuild.ref_rdata``, and the discarded and occasion counters
with their Gray copies, 0.44 mW together), the two sample buffer read data
registers and the configuration write data and reference write registers
(duty 0.7% to 0.8%, 0.45 mW together), and 15 configuration register banks
(threshold, gain, breakpoints, scales and the other settings, 0.48 mW),
which load at most a few times in the run on ``clk_cfg``.

The SRAM read data registers of ``u_core.u_bfly`` and ``u_core.u_rebuild``
load on a read completion (duty 9% to 30%) and take 1.24 mW in eight banks
on the ungated core clock. Plain registers that load every cycle carry
9.84 mW, most of them in ``u_core.u_bfly`` (4.73 mW) and
``u_core.u_rebuild`` (2.08 mW). This run did not measure how often their
values are used, so the share of that power an RTL enable could remove is
not known from it.

Unchecked
=========

* The clock pin energy is read at one transition (0.1 ns) for every flop,
  not at each pin's own transition. The split between clock pin and data
  changes with it; the class totals do not.
* The unit of repair buffers, hold cells and ECO cells is not traced, so
  5.65 mW is counted as other.
* A power row missing for a fill or decap cell, which the netlist does not
  list, is caught only by the total, which such a row moves by far less than
  the 0.1% limit.
* Three RTL enable bits have no flop of the same name in the final netlist
  and are left out of their banks' power.
* The duty counts every edge of the whole workload run, reset included.

First full pass at 10 ns
========================

The frozen RTL of the 100 MHz grade was taken through the whole flow with the released clock tree stage (the tree builder alone), the base layers of run record "Base layers at 10 ns" and the ports buffered at placement, and signed off with ``signoff run signoff/pxe100.toml`` on the layout of commit 5244683. The flow from synthesis to GDS took under four minutes at four threads, and the sign-off run 42 minutes beside other runs.

The first route of this RTL (commit 3a96f80, ports not yet buffered) met setup and hold at every corner, and the sign-off electrical check failed on one port alone: ``port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]``. Repair had buffered every other port for slew, but the ring chain's first flop stands at its pin. The placement stage now buffers every data port before repair, and on the layout of 5244683 the electrical check passes all items.

Sign-off
--------

Every check passed, and the run ended SIGNOFF FAIL only because the rows that tb/pending still held for the unbuilt layout were met ("nothing fails under the pending row: remove the row"). The constraint check's two items on the macro hold derate stayed open as the tool rows that tb/pending lists, and the record check has no figures of the grade yet. tb/pending was narrowed to those rows after the run.

.. code-block:: text

   PASS  slack        45 of 45 items (with the stale row, 45 of 46)
   OPEN  sdc          19 of 21 items passed
           fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 14.5% [open: tool: ...]
   PASS  drc, lvs, routing, antenna, grid, ir, power, gatesim, equiv, rtl, structure, crossings, clocks, electrical
   figures: setup_slack_ns=0.47954 hold_slack_ns=0.11651 power_mw=117.38 period_ns=10 synth_cells=21775

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (12.5 ns)
     - First full pass (10 ns)
   * - Setup slack at ss, ``func`` and ``shift``
     - +1.695, +5.847 ns
     - +0.480, +5.630 ns
   * - Setup slack at tt and ff, ``func``
     - +4.238, -
     - +1.640, +2.074 ns
   * - Hold slack at ff, both modes
     - +0.113 ns
     - +0.117 ns
   * - Clock insertion at ss, tt, ff (clock report, mean)
     - 3.62, 1.99, 1.32 ns
     - 4.69, 2.56, 1.69 ns
   * - Skew over the registers at ss (clock report), and by sign-off
     - 0.331 ns, 0.379 ns
     - 0.328 ns, 0.360 ns
   * - Port registers from their mean at ss (clock report), and by sign-off
     - 0.168 ns
     - 0.225 ns, 0.245 ns
   * - Synthesized cells, registers
     - 21,571
     - 21,775, 5,717
   * - Cell area
     - 375,793 um2
     - 388,181 um2
   * - Wire length
     - 2,823,178 um
     - 2,844,813 um
   * - Power on the sustained workload
     - 101.7 mW
     - 117.4 mW (92.3 mW in the macros, an estimate)
   * - Static IR drop, fed at the strap ends
     - 5.50 mV, 0.31%
     - 6.17 mV, 0.34%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Mutants, coverage
     - 30 of 30, 19 of 20; 99.93%, 99.40%
     - 30 of 30, 20 of 20; 99.93%, 99.37%

The worst setup path at ss is again the descrambler's (the placement stage's report and the flow's final report agree), and repair after the clock tree recovered the -0.016 ns of placement C. The tree builder's insertion delay rose from 3.62 to 4.69 ns at ss and the port registers lie 0.225 ns from their mean, above the 0.20 ns that the specification derives at 10 ns (section Skew), though within sign-off's 300 ps. Both are the reasons for the designed clock tree of review finding Q1.

Own scripts
-----------

``make signoff-scripts`` on this layout passed with every fault case caught: the synthesized and IHP netlists proved equal to the RTL, the clock report at ss, tt and ff, the floorplan check (24 items), the feed points, the spare check (433 spares in 51 islands, 1.99% of the synthesized cells, worst reach 247.4 um from a complete island) and the decap check with its region items. ``make netsim`` on the routed netlist, with the workload at the 10 ns period:

.. code-block:: text

   traces equal: 96832 transmit words, 120 capture entries
   XCHECK PASS after 1529 core and 382 ring cycles        (RTL, then the routed netlist)
   SCAN PASS                                              (chains of 798 x 7 and 131 flops)

The first run of the scripts took the trace workload at the bench's own default of 12.5 ns (78,004 transmit words, equal as well). The trace workload and the hold fault cases now run at the configuration's 10 ns period, and the reset check at 10 ns.

Not checked here
----------------

The hand-off views of the grade were not built, and the record check has no figures of the grade. The clock tree is still the builder's.

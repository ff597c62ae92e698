Spare cells and decoupling
==========================

Release 1.1 adds spare cells and decap cells to the base layers of release 1.0, with the same frozen RTL (19ffd13), the same synthesized netlist of 21,552 cells, and the same outline, pins, macro placement and power grid. The layout is that of commit 0dc98c0 (flow) with the committed views of 89631cc, built by ``make gds views`` at the default of four threads, and the sign-off run is ``signoff run signoff/pxe.toml --record`` on it.

Spare islands
-------------

A first lattice for a reach of 235 um with nine types an island needed 60 islands, or 540 spares (2.51% of the synthesized cells), above the 400 to 450 asked for. The independent review of the plan showed the same (case S1) and that the gaps between the macros need islands of their own (case S2). The final lattice is laid out for 245 um, each channel row has its island at the core's centre line and reaches the macros' port B pins across the channel, and the mix has eight types, a NOR2 being an AOI21 with A1 tied high:

.. code-block:: text

   spares: band of 901.36 um in 5 rows 225.34 um apart at a pitch of 493.27 um, channels at 433.62 and 433.94 um, 6 gaps
   spares: 53 islands in the lattice, 2 reach nothing of their own and are dropped
   spares: 51 islands, 428 spares, 51 tie cells, 4 islands with a second inv, nand2, aoi21, buf, dff
   spares: 1.99% of 21552 synthesized cells, 431 aimed at; 26492 logic cells within 245 um of an island

The four islands with a second set stand over the receive, matcher and capture logic in the west (2,745 to 3,126 logic cells within reach each). The project's spare check on the routed DEF and netlist:

.. code-block:: text

   mix: inv 55, nand2 55, aoi21 55, oai21 51, mux2 51, xor2 51, buf 55, dff 55, tie 51
   PASS count          428 spares, 1.99% of 21552 synthesized cells, target 431, range 400 to 450
   PASS reach          worst 242.7 um from a complete island, max_cap87357, over 32840 logic cells, limit 250 um
   PASS tied           every spare input on its island's tie net
   PASS netlist_tied   every spare input on its island's tie net
   12 passed, 0 failed

Its fault case removes the island that alone reaches the most logic (island 23, 2,844 cells), opens ``spare_i00_nand2_0/B`` and loads ``spare_i01_inv_0/Y``, and the reach, tied and open items fail in the DEF and in the netlist. In a trial layout repair sized the unloaded spare flops down to dfrtp_1, so every spare is dont_touch. The tree builder ran with the flops held, since their clock pins are on the tie nets.

Decap cells
-----------

The budget of 1,212 pF is derived in the specification (section Decoupling). It was placed after the repair at global routing and before detailed routing:

.. code-block:: text

   decap: 2773 clock drivers with 8340 clock pins, 592.0 of 604.8 pF beside them
   decap: 536.4 of 607.2 pF in logic bins, 83.6 pF more where bins had room
   decap: 37359 cells, 1212.0 pF of 1212.0 pF, at most 50% of a bin's free sites

.. list-table:: Decap capacitance by region (the layout log's shares, the decap check's placed figures)
   :header-rows: 1

   * - Region
     - Share (pF)
     - Placed (pF)
     - Cells
   * - Receive
     - 683.8
     - 701.0
     - 22,043
   * - Capture
     - 208.6
     - 201.9
     - 5,870
   * - Registers
     - 105.9
     - 84.5
     - 2,859
   * - Ring
     - 23.5
     - 17.1
     - 553
   * - Transmit
     - 128.3
     - 125.7
     - 3,590
   * - Sequencer
     - 47.2
     - 47.7
     - 1,422
   * - Readback channels
     - 9.2
     - 9.5
     - 350
   * - Rest of the band and the gaps
     - 5.5
     - 24.5
     - 672
   * - Total
     - 1,212.0
     - 1,212.0
     - 37,359

The registers region ends below its share because its bins reach the half-area limit, and the rest went to the bins after it. The decap cells take 380,588 um2 of rows (16,866 decap_12, 5,463 decap_8, 3,081 decap_6, 3,749 decap_4 and 8,200 decap_3), since the free pieces beside the tree and the logic are short. The decap check passes 4 of 4 items (total 1,212.005 pF against the budget, all on row sites, none in the netlist, worst bin 50.6% of its free area with the allowance of a site a row). Its fault case removes half of the decaps (18,680), moves one off its site, fills a square with decaps and connects one in the netlist, and all four items fail.

Clock tree and timing
---------------------

The tree builder is sensitive to small changes of the placement it starts from. A trial layout with 60 islands got a tree of 4.45 to 4.80 ns of latency against 3.50 to 3.72 ns in release 1.0, and setup at the finishing stage fell to +0.278 ns. In trials on that placement, moving the spare flops 30 um one way or the other, or deleting them, gave trees between 3.5 and 4.3 ns, and the islands at the clock pins and the centre gaps made no difference. The final layout, with 51 islands, got a tree of 3.44 to 3.72 ns (skew 276.7 ps by the tree builder), and its setup and hold are slightly better than release 1.0's. No setting of the tree was changed, and the run records this sensitivity as a weakness: another change of placement can draw a worse tree.

The three worst setup paths at ss_100C_1v60 in ``func`` and the worst hold path at ff_n40C_1v95, from the sign-off run:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cause
   * - ``u_match.read_select_q[4]`` to ``u_match.rule_read_data[12]``
     - +1.695
     - the readback mux over the 20 rules (OR trees behind the select decode), as in release 1.0
   * - ``u_rx.u_descrambler.lfsr[14]`` to ``lfsr[5]``
     - +1.746
     - the LFSR advance of eight symbols a cycle, an XOR tree
   * - ``u_rx.u_descrambler.lfsr[14]`` to ``lfsr[4]``
     - +1.749
     - the same advance
   * - ``u_regs.access_data[7]`` to ``u_regs.memory_staging[7]`` (hold)
     - +0.113
     - a register to register path of the registers unit, held by the repair's margin

The worst slack in ``shift`` at ss fell from +8.437 to +5.847 ns. Its endpoint is an antenna diode on the reset net, timed from ``rst_n``, which ``test_mode`` passes straight to the registers, and the reset tree is longer than in release 1.0 (the tree builder's draw and the repair). It has more than 5 ns to spare.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  bench        15 of 15 items passed, 115 s
   PASS  electrical   19 of 19 items passed, 250 s
   PASS  slack        45 of 45 items passed, 256 s
   PASS  placement    4 of 4 items passed, 284 s
   PASS  clocks       16 of 16 items passed, 367 s
   PASS  routing      6 of 6 items passed, 587 s
   PASS  ir           2 of 2 items passed, 757 s
   PASS  lvs          10 of 10 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 2657 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pxe: 30 passed; not applicable: frozen, levels, faults, record

The run took 44 minutes, with ``make -k signoff-scripts`` and a clean rebuild beside it. LVS extracted the decap cells' transistors from the GDS and matched them with the database, and DRC found no marker with them placed before detailed routing. The sign-off command counts the clock skew over the registers as 0.379 ns (0.336 ns in release 1.0) and the port registers within 0.192 ns of their mean, both within the specification's bounds.

.. list-table:: Release 1.0 against release 1.1 (sign-off runs and the project's clock report)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, ss_100C_1v60, ``func`` and ``shift``
     - +1.665, +8.437 ns
     - +1.695, +5.847 ns
   * - Hold, ff_n40C_1v95, both modes
     - +0.109 ns
     - +0.113 ns
   * - Setup and hold, tt_025C_1v80, ``func``
     - +4.215, +0.230 ns
     - +4.282, +0.228 ns
   * - Wire length
     - 2,816,170 um
     - 2,819,060 um
   * - Cell area, without fill, decap and taps (sign-off)
     - 369,965 um2
     - 375,793 um2
   * - Power on the sustained workload
     - 102.5 mW, 83.5 mW in the macros
     - 101.6 mW, 83.5 mW in the macros
   * - Static IR drop, VPWR and VGND
     - 5.52 and 5.34 mV (0.31%)
     - 5.50 and 5.31 mV (0.31%)
   * - Clock skew at ss, registers (clock report)
     - 0.362 ns
     - 0.333 ns
   * - Port registers from their mean at ss (clock report)
     - 0.235 ns
     - 0.169 ns
   * - Insertion delay of ``clk``, ss, tt and ff
     - 3.66, 2.01, 1.34 ns
     - 3.62, 1.99, 1.32 ns
   * - Cells added
     -
     - 428 spares and 51 tie cells, 37,359 decap cells (1,212 pF, 380,588 um2)

The project's own scripts on the routed netlist pass: the traces of the IHP reference and the routed sky130 netlist are equal (78,105 transmit words and 120 capture entries), the four-state reset check passes on the RTL and the netlist, the scan shift passes through all eight chains (chains of 775, 775, 774, 775, 774, 775, 774 and 131 flops), the clock report runs in both modes at ss, tt and ff, the floorplan check passes 21 of 21 items at 46.09%, the feed point check, the spare check and the decap check pass, and every fault case of them is caught.

Hand-off views
--------------

The LEF, the three Liberty models and the two flat SDC files are committed under views/, and the sign-off rebuilt check holds them equal to ``make views`` (6 of 6 items). The 1.1 abstract was compared with the 1.0 build's by ``make compare-abstract``:

.. code-block:: text

   outline 2980.13 x 1870.08 um, 196 pins, obstruction layers li1, met1, met2, met3, met4, met5, nwell, pwell
   obstructions equal, antenna figures differ on 152 pins
   abstracts agree in outline, pins and layers

Only the pins' antenna figures differ, since the wires behind them were routed again. ``make handoff`` and ``make handoff-check`` pass on the new layout, and the view fault case is caught.

Not done or unchecked
---------------------

- The tree builder's result depends on small changes of the placement, and this layout's good draw is not designed.
- The decap check holds the total to the budget but not each region to its share.
- The hold delay of a chain of spares and the macros' own decoupling are not measured.
- The droop target rests on a charge-sharing estimate, not on a transient analysis of the grid.

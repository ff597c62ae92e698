Foreshore-PXE integration notes
===============================

Foreshore-PXE is delivered to chip integration as a hard block, one flat level with the top module ``pxe``. The die is 2,980.13 x 1,870.08 um (5,573,082 um2) around a core of 2,959.64 x 1,846.88 um, with eight SRAM macros inside in two rows of four. Release 2.2, the signed-off 100 MHz grade, runs at 100 MHz (10 ns) on ``clk`` and 25 MHz on ``ring_clk``, where releases 1.0 to 1.2 ran ``clk`` at 80 MHz. Release 1.2 stays the signed-off 80 MHz release. The receive bus enters on the west edge and the transmit bus leaves on the east edge, so the block is placed between the two PHYs and all data cross it. The Foreshore-PXE interface gives the ports and their behaviour, and the Foreshore-PXE specification gives the timing, floorplan and clocking.

Release 2.2 has new base layers, clock tree and routing, with the SRAM port clocks gated, and took 68.8 mW averaged over its workload run where release 2.1 took 115.2 mW. On sustained traffic the same layout takes 81.25 mW, over the grade's 80 mW, which is open (section Gated SRAM clocks). It keeps the outline, pin positions and macro placement of release 1.2, so a chip that has placed release 1.2 or 2.1 takes the new abstract without a floorplan change. Release 2.1 is the layout of release 2.0 (commit 2fa7439) with the SRAM hold margin held as clock uncertainty at the macro clock pins. The layout figures below (insertion delay and skew, IR drop, scan chain lengths, spare and decap cells) are those of release 2.2 (run record "Release 2.2"), where a section does not name another release.

Hand-off views
--------------

``make handoff`` builds the views from the routed database and collects them in build/handoff/ (``HANDOFF_DIR``). The LEF, the three Liberty models and the two SDC files are also committed under views/release-2.2 (each release under its own folder, and release 2.3, which keeps release 2.2's layout, keeps its views), so that the chip can take them without rebuilding the block. Each committed file starts with a line that names ``make views``, and the sign-off run holds it equal to what ``make views`` builds from the layout (its Liberty figures within 1%). The GDS, the netlist and the SPEF are built by ``make handoff`` only, with their checksums in ``MANIFEST``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
     - Corners or modes
   * - GDS
     - ``pxe.gds``
     - the routed block with the macros merged
     -
   * - LEF
     - ``pxe.lef``, also in views/release-2.2
     - outline, signal pins, supply pins on met5
     -
   * - Liberty
     - ``pxe_CORNER.lib``, also in views/release-2.2
     - timing model of the ports, with the clock insertion to the port registers
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   * - Netlist
     - ``pxe.v``
     - Verilog of the routed block, scan and spare cells included, without fill, taps and decap cells
     -
   * - SPEF
     - ``pxe_CORNER.spef``
     - extracted parasitics of the routed block
     - max RC with the slow corner, nominal with the typical, min RC with the fast
   * - SDC
     - ``pxe_MODE.sdc``, also in views/release-2.2
     - the block's constraints, flat
     - ``func``, ``shift``
   * - IHP reference netlist
     - ``pxe_ihp.v``
     - synthesis of the same RTL on IHP SG13G2, without layout
     -
   * - Trace comparison
     - ``pxe_traces.txt``
     - traces of the sustained workload, IHP reference netlist against the routed sky130 netlist
     -

Each file in build/handoff/ begins with a comment line that names the make target that made it and the commit of the checkout. The GDS has no comments, so ``MANIFEST`` lists the SHA-256 and the maker of every file.

Each Liberty model is written with one corner loaded, and from constraints without driving cells, so that the chip's own input drivers are not counted twice. The macros have typical timing views only, so the timing figures that involve them are estimates (Foreshore-PXE specification, section Derates). The models' port arcs carry no derates, so the chip applies its own once. They model ``func`` only. The LEF abstract obstructs met1 to met5 over the whole block, with the supply pins on met5.

The SDC of each mode is plain SDC that a timer reads alone with the hand-off netlist, without procedures or variables. scripts/flat_sdc.tcl writes it from the project's constraints, which it reads in a timing session with the routed netlist and the parasitics of all three corners. Every command is written with its values, in the order of the constraint files, and the comments that give the reason for each exception and case analysis are kept. The clocks are propagated. Each port delay keeps its budget as a number and counts from the clock pin of one port register, given by ``-reference_pin``. That register is the one nearest the mean clock arrival at all three corners, so a timer adds its clock arrival at the corner being timed, as sign-off does. The SRAM derates take the factors that bound every corner, since the file serves all three, and so the sixteen macro clock pins take the hold uncertainty of ff, 75.5 ps. ``clk``'s setup uncertainty is also given from ``clk`` to ``clk``, so that it holds at those pins, where a pin's figure replaces the clock's. The file gives those pins no setup figure of their own, while sign-off also reads a setup figure of 1.2 ns on them (Foreshore-PXE specification, section Derates). A timer that applies a clock-to-clock figure ahead of a pin's, as sign-off's does, gives every path into the macros the same uncertainty with either set, but a check that asks for both figures on a pin reports the sixteen macro clock pins in this file.

``make handoff-check`` reads each hand-off file in a session of its own and fails on a missing file, a read error or any of these mismatches:

- a file that differs from its checksum in ``MANIFEST``
- an outline, pin shape, pin label or drawn layer of the GDS that the LEF does not give the same, compared in KLayout
- a port slack of a Liberty model, setup or hold, more than 0.05 ns from the flat block's, or a clock-to-output of ``tx_data[0]`` more than 0.02 ns from it, with the flat SDC, the netlist, the SPEF and the cell Liberty of that corner
- a net of the netlist with two or more terminals and no ``D_NET`` in a SPEF, or a ``D_NET`` that names no net of the netlist
- a flat SDC that the timer writes back differently from the project's constraints read with the routed design
- a netlist that is not equivalent to the RTL with ``scan_en`` held at 0
- a trace comparison that does not report equal traces

In the model's session each port delay is moved by the reference register's clock arrival at that corner, later at inputs and earlier at outputs, because the model has no registers inside. The setup of ``rst_n`` and ``ring_rst_n`` is not compared, because their bound ignores clock latency while the models' recovery arcs contain it. ``make handoff-check-fault`` runs the abstract check, and the views check at the slow corner, on a copy with ``rx_data[0]`` moved 10 um in the LEF, its net left out of the slow SPEF and the receive budget of ``pxe_func.sdc`` changed from 5.6 to 5.0 ns. It passes only when all three faults are reported. ``make views-check`` runs the timing, parasitics and SDC checks on build/views/ alone. The README and the run record give the sign-off state of the views.

Pins and placement
------------------

Positions are pin centres in die coordinates, with the origin at the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
     - Connects to
   * - West
     - ``rx_valid``, ``rx_k``, ``rx_data``
     - met3
     - y = 1,002.7 to 1,100.6
     - receive PHY
   * - East
     - ``tx_valid``, ``tx_k``, ``tx_data``
     - met3
     - y = 1,224.3 to 1,331.8
     - transmit PHY
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``, ``scan_in[7]``, ``scan_out[7]``
     - met2
     - x = 1,468.6 to 1,511.8, ``ring_clk`` at 1,487.9
     - previous and next ring nodes, ring clock and reset, test controller
   * - South
     - ``clk``, ``rst_n``, ``trig_in``, ``trig_out``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - met2
     - x = 1,468.6 to 1,511.8, ``clk`` at 1,487.9
     - core clock and reset, analyzer, test controller

Release 2.0 keeps these positions. The north and south pins stand in the gaps between the two middle macros of each row, so their wires reach the logic 470 um inside the block. The block's signals use met1 to met4 over the whole core and met5 carries its supply straps, so the chip must route no signal across the block.

Supply
------

The block has one supply of 1.8 V, on the nets ``VPWR`` and ``VGND``. Its supply pins are 68 horizontal met5 straps of each net across the whole core, 1.6 um wide and 27.2 um apart for each net, the first ``VGND`` strap 17.68 um and the first ``VPWR`` strap 31.28 um above the die's lower edge. met5 is the kit's top metal, so the chip cannot reach a strap from above: its own met5 straps, at the same heights, must meet the block's at the block's west and east outline. The macros join the straps through their met4 rings inside the block, and there are no other supply pins.

The sign-off IR check feeds the block at exactly those strap ends, both ends of every strap, 136 points a net. In the layout of releases 2.2 and 2.3 at 100 MHz, with 6 mW for each macro and the power of sustained traffic (81.25 mW in all, 53.7 mW of it an estimate for the macros), the static drop inside the block is 4.28 mV on ``VPWR`` and 3.71 mV on ``VGND``, 0.24% of the supply, against the specification's 3% a rail (run record "Power on sustained traffic"). Averaged over the whole workload run of release 2.3 (68.9 mW) it was 3.32 and 3.19 mV. Release 2.2's workload gave 3.31 mV, release 2.1 dropped 6.13 mV, and release 1.2 at 80 MHz 5.52 and 5.34 mV. The block takes about 8% of the 3%, and the chip's grid up to the strap ends may use the rest, as long as both drops together stay within 3%. A workload that selects the memories more often draws more (section Gated SRAM clocks).

Clocks and resets
-----------------

``clk`` must be derived from the PHY's reference clock, so that the pacing of the transmit bus can match the line. At 100 MHz the transmit bus offers 800 million symbol slots a second, and a ``PACING`` of 20 matches a 5 Gb/s line (20/32 = 500/800), where releases 1.0 to 1.2 at 80 MHz used 25. The reset value stays 32, a word in every cycle. The Foreshore-PXE specification, section Pacing, derives these values.

``ring_clk`` is asynchronous to ``clk``, and the block needs no phase relation between them. The block is timed with ``clk`` at 10 ns and ``ring_clk`` at 40 ns, with a setup uncertainty of 0.38 ns on ``clk`` and 1.2 ns on ``ring_clk`` and a hold uncertainty of 0.05 ns on both, and the chip's clock sources must keep their jitter within these.

.. list-table:: Insertion delay, mean arrival at the registers from the clock pin, skew over the registers, and the largest distance of a port register from the mean (project's clock report, extracted wires, release 2.2)
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - 3.114 ns, skew 0.413 ns, ports 0.182 ns
     - 1.694 ns, skew 0.218 ns, ports 0.082 ns
     - 1.117 ns, skew 0.162 ns, ports 0.058 ns
   * - ``ring_clk``
     - 1.072 ns, skew 0.005 ns, ports 0.002 ns
     - 0.592 ns, skew 0.003 ns, ports 0.001 ns
     - 0.398 ns, skew 0.003 ns, ports 0.001 ns

The ``clk`` tree of release 2.2 has branch buffers at the hub, taps near their sinks and leaf buffers (Foreshore-PXE specification, section Clocks). Its insertion delay at ss is 0.157 ns below release 2.1's 3.271 ns, and the macro clock pins arrive between 2.935 and 3.164 ns, among their read flops. The Liberty models carry these arrivals into their port arcs, so a chip timer that reads them sees the block's clock insertion at each corner. A chip that balanced its own registers to release 2.1's insertion must move them 0.157 ns earlier at ss (0.089 ns at tt, 0.060 ns at ff), or read the new models.

Gated SRAM clocks
-----------------

Each of the 16 macro clock pins sits behind a clock gate of its own (sky130_fd_sc_hd__sdlclkp_4 beside the pin), enabled by its port's select for the coming edge, so a macro sees a clock edge only in a cycle in which its port is accessed, and in every cycle of scan shift. The block's ``clk`` pin drives one clock buffer, as before, and the gates are inside the block's tree and its insertion delay.

The chip's power estimate must therefore follow the workload. The macros' view charges 13.81 pJ for each edge at a running clock pin, so a memory port (two pins) costs 5.52 mW at 100 MHz when it is selected in every cycle and nothing when it is not. On sustained traffic, both directions at full rate with replies, scripted 1,024-byte packets, capture and ring readback together, template port A is selected in 90.9% of the cycles and the eight ports' shares sum to 0.994. The block then takes 81.25 mW, 48 mW of it the 6 mW a macro that the requirements count, which is over the 80 mW of the grade's limits and open (run record "Power on sustained traffic"). A workload with the sum s of the eight ports' selected shares takes about 81.25 + 5.52 x (s - 0.994) mW, so about 120 mW with every port selected in every cycle. Averaged over the whole workload run, whose setup and capture readback take 95% of its cycles, release 2.3 gave 68.9 mW, and a chip budget should not take that figure for a streaming block. Every one of the block's 70 clock gates opens in the workload run, and 32 of them in the stream. In scan shift at 25 MHz every gate is open and the macro clock pins take 11.0 mW. The figures rest on the SRAM's typical-only view and are estimates.

The chip's clock tree sees the same load at the ``clk`` pin whatever the gates do. The clock network inside the block takes 9.40 mW on sustained traffic and 9.35 mW averaged over the whole workload run of releases 2.2 and 2.3 (release 2.1: 9.73 mW), most of it in the buffers that run in every cycle, so a chip clock power estimate may take that figure at 100 MHz and scale it with the frequency.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously, at any time and in either order. Each is released through the block's own two-flop synchronizer, so the chip need not synchronize them. A reset of the core alone clears the engine while the ring node keeps forwarding frames and answers accesses with NOT_READY. A reset of the ring alone drops the frame in flight and leaves the engine running. The Foreshore-PXE interface, section Resets, gives the outcome of each in full. At power-up both resets must be asserted, and they may be released in either order. In ``test_mode`` the resets act directly on the registers.

Port timing
-----------

The port budgets are given in the Foreshore-PXE specification, section Constraints. They are the chip's share of each port path, counted from the mean clock arrival at the block's port registers, not from the clock pin. The Liberty models give that arrival against the clock pin, so the chip can align its own launching and capturing registers with it. For example, receive data must reach the block's pins within 5.6 ns of that mean arrival, and transmit data leave the block's pins no later than 5.0 ns after it, which leaves the chip 5.0 ns to capture them before the next edge at 10 ns.

Each input, clocks included, is timed as driven by sky130_fd_sc_hd__buf_4, and each output as driving 10 fF. The chip must drive each input at least that strongly and keep each output's load within 10 fF, with a buffer or register next to the pin for a longer net. The trigger lines run across the die to the analyzer, so each needs such a stage near the block. Their 6.8 ns is the chip's whole share. At 10 ns the block keeps only about 2 ns of each trigger path for its own port buffer and the wire from the south pins to the port register (2.10 ns for ``trig_in`` and 1.96 ns for ``trig_out``), against several nanoseconds at 80 MHz, so the trigger ports have the least margin of any port of the block.

Scan
----

``scan_in`` and ``scan_out`` serve eight chains. Chains 0 to 6 hold the core registers on ``clk``, and their pins stand on the south edge. Chain 7 holds the ring registers on ``ring_clk``, and its pins stand on the north edge with the ring pins. No chain mixes the clocks, and no chain ends on a synchronizer's first stage. In release 2.0 chains 0 to 6 hold 798 flops each and chain 7 holds 131, 5,717 in all, the three registers of ``CONTROL`` bit 2 among them, and the 56 spare flops are in no chain. In release 1.2 chains 0 to 6 held 774 or 775 flops, and the three flops of its metal-only change were in no chain.

In the ``shift`` mode both clocks run at 40 ns, ``scan_en`` and ``test_mode`` are 1, and both resets are held inactive. ``scan_en`` also enables the clock gates, so every gated register shifts, and ``test_mode`` passes the reset ports straight to the registers. ``scan_in`` and ``scan_out`` have budgets of 20 ns in ``shift``. In ``func`` the ports of chains 0 to 6 are timed with 5.0 ns, half the 10 ns period, and those of chain 7 keep 20 ns on ``ring_clk``. In functional operation ``scan_en`` and ``test_mode`` must be 0.

Spare cells and decoupling
--------------------------

The base layers hold spare gates and flops for a logic fix made in metal alone, and decap cells that hold the supply between the straps. The Foreshore-PXE specification, sections Spare cells and Decoupling, gives their design, and the run record "Spare cells and decoupling" their figures. The figures below are those of release 2.2 (run record "Release 2.2").

The spares stand in 55 islands, each with one of every type (``inv``, ``nand2``, ``aoi21``, ``oai21``, ``mux2``, ``xor2``, ``buf``, ``dff``) and a tie cell. There are 440 spares and 55 tie cells in all, 2.05% of the synthesized cells, and the farthest logic cell lies 243.3 um from an island. Release 2.1 had 433 spares in 51 islands, with a second set in five.

.. list-table::
   :header-rows: 1

   * - Place
     - Islands
     - Position
   * - Logic band
     - 33
     - five rows 225.34 um apart, the outer ones at the band's edges, 493.27 um apart along a row, alternate rows offset by half that
   * - South readback channel
     - 9
     - seven along its middle, 433.6 um apart, one at the core's centre line, and one at each end on the macros' side
   * - North readback channel
     - 9
     - seven along its middle, 433.9 um apart, one at the core's centre line, and one at each end on the macros' side
   * - Gaps between macros
     - 4
     - at the middle of the west and east gaps of each row (the centre gaps' cells are reached from the band and channel islands)

Every logic cell lies within 250 um (Manhattan) of the centre of an island. ``make check-spares`` prints each island's centre and contents.

A spare is ``spare_iNN_TYPE_K``, its island's tie cell ``spare_iNN_tie_0`` (sky130_fd_sc_hd__conb_1) and the tie net ``spare_iNN_low``. Every input of a spare is on that net, outputs are open, and the flops (sky130_fd_sc_hd__dfrtp_2) have clock, data and reset tied low, so they are held in reset, off the clock tree and out of the scan chains. A metal-only change takes the spares of the island nearest the fix, disconnects the inputs it needs from the tie net, connects them and the output to the fix's nets, and reroutes only metal and vias. A high input is taken from the tie cell's HI pin, which is open. A register bit made from a spare flop is not in a scan chain. The change lists the spares it uses, one name a line, and ``make check-spares SPARES_USED=FILE`` leaves them out of the tie and load rules. Every spare, tie cell and tie net is dont_touch in the layout database, so repair and resizing leave them alone.

The decap cells (sky130_fd_sc_hd__decap_3 to decap_12) add 1,015 pF between the rails in 30,328 cells, 464 pF of it beside the clock buffers and clock gates and 551 pF over the logic in order of its density, each region's share inside the region. The budget follows the power of release 2.2 averaged over its whole workload run. Derived from the power of sustained traffic it is 1,440.5 pF, 425.5 pF more than placed, and that shortfall is open (Foreshore-PXE specification, section Decoupling). Releases 2.0 and 2.1 had 1,155 pF, and releases 1.1 and 1.2 1,212 pF. No 50 um square of rows holds more than half of its free area in decap cells, so every region keeps room for the buffers of a later change. Fill after routing takes the rest of the rows. The decap cells are in the GDS and the DEF but not in the Verilog netlist, which leaves out fill, taps and decap cells, so a flat LVS of the chip must take them from the layout. The macros' own decoupling is not known from their views.

Metal-only changes
------------------

Releases 2.0 and 2.2 have base layers of their own, and every one of release 2.2's 440 spares is free. A metal-only change on them takes the steps given at the end of this section. Their figures come from release 1.2, the first metal-only change, made on the base layers of release 1.1, which the rest of the section describes. Releases 2.0 to 2.2 build ``CONTROL`` bit 2 from the RTL, with the same function at the ports, so the note below on writing ``CONTROL`` back holds for it as well.

Release 1.2 adds ``CONTROL`` bit 2, a one-shot CRC-16 error: written with 1, it inverts bit 10 of the CRC-16 field of the next header packet sent, and it clears itself as that header's word 2 goes onto the bus (Foreshore-PXE interface, section CRC-16 error). Software that writes ``CONTROL`` back from an earlier read must clear bit 2, or it arms the error again. The register map is otherwise unchanged, and with the bit never set the block behaves as release 1.1.

The change rewires 15 spares of islands 25, 32, 33 and 34 (Foreshore-PXE specification, section Metal-only change of release 1.2, and run record "Metal-only change"). Its wires lie on li1 (the router's pin access), met1 to met4 and the contacts and vias between them. No cell, fill or decap cell is added, removed, moved or resized, and met5, via4 and the layers below li1 are those of release 1.1, as the sign-off frozen check shows. A chip that takes release 1.2 in place of 1.1 therefore changes only the masks of li1, mcon and met1 to met4 with their vias in this block.

.. list-table:: Spares left after release 1.2
   :header-rows: 1

   * - Island
     - Used by release 1.2
     - Left
   * - 25
     - ``dff``, ``mux2``, ``xor2``, ``aoi21``, ``inv``, ``buf``
     - ``nand2``, ``oai21``
   * - 32
     - ``dff``, ``nand2``, ``inv``, ``buf``
     - ``aoi21``, ``oai21``, ``mux2``, ``xor2``
   * - 33
     - ``buf``, ``inv``
     - ``dff``, ``nand2``, ``aoi21``, ``oai21``, ``mux2``, ``xor2``
   * - 34
     - ``dff``, ``buf``, ``xor2``
     - ``inv``, ``nand2``, ``aoi21``, ``oai21``, ``mux2``
   * - the other 47
     - none
     - all

413 spares are left. Islands 25 and 34 lie beside the registers unit and the transmit output registers, so a later fix there takes its flop and buffer from the islands next to them (18, 31 and 38 in the west, 27, 28, 40 and 41 in the east). ``build/eco/flow/spares_used.txt`` lists the spares of the change, and the spare check runs with it.

A metal-only change uses a spare flop in these steps:

1. Take the island nearest the flop's loads that still has a ``dff``.
2. Choose a leaf of the existing clock tree near the island whose sinks are registers of the same unit. A leaf that drives a clock gate has an earlier arrival than a register leaf, and is not used. In release 2.2 a leaf is the buffer ``clk_leaf_REGION_N`` on the net ``clknet_leaf_REGION_N``, below a register clock gate ``clk_gated_leaf_REGION_G_N``, and each leaf drives at most 16 registers within 100 um, about seven on average.
3. Move the flop's clock, data and reset pins off the island's tie net, and connect them to the leaf, to the data and to the nearest branch of the reset tree of the same domain.
4. Route the leaf net again with the change's nets, and read the leaf's slew and the arrival of its other sinks at ss. In release 1.2 the leaf of ``match_enable``, 138 um from island 25, went from 0.072 to 0.187 ns of slew and its two registers arrived 106 ps later. The two leaves of the transmit builder, 13 and 14 um from their islands, moved by 24 and 14 ps (run record "Metal-only change").
5. List the flop in the change's used list, and in the frozen check's exceptions as a new sink of the clock tree.

A flop made from a spare is not a scan flop and stays out of the chains. In scan capture the three flops of release 1.2 hold values that no pattern loads, so ``tx_data[10]`` captures an unknown value in every pattern and ``response_data[2]`` whenever ``u_regs.selected[1]`` is 1. A test program for release 1.2 must mask those two bits in capture. In release 2.0 the three registers are scan flops, so this mask is not needed. In release 1.2 about 80 stuck-at faults on the pins of the 15 spares and on ``tx_data[10]``'s data path are then not tested by scan, about 0.03% of the block's faults, by count and not by ATPG, which the project does not run (design review, case E4).

Response register change
^^^^^^^^^^^^^^^^^^^^^^^^

The delivered layout is release 2.2's with one metal-only change (Foreshore-PXE specification, section Response register change, and run record "Read word through a core reset"). The reset pins of the 32 response registers are tied high by the open high outputs of the tie cells of islands 27 and 34, so a FETCH that the node decides at the first two ring edges after a core reset begins returns the word that the core read. Every one of the 440 spares is still free, and the high outputs of the other 53 tie cells stay open. Only the masks of li1, mcon and met1 to met4 with their vias change in this block, and the outline, pins, Liberty arcs and constraints are those of release 2.2 (views/eco). ``make eco-handoff`` builds the hand-off of the changed layout, with the IHP reference of the patched RTL, in build/handoff-eco/.

The 32 registers stay in their scan chains. Their reset pins no longer see ``rst_n``, so a stuck-at-1 fault on those pins can no longer be detected, and a test program must not expect the core reset to clear ``response_data``.

What the timing models leave out
--------------------------------

- The SRAM macros have typical timing views only. The block's constraints scale their delays by 2.307 at ss and 0.544 at ff with a 10% margin, and hold the margin of their hold times as clock uncertainty at their clock pins, so every figure that involves a macro path is an estimate.
- The models' port arcs carry no derates, so the chip applies its own once.
- The models cover ``func`` only; ``shift`` is given by the flat SDC with the netlist and SPEF.
- The reset ports' bound in the block's constraints ignores clock latency, while the models' recovery arcs include it.

What the chip provides
----------------------

- The receive PHY at the west edge and the transmit PHY at the east edge, on opposite sides of the block, each with its registers close enough to the pins to meet the port budgets.
- SKP ordered sets, inserted by the transmit PHY at packet boundaries, since the block sends none.
- ``clk`` from the PHY's reference clock at the south edge, and ``ring_clk`` at the north edge, with their resets.
- The analyzer's trigger lines to ``trig_in`` and ``trig_out`` at the south edge.
- The ring neighbours at the north edge, with the previous node driving ``ring_in_data`` and ``ring_in_frame`` and the next node taking ``ring_out_data`` and ``ring_out_frame``, both on ``ring_clk``.
- The supply on met5 straps that meet the block's straps at its west and east outline.
- A test controller on the scan ports, at the south edge for chains 0 to 6 and at the north edge for chain 7.

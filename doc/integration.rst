Foreshore-PXE integration notes
===============================

Foreshore-PXE is delivered to chip integration as a hard block, one flat level with the top module ``pxe``. Its core is 2,598 x 1,624 um with eight SRAM macros inside, and it runs at 80 MHz on ``clk`` and 25 MHz on ``ring_clk``. The receive bus enters on the west edge and the transmit bus leaves on the east edge, so the block is placed between the two PHYs and all data cross it. The Foreshore-PXE interface gives the ports and their behaviour, and the Foreshore-PXE specification gives the timing, floorplan and clocking.

Hand-off views
--------------

``make handoff`` builds the views from the routed database and collects them in build/handoff/ (``HANDOFF_DIR``).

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
     - ``pxe.lef``
     - outline, signal pins, supply pins on met5
     -
   * - Liberty
     - ``pxe_CORNER.lib``
     - timing model of the ports, with the clock insertion to the port registers
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   * - Netlist
     - ``pxe.v``
     - Verilog of the routed block, scan included, without fillers and taps
     -
   * - SPEF
     - ``pxe_CORNER.spef``
     - extracted parasitics of the routed block
     - max RC with the slow corner, nominal with the typical, min RC with the fast
   * - SDC
     - ``pxe_MODE.sdc``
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

Each file begins with a comment line that names the make target that made it and the commit of the checkout. The GDS has no comments, so ``MANIFEST`` lists the SHA-256 and the maker of every file.

Each Liberty model is written with one corner loaded, and from constraints without driving cells, so that the chip's own input drivers are not counted twice. The macros have typical timing views only, so the timing figures that involve them are estimates (Foreshore-PXE specification, section Derates). The models' port arcs carry no derates, so the chip applies its own once. They model ``func`` only. The LEF abstract obstructs met1 to met5 over the whole block, with the supply pins on met5.

The SDC of each mode is plain SDC that a timer reads alone with the hand-off netlist, without procedures or variables. scripts/flat_sdc.tcl writes it from the project's constraints, which it reads in a timing session with the routed netlist and the parasitics of all three corners. Every command is written with its values, in the order of the constraint files, and the comments that give the reason for each exception and case analysis are kept. The clocks are propagated. Each port delay keeps its budget as a number and counts from the clock pin of one port register, given by ``-reference_pin``. That register is the one nearest the mean clock arrival at all three corners, so a timer adds its clock arrival at the corner being timed, as sign-off does. The SRAM derates take the factors that bound every corner, since the file serves all three.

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

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Connects to
   * - West
     - ``rx_valid``, ``rx_k``, ``rx_data``
     - receive PHY
   * - East
     - ``tx_valid``, ``tx_k``, ``tx_data``
     - transmit PHY
   * - North
     - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``, ``ring_clk``, ``ring_rst_n``
     - previous and next ring nodes, ring clock and reset
   * - South
     - ``clk``, ``rst_n``, ``trig_in``, ``trig_out``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - core clock and reset, analyzer, test controller

The positions along each edge are given in the Foreshore-PXE specification, section Pins. West and east pins are on met3, north and south pins on met2. The block's signals use met1 to met4 over the whole core, so the chip must route no signal across the block.

Power
-----

The block has one supply of 1.8 V, on the nets ``VPWR`` and ``VGND``. Its supply pins are the met5 straps across the core, and the chip must connect its supply to each of them. The macros join the straps through their met4 rings inside the block, and there are no other supply pins.

The block's static IR drop is held within 3% of the supply (54 mV at 1.8 V), measured from its met5 pins with 6 mW for each macro. The block is one flat level and takes the whole 3% within itself. The drop of the chip's grid up to these pins adds to it, so the chip's budget must allow for both.

Clocks and resets
-----------------

``clk`` must be derived from the PHY's reference clock, so that the pacing of the transmit bus can match the line. ``ring_clk`` is asynchronous to ``clk``, and the block needs no phase relation between them. The block is timed with a setup uncertainty of 0.38 ns on ``clk`` and 1.2 ns on ``ring_clk`` and a hold uncertainty of 0.05 ns on both, and the chip's clock sources must keep their jitter within these.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously, at any time and in either order. Each is released through the block's own two-flop synchronizer, so the chip need not synchronize them. Each may be asserted alone, with the outcome given in the Foreshore-PXE interface, section Resets. At power-up both resets must be asserted, and they may be released in either order. In ``test_mode`` the resets act directly on the registers.

Port timing
-----------

The port budgets are given in the Foreshore-PXE specification, section Constraints. They are the chip's share of each port path, counted from the mean clock arrival at the block's port registers, not from the clock pin. The Liberty models give that arrival against the clock pin, so the chip can align its own launching and capturing registers with it. For example, receive data must reach the block's pins within 5.6 ns of that mean arrival, and transmit data leave the block's pins no later than 7.5 ns after it, which leaves the chip 5.0 ns to capture them before the next edge.

Each input, clocks included, is timed as driven by sky130_fd_sc_hd__buf_4, and each output as driving 10 fF. The chip must drive each input at least that strongly and keep each output's load within 10 fF, with a buffer or register next to the pin for a longer net. The trigger lines run across the die to the analyzer, so each needs such a stage near the block.

Scan
----

The scan ports are on the south edge. ``scan_in`` and ``scan_out`` serve eight chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``, and no chain mixes the clocks. Chain lengths are given in the run record.

In the ``shift`` mode both clocks run at 40 ns, ``scan_en`` and ``test_mode`` are 1, and both resets are held inactive. ``scan_en`` also enables the clock gates, so every gated register shifts, and ``test_mode`` passes the reset ports straight to the registers. ``scan_in`` and ``scan_out`` have budgets of 20 ns. In functional operation ``scan_en`` and ``test_mode`` must be 0.

What the chip provides
----------------------

- The receive PHY at the west edge and the transmit PHY at the east edge, on opposite sides of the block, each with its registers close enough to the pins to meet the port budgets.
- SKP ordered sets, inserted by the transmit PHY at packet boundaries, since the block sends none.
- ``clk`` from the PHY's reference clock at the south edge, and ``ring_clk`` at the north edge, with their resets.
- The analyzer's trigger lines to ``trig_in`` and ``trig_out`` at the south edge.
- The ring neighbours at the north edge, with the previous node driving ``ring_in_data`` and ``ring_in_frame`` and the next node taking ``ring_out_data`` and ``ring_out_frame``, both on ``ring_clk``.
- The supply on the met5 straps.
- A test controller on the scan ports.

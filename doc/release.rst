Foreshore-PXE releases
======================

Each release hands off the sky130_fd_sc_hd hard block of Foreshore-PXE with its IHP SG13G2 reference netlist. A release is the commit that added its section here, and every release stays buildable from its commit with ``make signoff`` and ``make handoff`` (section Rebuilding a release). Later commits that change no design file leave the figures as they are.

The locked limits after release 2.3 measure the power over the workload's stream window alone, where releases 2.0 to 2.3 measured it over the whole workload run. On release 2.2's layout the window takes 81.25 mW against the 80 mW goal, so no release has followed 2.3, and its power on sustained traffic is open (run record "Power on sustained traffic").

After release 2.3 the head also changes release 2.2's layout in metal alone, so that a FETCH decided in the ring cycle after a core reset begins returns the word that the core read (design review Y1, run record "Read word through a core reset"). The reset pins of the 32 response registers are tied high from the open tie outputs of spare islands 27 and 34, and 11 nets are rerouted, with no cell added, removed, moved or resized. The RTL and bench changes are patches in eco/, and signoff/pxe100_eco.toml signs the change off with the same limits, a frozen table and goals of no cell changed. ``make -k eco-signoff SIGNOFF_FLAGS=--record`` on the sources of 84df508 ended SIGNOFF OPEN with 30 checks passed and the power goal open at 81.25 mW, as on the frozen layout, so the change is no release either. A clean ``make -k signoff`` from a fresh clone of 5d451a5 ended SIGNOFF OPEN for both configurations. Its views are committed under views/eco, and ``make eco-handoff eco-handoff-check eco-handoff-check-fault`` builds and checks its hand-off.

Both sign-off configurations also read constraints/macro_clock_pins.sdc after each mode's constraints. It gives the sixteen macro clock pins ``ring_clk``'s 1.2 ns setup figure beside their hold margin, so that each pin's ``set_clock_uncertainty`` gives both ``-setup`` and ``-hold``, as the kit's rule asks (design review Z1). Paths into the macros keep ``clk``'s 0.38 ns from the ``clk``-to-``clk`` figure, so no slack moves. The locked constraints of the flow and of the views keep the hold figure alone, so the hand-off SDCs do too (run record "Setup figure at the macro clock pins").

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout of commit
     - Release run
   * - 2.3
     - 6ba7c62
     - d93f7d3 (release 2.2's layout)
     - ``signoff run signoff/pxe100.toml --release`` at 5b70894, SIGNOFF PASS, 31 checks, tb/pending empty (run record "Release 2.3")
   * - 2.2
     - 1c7e682
     - d93f7d3
     - ``signoff run signoff/pxe100.toml --release`` at d93f7d3, SIGNOFF PASS, 31 checks, tb/pending empty (run record "Release 2.2")
   * - 2.1
     - e9db389
     - 2fa7439
     - ``signoff run signoff/pxe100.toml --release`` at d987e95, SIGNOFF PASS, 31 checks, tb/pending empty (run record "Release 2.1")
   * - 2.0, not signed off
     - 5ced7e0
     - 2fa7439
     - ``signoff run signoff/pxe100.toml --release`` at 15baa6c, SIGNOFF FAIL, 30 checks passed and the constraint check failed on its two tool items alone (run record "Release 2.0")
   * - 1.2
     - c66603d
     - 1.1's layout (0dc98c0) with the metal-only change of 52aa66a
     - ``signoff run signoff/pxe_eco.toml --release`` at 746f739, SIGNOFF PASS, 32 checks (run record "Release 1.2")
   * - 1.1
     - be97756
     - 0dc98c0, with the views of 89631cc
     - ``signoff run --release`` at 3d95c41, SIGNOFF PASS, 31 checks (run record "Release 1.1")
   * - 1.0
     - 7c847a0
     - 99f0d4f
     - ``signoff run --release`` at ea67c8b, SIGNOFF PASS, 30 checks (run record "Release 1.0")

Rebuilding a release
--------------------

Each release is rebuilt from its own commit, whose Makefile, configurations and scripts it holds, with the locked limits of that release in the folder beside the checkout:

.. code-block:: text

   git worktree add build/release-1.2/main c66603d
   cd build/release-1.2/main && make signoff

Release 1.2 was rebuilt so from commit c66603d, beside the runs of release 2.0, with an empty HOME and the locked limits of release 1.2 beside it (run record "Release 1.2 rebuilt from its commit"). ``make signoff`` exited 0 after 1 hour 51 minutes: SIGNOFF PASS for pxe with 31 checks and for pxe-eco with 32, every own script passed with its fault case caught, the traces were equal (78,105 transmit words on the 1.1 layout, 78,214 on the changed layout, 120 capture entries each), and both routed DEFs, the changed netlist and the changed layout's LEF came out byte for byte as in the earlier clean rebuilds and as committed under views/release-1.2.

Releases 2.0 to 2.2 rebuild from their commits in the same way, with the locked limits of the 100 MHz grade beside them. The release run of 2.1 ran so in a worktree of commit d987e95 with an empty build folder, and the flow rebuilt the routed DEF of 2fa7439 byte for byte. The release run of 2.2 ran in a worktree of commit d93f7d3 with an empty build folder, after ``make synth gds views`` there. Release 2.2's locked limits hold the power goal of 80 mW, which release 2.1's did not, so release 2.1 is rebuilt with the limits that it was released with. Release 2.3 takes release 2.2's locked limits and locked design files. Its release run ran in a worktree of commit 5b70894 with an empty build folder, after ``make synth gds views`` there, and the routed DEF, the routed netlist and the synthesized netlist came out byte for byte as in the release run of 2.2. Releases 2.2 and 1.2 were rebuilt so from commits 1c7e682 and c66603d beside the runs of release 2.3, and both ended SIGNOFF PASS with their released figures (run record "Release 2.3"). The limits that followed release 2.3 measure power over the stream window, so releases 2.3 and 2.2, like release 1.2, are rebuilt with the locked files of their own release, the copies that each commit holds, in the folder that sign-off's lock check reads beside the checkout:

.. code-block:: text

   git worktree add DIR/main 6ba7c62
   cd DIR/main && make signoff

The locked files are 62: the constraints, the flow scripts, the RTL, the synthesis script and signoff/pxe100.limits.toml. Releases 2.3 and 2.2 were rebuilt so from commits 6ba7c62 and 1c7e682 beside the runs of the stream window, side by side with an empty HOME, and both ended SIGNOFF PASS with 31 checks and their released figures, 68.90 and 68.81 mW, after 25 minutes each (run record "Power on sustained traffic").

Release 2.3
-----------

Release 2.3 is the layout, the views and the targets of release 2.2 with a testbench that closes the open items of the release 2.2 review (design review W1 to W4) and of the bench review (T1). The RTL, the constraints, the flow and the synthesis script are those of release 2.2, locked, and the views stay those committed under views/release-2.2, which sign-off's rebuilt check holds equal to the build. The power on the new workload is 68.90 mW against the 80 mW of the limits.

What changed from release 2.2:

- The sequencer run gives every unknown opcode (5 to 15) as the first descriptor, each followed by a restart, and unknown opcodes after a WAIT ended by its timeout, a rule or a trigger, after a LOOP that has run out, as a LOOP's target and right after a SEND. The model compares the error bit exactly after a restart and ends a running loop at a start, as the interface now says. Control mutant 104 is caught by the sequencer run, so the control mutants stand at 20 of 20 (W1).
- The workload streams 80 data packets, reads a script word beside each template word over the ring, and arms the CRC-16 error after every k-th round of ring traffic, with k set so that 12 armings fit the stream at the core period. It loads the whole rule table and clears every counter before the stream, so every memory port and all 70 clock gates open in the activity for power (W2, T1).
- ``make bench-sweep`` runs the twelve runs at 9.9, 10, 10.05, 11, 12.4, 12.5 and 13.3 ns in CI. All 84 pass, and the workload corrupts 11 to 17 headers at each period against its guard of 4.
- ``make ram-clock-gate`` also runs the IHP wrapper against its ungated form on the IHP kit's models, with the gate on port A's select alone as its fault case (W3). ``make power-classes`` fails where a clock gate never opens, with a fault case.
- signoff/pxe100.toml names release 2.2's views in its comment, and the README and the run record name sign-off's note on 109 compare points of the RTL comparison and the own proof that covers them (W4).
- tb/pending is empty.

The figures are those of ``make -k signoff SIGNOFF_FLAGS=--record`` at b2e3a72 and of the release run (run record "Release 2.3"): power 68.90 mW (SRAM view 0.41 mW, clock tree 9.35 mW, registers 8.36 mW, other logic 2.79 mW, 48.00 mW counted for the macros), setup +0.773 ns at ss, hold +0.121 ns at ff, IR drop 3.32 mV, mutants 30 of 30 and 20 of 20, coverage 99.93% of lines and 99.35% of branches, and traces equal on 264,968 transmit words and 400 capture entries. ``make handoff handoff-check handoff-check-fault`` at 5b70894 passed. Open: the insertion delay aim, the scope of the mutant 95 proof, the workload's small streaming share and the weaknesses of its arming plan that the run record lists, and the SRAM's typical-only view, on which the power, the IR drop and every SRAM path are estimates.

Release 2.2
-----------

Release 2.2 is the 100 MHz grade with its power recovered, on new base layers of release 1.2's outline, pins and macro placement. Sign-off's power on the sustained workload falls from 115.16 to 68.81 mW, under the 80 mW that the limits now hold (design review V1).

What changed from release 2.1:

- Each port of each SRAM macro has its clock gated in the sky130 wrapper by the port's select for the coming edge, test enable on ``scan_en``. The SRAM view's clock-pin energy falls from 44.19 to 0.22 mW on the workload. The IHP wrapper gates its single macro clock by either select. No stage is added to the reply path, and the reply latency and the traces equal the IHP reference. ``make ram-clock-gate`` runs the gated wrapper against an ungated one on the kit's models with a fault case, in CI.
- Six register groups that load under one rare enable (416 flops in ``pxe_rx_header``, ``pxe_seq`` and ``pxe_tx``) have clock gates of their own. The registers' power falls from 9.95 to 8.35 mW.
- The ``clk`` tree has taps near their sinks that drive the leaf buffers directly, and the SRAM gates stand at the leaf level (design review U3). Mean insertion delay at ss 3.114 ns (3.271 ns), skew 0.413 ns, port registers within 0.182 ns of their mean. The aim of 2.5 ns stays open.
- Spare islands stand at the ends of the readback channels too: 440 spares in 55 islands, the farthest logic cell 243.3 um away. The decap budget is derived again from the new power, 1,015 pF, and held by region.
- The layout checks and reports of the project run in the place and route tool (design review V2), and ``make macro-paths`` also reports the gating checks of the SRAM gates: +1.82 ns at ss and +0.73 ns at ff.
- The views are committed under views/release-2.2. The outline and pins equal release 1.2's, and the port timing of the Liberty models changes with the new tree.
- tb/pending is empty.

The figures are those of ``make -k signoff SIGNOFF_FLAGS=--record`` at 646d57e and of the release run (run record "Release 2.2"): setup +0.773 ns in ``func`` and +4.586 ns in ``shift`` at ss, hold +0.121 ns at ff, IR drop 3.31 mV (0.18%), 21,443 synthesized cells, 373,602 um2 of cells and 2,793,563 um of wire. Open: the insertion delay aim, T1, the scope of the mutant 95 proof, control mutant 104 of the sign-off draw, which the locked bench does not catch and the own test ``make seq-opcode`` does, the IHP gate covered by the traces alone, and the SRAM's typical-only view, on which the power, the IR drop and every SRAM path are estimates.

Release 2.1
-----------

Release 2.1 is the 100 MHz grade signed off. It is the layout of release 2.0 (commit 2fa7439), whose function, targets, views and figures it keeps, with the margin of the SRAM's negative hold times held as clock uncertainty at the macro clock pins in place of an early check derate, which the sign-off constraint check had read as help (design review U1). The flow builds the layout of 2fa7439 byte for byte from the new constraints, so hold repair added nothing.

What changed from release 2.0:

- The early ``-cell_check`` factor on the SRAM leaves the constraints. Every connected clock pin of the eight macros, sixteen in all, takes ``set_clock_uncertainty -hold`` of the clock's 50 ps plus 0.056 ns times one less the early factor, 75.5 ps at ff and 58.1 ps at ss and tt (specification, section Derates). ``clk``'s 0.38 ns setup figure is restated from ``clk`` to ``clk``, so that setup paths into the macros keep it where a pin's figure replaces the clock's. The late ``-cell_check`` factor and the ``-cell_delay`` factors are unchanged.
- ``make check-macro-hold`` times every macro input of the netlist in both modes at the three corners and holds each clock pin's uncertainty to the margin and to the clock's limits, with two fault cases. ``make macro-paths`` reports the worst macro hold path at ff and setup path at ss of the routed layout: +0.1729 ns with 0.0755 ns of uncertainty and +0.7717 ns with 0.38 ns, as in release 2.0.
- The layout stages now follow every constraint file that the flow reads, and synthesis keeps its own setup aim on ``clk``-to-``clk`` paths, so its netlist is release 2.0's.
- The install check of CI stands in tools/, and the equivalence targets have tool-neutral names (design review U2).
- The flat SDC of each mode carries the pin uncertainty and the ``clk``-to-``clk`` figure. The views are committed under views/release-2.1, and their LEF and Liberty models equal release 2.0's.
- tb/pending is empty.

Sign-off of release 2.1
^^^^^^^^^^^^^^^^^^^^^^^

``make -k signoff SIGNOFF_FLAGS=--record`` at commit fc48746 ended SIGNOFF PASS with 30 checks passed and nothing open, the constraint check with 21 of 21 items, and ``make signoff-scripts`` passed with every fault case caught. The release run, ``signoff run signoff/pxe100.toml --release`` at commit d987e95, ended SIGNOFF PASS with 31 checks passed and tb/pending empty (run record "Release 2.1"). ``make signoff`` from a fresh clone of commit 411e6f0, with build/ and HOME empty, ended the same way in 28 minutes and gave the figures below. Every figure equals release 2.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss_100C_1v60, ``func`` and ``shift``
     - +0.652 ns (``trig_in[2]``), +5.424 ns
   * - Hold slack, ff_n40C_1v95, both modes
     - +0.115 ns
   * - Worst macro paths (``make macro-paths``)
     - hold +0.1729 ns at ff with 0.0755 ns of uncertainty, setup +0.7717 ns at ss with 0.38 ns
   * - Clock insertion delay, skew and port registers from their mean at ss (clock report)
     - 3.271 ns, 0.270 ns, 0.136 ns
   * - Cells, cell area, wire length
     - 21,775 synthesized, 384,436 um2, 2,817,511 um
   * - Static IR drop, fed at the strap ends
     - 6.13 mV, 0.34%
   * - Power on the sustained workload
     - 115.2 mW (92.3 mW in the macros, an estimate)
   * - Reply and payload cycles
     - 12 (13 at most) and 128
   * - IHP and sky130 traces
     - equal, 96,832 transmit words and 120 capture entries
   * - Mutants, coverage
     - 30 of 30, 20 of 20 in control logic; 99.93% of lines, 99.37% of branches
   * - Spares, decap cells
     - 433 in 51 islands, reach 247.5 um at most; 34,354 cells, 1,155 pF

Hand-off files of release 2.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make handoff`` builds the same set of files as for release 2.0 into build/handoff/, with ``MANIFEST``. The flat SDC of each mode now carries the macro pin uncertainty, and ``make handoff-check`` passed on them and ``make handoff-check-fault`` caught its planted faults (run record "Release 2.1").

Open in release 2.1
^^^^^^^^^^^^^^^^^^^

- The clock insertion delay at ss misses the aim of 2.5 ns: 3.271 ns after four attempts that kept one topology of seven levels. A structural change is left to a later clock power job (design review U3).
- The workload arms the CRC-16 error four times, the least its own guard accepts (design review T1).
- The proof of control mutant 95 leaves out the IHP clock gate cell and rule counts other than 20, and a fault case with rule 17 loaded one edge late ended without an answer.
- The macros have typical timing views only, so every SRAM path, the macro power and the IR drop are estimates. The sign-off DRC deck does not look inside the macros and checks no density. The model checks leave out what the specification lists under Model check.

Release 2.0
-----------

Release 2.0 is the 100 MHz grade of the block: the core clock at 10 ns at ss_100C_1v60, every other target as for 80 MHz, on release 1.2's outline, pins and macro placement, so that a chip that has placed release 1.2 takes the new abstract without a floorplan change. The function at the ports is release 1.2's, cycle for cycle, as the locked bench of release 1.2 shows. It is handed off from the layout of commit 2fa7439 and is not signed off: its release run failed on two items of the sign-off command's constraint check, which tb/pending lists as faults of the command.

What changed from release 1.2:

- The RTL builds ``CONTROL`` bit 2 as ordinary logic, its three flops on the scan chains and clock gates like their neighbours. The descrambler is rebuilt as parity trees, a parallel prefix and a one-hot selection and proved equal to release 1.2's unit, and the rule readback is spread over the cycles that every register access already spends (design review T2 and T3). The IHP reference is synthesized from the same RTL.
- The constraints run at 10 ns, with the port budgets of the locked limits, the crossings derived again for the 4:1 ratio, and the early derate on the macro hold checks.
- The base layers are new: placement, scan chains of 798 flops (131 on ``ring_clk``), 433 spares in 51 islands, 1,155 pF of decap cells held by region, and the routing. The outline, the pins, the macro placement and the power grid are release 1.2's.
- The ``clk`` tree has a trunk of the project's own from the south centre gap to a tap at the centre of each region, with the tree builder below the taps (review finding Q1). Its insertion delay at ss is 3.271 ns, against 3.62 ns in release 1.2, and a chip that balanced its registers to release 1.2 must take the new models (integration notes, section Clocks and resets).
- The decap budget is derived from the grade's own sign-off power.
- The integration notes give a ``PACING`` of 20 for a 5 Gb/s line at 100 MHz, with the reset value of 32 unchanged.
- The views are committed under views/release-2.0, and release 1.2's stay under views/release-1.2.

Sign-off of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^

``make -k signoff SIGNOFF_FLAGS=--record`` on the layout of commit 2fa7439, at commit 31e82aa, ended SIGNOFF OPEN with 29 checks passed and the constraint check open on the tool rows of tb/pending, and ``make signoff-scripts`` passed with every fault case caught (run record "Closure at 10 ns"). The release run, ``signoff run signoff/pxe100.toml --release`` at commit 15baa6c, ended SIGNOFF FAIL with 30 checks passed, the record check among them, and the constraint check failed on the same two items (run record "Release 2.0").

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss_100C_1v60, ``func`` and ``shift``
     - +0.652 ns (``trig_in[2]``), +5.424 ns
   * - Hold slack, ff_n40C_1v95, both modes
     - +0.115 ns
   * - Clock insertion delay, skew and port registers from their mean at ss (clock report)
     - 3.271 ns, 0.270 ns, 0.136 ns
   * - Cells, cell area, wire length
     - 21,775 synthesized, 384,436 um2, 2,817,511 um
   * - Static IR drop, fed at the strap ends
     - 6.13 mV, 0.34%
   * - Power on the sustained workload
     - 115.2 mW (92.3 mW in the macros, an estimate)
   * - Reply and payload cycles
     - 12 (13 at most) and 128
   * - IHP and sky130 traces
     - equal, 96,832 transmit words and 120 capture entries
   * - Mutants, coverage
     - 30 of 30, 20 of 20 in control logic; 99.93% of lines, 99.37% of branches
   * - Spares, decap cells
     - 433 in 51 islands, reach 247.5 um at most; 34,354 cells, 1,155 pF

Hand-off files of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make handoff`` builds the GDS, the LEF, the netlist, the Liberty models and SPEF at three corners, the flat SDC of each mode, the IHP reference netlist and the trace comparison into build/handoff/, with ``MANIFEST``. ``make handoff-check`` passed on them and ``make handoff-check-fault`` caught its planted faults (run record "Release 2.0").

Open in release 2.0
^^^^^^^^^^^^^^^^^^^

- Sign-off's constraint check reads the SRAM's early cell_check derate below 1 as help, while every hold time of the macro's view is negative and the factor makes each macro hold check harder. tb/pending lists derate/func and derate/shift, and their early twins, as tool rows, ``make check-macro-hold`` stands in, and the release run cannot pass while they stand.
- The clock insertion delay at ss misses the aim of 2.5 ns: 3.271 ns after four attempts, set by the seven levels from the pin to a register of the largest region.
- The workload arms the CRC-16 error four times, the least its own guard accepts (review finding T1).
- The proof of control mutant 95 leaves out the IHP clock gate cell and rule counts other than 20, and a fault case with rule 17 loaded one edge late ended without an answer.
- The macros have typical timing views only, so every SRAM path, the macro power and the IR drop are estimates. The sign-off DRC deck does not look inside the macros and checks no density. The model checks leave out what the specification lists under Model check.

Release 1.2
-----------

Release 1.2 adds a one-shot CRC-16 error to the layout of release 1.1 as a metal-only change. Bit 2 of ``CONTROL``, written with 1, inverts bit 10 of the CRC-16 field of the next header packet sent, reply or scripted, and clears itself as that header's word 2 goes onto the bus (Foreshore-PXE interface, section CRC-16 error). With the bit never set the block behaves as release 1.1. The base layers, the clock tree and the power grid are those of release 1.1, and so are the outline, the pins and the targets.

What changed from release 1.1:

- The RTL and testbench changes are patches in eco/, applied by make to copies, so that the released sources still build release 1.1. The patched RTL adds three registers. The IHP reference is synthesized again from it.
- The change wires 15 spares of islands 25, 32, 33 and 34 by a scripted stage on the routed 1.1 database: three spare flops on existing clock leaves, gates built from the spare mix, and a buffer on each leg of about 490 um (specification, section Metal-only change of release 1.2). No cell is added, removed, moved or resized, and met5 and via4 are unchanged. The wires use li1, met1 to met4 and the contacts and vias between them.
- The change has its own sign-off configuration, signoff/pxe_eco.toml, with the same locked limits, a frozen table that holds the 1.1 base layers, placement, pins, outline, ports, clock tree and met5 and via4, and goals of 0 cells added, removed, moved and resized.
- The committed views are those of release 1.2, and release 1.1's stay under views/release-1.1. The LEF is release 1.1's but for its first line, and no Liberty figure moved by more than 1.41 ps (313 of 1,638 figures at ss, the clock-to-output arcs of ``tx_data``, ``tx_k``, ``tx_valid``, ``scan_out`` and ``trig_out[2]``, the setup and hold of ``scan_in[6]`` and two clock figures).
- The patched testbench has a directed run of the new bit, with every class of write race hit, and arms the error five times in the workload, so the trace comparison covers it.
- The spare check takes the change's list of used spares and requires them on a clock where they are flops, with a fault case of its own.

Sign-off of release 1.2
^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/pxe_eco.toml --record`` on the changed layout of commit 52aa66a ended SIGNOFF PASS with 31 checks passed, the frozen and goals checks among them, and ``make eco-signoff-scripts`` passed with every fault case caught (run record "Metal-only change"). The release run, ``signoff run signoff/pxe_eco.toml --release`` at commit 746f739, ended SIGNOFF PASS with 32 checks passed and nothing open (run record "Release 1.2"). signoff/pxe.toml on the 1.1 layout passes as before, with 31 checks at the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss_100C_1v60, ``func`` and ``shift``
     - +1.695 ns, +5.847 ns
   * - Hold slack, ff_n40C_1v95, both modes
     - +0.113 ns
   * - Closest paths through the change
     - setup +4.528 ns at ss (a read of ``CONTROL``), hold +0.186 ns at ff (``access_data[2]`` into the error flop)
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 31, with 5,293 um of wire
   * - Wire length
     - 2,823,178 um (release 1.1: 2,819,060 um)
   * - Clock insertion delay and skew at ss
     - 3.62 ns, 0.331 ns
   * - Static IR drop, fed at the strap ends
     - 5.50 mV, 0.31%
   * - Power on the sustained workload
     - 101.7 mW (83.5 mW in the macros, an estimate)
   * - Mutants, coverage
     - 30 of 30, 19 of 20 in control logic; 99.93% of lines, 99.40% of branches
   * - Spares left
     - 413 of 428

Bench and reasons after release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the release the testbench changed, in tb/ and in eco/tb.patch alike, and the design did not (run record "Bench across clock ratios", commits 5e3b71a to ed22ce3). It runs with the core clock at 10 ns as well as 12.5 ns, and a configuration of its own, signoff/pxe_eco_10ns.toml, runs the patched bench at 10 ns in CI. The failure at 10 ns of review case S2 was the bench's. The ring clock's phase now sweeps the whole core cycle, and each run counts its crossings in tenths of the core period. The race sweep of the CRC-16 error covers scripted and data packet headers, the workload reads bit 2 back at known cycles, and the interface states the access cycle of a register read or write, which the bench checks. The frozen table's exception reason now names the leaves that the change uses and the wires it reroutes (review case S1), and other stale reasons and comments were corrected. ``make signoff`` from a clean checkout of commit ed22ce3 ended SIGNOFF PASS for both configurations with the new bench, and runs/signoff.csv was renewed from it. The layout, the views and the figures of the release table above are unchanged.

Open in release 1.2
^^^^^^^^^^^^^^^^^^^

- The three new flops are not scan flops: a test program must mask ``tx_data[10]`` and ``response_data[2]`` in capture, and about 80 stuck-at faults are not tested by scan (integration notes, section Metal-only changes).
- Control mutant 95 survives. No input sequence at the ports tells it from the design while ``scan_en`` is 0, as a proof of the register unit and the matcher shows (run record "Bench across clock ratios").
- The patched bench's workload arms the error four times, just enough for its own guard, and at core periods other than 10 and 12.5 ns its readbacks can miss a value of bit 2 and fail that guard (run record "Bench across clock ratios").
- The items listed open for release 1.1 below stay open.

Release 1.1
-----------

Release 1.1 readies the base layers for production. It adds spare gates and flops and decap cells to the layout of release 1.0, commits the small hand-off views, and extends the testbench. The RTL (frozen at 19ffd13), the synthesized netlist, the outline, the pins, the macro placement, the power grid and the targets are those of release 1.0.

What changed from release 1.0:

- 428 spare gates and flops, 1.99% of the synthesized cells, in 51 islands with a tie cell each, every logic cell within 250 um of an island that holds every type (Foreshore-PXE specification, section Spare cells; integration notes, section Spare cells and decoupling).
- 37,359 decap cells of 1,212 pF in all, placed before detailed routing beside the clock tree and the densest logic first (specification, section Decoupling).
- The LEF, the Liberty models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 and the flat SDC of ``func`` and ``shift`` are committed under views/, and sign-off holds them equal to ``make views``. Their outline, pins and layers are those of release 1.0.
- The replies run with seed 3 has receive gaps inside headers under scripted traffic, and the SEND hold window check covers headers cut short by a new framing (review findings P3 and P4). No RTL fault was found, so the RTL is unchanged.
- Own checks of the spare islands, the decap cells and the abstract against another build, each with its fault case.

Sign-off of release 1.1
^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` on the routed design of commit 0dc98c0 ended SIGNOFF PASS, with 30 checks of the sign-off command passed, the rebuilt check of the committed views among them, and the project's own scripts passed on the routed netlist with every fault case caught (run record "Spare cells and decoupling"). The release run, ``signoff run signoff/pxe.toml --release`` on the same layout at commit 3d95c41, ended SIGNOFF PASS with 31 checks passed, the rebuilt and record checks included, and nothing open (run record "Release 1.1"). The rebuilds from clean checkouts are recorded there too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss_100C_1v60, ``func`` and ``shift``
     - +1.695 ns, +5.847 ns
   * - Hold slack, ff_n40C_1v95, both modes
     - +0.113 ns
   * - Core and die
     - 2,959.64 x 1,846.88 um, 2,980.13 x 1,870.08 um (5,573,082 um2)
   * - Starting utilization
     - 46.09%
   * - Clock insertion delay and skew at ss
     - 3.62 ns, 0.333 ns
   * - Static IR drop, fed at the strap ends
     - 5.50 mV, 0.31%
   * - Power on the sustained workload
     - 101.6 mW (83.5 mW in the macros, an estimate)
   * - Reply and payload cycles
     - 12 (13 at most) and 128
   * - IHP and sky130 traces
     - equal, 78,105 transmit words and 120 capture entries
   * - Spare cells
     - 428 in 51 islands, reach 242.7 um at most
   * - Decap cells
     - 37,359, 1,212 pF

Hand-off files of release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The files are those of release 1.0. ``pxe.lef``, the three ``pxe_CORNER.lib`` and the two ``pxe_MODE.sdc`` are also committed under views/, each starting with a line that names ``make views``. The netlist ``pxe.v`` holds the spare cells and leaves out fill, taps and decap cells.

Open items of release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^

None of these is a check of the sign-off command, and signoff/pending is empty.

- The clock tree is the tree builder's, and its latency moves by up to 1 ns with small changes of the placement it starts from (run record "Spare cells and decoupling"). This layout drew a tree as good as release 1.0's, which is not designed.
- The clock tree's skew, 0.333 ns at ss, is above the plan's 0.15 ns. The specification derives the bound the design needs, 0.5 ns, which is met.
- The spare mix holds no NOR2 of its own (an AOI21 with a high input serves) and no delay cell, and the hold delay of a chain of spares is not measured.
- The decap budget rests on a charge-sharing estimate, not on a transient analysis, and the macros' own decoupling is not known. The decap check holds the total to the budget and not each region to its share.
- The SRAM macros have typical timing views only, so every SRAM path and the macro power are estimates.
- The sign-off DRC deck does not look inside the SRAM macros and checks no density.
- The model checks leave out what the specification lists under Model check.

Release 1.0
-----------

Release 1.0 hands off the sky130_fd_sc_hd hard block of Foreshore-PXE with its IHP SG13G2 reference netlist. Its figures are those of the routed design of commit 99f0d4f (run record "Closure on the starting-utilization outline"), and the release is commit 7c847a0, from which ``make signoff`` rebuilds it.

Sign-off of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` on the routed design of commit 99f0d4f ended SIGNOFF PASS, with all 29 checks of the sign-off command passed, and the project's own scripts passed on the routed netlist. The release run, ``signoff run signoff/pxe.toml --release`` on the same layout at commit ea67c8b, ended SIGNOFF PASS with 30 checks passed, the record check included, and nothing open (run record "Release 1.0"). The rebuilds from clean checkouts are recorded there too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss_100C_1v60, ``func`` and ``shift``
     - +1.665 ns, +8.437 ns
   * - Hold slack, ff_n40C_1v95, both modes
     - +0.109 ns
   * - Core and die
     - 2,959.64 x 1,846.88 um, 2,980.13 x 1,870.08 um (5,573,082 um2)
   * - Starting utilization
     - 46.09%
   * - Clock insertion delay and skew at ss
     - 3.66 ns, 0.362 ns
   * - Static IR drop, fed at the strap ends
     - 5.52 mV, 0.31%
   * - Power on the sustained workload
     - 102.5 mW (83.5 mW in the macros, an estimate)
   * - Reply and payload cycles
     - 12 (13 at most) and 128
   * - IHP and sky130 traces
     - equal, 78,105 transmit words and 120 capture entries

Hand-off files of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make handoff`` builds them into build/handoff/, each with a first line that names the target that made it and the commit, and ``MANIFEST`` gives the SHA-256 of each. The Foreshore-PXE integration notes, section Hand-off views, describe them and their check.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pxe.gds``
     - the routed block with the cells' and macros' layouts merged
   * - ``pxe.lef``
     - the abstract: outline, signal pins, met5 supply straps
   * - ``pxe_ss_100C_1v60.lib``, ``pxe_tt_025C_1v80.lib``, ``pxe_ff_n40C_1v95.lib``
     - Liberty timing models of ``func``
   * - ``pxe.v``
     - the routed netlist, scan included
   * - ``pxe_ss_100C_1v60.spef``, ``pxe_tt_025C_1v80.spef``, ``pxe_ff_n40C_1v95.spef``
     - parasitics at max, nominal and min RC
   * - ``pxe_func.sdc``, ``pxe_shift.sdc``
     - the constraints of each mode, flat
   * - ``pxe_ihp.v``
     - the IHP SG13G2 reference netlist of the same RTL
   * - ``pxe_traces.txt``
     - the trace comparison of the sustained workload, IHP reference against the routed sky130 netlist

Open items of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^

None of these is a check of the sign-off command, and none stands in signoff/pending.

- The clock tree's skew, 0.362 ns at ss, is above the plan's 0.15 ns. The specification derives the bound the design needs, 0.5 ns, which is met.
- The clock tree is the tree builder's, entered through the south centre gap with resized gates and leaf limits; a trunk of the project's own along the middle of the band was not built. With its own trunk the builder would no longer balance the 48 gated branches against the rest.
- The SRAM macros have typical timing views only, so every SRAM path and the macro power are estimates.
- The sign-off DRC deck does not look inside the SRAM macros and checks no density.
- The replies run with seed 3 repeats the replies run exactly, so no run with scripted traffic has receive gaps inside a header.
- The window check of the SEND hold covers whole headers only.
- The model checks leave out what the specification lists under Model check.

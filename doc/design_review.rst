Foreshore-PXE design review
===========================

The specification of Foreshore-PXE was reviewed against the block's targets before design work started, by reading only. The review worked concrete cases through it, recomputed its budgets across boundaries and corners, and reported only faults that it could show with a failing case. Each fault was fixed in the specification or given a reason for no change, and no target was relaxed. The state column gives the run that covers each finding and its result, or says what is still open.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - The core is reset two cycles after it acknowledges a ring write that the ring node has not yet seen. After the release the core finds the request still high and performs the write again, which can start the sequencer unasked. Only request and acknowledge crossed, so the node could not learn of the reset.
     - serious
     - The core's reset state crosses to ``ring_clk`` through a synchronizer of its own. While it shows a reset the node drops its request, answers NOT_READY and sets a sticky reset-seen bit. After its reset the core ignores the request until it has seen it low.
     - testbench run core_reset, with a core reset in each of the four handshake phases and an access in the first ring cycle after release
     - passes: run core_reset, 28 reset points across the handshake of a sequencer-start write, with 60, 25 and 9 ns pulses, nothing repeated or lost
   * - R2
     - A ring write is answered ACCEPTED, and a ring reset then clears the request before any ``clk`` edge has sampled it, so the write is lost. A read open at a ring reset leaves all later fetches answering PENDING.
     - serious
     - A ring reset does not cancel a raised request, which completes in the core. A FETCH with no access open returns IDLE.
     - testbench run ring_reset, with a ring reset in each handshake phase with a write and with a read open, then a fetch and an access in the first ring cycle after release
     - passes: run ring_reset, 66 ring resets with a write or a read open, and a FETCH in the first ring cycle after release answers IDLE
   * - R3
     - A script write waits for a stopped sequencer while the sequencer sits in a WAIT with no end. The one open handshake then blocks the stop command, which is answered BUSY from then on. Template writes during back-to-back sends, and IHP readback under steady traffic, block in the same way.
     - serious
     - Ring writes and readbacks take port cycles that the functional users leave free. The sequencer and the transmit builder leave one at least once a packet, so each script and template access completes in bounded time, and a capture readback waits for a cycle without a capture write. Script writes no longer need a stopped sequencer.
     - testbench run sequencer (script write during a WAIT with no end, then a stop) and run ring (template writes and readback during back-to-back sends at 32 in 32, longest service time reported)
     - passes: run sequencer (script write during an endless WAIT, then stop) and run ring (writes and readback during back-to-back 1,024-byte sends, longest service 55 ring cycles)
   * - R4
     - A scripted 1,024-byte packet reads template port A in every cycle while a header's selection needs the same port, and the pipeline cannot stall. Up to four headers can be waiting with nowhere to go, so LGOODs are lost. A SEND whose first reads fall at edges 4 and 5 puts its words ahead of a reply selected at edge 6.
     - serious
     - A reply queue of four entries, bypassed when empty, emptied in order, with an overflow counter. Port A serves replies, then the sequencer, then the ring. A scripted packet starts at its first template read, a data packet's header and payload go as one unit, and SEND is held from a header's framing to its selection.
     - testbench run replies (four headers back to back during a scripted 1,024-byte packet, a selection meeting a SEND's first read) and the model check of the transmit pipeline
     - passes: run replies (four headers during a 1,024-byte packet, a header meeting a SEND's first read at 21 offsets); the pipeline model passes (specification, Model check findings)
   * - R5
     - The sky130 build served readback at once while the IHP wrapper waited for a free port A cycle. A later rule commit then took effect in a different cycle, and a matching header got different replies on the two netlists. Ring edges also come within 1.25 ns of ``clk`` edges every 200 ns, so simulations with delays can resolve a crossing a cycle apart.
     - serious
     - Readback is issued above the kit wrappers and only in cycles without a port A access, on both kits, which also removes the macro's read-during-write case. Both netlists are simulated without delays from the same stimulus, and their valid transmit words and capture writes are compared.
     - trace comparison of run workload, IHP reference netlist against the routed sky130 netlist, with readbacks during template streaming
     - passes: the IHP reference netlist against the routed sky130 netlist, 78,105 transmit words and 120 capture entries equal (run record "Sign-off after the RTL freeze")
   * - R6
     - A pacer that refills N credits once in each 32-cycle window can leave seven gaps in a row, so a reply due at their start leaves at L = 18. With gaps spread evenly, an N of 15 or less still puts two gaps together.
     - serious
     - An accumulator pacer (add N each cycle, send at 32) with N held to 16 to 32, so that two gaps never meet. ``clk`` is derived from the PHY's reference, so 25 in 32 matches a 5 Gb/s line. The specification states that the transmit PHY inserts SKP ordered sets.
     - testbench run replies (latency at N = 25 and N = 16 with a gap on the reply's first word, ``PACING`` writes outside 16 to 32)
     - passes: run replies (L = 12 and 13 checked exactly at N = 25 and 16, PACING writes clamped)
   * - R7
     - Counted at the buses, the path from the header's last symbol to the reply's first symbol is 12 cycles, not the 11 first stated, and 13 with a pacing gap.
     - serious
     - L is defined at the ports as 12, or 13 with one pacing gap. With R6, no more than one gap can fall on it.
     - testbench figure ``reply_cycles``, held to 13 by the locked limits
     - passes: reply_cycles 12 in the workload and 13 in run replies
   * - R8
     - A header that arrives while a scripted 1,024-byte packet is on the bus is answered about 140 cycles later, and such replies had been left out of ``reply_cycles`` without any stated exception.
     - serious
     - USB 3 allows nothing inside a packet, so the reply leaves after it, and L is counted from the later of the header's last symbol and the packet's last symbol. ``reply_cycles`` counts every reply, and R4 keeps a scripted packet from starting inside a reply's window.
     - testbench run replies (headers at several points of a scripted packet, each reply counted)
     - passes: run replies (replies behind a scripted packet, each counted)
   * - R9
     - The middle column stacked three macros in 35 + 3 x 416.54 + 2 x 60 + 35 = 1,439.6 um against a core of 1,426 um. The strips beside the script pair came to 53 um, under the 60 um minimum, while carrying about 150 west-east signals past four facing macro edges.
     - serious
     - Readback channels of 25 um and strips of 63 um (2 x 25 + 3 x 416.54 + 2 x 63 = 1,426 um). The specification keeps the stack arithmetic and a track budget for each strip.
     - floorplan script (channel widths, keep-outs), congestion and overflow at the first global route in the first-placement run record
     - superseded: the first global route overflowed and the strips were widened (row L1), and the outline of finding R14 then took two rows of four macros with no middle column
   * - R10
     - The west band of about 224,000 um2 had to hold receive, matcher and capture logic of about 219,000 um2, which is 98% at global placement.
     - serious
     - Region budgets, with ``pxe_regs`` and the ring node in the gaps and channels, capture and sequencer logic in the strips beside their macros' port A, and the script pair about 80 um east of centre. No region exceeds 65% at global placement.
     - floorplan script's density report for each region, first-placement run record
     - superseded: the regions of the two-row floorplan, none above 31% at global placement (run record "Closure on the starting-utilization outline")
   * - R11
     - In wrap mode the oldest capture entry is read in four ring accesses at least 640 ns apart, and a capture write can replace it between them, so the words come from two entries.
     - minor
     - A read of word 0 copies the whole 128-bit entry into a holding register that serves words 1 to 3.
     - testbench run capture (readback of the oldest entry while capture wraps)
     - passes: run capture (oldest entry read while overwritten, never torn)
   * - R12
     - Setting ``RULES`` only to reach 36,000 cells would add logic for size.
     - minor
     - No change. The accepted range of 8 to 20 is set after the first synthesis, each rule is a working match rule, and nothing else is added for size.
     - run record of the first synthesis, with its count and the chosen ``RULES``
     - done: run record "First synthesis and the rule count" (21,247 cells at RULES = 20)
   * - R13
     - The macros fill 70% of the core, not the 72% first stated. Clock and reset pins at the centres of the north and south edges sat behind cap1 and cap3, 342 um along a 35 um channel from the nearest gap.
     - minor
     - The figure is corrected, and ``clk``, ``rst_n``, ``ring_clk`` and ``ring_rst_n`` are placed over the row gaps nearest the centre.
     - floorplan script (pin sides and positions)
     - passes: floorplan script (pin sides and positions)

The review also found these sound: the IHP one-cycle read, the stage depth, the port budgets with registers at the pins, the pin counts on each edge, one capture write a cycle at most, single-clock scan chains with the clock gates' test enable on ``scan_en`` and the reset synchronizers bypassed in ``test_mode``, the static IR drop with the met5 pins reaching each macro ring, and the 36,000-cell estimate against about 450,000 um2. The half-period template read was first judged sound with a near-typical macro delay, and finding S1 corrects it.

Second reading
--------------

A second reading of the corrected specification found four more cases. Each is fixed in the specification.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - The macros have a typical view only, so at the slow corner the template read was judged with the typical delay plus 10% (0.58 ns after the falling edge), while comparable sky130 cells are about twice as slow there as at typical. The half-period margin was overstated by about 0.6 ns, and the macro's setup times were not scaled at all.
     - serious
     - Macro delays and setup times are scaled at each corner by the slow-to-typical or fast-to-typical ratio of comparable sky130 cells, with 10% for the typical view and the 5% OCV on top. The 5% OCV stays on all other cells and nets.
     - constraints (macro derates for each corner) and the sign-off timing run
     - passes: sign-off slack at every corner with the scaled macro derates (run record "Sign-off after the RTL freeze")
   * - S2
     - A core reset shorter than one ``ring_clk`` period falls between two ring edges, so the ring node never sees it. The core forgets the open handshake and then waits to see the request low, while the node holds its request high waiting for an acknowledge. The access hangs, and later WRITE and READ frames are answered BUSY.
     - serious
     - A core reset flag is set by the core reset and cleared only after the ring node acknowledges it through a synchronizer, so the node sees any core reset, however short.
     - testbench run core_reset (a core reset shorter than one ``ring_clk`` period during an open access)
     - passes: run core_reset (9 ns core reset pulses, shorter than a ring period)
   * - S3
     - A running sequencer fetches a descriptor between the two 32-bit ring writes of its halves and executes the new low half with the old high half.
     - serious
     - A 64-bit entry is written whole. The write to the even address goes to a staging register, and the write to the odd address stores both halves in one memory cycle.
     - testbench run sequencer (a descriptor rewritten while the sequencer runs over it)
     - passes: run sequencer (descriptor rewritten while looped)
   * - S4
     - A rule commit that lands while a header is being matched updates value, mask and action together. The match vector formed from the old value and mask is then paired with the new reply kind and template.
     - serious
     - The reply kind and template are written one cycle after the value, mask and enable, so the result stage sees one version of the rule whole.
     - testbench run replies (rule commits around a matching header)
     - passes: run replies (rule commit at 13 offsets around a matching header, old or new rule whole)

Later changes
-------------

Two changes to the plan came from the work after the first review.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - L1
     - The first global route on the planned outline overflowed by 65,887 tracks. The SRAM views block met1 to met3, so the 829 nets that cross the middle column of macros had only the two 25 um readback channels and the two 63 um strips, 658 tracks after the router's reserve.
     - serious
     - Readback channels of 50 um and strips of 130 um, with the core at 2,598 x 1,624 um. Utilization falls to 15.7% against 46%, which stays a listed miss.
     - run record "First routes" (global and detailed route of the widened outline)
     - superseded by finding R14, whose outline is sized by the starting utilization; the widened outline routed clean (run record "Sign-off after the RTL freeze")
   * - L2
     - The pipeline model showed that a single hold flag, cleared by the first of two framed headers, lets a scripted packet start inside the second header's window.
     - serious
     - The hold is kept for each framed header, as the OR of the receive and match stages' header valid bits.
     - pipeline model (specification, Model check findings), testbench run replies
     - passes

Review of the later changes
---------------------------

The changed plan was reviewed again by reading only, by a reviewer with no part in it, against the requirements, the specification and the interface.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - V1
     - At N = 25 two good headers back to back both get ACK replies. The second reply waits for the first, which takes three words while its header took two and a half, and counted from its own header it reaches L = 14 or 15. The interface did not say how a reply queued behind another reply is counted.
     - serious
     - L of a reply is counted from the later of its header's last symbol and the last symbol of the packet directly ahead of it on the bus, whether a scripted packet or a reply. The testbench already counts this way.
     - testbench run replies (four headers back to back, queue overflow)
     - passes
   * - V2
     - The hold on scripted SENDs could start up to two cycles after the framing, so a SEND ready in that window could go ahead of the reply in the RTL and not in the reference model.
     - minor
     - The interface fixes the hold's first cycle at F + 3 and states that a SEND scheduled before it goes ahead of the reply.
     - testbench run replies (the SEND alone, then a header meeting a SEND's first read at 21 offsets), and a check of every scripted packet of every run against the hold of each framed header
     - passes: run replies (a SEND ready in cycle F + 2 starts five cycles later, and one ready in F + 3 waits for the reply), and no run schedules a scripted packet from F + 3 of a framed header until its selection. Cycles here are the interface's. The bench's messages count them as the specification does, one lower
   * - V3
     - Chain 7 runs on ``ring_clk``, whose registers lie near the north edge, but the plan puts ``scan_in[7]`` and ``scan_out[7]`` on the south edge with the other scan ports, so chain 7's end flops are about 1.6 mm from their pins.
     - minor
     - None. The plan places every scan port on the south edge. The 20 ns shift budget of a 40 ns period covers the wire, and the sign-off timing run judges it. These two ports are the only ones without a register next to the pin.
     - sign-off timing in ``shift``
     - closed: the ring chain's scan pins now stand with the ring pins at the north centre gap (review case W9)
   * - V4
     - The Outline and the strip track budget counted tracks on two different bases, half of met1 in one and all of it in the other.
     - minor
     - The specification states the router's count and the half-met1 count side by side. By the router's count a narrower outline might also route. It is untried.
     - global route of the widened outline (run record "First routes")
     - superseded: the passages of the two-row floorplan are counted with all of met1, and the specification notes the share that cells take (review case W5)
   * - V5
     - The macro and region tables cited the run of the overflowing route for figures of the widened outline.
     - minor
     - The run record "First routes" holds both routes, and the tables cite the widened one.
     - none, a document fault
     - fixed in the specification
   * - V6
     - "Every port has a register next to its pin" also covered ``scan_en``, ``test_mode`` and the reset ports, where a register would break the modes' case analysis and the reset bypass.
     - minor
     - The interface lists the ports without a port register: ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en`` and ``test_mode``.
     - sign-off early run (sdc and constrained in both modes)
     - fixed in the interface

Findings on the first layouts
-----------------------------

The first routed layouts were read against the requirements again, and four more findings followed.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R14
     - The plan counted utilization as standard cells over the core less the macros. At the measured 305,000 um2 of cells and 46%, that gives a core of about 2,169 x 1,356 um, in which three rows of macros leave 26 um channels, and the widened core measured 15.7%, a miss that no routable outline closes.
     - serious
     - The starting utilization is counted as the floorplan command counts it, macros included and before the scan swap. 46% gives a core of 2,959.64 x 1,846.88 um, and the die area goal stands in the limits. The floorplan is redesigned for this outline (two macro rows of four).
     - the project's floorplan check (starting utilization within 45.5% to 46.5%, aspect within 1.58 to 1.62), the sign-off goal on die area, the review of the new floorplan below
     - passes: starting utilization 46.09%, aspect 1.603, die 5,573,082 um2 within the goal, and the sign-off run passes (run record "Closure on the starting-utilization outline")
   * - R15
     - The supply pins are the met5 straps along their whole length, and the IR check fed them everywhere (0.05%). met5 is the top metal, so the chip can join the straps only at the outline.
     - serious
     - The chip's met5 straps continue the block's at its west and east outline. The IR check is fed at both ends of every strap, 136 points a net, and the integration notes say so.
     - sign-off IR check with those sources, and the project's feed point check with its fault case
     - passes: 5.52 mV (0.31%) on the worse rail, fed at the 136 strap ends of each net, and the feed point check and its fault case pass (run record "Closure on the starting-utilization outline")
   * - R16
     - The hand-off constraints source the sign-off command's SDC procedures and need a Tcl variable to propagate the clocks, so a chip's timer cannot read them alone.
     - serious
     - The hand-off SDC of each mode is written out flat, with propagated clocks and the port delays as numbers.
     - the hand-off view check, which reads each SDC in a fresh timer session
     - passes: the hand-off view check reads each mode's SDC alone and writes it back equal to the project's constraints (run record "Release 1.0")
   * - R17
     - One gated clock branch of the registers unit reached 0.83 ns of slew at ss against the constraints' 0.75 ns, and the tree's skew was 0.673 ns against a bound of 0.15 ns, with 4.42 ns of insertion delay.
     - minor
     - The registers unit has a compact region. The tree enters through the south centre gap, the clock gates are resized before it is built, and its bound is derived from the port budgets and the half-period read (specification, section Skew).
     - sign-off electrical and clocks checks, and the project's clock report at ss and ff in both modes
     - passes: sign-off electrical and clocks in both modes; skew 0.362 ns at ss within the derived 0.5 ns, port registers within 0.235 ns of their mean (run record "Closure on the starting-utilization outline")

Review of the new floorplan
---------------------------

The new floorplan was reviewed by reading only, by a reviewer with no part in it, given the requirements, the specification and this table. The cases and what was done with each:

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - W1
     - The 46% holds only because the count now includes the macros, which take 90% of the counted area. Standard cells fill 4.4% of the core.
     - serious
     - No change. The count is the one that finding R14 sets, and the specification's limits hold the die area to it. The specification states both counts.
     - the project's floorplan check, which also prints the placed cells' share of the core less the macros
     - no change: the check passes at 46.09% and prints the placed cells at 9.9% of the core less the macros (run record "Closure on the starting-utilization outline")
   * - W2
     - The supply feed at the outline was not modelled: the IR check could feed the straps along their whole length.
     - serious
     - As R15: feed points at both ends of every met5 strap.
     - sign-off IR check
     - passes: 5.52 mV (0.31%) on the worse rail, fed at the 136 strap ends of each net, and the feed point check and its fault case pass (run record "Closure on the starting-utilization outline")
   * - W3
     - The margins, the aspect that the check applies to, the source of the die area limit and the netlist that each figure uses were not stated.
     - minor
     - The specification gives the snapped margins (10.25, 10.88 and 12.32 um), applies the aspect to the core, cites the limit as the specification's and names the frozen netlist of synthesis. The outline follows from the netlist and the utilization, and the row ends take what the four macros and three 60 um gaps leave.
     - the floorplan script's printed figures, the project's floorplan check
     - fixed in the specification
   * - W4
     - The macro table's gaps and row ends did not match the text, and the 6.9 um grid rule had no reason.
     - minor
     - The specification gives the gaps as placed (59.80 to 60.26 um), the row ends (23.46 um) and the reason for the grid. Pin access on all eight macros is judged by detailed routing.
     - sign-off routing check (no router marker, no open)
     - passes: the sign-off routing check finds no marker and no open (run record "Closure on the starting-utilization outline")
   * - W5
     - The passages table left out the centre gaps' ports and clock trunks and counted met1 in full only.
     - minor
     - Rows for both centre gaps, and a note on the share of met1 that cells take.
     - global route (overflow 0) and the sign-off routing check
     - passes: overflow 0 at global route before and after repair, and the sign-off routing check passes (run record "Closure on the starting-utilization outline")
   * - W6
     - The capture fence does not reach the western capture macros, whose writes cross the receive region.
     - minor
     - No change to the fences. The crossing is about 750 um of wire in a region at 28% density, and its paths are timed.
     - global route congestion and the sign-off setup check at ss
     - passes: setup +1.665 ns at ss, and no capture write path is among the worst (run record "Closure on the starting-utilization outline")
   * - W7
     - The transmit and sequencer fences begin 110 um east of the west edges of tmpl0 and scr0, and the ring region lies against the templates' port A edge.
     - minor
     - No change. The half-period template read and the script read are timed at every corner with the macro derates, and the ring region holds 6,000 um2 of cells.
     - sign-off setup and hold checks, worst paths in the run record
     - passes: setup and hold at every corner in both modes (run record "Closure on the starting-utilization outline")
   * - W8
     - The east pins spanned the whole band, but the transmit fence covers only its north half, so output registers could lie 450 um from their pins.
     - minor
     - The transmit pins are placed along the transmit fence's half of the east edge.
     - the project's floorplan check (pin sides), the clock report's port registers
     - passes: the transmit pins stand at y = 1,224 to 1,332 um beside the transmit region, and the floorplan check's pin sides pass (run record "Closure on the starting-utilization outline")
   * - W9
     - The north and south pins stand about 470 um from the nearest band row, so their port registers cannot stand beside them.
     - minor
     - The specification says so and gives the budgets that cover the wire (20 ns on the ring, 6.8 ns on the trigger lines). Review case V3 is closed, since the ring chain's scan pins now stand with the ring pins.
     - sign-off port timing in both modes
     - passes: port timing in both modes at every corner; the ring inputs have 17.4 ns of setup slack at ss (run record "Closure on the starting-utilization outline")
   * - W10
     - The clocks table and the pins table put the clock pins in different gaps.
     - minor
     - Both now give the centre gaps.
     - the project's floorplan check (pin sides)
     - fixed in the specification
   * - W11
     - The clock entry, the root buffer, the insertion delay and its spread across corners were not given, and the duty cycle error of a long tree comes out of the half-period read.
     - minor
     - The specification describes the entry and the tree, and the run record gives insertion delay and skew at ss and ff. The half-period read is timed with the tree's own rise and fall arrivals.
     - the project's clock report, sign-off setup at ss
     - passes: insertion delay 3.66 ns at ss, 2.01 ns at tt and 1.34 ns at ff, and the half-period reads meet setup at every corner (run record "Closure on the starting-utilization outline")
   * - W12
     - The reply path's edge 6 to 7 crosses the die in one stage.
     - note
     - No change. Its routed slack at ss is given in the run record.
     - sign-off setup at ss
     - passes: the reply path is not among the three worst setup paths, which lie in the descrambler and the rule readback (run record "Closure on the starting-utilization outline")
   * - W13
     - The registers unit's reach and the owner of the rule clock gates were unclear.
     - note
     - The specification places the 20 rule gates in the matcher and the receive region.
     - fixed in the specification
     - fixed in the specification
   * - W14
     - A strap pitch alone cannot show that every row piece in the row ends meets both nets.
     - minor
     - The specification gives the strap offsets and cites the grid check.
     - sign-off grid check
     - passes: the sign-off grid check, 7 of 7 items (run record "Closure on the starting-utilization outline")
   * - W15
     - "Wires pass a macro only on met4" conflicts with the macros' met4 rings.
     - note
     - The claim is dropped, since no signal needs to cross a macro.
     - fixed in the specification
     - fixed in the specification
   * - W16
     - The three-row strip width assumed 50 um channels, and the south pin count depends on port widths that were not given.
     - note
     - The strip width is 242 um with the 56 um channels. The 26 south pins count four trigger lines each way.
     - fixed in the specification
     - fixed in the specification
   * - W17
     - The review table described the three-row plan, and L1, R10, V3 and V4 were stale.
     - minor
     - This section and the findings above were added, and the states of L1, R10, V3 and V4 updated.
     - this table
     - fixed

Findings of the release 1.0 review
----------------------------------

Release 1.0 was read as landed, with one rebuild of ``make signoff`` from a clean checkout, and five findings followed. Release 1.1 answers them.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - The base layers hold no spare cells, so a logic fix found after the masks are made (an inverted condition, a missing term in a control path, a hold buffer) needs every layer again.
     - serious
     - Islands of spare gates and flops over the logic, inputs tied, named for an ECO script, recorded in the specification (section Spare cells) and the integration notes.
     - the project's spare check on the routed DEF and netlist with its fault case, and the whole sign-off run
     - passes: 428 spares and 51 tie cells in 51 islands, every logic cell within 242.7 um of a complete island, every input tied and every output open in the DEF and the netlist, the fault case caught, and the sign-off run passes (run record "Spare cells and decoupling")
   * - P2
     - The block has no decoupling cells, only fill. Its logic and clock switch about 73 pF a cycle, with nothing intended to hold the supply between the straps. Decaps placed after routing can break spacing to wires.
     - serious
     - Decap cells placed before detailed routing to a budget derived in the specification (section Decoupling), beside the clock tree and the densest logic first.
     - the project's decap check with its fault case, sign-off placement, DRC and LVS
     - passes: 1,212.005 pF in 37,359 decap cells against the 1,212 pF budget, the decap check passes 4 of 4 items and its fault case is caught, and sign-off placement, DRC and LVS pass (run record "Spare cells and decoupling")
   * - P3
     - The replies run with seed 3 repeats the replies run exactly, since that test never turns receive gaps on, so no run has receive gaps inside a header under scripted traffic.
     - minor
     - The run with a seed of its own adds 360 headers with receive gaps inside them placed by the seed, some cut short and some with a bad CRC, while a script keeps sending.
     - testbench run replies with seed 3, and a planted hold that drops during receive gaps inside a header, which only that run catches
     - passes: no RTL fault found, 148 headers with gaps inside, 101 replies to them, and the planted fault fails the run
   * - P4
     - The SEND hold window check covers whole headers only, so a header cut short by a new framing is not checked.
     - minor
     - The window assertion covers a cut header up to cycle C + 2, and a directed phase of run replies checks the cycles around the cut. The interface states the rule.
     - testbench runs replies and replies with seed 3, with planted holds released one cycle early and held one cycle late for cut headers, and the two planted faults of ``make netsim-hold-fault``, which start the hold one cycle late and one cycle early. Cycles here are the interface's. The bench's messages and the planting script count them as the specification does, one lower
     - passes: each planted fault fails both replies runs
   * - P5
     - The hand-off views are built, not committed, so the chip can take them only by rebuilding the block.
     - minor
     - The LEF, the Liberty models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 and the flat SDC of each mode are committed under views/, each starting with a line that names ``make views``.
     - the sign-off rebuilt check
     - passes: the rebuilt check, 6 of 6 items (run record "Spare cells and decoupling")

Review of the spare and decap plan
----------------------------------

The plan of the spare cells and the decoupling was reviewed by reading only, by a reviewer with no part in it, given the requirements, the specification and this table. The cases and what was done with each:

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - The lattice of the first plan, five band rows and a row in each channel for a reach of 235 um, needs 54 islands of nine spares, 486 in all, above the 400 to 450 asked for, and leaves nothing for the density of the logic.
     - serious
     - The islands are laid out for 245 um, each channel row has its island at the centre and reaches the macros' pins across the channel, and the mix has eight types: a NOR2 is an AOI21 with one input tied high. Islands that reach nothing of their own are dropped, and the densest get a second set of five.
     - the project's spare check (count, mix and reach)
     - passes: 428 spares (1.99%) in 51 islands, count and mix pass (run record "Spare cells and decoupling")
   * - S2
     - The gaps between the macros hold buffers about 208 um from the band edge and 237 um from a channel row, which no band or channel island reaches at 235 um, and reach measured to an island's centre ignores where its cells stand.
     - serious
     - Each gap gets an island at its middle unless the channel islands reach its cells. Reach is measured on the routed layout to the centre of an island, whose cells are placed in three rows about 25 um wide and spread by legalization over up to 60 um in the most crowded places.
     - the project's spare check (reach, and the places of the island centres)
     - passes: the worst logic cell lies 242.7 um from a complete island, with four gap islands (run record "Spare cells and decoupling")
   * - S3
     - "Decap cells stay out of the netlists" would make LVS fail, since each decap is two transistors.
     - serious
     - Decap cells stay out of the logical netlists only (simulation, equivalence, hand-off Verilog). The layout database, the GDS and the sign-off LVS hold them.
     - sign-off LVS
     - passes: sign-off LVS, 10 of 10 items, with the decap cells in the GDS (run record "Spare cells and decoupling")
   * - S4
     - After a metal-only ECO a used spare has its inputs off the tie net and a loaded output, so the spare check fails every ECO database.
     - serious
     - The check reads a list of the spares that an ECO uses (``SPARES_USED``) and leaves them out of the tie and load rules. The ECO keeps that list with its patch.
     - the project's spare check
     - fixed in the check. The mix and reach of an island whose spare is used are judged by the ECO's own configuration, not yet written.
   * - S5
     - The densest bins cannot take their share within the half-area limit, the clock share has no spill rule, and a check of the total alone would pass a shortfall in one region.
     - minor
     - Every share that does not fit spills to the bins with room, in order of density, until the total meets the budget. The check and the placement step print each region's capacitance, and the step prints each region's share beside it.
     - the project's decap check and the layout log
     - partly open: the total of 1,212.0 pF meets the budget, while the registers region holds 84.5 pF of its 105.9 pF share, and the check judges the total only (run record "Spare cells and decoupling")
   * - S6
     - The grid inside the outline refills the on-die capacitance within about 0.1 ns, so the droop premise holds only for what lies beyond the outline, and the macro power per macro was stated as 6 mW where sign-off gives 10.4 mW.
     - minor
     - The specification states the mechanism (the chip's inductance beyond the outline), calls the budget an upper bound, and gives the macros' 83.49 mW.
     - the specification, section Decoupling
     - fixed in the specification
   * - S7
     - A buf_4 gives about 50 ps of hold delay at ff, so a hold fix of 0.1 ns needs the buffers of two or three islands.
     - minor
     - No delay cell is added, since the reach sets the island count and the count is held to 2%. A longer hold fix chains the island's buffer, mux and XOR, each with its other inputs tied.
     - the specification, section Spare cells
     - open: the hold delay of such a chain is not measured
   * - S8
     - The reason given for leaving the spare flops free of dont_touch does not hold, because their clock pin is on the tie net, and repair can resize them.
     - minor
     - The flops are dont_touch too. Repair had sized them down to dfrtp_1 in a trial layout, and the tree builder ran with them held.
     - the finishing stage, which fails when a spare has another kit cell, and the project's spare check (mix)
     - passes: every spare keeps its kit cell at the finishing stage, and the spare check's mix passes (run record "Spare cells and decoupling")
   * - S9
     - The review table has no rows for findings P1 and P2.
     - minor
     - The findings of the release 1.0 review are the section above.
     - this table
     - fixed

Findings of the release 1.1 review
----------------------------------

Release 1.1 was read as landed, with its run records, the spare and decap stages and their checks, the layout picture, the worst paths and the table against release 1.0. No flow was run, and no serious fault was found.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - Q1
     - The tree builder's latency moves by up to 1 ns with small placement changes (a trial with 60 islands drew 4.45 to 4.80 ns against 3.44 to 3.72 ns, and setup at the finishing stage fell to +0.28 ns), so any job that moves cells can lose most of the setup margin to the draw.
     - minor
     - A clock structure of the project's own before any job that moves cells or a faster speed grade. A metal-only change keeps the tree and needs none.
     - the clock report at ss, tt and ff, and sign-off clocks and slack
     - release 1.2 moves no cell, and the frozen check held its tree (run record "Metal-only change"). Release 2.0 has a trunk of the project's own with a tap at each region's centre: over three placement seeds its insertion delay at ss spans 3.271 to 3.374 ns, 0.10 ns, its skew 0.270 to 0.361 ns, and the port registers stay within 0.155 ns of their mean. The aim of 2.5 ns at ss was missed by four attempts, with 3.271 ns the best, and stays open in the README (run record "Closure at 10 ns")
   * - Q2
     - The spare flops' clock pins sit on the islands' tie nets. Using one means joining a clock leaf and adding a sink to the tree, and the notes did not say how, nor what it does to the leaf's skew and slew.
     - minor
     - The first metal-only change does it, and the integration notes (section Metal-only changes) give the steps and the figures it gave.
     - sign-off frozen (clock tree with the three flops excepted), clocks and electrical, and the clock report
     - passes: the three flops joined leaves of the tree, whose slews stay at or below 0.187 ns at ss, and the sign-off frozen, clocks and electrical checks pass (run record "Metal-only change")
   * - Q3
     - The decap check holds the total only. The registers region got 84.5 of its 105.9 pF share, because its bins reach the half-area limit.
     - minor
     - None now: the budget is an upper bound from charge sharing, and the shortfall is listed in the release note.
     - the decap check, region table
     - open in release 1.2, which changes no decap cell. Release 2.0 places each region's share in its own box, and the decap check holds each region to its share with its fault cases: on the layout of 2fa7439 every region passes, the registers region with 101.4 of its 101.9 pF, its bins at the half-area limit (run record "Closure at 10 ns")

Review of the metal-only change
-------------------------------

The plan of release 1.2's metal-only change was reviewed by reading only, by a reviewer with no part in it, given the requirements, the specification, the interface and the change's RTL and netlist patches, with the routed 1.1 database and the kit's Liberty for its own estimates. The cases and what was done with each:

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - A ``CONTROL`` write racing a header's word 2, in cycles F to F + 3, with bit 2 at 0 and 1, armed and disarmed: the RTL gives every row of the interface's table, but two rows were loose. With the bit clear, a write of 1 in cycle F + 2 comes before that header's word 2 is on the bus, and the header is not corrupted, while the row for a reply and a scripted packet said the first header after the arming is. A write back of a value read while armed arms the error again.
     - minor
     - The rows say "two or more cycles after the write" and "with the bit clear before the write", and the interface warns that a write back must clear bit 2.
     - testbench run crc_error, whose race phase classes each write by the cycle the core takes it
     - fixed in the interface; see the run record "Metal-only change" for the bench's class counts
   * - E2
     - A reply and a scripted packet in the same cycle, and back-to-back header packets, with the error armed.
     - no fault
     - Word 2 of two headers lies three or more cycles apart, so the second is sampled after the clear.
     - testbench run crc_error and the workload with the error armed
     - passes with the bench runs of release 1.2
   * - E3
     - A core reset with the error armed, and a header cut off by the reset.
     - no fault
     - The three new flops have the core reset, so the bit is 0 after it and no stale flip follows.
     - testbench run crc_error, core reset phase
     - passes with the bench runs of release 1.2
   * - E4
     - In scan capture the three non-scan flops hold values no pattern loads, so ``tx_data[10]`` captures an unknown value in every pattern and ``response_data[2]`` whenever ``selected[1]`` is 1. About 78 of 236,032 stuck-at faults (0.03%) are no longer tested.
     - minor
     - The integration notes (section Metal-only changes) tell the test program to mask the two bits in capture and give the cost. A metal-only change cannot add a scan flop.
     - the scan shift simulation of the eight chains on the changed netlist, which the new flops do not touch; no ATPG is run
     - open, as listed: the cost is estimated by count
   * - E5
     - Hold at ff on each new flop's data input, from the Liberty delays and the planned wires: the worst margin is 0.337 ns, from ``access_data[2]`` on a gated leaf into the error flop.
     - no fault
     - None needed.
     - sign-off hold at ff in both modes
     - passes (run record "Metal-only change")
   * - E6
     - The leaf chosen for the error flop, ``clknet_leaf_686_clk``, lies 138 um from it, against 86 to 89 um for the nearest register leaves of the unit, and its load rises from about 9 to 32 fF, so ``match_enable`` and ``acknowledge`` arrive about 70 ps later.
     - minor
     - The leaf stays, since it is the leaf of the register bits written by the same strobe. The integration notes give the measured figures: slew 0.072 to 0.187 ns and the two registers 106 ps later at ss.
     - the change's leaf report, sign-off clocks, slack and the clock report
     - passes: sign-off clocks and slack pass (run record "Metal-only change")
   * - E7
     - The error bit crossed 486 um from island 25 to island 32 straight from the flop (dfrtp_2), at an estimated 0.71 to 0.86 ns of slew against 0.75 ns. Sign-off measured 0.726 ns there, the worst slew of the block.
     - serious
     - The error bit's eastward leg is driven by island 25's ``buf``. The two ``inv_2`` legs of about 490 um (the clear westward and the flip eastward) were estimated at 0.60 to 0.77 ns and measured at 0.66 ns at most, and stay.
     - sign-off electrical at ss
     - fixed: the buffer's output slew is 0.374 ns, and sign-off electrical passes (run record "Metal-only change")
   * - E8
     - Antenna ratios of the 500 um nets that end on a single flop input were estimated up to 6,400 on met3, which the router's jumpers might not mend and no diode can be added for.
     - serious
     - The router's incremental global route inserted one jumper, and check_antennas found no violation on the routed change.
     - sign-off antenna and DRC
     - no fault in the layout: sign-off antenna and DRC pass (run record "Metal-only change")
   * - E9
     - The patch looks up ``u_regs.selected[1]`` and ``u_tx.scrambled_data[10]`` without the escapes that the database keeps in instance names, so it would stop before its first edit.
     - no fault
     - The database finds a net under either form. The patch checks every existing net against its driver and prints every connection it makes.
     - the change's layout log
     - no fault: the patch ran and its log lists the 45 connections
   * - E10
     - The plan gives no map from the spare flops' names to the RTL's registers for the equivalence checks.
     - no fault
     - The equivalence checks pair registers by function and need no map.
     - sign-off equiv and rtl, and the project's equivalence run on the changed netlist with its fault case
     - passes (run record "Metal-only change")

Findings of the release 1.2 review
----------------------------------

Release 1.2 was read as landed, and its bench was run by the sign-off command's design and bench checks with the core clock at 10 ns and the ring at 40 ns, on the released sources and on the patched copies, ahead of a faster grade whose bench is to be locked first.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - The frozen table's exception reason in the ECO configuration names ``clknet_leaf_21_clk`` and says that no clock wire changes, while the patch joins the error flop to ``clknet_leaf_686_clk`` and the three leaf nets were rerouted (155, 44 and 40 um). A reason that does not describe the layout misleads the next metal change.
     - minor
     - The reason names the three leaves, their flops and their wire lengths before and after. Every other exception, reason and comment in both configurations and in the constraints was read against the scripts and the layouts, and the stale ones corrected.
     - reading; sign-off frozen
     - fixed; the list of what was read and corrected is in the run record "Bench across clock ratios"
   * - S2
     - At a 10 ns core clock, runs replies and replies with seed 3 ended "BENCH FAIL no packet started (cycle 71552)" in the phase "a reply behind a scripted packet leaves after it", on both the released and the patched sources. The bench began to wait for the script's first packet only after the ring had fetched the start write's outcome, and at 10 ns the 68-word packet was already over.
     - serious
     - A bench fault, fixed in the bench: a forked process watches for the packet from before the write. Every other place where the bench tied itself to 12.5 ns or to the 3.2 ratio was found and made to follow the periods. The design is not at fault.
     - sign-off bench at 10 and 12.5 ns in CI (configurations pxe, pxe-eco and pxe-eco-10ns)
     - fixed: every run passes at both periods (run record "Bench across clock ratios")
   * - S3
     - The ring clock's phase wandered between 0.4 and 2.1 ns after the core edge. At 10 ns the ratio is exactly 4, so the ring edges stayed in that 1.7 ns of the 10 ns cycle and most crossing phases were never seen.
     - minor
     - Each ring period moves by 0.25 ns and turns 0.15 ns before a core edge, so the crossings sweep the whole core cycle at any core period, and each run prints its crossings in tenths of the core period.
     - every bench run, the reset runs among them, at 10 and 12.5 ns
     - fixed: every run sees all ten phase bins at both periods (run record "Bench across clock ratios")

Review of the 100 MHz plan
--------------------------

The bench of release 1.2 was run once as it is now locked, by the sign-off command's lock, design and bench checks with the core clock at 10 ns, and the plan of the 100 MHz grade was read against the requirements and the released design by reading only. No serious fault was found. The cases below are where the plan was incomplete or a margin is thin.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - T1
     - The locked workload arms the CRC-16 error exactly four times at 10 and 12.5 ns, the least that its own guard accepts, and at 9.9, 10.05, 11 and 12.4 ns that guard fails while every function check passes. A ring access that took one cycle more would fail the guard before the model comparison names the change.
     - minor
     - None in the locked bench. The RTL of the grade keeps the cycles of every ring access at the ports, so the workload runs as before, and a failed guard is a change of function found at its cause.
     - the locked bench at 10 ns in every run of the grade (CI, step bench)
     - passes: 12 runs, reply 12 cycles, payload 128, in CI and in the sign-off runs on the routed layout (run record "Closure at 10 ns"). Fixed in release 2.3, whose bench is free: the stream holds 80 data packets, and the error is armed after every k-th round of ring traffic, with k set from the ring time of the first round so that 12 armings, three times the guard of 4, fit the stream at the core period. ``make bench-sweep`` (CI) runs every run at 9.9, 10, 10.05, 11, 12.4, 12.5 and 13.3 ns, and the workload corrupts 11 to 17 headers and reads bit 2 at both values six or more times at each (run record "Release 2.3")
   * - T2
     - The plan put the descrambler's LFSR advance at about 6 levels, but the SKP and COM decode, the count of advancing symbols of each lane (full adders in the released layouts) and the 9:1 selection of the advanced state lie on the same path and add about 6 more.
     - minor
     - The whole path is budgeted: the advance as parity trees of the state, the count as a parallel prefix of the lane flags and the selection one-hot. The unit keeps its registers and is proved equal to release 1.2's unit.
     - placed timing at ss of the first 10 ns netlists; the descrambler's equivalence check (``make descrambler-equivalence``) and its fault case (CI)
     - the full adders left the path and the unit is proved equal (run record "First placements at 10 ns"). On the routed layout of 2fa7439 the descrambler's worst path has +0.798 ns at ss in sign-off, and a trigger input is the worst path (run record "Closure at 10 ns")
   * - T3
     - The interface gives every register access the same number of core cycles whatever its address. A register stage on the rule readback alone would make rule reads one cycle longer, and the bench checks the access cycle with ``TX_SEQUENCE`` reads only, so it would not see it.
     - minor
     - No access's cycle moves. The readback is spread over the decode, settle and select cycles that every access already spends.
     - ``make rule-read-cycle``, a directed test of the cycle of rule and staging reads, and its two planted one-cycle delays (CI); the locked bench
     - passes, every access acknowledged at edge 7, and both planted delays caught (run record "Rule readback at 10 ns")
   * - T4
     - The floorplan script sized the core from the netlist's area, so a larger 10 ns netlist would move the outline that the chip has placed. At 10 ns the trigger ports keep about 2 ns for buffer and wire, while the specification said they had several nanoseconds to spare, and the configurations held the functional scan-port budgets at half the old period.
     - minor
     - The floorplan takes release 1.2's die, core, pins and macro placement. The specification's trigger margin and the scan-port budgets (5.0 ns on ``clk``) are corrected.
     - floorplan check, items outline_released, pins_released and macros_released, with its fault case (CI); ``make compare-abstract`` against release 1.2's LEF once the grade's LEF is built; sign-off slack at the ports
     - floorplan check passes 24 items on placement C at 46.17%. On the routed layout of 2fa7439, ``make compare-abstract`` finds the grade's LEF equal to release 1.2's in outline, pins and layers, and its moved-pin fault is caught. Sign-off slack passes at every port, and the worst setup path of the block at ss is ``trig_in[2]`` at +0.652 ns, as the finding expected (run record "Closure at 10 ns")
   * - T5
     - The documents gave pacing for 80 MHz: N = 25 matches the 5 Gb/s line at 12.5 ns but sends 625 MB/s into a 500 MB/s line at 10 ns. The plan placed the clock taps from the region table of the first three-row plan.
     - minor
     - The integration notes give N = 20 at 100 MHz, with the reset value 32 unchanged. The clock taps are placed from the specification's region table of the released outline.
     - integration notes; clock report by region
     - pacing corrected in the notes and the specification. The taps of the designed clock tree stand at the centres of the region table's boxes of the released outline (run record "Closure at 10 ns")

Findings of the release 2.0 review
----------------------------------

Release 2.0 was read as landed, with its run records, the constraints and their derates, the clock trunk, the decap and spare stages, the pending list, the pictures and the table against release 1.2, and ``make signoff`` was run once from a clean checkout of 3465a88. Release 2.1 answers the findings.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - U1
     - The release run of 2.0 ends SIGNOFF FAIL on the constraint check's items derate/func and derate/shift, because the check reads the SRAM's early cell_check factor below 1 as help, while every hold time of the macro's view is negative and the factor makes each macro hold check harder. The grade is therefore not signed off, although the margin does not need the form that the check misreads.
     - serious
     - The early cell_check factor leaves the constraints. Every connected clock pin of the eight macros takes the clock's 50 ps of hold uncertainty plus 0.056 ns times one less the early factor (75.5 ps at ff, 58.1 ps at ss and tt). The setup figure at those pins is kept at 0.38 ns by restating ``clk``'s figure from ``clk`` to ``clk``, because the check reads a setup figure on a pin against every clock's limit. The four tool rows leave tb/pending.
     - sign-off sdc and slack; ``make macro-paths``; ``make check-macro-hold`` with its two fault cases (CI); ``signoff run --release``
     - fixed. The constraint check passes 21 of 21 items on the layout of 2fa7439, which the flow builds unchanged with the new constraints, so hold repair added nothing. The worst macro hold path at ff keeps +0.1729 ns with 0.0755 ns of uncertainty, and the worst macro setup path at ss +0.7717 ns with 0.38 ns. With setup set on the pins as well, the check had failed its uncertainty items on ``ring_clk``. The release run at d987e95 ends SIGNOFF PASS with 31 checks and tb/pending empty (run record "Release 2.1")
   * - U2
     - The install check of .ci/run named the synthesis, place and route, simulation and equivalence tools, and the equivalence targets were named after the equivalence tool in the Makefile, the README and this table.
     - minor
     - The install check is tools/check_install.sh, which .ci/run calls. The targets are ``synth-equivalence``, ``synth-ihp-equivalence``, ``descrambler-equivalence`` and ``place-equivalence``. Records of earlier runs keep the commands they ran.
     - reading; CI
     - fixed; .ci/run names no tool, and CI runs the renamed steps
   * - U3
     - The aim of 2.5 ns of clock insertion delay at ss was missed by four attempts that all kept one topology of seven levels (3.271 ns). Taps nearer their sinks, or a tap that drives its region's leaf buffers directly, were not tried.
     - minor
     - None in release 2.1, which keeps the layout of release 2.0. A later clock power job tries a structural change.
     - clock report at ss, tt and ff
     - open: release 2.2 builds taps near their sinks that drive the leaf buffers directly (four levels to an ungated register, five to a gated one), and its mean insertion delay at ss is 3.114 ns, against 3.271 ns, with 0.413 ns of skew and the port registers within 0.182 ns of their mean. The root stage, the long branch wires and the gated branches hold it above 2.5 ns (run record "Release 2.2"). Listed in the README

Findings of the release 2.1 review
----------------------------------

Release 2.1 was read as landed, with its run record, the constraints, the margin check and its fault cases, the tool-neutral names, CI and the table against release 2.0, and ``make signoff`` was run once from a clean checkout of e245e21. Sign-off's power of that run, summed by cell class from its per-instance table, and its activity gave V1. These V cases are not those of the review of the later changes above. Release 2.2 answers the findings.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - V1
     - Of the 115.2 mW of the sustained workload, 48.0 mW is the 6 mW a macro that the requirements count and 44.3 mW the SRAM view's clock-pin energy, 13.8 pJ an edge at each of the 16 clock pins in every cycle, charged whether the port is selected or not. The workload selects template port A in 3.4% of its cycles and every other port in under 0.2%.
     - minor (power)
     - Each macro port's clock is gated in the sky130 wrapper by its select for the coming edge, test enable on ``scan_en``, with no stage added to the reply path. The IHP wrapper gates its single macro clock by either select. Six register groups on the ungated clock that load under one rare enable get clock gates of their own. The clock tree has another structure (U3).
     - sign-off power and its per-instance table (``make power-classes``); the trace comparison; ``make ram-clock-gate`` with its fault case (CI); sign-off slack with the gating checks; ``make macro-paths``
     - fixed: 68.81 mW against the limits' 80 mW, with the reply latency and the traces unchanged (run record "Release 2.2")
   * - V2
     - The project's own layout checks ran in the open tool although the place and route tool takes the same commands, and the tools notes named no failure that made the open tool stand in.
     - minor
     - The floorplan, spare and decap checks with their fault cases, the clock reports and the macro path report run in the place and route tool. Its figures on the layout of release 2.1 were within 2 ps of the open tool's, which the tools notes record. The layout pictures stay in the open tool, which alone draws them.
     - reading; CI (floorplan check and its fault case)
     - fixed

Findings of the release 2.2 review
----------------------------------

Release 2.2 was read as landed, with its run record, the gated SRAM wrappers of both kits, the register gating and its enables, the clock tree, the wrapper test and its fault case, the power table by class, the moved layout checks, the layout picture and the table against release 2.1, and ``make signoff`` was run once from a clean checkout of a12aa1d. U3 stays open with its best figure. Release 2.3 answers the findings in the testbench, its own tests and the documents, on the layout of release 2.2.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - W1
     - The interface says that the sequencer stops on a descriptor with an unknown opcode and sets the error bit of ``SEQ_STATUS``. Control mutant 104 of sign-off's draw (the match of ``case (opcode)`` inverted in the logic of the error bit) survived the testbench, so the control mutants stood at 19 of 20, and only the own test ``make seq-opcode`` caught it.
     - minor (verification)
     - The sequencer run gives every unknown opcode (5 to 15) as the first descriptor, each followed by a restart, and unknown opcodes after a WAIT ended by its timeout, a rule and a trigger, after a LOOP that has run out, as a LOOP's target and right after a SEND, all checked against the model: the stop, the error bit, no packet after the stop, the SEND's packet sent whole, and the restart that clears the bit. The model compares the bit exactly after a restart, and a start ends a running loop in the model as in the RTL. The interface now says that a start clears the error bit and ends a running loop. ``make seq-opcode`` stays.
     - sign-off mutants, 20 of 20 control mutants on the draw of the locked RTL; the sequencer run
     - fixed: mutant 104 is caught by the sequencer run ("restart after opcode 5 read of 000a gave 00001641, expected 00001241"). The finding's cause was not quite as stated: the run already gave opcodes 5, 9 and 15, but the model held the error bit as unknown after a restart that followed one, and the mutant shows only there and in the cycle of the stop (run record "Release 2.3")
   * - W2
     - The sustained workload never read the scripts back, so script port B's gates and the readback registers of ``pxe_seq`` never opened in the activity that gives power.
     - minor (power)
     - Each round of ring traffic during the stream reads a template word and a script word. Before the stream the workload loads the other 18 rules and clears every counter, as software sets up a run, so that every clock gate of the block opens, and ``make power-classes`` fails where a gate never opens.
     - sign-off power with the 80 mW goal; ``make power-classes`` with its fault cases; the trace comparison
     - fixed: every memory port and all 70 clock gates open, script port B in 0.0053% of the cycles as template port B, and the power is 68.90 mW against the limits' 80 mW. The traces of the IHP and routed sky130 netlists are equal on 264,968 transmit words and 400 capture entries (run record "Release 2.3")
   * - W3
     - The IHP wrapper's single clock gate was run only by the trace comparison, which has few readbacks.
     - minor (verification)
     - ``make ram-clock-gate`` also runs the IHP wrapper on the kit's IHP macro and cell models against its ungated form, from a random sequence of port A and port B accesses, idle stretches and test-mode cycles. Its fault case enables the gate by port A's select alone.
     - ``make ram-clock-gate`` and ``make ram-clock-gate-fault`` (CI)
     - fixed: the test passes, and the fault case fails first on the clock pin in a cycle with port B alone selected and then on port B's read data, as its target requires
   * - W4
     - signoff/pxe100.toml named release 2.1's views above release 2.2's paths, and no document named sign-off's note that 109 of 17,725 compare points of its RTL comparison rest on 20,000 random cycles.
     - minor (documents)
     - The comment is corrected. The README and the run record name the note and the own equivalence proof of the synthesized netlist, which compares every output and macro input with the registers free.
     - reading
     - fixed

Findings of the release 2.3 review
----------------------------------

Release 2.3 was read as landed, with its run record, the workload, the power table by class and the decoupling derivation. The finding is answered by a power window in the workload and the locked limits, on release 2.2's layout, whose flow stays locked. No release follows it, since the power and the decap budget on sustained traffic stay open.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - X1
     - Sign-off's power was the average of the whole workload run, 2,650,236 ns at 10 ns, of which the stream with both directions at full rate was 4.6%. Setup and the ring readback of 400 capture entries took the rest, so the 68.90 mW, the IR drop at that power and the decap budget (from release 2.2's whole-run switched capacitance of 63.11 pF a cycle) described a mostly idle block. Template port A is selected in most cycles of the stream, which by the specification's rule alone adds about 4 mW, and the data path toggles far more while streaming than during setup and readback.
     - serious (power)
     - The workload prints ``FIGURE stream_start_ns`` and ``FIGURE stream_end_ns``, and the locked limits measure power over that window with the 80 mW goal kept. ``make power-classes`` lists the window's traffic and the power of each unit, and ``make check-decap-window`` derives the decap budget again from the window's switched capacitance. The misses stand in the pending list, with a breakdown by class and unit and the recovery candidates in the run record, for a power job on new base layers with the bench locked.
     - sign-off power, IR drop and goals in the window; ``make power-classes``, ``make power-candidates`` and ``make check-decap-window`` with their fault cases
     - open: 81.25 mW in the window against 80 mW, IR drop 4.28 mV, and a decap budget of 1,440.5 pF against the 1,015.0 pF placed (run record "Power on sustained traffic")

Finding on the crossings under a core reset
-------------------------------------------

The crossing table and its sign-off reasons were read again against the rule that each reset may be asserted at any time, by working a READ and a FETCH through a core reset at each ring edge around the acknowledge's arrival, in simulation of the frozen RTL. One fault followed, and the change on the frozen layout answers it.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - Y1
     - After a CLEAR, a READ of ``ID`` (0x50584501) is answered PENDING and performed in cycle A. Let Q be the first ring edge at which the node's acknowledge synchronizer shows the acknowledge. A FETCH with symbol 0 sampled at Q and symbol 1 at Q + 1, and ``rst_n`` falling between Q and Q + 1, is answered DONE with 0x00000000. The core reset clears ``response_data`` at once, while the synchronizer has no core reset and the node loads its read data from the cleared word at Q + 1. The request fields from the ring were read the same way: they keep no reset and are loaded only while the handshake is closed, so no other field fails.
     - serious
     - ``response_data`` keeps no reset, as the request fields, and the crossing reason says that it is held through a core reset. The change is made in metal on the frozen layout (Foreshore-PXE specification, section Response register change).
     - bench run core_reset of the change: a core reset at each core cycle around the acknowledge's arrival, FETCHes behind the READ, every DONE carrying the word read; ``make eco-bench-fault`` runs it on the frozen RTL, which must fail; sign-off of the change in its own configuration
     - passes at all seven core periods of ``make eco-bench-sweep``, fails on the frozen RTL at each of them; change signed off OPEN on the power goal alone (run record "Read word through a core reset")

Finding on the uncertainty at the macro clock pins
--------------------------------------------------

The constraints as read in each sign-off mode were checked against the kit's rule that a ``set_clock_uncertainty`` on a pin gives both ``-setup`` and ``-hold``. The sign-off command does not report this rule.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - Z1
     - In ``func`` and in ``shift`` the sixteen connected clock pins of the eight macros (``u_capture_hi_ram.u_macro_hi/clk0`` and 15 more) carry ``set_clock_uncertainty -hold`` alone, the SRAM hold margin of U1. A pin's figure replaces the clock's there, so a path into a macro from a clock pair without a figure of its own would take no setup uncertainty. Every path into the macros is from ``clk`` to ``clk`` and takes 0.38 ns from that pair's figure, so no check was optimistic.
     - minor
     - Sign-off reads constraints/macro_clock_pins.sdc after each mode's constraints. It sets ``set_clock_uncertainty -setup`` of 1.2 ns, ``ring_clk``'s figure, on the same pins, because the constraint check reads a pin's setup figure against every clock's limit. The locked constraints that the flow and the hand-off views read keep the hold figure alone.
     - sign-off sdc and slack; ``make check-macro-hold`` with its fault case of the pin figure (CI); the early sign-off run in CI
     - fixed in the sign-off modes of both configurations: 16 of 16 pins carry both figures in each mode at the three corners, the constraint check passes 21 of 21 items, and setup and hold slack are unchanged (run record "Setup figure at the macro clock pins"). The flow's constraints and the flat SDCs of the views (views/release-2.2, views/eco) still give the pins the hold figure alone, which is open

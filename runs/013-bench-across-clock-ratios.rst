Bench across clock ratios
=========================

The next base-layer release is a 100 MHz grade of release 1.2, and its bench is to be locked before that grade is closed. This work makes the bench run with the core clock at 10 ns as well as at 12.5 ns, carries the clock crossings through every phase of the core cycle, closes the bench items that release 1.2 left open and corrects the frozen table's reason (review cases S1 to S3). rtl/, constraints/, flow/ and the synthesis script are unchanged, and release 1.2 stays the released design with its layout and committed views as they were.

The failure at 10 ns
--------------------

With the design file's ``clk`` at 10 ns and the ring at 40 ns, runs replies and replies with seed 3 ended in the phase "a reply behind a scripted packet leaves after it", on the 1.1 sources and on the patched copies alike:

.. code-block:: text

   cycle 65891: a reply behind a scripted packet leaves after it
   BENCH FAIL no packet started (cycle 71552)

The fault was in the bench. The phase starts a script that sends one data packet of 64 payload words and then waits for that packet's first word. The start write returns only after the ring has fetched its outcome, 74 core cycles after the packet started at 10 ns (56 at 12.5 ns). At 10 ns the 68-word packet was already over, so the wait saw no packet start for its 5,000 cycles. At 12.5 ns the wait found the packet still on the bus and the phase passed, but the header then arrived too late to be held behind the packet, so the phase tested little at either period. A forked process now watches for the packet from before the start write and queues the headers at their delay from the packet's first cycle, and the wait for a script's packet counts packets since the script's start and fails if the packet is already over. The design is not at fault, and no case was found that the RTL of the 100 MHz grade must change.

Every other place where the bench tied itself to 12.5 ns or to the 3.2 ratio was found by reading the bench and by runs at 9.9, 10, 10.05, 11, 12.4, 12.5 and 13.3 ns, and made to follow the periods:

.. list-table::
   :header-rows: 1

   * - Place
     - Tie
     - Now
   * - accesses that must meet the core edges alike (TX_SEQUENCE and rule commit races, the CRC-16 error races)
     - frames started on ring edges numbered a multiple of five, which meet the core edges alike only at a 3.2 ratio with the ring's old fixed phase
     - the ring period is held at exactly 40 ns from the edge before the frame until the access closes, and the frame starts where its request reaches the core 0.3 of the core period after a core edge. Cycles are counted from the request's core edge, so they hold at other periods too
   * - the TX_SEQUENCE boundary sweep
     - offsets 25 to 31 core cycles, around the boundary at 12.5 ns only (at 10 ns it lies at 38)
     - starts six cycles before ten ring periods and ends two headers after the first that takes the new number
   * - a rule commit meeting two headers
     - centred seven ring cycles after the frame, and at 10 ns the split outcome was met only at the last offset
     - centred ten ring cycles after the frame, and the run fails unless both-old, old-then-new and both-new are each seen
   * - core resets during a start write's handshake
     - 28 resets 15 ns apart from four ring cycles after the frame, so that 16 landed before the request and some handshake states were never met
     - resets every 0.9 core cycles from eight to 22 ring cycles after the frame, widths in core periods, and the run fails unless the script is seen both started and not
   * - a stop with a packet scheduled
     - sent after the start write's fetch, nine cycles before the packet's end at 10 ns
     - follows an unfetched start at once, and fails if it reaches the node after the first packet
   * - ring resets in the middle of a frame
     - absolute times from nominal 40 ns periods
     - counted on the ring's real edges
   * - resets placed clear of the clock edges
     - clear of core rising edges only, with the next ring edge guessed, and silent when no moment was found
     - clear of both core edges and of the ring's real next edge, and the run fails when no moment is found
   * - an unexpected trigger pulse
     - 200 core cycles for a lag that the ring sets
     - 62.5 ring periods
   * - the workload's CONTROL readback (patched bench)
     - a read at a fixed frame slot, answered BUSY at some phases
     - sent again at the next position while BUSY

The crossing phases
-------------------

The ring clock used to keep a 40 ns grid from a core rising edge plus a phase that wandered between 0.4 and 2.1 ns. At 12.5 ns that gave five bands of the core cycle, and at 10 ns one band of 1.7 ns. Each ring period now moves by 0.25 ns (0.6%, inside the 1% that the sign-off command allows) and turns back 0.15 ns before a rising edge would meet a core rising edge, so the crossings sweep the whole core cycle at any core period and no edge of one clock falls in the time step of the other's. Each run prints its crossings in tenths of the core period and fails if a tenth is missed. A crossing is a frame that the node answers, counted at the ring edge that takes its first symbol, or the first ring edge after a release of either reset. The counts of the patched bench:

.. list-table:: Crossings by tenth of the core period, patched bench (CI run at commit ed22ce3)
   :header-rows: 1

   * - Run
     - 12.5 ns: crossings, resets
     - 12.5 ns: tenths 1 to 10
     - 10 ns: crossings, resets
     - 10 ns: tenths 1 to 10
   * - workload
     - 2,204, 2
     - 228 247 230 257 233 200 216 203 187 203
     - 2,192, 2
     - 185 233 229 241 245 233 224 230 229 143
   * - replies
     - 2,896, 2
     - 308 327 299 329 295 261 304 245 235 293
     - 2,896, 2
     - 237 294 312 337 334 311 296 291 302 182
   * - rxerrors
     - 1,531, 2
     - 161 167 168 164 164 147 157 126 134 143
     - 1,531, 2
     - 130 162 162 165 162 163 162 163 161 101
   * - sequencer
     - 898, 2
     - 90 98 98 98 91 87 85 80 83 88
     - 889, 2
     - 72 89 98 94 91 103 89 97 98 58
   * - capture
     - 570, 2
     - 49 80 59 67 55 57 46 52 48 57
     - 570, 2
     - 44 52 65 73 64 62 57 59 60 34
   * - ring
     - 1,662, 2
     - 166 190 172 187 177 153 167 156 139 155
     - 1,658, 2
     - 135 178 170 183 184 166 174 187 172 109
   * - core_reset
     - 1,179, 55
     - 132 146 126 127 129 90 101 114 101 113
     - 1,400, 68
     - 109 165 145 136 172 132 151 150 145 95
   * - ring_reset
     - 1,141, 68
     - 119 121 132 120 124 109 103 113 107 93
     - 1,141, 68
     - 99 109 127 123 114 139 104 127 128 71
   * - rxerrors, seed=2
     - 1,531, 2
     - 161 167 168 164 164 147 157 126 134 143
     - 1,531, 2
     - 130 162 162 165 162 163 162 163 161 101
   * - replies, seed=3
     - 3,137, 2
     - 326 355 324 358 322 285 328 268 253 318
     - 3,137, 2
     - 257 316 341 366 352 343 319 317 331 195
   * - framing
     - 127, 2
     - 14 17 15 12 10 14 12 10 12 11
     - 127, 2
     - 10 14 12 16 13 12 13 16 11 10
   * - crc_error
     - 1,910, 4
     - 203 199 185 304 198 153 241 160 107 160
     - 1,910, 4
     - 208 106 265 260 332 246 100 143 181 69

The reset runs count their releases among the crossings: 55 in core_reset at 12.5 ns and 68 at 10 ns (the handshake sweep steps by 0.9 core cycles, so it holds more resets at the shorter period), and 68 in ring_reset at both. The released bench, run by CI in the configuration of release 1.1 at 12.5 ns, gives the same counts for its eleven runs but the workload (2,218).

New cases
---------

.. list-table::
   :header-rows: 1

   * - Run and phase
     - Checks
   * - capture, "a TIMESTAMP_LOW read and link commands sampled at the edges that start and end its cycle"
     - a read of ``TIMESTAMP_LOW`` performed in cycle A returns one less than the timestamp of an event sampled at edge A (interface, section Capture)
   * - ring, "a READ and a WRITE in the same frame position are performed in the same cycle"
     - requests meeting the core at 0.3 and at 0.7 of the core cycle: the READ is performed in the same cycle as the WRITE (interface, section Register access)
   * - ring, "a CONTROL write in cycle A switches receive scrambling from the word sampled at edge A"
     - two link commands around the switch give two good and no CRC-5 error
   * - replies, "a write of TX_SEQUENCE acts one edge after a write of CONTROL in the same frame position"
     - headers formed from A - 1 to A + 3 around a ``TX_SEQUENCE`` write; the new number starts exactly at A + 2 (interface, table "Cycles in which a write acts")
   * - crc_error (patched bench), the race sweep
     - arm, disarm and re-arm before F, in F, F + 1, F + 2 and after, and reads in F + 2 and F + 3, for ACK replies, scripted header packets and data packet headers alike, each class met for each kind
   * - workload (patched bench)
     - after each arming write, a read of ``CONTROL`` at a known cycle, whose bit 2 the model gives exactly, traced with the transmit words; both values must be read

Each new check was seen to fail once. Planted RTL faults in scratch copies: ``TIMESTAMP_LOW`` read plus one (capture), register reads one cycle late (ring), ``TX_SEQUENCE`` and ``RULE_COMMIT`` acting with ``CONTROL`` (replies), receive scrambling switched a word late (ring), the CRC flip suppressed for scripted packets, the bit taken a cycle late for header packets or for data packets (crc_error), bit 2 read inverted and its clear seen 16 cycles late (crc_error and workload). Bench faults in scratch copies: a commit sweep cut to its early offsets ("the commit sweep missed an outcome"), handshake resets moved after the handshake ("never met one of the two outcomes"), a stop delayed by 60 ring cycles ("the stop reached the node after the script's first packet"), a wait begun 2,500 cycles late ("the script's packet ended before the ring returned"), a TX_SEQUENCE sweep cut short ("no header took the new number") and the ring drift set to zero ("the crossings missed a tenth of the core cycle").

Control mutant 95
-----------------

The mutant (``u_match.g_rule[17].value_write`` stuck at 1 as the condition of the rule's value load) cannot be told from the design at the ports in functional operation, and stays listed as a survivor. Rule 17's clock gate opens for the commit and again one edge later for the action half, and with the condition stuck at 1 the second edge loads value, mask and enable from the staging registers once more. The staging registers change only one edge after a staging write reaches the matcher, the register unit makes at most one register write per ring access, and two accesses are at least six core cycles apart, so no staging write falls in the cycle before a commit, and the second load writes the value that the rule already holds. A one-off proof outside the repository (Yosys and ABC's PDR on the register unit with two matchers, original and mutant, from a start of zeros, every input free but ``scan_en`` held at 0, a latch model of the clock gate) found the outputs equal in every cycle, without a depth bound. With ``scan_en`` free, or with a mutant that loads rule 17 one edge later, the same harness fails (at steps 23 and 235), so it reaches real commits. The proof leaves out the IHP gate cell and the units that drive the register unit, whose signals it leaves free. The mutant shows only when ``scan_en`` is raised, which functional operation never does.

The frozen table's reason and the other reasons
------------------------------------------------

The ECO configuration's exception named ``clknet_leaf_21_clk`` and said that no clock wire changed. The spare flops join ``clknet_leaf_686_clk`` (``spare_i25_dff_0``, wire 17.4 to 154.8 um), ``clknet_leaf_715_clk`` (``spare_i32_dff_0``, 39.7 to 43.5 um) and ``clknet_leaf_461_clk`` (``spare_i34_dff_0``, 25.2 to 40.2 um). ``clknet_leaf_21_clk`` is unchanged (3.7 um, one clock gate). The COMPONENTS of the two DEFs are identical line for line, and of the existing nets only the 16 that the patch touches differ, three of them the leaves above. The wire lengths were summed from the DEF routes and agree with the change's list of rerouted nets within 0.1 um. The reason now says so. Everything else that gives a reason was read against the scripts and the two layouts:

.. list-table::
   :header-rows: 1

   * - File
     - Item
     - Read against
     - Outcome
   * - signoff/pxe_eco.toml
     - frozen reason
     - eco/patch.tcl, both DEFs, the leaf report
     - corrected (S1)
   * - signoff/pxe_eco.toml
     - frozen comment (metal above the base layers, met5 and via4 for the grid alone)
     - both DEFs, sign-off frozen
     - true
   * - both configurations
     - scan port comment
     - constraints (scan ports)
     - corrected: chain 7 gets half the ring period, 20 ns, not half the core period
   * - both configurations
     - reason of the SRAM pins' slew
     - the kit's SRAM view, scripts/sram_views.mk, the constraints (boundary)
     - corrected: the view's tables end at 0.04 ns, the run-time copy drops the limit, and the pins are held to the design's 0.75 ns
   * - signoff/pxe_eco.toml
     - comment of the committed views
     - tools/eco.mk
     - corrected: make eco-views builds them from the changed layout
   * - both configurations
     - comment of the run-time SRAM views, the six crossing reasons, the inserted reason, the feed points
     - RTL synchronizers, the flow's stage order, scripts/power_sources.py, the DEFs
     - true
   * - signoff/pxe.toml
     - comment of the views of release 1.1
     - sign-off rebuilt
     - true
   * - constraints
     - port edges, crossing and reset delays with their hold exceptions, SRAM factors, case analysis, scan budgets, kit selection
     - the floorplan's pin script, the RTL, scripts/sram_corner_ratio.tcl, the synthesis script
     - true
   * - constraints (derates)
     - "setup only, since a factor on the macro's negative hold times would shorten them"
     - the macro's Liberty (hold -0.056 ns), the sign-off timing report at ff
     - incomplete, not changed since the constraints of release 1.2 are frozen: an early factor would make the hold checks harder, so leaving it out is optimistic by at most 26 ps at ff, against a worst hold slack of +0.183 ns at a macro pin (sign-off at ff, both configurations, in the run below). The specification's sentence, which said the opposite, is corrected
   * - eco/patch.tcl
     - "the sequence has no nor2"; "a used spare leaves the dont_touch set"
     - the spare mix, the patch's own steps
     - corrected in wording: the islands hold no nor2, and the used spares are held dont_touch again after the rewiring
   * - eco/patch.tcl, eco/route.tcl
     - every other comment
     - the change's layout log, the leaf report, the DEFs
     - true

The changes to eco/patch.tcl are comments only, and the rebuilt layout of the change is byte for byte the same (below).

Mutants and coverage
--------------------

From the clean ``make signoff`` run below, at 12.5 ns, against release 1.2's figures (run record "Metal-only change") and the bars of the sign-off command:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all
     - Mutants, control logic
     - Lines
     - Branches
   * - pxe (released sources)
     - 30 of 30 (1.1: 30 of 30)
     - 20 of 20, one set aside by the command's rule (1.1: 20 of 20)
     - 99.93% (1,327 of 1,328)
     - 99.39% (489 of 492)
   * - pxe-eco (patched copies)
     - 30 of 30 (1.2: 30 of 30)
     - 19 of 20, survivor 95 (1.2: 19 of 20)
     - 99.93% (1,341 of 1,342; 1.2: 99.93%)
     - 99.40% (495 of 498; 1.2: 99.40%)
   * - bar
     - 26 of 30
     - 14 of 20
     - 90%
     - 90%

The points not reached are the same as in release 1.2: an ``else`` and a ``case`` of the rule readback in ``pxe_match`` and one arm of a condition in ``pxe_regs``. Mutants and coverage were not run at 10 ns; the sign-off command runs them at the design's own period, 12.5 ns.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit ed22ce3, with an empty build folder, an empty home folder and the locked limits beside it, ended with exit 0 after 86 minutes beside the CI run:

.. code-block:: text

   SIGNOFF PASS pxe: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS pxe-eco: 31 passed; not applicable: levels, faults, record
   traces equal: 78005 transmit words, 120 capture entries     (release 1.1)
   traces equal: 78004 transmit words, 120 capture entries     (release 1.2)

The record check is not applicable in a run that writes the figures. Gate simulation ran the new bench on the synthesized and the routed netlists of both configurations, from three random starts and from all ones (22 and 24 items). The trace comparison of release 1.2 also holds the four ``CONTROL`` readbacks of the workload, equal on the IHP reference and the routed sky130 netlist. Every own script passed and every fault case was caught: the equivalence of the synthesized netlists (both kits) and of the changed netlist with the patched RTL, with its inverted-flip fault; the floorplan, feed point, spare (with the used list), decap, reset, scan shift and hold-window checks; the trace comparison with its one-bit fault. The routed DEFs of both releases, the changed netlist and the synthesized netlist of the patched RTL came out byte for byte as in the release's build, and the rebuilt checks held the committed views of both releases equal, so eco/patch.tcl's comment changes changed nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run record "Metal-only change")
     - This run
   * - setup at ss, ``func``
     - +1.695 ns
     - +1.695 ns (both configurations)
   * - hold at ff
     - +0.1133 ns (1.1), +0.1134 ns (1.2)
     - the same
   * - power on the workload
     - 101.64 mW (1.1), 101.661 mW (1.2)
     - 101.641 mW, 101.662 mW
   * - bench figures: payload, reply latency, ring service
     - 128, 12 (13 at most), 55 cycles
     - the same
   * - traces (transmit words, capture entries)
     - 78,105 and 78,214, 120
     - 78,005 and 78,004, 120
   * - workload, CRC-16 error armed and corrupted
     - 5 and 5, no readback checked
     - 4 and 4, bit 2 read at 1 twice and at 0 twice
   * - crc_error run
     - 33,582 cycles
     - 76,287 cycles at 12.5 ns, 100,976 at 10 ns; 125 armings, 108 headers corrupted

The power figures moved by 1 uW, from the workload's new ring timing, and runs/signoff.csv was renewed from this run; no bench figure moved.

CI
--

``.ci/run`` in a clean clone of commit ed22ce3, with an empty home folder and the locked limits beside it, beside the clean ``make signoff`` run: 10 passed, 0 failed in 679 s (11.3 minutes), the new step ``eco-bench-10ns`` among them, and again at commit 5181070, which changes documents only (590 s). The bench's simulation time over all runs, which the sign-off command reports, was 12.5 s for the released bench at 12.5 ns, 15.4 s for the patched bench at 12.5 ns and 18.9 s at 10 ns in that run, each under its 40 s.

Weaknesses found and not closed
-------------------------------

- The patched bench's workload arms the error four times at both periods (five at 12.5 ns before this change) and fails below four. At 9.9, 10.05, 11 and 12.4 ns its readbacks see bit 2 at one value only, or the error corrupts three headers, and the run fails on those two coverage guards; the function checks pass. The stream of the workload is as long in cycles at every period, so it holds fewer ring accesses at a shorter period.
- The workload never corrupts a scripted data packet's header, because its armings are taken by ACK replies. Data packet headers are checked in run crc_error.
- The access cycle of a read is checked at two request phases, and the receive scrambling switch at one, turning scrambling off.
- The bench reaches the handshake states of a core reset only by timing; it cannot see them, since it does not reach inside the design.
- The cycle in which a rule's match is decided is not stated at the ports; the bench finds it at edge E + 5 against a ``TX_SEQUENCE`` write.
- The hand-off of release 1.2 (``make eco-handoff``) was not rebuilt; its trace comparison holds the workload of the release.

Foreshore-PXE specification
===========================

Foreshore-PXE is the USB 3 protocol exerciser engine of the test instrument ASIC. It stands in for a host or a device at the link layer, between a receive PHY on the west side of the block and a transmit PHY on the east side. It frames and checks what it receives, answers headers that match its rules within a fixed number of cycles, sends scripted traffic and records what it sees. What is seen at the ports and registers is given in the Foreshore-PXE interface. This specification gives the structure, timing, floorplan and clocking that implement it on sky130.

Design
------

The block is one flat level with the top module ``pxe``. It contains about 36,000 sky130_fd_sc_hd cells and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. Release 2.0 closes it at 100 MHz (10 ns) at ss_100C_1v60, on the outline, pins and macro placement of release 1.2, and releases 1.0 to 1.2 closed it at 80 MHz. It is kept flat because a partition boundary would cut the reply path, and a block of this size places and routes in minutes.

The RTL is SystemVerilog, one module per file under rtl/, with the prefix ``pxe_``. Memories, clock gates and synchronizers are reached only through wrappers. ``pxe_ram_512x64`` and ``pxe_clock_gate`` have one version for each kit, under rtl/sky130/ and rtl/ihp/, and ``pxe_sync`` and ``pxe_reset_sync`` are common to both. The IHP SG13G2 build is a synthesis of the same RTL with the IHP wrappers. It is kept as the reference for the reply timing and the traces, and it has no layout.

``clk`` (100 MHz) runs the engine and the memories. ``ring_clk`` (25 MHz, asynchronous to ``clk``) runs only the ring node.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Cells, estimate
   * - Receive
     - ``pxe_rx``
     - input register, descrambler, framer and lane aligner, CRC-5, CRC-16 and CRC-32 checks, header and link command extraction, error events
     - 8,000
   * - Response matcher
     - ``pxe_match``
     - ``RULES`` masked 48-bit rules in flops, staged updates, compare, priority, reply kind and template address
     - 6,000 (375 a rule)
   * - Script sequencer
     - ``pxe_seq``
     - descriptor fetch and execution (SEND, WAIT, DELAY, LOOP, STOP), owner of the script memory
     - 2,500
   * - Transmit builder
     - ``pxe_tx``
     - template reads, field and sequence number insertion, CRC generation, scrambler, pacing, reply queue, choice between reply, script and idle, owner of the template memory
     - 8,000
   * - Capture
     - ``pxe_cap``
     - 48-bit timestamp, 128-bit entries, burst FIFO, write pointer, stop and wrap modes, owner of the capture memory
     - 3,500
   * - Ring node
     - ``pxe_ring``
     - frame forwarding and decode in ``ring_clk``, ring side of the handshake
     - 1,500
   * - Registers and access
     - ``pxe_regs``, ``pxe_trigger``
     - control and status registers, counters, rule staging and commit, memory write staging, readback and the capture holding register, core side of the handshake, trigger selection
     - 6,500
   * - Wrappers
     - ``pxe_ram_512x64``, ``pxe_clock_gate``, ``pxe_sync``, ``pxe_reset_sync``
     - macros, clock gates, synchronizers
     -

The estimates add to 36,000 cells at an average of 12.5 um2, scan flops included. ``RULES`` started at 16 and was set within 8 to 20 after the first synthesis, to the value whose count lies nearest 36,000. That is 20, with 21,247 cells and 239,123 um2 of standard cells (run record "First synthesis and the rule count"). The design is 41% below the estimate, because the units came out smaller than planned. Each rule is a working match rule, and no logic is added for size.

Clock gates are instantiated in the RTL through ``pxe_clock_gate`` on the rule banks (one gate a rule), the configuration registers, the counters, the capture formatting registers, the receive unit's header and link command registers, and the readback registers of the sequencer and the transmit builder, and in the kit wrappers on the SRAM port clocks (section Memories). Synthesis infers none. On sky130 the gate is sky130_fd_sc_hd__sdlclkp, and on IHP sg13g2_slgcp_1. The test enable of each gate is ``scan_en``.

Data path
---------

Both symbol buses carry eight symbols a cycle, and neither pipeline stalls. A valid bit travels with each word, and state such as the scrambler and descrambler registers advances only on valid words. ``clk`` is derived from the PHY's reference clock, so that pacing can match the transmit rate to the line.

This section and the sections under it name a cycle by the edge that opens it, so their cycle n is cycle n + 1 of the Foreshore-PXE interface, whose edge t ends cycle t. The issue cycle c is the interface's scheduling cycle c + 1, and a header's hold from cycle F + 2 and the cut header's last held cycle C + 1 are its F + 3 and C + 2. In the receive pipeline, E is the edge that samples the last symbol of a header into the receive input register. The header event leaves the receive unit in cycle E+4, the match vector is registered at E+5 and the selection at E+6. In the transmit pipeline, a word issued in cycle c reads the template memory in cycle c. The read data are registered at c+2, the word is formed at c+3, scrambled at c+4 and launched from the output register at c+5.

Reply path
^^^^^^^^^^

The reply path joins the two pipelines. Edge numbers count from the edge that samples the header's last symbol.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Logic in the stage before it
   * - 0
     - receive input
     - none, the register sits at the pin
   * - 1
     - descrambled word
     - keystream for each lane, K lanes passed through, LFSR advance
   * - 2
     - aligned word
     - rotation to the packet start
   * - 3
     - header collected
     - header bytes in place, partial CRC-16
   * - 4
     - header checked
     - final CRC-16 and CRC-5, 48-bit match key
   * - 5
     - match vector
     - ``RULES`` masked compares, with the key fanned out to each rule
   * - 6
     - selection
     - priority, reply kind, template address
   * - 7
     - template macro input latch
     - port A arbiter, address setup at the template macros
   * - 8
     - template word
     - read data, which leave the sky130 macro after the falling edge
   * - 9
     - reply word
     - transmit sequence number, LGOOD number from the received header, CRC insertion, start symbols
   * - 10
     - scrambled word
     - keystream, choice between reply, script and idle
   * - 11
     - transmit output
     - one XOR on bit 10 for the CRC-16 error (section CRC-16 error), and the register drives the pin

The template read data get half a period, from the falling edge in cycle 7 to edge 8. They go straight into flops placed beside the macro pins, with no logic in front of them. The budget is derived under Sizes and margins. The compare stage before edge 5 is the deepest of the reply path, since the key fans out to 48 compare bits in each rule, so the matcher is placed next to the receive unit. It stays the deepest at 10 ns, and release 2.0 adds no stage to the reply path.

Reply latency
^^^^^^^^^^^^^

The reply latency L is counted at the ports, as the number of cycles from the bus cycle that carries the header's last symbol to the bus cycle that carries the reply's first symbol. The header's last symbol is on the receive bus in the cycle that ends at edge 0, where it is sampled, and the reply's first symbol is on the transmit bus in the cycle that starts at edge 11, where it is launched, so L is 12. When the issue cycle E+6 is a pacing gap, the reply is issued in the next cycle, which is valid (section Pacing), and L is 13. The specification's limit is 13, and L must equal that of the IHP reference, which is built from the same RTL and so has the same stages. Stages may be moved between edges, but none may be added. An LGOOD reply reads no template but passes the same stages, so its latency is the same. At 10 ns, L of 12 cycles is 120 ns and L of 13 is 130 ns, inside the 162.5 ns of 13 cycles at 80 MHz with which releases 1.0 to 1.2 met the link timers.

A reply that meets a packet already on the transmit bus leaves after that packet, because USB 3 allows nothing inside a packet. The Foreshore-PXE interface, section Reply latency, gives how L is then counted, and the limit of 13 holds for every reply counted that way.

Reply queue and arbitration
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A selection with a reply enters a reply queue of four entries, each holding the template address, the reply kind and the received sequence number. The queue is emptied in arrival order. A selection that finds the queue full is dropped and counted in ``REPLY_OVERFLOWS``. A selection that arrives in a valid issue cycle, with the queue empty and no packet in progress, is issued in that cycle without entering the queue, so the queue adds no stage. Four entries cover the partner's four header credits.

At each valid issue cycle with no packet in progress, the transmit builder issues the head of the queue, else a selection arriving in that cycle, else the sequencer's SEND. A packet in progress takes every valid cycle until its last word. A scripted packet counts as started at its first template read, and a data packet's header and payload go as one unit. Port A of the template memory serves reply reads first, then scripted packet reads, then ring writes.

SEND is held while any received header lies between its framing and its selection. The hold (``send_hold``) is ``header_open``, raised by the receive unit in cycle F + 2, two cycles after the edge F that samples the framing's EPF, together with the matcher's ``busy`` in cycle E+5. A scripted packet therefore never starts inside a reply's window, and a reply issued at E+6 meets only a packet that had started before the hold was raised.

Pacing
^^^^^^

Each cycle the pacer adds N (``PACING``) to a 6-bit accumulator. When the sum reaches 32, the cycle is a valid slot and 32 is subtracted. The slot decision is made at issue and travels with the word, so ``tx_valid`` follows it five cycles later. After a gap the accumulator holds its old value plus N, which is at least 16 when N is at least 16, so the next sum reaches 32 and the next cycle is valid. Two gaps therefore never fall together, and a pacing gap delays a reply by one cycle at most. With N of 15, an accumulator at 0 gives 15 and then 30, which is two gaps in a row. N is therefore held to 16 to 32.

At 100 MHz the bus offers 800 million symbol slots a second. A 5 Gb/s line carries 500 million symbols a second, so N = 20 matches it exactly (20/32 = 500/800). Releases 1.0 to 1.2, at 80 MHz and 640 million slots, matched it at N = 25. The reset value of N stays 32. N = 32 sends in every cycle, and a 1,024-byte payload then occupies 128 consecutive words, of which a 5 Gb/s line fills 100.

SKP ordered sets
^^^^^^^^^^^^^^^^

The block sends no SKP or COM. The transmit PHY inserts SKP ordered sets at packet boundaries. SKP does not advance the scrambler, so the inserted symbols leave the scrambled stream intact for the partner. On receive, the receive unit drops SKP symbols that fall between packets, and they do not advance the descrambler. A SKP inside a packet ends it as truncated, as the Foreshore-PXE interface, section Receive, states.

At N = 20 the block's words fill the 5 Gb/s line, so the transmit PHY can make room for its SKP ordered sets only by dropping logical idle symbols. Header packets and gaps between packets leave idle, but a long run of back-to-back data packets does not. For such runs software sets N to 19, which leaves 5% of the line for SKP ordered sets, several times what they need.

CRC-16 error
^^^^^^^^^^^^

Bit 2 of ``CONTROL`` arms a one-shot CRC-16 error (Foreshore-PXE interface, section CRC-16 error). It is built from three registers of the RTL, which are ordinary scan flops on the chains, like every other core register:

.. list-table::
   :header-rows: 1

   * - Register
     - Next state
   * - ``u_regs.crc_error``
     - 0 at the core reset, ``access_data[2]`` on a write of ``CONTROL``, else 0 when ``crc_word_scrambled`` is 1, else held
   * - ``u_tx.crc_word_formed``
     - 1 when the transmit builder forms a header's word 2 (``word_type`` is ``WORD_HEADER2``), else 0
   * - ``u_tx.crc_word_scrambled``
     - ``crc_word_formed``, one cycle later, when the word is in the scrambled stage

The output register takes ``tx_data[10]`` as ``scrambled_data[10] XOR (crc_error AND crc_word_scrambled)``. The scrambler adds its keystream bit by bit, so inverting the bit after the scrambler puts the same symbol on the bus as inverting it before. The error state is sampled one cycle before the word goes onto the bus and cleared in the cycle in which it is sent, and a write of ``CONTROL`` in that cycle wins over the clear. Bit 2 is read back through the ``CONTROL`` row of the read multiplexer, beside bits 0 and 1.

Memories
--------

Each memory of 512 64-bit words is built from two 512x32 macros, one for each half of the word, so the RTL sees four instances of ``pxe_ram_512x64`` over the eight macros.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - Owner
     - Port A (read and write)
     - Port B (read)
   * - Scripts, 64-bit descriptors
     - ``u_script_ram``
     - ``pxe_seq``
     - descriptor fetches, ring writes in free cycles
     - ring readback
   * - Templates, 64-bit words
     - ``u_template_ram``
     - ``pxe_tx``
     - reply reads, scripted packet reads, ring writes in free cycles
     - ring readback
   * - Capture, entry bits [63:0]
     - ``u_capture_lo_ram``
     - ``pxe_cap``
     - capture writes
     - ring readback
   * - Capture, entry bits [127:64]
     - ``u_capture_hi_ram``
     - ``pxe_cap``
     - capture writes
     - ring readback

Both ports are clocked by ``clk``. Port A has a byte write mask. An access requested in cycle c is sampled by the macro at edge c+1, and its read data are registered at edge c+2 by flops with no logic in front of them, placed beside the macro pins. On sky130 each wrapper holds ``u_macro_lo`` (bits [31:0]) and ``u_macro_hi`` (bits [63:32]), with port B on the macro's read port. On IHP each wrapper holds one RM_IHPSG13_1P_512x64_c2_bm_bist with the same one-cycle latency, which serves port B in cycles without a port A access. Its BIST inputs are tied off and A_DLY is tied to 1.

The owner issues a readback only in a cycle without a port A access of that memory, on both kits. The ring's timing and the functional traces are then the same on both kits, and a read never meets a write of the same memory in one cycle. Ring writes to the scripts and templates likewise take port A only in cycles that the owner leaves free. The template port is free whenever a packet word needs no read (header word 2, an LGOOD, the end word of a data packet, idle words and gaps), which happens at least once a packet. The sequencer leaves at least one free cycle after each fetch. Script and template accesses therefore complete in bounded time, and ring writes need no stopped sequencer. A capture readback waits for a cycle without a capture write, so link commands in every valid word, faster than a 5 Gb/s line delivers them, hold it until they pause. At the rate of a 5 Gb/s line it completes. The capture write keeps its priority, so no entry is lost.

A 64-bit script or template entry is written whole. A ring write to the even address of an entry goes to a staging register in ``pxe_regs``, and the write to the odd address stores both halves in one memory cycle. The sequencer and the transmit builder see an entry either before or after the write.

A read of word 0 of a capture entry loads the whole 128-bit entry into the readback register of ``pxe_cap``, which only a word 0 read reloads, and which serves words 1 to 3. An entry read in that order is never torn by a capture write between the ring accesses.

Each port of each macro has a clock of its own. On sky130 the wrapper gates it with ``pxe_clock_gate`` (sky130_fd_sc_hd__sdlclkp), enabled by the port's select for the coming edge (``a_enable`` for port A, ``b_enable`` for port B) with ``scan_en`` as the test enable, so a macro clock pin rises only at the end of a cycle in which its port is selected, and in every cycle of scan shift. The SRAM view charges each clock edge in full whether the port is selected or not, so a stopped clock is the only saving (section Power). Between accesses a gated port's read data hold the last word read, where the kit's model of an ungated macro makes them unknown after each clock edge. Every owner takes read data only in the cycle after its read, so no trace changes. On IHP the single macro clock is gated by the OR of both selects. A gate stands beside its macro's clock pin, at the level of the tree's leaf buffers (section Clocks), so its enable is timed as a gating check against a clock that arrives one leaf buffer earlier than the macro pin. The template port B select, which waits for the reply path's read decision, has the least slack into its gates, +1.82 ns at ss in release 2.2 (run record "Release 2.2").

The template read on the reply path gets half a period on sky130, because the macro drives its read data after the falling edge. The macros have typical timing views only, so their delays are scaled for each corner (section Derates), and the read budget is derived under Sizes and margins.

Ring
----

The register ring carries frames of eight symbols, and each node forwards each symbol two ``ring_clk`` cycles after it arrives. The node whose hop count reaches zero takes the frame, so no node needs an identity. The Foreshore-PXE interface, section Ring, gives the frames, commands and status codes. The node holds one access at a time and passes it to ``pxe_regs`` by a four-phase handshake:

1. The node raises ``request`` with ``request_write``, ``request_address`` and ``request_data``, and holds them while ``request`` is high.
2. The core sees the synchronized request rise, performs the access, places ``response_data`` and raises ``acknowledge``.
3. The node sees the synchronized acknowledge high, takes ``response_data`` and lowers ``request``.
4. The core sees the synchronized request low and lowers ``acknowledge``. The node starts a new request only when the synchronized acknowledge is low.

A READ starts an access and returns PENDING, and a later FETCH returns the data, so reads tolerate any access time. Only these signals cross between the clocks:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Crossing
   * - ``request``
     - ``ring_clk``
     - ``clk``
     - ``u_request_sync`` in ``pxe_regs``
   * - ``request_write``, ``request_address``, ``request_data``
     - ``ring_clk``
     - ``clk``
     - held while ``request`` is high
   * - ``acknowledge``
     - ``clk``
     - ``ring_clk``
     - ``u_acknowledge_sync`` in ``pxe_ring``
   * - ``response_data``
     - ``clk``
     - ``ring_clk``
     - held while ``acknowledge`` is high, and through a core reset
   * - ``core_reset_flag``
     - ``clk``
     - ``ring_clk``
     - ``u_core_reset_sync`` in ``pxe_ring``
   * - ``reset_seen``
     - ``ring_clk``
     - ``clk``
     - ``u_reset_seen_sync`` in ``pxe_regs``

Each synchronizer has two flops. The reset rules of the handshake are these:

- ``core_reset_flag`` is set asynchronously by the core reset and cleared only when ``reset_seen`` returns through its synchronizer. The node therefore sees any core reset, however short, that begins after it has lowered ``reset_seen`` for the one before. A ``reset_seen`` still high from an earlier reset can clear the flag at the first active edge, so a later reset whose flag stays up for less than a ``ring_clk`` cycle can pass unseen. The node is then still answering NOT_READY for the earlier reset, and it accepts accesses only after the core has left both.
- While the node sees the flag, it lowers ``request``, answers WRITE, READ and FETCH with NOT_READY, starts nothing, sets its reset-seen status bit and raises ``reset_seen``. It lowers ``reset_seen`` when it sees the flag low again, and accepts accesses after that.
- After its reset the core ignores ``request`` until it has seen it low, so an access is never performed twice.
- ``response_data`` has no reset. The node's acknowledge synchronizer has no core reset, so it still shows the acknowledge for up to two ring edges after a core reset begins, and a FETCH decided then returns the word that the core read. The request fields have no reset either, and are loaded only while the handshake is closed.
- A ring reset drops the frame in flight but never clears ``request`` or its fields. A raised request completes in the core, and a FETCH with no access open returns IDLE.
- At power-up both resets are asserted, and the node clears ``request`` as soon as it sees the flag.

A 48-bit rule spans two ring words, so rule writes go to staging registers and take effect together on a write of ``RULE_COMMIT``. Value, mask and enable are written at the commit edge, and the reply kind and template address one edge later. A header whose match vector is formed from the old value and mask is then answered with the old action, and the next header uses the new rule whole.

Every access takes the same steps in ``pxe_regs``, whatever its command and address. The edge after the synchronized request rises takes the request fields, and a decode, a settle and a select cycle follow before the access's cycle A, at whose end ``acknowledge`` rises and a read loads ``response_data``. Rule and staging words are read through the matcher within those cycles, with no stage of their own:

.. list-table::
   :header-rows: 1

   * - Edge
     - Rule readback
   * - end of the decode cycle
     - one flag for each word of every rule and of the staging, decoded in the matcher from the address bits [8:0], which reach it with no logic in front of them
   * - end of the settle cycle
     - each of three groups of sources (rules 0 to 6, 7 to 13, and 14 to 19 with the staging) selects its word by an AND-OR of the flags into flops of its own, beside its rules
   * - end of the select cycle
     - the registers unit takes the OR of the three group words, across the die
   * - end of cycle A
     - ``response_data`` takes the word

The matcher selects nothing for other addresses, and the registers unit uses the word only for rule and staging addresses.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Root
     - Sinks
   * - ``clk``
     - 10 ns
     - pin at the south edge, in the middle of the south row's centre gap
     - about 5,600 registers, the 54 register clock gates, and the 16 SRAM port clock gates, each in front of one macro clock pin
   * - ``ring_clk``
     - 40 ns
     - pin at the north edge, in the middle of the north row's centre gap
     - 131 registers of ``pxe_ring`` and the ring side of the synchronizers, in the ring region under the gap

The ``clk`` tree is the project's own, written by the clock tree script (flow/clock_trunk.tcl) from the data flow and the placed sinks (review findings Q1 and U3). The root buffer (sky130_fd_sc_hd__clkbuf_16) stands beside the pin in the south readback channel and drives the trunk up the south centre gap to the hub in the middle of the band. Every register clock then passes four buffers, which are the whole tree:

.. list-table::
   :header-rows: 1

   * - Level
     - Stands
     - Drives
   * - Root
     - beside the ``clk`` pin
     - the trunk wire to the hub and every branch buffer there
   * - Branch
     - at the hub, a little way towards its loads
     - up to 4 taps, or up to 4 register clock gates, within 800 um
   * - Tap
     - at the middle of its loads, in the region of its registers
     - up to 12 leaf buffers and SRAM clock gates within 600 um
   * - Leaf
     - at the middle of its registers
     - up to 16 registers within 100 um

The sinks of a tap are found by region (section Regions): registers outside the fences and the SRAM clock gates join the nearest region that holds registers. The leaves and taps are formed by halving the box of a region's sinks at the median along its longer side until each part meets its count and size. A register clock gate is moved to the middle of its registers, with a buffer beside it that drives their leaves, so a gated register passes root, branch, clock gate, buffer and leaf. An SRAM clock gate stands beside its macro's clock pin and is a load of a tap, where a leaf buffer would be, so the macro pins arrive with the register pins of their tap. A separate macro tree would move the macros' clocks away from their read flops, and that skew comes out of the half-period template read. The script sizes every buffer to the smallest clock buffer (clkbuf_4, clkbuf_8 or clkbuf_16) that holds its slew at ss to 0.3 ns, a leaf to 0.2 ns, since routing adds to a leaf's estimate and its slew is the register pins', which sign-off holds to 150 ps at tt. The tree builder draws only the ``ring_clk`` tree, with leaf clusters of at most 16 sinks within 100 um and the same slew aim. The nets of the root, the branches, the taps and the gate buffers are routed on met3 and met4 with double spacing.

The branches reach their sinks at different times, the gated ones latest, so the balancing script (flow/clock_balance.tcl) puts chains of delay cells (sky130_fd_sc_hd__clkdlybuf4s25_1, clkdlybuf4s15_1 and clkbuf_2, none longer than 0.6 ns) in front of each early tap and register clock gate until the middle of its sinks' arrivals at ss is nearest to that of the latest. An SRAM clock gate moves with its tap and is not balanced on its own. On the global routes, and once more on the first extraction of the routed tree, the cells of each chain are sized again, without new cells, since the long wires come out different from their estimate. The 70 clock gates are timed as gating checks. Synthesis leaves them at sky130_fd_sc_hd__sdlclkp_1, and the clock tree stage resizes them to sky130_fd_sc_hd__sdlclkp_4 before the tree is built.

The insertion delay is set by the number of levels and by the wires that the root and the branches drive across the band. Release 2.1's tree had seven levels (root, branch, tap, three builder levels and the leaf) and 3.271 ns of mean insertion delay at ss. The tree of release 2.2 has four levels for an ungated register and five for a gated one, and the gated branches set the delay that the others are balanced to. The aim of 2.5 ns is not reached, with 3.114 ns of mean insertion delay at ss: the root stage takes about 0.65 ns, since the hub net carries the trunk and 33 branch buffers, a branch with its wire 0.7 ns, and a gate, its buffer and the leaf about 1.5 ns. The run record "Release 2.2" gives the figures at ss, tt and ff and the attempts on the way.

Skew
^^^^

The plan bounded the tree's skew at 0.15 ns. The bound that the design needs follows from the paths that skew eats into, all at ss_100C_1v60 and at the 10 ns period:

- Port budgets count from the mean clock arrival at the port registers, and a port register may lie 2% of the period from that mean before its budget no longer holds. That is 0.20 ns at 10 ns, against 0.25 ns at 12.5 ns. The trigger ports, which keep about 2 ns for their buffer and wire, can least absorb more.
- The half-period template read leaves 2.89 ns for skew between a macro's clock pin and its read flops, duty cycle error and wire (section Sizes and margins). A macro pin and its flops within 0.5 ns of each other leave 2.39 ns of that.
- A register-to-register stage is timed with the propagated clocks, so its skew is part of the sign-off setup and hold slack, together with the derates of the launch and capture clock paths below their common point. A stage leaves 8.04 ns for logic and wire, and the 5 ns of logic for which the RTL is pipelined, with its 5% derate, leaves 2.79 ns for wire and repair. A skew of 0.5 ns takes less than a fifth of that.

The tree is therefore held to 0.5 ns of skew over all ``clk`` registers and macro clock pins at ss, as at 12.5 ns, with every port register within 0.20 ns of the port registers' mean. The port bound is tighter than the 0.25 ns of releases 1.0 to 1.2. On the layout of release 1.0 the tree builder, with its timing-driven balancing, came to between 0.26 and 0.41 ns of estimated skew at placement over ten sets of options, and none reached 0.15 ns. That routed tree had 0.362 ns over the registers and 0.381 ns with the macro clock pins, and its port registers lay within 0.235 ns of their mean (run record "Closure on the starting-utilization outline"). It would meet the 0.5 ns bound but not the port bound of 0.20 ns, so the port registers of release 2.0 must lie closer to their mean. The project's clock report gives skew and insertion delay at ss and ff in both modes.

Constraints
-----------

The constraints hold one SDC for each mode, arranged by clock and interface. The periods, uncertainties, port budgets, driver and load below are locked limits of the specification. The crossing bound and the macro derates follow from the design, and their reasons are given here.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case analysis
   * - ``func``
     - 10 ns
     - 40 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

.. list-table:: Clock uncertainty, both modes
   :header-rows: 1

   * - Clock
     - Setup
     - Hold
   * - ``clk``
     - 0.38 ns
     - 0.05 ns
   * - ``ring_clk``
     - 1.2 ns
     - 0.05 ns

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input delay, min and max
     - Output delay, min and max
   * - ``rx_valid``, ``rx_k``, ``rx_data``
     - ``clk``
     - ``func``, ``shift``
     - 0 and 5.6 ns
     -
   * - ``tx_valid``, ``tx_k``, ``tx_data``
     - ``clk``
     - ``func``, ``shift``
     -
     - 0 and 5.0 ns
   * - ``trig_in``
     - ``clk``
     - ``func``, ``shift``
     - 0 and 6.8 ns
     -
   * - ``trig_out``
     - ``clk``
     - ``func``, ``shift``
     -
     - 0 and 6.8 ns
   * - ``ring_in_data``, ``ring_in_frame``
     - ``ring_clk``
     - ``func``, ``shift``
     - 0 and 20 ns
     -
   * - ``ring_out_data``, ``ring_out_frame``
     - ``ring_clk``
     - ``func``, ``shift``
     -
     - 0 and 20 ns
   * - ``scan_in[6:0]``
     - ``clk``
     - ``shift``
     - 0 and 20 ns
     -
   * - ``scan_in[6:0]``
     - ``clk``
     - ``func``
     - 0 and 5.0 ns
     -
   * - ``scan_in[7]``
     - ``ring_clk``
     - ``func``, ``shift``
     - 0 and 20 ns
     -
   * - ``scan_out[6:0]``
     - ``clk``
     - ``shift``
     -
     - 0 and 20 ns
   * - ``scan_out[6:0]``
     - ``clk``
     - ``func``
     -
     - 0 and 5.0 ns
   * - ``scan_out[7]``
     - ``ring_clk``
     - ``func``, ``shift``
     -
     - 0 and 20 ns

Budgets count from the mean clock arrival at the port registers, so the clock tree's insertion delay is not part of them. Each input, clocks included, is driven by sky130_fd_sc_hd__buf_4, and each output drives 10 fF. Each port has a register at its pin and no logic between pin and register. On the west and east edges the port registers stand beside their pins. The pins on the north and south edges stand in the centre gaps, about 470 um from the nearest row of the band. Their buffered wires fit the 20 ns ring budgets with about 18 ns to spare. The 6.8 ns trigger budgets leave about 2 ns for the port buffer and the wire at 10 ns, against several nanoseconds at 80 MHz, so the trigger wires are the tightest port paths of the block (section Sizes and margins).

Each scan port gets half of its chain's period in every mode. Chains 0 to 6 therefore have 20 ns in ``shift`` and 5.0 ns in ``func``, half the 10 ns period, and chain 7 keeps 20 ns on ``ring_clk`` in both. The ``shift`` budgets are the locked limits. The ``func`` budgets follow from the period and keep the scan ports timed against their registers at the pins in the functional mode as well.

Paths between ``clk`` and ``ring_clk`` run only through the synchronizers and the held fields listed under Ring. Each is bounded by ``set_max_delay -ignore_clock_latency`` to one functional core period, 10 ns, and has no hold check (``set_false_path -hold``). The bound is the same in ``shift``, where ``clk`` runs at 40 ns, because the same wires serve both modes and the functional period is the tighter case.

The bound keeps each held field settled before the receiving side reads it. A field is loaded no later than its control and held while the control is high. The first flop of a synchronizer takes the control at the first edge of its clock after the control arrives, and the second flop at the next edge. With the ring period at four core periods, a synchronized request is therefore seen two core edges after it arrives, up to 20 ns later, and a synchronized acknowledge two ring edges after it arrives, up to 80 ns later. The receiving side registers the fields one edge later still, more than 20 ns after the request arrived in the core and more than 80 ns after the acknowledge arrived in the ring. A field path held to 10 ns, the setup of its register included, is thus settled with more than 10 ns to spare in the core and more than 70 ns in the ring, which also covers the difference between the two trees' insertion delays that the bound ignores. The path from the first to the second flop of a synchronizer is an ordinary timed path between neighbouring flops, so the first flop has nearly the whole period of its own clock to resolve, about 8 ns in the core and about 37 ns in the ring.

``rst_n`` and ``ring_rst_n`` are asynchronous inputs and are bounded to 10 ns in the same way. In ``func`` they reach only the clears of their reset synchronizers, and in ``shift``, with ``test_mode`` at 1, they reach the registers directly. The release of each synchronized reset is timed by the recovery and removal checks of the registers it reaches.

Derates
^^^^^^^

From placement on, the flow's stages and the sign-off timing apply on-chip variation derates of 5%, early and late, on cells and nets (``set_timing_derate -early 0.95 -late 1.05``). They are applied as in the reference article "On-chip variation and derates", sections "The Derate" and "Which Is Used Where".

The SRAM macros have a typical view only. Their delays, setup times and hold times are therefore scaled at each corner by the ratio of comparable sky130 cells to their typical figures, with 10% for the typical view and the 5% variation on top. The comparable cells are flip-flops and buffers (sky130_fd_sc_hd__dfxtp_1, dfxtp_4, dfrtp_1, buf_2 and buf_4), taken at a slew of 0.1 ns and a load of 5 fF, since the macro's read path is a clocked path from its clock pin through its own drivers. The script scripts/sram_corner_ratio.tcl reads their delays from the kit's Liberty tables and prints the factors. At ss_100C_1v60 their delays are 1.63 to 2.00 times those at tt_025C_1v80, and at ff_n40C_1v95 0.64 to 0.73 times. The late factor is the largest ratio times 1.10 x 1.05 and the early factor the smallest ratio times 0.90 x 0.95. Neither may favour the macro over its typical view, so the late factor is at least 1.155 and the early factor at most 0.855:

.. list-table:: Macro derates (estimate)
   :header-rows: 1

   * - Corner
     - Late
     - Early
   * - ss_100C_1v60
     - 2.307 (1.997 x 1.155)
     - 0.855
   * - tt_025C_1v80
     - 1.155
     - 0.855
   * - ff_n40C_1v95
     - 1.155
     - 0.544 (0.637 x 0.855)

The factors are set with ``set_timing_derate -cell_delay`` on the macro's library cell at each corner. A derate on the library cell replaces the global one for its instances, which is why the 5% is included in the factors, and the nets to and from the macros keep the global 5%. Library setup and hold times are not scaled by plain derates (reference article "On-chip variation and derates", section "The Derate"), so the macro's setup times are scaled by the late factor with ``set_timing_derate -cell_check -late``.

The hold times are handled as clock uncertainty instead. Every hold time of the macro's view is -0.056 ns, and scaled by the early factor it would come closer to zero, so data would have to stay at a macro pin longer after the clock. That margin is the view's largest hold-time magnitude times one less the early factor:

.. list-table:: Macro hold margin
   :header-rows: 1

   * - Corner
     - Early factor
     - Margin
     - Hold uncertainty at the macro clock pins
   * - ss_100C_1v60, tt_025C_1v80
     - 0.855
     - 0.056 x (1 - 0.855) = 8.1 ps
     - 50 + 8.1 = 58.1 ps
   * - ff_n40C_1v95
     - 0.544
     - 0.056 x (1 - 0.544) = 25.5 ps
     - 50 + 25.5 = 75.5 ps

The sum with the clock's 50 ps is set by ``set_clock_uncertainty -hold`` on every connected clock pin of the eight macros (``clk0`` and ``clk1``, sixteen pins, all on ``clk``), which the constraints find by query. A session without a sign-off corner takes the ff figure. This form is used because the sign-off command's constraint check takes any early check factor below 1 as easing the check, which holds only for positive hold times, while the uncertainty is read for what it is. A figure set on a pin replaces the clock's there for both checks, so a pin that is given a hold figure must be given a setup figure as well. ``clk``'s 0.38 ns is restated from ``clk`` to ``clk`` (``set_clock_uncertainty -setup -from clk -to clk``), which the timer applies ahead of a pin's figure, so every setup path into the macros takes 0.38 ns. No path from ``ring_clk`` or from a port reaches a macro input. The sign-off configuration reads constraints/macro_clock_pins.sdc after each mode's constraints, and it sets ``set_clock_uncertainty -setup`` of 1.2 ns on the same sixteen pins. That is ``ring_clk``'s figure, the larger of the two, because the constraint check reads a pin's setup figure against the limit of every clock. The timer applies it to no path, since only ``clk`` reaches the pins. The flow and the hand-off views read the locked mode files alone, so their constraints give these pins the hold figure alone. ``make check-macro-hold`` times every macro input of the synthesized netlist in both modes at the three corners, reading the same files as sign-off, and fails unless each macro clock pin carries both a setup and a hold figure and takes at least the margin above on hold and 0.38 ns on setup. Its fault cases use a view whose hold time is -0.2 ns, constraints that lack both the ``clk``-to-``clk`` line and the pin setup figure, and constraints that lack only the pin setup figure. Releases 1.0 to 1.2 left the hold times at their typical figures, which kept their hold checks at the macro pins optimistic by these margins. Every figure that rests on these factors is an estimate.

Resets
------

Each domain has a reset port, active low and asserted asynchronously, which is released through a ``pxe_reset_sync`` clocked in that domain (``u_core_reset`` for ``clk``, ``u_ring_reset`` for ``ring_clk``). The Foreshore-PXE interface, section Resets, gives the outcome of each reset and the first edge after its release.

A reset of the core alone clears the engine. ``tx_valid`` is low, receive words and trigger inputs are ignored, the sequencer and capture stop, rules are disabled and the counters, timestamp and sequence numbers are 0. The memories keep their contents. The ring node keeps forwarding frames and answers accesses with NOT_READY, so no port accepts a transfer while the logic behind it is in reset.

A reset of the ring alone drops the frame in flight, holds ``ring_out_frame`` low and takes nothing. The engine runs on, and a request already raised completes in the core.

The synchronized core reset reaches 3,923 registers through a buffer tree, counted as the reset pins on its nets in the routed netlist of the response register change, and its release is timed within one period as a recovery check. In ``test_mode`` the reset synchronizers pass the reset ports straight through, so the tester controls the resets during scan.

Scan
----

Full scan has eight chains, and no chain mixes the clocks:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
   * - 0 to 6
     - ``clk``
     - core registers, 798 a chain
   * - 7
     - ``ring_clk``
     - ring registers, 131

Flops are swapped for scan flops after the floorplan and stitched by location after a first global placement. No chain ends on a synchronizer's first stage. The clock gates' test enable is ``scan_en``, so every gated branch shifts. The reset synchronizers are bypassed in ``test_mode``. The scan ports stand in the RTL from the start, with ``scan_out`` tied low until the chains are stitched. In ``shift`` both clocks run at 40 ns, so loading a core chain of 798 flops takes 31.9 us.

Floorplan
---------

Outline
^^^^^^^

The starting utilization is counted as the floorplan command counts it: the area of the cells in the netlist as it enters the floorplan, the eight macros included and the flops not yet swapped for scan flops, over the core area. Taps, scan flops, repair buffers and the clock tree come on top. It is 46% at an aspect ratio of 1.6:1, with the long side east-west.

Release 2.0 keeps the core and die coordinates of release 1.2, with its pin positions and macro placement, so the chip takes the new abstract without a floorplan change. The floorplan therefore takes release 1.2's core coordinates instead of sizing the core from the netlist. The core is 2,959.64 x 1,846.88 um (5,466,100 um2, aspect 1.603), and the die 2,980.13 x 1,870.08 um, or 5,573,082 um2 against the specification's limit of 5,660,000 um2. The starting utilization must stay within 45.5% to 46.5% of that core, which holds the netlist between 2,487,076 and 2,541,736 um2, macros included. The first synthesis at 10 ns holds 21,626 cells in 2,519,161.9 um2 with the macros, 46.09% of the core, as at 80 MHz. The restructured stages may therefore add up to 22,574 um2 of cells before the starting utilization passes 46.5%. The floorplan script prints these figures, and the project's floorplan check holds the starting utilization to that range and the aspect within 1.58 to 1.62.

Release 1.0 sized the core from its frozen netlist of synthesis at 80 MHz, 21,552 cells and the eight macros in 2,519,181 um2, of which the macros take 2,276,308 um2, which gave the core above at 46.09%. The floorplan command asked for margins of 10 um and snapped the core to the site and row grid, which left 10.25 um at the west and east edges, 10.88 um at the south and 12.32 um at the north, and release 2.0 keeps these margins with the core. The aspect ratio is that of the core.

The first plan counted the standard cells alone against the core less the macros. At 46% that outline is about 2,169 x 1,356 um, in which the macro stack leaves 26 um channels, and the larger planned core of 2,282 x 1,426 um already overflowed at global routing by 65,887 tracks, with 829 nets crossing the middle macro column (run record "First routes"). The widened core of the first layouts, 2,598 x 1,624 um, measured 15.7% by that count. Both earlier outlines stand in the run records.

Macros
^^^^^^

Each macro has port A on its lower long edge (data, mask, two address bits) and its left short edge (address, ``csb0``, ``web0``, ``clk0``). Port B is on its upper long edge (data, ``clk1``, two address bits), its right short edge and two address bits of the lower edge. Both long edges therefore need a channel, and no long edge can lie flush with the core edge.

The core is wide enough for four macros a row (4 x 683.1 = 2,732.4 um of 2,959.6 um), so the macros stand in a north row and a south row of four, and the band between the rows holds all the logic with no macro in it. The north row is R0, so port A on its lower edge faces the band and port B faces the north readback channel. The south row is MX, so port A faces the band from above and port B faces the south readback channel. Port B serves only the readback of the registers unit.

.. list-table:: Macro placement (lower left corners in die coordinates, run record "Closure on the starting-utilization outline")
   :header-rows: 1

   * - Name
     - Instance
     - Orientation
     - x (um)
     - y (um)
   * - cap0
     - ``u_capture_lo_ram.u_macro_lo``
     - R0
     - 33.58
     - 1,385.16
   * - cap1
     - ``u_capture_lo_ram.u_macro_hi``
     - R0
     - 776.94
     - 1,385.16
   * - tmpl0
     - ``u_template_ram.u_macro_lo``
     - R0
     - 1,519.84
     - 1,385.16
   * - tmpl1
     - ``u_template_ram.u_macro_hi``
     - R0
     - 2,263.20
     - 1,385.16
   * - cap2
     - ``u_capture_hi_ram.u_macro_lo``
     - MX
     - 33.58
     - 67.26
   * - cap3
     - ``u_capture_hi_ram.u_macro_hi``
     - MX
     - 776.94
     - 67.26
   * - scr0
     - ``u_script_ram.u_macro_lo``
     - MX
     - 1,519.84
     - 67.26
   * - scr1
     - ``u_script_ram.u_macro_hi``
     - MX
     - 2,263.20
     - 67.26

Release 2.0 places the macros at these coordinates, as every release since 1.0 has. The macros of a row stand 60 um apart, and the rest of the width is left at the row ends. Placed on the site grid, the gaps come out at 59.80 to 60.26 um and the row ends at 23.46 um. Each macro's upper edge is placed 0.8 um above a multiple of 6.9 um, which the first layouts found to be where the router reaches the pins on the long edges in both orientations, so the readback channels come out at 56.38 um (south) and 56.06 um (north) and the band at 901.36 um. Every row in a channel, gap or row end is at least 14 um long or tall, so it gets taps.

The data flow sets the columns. The receive words enter at the west edge, and the capture unit writes both halves of an entry at once, so the capture macros take the two western columns of both rows (the low half north, the high half south). The transmit side takes the two eastern columns: the templates north, under which the transmit builder reads them in half a period, and the script south, beside the sequencer. The rule hits, the reply requests and the capture data then run from west to east through the band, and no west-east net has to pass a macro.

Three rows, as in the first plan, would also fit the new outline, with strips of about 242 um above and below a middle row and 56 um channels. That places a macro pair in the middle of the band and makes every west-east net pass it through the two strips and the two channels, 597 um of passage in all, against the 901 um of band alone that two rows leave free. It also splits the logic on both sides of the pair. Two rows were chosen.

Passages
^^^^^^^^

The SRAM views block met1, met2 and nearly all of met3, and no signal needs to cross a macro in two rows. The router's tracks in each passage, before its 20% reserve, are given below, with all of met1. The cells' pins and rails take about half of met1 where cells stand, which matters only in the band.

.. list-table:: Passages and their traffic
   :header-rows: 1

   * - Passage
     - Size (um)
     - Tracks
     - Traffic
   * - Band, west to east
     - 901 high
     - 2,651 met1, 1,325 met3
     - the 829 nets that crossed the middle column in run record "First routes", the rest of the logic
   * - Gap between two macros of a row
     - 60 wide
     - 130 met2, about 60 met4 between straps
     - the short-edge pins of both macros (about 20) and the port B data and addresses that turn into the band (up to 70)
   * - South centre gap
     - 60 wide
     - as above
     - as above, with the 26 south ports and the ``clk`` trunk
   * - North centre gap
     - 60 wide
     - as above
     - as above, with the 22 north ports and the ``ring_clk`` trunk
   * - Row end
     - 23.6 wide
     - 51 met2, about 20 met4
     - the short-edge pins of one macro (about 10)
   * - Readback channel
     - 56 high
     - 165 met1, 82 met3
     - port B data and addresses of two neighbouring macros on their way to a gap (up to 70)

Regions
^^^^^^^

Logic is placed by region, and no region exceeds 65% at global placement. The regions are fences in the band during placement only: the clock tree stage removes them, so that tree and repair buffers are placed next to their sinks. Soft placement blockages over the readback channels, the gaps and the row ends keep global placement out of them, and the legalizer and the repair steps may still use them. The registers unit, with its clock gates and their branches, has one compact region in the middle of the band, and the ring node a region under the north centre gap, where the ring pins are.

.. list-table:: Regions at global placement (run record "Closure on the starting-utilization outline")
   :header-rows: 1

   * - Region
     - Box
     - Logic
     - Rows (um2)
     - Cells (um2)
     - Density
   * - Receive
     - west core edge to the second column, the whole band
     - receive unit, matcher
     - 671,527
     - 170,577
     - 25.4%
   * - Capture
     - second column to 150 um west of the centre, the whole band
     - capture unit
     - 492,315
     - 35,291
     - 7.2%
   * - Registers
     - 300 x 300 um at the centre of the band
     - ``pxe_regs``
     - 88,486
     - 23,609
     - 26.7%
   * - Ring
     - 200 x 110 um under the north centre gap
     - ``pxe_ring``
     - 20,708
     - 5,401
     - 26.1%
   * - Transmit
     - 150 um east of the centre to the east core edge, north half of the band
     - transmit builder
     - 581,749
     - 32,113
     - 5.5%
   * - Sequencer
     - 150 um east of the centre to the east core edge, south half of the band
     - sequencer
     - 582,093
     - 10,750
     - 1.8%

Cells of no unit (the trigger logic, the reset synchronizers and the top level's glue) are placed freely. The matcher's 20 rule clock gates belong to the matcher and stand in the receive region; the registers region holds the registers unit's own gate and staging registers. The capture unit writes the western capture macros (cap0 and cap2) across the receive region, and the transmit and sequencer regions begin 110 um east of the templates' and the script's west edges; the routed timing of these paths is given in the run record. The placement density is 0.45: the descrambler's XOR trees and the rule compare logic have more pins a cell than the rest of the design, and at 0.6 their gcells passed the router's adjusted capacity.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Position
   * - West
     - ``rx_valid``, ``rx_k``, ``rx_data``
     - 73
     - along the band, in lane order
   * - East
     - ``tx_valid``, ``tx_k``, ``tx_data``
     - 73
     - along the band, in lane order
   * - North
     - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``, ``ring_clk``, ``ring_rst_n``, ``scan_in[7]``, ``scan_out[7]``
     - 22
     - over the north row's centre gap
   * - South
     - ``clk``, ``rst_n``, ``trig_in``, ``trig_out``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - 26
     - over the south row's centre gap

The pin positions are those of release 1.2, which release 2.0 keeps. The clocks and resets stand in the middle of their gap, 4 um apart. The ring chain's scan pins stand with the ring pins, beside the ring registers that the chain holds. Pins on the west and east edges are on met3, and those on the north and south edges on met2. Signals use met1 to met4, and met5 carries only the power grid.

Power
-----

The block's power is sign-off's figure for the sustained traffic of the workload at the signed-off period of 10 ns, at the typical corner with typical extraction, with 6 mW counted for each of the eight macros as the requirements state for the IR drop. The workload prints the window of its stream (``FIGURE stream_start_ns`` and ``FIGURE stream_end_ns``), and sign-off counts the activity inside it alone. The limits of the 100 MHz grade hold the power to 80 mW at most. ``make power-classes`` sums sign-off's per-instance table by the classes of its power check and by unit, reads each macro port's selected share and each clock gate's rate from the window's activity, and lists the window's traffic from a probe run of the workload on the routed netlist, which also counts each gate's openings over the whole run. Releases up to 2.3 took the average over the whole workload run.

Budget
^^^^^^

Release 2.1 took 115.16 mW (run record "Release 2.1", layout of 2fa7439):

.. list-table:: Power of release 2.1 by class (mW)
   :header-rows: 1

   * - Class
     - Power
     - Made of
   * - SRAM count
     - 48.00
     - 6 mW for each of the eight macros, added by sign-off
   * - SRAM view
     - 44.33
     - 44.19 at the 16 clock pins (13.81 pJ for each rising and falling edge, in every cycle), 0.14 leakage
   * - Clock tree
     - 9.73
     - clock buffers, delay cells and the 48 clock gates
   * - Registers
     - 9.95
     - 9.13 at the clock pins of the 2,090 registers on the ungated clock, 0.01 for the 3,496 behind the clock gates
   * - Other logic
     - 3.14
     - the rest of the standard cells
   * - Total
     - 115.16
     -

The SRAM view charges an edge at a clock pin whether the port is selected or not, so only a stopped clock saves it. The workload selects the ports in these shares of its cycles:

.. list-table:: Selected share of each macro port on the sustained workload (release 2.1)
   :header-rows: 1

   * - Memory
     - Port A
     - Port B
   * - Templates
     - 3.42%
     - 0.010%
   * - Capture, both halves
     - 0.124%
     - 0.124%
   * - Scripts
     - 0.054%
     - never

A clock pin that runs in every cycle costs 2 x 13.81 pJ x 100 MHz = 2.762 mW. Gated by its port's select (section Memories), the 16 pins take 2.762 mW x 2 x (3.42 + 0.010 + 4 x 0.124 + 0.054)% = 0.22 mW, and the 16 clock gates about 0.05 mW, so gating the SRAM clocks was expected to bring the block from 115.16 to about 71.2 mW. Gating the clocks of the six register groups that load only under one rarely asserted enable (``pxe_rx_header``'s header, first-half and command registers, and the readback registers of ``pxe_seq`` and ``pxe_tx``, 416 flops) was expected to save their 1.64 mW of clock-pin power and about 1 mW more in the leaf buffers that fed them. The clock tree of release 2.2 (section Clocks) has fewer levels but more leaves, and was not expected to change the clock network's power by more than about 1 mW either way.

Release 2.2 measures 68.81 mW (run record "Release 2.2"). The SRAM clock pins take 0.22 mW, as derived. The registers fell by 1.60 mW and the clock tree, which lost the leaves of the newly gated groups and gained 16 gates and the leaves of the new structure, by 0.38 mW:

.. list-table:: Power of release 2.2 by class (mW)
   :header-rows: 1

   * - Class
     - Release 2.1
     - Release 2.2
   * - SRAM count
     - 48.00
     - 48.00
   * - SRAM view
     - 44.33
     - 0.37
   * - Clock tree
     - 9.73
     - 9.35
   * - Registers
     - 9.95
     - 8.35
   * - Other logic
     - 3.14
     - 2.74
   * - Total
     - 115.16
     - 68.81

The workload of release 2.3 streams 80 data packets instead of 24, reads a script word back beside each template word during the stream, and loads the whole rule table and clears every counter before it, so that every memory port and every one of the 70 clock gates opens. On the same layout it measures 68.90 mW (run record "Release 2.3"):

.. list-table:: Power by class and selected shares on the sustained workload of release 2.3
   :header-rows: 1

   * - Class
     - Power (mW)
     - Memory
     - Port A
     - Port B
   * - SRAM count
     - 48.00
     - Templates
     - 4.04%
     - 0.0053%
   * - SRAM view
     - 0.41
     - Capture, both halves
     - 0.151%
     - 0.151%
   * - Clock tree
     - 9.35
     - Scripts
     - 0.062%
     - 0.0053%
   * - Registers
     - 8.36
     -
     -
     -
   * - Other logic
     - 2.79
     -
     -
     -
   * - Total
     - 68.90
     -
     -
     -

The readback ports run at the same share, as the workload reads one template word and one script word in each round. The stream is 4.6% of the workload's 265,000 cycles at 10 ns, and setup and the readback of the capture memory take the rest.

Sustained traffic
^^^^^^^^^^^^^^^^^

The stream window opens at the core edge that puts the script's first packet on the transmit bus and closes at the edge after the last packet on either bus or the end of the stream's last ring access, whichever comes later. It holds both directions at full rate with their replies, the 80 scripted data packets, capture and the ring readback during the stream, and nothing of setup or of the capture readback. The fetch of the start write's outcome overlaps its first cycles. At 10 ns it runs from 404,125 to 520,235 ns, 11,611 cycles, of which the last 611 hold only the stream's last ring access (run record "Power on sustained traffic"):

.. list-table:: Traffic in the stream window at 10 ns
   :header-rows: 1

   * - Figure
     - Window
   * - Cycles with ``rx_valid``, and with a word of the partner's stream
     - 100%, 94.0%
   * - Cycles with ``tx_valid``, and with a word of a packet
     - 100%, 93.7%
   * - Replies (link commands among them), scripted data packets
     - 160 (80), 80
   * - Capture entries written
     - 400
   * - Ring accesses (writes, reads), fetches
     - 56 (14, 42), 132

On the layout of release 2.2 the window takes 81.25 mW, over the limit of 80 mW, where the whole run of release 2.3 took 68.90 mW:

.. list-table:: Power by class in the stream window against the whole run (mW)
   :header-rows: 1

   * - Class
     - Whole run (release 2.3)
     - Stream window
   * - SRAM count
     - 48.00
     - 48.00
   * - SRAM view
     - 0.41
     - 5.72
   * - Clock tree
     - 9.35
     - 9.40
   * - Registers
     - 8.36
     - 9.39
   * - Other logic
     - 2.79
     - 8.75
   * - Total
     - 68.90
     - 81.25

The macro ports are selected in these shares of the window's cycles: templates A 90.91% and B 0.12%, capture A 3.45% and B never, scripts A 1.36% and B 0.12%. Template port A reads a new word in every payload cycle, and its two clock pins take 5.15 mW. The other logic rises most in the receive and transmit units and in the repeaters of the buses that cross the block, whose scrambled words toggle about half their bits in every cycle. The clock tree runs in every cycle whatever the traffic, and its power hardly moves.

A busier workload adds 5.52 mW for each memory port (two clock pins) that is selected in every cycle, so the block takes 5.52 mW x (s - s\ :sub:`0`) more, where s is the sum of the eight ports' selected shares and s\ :sub:`0` = 0.994 that of the stream window. With every port selected in every cycle it takes about 120 mW. The 80 mW limit is already exceeded at s\ :sub:`0`. The gated register groups add their clock-pin power in the cycles that load them, at most about 2.6 mW.

Power grid
----------

The grid has met1 rails along the cell rows, vertical met4 straps over the standard cell area and horizontal met5 straps across the whole core, the straps 1.6 um wide. Each net has a strap every 27.2 um on both layers, the first 6.8 um (``VGND``) and 20.4 um (``VPWR``) from the core edge. The sign-off grid check finds no rail piece without a connection, the row ends included (run record "Closure on the starting-utilization outline"). The macros join the met5 straps through their met4 rings (``vccd1``, ``vssd1``). The block's supply pins are the 68 met5 straps of each net.

met5 is the kit's top metal, so the chip cannot reach a strap from above. The chip's own met5 straps continue the block's at its west and east outline, and the sign-off IR check feeds each strap at its two ends and nowhere else, 136 points a net. The feed points are written into the sign-off configuration from the routed DEF, and a check of the project's own holds them to the straps.

Static IR drop is limited to 3% of the supply on each rail, 54 mV at 1.8 V at the typical corner, counting 6 mW for each of the eight macros together with the power of the sustained workload. In a hierarchy this limit is shared between the levels, because their drops add. This block is one flat level and takes all of it, from the strap ends at its outline; the chip's grid up to the outline has a budget of its own. The measured drop is given in the run record.

Spare cells
-----------

The base layers carry spare gates and flops, so that a logic fix found after the masks are made can be done in metal alone. The spares stand in islands over the logic band, in the readback channels and in the gaps between the macros. Every island holds every spare type, and every logic cell of the routed layout lies within 250 um (Manhattan) of the centre of an island. A logic cell here is any standard cell but taps, fill, decap cells, antenna diodes and the spares themselves. The centre of an island is the mean of its cells' centres. An island is placed as three rows about 25 um wide, and legalization spreads the most crowded islands over up to 60 um.

.. list-table:: Spare types, one of each in every island
   :header-rows: 1

   * - Type
     - Kit cell
     - Fix that it serves
   * - ``inv``
     - sky130_fd_sc_hd__inv_2
     - an inverted condition or enable, a polarity fix
   * - ``nand2``
     - sky130_fd_sc_hd__nand2_2
     - a term added to a control path (with ``inv``, an AND)
   * - ``aoi21``
     - sky130_fd_sc_hd__a21oi_2
     - a qualified term added to a condition, or a NOR2 with A1 tied high
   * - ``oai21``
     - sky130_fd_sc_hd__o21ai_2
     - a term taken from an AND of conditions, or an enable with an override
   * - ``mux2``
     - sky130_fd_sc_hd__mux2_2
     - a choice between the old and the new condition, or a register bit with a hold (its output fed back)
   * - ``xor2``
     - sky130_fd_sc_hd__xor2_2
     - a compare bit, a parity or CRC term, a polarity set by a register
   * - ``buf``
     - sky130_fd_sc_hd__buf_4
     - a slew buffer, a long net split or a short hold delay
   * - ``dff``
     - sky130_fd_sc_hd__dfrtp_2
     - a register bit, with the asynchronous reset of the design's own registers
   * - ``tie``
     - sky130_fd_sc_hd__conb_1
     - the constant on every input of the island's spares, and a high or low input for a fix

The mix has no NOR2 of its own, because an AOI21 with A1 on the tie cell's HI output is one, and the island count that the reach needs leaves room for eight types within the spare count. The drive of 2 (4 for the buffer) lets a spare drive a few loads across its reach without a second buffer. A hold fix of more than one buffer's delay chains the island's ``buf``, ``mux2`` and ``xor2`` (each with its other inputs tied), since the mix holds no delay cell. The flop is a plain flop with reset, like the registers it stands beside, and not a scan flop: a metal-only change cannot stitch a new scan chain, so a bit added from a spare flop stays out of scan, and the integration notes say so.

The spare count is held to 2% of the synthesized standard cells, with the tie cells counted apart, and within 400 to 450. The synthesis at 10 ns gives 21,626 cells, eight of them the macros, which is 74 more than at 80 MHz. Its 2% are therefore 432 gates and flops, one more than the 431 of release 1.1. The layout holds 428 spares in 51 islands, as release 1.1 did, since the lattice is that of the same outline and a fifth island with a second set would make 433 (run record "Base layers at 10 ns"). The reach sets the number of islands, and what the 2% leaves over goes to the density of the logic. The islands are laid out for a reach of 245 um, which leaves 5 um for the moves of legalization and repair:

- The band between the macro rows, 901.36 um tall, has five rows of islands 225.34 um apart, the outer rows at the band's edges. Alternate rows are offset by half a pitch. Between two rows the farthest point lies (pitch / 2 + spacing) / 2 from an island, so the pitch is 493.27 um, six intervals from the core's west edge to its east edge.
- Each readback channel has a row of islands along its middle, at the pitch that reaches the macros' port B pins on the far side of the channel, 433.6 um, with an island at the centre, where the clock and reset pins stand. The channels hold the repeaters of the readback buses, which run along the core edge between the macros' port B pins and the registers unit, and a hold or slew fix there needs a buffer within reach.
- Each gap between two macros of a row has an island at its middle. The gaps hold the buffers of the nets that join the band to the channels, about 200 um from both, which no band or channel island reaches.
- An island whose reach holds no logic cell, macro pin or port that another island does not reach is dropped. This drops the islands of the two centre gaps, whose cells the band and channel islands at the centre line reach.
- The islands with the most logic cell area within their reach get a second ``inv``, ``nand2``, ``aoi21``, ``buf`` and ``dff``, as long as the spares stay within 2% of the synthesized cells. These lie over the receive, matcher and capture logic in the west, the densest part of the band.

Spares are created after the last global placement and before detailed placement, so that legalization seats them among the logic. Every input of an island's spares, the flop's clock, data and reset included, is tied to the LO output of the island's tie cell. The flops are therefore held in reset, off the clock tree and out of the scan chains. Outputs are left open. Every spare, the tie cells and the tie nets are kept from repair and resizing (dont_touch). The flops need it too, since repair after the tree otherwise sizes them down. A dont_touch flop on a clock net stops the tree builder, but a spare flop's clock pin is on its tie net, which the tree builder never reaches.

The names let an ECO script find the spares by island and type. A spare is ``spare_iNN_TYPE_K`` (island ``NN`` from 00, ``TYPE`` from the table, ``K`` from 0), the tie cell is ``spare_iNN_tie_0`` and its net ``spare_iNN_low``. Islands are numbered from south to north and then from west to east. The spares stay out of the starting utilization, which counts the netlist as it enters the floorplan, as the taps do.

A check of the project's own reads the routed DEF and the routed netlist. It checks the count and the mix of every island, the reach of every logic cell, that every spare input is on its island's tie net and that no spare output has a load, in both files. It fails on a layout with an island removed and on one with a spare input left open. A spare that a later ECO uses is listed by that ECO, and the check leaves it out of the tie and load rules.

Decoupling
----------

The cells draw the charge of each clock edge from the capacitance between the supply rails near them. Inside the block the grid refills that capacitance quickly. The static drop of 5.52 mV at 56.9 mA (release 1.0) is a grid of about 0.1 ohm, which with a nanofarad gives a time constant of about 0.1 ns. The chip's supply beyond the outline, with its pads and package, has inductance that cannot follow a clock edge, and the block does not know it. Decap cells are therefore placed to hold the droop of one cycle within a target as if all the charge of a cycle came from the capacitance on the block, which makes the budget an upper bound.

Budget
^^^^^^

The sign-off power of the sustained workload at 80 MHz is 102.50 mW, of which the macros take 83.49 mW (run record "Release 1.0"). The cells and the clock tree take 19.01 mW at 1.8 V, which is a switched capacitance C\ :sub:`sw` of 73.3 pF a cycle (P / V\ :sup:`2` f), or 132 pC. The clock tree takes 9.49 mW of it and the registers and logic 9.52 mW.

The charge of a cycle depends on the nets that switch in it and not on the length of the cycle. The sustained workload makes the same transitions cycle for cycle at 10 ns as at 12.5 ns, so at 100 MHz the cells still draw about 132 pC a cycle, while the power rises with the frequency to about 23.8 mW and the mean supply current from 10.6 to 13.2 mA. The grid inside the outline still refills the on-die capacitance in about 0.1 ns, a hundredth of the shorter cycle, and the supply beyond the outline follows a 10 ns cycle no better than a 12.5 ns one. The droop of one cycle is therefore still the charge of one cycle shared with the capacitance on the block, and the shorter cycle leaves the budget as it was.

The 10 ns grade has a netlist, repair and clock tree of its own, so its own sign-off power sets its budget. On the layout with the designed clock tree (commit 76957f4, run record "Closure at 10 ns"), the sustained workload at 100 MHz takes 115.16 mW, of which the macros take 92.33 mW. The cells and the clock tree take 22.83 mW, a switched capacitance C\ :sub:`sw` of 70.45 pF a cycle, or 127 pC, and the clock network takes 9.73 mW of it, 42.6%. The designed tree has half the buffers of the builder's, so the grade switches less capacitance a cycle than release 1.0 did at 80 MHz.

The supply at the cells must not fall below the 1.60 V at which the slow corner is signed off, 11% under the nominal 1.80 V. Static IR drop may take 3% of that, and the supply regulation and the chip's grid up to the outline about 3%. The droop target of one cycle is therefore 5% of the supply, 90 mV. When C\ :sub:`sw` is charged from the on-die capacitance C\ :sub:`die`, the rail falls by V C\ :sub:`sw` / (C\ :sub:`sw` + C\ :sub:`die`), so a droop of 5% needs C\ :sub:`die` of 19 C\ :sub:`sw` (1,393 pF at release 1.0's C\ :sub:`sw`, 1,339 pF at the grade's).

The cells' own capacitance between the rails comes mainly from the nets that do not switch in a cycle. A net held high couples its capacitance between the rails through its driver's on transistor, and a net held low adds nothing. The sign-off extraction of release 1.0 gives a wire capacitance C\ :sub:`wire` of 434.5 pF at the typical corner, and half of the non-switching share, 0.5 x (434.5 - 73.3) = 181 pF, is counted as the cells' own. Pin capacitance and the wells are left out, which keeps the budget on the safe side. The decap cells must then add

   C\ :sub:`decap` = 19 C\ :sub:`sw` - 0.5 (C\ :sub:`wire` - C\ :sub:`sw`) = 19.5 C\ :sub:`sw` - 0.5 C\ :sub:`wire`.

Releases 1.1 and 1.2 took 1,212 pF from the figures of release 1.0. For the 10 ns grade the sign-off extraction of the same layout gives C\ :sub:`wire` of 438.8 pF at the typical corner, and the budget of releases 2.0 and 2.1 is 19.5 x 70.45 - 0.5 x 438.8 = 1,154 pF, placed as 1,155 pF. Each picofarad that a later change adds to the switched capacitance raises the budget by 19.5 pF.

Release 2.2 gates more register clocks and has a clock tree of another structure, so its budget is derived again from the sign-off power of its own layout, routed with the budget of release 2.1 still in place (sustained workload, tt, 10 ns). The cells and the clock tree take 20.45 mW, a C\ :sub:`sw` of 63.11 pF a cycle, of which the clock network takes 9.35 mW, 45.7%. The typical extraction gives C\ :sub:`wire` of 432.9 pF, and the budget is 19.5 x 63.11 - 0.5 x 432.9 = 1,014 pF, placed as 1,015 pF. The SRAM clock gates take the clock pins' charge off the macros, whose supply is their own rings and not the cells' rails (see below), so they change no decap budget.

The budget must follow sustained traffic, so it is derived again from the sign-off power of the stream window on the same layout (run record "Power on sustained traffic"). The cells and the clock tree take 27.53 mW there (81.25 mW less the 53.72 mW of the macros), a C\ :sub:`sw` of 84.97 pF a cycle, and the budget is 19.5 x 84.97 - 0.5 x 432.9 = 1,440.5 pF. The layout of release 2.2 places 1,015.0 pF, 425.5 pF short, and the shortfall is open. The whole run of release 2.3 would have asked 1,017.2 pF, 2.2 pF more than placed. ``make check-decap-window`` derives the budget from the sign-off report and counts the decap cells of the routed DEF.

.. list-table:: Decap cells, capacitance between the rails at tt_025C_1v80 and 1.8 V
   :header-rows: 1

   * - Kit cell
     - Width (um)
     - Gate area (um2)
     - fF
     - fF/um2 of row
   * - sky130_fd_sc_hd__decap_12
     - 5.52
     - 6.72
     - 51.7
     - 3.44
   * - sky130_fd_sc_hd__decap_8
     - 3.68
     - 4.10
     - 31.7
     - 3.17
   * - sky130_fd_sc_hd__decap_6
     - 2.76
     - 2.80
     - 21.7
     - 2.89
   * - sky130_fd_sc_hd__decap_4
     - 1.84
     - 1.49
     - 11.8
     - 2.36
   * - sky130_fd_sc_hd__decap_3
     - 1.38
     - 0.84
     - 6.8
     - 1.81

Each decap cell is one pfet_01v8_hvt (0.87 um wide) and one nfet_01v8 (0.55 um wide) whose gates are tied to the opposite rail. The capacitance is an AC analysis at 1 MHz of the cell's transistor netlist with the kit's device models (SKY130 PDK, sky130_fd_pr device models, typical corner), about 7.7 fF per um2 of gate. The slow and fast corners differ from it by less than 0.5%. ``make decap-capacitance`` repeats the analysis. The 1,015 pF would take 19,600 decap_12 cells, or 295,000 um2, about an eighth of the free row area of the core. Since the free sites near the tree and the logic come in short pieces, the smaller cells fill many of them, and the layout of release 2.2 holds 30,328 decap cells (run record "Release 2.2").

Shares by region
^^^^^^^^^^^^^^^^

The budget is shared out where the charge is drawn. The clock tree's share is 45.7% (its 9.35 of the 20.45 mW), or 463.9 pF, and it is divided among the cells that drive clock nets in proportion to the clock pins that each drives. These are the tree's buffers and inverters and the clock gates, found by tracing from ``clk`` and ``ring_clk``. The logic's share of 551.1 pF is divided in proportion to the area of the logic cells, which are the standard cells other than clock drivers, spares, taps, fill, decap cells and antenna diodes. A region's share is the clock share of the drivers whose centre lies in it and the logic share of the logic cells whose centre lies in it. The regions are those of section Regions, with the boxes that placement fences, and the rest of the core, which holds the readback channels, the gaps between the macros and the part of the band outside the fences. Both parts follow the layout, so the rule holds for another netlist or clock tree without a change, and the table gives the shares of release 2.2's layout.

.. list-table:: Decap shares and placed capacitance (run record "Release 2.2", from the decap check on its routed DEF)
   :header-rows: 1

   * - Region
     - Clock (pF)
     - Logic (pF)
     - Share (pF)
     - Placed (pF)
   * - Receive
     - 265.8
     - 329.4
     - 595.2
     - 595.2
   * - Capture
     - 76.4
     - 66.9
     - 143.3
     - 143.2
   * - Registers
     - 46.4
     - 44.6
     - 91.0
     - 91.2
   * - Ring
     - 9.5
     - 9.9
     - 19.4
     - 19.5
   * - Transmit
     - 42.8
     - 64.9
     - 107.7
     - 107.6
   * - Sequencer
     - 18.4
     - 22.1
     - 40.5
     - 40.4
   * - Rest of the core
     - 4.7
     - 13.3
     - 18.0
     - 18.0
   * - Total
     - 463.9
     - 551.1
     - 1,015.0
     - 1,015.0

Placement
^^^^^^^^^

The decap cells are placed before detailed routing, after the clock tree and the repair at global routing. A decap cell belongs to the region that holds its centre, and a region's cells are placed wholly inside its box. The shares are placed in this order:

- Each clock driver, most clock pins first, takes its part of the clock share in free sites within 20 um and three rows of it, nearest first, inside its own region.
- Bins of 50 x 50 um are taken in the order of their logic cell density. For each region that a bin covers, the bin takes the logic share of the logic cells that it holds there, inside that region.
- Each region then makes up what its drivers and bins could not take in its own bins with room, densest first, until it holds its share. The last cell may pass the share by up to 6.8 fF.
- A region that is still short is reported by the placement step with the capacitance it holds, its share and how many of its bins are at the half-area limit. Its shortfall goes to the nearest bins outside it that have room. The met4 and met5 straps, 27.2 um apart, join these to the region's rails, so the capacitance still serves the region within a small part of a cycle, but the region counts as short.

Decap cells never take more than half of a bin's free row area in the routed layout, so that every region keeps room beside its registers for the buffers of a later ECO, and fill after routing takes the rest. The placement step fills a bin to 47% at most, because the repair after it adds cells and took bins from 50% to 52.3% of their free area. In the layout of release 2.2 every region holds its share inside its own box, and the fullest bin is at 48.4% of its free area.

Decap cells have only supply pins, so they stay out of the logical netlists (the routed netlist for simulation and equivalence, and the hand-off netlist), like fill and taps. The layout database, the GDS and the sign-off LVS hold them.

A check of the project's own reads the routed DEF and netlist, computes the shares again from the layout by the rules above, and reports each region's placed capacitance against its share. It fails when the total falls short of the budget, when a region holds less than 98% of its share, when a decap cell is off a row site or in the netlist with a signal, or when a bin holds more than half of its free area in decap cells. The 2% allow for the repair after the decap step, which adds and moves cells and with them the shares. A region may hold more than its share, since a neighbour's shortfall can land in it. A region that stays short for a stated reason is listed among the project's pending items as ``decap-NAME`` with its figure and reason, and the check then reports it as open. The check fails on a layout with half of its decap cells removed, one moved off its site, a square filled with decap cells and one connected in the netlist, and on one whose ring region has lost its decap cells to the sequencer region while the total still meets the budget.

The macros take 83.49 mW in the sign-off power at 80 MHz, about 10.4 mW each or 40 pF a cycle, through their own met4 rings from the met5 straps and not through the cells' rails. Their own capacitance is not given in their views, so no decap budget is set for them, and the droop inside a macro is not estimated.

Metal-only change of release 1.2
--------------------------------

Release 1.2 added the CRC-16 error of ``CONTROL`` bit 2 to the layout of release 1.1 in metal alone, as the first use of the spare cells. The RTL of release 1.1 stayed frozen and the change was a patch applied to a copy. Its three registers and their gates were wired from 15 spares of islands 25, 32, 33 and 34, the flops on existing clock leaves and out of the scan chains, and no cell was added, removed, moved or resized (run record "Metal-only change"). Release 2.0 builds the function from the RTL (section CRC-16 error), so its registers are scan flops on the chains and its gates are ordinary cells of synthesis.

Response register change
------------------------

``response_data`` keeps no reset (section Ring). The RTL of the frozen layout cleared it with the core reset, so a FETCH decided at the ring edge after the node first saw an acknowledge, with the core reset falling between those two edges, returned DONE with 0. The change is made on the routed layout that the frozen sources rebuild, in metal alone, and the RTL and bench changes are patches applied to copies (eco/rtl.patch, eco/tb.patch). The reset pins of the 32 response registers (sky130_fd_sc_hd__sdfrtp) move from the core reset to the high output of the tie cell of the nearest spare island, which the frozen layout leaves open: 27 registers to island 27 and 5 to island 34, each within 233 um. A register whose reset pin is held high behaves as one without a reset, and it stays a scan flop in its chain. The nine reset nets that the registers leave and the two new tie nets are routed again, and no cell is added, removed, moved or resized. The change has its own sign-off configuration (signoff/pxe100_eco.toml) with the same limits, a frozen table that holds the base layers, placement, pins, outline, ports, clock tree, met5 and via4, and goals of no cell changed.

Sizes and margins
-----------------

The figures below are taken at ss_100C_1v60 from the kit's Liberty tables, at slews up to 0.2 ns, for the 10 ns period. Clock to output is 0.86 ns (0.82 ns of sky130_fd_sc_hd__dfrtp_1 with the 5% late derate), and setup is 0.72 ns (sky130_fd_sc_hd__sdfrtp_1, the scan flop with reset).

.. list-table:: Half-period template read, falling edge in cycle 7 to edge 8 (estimate)
   :header-rows: 1

   * - Item
     - ns
   * - Half period
     - 5.00
   * - Setup uncertainty
     - -0.38
   * - Setup of the read flop (sky130_fd_sc_hd__sdfxtp_1)
     - -0.51
   * - Macro read delay after the falling edge, 0.529 typical x 2.307
     - -1.22
   * - Left for skew between the macro's clock pin and its read flops, duty cycle error of the tree, and wire
     - 2.89

The typical read delay of 0.529 ns is the macro's value at its largest load (27.6 fF), well above the load of a flop beside the pin. The read keeps 2.89 ns for skew and wire, against 4.14 ns with the 6.25 ns half period of releases 1.0 to 1.2.

.. list-table:: Template address, edge 6 to the macro's latch at edge 7 (estimate)
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 10.0
   * - Setup uncertainty
     - -0.38
   * - Clock to output of the selection register
     - -0.86
   * - Macro address setup, 0.103 typical x 2.307
     - -0.24
   * - Left for the port A arbiter and the wire across the die to the template macros
     - 8.52

.. list-table:: Stage depth
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 10.0
   * - Setup uncertainty
     - -0.38
   * - Clock to output
     - -0.86
   * - Setup
     - -0.72
   * - Left for logic and wire
     - 8.04

A stage leaves 8.04 ns for logic and wire at 10 ns, against 10.54 ns at 12.5 ns. The clock to output already carries the 5% late derate. The derates of the launch and capture clock paths below their common point act as skew and are counted with it (section Skew). The RTL is pipelined for about 5 ns of logic a stage (12 to 14 cell levels, where a full adder or a mux4 takes 1.2 ns). With the 5% late derate on that logic, 0.25 ns, the stage keeps 2.79 ns for wire and repair, where at 12.5 ns it kept about half the stage.

Two stages of release 1.2 are restructured for 10 ns. The descrambler's advance over eight symbols is linear in its 16 state bits, so the keystream of each symbol position and each possible next state are formed as parity trees of those bits. SKP holds the LFSR and COM resets it, so the number of advancing symbols before each lane is formed from the lane flags as a parallel prefix, and the advanced state is chosen by a one-hot AND-OR selection on that count. The matcher's rule readback multiplexer serves only the ring, which waits for the handshake. It is restructured so that no register access changes its cycle. Every access keeps the number of core cycles that the Foreshore-PXE interface gives it, whatever its address, and a register stage, where one is needed, goes where the handshake already waits, for every address alike.

.. list-table:: Port budgets, what is left inside the block
   :header-rows: 1

   * - Ports
     - Period
     - Outside
     - Uncertainty
     - Register
     - Left for the port buffer and wire
   * - ``rx_*``
     - 10.0
     - 5.6
     - 0.38
     - 0.72 setup
     - 3.30
   * - ``tx_*``
     - 10.0
     - 5.0
     - 0.38
     - 0.86 clock to output
     - 3.76
   * - ``trig_in``
     - 10.0
     - 6.8
     - 0.38
     - 0.72 setup
     - 2.10
   * - ``trig_out``
     - 10.0
     - 6.8
     - 0.38
     - 0.86 clock to output
     - 1.96
   * - ``ring_in_*``
     - 40
     - 20
     - 1.2
     - 0.72 setup
     - 18.08
   * - ``ring_out_*``
     - 40
     - 20
     - 1.2
     - 0.86 clock to output
     - 17.94
   * - ``scan_in``, chains 0 to 6, ``shift``
     - 40
     - 20
     - 0.38
     - 0.72 setup
     - 18.90
   * - ``scan_out``, chains 0 to 6, ``shift``
     - 40
     - 20
     - 0.38
     - 0.86 clock to output
     - 18.76
   * - ``scan_in``, chains 0 to 6, ``func``
     - 10.0
     - 5.0
     - 0.38
     - 0.72 setup
     - 3.90
   * - ``scan_out``, chains 0 to 6, ``func``
     - 10.0
     - 5.0
     - 0.38
     - 0.86 clock to output
     - 3.76
   * - ``scan_in``, chain 7
     - 40
     - 20
     - 1.2
     - 0.72 setup
     - 18.08
   * - ``scan_out``, chain 7
     - 40
     - 20
     - 1.2
     - 0.86 clock to output
     - 17.94

At 10 ns the trigger ports keep 2.10 ns (``trig_in``) and 1.96 ns (``trig_out``) for the buffer and the wire from the south pins, against 4.60 and 4.46 ns at 12.5 ns, and the receive and transmit ports 3.30 and 3.76 ns, against 5.80 and 6.26 ns. The ring and scan shift budgets are unchanged, since their clocks stay at 40 ns.

Since the budgets count from the mean clock arrival, a port register whose clock arrives away from the mean can lose that difference from the figures above, so the tree keeps the port registers close to the mean. With a minimum input delay of 0 ns, a late port register can also need hold buffers at the fast corner.

Model check
-----------

The header sequence numbers and their LGOOD acknowledgement are the ordering rule of the link protocol that the block implements. They are model-checked in Murphi before ``pxe_tx`` and ``pxe_match`` are written. One model covers the messages between the engine and its partner, and one covers the transmit builder's pipeline, which reads the sequence counter and writes it later while replies and scripted packets collide. The models are under model/ and run with ``make model``, outside CI. Each counterexample becomes a testbench case.

Model check findings
^^^^^^^^^^^^^^^^^^^^

Both models pass (``make model``, one thread): the message model in 2,353,992 states and 112 s, the pipeline model in 707,263 states and 106 s, with every cover hit, including a full queue, an overflow, a reply behind a data packet and a gap on a reply's issue slot.

The pipeline model found one fault in a first reading of the hold window, in which a single flag was set at a header's framing and cleared at its selection or rejection. A header spans at least three words and its window runs from edge 0 to edge 6, so two headers can be framed at once, and the rejection of the first then cleared the flag while the second was still open. At N = 16 a scripted header packet started inside the second header's window. The hold is therefore kept for each header: ``send_hold`` is the OR of the valid bits of the receive stages from the framing to the match vector (``header_open`` in the receive unit and ``busy`` in the matcher), so each framed header holds until its own selection. The model keeps the hold for each header, and a copy with the single flag fails in 1,337 states.

The transmit sequence number is read and written at edge 9, at the word that carries the link control word. Words with a link control word reach edge 9 at least three cycles apart, so a write as late as edge 11 would still give consecutive numbers. A number taken when a packet's first word is issued repeats instead, since two scripted header packets back to back at N = 32 would both carry it. A copy with that rule fails in 19,161 states.

Overflow of the reply queue is reachable: at N = 16 or 24 back-to-back headers answered with ACK or ERDY fill the queue, because each answer needs more transmit slots than its header took on receive. No reply is lost without being counted, and the replies that leave keep their arrival order and consecutive numbers. A selection that lands in a pacing gap waits one cycle in the queue, which gives L = 13. A scripted SEND can start only when two headers arrive at least seven cycles apart, since each header holds six issue cycles, so a stream of headers every six cycles holds scripted traffic until it pauses. This last point was worked out by hand and not model-checked.

What the models leave out, to finish within five minutes: the pipeline model has a queue of two (four is checked in the message model), a pacer over 4 with N of 2, 3 or 4 (16, 24 and 32 over 32, not 25), payloads of one or two words, an unpaced receive side, and no ring writes, scrambler, CRC contents or resets. The message model frames and selects in one step, so it has no hold window, and it has channels of depth two, saturating counters, and no credits, LBAD, retry or timers. Liveness means that a good state can always be reached, so starvation is not checked. Each counterexample is a testbench case: the hold with a rejected first header and with a selected first header (run replies), scripted header packets back to back followed by an ACK (run replies), and queue overflow at N = 16 (run replies).

Verification
------------

The self-checking testbench is written from this specification and the Foreshore-PXE interface by a different author from the RTL's. Its runs are these:

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - workload
     - the whole rule table loaded and every counter cleared, then 80 data packets in both directions at full rate with replies, scripted packets, capture and ring traffic together, giving the throughput, the activity for power in the window from the first scripted packet to the end of the stream's last packet and ring access, which it prints, and the traces for the comparison. Each round of ring traffic reads a template word and a script word back, and the CRC-16 error is armed after every k-th round, with k set from the ring time of the first round so that 12 armings fit the stream at the core period. The run fails with fewer than 4 headers corrupted or with bit 2 of ``CONTROL`` read back at one value only
   * - replies
     - reply latency at N = 25 and N = 16 with a gap on the reply's first word, four headers back to back during a scripted 1,024-byte packet, a SEND that becomes ready at each cycle around a header's framing, with the hold's first cycle, the interface's F + 3, checked exactly, a SEND around a header cut short by the next framing, with the cut header's last held cycle, the interface's C + 2, checked exactly, headers at several points of a scripted packet, rule commits around a matching header with each outcome seen, ``PACING`` writes outside 16 to 32, and a ``TX_SEQUENCE`` write acting one edge after a ``CONTROL`` write performed in the same cycle
   * - rxerrors
     - CRC-5, CRC-16 and CRC-32 errors, truncated packets, sequence errors, SKP between and inside packets
   * - sequencer
     - each descriptor kind, a script write during a WAIT with no end followed by a stop, a descriptor rewritten while the sequencer runs over it, and every unknown opcode (5 to 15) as the first descriptor, each followed by a restart that must clear the error bit. Unknown opcodes also follow a WAIT that times out, one that a rule ends and one that a trigger ends, a LOOP that has run out, and a SEND of a 1,024-byte packet, and one is a LOOP's target. Each unknown descriptor carries a SEND's fields and is followed by a SEND, so a decode that goes on sends a packet that the model does not expect. The trigger that ends the WAIT is moved one cycle at a time against a ``SEQ_STATUS`` read in a known cycle, and the first read that finds the sequencer stopped must show the error bit. The read after the SEND finds the sequencer stopped while the packet is on the bus, and the packet must be sent whole
   * - capture
     - entries, stop and wrap modes, triggers, readback of the oldest entry while capture wraps, a ``TIMESTAMP_LOW`` read against link commands sampled at the edges that start and end its cycle
   * - ring
     - frames and status codes, template writes and readback during back-to-back sends at 32 in 32, with the longest service time reported, a READ and a WRITE whose requests meet the core at the same phase performed in the same cycle, and receive scrambling switched by a ``CONTROL`` write from the word sampled at the write's edge
   * - crc_error
     - ``CONTROL`` bit 2 armed, disarmed and armed again before, in and after the cycle of a header's word 2, with reads around its clear, for ACK replies, scripted header packets and data packet headers, and a core reset with the error armed
   * - core_reset
     - core reset in mid-traffic, and every 0.9 core cycles through the handshake of a write that starts the sequencer with both outcomes seen, in the bench of the response register change a core reset at each core cycle around the arrival of a READ's acknowledge at the node with FETCHes behind it, in which every DONE must carry the word read, a core reset shorter than one ``ring_clk`` period, an access in the first cycle after release
   * - ring_reset
     - ring reset in mid-traffic and at each handshake phase with a write and with a read open, an access in the first ring cycle after release
   * - framing
     - framing sequences back to back, each truncating the packet before it, and the receive corner cases of aborted and short payloads
   * - rxerrors with seed 2
     - the same run at other lane alignments and receive gaps
   * - replies with seed 3
     - the replies run, then 360 headers at N = 32, 25 and 16 with receive gaps inside them placed by the seed, some cut short by a new framing and some with a bad CRC, while a script keeps sending header, data and link packets, so that the hold, the reply queue and reply latency meet receive gaps

The testbench takes the core period from the sign-off command (``+period_ns``), and ``make bench-sweep`` runs it at 9.9, 10, 10.05, 11, 12.4, 12.5 and 13.3 ns. The ring clock keeps its 40 ns period within 0.25 ns, and each rising edge moves by that much against the core edges and turns back 0.15 ns before it would meet a core rising edge. Over a run the crossings therefore meet every phase of the core cycle at either period, and no edge of one clock falls in the time step of the other's, so that simulations without delays resolve each crossing alike. Each run prints the number of crossings in each tenth of the core period: a crossing is a frame that the node answers, counted at the ring edge that takes its first symbol, or the first ring edge after a release of either reset. A case that must meet the core edges alike from one access to the next holds the ring period at exactly 40 ns from the edge before its frame until the access closes, and starts the frame where its request reaches the core at a chosen fraction of the core cycle (0.3, or 0.7 for a second position).

The testbench prints two figures, which the locked limits hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - ``FIGURE reply_cycles N``
     - the largest reply latency L of the run, over every reply, counted as under Reply latency
     - 13
   * - ``FIGURE payload_cycles N``
     - at a pacing of 32, the symbol slots from the first to the last symbol of a transmitted 1,024-byte payload, both included, divided by eight
     - 128

A directed test of the register unit with the matchers (``make rule-read-cycle``) raises each request between two core edges and checks that every access, rule and staging reads and writes among them, is acknowledged at the seventh edge with ``response_data`` changing at that edge and not before. It commits all 20 rules, reads each back right after its commit, and reads every word of every rule and of the staging between reads of other sources. Its fault cases make rule accesses one cycle longer, or take the rule word one edge late, and the test must fail on each.

A directed test of the sky130 memory wrapper (``make ram-clock-gate``) runs ``pxe_ram_512x64``, whose port clocks are gated, beside the same two macros with ``clk`` on every clock pin, on the kit's macro and cell models and from one seeded random sequence of about 4,600 cycles: a fill of 32 words, port A reads and masked writes, port B reads, bursts and idle stretches, and 24 cycles of ``test_enable`` with no select. At each rising edge, in the cycle after a read both wrappers must give the same known word. In the cycle after one with no access the ungated wrapper gives X and the gated one must hold what it gave before. Each gated macro clock pin must rise at the end of every cycle whose port is selected and of every test-mode cycle, and at no other. Its fault case enables each gate by the select registered once, a cycle late, and the test must fail on both the clock pins and the read data. The same target runs the IHP wrapper, whose single gate takes either select, beside the same wrapper with ``clk`` on the macro's clock pin, on the IHP kit's macro and cell models, from a random sequence of about 4,600 cycles in which port B never shares a cycle with port A. The read data and the held word are checked as for sky130, and the gated clock pin must rise at the end of exactly the cycles with a select or with ``test_enable`` high. Its fault case enables the gate by port A's select alone, and the test must fail first on the clock pin in a cycle with port B alone selected, and then on port B's read data. The IHP macro model changes its output only on a read, so clock edges in idle cycles show only at the clock pin check.

A directed test of the sequencer alone (``make seq-opcode``) was written for control mutant 104 of the sign-off mutant check, which inverts the match of the opcode case in the logic of the error bit. The mutant changes the bit only in the cycle of the stop, where it sets the bit a cycle late, and after a restart that follows an unknown opcode, where it sets the bit again. The testbench of release 2.2 gave unknown opcodes but held the bit as unknown after such a restart, so the mutant survived it. The sequencer run now compares the bit exactly and catches the mutant. The test runs the sequencer on a model of the script memory with the timing of section Memories, loads its scripts through the ring write port and reads them back. Each opcode from 5 to 15, at the start address or after a DELAY of 0, must stop the sequencer at its own address with ``SEQ_STATUS`` bit 10 set, and the bit must hold while the sequencer stays stopped. A script of every known opcode must run with the bit low in every cycle, each descriptor taking the cycles of a DELAY of 0 plus its wait, and every start must clear the bit in the first cycle after it. Its fault case plants the mutant, and the test must fail on it.

The workload run is also simulated on the IHP reference netlist and on the routed sky130 netlist, both without delays and from the same stimulus, so the crossings resolve alike. Their traces of valid transmit words and of capture writes must be identical. Results are given in the run record.

A probe run of the workload on the routed netlist (``make power-window``) counts the traffic of the stream window that sign-off's workload run printed, and each clock gate's openings over the whole run and inside the window. ``make power-classes`` fails where a gate never opens in the whole run, and where the probe's window, or the gates that it sees open in the window, differ from sign-off's activity.

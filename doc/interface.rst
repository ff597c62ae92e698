Foreshore-PXE interface
=======================

Foreshore-PXE is the USB 3 protocol exerciser engine of the test instrument. It sits between a receive PHY and a transmit PHY at the link layer, answers received headers that match its rules, sends scripted packets and records what it receives. This document gives what is seen at the ports and registers. It is complete enough to verify the block from, and the reference model follows it.

All core ports are synchronous to ``clk`` (100 MHz, 80 MHz in releases 1.0 to 1.2). The ring ports are synchronous to ``ring_clk`` (25 MHz), which is asynchronous to ``clk``. Rising edges and cycles of ``clk`` are numbered alike, so that edge t ends cycle t. An input present in cycle t is sampled at edge t, and a register loaded at edge t holds its new value from cycle t + 1.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 10 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 40 ns
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asserted asynchronously
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - the receive word of this cycle is valid
   * - ``rx_k``
     - in
     - 8
     - ``clk``
     - K flag of each receive lane
   * - ``rx_data``
     - in
     - 64
     - ``clk``
     - eight receive symbols, lane i in bits [8i+7:8i]
   * - ``tx_valid``
     - out
     - 1
     - ``clk``
     - the transmit word of this cycle is valid
   * - ``tx_k``
     - out
     - 8
     - ``clk``
     - K flag of each transmit lane
   * - ``tx_data``
     - out
     - 64
     - ``clk``
     - eight transmit symbols
   * - ``trig_in``
     - in
     - 4
     - ``clk``
     - trigger inputs from the analyzer
   * - ``trig_out``
     - out
     - 4
     - ``clk``
     - trigger pulses to the analyzer
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring symbol from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - high on every symbol of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring symbol to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - high on every symbol of a forwarded frame
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - both
     - test mode: reset synchronizers pass the reset ports straight through
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

Every port other than ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en`` and ``test_mode`` has a register next to its pin. The reset ports reach their synchronizers, and ``scan_en`` and ``test_mode`` reach the scan multiplexers, clock gates and reset bypasses directly. An input is sampled at a rising edge of its clock, and an output changes only just after one. ``scan_en`` and ``test_mode`` are 0 in functional operation.

Symbol buses
------------

Both buses carry eight symbols a cycle. Lane 0 is the earliest symbol. A symbol with its K flag set is a special symbol, otherwise a data byte. The receive bus is read only in cycles with ``rx_valid`` high. The transmit bus carries a symbol stream in every cycle with ``tx_valid`` high. In a cycle with ``tx_valid`` low, ``tx_k`` and ``tx_data`` are zero.

.. list-table:: Special symbols
   :header-rows: 1

   * - Name
     - Code
     - Byte
     - Use
   * - SKP
     - K28.1
     - 0x3C
     - clock compensation, ignored on receive
   * - SDP
     - K28.2
     - 0x5C
     - start of a data packet payload
   * - EDB
     - K28.3
     - 0x7C
     - end of an aborted payload
   * - COM
     - K28.5
     - 0xBC
     - resets the scrambler
   * - SHP
     - K27.7
     - 0xFB
     - start of a header packet
   * - END
     - K29.7
     - 0xFD
     - end of a payload
   * - SLC
     - K30.7
     - 0xFE
     - start of a link command
   * - EPF
     - K23.7
     - 0xF7
     - end of a packet framing sequence

Scrambling
^^^^^^^^^^

Data symbols are scrambled with the USB 3 Gen 1 scrambler, a 16-bit LFSR with the polynomial x^16 + x^5 + x^4 + x^3 + 1 and the seed 0xFFFF. For each symbol, in lane order:

- COM is passed unscrambled, and the LFSR is set to 0xFFFF for the next symbol.
- SKP is passed unscrambled and does not advance the LFSR.
- Any other symbol advances the LFSR eight times. For bit i of the symbol, from bit 0 to bit 7, a data symbol's bit is XORed with LFSR bit 15, then the LFSR shifts left by one, and if the bit shifted out was 1 the LFSR is XORed with 0x0039. A special symbol is passed unchanged but advances the LFSR in the same way.

The receive descrambler and the transmit scrambler each have their own LFSR, set to 0xFFFF by the core reset. Both advance only on valid words. Bit 1 of ``CONTROL`` turns scrambling off in both directions, in which case the LFSRs still advance. A write of ``CONTROL`` performed in cycle A (section Register access) changes scrambling from the receive word sampled at edge A and from the transmit word on the bus in cycle A + 3.

CRCs
^^^^

The CRCs are those of USB 3. Each is computed over the bytes in bus order, taking bit 0 of each byte first, with a register ``c`` that starts at all ones. For each message bit ``b``: ``f = b XOR c[msb]``, ``c = c << 1`` (dropping the top bit), and if ``f`` is 1, ``c = c XOR poly``. The field sent is the complement of ``c`` with its bits in reverse order, so that ``c[msb]`` is sent first.

.. list-table::
   :header-rows: 1

   * - CRC
     - Width
     - Polynomial
     - Covers
     - Field
   * - CRC-5
     - 5
     - 0x05
     - the 11 bits [10:0] of a link control word or link command word, bit 0 first
     - bits [15:11] of the same word, bit 15 = complement of ``c[0]``
   * - CRC-16
     - 16
     - 0x100B
     - the 12 bytes of a header
     - two bytes after the header, value reversed(~c) sent low byte first
   * - CRC-32
     - 32
     - 0x04C11DB7
     - the payload bytes of a data packet
     - four bytes after the payload, value reversed(~c) sent low byte first

Here reversed(x) reverses the bit order of the whole field, and a 16-bit or 32-bit value is sent low byte first.

Packets
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Packet
     - Symbols
   * - Header packet
     - SHP SHP SHP EPF, 12 header bytes (DW0, DW1, DW2, each low byte first), CRC-16 (2 bytes), link control word (2 bytes)
   * - Data packet
     - a header packet whose DW0 bits [4:0] are 01000b, then SDP SDP SDP EPF, the payload (0 to 1,024 bytes), CRC-32 (4 bytes), END END END EPF
   * - Aborted payload
     - SDP SDP SDP EPF, payload, EDB EDB EDB EPF
   * - Link command
     - SLC SLC SLC EPF, link command word (2 bytes), the same word again

A link control word holds the header sequence number in bits [2:0], bits [10:3] as the partner sends them (reserved, hub depth, delayed, deferred), and CRC-5 in bits [15:11]. A link command word holds the command in bits [10:0] (LGOOD_n is n) and CRC-5 in bits [15:11]. The 48-bit match key of a header is DW1 bits [15:0] followed by DW0, ``key = {DW1[15:0], DW0}``.

Receive
-------

The receive unit takes every valid word, descrambles it, and finds packet starts at any lane. A framing sequence counts only when all four of its symbols are exactly as listed. SKP symbols are dropped where they fall between packets.

A header packet is complete after its 16th symbol after the framing. It is checked for CRC-16 over the 12 header bytes and CRC-5 over its link control word. A header with both CRCs right is good. A good header goes to the matcher and counts in ``HEADERS_GOOD``. A bad header is never matched. It counts in ``CRC16_ERRORS`` or ``CRC5_ERRORS`` (both when both fail), and it is captured with its flags.

A link command is complete after its 4th symbol after the framing. It is good when both copies of its word are equal and the CRC-5 of the first is right. Link commands are counted in ``LINK_COMMANDS`` (good) or ``CRC5_ERRORS`` (bad) and captured with their flags.

A payload runs from SDP SDP SDP EPF to END END END EPF. Its last four bytes are its CRC-32, and a payload whose CRC-32 is wrong counts in ``CRC32_ERRORS``. A payload ended by EDB EDB EDB EPF counts in neither. Payload bytes are not captured.

Inside a packet, a special symbol other than those of its own end sequence, a SKP, or a payload longer than 1,028 bytes before its end ends the packet as truncated, as does an EPF that does not end an end sequence. A truncated packet counts in ``FRAMING_ERRORS`` and is neither matched nor captured. A framing sequence that is not whole outside a packet is ignored.

A framing or end sequence is four consecutive symbols of valid words, so a SKP inside one breaks it. A whole framing sequence inside a packet truncates that packet, and the new packet starts. SDP SDP SDP EPF starts a payload anywhere, not only after a data packet header. An end sequence that starts but is not completed (for example END END followed by a data symbol) truncates the payload. A payload of fewer than four bytes before its end counts as a CRC-32 error.

Every good header is also checked for order. The receive unit expects sequence number 0 after the core reset, and each good header sets the expectation to its own number plus one, modulo 8. A good header whose number differs from the expectation counts in ``SEQUENCE_ERRORS``. It is matched and answered as usual.

Matching and replies
--------------------

The matcher holds ``RULES`` rules (20 in this build). Rule i has a 48-bit value, a 48-bit mask, an enable, a reply kind and a 9-bit template address. A good header hits rule i when the rule is enabled and ``(key XOR value) AND mask`` is zero. Of the rules that hit, the lowest index wins, and only the winner counts as a rule hit. A header that hits no rule is not answered. Matching is off while bit 0 of ``CONTROL`` is 0.

.. list-table:: Reply kinds
   :header-rows: 1

   * - Kind
     - Name
     - Reply
   * - 0
     - none
     - nothing is sent, and the hit still counts for triggers, the sequencer and capture
   * - 1
     - LGOOD
     - the link command LGOOD_n, where n is the received header's sequence number
   * - 2
     - ACK
     - a header packet from the rule's template
   * - 3
     - ERDY
     - a header packet from the rule's template

ACK and ERDY differ only in the template that software writes. The transmit header sequence number goes into the reply's link control word, as for every header packet the block sends.

Rules are written through staging registers, because a rule is wider than one ring word. A write of ``RULE_COMMIT`` copies the staged value, mask, enable, kind and template address into rule ``RULE_COMMIT[4:0]`` (an index of ``RULES`` or more is ignored). A header uses the old rule or the new rule depending on the cycle in which its match is decided (section Register access). A header is never answered by one version's value and mask with the other version's kind or template.

Reply latency
^^^^^^^^^^^^^

The reply latency L is counted at the ports, as the number of cycles from the bus cycle that carries the header's last symbol to the bus cycle that carries the reply's first symbol. A header whose last symbol is on the receive bus in cycle t and whose reply starts on the transmit bus in cycle t + 12 has L = 12. With no packet on the transmit bus and no reply queued, L is 12, or 13 when a pacing gap falls on the reply's first word. USB 3 allows nothing inside a packet, so a reply whose header arrives while the block is sending a packet, or while earlier replies are queued, leaves after them. Its latency is then counted from the later of the header's last symbol and the last symbol of the packet directly ahead of it on the bus, scripted packet or reply, and L is at most 13 for every reply counted that way. Replies queued behind other replies follow them without gaps other than pacing gaps.

Transmit
--------

Every packet the block sends starts at lane 0 of a word. Words are sent in this order:

.. list-table::
   :header-rows: 1

   * - Packet
     - Word
     - Lanes 0 to 3
     - Lanes 4 to 7
   * - Link command
     - 0
     - SLC SLC SLC EPF
     - link command word, twice
   * - Header packet
     - 0
     - SHP SHP SHP EPF
     - DW0
   * -
     - 1
     - DW1
     - DW2
   * -
     - 2
     - CRC-16, link control word
     - logical idle, or SDP SDP SDP EPF in a data packet
   * - Data packet payload
     - 3 to 2 + P
     - payload bytes
     - payload bytes
   * - Data packet end
     - 3 + P
     - CRC-32
     - END END END EPF

Logical idle is the data byte 0x00, scrambled. A valid word with no packet word to send is all logical idle. The block never sends SKP or COM, since the transmit PHY inserts SKP ordered sets at packet boundaries.

Templates
^^^^^^^^^

A template is a run of 64-bit words in the template memory. Word 0 holds DW0 in bits [31:0] and DW1 in bits [63:32]. Word 1 holds DW2 in bits [31:0] and the link control word's bits [10:3] in bits [42:35]. Bits [34:32] and [63:43] of word 1 are not used. A data packet's payload follows from word 2, eight bytes a word, byte 0 in bits [7:0]. Template word 0 follows word 511. For a scripted link command, word 0 bits [10:0] are the link command word's bits [10:0].

The block fills in the link control word's sequence number, its CRC-5, the header's CRC-16, the link command's CRC-5 and the payload's CRC-32.

Sequence numbers
^^^^^^^^^^^^^^^^

Every header packet the block sends, reply or scripted, takes the next transmit sequence number, in the order the packets go onto the bus. The number is 0 after the core reset. A header packet is formed in cycle F, when its link control word takes the sequence number, and its word 2, which carries that word, is on the transmit bus in cycle F + 3. A write of ``TX_SEQUENCE`` sets the number of the first header formed from the cycle given under Register access. A read of ``TX_SEQUENCE`` returns the number that a header formed in the read's cycle takes. The block does not retry or track the partner's LGOODs. It captures them like other link commands.

CRC-16 error
^^^^^^^^^^^^

Bit 2 of ``CONTROL`` arms a one-shot CRC-16 error, so that a partner's recovery from a corrupted header can be tested. Written with 1, it arms the error, and the next header packet sent, reply or scripted, data packet headers included, carries bit 10 of its CRC-16 field inverted. That is bit 2 of lane 1 in the header's word 2 (``tx_data[10]``), the complement of ``c[5]`` in the terms of the CRC section. The bit is inverted before scrambling, so with scrambling on the bus carries the scrambled symbol of the corrupted byte. Link commands, link control words and payload CRC-32 are never changed. Written with 0, the bit disarms the error.

The bit clears itself in the cycle in which the corrupted CRC-16 word is on the transmit bus, and reads return 1 until then. Exactly one header is corrupted for each arming. With the bit never set, the transmit bus is the same word for word as without the function.

The error state of a header formed in cycle F (section Sequence numbers) is sampled in cycle F + 2: the header is corrupted when the bit is 1 in that cycle. Because a write of ``CONTROL`` performed in cycle A acts from cycle A + 1, a write of 1 corrupts the first header whose word 2 is on the bus in cycle A + 2 or later, which may be a header already partly on the bus.

Every write of ``CONTROL`` writes bit 2. Software that writes back a value read earlier, with bit 2 at 1, arms the error again if a header has cleared it in between, so such writes must carry bit 2 at 0 unless another error is wanted.

Pacing
^^^^^^

``tx_valid`` follows an accumulator pacer. Each cycle the pacer adds N (``PACING`` bits [5:0]) to a 6-bit accumulator. When the sum reaches 32, the cycle is a valid cycle and 32 is subtracted. N is held between 16 and 32. A write below 16 stores 16 and a write above 32 stores 32, and reads return the stored value. The reset value is 32 (every cycle valid) and the accumulator starts at 0. With N between 16 and 32, two gaps never fall together. A scripted 1,024-byte payload at N = 32 occupies exactly 128 consecutive words.

Order on the transmit bus
^^^^^^^^^^^^^^^^^^^^^^^^^

A packet scheduled in cycle X puts its first word on the transmit bus in cycle X + 5. Scheduling and selection cycles are counted this way in this section, in the section Sequencer and under Where requests meet. A packet, once scheduled, takes every valid cycle until its last word. A new packet is scheduled in a cycle X in which no packet is in progress and whose cycle X + 5 has ``tx_valid`` high, in this order: a queued reply, then a reply whose selection arrives in that cycle, then the sequencer's SEND. The selection of a header whose last symbol is sampled at edge E arrives in cycle E + 7, so with nothing ahead of it the reply is scheduled in that cycle and starts on the bus in cycle E + 12 (section Reply latency). Selections that can't be scheduled at once wait in a reply queue of four entries, which empties in arrival order. A selection that finds the queue full is dropped and counts in ``REPLY_OVERFLOWS``. A selection that arrives as the head leaves a full queue takes the freed entry. A SEND is not scheduled while a received header lies between its framing and its selection, so a scripted packet never starts inside a reply's window. The hold starts in cycle F + 3, where F is the edge that samples the EPF of the header's framing, and lasts until the cycle of its selection. Each framed header holds on its own account, so two headers framed together hold until the second is selected. A header with a CRC error holds SEND as long as a good header that hits no rule. A header cut short by a K symbol sampled at edge C (a new framing inside it) is never selected. Its hold ends in cycle C + 2, so a SEND ready in cycle C + 3 is scheduled, unless a header framed since holds it.

Sequencer
---------

The sequencer runs descriptors from the script memory, starting at ``SEQ_START`` when ``SEQ_CONTROL`` bit 0 is written with 1. A write with bit 1 set stops it at once, also when bit 0 is set in the same write. A packet already scheduled is still sent whole. The sequencer also stops on STOP or on a descriptor with an unknown opcode, which sets the error bit of ``SEQ_STATUS``. A start clears the error bit, and a stop leaves it as it is.

.. list-table:: Descriptor (64 bits)
   :header-rows: 1

   * - Opcode [63:60]
     - Name
     - Fields
     - Action
   * - 0
     - STOP
     -
     - stops the sequencer
   * - 1
     - SEND
     - [8:0] template address, [10:9] packet kind (0 header packet, 1 data packet, 2 link command, 3 not allowed), [18:11] payload words P (data packet only, 1 to 128 with 0 counting as 128, and 129 to 255 not allowed)
     - sends one packet from the template, then goes on as soon as the packet is scheduled
   * - 2
     - WAIT
     - [19:0] rule mask, [23:20] trigger mask, [55:24] timeout in cycles (0 for none)
     - waits until a masked rule hits, a masked ``trig_in`` line is high, or the timeout runs out
   * - 3
     - DELAY
     - [31:0] cycles
     - waits the given number of cycles
   * - 4
     - LOOP
     - [8:0] target address, [31:16] count
     - jumps back to the target ``count`` times, then goes on
   * - 5 to 15
     -
     -
     - unknown, stops with the error bit set

Bit 59 of any descriptor (MARK) raises the sequencer mark event for that descriptor. A WAIT records why it ended in ``SEQ_STATUS``. A WAIT with no mask bit and no timeout waits until the sequencer is stopped. LOOP keeps one count, so loops don't nest. A LOOP reached with no count running loads its count. While the count is not zero, the LOOP decrements it and jumps, and when it is zero the LOOP goes on to the next descriptor, ready to load again. A start ends a running loop and clears its count.

A start performed in cycle A (section Register access) fetches the first descriptor from cycle A + 2. Each descriptor takes three cycles to fetch and decode. A SEND can then be scheduled from the next cycle (section Order on the transmit bus), a DELAY of n and a WAIT's timeout of n take n cycles, and LOOP, STOP and a DELAY of 0 go straight on. A descriptor's first cycle follows the last cycle of the descriptor before it, so a SEND first in the script is scheduled in cycle A + 5 at the earliest and puts its first word on the transmit bus in cycle A + 10. Descriptor 0 follows descriptor 511.

Capture
-------

The capture unit writes 128-bit entries into the capture memory (512 entries), one entry a cycle at most. It keeps a 48-bit timestamp, which counts core cycles (0 in reset, 1 at the first active edge). An event's timestamp is the value that the counter takes at the edge that samples the event's last symbol into the receive input register. A read of ``TIMESTAMP_LOW`` performed in cycle A (section Register access) returns the value that the counter took at edge A - 1. It is therefore one less than the timestamp of an event sampled at edge A, at the end of the read's cycle.

.. list-table:: Capture entry
   :header-rows: 1

   * - Bits
     - Header, first entry (kind 1)
     - Header, second entry (kind 2)
     - Link command (kind 3)
   * - [127:80]
     - timestamp
     - timestamp
     - timestamp
   * - [79:76]
     - 1
     - 2
     - 3
   * - [75:64]
     - flags
     - flags
     - flags
   * - [63:0]
     - DW1, DW0
     - [31:0] DW2, [47:32] link control word, [63:48] CRC-16 field as received
     - [15:0] first copy, [31:16] second copy, [63:32] zero

Header flags: bit 64 CRC-16 right, bit 65 CRC-5 right, bit 66 rule hit, bits [71:67] winning rule. Link command flags: bit 64 CRC-5 right, bit 65 copies equal. Unused bits are zero.

A header gives two entries, written in consecutive cycles. ``CAPTURE_CONTROL`` chooses the events. Bit 2 selects headers and bit 3 link commands, and bit 4 limits the headers of bit 2 to those with a rule hit. Capture starts when bit 0 (enable) is written with 1, at once if bit 8 is 0, or else at the first cycle in which the ``trig_in`` line ``CAPTURE_CONTROL[10:9]`` is high. It stops when bit 0 is written with 0, when the ``trig_in`` line ``CAPTURE_CONTROL[14:13]`` is high with bit 12 set, or when the memory is full and bit 1 (wrap) is 0. A start line first high in cycle c captures events whose last symbol is sampled at edge c - 5 or later, and a stop line first high in cycle c captures none sampled from edge c - 5 on. With wrap set, entry 0 follows entry 511 and the wrapped bit of ``CAPTURE_STATUS`` is set. An event that arrives while capture is running but can't be written, because the memory is full in stop mode, counts in ``CAPTURE_OVERFLOWS``. Each write of ``CAPTURE_CONTROL`` with bit 0 set restarts capture: it clears the write pointer, the wrapped and stopped bits and any event not yet written. A restart performed in cycle A with bit 8 at 0 captures events whose last symbol is sampled at edge A - 5 or later, and clears earlier ones not yet written. In stop mode capture stops once 512 entries have been written. A header event that finds only one entry left counts as an overflow, since both its entries must fit.

Triggers
--------

``trig_in`` is sampled at every ``clk`` edge. Each ``trig_out`` line gives a pulse of one cycle for the source that ``TRIGGER_SELECT`` byte i chooses. The pulse is on the port in the cycle given below, where E is the edge that samples the event's last symbol, c the first cycle in which the ``trig_in`` line is high, and A the cycle of a register access (section Register access).

.. list-table::
   :header-rows: 1

   * - Bits [7:5]
     - Source
     - Pulse
   * - 0
     - off
     -
   * - 1
     - a hit of the rule in bits [4:0]
     - E + 8
   * - 2
     - sequencer mark
     - fifth cycle counted from the first of the marked descriptor (section Sequencer), so A + 6 for the first descriptor of a start performed in cycle A
   * - 3
     - a capture entry written
     - E + 9 for the first entry of an event that finds no entry waiting, and one cycle after the entry before for each other entry
   * - 4
     - capture started
     - c + 3 for the start line, A + 3 for a write that starts capture
   * - 5
     - capture stopped
     - c + 3 for the stop line, A + 3 for a write that stops capture, E + 9 for the event that fills the memory
   * - 6
     - any rule hit
     - E + 8
   * - 7
     - reply overflow
     - E + 8, for the header whose reply is dropped

Ring
----

The register ring links the instrument's blocks. A frame has eight symbols on consecutive ``ring_clk`` cycles, with ``ring_in_frame`` high on all eight. Frames may follow each other with no gap, and the node then counts symbols modulo eight from the first cycle with ``ring_in_frame`` high.

.. list-table:: Ring frame
   :header-rows: 1

   * - Symbol
     - Content
   * - 0
     - hop count
   * - 1
     - bits [3:0] command, bits [6:4] status, bit 7 reset seen
   * - 2, 3
     - word address, high byte first
   * - 4 to 7
     - data, high byte first

The node forwards every symbol two ``ring_clk`` cycles after it arrives: a symbol on ``ring_in_data`` in the cycle that ends at edge a is on ``ring_out_data`` in the cycle that starts at edge a+2. A frame whose status is 0 and whose hop count is 0 is taken by this node. The node writes its status into symbol 1 and, for a fetch that returns data, the data into symbols 4 to 7, and forwards the hop count of 0. A frame whose status is 0 and whose hop count is not 0 is forwarded with the hop count less one. A frame with a status other than 0 is forwarded unchanged. Bit 7 of symbol 1 of a taken frame is the node's reset-seen flag. Command 0 is never taken. The node decides its answer to a frame at the ring edge after the one that samples symbol 1, which is the edge that launches symbol 0 on ``ring_out_data``.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Name
     - Outcome
   * - 1
     - WRITE
     - ACCEPTED and an access starts, or BUSY, or NOT_READY
   * - 2
     - READ
     - PENDING and an access starts, or BUSY, or NOT_READY
   * - 3
     - FETCH
     - DONE with the data of a finished read (the access then closes), PENDING while a read or write is open, IDLE with no access open, or NOT_READY
   * - 4
     - CLEAR
     - ACCEPTED, reporting the reset-seen flag as it was, which is then cleared
   * - 5 to 15
     -
     - ERROR

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
   * - 1
     - ACCEPTED
   * - 2
     - BUSY
   * - 3
     - PENDING
   * - 4
     - DONE
   * - 5
     - IDLE
   * - 6
     - NOT_READY
   * - 7
     - ERROR

The node holds one access at a time. A write is open until the core has performed it. A read is open until a FETCH has returned its data. A WRITE or READ that arrives while an access is open, or while the handshake of an earlier access is still closing, is answered BUSY and has no effect. Data returned by DONE are read at the moment the core performed the read.

The node and the core exchange an access by a four-phase request and acknowledge. An access is performed in the core exactly once. Its steps take the times below, where r is the ring edge that samples the last symbol of the WRITE or READ frame. A memory access, which is a write to the odd address of a script or template entry or a read of a script or template word or of word 0 of a capture entry, has its cycle A in the same place and then waits for its memory.

.. list-table:: Handshake timing
   :header-rows: 1

   * - Step
     - Time
   * - Request to the core
     - raised at ring edge r + 3
   * - Cycle A
     - ends at the seventh core edge after ring edge r + 3, so 3 ring cycles and 6 to 7 core cycles after edge r
   * - Wait w of a memory access for a free port cycle
     - at most 1 core cycle for the script memory and 128 for the template memory (a 128-word payload at a ``PACING`` of 32). A capture readback waits for a cycle without a capture write, so link commands in every valid word, faster than a 5 Gb/s line delivers them, hold it until they pause
   * - Acknowledge
     - at the end of cycle A, or of cycle A + 1 + w for a memory write and A + 3 + w for a memory read
   * - FETCH answered DONE or IDLE
     - decided at the fourth ring edge after the acknowledge or later, and PENDING before
   * - BUSY of the closing handshake
     - to a WRITE or READ decided from edge D, the first at which a FETCH answers DONE or IDLE, up to the second ring edge after the third core edge after edge D - 1
   * - NOT_READY after a core reset
     - to frames decided before the fourth ring edge after the third core edge after the later of the release and the third ring edge after the reset began. A core reset that begins while the node still answers NOT_READY for an earlier one can end it sooner, but, when ``rst_n`` is low for a ``ring_clk`` cycle or more, not before the fourth ring edge after the third core edge after its release. A shorter one can pass unseen by the node, and NOT_READY then ends where it would for the earlier reset alone

At 25 MHz on the ring and 80 to 100 MHz in the core, a FETCH decided at ring edge r + 9 or later answers a register access with DONE or IDLE (r + 8 at 100 MHz), and a template access waits at most 40 ring cycles for its port (32 at 100 MHz). The closing handshake answers BUSY up to edge D + 1, and NOT_READY ends at most 5 ring cycles after the later of the release and the third ring edge after the reset began.

Resets
^^^^^^

A core reset alone clears the engine: ``tx_valid`` is low, receive words are ignored, capture and the sequencer stop, rules are disabled, counters, the timestamp and the sequence numbers are 0, ``PACING`` is 32, and the CRC-16 error is disarmed. The memories keep their contents. The ring keeps forwarding frames. The node drops its request, answers WRITE, READ and FETCH with NOT_READY, and sets its reset-seen flag. The node sees the reset through its synchronizer, so frames decided at the first two ring edges after a core reset begins are answered from the node's state before it. A WRITE or READ accepted then is lost, and a FETCH may return DONE with the data read before the reset. An access open at the core reset is otherwise lost, whatever its phase. The node accepts accesses again only after it has seen the core leave reset, however short the reset was. After its reset the core ignores a request until it has seen it low, so an access is never performed twice.

A ring reset alone drops the frame in flight. A WRITE or READ whose frame the ring reset cuts is not performed, and one whose frame has gone out whole, its last symbol sampled by the next node at ring edge r + 3, is performed. While it lasts ``ring_out_frame`` is low and the node takes nothing. A request already raised to the core is not cancelled: a write completes in the core, and a read completes but its data are dropped. After the ring reset no access is open, so a FETCH returns IDLE, and a new WRITE or READ is answered BUSY until the old handshake has closed. The ring reset clears the reset-seen flag. The engine runs on.

Each reset is released through a two-flop synchronizer in its own domain. The first rising edge of a clock at which its domain's registers can change is the third one after the reset port rises, and an access or receive word in that cycle is taken. In ``test_mode`` the reset ports act directly.

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. Reads of unused bits and unused addresses return 0, and writes to them are ignored. Counters are 16 bits, stop at 0xFFFF, and are cleared by any write. Each counter counts its event at the edge given in the table, where E is the edge that samples the event's last symbol (for a payload, the EPF of its end sequence), C the edge that samples the symbol that truncates a packet (for a payload that is too long, its 1,029th byte), and B the cycle in which a packet's first word is on the transmit bus. A read performed in cycle A returns the counts made up to edge A - 1, and a clearing write performed in cycle A also discards a count made at edge A.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - read
     - 0x50584501
     -
   * - 0x0001
     - ``CONTROL``
     - read, write
     - 0x2
     - [0] matching and replies on, [1] scrambling on, [2] CRC-16 error armed (cleared as the corrupted header's word 2 is sent)
   * - 0x0002
     - ``PACING``
     - read, write
     - 32
     - [5:0] N, held to 16 to 32
   * - 0x0003
     - ``TX_SEQUENCE``
     - read, write
     - 0
     - [2:0] next transmit header sequence number
   * - 0x0004
     - ``RX_SEQUENCE``
     - read
     - 0
     - [2:0] next expected receive sequence number
   * - 0x0008
     - ``SEQ_START``
     - read, write
     - 0
     - [8:0] first descriptor
   * - 0x0009
     - ``SEQ_CONTROL``
     - write
     -
     - [0] start, [1] stop
   * - 0x000A
     - ``SEQ_STATUS``
     - read
     - 0
     - [8:0] current descriptor (once stopped, the STOP or unknown descriptor, or the descriptor that was running or being fetched when a stop write acted), [9] running, [10] error, [12:11] end of the last WAIT (0 none, 1 rule, 2 trigger, 3 timeout, and when several end a WAIT in one cycle, the rule, else the trigger, else the timeout), [17:13] its rule (0 unless a rule ended it), [31:18] low 14 bits of the loop count
   * - 0x0010
     - ``CAPTURE_CONTROL``
     - read, write
     - 0
     - [0] enable (reads as written, ``CAPTURE_STATUS`` bit 11 shows whether capture runs), [1] wrap, [2] headers, [3] link commands, [4] hits only, [8] start on trigger, [10:9] start line, [12] stop on trigger, [14:13] stop line
   * - 0x0011
     - ``CAPTURE_STATUS``
     - read
     - 0
     - [8:0] next entry (0 once the memory is full in stop mode), [9] wrapped, [10] waiting for the start trigger, [11] running, [12] stopped by trigger or full
   * - 0x0012
     - ``CAPTURE_OVERFLOWS``
     - read, clear
     - 0
     - counter, counts at edge E + 9
   * - 0x0013
     - ``TIMESTAMP_LOW``
     - read
     - 0
     - [31:0] of the timestamp, and bits [47:32] are copied to ``TIMESTAMP_HIGH``
   * - 0x0014
     - ``TIMESTAMP_HIGH``
     - read
     - 0
     - [15:0] the copy
   * - 0x0018
     - ``TRIGGER_SELECT``
     - read, write
     - 0
     - byte i for ``trig_out[i]``
   * - 0x0020
     - ``HEADERS_GOOD``
     - read, clear
     - 0
     - counter, counts at edge E + 7
   * - 0x0021
     - ``LINK_COMMANDS``
     - read, clear
     - 0
     - counter, counts at edge E + 7
   * - 0x0022
     - ``CRC5_ERRORS``
     - read, clear
     - 0
     - counter, counts at edge E + 7
   * - 0x0023
     - ``CRC16_ERRORS``
     - read, clear
     - 0
     - counter, counts at edge E + 7
   * - 0x0024
     - ``CRC32_ERRORS``
     - read, clear
     - 0
     - counter, counts at edge E + 7
   * - 0x0025
     - ``FRAMING_ERRORS``
     - read, clear
     - 0
     - counter, counts at edge C + 5
   * - 0x0026
     - ``SEQUENCE_ERRORS``
     - read, clear
     - 0
     - counter, counts at edge E + 7
   * - 0x0027
     - ``REPLY_OVERFLOWS``
     - read, clear
     - 0
     - counter, counts at edge E + 8 of the header whose reply is dropped
   * - 0x0028
     - ``REPLIES_SENT``
     - read, clear
     - 0
     - counter, counts at edge B - 4
   * - 0x0029
     - ``PACKETS_SENT``
     - read, clear
     - 0
     - counter of scripted packets, counts at edge B - 4
   * - 0x0040
     - ``RULE_VALUE_LOW``
     - read, write
     - 0
     - staged value [31:0]
   * - 0x0041
     - ``RULE_VALUE_HIGH``
     - read, write
     - 0
     - staged value [47:32] in [15:0]
   * - 0x0042
     - ``RULE_MASK_LOW``
     - read, write
     - 0
     - staged mask [31:0]
   * - 0x0043
     - ``RULE_MASK_HIGH``
     - read, write
     - 0
     - staged mask [47:32] in [15:0]
   * - 0x0044
     - ``RULE_ACTION``
     - read, write
     - 0
     - staged [0] enable, [2:1] reply kind, [12:4] template address
   * - 0x0045
     - ``RULE_COMMIT``
     - write
     -
     - [4:0] rule index
   * - 0x0080 + 8i + j
     - rule i
     - read
     - 0
     - j = 0 to 4 as the staging registers 0x0040 to 0x0044
   * - 0x1000 to 0x13FF
     - script memory
     - read, write
     -
     - bit 0 of the address selects the half of the 64-bit entry [9:1]
   * - 0x2000 to 0x23FF
     - template memory
     - read, write
     -
     - as the script memory
   * - 0x4000 to 0x47FF
     - capture memory
     - read
     -
     - [10:2] entry, [1:0] 32-bit word of the entry, word 0 = bits [31:0]

Register access
^^^^^^^^^^^^^^^

The core performs each ring access below address 0x1000 in one cycle of ``clk``, called the access's cycle A. A read returns the register's value in cycle A, without a change made at edge A. The node raises its request in the same ring cycle after a READ frame as after a WRITE frame, and the core takes the same steps for both. Two frames that reach the node in the same phase of ``ring_clk`` to ``clk`` are therefore performed the same number of core cycles after they start, whatever their commands and addresses.

.. list-table:: Cycles in which a write acts
   :header-rows: 1

   * - Register
     - A write performed in cycle A acts
   * - ``CONTROL``
     - from cycle A + 1
   * - ``TX_SEQUENCE``
     - on headers formed in cycle A + 2 or later. A header formed in cycle A + 1 or earlier takes the number it would have taken without the write
   * - ``RULE_COMMIT``
     - on headers whose match is decided in cycle A + 2 or later. A header decided in cycle A + 1 or earlier uses the old rule whole

Note that a write of ``TX_SEQUENCE`` or ``RULE_COMMIT`` acts one edge later than a write of ``CONTROL`` from a frame in the same position.

Memory access
^^^^^^^^^^^^^

A 64-bit script or template entry is written whole. A write to an even address stores its data in a staging register shared by the script and template memories, which the core reset clears. A write to the odd address of an entry writes the staged data as bits [31:0] and its own data as bits [63:32], in one memory cycle. The sequencer and the transmit builder therefore see an entry either whole before or whole after the write. Reads of either half read the memory.

A read of word 0 of a capture entry copies all 128 bits of the entry into a holding register and returns bits [31:0]. Reads of words 1 to 3 return the holding register's words, whatever entry their address names. An entry read in this order is never torn by a capture write.

Ring writes and reads of the script and template memories use a memory cycle that the sequencer and the transmit builder leave free. A readback of any memory is made only in a cycle with no other access to that memory, and a readback never meets a write of the same memory in one cycle.

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A ring write to a script or template entry, and a read of it by the sequencer or the transmit builder
     - the functional read goes first. The write takes the next free cycle, and the functional user sees the entry whole, old or new
   * - A readback of a capture entry, and a capture write
     - the capture write goes first, and the readback takes the next cycle without one
   * - A reply and a scripted packet
     - a reply that can be scheduled in the same cycle goes first, a packet already started is finished first, and a SEND waits while a received header is between framing and selection. A SEND scheduled before cycle F + 3 of a header's framing goes ahead of that header's reply
   * - Two ring accesses
     - the second is answered BUSY while the first is open
   * - A rule commit and a header being matched
     - the header uses one version of the rule whole, as given under Register access
   * - A write of ``TX_SEQUENCE`` and a header being formed
     - as given under Register access
   * - A register read and a change of that register
     - as given under Register access
   * - A write of ``CONTROL`` that changes scrambling, and words on either bus
     - as given under Scrambling
   * - A write of ``SEQ_CONTROL`` stop and a SEND
     - a SEND scheduled before the stop is sent whole, and a SEND not yet scheduled is dropped
   * - Two counter events in one cycle, or an event and a clearing write
     - the write wins, and the counter reads 0 after it
   * - A write of ``CONTROL`` and a header's word 2, formed in cycle F and on the bus in cycle F + 3
     - a write in cycle F or F + 1 acts on that header: with bit 2 at 1 it is corrupted, with bit 2 at 0 it is not. A write in cycle F + 2 or later acts on the next header. Where the bit was already 1 in cycle F + 2, that header is corrupted, and a write in cycle F + 2 decides the bit after it: 1 keeps it armed for the next header, 0 leaves it clear
   * - A write of ``CONTROL`` with bit 2 at 1 while a header is on the bus
     - with the bit clear before the write, that header is corrupted if its word 2 goes onto the bus two or more cycles after the write, and the next header otherwise. With the bit already armed, that header is corrupted either way
   * - A read of ``CONTROL`` and the word 2 of a header that the error corrupts
     - a read in cycle F + 2 or earlier returns bit 2 at 1, and a read in cycle F + 3 or later returns 0 until the bit is written with 1 again. Replies, scripted header packets and data packet headers behave alike
   * - A core reset with the CRC-16 error armed
     - the reset clears the bit, and no header after it is corrupted until the bit is written with 1 again. A header cut off by the reset is never completed on the bus
   * - A reply and a scripted packet, or two header packets back to back, with the error armed
     - the first header packet whose word 2 goes onto the bus two or more cycles after the arming write is corrupted, whichever kind it is, and the next one is not
   * - An access during a reset of either domain, or in the first cycle after it ends
     - as given under Resets

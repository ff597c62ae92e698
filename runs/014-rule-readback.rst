Rule readback at 10 ns
======================

The 1.1 layout's second worst setup path at 12.5 ns ran from the matcher's readback select to its rule word (``u_match.read_select_q[5]`` to ``u_match.rule_read_data[8]``, +1.723 ns), a path of logic depth, while a stage at 10 ns leaves about 8.0 ns for logic and wire. The matcher registered the 8-bit select that the registers unit formed from the address, and in the next cycle decoded it and selected one of 20 rules' five words or the staging words into ``rule_read_data``. The registers unit took that word one cycle later. The synthesis of release 1.2's RTL at 10 ns shows the same path with 9 cells behind the select flop:

.. code-block:: text

   u_match.read_select_q[7] -> u_match.rule_read_data[3]     arrival 7.593 ns, slack +0.751 ns
     dfrtp_1, inv_1, nand2_1, or3_1, and2b_2 (fanout 16), a22o_1, a221oi_1, nand4_1, or4_1, or4_1
   u_regs.access_address[12] -> u_match.read_select_q[5]     arrival 6.379 ns, slack +2.137 ns
     or4_1, or3_1, inv_1, nand3_1, or3_1, nand2_1 in the registers unit, then the wire across the die

Fix
---

Every access spends a decode, a settle and a select cycle in the registers unit before its cycle A, whatever its address, so the readback is spread over those cycles and takes no stage of its own. The registers unit now passes the address bits [8:0] to the matcher with no logic in front of them. The matcher decodes them into one flag for each word of every rule and of the staging (105 flags) and registers the flags at the end of the decode cycle. Three groups of sources (rules 0 to 6, 7 to 13, and 14 to 19 with the staging) each select their word by an AND-OR of the flags into 32 flops of their own at the end of the settle cycle. The OR of the three group words goes across the die into the registers unit's ``rule_word`` at the end of the select cycle, as the single ``rule_read_data`` register did before. The word therefore reaches ``rule_word`` and ``response_data`` at the same edges as in release 1.2, and no access's cycle moves. The matcher selects nothing for addresses outside the rules and the staging, where release 1.2 selected whatever rule word the address bits named, and the registers unit uses the word only for rule and staging addresses.

Synthesis at 10 ns
------------------

Both netlists are from ``make synth``, at commit b99e216 (release 1.2's RTL) and at commit 986b775. Paths were timed on the written netlists with the constraints and the synthesis aim of 1.3 ns of setup uncertainty. Wires are estimated by fan-out alone, so the crossings of the die are not in these figures.

.. list-table::
   :header-rows: 1

   * - Path
     - Before: arrival, slack (ns)
     - After: arrival, slack (ns)
   * - address into the matcher (end of the decode cycle)
     - 6.379, +2.137
     - 4.038, +4.458
   * - word selection (end of the settle cycle)
     - 7.593, +0.751 (9 cells)
     - 5.166, +3.178 (4 cells: a22o, a221o, or4, or4)
   * - matcher to ``u_regs.rule_word`` (end of the select cycle)
     - 1.239, +7.155
     - 2.162, +6.232 (an OR of the three groups)
   * - ``u_regs.rule_word`` to ``response_data`` (end of cycle A)
     - 4.372, +3.947
     - 3.896, +4.442

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 21,626
     - 21,774
   * - Registers
     - 5,556
     - 5,717
   * - Area with the macros (um2)
     - 2,519,161.9
     - 2,523,793.9
   * - Standard cell area (um2)
     - 242,854
     - 247,486
   * - Cells of ``u_match``, ``u_regs``
     - 9,427, 1,801
     - 9,525, 1,808
   * - Worst slack, TNS (ns)
     - -1.540 (``u_seq``), -80.55
     - -1.811 (``u_rx``), -89.11

The readback has 161 more flops: 105 flags and 96 group flops against the 8 select and 32 word flops. The worst paths of both netlists lie in the sequencer's counters and the receive unit, whose RTL did not change. Their cell counts moved by up to 24 cells and their worst slacks by up to 0.4 ns between the two runs, as synthesis stops at its aim. So did the registers unit's response path from its state register, also unchanged in RTL, from 5.492 to 6.541 ns of arrival (+1.823 ns). Added to the 1.1 core, the 4,632 um2 move the starting utilization by 0.085%.

Other arrangements were synthesized on the way, each timed in the same way:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Word selection: arrival, slack (ns)
     - Registers
   * - 26 flags (one a source, one a word) from the old 8-bit select, one AND-OR over all sources
     - 7.056, +1.288, and the address path 7.838, +0.544
     - 5,574
   * - 26 flags from the address, three groups
     - 5.963, +2.380
     - 5,638
   * - 105 flags, one AND-OR over all sources into 32 flops
     - 5.702, +2.645
     - 5,653
   * - 105 flags, three groups (kept)
     - 5.166, +3.178
     - 5,717

The groups were kept because each group's AND-OR gathers from a third of the rules, and the gathering across the whole matcher moves into the select cycle, which holds only an OR and the wire to the registers unit.

Checks
------

``make rule-read-cycle`` drives the request interface of the registers unit with the matchers and checks every access against the seventh edge after its request:

.. code-block:: text

   RULE READ PASS: 461 accesses, each acknowledged at edge 7

Release 1.2's registers unit and matcher pass the same test with the same count, run from a copy of the testbench with the old select's port name. ``make rule-read-cycle-fault`` plants each delay in a copy of the RTL, and the test fails on both:

.. code-block:: text

   stall: RULE READ FAIL: 331 failures in 461 accesses
     rule read at 0x0080: acknowledged at edge 8 after the request, expected 7
   late:  RULE READ FAIL: 220 failures in 461 accesses
     rule read at 0x0080: read 0x00001252 at the acknowledge edge, expected 0x13570000

The sign-off command's lock, design and bench checks of ``pxe100`` passed (bench 16 of 16, reply 12 cycles, payload 128, ring service 55, as before), and its coverage check gave 99.9% of lines and 99.4% of branches, the same points unreached as before. Its mutant check passed with 30 of 30 mutants caught and 19 of 20 in control logic. The survivor sets ``value_write`` of rule 17 at 1 in the condition of its value register, which then loads the unchanged staging words again at the action edge, and release 1.2's RTL leaves the same survivor in the same check. The synthesized netlist is proved equal to the RTL (``make synth-eqcheck``), and the IHP reference synthesizes (27,056 cells, 5,717 registers).

Not done or unchecked
---------------------

- No layout was built at 10 ns, so the wire across the die in the address and select cycles is not in the figures.
- An equivalence proof against release 1.2's registers unit and matcher was tried and does not close: the check pairs ``u_regs.rule_word``, which now differs for addresses that are not rules or staging. The directed test is the check of the cycles.

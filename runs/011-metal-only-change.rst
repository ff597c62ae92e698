Metal-only change
=================

Release 1.2 adds the one-shot CRC-16 error of ``CONTROL`` bit 2 to the routed layout of release 1.1 in metal alone. The start is ``build/flow/final.odb`` as make rebuilds it from the frozen 1.1 sources, byte for byte the DEF of the 1.1 sign-off. The change's layout is that of commit 52aa66a (``eco/patch.tcl`` and ``eco/route.tcl``), built by ``make eco-route eco-gds eco-views``, and the sign-off run is ``signoff run signoff/pxe_eco.toml --record`` at commit a921de7, with the patched bench of that commit.

The patch
---------

The patched RTL synthesizes to 21,571 cells with 5,556 registers, three more than release 1.1: ``u_regs.crc_error``, ``u_tx.crc_word_formed`` and ``u_tx.crc_word_scrambled``. Their fan-in cones were mapped by hand onto 15 spares of four islands (specification, section Metal-only change of release 1.2), and the project's equivalence run proved the patched netlist equal to the patched RTL before any routing:

.. code-block:: text

   eco: 15 spares used, 31 nets touched
   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0 ...

Its fault case, the same netlist with the flip taken from the wrong polarity (``spare_i34_xor2_0/B`` on ``eco_flip_n_east``), ends ``Verdict: NOT-EQUIVALENT (exit 1)``.

The routing stage runs the patch inside an incremental global route, destroys the wires of the 31 touched nets, and routes them again on met1 to met4. It takes 26 seconds. The router found one antenna violation at global route and mended it with a jumper, and the detailed route ended with no violation:

.. code-block:: text

   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO ANT-0002] Found 0 net violations.

The first routed patch drove the error bit 486 um from island 25 to island 32 straight from its flop. The review of the plan had estimated 0.71 to 0.86 ns of slew on that leg (case E7), and the first sign-off run measured 0.726 ns at ``spare_i32_nand2_0/A``, the worst slew of the block against the limit of 0.75 ns. The leg is now driven by island 25's buffer, whose output slew is 0.374 ns. The two ``inv_2`` legs of about 490 um stay at 0.66 ns at most.

Rerouted nets
-------------

The 31 nets hold 5,293 um of wire, 3,310 um of it on the 15 new nets. The block's wire grew by 4,118 um, to 2,823,178 um.

.. list-table:: Rerouted nets, by length (the stage's report)
   :header-rows: 1

   * - Net
     - Wire (um)
     - Role
   * - ``eco_word_formed_west``, ``eco_word_formed_east``
     - 506.1, 501.9
     - the word-formed strobe westward, through the buffers of islands 34 and 33
   * - ``eco_flip_n_east``, ``eco_flip_east``
     - 495.2, 487.1
     - the flip eastward, through island 32's buffer and island 33's inverter
   * - ``eco_crc_error_sent``, ``eco_crc_error_east``
     - 488.5, 471.8
     - the clear westward and the error bit eastward between islands 25 and 32
   * - ``net91369``, ``net91453``, ``net95489``
     - 256.2, 193.1, 163.5
     - the core reset branches of the three flops
   * - ``_0139_``, ``u_regs._0105_``, ``u_regs.selected[1]``, ``u_regs._0893_``
     - 203.4, 166.3, 195.9, 115.1
     - ``access_data[2]``, the inverted ``CONTROL`` write strobe, the ``CONTROL`` select and the response's bit 2
   * - ``u_tx._0189_``, ``u_tx.scrambled_data[10]``
     - 202.0, 159.5
     - the ``WORD_HEADER2`` decode and the scrambled bit 10
   * - ``eco_tx_data_10``, ``eco_response_2``
     - 170.1, 116.7
     - the new inputs of ``tx_data[10]`` and ``response_data[2]``
   * - ``clknet_leaf_686_clk``, ``clknet_leaf_715_clk``, ``clknet_leaf_461_clk``
     - 154.8, 43.5, 40.2
     - the clock leaves of the three flops
   * - the four islands' tie nets and the local nets in the islands
     - 3.9 to 34.7 each
     -

Clock leaves
------------

The stage reads each leaf before and after the change at ss:

.. code-block:: text

   start clknet_leaf_686_clk driver slew 0.072 ns
   start   u_regs.match_enable$_DFFE_PN0P_/CLK arrival 3.765 ns slew 0.072 ns
   changed clknet_leaf_686_clk driver slew 0.187 ns
   changed   spare_i25_dff_0/CLK arrival 3.876 ns slew 0.187 ns
   changed   u_regs.match_enable$_DFFE_PN0P_/CLK arrival 3.871 ns slew 0.187 ns
   start   u_tx.formed_data[28]$_DFF_PN0_/CLK arrival 3.662 ns slew 0.081 ns
   changed   spare_i34_dff_0/CLK arrival 3.686 ns slew 0.102 ns
   start   u_tx.u_reply_queue.entry[3][2]$_DFFE_PN0P_/CLK arrival 3.788 ns slew 0.096 ns
   changed   spare_i32_dff_0/CLK arrival 3.802 ns slew 0.108 ns

The leaf of the ``CONTROL`` register now carries 155 um of wire to three sinks, and its two registers arrive 106 ps later. The clock report counts 5,425 registers on ``clk`` where release 1.1 had 5,422, with a skew of 0.331 ns at ss (0.333 ns) and the same insertion delay to the picosecond.

Paths through the new logic
---------------------------

At ss in ``func`` the closest setup path through the change is the register read of ``CONTROL``, from ``u_regs.state[1]`` into ``u_regs.response_data[2]/D`` through the ``aoi21`` and ``inv`` of island 25, with +4.528 ns. The error flop's own input has +7.435 ns and the path from the error flop to ``tx_data[10]`` +7.679 ns. At ff the closest hold path is ``u_regs.access_data[2]`` into the error flop through island 25's ``mux2``, with +0.186 ns, and the word-formed flop into the scrambled-stage flop has +0.366 ns. Both modes give the same figures. The block's worst setup and hold paths are those of release 1.1.

Sign-off
--------

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 412 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  goals        7 of 7 items passed, 0 s
   PASS  mutants      2 of 2 items passed
           note: survivor 95 (control): ... u_match.g_rule[17].value_write stuck at 1 as the condition of 'end else if (value_write) begin' ...
   SIGNOFF PASS pxe-eco: 31 passed; not applicable: levels, faults, record

The frozen check holds base_layers, placement, pins, pin_order, outline, ports and clock_tree against the start DEF, with the three flops excepted as new sinks, and the met5 and via4 shapes. Its figures are 0 cells added, removed, moved and resized, and 31 nets rerouted, and the goals hold the first four at 0.

.. list-table:: Release 1.1 and release 1.2 (sign-off runs of signoff/pxe.toml and signoff/pxe_eco.toml)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup slack at ss, ``func`` and ``shift``
     - +1.695, +5.847 ns
     - +1.695, +5.847 ns
   * - Hold slack at ff, both modes
     - +0.1133 ns
     - +0.1134 ns
   * - Setup and hold slack at tt, ``func``
     - +4.238, +0.228 ns
     - +4.238, +0.228 ns
   * - Wire length
     - 2,819,060 um
     - 2,823,178 um
   * - Power on the workload
     - 101.64 mW
     - 101.66 mW
   * - Static IR drop on VPWR
     - 5.50 mV, 0.31%
     - 5.50 mV, 0.31%
   * - Clock skew (sign-off, clock report)
     - 0.379 ns, 0.333 ns
     - 0.379 ns, 0.331 ns
   * - Insertion delay at ss, tt, ff (clock report)
     - 3.62, 1.99, 1.32 ns
     - 3.62, 1.99, 1.32 ns
   * - Registers, timed endpoints
     - 5,553, 31,024
     - 5,556, 31,036
   * - Cells added, removed, moved, resized; nets rerouted (frozen)
     -
     - 0, 0, 0, 0; 31
   * - Mutants, control mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Line and branch coverage
     - 99.92%, 99.39%
     - 99.93%, 99.40%

The workload takes 978,257 ns in place of 976,895 ns because the patched bench arms the error five times, and the power figure follows.

The project's own scripts
-------------------------

``make eco-signoff-scripts`` on the changed layout, all passing, each fault case caught:

.. code-block:: text

   traces equal: 78214 transmit words, 120 capture entries
   crc error: armed 5 times, 5 headers corrupted, 13 readbacks
   XCHECK PASS after 1352 core and 423 ring cycles
   chain 0: 775 flops, 97 bits checked, 0 wrong   (and chains 1 to 7)
   SCAN PASS
   PASS clock          55 spare flops, none clocked but the 3 used by a change
   PASS reach          worst 242.7 um from a complete island, max_cap87357, over 32840 logic cells, limit 250 um
   PASS budget         1212.0052 pF placed, budget 1212.0 pF
   spare used fault case: caught

The trace comparison runs the IHP reference synthesized from the patched RTL and the routed netlist of the change on the patched bench's workload, with the error armed. The spare check runs with the change's list of 15 spares, and its new fault case leaves ``spare_i34_xor2_0`` out of the list and names the unclocked ``spare_i00_dff_0`` in it. The floorplan check reads the placed design, which both releases share, and is not run on the routed DEF of the change.

Bench
-----

The patched bench adds the run ``crc_error`` (33,582 cycles, 0.64 s in the sign-off command's simulator) and arms the error five times in the workload. The run classes each ``CONTROL`` write by the cycle in which the core performs it, from an aligned read of ``TIMESTAMP_LOW``, and fails when a class has no case:

.. list-table:: Write classes of the run crc_error, relative to cycle F of a header's word 2
   :header-rows: 1

   * - Write
     - before F
     - F
     - F + 1
     - F + 2
     - after F + 2
     - on the bus, that header
     - on the bus, the next
   * - arm
     - 9
     - 3
     - 1
     - 1
     - 2
     - 3
     - 2
   * - disarm
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 2
   * - arm again
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 2

Planted faults in scratch copies of the patched RTL (the error never clears, clears a cycle early, inverts bit 9, also corrupts link commands, reads bit 2 as 0, and the ``CONTROL`` write or the readback a cycle late) each failed the run, and the first three also the workload.

What failed or was not checked
------------------------------

- The first sign-off run of the change, before the bench patch landed, failed bench, gate simulation, mutants and coverage on the missing run ``crc_error``, and record, which had no figures for the configuration yet. Every other check passed on that layout.
- Mutant 95 survives: ``u_match.g_rule[17].value_write`` stuck at 1 inside the rule's clock-gated register. The gate opens for the value write and for the action write of the cycle after it, and the staging registers cannot change between them, so the rule loads the same value twice and the mutant behaves as the design at the ports. No test was found that tells them apart.
- The race sweep of the run ``crc_error`` uses ACK replies. Scripted and data packet headers are corrupted in the directed cases and the back-to-back case, not swept cycle by cycle. In the workload the readback of bit 2 is mostly left open, because a header falls inside the read's window.
- The scan cost of the three non-scan flops (about 80 stuck-at faults, 0.03%) is estimated by counting pins. No ATPG was run.

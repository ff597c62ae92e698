Release 2.2
===========

Release 2.2 recovers the power of the 100 MHz grade on new base layers of release 1.2's outline. Sign-off's power of release 2.1 was 115.16 mW on the sustained workload, of which 44.19 mW was the SRAM view's clock-pin energy, charged at all 16 macro clock pins in every cycle although no port is selected in more than 3.5% of the cycles (design review V1). The limits of the grade now hold the power to 80 mW. Release 2.2 gates each macro port's clock by its select in the sky130 wrapper, gates six rarely loaded register groups, and has a clock tree of another structure (design review U3). It takes 68.81 mW.

.. image:: ../doc/layout.png
   :width: 400

Changes
-------

- SRAM port clocks (commit 2b3a392): one ``pxe_clock_gate`` in front of each of the 16 macro clock pins, enabled by the port's select for the coming edge, test enable on ``scan_en``. The IHP wrapper gates its single macro clock by either select. No stage is added to the reply path.
- Register groups (commit 1f5f940): the header, first-half and command registers of ``pxe_rx_header`` and the readback registers of ``pxe_seq`` and ``pxe_tx``, 416 flops that the workload loads in under 0.05% of its cycles, each on a gate of its own. The gain was ranked from the per-instance table of release 2.1: their clock pins took 1.64 mW of the 9.13 mW of the registers on the ungated clock.
- Clock tree (commit d08663a): taps near their sinks that drive the leaf buffers directly, with the SRAM gates at the leaf level (specification, section Clocks).
- Spare islands at both ends of each readback channel (commit 4eaa86c), and the decap budget derived again, 1,015 pF (commit ab1bc09).

The outline, pins and macro placement stay release 1.2's, and the floorplan check and the abstract comparison hold them. The locked bench of release 1.2 is unchanged, and its reply latency stays 12 cycles (13 with a pacing gap).

Clock tree
----------

Every register clock passes the root, a branch buffer at the hub, a tap and a leaf, where release 2.1 had the root, a branch, a tap, three builder levels and the leaf. A gated register passes the root, a branch, its gate, a buffer beside the gate and the leaf. Each SRAM gate is a load of a tap. The clock tree stage's log of the release layout:

.. code-block:: text

   cts: region transmit    496 sinks,  51 leaves,  4 SRAM gates,  8 taps, 2 branches
   cts: region sequencer   178 sinks,  16 leaves,  4 SRAM gates,  6 taps, 2 branches
   cts: region receive     761 sinks, 115 leaves,  4 SRAM gates, 16 taps, 4 branches
   cts: region capture     155 sinks,  29 leaves,  4 SRAM gates, 11 taps, 5 branches
   cts: region registers    84 sinks,  14 leaves,  0 SRAM gates,  2 taps, 1 branches
   cts: region receive    25 clock gates, 8 branches
   cts: region registers  19 clock gates, 7 branches
   cts: region capture     8 clock gates, 2 branches
   cts: 97 branches centred on 3.052 ns within 0.099 ns, 153 delay cells

The structure was reached in these steps, each judged by ``signoff run --only parasitics,slack,clocks,electrical,power`` on the routed layout (the first three on the RTL before the register groups were gated):

.. list-table:: Versions of the tree (sign-off at ss with derates: mean clock arrival, skew, port registers from their mean; clock pin slew at tt)
   :header-rows: 1

   * - Version
     - Arrival (ns)
     - Skew (ns)
     - Ports (ns)
     - Slew (ps)
     - Setup (ns)
     - Power (mW)
   * - Release 2.1: trunk, taps, builder below
     - 3.350
     - 0.299
     - 0.186
     - 114
     - +0.652
     - 115.16
   * - Leaves of 32 registers in 250 um, a gate's buffer beside it
     - 2.932
     - 0.392
     - 0.182
     - 202 (fails)
     - +0.637
     - 69.33
   * - Leaves of 16 in 100 um, slew aim 0.3 ns
     - 3.094
     - 0.508
     - 0.110
     - 182 (fails)
     - +0.638
     - 70.29
   * - Leaves of 32 in 250 um, leaf aim 0.2 ns
     - 2.907
     - 0.396
     - 0.216
     - 231 (fails)
     - +0.998
     - 67.47
   * - Leaves of 16 in 100 um, leaf aim 0.2 ns, taps of 12 (release)
     - 3.147
     - 0.405
     - 0.191
     - 127
     - +0.773
     - 68.81

Two versions were dropped at the tree stage. With each gate driving its leaves itself, the gate's output took 1.15 ns to its leaves (slew 1.0 ns at ss), and with several buffers fanned out below each gate they stood far from it and the gated branches came out later (centred on 3.26 ns). The long leaves of 250 um give the lowest insertion delay, but the wire beyond a leaf buffer lifts the slew at its far registers over sign-off's 150 ps at tt. Leaves of 100 um hold it, and the leaf aim of 0.2 ns at ss leaves room for what routing adds.

The project's clock report on the release layout (``make clock-report clock-report-typical``, now in the place and route tool):

.. list-table:: ``clk`` in ``func``, routed and extracted: mean insertion delay over the registers, skew, port registers from their mean, arrival at the SRAM clock pins (ns)
   :header-rows: 1

   * - Corner
     - Mean
     - Skew
     - Ports
     - Macro pins
   * - ss_100C_1v60
     - 3.114 (3.271)
     - 0.413 (0.270)
     - 0.182 (0.136)
     - 2.935 to 3.164
   * - tt_025C_1v80
     - 1.694 (1.783)
     - 0.218 (0.145)
     - 0.082 (0.085)
     - 1.588 to 1.729
   * - ff_n40C_1v95
     - 1.117 (1.177)
     - 0.162 (0.106)
     - 0.058 (0.061)
     - 1.046 to 1.139

The figures of release 2.1 are in parentheses. The aim of 2.5 ns at ss is missed again, by 0.61 ns. The delay of the root stage is about 0.65 ns, because the hub net carries the trunk wire and 33 branch buffers (slew 0.57 ns at their inputs), a branch with its long wire to the region takes about 0.7 ns, and the gated branches, which set the target that the others are balanced to, add the gate, its buffer and the leaf, about 1.5 ns. The aim stays open. A level of buffers at the hub that shares out the branch inputs, or gates cloned for each leaf, are the changes left; a gate clone adds latches that are not in the RTL, which the equivalence and register checks would have to follow. Skew rose from 0.270 to 0.413 ns at ss, within the specification's 0.5 ns, since the builder balanced inside a tap's tree and the script balances only taps and gates.

Gating checks and macro paths
-----------------------------

``make macro-paths`` now also reports the worst gating check into the SRAM gates' enables:

.. code-block:: text

   macro paths, fast corner, 456 macro inputs          slack 0.2056 (uncertainty 0.0755)
   SRAM clock gate enables, fast corner, 16 pins       slack 0.7347
   macro paths, slow corner, 456 macro inputs          slack 1.9843 (inter-clock uncertainty 0.380)
   SRAM clock gate enables, slow corner, 16 pins       slack 1.8235
     Startpoint: u_tx.u_reply_queue.occupied[0]$_DFF_PN0_
     Endpoint: u_template_ram.u_hi_b_gate.u_gate (rising clock gating-check end-point clocked by clk)

The worst macro setup path of release 2.1, ``header_done`` to a template select at +0.77 ns, is no longer the worst. The worst macro input at ss now starts at the reply queue, with +1.98 ns, and the worst gating check, into template port B's gates, keeps +1.82 ns, so no port needed an earlier, coarser enable. The U1 hold margin holds at every macro clock pin behind its gate (``make check-macro-hold`` passes, and both of its fault cases are caught).

Power
-----

Sign-off's power, summed by class with ``make power-classes``:

.. list-table:: Power by class on the sustained workload, tt, 10 ns (mW)
   :header-rows: 1

   * - Class
     - Release 2.1
     - Release 2.2
   * - SRAM count (6 mW a macro)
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

.. list-table:: Each macro port's clock: share of the workload's cycles in which it runs, the rest gated
   :header-rows: 1

   * - Port
     - Runs
     - Gated
   * - Templates A
     - 3.4215%
     - 96.58%
   * - Templates B
     - 0.0103%
     - 99.99%
   * - Capture A and B, both memories
     - 0.1239%
     - 99.88%
   * - Scripts A
     - 0.0537%
     - 99.95%
   * - Scripts B
     - never
     - 100%

The 16 SRAM clock pins take 0.220 mW, as the specification derives (section Power). The clock network's power, 9.35 mW, is 0.38 mW below release 2.1's, with 70 gates where there were 48.

Sign-off
--------

``make -k signoff SIGNOFF_FLAGS=--record`` on commit 646d57e, which renewed runs/signoff.csv (commit d93f7d3):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 102 s
   PASS  clocks       16 of 16 items passed, 156 s
   PASS  power        4 of 4 items passed, 160 s
   PASS  ir           2 of 2 items passed, 314 s
   PASS  lvs          10 of 10 items passed, 586 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pxe100: 30 passed; not applicable: frozen, levels, faults, record

Every own script and fault case of ``make signoff`` passed, the new SRAM clock gate test and power table among them. 

The release run, ``signoff run signoff/pxe100.toml --release``, ran in a worktree of commit d93f7d3 with an empty build folder, after ``make synth gds views`` there, with tb/pending empty:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 200 s
   PASS  power        4 of 4 items passed, 277 s
   PASS  clocks       16 of 16 items passed, 277 s
   PASS  drc          3 of 3 items passed, 1144 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pxe100: 31 passed; not applicable: frozen, levels, faults

It took 21 min 49 s with the build. ``make signoff`` on a fresh clone of d93f7d3, with build/ and HOME empty, ended SIGNOFF PASS with 31 checks and exit 0 after 24 min 7 s, every own script passing and every fault case caught, with the figures below. Both rebuilt the routed DEF of the record run byte for byte. CI (``.ci/run`` on a fresh clone of c4c5415 with an empty HOME) passed 20 steps in 6 min 36 s, the SRAM clock gate test and the sequencer opcode test with their fault cases among them.

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Power (sustained workload, tt)
     - 115.16 mW
     - 68.81 mW (limit 80 mW)
   * - Setup slack at ss, ``func``
     - +0.652 ns
     - +0.773 ns
   * - Hold slack at ff
     - +0.115 ns
     - +0.121 ns
   * - Mean insertion delay at ss (clock report)
     - 3.271 ns
     - 3.114 ns
   * - Skew at ss, port registers from their mean
     - 0.270 ns, 0.136 ns
     - 0.413 ns, 0.182 ns
   * - Synthesized cells
     - 21,775
     - 21,443
   * - Standard cell area
     - 384,436 um2
     - 373,602 um2
   * - Wire
     - 2,817,511 um
     - 2,793,563 um
   * - Clock gates
     - 48
     - 70 (54 on registers, 16 on macro ports)
   * - Spares
     - 433 in 51 islands, farthest cell 247.5 um
     - 440 in 55 islands, farthest cell 243.3 um
   * - Decap
     - 1,155 pF in 34,354 cells
     - 1,015 pF in 30,328 cells
   * - IR drop (``VPWR``)
     - 6.13 mV, 0.34%
     - 3.31 mV, 0.18%

The static drop halved because the macros, which dominate the supply current, no longer take the clock-pin energy of every cycle.

Hand-off
--------

``make handoff handoff-check handoff-check-fault`` on commit d93f7d3 passed. The traces of the IHP reference netlist and of the routed sky130 netlist are equal on 96,832 transmit words and 120 capture entries, with a reply latency of 12 cycles and a payload of 128 cycles.

Placement of the gates
----------------------

The SRAM gates are kept out of the placement fences and placed at the clock tree stage beside their macro's clock pin, then held there, since the repair had moved them by up to 490 um towards their enables' drivers. A first version placed them in the place stage and legalized the design before the port buffers were inserted; the new port buffers then went to free sites outside the fences, the west ones into the north readback channel, and a receive input ran there and back. The finishing stage failed its spare reach (323.5 um). Spare islands at the ends of the readback channels now reach the gaps beside the outer macros, into which legalization also pushes cells from the crowded east and west edges of the band (251.7 um before, 243.3 um after).

Not checked here
----------------

- The insertion delay aim of 2.5 ns at ss is not met (3.114 ns).
- The IHP wrapper's gate is run only by the trace comparison, not by the wrapper test.
- The SRAM's power and timing rest on its typical-only view, so the power, the IR drop and the macro paths are estimates. The view charges no energy for a stopped clock, and the macros' own decoupling is unknown.
- Control mutant 104 of the sign-off draw, the opcode case's match inverted in the logic of the sequencer's error bit, survives the locked bench, which runs no unknown opcode: 19 of 20 control mutants and 30 of 30 over all, against bars of 14 and 26. It survived as well on the RTL before the register groups were gated (line 173 there), with the same draw. The own test ``make seq-opcode`` (commit 82cec3f) catches it and runs in CI, but the sign-off check counts only the locked bench.
- The workload never reads the scripts back, so the gate of script port B and the readback registers of ``pxe_seq`` are never opened in it.

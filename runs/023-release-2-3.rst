Release 2.3
===========

Release 2.3 is the layout of release 2.2 with a testbench that closes the open items of the release 2.2 review (design review W1 to W4) and of the bench review (T1). The RTL, the constraints, the flow and the synthesis script are locked as release 2.2 left them, and the flow rebuilds the routed DEF of release 2.2 byte for byte. Only the testbench, its run list's content, the own tests and the documents changed.

Testbench
---------

The sequencer run now gives every unknown opcode, 5 to 15, as the first descriptor of a script, each followed by a restart, and unknown opcodes after a WAIT that times out, one that a rule ends and one that a trigger ends, after a LOOP that has run out, as a LOOP's target, and right after a SEND of a 1,024-byte packet. Every unknown descriptor carries a SEND's fields and is followed by a real SEND, so a decode that went on would send a packet that no SEND explains. The trigger that ends the WAIT moves by one cycle a case against a ``SEQ_STATUS`` read performed in a known cycle, and the first read that finds the sequencer stopped (5 cycles after the trigger at 10 and 12.5 ns) must show the error bit. Control mutant 104 had survived although the run already gave opcodes 5, 9 and 15: the mutant shows only in the cycle of the stop and after a restart that follows an unknown opcode, and the model held the error bit as unknown after such a restart. The model now compares it exactly, and a start ends a running loop in the model as it does in the RTL. The interface says both.

The workload's stream holds 80 data packets instead of 24. At 10 ns the old stream lasted about 3,300 cycles and held about ten ring accesses, too few for any arming rule to reach several times the guard. Each round of ring traffic during the stream reads a template word and a script word back, and the ``CONTROL`` write that arms the CRC-16 error follows every k-th round, with k set from the ring time of the first round and the first arming so that 12 armings, three times the guard of four corrupted headers, fit the shortest stream at the core period. The write and its readback are planned together at request phases from 0.3 to 0.7 of the core period. An early readback falls inside a data packet and must read bit 2 at 1, and a late one waits for the corrupted header and must read 0. Before the stream the workload loads the other 18 rules (disabled) and clears every counter, as software sets up a run, so that every clock gate of the block opens in the activity for power. Before that change 25 of the 70 gates never opened: those of rules 2 to 19 and of seven error and overflow counters.

``make bench-sweep`` (CI) runs the twelve runs at the seven core periods of run record "Bench across clock ratios", two at a time. On the bench of release 2.2 it failed at 9.9 ns on the workload's guard ("the workload's readbacks of CONTROL never saw bit 2 at both values", armed 4 times), and that guard failed at five of the seven periods. On the new bench all 84 runs pass (57 s):

.. list-table:: The workload's guard figures at each core period (``make bench-sweep`` at 466a755)
   :header-rows: 1

   * - Period (ns)
     - k
     - Armed
     - Corrupted
     - Bit 2 read at 1 and at 0
     - Script readbacks
   * - 9.9
     - 1
     - 14
     - 13
     - 7, 7
     - 14
   * - 10
     - 1
     - 14
     - 13
     - 7, 7
     - 14
   * - 10.05
     - 1
     - 12
     - 11
     - 6, 6
     - 12
   * - 11
     - 2
     - 13
     - 13
     - 7, 6
     - 24
   * - 12.4
     - 2
     - 14
     - 14
     - 7, 7
     - 26
   * - 12.5
     - 2
     - 14
     - 13
     - 8, 6
     - 26
   * - 13.3
     - 1
     - 18
     - 17
     - 10, 8
     - 18

Own tests
---------

``make ram-clock-gate`` also runs the IHP wrapper beside its ungated form on the IHP kit's macro and cell models, 4,574 cycles of which 964 select port B alone. Its fault case, the gate enabled by port A's select alone, fails first on the clock pin in cycle 61, a cycle with port B alone selected, and then on port B's read data in cycle 62, as the target requires. ``make power-classes`` lists the clock gates by bank with their least gated clock rate and fails where a gate never opens; its fault case holds one gate closed. On the workload of the first merge it failed with 25 gates, and on the release workload it passes with all 70 open.

Sign-off
--------

``make -k signoff SIGNOFF_FLAGS=--record`` at b2e3a72 renewed runs/signoff.csv (commit 5b70894) and exited 0 after 21 min 33 s:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 75 s
   PASS  gatesim      24 of 24 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  power        4 of 4 items passed, 209 s
   PASS  mutants      2 of 2 items passed, 253 s
   PASS  drc          3 of 3 items passed, 1082 s
   SIGNOFF PASS pxe100: 30 passed; not applicable: frozen, levels, faults, record

The mutant check names the run that catches control mutant 104:

.. code-block:: text

   104,control,caught,test=sequencer,"rtl/pxe_seq.sv:180: the case match for 'case (opcode)' inverted, in the logic of u_seq.error"

Sign-off's RTL comparison notes that it is not a full proof: 109 of its 17,725 compare points, the header CRC registers of ``pxe_rx_header`` (29), the CRC-32 state of ``pxe_rx_payload`` (32) and the CRC-16 and CRC-32 registers of ``pxe_tx`` (48), rest on 20,000 random cycles in 64 runs, with no difference found. The project's own proof of the synthesized netlist against the RTL (``make synth-equivalence``, run again on the netlist of this layout) compares every output and every macro input, 776 points, with the registers free rather than paired one to one, and ends "Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate". A difference in those 109 registers that reached an output or a macro pin would have failed it.

The release run, ``signoff run signoff/pxe100.toml --release``, ran in a worktree of commit 5b70894 with an empty build folder, after ``make synth gds views`` there, with tb/pending empty:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  power        4 of 4 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 230 s
   PASS  drc          3 of 3 items passed, 1053 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pxe100: 31 passed; not applicable: frozen, levels, faults

It took 20 min 24 s with the build. Its synthesized netlist, routed netlist and routed DEF are byte for byte those of the release run of 2.2 (commit d93f7d3), and sign-off's rebuilt check holds the committed views of release 2.2 equal to its build.

``make signoff`` on a fresh clone of 14d0219, with build/ and HOME empty, ended SIGNOFF PASS with 31 checks and exit 0 after 21 min 38 s, every own script passing and every fault case caught. It gave the figures below and the routed DEF of release 2.2 byte for byte. CI (``.ci/run`` on a fresh clone of 14d0219 with an empty HOME) passed 21 steps in 7 min 40 s, the bench sweep (84 runs in 53 s) among them.

Every own script and fault case of ``make signoff`` passed. The traces of the IHP netlist and the routed sky130 netlist are equal on the new workload: 264,968 transmit words and 400 capture entries. ``make handoff handoff-check handoff-check-fault`` at 5b70894 passed in 2 min 42 s, with the same trace figures and the hand-off netlist proved equal to the RTL.

.. list-table:: Release 2.3 against release 2.2
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Power on the sustained workload, tt
     - 68.81 mW
     - 68.90 mW (limit 80 mW)
   * - SRAM count, SRAM view
     - 48.00, 0.37 mW
     - 48.00, 0.41 mW
   * - Clock tree, registers, other logic
     - 9.35, 8.35, 2.74 mW
     - 9.35, 8.36, 2.79 mW
   * - Selected share: templates A and B
     - 3.42%, 0.010%
     - 4.04%, 0.0053%
   * - Selected share: capture (each port), scripts A and B
     - 0.124%, 0.054%, never
     - 0.151%, 0.062%, 0.0053%
   * - Clock gates that open in the workload
     - 45 of 70
     - 70 of 70
   * - Workload length, energy
     - 968,876 ns, 66,669 nJ
     - 2,650,236 ns, 182,612 nJ
   * - Mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.93%, 99.35%
     - 99.93%, 99.35%
   * - Reply cycles, payload cycles, ring service
     - 12 (13 at most), 128, 55
     - 12 (13 at most), 128, 55
   * - Simulation time of the twelve runs (sign-off)
     - 7.3 s
     - 13.2 s
   * - Traces, IHP against routed sky130
     - 96,832 words, 120 entries
     - 264,968 words, 400 entries
   * - Setup at ss, hold at ff, IR drop
     - +0.773 ns, +0.121 ns, 3.31 mV
     - +0.773 ns, +0.121 ns, 3.32 mV

The template port B share halved because the run is longer while the template readbacks during the stream are about as many. Script port B now runs at the same share, as the review asked. The power rose by 0.09 mW.

Releases 2.2 and 1.2 rebuilt
----------------------------

Both releases were rebuilt from their own commits in worktrees with empty build folders and an empty HOME, side by side. Release 2.2 (commit 1c7e682) took the locked files of this release, which it shares, and release 1.2 (commit c66603d) a folder beside it with the locked limits that its commit holds.

.. code-block:: text

   release 2.2, make signoff, 23 min 18 s, exit 0
   SIGNOFF PASS pxe100: 31 passed; not applicable: frozen, levels, faults
   traces equal: 96832 transmit words, 120 capture entries

   release 1.2, make -k signoff, 51 min 3 s, exit 0
   SIGNOFF PASS pxe: 31 passed; not applicable: frozen, levels, faults
   traces equal: 78105 transmit words, 120 capture entries
   SIGNOFF PASS pxe-eco: 32 passed; not applicable: levels, faults
   traces equal: 78214 transmit words, 120 capture entries

Release 2.2's run gave its released figures (68.81 mW, control mutants 19 of 20 on its bench) and its routed DEF byte for byte. Release 1.2's built LEFs equal its committed views (views/release-1.1/pxe.lef for the base layout and views/pxe.lef for the changed one), and every own script and fault case of both runs passed.

Not checked here
----------------

- The stream is 4.6% of the workload's 265,000 cycles at 10 ns. Setup and the readback of 400 capture entries take the rest, so the power is that of a run that streams a small share of its time. The specification gives the rule for a busier workload (section Power).
- The arming interval k is set from one sample, the first round and arming, so 13.3 ns took k = 1 and 18 armings where 12.5 ns took k = 2. Up to seven early readbacks a run found no planned cycle inside a data packet within 80 ring edges and were sent anyway. The armings mostly corrupt ACK replies, and data packet headers only now and then (0 to 3 a run), which run crc_error covers.
- The workload reads a request that reaches the core anywhere from 0.3 to 0.7 of the core period (plus 1.25 ns of drift) as sampled at the next core edge. A probe that read ``TIMESTAMP_LOW`` in place of ``CONTROL`` found all 98 reads at the seven periods performed in the predicted cycle, and every readback's exact bit 2 check agrees, but no committed test holds it.
- The sequencer run's timeout, rule, LOOP and SEND cases were not each seen to fail on a fault of their own. Their checks (the model comparison, the stop check, the trailing SEND) failed on other planted faults: the error bit set a cycle late, a start that does not clear it, and opcode 13 decoded as the next descriptor.
- The IHP wrapper test's read data cannot show clock edges in idle cycles, since the macro model changes its output only on a read, so the clock pin check alone sees them. The test runs the RTL wrapper on functional models without timing.
- The own sweep runs in the simulator of the own tests, while sign-off runs the bench in its own simulator at 10 ns.

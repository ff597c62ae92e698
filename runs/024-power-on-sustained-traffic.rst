Power on sustained traffic
==========================

Release 2.3 signed off at 68.90 mW, but that figure was the average of the whole workload run, 2,650,236 ns at 10 ns, of which the stream was 4.6%. Setup and the ring readback of 400 capture entries took the rest, so the power, the IR drop at that power and the decap budget described a block that mostly sat idle (design review X1). The locked limits now measure power over the stream window alone, with the goal of 80 mW kept. The RTL, constraints, flow and synthesis script stay those of release 2.2, so the layout, its views and its routed DEF are release 2.2's, and only the workload changes, to print the window.

On the window the block takes 81.25 mW, 1.25 mW over the goal, and the decap budget derived from it is 1,440.5 pF against the 1,015.0 pF placed. Both misses stand in signoff/pending, and no release is made.

Window
------

The workload prints the window as two figures. It opens at the core edge that puts the script's first packet on the transmit bus, since the script's first descriptor is that packet's SEND, and closes at the edge after the last packet on either bus or at the end of the stream's last ring access, whichever comes later. The start write's cycle A lies a few cycles before the first packet, which the bench cannot see at the ports, so the sequencer's descriptor fetch before it stays outside. The fetch of the start write's outcome overlaps the first packet, and the window holds it. Nothing of setup or of the capture readback falls inside. The bench's only change is the window, and the empty tb/pending was removed, since sign-off takes one list of open items:

.. code-block:: text

   tb/pending: deleted (it was empty)
   tb/pxe_tb.sv, module scope, beside the transmit checker:
   +  // stream window of the workload: the edge after the partner's last queued symbol and the edge
   +  // after the last packet on the transmit bus
   +  realtime     core_edge_ns = 0.0;
   +  realtime     rx_traffic_end_ns = 0.0;
   +  realtime     tx_traffic_end_ns = 0.0;
   +  longint      window_last_end = -1000;
   +
   +  always @(posedge clk) begin
   +    core_edge_ns = $realtime;
   +    if (partner.pending() > 0)
   +      rx_traffic_end_ns = $realtime + clk_period;
   +    if (last_end != window_last_end) begin
   +      tx_traffic_end_ns = $realtime;
   +      window_last_end = last_end;
   +    end
   +  end
   tb/pxe_tb.sv, test_workload:
   +      realtime stream_start_ns = 0.0;
   +      realtime stream_joined_ns;
   +      realtime stream_end_ns;
   ...
   +      // the window opens at the edge that puts the script's first packet on the bus
   +      fork
   +        begin
   +          longint seen = packets_started;
   +          wait (packets_started > seen);
   +          stream_start_ns = core_edge_ns;
   +        end
   +      join_none
          start_script(0);
   ...
          join
   +      stream_joined_ns = (core_edge_ns < $realtime) ? core_edge_ns + clk_period : core_edge_ns;
   ...
          settle();
   +
   +      // the window closes once the last packet on either bus and the last ring access have ended
   +      stream_end_ns = (rx_traffic_end_ns > tx_traffic_end_ns) ? rx_traffic_end_ns : tx_traffic_end_ns;
   +      if (stream_joined_ns > stream_end_ns)
   +        stream_end_ns = stream_joined_ns;
   +      if (stream_start_ns == 0.0 || stream_end_ns <= stream_start_ns)
   +        fail("bench: the workload's stream window is empty");
   +      $display("FIGURE stream_start_ns %.3f", stream_start_ns);
   +      $display("FIGURE stream_end_ns %.3f", stream_end_ns);
   +

The window's guard was seen to fail on a copy of the bench without the line that sets the start ("BENCH FAIL bench: the workload's stream window is empty"). At 10 ns the window runs from 404,125 to 520,235 ns, 11,611 of the run's 265,024 cycles, in sign-off's simulator and in the own one alike. The last packet ends at 514,125 ns, so the last 611 cycles hold only the end of the stream's last ring round, which the bench lets finish after the script has stopped.

``make power-window`` runs the workload again on the routed netlist, in the simulator of the own tests, with a probe that counts the traffic inside the window that sign-off's workload log printed, and each clock gate's rising edges over the whole run and inside the window. ``make power-classes`` reads it beside sign-off's tables:

.. code-block:: text

   stream window traffic, from the probe run (11611 core cycles)
     receive cycles with rx_valid                11611  100.00%
     receive words of the partner's stream       10913   93.99%
     transmit cycles with tx_valid               11611  100.00%
     transmit words inside packets               10880   93.70%
     replies                                       160
       of them link commands                        80
     scripted packets                               80
     capture entries written                       400
     ring frames FETCH DONE                         42
     ring frames FETCH IDLE                         29
     ring frames FETCH PENDING                      61
     ring frames READ PENDING                       42
     ring frames WRITE ACCEPTED                     14
   70 of 70 clock gates open in the run, 32 in the window

Both buses carry a valid word in every cycle, as the partner never pauses and the pacer stands at 32. The partner's stream fills 94.0% of the receive words and packets 93.7% of the transmit words, the rest being idle words between packets, which are scrambled as USB 3 requires. The ring performs 56 accesses in the window (14 writes and 42 reads) with 132 fetches. The gates that stay closed in the window are those of the 20 rules, the rule and register staging, seven counters, the capture, trigger, timestamp and start registers, the capture readback and capture port B, all of which only setup or the readback open. ``make power-classes`` fails where a gate never opens in the whole run, and where the probe's window or the gates it sees open in the window differ from sign-off's activity. Its fault case adds a workload log without the window, a probe run of a window one cycle longer, and a gate closed in the whole run.

Sign-off
--------

``make -k signoff SIGNOFF_FLAGS=--record`` at commit e7e0411 ended SIGNOFF OPEN after 21 min 28 s, on the build folder of the earlier runs, whose stages the flow found unchanged. The flow's routed DEF is byte for byte release 2.2's. Every check of the command passed but the goals, which stay open on the power alone, and runs/signoff.csv was renewed from the run:

.. code-block:: text

   PASS  power        4 of 4 items passed, 261 s
           note: activity is counted from 404125 to 520235 ns of the run's 2.65024e+06
   PASS  ir           2 of 2 items passed, 394 s
           pass drop/VGND: 0.20606 % (at most 3), 3.71 mV at u_template_ram.u_macro_lo (1861.39, 1593.43)
           pass drop/VPWR: 0.23756 % (at most 3), 4.28 mV at u_template_ram.u_macro_lo (1861.39, 1593.43)
   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 81.25 (at most 80) [open: 81.25 mW on the workload's stream window ...]
   SIGNOFF OPEN pxe100 (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

Every own script and fault case passed but ``make check-decap-window``, which is open as ``decap-window`` (section Power, IR drop and decoupling), so make exited 2. The traces of the IHP and routed sky130 netlists are equal, 264,968 transmit words and 400 capture entries, as in release 2.3.

``make -k signoff`` on a fresh clone of commit 66adecb, with build/ and HOME empty, ended the same way after 25 min 11 s: SIGNOFF OPEN with 30 checks passed (the record check among them, 20 of 20, on the renewed runs/signoff.csv) and the goals open on power_mw alone, 81.25 mW, with the IR drop at 4.28 mV. Every own script and fault case passed but ``make check-decap-window``, which reported the same 425.5 pF shortfall. Its routed DEF is byte for byte that of the run above and of release 2.2. CI (``.ci/run`` on a fresh clone of 66adecb with an empty HOME) passed 21 steps in 8 min 57 s.

Power, IR drop and decoupling
-----------------------------

.. list-table:: Power by class, whole run of release 2.3 against the stream window (mW)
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
   * - Total (goal 80)
     - 68.90
     - 81.25

.. list-table:: Power by unit without the SRAM count (mW), from power/instances.tsv
   :header-rows: 1

   * - Unit
     - Whole run (release 2.3)
     - Stream window
     - Of it in the window
   * - Clock drivers outside the units (trunk, branches, leaves)
     - 9.16
     - 9.19
     - clock tree
   * - Template memory (``u_template_ram``)
     - 0.27
     - 5.17
     - 5.15 SRAM view, its port A selected in 90.9% of the cycles
   * - Receive (``u_rx``)
     - 2.95
     - 5.04
     - 2.83 registers, 2.20 logic
   * - Repeaters and cells outside the units
     - 1.60
     - 4.91
     - 4.88 logic, most of it on the outputs of ``u_rx`` (2.21) and ``u_tx`` (1.82)
   * - Transmit (``u_tx``)
     - 3.13
     - 4.66
     - 3.04 registers, 1.62 logic
   * - Matcher (``u_match``)
     - 1.47
     - 1.48
     - 1.41 registers
   * - Sequencer (``u_seq``)
     - 0.80
     - 0.80
     - 0.80 registers
   * - Capture (``u_cap``)
     - 0.73
     - 0.77
     - 0.72 registers
   * - Capture memories (``u_capture_lo_ram``, ``u_capture_hi_ram``)
     - 0.13
     - 0.48
     - 0.45 SRAM view
   * - Registers unit (``u_regs``)
     - 0.45
     - 0.45
     - 0.40 registers
   * - Ring node (``u_ring``)
     - 0.16
     - 0.15
     - 0.15 registers
   * - Script memory (``u_script_ram``)
     - 0.05
     - 0.13
     - 0.12 SRAM view

The window adds 12.35 mW to the whole run's figure: 5.31 mW in the SRAM view, nearly all of it template port A, which reads a new word in every payload cycle; 5.96 mW of other logic, in the receive and transmit units and in the repeaters of the buses that cross the block; and 1.03 mW of registers in the same units. The clock tree runs in every cycle whatever the traffic and moves by 0.05 mW.

The static IR drop at the window's power is 4.28 mV on ``VPWR`` and 3.71 mV on ``VGND`` (0.24%), where the whole run gave 3.32 and 3.19 mV, well inside the 3% a rail.

``make check-decap-window`` derives the decap budget of the specification (section Decoupling) from the window's power:

.. code-block:: text

   power 81.25 mW, macros 53.72 mW, cells and clock tree 27.53 mW
   switched capacitance 84.97 pF a cycle at 1.80 V and 10 ns, wire capacitance 432.9 pF at tt_025C_1v80
   budget 19.5 x 84.97 - 0.5 x 432.9 = 1440.5 pF
   placed 1015.0 pF in 30328 decap cells: decap_12 14562, decap_8 4239, decap_6 2371, decap_4 2817, decap_3 6339
   decap_window: 1015.0 pF placed, 425.5 pF short of the budget of 1440.5 pF

The flow is locked, so no decap is added, and the shortfall stands in signoff/pending as ``decap-window``. On the whole-run figures of release 2.3 the same derivation gives 1,017.2 pF, 2.2 pF more than placed. The budget of release 2.2 came from its own whole-run power (68.81 mW, 1,014 pF), and release 2.3's run was not derived again. Each milliwatt of cell power that a recovery saves lowers the budget by about 60 pF.

Recovery
--------

A power job on new base layers, with the bench locked, works from these figures. Of the 81.25 mW, 48 mW is the requirements' count for the macros, and 5.15 mW is template port A reading a new word in every payload cycle, which carries data. The cells and the clock tree take the other 28 mW, and a recovery must find 1.25 mW there, with margin.

``make power-candidates`` lists the registers on the free-running ``clk`` whose output changes in fewer than 1% of the window's cycles. Of 1,674 such registers, 924 hold their value. Their clock pins take 4.25 mW, and their share of the 225 leaf drivers that feed them, counted by load, is 2.37 mW of those drivers' 3.97 mW:

.. code-block:: text

   unit         register                                      bits  register mW  leaf mW  changes/cycle
   u_match      u_match.read_selected_q[*]                     105       0.4954   0.3027       0.000015
   u_match      u_match.group_word_q[*]                         96       0.4531   0.2887       0.000147
   u_tx         u_tx.u_reply_queue.entry[*][*]                  52       0.2457   0.1318       0.001246
   u_seq        u_seq.descriptor[*]                             61       0.2435   0.1087       0.002239
   u_cap        u_cap.u_timestamp.value[*]                      42       0.1983   0.1012       0.000748
   u_cap        u_cap.u_stamp.value[*]                          42       0.1741   0.1222       0.000742
   u_match      u_match.stage_data_q[*]                         32       0.1511   0.1050       0.000229
   u_regs       u_regs.rule_word[*]                             32       0.1511   0.0826       0.000441
   u_seq        u_seq.counter[*]                                32       0.1510   0.0656       0.000000
   u_tx         u_tx.previous_high[*]                           32       0.1275   0.0669       0.001690
   u_match      u_match.match_vector[*]                         20       0.0947   0.0652       0.001378

A gated register's clock pin draws nothing while its gate is closed. A gate that is mostly closed costs about 3 uW (the 70 gates take 0.21 mW), about 20 um2 and its enable logic. The leaf share is saved only where the tree is built again with the loads behind the new gates, so the estimates below give the register pins as the saving and the leaf share as what a new tree can add:

.. list-table:: Recovery candidates on the window's activity
   :header-rows: 1

   * - Candidate
     - Saving (mW)
     - Cost in timing, area and reply latency
   * - Rule readback pipeline, loaded in every cycle from the decoded readback address (``u_match.read_selected_q``, ``u_match.group_word_q``, ``u_regs.rule_word``, 233 flops), gated by a rule read in progress
     - 1.10, up to 0.67 more with the leaf share
     - Two or three gates. The enable comes from the register unit's decode, a cycle or more ahead of the access's cycle A, which must not move (interface, section Register access, and ``make rule-read-cycle``). Off the reply path, so no latency.
   * - Sequencer descriptor, loaded in every cycle from script port A (``u_seq.descriptor``, 61 flops), gated by the port's read of the cycle before, and the descriptor fields that the sequencer holds (``counter``, ``loop_count``, ``rule_mask`` and four smaller, 94 flops)
     - 0.24 and 0.44, up to 0.32 more
     - Three or four gates. The descriptor takes the macro's read data in the half cycle after the falling edge, and a gate leaves that data path as it is. Off the reply path.
   * - Upper bits of the two timestamp counters (``u_cap.u_timestamp``, ``u_cap.u_stamp``, 84 flops), gated by the carry out of the low bits
     - 0.37, up to 0.22 more
     - Two gates and a carry that is known a cycle ahead. The timestamps must stay exact (interface, section Capture), which the capture run checks. No latency.
   * - Rule staging data (``u_match.stage_data_q``, 32 flops), gated by a staging write
     - 0.15, up to 0.11 more
     - One gate. Off the reply path.
   * - Header fields held by the transmit builder (``u_tx.previous_high``, ``link_control_high``, 40 flops)
     - 0.16, up to 0.09 more
     - One gate, enabled by the header word type a cycle ahead. The transmit data path is unchanged.
   * - Reply queue entries and the match vector (``u_tx.u_reply_queue.entry``, ``u_match.match_vector``, 72 flops)
     - 0.34, up to 0.20 more
     - On the reply path: the push and the vector's load come from the match result late in the cycle, and a gate's setup adds to that path. No stage is added, so the latency holds only if the path still closes.
   * - Data path on idle words: the receive and transmit units and the repeaters on their outputs toggle about half their bits in every valid cycle
     - about 0.4 at most in this window
     - 6% of the window's words are idle, and they are scrambled, so the descrambler, the scrambler and the input and output registers must run on them. Holding the framer's and the payload unit's outputs on idle words would add enables on the receive path at full rate. Not proposed.
   * - Template port A, 5.15 mW
     - none
     - Every read carries a new payload word.
   * - The crossing buses' repeaters, 4.88 mW
     - not estimated
     - They carry new data in every cycle. Only a floorplan that shortens them saves their power, at the cost of new base layers and the pin plan.

The first five candidates add up to about 2.4 mW at the register pins, and up to about 1.4 mW more with a tree built for them, which would bring the window from 81.25 mW to about 78.8 mW, or 77.4 mW, without touching the reply path. The decap budget would then fall by about 145 to 230 pF, still 190 to 280 pF above the decap placed, so the same job must place more decap. The estimates rest on the typical-only SRAM view and the activity of one workload.

Bench, traces and CI
--------------------

Sign-off's bench check passed its twelve runs, and the workload gave 12 reply cycles (13 at most), 128 payload cycles and 55 ring cycles of service, as before. ``make bench-sweep`` passed all 84 runs at the seven core periods in 58 s, with the armings, corrupted headers and readbacks of release 2.3 at every period, and each workload printed its window:

.. list-table:: The stream window at each core period of the sweep
   :header-rows: 1

   * - Core period (ns)
     - Window (ns)
     - Cycles
   * - 9.9
     - 405,152.550 to 521,527.050
     - 11,755
   * - 10
     - 404,125.000 to 520,235.000
     - 11,611
   * - 10.05
     - 407,864.175 to 526,142.625
     - 11,769
   * - 11
     - 401,637.500 to 522,538.500
     - 10,991
   * - 12.4
     - 401,530.600 to 537,695.000
     - 10,981
   * - 12.5
     - 402,543.750 to 545,068.750
     - 11,402
   * - 13.3
     - 404,406.450 to 557,582.550
     - 11,517

``make handoff handoff-check handoff-check-fault`` at e7e0411 passed in 2 min 40 s, with the traces equal and the hand-off netlist proved equal to the RTL.

Releases 2.3 and 2.2 rebuilt
----------------------------

The limits that followed release 2.3 measure power over the window, so releases 2.3 and 2.2 were rebuilt with the locked limits that they were released with, as release 1.2 is. Each ran from its own commit in a worktree with an empty build folder and an empty HOME, beside a folder holding the 62 locked files as that commit holds them, and both ran side by side:

.. code-block:: text

   release 2.3 (6ba7c62), make -k signoff, 25 min 34 s, exit 0
   SIGNOFF PASS pxe100: 31 passed; not applicable: frozen, levels, faults
   power_mw of the run: 68.9039
   traces equal: 264968 transmit words, 400 capture entries

   release 2.2 (1c7e682), make -k signoff, 25 min 31 s, exit 0
   SIGNOFF PASS pxe100: 31 passed; not applicable: frozen, levels, faults
   power_mw of the run: 68.8107
   traces equal: 96832 transmit words, 120 capture entries

Both gave their released figures, every own script and fault case of both passed, and their routed DEFs are byte for byte each other's and that of the window run.

Not checked here
----------------

- The window opens at the first packet's edge, a few sequencer cycles after the start write's cycle A, which the bench cannot see at the ports.
- The traffic figures come from the probe run in the own simulator, on the same netlist and window as sign-off's activity, and the two agree on which gates open in the window. Sign-off's activity itself is read only as its tables give it.
- The leaf shares are split by load count, which takes the leaf drivers' power as proportional to their loads. The savings are estimates from one workload's activity, and no candidate was built.
- The SRAM views are typical-only, so the power, the IR drop and the SRAM paths are estimates, and the view charges nothing for a stopped clock.
- The weaknesses of the workload that release 2.3 listed stand: the arming interval from one sample, unplanned early readbacks, and the request-cycle rule probed but not tested.

Closure at 10 ns
================

The clock tree of the tree builder alone was replaced by a trunk of the project's own (review finding Q1), the decap budget was derived again from the grade's own sign-off power, and the layout of commit 2fa7439 was signed off with ``make -k signoff SIGNOFF_FLAGS=--record`` at commit 31e82aa, from an empty build folder, with the flow at four threads. Its small views are committed under views/release-2.0.

.. image:: ../doc/layout.png
   :width: 400

The designed tree
-----------------

The first full pass at 10 ns had the builder's tree, with 4.69 ns of insertion delay at ss and port registers 0.225 ns from their mean, above the 0.20 ns that the specification derives (section Skew). Finding Q1 had also seen that tree move by about 1 ns of insertion delay between small changes of the placement.

The clock tree stage now builds a trunk from the pin up the south centre gap to a hub in the middle of the band, one branch buffer a region to a tap at the centre of the region's box, and a branch of its own for each region's clock gates. The builder draws the trees below the taps and gates, and a balancing script puts chains of delay cells in front of the early branches. The stage's log of the release layout:

.. code-block:: text

   cts: tap transmit   at  2304.8  1159.8 with  564 sinks
   cts: tap sequencer  at  2304.8   709.1 with  246 sinks
   cts: tap receive    at   393.5   934.5 with 1053 sinks
   cts: tap capture    at  1058.4   934.5 with  159 sinks
   cts: tap registers  at  1489.9   934.5 with   84 sinks
   cts: gate branch registers  with 19 clock gates
   cts: gate branch receive    with 21 clock gates
   cts: gate branch capture    with  8 clock gates
   cts: 53 branches centred on 3.333 ns within 0.113 ns, 108 delay cells

.. image:: ../doc/clock_trunk.png
   :width: 400

The picture (``make picture-trunk``) shows the trunk, the branches, the gate branches and the tap nets alone, with the taps of the receive region in the west and of the transmit and sequencer regions in the east.

The first version aimed the builder at 0.2 ns of slew at ss, as the stock tree did, and cut the insertion delay from 4.69 to 3.53 ns (commit 6b9abed). Setup at the finishing stage fell from +0.422 to +0.027 ns. Sign-off bounds the clock pin slew at 150 ps at tt, far above what an aim of 0.2 ns at ss gives, so the aim was raised to 0.3 ns, which takes fewer levels (a8e271a): insertion 3.28 ns, setup +0.215 ns at the finishing stage, and 64 ps of clock pin slew at tt by sign-off. A third attempt gave the builder inverters as well as buffers (clkinv_4, clkinv_8 and clkinv_16, in a scratch copy of a8e271a). The insertion delay stayed at 3.29 ns, skew rose from 0.311 to 0.359 ns and the port registers from 0.130 to 0.192 ns, since the gated branches then came out latest.

The builder's log of a8e271a showed where the clock buffers went. The band is sparse (12.7% of the core outside the macros is placed cells), and with leaf clusters of at most 40 um the 1,053 sinks of the receive tap had 383 buffers, most leaves driving three or four sinks. With clusters of up to 100 um (76957f4) the receive tree has 186 buffers and leaves of seven to nine sinks. The level count and so the insertion delay stayed (3.272 ns), but skew at ss fell from 0.311 to 0.269 ns, sign-off setup at ss rose from +0.473 to +0.651 ns (``signoff run --only slack,electrical,clocks``), and the clock network's power on the sustained workload fell from 12.56 to 9.73 mW (``--only power``).

.. list-table:: Clock report of ``clk`` in ``func``, routed and extracted: mean insertion delay over the registers, their skew, and the largest distance of a port register from the mean (ns)
   :header-rows: 1

   * - Layout
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Setup, finishing stage
   * - Tree builder alone (0a17d4e)
     - 4.692, 0.328, 0.225
     - 2.556, 0.179, 0.121
     - 1.694, 0.125, 0.077
     - +0.422
   * - Trunk, slew aim 0.2 ns (6b9abed)
     - 3.528, 0.235, 0.111
     - 1.920, 0.125, 0.065
     - 1.267, 0.099, 0.051
     - +0.027
   * - Trunk, slew aim 0.3 ns (a8e271a)
     - 3.282, 0.311, 0.130
     - 1.789, 0.195, 0.081
     - 1.180, 0.137, 0.059
     - +0.215
   * - a8e271a with inverters in the builder's list (scratch)
     - 3.290, 0.359, 0.192
     - not measured
     - 1.196, 0.136, 0.057
     - not measured
   * - Leaves of 100 um (76957f4)
     - 3.272, 0.269, 0.136
     - 1.784, 0.145, 0.085
     - 1.177, 0.105, 0.061
     - +0.527
   * - Decap budget of the grade (2fa7439, the release layout)
     - 3.271, 0.270, 0.136
     - 1.783, 0.145, 0.085
     - 1.177, 0.106, 0.061
     - +0.526
   * - 2fa7439, placement seed 2
     - 3.374, 0.285, 0.114
     - 1.835, 0.191, 0.086
     - 1.212, 0.140, 0.069
     - +0.279
   * - 2fa7439, placement seed 3
     - 3.341, 0.361, 0.155
     - 1.816, 0.178, 0.066
     - 1.201, 0.114, 0.041
     - +0.405

The seeds were run in scratch worktrees of the commit with ``-random_seed`` given to the first global placement and everything else as committed. Over the three placements of the release flow the insertion delay at ss spans 3.271 to 3.374 ns, 0.10 ns, where finding Q1 saw the builder's tree move by about 1 ns between small placement changes. On the same three seeds with leaves of 40 um (a8e271a) it spanned 3.282 to 3.483 ns, and seed 3 put a port register 0.210 ns from the mean, over the specification's 0.20 ns. With leaves of 100 um every seed keeps the port registers within 0.155 ns and the skew within 0.361 ns, against the specification's 0.5 ns. The macro clock pins of the release layout arrive between 3.157 and 3.376 ns at ss, among the registers (3.138 to 3.408 ns).

Why the aim of 2.5 ns was missed
--------------------------------

The insertion delay is set by the number of levels. From the pin to a register of the receive region the clock passes the root buffer, the branch buffer, the tap, three levels of the builder and the leaf buffer, and each level costs 0.35 to 0.65 ns at ss whatever its wire. 2.5 ns would need five levels in all. The launch clock of the descrambler's worst path at ss in sign-off shows the levels (delay of each stage, then the arrival, in ns):

.. code-block:: text

   clk (in)                                        0.045   0.045
   clk_trunk_0/X                      clkbuf_16    0.465   0.510
   clk_branch_receive/X               clkbuf_16    0.620   1.130
   clk_tap_receive/X                  clkbuf_16    0.522   1.652
   clkbuf_2_0_0_clknet_tap_receive/X  clkbuf_16    0.435   2.087
   clkbuf_3_0_0_clknet_tap_receive/X  clkbuf_16    0.520   2.606
   clkbuf_4_0__f_clknet_tap_receive/X clkbuf_16    0.474   3.080
   clkbuf_leaf_3_clknet_tap_receive/X clkbuf_4     0.382   3.462
   u_rx.in_data[6]$_DFF_P_/CLK                             3.463

Four attempts (slew aims of 0.2 and 0.3 ns, inverters, wider leaves) missed the aim, and it stays open in the README with its best figure of 3.271 ns. The cut from release 1.2's 3.62 ns is 0.35 ns, on a block that the builder alone took to 4.69 ns at 10 ns. Fewer levels would need a tap that drives its region's leaf buffers directly, or taps nearer their sinks, and neither was tried.

Decap budget
------------

The specification derived the decap budget of the grade from the 80 MHz power of release 1.0, because the grade had no sign-off power of its own. On the layout of 76957f4 the sustained workload takes 115.16 mW, 92.33 mW of it in the macros, so the cells and the clock tree take 22.83 mW, 70.45 pF switched a cycle, and the clock network 9.73 mW of it. The sign-off extraction at tt gives 438.8 pF of wire. The budget is then 19.5 x 70.45 - 0.5 x 438.8 = 1,154 pF, and the clock's share 42.6% (specification, section Decoupling). With 1,212 pF and the builder's tree the decap check had failed on the layout of a8e271a:

.. code-block:: text

   FAIL registers      99.2 pF placed, share 106.8 pF (clock 57.3, logic 49.5), at least 104.7 pF
   FAIL room           1 of 2220 bins of 50 um with decaps over 50% of the free row area and a site a row, worst 51.8% at 910 461, 389 of 751 um2 free

The registers region holds the hub of the trunk, and its bins were at the half-area limit. The room item failed because the repair after the decap step adds cells to bins that the step had filled to half their free area (52.3% on the layout of 76957f4). The step now fills a bin to 47% at most, with the budget of 1,155 pF:

.. code-block:: text

   decap: registers holds 101.4 of its 102.1 pF, 36 of 49 bins at the half-area limit, and the 0.6 pF short go to bins up to 0 um outside it
   decap: 34354 cells, 1155.0 pF of 1155.0 pF, at most 47% of a bin's free sites
   PASS registers      101.4 pF placed, share 101.9 pF (clock 48.7, logic 53.2), at least 99.9 pF
   PASS room           0 of 2220 bins of 50 um with decaps over 50% of the free row area and a site a row, worst 49.3% at 760 1311, 773 of 1567 um2 free
   11 passed, 0 failed

The step's share of the registers region (102.1 pF) and the check's (101.9 pF) differ by the repair after the step, which the check's 2% allow for. The registers region remains the one with the least room, at 0.5 pF of its share.

Sign-off
--------

Every check passed but the constraint check, whose two failing items are the tool rows of tb/pending, so the run ended SIGNOFF OPEN. The rows were tried again on this layout with sign-off 1.6d, and the items fail as before: the check reads the SRAM's early cell_check factor below 1 as help, while every hold time of the macro's view is negative and the factor makes each hold check harder (at ``addr0[3]`` of a capture macro at ff, -0.0305 ns of library hold time with the factor of 0.544, against -0.056 ns without it). ``make check-macro-hold`` stands in.

.. code-block:: text

   OPEN  sdc          19 of 21 items passed, 169 s
           fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 14.5% [open: tool: ...]
           fail derate/shift: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 14.5% [open: tool: ...]
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  lvs          10 of 10 items passed, 664 s
   PASS  lock, rebuilt, size, design, structure, equiv, bench, crossings, antenna, parasitics, electrical, corners, coverage,
         grid, placement, macros, gatesim, constrained, exceptions, power, routing, mutants, rtl, ir, goals
   figures: setup_slack_ns=0.65178 hold_slack_ns=0.1149 power_mw=115.16 cell_area_um2=3.8444e+05 wire_length_um=2.8175e+06
   SIGNOFF OPEN pxe100 (not signed off): 29 passed; open: sdc; not applicable: frozen, levels, faults, record

The run renewed the grade's figures in runs/signoff.csv. Sign-off's clock check gives 3.350 ns of mean clock arrival at ss with its derates, 0.299 ns of skew, the port registers within 0.186 ns of their mean (``trig_in_q[2]``) against its 0.5 ns, and 114 ps of clock pin slew at tt against 150 ps. The leaves of 100 um raised the slew from 64 ps and sign-off's port figure from 0.145 ns on a8e271a. Mutants: 30 of 30 and 20 of 20 in control logic, with mutant 95 set aside and redrawn by the check. Coverage: 99.93% of lines and 99.37% of branches.

Worst paths
-----------

With the trunk the descrambler is no longer the worst path. At ss in ``func`` the worst setup path is a trigger input, which keeps about 2 ns for its buffer and wire (review finding T4), and the receive paths follow:

.. code-block:: text

   +0.652  trig_in[2]                 -> trig_in_q[2]
   +0.798  u_rx.in_data[6]            -> u_rx.u_descrambler.lfsr[12]
   +0.799  u_rx.in_data[50]           -> u_rx.u_symbols.new_truncations[0]
   +0.115  u_cap.readback_data[108]   -> trig_out[3]         (hold at ff, both modes)

The trigger input arrives at 10.373 ns with its 6.8 ns budget counted from the reference register's clock, and its port buffer and three hold buffers take 1.30 ns to the register, of which the hold buffers take 0.98 ns. In ``shift`` the worst setup is +5.424 ns, from ``rst_n`` to the transmit registers. The finishing stage, with ``test_mode`` and ``scan_en`` free, reports +0.526 ns on the recovery check of ``u_tx`` registers from ``test_mode``, which sign-off's modes hold constant.

Own scripts
-----------

``make signoff-scripts`` on the same layout passed, every fault case caught: the synthesized and IHP netlists proved equal to the RTL, the clock report at ss, tt and ff, the floorplan check (24 items, starting utilization 46.17%), the feed points, the spare check (433 spares and 51 tie cells in 51 islands, 1.99% of the synthesized cells, worst reach 247.5 um from a complete island), the decap check above and the abstract comparison with release 1.2's LEF. ``make netsim`` on the routed netlist, with the workload at the 10 ns period:

.. code-block:: text

   traces equal: 96832 transmit words, 120 capture entries
   XCHECK PASS after 1529 core and 382 ring cycles        (RTL, then the routed netlist)
   SCAN PASS                                              (chains of 798 x 7 and 131 flops)
   abstracts agree in outline, pins and layers
   mutant 95: proved equal to the design at every output from a reset, with scan_en at 0

The proof of control mutant 95 (``make mutant95-proof``) compares the register unit and the matchers of the new RTL with a copy whose rule 17 loads its value at every opening of its clock gate. The equivalence checker proved them equal at every output from reset with ``scan_en`` at 0, and found a difference with ``scan_en`` free (at the 36th clock edge) and with rule 17's action half loaded at the commit edge (the 20th), so the harness reaches real commits. A copy that loads rule 17 one edge late ended without an answer after 900 s, though a simulation shows a one-cycle difference at ``result_hit``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (12.5 ns)
     - First full pass (10 ns)
     - Closure (10 ns)
   * - Setup slack at ss, ``func`` and ``shift``
     - +1.695, +5.847 ns
     - +0.480, +5.630 ns
     - +0.652, +5.424 ns
   * - Hold slack at ff, both modes
     - +0.113 ns
     - +0.117 ns
     - +0.115 ns
   * - Clock insertion at ss, tt, ff (clock report, mean)
     - 3.62, 1.99, 1.32 ns
     - 4.69, 2.56, 1.69 ns
     - 3.27, 1.78, 1.18 ns
   * - Skew over the registers at ss (clock report)
     - 0.331 ns
     - 0.328 ns
     - 0.270 ns
   * - Port registers from their mean at ss (clock report)
     - 0.168 ns
     - 0.225 ns
     - 0.136 ns
   * - Cell area
     - 375,793 um2
     - 388,181 um2
     - 384,436 um2
   * - Wire length
     - 2,823,178 um
     - 2,844,813 um
     - 2,817,511 um
   * - Power on the sustained workload
     - 101.7 mW
     - 117.4 mW
     - 115.2 mW (92.3 mW in the macros, an estimate)
   * - Static IR drop, fed at the strap ends
     - 5.50 mV, 0.31%
     - 6.17 mV, 0.34%
     - 6.13 mV, 0.34%
   * - Decap cells
     - 1,212 pF
     - 1,212 pF
     - 1,155 pF

Not checked here
----------------

- The two items of the constraint check on the macro hold derate, as above.
- The placement seeds were compared by the clock report and the finishing stage only, without sign-off.
- The inverter trial was not measured at tt nor taken to its finishing stage's report.
- Timing, power and IR drop through the macros rest on their typical views and are estimates. The DRC deck does not look inside the macros and checks no density.

Release 1.1
===========

Release 1.1 gives the routed design of commit 0dc98c0 with the committed views of 89631cc, which the run record "Spare cells and decoupling" signed off. This record holds the release run of the sign-off command, the hand-off views and their check, the comparison of the abstract with release 1.0's, the CI run, and the rebuilds from clean checkouts.

Release run
-----------

``signoff run signoff/pxe.toml --release`` at commit 3d95c41, on the layout of commit 0dc98c0 with the views of 89631cc, took 43 minutes, beside a clean rebuild and a CI run:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lvs          10 of 10 items passed, 1420 s
   PASS  drc          3 of 3 items passed, 2583 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=21552 die_area_um2=5.5731e+06 core_area_um2=5.4661e+06 cell_area_um2=3.7579e+05 wire_length_um=2.8191e+06 power_mw=101.64 period_ns=12.5 setup_slack_ns=1.6954 hold_slack_ns=0.1133
   SIGNOFF PASS pxe: 31 passed; not applicable: frozen, levels, faults

Every check that passed in the sign-off run passed again, the lock check compared the locked limits, the rebuilt check held the committed LEF, Liberty models and flat SDC to the views built from the layout, and the record check found the 18 figures equal to those that runs/signoff.csv holds from the sign-off run.

Hand-off views
--------------

``make handoff``, ``make handoff-check`` and ``make handoff-check-fault`` on the final layout (commit 89631cc, design files as in 0dc98c0) passed:

.. code-block:: text

   outline: 2980.13 x 1870.08 um in both
   pins: 196 in the LEF with 330 shapes, 330 GDS pin shapes, 196 GDS labels
   abstract check passed
   corner         path slacks worst port           flat_ns  model_ns   diff_ns
   ss_100C_1v60   max     380 trig_in[1]            3.2758    3.2339   -0.0419
   ss_100C_1v60   min     380 trig_in[3]            0.7646    0.7955    0.0309
   tt_025C_1v80   max     380 trig_in[1]            4.3195    4.2939   -0.0256
   ff_n40C_1v95   min     380 scan_in[2]            0.3368    0.3451    0.0083
   clock to tx_data[0], max at ss_100C_1v60: flat 5.1880 ns, model 5.1915 ns
   pxe_ss_100C_1v60.spef: 33321 nets, netlist 33459 nets of which 138 have one terminal
   pxe_func.sdc: 777 lines as the timer writes it back, against 777 from the project's constraints
   views check passed
   view fault case: caught

The equivalence of the hand-off netlist with the RTL passed with ``scan_en`` at 0, the spare cells being cells that load no net of the RTL. The netlist has no decap cells. The trace comparison in the hand-off reads ``traces equal: 78105 transmit words, 120 capture entries``.

``make compare-abstract`` held the committed abstract against the 1.0 build's (release 1.0 rebuilt from a clean checkout of 2f26411, whose design files are those of 7c847a0): the outline, the 196 pins with their directions, layers and shapes, and the obstructions are equal, and only the antenna figures of 152 pins differ, since the wires behind them were routed again. Its fault case, the ``clk`` pin moved by 5 um, is caught.

CI
--

``bash .ci/run`` in a clean clone of 3d95c41, with an empty HOME and the locked limits beside it, ended ``ci: 8 passed, 0 failed`` in 10.2 minutes, beside two sign-off runs. The placement stage now creates the spare islands, and the early sign-off run and the placed-netlist equivalence pass with them.

Rebuilds from clean checkouts
-----------------------------

The first rebuild took a clean clone of commit 4c543e8, whose design files are those of the release, with an empty build/ folder and an empty HOME, and ran ``make signoff`` as a new user would. Synthesis and layout gave a DEF equal byte for byte to that of the signed-off layout, and the committed views equal to the built ones. The sign-off command passed 29 checks, and of the 92 figures in its report only the simulation time differs from the sign-off run's. It failed the record check on one figure (8,096 excepted endpoints against the 8,098 of release 1.0), because runs/signoff.csv at that commit still held release 1.0's figures, and make then stopped before the project's own scripts. The lock check had nothing to compare there, since no locked limits stood beside the clone.

The second rebuild took a clean clone of commit 008a5dc the same way, with the locked limits beside it, and ran ``make signoff`` and then ``make handoff``, both passing, in 57 minutes beside other runs. ``make signoff`` gave SIGNOFF PASS with 31 checks passed, the lock, rebuilt and record checks included, and the project's own scripts passed with every planted fault caught:

.. code-block:: text

   SIGNOFF PASS pxe: 31 passed; not applicable: frozen, levels, faults
   21 passed, 0 failed                                        (floorplan check)
   12 passed, 0 failed                                        (spare check)
   4 passed, 0 failed                                         (decap check)
   traces equal: 78105 transmit words, 120 capture entries
   XCHECK PASS after 1352 core and 423 ring cycles            (RTL and routed netlist)
   SCAN PASS
   hold fault cases: caught

Its DEF and its committed views are equal byte for byte to those of the signed-off layout, and of the 92 figures in the sign-off report only the simulation time differs. Every figure in the README's table was compared with this rebuild and each is the same: setup +1.695 and +5.847 ns, hold +0.113 ns, tt +4.282 and +0.228 ns, skew 0.333 ns and port registers within 0.169 ns at ss (0.379 ns by the sign-off command), insertion 3.62, 1.99 and 1.32 ns at ss, tt and ff (the clock report in the same clone), IR 5.50 mV, power 101.6 mW, wire length, die and core, starting utilization, reply and payload cycles, coverage, mutants, the spare count and reach, the decap capacitance, the traces and the scan chains. ``make handoff`` gave hand-off files equal to those of the signed-off layout after the lines that name the commit (the first line of each, and the checksum lines of the trace comparison), and a GDS with the same 394 cells and the same geometry by KLayout's layout comparison, its bytes differing only in the dates that the writer stamps.

Not done or unchecked
---------------------

- The Liberty models' port slacks at ss come within 0.008 ns of the check's 0.05 ns tolerance.
- The setup of the reset ports is not compared between the models and the flat block, and the models are of ``func`` alone.
- The open items of release 1.1 in doc/release.rst.

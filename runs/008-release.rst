Release 1.0
===========

Release 1.0 gives the routed design of commit 99f0d4f, which the run record "Closure on the starting-utilization outline" signed off. This record holds the release run of the sign-off command, the hand-off views and their check, and the rebuilds from clean checkouts.

Release run
-----------

``signoff run signoff/pxe.toml -j 10 --release`` at commit ea67c8b, on the layout of commit 99f0d4f, took 42 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=21552 die_area_um2=5.5731e+06 core_area_um2=5.4661e+06 cell_area_um2=3.6996e+05 wire_length_um=2.8162e+06 power_mw=102.5 period_ns=12.5 setup_slack_ns=1.6649 hold_slack_ns=0.10864
   SIGNOFF PASS pxe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check that passed in the sign-off run passed again, and the record check found the 18 figures equal to those that runs/signoff.csv holds from that run.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` on the final layout (commit ea67c8b, design files as in 99f0d4f):

.. code-block:: text

   outline: 2980.13 x 1870.08 um in both
   pins: 196 in the LEF with 330 shapes, 330 GDS pin shapes, 196 GDS labels
   abstract check passed
   corner         path slacks worst port           flat_ns  model_ns   diff_ns
   ss_100C_1v60   max     380 trig_in[2]            3.4582    3.4171   -0.0411
   ss_100C_1v60   min     380 trig_in[2]            0.7485    0.7852    0.0367
   ff_n40C_1v95   max     380 trig_in[2]            4.7349    4.7197   -0.0152
   ff_n40C_1v95   min     380 trig_in[2]            0.1919    0.1991    0.0072
   clock to tx_data[0], max at ss_100C_1v60: flat 5.2518 ns, model 5.2559 ns
   pxe_ss_100C_1v60.spef: 32889 nets, netlist 33027 nets of which 138 have one terminal
   pxe_func.sdc: 777 lines as the timer writes it back, against 777 from the project's constraints
   eqcheck: the hand-off netlist is equivalent to the RTL with scan_en at 0
   views check passed

Each Liberty model's port slacks lie within 0.041 ns of the flat block's at every corner, against the check's 0.05 ns, and the worst difference is at ``trig_in[2]`` at ss. ``make handoff-check-fault`` moved ``rx_data[0]`` 10 um in the LEF, left its net out of the slow SPEF and changed the receive budget of ``pxe_func.sdc`` from 5.6 to 5.0 ns, and the check reported all three. The trace comparison in the hand-off reads ``traces equal: 78105 transmit words, 120 capture entries``.

Rebuilds from clean checkouts
-----------------------------

The first rebuild took a clean clone of commit 4ebe143, whose design files are those of the release, with an empty build/ folder, and ran ``make signoff`` and then ``make handoff`` as a new user would, in 47 minutes. Synthesis and layout gave a DEF equal byte for byte to that of the signed-off layout. The sign-off command passed 29 checks with the same figures as the sign-off run (setup +1.6649 ns, hold +0.10864 ns, power 102.5 mW, die 5,573,082 um2) and failed the record check, because runs/signoff.csv at that commit still held the figures of the earlier outline; make then stopped before the project's own scripts. ``make handoff`` built all 13 files. Each text file equals the hand-off of the signed-off layout after its first line, which names the commit, and the GDS has the same 384 cells and the same geometry by KLayout's layout comparison, its bytes differing only in the dates that the writer stamps.

The second rebuild took a clean clone of the release commit 7c847a0 the same way and ended with both make calls passing, in about 62 minutes beside other runs. ``make signoff`` gave SIGNOFF PASS with 30 checks passed, the record check included, and the project's own scripts passed with every planted fault caught:

.. code-block:: text

   SIGNOFF PASS pxe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   21 passed, 0 failed                                        (floorplan check)
   traces equal: 78105 transmit words, 120 capture entries
   XCHECK PASS after 1352 core and 423 ring cycles            (RTL and routed netlist)
   SCAN PASS
   hold fault cases: caught

Its DEF is equal byte for byte to the signed-off layout's, and of the 92 figures in the sign-off report only the simulation time differs. Every figure in the README's table was compared with this rebuild (setup +1.665 and +8.437 ns, hold +0.109 ns, skew 0.362 ns and port registers within 0.235 ns, insertion 3.66 ns at ss and 2.01 ns at tt (``make clock-report-typical`` in the same clone), IR 5.52 mV, power 102.5 mW, die and core, reply and payload cycles, coverage, mutants, traces, scan chains) and each is the same. ``make handoff`` gave hand-off files equal to those of the signed-off layout after their first line, and a GDS with the same cells and geometry.

Not done or unchecked
---------------------

- The Liberty models' port slacks at ss come within 0.009 ns of the check's 0.05 ns tolerance, which was set on the layout before this one.
- The setup of the reset ports is not compared between the models and the flat block, because their bound ignores clock latency and the models' recovery arcs contain it.
- The shift mode is covered by the flat SDC alone; the models are of ``func``.

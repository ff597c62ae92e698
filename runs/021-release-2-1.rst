Release 2.1
===========

Release 2.1 signs off the 100 MHz grade on the layout of release 2.0 (commit 2fa7439). The release run of 2.0 had failed the constraint check's items derate/func and derate/shift, which read the SRAM's early ``-cell_check`` factor below 1 as help, while every hold time of the macro's view is -0.056 ns and the factor made each macro hold check harder (run record "Release 2.0", design review U1). The factor leaves the constraints, and the margin it added is held as hold uncertainty at the sixteen connected clock pins of the eight macros: the clock's 50 ps plus 0.056 ns x (1 - 0.544) = 25.5 ps at ff, and plus 0.056 ns x (1 - 0.855) = 8.1 ps at ss and tt.

.. image:: ../doc/layout.png
   :width: 400

Form of the margin
------------------

A figure set on a pin replaces the clock's there for both checks, so the pins first took ``-setup 0.38`` as well. The constraint check then passed its derate items but failed on the other clock, since it reads a pin's setup figure against every clock's limit, although only ``clk`` reaches these pins (``signoff run --only sdc`` on the constraints of commit 8c17c50):

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 129 s
           fail uncertainty/func: ring_clk setup: 0.38 ns (above 0 and at least 1.2)
           fail uncertainty/shift: ring_clk setup: 0.38 ns (above 0 and at least 1.2)

The pins now carry the hold figure alone, and ``clk``'s 0.38 ns setup figure is restated from ``clk`` to ``clk``, which the timer applies ahead of a pin's figure. No path from ``ring_clk`` or from a port reaches a macro input. With that form the check passed 21 of 21 items. Without the ``clk``-to-``clk`` line, setup paths into the macros take no uncertainty at all, which is the fault case of ``make check-macro-hold``:

.. code-block:: text

   Endpoint: u_capture_hi_ram.u_macro_hi
      0.0000   15.7259 ^ u_capture_hi_ram.u_macro_hi/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
     -0.1190   15.6070   library setup time
   FAIL func fast: setup uncertainty 0.0000 ns at u_capture_hi_ram.u_macro_hi/clk0, below 0.3800
   macro hold margin case: caught (hold uncertainty alone at the pins, so setup takes none)

Synthesis sets its own setup aim of 1.3 ns on ``clk`` after reading the constraints, and the new ``clk``-to-``clk`` figure won over it, so the first netlist had 68 fewer cells and another layout, which then failed the spare reach at the finishing stage (315.3 um against 250 um). The synthesis script now sets its aim from ``clk`` to ``clk`` too, and the netlist, every stage's DEF, the routed netlist and both SPEF files came out byte for byte as those of 2fa7439. Hold repair therefore added nothing, and the layout of release 2.0 is kept.

Macro paths before and after
----------------------------

``make macro-paths`` reports the worst hold path at ff and setup path at ss into the macro inputs, on the routed DEF with the flow's extracted wires. The release 2.0 constraints give the first of each pair, and the release 2.1 constraints the second:

.. code-block:: text

   hold, ff, u_cap.slot_bank[0].entry[122] to u_capture_hi_ram.u_macro_hi/din0[26]
     2.0:   0.0500   1.3061   clock uncertainty
           -0.0305   1.2569   library hold time           (factor 0.544)
            0.1729   slack (MET)
     2.1:   0.0755   1.3316   clock uncertainty
           -0.0560   1.2569   library hold time
            0.1729   slack (MET)

   setup, ss, u_rx.u_framer.header_done to u_template_ram.u_macro_lo/csb1
     2.0:  -0.3800  12.7232   clock uncertainty
            0.7717   slack (MET)
     2.1:  -0.3800  12.7232   inter-clock uncertainty
            0.7717   slack (MET)

The required times are equal to the picosecond, since the view's hold time is the same at every slew, so the uncertainty adds exactly what the factor did.

Sign-off
--------

``make -k signoff SIGNOFF_FLAGS=--record`` at commit fc48746, with only the specification and design review edited beside it, ended SIGNOFF PASS with 30 checks passed, frozen, levels, faults and record not applicable, and runs/signoff.csv unchanged. Every own script passed and every fault case was caught, ``make check-macro-hold`` among them:

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 170 s
   PASS  slack        45 of 45 items passed, 117 s
   PASS  clocks       16 of 16 items passed, 167 s
   PASS  drc          3 of 3 items passed, 1220 s
   SIGNOFF PASS pxe100: 30 passed; not applicable: frozen, levels, faults, record
   func fast: early factor 0.544, clock hold 0.0500 setup 0.3800 ns, hold margin needed 0.0755 ns at 16 macro clock pins
     hold: 16 clock pins, uncertainty 0.0755 to 0.0755 ns
     setup: 16 clock pins, uncertainty 0.3800 to 0.3800 ns
   PASS every macro clock pin holds the view's hold margin and the clock's setup uncertainty

Release run
-----------

The release run is ``signoff run signoff/pxe100.toml --release --out build/signoff/release`` at commit d987e95, in a worktree of that commit with an empty build folder, where ``make synth gds views`` first built the netlist, the layout and the views from the committed files. The routed DEF and the synthesized netlist came out byte for byte as those of 2fa7439. The run took 19 minutes 27 seconds beside a CI run, with tb/pending empty:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  slack        45 of 45 items passed, 125 s
   PASS  sdc          21 of 21 items passed, 200 s
   PASS  lvs          10 of 10 items passed, 687 s
   PASS  drc          3 of 3 items passed, 1162 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pxe100: 31 passed; not applicable: frozen, levels, faults

The record check found every figure of runs/signoff.csv again, so the figures equal those of release 2.0: setup +0.652 ns in ``func`` and +5.424 ns in ``shift`` at ss, hold +0.115 ns at ff, 115.2 mW, 6.13 mV of drop, 2,817,511 um of wire.

.. list-table:: Against release 2.0
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Macro hold margin
     - early cell_check factor 0.855 (ss, tt) and 0.544 (ff)
     - hold uncertainty 58.1 ps (ss, tt) and 75.5 ps (ff) at 16 clock pins
   * - Constraint check
     - 19 of 21, derate/func and derate/shift failed
     - 21 of 21
   * - Release run
     - SIGNOFF FAIL, 30 passed
     - SIGNOFF PASS, 31 passed
   * - tb/pending
     - four tool rows
     - empty
   * - Setup at ss, ``func`` and ``shift``; hold at ff
     - +0.652, +5.424, +0.115 ns
     - +0.652, +5.424, +0.115 ns
   * - Worst macro hold at ff, setup at ss
     - +0.1729, +0.7717 ns
     - +0.1729, +0.7717 ns
   * - Clock insertion at ss, skew, port registers
     - 3.271, 0.270, 0.136 ns
     - 3.271, 0.270, 0.136 ns
   * - Power, IR drop
     - 115.2 mW, 6.13 mV
     - 115.2 mW, 6.13 mV
   * - LEF and Liberty views
     - views/release-2.0
     - equal to release 2.0's; flat SDC with the pin uncertainty

Hand-off
--------

``make handoff handoff-check handoff-check-fault`` in the same worktree at commit d987e95 built build/handoff/ and checked each file read alone, with every planted fault of the damaged copy reported. The hand-off netlist proved equal to the RTL, and the trace comparison of the IHP and sky130 netlists on the locked workload at 10 ns, with the CRC-16 error armed and ``CONTROL`` read back, came out equal:

.. code-block:: text

   traces equal: 96832 transmit words, 120 capture entries
   abstract check passed
   views check passed
   view fault case: caught

The flat SDC of each mode, committed under views/release-2.1, carries the hold uncertainty of the sixteen macro clock pins (the ff figure, 0.075536 ns, since the file serves every corner) and ``clk``'s setup figure from ``clk`` to ``clk``. Sign-off's rebuilt check holds the build equal to the committed views (6 of 6 items).

Clean rebuild
-------------

``make signoff`` in a fresh clone of commit 411e6f0, with build/ and HOME empty and the locked limits beside it, exited 0 after 28 minutes 21 seconds. Sign-off ended SIGNOFF PASS with 31 checks, the record check among them, every own script passed with its fault case caught, and the routed DEF came out byte for byte as that of 2fa7439. Its figures are the README's: setup +0.652 ns (``func``) and +5.424 ns (``shift``) at ss, hold +0.115 ns at ff, 115.2 mW, 6.13 mV, 384,436 um2 of cells, 2,817,511 um of wire, 99.93% of lines and 99.37% of branches, and the clock report's 3.271 ns of insertion delay at ss with 0.270 ns of skew and ports within 0.136 ns.

CI
--

A clean clone of commit d987e95, with an empty HOME and the locked limits beside it, ran ``.ci/run`` in 9 minutes 4 seconds beside the release run: 16 steps passed, among them the macro hold check and its two fault cases, the renamed equivalence steps, and the early sign-off run, which passes its constraint check now that tb/pending is empty.

A CI run started on a clone whose checkout had not finished found no Makefile, printed "ci: 0 passed, 0 failed" and exited 0. .ci/run now fails when make gives no step list, which was seen on a folder without a Makefile and on one whose step list is empty. At commit f33f8a2 a clean clone with an empty HOME then passed 16 steps in 7 minutes 23 seconds.

Not checked here
----------------

- The clock insertion delay at ss misses the aim of 2.5 ns (3.271 ns, design review U3).
- The macros have typical timing views only, so every SRAM path, the macro power and the IR drop are estimates. The DRC deck does not look inside the macros and checks no density.
- ``make check-macro-hold`` times the synthesized netlist with ideal wires, so it reads which uncertainty each macro clock pin takes, not the slack. ``make macro-paths`` reads the routed layout with the flow's extraction, not sign-off's.

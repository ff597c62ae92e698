Setup figure at the macro clock pins
====================================

The constraints as read in ``func`` and in ``shift`` gave the sixteen connected clock pins of the eight SRAM macros ``set_clock_uncertainty -hold`` alone, against the kit's rule that a pin's figure gives both ``-setup`` and ``-hold`` (design review Z1). The sign-off command does not report this rule, and its constraint check passed 21 of 21 items on them. The pins carry the SRAM hold margin of release 2.1 (design review U1), which the locked derates set. The constraints as sign-off read them at commit f63ad97 (build/signoff/pxe/timing/func/ff_n40C_1v95/effective.sdc):

.. code-block:: text

   set_clock_uncertainty -hold 0.075536 [get_pins {u_capture_hi_ram.u_macro_hi/clk0}]

A pin's figure replaces the clock's there, so a path into a macro from a clock pair without a figure of its own would take no setup uncertainty. Every path into the macros runs from ``clk`` to ``clk`` and takes 0.38 ns from that pair's figure, so no check was optimistic.

The change
----------

The derates are locked, so the setup figure goes into a file of its own, constraints/macro_clock_pins.sdc, which both sign-off configurations read after each mode's constraints. It finds the connected macro clock pins by the same query as the derates and sets ``set_clock_uncertainty -setup`` of 1.2 ns on each. That is ``ring_clk``'s figure, because the constraint check reads a pin's setup figure against the limit of every clock. With 0.38 ns on the pins it had failed its uncertainty items on ``ring_clk`` (run record "Release 2.1"). The constraints as read now give both figures:

.. code-block:: text

   set_clock_uncertainty -setup 1.200000 [get_pins {u_capture_hi_ram.u_macro_hi/clk0}]
   set_clock_uncertainty -hold 0.075536 [get_pins {u_capture_hi_ram.u_macro_hi/clk0}]

The timer applies the ``clk``-to-``clk`` figure ahead of the pin's, so every macro setup path still takes 0.38 ns (``inter-clock uncertainty`` in the path reports).

``make check-macro-hold`` reads the same files as sign-off, writes the constraints back from the timer in each session, and fails where a macro clock pin lacks either figure. On the mode files alone, as they stood, it reported every pin in all six sessions:

.. code-block:: text

   FAIL func fast: set_clock_uncertainty gives -hold alone at u_capture_hi_ram.u_macro_hi/clk0, not both -setup and -hold
   pin figures: 0 of 16 clock pins carry both a setup and a hold figure
   FAIL 96 findings

Its new fault case drops the pin setup line and must end on that message and on no setup shortfall. The older fault case without the ``clk``-to-``clk`` line now drops the pin setup line too, since the pins' 1.2 ns would otherwise cover the paths.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - f63ad97
     - ecb6aa2
   * - Macro clock pins with both figures, ``func`` and ``shift``, three corners
     - 0 of 16
     - 16 of 16
   * - Constraint check (sign-off sdc)
     - 21 of 21
     - 21 of 21
   * - Setup at ss, ``func`` and ``shift``
     - +0.773 ns and +4.586 ns
     - +0.773 ns and +4.586 ns
   * - Hold at ff
     - +0.121 ns
     - +0.121 ns
   * - Verdict, pxe100
     - SIGNOFF OPEN, 30 passed, goals open on power
     - SIGNOFF OPEN, 30 passed, goals open on power
   * - Verdict, pxe100-eco
     - SIGNOFF OPEN, 31 passed, goals open on power (run record "Read word through a core reset")
     - SIGNOFF OPEN, 31 passed, goals open on power

The first column is ``make -k signoff`` at f63ad97 for pxe100. Its pxe100-eco run already read the new configuration, so the earlier figure of that configuration is given. The second column is a clean ``make -k signoff`` on a fresh clone of ecb6aa2, with an empty build folder, which took 45 min 22 s. The synthesized netlist and the routed DEF came out byte for byte as at f63ad97, since the flow does not read the new file. Every own script passed with its fault cases caught, and make stopped only on ``make check-decap-window`` for each layout, as listed in signoff/pending. CI (``.ci/run`` on a fresh clone of ecb6aa2 with an empty HOME) passed 24 of 24 steps in 10 min 5 s, the early sign-off run among them with its constraint check at 21 of 21 on the placed design.

Open
----

- The flow's constraints and the flat SDCs of the views (views/release-2.2 and views/eco, and so the hand-off) read the locked mode files alone, and give the sixteen pins their hold figure alone. ``make macro-paths`` and the flow's reports read them too. Every path into the macros takes the same uncertainty with either set.
- The kit's rule is checked by ``make check-macro-hold`` for the macro clock pins alone, which are the only pins that the constraints give a figure. The sign-off command's constraint check does not read it.

Foreshore-PXE release 1.0
=========================

Release 1.0 hands off the sky130_fd_sc_hd hard block of Foreshore-PXE with its IHP SG13G2 reference netlist. Its figures are those of the routed design of commit 99f0d4f (run record "Closure on the starting-utilization outline"), and the release itself is the commit that adds this note. Later commits that change no design file leave the figures as they are.

Sign-off
--------

``make signoff`` on the routed design of commit 99f0d4f ended SIGNOFF PASS, with all 29 checks of the sign-off command passed, and the project's own scripts passed on the routed netlist. The release run, ``signoff run signoff/pxe.toml --release`` on the same layout at commit ea67c8b, ended SIGNOFF PASS with 30 checks passed, the record check included, and nothing open (run record "Release 1.0"). The rebuilds from clean checkouts are recorded there too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss_100C_1v60, ``func`` and ``shift``
     - +1.665 ns, +8.437 ns
   * - Hold slack, ff_n40C_1v95, both modes
     - +0.109 ns
   * - Core and die
     - 2,959.64 x 1,846.88 um, 2,980.13 x 1,870.08 um (5,573,082 um2)
   * - Starting utilization
     - 46.09%
   * - Clock insertion delay and skew at ss
     - 3.66 ns, 0.362 ns
   * - Static IR drop, fed at the strap ends
     - 5.52 mV, 0.31%
   * - Power on the sustained workload
     - 102.5 mW (83.5 mW in the macros, an estimate)
   * - Reply and payload cycles
     - 12 (13 at most) and 128
   * - IHP and sky130 traces
     - equal, 78,105 transmit words and 120 capture entries

Hand-off files
--------------

``make handoff`` builds them into build/handoff/, each with a first line that names the target that made it and the commit, and ``MANIFEST`` gives the SHA-256 of each. The Foreshore-PXE integration notes, section Hand-off views, describe them and their check.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pxe.gds``
     - the routed block with the cells' and macros' layouts merged
   * - ``pxe.lef``
     - the abstract: outline, signal pins, met5 supply straps
   * - ``pxe_ss_100C_1v60.lib``, ``pxe_tt_025C_1v80.lib``, ``pxe_ff_n40C_1v95.lib``
     - Liberty timing models of ``func``
   * - ``pxe.v``
     - the routed netlist, scan included
   * - ``pxe_ss_100C_1v60.spef``, ``pxe_tt_025C_1v80.spef``, ``pxe_ff_n40C_1v95.spef``
     - parasitics at max, nominal and min RC
   * - ``pxe_func.sdc``, ``pxe_shift.sdc``
     - the constraints of each mode, flat
   * - ``pxe_ihp.v``
     - the IHP SG13G2 reference netlist of the same RTL
   * - ``pxe_traces.txt``
     - the trace comparison of the sustained workload, IHP reference against the routed sky130 netlist

Open items
----------

None of these is a check of the sign-off command, and none stands in signoff/pending.

- The clock tree's skew, 0.362 ns at ss, is above the plan's 0.15 ns. The specification derives the bound the design needs, 0.5 ns, which is met.
- The clock tree is the tree builder's, entered through the south centre gap with resized gates and leaf limits; a trunk of the project's own along the middle of the band was not built. With its own trunk the builder would no longer balance the 48 gated branches against the rest.
- The SRAM macros have typical timing views only, so every SRAM path and the macro power are estimates.
- The sign-off DRC deck does not look inside the SRAM macros and checks no density.
- The replies run with seed 3 repeats the replies run exactly, so no run with scripted traffic has receive gaps inside a header.
- The window check of the SEND hold covers whole headers only.
- The model checks leave out what the specification lists under Model check.

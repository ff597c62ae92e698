First placements at 10 ns
=========================

The 100 MHz grade was synthesized and placed with the core clock at 10 ns on release 1.2's outline, pins and macros (``make place-report`` at 4 threads). Each placement has scan flops, clock gates, the constraints' uncertainty and the OCV and SRAM derates, and is timed in ``func`` at ss_100C_1v60 with ideal clocks. The floorplan no longer sizes the core from the netlist, so the three netlists share one core of 5,466,100 um2.

.. list-table::
   :header-rows: 1

   * - Placement
     - RTL
     - Cells, registers
     - Starting utilization
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Worst endpoints
   * - A, release 1.2's function at 10 ns
     - b99e216
     - 21,626, 5,556
     - 46.09%
     - +0.304
     - 0
     - +0.146
     - ``u_rx.u_descrambler.lfsr``, then ``u_match.rule_read_data`` (+1.165), ``u_rx.u_symbols.new_truncations`` (+1.187)
   * - B, A with the descrambler of parity trees
     - f30de71
     - 21,760, 5,556
     - 46.10%
     - +0.802
     - 0
     - +0.144
     - ``u_rx.u_descrambler.lfsr``
   * - C, B with the rule readback spread over the access cycles
     - 75f6e51
     - 21,783, 5,717
     - 46.17%
     - -0.016
     - -0.021
     - +0.141
     - ``u_rx.u_descrambler.lfsr[4]``, ``lfsr[12]``, then ``u_rx.u_symbols.new_ends`` (+0.755)

Placement A
-----------

A is release 1.2's RTL with ``CONTROL`` bit 2 taken in as ordinary logic. The 40 worst endpoints were, in order, the descrambler's LFSR and output registers (the first 25, +0.304 to +1.400 ns), the matcher's rule readback (``u_match.read_select_q[1]`` to ``rule_read_data[11]``, +1.165 ns), the receive symbol classes (``u_rx.u_symbols.new_truncations[0]``, +1.187 ns) and the trigger outputs (+1.328 ns, the port budget). The worst path starts at the receive input register and runs through the SKP and COM decode, the full adders that count the advancing symbols of each lane and the selection of the advanced state:

.. code-block:: text

   u_rx.in_data[62]$_DFF_P_/Q          0.980
   u_rx.u_descrambler._1189_/SUM       4.500   (sky130_fd_sc_hd__fa_2, 1.087 ns)
   u_rx.u_descrambler._1209_/X         6.296   (or2b_4, fan-out 14)
   u_rx.u_descrambler.lfsr[4]/D        8.625   required 8.929, slack +0.304

Both paths are the two that design review finding T2 and T3 name. The descrambler was rewritten as parity trees of the state, a parallel prefix of the lane flags and a one-hot selection, and proved equal to release 1.2's unit (``make descrambler-eqcheck``, with its fault case). The rule readback was spread over the decode, settle and select cycles that every access spends (run record "Rule readback at 10 ns").

Placements B and C
------------------

The new descrambler took the full adders out of the worst path, and B gained 0.5 ns. C added the readback change, which moved no descrambler RTL, yet its descrambler came out 0.8 ns slower than in B. Synthesis builds each kept unit to its aim and no further, and the cells it drew for the descrambler in C are weaker (``sdfstp_1`` at the endpoint, ``_1`` gates along the path):

.. code-block:: text

   u_rx.in_data[19]$_DFF_P_/Q          1.013
   u_rx.u_descrambler._1124_/Y         2.884   (SKP and COM decode)
   u_rx.u_descrambler._1217_/Y         4.784   (prefix of the lane flags)
   load_slew86249/X                    7.413   (selection, fan-out 13)
   u_rx.u_descrambler.lfsr[4]/D        9.233   required 9.217, slack -0.016

The readback left the 40 worst endpoints, and after the descrambler the receive symbol classes (``new_ends``, ``new_truncations``) and the trigger ports come next at +0.75 ns and more. C is within 0.5 ns of zero at placement, which is where the RTL for 10 ns was to stop, and the clock tree stage's repair has the remaining 0.016 ns to recover. The RTL is frozen again at the commit that records these placements.

A synthesis at effort high on C was tried once and kept the medium build, which it rated 0.2% better (its own note FLOW-047), so the netlist and placement did not change. The setting was not kept.

What this does not show
-----------------------

These are placements with ideal clocks and estimated wires. Setup after the clock tree, global routing and extraction, hold at ff, and the paths that the clock tree's skew adds are not known yet. The descrambler's 0.8 ns between B and C shows how far the synthesis draw alone can move this path.

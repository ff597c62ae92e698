Release 1.2
===========

The release run is ``signoff run signoff/pxe_eco.toml --release --out build/signoff/release-1.2`` at commit 746f739, on the changed layout of commit 52aa66a as ``make eco-route eco-gds eco-views`` builds it from the routed 1.1 database. It took 44 minutes beside another run.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  frozen       10 of 10 items passed
           note: clock_tree: frozen.except allows 3 changes
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pxe-eco: 32 passed; not applicable: levels, faults

Every figure equals the one of the recorded run (run record "Metal-only change"): setup +1.695 ns in ``func`` and +5.847 ns in ``shift`` at ss, hold +0.1134 ns at ff, 2,823,178 um of wire, 101.66 mW, 5.50 mV of drop, 0 cells added, removed, moved and resized, and 31 nets rerouted. signoff/pending is empty. The configuration of release 1.1, signoff/pxe.toml, gave SIGNOFF PASS with 31 checks at the same commit on the rebuilt 1.1 layout, with its views under views/release-1.1.

Views
-----

``make compare-abstract LEF_BEFORE=views/release-1.1/pxe.lef`` finds the same outline, 196 pins, obstruction layers and antenna figures:

.. code-block:: text

   outline 2980.13 x 1870.08 um, 196 pins, obstruction layers li1, met1, met2, met3, met4, met5, nwell, pwell
   obstructions equal, antenna figures differ on 0 pins
   abstracts agree in outline, pins and layers

``scripts/compare_liberty.py`` lists the Liberty figures that moved from release 1.1, by pin and arc:

.. list-table:: Liberty figures that moved (ss_100C_1v60, with tt and ff in brackets)
   :header-rows: 1

   * - Pins
     - Arc
     - Figures
     - Largest move (ps)
   * - ``tx_data[63:0]``
     - clock to output, rising edge of ``clk``
     - 258 (256, 256)
     - 1.41 (0.58, 0.29)
   * - ``tx_k[7:0]``, ``tx_valid``
     - clock to output
     - 36 (36, 36)
     - 1.38 (0.56, 0.29)
   * - ``scan_out[5]``, ``scan_out[6]``
     - clock to output
     - 8 (8, 8)
     - 1.28 (0.52, 0.26)
   * - ``trig_out[2]``
     - clock to output
     - 4 (4, 4)
     - 0.07 (0.04, 0.02)
   * - ``scan_in[6]``
     - setup and hold
     - 4 (4, 4)
     - 0.55 (0.24, 0.13)
   * - ``clk``
     - minimum clock tree path, minimum pulse width
     - 3 (3, 2)
     - 1.38 (0.71, 0.42)

313 of 1,638 figures moved at ss, 311 at tt and 310 at ff, none by more than 1.41 ps, since the new sinks move the arrival of their leaves and the mean that the model's clock figures follow. The rebuilt check holds the committed views equal to those built, within its 1% or 0.5 ps.

Rebuild from a clean checkout
-----------------------------

A clone of commit 746f739 with an empty build folder, an empty home folder and the locked limits beside it ran ``make signoff`` and then ``make eco-handoff eco-handoff-check eco-handoff-check-fault``, as a new user would. Both ended with exit 0 after 2 hours 6 minutes beside other runs:

.. code-block:: text

   SIGNOFF PASS pxe: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS pxe-eco: 32 passed; not applicable: levels, faults
   traces equal: 78105 transmit words, 120 capture entries     (release 1.1)
   traces equal: 78214 transmit words, 120 capture entries     (release 1.2)
   abstract check passed
   views check passed
   view fault case: caught

The routed DEF of release 1.1, the synthesized netlist of the patched RTL, the routed DEF of the change and the committed views of both releases came out byte for byte as in the working build, and the GDS of the change has the same 394 cells and geometry (KLayout's layout comparison). Of the 92 figures of the 1.1 run and the 97 of the 1.2 run only the RTL simulation time differs. Every own script gave the README's figures, and every fault case was caught. The hand-off files of release 1.2 equal the working build's but for the lines that name the commit. The typical clock report of the change was not yet part of ``make eco-signoff-scripts`` at that commit and was run alone.

CI
--

``.ci/run`` in a clean clone with an empty home folder and the locked limits beside it: 9 passed, 0 failed in 13 minutes at commit a921de7, and again at 5e29855 (808 s) and a889f9e (733 s), each beside other runs.

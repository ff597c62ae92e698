Release 2.0
===========

The release run is ``signoff run signoff/pxe100.toml --release --out build/signoff/release`` at commit 15baa6c, on the layout of commit 2fa7439 as the flow builds it, with tb/pending holding the four tool rows of the constraint check and nothing else. It took 24 minutes beside the hand-off and a CI run.

.. image:: ../doc/layout.png
   :width: 400

Release run
-----------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   FAIL  sdc          19 of 21 items passed
           fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 14.5% [open: tool: ...]
           fail derate/shift: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 14.5% [open: tool: ...]
   PASS  lvs          10 of 10 items passed, 706 s
   PASS  drc          3 of 3 items passed, 1272 s
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL pxe100 (not signed off): 30 passed; failed: sdc; not applicable: frozen, levels, faults

A release run allows nothing open, so the two items of the constraint check that tb/pending lists as faults of the sign-off command fail it, and release 2.0 is not signed off. Every other check passed, and the figures equal those of the recorded closure run (run record "Closure at 10 ns"): setup +0.652 ns in ``func`` and +5.424 ns in ``shift`` at ss, hold +0.115 ns at ff, 115.2 mW, 6.13 mV of drop, 2,817,511 um of wire.

The rows were tried again on this layout with sign-off 1.6d, and the check's reading was compared with the timer's. In a timing session of the placed layout at ff, the hold check at ``addr0[3]`` of a capture macro takes -0.0305 ns of library hold time with the constraints' early cell_check factor of 0.544, -0.056 ns with a factor of 1.0, and -0.168 ns with 3.0, while the late factor leaves it unchanged. The early factor below 1 therefore makes each hold check of the macro harder, since every hold time of its view is negative, which ``make check-macro-hold`` holds with its fault case. The check reads the same factor as 14.5% of help. A factor that it would accept would ease every macro hold check, so the constraints stay as they are.

Hand-off
--------

``make handoff handoff-check handoff-check-fault`` at commit 15baa6c built build/handoff/ and checked each file read alone, with every planted fault of the damaged copy reported. The hand-off netlist proved equal to the RTL, and the trace comparison of the IHP and sky130 netlists on the locked workload at 10 ns, the CRC-16 error armed and ``CONTROL`` read back, came out equal:

.. code-block:: text

   traces equal: 96832 transmit words, 120 capture entries
   abstract check passed
   ss_100C_1v60   max     380 scan_out[6]           2.2704    2.2609   -0.0095
   ss_100C_1v60   min     380 ring_in_data[7]       0.6909    0.6850   -0.0059
   ff_n40C_1v95   min     380 ring_out_data[7]      0.3805    0.3819    0.0014
   views check passed
   view fault case: caught

The models' port slacks lie within 10 ps of flat timing at every corner. Against release 1.2's committed LEF the abstract keeps the outline, the 196 pins and the obstruction layers, and differs only in the antenna figures of 148 pins, which follow the new routing:

.. code-block:: text

   outline 2980.13 x 1870.08 um, 196 pins, obstruction layers li1, met1, met2, met3, met4, met5, nwell, pwell
   obstructions equal, antenna figures differ on 148 pins
   abstracts agree in outline, pins and layers

The LEF, the three Liberty models and the flat SDC of each mode are committed under views/release-2.0, and sign-off's rebuilt check holds the build equal to them (6 of 6 items).

CI
--

A clean clone of commit 15baa6c, with an empty HOME and the locked limits beside it, ran ``.ci/run`` in 7 minutes 47 seconds: 16 steps passed, the locked bench at 10 ns, mutants, coverage, the macro hold check, the descrambler's equivalence, the rule read cycle and the proof of control mutant 95 with their fault cases, the flow through global placement with the placed netlist's equivalence, the early sign-off run and the floorplan check.

Not checked here
----------------

- The two items of the constraint check on the macro hold derate fail, as above.
- The clock insertion delay at ss misses the aim of 2.5 ns (3.271 ns).
- The macros have typical timing views only, so every SRAM path, the macro power and the IR drop are estimates. The DRC deck does not look inside the macros and checks no density.

Read word through a core reset
==============================

A READ of ``ID`` (0x50584501) with FETCHes behind it gave DONE with 0x00000000 when ``rst_n`` fell in the ring cycle in which the node first saw the read's acknowledge (design review Y1). The core reset cleared ``response_data`` at once. The node's acknowledge synchronizer keeps no core reset, so at the next ring edge it still showed the acknowledge, and the node loaded its read data from the cleared word before its core reset synchronizer showed the reset. ``response_data`` is read only under the handshake, like the request fields, which keep no reset for the same reason. It now keeps no reset either. It is the only field that crosses from the core to the ring. The request fields are loaded only while the handshake is closed, and the handshake bits go through synchronizers, so no other field needed a change.

The case went into the bench's core_reset run. It sends a READ of ``ID`` with FETCHes behind it and steps a core reset of three core cycles by one core cycle from before the read's cycle A to about three ring periods past the acknowledge's arrival at the node. Every DONE must carry the word read, and the run fails when no reset fell in the ring cycle of the arrival. On the frozen RTL it fails at every period of the sweep, here at 10 ns:

.. code-block:: text

   BENCH FAIL FETCH 13 ring edges after a READ of ID answered DONE with 00000000, not 50584501, core reset 9.35 ns after its first edge (cycle 71823)

With the patched RTL it passes at all seven periods (``make eco-bench-sweep``, 84 of 84 runs in 66 s). At 10 ns:

.. code-block:: text

   acknowledge resets: 20, a DONE with the word read before the reset after 0 and after it after 11, no DONE after 9
   acknowledge arrival: 13 ring edges after the READ, 4 resets in the ring cycle that follows

A new layout first
------------------

The patched RTL was first laid out by the locked flow from synthesis on (build of the patched sources, not committed). It synthesized to 21,272 cells where the frozen RTL gives 21,443, and the placement kept 54 spare islands of the lattice's 57 where the frozen layout keeps 55. The island at (2961.38, 934.92) um on the east edge reached no placed cell that another island did not, so it was dropped. The finishing stage then stopped on a repair buffer of the transmit outputs beside it:

.. code-block:: text

   finish: 432 spares and 54 tie cells in 54 islands, 31288 decap cells of 1015.0 pF
   finish: 33946 logic cells, the farthest 269.0 um from an island (rebuffer88596)
   Error: finish.tcl, 86 finish: rebuffer88596 lies 269.0 um from the nearest island, over 250.0 um

The flow is locked, so the spare lattice could not take the later buffers into account. The change was made on the frozen layout instead, and the RTL and bench changes are patches applied to copies (eco/rtl.patch, eco/tb.patch), so that ``make`` still rebuilds the frozen layout from rtl/ byte for byte.

The change
----------

eco/route.tcl finds the 32 response registers and the spare islands by query, moves the reset pin of each register to the open high output of the tie cell of the nearest island, and routes the touched nets again on the routed database of the frozen layout. No cell is added, removed, moved or resized.

.. code-block:: text

   eco: response_data[3] u_regs.response_data\[3\]$_DFF_PN0_/RESET_B from net91942 to eco_response_high_i34, 232.8 um from the island
   eco: 32 reset pins moved, 2 tie cells used, 11 nets touched
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO ANT-0002] Found 0 net violations.

27 registers take the tie cell of island 27 (484.2 um of wire) and 5 that of island 34 (239.3 um). The nine reset nets that they leave are routed again with 78 to 240 um of wire each.

Sign-off
--------

``make -k eco-signoff SIGNOFF_FLAGS=--record`` on the sources of commit 84df508 ended SIGNOFF OPEN for pxe100-eco with 30 checks passed and the goals open on the power alone. A first run had failed the rebuilt check, because the change's LEF differs from release 2.2's in its first line, the database that it was made from. The change's small views are committed under views/eco (``make eco-views-commit``). Their Liberty tables differ from release 2.2's by at most 0.71 ps at ss, and the flat SDC files are equal.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        7 of 8 items passed
           fail power_mw: 81.25 (at most 80) [open: ...]
   SIGNOFF OPEN pxe100-eco (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

.. list-table:: Frozen layout and the change on it
   :header-rows: 1

   * - Figure
     - Frozen layout (pxe100)
     - Change (pxe100-eco)
   * - Setup, ss, ``func``
     - +0.773 ns
     - +0.773 ns
   * - Hold, ff
     - +0.121 ns
     - +0.121 ns
   * - Timed endpoints
     - 32,055
     - 31,991, the recovery and removal checks of the 32 reset pins fewer
   * - Power in the stream window
     - 81.2501 mW
     - 81.2502 mW
   * - IR drop, VPWR
     - 4.28 mV
     - 4.28 mV
   * - Decap budget from the window, placed 1,015.0 pF
     - 1,440.5 pF, 425.5 short
     - 1,440.5 pF, 425.4 short
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0, with 11 nets rerouted
   * - Mutants, coverage of lines and branches
     - 30 of 30 and 20 of 20, 99.93% and 99.35%
     - 30 of 30 and 20 of 20, 99.93% and 99.35%
   * - Traces against the IHP reference
     - equal, 264,968 transmit words and 400 capture entries
     - equal, 264,968 transmit words and 400 capture entries

The own scripts on the change passed with every fault case caught: the patched bench on the frozen RTL fails (``make eco-bench-fault``), the synthesized netlists of both kits and the changed netlist are EQUIVALENT to the patched RTL, the four-state reset check and the scan shift pass on the changed netlist, the clock reports ran, and the feed point, spare and decap checks and the power tables pass. ``make check-decap-window`` fails on both layouts, as listed in signoff/pending. The equivalence fault case leaves the reset pin of ``response_data[7]`` on its old net. The proof then ends INCONCLUSIVE, not NOT-EQUIVALENT, because no reset state is named to it, and its diagnosis names that register.

A clean ``make -k signoff`` on a fresh clone of 5d451a5, with build/ and HOME empty, took 57 min 26 s and ended SIGNOFF OPEN for pxe100 with 30 checks passed and for pxe100-eco with 31, the record check among them, both open on the power goal alone. Both routed DEFs came out byte for byte as in the runs above, every own script and fault case passed, and make stopped only on ``make check-decap-window`` for each layout. CI (``.ci/run`` on a fresh clone of 5d451a5 with an empty HOME, beside that run) passed 24 of 24 steps in 12 min 34 s.

Open
----

- Every step of the new case reads ``ID``, so a DONE that returned an earlier read's word would pass. Only a cleared or wrong word is caught.
- The outcome of a DONE decided before the reset is counted but never reached, since the window ends before a FETCH ahead of the reset could see the data.
- Each period runs one phase of the ring against the core, the reset is three core cycles wide, and at 10.05, 11 and 12.4 ns the frozen RTL is caught only by the reset that falls 0.7 ns after a ring edge.
- The frozen configuration, signoff/pxe100.toml, keeps its crossing reason for the response fields, which its layout does not meet under a core reset. The change's configuration states the reason that holds.
- The power goal and the decap budget stay open, as in run record "Power on sustained traffic".

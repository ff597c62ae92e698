Runs
====

Each run that decided something has a record beside this table. Figures come from the run's own reports. WNS, TNS and hold are at ss_100C_1v60 in ``func`` unless the record says otherwise, and area is the standard cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`001-first-synthesis`
     - RTL of ``RULES`` = 8, 16, 20
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 239,123 at ``RULES`` = 20
   * - :doc:`002-first-placement`, A
     - 5b54f4c
     - global placement
     - -2.03
     - -9.59
     - 0.142
     - not routed
     -
     - 325,134 with repair buffers
   * - :doc:`002-first-placement`, D
     - 7d9512d
     - global placement
     - +0.31
     - 0
     - 0.140
     - not routed
     -
     - 310,137 with repair buffers
   * - :doc:`003-reference-traces`
     - 72a427e
     - synthesis, both kits, traces equal
     -
     -
     -
     -
     -
     - 242,146 (sky130)
   * - :doc:`004-first-route`, planned outline
     - b34642f
     - global route, stopped
     - +0.44 at the tree
     - 0
     - 0.15
     - 65,887
     -
     -
   * - :doc:`004-first-route`, widened outline
     - 78d05e0
     - finished, GDS
     - +0.80
     - 0
     - 0.146
     - 724 over the reserve, cleared
     - 0 (router)
     - 354,563
   * - :doc:`005-first-signoff`
     - 78d05e0
     - sign-off, 29 passed, record failed
     - +0.976
     - 0
     - 0.138
     - 
     - 0 (deck)
     - 357,020
   * - :doc:`006-signoff`
     - 490dab5
     - sign-off, 28 passed, electrical open
     - +1.119
     - 0
     - 0.118
     - 0 after detailed route
     - 0 (deck)
     - 361,120
   * - :doc:`007-closure`, first layout (eight threads)
     - dd6a5f2
     - sign-off, 28 passed, electrical failed on a stale pending row
     - +1.833
     - 0
     - 0.127
     - 9 edges over the reserve, cleared
     - 0 (deck)
     - 338,108
   * - :doc:`007-closure`, final layout
     - 99f0d4f
     - sign-off, SIGNOFF PASS, 29 passed
     - +1.665
     - 0
     - 0.109
     - 0
     - 0 (deck)
     - 369,965
   * - :doc:`008-release`, release run
     - ea67c8b
     - sign-off with --release, SIGNOFF PASS, 30 passed
     - +1.665
     - 0
     - 0.109
     - 0
     - 0 (deck)
     - 369,965
   * - :doc:`009-spares-decap`, trial with 60 islands (scratch build)
     - flow of 0dc98c0 with a 235 um lattice and nine types
     - finishing stage, not signed off
     - +0.278 (flow)
     - 0
     - 0.119 (flow)
     - 0 after detailed route
     - 0 (router)
     - not measured
   * - :doc:`009-spares-decap`, final layout
     - 0dc98c0, views of 89631cc
     - sign-off, SIGNOFF PASS, 30 passed
     - +1.695
     - 0
     - 0.113
     - 0
     - 0 (deck)
     - 375,793
   * - :doc:`010-release-1-1`, release run
     - 3d95c41
     - sign-off with --release, SIGNOFF PASS, 31 passed
     - +1.695
     - 0
     - 0.113
     - 0
     - 0 (deck)
     - 375,793
   * - :doc:`011-metal-only-change`, first patch (flop-driven leg)
     - eco/ of bd2e4bf on the 1.1 database
     - sign-off of the ECO configuration, SIGNOFF FAIL on the bench run not yet written and the record not yet made
     - +1.695
     - 0
     - 0.113
     - 0
     - 0 (deck)
     - 375,793
   * - :doc:`011-metal-only-change`, final patch
     - eco/ of 52aa66a, signed off at a921de7
     - sign-off of the ECO configuration, SIGNOFF PASS, 31 passed
     - +1.695
     - 0
     - 0.113
     - 0
     - 0 (deck)
     - 375,793
   * - :doc:`012-release-1-2`, release run
     - 746f739, layout of 52aa66a
     - sign-off of the ECO configuration with --release, SIGNOFF PASS, 32 passed
     - +1.695
     - 0
     - 0.113
     - 0
     - 0 (deck)
     - 375,793
   * - :doc:`013-bench-across-clock-ratios`, clean rebuild with the new bench
     - ed22ce3, layouts of 0dc98c0 and 52aa66a rebuilt
     - ``make signoff`` with --record, SIGNOFF PASS for pxe (30 passed) and pxe-eco (31 passed)
     - +1.695
     - 0
     - 0.113
     - 0
     - 0 (deck)
     - 375,793
   * - :doc:`014-rule-readback`, before and after
     - b99e216 and 986b775, core clock at 10 ns
     - synthesis
     - estimate -1.540 and -1.811 (other units)
     - -80.55 and -89.11
     -
     -
     -
     - 242,854 and 247,486
   * - :doc:`015-first-10ns-placement`, A, release 1.2's function at 10 ns
     - b99e216
     - global placement
     - +0.304
     - 0
     - 0.146
     - not routed
     -
     - 316,268 placed
   * - :doc:`015-first-10ns-placement`, B, new descrambler
     - f30de71
     - global placement
     - +0.802
     - 0
     - 0.144
     - not routed
     -
     - 319,881 placed
   * - :doc:`015-first-10ns-placement`, C, new descrambler and rule readback
     - 75f6e51
     - global placement
     - -0.016
     - -0.021
     - 0.141
     - not routed
     -
     - 327,817 placed
   * - :doc:`016-base-layers-10ns`
     - f681435, checks at 687c4d9
     - finishing stage, no sign-off; spare and decap checks and their fault cases pass
     - +0.062 (finishing stage)
     - 0
     - 0.127
     - 0 (2 gcell edges over the adjusted capacity)
     - 0 (router)
     - 361,820
   * - :doc:`017-first-full-pass-10ns`
     - 5244683
     - whole sign-off, every check passed but stale pending rows; sdc open on the tool rows
     - +0.480
     - 0
     - 0.117
     - 0
     - 0 (deck)
     - 388,181
   * - :doc:`018-release-1-2-rebuilt`
     - c66603d, in a worktree
     - ``make signoff``, SIGNOFF PASS for pxe (31) and pxe-eco (32)
     - +1.695
     - 0
     - 0.113
     - 0
     - 0 (deck)
     - 375,793
   * - :doc:`019-closure-10ns`
     - 2fa7439, sign-off run at 31e82aa
     - whole sign-off, SIGNOFF OPEN on the two tool rows of the constraint check; own scripts pass
     - +0.652
     - 0
     - 0.115
     - 0
     - 0 (deck)
     - 384,436
   * - :doc:`020-release-2-0`
     - 2fa7439, release run at 15baa6c
     - ``signoff run --release``, SIGNOFF FAIL on the two tool items of the constraint check alone; hand-off and CI pass
     - +0.652
     - 0
     - 0.115
     - 0
     - 0 (deck)
     - 384,436
   * - :doc:`021-release-2-1`
     - 2fa7439, record run at fc48746, release run at d987e95
     - ``signoff run --release``, SIGNOFF PASS with 31 checks and tb/pending empty; the macro hold margin as clock uncertainty; hand-off and CI pass
     - +0.652
     - 0
     - 0.115
     - 0
     - 0 (deck)
     - 384,436
   * - :doc:`022-release-2-2`
     - record run at 646d57e, release run at d93f7d3
     - ``signoff run --release``, SIGNOFF PASS with 31 checks and tb/pending empty; SRAM port clocks and six register groups gated, taps near their sinks driving the leaves; 68.81 mW; hand-off and CI pass
     - +0.773
     - 0
     - 0.121
     - 0
     - 0 (deck)
     - 373,602
   * - :doc:`023-release-2-3`
     - record run at b2e3a72, release run at 5b70894
     - ``signoff run --release``, SIGNOFF PASS with 31 checks and tb/pending empty; release 2.2's layout rebuilt byte for byte; bench with unknown opcodes, script readback and armings sized to the stream; 68.90 mW; control mutants 20 of 20; hand-off and CI pass
     - +0.773
     - 0
     - 0.121
     - 0
     - 0 (deck)
     - 373,602
   * - :doc:`024-power-on-sustained-traffic`
     - e7e0411
     - ``make -k signoff``, SIGNOFF OPEN with 29 checks passed and the power goal open, 81.25 mW in the stream window against 80; decap budget 1,440.5 pF against 1,015.0 placed, open; release 2.2's layout rebuilt byte for byte; releases 2.3 and 2.2 rebuilt with their own limits, SIGNOFF PASS
     - +0.773
     - 0
     - 0.121
     - 0
     - 0 (deck)
     - 373,602
   * - :doc:`025-read-word-through-core-reset`
     - patched RTL, not committed
     - finishing stage, stopped: a repair buffer 269.0 um from the nearest spare island, over 250 um, with 54 islands kept
     - not timed
     -
     -
     -
     -
     -
   * - :doc:`025-read-word-through-core-reset`
     - 84df508
     - ``make -k eco-signoff``, the response registers' reset pins tied high in metal on the frozen layout, SIGNOFF OPEN for pxe100-eco with 30 checks passed and the power goal open at 81.25 mW; frozen 9 of 9, 0 cells changed, 11 nets rerouted; traces equal
     - +0.773
     - 0
     - 0.121
     - 0
     - 0 (deck)
     - 373,602
   * - :doc:`026-macro-clock-pin-setup`
     - ecb6aa2
     - clean ``make -k signoff``, a setup figure of 1.2 ns on the sixteen macro clock pins beside their hold margin in the sign-off modes; SIGNOFF OPEN for pxe100 with 30 checks passed and for pxe100-eco with 31, both open on the power goal alone; both routed DEFs byte for byte as at f63ad97
     - +0.773
     - 0
     - 0.121
     - 0
     - 0 (deck)
     - 373,602

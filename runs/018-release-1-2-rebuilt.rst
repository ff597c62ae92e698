Release 1.2 rebuilt from its commit
===================================

Once releases 1.1 and 1.2 had left the head of the repository, release 1.2 was rebuilt from its own commit, c66603d, in a worktree under build/ beside the runs of release 2.0. The folder beside the worktree held the locked limits of release 1.2, so that the lock check read the files of that release, and HOME was empty. The command was ``make -k signoff``, at four threads for the flow as the commit sets it.

.. code-block:: text

   SIGNOFF PASS pxe: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS pxe-eco: 32 passed; not applicable: levels, faults
   traces equal: 78105 transmit words, 120 capture entries        (release 1.1 layout)
   traces equal: 78214 transmit words, 120 capture entries        (release 1.2 layout, patched RTL)
   eco equivalence fault case: the inverted flip is caught
   spare used fault case: caught

``make`` exited 0 after 1 hour 51 minutes (04:18 to 06:09), beside other runs. Every own script and every fault case passed. The routed DEFs of both layouts and the changed netlist are byte for byte those of the clean rebuild of the bench job, and the LEF built from the changed layout equals views/release-1.2/pxe.lef. The figures are those of the release: setup +1.695 ns at ss, hold +0.113 ns at ff, 101.66 mW.

The trace counts are those recorded at the release (78,105 and 78,214 transmit words). The later figures of 78,005 and 78,004 words came from the bench of the bench job, which is not at that commit. Nothing was compared against the hand-off of release 1.2, which ``make eco-handoff`` builds and which was not run.

Base layers at 10 ns
====================

The spare islands and the decap cells of release 1.1 were placed again on the netlist of the 10 ns synthesis, on release 1.2's outline, and the decap placement and its check were changed to hold each region to its share (review case Q3). The layout was built by ``make finish`` at the default of four threads from synthesis on, from the RTL of commit b99e216 (release 1.2's function at 10 ns, before the descrambler and rule readback changes) with the decap step of commit f681435. The checks were run with the scripts of commit 687c4d9 on the same layout. No sign-off run was made.

Spare islands
-------------

The 10 ns synthesis gives 21,626 cells, eight of them the macros, against 21,552 at 80 MHz. The 2% of the standard cells are therefore 432 spares instead of 431. The outline and the macro rows are those of release 1.2, so the lattice is unchanged, and the spare step needed no change:

.. code-block:: text

   spares: band of 901.36 um in 5 rows 225.34 um apart at a pitch of 493.27 um, channels at 433.62 and 433.94 um, 6 gaps
   spares: 53 islands in the lattice, 2 reach nothing of their own and are dropped
   spares: 51 islands, 428 spares, 51 tie cells, 4 islands with a second inv, nand2, aoi21, buf, dff
   spares: 1.98% of 21618 synthesized cells, 432 aimed at; 25702 logic cells within 245 um of an island

A fifth island with a second set of five would make 433, one over the target, so the count stays at 428, within the 400 to 450 of the settings. The four islands with a second set (17, 24, 29 and 30) stand over the receive, matcher and capture logic in the west. The finishing stage and the spare check agree on the worst reach:

.. code-block:: text

   finish: 32769 logic cells, the farthest 243.4 um from an island (rebuffer87496)
   PASS count          428 spares, 1.98% of 21618 synthesized cells, target 432, range 400 to 450
   PASS reach          worst 243.4 um from a complete island, rebuffer87496, over 32769 logic cells, limit 250 um
   12 passed, 0 failed

The fault case removed island 24, alone in reach of 4,124 logic cells, opened ``spare_i00_nand2_0/B`` and loaded ``spare_i01_inv_0/Y``. The reach (worst 454.5 um), tied and open items failed in the DEF and in the netlist, and the case reports itself caught.

Decap cells
-----------

The budget is derived again in the specification (section Decoupling). At 10 ns the charge of a cycle is that of 80 MHz, so the budget stays 1,212 pF, derived from the 80 MHz sign-off power because the grade has none yet.

The first layout ran release 1.1's decap step unchanged. Only the total met its mark:

.. code-block:: text

   decap: 2085 clock drivers with 7655 clock pins, 511.9 of 604.8 pF beside them
   decap: 203.1 of 607.2 pF in logic bins, 497.1 pF more where bins had room
   decap: 36897 cells, 1212.0 pF of 1212.0 pF, at most 50% of a bin's free sites

The clock share fills the bins beside the drivers first, and these are the densest bins, whose logic share then has no room. The step sent what did not fit to any bin with room in order of density, so the receive region got 486.8 of its 696.4 pF and the sparse transmit and sequencer regions, the channels and the gaps got the rest. The step now places each region's share inside the region's own box. The clock share of a driver stays in the driver's region, each bin's logic share stays in the region whose logic it is, and a region then makes up its shortfall in its own bins with room before anything may go to its neighbours. On the same database the step then gave:

.. code-block:: text

   decap: 2085 clock drivers with 7655 clock pins, 510.2 of 604.8 pF beside them
   decap: 199.9 of 607.2 pF in logic bins, 502.0 pF more in the regions' own bins, 0.0 pF outside short regions
   decap: 36570 cells, 1212.0 pF of 1212.0 pF, at most 50% of a bin's free sites

.. list-table:: Decap capacitance by region on the same database, release 1.1's step against the new one (shares and placed figures of each step's log)
   :header-rows: 1

   * - Region
     - Share, release 1.1's step (pF)
     - Placed (pF)
     - Share, new step (pF)
     - Placed (pF)
   * - Receive
     - 696.4
     - 486.8
     - 704.0
     - 704.0
   * - Capture
     - 195.5
     - 194.0
     - 181.9
     - 181.9
   * - Registers
     - 100.1
     - 77.8
     - 103.3
     - 103.3
   * - Ring
     - 23.4
     - 18.3
     - 23.4
     - 23.4
   * - Transmit
     - 128.6
     - 188.5
     - 130.0
     - 130.0
   * - Sequencer
     - 49.5
     - 75.8
     - 50.4
     - 50.4
   * - Channels, gaps and the band outside the fences
     - 18.6
     - 170.8
     - 19.0
     - 19.0

The shares differ a little between the two steps. Release 1.1's step gave a bin's whole logic share to the region of the bin's centre of logic and counted the clock drivers' area as logic too. The new step counts each cell in its own region and leaves the drivers to the clock share.

The decap check now computes the shares again from the routed DEF and holds each region to 98% of its share. On the routed layout the shares moved by at most 0.1 pF from those of the decap step:

.. code-block:: text

   PASS budget         1212.0301 pF placed, budget 1212.0 pF
   PASS receive        704.0 pF placed, share 703.9 pF (clock 350.0, logic 353.9), at least 689.9 pF
   PASS capture        181.9 pF placed, share 181.9 pF (clock 104.3, logic 77.6), at least 178.3 pF
   PASS registers      103.3 pF placed, share 103.3 pF (clock 53.3, logic 50.0), at least 101.2 pF
   PASS ring           23.4 pF placed, share 23.4 pF (clock 12.1, logic 11.3), at least 22.9 pF
   PASS transmit       130.0 pF placed, share 130.0 pF (clock 57.0, logic 73.0), at least 127.4 pF
   PASS sequencer      50.4 pF placed, share 50.4 pF (clock 24.1, logic 26.3), at least 49.4 pF
   PASS rest           19.0 pF placed, share 19.1 pF (clock 4.0, logic 15.1), at least 18.7 pF
   PASS rows           36570 decaps on row sites inside the core, clear of the macros
   PASS room           0 of 2220 bins of 50 um with decaps over 50% of the free row area and a site a row, worst 50.5% at 610 561, 718 of 1422 um2 free
   PASS netlist        0 decap cells in the netlist, none connected
   11 passed, 0 failed

The fault case keeps its first copy (half of the decaps removed, one moved off its site, a square of fill turned into decaps, one decap connected in the netlist), in which the budget, rows, room and netlist items fail, and adds a second. That copy takes the ring region's 733 decaps of 23.4 pF away and turns 738 scattered fill_8 cells of the sequencer region into decap_8, 23.4 pF, under 40% of each bin's free area. The total still meets the budget, and only the ring item fails:

.. code-block:: text

   fault region ring: 733 decaps of 23.4 pF removed, 738 decap_8 of 23.4 pF added in sequencer
   PASS budget         1212.0488 pF placed, budget 1212.0 pF
   FAIL ring           0.0 pF placed, share 23.4 pF (clock 12.1, logic 11.3), at least 22.9 pF
   PASS sequencer      73.8 pF placed, share 50.4 pF (clock 24.1, logic 26.3), at least 49.4 pF
   10 passed, 1 failed

With a row ``decap-ring`` added to the pending list for a trial, the same copy reported the ring as open and passed, and the routed layout failed the ring item as listed but met. The row was not kept.

Two trials on the global-route database, with its decaps taken out and the step run again, show how close the regions are to their limits. With the budget of 1,212 pF, 42 of the registers region's 49 bins were at the half-area limit, with room for about 7 pF more. With the budget raised to 2,400 pF, the step reported three regions short and placed their rest outside them:

.. code-block:: text

   decap: receive holds 746.3 of its 1394.0 pF, 304 of 304 bins at the half-area limit, and the 647.7 pF short go to bins up to 608 um outside it
   decap: registers holds 106.0 of its 204.6 pF, 44 of 49 bins at the half-area limit, and the 98.7 pF short go to bins up to 147 um outside it
   decap: ring holds 32.4 of its 46.3 pF, 10 of 15 bins at the half-area limit, and the 13.9 pF short go to bins up to 39 um outside it

Layout
------

The detailed router ended with no violation, and the finishing stage's report at ss_100C_1v60 gives +0.062 ns of setup and +0.127 ns of hold on the flow's constraints. The engineering change stage found nothing to repair in its first round (setup +0.066 ns, hold +0.127 ns). The standard cells take 361,820 um2 without fill, decap cells and taps.

Not done or unchecked
---------------------

- No sign-off run was made on this layout, so its DRC, LVS, IR drop, power and timing at every corner are not known. The thin setup margin at the finishing stage is the clock tree's, which another job rebuilds.
- The switched capacitance of the 10 ns grade is not measured. The budget rests on the 80 MHz figures and on a charge-sharing estimate, not on a transient analysis of the grid.
- The shares follow the layout, so the rebuilt clock tree will move the clock share between the regions. The registers region has about 7 pF of room left, and a larger tree there may leave it short, which the step then reports and the check fails until the pending list names it.
- The decap fault case plants its faults in fill and needs the finished DEF. The other checks also run on the global-route DEF (``ROUTED_DEF=build/flow/11_global_route.def``), where they gave the same items.

X1: the output-disable ECO on release 2.1's routed plane
========================================================

The ECO's stages were first run in scratch folders on release 2.1's plane as
``make`` rebuilt it at the start of the work (commit ba1a41d, the same RTL
and scripts as 80174e2). Run X1 is the first build of the finished stages in
the build folder, with the RTL patch of commit beaac94. All layout steps ran
on 8 threads.

The start
---------

The rebuilt start gave release 2.1's figures. Its plane and tile passed
``--only lock,design,bench`` (3 of 3 checks each), and the own checks that
the ECO's rules ran on a copy of it gave exactly R6's figures: flat setup
+31.7 ps and hold +2.6 ps at FF, port registers 334.4 ps, skew 41.1 ps,
SLVT 10.5%, power 64.968 against 44.466 mW, IR 1.079% VDD and 1.097% VSS.
The R7 record compares the start of the release run with R6 check by check.

Change set
----------

The comparison of release 2.1's synthesized netlist against the patched RTL
fails at the three read-data bits whose ID bit changes (``prdata[8]``,
``[9]`` and ``[13]``) and takes the 24 new registers as without a partner,
and constant. The comparison that pairs registers one to one names the
rest: "480 points rest on registers without partner and were not compared
in full". The cones script found the same 480 by tracing from the new flops.

.. list-table:: Change set of X1
   :header-rows: 1
   :widths: 50 15

   * - change points
     - count
   * - DROPPED counters (256 bits), free lists (64), owed counts (32),
       cell destinations (24) and slots (24), cell states (16)
     - 416
   * - the new flops: handshake data, ``pclk`` and core copies of the
       disables
     - 24
   * - SRAM write enables and write addresses
     - 56
   * - ``prdata[15:8]``
     - 8
   * - all
     - 504

Cones
-----

The first version of the cones script reused a start net only where its
cone had the same structure, cell by cell, as the patched netlist's. Only
985 nets matched, because synthesis had mapped the unchanged logic around
the change anew, and 3,101 cells were copied, among them a second copy of
the schedulers' grant logic behind every owed count and free list. That
layout did not route: the detailed route left 334 violations, all in the
register block's corner at x 10 to 30 um, y 750 to 800 um, and four rounds
of rip-up went 278, 1,347, 180 and 642 (scratch run).

The cones are now cut by function: a start net is reused where it computes
the same function of the same leaves, proved by a SAT solver with the pairs
proved before merged in. The first prover cut both cones at those pairs and
lost what they shared, so 1,297 copied nets had a start net of the same
simulated value but no proof. With the merge, and the complement through an
inverter, 1,505 cells are copied.

.. list-table:: Cones
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - by structure
     - by function, cut
     - by function, merged
   * - cells copied
     - 3,101
     - 1,526
     - 1,505
   * - start nets reused
     - 985
     - 581
     - 583
   * - proofs run
     - none
     - 2,598
     - 2,955

Route and repair
----------------

With 1,505 copied cells the ECO's 2,623 nets routed with no violation in the
first pass. Before repair the worst setup slack was -4.9 ns. The repair at
the plane's own effort stopped at -303.8 ps: it judged further steps not
worth their area and only resized 42 cells. The worst path ran from input
1's ``beat_dest`` flop, whose net now also feeds the disable select, through
20 levels of the copied owed-count adder, with 227 ps of slew on the start
net. The ECO's own hook raises the repair's effort. It then inserted 462
buffers and resized 283 new cells. The flow's slack became +23.7 ps, with
no setup end failing.

The first sign-off of that layout failed ``frozen`` with 7 start cells
moved by one to four sites: the repair had shifted neighbours of the buffers
that it inserted. Every start cell is now locked from before the repair to
the end of legalization. In X1, ``frozen`` passed with no cell moved.

Sign-off of X1
--------------

The sign-off's physical checks ran on X1 with ``--only`` (the bench patch
was not ready, so bench, mutants, coverage, gatesim and drc were left out).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 65 s
   PASS  rtl          6 of 6 items passed, 134 s
   PASS  crossings    8 of 8 items passed, 145 s
   PASS  frozen       7 of 7 items passed, 322 s
           note: clock_tree: frozen.except allows 24 changes
           note: placement: frozen.except allows 1331 changes
   PASS  lvs          7 of 7 items passed, 443 s
   PASS  slack        48 of 48 items passed, 789 s
   PASS  routing      6 of 6 items passed, 1604 s
   PASS  ir           2 of 2 items passed, 1620 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail xbar_tile: no run of its own has judged this GDS; see 'signoff help levels'
   figures: synth_cells=22767 ... setup_slack_ns=0.022541 hold_slack_ns=0.002569

``levels`` fails because no tile sign-off ran in that build folder; the
release run signs off the tile first. The project's own equivalence proof
of the routed netlist against the patched RTL passed ("equivalence proved").

.. list-table:: X1 against R6 (plane)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - R6 (release 2.1)
     - X1
   * - setup slack at SS, sign-off
     - +22.6 ps
     - +22.5 ps
   * - hold slack, sign-off
     - +5.6 ps (+4.2 recorded)
     - +2.6 ps
   * - top cells (fill and taps apart)
     - 36,410
     - 37,166
   * - cells added, removed, moved
     -
     - 2,095, 1,331, 0 (as measured in R7 on the same layout)
   * - nets routed again
     -
     - 5,325
   * - scan chains 18 and 32, flops
     - 135 and 811
     - 143 and 827

The ECO's goals on cells added and removed, moves, resizes and nets routed
again are derived from X1's change set in the ECO's sign-off configuration.
They were written after the flow's development runs in scratch folders and
before X1 was judged.

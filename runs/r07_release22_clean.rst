R7: release 2.2, make signoff with the release bars from an empty build folder
==============================================================================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` ran in a fresh clone
with an empty build folder and ended with exit status 0 after 4,486 s (75
min). It signs off the tile, release 2.1's plane (the ECO's start) and the
ECO'd plane with the release bars, so nothing may stand open, and runs
every own check on both planes. The layout stages were built first by the
same make targets at commit 6e996d2. The clone then moved to commit ed522dd
(the make signoff recipe) and, before any step that reads the bench patch,
to eb9c0df, whose only change is ``eco/tb.patch``; ``make eco-sources``
applied it, and no layout step was redone, because none reads the bench.
Every sign-off and own check therefore ran on the files of commit eb9c0df.
CI ran beside it (run C4).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile
     - ``SIGNOFF PASS xbar_tile: 27 passed``, setup +122.5 ps, hold +1.9 ps
       at FF, power 3.77 mW, record 16 of 16, as in R6
   * - release 2.1's plane, the ECO's start
     - ``SIGNOFF PASS xbar_plane: 29 passed``, setup +22.6 ps, hold +5.6 ps
       at FF, virus power 131.39 mW, record 17 of 17: R6's figures
   * - the ECO'd plane
     - ``SIGNOFF PASS xbar_plane_eco: 30 passed``, setup +22.5 ps, hold
       +2.6 ps at FF, IR 0.919% VDD and 1.230% VSS, virus power 131.68 mW,
       mutants 26 of 30 and 20 of 20 on the patched RTL and bench, frozen 7
       of 7, goals 7 of 7, record 17 of 17
   * - own checks of the ECO'd plane
     - pass: equivalence of the routed netlist with the patched RTL, reset
       check, scan shift through 33 chains, flat timing, Vt mix 12.6%, power
       ratio, IR maps, floorplan check 11 of 11, instance counts, coupling
   * - own checks of the tile and release 2.1's plane
     - pass, with R6's figures

Lines of the ECO's sign-off:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 314 s
           note: clock_tree: frozen.except allows 24 changes
           note: placement: frozen.except allows 1331 changes
   PASS  mutants      2 of 2 items passed, 1459 s
   PASS  slack        48 of 48 items passed, 1512 s
   PASS  ir           2 of 2 items passed, 2424 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xbar_plane_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in the clone, which has no locked copy beside it.
It passed in the working checkout (``signoff lock``: LOCK PASS, and
``--only lock,design,bench`` at each level).

Release 2.1 against release 2.2
-------------------------------

.. list-table:: The plane before and after the ECO
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 2.1 (R7's start, as R6)
     - release 2.2 (R7)
   * - setup slack, sign-off, func at SS
     - +22.6 ps
     - +22.5 ps
   * - hold slack, sign-off, at FF
     - +5.6 ps
     - +2.6 ps
   * - flat setup and hold, func at SS / TT / FF
     - +31.7 ps; hold 18.0 / 8.3 / 2.6 ps
     - +23.9 ps; hold 18.0 / 8.3 / 2.6 ps
   * - flat shift setup and hold at SS / FF
     - +409.0 ps; +3.1 ps
     - +383.1 ps; +3.1 ps
   * - insertion to port registers, to any register
     - 334.4 ps, 349.8 ps
     - 334.8 ps, 350.6 ps
   * - tile ``clk`` pins, at SS
     - 188.5 to 197.1 ps
     - 188.6 to 197.2 ps
   * - skew across the hierarchy
     - 41.1 ps
     - 41.8 ps
   * - IR, sign-off, VDD and VSS
     - 0.919%, 1.229%
     - 0.919%, 1.230%
   * - IR, own maps, VDD and VSS
     - 1.079%, 1.097%
     - 1.077%, 1.098%
   * - standard-cell power, sustained and virus
     - 44.47 mW, 64.97 mW
     - 44.77 mW, 65.28 mW
   * - virus power at sign-off
     - 131.39 mW
     - 131.68 mW
   * - top cells placed (hold buffers)
     - 36,410 (2,116)
     - 37,174 (2,094)
   * - plane cells placed (hold buffers), target 90,000 (9,000)
     - 84,482 (5,564)
     - 85,246 (5,542)
   * - SLVT share
     - 10.5%
     - 12.6%
   * - cells added, removed, moved, resized; nets routed again
     -
     - 2,095, 1,331, 0, 0; 5,325 (goals 3,106, 1,553, 0, 0; 6,196)

The ECO's new cells are drawn in red in ``runs/xbar_plane_eco_routed.png``:
they sit beside each input's SRAM and ingress logic, where the owed counts,
free lists and write addresses changed, and in the register block's corner.

Rule deck
---------

The drc check ran on the ECO'd plane with the default draw in R7 and with
seeds 101 to 104, each in its own ``--out``, on the layout of run X1, whose
DEF is the same file as R7's (same SHA-256). Every run passed with no marker
judged, on 160 windows each. Any two draws shared 63 to 78 windows, and the
five runs together read 384 of the plane's 800 windows, so 416 were read by
none of them.

What was not run
----------------

``make bench-long`` (the drop counter's long run) and the protocol models
were not run for release 2.2. The bench's own seed sweep of the resets,
crossing and apb runs found them failing on 20 of 30 seeds other than the
sign-off's, before and after the patch; it is listed as open.

``make handoff`` then ran in R7's folder at commit 8f1c579 (records only
since eb9c0df) and gathered the views in ``build/handoff``: ``xbar_tile``,
``xbar_plane`` (release 2.2, the ECO'd plane) and ``xbar_plane_2.1``, each
with its GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, both modes'
SDC and SHA256SUMS.

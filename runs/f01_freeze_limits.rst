F1: limits of the RTL freeze on the signed-off build
====================================================

The limits of the RTL freeze add an outline goal at each level (tile at most
4,432.4 um2, 46.17 x 96 um; plane at most 80,000 um2, 100 x 800 um) and cap
the tile at 16,000 cells, twice the 7,726 of its first synthesis, in place
of the 50,000 drawn from the statement's estimate. We copied the new limits
(commit 2811785) and ran the sign-off's lock, size, placement and goals
groups on the build of run R3 (commit 177fee8, unchanged in layout), each
level with its own output folder. The plane's goals include the bench's
throughput figure, so its run adds the bench group.

.. code-block:: text

   signoff run signoff/xbar_tile.toml --only lock,size,placement,goals --out build/signoff_goals/xbar_tile
   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
           pass cells: 7721 cells (at most 24000), buffers and ties aside; 16000 planned
   PASS  goals        1 of 1 items passed
           pass die_area_um2: 4432.3 (at most 4432.4)
   SIGNOFF PARTIAL xbar_tile (not signed off): 4 passed

   signoff run signoff/xbar_plane.toml --only lock,size,placement,goals,bench --out build/signoff_goals/xbar_plane_b
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  goals        2 of 2 items passed
           pass bench_output_cells_per_kcycle: 125 (at least 125)
           pass die_area_um2: 80000 (at most 80000)
   SIGNOFF PARTIAL xbar_plane (not signed off): 5 passed

The first plane run, without the bench group, ended in an error on the
throughput goal ("this run measured no figure bench_output_cells_per_kcycle"),
since that figure comes only from the bench. That is the command working as
documented, not a miss.

.. list-table:: Freeze limits against the R3 build
   :header-rows: 1
   :widths: 34 22 22 22

   * - limit
     - before the freeze
     - after
     - R3 figure
   * - tile cells
     - 50,000
     - 16,000 (24,000 bar)
     - 7,721
   * - tile die area
     - none
     - 4,432.4 um2
     - 4,432.3 um2
   * - plane die area
     - none
     - 80,000 um2
     - 80,000 um2

The rebuild of run R4 judges the same limits in the whole sign-off.

R8: release 2.3, make signoff with the release bars from an empty build folder
==============================================================================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` ran in a fresh clone
of commit b760fdf with an empty build folder, and took 5,528 s (92 min). It
built release 2.1's tile and plane, release 2.2's plane, the tile's and the
plane's crosstalk ECOs, and signed off the tile, ``xbar_tile_si``, release
2.2's plane (the ECO's start) and ``xbar_plane_si`` with the release bars,
so nothing may stand open. All four gave SIGNOFF PASS.

The target ended with exit status 1, for two reasons:

- The crosstalk check on release 2.3 fails: judged setup misses at SS and
  judged hold misses by 0.7 ps at FF (below). These are listed misses.
- The own check ``equiv-si`` could not start, because the ECO's synthesized
  netlist was copied without release 2.2's synthesis stages, which the
  proof reads. Commit 5dbc8d2 copies them. In the clone, ``eco/si.mk`` was
  taken from that commit, the copy was redone, and ``make equiv-si`` then
  proved the routed plane equal to the patched RTL; no layout step ran. This
  is the "local change" that ``build/handoff/COMMIT`` names.

Every other own check passed. CI ran beside the first start of the run,
from commit 2842f2c, whose CI targets are those of b760fdf (run C5). The
first start, at 2842f2c, was stopped when the plane's ECO found the tile
ECO's sign-off folder missing; b760fdf signs off the tiles first.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile, release 2.1's
     - ``SIGNOFF PASS xbar_tile: 27 passed``
   * - tile, crosstalk ECO
     - ``SIGNOFF PASS xbar_tile_si: 28 passed``, setup +122.5 ps, hold
       +1.9 ps at FF, goals 6 of 6 (6 cells added, 13 nets routed again),
       record compared; reset check, scan shift through 4 chains and the
       equivalence proof of its routed netlist pass
   * - release 2.2's plane, the ECO's start
     - ``SIGNOFF PASS xbar_plane_eco: 30 passed``, setup +22.5 ps, hold
       +2.6 ps, record 17 of 17: run R7's figures, with the bench of runs M3
       (three seeds of resets, crossing and apb)
   * - release 2.3's plane
     - ``SIGNOFF PASS xbar_plane_si: 30 passed``, setup +0.121 ps, hold
       +5.51 ps at FF, IR 1.004% VDD and 1.230% VSS, power 133.92 mW,
       mutants 26 of 30 and 20 of 20, frozen 7 of 7 (632 moved drivers
       excepted), goals 7 of 7, record 17 of 17
   * - own checks of release 2.3's plane
     - pass: reset check, scan shift through 33 chains, equivalence (after
       the fix above), flat timing in both modes at SS, TT and FF, Vt mix
       12.5%, power ratio 1.468 (sustained 45.695 mW), IR maps, hot spots,
       floorplan check 11 of 11, instance counts, coupling, track count
   * - crosstalk check on release 2.2 (the start)
     - run X2's figures, the change list derived again equal to the
       committed one, and the check failing on both bad inputs
   * - crosstalk check on release 2.3
     - FAIL: judged setup -502.9 ps (func) and -11.8 ps (shift) at SS,
       judged hold -0.7 ps at FF (func, 9 endpoints); skew, insertion and
       validation pass

Lines of the ECO's sign-off (``runs/r08_plane_si_signoff_excerpt.txt``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 261 s
   PASS  mutants      2 of 2 items passed, 1518 s
   PASS  slack        48 of 48 items passed, 1353 s
   PASS  ir           2 of 2 items passed, 2127 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xbar_plane_si: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in the clone. In the working checkout ``signoff
lock`` gave LOCK PASS (27 files).

Release 2.2 against release 2.3
-------------------------------

.. list-table:: The plane before (run R7) and after the crosstalk ECO (run R8)
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - sign-off setup at SS / hold at FF
     - +22.5 / +2.6 ps
     - +0.1 / +5.5 ps
   * - flat setup at SS, func / hold at FF (open timer, own extraction)
     - +23.9 / +2.6 ps
     - +8.5 / +2.6 ps
   * - judged setup at SS, func / shift
     - -505.6 / -13.6 ps
     - -502.9 / -11.8 ps
   * - judged hold at SS, TT, FF, func
     - -29.8, -29.4, -32.4 ps
     - +13.0, +5.3, -0.7 ps
   * - judged hold at SS, TT, FF, shift
     - -26.7, -26.0, -27.2 ps
     - +13.0, +5.3, +0.1 ps
   * - judged setup / hold endpoints below 0 (func)
     - 1,550 / 309 at FF
     - 1,387 / 9 at FF
   * - skew / insertion to port registers with crosstalk, SS
     - 43.0 / 345.7 ps
     - 43.7 / 348.4 ps
   * - flat skew / port registers / any register, SS
     - 41.8 / 334.8 / 350.6 ps
     - 33.3 / 335.8 / 351.2 ps
   * - tile ``clk`` pins, SS
     - 188.6 to 197.2 ps
     - 189.3 to 198.1 ps
   * - sign-off IR, VDD / VSS
     - 0.919 / 1.230%
     - 1.004 / 1.230%
   * - own IR maps, plane VDD / VSS
     - 1.077 / 1.098%
     - 1.208 / 1.100%
   * - virus / sustained standard-cell power, ratio
     - 65.28 / 44.77 mW, 1.458
     - 67.09 / 45.70 mW, 1.468
   * - sign-off power (virus, TT)
     - 131.68 mW
     - 133.92 mW
   * - top placed cells / plane placed cells
     - 37,174 / 85,246
     - 37,485 / 85,605
   * - hold buffers in the plane
     - 5,542
     - 5,901 (5,542, 311 ECO delay cells, 48 in the tiles)
   * - SLVT share
     - 12.6%
     - 12.5%
   * - spine coupling share, largest / median
     - 82.0 / 53.6%
     - 81.4 / 56.0%
   * - fewest free tracks in the channel, M3 / M5 / M7
     - 179 / 295 / 181
     - 213 / 274 / 176
   * - M7 over the tiles
     - 72 nets (56 spine), 5,265 um
     - 4 spine nets, 43.4 um

The instance count script counts the ECO's 311 cells apart from the hold
buffers by their prefix; every one of them is a delay cell, as are the
tile's six. The 4 spine nets that keep M7 over a tile do so where they
reach a tile pin, since the routing-layer limit does not hold on the way
into a pin. The channel's VDD drop rose where the larger drivers stand
(worst at a resized repeater at x = 59.7 um), and stays within its limit.

The goals, set before the ECO's runs: cells added 311 (at most 793),
removed 0 (0), moved 632 (3,067), resized 2,758 (3,067), nets routed again
4,900 (9,208).

The layout of the release build equals that of run X3's build: the same
DEF (SHA-256 1e9eadf2...), and ``strmcmp`` finds the GDS files equal.

Rule deck
---------

The drc check ran on release 2.3's plane with the default draw in R8 and,
each in a folder of its own and four at a time, with the default draw and
seeds 101 to 107 on run X3's layout, which is the same (same DEF, GDS equal
by ``strmcmp``): ``signoff run signoff/xbar_plane_si.toml --only drc --seed N
-j 2 --out FOLDER``. Every draw passed with no marker judged. Counted by
the cell layers of each draw's window files, the eight draws read 450 of
the plane's 800 windows, and 350 were read by none. The draws took 25 to 43
minutes each beside other runs, so the 40 draws that the plan allowed did
not fit.

What was not run
----------------

- Crosstalk inside a tile beyond the tile's own extraction, and glitch
  noise.
- ``make bench-long`` on release 2.3: its function is release 2.2's, on
  which run M5 ran it.

R9: release 2.4, make signoff with the release bars from an empty build folder
==============================================================================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` ran in a fresh clone
of commit e85514e with an empty build folder, and took 7,613 s (127 min).
It built release 2.1's tile and plane, release 2.2's plane, the tile's and
the plane's crosstalk ECOs, and ran the sign-off command on the tile,
``xbar_tile_si``, release 2.2's plane (the ECO's start) and
``xbar_plane_si`` with the release bars, so nothing may stand open. All four
gave SIGNOFF PASS. No other run shared the machine.

The target ended with exit status 2, for two listed misses:

- The crosstalk check on release 2.4's plane fails on judged setup at SS
  (below).
- ``make si-change-checked`` fails: the change list derived again from the
  estimate on release 2.2 differs from the committed one (below).

Every other own check passed, the clock gating count as a listed miss.

Verdict: release 2.4 is not signed off. The design is signed off when one
such run gives SIGNOFF PASS at every level and the project's own checks
pass (statement of work, Verification and sign-off); here three own checks
miss: the clock gating count, the crosstalk check's judged setup and the
change-list check. Each stands in ``signoff/pending`` with its figure below.
This record and the README first called release 2.4 signed off at every
level, counting the sign-off command's verdict alone; both were corrected
after the run, with no new run.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile, release 2.1's
     - ``SIGNOFF PASS xbar_tile: 27 passed``; ``shift`` setup +3,188.6 ps
       (``scan_en`` to a beat clock gate), hold +1.9 ps at FF
   * - tile, crosstalk ECO
     - ``SIGNOFF PASS xbar_tile_si: 28 passed``, setup +122.5 ps, hold
       +1.9 ps at FF, goals 6 of 6, record compared; reset check, scan shift
       through 4 chains and the equivalence proof of its routed netlist pass
   * - release 2.2's plane, the ECO's start
     - ``SIGNOFF PASS xbar_plane_eco: 30 passed``, record 17 of 17 (taken
       again in run S1)
   * - release 2.4's plane
     - ``SIGNOFF PASS xbar_plane_si: 30 passed``, setup +0.122 ps (``func``,
       ``scan_in[31]`` into tile 7), hold +5.51 ps at FF, ``shift`` setup
       +399.5 ps and hold +5.51 ps at FF, IR 1.004% VDD and 1.230% VSS,
       power 133.95 mW, mutants 26 of 30 and 20 of 20, frozen 7 of 7 (632
       moved drivers excepted), goals 7 of 7 (406 added, 0 removed, 632
       moved, 2,758 resized, 5,090 nets), record 17 of 17
   * - own checks of release 2.4's plane
     - pass: reset check, scan shift through 33 chains, equivalence, flat
       timing in both modes at SS, TT and FF with no register without a
       clock (of 26,013), Vt mix 12.5%, power ratio 1.468 (virus 67.122,
       sustained 45.714 mW), IR maps 1.208% VDD and 1.100% VSS, hot spots,
       floorplan check 11 of 11, instance counts (top 37,580, plane 85,700
       placed), coupling (largest 81.4%, median 56.0%), track count (fewest
       free M3 213, M5 274, M7 176); clock gating count MISS as listed (0 of
       2,400); the count failing on its three bad inputs and the flat check
       failing on a late tile clock and on ``scan_en`` held at 1 (16,384 of
       26,005 clock pins without a clock)
   * - crosstalk check on release 2.2 (the start)
     - judged hold now misses in ``shift`` mode (-35.1 ps at FF, 525
       endpoints, ingress capture registers), since shift mode times the
       functional paths; the check fails as it must on both bad inputs; the
       change list derived again differs (below)
   * - crosstalk check on release 2.4
     - FAIL: judged setup -502.9 ps (``func``, 1,393 endpoints) and -23.9 ps
       (``shift``, 3 endpoints) at SS; judged hold +13.0, +5.3 and +0.1 ps
       at SS, TT and FF in both modes; skew 43.7 ps and port registers
       348.4 ps with crosstalk; validation 0.00 ps in all twelve sets

Flat timing of release 2.4's plane (open timer)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``func``
     - +9.3 / +18.0 ps
     - +207.7 / +8.3 ps
     - +260.2 / +2.6 ps
   * - ``shift``
     - +381.9 / +18.0 ps
     - +547.1 / +8.3 ps
     - +610.7 / +2.6 ps

Skew across the hierarchy is 41.4 ps at SS (``write_data[63]`` of input 0
to an SRAM's write clock) and 33.1 ps at FF; the latest register clock is
351.2 ps, port registers 335.8 ps, tile ``clk`` pins 189.3 to 198.1 ps. Run
R8's README gave 33.3 ps of skew for release 2.3's plane; the cause of the
difference at SS was not sought.

The change list derived again
-----------------------------

Derived from the estimate on release 2.2 under release 2.4's constraints,
the list names 1,207 nets for wires (committed: 1,212), 3,062 drivers
(3,067), 520 near taps (525) and 388 hold pins (261), with larger misses
(``beat_dest[2]`` of input 0 at -35.1 ps instead of -32.4 ps), and asks
for 916 added cells, 3,062 resized and moved, and 9,436 nets, against the
committed goals of 793, 3,067 and 9,208. The ECO ran on
the committed list, derived under release 2.3's constraints.

Excerpts
--------

``runs/r09_tile_signoff_excerpt.txt``, ``runs/r09_tile_si_signoff_excerpt.txt``,
``runs/r09_plane_eco_signoff_excerpt.txt`` and
``runs/r09_plane_si_signoff_excerpt.txt`` hold the check lines of the four
sign-offs. ``lock`` is not applicable in the clone. In the working checkout
``signoff lock`` gave LOCK PASS (27 files).

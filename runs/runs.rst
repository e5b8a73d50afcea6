Runs
====

One row for each run that decided something. Slack is at SS in the functional
mode, in ps. Records of each run are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - T1
     - tile
     - synthesis, 2 and 4 inputs per buffer
     - +129 / -17
     - 0 / -
     - not run
     - not run
     - not run
     - 1,735 / 1,009
   * - T2
     - tile
     - detailed placement
     - +141.9
     - 0
     - not run
     - not run
     - not run
     - 2,267.6 (cells, 55.0% of the core)
   * - P1
     - plane
     - detailed placement
     - +26.1
     - 0
     - +14.3 (before repair)
     - not run
     - not run
     - 6,863.8 (cells and taps, 19.6% of the rows)
   * - T3
     - tile
     - routed, views
     - +62.6 (extracted, flow)
     - 0
     - +6.7 at FF
     - 0
     - 0
     - 2,565.7 (62.8% with taps)
   * - T4
     - tile
     - whole sign-off, FAIL (sdc, gatesim, record)
     - +116.2
     - 0
     - +5.9 at FF
     - 0
     - 0 judged
     - 2,565.7
   * - T5
     - tile
     - whole sign-off, PASS
     - +116.2
     - 0
     - +5.9 at FF
     - 0
     - 0 judged
     - 2,565.7
   * - P2
     - plane
     - routed, sign-off groups (IR fails)
     - +17.8
     - 0
     - +7.3 at FF
     - 0
     - not run
     - 5,522.8 (cells, 55.4% with macros)
   * - T6
     - tile
     - rebuilt from the committed files, whole sign-off, PASS
     - +72.8
     - 0
     - +6.9 at FF
     - 0
     - 0 judged
     - 2,530.8
   * - P3
     - plane
     - new trunk and grid, whole sign-off, FAIL (mutants, drc), IR open
     - +29.6
     - 0
     - +12.7 at FF
     - 0
     - 36 (M7 width)
     - 5,662.5 (cells)
   * - P4
     - plane
     - M7 at the deck's width, whole sign-off, FAIL (slew), IR open
     - +12.1
     - 0
     - +10.4 at FF
     - 0
     - 0 judged
     - 5,666.4 (cells)
   * - R1
     - both
     - ``make signoff`` from a clean clone of commit ea9b275
     - +72.8 tile, +27.9 plane
     - 0
     - +6.9 and +2.8 at FF
     - 0
     - 0 judged
     - 2,530.8 and 5,512.2 (cells)
   * - P5
     - plane
     - slew ECO, whole sign-off, OPEN (IR)
     - +12.1
     - 0
     - +10.4 at FF
     - 0
     - 0 judged
     - 5,666.4 (cells)
   * - R2
     - both
     - ``make signoff`` from a clean clone of commit 0df886f
     - +72.8 tile, +21.8 plane (flat)
     - 0
     - +6.9 and +7.5 at FF
     - 0
     - 0 judged
     - 2,530.8 and 5,604.2 (cells)
   * - P6
     - plane
     - M5 straps at cut row ends, whole sign-off, PASS
     - +32.0
     - 0
     - +14.0 at FF
     - 0
     - 0 judged
     - 5,604.2 (cells)
   * - R3
     - both
     - ``make signoff`` from a clean clone of commit 177fee8, PASS at both levels
     - +72.8 tile, +32.0 plane
     - 0
     - +6.9 and +14.0 at FF
     - 0
     - 0 judged
     - 2,530.8 and 5,604.2 (cells)
   * - F1
     - both
     - freeze limits (outline goals, tile cell ceiling) on R3's build
     - as R3
     - 0
     - as R3
     - 0
     - not run
     - 4,432.3 and 80,000 (dies)
   * - M1
     - both
     - benches behind the surviving mutants (tile reset run, plane bound
       checks, drop-counter run)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - C1
     - both
     - ``.ci/run`` from a clean clone of commit 18a7646, plane mutants and
       coverage added
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - P7
     - both
     - grid and clock-cell changes for the virus run's hot spots, whole
       sign-off of each level, PASS
     - +89.7 tile, +58.2 plane
     - 0
     - +7.1 and +11.8 at FF
     - 0
     - 0 judged
     - 2,534.9 and 5,698.9 (cells)
   * - R4
     - both
     - ``make signoff`` from an empty build folder of commit 18a7646,
       release 1.0
     - +89.7 tile, +58.2 plane (flat +51.2)
     - 0
     - +7.1 and +11.8 at FF
     - 0
     - 0 judged
     - 2,534.9 and 5,698.9 (cells)
   * - T7
     - tile
     - four inputs per buffer, whole flow and whole sign-off (25 of 28:
       record, and coverage and mutants on a bench written for 2), the gate
       for taking 4
     - +125.2 (write select +245.9)
     - 0
     - +7.3
     - 0
     - 0 judged
     - 1,454.9 (cells), die 2,629.3
   * - M2
     - both
     - bench, sign-off function groups and models at four inputs per buffer
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - P8
     - both
     - scan ports at 4.5 ns, trunk pairs spread onto strap rows, four inputs
       per buffer; sign-off timing (both levels) and ir (plane) PASS, tile
       pins 204.3 ps against 200
     - +58.4 plane (baseline +71.3), flat +50.5
     - 0
     - +10.8 at FF, flat +4.4
     - 0
     - 0 (router)
     - not read
   * - V1
     - both
     - ``make INPUTS_PER_BUFFER=2`` through placement with equivalence and
       the early checks: release 1.0's tile netlist and placement again
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - C2
     - both
     - ``.ci/run`` from a clean clone of release 2.0 with an emptied
       environment, exit 0 in 356 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R5
     - both
     - ``make signoff`` from an empty build folder of commit 836caea,
       release 2.0; ``--release`` PASS at both levels
     - +124.6 tile, +37.0 plane (flat +35.2)
     - 0
     - +7.2 and +14.3 at FF (flat +8.2)
     - 0
     - 0 judged
     - 1,449.3 and 5,654.6 (cells)
   * - B1
     - both
     - cells by cause and power by group of R5's layouts (``make
       breakdown``), with the planned fixes
     - as R5
     - as R5
     - as R5
     - not run
     - not run
     - not run
   * - P9
     - both
     - hold margins by class, delay cells, repairs to the limits, trunk
       lead; whole sign-off of the tile and of the plane's run I3, PASS
     - +122.5 tile, +23.7 plane (flat +30.4)
     - 0
     - +1.9 and +4.2 at FF (flat +2.6)
     - 0
     - 0 judged
     - 1,380.1 and 4,576.7 (cells)
   * - V2
     - both
     - ``make INPUTS_PER_BUFFER=2`` through placement with equivalence and
       the early checks on release 2.1's flow
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - C3
     - both
     - ``.ci/run`` from a clean clone of commit 80174e2 with an emptied
       environment, exit 0 in 232 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R6
     - both
     - ``make signoff`` from an empty build folder of commit 80174e2,
       release 2.1; ``--release`` PASS at both levels; drc with four more
       seeds, PASS
     - +122.5 tile, +22.6 plane (flat +31.7)
     - 0
     - +1.9 and +5.6 at FF (flat +2.6)
     - 0
     - 0 judged
     - 1,380.1 and 4,577 (cells)
   * - X1
     - plane (ECO)
     - release 2.2's ECO on release 2.1's routed plane: change set, cones,
       netlist, route and repair, finish and views; sign-off's physical
       checks PASS; drc with seeds 101 to 104, PASS
     - +22.5 (flat +23.9)
     - 0
     - +2.6 at FF
     - 0
     - 0 judged
     - 4,667 (cells)
   * - C4
     - all
     - ``.ci/run`` from a clean clone of commit eb9c0df with an emptied
       environment, beside run R7, exit 0 in 864 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R7
     - all
     - ``make signoff SIGNOFF_OPTIONS=--release`` from an empty build
       folder, release 2.2 (commit eb9c0df): tile, release 2.1's plane and
       the ECO'd plane
     - +122.5 tile, +22.6 plane 2.1, +22.5 ECO (flat +23.9)
     - 0
     - +1.9, +5.6 and +2.6 at FF (flat +2.6)
     - 0
     - 0 judged
     - 1,380.1, 4,577 and 4,667 (cells)
   * - X2
     - plane
     - the crosstalk check on release 2.2 as released (run R7's build)
     - +22.5; judged -505.6
     - judged setup endpoints below 0: 1,550
     - judged -32.4 at FF
     - 0
     - not run
     - 4,667 (cells)
   * - T8
     - tile
     - the tile's crosstalk ECO: six delay cells on six scan hops, sign-off
       PASS (28 checks)
     - +122.5
     - 0
     - +1.9 at FF
     - 0
     - 0 judged
     - 1,380.5 (cells)
   * - M3
     - plane
     - the bench's seed sweep (seeds 1 to 30 of every run, releases 2.1 and
       2.2) and its fix
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - M5
     - plane
     - the message model with the output disables, every model and fault at
       2 and 4 inputs per buffer, and ``make bench-long-eco``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - X3
     - plane
     - the crosstalk ECO on release 2.2's plane: four wire runs, cells, two
       rounds of pads; sign-off timing PASS
     - +0.1; judged -502.9
     - judged setup endpoints below 0: 1,387
     - +5.5 at FF; judged -0.7 at FF
     - 0
     - 0 judged
     - 4,768.2 (cells)
   * - M4
     - plane
     - proofs of mutant survivors 1, 2 and 5 (no output changes) and the
       counter run that catches survivor 8, on both planes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - C5
     - all
     - ``.ci/run`` from a clean clone of commit 2842f2c with an emptied
       environment, beside run R8's first start, exit 0 in 1,211 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R8
     - all
     - ``make signoff SIGNOFF_OPTIONS=--release`` from an empty build
       folder, release 2.3 (commit b760fdf): both tiles, release 2.2's plane
       and the crosstalk ECO's plane, SIGNOFF PASS at all four
     - +122.5 tile, +22.5 plane 2.2, +0.1 plane 2.3; judged -502.9
     - 0
     - +1.9, +2.6 and +5.5 at FF; judged -0.7 at FF
     - 0
     - 0 judged
     - 1,380.5 and 4,768.2 (cells)
   * - S1
     - all
     - shift constraints with ``scan_en`` free: release 2.3's constraints
       left 16,384 clock pins unclocked; the sign-off command run again on
       both tiles, release 2.2's plane and the crosstalk ECO (records taken
       again)
     - +122.5 tile, +0.1 plane; shift +3,188.6 tile, +399.5 plane
     - 0
     - +1.9 and +5.5 at FF
     - 0
     - 0
     - 1,380.1 and 4,773.8 (cells)
   * - C6
     - all
     - ``.ci/run`` from a clean clone of commit 1f6a6e6 with an emptied
       environment and HOME, exit 0 in 1,356 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R9
     - all
     - ``make signoff SIGNOFF_OPTIONS=--release`` from an empty build
       folder, release 2.4 (commit e85514e): both tiles, release 2.2's plane
       and the crosstalk ECO's plane, SIGNOFF PASS at all four; not signed
       off, as three own checks miss (clock gating count, judged setup with
       crosstalk, change list)
     - +122.5 tile, +0.1 plane 2.4; judged -502.9
     - 0
     - +1.9 and +5.5 at FF; judged +0.1 at FF
     - 0
     - 0 judged
     - 1,380.1 and 4,773.8 (cells)

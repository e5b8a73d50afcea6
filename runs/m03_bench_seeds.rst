M3: seeds of the bench and the phase of pclk
============================================

The plane's bench draws the phase of ``pclk`` against ``clk`` from its seed and
counts ``pclk`` edges by arithmetic on that phase, to know what a ``STATUS``
read must return after a reset. On 20 of 30 seeds other than the sign-off's
(seed 1), the resets, crossing and apb runs failed with "STATUS.CORE_RESET
reads 0, expected 1", on release 2.1's bench and RTL and on the patched ones
alike. The fault was in release 2.1's bench, and the design follows the
interface specification.

Cause
-----

The phase is drawn in steps of 0.3 ps, but the delay to the first ``pclk``
edge is rounded to the 1 ps time precision. Where it rounds down, every edge
falls just before the time that the arithmetic gives it, so at an edge the
bench still counts the period before. A read set up at the second edge after
``rst_n`` rises was then taken for one set up at the first, and was expected
to show ``CORE_RESET`` still set. Only the rounding decides it. The patched
bench's Verilator build from before the fix, given ``+pclk_phase_ns=1.0822``,
failed seeds 1 and 2 with six such errors each, and passed both at 1.082 and
at 1.0818. In the simulator,
which draws other numbers, 14 of 30 seeds failed the apb run, each with its
first edge before the drawn phase, and every seed whose edge was at or after
it passed.

We dumped a VCD of release 2.1's apb run on seed 2 in the simulator (drawn
phase 1.0822 ns, first ``pclk`` edge at 1.082 ns) and read the step of the
"first read after ``rst_n`` rises" loop that failed at cycle 976.

.. list-table:: apb run, seed 2, around the failing read
   :header-rows: 1

   * - time (ns)
     - event
   * - 902.750
     - ``rst_n`` falls. The core's synchronizer and pipeline (``core_rst_n``)
       assert at once, and so does the first stage of the flag's synchronizer
   * - 911.082
     - first ``pclk`` edge after the fall: ``CORE_RESET`` reads 1
   * - 946.750
     - ``rst_n`` rises, between edges of both clocks
   * - 948.500, 950.500
     - ``core_rst_n_early`` and ``core_rst_n`` rise at the second and fourth
       ``clk`` edges
   * - 951.082
     - ``pclk`` edge 1 after the rise: the flag's first stage clears
   * - 956.082
     - the bench drives the setup phase of a ``STATUS`` read
   * - 961.082
     - ``pclk`` edge 2: ``CORE_RESET`` clears, and the setup phase is sampled
   * - 971.082
     - the access cycle completes with no wait state, ``prdata`` 0x2
       (``CORE_RESET`` 0, ``CONFIG_PENDING`` 1)

The bench counted the edges in (946.750, 961.082] as
floor((961.082 - 1.0822) / 10) - floor((946.750 - 1.0822) / 10) = 95 - 94 = 1,
where two had passed, and expected 1. The first failure of the run, at cycle
266, is the same case after the opening reset (rise at 236.750, edges at
241.082 and 251.082).

The interface specification (Glasswort-XBAR interface) gives what the plane
did:

- Registers, ``STATUS``: ``CORE_RESET`` is "1 from the first ``pclk`` edge
  after ``rst_n`` falls (a short pulse is never missed) until two ``pclk``
  edges after ``rst_n`` rises". It cleared at edge 2.
- Clocks and resets: ``rst_n`` sets the flag "through a synchronizer whose
  first stage is set asynchronously, so the flag is seen at the next ``pclk``
  edge", and "Edge counts start at the first rising edge after the reset
  rises." The release at 946.750 is 4.3 ns from the nearest ``pclk`` edge, so
  no setup window applies.
- Transfers: "Reads of every register complete with no wait state". The read
  set up at edge 2 returns the flag after that edge, which is 0.

Fix
---

- The bench rounds the drawn phase (and ``+pclk_phase_ns``) to 1 ps, as the
  delay is rounded, so the arithmetic puts every edge where it falls.
- Every ``pclk`` edge checks that the arithmetic places it within 0.1 ps. On
  a copy without the rounding, apb seed 2 fails at every edge ("bench: pclk
  edge at 1.0820 ns, which the edge arithmetic puts at -8.9178 ns").
- The expectations are unchanged: a read set up at the first edge after the
  rise must see 1, one from the second edge on must see 0, and either is
  allowed only for a release within 50 ps of an edge.

The fix is in ``tb/``, and ``eco/tb.patch`` was taken again on the moved
context with the same hunks.

Seeds in the sign-off
---------------------

The sign-off's design check takes at most twelve bench runs. A design file
with six more lines (``+test=resets +seed=2`` and the like) failed it with
"bench/runs: 18 runs (at most 12)". So ``+seeds=N`` runs a test on seeds
``+seed`` to ``+seed`` + N - 1 in one run. Before each further seed, both
resets are asserted between ``clk`` edges and ``pclk`` stops low. The seed
then starts on the ``clk`` grid with the ``pclk`` phase that it draws when run
alone, with the bench's main random stream reseeded. A later seed does not
repeat its lone run exactly: the linecards' per-cycle draws and the plane's
snapshot registers carry over.

The patched run list now reads ``+test=resets +seeds=3``,
``+test=crossing +seeds=3`` and ``+test=apb +seeds=3`` with the other nine runs
as they were. Release 2.1's list and its design file stay at seed 1. The make
rules pass each line of ``runs.txt`` whole, so ``make bench-eco`` runs exactly
the sign-off's list, and they stop on a line under ``xbar_tb`` that does not
start with ``+test=`` (seen on a list with ``+seed=2 +test=resets``).

Results
-------

Every test of the plane's bench on seeds 1 to 30 in Verilator, passing seeds
of 30. "Before" is the bench at the start of this work.

.. list-table::
   :header-rows: 1

   * - test
     - release 2.1, before
     - release 2.1, after
     - release 2.2, before
     - release 2.2, after
   * - resets
     - 10
     - 30
     - 10
     - 30
   * - crossing
     - 10
     - 30
     - 10
     - 30
   * - apb
     - 10
     - 30
     - 10
     - 30
   * - sustained, virus, random, payload, errors, enable, single, hotspot,
       starve
     - 30 each
     - 30 each
     - 30 each
     - 30 each

The failing seeds before were 2, 4, 8 to 10, 12 to 21 and 24 to 28, the same
for all three tests on both releases, and every error that these runs printed
was the ``CORE_RESET`` one. ``make bench-seeds`` failed as it must on the earlier
patched bench (apb and resets on seeds 2 and 4 of 1 to 4).

.. code-block:: text

   N/A   lock         (not applicable in the worktree, which has no locked copy beside it; line shortened)
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 723 s
   SIGNOFF PARTIAL xbar_plane_eco (not signed off): 2 passed; not applicable: lock; ...

   N/A   lock         (not applicable in the worktree, which has no locked copy beside it; line shortened)
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 60 s
   SIGNOFF PARTIAL xbar_plane (not signed off): 2 passed; not applicable: lock; ...

The sign-off's simulation time (``rtl_simulation_s``) is 8.6 s for release
2.2's twelve runs, against 4.3 s for release 2.1's, well under the 40 s
budget. Verilator's own wall times of the release 2.2 runs add up to 10.4 s,
of which crossing takes 4.0 s, apb 1.7 s and resets 0.8 s. The bench check's
723 s includes its Verilator build of the bench. In the simulator, ``make bench-eco-sim``
and ``make bench-sim`` pass every run of both lists.

Commands
--------

.. code-block:: sh

   make THREADS=4 eco-sources
   make THREADS=4 bench-verilator bench-sim
   make THREADS=4 bench-eco-verilator bench-eco-sim
   make THREADS=4 -j4 bench-seeds
   make THREADS=4 -j4 bench-eco-seeds
   signoff run signoff/xbar_plane_eco.toml -D build=build --only lock,design,bench --out build/so_bench
   signoff run signoff/xbar_plane.toml -D build=build -D designs=designs --only lock,design,bench --out build/so_bench21

The "before" columns come from the same sweep with ``BENCH_DIR`` and
``BENCH_TB`` pointed at copies of the earlier bench.

Not run
-------

- The sign-off's mutants, coverage and gate-level simulation with the new
  list. Each of them repeats every run, the three longer ones included.
- The 30-seed sweep in the simulator, and seeds of the tile bench, which has
  no ``pclk``.
- ``make bench-long`` and ``make bench-ipb2``.

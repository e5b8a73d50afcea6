M2: the bench, mutants and models at four inputs per buffer
===========================================================

With the package at four inputs per buffer, the whole bench, the sign-off's
function groups of both levels (design, bench, mutants, coverage, each with
its own output folder) and the protocol models were run, and the bench and
its checks were reworked where they no longer reached the design at 4. The
runs at two inputs per buffer (sustained, hot spot, starvation, random) run
from a generated package in ``make bench-ipb2``.

Bench figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - run
   * - sustained throughput at 4
     - 125.0 cells per 1000 cycles per output, in the simulator and Verilator
     - ``+test=sustained``
   * - single stream at 4
     - 125.0, 100% of line rate
     - ``+test=single``
   * - credit loop
     - 7 cycles, from the edge that frees a slot to the edge that writes
       beat 0 of the next cell into it, measured by the bound checks
     - every run of ``make bench``
   * - tile crossing
     - 4 cycles (at most 5)
     - tile bench ``+test=latency``
   * - payload-rate random traffic at 4
     - all 3,174 offered cells delivered
     - ``+test=payload``
   * - hot spot at 4 and at 2
     - 125.0 and 125.0
     - ``+test=hotspot``, ``make bench-ipb2``
   * - random destinations at full line rate, no target
     - at 4: mean 113.9 (109.0 to 120.6) in the simulator, 114.3 (104.2 to
       122.4) in Verilator; at 2: mean 116.8 (111.8 to 123.6)
     - ``+test=random``, ``make bench-ipb2``

The simulator and Verilator draw different random numbers, so their random
figures differ. At 4 a group's two slots are shared by four inputs, which
costs random traffic about 3 cells per 1000 cycles against 2.

Bench changes
-------------

- The rotation phase holds one hot output at 4 (two at 2): with two, most
  inputs had no choice of queue at 4, and the order check never bit.
- The starvation rounds put every input as the victim on every output, one
  at a time, after a priming cell and a drain, at a fixed phase of 4 cycles.
  A copy without the reservation starved all 64 pairs at phases 1 to 7, at
  both values.
- The pair trial became a group trial: the pair at 2, three members while the
  fourth floods at 4. The stale-reservation trial floods from the other
  group at 4, where it was empty before.
- The tile bench's reset run offers a cell on two inputs of each group, drawn
  at random, in the first cycle after reset; at 4 it had expected all four
  members to start at once and failed in the sign-off's runs.
- The bound checks (``tb/xbar_plane_checks.sv``) add, at both values: no
  input takes an output's reservation twice while another member of its
  group waits at the limit; a count of waits that reached the limit in the
  cycle of their grant; and the loop measurement. A copy whose served member
  restarts its wait at 56 fails the starve, hot-spot and random runs on the
  first rule; the loop measurement reads 8 and 13 on copies with one and six
  registers added to the credit return.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - before the bench changes
     - after
   * - tile, all and control
     - not judged: the reset run failed on the clean RTL
     - 30 of 30 and 20 of 20 (one more proved equivalent)
   * - plane, all and control
     - 25 of 30 and 17 of 20
     - 26 of 30 and 20 of 20 (bars 85% and 70%)

Caught after the changes: 22 and 104 (rotation of input 1's queues and
input 4's pointer) by ``+test=single``, 99 and 103 (wait counters of inputs
1 and 3) by ``+test=starve``; each was first seen caught on a hand-made copy.

Plane survivors, none visible at the ports:

- 1: the reset pipeline copy for tile 3 on an inverted clock. Every tile
  leaves reset one edge early while the spine is idle. The bound check that
  ``make bench`` binds in requires each tile to leave reset on the core's
  edge and fails on a hand-made copy at 4.
- 2: bit 0 of ``granted + 1`` in the credit unit's pointer stuck at 1. It
  changes nothing while the count stays within 0 to 2, which an assertion
  holds.
- 5: the reset of input 4's spine-valid flops. They clear within two edges
  through the reset's reading flag while the tiles are still in reset.
- 8: bit 27 of a drop counter, reached only by ``make bench-long`` (2^27
  drops, about 30 minutes), which was not rerun at 4.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - messages at 4 (the design's), with disable and ``presetn``
     - 3,981,248
     - 214 s
     - pass, liveness proved
   * - pipeline at 4 (the design's)
     - 2,026,261
     - 69 s
     - pass
   * - messages at 2
     - 551,624
     - 13 s
     - pass
   * - pipeline at 2
     - 258,124
     - 3 s
     - pass

``make model-faults`` found all 10 seeded faults with their expected
reports; messages fault 2 and pipeline fault 2 were added at 4. The
broken-cell fault and the missing-reservation fault are not run at 4: a
broken cell needs a second credit that one slot per input never gives (the
seeded copy ran through the same states as the clean one), and the
missing-reservation fault is found only by the service check, which does
not fit in the model's limits at 4. The message model at 4 takes 214 of its
300 s budget.

Not run at 4: ``make bench-long`` and the sign-off's gate-level simulation
outside the whole sign-off runs.

M1: tests behind the surviving mutants
======================================

Four drawn mutants were left standing by the design's own bench: the tile's
mutant 12 (the reset of buffer 2's ``xp_credit`` stuck inactive) and the
plane's mutants 1, 10 and 29. The design and the draw are unchanged; each
survivor got a better test where the ports or the registers can show it,
and a bench check behind its argument where they can't.

Tile mutant 12
--------------

The tile bench never reset the tile in mid-traffic with the credits checked,
and it checked only that credit pulses happened, not when. It now predicts
``xp_credit`` in every cycle of every run (high exactly in the cycle of a
cell's last beat on ``out_*``), and a new ``+test=reset`` run asserts
``rst_n`` for the minimum 40 ns while every buffer holds cells and a credit
is owed, once on the edge that frees a slot and once on an earlier beat, then
offers a cell from every input in the first cycle after reset ends.

.. code-block:: text

   ERROR cycle 1316 (1316000): xp_credit 0100, model 0000, out_valid 0 on edge 1 of the reset
   tile test reset seed 1: 2565 cycles, 244 cells delivered, 1 errors
   BENCH FAIL

That is the new run on a scratch copy of the RTL with the mutant applied by
hand. In the sign-off's draw the mutant is now caught by
``xbar_tile_tb.test=reset`` (``signoff run signoff/xbar_tile.toml --only
bench,mutants``, 30 of 30 and 20 of 20 with the extra bench). A second scratch
copy that pulses ``xp_credit`` one cycle early passed the old tile bench and
fails the new one at cycle 16.

The plane bench can't show this mutant. The credit units that read
``xp_credit`` are held in reset by the same pipeline stage as the tiles, so
the one stray pulse is sampled while they are still in reset. A scratch
phase that reset the plane six times with tile 0's buffer 2 full and credits
in flight saw the pulse inside the tile and passed. The own bench alone,
which is what binds at a release, therefore stays at 29 of 30 for the tile.

Plane mutants 1, 10 and 29
--------------------------

The sign-off's own bench may not reach inside the design, and its mutant
runs build the bench against a mutated netlist without internal names, so
the checks below are bound into the plane by ``make bench`` and ``make
bench-ipb4`` (``tb/xbar_plane_checks.sv``) and do not count for the
sign-off's verdict.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - mutant
     - why the ports don't show it
     - test or check now
   * - 1, reset pipeline copy 3 on the inverted clock
     - tile 3 leaves reset one edge early while the spine is still held
       idle, so no port shows it
     - bound check: every tile leaves reset on the core reset's edge. A
       hand-made copy fails sustained, single and resets
       (``tile resets 00001000 at an edge where the core reset is 0``)
   * - 10, bit 27 of input 6's drop counter stuck at 0
     - no register presets a counter, and an input counts at most one drop
       a cycle, so the bit needs 2^27 drops
     - ``make bench-long`` (``+test=drops``) floods every input with lone
       SOCs until each counter passes 2^27, then checks an exact snapshot.
       It passes in 1,764 s in the simulator (3,851 s in Verilator) and
       fails on a hand-made copy (``DROPPED[6] reads 18, expected
       134217746``). It is too long for the sign-off's 40 s and runs by hand
   * - 29, wait counter of input 5 for output 2 past its limit
     - the reservation request turns into a pulse, lost only if the partner
       holds the reservation then. At two inputs per buffer a head's wait
       can't reach the limit while its partner holds it
     - bound check: at two inputs per buffer a head never reaches the limit
       while another input of its group holds the reservation. It holds in
       every run of both simulators (longest such wait 38 of 64 cycles) and
       fails with the limit lowered to 24. At four inputs per buffer the
       starve run reaches the case (190 reservations, waits of up to 64
       cycles) and catches a hand-made copy of the mutant

.. list-table:: Mutant figures, before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - tile, all and control, own bench with the tile bench
     - 30 of 30, 20 of 20 (12 by ``test=random``)
     - 30 of 30, 20 of 20 (12 by ``test=reset``)
   * - tile, own bench alone (binds at a release)
     - 96.7%, 100%
     - 96.7%, 100%
   * - plane, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20; every verdict identical
   * - plane coverage, lines and branches
     - 99.48%, 99.25%
     - 99.48%, 99.25%

Not run: gate-level simulation of the new tile run outside the sign-off's
gatesim check, and the tile bench at four inputs per buffer. The reservation
check confirms its bound in every run but is no proof for all traffic. High
bits of the accepted and sent counters (about 2^30 cycles away) are out of
reach of any short run in the same way as mutant 10, should another draw hit
them.

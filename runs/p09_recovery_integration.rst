P9: hold margins by class, delay cells, repairs to the limits, trunk lead
========================================================================

The fixes planned in run B1 were built in one build folder, the tile first
and then the plane on it. The tile is that of commit 4a8174a and the plane
that of commit a145d6e. Layout runs used 4 (tile) and 8 (plane) threads.
Runs on release 2.0's tile were made in scratch build folders from copies of
R5's build, and their figures are marked so.

Tile
----

With the delay cells alone the repair still padded one scan hop in two, but
with ``HB1xp67`` in place of ``BUFx2``. A hop margin of 2.5 ps cut that to
1,111, and the rest went once the repair padded only the ends that miss the
margin: its routed round had added 148 cells to ends that met it.

.. list-table:: Tile, flow and sign-off
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - R5
     - delay cells
     - hop margin
     - missed ends only
   * - hold cells
     - 1,293
     - 1,367
     - 1,111
     - 431
   * - flow hold at FF, ps
     - +8.1
     - +8.3
     - +7.1
     - +2.6
   * - sign-off hold at FF, ps
     - +7.2
     -
     -
     - +1.9
   * - sign-off setup at SS, ps
     - +124.6
     -
     -
     - +122.5

The last tile passed the whole sign-off (27 checks, record renewed). Every
remaining hold cell sits on a hop between flops of two different clock
leaves: of 1,861 such hops 402 keep a cell, of the 704 hops within one leaf
none does.

A scratch tile without the 552 input port buffers that stand before single
capture flops came to 145 hold cells, because its placement differed, and
failed the sign-off's electrical check (``port_buffers: 552 ports meet logic
with no buffer or pad between``). The port buffers stay.

Plane
-----

The first two plane runs, on R5's tile, put hold repair in passes by class
and kept the repairs to the limits from placement on. The first failed the
sign-off's electrical check on one scan hop in the APB corner (368 ps of
slew against 320 ps), which the incremental route of the slew repair had
detoured; the slew repair now runs again while the new extraction finds a
limit broken.

.. list-table:: Top, on R5's tile (scratch build folders)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - R5
     - run 1
     - run 2
   * - hold cells, rx / SRAM / scan / spine / other
     - 2,903 / 1,965 / 2,146 / 4 / 602
     - 1,241 / 1,117 / 73 / 0 / 44
     - 1,290 / 1,153 / 88 / 0 / 45
   * - other repair cells
     - 20,502
     - 11,269
     - 11,271
   * - placed logic cells
     - 51,017
     - 36,492
     - 36,595
   * - sign-off setup SS / hold FF, ps
     - +37.0 / +14.3
     - +26.1 / +6.2
     - +12.0 / +6.0 (timing only)

On the new tile the plane then went through three runs:

.. list-table:: Plane on the tile of 4a8174a
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - I1
     - I2, rx margin +9 ps
     - I3, trunk lead
   * - hold cells in the plane
     - 5,304
     - 5,565
     - 5,558
   * - placed logic cells in the plane
     - 84,216
     - 84,474
     - 84,476
   * - flat hold at FF, ``func`` / ``shift``, ps
     - -4.1 / +1.2
     - +0.4 / +3.1
     - +2.6 / +3.1
   * - flat setup at SS, ps
     - +32.1
     - +41.2
     - +30.4
   * - port registers at SS, ps (limit 350)
     - 
     - 351.0
     - 338.5
   * - tiles' ``clk`` pins at SS, ps (share 200)
     - 195.7 to 204.6 (flow's estimate)
     -
     - 187.2 to 197.8
   * - skew across the hierarchy, ps
     -
     -
     - 46.7
   * - sustained / virus standard-cell power, mW
     - 44.39 / 64.82
     -
     - 44.52 / 65.09

Run I1 failed flat timing at FF on the rx ports of inputs 6 and 7 by up to
4.1 ps. Every rx end read exactly 8.3 ps worse flat than in the plane alone,
because there the mean clock arrival that the rx budget counts from takes in
the tiles' registers; the SRAM ends read the same in both. The rx margin
gained those 8.3 ps, rounded up to 9. Run I2 then put an ingress register at
351.0 ps, over the 350 ps to the port registers.

Clock trunk
-----------

Below the root both buffers of a branch sat on the two strap rows on the
feeding side, so the outer arms ran 102.6 um and the inner ones 91.8 um, and
the 200 um feeding nets took 44 ps of wire with a 135 ps edge. Arms of equal
length, which straddle the branch point, made every tile later (201.7 to
206.0 ps) because they lengthen the feeding net. Moving each branch pair one
strap pitch towards its feed and spacing the trunk wires at five times the
layer's own shortened the feeding nets and cut their coupling from 11 to
about 4 fF; the second-level buffers then see their input at 97 ps instead
of 103 ps. Nine trunk variants were compared at the routed stage on R5's
plane (the tile pins moved 3 to 5 ps with their neighbours' routes), and the
one that gained in every sample was kept.

What was not run
----------------

The sign-off deck and IR were not run on the scratch planes. The first run
on the new tile (I1) was measured only as listed.

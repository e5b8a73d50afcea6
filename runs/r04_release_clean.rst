R4: release 1.0, make signoff from an empty build folder
========================================================

``make signoff`` ran in a fresh clone of commit 18a7646 with an empty build
folder and 8 threads, in 67 minutes. Against R3 the commit adds the
limits of the RTL freeze, the outline check with its listed miss, the tile's
reset run and the plane's bound bench checks, the grid and clock-cell
changes of run P7, the tile's routing from M2, and the own checks' new
reports (hot spots, placed instances, SRAM load).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile, whole sign-off
     - ``SIGNOFF PASS xbar_tile: 28 passed``, setup +89.7 ps at SS, hold
       +7.1 ps at FF, die area 4,432.3 um2 (goal 4,432.4)
   * - plane, whole sign-off
     - ``SIGNOFF PASS xbar_plane: 30 passed``, setup +58.2 ps at SS, hold
       +11.8 ps at FF, IR 0.87% and 1.26%, mutants 27 of 30 and 20 of 20,
       every recorded figure equal to P7's
   * - reset and scan shift simulations of both final netlists
     - pass, 4 tile chains and 33 plane chains after exactly their lengths
   * - flat timing across the hierarchy
     - pass: setup +51.2 ps at SS, hold +7.7 ps at FF (func) and +11.6 ps
       (shift), port registers at 336.6 ps, tile pins 184.8 to 189.8 ps,
       skew 53.8 ps
   * - Vt mix of the plane
     - pass: SLVT 3,777 of 50,905 cells, 7.4%
   * - power ratio
     - pass: virus 76.27 mW against sustained 52.12 mW, ratio 1.46
   * - own IR maps
     - pass: plane 0.96% and 1.14%, tile in context 0.25% and 0.22%; the
       hot-spot listing as in P7
   * - runs built at four inputs per buffer
     - pass: 125.0 sustained and in the hot spot, starve with held cells
       at most 110 cycles (bound 152) and pair cells at most 119 cycles
       (bounds 152 and 168)
   * - placed instances
     - tile 11,692, top 50,905, plane 144,441 logic cells, taps apart
   * - layout target check of the tile
     - passes with the outline ratio (2.08:1) as its one listed miss

The target ended without error (exit 0).

On the same build the sign-off command ran once more on each level with
``--release`` (nothing may be open, the tile bench's runs not counted), in
folders of their own:

.. code-block:: text

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_plane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same build then gathered each level's GDS, LEF,
Liberty at SS, TT and FF, scan netlist, SPEF per corner and SDC per mode in
``build/handoff/`` with their checksums (its ``COMMIT`` file names
18a7646).

Excerpts of both levels' reports are in ``r04_tile_signoff_excerpt.txt`` and
``r04_plane_signoff_excerpt.txt``.

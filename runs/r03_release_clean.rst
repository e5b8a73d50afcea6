R3: make signoff from a clean clone, signed off
===============================================

``make signoff`` ran in a fresh clone of commit 177fee8 with an empty build
folder and 8 threads, in 66 minutes. Against R2 the commit adds the
plane's Vt mix report, the empty pending list, the recorded figures of P6
and the starve run's pair trials. Both final netlists came out identical to
those of R2, and the sign-off figures of both levels matched P6 and T6
exactly.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile, whole sign-off
     - ``SIGNOFF PASS xbar_tile: 27 passed``
   * - plane, whole sign-off
     - ``SIGNOFF PASS xbar_plane: 30 passed``, mutants 27 of 30 and 20 of
       20, IR 0.92% and 1.49%, setup +32.0 ps at SS, hold +14.0 ps at FF
   * - reset and scan shift simulations of both final netlists
     - pass, 4 tile chains and 33 plane chains after exactly their lengths
   * - flat timing across the hierarchy
     - pass: setup +21.8 ps at SS, hold +7.5 ps at FF, port registers at
       333.2 ps, skew 41.7 ps
   * - Vt mix of the plane
     - pass: SLVT 2,557 of 51,102 cells, 5.0%
   * - power ratio
     - pass: virus 76.63 mW against sustained 52.20 mW, ratio 1.47
   * - own IR maps
     - pass: plane 1.02% and 1.37%, tile 0.29% and 0.40%
   * - runs built at four inputs per buffer
     - pass: 125.0 sustained and in the hot spot, and starve with held
       cells at most 110 cycles (bound 152) and pair cells at most 119 cycles
       (bounds 152 and 168)

The target ended without error. On the same build the sign-off command ran
once more on each level with ``--release`` (nothing may be open), in folders
of their own, and gave ``SIGNOFF PASS`` at both levels with the same figures.

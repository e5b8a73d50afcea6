R2: make signoff from a clean clone
===================================

``make signoff`` ran in a fresh clone of commit 0df886f with an empty build
folder and 8 threads. It rebuilt both levels from synthesis to GDS and views,
ran the whole sign-off of each level and then the own checks, in 63 minutes.
The tile's routed netlist came out identical to that of T6, and the plane's
to the build of the same commit in the working checkout.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile, whole sign-off
     - ``SIGNOFF PASS xbar_tile: 27 passed``
   * - plane, whole sign-off
     - ``SIGNOFF FAIL xbar_plane (not signed off): 29 passed; failed: ir``,
       where both IR items passed (0.92% and 1.49%) and only the two pending
       rows of P5 failed, with nothing left under them
   * - reset and scan shift simulations of both final netlists
     - pass
   * - flat timing across the hierarchy
     - pass: setup +21.8 ps at SS, hold +7.5 ps at FF, port registers at
       333.2 ps
   * - power ratio
     - pass: virus 76.63 mW against sustained 52.20 mW, ratio 1.47
   * - own IR maps
     - pass: plane 1.02% and 1.37%, tile 0.29% and 0.40%
   * - runs built at four inputs per buffer
     - pass, 125.0 sustained and in the hot spot

The target exits with an error because the plane's sign-off failed. The two
rows were removed in commit 52e40dd, and the plane's sign-off was run again
on this build as P6.

P6: plane with M5 straps at cut row ends, whole sign-off
========================================================

P5 left the plane open on static IR only, at 12.6 mV on VDD and 12.7 mV on
VSS against 11.2 mV. The worst nodes of both rails were cells at the ends of
rows that a tile or an SRAM cuts short: the clock trunk buffers beside each
tile and the clock buffers beside each SRAM. These rows end in the halo, and
with M5 straps every 5.4 um the last strap of a rail could fall just outside
the row (VDD at 41.88 um and then 47.28 um in the tile's halo, with the rows
ending at 45.79 um). The cells at the row end then drew their current along
up to 5 um of M1 and M2 rail, which alone gave 6 to 7 mV of their drop.

The power grid now adds one M5 strap of a rail 0.3 um inside every cut row
end that has no strap of that rail within 1.5 um (commit 0df886f). On the
plane this gives five straps (``power_grid.rpt``):

::

   VDD: M5 edge strap at x 45.432
   VSS: M5 edge strap at x 12.726
   VDD: M5 edge strap at x 13.146
   VSS: M5 edge strap at x 96.372
   VDD: M5 edge strap at x 96.792

A static estimate with the node currents of P5, before the rebuild, gave
6.4 mV and 10.4 mV. The plane was then rebuilt from the power grid stage on,
and the sign-off's IR check gave the same figures. Both IR pending rows were
removed (commit 52e40dd), since the sign-off fails on a pending row under
which nothing fails.

The whole sign-off ran on the layout that the clean build R2 made from
commit 0df886f, at commit 52e40dd. The excerpt is in
``p06_plane_signoff_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - P5
     - P6
   * - verdict
     - OPEN: 28 passed, IR open
     - ``SIGNOFF PASS xbar_plane: 30 passed``
   * - IR drop, VDD
     - 1.80% (12.6 mV)
     - 0.92% (6.41 mV) at an SRAM of input 6
   * - IR drop, VSS
     - 1.82% (12.7 mV)
     - 1.49% (10.4 mV) at the same SRAM
   * - setup slack, SS
     - +12.1 ps
     - +32.0 ps
   * - hold slack, FF
     - +10.4 ps
     - +14.0 ps
   * - mutants caught, all and control
     - 86.7%, 100%
     - 90.0%, 100%
   * - standard-cell area
     - 5,666.4 um2
     - 5,604.2 um2
   * - power at the virus load, TT, tiles at their own run
     - 140.6 mW
     - 139.6 mW

The worst points are now at the SRAMs' supply pins, where the macro's own
current enters the grid, and no longer at the row ends.

Own checks on this layout
-------------------------

The same layout was built in the working checkout from the same commit, and
its final netlist came out identical to R2's. The own checks gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing across the hierarchy, func
     - setup +21.8 ps and hold +23.0 ps at SS, hold +12.6 ps at TT and +7.5 ps
       at FF
   * - flat timing across the hierarchy, shift
     - hold +33.9 ps at SS, +20.2 ps at TT and +10.4 ps at FF
   * - insertion to the port registers, SS
     - 333.2 ps against 350 ps, the tile pins at 182.3 to 188.0 ps
   * - insertion to any register, skew across the hierarchy, SS
     - 341.6 ps and 41.7 ps
   * - own IR at the virus load (TT, SRAMs at their estimate)
     - plane 1.02% VDD and 1.37% VSS, tile 0.29% and 0.40%
   * - standard-cell power, virus against sustained
     - 76.63 mW against 52.20 mW, ratio 1.47
   * - reset and scan shift simulations of both final netlists
     - pass, 33 plane chains and 4 tile chains each after exactly its length

The flow's own report after the route repair gave setup +21.7 ps, and the
router's DRC report was empty.

A first sign-off of this layout in the working checkout failed on the
levels check alone, because that build folder held no run of the tile, and
with no tile run its power counted the tiles at nothing (105.9 mW). Its
figures were not kept.

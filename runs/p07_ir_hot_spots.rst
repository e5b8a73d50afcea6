P7: hot spots of the virus run, cleared at their causes
=======================================================

The specification asks that hot spots of the power-virus run be cleared with
straps, vias and spread clock buffers, without losing timing. We listed the
worst regions of the own IR maps of run R3's layouts, found the cause of
each, changed the flow's scripts (commit 94ac327), rebuilt both levels and
ran the whole sign-off on each (figures recorded by ``signoff --record``,
commit 18a7646). The clean rebuild of that commit is run R4, whose figures
are the same.

SRAM load
---------

The power report's SRAM rows give 5.64 mW per SRAM from the model's Liberty
at the virus load, and the sign-off adds the limits' ``macro_mw`` of 2 mW to
each instance, 7.64 mW in all (``macro_power_mw`` 94.7 mW holds the eight
SRAMs and the eight tiles at their own 4.2 mW). The specification and run P3
had called the 7.6 mW the Liberty's alone; both now say what is counted. The
own IR maps used a fixed 7.7 mW and now keep the Liberty power (5.51 mW in
their own session) and add the 2 mW from the limits file. Every figure that
includes the SRAMs is an estimate.

Hot spots before
----------------

``make ir-hotspots`` lists the worst 5 um squares of the plane and 3 um
squares of the tile in context, and named groups of cells, from the own IR
maps. On the layouts of run R3 with the SRAM load above:

.. list-table:: Worst points by level, rail and group, R3 layouts
   :header-rows: 1
   :widths: 12 8 36 12 32

   * - level
     - rail
     - where
     - drop
     - what lies there, current
   * - plane
     - VSS
     - each SRAM's supply pins (x 5 to 10 um)
     - 9.37 mV, 1.34%
     - the SRAM, 10.7 mA each, 30 um west of the nearest VSS bump column
   * - plane
     - VSS
     - row ends east of the SRAMs, SRAM clock buffers
     - 9.06, 6.84 mV
     - input buffers and BUFx16f SRAM clock buffers at cut row ends
   * - plane
     - VDD
     - trunk channel west of the tiles (x 40 to 45 um)
     - 7.14 mV, 1.02%
     - repair inverters and buffers around the trunk, 0.41 mA per square
   * - plane
     - VDD
     - clock trunk buffers at each branch point
     - 6.21 mV
     - two BUFx24 side by side, 34 uW each
   * - plane
     - VDD
     - each SRAM
     - 6.01 mV
     - as above; half the SRAM's current ran up to 20 um on one or two M7
       straps to the nearest VDD M8 strap
   * - tile
     - VSS
     - x 24 to 27, y 63 to 66 um, among the clock gates
     - 2.82 mV, 0.40%
     - two BUFx12f leaf buffers abutting on one rail segment, 44 uW
   * - tile
     - VDD and VSS
     - capture band (west bus), clock gates
     - 1.19 and 1.40 mV at most
     - no hot spot: 2.8 mA over the band, 0.07 mA in the gates

The current file of the sign-off's IR run showed where the SRAM's VSS drop
lay: each VSS M8 strap across the SRAM band carried 0.8 to 1.0 mA over 27 um
to the bump column, about 6.5 of the 9.4 mV.

Fixes
-----

Each change was judged first on a copy of R3's routed plane with only its
grid redrawn, by the own IR maps:

.. list-table:: Grid trials on R3's plane, own IR maps
   :header-rows: 1
   :widths: 52 16 16 16

   * - grid
     - SRAM VDD
     - SRAM VSS
     - trunk channel VDD
   * - R3's grid redrawn
     - 6.1 mV
     - 9.58 mV
     - 7.14 mV
   * - M8 straps 2.0 um wide
     - 7.8
     - 13.42
     - not read
   * - dense M7 over the SRAMs
     - 4.4
     - 9.89
     - 7.12
   * - and two more VSS mesh straps per bump pitch
     - 4.4
     - 8.96
     - 6.99
   * - and M8 at 1.8 um
     - 4.3
     - 8.51
     - 6.83
   * - and M8 at 1.9 um
     - 4.3
     - 8.29
     - 6.79

At 2.0 um pdngen dropped every other M8 strap (4 um pitch, 2 um gaps), so
the straps stay at 1.9 um. The flow now draws:

* dense M7 straps over each SRAM (0.544 um at 2.16 um pitch) with vias to
  every M8 strap that crosses it;
* two more VSS M8 and M9 straps per bump pitch (eight in all, VDD's mesh
  strap moved to keep 4 um between straps), all M8 straps 1.9 um wide;
* a second set of M5 straps, a quarter pitch over, in a 6 um band east of
  each SRAM, for the SRAM clock buffers and the row ends there;
* padding of 8 sites each side of every clock buffer and clock gate when
  the tree is legalized, at both levels.

Two changes were tried and dropped. The same M5 band over the trunk west of
the tiles (8 or 12 um wide) cost the spine 40 ps of flat setup (+9.7 ps with
it, +51.2 ps without, on otherwise equal layouts) and left the trunk buffers'
drop as it was (6.29 against 6.21 mV). A first tile rebuild with the padding
failed the sign-off's deck on one V0.M1.AUX.3 marker, where the router had
laid M1 wires on both sides of an OAI22x1 pin; the tile now routes signals
from M2 (no signal M1 wires are left), and its sign-off passes.

Results
-------

.. list-table:: IR at the virus load, before (R3) and after (R4)
   :header-rows: 1
   :widths: 34 22 22 22

   * - level, rail, analysis
     - before
     - after
     - limit
   * - plane VDD, sign-off
     - 0.92%
     - 0.87% (clock trunk)
     - 1.6%
   * - plane VSS, sign-off
     - 1.49%
     - 1.26% (SRAM 6)
     - 1.6%
   * - plane VDD, own maps
     - 1.02%
     - 0.96% (clock trunk)
     - 1.6%
   * - plane VSS, own maps
     - 1.34%
     - 1.14% (SRAM 6)
     - 1.6%
   * - tile VDD, own maps in context
     - 0.29%
     - 0.25%
     - 0.8%
   * - tile VSS, own maps in context
     - 0.40%
     - 0.22%
     - 0.8%

After the change, the plane's SRAMs draw 4.13 mV on VDD (from 6.01) and
7.99 mV on VSS (from 9.37), and the SRAM clock buffers 4.28 mV on VSS (from
6.84). The tile's worst point moved to a single leaf buffer at 1.73 mV. The
clock trunk is now the plane's worst VDD point, 6.71 mV in the own maps:
its two BUFx24 at each branch point still stand side by side, since the
padding covers the tree's buffers and not the trunk's, which are placed by
the trunk script. Spreading them moves the trunk's timing and was not done.

.. list-table:: Timing before (R3) and after (R4)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - before
     - after
     - target
   * - tile setup, SS / hold, FF (sign-off)
     - +72.8 / +6.9 ps
     - +89.7 / +7.1 ps
     - 0
   * - plane setup, SS / hold, FF (sign-off, both modes)
     - +32.0 / +14.0 ps
     - +58.2 / +11.8 ps
     - 0
   * - flat func: setup SS / hold SS, TT, FF
     - +21.8 / +23.0, +12.6, +7.5 ps
     - +51.2 / +22.3, +12.8, +7.7 ps
     - 0
   * - flat shift: hold SS, TT, FF
     - +33.9, +20.2, +10.4 ps
     - +33.7, +20.3, +11.6 ps
     - 0
   * - tile's own insertion, SS
     - 145.5 ps
     - 146.7 ps
     - 150 ps
   * - insertion to port registers / tile pins, SS
     - 333.2 / 182.3 to 188.0 ps
     - 336.6 / 184.8 to 189.8 ps
     - 350 / 200 ps
   * - insertion to any register, SS
     - 341.6 ps
     - 344.7 ps
     - 600 ps
   * - skew across the hierarchy, SS (func / shift)
     - 41.7 ps
     - 53.8 / 46.9 ps
     - 100 ps

Three margins shrank, each still within its limit:

* Plane hold at FF, 14.0 to 11.8 ps, now on a scan hop inside the APB block
  (``snapshot_sent[71]`` to the scan input of ``snapshot_dropped[71]``).
  The new grid moved the global placement, and the flow's hold repair
  stops at its margin. R3's worst hold path was not compared: its build was
  cleared for R4.
* Skew across the hierarchy, 41.7 to 53.8 ps. The earliest top register is
  now 9 ps earlier (290.9 ps): with the new grid the global placement moved
  registers, so the taps carry other loads (tap 3 873 registers, was 680),
  and the latest tile register is 3 ps later through the tile's tree.
* Tile insertion, 145.5 to 146.7 ps of 150, and with it the port registers,
  +3.4 ps, after the padding spread the tile's leaf buffers and the signals
  moved off M1. We did not separate the two.

The powers on the final layouts: virus 76.27 mW against sustained 52.12 mW
(ratio 1.46; R3 76.63 and 52.20), tiles 4.74 and 3.47 mW in context. The
sign-off's power at the virus load is 141.2 mW with the SRAMs' estimate.

Not checked: the sign-off's deck runs on a sample of windows (36 of 50 on
the tile, 160 of 800 on the plane), so markers in other windows would not be
seen; the same holds for every earlier run.

R6: release 2.1, make signoff from an empty build folder
========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 80174e2 with an
empty build folder and ended with exit status 0 after 4,570 s (76 min). The
commit holds release 2.1's flow: hold margins by path class and the kit's
delay cells (runs B1 and P9), repairs kept to the limits from placement on,
the trunk's branch pairs moved towards their feed, and the repair's strong
buffers spread after the tree, with the sign-off figures recorded on those
layouts. No RTL, constraint, bench or floorplan changed since release 2.0.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile, whole sign-off
     - ``SIGNOFF PASS xbar_tile: 28 passed``, setup +122.5 ps at SS, hold
       +1.9 ps at FF, die 29.052 x 90.5 um, 2,629.2 um2 (goal 2,629.3),
       IR 0.218% VDD and 0.238% VSS, virus power 3.77 mW, mutants 100% and
       100%, record 16 of 16
   * - plane, whole sign-off
     - ``SIGNOFF PASS xbar_plane: 30 passed``, setup +22.6 ps at SS, hold
       +5.6 ps at FF, IR 0.919% VDD (at a spine repair buffer in the
       channel, y 532 um) and 1.229% VSS (at input 0's SRAM), virus power
       131.4 mW, mutants 26 of 30 and 20 of 20 (the survivors of run R5),
       record 17 of 17
   * - reset and scan shift simulations of both final netlists
     - pass: ``reset_x`` tile and plane, ``scan_shift`` tile (4 chains)
       and plane (33 chains, lengths as in R5)
   * - layout target check of the tile
     - 8 of 8 met, no pending row: utilization 51.91%, 29.052 x 90.5 um,
       3.12:1, pitch 100 um with a 9.5 um channel, chains of 675, 678, 678
       and 678 flops
   * - plane floorplan check
     - 11 of 11 pass
   * - flat timing across the hierarchy
     - pass: ``func`` setup +31.7 ps at SS, hold +18.0, +8.3 and +2.6 ps at
       SS, TT and FF; ``shift`` setup +409.0 ps, hold at FF +3.1 ps; port
       registers at 334.4 ps (limit 350), any register 349.8 ps (limit
       600), skew 41.1 ps (limit 100); tile ``clk`` pins 188.5 to 197.1 ps
       against the 200 ps share
   * - tile clock budget
     - inside the tile: insertion 120.2 ps at SS (limit 150), skew 6.7 ps
       (limit 30); SLVT 139 of 6,009 cells, 2.3%
   * - Vt mix of the plane
     - pass: SLVT 3,805 of 36,410 cells, 10.5%
   * - power ratio
     - pass: standard cells at the virus load 64.97 mW against 44.47 mW
       sustained, ratio 1.461
   * - own IR maps
     - pass: plane 1.079% VDD (spine repair buffers in the channel at
       y 185 um) and 1.097% VSS (input 2's SRAM); tile in context 0.264%
       and 0.297%; hot spots listed by ``make ir-hotspots``
   * - runs at two inputs per buffer
     - pass: sustained, hot spot, starve and random (``make bench-ipb2``)
   * - placed instances
     - tile 6,009, top 36,410, plane 84,482 logic cells, taps apart

On the same build the sign-off command ran once more on each level with
``--release``, in folders of their own:

.. code-block:: text

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_plane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same build gathered each level's GDS, LEF, Liberty at
SS, TT and FF, scan netlist, SPEF per corner and SDC per mode in
``build/handoff/`` with their checksums (its ``COMMIT`` file names 80174e2).
``make breakdown`` on the same build took 343 s; its tables are compared
with run B1 below.

Excerpts of both levels' reports are in ``r06_tile_signoff_excerpt.txt`` and
``r06_plane_signoff_excerpt.txt`` (written by ``make excerpt``). The
layout pictures and IR maps in ``runs/`` are those of this build.

Rule deck on other windows
--------------------------

The deck checks the plane on 160 of its 800 windows of 10 um. On the final
plane of this build the drc check ran four more times, each with another
``--seed`` and its own ``--out``
(``signoff run signoff/xbar_plane.toml --only drc --seed N``).

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - verdict
     - markers judged
     - markers in rules that stock blocks break
     - time
   * - none (the sign-off above)
     - 160 of 800
     - PASS, 3 of 3
     - 0
     - 232,816 in 16 rules
     - 702 s
   * - 101
     - 160 of 800
     - PASS, 3 of 3
     - 0
     - 233,265 in 15 rules
     - 916 s
   * - 102
     - 160 of 800
     - PASS, 3 of 3
     - 0
     - 238,851 in 16 rules
     - 915 s
   * - 103
     - 160 of 800
     - PASS, 3 of 3
     - 0
     - 226,006 in 16 rules
     - 986 s
   * - 104
     - 160 of 800
     - PASS, 3 of 3
     - 0
     - 233,737 in 16 rules
     - 996 s

The windows were told apart by the content of the clipped layouts that each
run wrote (the bounding box and shape count of four cell layers in each
window, a scratch script on the runs' ``drc/window*.gds``); they were not
placed on the die's grid. Any two draws share 63 to 79 windows, and the five
runs together checked 384 distinct windows of the 800, so 416 windows of the
plane were never read by the deck. The runs beside the sign-off took longer
than it did because they ran two at a time beside it.

Release 2.1 against release 2.0
-------------------------------

Release 2.0 is run R5 (commit 836caea); its cell and power breakdown is run
B1. Both at SS unless stated; hold at FF. R5's build folder no longer
exists, so its setup and hold per mode and corner were taken again from a
rebuild of commit 836caea in a folder of its own (``make views-tile
handoff-plane THREADS=8``, then ``signoff run ... --only slack`` at each
level and ``make hierarchy-plane``). That rebuild gave R5's recorded worst
slacks to the tenth of a picosecond at both levels (tile +124.6 and +7.2,
plane +37.0 and +14.3, flat +35.2 and +8.2).

.. list-table:: Worst setup and hold by mode and corner (ps)
   :header-rows: 1

   * - check
     - tile, R5
     - tile, R6
     - plane, R5
     - plane, R6
     - flat, R5
     - flat, R6
   * - ``func`` setup SS / TT / FF
     - +124.6 / +201.8 / +243.9
     - +122.5 / +200.6 / +242.9
     - +37.0 / +260.0 / +353.6
     - +22.6 / +259.0 / +363.3
     - +35.2 / +222.9 / +266.0
     - +31.7 / +213.8 / +258.1
   * - ``func`` hold SS / TT / FF
     - +25.1 / +13.9 / +7.2
     - +17.8 / +7.4 / +1.9
     - +40.2 / +23.4 / +14.3
     - +26.5 / +13.3 / +5.6
     - +26.3 / +14.7 / +8.2
     - +18.0 / +8.3 / +2.6
   * - ``shift`` setup SS / TT / FF
     - +4,682.4 / +4,708.6 / +4,723.6
     - +4,681.6 / +4,708.2 / +4,723.1
     - +658.0 / +752.6 / +806.3
     - +673.9 / +764.3 / +817.2
     - +352.8 / +497.6 / +573.5
     - +409.0 / +524.8 / +592.2
   * - ``shift`` hold SS / TT / FF
     - +15.2 / +13.9 / +7.2
     - +15.0 / +7.4 / +1.9
     - +40.2 / +23.4 / +14.3
     - +26.5 / +13.3 / +5.6
     - +35.4 / +21.6 / +12.9
     - +19.6 / +9.7 / +3.1

The tile and plane columns are the sign-off's, each level on its own views;
the flat columns are ``make hierarchy-plane``. The plane's worst setup path
in R6 is a spine bit from input 1's scheduler into tile 7 (+22.6 ps); flat
timing, with the tiles' netlists and wires in place of their timing
models, reads +31.7 ps at worst.

.. list-table:: Cells by cause (``make breakdown``)
   :header-rows: 1

   * - cause
     - tile, R5
     - tile, R6
     - top, R5
     - top, R6
     - plane, R5
     - plane, R6
   * - synthesized logic
     - 4,556
     - 4,556
     - 22,657
     - 22,556
     - 59,105
     - 59,004
   * - clock tree
     - 106
     - 106
     - 238
     - 222
     - 1,086
     - 1,070
   * - hold buffers, scan hop
     - 1,293
     - 431
     - 1,670
     - 15
     - 12,014
     - 3,463
   * - hold buffers, spine pin
     - 0
     - 0
     - 4
     - 0
     - 4
     - 0
   * - hold buffers, SRAM pin
     - 0
     - 0
     - 2,839
     - 1,043
     - 2,839
     - 1,043
   * - hold buffers, port
     - 0
     - 0
     - 3,060
     - 1,058
     - 3,060
     - 1,058
   * - hold buffers, other
     - 0
     - 0
     - 47
     - 0
     - 47
     - 0
   * - hold buffers, all
     - 1,293
     - 431
     - 7,620
     - 2,116
     - 17,964
     - 5,564
   * - repeaters, spine
     - 556
     - 556
     - 7,673
     - 5,923
     - 12,121
     - 10,371
   * - repeaters, read-back and counters
     - 0
     - 0
     - 8,447
     - 2,915
     - 8,447
     - 2,915
   * - repeaters, SRAM
     - 0
     - 0
     - 558
     - 31
     - 558
     - 31
   * - repeaters, port
     - 71
     - 71
     - 1,349
     - 1,315
     - 1,917
     - 1,883
   * - repeaters, scan
     - 86
     - 86
     - 1,025
     - 576
     - 1,713
     - 1,264
   * - repeaters, reset
     - 0
     - 0
     - 147
     - 76
     - 147
     - 76
   * - repeaters, other
     - 193
     - 193
     - 805
     - 478
     - 2,349
     - 2,022
   * - restructured logic of repair
     - 10
     - 10
     - 498
     - 202
     - 578
     - 282
   * - logic placed
     - 6,871
     - 6,009
     - 51,017
     - 36,410
     - 105,985
     - 84,482

The synthesized logic of the top counts 101 fewer cells than in R5 because
the breakdown counts the cells that repair restructured apart; synthesis
gave 22,582 cells in both. The tile's repeaters keep the same count in
every class: its repair was changed only for hold.

In the top the spine's repeaters fell by 1,750 and those of the counters'
read-back nets by 5,532, now that the repairs of the placement stages keep
to the limits and no longer cure crosstalk (run P9). The spine's nets of 400
to 800 um still carry 5,190 repeaters: they are what the slew and
capacitance limits ask for on wires that long, and run B1 found no reason
to change the spine's wire estimate. The largest tree is still the scan enable's,
153 repeaters to 5,118 loads.

.. list-table:: Standard-cell power by group, TT (``make breakdown``, mW)
   :header-rows: 1

   * - group
     - sustained, R5
     - sustained, R6
     - virus, R5
     - virus, R6
   * - clock tree
     - 8.274
     - 8.061
     - 8.274
     - 8.061
   * - registers
     - 20.574
     - 20.715
     - 27.894
     - 28.202
   * - clock gates
     - 0.316
     - 0.316
     - 0.316
     - 0.316
   * - logic
     - 3.232
     - 2.992
     - 5.301
     - 4.724
   * - repeaters, top / tiles
     - 9.689 / 2.984
     - 8.501 / 2.982
     - 18.903 / 5.243
     - 16.723 / 5.241
   * - hold buffers, top / tiles
     - 3.170 / 0.164
     - 0.873 / 0.026
     - 6.138 / 0.114
     - 1.692 / 0.011
   * - standard cells
     - 48.404
     - 44.466
     - 72.181
     - 64.969
   * - virus against sustained
     - 
     - 
     - 1.491
     - 1.461
   * - SRAM estimate
     - 16.000
     - 16.000
     - 16.000
     - 16.000

Sustained power fell by 3.94 mW: 2.44 mW in hold buffers, 1.19 mW in the
top's repeaters, 0.24 mW in logic and 0.21 mW in the clock tree. The top's
registers draw 0.15 mW more at the same activity; the cause was not
sought. The capture band's registers (10.39 mW in R5,
run B1) were not changed.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - R5
     - R6
   * - cell area, routed: tile / top's own
     - 1,449.3 / 5,654.6 um2
     - 1,380.1 / 4,577 um2
   * - worst setup path, tile
     - +124.6 ps
     - +122.5 ps, ``rst_n`` to a write-beat register of buffer 0
   * - worst setup path, plane alone / flat
     - +37.0 / +35.2 ps
     - +22.6 ps (a spine bit from input 1's scheduler to tile 7) / +31.7 ps
   * - worst hold, tile / plane / flat (FF)
     - +7.2 / +14.3 / +8.2 ps
     - +1.9 / +5.6 / +2.6 ps
   * - flat hold, ``func`` at SS / TT / FF
     - +26.3 / +14.7 / +8.2 ps
     - +18.0 / +8.3 / +2.6 ps
   * - flat ``shift`` setup at SS / hold at FF
     - +352.8 / +12.9 ps
     - +409.0 / +3.1 ps
   * - flat skew / port registers / any register
     - 42.7 / 333.8 / 351.0 ps
     - 41.1 / 334.4 / 349.8 ps
   * - tile ``clk`` pins (200 ps share)
     - 197.3 to 201.5 ps
     - 188.5 to 197.1 ps
   * - insertion / skew inside the tile
     - 120.6 / 7.4 ps
     - 120.2 / 6.7 ps
   * - virus power, sign-off (TT): tile / plane
     - 3.78 / 137.2 mW
     - 3.77 / 131.4 mW
   * - sign-off IR, tile VDD / VSS
     - 0.207 / 0.226%
     - 0.218 / 0.238%
   * - sign-off IR, plane VDD / VSS
     - 1.058 / 1.227%
     - 0.919 / 1.229%
   * - own IR maps, plane VDD / VSS
     - 8.77 mV, 1.253% / 1.118%
     - 7.55 mV, 1.079% / 1.097%
   * - own IR maps, tile in context VDD / VSS
     - 0.231 / 0.270%
     - 0.264 / 0.297%
   * - SLVT share, tile / plane
     - 2.0 / 9.3%
     - 2.3 / 10.5%
   * - mutants, tile / plane (all)
     - 100 / 86.7%
     - 100 / 86.7%

Hold is now repaired to a margin per class rather than one margin for all,
so the worst hold slacks lie closer to zero by design: the margins come from
the largest measured difference between the flow's hold and the sign-off's
(specification, section Hold repair margins). The tile's own sign-off hold
of +1.9 ps is a scan hop at FF, inside the 2.5 ps hop margin.

The plane's VDD hot spot: in R5 the worst VDD point of the own maps was the
spine's repair buffers in the channel (8.77 mV at y 185 um); the plane of
run P9's last run, before the repair's strong buffers were spread, read
9.19 mV there. Spread by four sites each side, the same square reads
7.55 mV (1.079%), and the sign-off's worst VDD point fell from 1.058% to
0.919%. The worst VDD point is still in the channel, but below the SRAMs'
VSS point, which is again the plane's worst (1.097% own, 1.229% sign-off).

The tile's drop in context rose by 0.03 points at both rails. Its worst
point is now its output registers and their port buffers on the east edge
(1.85 mV). The tile's placement changed with its hold cells; no further
cause was sought.

What was not run
----------------

The drc runs with other seeds checked 384 of the plane's 800 windows in all;
the rest were not checked by the deck in this release. The tile's own drc
runs on the whole die.

The breakdown's split of hold buffers by mode and corner comes from timing
each chain with its buffers removed and the joined nets estimated, as in run
B1, not from layouts repaired at one corner at a time. Only the R5 figures
named above were taken again from the rebuild; the rest of the R5 columns
are those of runs R5 and B1.

B1: where release 2.0's extra cells and power come from
======================================================

Run B1 reads release 2.0's signed-off layouts and power-ratio run (R5) and
counts each level's placed cells by cause and the sustained and virus power
by group. It was made with ``make breakdown BREAKDOWN_BUILD=<R5's build>``
(``checks/cell_breakdown.py`` and ``checks/power_breakdown.py``) and took
6 min. Every fix of release 2.1 was chosen from these figures before it was
run.

How it counts
-------------

A hold chain starts at a hold buffer that no hold buffer drives. It is timed
at its ends with the buffers in place and again with every hold buffer
removed, in both modes at SS, TT and FF, and it takes the class of its end
that is worst without the buffers. Nets that the removal joins are estimated
from the placement. With the buffers in place the estimate reads within -1.4
to +1.6 ps of the extraction (10th to 90th percentile), so a chain up to 3 ps
above the margin cannot be told from one below it. Repeaters are the other
repair cells, grouped in trees by the net that drives them; a tree's length
is the half-perimeter of its driver and final loads. Power is summed cell by
cell on R5's netlists, parasitics and activity, and the groups add up to the
power-ratio figure within 0.012% (single-precision rounding in the timer's
own total).

Cells
-----

::

   CELLS BY CAUSE
   cause                                     tile       top     plane
   synthesized logic                        4,556    22,657    59,105
   clock tree                                 106       238     1,086
   hold buffers, scan hop                   1,293     1,670    12,014
   hold buffers, spine pin                      0         4         4
   hold buffers, SRAM pin                       0     2,839     2,839
   hold buffers, port                           0     3,060     3,060
   hold buffers, other                          0        47        47
   repeaters, spine                           556     7,673    12,121
   repeaters, read-back and counters            0     8,447     8,447
   repeaters, SRAM                              0       558       558
   repeaters, port                             71     1,349     1,917
   repeaters, scan                             86     1,025     1,713
   repeaters, clock enable                      0         0         0
   repeaters, reset                             0       147       147
   repeaters, other                           193       805     2,349
   restructured logic of repair                10       498       578
   logic placed                             6,871    51,017   105,985

   HOLD BUFFERS BY CORNER (buffers of the chains that miss the margin, either mode)
   level  class       buffers      SS      FF      TT  FF only    none
   tile   scan hop      1,293       0     768      19      749     525
   top    scan hop      1,670      48     692      66      626     978
   top    spine pin         4       0       0       0        0       4
   top    SRAM pin      2,839   1,720   2,786   2,709       77      53
   top    port          3,060   3,036   3,053   3,042       11       7
   top    other            47       0      22      13        9      25
   plane  scan hop     12,014      48   6,836     218    6,618   5,178
   plane  spine pin         4       0       0       0        0       4
   plane  SRAM pin      2,839   1,720   2,786   2,709       77      53
   plane  port          3,060   3,036   3,053   3,042       11       7
   plane  other            47       0      22      13        9      25

   HOLD BUFFERS BY THE WORST SLACK OF THEIR CHAIN WITHOUT THEM (buffers)
   level  class       buffers  below 0  to margin    +3 ps   beyond  untimed
   tile   scan hop      1,293       28        740      485       40        0
   top    scan hop      1,670       48        644      938       40        0
   top    spine pin         4        0          0        0        4        0
   top    SRAM pin      2,839    2,737         49        4       49        0
   top    port          3,060    3,042         11        3        4        0
   top    other            47       15          7        5       20        0
   plane  scan hop     12,014      272      6,564    4,818      360        0
   plane  spine pin         4        0          0        0        4        0
   plane  SRAM pin      2,839    2,737         49        4       49        0
   plane  port          3,060    3,042         11        3        4        0
   plane  other            47       15          7        5       20        0

No chain separates the modes: besides the checks that depend on the scan
enable, the kit's scan flops check hold at D and at SI whatever the enable
holds, so both modes time both.

::

   REPEATERS BY NET CLASS AND LENGTH OF THE UNBUFFERED NET (repeaters, um)
   level  class                    nets  repeaters      <50   50-100  100-200  200-400  400-800    >=800
   tile   spine                     554        556      553        3        0        0        0        0
   tile   port                       71         71       68        3        0        0        0        0
   tile   scan                        8         86        7        0       79        0        0        0
   tile   other                      89        193       44      135       14        0        0        0
   tile   all                       722        906      672      141       93        0        0        0
   top    spine                     579      7,673        0        2       18      173    7,480        0
   top    read-back and counters  1,048      8,447      343      143      398    1,491    6,072        0
   top    SRAM                      396        558      219       54      248       37        0        0
   top    port                    1,148      1,349    1,280       12       28        5       24        0
   top    scan                      133      1,025       53       12       48      147      299      466
   top    reset                      27        147       18        4        2      108       15        0
   top    other                     622        805      620       27       76       41       41        0
   top    all                     3,953     20,004    2,533      254      818    2,002   13,931      466
   plane  spine                   5,011     12,121    4,424       26       18      173    7,480        0
   plane  read-back and counters  1,048      8,447      343      143      398    1,491    6,072        0
   plane  SRAM                      396        558      219       54      248       37        0        0
   plane  port                    1,716      1,917    1,824       36       28        5       24        0
   plane  scan                      197      1,713      109       12      680      147      299      466
   plane  reset                      27        147       18        4        2      108       15        0
   plane  other                   1,334      2,349      972    1,107      188       41       41        0
   plane  all                     9,729     27,252    7,909    1,382    1,562    2,002   13,931      466

Power
-----

::

                              cells             sustained mW                 virus mW   ratio
   group                top   tiles      top   tiles   plane      top   tiles   plane   plane
   clock tree           238     848    4.064   4.210   8.274    4.064   4.210   8.274   1.000
   registers          5,136  21,672    6.275  14.299  20.574    7.262  20.632  27.894   1.356
   clock gates            0     256    0.000   0.316   0.316    0.000   0.316   0.316   1.000
   logic             17,521  14,520    1.038   2.194   3.232    1.698   3.602   5.301   1.640
   repeaters         20,502   7,328    9.689   2.984  12.673   18.903   5.243  24.146   1.905
   hold buffers       7,620  10,344    3.170   0.164   3.335    6.138   0.114   6.251   1.874
   taps and fill          0 262,408    0.000   0.000   0.000    0.000   0.000   0.000       -
   standard cells    51,017 317,376   24.236  24.168  48.404   38.065  34.116  72.181   1.491
   power-ratio run                                    48.398                   72.179   1.491
   SRAM estimate          8       0   16.000   0.000  16.000   16.000   0.000  16.000   1.000
   plane                              40.236  24.168  64.404   54.065  34.116  88.181   1.369

Inside the tiles the capture band's 552 registers a tile draw 10.39 mW of
the 14.30 mW of tile registers (sustained, from a scratch copy of the power
session that splits the tiles' groups by module): they load every cycle.

Causes and planned fixes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - cause, from the figures above
     - fix
     - expected gain
   * - Tile scan hops: 1,292 chains, of which 28 miss hold and 1,225 only
       the 6 ps margin or lie within 3 ps above it
     - A scan hop between two of the tile's flops read within 0.04 ps the
       same in flat timing of the plane as in the tile alone (scratch
       sessions at FF in shift mode, 624 hops matched by name), and
       sign-off's extraction read it at most 2.4 ps worse than the flow's
       at FF (all 2,709 hops, one timer, the two SPEF files). Hops get a 2.5 ps margin, other paths keep 6 ps.
       The layout tool's hold repair also padded ends that met the margin
       narrowly (148 cells in one routed repair of the tile): it pads only
       those that miss it.
     - about 900 of 1,293 a tile, 7,200 in the plane; no power (0.16 mW
       for all tile hold buffers)
   * - Top ports and SRAM pins: 3,060 and 2,839 buffers miss hold by some
       42 ps (ports, whose capture flops clock 41 ps after the mean arrival
       at FF) and by the SRAM's 50 ps hold time, padded with BUFx2 (12.4 ps
       at FF for 0.073 um2)
     - Hold repair may use the kit's delay cells HB1xp67 to HB4xp67 (HB4:
       34.2 ps for 0.102 um2), which the layout bars elsewhere
     - about half of 5,900; hold buffers draw 3.17 mW sustained, about
       1.5 mW less
   * - Top margin: one 15 ps margin for every class, set by the SRAM inputs
     - A margin per class from the largest amount by which sign-off read
       that class's hold at FF below the flow's, on R5 and one scratch run:
       rx ports 3 ps, SRAM pins 6, scan hops 5, spine pins 3, other 6 on the
       extracted routes; after the tree also what routing took off the
       class's hold for 95% of its ends (rx 14, SRAM 17, scan 6, spine 3,
       other 9)
     - top scan hops 1,670 to about 100
   * - Top repeaters: 7,673 on the spine (400 to 800 um) and 8,447 on the
       counters' read-back nets to the register block, which have a 5 ns
       bound and up to 3.9 ns of slack (13 BUFx2 in series on one)
     - The repairs of the placement stages also cured crosstalk that no
       limit asks for; they keep to the limits from placement on, as they
       did from the tree on
     - about 9,000 repeaters and 4 mW of the top's 9.69 mW
   * - Spine wire estimate (32 ohm/um against 12 to 19 on M5 to M7)
     - Not changed: R5's spine routes 36% on M3, and after the tree the
       estimate read the spine 42 ps faster than extraction on average, so
       a lower resistance would be more optimistic still
     - none
   * - Capture band registers, 10.39 mW, loaded every cycle
     - Not taken in 2.1. Gating them by the destination match changes the
       plan's capture without logic in front and needs a design review; the
       fixes above are expected to meet the power target without it
     - up to about 7 mW, for a later release
   * - Tile input port buffers, 552 a tile, each before one capture flop
     - Not taken: sign-off's electrical check wants a buffer on every port
       (a scratch tile without them failed with 552 ports listed)
     - none
   * - Scan order across clock leaves: every tile hop that kept a buffer
       after the margin fix runs between flops of two different clock
       leaves (402 of 1,861 such hops against 0 of 704 within one leaf)
     - Not taken: stitching by clock gate would lengthen the scan wires,
       and the targets are met without it
     - about 380 a tile

What was not run
----------------

The mode and corner that forced a chain come from the estimate described
above, not from a layout repaired at one corner at a time. The repeaters are
not split by class in the power table.

Both scripts fail on a bad input: with the virus activity file missing the
power part ends with ``FAIL missing input .../ratio/virus/pins.saif`` and make
exits 2, and a damaged figures line, a truncated SPEF or a DEF given as the
database each end the run with a non-zero exit and the file named.

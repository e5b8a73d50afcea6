T8: crosstalk ECO of the routed tile
====================================

The crosstalk check of release 2.2's plane (``make crosstalk-eco``) times
the routed plane flat with the router's crosstalk terms. Inside every one of
the eight tiles, two scan hops then miss hold at FF, in func and in shift
mode. Both are plain QN-to-SI connections between two of the tile's own
flops, with no cell between them. The flow gives such hops a hold margin of
2.5 ps, derived from sign-off's extraction without crosstalk, and the
crosstalk terms take 2.3 to 2.8 ps off them.

.. list-table:: The two hops in the plane's crosstalk check (func, FF, every tile)
   :header-rows: 1

   * - capturing pin
     - flat
     - crosstalk delta
     - judged
   * - ``g_buffer[0].u_storage.g_slot[1].g_beat[4].beat[28]$_DFF_P_/SI``
     - +1.94 ps
     - -2.34 ps
     - -0.40 ps
   * - ``g_buffer[0].u_storage.g_slot[1].g_beat[0].beat[19]$_DFF_P_/SI``
     - +2.50 ps
     - -2.80 ps
     - -0.30 ps

A path inside the tile is mended inside the tile, so the ECO runs on release
2.1's routed tile, with its pins, outline, abstract and supply pins left as
they are. Each added cell counts eight times in the plane, and the tile's
share is four cells.

The change
----------

``make tile-si`` builds the ECO in ``build/xbar_tile_si`` from the tile's
``6_1_finish.odb``. The two pins are named in the committed change list
and found by query. Each scan input gets an ``HB1xp67_ASAP7_75t_L`` of its
own, the smallest of the kit's delay cells, whose input takes the scan
input's place on the hop's net. Every fill cell was taken out, every start
cell was locked, and each delay cell was placed abutting its register, in
a gap that held only fill:

.. code-block:: text

   si_hold_0 HB1xp67_ASAP7_75t_L at (11.070, 54.270) um, 0.000 um from g_buffer[0].u_storage.g_slot[1].g_beat[4].beat[28]$_DFF_P_, row offset 0.000 um
   si_hold_1 HB1xp67_ASAP7_75t_L at (13.554, 50.760) um, 0.000 um from g_buffer[0].u_storage.g_slot[1].g_beat[0].beat[19]$_DFF_P_, row offset 0.000 um
   cells added 2, nets made or reconnected 4

Legalization moved nothing, and the stage checks that no start cell moved.
The four nets lost their wires and were routed again incrementally, with no
violation in the first pass. Fill went back in (34,240 fill cells against
34,244) and the router's check found nothing. The abstract written from the
ECO equals release 2.1's, comment lines aside. The Liberty views differ only
in the area (+0.117 um2) and in the last digit of a few table entries.

Timing
------

The tile's own timing is the router's, on the flow's extraction, with slow
and fast loaded and ``scan_en`` free, as the flow times it. The finish stage
judges each hop against a gain of at least 3 ps at FF and setup that stays
met:

.. code-block:: text

   PASS g_buffer[0].u_storage.g_slot[1].g_beat[4].beat[28]$_DFF_P_/SI: hold 15.60 ps at FF (start 2.61, gain +13.00, least 3.0), setup 830.9 ps at SS
   PASS g_buffer[0].u_storage.g_slot[1].g_beat[0].beat[19]$_DFF_P_/SI: hold 15.19 ps at FF (start 3.27, gain +11.91, least 3.0), setup 833.2 ps at SS
   PASS tile: worst hold 2.56 ps at FF (start 2.56), worst setup 87.9 ps at SS (start 87.9)

The same hops were also timed on sign-off's FF parasitics of each layout,
in the router with the fast corner alone and ``scan_en`` held at 0.

.. list-table:: Hold at FF of the two hops
   :header-rows: 1

   * - hop
     - flow, start
     - flow, ECO
     - sign-off parasitics, start
     - sign-off parasitics, ECO
   * - ``...g_beat[4].beat[28]``
     - +2.61 ps
     - +15.60 ps
     - +1.97 ps
     - +14.58 ps
   * - ``...g_beat[0].beat[19]``
     - +3.27 ps
     - +15.19 ps
     - +2.53 ps
     - +14.03 ps

With the start's crosstalk deltas, the hops would be judged at about
+12 and +11 ps. The deltas of the new nets were not measured (see below).

Sign-off
--------

The first whole run failed only ``record``, because ``runs/signoff.csv`` had
no row for the new level. The run with ``--record`` wrote them and ended
``SIGNOFF PASS xbar_tile_si: 28 passed``, and the run with ``--release``
ended ``SIGNOFF PASS xbar_tile_si: 29 passed``, with ``record`` compared.
Against release 2.1's tile, the cell area rose from 1,380.14 to 1,380.26
um2 and the wire length from 49,928 to 49,930 um. Hold (1.943 against 1.944
ps) and power (3.76644 against 3.76643 mW) moved in the last digit, and the
other figures are the same. The goals came out as follows:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 40 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... setup_slack_ns=0.12249 hold_slack_ns=0.001943 ...
   cells_added 2 (at most 4), cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 4 (at most 156)

The worst hold at FF, +1.94 ps, is at the same scan hop as in release
2.1's tile (``g_slot[0].g_beat[5].beat[26]``), which the plane's check
judged at +0.42 ps.
The equivalence proof of the routed netlist against the tile's RTL
(``make equiv-tile-si``) passed. ``make test-tile-si-fails`` showed the
abstract comparison failing on a pin moved by one track, and the hop
judgement failing on a gain of 1 ps and on a slack that it can't read.

Not run
-------

- The plane's crosstalk check with the new tile in place, so the judged
  slacks after the ECO are estimates.
- The plane's own builds and checks on the new views.
- The tile's own measurements (clock budget, Vt mix) and its reset and scan
  shift checks on the ECO's layout.

The same judged table shows four more tile-internal scan hops failing in all
eight tiles, which are not in the change list: ``u_capture.captured_data``
bits 359 (-1.06 ps), 194 (-0.23 ps), 171 (-0.20 ps) and 292 (-0.08 ps in
func, -0.03 ps in shift). Two cells of the tile's share of four are left,
so a delay cell at each of them would exceed it.

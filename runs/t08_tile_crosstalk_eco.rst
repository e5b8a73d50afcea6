T8: crosstalk ECO of the routed tile
====================================

The crosstalk check of release 2.2's plane (``make crosstalk-eco``, run X2)
times the routed plane flat with the router's crosstalk terms. Inside every
one of the eight tiles, six scan hops then miss hold at FF, in func and in
shift mode. All are plain QN-to-SI connections between two of the tile's own
flops, with no cell between them. The flow gives such hops a hold margin of
2.5 ps, derived from sign-off's extraction without crosstalk, and the
crosstalk terms take 2.3 to 2.8 ps off them.

.. list-table:: The six hops in the plane's crosstalk check (func, FF, every tile)
   :header-rows: 1

   * - capturing pin
     - judged
   * - ``u_capture.captured_data[359]$_DFF_P_/SI``
     - -1.06 ps
   * - ``g_buffer[0].u_storage.g_slot[1].g_beat[4].beat[28]$_DFF_P_/SI``
     - -0.40 ps (flat +1.94, delta -2.34)
   * - ``g_buffer[0].u_storage.g_slot[1].g_beat[0].beat[19]$_DFF_P_/SI``
     - -0.30 ps (flat +2.50, delta -2.80)
   * - ``u_capture.captured_data[194]$_DFF_P_/SI``
     - -0.23 ps
   * - ``u_capture.captured_data[171]$_DFF_P_/SI``
     - -0.20 ps
   * - ``u_capture.captured_data[292]$_DFF_P_/SI``
     - -0.08 ps (func), -0.03 ps (shift)

A path inside the tile is mended inside the tile, so the ECO runs on release
2.1's routed tile, with its pins, outline, abstract and supply pins left as
they are. Each added cell counts eight times in the plane, and the tile's
share of the plane's headroom is six cells (48 in the plane).

The first change list named only the two ``g_beat`` hops, with goals of 4
cells and 156 nets, and its runs passed the sign-off with 2 cells added and
4 nets routed again. The plane's change list (eco/si_change.json,
``tile_paths``) names all six, so the list and the goals (6 cells, 534
nets) were derived again before the run of record below.

The change
----------

``make tile-si`` builds the ECO in ``build/xbar_tile_si`` from the tile's
``6_1_finish.odb``. The six pins are named in the committed change list
and found by query. Each scan input gets an ``HB1xp67_ASAP7_75t_L`` of its
own, the smallest of the kit's delay cells, whose input takes the scan
input's place on the hop's net. Every fill cell was taken out, every start
cell was locked, and each delay cell was placed abutting its register, in
a gap that held only fill:

.. code-block:: text

Legalization moved no start cell, and the stage checks that none moved. The
changed nets lost their wires and were routed again incrementally, with no
violation. The router's check found nothing after fill. The abstract written
from the ECO equals release 2.1's, comment lines aside.

Timing
------

The tile's own timing is the router's, on the flow's extraction, with slow
and fast loaded and ``scan_en`` free, as the flow times it. The finish stage
judges each hop against a gain of at least 3 ps at FF and setup that stays
met:

.. code-block:: text

   PASS g_buffer[0].u_storage.g_slot[1].g_beat[4].beat[28]$_DFF_P_/SI: hold 15.60 ps at FF (start 2.61, gain +13.00, least 3.0), setup 830.9 ps at SS
   PASS g_buffer[0].u_storage.g_slot[1].g_beat[0].beat[19]$_DFF_P_/SI: hold 15.19 ps at FF (start 3.27, gain +11.91, least 3.0), setup 833.2 ps at SS
   PASS u_capture.captured_data[359]$_DFF_P_/SI: hold 13.93 ps at FF (start 2.89, gain +11.04, least 3.0), setup 840.5 ps at SS
   PASS u_capture.captured_data[194]$_DFF_P_/SI: hold 14.00 ps at FF (start 3.40, gain +10.60, least 3.0), setup 830.8 ps at SS
   PASS u_capture.captured_data[171]$_DFF_P_/SI: hold 14.83 ps at FF (start 3.80, gain +11.03, least 3.0), setup 826.1 ps at SS
   PASS u_capture.captured_data[292]$_DFF_P_/SI: hold 15.24 ps at FF (start 4.04, gain +11.20, least 3.0), setup 826.1 ps at SS
   PASS tile: worst hold 2.56 ps at FF (start 2.56), worst setup 87.9 ps at SS (start 87.9)

The same hops were also timed on sign-off's FF parasitics of each layout,
in the router with the fast corner alone and ``scan_en`` held at 0.

For the first two hops, from the first list's build:

.. list-table:: Hold at FF of the two ``g_beat`` hops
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

The plane's crosstalk check with the new tile in place judges every one of
them above 0 (run X3).

Sign-off
--------

With the six-hop list, ``signoff run signoff/xbar_tile_si.toml --record``
ended ``SIGNOFF PASS xbar_tile_si: 28 passed`` and rewrote the level's rows
of ``runs/signoff.csv``. Against release 2.1's tile, the cell area rose
from 1,380.14 to 1,380.49 um2 and the wire length from 49,928 to 49,933 um,
and the other figures are the same. The goals came out as follows:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 37 s
   PASS  goals        6 of 6 items passed, 0 s
   cells_added 6 (at most 6), cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 13 (at most 534)

The worst hold at FF, +1.94 ps, is at the same scan hop as in release
2.1's tile (``g_slot[0].g_beat[5].beat[26]``), which the plane's check
judged at +0.42 ps.
The equivalence proof of the routed netlist against the tile's RTL
(``make equiv-tile-si``) passed. ``make test-tile-si-fails`` showed the
abstract comparison failing on a pin moved by one track, and the hop
judgement failing on a gain of 1 ps and on a slack that it can't read.

Not run
-------

- The tile's own measurements (clock budget, Vt mix) and its reset and scan
  shift checks on the ECO's layout.
- The release run signs the level off again (run R8).

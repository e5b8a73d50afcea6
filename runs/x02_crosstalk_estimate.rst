X2: crosstalk estimate on release 2.2's routed plane
====================================================

Run X2 is the first run of the crosstalk check (``make crosstalk-eco``) on
release 2.2's plane as released: the build of run R7 (commit eb9c0df), with
its sign-off folders of the tile and of ``xbar_plane_eco`` in place, and the
check's scripts of commit 76d0395. Nothing in the layout was changed. The
check read the sign-off's extraction of each level at SS, TT and FF, both
modes, and took 3 minutes on 12 threads.

How it times
------------

The plane is timed flat, with each tile copy's netlist and wires in place,
in the router's own timer with its crosstalk terms: a net's neighbours whose
timing windows meet its edge slow a late edge and hasten an early one, by the
coupling in the extraction. Every other factor of the router's sign-off
model is held neutral and its fitted terms are left out, so that with the
terms off it times as plain static timing does. ``pclk`` is timed a second
time half a core period later, and each endpoint takes the larger of the two
deltas, since ``pclk`` runs from its own source.

The flat check (``checks/hierarchy_timing.tcl``) ran on the same extraction
in the open timer, and wrote its constraints as it read them, with the
reference pins that it chose for the port budgets. The router's runs read
that file. The flat check was then run again in the router's timer, and the
run with the terms off was compared with it on the 1,000 worst setup and
1,000 worst hold endpoints of each corner and mode. Each endpoint is judged
at the lowest of its flat slack in either timer, its sign-off slack where
the sign-off's reports list it, and its slack with the terms off, plus its
delta.

Validation
----------

With the terms off the check gave the router's flat slack on every compared
endpoint (largest difference 0.00 ps, limit 0.5 ps, in all twelve sets).
This shows that the neutral factors leave nothing but the crosstalk terms
between the two runs. It does not show that the router's timer agrees with
the open one, and it does not:

.. list-table:: Open timer against the router's timer, terms off
   :header-rows: 1
   :widths: 22 39 39

   * - set
     - setup: endpoints over 0.5 ps apart, largest
     - hold: endpoints over 0.5 ps apart, largest
   * - func SS
     - 287 of 1,000, +52.2 ps (``tx_soc[1]``)
     - 0 of 1,000, -0.07 ps
   * - func TT
     - 597 of 1,000, +40.8 ps (``tx_soc[2]``)
     - 0 of 1,000, +0.06 ps
   * - func FF
     - 538 of 1,000, +35.5 ps (``tx_valid[5]``)
     - 0 of 1,000, +0.13 ps
   * - shift SS, TT, FF
     - 117 to 129 of 1,000, +31.3 to +52.3 ps (``scan_out``, ``tx_soc``)
     - 0 to 1 of 1,000, +0.76 ps at most

The open timer reads output ports up to 52 ps better than the router's: with
an output budget on a reference pin, it takes that pin's late arrival for the
required time, and the router the early one. Register endpoints differ by
up to 4 ps where nets of 10 fF or more are reduced differently. The judged
slack takes the lower timer.

Judged slack
------------

.. list-table:: Judged slack on release 2.2 (ps; judged setup counts at SS only)
   :header-rows: 1
   :widths: 16 28 28 28

   * - mode
     - setup at SS
     - hold at SS, TT, FF
     - endpoints below 0 (setup SS; hold SS, TT, FF)
   * - func
     - -505.6 (delta -534.8)
     - -29.8, -29.4, -32.4
     - 1,550; 11, 17, 309
   * - shift
     - -13.6 (delta -414.0)
     - -26.7, -26.0, -27.2
     - 1; 9, 15, 159

Skew and insertion with the terms on passed at every corner: skew 43.0 ps
at SS (limit 100), insertion to the port registers 345.7 ps at SS (limit
350), any register 360.8 ps. No clock net of either level took a delta: the
register clock pins' arrivals are the same with the terms on and off.

.. list-table:: Worst judged endpoints by class, func mode (setup at SS, hold at FF)
   :header-rows: 1
   :widths: 34 16 16 34

   * - class
     - judged (ps)
     - delta (ps)
     - endpoint
   * - setup, spine into a tile's capture register
     - -505.6
     - -534.8
     - ``g_tile[7]`` ``captured_data[131]``
   * - setup, scan hop into a tile
     - -352.2
     - -439.3
     - ``g_tile[7]`` ``captured_data[40]/SI``
   * - setup, ingress
     - -320.8
     - -387.0
     - ``g_input[0].u_ingress.owed[3]``
   * - setup, ``scan_out`` ports
     - -280.1
     - -370.2
     - ``scan_out[20]``
   * - setup, credit units
     - -207.4
     - -285.6
     - ``g_group[1].u_credit_unit.count[1]``
   * - setup, core registers
     - -201.2
     - -398.6
     - ``sticky_errors[8]``
   * - setup, ``tx_*`` and ``rx_credit`` ports
     - -133.3 to -28.3
     - -235.7 to -157.5
     - ``tx_data[438]``, ``rx_credit[1]``
   * - hold, ingress registers from the ``rx_*`` ports
     - -32.4
     - -33.6
     - ``g_input[0].u_ingress.beat_dest[2]``
   * - hold, SRAM write pins
     - -27.2
     - -29.7
     - ``g_input[6]`` ``waddr_in[2]``
   * - hold, top scan hop into a tile
     - -16.3
     - -21.3
     - ``g_tile[0]`` ``captured_data[342]/SI``
   * - hold, core register scan hops
     - -13.4
     - -38.0
     - ``u_core_regs.sent[133]/SI``
   * - hold, scan hops inside every tile
     - -1.1 to -0.1
     - -2.8 to -0.3
     - six hops, the same in all eight copies

The largest stage deltas by net class, on the worst 1,000 paths of each
kind and on the worst path through each tile's credit and scan pins: spine
146.1 ps later and 18.7 ps earlier, credit 44.2 and 26.9, scan 93.8 and
53.3, tile-internal 84.4 and 24.3, other 212.5 and 60.0, and clock none.

Cause
-----

The spine's late edges are slow (120 to 175 ps at SS on the INVx1 stages of
a 600 um run), more than half of each stage's load is coupling, and all 552
bits switch in the same window from the same clock edge. At a factor of 2
on coupling whose windows meet, each such stage takes 30 to 100 ps more.
The rough case of the plan (80 ps) assumed half of the path scaled with the
wire; here almost all of it does.

Noise cures and what the check cannot see
-----------------------------------------

The router's noise cures, tried on the top with the tiles' timing models and
taken back (the cell count after the trial equals the count before), would
buffer 9,891 nets with 13,944 cells: 4,829 spine, 89 scan and 4,973 other,
no credit or clock net. That is three times the placed-cell headroom of
4,754.

The coupling between a top wire over a tile and the tile's own wires is in
neither level's extraction. In release 2.2, 56 spine nets (4,750.7 um) and
16 other nets (514.5 um) run on M7 over the tile column (track count below).

Tracks in the channel
---------------------

``make channel-tracks`` counted the tracks at each 2 um of height between
the ingress strip's east edge (x = 20.0 um, the region boxes of the counter
and register block) and the tile column (x = 64.9 um). The channel is
44.9 um wide, not the plan's 26 um, and the spine runs on M3 as well as on
M5 and M7.

.. list-table:: Tracks per 2 um bin of the channel (minimum / median / maximum)
   :header-rows: 1
   :widths: 16 28 28 28

   * - taken by
     - M3 (36 nm, 1,248)
     - M5 (48 nm, 936)
     - M7 (64 nm, 702)
   * - power
     - 47 / 47 / 47
     - 37 / 40 / 40
     - 67 / 139 / 139
   * - spine
     - 0 / 307 / 348
     - 0 / 197 / 229
     - 0 / 134 / 167
   * - other and clock
     - 39 / 190 / 715
     - 47 / 247 / 489
     - 13 / 159 / 312
   * - free
     - 179 / 708.5 / 1,162
     - 295 / 448 / 848
     - 181 / 253 / 621

The fewest free tracks are at y = 572 to 574 um (row 5) on M3 and M7 and at
y = 628 to 630 um (row 6) on M5. Segments for the spacing rule were chosen
from this count (run X3).

Not run or not seen
-------------------

- Crosstalk inside a tile is seen only where the tile's own extraction holds
  the coupling, and a tile wire's coupling to a top wire above it not at all.
- Glitch noise on quiet nets is not analysed.
- The check's stage deltas cover the traced paths only. A class with no
  stage on them reports none.

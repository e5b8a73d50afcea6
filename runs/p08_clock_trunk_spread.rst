P8: scan budgets at 4.5 ns, clock trunk pairs spread
====================================================

Both changes were made on the uncommitted work tree over commit a783c64,
with four inputs per buffer and the new tile floorplan rule in place, and
built in one build folder with 4 layout threads. We first rebuilt the tile
and then the plane with the new scan constraints and the trunk script of
R4, as the baseline. The constraints do not reach the layout, which the
flow times in ``func`` mode only: the rebuilt DEFs of both levels equal
those built before the change. The plane was then rebuilt from its clock
tree stage with the new trunk script. Every figure below comes from these
two plane layouts on the same tile.

Scan budgets
------------

The shift constraints timed the scan ports at 2.0 ns each way, where the
interface specification gives 4.5 ns. Both levels now use 4.5 ns at the
plane's ports, ``scan_in[32]`` and ``scan_out[32]`` on ``pclk`` and the
rest on ``clk``, and the sign-off configurations hold the constraints to
it.

The tile sees its scan inputs after the top's wiring, so its own budget
is larger than the plane's. We read the hops in flat timing of the
baseline with the port budget at 2.0 ns and counted each arrival from the
mean clock arrival at that tile's registers:

.. list-table:: Top's scan hops, flat timing of the baseline
   :header-rows: 1
   :widths: 46 18 36

   * - hop
     - figure
     - tile budget in ``shift``
   * - south pin to a tile's ``scan_in``, latest (tile 7, SS)
     - 582 ps
     - 4.5 + 0.58 ns, with margin 5.2 ns
   * - south pin to a tile's ``scan_in``, earliest (tile 0, FF)
     - 52 ps
     - minimum 40 ps (was 60)
   * - ``scan_en`` tree to a tile pin, latest (tile 7, SS)
     - 1.61 ns
     - 4.5 + 1.61 ns, with margin 6.5 ns
   * - tile ``scan_out`` to the first top flop, setup included
     - at most 228 ps
     - 5.2 ns kept, which also covers a chain run straight to a south pin

On the final plane the same reading gives 5.07 ns at most on ``scan_in``
(against 5.2), 6.10 ns on ``scan_en`` (against 6.5) and 86 ps at least at
SS. The tile's ``func`` budget of 600 ps on ``scan_in`` is not met by the
same hops, since 200 ps at the plane and 582 ps of wiring make 782 ps. We
did not change it here.

``signoff run --only timing`` passed at both levels:

.. list-table:: Scan ports in ``shift`` mode
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - SS
     - FF
   * - tile, ``scan_in`` setup / ``scan_out`` setup (sign-off)
     - +4.66 / +4.57 ns
     - +4.72 / +4.66 ns
   * - tile, hold from ``scan_in`` (sign-off)
     - +15.5 ps
     - at least +7.3 ps (another path is the worst)
   * - plane, ``clk`` chains in / out, setup (flat)
     - +4.80 / +4.90 ns
     - +5.04 / +5.14 ns
   * - plane, chain 32 in / out, setup (flat)
     - +4.57 / +4.37 ns
     - +4.99 / +4.89 ns
   * - plane, least hold at a scan port (flat)
     - +66.9 ps
     - +21.9 ps (``scan_in[0]`` into tile 0)

The sign-off's own plane report gives +4.81 ns on ``scan_in[19]`` at SS,
within 10 ps of the flat figure. The flat figures use the flow's
extraction. The interface specification and the integration notes agree
with the constraints, and both now give the tile's budgets or the read
figures.

Clock trunk
-----------

The trunk script placed the two arm buffers of each branch point (400,
200 and 600 um) at the point itself, and each leaf beside its tap, so the
legalizer stacked each pair in neighbouring rows. At the root both
BUFx24 shared one VDD rail at y 399.87 um. The baseline's own maps read
6.53 mV at that pair, against about 2 mV a few um away, and the sign-off's
worst VDD point was ``rebuffer29406`` beside the pair at 600 um:

.. code-block:: text

   drop/VDD 0.91543 % (at most 1.6), 6.41 mV at rebuffer29406 (59.535, 599.67)

Each trunk buffer now takes its own row that a VDD M6 strap crosses in the
trunk's column, placed FIRM next to the row's end cap. The two of a pair
stand at least one strap pitch (5.4 um) apart, the leaf nearest its tiles
and the tap on the other side. The first version spread each pair evenly
about its branch point. Its tile pins read 199.7 to 204.7 ps, up to 11 ps
later than the baseline. The stage arrivals showed why: the clk port's net
forked on M4 and M5 (+3.5 ps at the root buffers, from a BUFx4 driver) and
the 200 um net of the lower half jogged between tracks (+4.6 ps). Two
changes won back part of it. Pairs below the root now take the two strap
rows on the side of their feeding net, so that net gets no longer. The
port's net takes the trunk's spacing rule and layers, which moved its fork
onto M7. A trunk at twice the width, tried as in P3, read 217.5 ps and was
dropped: the trunk's nets are limited by their capacitance.

.. list-table:: Trunk arrivals at SS, flow extraction (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - pin
     - baseline
     - even spread
     - final
   * - root buffers, input
     - 23.3
     - 26.6
     - 25.9
   * - lower first branch, input
     - 97.2
     - 106.1
     - 104.1
   * - upper first branch, input
     - 99.2
     - 104.7
     - 102.5
   * - tile ``clk`` pins
     - 192.0 to 197.8
     - 199.7 to 204.7
     - 195.9 to 204.3

Results
-------

.. list-table:: Baseline against final
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - baseline
     - final
     - limit
   * - clock trunk, worst VDD, sign-off
     - 6.35 mV
     - 4.84 mV
     -
   * - clock trunk, worst VDD, own maps
     - 6.53 mV
     - 5.24 mV
     -
   * - plane VDD, sign-off
     - 0.915% (trunk at 600 um)
     - 0.972% (channel, y 185 um)
     - 1.6%
   * - plane VDD, own maps
     - 1.070% (channel, y 180 um)
     - 1.200% (channel, y 185 um)
     - 1.6%
   * - plane VSS, sign-off / own maps
     - 1.220% / 1.116%
     - 1.218% / 1.114%
     - 1.6%
   * - sign-off setup / hold, func (SS / FF)
     - +71.3 / +12.8 ps
     - +58.4 / +10.8 ps
     - 0
   * - sign-off setup / hold, shift (SS / FF)
     - +484.3 / +12.8 ps
     - +421.9 / +10.8 ps
     - 0
   * - sign-off mean clk arrival, SS / FF
     - 311.4 / 227.1 ps
     - 311.7 / 226.9 ps
     -
   * - sign-off clock skew / port skew at SS
     - 31.4 / 15.6 ps
     - 25.9 / 12.2 ps
     - / 50 ps
   * - flat func: setup SS / hold SS, TT, FF
     - +57.3 / +23.7, +13.7, +7.8 ps
     - +50.5 / +23.7, +13.7, +4.4 ps
     - 0
   * - flat shift: setup SS / hold SS, TT, FF
     - +476.3 / +33.5, +20.1, +11.5 ps
     - +412.7 / +33.5, +20.1, +7.2 ps
     - 0
   * - flat insertion to port registers, SS
     - 336.3 ps
     - 338.2 ps
     - 350 ps
   * - flat insertion to any register, SS / FF
     - 352.1 / 254.0 ps
     - 352.9 / 252.9 ps
     - 600 ps
   * - flat skew, func SS / FF
     - 51.9 / 40.2 ps
     - 39.7 / 32.8 ps
     - 100 ps
   * - flat skew, shift SS / FF
     - 51.9 / 40.2 ps
     - 39.7 / 29.0 ps
     - 100 ps
   * - tile ``clk`` pins, flow's report at SS
     - 192.0 to 197.8 ps
     - 195.9 to 204.2 ps
     - 200 ps
   * - virus / sustained power, ratio
     - 72.09 / 48.46 mW, 1.487
     - 71.70 / 47.98 mW, 1.494
     - 1.0

Every sign-off group that ran passed (``--only timing`` and ``--only ir``
at the plane, ``--only timing`` at the tile), and so did ``make
hierarchy-plane``. The trunk's own worst drop fell by a fifth in the own
maps and by a quarter in the sign-off, and its worst point is still the
pair at 600 um.

The plane's worst VDD point moved to the repair buffers of the spine in
the channel at y 180 to 190 um, with 285 um next. It was already the own
maps' worst point in the baseline, and it rose from 7.49 to 8.40 mV there.
It lies between VDD M8 straps at 179.2 and 208.5 um, the widest gap in that
rail's mesh, and its repair buffers were placed anew in the final layout
(94 cells at 0.42 mW in the worst square, against 93 at 0.35 mW). Nothing
in the trunk script moves them. So the sign-off's VDD figure rose from
0.915% to 0.972%.

Open
----

- The tile pins of tiles 0 and 1 read 204.3 and 203.3 ps in the flow's
  report, against their 200 ps share. The baseline already stood at
  197.8 ps. The excess is the port's fork and the jogs of the lower first
  branch's 200 um net. Flat timing still gives the port registers 338.2 ps
  of their 350 ps.
- Flat hold at FF fell from +7.8 to +4.4 ps (func) on ``rx_data[511]`` into
  the ingress register of input 7, and from +11.5 to +7.2 ps (shift). Both
  still pass.
- The channel's repair buffers between the VDD M8 straps are now the
  plane's worst VDD point, and the grid was not changed.
- The tile's ``func`` scan budget and the specification's section on spine
  and credit budgets (2 ns in ``shift``) do not yet follow these figures.

Not run: the whole sign-off of either level (the record check compares
against the two-input build of R4), drc, lvs and the benches. The figures
of the run before R4 were not compared.

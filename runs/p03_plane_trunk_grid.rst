P3: plane clock trunk and power grid
====================================

P2 left the plane with static drop at the SRAM rows over its 1.6% share,
flat hold at FF 9.4 ps short, and clock insertion to the port registers
376.8 ps against 350 ps. This run rebuilt the plane on the tile of T6 with a
new power grid and clock trunk, and with larger repair margins.

Power grid
----------

The sign-off's IR report put the worst drop at the centre of the SRAMs, which
draw 7.6 mW each, not the 2 mW of the plan. (Correction, from the power
report's SRAM rows: the model's Liberty gives 5.6 mW, and the sign-off adds
the limits' 2 mW estimate per instance on top, which makes the 7.6 mW.) We
estimated static drop with the analysis that the sign-off uses, its
per-layer resistances and feed points, the SRAMs at 7.63 mW and the 45 mW of
standard cells spread evenly. On the layout of the last whole run this gave
VDD 2.14% where the sign-off reported 2.13%. Zeroing one layer group's
resistance at a time showed where the drop lay:

.. list-table:: VSS drop of the first candidate with one group at no resistance
   :header-rows: 1

   * - layers at no resistance
     - worst VSS drop
   * - none
     - 19.5 mV
   * - M5, M6 and their vias
     - 5.4 mV
   * - M8
     - 10.4 mV
   * - M7 and V6
     - 11.3 mV

VSS was worse than VDD because the SRAMs lie under the VDD bump column and
30 um from the VSS one, and the VSS straps on M8 missed the upper half of
each SRAM. The new grid gives VSS three more M8 and M9 straps per bump pitch
(five over each SRAM row) and VDD one, and covers each SRAM with M5 straps
0.312 um wide at 1.08 um and M6 straps 0.416 um wide at 1.35 um. pdngen
dropped straps that came within 1.8 um of the other rail's, and 2.0 um wide
M8 straps lost half their number, so those were not kept. Wider M7 straps
(0.864 um) helped the estimate but broke the deck's 0.64 um width rule
(M7.W.2) in the whole run below, so M7 stays at 0.544 um.

.. list-table:: Estimated drop at the virus load, before the tiles' power was counted
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - P2, as committed
     - 2.83% (sign-off)
     - 3.74% (sign-off)
   * - three mesh straps a rail, M7 at 5.4 um
     - 1.42%
     - 2.79%
   * - balanced M8 and M9 straps, dense M5 over the SRAMs
     - 0.69%
     - 1.81%
   * - more VSS straps, wider M7, dense M5 and M6 over the SRAMs
     - 0.80%
     - 1.46%

Once the tile was signed off (T6), the sign-off counted each tile at its own
4.215 mW on the top's grid, and the plane's load rose from 106 to 141 mW. The
whole run of the layout with wider M7 then gave:

.. code-block:: text

   FAIL  drc   rule/M7.W.2: 36 of 'Max. horizontal width of M7 : 640nm' ...
   OPEN  ir    drop/VDD: 1.7379 % (at most 1.6), 12.2 mV at clock_trunk_1 (44.874, 200.07)
               drop/VSS: 1.6903 % (at most 1.6), 11.8 mV at clkbuf_g_input_2__u_sram_u_macro (13.068, 264.06)

With the sign-off's own per-instance power the estimate reproduced both
figures to 0.1 mV. The worst VDD now lies at the ends of the channel rows
beside the tiles, between the VDD M8 straps, and the worst VSS at the rows
just east of each SRAM's upper corner, which lie in the VDD bump band. The
following were tried on complete layouts and not kept:

.. list-table:: Layouts tried after the tiles' power was counted (estimates)
   :header-rows: 1

   * - change
     - VDD
     - VSS
     - why not kept
   * - M7 at 0.544 um (kept, deck-legal)
     - 1.34%
     - 1.86%
     - VSS over 1.6%
   * - M7 at 2.7 or 3.6 um pitch
     - not run
     - not run
     - detailed routing left 50 and 217 faults
   * - uniform mesh, five straps a rail 5 um apart
     - 1.41%
     - 2.19%
     - VSS worse
   * - core M6 straps 0.416 um wide
     - 1.67%
     - 1.86%
     - no gain, tile pins at 219.5 ps
   * - SRAMs 8 and 12 um lower in their rows
     - 1.99% and 1.83%
     - 2.14% and 2.00%
     - worse

Clock trunk
-----------

The tree builder had given the tile pins three buffers 150 to 300 um apart.
Their routes strayed round the crowded spine channel and ran beside the
spine wires, which made up 25 to 50% of their capacitance, so the tile pins
came out 35 to 55 ps later than planned and up to 53 ps apart. The top
registers, balanced against that trunk through the tile's model, came out
just as late. The trunk is now a balanced binary tree of BUFx24 SLVT buffers
2 um west of the tile pins, one leaf per pair of tiles, routed on M6 and M7
with three times the spacing and a bound of 1.1 times its pins' span. A tap
beside each leaf feeds the top's register trees, which the tree builder
grows under the taps.

.. list-table:: Flow report after routing, SS
   :header-rows: 1

   * - figure
     - before
     - after
   * - tile ``clk`` pins
     - 183.4 to 236.0 ps
     - 181.6 to 186.7 ps (limit 200)
   * - port registers
     - 346.1 to 370.1 ps
     - 297.8 to 339.0 ps (limit 350)
   * - SRAM clock pins
     - 361.4 to 380.8 ps
     - 316.6 to 333.3 ps

The figures above are from the layout with 0.864 um M7 straps. The estimate
right after the tree reads the trunk about 20 ps slower than extraction after
routing does, so the flow's report at that stage fails its tile-pin line. The
trunk's routed delay moves with everything around it: on the kept layout
(M7 at 0.544 um) the same flow gave tile pins up to 200.9 ps and port
registers up to 350.0 ps, and the layouts of the table above ranged from
200.9 to 235.0 ps at the tile pins. A wider rule for the trunk (twice the
width) and repeaters every 110 um instead of 220 um were tried on the kept
grid and gave 235.0 and 222.8 ps, so neither was kept.

Flat timing across the hierarchy
--------------------------------

``make hierarchy-plane`` on the layout with 0.864 um M7 passed every line in both modes at
SS, TT and FF: setup +24.7 ps at SS, hold +7.5 ps at FF (func) and +10.4 ps
(shift), insertion to port registers 339.1 ps, tile pins 182.3 to 187.4 ps,
skew across the hierarchy 44.7 ps at SS. The raised routed hold margin
(15 ps) covers the input-port hold that failed flat in P2.

Sign-off slack
--------------

``signoff run --only slack,electrical,routing`` on the layout with 0.864 um M7
passed with
setup +29.6 ps at SS, hold +12.7 ps at FF, and 1,204,800 um of wire.

Whole sign-off of this layout
-----------------------------

The whole run of the layout with 0.864 um M7 ended ``SIGNOFF FAIL
xbar_plane: 26 passed; failed: mutants, drc; open: ir``. The mutants were
caught at 25 of 30 in the draw 'all' (the bench changed during the run), the
deck found the M7 width fault above, and IR gave 1.74% and 1.69%. The levels
check passed on the tile's run of T6.

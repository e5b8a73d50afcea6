X3: the crosstalk ECO on release 2.2's routed plane
===================================================

The ECO's stages ran in the build folder on release 2.2's plane as make
rebuilt it (run R7's build, unchanged), on 8 threads, with the tile's
crosstalk ECO (run T8) in place from the cell stage on. Each step was judged
by the crosstalk check on the step's own extraction (``make
crosstalk-si-stage``), with no sign-off slack to take, and the final layout
by the check on the sign-off's extraction. The change list and goals
(eco/si_change.json) were derived from run X2 before the first run, and
derived again once, before the second wire run.

Wires
-----

.. list-table:: Wire runs, judged at SS in func mode on the stage's extraction
   :header-rows: 1
   :widths: 26 20 18 18 18

   * - run
     - routing
     - flow setup (ps)
     - judged setup (ps)
     - setup endpoints below 0
   * - start (release 2.2, run X2)
     - 
     - +23.7
     - -505.6
     - 1,550
   * - 1: spacing rule on every layer, 3,735 nets
     - 72,819 violations after the first pass; stopped
     - not reached
     - not reached
     - not reached
   * - 2: spacing rule on M3, M5 and M7, 1,212 nets
     - 1,280 nets, 0 violations
     - -48.6
     - -649.8
     - 1,459
   * - 3: upper layers M4 to M7, 1,212 nets
     - 1,280 nets, 0 violations
     - -81.8
     - -747.9
     - 1,377
   * - 4: only the 72 nets off M7 over the tiles (kept)
     - 72 nets, 0 violations
     - +23.1
     - -503.4
     - 1,509

Run 1 followed the first change list. Its global route left an overflow of
394,022, and the detailed route 72,819 violations with 39,007 nets meeting,
because the rule also took two tracks on the horizontal layers at every pin
escape and jog, which the track count did not allow for. The list was then
derived again with the rule on the channel's vertical layers alone and on
the 1,212 nets whose stage slows by 60 ps or more, each bin keeping half of
its free tracks; its goals were lower in every figure.

Runs 2 and 3 routed cleanly but lengthened the respaced nets. On the worst
path of run 2, input 7's ``sp_data[57]`` into tile 0, the stage nets grew
from 9.4 to 16.6 fF (``net9735``) and from 5.1 to 6.8 fF (``_02938_``), so
the late edges got slower and the coupling that remained cost more. Neither
fix is taken. The released wire stage takes the 72 nets off M7 over the
tiles, at no cost to timing.

Cells and pads
--------------

The cell stage made 2,758 of the 3,067 listed drivers one size larger; the
other 309 had no larger size of their kind. It placed 266 delay cells at the
261 hold pins. Legalization with every other cell locked moved 62 of these
over 12 rows, by up to 17.2 um, where no place was free nearer. 4,152 nets
were routed again, with no violation.

.. list-table:: Cell and pad runs, judged on the stage's extraction (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - setup at SS, func
     - hold at FF, func
     - hold endpoints below 0
   * - start (run X2)
     - -505.6
     - -32.4
     - 309
   * - after the wires
     - -503.4
     - -30.8
     - 195
   * - cells, with release 2.1's tile
     - -490.0
     - -6.0
     - 51 (48 inside the tiles)
   * - cells, with the tile's ECO
     - -490.0
     - -5.7
     - 2
   * - first pads, 2 pins
     - -490.0
     - +0.1
     - 0

Hold took three attempts on the sign-off's extraction:

#. The first pads (2 pins) left 13 hold endpoints at FF below 0, down to
   -2.0 ps, on capture registers of input 2's ``rx_data`` bits and on SRAM
   address pins. The sign-off's extraction read their early edges 2 to
   3.8 ps lower than the layout stages' own.
#. The pads then kept 3 ps on those classes (42 pins). 11 endpoints judged
   below 0, at -0.7 ps at most: ``write_data`` bits of inputs 2, 3, 5 and 7
   whose flat hold was 11 to 18 ps, with deltas of -12 to -18 ps once their
   neighbours' delay cells moved their windows onto them. The stages' own
   extraction saw none of them within the margin.
#. A second round of pads took its estimate from an extraction with the
   platform's via resistances on the cut layers. It named 3 pins of input 2
   (judged -0.7 ps there), and left the judged figures as they were. On the
   sign-off's extraction 9 endpoints stay below 0, at -0.7 ps at most.

The layout stages' extractor and the sign-off's are different programs, and
no setting of the stages' own reproduces the sign-off's reading of these
nets. The miss stays listed with its best figure.

Final layout
------------

The ECO made 2,758 drivers larger and added 311 delay cells (266 at the cell
stage, 42 and 3 in the two rounds of pads). The top has 37,485 placed cells
(release 2.2: 37,174). The sign-off's timing (``--only
parasitics,slack,electrical``) gave setup +0.12 ps at SS and hold +5.5 ps;
the worst setup path is the func-mode scan hop from ``scan_in[31]`` into
tile 7, whose stage nets gained 2 to 4 fF of coupling to respaced and
rerouted neighbours in the cell stage, none of its own cells changed.

.. list-table:: Crosstalk check on the final layout, the sign-off's extraction (ps)
   :header-rows: 1
   :widths: 16 28 28 28

   * - mode
     - judged setup at SS
     - judged hold at SS, TT, FF
     - endpoints below 0 (setup SS; hold FF)
   * - func
     - -502.9 (delta -507.5)
     - +13.0, +5.3, -0.7
     - 1,387; 9
   * - shift
     - -11.8
     - +13.0, +5.3, +0.1
     - 1; 0

Skew with crosstalk is 43.7 ps (limit 100) and insertion to the port
registers 348.4 ps (limit 350), at SS. The release run's figures are in run
R8.

Setup with crosstalk
--------------------

Three different fixes were tried for setup: the spacing rule, the upper
layers, and larger drivers. The first two lost more than they gained, and
the third gained 15.6 ps on the worst endpoint and took 209 endpoints above
0. Judged setup at SS stays about 0.5 ns short in func mode. The cause is
in the spine's structure: its stages are INVx1 and INVx2 repeaters with
slow late edges (120 to 175 ps at SS), more than half of every stage's load
is coupling to other spine bits that switch in the same window, and the
factor of 2 on that coupling adds 30 to 100 ps a stage over seven or eight
stages. A fix at that cause is a spine with shielding or interleaved
quiet wires, or twice the repeaters with sharper edges, which the frozen
floorplan and the placed-cell headroom (the router's own noise cures would
add 13,944 cells, run X2) do not allow in an ECO. The miss stays listed.

Not run
-------

- A third round of pads, and the check of a layout with the spacing rule on
  fewer nets than 1,212.
- Glitch noise on quiet nets.

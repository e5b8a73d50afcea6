Glasswort-XBAR integration notes
================================

Glasswort-XBAR (``xbar_plane``) is one switch plane of the fabric element, and
the chip places four identical copies. Each plane is a hard block with eight
input ports and eight output ports of 64-bit beats at 1.0 GHz, an APB4 port at
100 MHz and 33 scan chains. Inside it the eight crosspoint tiles sit in one
column, one per output, and the ingress logic with its eight SRAMs runs along
the west side.

The block is 100 x 800 um in run R6. That is eight tile pitches of 100 um in
height and two 50 um bump pitches in width, so it lands on the chip's bump
grid in both directions.

These notes describe release 2.3, whose tiles share each buffer among four
inputs (``INPUTS_PER_BUFFER`` = 4). Release 2.3 is release 2.2's routed plane
with a crosstalk ECO in the top and in the tile (see Crosstalk), and release
2.2 is release 2.1's routed plane with a functional change in the top (see
Output disables and ID). The ports, pins and outline of both are release
2.1's, and their sign-offs hold them to the layout of the release before. Figures marked run
R6 were measured on release 2.1's plane. Release 2.1 has the ports, pins,
outline and scan chains of release 2.0 and differs from it in the layout
inside. Release 1.0's configuration, with two inputs per buffer, a
46.17 x 96 um tile and a 4-bit ``xp_credit``, is built by ``make
INPUTS_PER_BUFFER=2`` and was handed off as release 1.0. The plane has the
same outline and ports in both configurations, but the pin positions, the
timing and the scan chains differ.

These notes cover what the chip needs to place and connect the block. The
ports, registers and reset behaviour are specified in the interface
specification, and the structure and budgets behind them in the
specification.

Outline and pins
----------------

The abstract of run R6 has its origin at the lower left corner of the block
and blocks M1 to M9 over the whole outline, so the chip routes nothing across
the block. Signals use layers up to M7 inside it, and M8 and M9 carry the
supplies alone. Row *i* below is the band from 100 *i* to 100 *i* + 100 um in
y, which holds input *i*'s SRAM and ingress logic and tile *i*.

.. list-table:: ``xbar_plane`` signal pins, run R6
   :header-rows: 1
   :widths: 10 8 8 8 8 8 50

   * - edge
     - pins
     - M4
     - M5
     - M6
     - M7
     - contents
   * - west
     - 562
     - 357
     -
     - 205
     -
     - ``rx_*`` and ``rx_credit`` of input *i* within row *i*, ``clk``,
       ``rst_n``
   * - east
     - 528
     - 422
     -
     - 106
     -
     - ``tx_*`` of output *o* within row *o*
   * - north
     - 90
     -
     - 51
     -
     - 39
     - APB4 with ``pclk`` and ``presetn``, x from 1.2 to 20.0 um
   * - south
     - 67
     -
     - 37
     -
     - 30
     - ``scan_en``, ``scan_in``, ``scan_out``, x from 1.2 to 60.2 um
   * - all
     - 1,247
     - 779
     - 88
     - 311
     - 69
     -

.. list-table:: Clock, reset and scan enable pins, run R6
   :header-rows: 1
   :widths: 18 14 12 56

   * - pin
     - edge
     - layer
     - centre
   * - ``clk``
     - west
     - M4
     - y 400.0 um, mid-height
   * - ``rst_n``
     - west
     - M4
     - y 356.3 um, in row 3
   * - ``pclk``
     - north
     - M7
     - x 12.9 um
   * - ``presetn``
     - north
     - M5
     - x 18.9 um
   * - ``scan_en``
     - south
     - M7
     - x 60.2 um

The tile (``xbar_tile``) is 29.052 x 90.5 um (3.12:1) in run R6 and is placed
eight times inside the plane, all R0, at x 64.948 um. Tile *t* sits in row
*t* from y 4.8 um upwards at the 100 um pitch, rounded to the cell rows, so
9.5 um of channel separates neighbouring tiles. Its views are handed off with
the plane's for timing across the hierarchy. It has 568 signal pins on the
west edge (332 on M4, 236 on M6), among them the 2-bit ``xp_credit``,
``clk`` on M4 at y 45.2 um and ``rst_n`` on M4 at y 17.3 um, and 66 on the
east edge (34 on M4, 32 on M6). Its supply pins are its M6 straps, 17 for
each rail, onto which the plane's M7 straps land.

Views
-----

``make handoff`` builds every view from a clean checkout and gathers them
under ``build/handoff/``, one folder for each level. ``xbar_plane`` and
``xbar_tile`` hold release 2.3's plane and tile, ``xbar_plane_2.2`` release
2.2's plane, and ``xbar_plane_2.1`` and ``xbar_tile_2.1`` release 2.1's plane
and the tile that releases 2.1 and 2.2 share. Every folder names its files
with ``xbar_plane`` or ``xbar_tile`` as ``LEVEL`` in the table below, and the
plane folders carry the same constraints. Release 2.3's tile has release
2.1's abstract, with six delay cells inside. Each folder holds a ``SHA256SUMS`` of its files, and
``build/handoff/COMMIT`` names the commit that the views were built from and
whether the checkout had local changes.

.. list-table:: Hand-off views of each level
   :header-rows: 1
   :widths: 12 30 58

   * - view
     - files
     - contents
   * - GDS
     - ``LEVEL.gds``
     - the routed level. The plane has the tiles merged in, and each SRAM is
       an empty cell of its own name, because the SRAM model has no layout.
   * - LEF
     - ``LEVEL.lef``
     - outline, signal pins, supply pins and obstructions
   * - Liberty
     - ``LEVEL.slow.lib``, ``LEVEL.typical.lib``, ``LEVEL.fast.lib``
     - port timing of the routed level at SS, TT and FF
   * - netlist
     - ``LEVEL.v``
     - Verilog with the scan chains stitched. The plane's holds the tiles as
       instances of ``xbar_tile``.
   * - SPEF
     - ``LEVEL.slow.spef``, ``LEVEL.typical.spef``, ``LEVEL.fast.spef``
     - parasitics of the routed level at each corner
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode

SRAM model
~~~~~~~~~~

The SRAM model (``fakeregfile_64x64``) comes with a typical Liberty only.
Sign-off reads it at SS and FF as well and derates the SRAM cells by 10%,
early and late, where every other cell gets 5%. SS and FF timing through the
SRAMs therefore rests on that derate and not on a characterized corner.

For power, the model's Liberty gives 5.6 mW per SRAM at the virus load, and
sign-off adds an estimated 2 mW per instance on top, so each SRAM is counted
at 7.6 mW. Every power and IR figure that includes the SRAMs is an estimate,
and this includes the plane's IR figures, since the SRAMs are its densest
loads.

Port timing
-----------

The budgets, the driver and the load of every port are given in the
interface specification, section Top ports:

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 14 46

   * - ports
     - clock
     - budget
   * - ``rx_valid``, ``rx_soc``, ``rx_dest``, ``rx_data``
     - ``clk``
     - 450 ps input delay
   * - ``rx_credit``, ``tx_valid``, ``tx_soc``, ``tx_data``
     - ``clk``
     - 500 ps output delay
   * - APB4 inputs
     - ``pclk``
     - 4.5 ns input delay
   * - APB4 outputs
     - ``pclk``
     - 4.5 ns output delay
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` (``scan_in[32]`` and ``scan_out[32]`` on ``pclk``)
     - 4.5 ns each way in shift mode, ``scan_en`` held at 0 in func mode;
       ``scan_en`` into the ``pclk`` chain within one shift period
   * - ``rst_n``, ``presetn``
     - none
     - untimed into their synchronizers

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
10 fF. Each ``rx_*`` input enters a register with no logic in front of it,
``tx_*`` come from the tiles' output registers through buffers only, and
``rx_credit`` comes from a register gated by the core reset.

The budgets count from the mean clock arrival at the plane's port registers,
not from the ``clk`` pin. For the chip's own timing from the pin, the flat
timing of run R6 across the hierarchy gives:

* Clock insertion to the port registers is at most 350 ps at SS. In run R6
  the latest port register, an ingress register of input 2, sees 334.4 ps.
  Every ``tx_*`` and ``rx_credit`` output therefore settles within 470 ps of
  the edge at the ``clk`` pin.
* The tiles' ``clk`` pins see 188.5 to 197.1 ps at SS against their 200 ps
  share. The share is a split inside the block and sets nothing for the
  chip.
* ``rx_*`` are captured by registers whose clock arrives at most 334.4 ps
  after the edge at the pin at SS. At FF no register's clock arrives later
  than 248.1 ps. A chip that times the inputs from the pin must hold them
  past that arrival plus the 8 ps hold uncertainty.
* The Liberty views carry the actual figures per corner.

In ``shift`` mode the constraints time the scan ports at the 4.5 ns of the
interface specification each way, ``scan_in[32]`` and ``scan_out[32]`` on
``pclk`` and the others and ``scan_en`` on ``clk``. ``scan_en`` is held at
no value, so every register is clocked, gated or not, and ``scan_en`` is
timed to every scan flop and clock gate that it reaches. It reaches the
``pclk`` chain across from ``clk``, within one shift period: the chip must
change ``scan_en`` at least one shift period (10 ns) before the first
``pclk`` shift edge. In run S1, timed flat at SS, the ``clk`` chains keep
at least 4.71 ns of setup slack into the block (``scan_in[31]``) and
4.91 ns out of it (``scan_out[20]``), chain 32 4.97 ns in and 4.80 ns out,
``scan_en`` 3.84 ns to the ``clk`` registers and clock gates and 3.93 ns
into the ``pclk`` chain; at FF no hold check in ``shift`` mode has less
than 2.6 ps, and none from a scan port less than 23.6 ps. Inside the block
the tile's own constraints take its scan ports after the top's wiring from
the south pins, at 5.2 ns each way with a 40 ps minimum on ``scan_in``, and
at 6.5 ns on ``scan_en``, which reaches the tiles' pins by about 6.1 ns at
SS.

The spine and crosspoint credit wires stay inside the block and set no
condition on the chip.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - ``func``
     - ``shift``
     - pin
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - west edge, y 400.0 um, M4
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - north edge, x 12.9 um, M7, beside the APB pins

``pclk`` is asynchronous to ``clk``, and the block handles every crossing
between them itself. The chip needs no relation between the two clocks and
should declare them asynchronous. The block generates and forwards no clock.

Inside the block, clock skew is held to 100 ps and insertion to 600 ps across
the hierarchy. In run R6 the skew is at most 41.1 ps and the latest register
clock, an SRAM's write clock, arrives at 349.8 ps, both at SS in ``func``
mode. ``scan_en`` must be held at 0 in ``func`` mode.

Resets
------

``rst_n`` (west edge, y 356.3 um, M4) resets the core and ``presetn`` (north
edge, x 18.9 um, M5) the APB side. Both are active low, may be asserted
asynchronously and are synchronized inside the block. Each must be held low
for at least 4 ``pclk`` periods (40 ns), with both clocks running, as the
interface specification, section Clocks and resets, derives. The same section
states what a reset of one domain alone does.

* The core leaves reset 4 ``clk`` edges after ``rst_n`` rises.
* ``rx_credit`` is low from the assertion of ``rst_n`` until the configuration
  has reached the core again.
* After either reset the APB side resends the whole configuration on its own.
  After ``rst_n`` the inputs stay silent until ``CONFIG_PENDING`` clears, and
  software need not rewrite ``INPUT_ENABLE``. After ``presetn`` alone the
  traffic continues on credits already paid, ``INPUT_ENABLE`` returns to
  0x0000_00FF, and software that had disabled inputs or outputs must write
  ``INPUT_ENABLE`` again (interface specification, section Clocks and
  resets).
* Both resets should be held high during scan shift.

The link resets with the core. The chip must bring the linecards' credit
counts to zero for as long as ``rst_n`` is low (see Linecard obligations).

Output disables and ID
----------------------

Release 2.2 adds the field ``OUTPUT_DISABLE`` in ``INPUT_ENABLE[15:8]``,
whose bit *o* takes output *o* out of service, and ``ID`` carries the release
number. The interface specification gives both in sections Registers and
Ingress. Software written for release 2.1 keeps its behaviour if it writes
zeros to ``INPUT_ENABLE[15:8]``, as a word write of 0x0000_00xx does.

The disables serve an egress link that is out of service while its input
side still carries traffic. Replacing a linecard still needs a core reset
(``rst_n``), because the input's credits leave with the old card and only
``rst_n`` gives them back (interface specification, section Link credits).

Crosstalk
---------

The sign-off times no crosstalk. The project's own check times the routed
plane flat with the tiles in place, in the router's timer with its crosstalk
terms, on the sign-off's extraction (specification, section Release 2.3
crosstalk ECO). Release 2.3 meets hold with crosstalk at SS, TT and FF in
both modes, and skew and insertion to the port registers hold with it. Setup
with crosstalk misses at SS by about 0.5 ns on the spine into the tiles, and
by less on the ingress, the credit units, the core registers and the
``tx_*`` and ``scan_out`` ports (README, run R8). The chip should treat the
plane's setup at SS with switching neighbours as open: the plane meets
1.0 GHz at SS in the sign-off's quiet timing, and with crosstalk only at the
figures that the README gives.

The check cannot see the coupling between a top wire over a tile and the
tile's own wires. Release 2.3 keeps every top signal off M7 over the tiles.
Chip wires over the block couple to its M7 and M8 straps and M7 signals, and
none was extracted with the block.

Power and bumps
---------------

VDD bumps sit on a 50 um grid whose first bump is 12.5 um from the block's
lower left corner in x and y. VSS bumps sit on the same grid moved by 25 um in
x and y, so the first is at (37.5, 37.5) um. The pads are 16 um square. Run R6
has 32 bumps of each rail in two columns of 16, VDD at x 12.5 and 62.5 um and
VSS at x 37.5 and 87.5 um. The pattern repeats every 50 um, so the block must
be placed at a whole number of 50 um steps on the chip's bump grid to line up
with it.

The block's supply pins are its M9 straps, 1.6 um wide, which run from y 1.07
to 798.67 um. Each bump column has three straps of its rail beneath it, at
the bump centre and 4 um to either side, and the rest spread the current
between the columns. M8 straps, 1.9 um wide, cross beneath them at the same
offsets in y. There is one supply and one ground, and no power domain or
switch.

.. list-table:: M9 supply pins, run R6
   :header-rows: 1
   :widths: 10 10 80

   * - rail
     - straps
     - centres (x, um)
   * - VDD
     - 8
     - 8.5, 12.5, 16.5, 29.2, 58.5, 62.5, 66.5, 79.2
   * - VSS
     - 15
     - 4.5, 20.9, 24.9, 33.5, 37.5, 41.5, 45.5, 50.0, 54.5, 70.9, 74.9, 83.5,
       87.5, 91.5, 95.5

VSS has nearly twice the straps of VDD. The SRAMs sit under the VDD bump
column but 30 um from the nearest VSS bumps, and VSS carries their current
that far on M8.

Every bump over the block carries current. The densest loads are the SRAMs
(7.6 mW each, an estimate, see SRAM model) along the west side and the
capture band along the west edge of each tile. The clock trunk's buffers in
the spine channel each take their own row under a VDD M6 strap, the two of a
pair at least 5.4 um apart, so no two of them share a supply rail.

IR share
~~~~~~~~

The specification allows the plane 3% of 0.70 V (21 mV) of static drop per
rail at 1.25 times the power-virus load, counted from the bumps. The plane
uses all of it, 2.0% in the top and 1.0% in the tiles. The chip must leave the
plane that whole share, and any drop in the package and bumps comes out of
the chip's own budget. The per-rail figures of the virus run and the ratio of
virus to sustained power are kept in the run records.

Scan
----

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 20 12 68

   * - port
     - width
     - use
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 33
     - chain inputs, bit 32 on ``pclk``, the rest on ``clk``
   * - ``scan_out``
     - 33
     - chain outputs, bit 32 on ``pclk``, the rest on ``clk``

All scan pins are on the south edge. Chain 4\ *t* + *c* (0 to 31) runs from
its ``scan_in`` pin through chain *c* of tile *t* and then through a share of
the top's ``clk`` flops to its ``scan_out`` pin, and chain 32 holds the
``pclk`` flops. The chains are stitched by location after placement. The
lengths and polarities below are those that the scan shift simulation of
the final netlists of run R6 found.

.. list-table:: Scan chains, run R6
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - chains
     - tile flops
     - top flops
     - length
     - ``scan_out`` against ``scan_in``
   * - tile, 0
     - 675
     -
     - 675
     - inverted
   * - tile, 1 to 3
     - 678
     -
     - 678
     - true
   * - plane, 4\ *t* (0 to 28)
     - 675
     - 135
     - 810
     - true
   * - plane, 4\ *t* + 1 to 4\ *t* + 3 (1 to 30)
     - 678
     - 135
     - 813
     - inverted
   * - plane, 31
     - 678
     - 114
     - 792
     - true
   * - plane, 32
     -
     - 811
     - 811
     - inverted

Every stage is an SDFH flop that feeds the next from its QN output, so data
inverts at each stage, and inverters that repair put among a chain's
repeaters come in pairs. A bit therefore leaves a chain of odd length
inverted and a chain of even length true, as the scan shift simulation of
both final netlists shows, and the value held in each flop alternates in
polarity along the chain. Test patterns must take the polarity of each flop
from the netlist.

Release 2.2 adds 8 ``clk`` flops to chain 18 and 16 ``pclk`` flops to chain
32, each just ahead of the nearest flop of its clock. Both chains stay odd in
length, so their ``scan_out`` keeps the polarity of the table.

The synchronizer flops and the SRAMs are on no chain. Both clocks shift at
100 MHz.

Linecard obligations
--------------------

The throughput of the plane rests on the linecards keeping to the link
credit rules of the interface specification, section Link credits:

* A linecard holds a credit count per input, zeroed while ``rst_n`` is low,
  and adds one for each cycle in which ``rx_credit`` is high.
* It sends a start-of-cell only while it holds a credit and spends one at each
  start-of-cell.
* It abandons a cell in progress when ``rst_n`` asserts.
* It sends the next cell's first beat within 32 cycles of a credit when it has
  a cell waiting. The throughput figures assume this turnaround.

A linecard that sends without a credit is not protected. Its cell may be
dropped, and credit conservation no longer holds until the next ``rst_n``.

``tx_*`` has no back pressure. The egress side must take a beat in every
cycle, and a cell always arrives as eight consecutive beats (interface
specification, section Egress).

Known risks
-----------

* Power density in each tile peaks where the 560-bit west bus enters, on the
  same horizontal layers that the straps take. The tile gets denser straps
  there, and its IR share is small (1.0%), so the chip must not thin the bumps
  or the upper grid over the west edge of the tile column.
* The output arbiter of each tile decides in one cycle, from slot state to
  read select, so that cells leave back to back. With the read mux it takes
  about half the cycle at SS in the design review's estimate, and it is the
  first path to watch if the chip asks for a lower supply or a faster
  clock.
* The credit loop (7 cycles, bound 13) spans the SRAM read, the spine and the
  tile, and has no room for more flops. A request that changes the tile pitch
  to 150 um would put retiming registers on the spine and credit wires and
  lengthen the loop to 9 cycles, which cuts a single input-to-output stream to
  about 89% of line rate.
* The sign-off's timing has no crosstalk delay or noise analysis, and the
  layout's crosstalk repairs are off from placement on. The largest coupling
  share among the spine's nets in the extracted parasitics is given in the
  README, and it was not timed.

Glasswort-XBAR specification
============================

Glasswort-XBAR is one switch plane of a fabric element. It is an 8-port
combined input-crosspoint queued crossbar in ASAP7, built for 1.0 GHz at
SS (0.63 V, 100 C). Each input stores up to eight 64-byte cells in its own
64x64 1R1W SRAM, kept in eight virtual output queues (VOQs). A scheduler per
input sends one cell at a time on a broadcast spine that reaches all eight
crosspoint tiles. Each tile serves one output from small shared buffers in
flops and returns crosspoint credits to the top. A cell travels as eight
64-bit beats.

What the ports and registers show is specified in the interface
specification. This document gives the structure, the pipeline, the
floorplan, the clocking and the budgets that the implementation is built to.

Design and hierarchy
--------------------

The plane has two levels. The tile ``xbar_tile`` is hardened once and placed
eight times in one column, one tile per output. The top ``xbar_plane`` holds
everything else: the ingress units and their SRAMs, the schedulers and the
spine registers, the crosspoint credit units, the APB4 register block and the
clock and reset logic. SRAMs, clock gates and synchronizers sit behind
wrappers.

.. list-table:: Blocks
   :header-rows: 1
   :widths: 24 10 66

   * - module
     - copies
     - contents
   * - ``xbar_plane``
     - 1
     - top level, hardened with the tiles as blocks
   * - ``xbar_ingress``
     - 8
     - beat protocol, SRAM writes, free list, owed link credits, with
       ``xbar_ingress_queues`` (eight VOQ linked lists)
   * - ``xbar_sram_64x64``
     - 8
     - wrapper of one ``fakeregfile_64x64`` (8.36 x 28 um), both ports on
       ``clk``
   * - ``xbar_scheduler``
     - 8
     - VOQ choice, SRAM read addresses, spine register
   * - ``xbar_credit_unit``
     - 2
     - one crosspoint credit counter per output for a group of
       ``INPUTS_PER_BUFFER`` inputs (4 copies at 2)
   * - ``xbar_reset_ctrl``
     - 1
     - reset synchronizers of both domains, core reset pipeline
   * - ``xbar_control``
     - 1
     - ``xbar_apb_regs`` in ``pclk`` and ``xbar_core_regs`` in ``clk``,
       joined by the configuration and snapshot handshakes
   * - ``xbar_tile``
     - 8
     - one output port, contents below
   * - ``xbar_tile_capture``
     - 1 per tile
     - capture registers of the 8 x 69 spine bits
   * - ``xbar_tile_slots``
     - 2 per tile
     - slot control of one buffer (allocation, head, free, credit)
   * - ``xbar_tile_storage``
     - 2 per tile
     - 2 slots x 8 beat registers of 64 bits, one ``xbar_clock_gate`` per
       beat register
   * - ``xbar_tile_arbiter``
     - 1 per tile
     - output arbiter and read select register
   * - ``xbar_tile_output``
     - 1 per tile
     - read mux and output register

The sizes live in ``xbar_pkg``: 8 ports, 8 beats of 64 bits, 8 cell slots per
input, ``INPUTS_PER_BUFFER`` = 4 (so 2 buffers per tile and a 2-bit
``xp_credit``), 2 slots per buffer, ``CREDIT_WAIT_LIMIT`` = 64, 32-bit
counters, 4 scan chains per tile and 33 at the top. Release 1.0 was built with
``INPUTS_PER_BUFFER`` = 2 (4 buffers per tile, a 4-bit ``xp_credit`` and four
credit units), and that configuration still builds and is simulated from the
same sources.

Data flow and pipeline
----------------------

Ingress
~~~~~~~

Every ``rx_*`` input is registered before any logic. The ingress unit writes
beat *b* of a cell into SRAM word {slot, *b*}, taking the lowest free slot at
the start-of-cell. The cell joins the VOQ of its destination when its eighth
beat is written, so the input stores and forwards. A cell that finds no free
slot, or whose beat sequence breaks, is dropped whole and counted. The outcome
of each ingress case and the link credit rules are given in the interface
specification, sections Ingress and Link credits.

A slot returns to the free list when the scheduler's read of its cell is
granted, and one link credit is owed for each return. This is safe because
the eight reads leave on consecutive edges, each ahead of any write of the
same word by a new cell. An assertion in the top checks that no SRAM word is
written before the previous occupant's read of it.

Scheduler and spine
~~~~~~~~~~~~~~~~~~~

Each scheduler picks a VOQ round-robin among the non-empty VOQs whose
crosspoint counter is above zero and not reserved for another input, and
requests that counter. After the grant it samples the eight SRAM read
addresses on consecutive edges, and each beat is loaded into the spine
register one edge later with ``sp_valid``, ``sp_soc`` (beat 0) and
``sp_dest`` (all beats). A scheduler may request again in the cycle before
the edge that samples the last address of its current cell, so cells follow
each other on the spine with no gap. The spine register drives the spine
wires with nothing after it.

Crosspoint credit unit
~~~~~~~~~~~~~~~~~~~~~~

A group is ``INPUTS_PER_BUFFER`` adjacent inputs, {0..3} and {4..7} (pairs
{0,1} to {6,7} in release 1.0). Its credit unit holds one counter per output,
0 to 2, reset to 2, which tracks the free slots of that group's buffer in that
output's tile. With four members, up to four requests can meet on one counter
in a cycle, and at most the count of them are granted.

* In each cycle a counter grants at most as many requests as its count before
  that cycle's returns, in rotating priority. A loser retries the next cycle.
* The next count is count + returns - grants. An assertion holds every count
  in 0 to 2.
* A returned credit is registered at the edge after the tile's pulse and added
  to the counter one edge later.

Rotating priority alone can starve an input. In the failing case, inputs 0, 2,
4 and 6 stream only to output 5 while input 1 holds one cell for output 5
among traffic to other outputs. Input 0 takes each returned credit first,
and input 1 asks for output 5 only once per cell time, so its cell waits for
as long as the traffic lasts. To avoid this, each input counts the cycles in
which a VOQ is non-empty and its counter is at 0 or reserved for another
input. At 64 cycles the input reserves that counter, if it holds no
reservation yet (lower input number first). While reserved, the counter grants only that input, and
that input's scheduler picks the reserved VOQ first once the count is above
zero. The reservation ends at that grant.

At four inputs per buffer up to three other members can hold the reservation
in turn while a head waits at the limit. A member that is served starts its
count again from zero and needs 64 cycles to reach the limit, so a head
already there is reserved before it, and no member may take the reservation
twice during one such wait. The bound checks of the testbench hold this rule
in every run, at either value. In the starve run at 4 a head waited at the
limit behind up to two other members' reservations, for at most 27 cycles.

Tile
~~~~

Every spine input goes into a capture register along the west edge, every
cycle, with no logic in front of it, because the spine arrives late in the
cycle. The destination match is made from the registered copy. A cell belongs
to the tile when the captured ``sp_soc[j]`` is high and ``sp_dest[j]`` equals
``tile_index``.

Buffer *g* serves group *g* and holds two slots of eight beat registers. A
slot is taken at start-of-cell, and the slots of a buffer are taken and freed
in order, so cells of one flow stay in order. When two inputs of a group start
cells for the tile in one cycle, the lower input number takes the earlier
slot. The credit unit never grants more cells than the buffer has free slots,
and an assertion checks that no start-of-cell finds both slots in use.

The output arbiter decides in one cycle, from registered slot state to a
registered read select (buffer, slot, beat). It serves round-robin the
buffers whose head slot has beat 0 written and is not already being read.
Reading may start right behind the writer, one beat per cycle, so a cell cuts
through the tile before it is complete.

A buffer's head advances on the edge that registers the read select of the
head's last beat, so the arbiter can choose the buffer's next slot for the
very next cycle. The slot itself is freed, and ``xp_credit[g]`` is registered
as a one-cycle pulse, on the edge that loads the last beat into the output
register. With the head advanced one cycle later, the arbiter would choose
from a head that is about to leave and either send that cell twice or skip
the buffer for a cycle after every cell (design review, item R6).

Credit loop
~~~~~~~~~~~

The credit loop runs from a freed slot to beat 0 of the next cell written into
it. The table assumes a cell of that group waiting at the head of its VOQ and
its input's spine idle.

.. list-table:: Credit loop as built
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - event
     - where
   * - 0
     - slot freed, ``xp_credit`` registered
     - tile
   * - 1
     - credit registered at the group's credit unit
     - top
   * - 2
     - counter updated
     - top
   * - 3
     - scheduler grant registered
     - top
   * - 4
     - SRAM read address of beat 0 sampled
     - top
   * - 5
     - spine register loaded
     - top
   * - 6
     - capture register loaded
     - tile
   * - 7
     - beat 0 written into the slot
     - tile

The loop is 7 cycles against the specification's bound of 13. At a 150 um
tile pitch the spine and the credit wires would each need a retiming register
at the column centre, and the loop would be 9. Any stage added later must be
entered in this table. The testbench measures the loop from the edge that
frees a slot to the edge that writes beat 0 of the next cell into it, and finds
7.

At four inputs per buffer the loop has no spare cycle. With the inputs in step,
each output receives the sustained workload as runs of four cells from one
group, and the third cell of a run needs the slot of the first. That slot is
held 9 cycles and refills after the loop, so the run keeps the output busy only
while 9 + L <= 16, which holds at L = 7 with nothing to spare. The 13-cycle
bound still stands, but any stage added to the loop loses throughput. The
single stream falls to 16 / (9 + L), and with the inputs in step each run of
four costs an idle cycle per added stage, about 121 cells per 1000 cycles at
L = 8. The RTL drifts out of that pattern after a start-up loss and then
measures 125.0 again on the sustained workload (see Sustained workload at four
inputs per buffer), but that recovery rests on the inputs' phases and is not a
margin to design to.

Tile crossing and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

With its output idle, a cell's first beat crosses the tile in 4 cycles:
capture register (1), slot beat register (2), read select (3), output register
(4). The specification's bound is 5, so one cycle is spare.

End to end, with no contention, the first ``tx`` beat is registered 8 edges
after the edge that registers the last ``rx`` beat:

#. SRAM write of the last beat and VOQ entry
#. grant
#. SRAM read address
#. spine register
#. tile capture
#. slot beat write
#. read select
#. output register

The ``tx_*`` outputs come from the tile's output register through buffers
only.

Throughput
----------

Each output reads one beat per cycle, one cell per 8 cycles, which is 64 Gb/s
and carries 50 Gb/s of port payload at a speedup of 1.28. Ingress, spine and
egress all run at one beat per cycle. At full line rate there is no slack, and
an output cycle that is lost is not recovered.

.. list-table:: Throughput per output
   :header-rows: 1
   :widths: 34 33 33

   * - workload
     - requirement
     - basis
   * - sustained: back to back, input *i*'s *k*-th cell to output
       (*i* + *k*) mod 8
     - 125 cells per 1000 cycles
     - 125.0 measured at 4 inputs per buffer and the loop of 7, with no
       cycle to spare in the loop (see below)
   * - random destinations, back to back
     - measured and reported, no target
     - about 117 in the design review's cycle model (114 to 118) at 2
       inputs per buffer, less at 4
   * - random destinations at the payload rate (50/64)
     - every offered cell delivered
     - 
   * - single stream, one input to one output
     - 100% at the loop of 7
     - 16 / (9 + L), at most 1

The counting window and the printed figure are defined in the interface
specification, section Crosspoint credits and scheduling.

Random destinations fall short of line rate because finite buffers at load
1.0 sit empty for a share of the time. That is why the target is stated on the
framed workload.

In a single stream a slot is held for 9 cycles from its beat 0 write to the
load of its last beat into the output register, and then refills after the
loop of L cycles. The two slots of the buffer alternate, so the stream gets
two cells per 9 + L cycles against the 16 cycles that two cells take at line
rate. The rate is 100% at L = 7 and about 89% at L = 9. This is one more
reason to keep the 100 um pitch, which needs no retiming register.

Sustained workload at four inputs per buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Input *i*'s *k*-th cell goes to output (*i* + *k*) mod 8, so while the inputs
send in step, output *o* receives from inputs *o*, *o* - 1, *o* - 2 and so on,
one per cell time. At four inputs per buffer that is four cells of one group
in a row and then four of the other. If beat 0 of the first cell of a run is
written at edge W, its last beat is loaded at W + 9 and its slot is written
again at W + 9 + L. The third cell must be written by W + 16 to leave right
behind the second, hence 9 + L <= 16.

The design review's cycle model gave 122.9 cells per 1000 cycles at L = 13
and 124.3 at L = 7 for four inputs per buffer, where the bench gives 125.0 at
L = 7. We worked the difference out on the RTL. Scratch copies of the RTL with
one, two and six extra registers on the credit return (L = 8, 9 and 13) were
run through the same bench, with two small monitors: one counts the cells and
idle cycles of each output from its first cell, the other records which group
each cell on ``tx`` came from.

.. list-table:: Sustained and single-stream rates at four inputs per buffer
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - loop L
     - single stream
     - sustained, bench window
     - sustained, 3,000 cycles from the first cell
     - idle output cycles before steady state
     - longest run of one group at an output
   * - 7, as built
     - 125.0
     - 125.0
     - 125.0
     - 0
     - 4
   * - 8
     - 117.5
     - 125.0
     - 124.3
     - 16
     - 2
   * - 9
     - 110.8
     - 125.0
     - 124.3
     - 16
     - 2
   * - 13
     - 90.8
     - 125.0
     - 124.3
     - 18
     - 2

Rates are cells per 1000 cycles on the lowest output. The bound checks
measured the loops of the copies at 8, 9 and 13, and their single streams
follow 16 / (9 + L).

At L = 7 the inputs stay in step (output 0 receives inputs 2, 1, 0, 7, 6, 5,
4, 3 in turn), the runs of four just fit, and no output is idle for a cycle
from its first cell on, over any window. With a longer loop the first runs of
four stall, each output loses 16 to 18 cycles, and the inputs settle one or two
cell times apart (at L = 13 output 0 receives inputs 4, 2, 1, 7, 0, 6, 5, 3 in
turn). An output then receives at most two cells of one group in a row, so a
slot has three cell times to turn over, and the sustained rate is 125.0
again. Every input kept its framed order on the spine
in these runs (8,988 of 8,996 cells at L = 13 went to the output after the
previous one), so the recovery comes from the inputs' relative phase and not
from VOQs overtaking each other. At two inputs per buffer the copies with
L = 9 and 13 lost no cycle at all.

So the model's 122.9 at L = 13 and the plan's 121 at L = 8 describe the inputs
held in step, which the RTL keeps only while the loop is 7. The RTL gives no
figure below 125.0 at L = 7 in any window, so the model's 124.3 there does not
describe this pipeline. It equals what the RTL gives at L = 8 to 13 on a
3,000-cycle window counted from the first cell, so it is consistent with a
model that counted a start-up loss, but we did not have the model to confirm
that. The bench counts whole cell times after 1,000 cycles of warm-up, as the
interface specification defines, and at L = 7 it gives 125.0 also when
counted from each output's first cell.

Inputs per buffer
~~~~~~~~~~~~~~~~~

``INPUTS_PER_BUFFER`` is 4 from release 2.0, and was 2 in release 1.0. The
first synthesis of the tile gave these counts (SS Liberty, ideal clock, before
the scan swap):

.. list-table:: First synthesis of the tile
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``INPUTS_PER_BUFFER``
     - cells
     - flops
     - clock gates
     - area (um2)
   * - 2
     - 8,686
     - 4,783
     - 64
     - 1,735
   * - 4
     - 5,403
     - 2,708
     - 32
     - 1,009

Release 1.0 kept 2, because it came nearer the requirements' size estimate of
the tile and because the cycle model put 4 below the target. Release 2.0 takes
4, because at 2 the tile cannot reach its outline target (see Tile outline).
The sustained run of the bench at 4 shows the target, with the loop as built
and no cycle to spare (design review, item R5). The RTL keeps the parameter,
and a bench built at 2 keeps release 1.0's configuration under test.

The requirements estimated about 25,000 instances for the tile. At four
inputs per buffer the tile synthesizes to 4,575 cells and 2,709 flops, 2,048
of them beat registers (2 buffers x 2 slots x 8 beats x 64 bits); at two it
was 7,726 cells. The top's own logic synthesizes to 22,582 cells (22,165 at
two), and the plane to 59,182. We correct the sizes from these syntheses and
do not pad them. No logic is added to reach a count.

The requirements' sizes count placed instances. After the clock tree and
repair, the final layouts place the following, counted by ``make
instance-counts`` from each level's final DEF (release 2.1 in run R6, with
release 2.0's run R5 beside it):

.. list-table:: Placed instances, run R6 (R5 in brackets)
   :header-rows: 1
   :widths: 31 23 23 23

   * - kind
     - tile
     - top, own
     - plane, 8 tiles and top
   * - synthesized cells
     - 4,575 (4,575)
     - 22,582 (22,582)
     - 59,182 (59,182)
   * - logic cells placed
     - 6,009 (6,871)
     - 36,410 (51,017)
     - 84,482 (105,985)
   * - of which clock tree
     - 106 (106)
     - 222 (238)
     - 1,070 (1,086)
   * - of which hold buffers
     - 431 (1,293)
     - 2,116 (7,620)
     - 5,564 (17,964)
   * - of which other repair
     - 916 (916)
     - 11,516 (20,502)
     - 18,844 (27,830)
   * - taps
     - 818 (818)
     - 8,320 (8,320)
     - 14,864 (14,864)
   * - fill (filler and decap)
     - 34,244 (31,983)
     - 1,263,969 (1,230,219)
     - 1,537,921 (1,486,083)
   * - requirements' estimate
     - about 25,000
     - about 17,000
     - about 217,000

The tile places about a quarter of its estimate. The top places about twice
its estimate, mostly the repeaters of the spine, which runs up to 700 um
from an input row to the farthest tile, and of the counters' read-back
nets. The whole plane places about two fifths of its estimate. Run R6
gives the cells of each level by cause (``make breakdown``).

Clocks, modes and resets
------------------------

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 14 22 22 42

   * - clock
     - ``func``
     - ``shift``
     - reaches
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - ingress, SRAMs, schedulers, credit units, tiles, core side of the
       register block
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - APB side of the register block, asynchronous to ``clk``

In ``func`` mode ``scan_en`` is held at 0 by case analysis. In ``shift`` mode
it is held at no value: it is timed from its port to every scan flop and clock
gate that it reaches, every register is clocked, gated or not, and the
functional paths are timed at the shift period as well. Timing uses 30 ps setup
and 8 ps hold uncertainty and 5% early and late derates on cells and nets, and
10% on the SRAMs, whose Liberty is typical only. The SRAM read path is about
240 ps with that derate, which is an estimate.

Configuration crosses into ``clk`` by a four-phase request and acknowledge
handshake, and counters cross back by a snapshot handshake, each level through
a two-flop synchronizer. Apart from these and the resets with the
core-in-reset flag, no signal crosses between the clocks.

Resets
~~~~~~

Both resets are active low and asserted asynchronously. No ASAP7 scan flop has
an asynchronous reset, so only the synchronizer flops have one, and every
other flop has a synchronous reset or none.

* ``rst_n`` enters ``xbar_reset_sync`` in ``clk`` (two flops, released two
  edges after ``rst_n`` rises, on no scan chain). Two more registered stages
  follow, with one copy of the last stages beside each tile, and drive the
  synchronous reset of the ingress units, schedulers, credit units and each
  tile's ``rst_n``. The core leaves reset 4 ``clk`` edges after ``rst_n``
  rises.
* ``rx_credit`` is the credit register gated by the synchronizer output, so it
  falls with the asynchronous assertion of ``rst_n``.
* Raw ``rst_n`` also sets a core-in-reset flag in ``pclk`` through
  ``xbar_sync_set``.
* ``presetn`` enters its own ``xbar_reset_sync`` in ``pclk`` and resets the
  ``pclk`` flops synchronously. The core sees it through a synchronizer and
  marks its configuration invalid.

What each reset alone does, and each reset's minimum length, are given in the
interface specification, section Clocks and resets.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The outline follows from the cell area after the scan swap, in three steps:

#. The core area is the post-swap cell area at 52% utilization.
#. The tile height is the pitch less the channel between stacked tiles. The
   channel is a free choice from 4 to 10 um, taken in 0.5 um steps; 4 um
   still leaves room for the tile halos. The plane puts each tile on the
   48 nm grid of the M4 and M5 tracks, which can widen a channel by 32 nm
   (run T7 saw 10.032 um at a 10 um channel), so the widest channel taken
   is 9.5 um.
#. The pitch is 100 or 150 um, both multiples of the 50 um bump pitch. Of
   every pitch and channel, the pair whose outline comes nearest 3:1 wins.
   The width follows from the core area, with 1.08 um from die edge to core
   on every side and the core rounded to whole rows and sites.

The scan swap comes after the floorplan, so the floorplan step computes the
post-swap area from each flop's scan twin. The first estimate, from the first
synthesis (run T1), took the flop area at the DFFHQNx1 footprint (1.08 x
0.27 um) grown by 25% for the scan twin SDFHx1 (1.35 um wide). The table
gives the rule's result on the synthesized netlists of this release at both
values of ``INPUTS_PER_BUFFER`` (run T7 at 4; ``make INPUTS_PER_BUFFER=2``,
run V1, at 2).

.. list-table:: Tile outline from the synthesized netlist
   :header-rows: 1
   :widths: 46 27 27

   * - quantity
     - 2 inputs per buffer (release 1.0)
     - 4 inputs per buffer (release 2.0)
   * - cells, flops
     - 7,726, 4,784
     - 4,575, 2,709
   * - cell area before the swap
     - 1,794.8 um2
     - 1,035.1 um2
   * - post-swap area
     - 2,143.6 um2
     - 1,232.6 um2
   * - 100 um pitch: nearest outline, aspect, channel
     - 46.170 x 96.000 um, 2.08:1, 4 um
     - 29.052 x 90.500 um, 3.12:1, 9.5 um
   * - 150 um pitch: nearest outline, aspect, channel
     - 32.022 x 140.500 um, 4.39:1, 9.5 um
     - 19.332 x 140.500 um, 7.27:1, 9.5 um

The target is a tall rectangle of about 3:1, which we take as 2.7:1 to
3.3:1. The floorplan step computes the outline from the synthesized netlist
by the rule above, and the scan swap step fails if utilization leaves 52% by
more than one point. At four inputs per buffer the tile is 29.052 x 90.5 um
at a 100 um pitch with a 9.5 um channel, 3.12:1, and the layout target check
passes on the ratio. The 150 um pitch gives about 7.3:1.

At two inputs per buffer (release 1.0) no pitch and channel come near 3:1:
the logic needs about 4,430 um2 of core at 52%, and the rule's best is
46.17 x 96 um, 2.08:1. Release 1.0 listed the miss. Its configuration,
built by ``make INPUTS_PER_BUFFER=2``, keeps the row in its own pending file
(``signoff/pending.ipb2``), so its layout target check reports the ratio as
a listed miss.

Tile placement and pins
~~~~~~~~~~~~~~~~~~~~~~~

* West edge: ``sp_*``, ``xp_credit``, ``clk`` (at mid-height), ``rst_n``,
  ``tile_index`` and the scan pins, on M4 and M6 between the M6 straps. Input
  *j*'s 69 spine pins take the *j*-th eighth of the edge from the bottom, in
  the order of the ingress rows at the top. At four inputs per buffer that
  is 568 pins (``xp_credit`` is 2 bits) on the 90.5 um edge.
* East edge: ``out_valid``, ``out_soc``, ``out_data`` on M4 and M6.
* A capture band along the west edge holds the 552 capture registers at 70%
  utilization, about 3 um wide. The buffers, slot control and arbiter fill the
  middle. The read mux and the 66 output registers sit in a band along the
  east edge.
* Signals route on M1 to M6.
* Hold buffers for the spine go at the top's taps, never inside the tile.

Top
~~~

The eight tiles sit in one column, all R0, at the tile pitch, tile *t* in row
*t* from the bottom. The die is eight pitches tall (800 um at 100 um) and a
whole number of 50 um bump pitches wide. From west to east the rows are built
of these strips:

.. list-table:: Top strips, west to east
   :header-rows: 1
   :widths: 22 78

   * - strip
     - contents
   * - ingress
     - per row *i*: ingress unit *i*, its SRAM (mirrored so that its pins face
       east, towards the logic) with a sparse band in front of the pins for
       hold buffers, scheduler *i* and its spine register
   * - spine channel
     - the vertical spine and credit trunks with their repeaters and taps, and
       the clock trunk
   * - tile column
     - the eight tiles, with the reset pipeline copy of each beside it
   * - east
     - ``tx_*`` buffers at each tile's row

The die width is the sum of the strips, rounded up to the next multiple of
50 um. The ingress strip is set by the top's synthesized area and the tile
column by the tile's outline, so the first placed run of the top sets the
width.

The channel carries 552 spine wires and 32 credit wires over its whole
height. Split over M5 (48 nm pitch) and M7 (64 nm pitch), M7 needs about
19 um of tracks for its half. With about three quarters of the tracks free of
straps and repeater pins, the channel is at least 26 um wide.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 40 60

   * - pins
     - place
   * - ``rx_*``, ``rx_credit[i]``
     - west edge at row *i*
   * - ``clk``, ``rst_n``
     - west edge, ``clk`` at mid-height
   * - ``tx_*`` of output *o*
     - east edge at row *o*
   * - ``pclk``, ``presetn``, APB4
     - north edge, beside the register block
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south edge

The spine runs vertically in the channel on M5 and M7, with repeaters, and
taps into each tile's west pins. Signals route to M7 at the top, and M8 and M9
carry power only. The worst spine wire runs from row 0 to tile 7, seven
pitches or 700 um. Repeated M5 runs about 50 ps per 100 um at SS, which fits
in one cycle at the 100 um pitch (see Spine and credit budgets).

Spine and credit budgets
------------------------

The tile's port budgets are derived from the top's wires at the 100 um pitch.
Like every port budget in sign-off, they count from the mean clock arrival at
the registers, so the tile's clock tree is inside the tile's own timing. The
30 ps setup uncertainty is applied by the constraints on top of these
figures. Clock-to-output and setup are from the SS Liberty of the scan flops.

The top's launching or capturing register may be offset from the tile's mean
arrival by the top's 40 ps skew share plus the 30 ps for matching the levels,
which gives the 70 ps below.

.. list-table:: ``sp_*`` input delay, maximum
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - spine register clock-to-output, driving the first repeater
     - 70
   * - 700 um of repeated M5, row 0 to tile 7, at 50 ps per 100 um
     - 350
   * - taps and the stub into the tile pin
     - 30
   * - 5% OCV on the 450 ps above
     - 23
   * - offset of the top's clock from the tile's mean
     - 70
   * - sum
     - 543
   * - used in the constraints
     - 600

The 57 ps left over is kept for the repeater and tap loads that the top's
placed run will show. The tile then has 1000 - 600 - 30 = 370 ps from the pin
to the capture register, which needs a short wire across the capture band and
about 25 ps of setup. The same 600 ps applies to ``rst_n``, whose last
pipeline stage sits beside the tile.

.. list-table:: ``sp_*`` input delay, minimum
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - hold uncertainty
     - 8
   * - the tile's 30 ps skew share, capture register late against the mean
     - 30
   * - capture flop hold time at FF (below zero, taken as 0)
     - 0
   * - sum
     - 38
   * - used in the constraints
     - 60

The remaining 22 ps covers part of the trunk's drift between SS and FF. The
top pads its taps to the nearest tiles until no spine input changes earlier
than 60 ps after the tile's mean arrival at FF.

.. list-table:: ``xp_credit`` output delay, maximum
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - 700 um of repeated M5, tile 7 back to a credit unit at row 0
     - 350
   * - tap and stub at the tile pin
     - 30
   * - 5% OCV on the 380 ps above
     - 19
   * - setup of the credit register at the top
     - 25
   * - offset of the top's clock from the tile's mean
     - 70
   * - sum
     - 494
   * - used in the constraints
     - 550

The tile then has 1000 - 550 - 30 = 420 ps from its mean clock arrival to the
``xp_credit`` pin, for the credit register's clock-to-output and at most 45 um
of wire to the west edge.

.. list-table:: ``out_*`` output delay, maximum
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - output delay of ``tx_*`` at the top
     - 500
   * - east strip buffer and its wire to the die edge, with 5% OCV
     - 50
   * - offset of the top's port register mean from the tile's mean
     - 70
   * - sum
     - 620
   * - used in the constraints
     - 650

The tile then has 1000 - 650 - 30 = 320 ps from its mean clock arrival to the
``out_*`` pins. The output register sits against the east edge, so this is
easily met. The tighter bound on the same path comes from the clock insertion
at SS and is held by flat timing across the hierarchy (see Clock tree
budgets).

All minimum output delays are 0. The scan ports use 600 ps (input) and 550 ps
(output) in ``func`` mode. In ``shift`` mode, at the 10 ns shift period, the
plane's scan ports take the interface specification's 4.5 ns each way on
their own clocks (chain 32 on ``pclk``, the others and ``scan_en`` on
``clk``). The tile's share adds the top's wiring: 5.2 ns on ``scan_in`` and
``scan_out`` (the hop to tile 7 is 582 ps) and 6.5 ns on ``scan_en`` (its
buffer tree takes 1.61 ns), with a 40 ps minimum on ``scan_in`` for the
52 ps hop into tile 0 at FF (run P8). ``scan_en`` also reaches the ``pclk`` chain, across
from ``clk``, with a bound of one shift period.

Clock tree budgets
------------------

``clk`` enters the top at mid-height of the west edge. A binary trunk of
SLVT buffers runs up and down the spine channel, 2 um west of the tile pins,
and one leaf buffer drives each pair of tiles' ``clk`` pins (west edge,
mid-height). Each trunk buffer sits in a row that a VDD M6 strap crosses, and
the pairs below the root stand one strap pitch towards their feed, which
keeps the long feeding nets short: the feeding net is the trunk's slowest
stage, so a micron off it is worth more than arms of equal length. The trunk routes on M6 and M7 with a spacing rule and a
bound on each net's length, because the routes of a tree-builder trunk
strayed round the crowded channel and picked up coupling from the spine
wires. Beside each leaf a tap buffer takes the top registers nearest to it,
and the tree builder grows the top's local trees under the taps, so top
registers come out about 20 ps before the tiles' registers. The top has no
clock gates, so every clock gate of the plane is in a tile, and the top's
load-enabled banks run on ungated clocks, which misses the clock gating
target (see Targets). The SRAM clock pins are hung on the register trees, so
that they are balanced with the registers that they exchange data with.

Sign-off counts the port budgets from the mean arrival at the registers. The
chip, however, sees the plane from its ``clk`` pin. With a 500 ps output delay
and 30 ps of uncertainty, an output must settle within 470 ps of the edge at
the ``clk`` pin. The output register's clock-to-output and the east strip
buffers need about 120 ps, which leaves 350 ps of insertion at SS to the port
registers. We split it 200 ps to the tile's ``clk`` pin and 150 ps inside the
tile.

.. list-table:: Clock budgets across the hierarchy
   :header-rows: 1
   :widths: 40 20 40

   * - budget
     - limit
     - split
   * - insertion to port registers, SS
     - 350 ps
     - top to tile pin 200, inside the tile 150
   * - insertion to any register, every corner
     - 600 ps
     - the specification's limit
   * - skew across the hierarchy
     - 100 ps
     - tile 30, top 40, matching the levels and SS-to-FF drift 30

With port registers at most 350 ps and skew at most 100 ps, no register is
later than about 450 ps at SS, inside the 600 ps limit. The 30 ps matching
share exists because the trunk's wire delay does not scale with the cells, so
near and far taps drift apart between SS and FF, and because the tile's
abstract views differ slightly from the flat layout.

The tile's timing views are written from the routed tile, one corner per run,
from constraints without ``set_driving_cell``, because a driving cell would be
counted into every arc of the view.

Hold repair margins
~~~~~~~~~~~~~~~~~~~

Hold is repaired at both corners after the tree and again on the extracted
routes, with a margin on top of the 8 ps uncertainty. Each margin is the
largest amount by which a later analysis read that class of path worse than
the flow did at FF, measured on release 2.0's layouts (run B1) and rounded
up, so no class pays for another's. After the tree each class also keeps what
routing took off its hold for 95% of its ends.

.. list-table:: Hold margins at FF, ps
   :header-rows: 1
   :widths: 22 40 19 19

   * - class
     - measured difference
     - routed
     - after the tree
   * - tile scan hop, flop to flop
     - sign-off's extraction 2.4 worse; flat timing of the plane the same
       as the tile alone (within 0.04)
     - 2.5
     - 2.5
   * - tile, other paths
     - paths through the tile's pins read 4 to 6 worse in the plane
     - 6
     - 6
   * - top ``rx_*`` ports
     - sign-off 2.2 worse; flat timing 8.3 worse, since the mean arrival
       that the budget counts from takes in the tiles' registers there
     - 12
     - 23
   * - top SRAM pins
     - sign-off 5.4 worse
     - 6
     - 17
   * - top scan hops
     - sign-off 4.4 worse
     - 5
     - 6
   * - top spine pins
     - sign-off 2.7 worse; the estimate after the tree reads them later
       than extraction
     - 3
     - 3
   * - top, other paths
     - sign-off 5.7 worse
     - 6
     - 9

Hold is padded with the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
which give two to three times a buffer's delay for its area at FF and are
barred everywhere else, and only ends that miss their margin are padded.

Power
-----

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 84

   * - level
     - grid
   * - tile
     - M1 and M2 rails, M5 vertical and M6 horizontal straps at 5.4 um pitch,
       with extra M5 straps halfway between the others over the capture band.
       The M6 straps are the tile's power pins.
   * - top
     - M7 straps dropping onto the tiles' M6 pins and onto the top's own M5
       and M6 grid, dense M5 and M6 straps over each SRAM that cross its M4
       supply pins, M8 and M9 straps under the bumps and between them, more
       of them for VSS than for VDD, and one more M5 strap of a rail just
       inside each row end that a tile or an SRAM cuts short, where the
       regular strap of that rail falls in the halo
   * - bumps
     - VDD on a 50 um grid, VSS on the same grid offset by 25 um in x and y,
       so the pattern repeats every 50 um and every tile sees the same bumps

Power density in the tile peaks over the capture band, where the 560-bit west
bus enters on the same horizontal layers that the straps take, so that band
gets the denser straps.

IR budget
~~~~~~~~~

The specification allows 3% of 0.70 V (21 mV) static drop per rail at 1.25
times the power-virus load. The two levels' drops add, so we share it out and
judge it at the virus load, since static drop is linear in load:

.. list-table:: IR budget per rail
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - share at 1.25x
     - judged at the virus load
     - mV at the virus load
   * - top
     - 2.0%
     - 1.6%
     - 11.2
   * - tile
     - 1.0%
     - 0.8%
     - 5.6
   * - sum
     - 3.0%
     - 2.4%
     - 16.8

The tile is analyzed in context, fed at the points where the top's M7 lands on
its M6 pins. The plan counted each SRAM at 2 mW in 234 um2. The SRAM model's
Liberty alone gives 5.6 mW per instance at the virus load (TT, mostly its
clock pins), and sign-off's power and IR checks add the 2 mW estimate of the
limits (``macro_mw``) to each instance on top of that. Each SRAM is therefore
counted at 7.6 mW, 3.8 times the plan's figure, and the own IR maps count the
same load. The top's grid is designed to it: the SRAMs draw about 11 mA each,
more than half of the top's own current, in the densest spot of the plane.
Every power and IR figure that includes the SRAMs is an estimate. They sit
under the VDD bump column but 30 um from the nearest VSS bumps, so VSS
carries their current that far on M8 and gets more M8 and M9 straps than
VDD.

Rows that a tile or an SRAM cuts short end in its halo, and the 5.4 um strap
pitch can leave the last strap of a rail up to 5 um from the row end. The
clock trunk buffers beside each tile and the SRAM clock buffers stand at such
row ends, and that length of rail alone added 6 to 7 mV to their drop, which
made them the worst points of the plane. The grid therefore adds an M5 strap
of each rail that has none within 1.5 um of a cut row end, 0.3 um inside it.
Hot spots from the virus run are cleared with added straps and vias and by
spreading clock buffers, without losing setup, hold or skew in either mode.
The SRAM band carries eight VSS M8 straps per bump pitch, every M8 strap is
1.9 um wide (pdngen drops straps closer than about 2 um), dense M7 straps
over each SRAM reach every M8 strap that crosses it, and a second set of M5
straps serves the SRAM clock buffers and row ends east of each SRAM. Clock
buffers and clock gates are padded by 8 sites each side as the tree is
legalized, at both levels. The trunk's buffers stand one to a row under a
VDD M6 strap, the two of each branch point at least one strap pitch
(5.4 um) apart, which took the trunk's worst drop from 6.35 to 4.84 mV in
the sign-off (run P8). The plane's worst VDD point then moves to the spine's
repair buffers in the channel, in the 29 um between VDD M8 straps, and the
SRAMs stay its worst VSS point; the release record gives the figures.

Scan
----

Every flop is scanned except the synchronizer flops (reset, handshake and
flag synchronizers), which keep their asynchronous pins. Synthesis maps every
register outside the wrappers to a DFFHQN, and after the floorplan each one is
swapped in place for its SDFH twin. The chains are stitched by location after
the first global placement. The flops are cut by height into one share per
chain, and each share is read in strips that turn at the edges, starting and
ending at the west edge. Each stage feeds the next from its QN output, so the
data inverts along the chain, and test patterns must take this from the
netlist.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 15 65

   * - level
     - chains
     - contents
   * - tile
     - 4
     - all tile flops, about 1,200 per chain after the first synthesis of the
       tile
   * - top
     - 33
     - chains 0 to 31 are the tile chains (4 per tile), each joined with a
       share of the top's ``clk`` flops, and chain 32 holds the ``pclk`` flops

``scan_en`` gets a buffer tree, and every clock gate takes it on its test
enable so that gated flops shift. ``shift`` mode times that tree from the
port against its budget, to the scan flops' and the clock gates' enables. Chain lengths come from the stitch report,
and the scan shift simulation runs every chain.

Verification
------------

The top-level testbench is self-checking against a reference model written
from the interface specification. The tile is tested where it stands, by the
same testbench with one tile as the instance, and by a tile bench of its own.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - shows
   * - ``+test=sustained``
     - the throughput target on the framed workload with the linecard at its
       32-cycle turnaround, printed as ``FIGURE output_cells_per_kcycle N``,
       and the activity for power
   * - ``+test=virus``
     - power and IR at both levels, with every data bit toggling on every beat
   * - ``+test=random``
     - the random-destination figure and idle cycles per output, printed as
       ``FIGURE random_output_cells_per_kcycle N`` (mean of the outputs)
   * - ``+test=payload``
     - no loss at the payload rate, and an empty plane after the last offer
   * - ``+test=errors``
     - broken, overrun and stray beats, with credits back to 8 afterwards
   * - ``+test=enable``
     - disable, enable and ``presetn`` with credits owed
   * - ``+test=resets``
     - each reset alone and both together, at minimum length, in mid-traffic,
       and an access in the first cycle after each
   * - ``+test=crossing``
     - a reset in each ``clk`` and ``pclk`` cycle of a configuration write and
       of a snapshot
   * - ``+test=single``
     - the VOQ order of each input in turn, cycle by cycle, while the other
       groups hold back its VOQs for one or two hot outputs (one at 4
       inputs per buffer, two at 2), then the single-stream rate, no
       gap between a buffer's two cells, the credit loop and the tile
       crossing against their bounds
   * - ``+test=hotspot``
     - the order of every output's arbiter, cycle by cycle, under traffic
       that each scheduler takes at once, then several inputs on one output,
       order and exactly-once delivery under contention
   * - ``+test=apb``
     - the register map, errors, strobes and snapshots, and ``CORE_RESET``
       in the first read after ``rst_n`` rises at each phase of ``pclk``
   * - ``+test=starve``
     - the starvation case above with every input as the victim on every
       output, each round at a phase at which the victim starves without the
       reservation, and the wait of every held cell bounded by the
       reservation, then for one member of each group a wait that reaches 64
       cycles in the cycle of its grant (reached at 2 inputs per buffer
       only), swept over the offsets of one credit return period, after
       which the partner's cells must still leave, and last the members of
       one group (the pair at 2 inputs per buffer, three members while the
       fourth floods at 4) that each hold one cell for an output that every
       other input floods, each started 0 to 21 cycles after the one below
       it, whose cells must leave within one more turn of the output per
       member below than a single held cell

Each run draws its ``pclk`` phase against ``clk`` from its seed, rounded to
the 1 ps time precision, and checks at every ``pclk`` edge that its own edge
count places the edge. From release 2.3 on, the sign-off's list of the
patched bench runs ``+test=resets``, ``+test=crossing`` and ``+test=apb``
with ``+seeds=3``, each seed from both resets with ``pclk`` restarted at its
own phase. ``make bench-seeds`` and ``make bench-eco-seeds`` run every test
on seeds 1 to 30 (run M3).

.. list-table:: Other runs and checks
   :header-rows: 1
   :widths: 30 70

   * - run or check
     - shows
   * - tile bench
     - slot allocation, head advance and free, each ``xp_credit`` pulse in
       the cycle of its cell's last beat on ``out_*``, and the no-gap rule
       on one tile, and a reset on the last beat of a cell of each buffer,
       which leaves no credit pulse
   * - tile bench, ``+test=reset``
     - a reset of minimum length while every buffer holds cells and a
       credit is owed to the top, on the edge that frees a slot of each
       buffer and on an earlier beat, with ``xp_credit`` low after every
       edge of it, then a cell from as many inputs of every group as a
       buffer has slots, drawn at random, in the first cycle after it
   * - bench built at 2 inputs per buffer (``make bench-ipb2``, in CI)
     - release 1.0's configuration: the sustained and hot-spot figures, the
       starve run with its bound checks and the random-destination figure
       at 2
   * - checks bound into the plane
     - in every run of ``make bench`` and ``make bench-ipb2``, that every
       tile leaves reset on the edge on which the core does, that no input
       takes an output's reservation twice while another input of its group
       waits at the 64-cycle limit for it, and at 2 inputs per buffer that no
       head reaches the limit while the other input of its pair holds that
       reservation, from internal state that the sign-off's bench, held to
       the ports, does not read. They also measure the credit loop, from a
       freed slot to beat 0 of the next cell written into it
   * - ``+test=drops`` (``make bench-long``)
     - every ``DROPPED`` counter past bit 27, from a lone SOC on every input
       in every cycle (2^27 drops, about 134 million cycles), then good cells
       and a snapshot read against the model
   * - protocol models
     - the message model and the pipeline model of credits and slots, at 2
       and at 4 inputs per buffer, for ownership, data, order and deadlock
   * - flat timing across the hierarchy
     - setup and hold in both modes at every corner, with the spine and credit
       paths to the farthest tile at SS and into the nearest tile at FF, and
       ``tx_*`` and ``rx_credit`` from the ``clk`` pin
   * - skew and insertion
     - the budgets of Clock tree budgets at SS and FF
   * - Vt mix
     - SLVT cells at most 35%
   * - scan shift simulation
     - a pattern through every chain of both levels
   * - four-state reset check
     - no control output unknown after reset
   * - power ratio
     - the virus run's standard-cell power at least that of the sustained run
   * - IR per level
     - each level against its share, and the sum against 2.4% at the virus
       load
   * - floorplan check
     - utilization, pin sides, channel, tile pitch, macro orientation, chains
       and routing layers of the placed design

Release 2.2 ECO
---------------

Release 2.2 adds output disables and a release number in ``ID`` to the
signed-off release 2.1. Bit *o* of the new field ``OUTPUT_DISABLE`` in
``INPUT_ENABLE`` takes output *o* out of service, and each input then drops a
cell for that output whole at its SOC and owes its link credit back at once.
The interface specification gives the function in sections Registers and
Ingress.

RTL change
~~~~~~~~~~

The change stays in the top's register block and ingress units. In ``pclk``
the handshake's data register and the read-back copy of the configuration
each grow by 8 bits, and in ``clk`` the core copy grows by 8 flops. Each
ingress unit gains the drop condition, the SRAM write enable of a dropped
cell, a second source of owed credits and a ``DROPPED`` counter that can add
two in one cycle. All new flops are in the top, and the tiles, SRAMs, spine
and credit units are untouched.

The figures of this section are from run X1, the ECO's first build.

.. list-table:: Synthesis of the top, run X1
   :header-rows: 1
   :widths: 40 30 30

   * - count
     - release 2.1
     - release 2.2
   * - cells
     - 22,598
     - 22,783
   * - registers
     - 5,136
     - 5,160

The patched RTL synthesizes to 185 more cells. Both cell counts include the
tile and SRAM instances, which the count of the top's own logic in Inputs per
buffer leaves out.

Flow
~~~~

Release 2.1's RTL, bench and scripts stay as they are, and make rebuilds
release 2.1's routed plane from them as the ECO's start. The RTL and bench
changes are patches under ``eco/``, which make applies to copies in the build
folder. The ECO then runs in scripted stages:

#. synthesis of the patched RTL, with the plane's own synthesis
#. the change set
#. the cones of the change points, cut at nets of the start
#. the netlist stage, which edits the routed start
#. the route stage, on the ECO's nets alone
#. the finish: fill, checks, scan chains traced from the routed database,
   extraction, GDS and the views

The project's own equivalence proof shows the ECO's routed netlist equal to
the patched RTL.

Change set
~~~~~~~~~~

The change set comes from an equivalence comparison of release 2.1's
synthesized netlist against the patched RTL. Its failing points are the three
read-data bits at which ``ID`` changes. The comparison takes the new registers
as having no partner, so a second comparison that pairs registers one to one
counts the points that rest on them, 480 in run X1, the failing points among
them. The change set holds both, with the new flops' own inputs. The cones
script checks its own count of points on new registers against the
comparison's.

.. list-table:: Change set, run X1
   :header-rows: 1
   :widths: 20 12 68

   * - kind
     - points
     - of which
   * - register inputs
     - 440
     - ``DROPPED`` counter bits 256, free-list bits 64, owed-count bits 32,
       cell-destination bits 24, cell-slot bits 24, state bits 16 and the
       new flops 24
   * - SRAM pins
     - 56
     - write enable and write address of each input
   * - output ports
     - 8
     - ``prdata[15:8]``
   * - all
     - 504
     - 

Cones
~~~~~

Each change point's fan-in cone is taken from the patched netlist down to
registers, ports and macro pins. The cone is cut wherever a net of the routed
start computes the same function. Candidate nets come from a bit-parallel
simulation of both netlists on the same random leaf values, and a SAT solver
proves each candidate before it is used, either as the net itself or as its
complement through one inverter. In run X1 the cones copy 1,505 cells and
reuse 583 start nets. Registers keep their names, and copied gates and their
nets get new names with the prefix ``eco_``.

Netlist stage
~~~~~~~~~~~~~

The netlist stage copies the cells into the routed start and moves each
change point to its new driver. An output port keeps its output buffer, and
the buffer's input moves. A port that is read for the first time
(``pwdata[15:8]`` and ``pstrb[1]``) gets a buffer of its own. Start cells that
drive nothing any more are removed, 1,331 of them in run X1. The new cells
are placed at the mean of what they connect to and legalized with every start
cell locked. Fill is taken out for this and put back by the finish.

Each new flop takes the clock net of the nearest flop of its clock, which is
a leaf of that clock's tree, and that flop's scan enable, and it joins that
flop's chain just ahead of it. The top has no clock gates, so the load
enables of the new flops are in the copied cones, as synthesis built them. In
run X1 the flops of the core copy join chain 18 and the ``pclk`` flops join
chain 32.

Route stage
~~~~~~~~~~~

The router routes the ECO's nets incrementally. Where it leaves violations,
the nets that it names are ripped up and routed again, for up to four rounds.
Setup, hold, slew and capacitance are then repaired on the ECO's nets alone,
with the margins of the plane's own route repair (for hold, the routed column
of Hold repair margins). Every other cell and net is untouchable and locked in
place meanwhile.

Frozen table
~~~~~~~~~~~~

The ECO's sign-off holds the layout to the routed start by a frozen table.

.. list-table:: Frozen table
   :header-rows: 1
   :widths: 20 80

   * - entry
     - contents
   * - keep
     - ports, pins, pin order, outline, clock tree and placement
   * - exceptions
     - the new flops, which are new sinks of the clock tree, and the removed
       cells. The netlist stage writes the list, and a copy of it is
       committed, which make compares with the build.

The ECO's own goals on cells added, removed and moved and on nets rerouted are
set from the change set. They stand in the ECO's sign-off configuration and in
its run record (run X1).

How release 2.1 is still built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-plane``, or any other plane target, builds release 2.1's plane
in ``build/xbar_plane`` exactly as before. ``make handoff-eco`` builds release
2.2's plane from it in ``build/xbar_plane_eco``. ``make handoff`` gathers
release 2.2's plane in ``build/handoff/xbar_plane`` and release 2.1's in
``build/handoff/xbar_plane_2.1``.

Release 2.3 crosstalk ECO
-------------------------

Release 2.3 times crosstalk on the routed plane and fixes what it finds as an
ECO on release 2.2's routed plane and on the tile. The function is release
2.2's. The plane's level is ``xbar_plane_si`` and the tile's ``xbar_tile_si``.

Crosstalk check
~~~~~~~~~~~~~~~

The sign-off times no crosstalk, so the check is the project's own
(``checks/crosstalk_timing.tcl``, ``make crosstalk-eco`` on release 2.2 and
``make crosstalk-si`` on release 2.3). It times the routed plane flat, with
each tile copy's netlist and wires in place, in the router's own timer with
its crosstalk terms. A net's neighbours whose timing windows meet its edge
slow its late edge and hasten its early one by the coupling of the
extraction, at the router's factor of 2 on that coupling. Every other term
is the sign-off's: the sign-off's extraction of each level at SS, TT and FF,
5% OCV, 30 ps of setup and 8 ps of hold uncertainty, in both modes. The
router's other sign-off factors are held neutral and its fitted terms are
left out, so that with the terms off it times as plain static timing does.

``pclk`` runs from its own source, so its nets may switch at any time in a
``clk`` cycle. Each state is also timed with ``pclk`` half a core period
later, and each endpoint takes the larger of the two deltas.

The flat check runs on the same extraction in the open timer and writes the
constraints as it read them, with the reference pins of the port budgets
that it chose, and the router's runs read that file. The flat check is also
run in the router's timer, and the run with the terms off must give its
slack within 0.5 ps on the 1,000 worst setup and 1,000 worst hold endpoints
of each corner and mode. An endpoint's delta is its slack with the terms on
less its slack with them off. It is judged at the lowest of its flat slack
in either timer, its sign-off slack where the sign-off's reports list it,
and its slack with the terms off, plus its delta. Judged setup counts at SS,
judged hold at SS, TT and FF.

The two timers differ on output ports with a budget on a reference pin:
the open timer takes that pin's late arrival for the required time and the
router the early one, up to 52 ps apart. Register endpoints differ by up to
4 ps where large nets are reduced differently. The judgement takes the lower.

The check also reports skew and insertion to the port registers with the
terms on, the largest stage delta by net class, and the nets that the
router's noise cures would buffer, from a trial that is taken back. It
cannot see the coupling between a top wire over a tile and the tile's own
wires, which neither level's extraction holds, or glitches on quiet nets.

Estimate on release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

On release 2.2 as released (run X2), judged setup at SS is -505.6 ps in func
mode, with 1,550 endpoints below 0, and judged hold -32.4 ps at FF, with 309
endpoints below 0. Skew (43.0 ps) and insertion to the port registers
(345.7 ps) hold with crosstalk, and no clock net takes a delta. The spine's
late edges are slow (120 to 175 ps at SS on its INVx1 stages), more than half
of each stage's load is coupling, and all its bits switch in one window, so
each stage takes 30 to 100 ps more. Six scan hops inside every tile miss hold
by up to 1.1 ps.

Change list and budgets
~~~~~~~~~~~~~~~~~~~~~~~

``flow/si_change_list.py`` derives the change list and the goals from the
estimate, a query of the start's spine nets and M7 wires
(``flow/si_query.tcl``), the track count of the channel and the sign-off's
extraction. The list is committed (``eco/si_change.tcl``, with the
derivation in ``eco/si_change.json``), so that the ECO builds before its
start is signed off, and ``make si-change-checked`` derives it again from a
build and compares.

.. list-table:: Change list
   :header-rows: 1
   :widths: 30 50 20

   * - part
     - rule
     - count
   * - spacing rule or upper layers
     - spine and credit nets whose setup stage slows by 60 ps or more, while
       every 2 um of the channel that they cross keeps half its free tracks
     - 1,212
   * - off M7 over the tiles
     - top nets with an M7 wire over a tile's outline
     - 72
   * - larger drivers
     - drivers of spine and credit nets whose stage slows by 10 ps or more
       and that have no tap in a tile row next to their chain's source row
     - 3,067
   * - near taps
     - taps in those rows of the listed nets, timed again and padded
     - 525
   * - delay cells
     - hold endpoints below 0 at the top: a register or SRAM pin, or the
       top's side of the tile pin that feeds a capture register; two cells
       where the miss is over 20 ps
     - 268 at 261 pins
   * - coupling neighbours
     - nets that take 10% or more of a respaced net's capacitance
     - 204
   * - the tile
     - hold endpoints on paths inside a tile
     - 6 hops

The placed-cell headroom is 4,754 cells (90,000 less 85,246), of which at
most 3,458 hold buffers, and 1.23 mW of sustained power. Six cells a tile
(48 in the plane) go to the tile's ECO and the rest to the top. The goals of
``xbar_plane_si`` are 793 cells added, none removed, 3,067 moved and
resized, and 9,208 nets routed again, and those of ``xbar_tile_si`` 6 cells
added and 534 nets.

The channel
~~~~~~~~~~~

``make channel-tracks`` counts the routing tracks of M3, M5 and M7 at each
2 um of height in the channel, between the ingress strip's east edge and the
tile column: 44.9 um wide in the layout, against the 26 um of the floorplan
budget. In release 2.2 the fewest free tracks at any height are 179 on M3,
295 on M5 and 181 on M7.

ECO stages
~~~~~~~~~~

The ECO runs on release 2.2's routed plane as make rebuilds it, in
``build/xbar_plane_si``. Nets and cells are found by name from the change
list, and every cell that the list does not name stays locked.

#. Wires. The listed nets may take a double-spacing rule on the channel's
   vertical layers, or keep to M4 to M7 (``si_wire_fix``). Both routed
   their nets longer than before and slowed the spine more than they gained
   (run X3), so neither is taken. The stage takes the 72 nets off M7 over
   the tiles and routes them again.
#. Cells. Each listed driver takes the next larger size of its kind and Vt,
   and each hold pin takes its delay cells beside it. The cells are
   legalized with every other cell locked, and their nets routed again.
#. Pads. The crosstalk check on the cell stage's own extraction names the
   hold pins that still miss, the near taps among them, and the capture
   registers of the input ports and the SRAM pins below 3 ps, since the
   sign-off's extraction reads their early edges up to 3.8 ps lower than the
   flow's. They take delay cells as in the cell stage.
#. Finish: fill, checks, scan chains, extraction, GDS and views.

The tile's ECO (``make tile-si``) puts one ``HB1xp67`` ahead of each of the
six scan inputs on release 2.1's routed tile, routes their nets again, and
writes views whose abstract must equal release 2.1's. The plane's ECO and
its checks take these views and the tile's netlist.

The project's own equivalence proofs show the routed plane equal to release
2.2's patched RTL and the routed tile equal to the tile's RTL. The frozen
tables keep ports, pins, pin order, outline, clock tree and placement; the
plane's exceptions are the listed drivers, which may move to fit their
larger size.

How releases 2.1 and 2.2 are still built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's tile and plane and release 2.2's plane build as before, in
``build/xbar_tile``, ``build/xbar_plane`` and ``build/xbar_plane_eco``.
``make handoff`` gathers release 2.4's tile and plane in ``xbar_tile`` and
``xbar_plane``, release 2.2's plane in ``xbar_plane_2.2``, and release 2.1's
tile and plane in ``xbar_tile_2.1`` and ``xbar_plane_2.1``.

Targets
-------

Measured values are kept in the README and the run records.

.. list-table:: Targets
   :header-rows: 1
   :widths: 30 36 34

   * - target
     - limit
     - measured by
   * - core clock
     - 1.0 GHz at SS (0.63 V, 100 C)
     - sign-off timing, ``func``
   * - APB clock
     - 100 MHz, asynchronous to ``clk``
     - sign-off timing and crossing check
   * - scan shift
     - 100 MHz, full scan, every register clocked and ``scan_en`` timed in
       ``shift`` mode
     - sign-off timing, ``shift``; flat timing check (no register without a
       clock); scan shift simulation
   * - clock gating
     - throughout: every register of the top's load-enabled banks (snapshot
       holding and snapshot registers, event counters, both copies of
       ``INPUT_ENABLE``, configuration data) behind a clock gate, and the
       tiles' beat registers behind theirs
     - clock gating count of the final netlist (``make clock-gating-eco``)
   * - uncertainty
     - setup 30 ps, hold 8 ps, hold also met at FF
     - sign-off timing
   * - port budgets
     - 450 ps in, 500 ps out (ports and credits), APB 4.5 ns each way
     - sign-off port budgets
   * - Vt mix
     - SLVT at most 35% of cells
     - Vt mix script
   * - clock tree
     - skew 100 ps, insertion 600 ps across the hierarchy
     - skew and insertion script
   * - tile outline
     - about 3:1 at 52% starting utilization, inputs and credits west,
       output east, M1 to M6
     - floorplan report and floorplan check
   * - top
     - tile pitch a multiple of the bump pitch, channels at most 10 um,
       signals to M7, M8 and M9 for power
     - floorplan check, sign-off routing
   * - supply
     - VDD and VSS bumps at 50 um pitch
     - sign-off power grid
   * - IR drop
     - 3% of 0.70 V per rail at 1.25x the virus load
     - sign-off IR per level, IR sum script
   * - tile crossing
     - at most 5 cycles, output idle
     - ``+test=single``
   * - credit loop
     - at most 13 cycles
     - ``+test=single``
   * - throughput
     - 125 cells per 1000 cycles per output, sustained
     - ``+test=sustained``
   * - power virus
     - at least the sustained standard-cell power
     - power ratio script
   * - size
     - tile about 25,000 and top about 17,000 instances, estimates
     - placed instance counts of the final layouts (``make
       instance-counts``), against the estimates as above
   * - placed logic cells, release 2.1
     - plane at most 90,000, counted as above
     - ``make instance-counts``
   * - hold buffers, release 2.1
     - plane at most 9,000
     - ``make instance-counts``, causes by ``make breakdown``
   * - sustained standard-cell power, release 2.1
     - at most 46.0 mW, from the bench runs and windows of release 2.0
     - power ratio script, groups by ``make breakdown``

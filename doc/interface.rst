Glasswort-XBAR interface
========================

Glasswort-XBAR is one switch plane of a fabric element, an 8-port combined
input-crosspoint queued crossbar in ASAP7 that runs at 1.0 GHz (SS, 0.63 V,
100 C). Each input stores up to eight cells in its own SRAM, kept in eight
virtual output queues (VOQs), and sends them one at a time on a broadcast spine
to eight crosspoint tiles. Each tile (``xbar_tile``) serves one output from
small crosspoint buffers, each used by a group of inputs, and returns
crosspoint credits to the top (``xbar_plane``), which also holds the link
credits towards the linecards and an APB4 register block.

This document covers what a testbench sees at the ports of both levels and in
the registers. The testbench and its reference model need nothing else. It
describes release 2.2, which adds output disables and a new ``ID`` value to
release 2.1. Both are marked as from release 2.2 where they appear.

Cells and buses
---------------

A cell is 64 bytes, carried as exactly 8 beats of 64 bits. Every beat comes
with a valid bit, and the first beat of a cell carries a start-of-cell (SOC) bit
and a 3-bit destination (the output number, 0 to 7). The plane adds no header
and never changes the data, so the testbench should put the input number and a
sequence number into the data of each cell to identify it at the output.

Every multi-port bus carries one field per port. Port *i* of a bus whose field
is W bits wide is bits [W*i+W-1 : W*i]. For example, the destination of input 3
is ``rx_dest[11:9]`` and beat data of output 5 is ``tx_data[383:320]``.

We number ``clk`` rising edges. A signal launched by edge *n* is on the wire
during cycle *n* and is sampled by edge *n+1*. A testbench that drives inputs
and samples outputs at rising edges therefore sees any output one cycle after
the edge that registered it.

Top ports
---------

Every input is driven by a ``BUFx4_ASAP7_75t_L``, and every output drives
10 fF. Budgets are counted from the mean clock arrival at the registers. An
input delay of 450 ps means that the input settles at most 450 ps after that
arrival, and an output delay of 500 ps means that the output settles at least
500 ps before the next one.

.. list-table:: ``xbar_plane`` ports
   :header-rows: 1
   :widths: 16 7 7 7 24 14 25

   * - name
     - dir
     - width
     - clock
     - budget
     - driver / load
     - function
   * - ``clk``
     - in
     - 1
     - 
     - 1.0 GHz (100 MHz in shift)
     - ideal source
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - untimed into its synchronizer
     - BUFx4
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - 100 MHz, asynchronous to ``clk``
     - ideal source
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - untimed into its synchronizer
     - BUFx4
     - APB reset, active low
   * - ``rx_valid``
     - in
     - 8
     - ``clk``
     - 450 ps input delay
     - BUFx4
     - beat valid, per input
   * - ``rx_soc``
     - in
     - 8
     - ``clk``
     - 450 ps input delay
     - BUFx4
     - start of cell, per input
   * - ``rx_dest``
     - in
     - 24
     - ``clk``
     - 450 ps input delay
     - BUFx4
     - destination, 3 bits per input
   * - ``rx_data``
     - in
     - 512
     - ``clk``
     - 450 ps input delay
     - BUFx4
     - beat data, 64 bits per input
   * - ``rx_credit``
     - out
     - 8
     - ``clk``
     - 500 ps output delay
     - 10 fF
     - link credit pulse, per input
   * - ``tx_valid``
     - out
     - 8
     - ``clk``
     - 500 ps output delay
     - 10 fF
     - beat valid, per output
   * - ``tx_soc``
     - out
     - 8
     - ``clk``
     - 500 ps output delay
     - 10 fF
     - start of cell, per output
   * - ``tx_data``
     - out
     - 512
     - ``clk``
     - 500 ps output delay
     - 10 fF
     - beat data, 64 bits per output
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - 4.5 ns input delay
     - BUFx4
     - APB4 control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - 4.5 ns input delay
     - BUFx4
     - byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - 4.5 ns input delay
     - BUFx4
     - write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - 4.5 ns input delay
     - BUFx4
     - write byte strobes
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - 4.5 ns input delay
     - BUFx4
     - ignored
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - 4.5 ns output delay
     - 10 fF
     - read data
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - ``pclk``
     - 4.5 ns output delay
     - 10 fF
     - transfer done, error
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 0 in func mode, 4.5 ns input delay in shift mode
     - BUFx4
     - scan shift enable
   * - ``scan_in``
     - in
     - 33
     - ``clk`` (bit 32: ``pclk``)
     - shift mode only, 4.5 ns input delay
     - BUFx4
     - chain inputs
   * - ``scan_out``
     - out
     - 33
     - ``clk`` (bit 32: ``pclk``)
     - shift mode only, 4.5 ns output delay
     - 10 fF
     - chain outputs

BUFx4 stands for ``BUFx4_ASAP7_75t_L``. Every ``rx_*`` input enters a register
with no logic in front of it. The ``tx_*`` outputs come from the tiles' output
registers through buffers only, and ``rx_credit`` comes from a register gated
by the core reset (see Link credits).

Tile ports
----------

The tile is hardened once and placed eight times, one per output. Its inputs
and ``xp_credit`` are on the west edge and its output on the east edge. In the
tile's own runs we assume the same driver (``BUFx4_ASAP7_75t_L``) on every
input and 10 fF on every output. In context the top's spine taps drive the
inputs and the top's east strip buffers load the outputs.

.. list-table:: ``xbar_tile`` ports
   :header-rows: 1
   :widths: 16 7 7 7 30 33

   * - name
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk``
     - in
     - 1
     - 
     - 
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - as ``sp_*``
     - synchronous reset from the top's reset pipeline
   * - ``tile_index``
     - in
     - 3
     - 
     - constant, untimed
     - output number, tied off at the top
   * - ``sp_valid``
     - in
     - 8
     - ``clk``
     - derived in the specification, section Spine and credit budgets
     - spine beat valid, per input
   * - ``sp_soc``
     - in
     - 8
     - ``clk``
     - derived in the specification, section Spine and credit budgets
     - spine start of cell, per input
   * - ``sp_dest``
     - in
     - 24
     - ``clk``
     - derived in the specification, section Spine and credit budgets
     - spine destination, 3 bits per input
   * - ``sp_data``
     - in
     - 512
     - ``clk``
     - derived in the specification, section Spine and credit budgets
     - spine beat data, 64 bits per input
   * - ``xp_credit``
     - out
     - 2
     - ``clk``
     - derived in the specification, section Spine and credit budgets
     - crosspoint credit pulse, one bit per buffer (group)
   * - ``out_valid``, ``out_soc``
     - out
     - 1 each
     - ``clk``
     - register output, share of the ``tx_*`` budget derived in the
       specification, section Spine and credit budgets
     - to ``tx_valid``, ``tx_soc`` of the same number
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - as ``out_valid``
     - to ``tx_data`` of the same number
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 0 in func mode, 6.5 ns input delay in shift mode (the top's 4.5 ns
       and its ``scan_en`` tree)
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - ``clk``
     - shift mode only, 5.2 ns each way (the top's 4.5 ns and its wiring
       between the south pins and tile 7)
     - tile chains

The spine carries, for each input *j*, a 69-bit beat (valid, SOC, destination,
data). A cell is always sent as 8 consecutive beats with ``sp_valid[j]`` high,
``sp_soc[j]`` high on the first, and ``sp_dest[j]`` equal to the destination on
all 8. ``sp_valid[j]`` is low between cells unless the next cell's first beat
follows directly. Every input goes into a capture register with no logic in
front of it. The cell belongs to this tile when the
captured ``sp_soc[j]`` is high and the captured ``sp_dest[j]`` equals
``tile_index``, and its 7 later beats follow on the next 7 cycles.

``xp_credit[g]`` is a one-cycle pulse for each slot of buffer *g* that is
freed. Buffer *g* serves the inputs of group *g*, which are inputs
*g*·IPB to *g*·IPB + IPB − 1, where IPB is ``INPUTS_PER_BUFFER`` (4 from
release 2.0, so the groups are {0..3} and {4..7} and ``xp_credit`` is 2 bits
wide). Release 1.0's configuration has IPB = 2, groups {0,1}, {2,3}, {4,5},
{6,7} and a 4-bit bus.

Ingress
-------

A beat is a cycle in which ``rx_valid[i]`` is high. ``rx_soc``, ``rx_dest``
and ``rx_data`` are ignored in every other cycle. The first beat of a cell has
``rx_soc[i]`` high and the other seven have it low. ``rx_dest[i]`` is read on
the SOC beat only. A cell may have idle cycles between its beats.

Each input has 8 cell slots. An SOC that finds a free slot takes one, and the
cell's beats are stored in it. When the eighth beat is stored, the cell joins
the VOQ of its destination (store and forward), and ``ACCEPTED[i]`` counts it.
From then on the cell will be delivered. Each input is in one of three states:
idle, receiving (a slot is held) or discarding (no slot). Both cell states
count beats, and a cell ends after its eighth beat.

From release 2.2 an output can be taken out of service with
``OUTPUT_DISABLE`` (see Registers). An SOC with destination *d* is for an
output out of service when bit *d* of the core's copy of ``OUTPUT_DISABLE`` is
1 and the core's configuration is valid. Such a cell is dropped whole at its
SOC, and the input discards its beats as for an overrun. None of its beats is
written to the SRAM and it holds no slot, but its link credit is owed back at
once (see Link credits). An SOC that finds no free slot is an overrun whatever
the state of its output.

.. list-table:: Ingress cases for input *i*
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - counters and sticky errors
   * - SOC in idle with a free slot, for an output in service, then 7 beats
       without SOC
     - cell stored, joins its VOQ after the eighth beat, delivered once
     - ``ACCEPTED[i]`` +1
   * - SOC in idle with no free slot, for any output
     - the whole cell is dropped, the input discards the next beats until 8
       beats in all or the next SOC
     - ``DROPPED[i]`` +1, ``OVERRUN[i]`` set
   * - SOC while receiving, after 1 to 7 beats, for an output in service
     - the partial cell is dropped and its slot returned (one link credit
       owed), and the new cell that the SOC starts takes over that same slot
       in the same cycle
     - ``DROPPED[i]`` +1, ``BROKEN[i]`` set, plus the counts of the new cell
   * - SOC while discarding
     - the discarded cell was counted already, the new SOC starts a new cell
       under the rules of this table
     - only those of the new cell
   * - SOC in idle or while discarding, with a free slot, for an output out
       of service (from release 2.2)
     - the whole cell is dropped, the input discards the next beats until 8
       beats in all or the next SOC, the free list is unchanged and one link
       credit is owed
     - ``DROPPED[i]`` +1, no sticky error
   * - SOC in idle or while discarding, with no free slot, for an output out
       of service (from release 2.2)
     - an overrun, as in the second row, and no credit is owed
     - ``DROPPED[i]`` +1, ``OVERRUN[i]`` set
   * - SOC while receiving, after 1 to 7 beats, for an output out of service
       (from release 2.2), with or without a free slot: two drops in one
       cycle
     - the partial cell is dropped and its slot returned, and the new cell is
       dropped whole without taking that slot, so two link credits are owed
       and there is no overrun
     - ``DROPPED[i]`` +2, ``BROKEN[i]`` set
   * - beat without SOC while receiving or discarding
     - stored, or discarded, as the next beat of the cell
     - none (``ACCEPTED[i]`` on the eighth stored beat)
   * - beat without SOC in idle
     - discarded, the input stays idle
     - ``STRAY[i]`` set, no counter
   * - any beat while the core is in reset
     - ignored, no state is kept
     - none

``ACCEPTED[i]`` and ``DROPPED[i]`` are 32-bit counters that wrap.
``DROPPED[i]`` counts cells dropped for any reason (overrun, broken cell or
output out of service). The sticky errors ``BROKEN[i]``, ``OVERRUN[i]`` and
``STRAY[i]`` stay set until a snapshot (see Registers) copies and clears
them. A cell that was accepted is never dropped later, and a dropped cell
never appears at an output.

Outputs out of service
~~~~~~~~~~~~~~~~~~~~~~

The disables are meant for an egress link that is out of service while its
input side still carries traffic. Replacing a linecard still needs a core
reset (see Link credits).

A change of ``OUTPUT_DISABLE`` takes effect at the ``clk`` edge at which the
core loads its copy, which is the edge at which it applies the input enables.
An SOC that the ports sample at that edge or later is judged by the new value,
and an SOC sampled earlier by the old value. A cell whose SOC came before that
edge therefore keeps its slot and is delivered, even if its output goes out of
service before its last beat. At the ports the edge lies between the first
access cycle of the write and its completion, as the snapshot edge does. A
testbench that checks only the ports must accept either outcome for an SOC in
that window, in either direction of the change, and reconcile the cells it
expected with ``DROPPED[i]``.

Taking an output out of service changes nothing behind the VOQs. Cells that
have joined a VOQ for that output still leave at it, and the tiles,
crosspoint credits and scheduling behave as before. While the core's
configuration is invalid (after either reset until the resend lands, see
Clocks and resets) no output is out of service.

Link credits
------------

Every input owes its linecard credits, one per free slot. The owed count per
input runs from 0 to 8 and is set to 8 only by ``rst_n``. Each slot that goes
back to the free list adds one. A slot goes back when the scheduler's read of
its cell is granted (shortly after the cell joins its VOQ, before it is read
out) and when a broken cell is dropped. A slot's credit is owed from its cell's
read grant, which is at least 6 edges before the cell's first ``tx`` beat. From
release 2.2 a cell dropped for an output out of service adds one too. For the
count it takes a free slot and returns it in the same cycle, so it is dropped
this way only when a slot is free. A cell that found no free slot held none and
returns none. Up to three slots return in one cycle (a read grant, a broken
cell and a cell dropped for an output out of service), and the owed count rises
by each of them.

One credit is paid per cycle, as a one-cycle high pulse on ``rx_credit[i]``,
while all of these hold:

* the owed count is above 0,
* input *i* is enabled in the core's copy of ``INPUT_ENABLE``,
* the core's configuration is valid, which means that the configuration has
  been sent to the core since the last reset of either domain (see Clocks and
  resets).

``rx_credit[i]`` can be high on consecutive cycles, and each high cycle is one
credit. After a core reset the input pays its 8 credits on 8 consecutive cycles
once the configuration is valid. Neither ``presetn``, nor disabling an input,
nor anything else but ``rst_n`` clears the owed count, so credits are kept
across a disable and a ``presetn``. ``rx_credit`` is low from the asynchronous
assertion of ``rst_n`` and stays low until the configuration is valid again.

The linecard (the testbench model) must:

* keep a credit count, held at zero while ``rst_n`` is low,
* add one for each cycle in which ``rx_credit[i]`` is high,
* send an SOC only while it holds a credit, and spend one credit at each SOC,
* abandon a cell in progress when ``rst_n`` asserts.

The throughput figures assume a linecard turnaround of at most 32 cycles, from
the cycle of a credit pulse to the first beat of the next cell that it allows,
when the linecard has a cell waiting.

For a linecard that follows these rules, this sum holds in every cycle:

   credits held by the linecard + credits owed + credit pulses and SOCs still
   on the link + occupied slots = 8.

A slot is occupied from its SOC until its cell's read is granted, and a cell
dropped for an output out of service occupies none. For such a linecard the
sum also keeps the owed count within 0 to 8 in every cycle, three returns in
one cycle included, so the stop at 8 described below never acts.

Once traffic has stopped, every accepted cell has been delivered and the input
is enabled with a valid configuration, the testbench checks that the credits
held by the linecard equal the free slots, and that both equal 8. At the ports
this means that each linecard holds exactly 8 credits and no further
``rx_credit`` pulse arrives.

A linecard that sends an SOC without a credit is not protected. If a slot is
free the cell is accepted, or dropped with its credit owed when its output is
out of service, and otherwise it is dropped as an overrun. The conservation
rule no longer holds until the next ``rst_n``. The owed count then stops at 8,
and returns beyond that are not owed.

Disabling an input stops only its credit payments. Cells sent on credits
already paid are accepted and delivered as usual, and cells in its VOQs still
leave. Enabling it again resumes payment of the owed credits.

Replacing a linecard needs a core reset, in release 2.2 as before. The old
card leaves with the credits it holds and the new card starts with none. A
credit is paid only for a slot that returns, and only ``rst_n`` sets the owed
count back to 8, so neither disabling the input nor taking its output out of
service gives the new card a credit.

Egress
------

Output *o* sends every cell on ``tx_valid[o]``, ``tx_soc[o]`` and
``tx_data[o]`` as 8 consecutive beats, with ``tx_valid[o]`` high on all 8,
``tx_soc[o]`` high on the first only and the beats in their original order.
``tx_valid[o]`` is low, or the next cell's SOC follows directly, between cells.
There is no back pressure on ``tx_*``, and ``tx_soc`` and ``tx_data`` have no
meaning while ``tx_valid`` is low.

The testbench checks:

* Every accepted cell leaves exactly once, at the output named by its
  destination, with its 512 bits of data unchanged.
* Cells from one input to one output leave in the order in which they arrived.
* No other order is guaranteed. Cells from different inputs to one output may
  leave in any order.
* Every cell that left an output is counted once in ``SENT[o]``.

Latencies are given for an idle plane, that is with the input's spine idle, the
crosspoint credit available and the output idle.

.. list-table:: Latency with no contention
   :header-rows: 1
   :widths: 35 30 15 20

   * - path
     - measured between
     - cycles
     - bound
   * - end to end
     - edge that registers the last ``rx`` beat in the ingress input register,
       edge that registers the first ``tx`` beat
     - 8 edges
     - none
   * - link credit
     - on an idle plane, a cell's last beat on ``rx_*`` in cycle *n*, its
       credit on ``rx_credit`` in cycle *n* + 4
     - 4
     - none
   * - tile crossing
     - first beat on the tile's ``sp_*`` pins, same beat on ``out_*``
     - 4
     - 5
   * - crosspoint credit loop
     - edge that registers ``xp_credit`` in the tile, edge that writes beat 0 of
       the next cell into the freed slot
     - 7 edges
     - 13

For a testbench at the top ports, end to end means that a cell whose last beat
is driven on ``rx_*`` in cycle *n* has its first beat on ``tx_*`` in cycle
*n* + 9. The 8 edges are the SRAM write of the last beat and the VOQ entry, the
grant, the SRAM read address, the spine register, the tile capture, the slot
write, the read select and the output register.

At the tile pins, the credit loop means that an ``xp_credit[g]`` pulse in cycle
*c* is followed by the SOC of the next cell for that buffer on ``sp_*`` in
cycle *c* + 5, when a cell of group *g* for that output is waiting at the head
of its VOQ and its input's spine is idle. The testbench measures both tile
figures on one tile instance.

Crosspoint credits and scheduling
---------------------------------

Each group has one crosspoint credit counter per output, from 0 to 2, which
equals the free slots of that group's buffer in that output's tile. A granted
cell takes a credit and its slot's ``xp_credit`` pulse gives it back. So at
most 2 cells of one group are on their way to, or stored in, one output at a
time. In each cycle a counter grants at most as many requests as its count
before that cycle's returns, in rotating priority among the group's
requesters. A request that loses is retried the next cycle.

Each input's scheduler sends one cell at a time on its spine. It picks a VOQ
round-robin among the non-empty VOQs whose counter is above zero and not
reserved for another input, starting after the VOQ that was granted last (VOQ 0
first after a core reset), and cells of one input follow each other on the
spine without a gap.

To avoid starvation inside a group, a VOQ whose head has waited 64 cycles
(``CREDIT_WAIT_LIMIT``) for a credit reserves the counter of its output. A
cycle counts as waiting when the VOQ is non-empty and its counter is at 0 or
reserved for another input. The reservation is taken only when the counter holds none, and
the lowest input number wins when two inputs ask in one cycle. An input that
is granted on the counter in the cycle its wait reaches 64 takes no
reservation. While it is
reserved the counter grants only that input, and that input's scheduler picks
the reserved VOQ first once the count is above zero. The reservation ends when
that input is granted on it.

Order between the inputs of a group at a crosspoint counter is free. The
round-robin positions of the schedulers and of the tiles' output arbiters are
fixed as stated, and the testbench checks them cycle by cycle. Beyond that the
reference model can rely on these figures:

.. list-table:: Throughput per output
   :header-rows: 1
   :widths: 40 30 30

   * - workload
     - requirement
     - figure
   * - sustained (framed spread, back to back)
     - 125 cells per 1000 cycles at every output
     - ``FIGURE output_cells_per_kcycle N``
   * - random destinations, back to back
     - measured and reported, no target
     - about 117 expected
   * - random destinations at the payload rate (50/64)
     - every offered cell delivered
     - 
   * - single stream, one input to one output
     - 125 cells per 1000 cycles at the loop of 7
     - 

In the sustained workload every linecard sends back to back, and the *k*-th
cell of input *i* goes to output (*i* + *k*) mod 8. The ``+test=sustained`` run
counts cells at each output over 10,000 cycles (1,250 cell times) after 1,000
cycles of warm-up and prints the lowest of the eight figures, in cells per
1000 cycles with one decimal, as ``FIGURE output_cells_per_kcycle N``. No other
run prints it.

In the payload-rate run each linecard offers a cell in each cell time with
probability 50/64 and a random destination. Every offered cell must be
delivered, and the plane must be empty 1,000 cycles after the last offer.

The ``+test=virus`` run uses the sustained pattern with every data bit toggling
on every beat.

With conforming linecards no accepted cell stays in the plane for more than
2,000 cycles, and the testbench may use this as a watchdog.

Registers
---------

The APB4 block runs on ``pclk``. Registers are 32 bits wide at word addresses,
and an address with ``paddr[1:0]`` not zero is unmapped. ``pprot`` is ignored.
Reserved bits read 0 and ignore writes. Fields new in release 2.2 are marked.
Release 2.1 and earlier read ``ID`` as 0x5842_0100 and have reserved bits in
place of ``OUTPUT_DISABLE``.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x5842_2200
     - identification with the release number
   * - 0x004
     - ``INPUT_ENABLE``
     - RW
     - 0x0000_00FF
     - [7:0] input enables, [15:8] output disables (core-side write)
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - [0] ``CORE_RESET``, [1] ``CONFIG_PENDING``
   * - 0x00C
     - ``SNAPSHOT``
     - WO
     - 
     - any write takes a snapshot (core-side write), reads return 0 without
       error
   * - 0x010
     - ``ERROR``
     - RO
     - none
     - snapshot of the sticky errors
   * - 0x100 + 4\ *i*
     - ``ACCEPTED[i]``
     - RO
     - none
     - snapshot, cells of input *i* that joined a VOQ
   * - 0x120 + 4\ *i*
     - ``DROPPED[i]``
     - RO
     - none
     - snapshot, cells of input *i* dropped for any reason
   * - 0x140 + 4\ *o*
     - ``SENT[o]``
     - RO
     - none
     - snapshot, cells that left output *o*

Every other address is unmapped. *i* and *o* run from 0 to 7.

.. list-table:: ``ID``
   :header-rows: 1
   :widths: 15 15 15 55

   * - bits
     - field
     - value
     - meaning
   * - [31:16]
     - device code
     - 0x5842
     - Glasswort-XBAR
   * - [15:8]
     - ``RELEASE``
     - 0x22
     - release number, from release 2.2. Releases 1.0 to 2.1 read 0x01.
   * - [7:0]
     - reserved
     - 0x00
     - 

.. list-table:: ``INPUT_ENABLE``
   :header-rows: 1
   :widths: 15 15 15 55

   * - bits
     - field
     - reset
     - meaning
   * - [7:0]
     - ``ENABLE``
     - 0xFF
     - bit *i* high allows link credits to input *i*, written only when
       ``pstrb[0]`` is high
   * - [15:8]
     - ``OUTPUT_DISABLE``
     - 0x00
     - bit 8+\ *o* high takes output *o* out of service (see Ingress),
       written only when ``pstrb[1]`` is high (from release 2.2, reserved
       in release 2.1 and earlier)
   * - [31:16]
     - reserved
     - 0
     - 

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [0]
     - ``CORE_RESET``
     - the core is in reset: 1 from the first ``pclk`` edge after ``rst_n``
       falls (a short pulse is never missed) until two ``pclk`` edges after
       ``rst_n`` rises
   * - [1]
     - ``CONFIG_PENDING``
     - the configuration has not yet been sent to the core since the last
       reset of either domain, 1 from the first ``pclk`` edge after either
       reset falls until the automatic resend completes
   * - [31:2]
     - reserved
     - 

.. list-table:: ``ERROR``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [7:0]
     - ``BROKEN``
     - bit *i*: input *i* dropped a partial cell at an SOC
   * - [15:8]
     - ``OVERRUN``
     - bit 8+\ *i*: input *i* dropped a cell for lack of a free slot
   * - [23:16]
     - ``STRAY``
     - bit 16+\ *i*: input *i* received a beat without SOC outside a cell
   * - [31:24]
     - reserved
     - 

Counters count from 0 after ``rst_n`` and wrap at 2^32. A snapshot never
clears them.

Transfers
~~~~~~~~~

Transfers follow APB4 with a setup phase and one or more access phases.
``pslverr`` and ``prdata`` are valid in the access cycle in which ``pready`` is
high. ``prdata`` is 0 for writes and for errors.

* Reads of every register complete with no wait state (``pready`` high in the
  first access cycle).
* Writes to a read-only register fail: they complete with no wait state and
  ``pslverr`` high, and have no effect.
* Reads and writes of an unmapped address complete with no wait state,
  ``pslverr`` high and ``prdata`` 0.
* Writes to ``INPUT_ENABLE`` and ``SNAPSHOT`` are core-side. ``pready`` stays
  low while a request and acknowledge handshake crosses to the core and back,
  and the write completes with ``pslverr`` low when the core acknowledges. Such
  a write completes within 10 ``pclk`` cycles of its first access cycle, plus
  any wait for the automatic resend.
* A core-side write completes at once with ``pslverr`` high in any access
  cycle in which ``CORE_RESET`` is set, so a write still waiting at the first
  ``pclk`` edge after ``rst_n`` falls is aborted, and one that completes at
  that edge has taken effect. A write that completes with ``pslverr`` high has
  no effect: the ``pclk`` copy of ``INPUT_ENABLE`` (both bytes) and the
  snapshot registers keep their previous values.

Every write to ``INPUT_ENABLE`` is one core-side write with one handshake,
which carries both ``ENABLE`` and ``OUTPUT_DISABLE``. A byte whose strobe is
low keeps its ``pclk`` copy, so a write with ``pstrb[1:0]`` both low still
performs the handshake and changes nothing. ``INPUT_ENABLE`` reads back its old
value until the core acknowledges the write, and both bytes of the ``pclk``
copy load at the acknowledge. The core applies the new enables and disables
together, at the edge where it sees the request. A release 2.1 word write
(0x0000_00xx with every strobe high) writes zeros to ``OUTPUT_DISABLE``, so
software of release 2.1 keeps every output in service.

Snapshots
~~~~~~~~~

The sticky errors and the counters live in the core. A write to ``SNAPSHOT``
(any data, any strobes) reaches the core at one ``clk`` edge, the snapshot
edge. At that edge the core copies every counter and sticky error into holding
registers and clears the sticky errors. When the acknowledge reaches ``pclk``,
``ERROR``, ``ACCEPTED``, ``DROPPED`` and ``SENT`` load from the holding
registers, all in one ``pclk`` edge, before the write completes. A read after
the write completes returns the new snapshot.

An event counted at the snapshot edge itself is not in this snapshot and
appears in the next one, and an error flagged at that edge stays set for the
next snapshot. The snapshot edge lies between the first access cycle of the
write and its completion, so a testbench that snapshots during traffic checks
that each counter lies between the model's counts at those two times. During
idle traffic the snapshot must match the model exactly.

Snapshot registers have no reset. Their contents are unknown (X in simulation)
until the first snapshot after power-up, and no reset changes them afterwards.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 25 25 35

   * - clock
     - func mode
     - shift mode
     - notes
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - core, tiles, SRAMs
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - APB block, asynchronous to ``clk``

Both resets are active low and asserted asynchronously. Each is synchronized in
its own domain by two flops that release two edges after the reset rises.

* ``rst_n`` resets the core. Its synchronized copy passes two more registers,
  which also assert with ``rst_n`` itself, before it resets the ingress units,
  schedulers, credit units and tiles synchronously. So the core leaves reset
  4 ``clk`` edges after ``rst_n`` rises and acts first at the fifth edge. In
  the tiles the reset empties every buffer slot without an ``xp_credit``
  pulse, and ``out_valid`` and ``xp_credit`` are low from the first edge that
  samples it. ``rst_n`` also sets the
  ``CORE_RESET`` flag in ``pclk`` through a synchronizer whose first stage is
  set asynchronously, so the flag is seen at the next ``pclk`` edge.
* ``presetn`` resets the ``pclk`` side. The core sees it through its own
  synchronizer and marks its configuration invalid.

Edge counts start at the first rising edge after the reset rises. A release
inside the setup window of that edge can add one edge to every count.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 4 ``pclk`` periods (40 ns), with both
clocks running. A shorter reset may leave a handshake half done. The length is
set by what the reset must clear:

* one ``pclk`` period, started at any phase, for the ``pclk`` side to see the
  reset (or the ``CORE_RESET`` flag) and drop a pending request,
* two ``pclk`` periods for the cleared acknowledge to pass the 2-flop
  synchronizer back into ``pclk``, so that no stale acknowledge is seen after
  the reset,
* 4 ``clk`` edges (4 ns) for the core reset pipeline, rounded with the rest up
  to a whole fourth ``pclk`` period.

State after each reset
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: State after a reset
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - ``rst_n`` alone
     - ``presetn`` alone
     - both
   * - slots, VOQs, cells in flight, tiles
     - all empty, cells lost
     - unchanged, traffic continues
     - all empty, cells lost
   * - owed link credits
     - 8 per input
     - unchanged
     - 8 per input
   * - linecard credits
     - 0 (held at 0 while ``rst_n`` is low)
     - unchanged
     - 0
   * - crosspoint counters, reservations
     - 2, none
     - unchanged
     - 2, none
   * - counters in the core
     - 0
     - unchanged
     - 0
   * - sticky errors in the core
     - clear
     - unchanged
     - clear
   * - ``INPUT_ENABLE`` (``pclk``), both bytes
     - unchanged
     - 0x0000_00FF
     - 0x0000_00FF
   * - core configuration
     - invalid until the resend of the kept value lands
     - invalid until the resend of 0x0000_00FF lands
     - invalid until the resend of 0x0000_00FF lands
   * - outputs out of service (from release 2.2)
     - none until the configuration lands
     - none until the configuration lands
     - none until the configuration lands
   * - ``rx_credit``
     - low until the configuration lands
     - paused until the configuration lands
     - low until the configuration lands
   * - snapshot registers
     - unchanged
     - unchanged
     - unchanged
   * - APB transfer in progress
     - reads complete, core-side writes fail
     - abandoned
     - abandoned

After either reset ends, the ``pclk`` side sends the whole configuration
(both bytes of ``INPUT_ENABLE``) to the core again on its own, once the
``pclk`` side is out of reset and ``CORE_RESET`` is clear. ``CONFIG_PENDING``
reads 1 until this resend completes, which is within 10 ``pclk`` periods after
the later reset ends. Until it lands the core pays no link credits, so the
inputs are silent, and no output is out of service. After ``presetn`` alone
the traffic continues in that interval, so a cell sent then for a disabled
output is accepted and delivered. A software core-side write that starts while
the resend is pending waits with ``pready`` low until the resend completes,
then makes its own handshake. Note that ``presetn`` alone enables every input
and puts every output back in service once the resend of 0x0000_00FF lands, so
software that had disabled inputs or outputs must write ``INPUT_ENABLE``
again.

When ``rst_n`` asserts, every stage of the core's reset pipeline asserts with
it, and the core is reset at the next ``clk`` edge. So ``tx_*`` may show part
of a cell and stop within it. From the first edge after the assertion
``tx_valid`` is low until new cells arrive. The scoreboard discards every expected cell at the
assertion and ignores ``tx_*`` from the assertion until the core leaves reset.

If ``presetn`` asserts during a ``SNAPSHOT`` write, the core may already have
taken the snapshot and cleared its sticky errors, and the snapshot registers
keep their old values. Errors from that interval may then never be reported.
In the same way, if ``presetn`` asserts during an ``INPUT_ENABLE`` write, the
core may already have applied the written value. The written disables then act
until the core sees the reset and marks its configuration invalid, and cells
dropped in that interval stay counted in ``DROPPED[i]``.

Transfers at a reset boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

* ``rx_*``: every beat sampled from the assertion of ``rst_n`` up to and
  including the fourth ``clk`` edge after it rises leaves no state, count or
  error. The beat sampled at the fifth edge, the first cycle after the
  core leaves reset, is handled normally. A conforming linecard holds no credit
  then, so an SOC there is a cell sent without a credit, and a beat without SOC
  there sets ``STRAY``.
* APB during ``presetn``: ``pready`` is low from the assertion until the
  ``pclk`` side leaves reset, two ``pclk`` edges after ``presetn`` rises. A
  transfer in progress at the assertion is abandoned, and the testbench must
  start it again after the reset.
* APB in the first cycle after ``presetn``: a transfer whose setup phase is
  sampled at the third ``pclk`` edge after ``presetn`` rises is a normal
  transfer. A read returns the reset values (``INPUT_ENABLE`` 0x0000_00FF,
  ``CONFIG_PENDING`` 1), and a core-side write waits for the resend and then
  completes without error.
* APB while only ``rst_n`` is low: every read completes normally, and
  core-side writes fail as described under Transfers.
* APB in the first cycle after ``CORE_RESET`` clears: a core-side write waits
  for the resend and then completes without error.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one resource in
one cycle, or states that the order is free. A reference model that follows it
needs no cycle-exact copy of the arbiters.

.. list-table:: Simultaneous requests
   :header-rows: 1
   :widths: 40 60

   * - requests in one cycle
     - outcome
   * - two or more requests of one group for one output's crosspoint counter
     - at most as many grants as the count before this cycle's returns, in
       rotating priority, and a loser retries the next cycle (order free)
   * - two SOCs from inputs of one group for one output, at the tile
     - both cells are stored, because the counter never grants more than the
       free slots (two at most), and the lower input number takes the
       earlier slot, so its cell leaves that buffer first
   * - a grant and a returned crosspoint credit on one counter
     - the grant is limited by the count before the return, the next count is
       count + returns − grants, and the returned credit can be granted from
       the next cycle
   * - two or more inputs of one group reach the 64-cycle wait for one
       counter
     - the lowest input number takes the reservation, and the others are
       not granted on that counter until the reservation ends
   * - several buffers ready at one output's arbiter
     - round-robin over the buffers, starting after the buffer served last
       (buffer 0 first after a core reset); the position holds through idle
       cycles
   * - a read grant and a broken-cell drop on one input (two slot returns)
     - both slots return, the owed count rises by 2 and the credits are paid
       on two later cycles, one per cycle
   * - a slot return and a credit payment on one input
     - the owed count changes by the returns less one
   * - a broken-cell drop and the SOC that caused it, for an output in
       service
     - the slot counts as returned (one credit owed) and the new cell takes it
       over at once, so the new cell is never dropped for want of a slot and
       ``DROPPED[i]`` rises by one
   * - a broken-cell drop and the SOC that caused it, for an output out of
       service (two drops, from release 2.2)
     - the broken cell's slot returns and the new cell is dropped without
       taking it, so ``DROPPED[i]`` rises by 2, the owed count by 2 and
       ``BROKEN[i]`` is set
   * - a read grant, a broken-cell drop and a drop for an output out of
       service on one input (three slot returns, from release 2.2)
     - all three count, the owed count rises by 3 and the credits are paid on
       three later cycles, one per cycle
   * - a VOQ push and pop on one VOQ
     - both take effect, the pushed cell queues behind the others, and a cell
       pushed into an empty VOQ can be picked from the next cycle
   * - the core applying an input disable and a credit payment on that input
     - order free: the credit is paid or stays owed, and the sum of the
       conservation rule holds either way
   * - an SOC sampled at the edge at which the core loads a new
       ``OUTPUT_DISABLE``, in either direction (from release 2.2)
     - the SOC is judged by the new value, and an SOC sampled one edge
       earlier by the old value, so at the ports either outcome is possible
       within the write (see Outputs out of service)
   * - a counter event at the snapshot edge
     - counted, and reported in the next snapshot
   * - an error event at the snapshot edge
     - the flag stays set and is reported in the next snapshot
   * - a software ``INPUT_ENABLE`` write while the automatic resend is pending
     - the write waits, then makes its own handshake and completes without
       error, and the core ends with the written bytes (a byte whose strobe
       was low keeps the resent value)
   * - ``rst_n`` while an ``INPUT_ENABLE`` write that changes the disables is
       waiting
     - the write completes with ``pslverr`` high, the ``pclk`` copy keeps
       both old bytes and the resend carries them, so the core ends with the
       old disables
   * - ``presetn`` while an ``INPUT_ENABLE`` write that changes the disables
       is waiting
     - the transfer is abandoned, the written disables may act until the core
       sees the reset, and the resend carries 0x0000_00FF, so no output is out
       of service until software writes again
   * - a core-side write while the core is in reset (``CORE_RESET`` set)
     - completes at once with ``pslverr`` high and no effect
   * - any APB transfer during a reset or in the first cycle after it
     - as in Transfers at a reset boundary
   * - ``rx`` beats during ``rst_n`` and in the first cycle after it
     - as in Transfers at a reset boundary
   * - the assertion of ``rst_n`` and a credit pulse
     - ``rx_credit`` is low and the linecard count is 0, so the credit is not
       seen and the owed count returns to 8
   * - ``rst_n`` and ``presetn`` overlapping
     - the resend starts after both have ended and sends 0x0000_00FF

Scan
----

There are two modes. In ``func`` mode ``scan_en`` is 0 and the clocks run at
their functional rates. In ``shift`` mode ``scan_en`` is 1, and ``clk`` and
``pclk`` both run at 100 MHz. Every clock gate takes ``scan_en`` on its test
enable, so every gated flop shifts. Resets should be held high during shift.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 15 65

   * - level
     - chains
     - membership
   * - ``xbar_tile``
     - 4
     - every flop of the tile, ``scan_in[c]`` to ``scan_out[c]``
   * - ``xbar_plane``
     - 33
     - chain 4\ *t* + *c* (0 to 31) is chain *c* of tile *t* joined with a
       share of the top's ``clk`` flops, and chain 32 holds the ``pclk`` flops

Reset synchronizer flops and the SRAMs are on no chain. The chains are stitched
by location after placement, so their lengths come from the netlist. In the RTL
the top passes ``scan_in[4t+3:4t]`` to tile *t*, and both levels tie
``scan_out`` to 0. Outside shift mode ``scan_out`` has no defined value: in a
stitched netlist it shows the last flop of its chain, which may be a data
register without reset and so unknown after reset. Testbenches hold
``scan_en`` and ``scan_in`` at 0 and do not check ``scan_out``.

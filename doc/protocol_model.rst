Credit and slot protocol models
===============================

The plane moves a cell through two credit loops. The link loop runs from an
input's eight SRAM slots through the owed-credit counter and ``rx_credit`` to
the linecard, and back with the next start of cell. The crosspoint loop runs
from a tile buffer's two slots through ``xp_credit`` to the group's counter,
the scheduler grant and the spine, and back into the slot. We checked both in
Murphi before the scheduler, credit unit and tile buffer RTL, and extended the
message model with release 2.2's output disables. There are two models:

* ``model/credit_messages.m``, a message model. Every unit is a state machine
  and every transfer between units a message, taken in any order. A message
  that its receiver does not expect in its state is an error.
* ``model/credit_pipeline.m``, a pipeline model. One rule firing is one
  ``clk`` edge, and every register of the loop table in the architecture plan
  is present, with only the stalls and bypasses that the specification states.

The committed models are at ``INPUTS_PER_BUFFER`` = 4, the design's value
from release 2.0. ``make model`` runs them and their variants at 2, release
1.0's value. It generates every variant by sed into ``build/model``,
translates them with rumur, compiles the verifiers with ``cc -O2 -mcx16`` and
runs each with 4 threads and a 300 s limit. A time-out, a crash, a deadlock or
a failed property fails the target.
``make model-faults`` runs the models with seeded faults (see Faults) and
fails unless each stops on its expected property. Neither target runs in CI,
and neither installs rumur (``apt-get install rumur``). The runs below used
rumur v2025.02.02-1. A run is named after its variant, for example
``credit_messages_ipb4`` or ``credit_messages_ipb2_fault5``, and leaves its
log in ``build/model``.

Message model
-------------

The model holds, per input, the linecard's credit count, the cell being
received, the owed-credit counter, the ``rx_credit`` pulses not yet counted,
the VOQ, the scheduler's request and the cell granted onto the spine. Per
output it holds the group's counter, the ``xp_credit`` pulses not yet added and
the tile buffer. The configuration is the pclk and core copies of
``INPUT_ENABLE`` and of ``OUTPUT_DISABLE``, and the configuration-valid flag.

The linecard sends a start of cell on a credit, completes the cell, or breaks
it with a new start of cell, which drops the partial cell and returns its
slot. Software writes ``INPUT_ENABLE`` for one input. ``presetn`` returns the
pclk copy to all enabled and makes the configuration invalid until the resend
lands. ``rst_n`` returns the core to reset, zeroes the linecard's count and
loses any ``rx_credit`` pulse in flight. The credit unit grants any set of the
pending requests for an output whose size is the smaller of the count and the
number of requests, which covers every state of the rotating priority. The
losers withdraw and may ask again.

Software writes ``OUTPUT_DISABLE`` for one output in any state with a valid
configuration, and ``presetn`` clears the pclk copy. An SOC is judged by the
core copy when it is sent. If its output is out of service, the cell is
dropped whole: it takes a free slot and returns it at once, so one credit is
owed and the occupancy does not change. An SOC that breaks a cell and is
itself for an output out of service drops both cells in the same step, and
two credits are owed. A cell whose SOC found its output in service is taken
in and delivered, whatever the disable does later. After a drop the input
discards the rest of the cell, which acts as idle for the next SOC, so the
model returns the input to idle at once.

Each cell carries its place in its flow (input and output). Delivery renumbers
the rest of the flow, so the next cell out must always carry 0, and an idle
state has no cells to number. Each cell also carries a scoreboard bit that
records whether its SOC found its output out of service.

The checked properties are:

* link credit conservation: linecard credits + owed + ``rx_credit`` in flight +
  occupied slots = slots, per input, with every drop owing its credit
* no cell taken in for an output out of service: no cell whose SOC found its
  output out of service is being received, waits in a VOQ, is on the spine or
  is in a tile buffer
* crosspoint count within 0 to 2, and crosspoint conservation: count +
  ``xp_credit`` in flight + cells on the spine for that output + buffer
  occupancy = 2
* exactly once and in order: the cells of each flow, read from the tile back
  to the VOQ, carry 0, 1, 2 and so on, and their number equals the cells that
  joined the VOQ and were not delivered
* unexpected messages: a start of cell on a credit with no free slot, an
  ``rx_credit`` or ``xp_credit`` beyond its count, a start of cell for a full
  tile buffer, and a cell delivered out of turn
* liveness: from every reachable state a state is reachable in which every
  cell has been delivered, every credit is back with its linecard and every
  counter is 2

``rst_n`` and ``presetn`` are each taken at most once per run. With unlimited
resets the liveness check would pass by throwing the waiting cells away.

Pipeline model
--------------

The model holds one group of inputs and one output tile, at the timing of the
loop table (loop of 7 edges, no retiming registers):

* The credit unit registers ``xp_credit`` at the top (edge 1) and adds it at
  the next edge (edge 2). The grants of a cycle are at most the count before
  the returns, in rotating priority, and the grant is registered (edge 3).
* A scheduler asks when its spine is idle, or in the cycle before the edge
  that samples its last read address. A reserved VOQ whose counter is above
  zero goes first, otherwise the VOQs are taken round-robin.
* A wait counter per input counts cycles in which its VOQ is not empty and its
  counter offers it no credit, and clears at the grant. At the limit, with no
  reservation on the counter, the lowest such input reserves it. The
  reservation clears at that input's grant.
* Addresses are sampled on the 8 edges after the grant. The tile takes the
  slot at the tail, writes beat 0 four edges after the grant (edge 7) and one
  beat per edge after that.
* The arbiter chooses the head slot when its beat 0 is written and it is not
  being read. The head advances on the edge that registers the last read
  select, and the slot is freed and ``xp_credit`` registered one edge later,
  when the last beat reaches the output register.

The queue arrivals are free: at every edge any one VOQ may receive a cell.
The highest input of the group is watched, because it loses every reservation
tie. At ``INPUTS_PER_BUFFER`` = 2 it also has work for an output outside the
model, whose counter always has credit, so it is busy on other outputs as
often as the traffic allows.

The checked properties are no over-grant (count within 0 to 2), no start of
cell for a buffer with both slots in use, no read select ahead of the writer,
no idle output cycle while the buffer's next cell is ready, exactly once and
in order per flow, and that the watched VOQ's head is granted within
``SERVICE_BOUND`` edges.

Sizes and run times
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 12

   * - Run
     - Size
     - States
     - Time
   * - ``credit_messages_ipb4`` (the design)
     - 4 inputs, 1 output, 1 input slot, 2 buffer slots, input enable,
       ``presetn`` and output disable with the flag out of the state (no
       broken cells, see below)
     - 3,981,248
     - 272 s
   * - ``credit_pipeline_ipb4`` (the design)
     - 4 inputs, 1 tile, VOQ depth 1, wait limit 2, no service check
     - 2,026,261
     - 74 s
   * - ``credit_messages_ipb2``
     - 2 inputs, 1 output, 3 input slots, 2 buffer slots, all events, the
       disable flag in the state
     - 919,376
     - 32 s
   * - ``credit_pipeline_ipb2``
     - 2 inputs, 1 tile and 1 output elsewhere, VOQ depth 1, wait limit 2,
       service bound 34
     - 258,124
     - 3 s

Times are wall times with 4 threads, one run at a time, on the shared build
machine, with other work on it (load average up to 29). Every run ended with
no error, no deadlock and, for the message model, every liveness constraint
proved. The message model at 4 is the slowest and the nearest to the
five-minute limit, with 28 s to spare. Release 2.1's message model at 4 took
240 s on the same machine directly after it, against 214 s when it was first
run, so the disables cost about 30 s and the load the rest.

With the flag out of the state the message model reaches as many states as
release 2.1's model, 551,624 at 2 and 3,981,248 at 4. It has every rule of
release 2.1's model, so the sets are equal, and the disables add transitions
but no states. A drop only moves a credit from the linecard to the owed
count, which a cell that is taken in, granted and delivered also does. The
flag itself multiplies the states (919,376 at 2, 6,635,424 at 4). The run at
4 with the flag in the state passed in 490 s, outside the limit, and is not
part of ``make model``.

What the models leave out
-------------------------

The cuts were made to keep each run under five minutes.

* The message model has one output. The counters of different outputs share
  nothing, and the choice among VOQs is in the pipeline model. One run with
  two outputs and one input slot, safety properties only, explored 6,598,928
  states in 208 s without error (release 2.1's model). It is not part of
  ``make model``. For the link loop a disable decides only whether each SOC is
  taken in or dropped, and a flag that can change between any two events
  gives every such sequence with one output.
* At 4 inputs per buffer the core copy of ``OUTPUT_DISABLE`` is kept out of
  the state, and every SOC with a valid configuration may find its output in
  or out of service. The write can land in every state with a valid
  configuration and changes nothing but the flag, which only the judgement of
  an SOC reads. Every sequence of judgements is therefore reachable with the
  flag, and the states other than the flag are the same. The cut is exact for
  every checked property, liveness included, and leaves out only the flag's
  value. The run at 2 keeps the flag.
* At 4 inputs per buffer the message model has one input slot per input.
  Disable and ``presetn`` are in, but a broken cell needs a start of cell on a
  second credit before the first cell ends, which one slot never gives, so
  broken cells and the two drops in one cycle are left to the run at 2. With
  two slots the run did not finish in 280 s even without disable and
  ``presetn`` (release 2.1's model). Without ``presetn`` the run at 4 takes
  100 s (1,327,089 states), which is the cut to make if the full run passes
  five minutes.
* The model clears the core copy of the disables at either reset, where the
  RTL keeps it. The copy is unused until the resend loads it, so this removes
  only states that differ in a dead value.
* Beats are not modelled in the message model, so it does not check that no
  SRAM word is written before its previous occupant is read. That is a timing
  property, left to the RTL assertion. Stray beats, cells sent without a
  credit, counters and snapshots are left out. An APB write lands at once, or
  waits while the configuration is invalid, so the window at the ports in
  which an SOC may be judged by either value of a disable is one event here.
  A linecard that keeps the rules never meets an overrun, so an SOC for an
  output out of service that finds no free slot is not modelled, and neither
  is the discarding state after a drop.
* The pipeline model has no ingress, link credits, resets or disables, and
  one buffer per tile, so the arbiter's round robin over buffers is not
  exercised. The disables change nothing behind the VOQs.
* The wait limit is 2 instead of 64, because each count multiplies the states.
  The service bound found (34) holds at that limit only.
* At 4 inputs per buffer the pipeline model checks no service bound and gives
  the watched input no other work. With the service check and a bound of 40
  the run took 213 s to find a longer wait (below), and with a bound of 60 it
  found a longer one after 5,059,175 states in 216 s (3 threads), so a bound
  that holds would not fit in the time.

Faults
------

Each model was run with a seeded fault at each value where the fault can
occur, and each fault was found (``make model-faults``). Faults 4 to 6 of the
message model are release 2.2's. The states are those explored up to the
first error, which vary from run to run with the threads.

.. list-table::
   :header-rows: 1
   :widths: 22 38 28 12

   * - Runs
     - Fault
     - Report
     - States
   * - ``credit_messages_ipb2_fault1``, ``_ipb4_fault1``
     - a counter grants every request while its count is above zero
     - crosspoint count within 0..2
     - 81,872 and 175,818
   * - ``credit_messages_ipb2_fault2``, ``_ipb4_fault2``
     - a slot return on a disabled or unconfigured input pays no credit (no
       owed counter)
     - link credit conservation
     - 145 and 201
   * - ``credit_messages_ipb2_fault3``
     - a broken cell returns its slot but no credit
     - link credit conservation
     - 859
   * - ``credit_messages_ipb2_fault4``, ``_ipb4_fault4``
     - the ingress takes in a cell for an output out of service
     - no cell taken in for an output out of service
     - 110 and 79
   * - ``credit_messages_ipb2_fault5``
     - a cell for an output out of service that breaks a cell owes no credit
       of its own (one credit for two drops)
     - link credit conservation
     - 1,651
   * - ``credit_messages_ipb2_fault6``, ``_ipb4_fault6``
     - a cell dropped for an output out of service owes no credit
     - link credit conservation
     - 202 and 41
   * - ``credit_pipeline_ipb2_fault1``, ``_ipb4_fault1``
     - a counter grants every request while its count is above zero
     - crosspoint count within 0..2
     - 607 and 13,589
   * - ``credit_pipeline_ipb2_fault2``, ``_ipb4_fault2``
     - the head advances when the slot is freed
     - output idle while the next cell is ready
     - 1,451 and 8,233
   * - ``credit_pipeline_ipb2_fault3``
     - no credit reservation
     - watched queue head not served within the bound
     - 186,559

Three faults are run at 2 only. The broken-cell fault and the fault in the
two drops of one cycle need a broken cell, which the message model at 4
cannot make with one input slot. Seeded at 4, each ran to the end with no
error over the same 3,981,248 states as the fault-free run (fault 3 in release
2.1's model, fault 5 in 249 s). The missing reservation shows only against
the service bound, which the pipeline model at 4 leaves out.

Without the reservation the watched input was also not served within 250
edges (a separate run, not in the make target). Its requests and those of the
other input fall into a fixed 8-cycle pattern in which the count is 0 in every
cycle where the watched input may ask.

What the models found
---------------------

The rules of the specification held in every run, release 2.2's disables
included. Three results go beyond it.

* The over-grant is reachable at 2 inputs per buffer. With a count of 1, both
  inputs of a pair can ask for the same output in one cycle, and "grant while
  the count is above zero" grants both. The Design review (R4) expected a
  model at 2 to miss it. The fix (grants at most the count) is the same.
* The reservation gives a VOQ priority over the same input's other VOQs. With
  a wait limit below the cell time (8 cycles) a VOQ can reach the limit again
  before its input's next request, and then the input never serves its other
  VOQs. We saw this at a limit of 2 with two modelled outputs, before the
  second output was replaced by one that always has credit. At a limit of 64
  at least 64 cycles pass between two reservations of one VOQ, in which round
  robin serves the other VOQs. This was not run at 64.
* With the lowest input winning a reservation tie and a small limit, two low
  inputs can take the reservation in turn while the highest input waits at
  the limit. At a limit of 2 and 4 inputs per buffer the watched input waited
  more than 60 edges this way. At 64 a served input needs 64 cycles to ask
  again, so an input already at the limit goes first. This was not run at 64
  in the model. The testbench's bound checks hold the rule in the RTL at 64
  (no input takes a reservation twice while another waits at the limit).

Decisions taken in the models
-----------------------------

These go into the specification.

* A start of cell that breaks a cell takes over the slot of the broken cell,
  which counts as returned (one credit owed). The occupancy does not change,
  and the new cell is never dropped for want of a slot.
* The owed-credit counter counts returns while its input is disabled and while
  the configuration is invalid, and pays them after the enable or the resend.
* ``presetn`` alone enables every input again and puts every output back in
  service once the resend lands, because ``INPUT_ENABLE`` returns to
  0x0000_00FF. Software must write its input and output disables again.
* An ``rx_credit`` pulse in flight when ``rst_n`` asserts is lost, and the
  linecard's count is zeroed. After reset the 8 owed credits are paid again.
* The losers of a grant cycle drop their request and pick again the next
  cycle, possibly another VOQ.
* A cell counts as on the spine from its grant until the tile takes its slot
  (edge 7). The next grant of that input comes after that edge, so each input
  has at most one such cell.
* A reservation is made from the registered wait counts, and a VOQ granted at
  the same edge does not reserve. When an input holds reservations on two
  counters above zero, the model serves the lower output first. The RTL's
  scheduler searches its held credits round-robin, starting after the VOQ
  that it granted last, so the model does not cover that order.
* The head moves on before its slot is freed, so for one cycle the head is
  not the oldest used slot. A scoreboard or assertion that walks a buffer in
  order must start at the tail.

Test cases
----------

Each counterexample is a directed testbench case.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Case
     - Stimulus
     - Expected
   * - over-grant at 2
     - Build at 2 inputs per buffer. Input 1 sends a cell to output 0. Its
       second cell for output 0 completes so that it asks in the cycle before
       its last read address, and input 0 (spine idle) completes a cell for
       output 0 so that it asks in the same cycle. The count is 1.
     - One grant at that edge, the other input granted after the next
       ``xp_credit``. Count within 0 to 2, no start of cell for a full buffer,
       three cells delivered once and in order.
   * - over-grant at 4
     - The design at 4 inputs per buffer. After reset, inputs 0 to 3 each
       complete a cell for output 0 so that all four ask in one cycle.
     - Two grants, then one per returned credit. Both assertions hold, four
       cells delivered once.
   * - credit during presetn
     - Start a cell on input 0, assert ``presetn``, send a new start of cell
       before the 8th beat (broken cell) while the configuration is invalid,
       then let the resend land. Repeat with a software disable instead of
       ``presetn``, with cells granted while disabled, then enable.
     - Once idle, the linecard holds 8 credits and 8 slots are free, and
       BROKEN is set for input 0.
   * - broken cells
     - Eight cells on input 0, each broken by a start of cell after 3 beats,
       then ordinary traffic.
     - A credit for every broken cell. Delivery resumes, and once idle the
       linecard holds 8 credits.
   * - single stream
     - One input sends cells back to back to one output.
     - ``tx_valid`` has no idle cycle between the two cells of a buffer once
       the second has beat 0 written, and every cell leaves once.
   * - starving input
     - Input 0 sends back to back to output 0. Input 1 alternates cells for
       outputs 0 and 1, timed so that it asks for output 0 only in cycles
       where input 0 has just taken the credit.
     - Input 1's cell for output 0 is granted after its wait counter reaches
       64 and the counter is reserved. The bench records the wait.

Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below came
with a failing case, and the plan was changed for every one of them before the
RTL was written. No requirement was eased. A second reading of the plan found
three more cases (S1 to S3), which were taken into the specification in the
same way. The plan's change to four inputs per buffer for release 2.0 was read
the same way against the requirements, the plan and the design documents, and
gave three findings (Q1 to Q3). Release 2.1 changed the layout flow only (hold
repair, repair limits, the clock trunk's branch positions and the spreading of
repair buffers) and no unit, pipeline stage, clock, mode, outline, pitch,
channel or pin side, so it was given no design review; its figures are in run
R6. Release 2.2 has a section of its own below.

The last column names the testbench run, model, script or layout run that
covers the finding. Bench runs are the ``+test=`` runs of the top-level
testbench. The status of each run is kept in the run records and the README.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All inputs at full line rate with random destinations deliver 114 to
       118 cells per 1000 cycles per output against 125, because a lost
       output cycle is never recovered at one beat per cycle.
     - High
     - The throughput target applies to the framed spread workload. Random
       destinations are measured without a target, and at the payload rate
       every offered cell must be delivered.
     - ``+test=sustained`` (``output_cells_per_kcycle``, goal 125),
       ``+test=random`` (figure and idle cycles per output),
       ``+test=payload`` (no loss)
   * - R2
     - A broken cell freed its slot without a link credit, so eight such cells
       left the linecard with no credit and the port dead until reset. A
       disabled input and a core reset in mid-traffic leaked or doubled
       credits in the same way.
     - High
     - A credit is owed for every slot that returns to the free list, for any
       reason, and for nothing else. A cell that found no slot returns none.
       The linecard clears its credits while ``rst_n`` is low, and
       ``rx_credit`` is low from the asynchronous assertion of ``rst_n``.
     - ``+test=errors``, ``+test=enable``, ``+test=resets`` (linecard model
       checks credits held = free slots = 8 once idle), message model of the
       protocol model check
   * - R3
     - A reset of one clock domain alone left the configuration or a snapshot
       handshake half done: an enable write lost, applied after reset without
       an error, or a torn counter read.
     - High
     - A core-in-reset flag in ``pclk`` aborts pending core-side accesses with
       PSLVERR and refuses new ones. After either reset the configuration is
       sent again, and inputs stay silent until it lands. Snapshot registers
       have no reset. Each reset lasts at least four ``pclk`` periods.
     - ``+test=resets``, ``+test=crossing`` (reset in each cycle of a
       configuration write and of a snapshot), ``+test=apb``
   * - R4
     - At four inputs per buffer, four inputs request one output while its
       counter is 2. A rule of "grant while the count is above zero" grants
       four and overfills a two-slot buffer.
     - High at 4, latent at 2
     - A counter grants at most its count each cycle, in rotating priority.
       Assertions hold every count in 0 to 2, and the tile asserts that no
       start-of-cell finds both slots of its buffer in use. The protocol
       model found the over-grant at two inputs per buffer too (count 1, both
       inputs of a pair asking in one cycle), which the same rule covers.
     - Pipeline and message models at 4 inputs per buffer with 3 and 4
       requesters, the bench built at 4 inputs per buffer (four first cells
       to one output), RTL assertions
   * - R5
     - At four inputs per buffer, three cells of a group for one output within
       one credit loop find only two slots (122.9 cells per 1000 cycles in the
       cycle model).
     - Medium
     - The parameter stays at 2. The value 4 is taken only after a run at 4
       meets the sustained target.
     - Sustained and hot-spot runs of the bench built at 4 inputs per buffer
   * - R6
     - In a single stream the arbiter chose from a head that was freed one
       cycle later, so it either sent a cell twice or left a gap after every
       cell.
     - Medium
     - A buffer's head advances on the edge that registers the read select of
       its last beat. The slot is freed, and its credit sent, when that beat
       is read.
     - ``+test=single`` (exactly-once scoreboard, no gap between a buffer's
       two cells), tile bench, pipeline model
   * - R7
     - The linecard's turnaround was not budgeted, and long turnarounds cut
       throughput below the target.
     - Medium
     - The slot and its credit are released when the read is granted, eight
       cycles earlier. This is safe because every old beat is read before the
       new cell's beat at that address can be written. The interface states
       a turnaround of at most 32 cycles.
     - ``+test=sustained`` with the linecard at the stated turnaround, RTL
       assertion that no SRAM word is written before its previous read
   * - R8
     - The tile outline assumed 25,000 instances, while the planned logic is
       about 10,000 cells, and no pitch gave 3:1 at 52% utilization.
     - High
     - The outline is derived from the cell area after the scan swap at 52%.
       The pitch is 100 or 150 um, whichever gives the aspect ratio nearest
       3:1, and the height is the pitch less the channel. The target stays
       about 3:1 (2.7 to 3.3:1); the 2.08:1 that results is a listed miss.
     - First synthesis at 2 and 4 inputs per buffer (run records), the
       layout target check in CI, which fails on the ratio unless the miss
       is listed (run F1)
   * - R9
     - The spine from row 0 to the farthest tile leaves about 80 ps inside
       the tile, too little for a destination match in front of the capture
       register. The credit wire back is as long.
     - Medium
     - The tile captures every spine input unconditionally and matches from
       the registered copy. At a 150 um pitch the spine and credit wires get
       a retiming register at the column centre. The tile's spine and credit
       budgets are derived from the top's.
     - Flat timing across the hierarchy at SS (farthest tile) and FF (nearest
       tile), ``+test=single`` for the loop as built
   * - R10
     - The skew split was tighter than the tools were seen to build, and
       corner drift and view offsets were not budgeted.
     - Medium
     - Skew is split 30 ps in the tile, 40 ps at the top and 30 ps for level
       matching and drift. The top has no clock gate, so the only clock gates
       are the tiles' (their beat registers), the SRAM clock pins come off the
       macro tree, and the tile's views are written per corner
       without a driving cell.
     - Hierarchy skew and insertion script at SS and FF after the top's clock
       tree
   * - S1
     - An input is disabled, or ``presetn`` is pulsed, after its linecard has
       spent all credits. The queued cells leave while no credit may be sent,
       and after the enable no slot return is left to announce, so the
       linecard stays at zero. A broken cell dropped in the cycle of a grant
       returns two slots, while ``rx_credit`` carries one pulse.
     - High
     - Each input keeps an owed-credit count. Only ``rst_n`` sets it to 8,
       every slot return adds one (two in one cycle are possible), and one
       credit is paid per cycle while the input is enabled and the
       configuration is valid.
     - ``+test=enable``, message model (disable and enable, ``presetn``)
   * - S2
     - Inputs 0, 2, 4 and 6 send only to output 5, and input 1 holds one cell
       for output 5 while streaming elsewhere. Input 0 always takes the
       shared credit first, and input 1 can ask only once per cell time, so
       its cell waits for as long as the traffic lasts.
     - High
     - A queue head that has waited 64 cycles for a credit reserves the
       counter's next credit. Only the reserving input can take it.
     - ``+test=starve`` at two and at four inputs per buffer, pipeline model
       (bounded wait), the reservation check that ``make bench`` binds into
       the plane (run M1)
   * - S3
     - With 500 ps output delay and 30 ps uncertainty an output must leave
       its pin within 470 ps of the clock edge, but the plan allowed 550 ps of
       insertion to the ``tx_*`` registers inside the tile. Each level meets
       its own budget, and only the assembled plane misses.
     - High
     - The insertion budget at SS is derived from the outputs: at most
       350 ps to the port registers (200 ps to the tile's clock pin and
       150 ps inside the tile), which leaves 120 ps for clock-to-output and
       the output buffers.
     - Hierarchy skew and insertion script (port registers at SS), flat
       timing of ``tx_*`` and ``rx_credit`` across the hierarchy; met in
       run R4 at 336.6 ps
   * - Q1
     - At four inputs per buffer the first synthesis missed setup by 17 ps at
       SS (run T1) on the path from a captured destination through the
       start-of-cell match, the four-member slot allocation and the write
       select (fan-out 64) to the beat registers. A register there moves beat
       0's write one edge later: a burst of four cells from one group to one
       output then idles the output one cycle per burst, 8 cells in 66 cycles,
       about 121 per 1000 against 125.
     - High
     - The path must close with no added register. Four inputs per buffer is
       taken only once the placed tile at 4, with scan flops, clock gates,
       derate and uncertainty, meets setup at SS; otherwise two stays and the
       outline miss stays listed.
     - Run T7: +250.6 ps after the tree and repair, +245.9 ps routed and
       extracted at SS, no RTL change; the sign-off of both levels in run R5
       (PASS). Bench at 4: ``+test=sustained`` (125.0), ``+test=single``
       (100%), the credit loop measured by the bound checks (7 cycles). The
       review's cycle model against the bench, with scratch copies of the
       RTL at L = 8, 9 and 13: specification, section Sustained workload at
       four inputs per buffer
   * - Q2
     - The plan's clock split gave 300 ps to the tile pin and 250 ps inside
       the tile, so up to 550 ps could reach the ``tx_*`` registers, against
       the 470 ps that an output has to leave its pin. Each level met its own
       share, and only the assembled plane failed.
     - Medium
     - 350 ps to the port registers (200 ps to the tile pin, 150 ps inside the
       tile) and 600 ps to any register, as the specification already stated
       (finding S3).
     - Flat timing across the hierarchy at SS and FF in both modes, with
       insertion to the port registers and the tile pins (``make
       hierarchy-plane``): run R6, port registers at 334.4 ps, tile pins
       188.5 to 197.1 ps against the 200 ps share (in run R5 197.3 to
       201.5 ps, listed open in release 2.0)
   * - Q3
     - At four inputs per buffer the tile's power hardly falls (beat
       registers are clocked only when written, one beat per cycle either
       way) while its die falls to about 0.58 of release 1.0's, so its power
       density rises about 1.6 times and its drop in the plane's context was
       expected to rise to about 0.45% (VDD) and 0.6% (VSS) of its 0.8%
       share.
     - Low
     - The tile's virus power and IR are run on the first placed tile at 4,
       before 4 is taken, and the grid reworked if the margin is thin.
     - Run T7 (3.78 mW, 0.253% VDD and 0.285% VSS alone); the own IR maps
       at both levels and the sign-off's IR in runs R5 and R6 (tile in
       context 0.264% VDD and 0.297% VSS in run R6)

Release 2.2
-----------

Release 2.2 adds output disables and a new ``ID`` value to the signed-off
release 2.1, as a functional ECO on its routed plane. The change alters the
function at the ports, so the plan's change had one design review, before the
patch was written. It was read against the requirements and the whole plan in
the same way, and gave five findings (E1 to E5). The plan was changed for each
of them, and no requirement was eased.

In the last column, bench cases and checks are those of the patched bench,
and sign-off checks those of the level ``xbar_plane_eco``.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The reserved bits [15:8] of ``INPUT_ENABLE`` read 0 in release 2.1, so
       release 2.1's software writes 0x0000_00FF with every strobe high. As
       an enable field with reset 0xFF, the new bits would take every output
       out of service at that write. Every SOC would then be dropped with its
       credit returned and no sticky error, and the plane would deliver
       nothing while looking healthy.
     - High
     - The field is ``OUTPUT_DISABLE``, reset 0x00, where a 1 takes an output
       out of service. Zeros written to the old reserved bits keep release
       2.1's behaviour.
     - The bench's legacy word write case (a release 2.1 word write with
       zeros in [15:8] in mid-traffic leaves delivery and counts unchanged),
       and ``+test=sustained`` and ``+test=virus`` of the patched bench (the
       bench check of ``xbar_plane_eco``)
   * - E2
     - The plan's example use, replacing the linecard behind an output, leaves
       its input without credits. Port 3's card drives input 3 and receives
       output 3. Input 3 is idle and the card holds 8 credits. Software
       disables output 3 and input 3, the card is pulled with its 8 credits,
       the new card starts with none, and both are enabled again. A credit is
       paid only when a slot returns, so input 3 never gets one, and only
       ``rst_n``, which stops every port, recovers it.
     - High
     - The use is narrowed to an egress link that is out of service while its
       input side still carries traffic. A credit restart per input would
       change the link protocol that the protocol model covers, so it is left
       out of this change. Replacing a linecard still needs a core reset, as
       in release 2.1.
     - The interface specification, section Link credits, which states the
       limit. The bench's disable/re-enable case (an output disabled and
       enabled again in mid-traffic while its input still sends), with the
       credit sum (credits held, owed and in occupied slots equal 8) checked
       once idle
   * - E3
     - A drop for an output out of service can owe a credit that has no slot
       behind it. Input 5 holds eight cells, no slot is free and it owes no
       credit. A faulty link sends an SOC for a disabled output. In release
       2.1 that is an overrun with its sticky error and no credit. Under the
       first plan it was a silent drop that owed a credit, and with
       ``rx_soc`` stuck high the owed count rose by one a cycle to its stop
       at 8, after which good cells were dropped as overruns.
     - Medium
     - An SOC that finds the free list empty is an overrun whatever the state
       of its output. Otherwise the dropped cell takes a free slot and returns
       it in the same cycle, so one credit is owed, and a faulty link can
       upset the count no more than in release 2.1.
     - The bench's free-list-empty drop case (overrun, ``OVERRUN`` set, no
       credit), and the owed-count assertion of the patched checks (0 to 8
       without the stop, for a linecard that keeps to its credits)
   * - E4
     - Copying only the fan-in cones of registers, and clocking new flops from
       an ungated leaf, misses endpoints and load enables. The eight new bits
       of the core copy load through the same recirculating load mux as the
       input enables, enabled at the synchronized request, and are clocked
       from an ungated leaf like every top register (the top has no clock
       gate). Copied without that mux, they would sample the ``pclk`` data
       register in every cycle, before the request is synchronized, and an
       SOC could be dropped by a disable that the core has not yet seen. The SRAM write enable of
       a dropped cell and any changed output port would also keep release
       2.1's logic.
     - Medium
     - The change set comes from an equivalence comparison of release 2.1's
       netlist against the patched RTL, so registers, clock-gate enables,
       SRAM pins and output ports all count. Each new flop takes the clock
       that the patched netlist gives it, gated where synthesis gates it, and
       a new clock gate takes ``scan_en`` on its test enable.
     - Equivalence of the ECO's routed netlist with the patched RTL (the
       project's own proof, and the sign-off's equiv and rtl checks on
       ``xbar_plane_eco``), the crossings check on the ECO, and the bench's
       SOC-in-the-window case (an SOC in each cycle between the disable's
       write and the core's edge)
   * - E5
     - Two drops in one cycle count as one. Input 3 is at beat 4 of a cell for
       output 1 when an SOC for a disabled output arrives. The partial cell is
       broken and the new cell dropped at the same edge, so ``DROPPED[3]``
       must rise by two. In release 2.1 at most one drop happens in a cycle,
       and the counter adds only one.
     - Low
     - ``DROPPED[i]`` can add two in one cycle, and the owed count two, plus
       one for a read grant in the same cycle.
     - The bench's receiving-drop case, with the snapshot compared against
       the model, and the same case with a read grant in that cycle (three
       credits)

Release 2.3
-----------

Release 2.3 estimates crosstalk on release 2.2's routed plane and fixes what
it finds as an ECO on that plane and on the tile, with no change of function.
The plan's budgets for the change were read against the requirements and the
whole plan before the first ECO run, and gave five findings (C1 to C5). The
plan was changed for each of them, and no requirement was eased.

In the last column, sign-off checks are those of the levels
``xbar_plane_si`` and ``xbar_tile_si``, and the crosstalk check is
``make crosstalk-eco`` on the start and ``make crosstalk-si`` on the ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The wire-only fix does not fit. At 26 um the channel holds about 947
       M5 and M7 tracks before straps and the clock trunk, and the 584 spine
       and credit wires take 62% of them. Double spacing costs two tracks a
       wire, so all of them need 221 more tracks than exist, at every height,
       since every spine net runs past every tile row. A wire over the tile
       column on M7 can come down only in the 9.5 um gaps, and its coupling
       to the tile's M6 is in neither level's extraction.
     - High
     - The tracks free at each height of the channel are counted from the
       routed start before the first run, and the nets that take the rule
       are chosen from that count. Named nets that do not fit go to the cell
       step, and the goals count them. Top signals are taken off M7 over the
       tiles. The check states the coupling over the tiles that it cannot
       see.
     - The track count in run X2 (``make channel-tracks``: a 44.9 um channel
       with 295 M5 and 181 M7 tracks free at the fewest), the chosen nets and
       the runs of both wire fixes in run X3, the frozen and routing checks
       of ``xbar_plane_si``, and the crosstalk check on the final layout
   * - C2
     - Spacing cannot cure hold, and a setup fix on a spine net costs hold at
       its near taps. The early edge sees the ground capacitance and the
       coupling less the factor's share of it, so halving the coupling leaves
       the early edge as early or earlier and lowers the sign-off's own hold.
       A faster first stage of input 1's bit makes its taps to tiles 0 to 2
       3 to 4 ps earlier, against +2.6 ps of plane hold. The only hold fix of
       the plan, delay cells at tile pins, leaves the top's own scan hops,
       SRAM pins and ports with none.
     - Medium
     - Hold misses go straight to the cell step. Larger drivers are taken
       only on nets without a tap in the near tile rows of their chain's
       source, and every hold pin that still misses after the cell step is
       padded. Delay cells may stand beside a capturing register or SRAM pin
       of the top as well as at the top's side of a tile pin.
     - The crosstalk check's judged hold at SS, TT and FF in both modes on
       the final layout, and the near taps and pads listed in run X3's
       record
   * - C3
     - The cell, hold and power headroom is shared, and tile cells count
       eight times. The bound that binds is 4,754 placed cells (90,000 less
       85,246), of which 3,458 may be hold buffers, and 1.23 mW of sustained
       power. One more hold cell on one tile scan hop in seven is 3,312 cells
       in the plane. ``xbar_tile_si`` carries only the tile's limits, so an
       overrun would show only at the plane's final count. Repeaters in the
       channel return to where release 2.0's VDD hot spot was.
     - Medium
     - The headroom is split before the first run: six cells a tile (48 in
       the plane) and the rest to the top, written into the goals of both
       ECO configurations. The plane's IR is run again after the cell step.
     - The goals of ``xbar_plane_si`` and ``xbar_tile_si`` with their
       derivations, and the plane's hold-buffer, placed-cell and
       sustained-power figures and IR per rail on the final layout (run R8)
   * - C4
     - The change list is fixed before a loop that the plan itself says will
       widen it. A respaced net gets new neighbours, and one whose edge then
       meets it fails with its driver not on the list. A repeater moves its
       net's window the same way. The frozen table kept the whole clock tree
       although clock nets are in the estimate, and a tile ECO changes the
       master of all eight instances.
     - Medium
     - The change list and goals are derived by a script from the estimate
       before the first ECO run: the failing nets, their coupling neighbours
       above 10% of a net's capacitance, the near taps of the nets whose
       drivers change, the clock nets (none took a delta), and the tile's
       paths. The derivation is committed with the list. A run that needs
       more than the goals is a recorded miss.
     - The change list (eco/si_change.json) and its comparison with the one
       derived again from the release build (``make si-change-checked``), and
       run X3's record of each run against the goals
   * - C5
     - A 2 ps tolerance on the worst slack alone is as large as the hold
       margins. With flat hold at +2.6 ps, a check that read +4.5 ps with its
       terms off would pass its validation, and a delta of -3.5 ps would
       leave +1.0 ps judged where the flat slack plus the same delta is
       -0.9 ps. Comparing only the worst value checks no other path.
     - Medium
     - Validation is per endpoint, on the 1,000 worst setup and 1,000 worst
       hold endpoints of each corner and mode, within 0.5 ps. Each endpoint
       is judged at the lowest of its flat slack in either timer, its
       sign-off slack and its slack with the terms off, plus its own delta.
     - The check's validation lines in run X2's record, its comparison of the
       two timers, and ``make test-crosstalk-fails`` (a flat slack moved by
       2 ps and an unreadable slack both fail the check)

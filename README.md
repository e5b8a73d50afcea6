# Glasswort-XBAR

Glasswort-XBAR is one switch plane of a fabric element: an 8-port combined
input-crosspoint queued crossbar in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
Each input stores up to eight 64-byte cells in its own 64x64 SRAM, kept in
eight virtual output queues, and sends them on a broadcast spine to eight
crosspoint tiles. Each tile (`xbar_tile`) serves one output from two-slot
buffers shared by pairs of inputs and returns crosspoint credits to the top
(`xbar_plane`), which also holds the link credits and an APB4 register block.
The tile is hardened once and placed eight times in one column.

<img src="runs/xbar_plane_routed.png" alt="Routed plane" height="400"> <img src="runs/xbar_tile_routed.png" alt="Routed tile" height="400">

The plane (left, 100 x 800 um) and one tile (right, 46.17 x 96 um), routed.

This is release 1.0. Its figures come from commit 18a7646, rebuilt from an
empty build folder by `make signoff` in run R4; later commits change records
and documents only. Run names refer to the records in `runs/`.

## Targets and results

| target | limit | tile | plane | run |
| --- | --- | --- | --- | --- |
| sign-off command | SIGNOFF PASS | PASS, 28 checks | PASS, 30 checks | R4 |
| core clock | 1.0 GHz at SS | setup +89.7 ps | setup +58.2 ps; flat +51.2 ps | R4 |
| hold, every corner | 0 ps or more | +7.1 ps at FF | +11.8 ps at FF; flat +7.7 ps at FF | R4 |
| sustained throughput | 125 cells per 1000 cycles per output | 125.0 | 125.0 | bench `+test=sustained` |
| tile crossing, output idle | 5 cycles at most | 4 | | tile bench |
| credit loop | 13 cycles at most | | 7 (single stream at 125.0) | bench `+test=single` |
| clock insertion | 600 ps across the hierarchy | 146.7 ps inside | 344.7 ps | R4 |
| insertion to port registers | 350 ps (200 to the tile pin) | | 336.6 ps; tile pins 184.8 to 189.8 ps | R4 |
| clock skew | 100 ps across the hierarchy | 14.9 ps | 53.8 ps | R4 |
| mutants caught | 85% all, 70% control | 96.7%, 100% | 90.0%, 100% | R4, M1 |
| SLVT share | 35% of cells at most | 2.7% | 7.4% | R4 |
| static IR at the virus load | 0.8% tile, 1.6% top | 0.25% VDD, 0.22% VSS in context | 0.87% VDD, 1.26% VSS | R4, P7 |
| virus against sustained power | virus at least sustained | 4.74 / 3.47 mW in context | 76.27 / 52.12 mW, ratio 1.46 | R4 |
| tile outline | about 3:1 (2.7 to 3.3) at 52% | **missed**: 46.17 x 96 um, 2.08:1 at 52.0% | | F1 |
| die area (goals) | tile 4,432.4, plane 80,000 um2 | 4,432.3 | 80,000 | F1, R4 |
| size | tile about 25,000, top about 17,000, plane about 217,000 instances (estimates) | 11,692 placed (7,726 synthesized) | 50,905 placed (22,165 synthesized); plane 144,441 | R4 |

Sizes count placed logic cells after the clock tree and repair, with taps
and fill apart (the specification, section Inputs per buffer, gives the
whole count).

## Status

Closed:

- Both levels are signed off at release 1.0. A clean `make signoff` of the
  release commit gave SIGNOFF PASS for the tile (28 checks) and the plane
  (30 checks), the release bars (`--release`) pass at both levels on that
  build, and every own check passes (run R4).
- The virus run's IR hot spots were cleared at their causes: more and wider
  VSS straps on M8 and M9, dense M7 over the SRAMs, an extra set of M5
  straps beside the SRAMs, and padding on clock buffers and clock gates as
  the tree is legalized. Sign-off IR of the plane fell from 0.92% and 1.49%
  to 0.87% and 1.26% (run P7).
- The tile routes signals from M2, which removed a V0 width marker that the
  kit's deck found where a router M1 wire lay over a cell pin.
- The limits of the RTL freeze (outline goals, a tile cell ceiling of
  16,000) pass at both levels (run F1).
- Flat timing across the hierarchy meets setup and hold in both modes at
  SS, TT and FF.
- CI runs the function checks of both levels with their mutants and
  coverage (run C1).

Open:

- **Tile outline (listed miss).** The tile is 46.17 x 96 um, 2.08:1 against
  about 3:1. At 52% the logic needs about 4,430 um2, and a pitch that is a
  multiple of 50 um with a channel of at most 10 um gives 1.8 to 2.3:1
  (100 um) or 4.4 to 5.1:1 (150 um). The layout target check fails on the
  ratio; the miss stands as a row of `signoff/pending`.
- **Size against the statement.** The statement's sizes are estimates. The
  tile places 11,692 logic cells against about 25,000, and the top 50,905
  against about 17,000, most of them spine repeaters and hold buffers; the
  whole plane places 144,441 against about 217,000. Nothing is padded or
  cut.
- **Clock trunk drop.** The plane's worst VDD point is now the clock trunk
  (0.96% in the own maps, 0.87% in the sign-off, limit 1.6%): at each branch
  point two BUFx24 trunk buffers stand side by side. Spreading them would
  move the trunk's timing and was not done in this release.
- **Mutant survivors.** Three of the plane's 30 drawn mutants survive the
  sign-off's bench (the bars allow four), each covered by a check outside it
  (run M1). The reset pipeline copy of tile 3 on an inverted clock leaves
  reset one edge early while the spine is held idle, so no port shows it;
  the checks that `make bench` binds into the plane require every tile to
  leave reset on the core's edge. Bit 27 of a drop counter shows only after
  2^27 drops; `make bench-long` makes that many on every input in about 30
  minutes and reads them back. The wait counter of input 5 for output 2
  running past its limit is lost only if the partner holds the reservation;
  a bound check shows that at two inputs per buffer no head reaches the
  limit then (longest such wait 38 of 64 cycles), and at four the starve
  run catches a hand-made copy. The tile's own-bench figure stays at 29 of
  30: its survivor (a credit's reset in buffer 2) is caught by the tile
  bench's reset run, which the release bars do not count, and the plane
  bench can't see it.
- **Timing margins.** Against R3, plane hold at FF fell from +14.0 to
  +11.8 ps and skew across the hierarchy rose from 41.7 to 53.8 ps, with
  the tile's inner insertion at 146.7 of 150 ps; each still meets its limit
  (run P7 explains them).
- The protocol model serves two held reservations of one input lower output
  first, where the RTL's scheduler goes round-robin, so the model does not
  cover that order.
- The SRAM is a black box with typical-only timing. Its model's Liberty
  gives 5.6 mW at the virus load and the sign-off adds an estimated 2 mW per
  instance, so paths to it and every power and IR figure that includes it
  are estimates.
- The interface specification gives the scan ports a 4.5 ns budget while
  the shift constraints time them at 2.0 ns; at 4.5 ns the `clk` chains
  keep at least 4.7 ns of slack, and chain 32 on `pclk` was not checked.

## Building

The design needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The
tools that run synthesis, place and route, simulation and equivalence are
named, with their versions, in [tools/README.rst](tools/README.rst).

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks of both levels with mutants and coverage, the tile's flow through placement with equivalence, both levels' constraints before routing, and the project's own checks |
| `make signoff` | both levels from a clean build to GDS, then the sign-off command and the project's own checks |
| `make handoff` | each level's GDS, LEF, Liberty at SS, TT and FF, netlist with scan chains, SPEF per corner and SDC per mode, in `build/handoff/` |
| `make views-tile`, `make handoff-plane` | every stage of a level to GDS, with its views |
| `make bench`, `make bench-ipb2` | the testbench in the simulator and Verilator with the plane's bound checks, and the runs built at two inputs per buffer, release 1.0's configuration |
| `make bench-long` | the drop-counter run (`+test=drops`), about 30 minutes |
| `make ir-hotspots`, `make instance-counts` | the worst regions of the last IR maps, and placed instances by kind |
| `make model` | the protocol models (needs the `rumur` package) |

`build/` may be a link to a cache folder. Stages are redone when the content
of their inputs changes. CI takes about 8 minutes from a clean clone
(run C1).

## Documents

- [Specification](doc/spec.rst): structure, pipeline, floorplan, clocking and
  budgets.
- [Interface](doc/interface.rst): ports, registers, credits and resets, as
  verified.
- [Integration notes](doc/integration.rst), [design review](doc/design_review.rst)
  and [protocol model check](doc/protocol_model.rst).
- [Runs](runs/runs.rst): the run table and a record of each run.

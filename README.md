# Glasswort-XBAR

Glasswort-XBAR is one switch plane of a fabric element: an 8-port combined
input-crosspoint queued crossbar in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
Each input stores up to eight 64-byte cells in its own 64x64 SRAM, kept in
eight virtual output queues, and sends them on a broadcast spine to eight
crosspoint tiles. Each tile (`xbar_tile`) serves one output from two-slot
buffers shared by pairs of inputs and returns crosspoint credits to the top
(`xbar_plane`), which also holds the link credits and an APB4 register block.

<img src="runs/xbar_plane_routed.png" alt="Routed plane" height="400"> <img src="runs/xbar_tile_routed.png" alt="Routed tile" height="400">

The plane (left, 100 x 800 um) and one tile (right, 46.2 x 96 um), routed.

## Targets and results

| target | limit | tile | plane | run |
| --- | --- | --- | --- | --- |
| sign-off command | SIGNOFF PASS | PASS, 27 checks | PASS, 30 checks | R3 |
| core clock | 1.0 GHz at SS | setup +72.8 ps | setup +32.0 ps; flat +21.8 ps | T6, P6 |
| hold, every corner | 0 ps or more | +6.9 ps at FF | +14.0 ps at FF; flat +7.5 ps at FF | T6, P6 |
| sustained throughput | 125 cells per 1000 cycles per output | 125.0 | 125.0 | bench `+test=sustained` |
| tile crossing, output idle | 5 cycles at most | 4 | | tile bench |
| credit loop | 13 cycles at most | | 7 (single stream at 125.0) | bench `+test=single` |
| clock insertion | 600 ps across the hierarchy | 145.5 ps inside | 341.6 ps | T6, P6 |
| insertion to port registers | 350 ps (200 to the tile pin) | | 333.2 ps; tile pins 182.3 to 188.0 ps | P6 |
| clock skew | 100 ps across the hierarchy | 14.5 ps | 41.7 ps | T6, P6 |
| mutants caught | 85% all, 70% control | 96.7%, 100% | 90.0%, 100% | T6, P6 |
| SLVT share | 35% of cells at most | 2.7% | 5.0% | T6, P6 |
| static IR at the virus load | 0.8% tile, 1.6% top | 0.28% VDD, 0.38% VSS | 0.92% VDD, 1.49% VSS | T6, P6 |
| virus against sustained power | virus at least sustained | 4.72 / 3.46 mW in context | 76.63 / 52.20 mW, ratio 1.47 | R3 |
| tile outline | about 3:1 at 52% | 46.17 x 96 um, 2.08:1 at 52.0% | pitch 100 um, channel 4 um | T2 |
| size | tile about 25,000, top about 17,000 instances | 7,726 cells synthesized | 22,165 cells synthesized | T1, P1 |

Figures come from commit 177fee8, rebuilt from a clean clone by `make
signoff` in run R3; later commits change records and documents only. Run
names refer to the records in `runs/`.

## Status

The RTL is frozen (see [runs/rtl_freeze.rst](runs/rtl_freeze.rst)): the
tile's outline is 46.17 x 96 um at 52% utilization, and the plane's is
100 x 800 um.

Closed:

- Both levels are signed off. A clean `make signoff` of commit 177fee8 gave
  SIGNOFF PASS for the tile (27 checks) and the plane (30 checks) and passed
  every own check (run R3). The command's release bars (`--release`) pass
  at both levels on that build.
- Static IR of the plane is 0.92% on VDD and 1.49% on VSS against 1.6%,
  since the grid adds M5 straps just inside the row ends that tiles and SRAMs
  cut short (run P6).
- Flat timing across the hierarchy meets setup and hold in both modes at
  SS, TT and FF. Clock insertion to the port registers is 333.2 ps against
  350 ps, and every tile pin is within its 200 ps share.
- The own checks pass on the final layouts: reset and scan shift simulations
  of both netlists, the Vt mix, the power ratio, the IR maps and the runs
  built at four inputs per buffer, now with the starve run too (run R3).
- The testbench of commit 177fee8 passes all twelve runs in the simulator
  and in Verilator, and the protocol models pass at two and four inputs per
  buffer (`make model` on the same commit).

Open:

- Three of the plane's 30 drawn mutants survive (the bars allow four). No
  run of the bench catches them, for reasons that are argued, not proved.
  An inverted clock on the reset pipeline copy of tile 3 only moves that
  tile's reset release one edge earlier, while the tile is idle and its
  inputs are held silent until the configuration lands. Bit 27 of a 32-bit
  drop counter is reached by no short run. The wait counter of input 5 for
  output 2 running past its limit turns its reservation request into a
  pulse, which is lost only if the partner holds the reservation at that
  moment. With two inputs per buffer a wait can't reach the limit while the
  partner holds it (at most 38 of 64 cycles, seen by a scratch monitor on
  the counters in all twelve runs and 480 random trials). The starve run's
  pair trials catch a hand-made copy of this mutant at four inputs per
  buffer.
- The protocol model serves two held reservations of one input lower output
  first, where the RTL's scheduler goes round-robin from its last grant, so
  the model does not cover that order.
- The sizes of the requirements (about 25,000 instances in the tile) are
  estimates that the planned logic does not reach; the specification records
  the measured sizes, and nothing is padded.
- The SRAM is a black box with typical-only timing and an estimated power,
  so paths to it and its share of power and IR are estimates.

## Building

The design needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The
tools that run synthesis, place and route, simulation and equivalence are
named, with their versions, in [tools/README.rst](tools/README.rst).

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks, the tile's flow through placement with equivalence, both levels' constraints before routing, and the project's own checks |
| `make views-tile`, `make handoff-plane` | every stage of a level to GDS, with its LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | both levels from a clean build to GDS, then the sign-off command and the project's own checks |
| `make bench`, `make bench-ipb4` | the testbench in the simulator and Verilator, and the runs built at four inputs per buffer |
| `make model` | the protocol models (needs the `rumur` package) |

`build/` may be a link to a cache folder. Stages are redone when the content
of their inputs changes.

## Documents

- [Specification](doc/spec.rst): structure, pipeline, floorplan, clocking and
  budgets.
- [Interface](doc/interface.rst): ports, registers, credits and resets, as
  verified.
- [Integration notes](doc/integration.rst), [design review](doc/design_review.rst)
  and [protocol model check](doc/protocol_model.rst).
- [Runs](runs/runs.rst): the run table and a record of each run.

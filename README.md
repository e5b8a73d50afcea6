# Glasswort-XBAR

Glasswort-XBAR is one switch plane of a fabric element: an 8-port combined
input-crosspoint queued crossbar in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
Each input stores up to eight 64-byte cells in its own 64x64 SRAM, kept in
eight virtual output queues, and sends them on a broadcast spine to eight
crosspoint tiles. Each tile (`xbar_tile`) serves one output from two-slot
buffers, each shared by a group of four inputs, and returns crosspoint
credits to the top (`xbar_plane`), which also holds the link credits and an
APB4 register block. The tile is hardened once and placed eight times in one
column.

<img src="runs/xbar_plane_routed.png" alt="Routed plane" height="400"> <img src="runs/xbar_tile_routed.png" alt="Routed tile" height="400">

The plane (left, 100 x 800 um) and one tile (right, 29.052 x 90.5 um), routed.

This is release 2.0, with four inputs per buffer. Its figures come from
commit 836caea, rebuilt from an empty build folder by `make signoff` in run
R5; later commits change records and documents only. Run names refer to the
records in `runs/`. Release 1.0 (two inputs per buffer, commit 18a7646, run
R4) is still built from this checkout by `make INPUTS_PER_BUFFER=2` (run V1).

## Targets and results

| target | limit | tile | plane | run |
| --- | --- | --- | --- | --- |
| sign-off command | SIGNOFF PASS | PASS, 28 checks; `--release` PASS | PASS, 30 checks; `--release` PASS | R5 |
| core clock | 1.0 GHz at SS | setup +124.6 ps | setup +37.0 ps; flat +35.2 ps | R5 |
| hold, every corner | 0 ps or more | +7.2 ps at FF | +14.3 ps at FF; flat +8.2 ps at FF | R5 |
| sustained throughput | 125 cells per 1000 cycles per output | 125.0 | 125.0 | bench `+test=sustained`, R5 |
| tile crossing, output idle | 5 cycles at most | 4 | | tile bench, M2 |
| credit loop | 13 cycles at most (7 leaves no spare cycle at four inputs per buffer) | | 7, measured; single stream at 125.0 | bench, M2 |
| clock insertion | 600 ps across the hierarchy | 120.6 ps inside | 351.0 ps | R5 |
| insertion to port registers | 350 ps (200 to the tile pin, 150 inside) | | 333.8 ps; **tile pins 197.3 to 201.5 ps** | R5 |
| clock skew | 100 ps across the hierarchy | 7.4 ps | 42.7 ps | R5 |
| mutants caught | 85% all, 70% control | 100%, 100% | 86.7%, 100% | R5, M2 |
| SLVT share | 35% of cells at most | 2.0% | 9.3% | R5 |
| static IR at the virus load | 0.8% tile, 1.6% top | 0.21% VDD, 0.23% VSS alone; 0.23% VDD, 0.27% VSS in context | 1.06% VDD, 1.23% VSS; own maps 1.25% VDD, 1.12% VSS | R5 |
| virus against sustained power | virus at least sustained | | 72.18 against 48.40 mW of standard cells, ratio 1.49 | R5 |
| tile outline | about 3:1 (2.7 to 3.3) at 52% | 29.052 x 90.5 um, 3.12:1 at 51.9% | | T7, R5 |
| die area (goals) | tile at most 4,432.4 (release 1.0's outline), plane 80,000 um2 | 2,629.2 | 80,000 | R5 |
| size | tile about 25,000, top about 17,000, plane about 217,000 instances (estimates) | 6,871 placed (4,575 synthesized) | 51,017 placed (22,582 synthesized); plane 105,985 | R5 |
| random destinations at full line rate | none | | 114.3 at four (116.8 at two) | R5, M2 |

Sizes count placed logic cells after the clock tree and repair, with taps
and fill apart (the specification, section Inputs per buffer, gives the
whole count).

## Status

Closed:

- Both levels are signed off at release 2.0. A clean `make signoff` of the
  release commit gave SIGNOFF PASS for the tile (28 checks) and the plane
  (30 checks), the release bars (`--release`) pass at both levels on that
  build, and every own check passes: reset and scan shift simulations of
  both final netlists, flat timing in both modes at SS, TT and FF, skew and
  insertion across the hierarchy, Vt mix, the power ratio, IR maps and hot
  spots per level and rail, placed-instance counts, the tile's layout
  target check with no pending row and the plane's floorplan check (run R5).
- **Tile outline met.** Four inputs per buffer halves the tile's storage,
  and the outline rule now takes the channel between tiles as a free choice
  from 4 to 10 um: 29.052 x 90.5 um, 3.12:1, at a 9.5 um channel. The
  pending row of release 1.0 is gone, and the check is seen to fail on a
  widened outline (`make test-checks`).
- Four inputs per buffer was taken only after the tile at 4 met setup on the
  write-select path at SS with no added register and no RTL change (+245.9
  ps routed) and its drop stayed well inside its share (run T7).
- The whole bench runs at 4: sustained 125.0, single stream 100%, the
  credit loop measured at 7 cycles, every offered cell delivered at the
  payload rate. The sustained, hot-spot, starvation and random runs also run
  at 2, in CI and in `make signoff`. The protocol models at 4 are the
  design's, those at 2 stay (run M2).
- The specification explains the review's cycle model (122.9 at L = 13,
  124.3 at L = 7) against the bench's 125.0, from scratch copies of the RTL
  with longer loops (section Sustained workload at four inputs per buffer).
- The scan ports are timed at the interface specification's 4.5 ns each way
  in shift mode, on their own clocks, chain 32 on `pclk` included, with the
  tile's share from the top's wiring (run P8).
- The clock trunk's buffer pairs stand apart, each under its own VDD strap:
  the trunk's worst drop fell from 6.35 to 4.84 mV (run P8).
- Release 1.0's configuration builds from this checkout with
  `make INPUTS_PER_BUFFER=2`; its tile netlist and placement equal run R4's
  (run V1).
- Sign-off excerpts in `runs/` quote paths relative to the project.
- CI passes from a clean clone with an empty HOME in 356 s (run C2).

Open:

- **Tile clock pins over their share.** Spreading the trunk pairs
  lengthened the trunk: flat timing puts the tiles' `clk` pins at 197.3 to
  201.5 ps against the 200 ps share (tiles 0, 6 and 7 over, by up to
  1.5 ps), and the flow's own insertion report marks it FAIL. The limit that
  the split serves holds: port registers at 333.8 of 350 ps, with the tile's
  inside at 120.6 of its 150 ps.
- **Plane VDD hot spot in the channel.** With the trunk spread, the plane's
  worst VDD point is the spine's repair buffers in the channel, in the 29 um
  between VDD M8 straps (1.06% in the sign-off and 1.25% in the own maps,
  limit 1.6%); the VSS
  straps fill that gap, so clearing it needs a grid change that was not
  made. The SRAMs stay the worst VSS point (1.23%).
- **Size against the statement.** The statement's sizes are estimates. The
  tile places 6,871 logic cells against about 25,000, the top 51,017
  against about 17,000 (mostly spine repeaters and hold buffers), the plane
  105,985 against about 217,000. Nothing is padded or cut.
- **Mutant survivors.** Four of the plane's 30 drawn mutants survive the
  sign-off's bench (the bars allow four): the reset pipeline copy of tile 3
  on an inverted clock (caught by the checks that `make bench` binds in),
  bit 0 of the credit unit's pointer increment (no effect while the count
  stays in 0 to 2), the reset of input 4's spine-valid flops (cleared by the
  reset's reading flag while the tiles are in reset), and bit 27 of a drop
  counter (`make bench-long`, not rerun at four inputs per buffer) (run M2).
- The sustained target at 4 has no spare cycle in the credit loop; copies
  with a longer loop recover 125.0 only because the inputs drift apart, which
  is no margin. The review's 124.3 at L = 7 is not reproduced by the RTL in
  any window, and the model itself was not available to confirm the cause.
- The protocol model's message model at 4 takes 214 of its 300 s budget;
  its broken-cell and missing-reservation faults are not run at 4 (run M2).
  The model serves two held reservations of one input lower output first,
  where the RTL's scheduler goes round-robin.
- The tile's `func`-mode budget for `scan_in` stays at 600 ps, while the
  top's hop to tile 7 is about 582 ps after 200 ps of clock (run P8).
- The SRAM is a black box with typical-only timing. Its model's Liberty
  gives 5.6 mW at the virus load and the sign-off adds an estimated 2 mW per
  instance, so paths to it and every power and IR figure that includes it
  are estimates.
- The sign-off's rule deck ran on 160 of the plane's 800 windows (its note
  in run R5), so a marker outside them would go unseen; the tile's run
  gives no such note.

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
| `make INPUTS_PER_BUFFER=2 ...` | any target at release 1.0's configuration, in `build/ipb2` |
| `make excerpt EXCERPT_LOG=... EXCERPT_TITLE=...` | the check lines of a sign-off log for a run record, with paths relative to the project |

`build/` may be a link to a cache folder. Stages are redone when the content
of their inputs changes. CI takes about 6 minutes from a clean clone
(run C2).

## Documents

- [Specification](doc/spec.rst): structure, pipeline, floorplan, clocking and
  budgets.
- [Interface](doc/interface.rst): ports, registers, credits and resets, as
  verified.
- [Integration notes](doc/integration.rst), [design review](doc/design_review.rst)
  and [protocol model check](doc/protocol_model.rst).
- [Runs](runs/runs.rst): the run table and a record of each run.

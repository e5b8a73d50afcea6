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

This is release 2.1, with four inputs per buffer. Its figures come from
commit 80174e2, rebuilt from an empty build folder by `make signoff` in run
R6; later commits change records and documents only. Run names refer to the
records in `runs/`. Release 2.1 recovers the area and power that release 2.0
(commit 836caea, run R5) spent on hold buffers and repeaters, with no change
to the RTL, the bench, the constraints or the floorplan. Release 1.0 (two
inputs per buffer, commit 18a7646, run R4) is still built from this checkout
by `make INPUTS_PER_BUFFER=2` (run V2).

## Targets and results

| target | limit | tile | plane | run |
| --- | --- | --- | --- | --- |
| sign-off command | SIGNOFF PASS | PASS, 28 checks; `--release` PASS | PASS, 30 checks; `--release` PASS | R6 |
| core clock | 1.0 GHz at SS | setup +122.5 ps | setup +22.6 ps; flat +31.7 ps | R6 |
| hold, every corner | 0 ps or more | +1.9 ps at FF | +5.6 ps at FF; flat +2.6 ps at FF | R6 |
| hold buffers in the plane (release 2.1) | 9,000 at most | 431 | 5,564 (R5: 17,964) | R6 |
| placed logic cells in the plane (release 2.1) | 90,000 at most | 6,009 | 84,482 (R5: 105,985) | R6 |
| sustained standard-cell power (release 2.1) | 46.0 mW at most | | 44.47 mW (R5: 48.40) | R6 |
| sustained throughput | 125 cells per 1000 cycles per output | 125.0 | 125.0 | bench `+test=sustained`, R6 |
| tile crossing, output idle | 5 cycles at most | 4 | | tile bench, M2 |
| credit loop | 13 cycles at most (7 leaves no spare cycle at four inputs per buffer) | | 7, measured; single stream at 125.0 | bench, M2 |
| clock insertion | 600 ps across the hierarchy | 120.2 ps inside | 349.8 ps | R6 |
| insertion to port registers | 350 ps (200 to the tile pin, 150 inside) | | 334.4 ps; tile pins 188.5 to 197.1 ps | R6 |
| clock skew | 100 ps across the hierarchy | 6.7 ps | 41.1 ps | R6 |
| mutants caught | 85% all, 70% control | 100%, 100% | 86.7%, 100% | R6, M2 |
| SLVT share | 35% of cells at most | 2.3% | 10.5% | R6 |
| static IR at the virus load | 0.8% tile, 1.6% top | 0.22% VDD, 0.24% VSS alone; 0.26% VDD, 0.30% VSS in context | 0.92% VDD, 1.23% VSS; own maps 1.08% VDD, 1.10% VSS | R6 |
| virus against sustained power | virus at least sustained | | 64.97 against 44.47 mW of standard cells, ratio 1.46 | R6 |
| tile outline | about 3:1 (2.7 to 3.3) at 52% | 29.052 x 90.5 um, 3.12:1 at 51.9% | | T7, R6 |
| die area (goals) | tile at most 2,629.3 (release 2.0's outline), plane 80,000 um2 | 2,629.2 | 80,000 | R6 |
| size | tile about 25,000, top about 17,000, plane about 217,000 instances (estimates) | 6,009 placed (4,575 synthesized) | 36,410 placed (22,582 synthesized); plane 84,482 | R6 |
| random destinations at full line rate | none | | 114.3 at four (116.8 at two) | R6, M2 |

Sizes count placed logic cells after the clock tree and repair, with taps
and fill apart (the specification, section Inputs per buffer, gives the
whole count). Hold is repaired to a margin per path class (specification,
section Hold repair margins), so the worst hold slacks lie close to zero by
design.

## Status

Closed:

- Both levels are signed off at release 2.1. A clean `make signoff` of the
  release commit gave SIGNOFF PASS for the tile (28 checks) and the plane
  (30 checks), the release bars (`--release`) pass at both levels on that
  build, and every own check passes: reset and scan shift simulations of
  both final netlists, flat timing in both modes at SS, TT and FF, skew and
  insertion across the hierarchy, Vt mix, the power ratio, IR maps and hot
  spots per level and rail, placed-instance counts, the tile's layout
  target check with no pending row and the plane's floorplan check (run R6).
- **Release 2.1's three targets met.** Hold buffers in the plane 5,564
  (R5 17,964), placed logic cells 84,482 (R5 105,985), sustained
  standard-cell power 44.47 mW (R5 48.40), with the virus load still above
  it (ratio 1.46). The causes were counted before any fix (run B1): scan
  hops now get a 2.5 ps margin in the tile, hold repair pads only ends that
  miss their margin and may use the kit's delay cells, the top's margins
  are set per path class from the measured difference between the flow's
  and the sign-off's hold, and the placement stages' repairs keep to the
  limits (run P9). Run R6 compares 2.1 with R5 by class.
- **Tile clock pins within their share.** The trunk's branch pairs moved
  one strap pitch towards their feed, with wider trunk spacing: the tiles'
  `clk` pins see 188.5 to 197.1 ps against the 200 ps share (R5 197.3 to
  201.5), and the port registers 334.4 of 350 ps (run R6).
- **Plane VDD hot spot at the spine's repeaters.** Fewer repair cells, and
  the strong ones spread by four sites each side: the square in the channel
  fell from 8.77 mV (R5) to 7.55 mV, 1.079%, in the own maps, and the
  sign-off's worst VDD point from 1.058% to 0.919%. The SRAMs' VSS point is
  again the plane's worst (run R6).
- The rule deck ran on the final plane with four more seeds (101 to 104),
  each on 160 windows: all pass with no marker judged, and the five runs
  together read 384 of the plane's 800 windows (run R6).
- The tile outline (3.12:1), four inputs per buffer, the bench at 4, the
  scan-port budgets and the spread clock trunk stand as in release 2.0
  (runs T7, M2, P8).
- Release 1.0's configuration builds from this checkout with
  `make INPUTS_PER_BUFFER=2` and passes its early sign-off (run V2).
- CI passes from a clean clone with an empty HOME in 232 s on the release
  commit and 285 s on its records (run C3).

Open:

- **Capture-band registers.** The tiles' capture registers draw 10.39 mW of
  the sustained power and load every cycle. Gating them by the destination
  match changes the plan's capture stage and needs a design review; it was
  not taken in 2.1 (run B1).
- The tiles' 552 input port buffers each stand before one capture flop; the
  sign-off's electrical check requires them, so they stay (run P9).
- Scan order by clock leaf was not taken: every tile scan hop that keeps a
  hold cell runs between flops of two clock leaves (run P9).
- **Size against the statement.** The statement's sizes are estimates. The
  tile places 6,009 logic cells against about 25,000, the top 36,410
  against about 17,000 (13,632 of them repair cells, 5,923 the spine's
  repeaters), the plane 84,482 against about 217,000. Nothing is padded or cut.
- **Mutant survivors.** Four of the plane's 30 drawn mutants survive the
  sign-off's bench (the bars allow four): the reset pipeline copy of tile 3
  on an inverted clock (caught by the checks that `make bench` binds in),
  bit 0 of the credit unit's pointer increment (no effect while the count
  stays in 0 to 2), the reset of input 4's spine-valid flops (cleared by the
  reset's reading flag while the tiles are in reset), and bit 27 of a drop
  counter (`make bench-long`, not rerun at four inputs per buffer) (runs M2,
  R6). The bench is the same as in release 2.0.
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
- The rule deck samples the plane: 416 of its 800 windows were read by none
  of the five drc runs of R6, so a marker there would go unseen; the tile's
  run gives no such note.
- Release 1.0's configuration misses the tile's die-area goal of release
  2.0's outline (4,432 against 2,629.3 um2), as it misses the outline
  ratio; both stay listed for that configuration only
  (`signoff/pending.ipb2`, run V2).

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
| `make breakdown` | placed cells by cause and power by group of the final layouts (`BREAKDOWN_BUILD=` another build folder) |
| `make model` | the protocol models (needs the `rumur` package) |
| `make INPUTS_PER_BUFFER=2 ...` | any target at release 1.0's configuration, in `build/ipb2` |
| `make excerpt EXCERPT_LOG=... EXCERPT_TITLE=...` | the check lines of a sign-off log for a run record, with paths relative to the project |

`build/` may be a link to a cache folder. Stages are redone when the content
of their inputs changes. CI takes 4 to 5 minutes from a clean clone
(run C3).

## Documents

- [Specification](doc/spec.rst): structure, pipeline, floorplan, clocking and
  budgets.
- [Interface](doc/interface.rst): ports, registers, credits and resets, as
  verified.
- [Integration notes](doc/integration.rst), [design review](doc/design_review.rst)
  and [protocol model check](doc/protocol_model.rst).
- [Runs](runs/runs.rst): the run table and a record of each run.

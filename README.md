# Glasswort-XBAR

Glasswort-XBAR is one switch plane of a fabric element: an 8-port combined
input-crosspoint queued crossbar in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
Each input stores up to eight 64-byte cells in its own 64x64 SRAM, kept in
eight virtual output queues, and sends them on a broadcast spine to eight
crosspoint tiles. Each tile (`xbar_tile`) serves one output from two-slot
buffers, each shared by a group of four inputs, and returns crosspoint
credits to the top (`xbar_plane`), which also holds the link credits and an
APB4 register block. The tile is hardened once and placed eight times in one
column. Release 2.2 adds output disables, which take one output out of
service while its input side still carries traffic, and an `ID` with a
release field.

<img src="runs/xbar_plane_eco_routed.png" alt="Routed plane of release 2.2" height="400"> <img src="runs/xbar_tile_routed.png" alt="Routed tile" height="400">

The plane of release 2.2 (left, 100 x 800 um), with the cells that the ECO
made in red, and one tile (right, 29.052 x 90.5 um), routed.

This is release 2.2. Its figures come from commit eb9c0df, rebuilt from an
empty build folder by `make signoff` in run R7; later commits change records
and documents only. Run names refer to the records in `runs/`. Release 2.2
is made as a functional ECO on release 2.1's routed plane (commit 80174e2,
run R6), which `make` still rebuilds unchanged from release 2.1's RTL, bench
and scripts: the RTL and bench changes are patches in `eco/`, and the ECO is
a scripted sequence of stages on that database (specification, section
Release 2.2 ECO). The tile is release 2.1's. Release 1.0 (two inputs per
buffer, commit 18a7646, run R4) is still built from this checkout by
`make INPUTS_PER_BUFFER=2` (run V2).

## Targets and results

| target | limit | tile | plane (release 2.2, the ECO) | run |
| --- | --- | --- | --- | --- |
| sign-off command | SIGNOFF PASS, `--release` | PASS, 27 checks | PASS, 30 checks; release 2.1's plane PASS, 29 checks | R7 |
| core clock | 1.0 GHz at SS | setup +122.5 ps | setup +22.5 ps; flat +23.9 ps | R7 |
| hold, every corner | 0 ps or more | +1.9 ps at FF | +2.6 ps at FF; flat +2.6 ps at FF | R7 |
| hold buffers in the plane | 9,000 at most | 431 | 5,542 (release 2.1: 5,564) | R7 |
| placed logic cells in the plane | 90,000 at most | 6,009 | 85,246 (release 2.1: 84,482) | R7 |
| sustained standard-cell power | 46.0 mW at most | | 44.77 mW (release 2.1: 44.47) | R7 |
| ECO: cells added, removed, moved, resized; nets routed again | 3,106, 1,553, 0, 0; 6,196 (the ECO's goals) | | 2,095, 1,331, 0, 0; 5,325 | R7 |
| ECO: no cell outside the cones moves, no tile, SRAM or port changes | frozen ports, pins, pin order, outline, clock tree, placement | | PASS (24 new sinks and 1,331 removed cells excepted) | R7 |
| sustained throughput | 125 cells per 1000 cycles per output | 125.0 | 125.0 | bench `+test=sustained`, R7 |
| tile crossing, output idle | 5 cycles at most | 4 | | tile bench, M2 |
| credit loop | 13 cycles at most (7 leaves no spare cycle at four inputs per buffer) | | 7, measured; single stream at 125.0 | bench, M2 |
| clock insertion | 600 ps across the hierarchy | 120.2 ps inside | 350.6 ps | R7 |
| insertion to port registers | 350 ps (200 to the tile pin, 150 inside) | | 334.8 ps; tile pins 188.6 to 197.2 ps | R7 |
| clock skew | 100 ps across the hierarchy | 6.7 ps | 41.8 ps | R7 |
| mutants caught | 85% all, 70% control | 100%, 100% | 86.7%, 100% (patched RTL and bench) | R7 |
| SLVT share | 35% of cells at most | 2.3% | 12.6% | R7 |
| static IR at the virus load | 0.8% tile, 1.6% top | 0.22% VDD, 0.24% VSS alone; 0.26% VDD, 0.30% VSS in context | 0.92% VDD, 1.23% VSS; own maps 1.08% VDD, 1.10% VSS | R7 |
| virus against sustained power | virus at least sustained | | 65.28 against 44.77 mW of standard cells, ratio 1.46 | R7 |
| tile outline | about 3:1 (2.7 to 3.3) at 52% | 29.052 x 90.5 um, 3.12:1 at 51.9% | | T7, R7 |
| die area (goals) | tile at most 2,629.3, plane 80,000 um2 | 2,629.2 | 80,000 | R7 |
| size | tile about 25,000, top about 17,000, plane about 217,000 instances (estimates) | 6,009 placed (4,575 synthesized) | 37,174 placed (22,767 synthesized); plane 85,246 | R7 |
| random destinations at full line rate | none | | 114.3 at four (116.8 at two) | R7, M2 |
| spine coupling (not timed) | none; reported | | largest share 82.0% of a net's capacitance, median 53.6% | R7 |

Sizes count placed logic cells after the clock tree and repair, with taps
and fill apart (the specification, section Inputs per buffer, gives the
whole count). Hold is repaired to a margin per path class (specification,
section Hold repair margins), so the worst hold slacks lie close to zero by
design. Release 2.1's plane, the ECO's start, was signed off in the same run
with the same figures as in R6 (R7 record).

## Status

Closed:

- **Release 2.2 is signed off at every level.** One clean `make signoff`
  with the release bars (`--release`) gave SIGNOFF PASS for the tile (27
  checks), release 2.1's plane, the ECO's start (29 checks), and the ECO'd
  plane `xbar_plane_eco` (30 checks), and every own check passed on both
  planes: reset and scan shift simulations of the final netlists (the ECO's
  33 chains with its 24 new flops), flat timing in both modes at SS, TT and
  FF, skew and insertion, Vt mix, power ratio, IR maps and hot spots, the
  floorplan check, instance counts, and the project's own equivalence proof
  of the ECO's routed netlist against the patched RTL (run R7).
- **The ECO.** The change set comes from the comparison of release 2.1's
  netlist with the patched RTL: 504 points (DROPPED counters, free lists,
  owed counts, cell slots, destinations and states, the 24 new flops, the
  SRAMs' write pins and `prdata[15:8]`). Their cones were copied into the
  routed plane and cut wherever a start net was proved to carry the same
  function: 1,505 cells, with 1,331 start cells removed. Only the ECO's
  cells were placed, and only its nets routed and repaired (runs X1, R7).
  The frozen table passes: no start cell moved or changed size, and ports,
  pins, their order, the outline and the clock tree (but for the 24 new
  sinks) are release 2.1's.
- **Function.** `OUTPUT_DISABLE` and the new `ID` are specified in the
  interface specification (sections Registers, Ingress, Link credits and
  Where requests meet), reviewed as findings E1 to E5 (design review,
  section Release 2.2), and tested by the patched bench in its 12 runs:
  disable and re-enable in traffic at every input, 2.1-style word writes,
  each drop case, two drops and three credits in one cycle, an SOC in every
  cycle of the write that changes a disable, each reset with a write of the
  disables waiting, and the `ID`. Its mutants reach 26 of 30 and 20 of 20 on
  the patched RTL.
- Release 2.1's targets hold on the ECO'd plane: hold buffers 5,542, placed
  logic cells 85,246, sustained standard-cell power 44.77 mW, with the
  virus load above it (ratio 1.46), setup and hold in both modes at every
  corner, port registers 334.8 of 350 ps and skew 41.8 ps (run R7).
- The rule deck ran on the ECO'd plane with the default draw and seeds 101
  to 104, each in its own folder: every run passed with no marker judged
  (runs X1, R7).
- Release 2.1 is still built, unchanged, by `make handoff-plane`, and
  release 1.0's configuration by `make INPUTS_PER_BUFFER=2` (run V2).
- CI passes from a clean clone with an empty HOME in 864 s, while a
  sign-off ran beside it (run C4).

Open:

- **Crosstalk is not analysed.** The sign-off's timing has no crosstalk
  delay or noise, and the layout's repairs against crosstalk are off from
  placement on. In the ECO'd plane's extracted parasitics the largest
  coupling share among the spine's nets is 82.0% of a net's capacitance
  (median 53.6%, 3,718 nets); this was not timed (run R7).
- **The bench's reset runs depend on the seed.** With seeds other than the
  sign-off's, the resets, crossing and apb runs fail on 20 of 30 seeds with
  "STATUS.CORE_RESET reads 0, expected 1", before and after the release 2.2
  patch: the bench reads the flag at a `pclk` edge whose phase to `rst_n`
  it does not control. Seed 1 passes. The bench is frozen at release 2.1,
  so the fix waits for a bench change.
- **Capture-band registers.** The tiles' capture registers draw 10.39 mW of
  the sustained power and load every cycle. Gating them by the destination
  match changes the plan's capture stage and needs a design review; it was
  not taken (run B1).
- The tiles' 552 input port buffers each stand before one capture flop; the
  sign-off's electrical check requires them, so they stay (run P9).
- Scan order by clock leaf was not taken: every tile scan hop that keeps a
  hold cell runs between flops of two clock leaves (run P9).
- **Size against the statement.** The statement's sizes are estimates. The
  tile places 6,009 logic cells against about 25,000, the top 37,174
  against about 17,000, the plane 85,246 against about 217,000. Nothing is
  padded or cut.
- **Mutant survivors.** Four of the plane's 30 drawn mutants survive, on the
  frozen bench and on the patched one alike (the bars allow four): the reset
  pipeline copy of tile 3 on an inverted clock (caught by the checks that
  `make bench` binds in), bit 0 of the credit unit's pointer increment (no
  effect while the count stays in 0 to 2), the reset of input 4's
  spine-valid flops (cleared while the tiles are in reset), and bit 27 of a
  drop counter (`make bench-long`, not rerun at four inputs per buffer).
  The frozen bench can't change, so they stay listed (runs M2, R7).
- The sustained target at 4 has no spare cycle in the credit loop; copies
  with a longer loop recover 125.0 only because the inputs drift apart, which
  is no margin. The review's 124.3 at L = 7 is not reproduced by the RTL in
  any window, and the model itself was not available to confirm the cause.
- The protocol model's message model at 4 takes 214 of its 300 s budget;
  its broken-cell and missing-reservation faults are not run at 4 (run M2).
  The model serves two held reservations of one input lower output first,
  where the RTL's scheduler goes round-robin. The model does not cover the
  output disables.
- The tile's `func`-mode budget for `scan_in` stays at 600 ps, while the
  top's hop to tile 7 is about 582 ps after 200 ps of clock (run P8).
- The SRAM is a black box with typical-only timing. Its model's Liberty
  gives 5.6 mW at the virus load and the sign-off adds an estimated 2 mW per
  instance, so paths to it and every power and IR figure that includes it
  are estimates.
- The rule deck samples the plane: 416 of its 800 windows were read by
  none of the five drc runs on the ECO'd plane, so a marker there would go
  unseen.
- The ECO's goals were set from its change set after the flow's
  development runs in scratch folders, not before every layout run of the
  ECO (run X1).
- Release 1.0's configuration misses the tile's die-area goal of release
  2.0's outline (4,432 against 2,629.3 um2), as it misses the outline
  ratio; both stay listed for that configuration only
  (`signoff/pending.ipb2`, run V2).

## Building

The design needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Python 3, `patch`, the SAT solver Z3 (for the ECO's cones) and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The
tools that run synthesis, place and route, simulation and equivalence are
named, with their versions, in [tools/README.rst](tools/README.rst).

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks of the tile, the plane and the ECO'd plane with mutants (and coverage at both levels), the tile's flow through placement with equivalence, the constraints of all three before routing, and the project's own checks |
| `make signoff` | the tile, release 2.1's plane and the ECO'd plane from a clean build to GDS, then the sign-off command on each and the project's own checks (`SIGNOFF_OPTIONS=--release` for the release bars) |
| `make handoff` | each level's GDS, LEF, Liberty at SS, TT and FF, netlist with scan chains, SPEF per corner and SDC per mode, in `build/handoff/`: release 2.2's plane in `xbar_plane`, release 2.1's in `xbar_plane_2.1` |
| `make handoff-eco`, `make equiv-eco` | the ECO's stages on release 2.1's plane to GDS and views, and the proof of its routed netlist against the patched RTL |
| `make bench-eco` | the patched testbench on the patched RTL |
| `make views-tile`, `make handoff-plane` | every stage of a level to GDS, with its views |
| `make bench`, `make bench-ipb2` | the testbench in the simulator and Verilator with the plane's bound checks, and the runs built at two inputs per buffer, release 1.0's configuration |
| `make bench-long` | the drop-counter run (`+test=drops`), about 30 minutes |
| `make ir-hotspots`, `make instance-counts` | the worst regions of the last IR maps, and placed instances by kind |
| `make breakdown` | placed cells by cause and power by group of the final layouts (`BREAKDOWN_BUILD=` another build folder) |
| `make model` | the protocol models (needs the `rumur` package) |
| `make INPUTS_PER_BUFFER=2 ...` | any target at release 1.0's configuration, in `build/ipb2` |
| `make excerpt EXCERPT_LOG=... EXCERPT_TITLE=...` | the check lines of a sign-off log for a run record, with paths relative to the project |

`build/` may be a link to a cache folder. Stages are redone when the content
of their inputs changes. CI took 864 s (14 minutes) from a clean clone while
a sign-off ran beside it (run C4).

## Documents

- [Specification](doc/spec.rst): structure, pipeline, floorplan, clocking,
  budgets and the release 2.2 ECO.
- [Interface](doc/interface.rst): ports, registers, credits and resets, as
  verified.
- [Integration notes](doc/integration.rst), [design review](doc/design_review.rst)
  and [protocol model check](doc/protocol_model.rst).
- [Runs](runs/runs.rst): the run table and a record of each run.

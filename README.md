# Glasswort-XBAR

Glasswort-XBAR is one switch plane of a fabric element: an 8-port combined
input-crosspoint queued crossbar in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
Each input stores up to eight 64-byte cells in its own 64x64 SRAM, kept in
eight virtual output queues, and sends them on a broadcast spine to eight
crosspoint tiles. Each tile (`xbar_tile`) serves one output from two-slot
buffers, each shared by a group of four inputs, and returns crosspoint
credits to the top (`xbar_plane`), which also holds the link credits and an
APB4 register block. The tile is hardened once and placed eight times in one
column. Release 2.2 added output disables and an `ID` with a release field.
Release 2.3 timed crosstalk and fixed what it could of it, with no change
of function. Release 2.4 times shift mode in full, every register, gated or
not, and `scan_en` to every pin that it reaches, and lists the top's clock
gating as a miss. Release 2.4 is not signed off: the sign-off command gives
SIGNOFF PASS at every level with the release bars, but three of the
project's own checks miss, the clock gating count, the crosstalk check's
judged setup and the change-list check; each stands in `signoff/pending`
with its figure and is listed with its cause under Open below.

<img src="runs/xbar_plane_si_routed.png" alt="Routed plane of release 2.4" height="400"> <img src="runs/xbar_tile_routed.png" alt="Routed tile" height="400">

The plane of release 2.4 (left, 100 x 800 um), with the 3,164 cells that
the crosstalk ECO made or resized in red and the 5,090 nets that it routed
again in blue, drawn by `make picture-si` in run R9, and one tile (right, 29.052 x 90.5 um), routed, as release 2.1 drew
it; the tile's ECO adds six delay cells beside six scan flops (run T8).

This is release 2.4. Its figures come from commit e85514e, rebuilt from an
empty build folder by `make signoff` with the release bars in run R9; run
S1 holds the development runs that found and mended the shift-mode misses.
Later commits add records and documents. Run names refer to the records in
`runs/`. Release 2.4 changes the constraints of shift mode, the flat timing
check and the own checks; its plane is the crosstalk ECO (`xbar_plane_si`)
on release 2.2's routed plane as `make` still rebuilds it, whose pad stage
now also sees the shift-mode paths, and its tile is release 2.3's tile ECO
(`xbar_tile_si`) on release 2.1's routed tile. Release 2.3 (commit b760fdf,
run R8) had the same ECO stages under the old shift constraints; release
2.2 (commit eb9c0df, run R7) is the functional ECO on release 2.1's plane
(commit 80174e2, run R6), and release 1.0 (two inputs per buffer, commit
18a7646, run R4) is still built by `make INPUTS_PER_BUFFER=2` (run V2).

## Targets and results

| target | limit | tile (release 2.4) | plane (release 2.4) | run |
| --- | --- | --- | --- | --- |
| sign-off command | SIGNOFF PASS, `--release` | `xbar_tile_si` PASS, 28 checks; release 2.1's tile PASS, 27 checks | `xbar_plane_si` PASS, 30 checks; release 2.2's plane (the ECO's start) PASS, 30 checks | R9 |
| core clock | 1.0 GHz at SS | setup +122.5 ps | setup +0.1 ps (release 2.2: +22.5) | R9 |
| hold, every corner | 0 ps or more | +1.9 ps at FF | +5.5 ps at FF | R9 |
| scan shift: every register clocked, `scan_en` timed | 100 MHz; no register without a clock | `shift` setup +3,188.6 ps (`scan_en` to a clock gate), hold +1.9 ps at FF | `shift` setup +399.5 ps, hold +5.5 ps at FF; flat: 0 of 26,013 clock pins without a clock, `scan_en` +3,838.7 ps (release 2.3's constraints: 16,384 without) | S1, R9 |
| clock gating throughout | every register of the top's load-enabled banks behind a clock gate | the beat registers are | **missed**: 0 of 2,400 (0 of 5,160 top registers) | S1, R9 |
| crosstalk: judged setup at SS, both modes | 0 ps or more | | **missed**: -502.9 ps func (1,393 endpoints), -23.9 ps shift (3 endpoints) (release 2.3: -502.9, -11.8) | R9 |
| crosstalk: judged hold at SS, TT, FF, both modes | 0 ps or more | | +13.0, +5.3, +0.1 ps in both modes (release 2.3: -0.7 ps func at FF) | R9 |
| crosstalk: skew; insertion to port registers | 100 ps; 350 ps at SS | | 43.7 ps; 348.4 ps | R9 |
| crosstalk check: terms off against flat, per endpoint | 0.5 ps on 1,000 worst setup and hold endpoints | | 0.00 ps in all twelve sets | R9 |
| hold buffers in the plane | 9,000 at most | 437 | 5,996: 5,542, the ECO's 406 delay cells and the tiles' 48 (release 2.3: 5,901) | R9 |
| placed logic cells in the plane | 90,000 at most | 6,015 | 85,700 (release 2.3: 85,605) | R9 |
| sustained standard-cell power | 46.0 mW at most | | 45.71 mW (release 2.3: 45.70) | R9 |
| ECO goals: cells added, removed, moved, resized; nets routed again | plane 793, 0, 3,067, 3,067; 9,208. Tile 6, 0, 0, 0; 534 | 6, 0, 0, 0; 13 | 406, 0, 632, 2,758; 5,090 | R9 |
| ECO: no cell outside the change list moves, no SRAM or port changes | frozen ports, pins, pin order, outline, clock tree, placement | PASS | PASS (632 moved drivers excepted) | R9 |
| sustained throughput | 125 cells per 1000 cycles per output | 125.0 | 125.0 | bench `+test=sustained`, R9 |
| clock insertion | 600 ps across the hierarchy | 120.2 ps inside | 351.2 ps flat | R9 |
| insertion to port registers | 350 ps (200 to the tile pin, 150 inside) | | 335.8 ps flat, 348.4 ps with crosstalk; tile pins 189.3 to 198.1 ps | R9 |
| clock skew | 100 ps across the hierarchy | 6.7 ps | 41.4 ps flat at SS (33.1 at FF), 43.7 ps with crosstalk | R9 |
| mutants caught | 85% all, 70% control | 100%, 100% | 86.7%, 100% (patched RTL and bench) | R9 |
| SLVT share | 35% of cells at most | 2.3% | 12.5% | R9 |
| static IR at the virus load | 0.8% tile, 1.6% top | 0.26% VDD, 0.30% VSS in context (own maps) | 1.00% VDD, 1.23% VSS; own maps 1.21% VDD, 1.10% VSS | R9 |
| virus against sustained power | virus at least sustained | | 67.12 against 45.71 mW of standard cells, ratio 1.47 | R9 |
| tile outline | about 3:1 (2.7 to 3.3) at 52% | 29.052 x 90.5 um, 3.12:1 | | T7, R9 |
| die area (goals) | tile at most 2,629.3, plane 80,000 um2 | 2,629.2 | 80,000 | R9 |
| size | tile about 25,000, top about 17,000, plane about 217,000 instances (estimates) | 6,015 placed (4,575 synthesized) | 37,580 placed (22,767 synthesized); plane 85,700 | R9 |
| random destinations at full line rate | none | | 114.3 at four (116.8 at two) | R9, M2 |

Sizes count placed logic cells after the clock tree and repair, with taps
and fill apart (the specification, section Inputs per buffer, gives the
whole count). Hold is repaired to a margin per path class (specification,
section Hold repair margins), so the worst hold slacks lie close to zero by
design. Judged crosstalk slack is the crosstalk check's: the lowest of an
endpoint's flat and sign-off slacks plus its crosstalk delta (specification,
section Release 2.3 crosstalk ECO).

## Status

**Release 2.4 is not signed off.** The design is signed off when one clean
`make signoff` gives SIGNOFF PASS at every level and the project's own
checks pass (statement of work, Verification and sign-off). Run R9 gave
SIGNOFF PASS at every level with the release bars, and three own checks
missed: the clock gating count, the crosstalk check's judged setup at SS
and the change-list check. Each stands in `signoff/pending` with its
figure, and the first three items under Open give the figures and causes.
The crosstalk setup miss has had three different fixes, so the release goes
on from the best routed plane, the crosstalk ECO's.

Closed:

- **The sign-off command passes at every level.** One clean `make signoff`
  with the release bars (`--release`) gave SIGNOFF PASS for the tile and its
  crosstalk ECO `xbar_tile_si`, release 2.2's plane (the ECO's start), and
  the crosstalk ECO's plane `xbar_plane_si`, and the own checks ran on the
  new tile and plane (run R9). These passed: reset and scan shift
  simulations of the final netlists, the project's own equivalence proofs,
  flat timing in both modes at SS, TT and FF, skew and insertion, Vt mix,
  power ratio, IR maps and hot spots, the floorplan check, instance counts,
  coupling and the channel's track count. The clock gating count passes
  only as a listed miss, and the target exits with status 2 on the
  crosstalk check's judged setup and the change-list check (open below).
- **Shift mode times every register and `scan_en`.** Release 2.3's shift
  constraints held `scan_en` at 1, which stopped the timer's clock at every
  clock gate: 16,384 of the plane's 26,013 register clock pins, the tiles'
  beat registers, had no clock, and `scan_en` was timed on no path. Both
  levels' shift constraints now leave it free, `scan_en` into the `pclk`
  chain is bounded at one shift period, and the reset crossings are listed
  in both modes. The flat timing check fails on any register without a
  clock, and does on release 2.3's shift constraints (`make
  check-hierarchy-fails`). Shift mode passes at both levels: `scan_en` keeps
  3.19 ns of setup in the tile and 3.84 ns flat, and hold in shift mode is
  +1.9 ps in the tile and +2.6 ps flat at FF (runs S1, R9).
- **The crosstalk check.** The routed plane is timed flat with the tiles in
  place in the router's timer with its crosstalk terms, on the sign-off's
  extraction, both modes, SS, TT and FF, with `pclk` also half a core period
  later. With the terms off it gives the flat check's slack within 0.00 ps
  on the 1,000 worst setup and hold endpoints of every set, and it fails on
  a flat slack moved by 2 ps and on an unreadable report (`make
  test-crosstalk-fails`). On release 2.2 it judged setup -505.6 ps and hold
  -32.4 ps (run X2).
- **Hold with crosstalk** is met in both modes at SS, TT and FF (+13.0,
  +5.3 and +0.1 ps), from -32.4 ps and 309 endpoints at FF on release 2.2
  and -0.7 ps and 9 endpoints on release 2.3, by the ECO's 406 delay cells
  at the top's capture registers, SRAM pins and tile pins, and by six delay
  cells inside the tile on its six scan hops that missed in all eight copies
  (runs T8, X3, R9).
- **The change list and goals** were derived by a script from the estimate
  before the ECO's runs and committed with the derivation. One revision,
  before the second wire run, lowered every goal (run X3). Derived again in
  release 2.3's build, the list equalled the committed one (run R8); in
  release 2.4's it does not (open below).
- **Budgets.** The plane uses 454 of its 4,754 placed cells of headroom and
  0.94 of its 1.23 mW of sustained power, and the tile 6 of its 6 cells.
  Top signals are off M7 over the tiles but for 43.4 um of 4 spine nets at
  tile pins (open below).
- **The bench's reset runs.** The seed-dependent CORE_RESET failures were
  the bench's: it counted `pclk` edges from an unrounded phase. Fixed; the
  sign-off's bench runs resets, crossing and apb on seeds 1 to 3, and every
  test passes 30 of 30 seeds on releases 2.1 and 2.2 (run M3).
- **Models.** The message model covers the output disables, with a new
  invariant and three new seeded faults; every model and fault passes or is
  found at 2 and 4 inputs per buffer, and `make bench-long-eco` passes on
  the patched RTL in 1,735 s (run M5).
- Release 2.2's plane and release 2.1's tile and plane still build from
  this checkout, and `make handoff` gathers release 2.4's tile and plane
  beside them. Release 2.3's plane is not rebuilt as it was: its ECO now
  runs under the new shift constraints.
- CI passes from a clean clone with an emptied environment and HOME in
  1,356 s (23 minutes), at commit 1f6a6e6, which differs from the release
  commit only in the sign-off record of release 2.2's plane (run C6).

Open:

- **Clock gating at the top misses its target.** None of the 2,400
  registers of the top's load-enabled banks (snapshot holding and snapshot
  registers, event counters, both copies of `INPUT_ENABLE`, configuration
  data) is behind a clock gate, nor any of the 5,160 top registers; only the
  tiles' beat registers are gated. These banks load through recirculating
  muxes on ungated clocks. Gating them is a change of the top's RTL and a
  new layout of the plane, which would replace the crosstalk ECO; this
  release does not take it. The miss stands in `signoff/pending` with its
  figure, and `make clock-gating-eco` passes only while that row gives the
  measured figure (runs S1, R9).
- **Setup with crosstalk misses at SS** by 502.9 ps in func mode, on the
  spine into the tiles, and by less on the ingress, the credit units, the
  core registers and the `tx_*`, `rx_credit` and `scan_out` ports (1,393
  endpoints). In shift mode it misses by 23.9 ps on 3 of the core copy's
  output disables, whose `pclk` to `clk` crossing keeps its 1 ns bound in
  shift mode and takes a crosstalk delta of 423 ps there (run R9). Three
  fixes were tried: double spacing on 1,212 spine nets (-649.8 ps), the
  upper layers for them (-747.9 ps), and 2,758 larger drivers (-490.0 ps on
  the stage's extraction). The cause is the spine's
  structure: slow INVx1 and INVx2 stages whose load is mostly coupling to
  bits that switch in the same window. A cure needs shielded or interleaved
  spine wires or about twice the repeaters, which the frozen floorplan and
  the headroom do not allow in an ECO; the router's own cures would add
  13,944 cells (runs X2, X3). The miss stands in `signoff/pending` with its
  figure.
- **The change list no longer derives equal.** `make si-change-checked`
  fails: derived again from the estimate on release 2.2 under release 2.4's
  shift constraints, the list names 388 hold pins instead of 261, with
  larger misses (shift mode now times the ingress capture paths, down to
  -35.1 ps at FF), and asks for 916 added cells against the committed
  list's goal of 793. The ECO runs on the committed list, which was
  derived under release 2.3's constraints;
  deriving it again would change the ECO's input and goals, and was not
  taken. The miss stands in `signoff/pending` with its figure (run R9).
- **Shift mode times the functional paths too.** With `scan_en` free, a
  scan flop's functional input is timed in shift mode, where it is not
  used. The crosstalk ECO's pads take hold pins below 3 ps in both modes,
  and 112 ingress `write_data` capture pins miss that margin only in shift
  mode, so its two rounds of pads took 129 and 11 pins (release 2.3: 42 and
  3) and it adds 406 cells (311). A false path on those inputs in shift
  mode would need its own proof and was not taken (runs S1, R9).
- **Plane setup margin.** The sign-off's setup slack is +0.1 ps, on the
  func-mode scan hop from `scan_in[31]` into tile 7, whose nets gained
  coupling to the ECO's rerouted neighbours (run X3). The hop is the
  tile's `func`-mode `scan_in` budget below.
- The flat skew at SS reads 41.4 ps on release 2.4, where run R8 gave
  33.3 ps for release 2.3; the cause of the difference was not sought (run
  R9).
- The check cannot see the coupling between a top wire over a tile and the
  tile's own wires, nor glitches on quiet nets. 4 spine nets keep 43.4 um of
  M7 over the tiles where they reach tile pins.
- The crosstalk check's two timers differ: on output ports with a budget on
  a reference pin the open timer reads up to 52 ps better than the router's.
  Validation is against the flat check in the router's timer; the judgement
  takes the lower of both (specification, section Release 2.3 crosstalk
  ECO).
- **Mutant survivors.** The sign-off still counts four survivors of the
  plane's 30 drawn mutants (26 of 30, and 20 of 20 in control logic), on
  both planes. Three can't change any output, and each now has a proof from
  zeros: tile 3's reset pipeline copy on the inverted clock, bit 0 of group
  1's pointer increment (a credit-balance invariant keeps the count in 0 to
  2), and input 4's spine-valid reset. The fourth, bit 27 of a drop counter,
  shows after 2^27 drops; `make bench` now catches it with a counter run
  that seeds the counters for one edge and carries them past bits 27 and 31
  by legal traffic. That run reaches inside the design, so it stays off the
  sign-off's list, and the sign-off's own proofs of the other three time
  out (run M4).
- **Rule deck windows.** The drc check reads 160 of the plane's 800 windows a draw. On
  release 2.3's layout the default draw and seeds 101 to 107, each in its
  own folder and four at a time, passed with no marker judged and read 450
  windows together; 350 were read by none of them, so a marker there would
  go unseen. The 40 draws that the plan allowed did not fit in the time
  (run R8). On release 2.4's layout, whose pads differ, only the sign-off's
  own draw ran (run R9).
- **Capture-band registers.** The tiles' capture registers draw 10.39 mW of
  the sustained power and load every cycle. Gating them by the destination
  match changes the plan's capture stage and needs a design review; it was
  not taken (run B1).
- The tiles' 552 input port buffers each stand before one capture flop; the
  sign-off's electrical check requires them, so they stay (run P9).
- Scan order by clock leaf was not taken: every tile scan hop that keeps a
  hold cell runs between flops of two clock leaves (run P9).
- **Size against the statement.** The statement's sizes are estimates. The
  tile places 6,015 logic cells against about 25,000, the top 37,580
  against about 17,000, the plane 85,700 against about 217,000. Nothing is
  padded or cut.
- The sustained target at 4 has no spare cycle in the credit loop; copies
  with a longer loop recover 125.0 only because the inputs drift apart, which
  is no margin (run M2).
- The message model at 4 fits its 300 s budget only with the disable flag
  left out of its state, which reaches release 2.1's states exactly, with
  about 30 s to spare; the drops run never disables an output, so the
  counter's step of two was not taken past bit 27 (run M5). The model
  serves two held reservations of one input lower output first, where the
  RTL's scheduler goes round-robin.
- The tile's `func`-mode budget for `scan_in` stays at 600 ps, while the
  top's hop to tile 7 is about 582 ps after 200 ps of clock (run P8).
- The SRAM is a black box with typical-only timing. Its model's Liberty
  gives 5.6 mW at the virus load and the sign-off adds an estimated 2 mW per
  instance, so paths to it and every power and IR figure that includes it
  are estimates.
- Release 2.2's goals were set after the flow's development runs (run X1),
  and the tile ECO's first change list named two of its six hops (run T8).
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
| `make ci` | the test command: function checks of the tile, the plane and release 2.2's plane with mutants (and coverage at both levels), the tile's flow through placement with equivalence, the constraints of the tile, the plane, release 2.2's plane and release 2.4's plane before routing, and the project's own checks |
| `make signoff` | release 2.1's tile and plane, release 2.2's plane and both crosstalk ECOs from a clean build to GDS, then the sign-off command on the tiles, release 2.2's plane and release 2.4's plane, the crosstalk check on both planes and the own checks of release 2.4 (`SIGNOFF_OPTIONS=--release` for the release bars) |
| `make handoff` | each level's GDS, LEF, Liberty at SS, TT and FF, netlist with scan chains, SPEF per corner and SDC per mode, in `build/handoff/`: release 2.4's tile and plane in `xbar_tile` and `xbar_plane`, release 2.2's plane in `xbar_plane_2.2`, release 2.1's in `xbar_tile_2.1` and `xbar_plane_2.1` |
| `make tile-si`, `make handoff-si` | the tile's and the plane's crosstalk ECO to GDS and views |
| `make crosstalk-eco`, `make crosstalk-si` | the crosstalk check on release 2.2's and release 2.4's plane, after their sign-offs; `make crosstalk-si-stage CROSSTALK_STAGE=...` on an ECO stage's own extraction |
| `make si-change-list`, `make si-change-checked` | the crosstalk ECO's change list from the check on release 2.2, and its comparison with the committed list |
| `make channel-tracks` | free routing tracks at each height of the spine channel (`CHANNEL_DIR=` another plane's folder) |
| `make own-checks-si` | the own checks of release 2.4's plane |
| `make clock-gating-eco`, `make test-clock-gating-fails` | the count of the top's registers behind a clock gate against the target or the pending row (with the own-check variables of `eco/si.mk` for release 2.4's plane), and the count failing on three bad inputs |
| `make check-hierarchy-fails` | the flat timing check failing on a tile clocked late and on shift constraints that leave registers without a clock |
| `make handoff-eco`, `make equiv-eco` | release 2.2's ECO on release 2.1's plane to GDS and views, and the proof of its routed netlist |
| `make bench-eco`, `make bench-eco-seeds` | the patched testbench on the patched RTL, and every run on seeds 1 to 30 |
| `make views-tile`, `make handoff-plane` | every stage of a level to GDS, with its views |
| `make bench`, `make bench-seeds`, `make bench-ipb2` | the testbench in the simulator and Verilator with the plane's bound checks, every run on seeds 1 to 30, and the runs built at two inputs per buffer |
| `make bench-long`, `make bench-long-eco` | the drop-counter run (`+test=drops`), about 30 minutes, on release 2.1's and on the patched RTL |
| `make ir-hotspots`, `make instance-counts` | the worst regions of the last IR maps, and placed instances by kind |
| `make breakdown` | placed cells by cause and power by group of the final layouts (`BREAKDOWN_BUILD=` another build folder) |
| `make model`, `make model-faults` | the protocol models and their seeded faults (needs the `rumur` package) |
| `make INPUTS_PER_BUFFER=2 ...` | any target at release 1.0's configuration, in `build/ipb2` |
| `make excerpt EXCERPT_LOG=... EXCERPT_TITLE=...` | the check lines of a sign-off log for a run record, with paths relative to the project |

`build/` may be a link to a cache folder. Stages are redone when the content
of their inputs changes. CI took 1,356 s (23 minutes) from a clean clone (run C6).

## Documents

- [Specification](doc/spec.rst): structure, pipeline, floorplan, clocking,
  budgets and the release 2.2 ECO.
- [Interface](doc/interface.rst): ports, registers, credits and resets, as
  verified.
- [Integration notes](doc/integration.rst), [design review](doc/design_review.rst)
  and [protocol model check](doc/protocol_model.rst).
- [Runs](runs/runs.rst): the run table and a record of each run.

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

RESULTS_TABLE

Sizes count placed logic cells after the clock tree and repair, with taps
and fill apart (the specification, section Inputs per buffer, gives the
whole count).

## Status

STATUS_TEXT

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

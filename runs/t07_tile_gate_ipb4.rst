T7: the tile at four inputs per buffer, before the value is taken
===================================================================

Release 1.0 missed one layout target, the tile's outline of about 3:1 (run
F1: 46.17 x 96 um, 2.08:1). Four inputs per buffer halves the tile's storage.
Before the value was taken, the tile at 4 was carried through the whole
layout flow and the sign-off, on the outline that the floorplan rule gives
with the channel between tiles free from 4 to 10 um. Two questions decided
it: does the write-select path meet setup at SS without a register added to
it, and does the tile's IR drop hold its share at the virus load.

What was run
------------

- The package at ``INPUTS_PER_BUFFER = 4``, no other change to the RTL.
- ``make finish-tile gds-tile views-tile measure-tile`` with 8 threads, then
  the whole sign-off of the tile with its own output folder
  (``signoff run signoff/xbar_tile.toml --out build/exp/tile4_s1``).
- A timing session on the checkpoints after repair (placement parasitics) and
  on the routed tile with its extracted SS parasitics, reporting the worst
  path into the beat registers' data pins and into the beat clock gates'
  enables; the same session on release 1.0's tile (the build of run R4) for
  comparison. All at SS with the constraints of the functional mode:
  propagated clock, 30 ps setup uncertainty and a 5% derate on cells and
  wires.

Outline
-------

The floorplan rule took the tile's cell area after the scan swap, 1,232.6
um2, at 52% and tried each pitch with the channel in 0.5 um steps:

.. code-block:: text

   cells 4575, flops 2709
   area after synthesis 1035.1 um2, after the swap 1232.6 um2
   pitch 100: nearest outline 29.214 x 90.000 um, aspect 3.08, channel 10.0 um
   pitch 150: nearest outline 19.386 x 140.000 um, aspect 7.22, channel 10.0 um
   chosen pitch 100 um, channel 10.0 um, outline 29.214 x 90.000 um, core 27.054 x 87.750 um, aspect 3.08

The layout target check passed utilization (51.92%), pitch, pins, clock pin,
layers, keep-outs and scan chains (4 chains of 675, 678, 678 and 678 flops),
and failed aspect only because release 1.0's pending row still listed it
while the target was met (``met, but listed``), as the check is written to.

Write-select path
-----------------

The path runs from a captured destination through the start-of-cell match,
the four-member slot allocation and the write select (fan-out 64) into the
beat registers. The first synthesis at 4 (run T1: LVT and RVT Liberty, ideal
clock, no wires) missed it by 17 ps.

.. list-table:: Worst path into the beat registers at SS (ps)
   :header-rows: 1

   * - view
     - 2 inputs (R4 build)
     - 4 inputs
   * - first synthesis, run T1 (LVT and RVT, ideal clock)
     - +129
     - -17
   * - synthesis now, the tool's layout estimate
     - not run
     - +195.1
   * - after the tree and repair, placement parasitics
     - +270.6
     - +250.6
   * - routed, extracted: beat register D
     - +277.0
     - +245.9
   * - routed, extracted: enable of beat 0's clock gate
     - +474.2
     - +279.1

The routed path at 4, as the timing session printed it:

.. code-block:: text

   Startpoint: u_capture.captured_dest[13]$_DFF_P_
   Endpoint: g_buffer[1].u_storage.g_slot[1].g_beat[7].beat[33]$_DFF_P_
                         135.6  135.6   clock network delay (propagated)
   ^ u_capture.captured_dest[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   211.6
   v _04594_/Y (XNOR2x2_ASAP7_75t_L)                                255.6
   v _04596_/Y (OR5x1_ASAP7_75t_L)                                  316.0
   ^ _04597_/Y (INVx2_ASAP7_75t_L)                                  337.5
   v _04598_/SN (FAx1_ASAP7_75t_L)                                  414.3
   v _04626_/Y (AND2x2_ASAP7_75t_L)                                 456.0
   v _05725_/Y (AO32x1_ASAP7_75t_L)                                 502.5
   ^ _05726_/Y (INVx4_ASAP7_75t_L)        fan-out 50                552.6
   ^ rebuffer113/Y (BUFx4_ASAP7_75t_L)    fan-out 55                642.8
   ^ _05794_/Y (OA332x1_ASAP7_75t_L)                                704.2
   v _05795_/Y (OAI21x1_ASAP7_75t_L)                                749.7
   ^ rebuffer131/Y (INVx1_ASAP7_75t_L)                              786.1
   v rebuffer132/Y (INVx1_ASAP7_75t_L)                              813.0
     data required 1058.9 (clock 103.2, uncertainty -30.0, CRPR +4.7, setup -19.0)
     slack 245.9 (MET)

Cause of T1's miss: T1 mapped with the RVT Liberty beside LVT, and its plain
report had no repair. The synthesis now maps logic to LVT with SLVT where it
pays (flops stay LVT), and the repair after the tree splits the write
select's fan-out into two drivers of 50 and 55 loads. The path above uses LVT
cells only. It needs no restructured allocation, no copied write select and
no register: nothing in the RTL was changed for it, and beat 0 is still
written on the allocation edge, so the credit loop stays 7 cycles.

Sign-off of the tile at 4
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2 inputs (R4)
     - 4 inputs (this run)
   * - synthesis cells
     - 7,726
     - 4,575
   * - die
     - 46.17 x 96 um, 4,432.3 um2, 2.08:1
     - 29.214 x 90 um, 2,629.3 um2, 3.08:1
   * - cell area, routed
     - 2,534.9 um2
     - 1,454.9 um2
   * - setup at SS
     - +89.7 ps
     - +125.2 ps
   * - hold (worst corner)
     - +7.1 ps
     - +7.3 ps
   * - flow WNS / TNS after the tree and repair
     - not read
     - +61.7 ps / 0 (scan_en into a clock gate's test enable)
   * - hold at FF after repair, flow
     - not read
     - +6.0 ps (865 hold buffers), +7.9 ps after routing (391 more at global route)
   * - virus power at TT
     - 4.23 mW
     - 3.78 mW
   * - IR drop alone, VDD / VSS (limit 0.8%)
     - 0.25 / 0.22% (own map), sign-off not recorded here
     - 0.253 / 0.285% (sign-off), worst at clkbuf_leaf_3_clk

25 of 28 checks passed. Three failed, none on the layout: ``record``, since
every figure moved with the configuration (renewed once 4 was taken);
``coverage`` and ``mutants``, whose clean runs of the tile bench's reset test
failed under the sign-off's RTL reading ("cell 2.8->1 started in cycle 0, not
in the first cycle 72 after the reset"), a bench expectation written for two
inputs per buffer. The tile bench is brought to 4 with the rest of the bench.

The power density rises as the review expected (3.78 mW on 2,629 um2 against
4.23 mW on 4,432 um2, 1.5 times), while the tile alone drops 0.29% at worst
against its 0.8% share. In the plane's context, the own IR maps of the
first plane at 4 (``make power-ratio ir-maps``, virus load, tile views of
this run) gave the tile 0.292% on VDD and 0.306% on VSS (release 1.0: 0.25%
and 0.22%), the worst VSS point at the leaf clock buffer clkbuf_leaf_3_clk;
the review had scaled it to about 0.45% and 0.6%. The grid was not reworked,
since half the share is still free. The same run gave the plane 1.070% on
VDD and 1.116% on VSS against 1.6% (release 1.0: 0.96% and 1.14%), and a
virus-to-sustained ratio of 1.487 (72.09 against 48.46 mW of standard cells).

Decision
--------

Both conditions hold: the write-select path meets setup at SS with 245.9 ps
on the routed tile and no register added, and the tile's drop is about a
third of its share. The signed-off configuration becomes four inputs per
buffer. Two stays buildable as release 1.0's configuration
(``make INPUTS_PER_BUFFER=2``).

Not run here: the tile's flat timing inside the plane (in the release run),
the own netlist simulations.

After the gate
--------------

The plane's floorplan check on the first plane at 4 failed its tile item:
``channel above tile 0 is 10.032 um`` (and five more). The plane puts the
tiles on the 48 nm grid of the M4 and M5 tracks, so with a 100 um pitch the
channels alternate between 9.984 and 10.032 um, and a 10 um channel can't be
held. The floorplan rule now takes channels up to 10 um less that grid
(``channel_snap``), so its widest step is 9.5 um: the tile became 29.052 x
90.5 um, 3.12:1, with the same netlist. The figures above are of the 90 um
outline; the release's are in its own record.

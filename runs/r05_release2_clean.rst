R5: release 2.0, make signoff from an empty build folder
========================================================

``make signoff`` ran in a fresh clone of commit 836caea with an empty build
folder and 8 threads. The commit takes four inputs per buffer (run T7), the
free channel of the outline rule, the bench and models at 4 (run M2), the
scan-port budgets at 4.5 ns and the spread clock trunk (run P8), and the
sign-off figures recorded on the same layouts. The layouts came out equal to
those of the working build that recorded them (DEFs of both levels equal,
header lines aside), and the record check passed every figure.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile, whole sign-off
     - ``SIGNOFF PASS xbar_tile: 28 passed``, setup +124.6 ps at SS, hold
       +7.2 ps at FF, die 29.052 x 90.5 um, 2,629.2 um2 (goal 4,432.4),
       IR 0.207% VDD and 0.226% VSS, virus power 3.78 mW, mutants 30 of 30
       and 20 of 20
   * - plane, whole sign-off
     - ``SIGNOFF PASS xbar_plane: 30 passed``, setup +37.0 ps at SS, hold
       +14.3 ps at FF, IR 1.058% VDD (at a spine repair buffer in the
       channel, y 541 um) and 1.227% VSS (at input 5's SRAM), virus power
       137.2 mW, mutants 26 of 30 and 20 of 20, record 17 of 17
   * - reset and scan shift simulations of both final netlists
     - pass: ``reset_x`` tile and plane, ``scan_shift`` tile (4 chains)
       and plane (33 chains)
   * - layout target check of the tile
     - 8 of 8 met, no pending row: utilization 51.91%, outline 29.052 x
       90.5 um, 3.12:1, pitch 100 um with a 9.5 um channel, chains of 675,
       678, 678 and 678 flops
   * - plane floorplan check
     - 11 of 11 pass (tiles one column at x 64.948 um, channels within
       10 um)
   * - flat timing across the hierarchy
     - pass: func setup +35.2 ps at SS, hold +26.3, +14.7 and +8.2 ps at SS,
       TT and FF; shift setup +352.8 ps, hold at FF +12.9 ps; port
       registers at 333.8 ps (limit 350), any register 351.0 ps (limit
       600), skew 42.7 ps (limit 100); tile ``clk`` pins 197.3 to 201.5 ps
       against the 200 ps share
   * - tile clock budget
     - inside the tile: insertion 120.6 ps at SS (limit 150), skew 7.4 ps
       (limit 30); SLVT 139 of 6,871 cells, 2.0%
   * - Vt mix of the plane
     - pass: SLVT 4,725 of 51,017 cells, 9.3%
   * - power ratio
     - pass: standard cells at the virus load 72.18 mW against 48.40 mW
       sustained, ratio 1.491
   * - own IR maps
     - pass: plane 1.253% VDD (spine repair buffers in the channel at
       y 185 um) and 1.118% VSS (input 5's SRAM); tile in context 0.231%
       and 0.270%; hot spots listed by ``make ir-hotspots``
   * - runs at two inputs per buffer
     - pass: sustained, hot spot, starve and random (``make bench-ipb2``)
   * - placed instances
     - tile 6,871, top 51,017, plane 105,985 logic cells, taps apart

The target ended without error (exit 0).

On the same build the sign-off command ran once more on each level with
``--release``, in folders of their own:

.. code-block:: text

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_plane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same build gathered each level's GDS, LEF, Liberty at
SS, TT and FF, scan netlist, SPEF per corner and SDC per mode in
``build/handoff/`` with their checksums (its ``COMMIT`` file names 836caea).

Excerpts of both levels' reports are in ``r05_tile_signoff_excerpt.txt`` and
``r05_plane_signoff_excerpt.txt`` (written by ``make excerpt``).

Release 2.0 against release 1.0
-------------------------------

Release 1.0 is run R4 (two inputs per buffer, commit 18a7646). Both at SS
unless stated; hold at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - R4, two inputs per buffer
     - R5, four inputs per buffer
   * - tile die, ratio
     - 46.17 x 96 um, 4,432.3 um2, 2.08:1 (listed miss)
     - 29.052 x 90.5 um, 2,629.2 um2, 3.12:1 (met)
   * - tile cell area (routed)
     - 2,534.9 um2
     - 1,449.3 um2
   * - plane cell area (top's own, routed)
     - 5,698.9 um2
     - 5,654.6 um2
   * - plane die
     - 100 x 800 um
     - 100 x 800 um
   * - tile setup / hold
     - +89.7 / +7.1 ps
     - +124.6 / +7.2 ps
   * - plane setup / hold
     - +58.2 / +11.8 ps
     - +37.0 / +14.3 ps
   * - flat setup, func SS / shift SS
     - +51.2 ps / not kept here
     - +35.2 / +352.8 ps
   * - flat hold, func FF / shift FF
     - +7.7 / +11.6 ps
     - +8.2 / +12.9 ps
   * - flat skew / port registers / any register
     - 53.8 / 336.6 / 344.7 ps
     - 42.7 / 333.8 / 351.0 ps
   * - tile ``clk`` pins (200 ps share)
     - 184.8 to 189.8 ps
     - 197.3 to 201.5 ps
   * - insertion inside the tile
     - 146.7 ps
     - 120.6 ps
   * - write-select path, routed tile
     - +277.0 ps
     - +245.9 ps (run T7; netlist unchanged since)
   * - hold buffers placed: tile / top / plane
     - 2,459 / 8,012 / 27,684
     - 1,293 / 7,620 / 17,964
   * - placed logic cells: tile / top / plane
     - 11,692 / 50,905 / 144,441
     - 6,871 / 51,017 / 105,985
   * - virus power, sign-off (TT): tile / plane
     - 4.23 / 141.2 mW
     - 3.78 / 137.2 mW
   * - virus against sustained, standard cells
     - 76.27 / 52.12 mW, ratio 1.46
     - 72.18 / 48.40 mW, ratio 1.49
   * - sign-off IR, tile VDD / VSS
     - not recorded in R4's record
     - 0.207 / 0.226%
   * - sign-off IR, plane VDD / VSS
     - 0.87 / 1.26%
     - 1.058 / 1.227%
   * - own IR maps, plane VDD / VSS
     - 0.96 / 1.14%
     - 1.253 / 1.118%
   * - own IR maps, tile in context VDD / VSS
     - 0.25 / 0.22%
     - 0.231 / 0.270%
   * - SLVT share, tile / plane
     - 2.7 / 7.4%
     - 2.0 / 9.3%
   * - mutants, tile / plane (all)
     - 96.7 / 90.0%
     - 100 / 86.7%
   * - random destinations at full line rate (no target)
     - about 117 at two (bench, run M2: 116.8)
     - 114.3 (sign-off bench, Verilator), 113.9 (simulator)

The tile's share of the plane's power barely moves (beat registers are
clocked only when written), so its density rises 1.5 times; its drop in
context stays near a third of its 0.8% share. The plane's worst VDD point
moved from the trunk to the spine's repair buffers in the channel once the
trunk was spread (run P8).

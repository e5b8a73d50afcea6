V1: release 1.0's configuration from the release 2.0 checkout
==============================================================

``make INPUTS_PER_BUFFER=2`` builds release 1.0's configuration (two inputs
per buffer) in ``build/ipb2``: the Makefile writes a copy of the package with
the value 2 and copies of the design files that name it, the flow's settings
take that package in place of ``rtl/xbar_pkg.sv``, and the sign-off reads the
same through its ``[vars]`` (``-D build=build/ipb2 -D designs=...``). The run
below was made on commit 2ecb2e3, whose layout scripts equal the release's,
with 4 threads:

.. code-block:: text

   make INPUTS_PER_BUFFER=2 THREADS=4 place-tile place-plane equiv-tile check-tile ci-early

It took 3 min 41 s.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile synthesis
     - 7,726 cells, 4,784 flops; the netlist is byte for byte release 1.0's
       (run R4's ``1_synth.v``)
   * - tile floorplan
     - ``chosen pitch 100 um, channel 4.0 um, outline 46.170 x 96.000 um``,
       2.08:1; the 150 um pitch gives 32.022 x 140.5 um, 4.39:1
   * - tile floorplan and placement
     - the DEFs after the floorplan and after detailed placement equal run
       R4's, header lines aside
   * - tile equivalence
     - ``equivalence proved`` on the netlist after the scan stitch
   * - tile layout target check
     - 7 targets pass; the outline ratio is a listed miss (``MISS aspect``)
       from release 1.0's own pending file, ``signoff/pending.ipb2``
   * - tile early sign-off (placed DEF)
     - ``SIGNOFF PARTIAL``: lock, placement, exceptions, constrained and sdc
       pass
   * - plane synthesis
     - the netlist equals run R4's
   * - plane through placement
     - placed; its tile views come from the placed tile at 2, not from a
       routed one, so its placement differs from R4's
   * - plane early sign-off (synthesized netlist)
     - ``SIGNOFF PARTIAL``: lock, exceptions, constrained and sdc pass;
       placement not applicable to a netlist

Not run at 2: routing, the whole sign-off and the own checks. Release 1.0's
sign-off stays that of run R4 at commit 18a7646. Since that commit, these
scripts that the configuration at 2 also runs have changed: the tile's
floorplan rule (free channel, which still picks 4 um at 2), the plane's
floorplan (pitch found from the tile's height) and clock trunk (spread
pairs, run P8), the shift constraints of both levels (scan ports at
4.5 ns, run P8), the layout target and plane floorplan checks, the bench
(run M2) and the protocol models. The sustained, hot-spot, starvation and
random runs at 2 run in CI and in ``make signoff`` (``make bench-ipb2``).

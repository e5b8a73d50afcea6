S1: shift-mode timing of every register and of scan_en
=======================================================

Development runs in one build folder, rebuilt from empty by ``make signoff
THREADS=8`` (without the release bars) at commit d4d8cfa, which leaves
``scan_en`` free in both levels' ``shift`` constraints and makes the flat
timing check fail on a register without a clock arrival. The run was
stopped after the sign-off command passed release 2.2's plane; the
sign-off's record runs below took its place. Figures are at SS unless named.

Before: release 2.3's shift constraints
---------------------------------------

Release 2.3's ``shift`` constraints held ``scan_en`` at 1 on the port. The
port is also the test enable of every clock gate, and with a constant 1
there the open timer propagates no clock through the gate. The flat timing
check, run on the crosstalk ECO's plane of this build in ``shift`` mode at
SS with those constraints (the shift file plus ``set_case_analysis 1
[get_ports scan_en]``, as ``make check-hierarchy-fails`` writes it):

.. code-block:: text

   INFO 9629 register clock pins with an arrival, 5288 in the tiles, 1641 on port paths; 16384 without
   FAIL registers without a clock         16384, limit     0  of 26013 register clock pins

The 16,384 pins are the beat registers of the eight tiles (2,048 a tile),
63% of the plane's register clock pins. Release 2.3's check counted them
and left them out; it now fails on any one.

Tile
----

With ``scan_en`` free, both tile sign-offs passed every timing item. In
``shift`` mode the worst setup is +3.189 ns, from ``scan_en`` (6.5 ns
budget) to the test enable of a beat clock gate, and the worst hold +1.9 ps
at FF, on a scan hop between two beat registers, which ``func`` mode had
timed at the same figure. The ``record`` check failed, as it must with more
paths timed: one exception instead of two, and 13,785 timed endpoints
instead of 11,044. ``signoff run --record`` took both tiles' records again
(commit ee91e87), and both runs gave SIGNOFF PASS.

Release 2.2's plane
-------------------

Its sign-off failed two checks in ``shift`` mode:

- ``crossings``: 17 crossings of ``rst_n`` and ``presetn`` into their
  synchronizers had no entry, since the entries named ``func`` mode only,
  the only mode that timed the functional paths until now. They are listed
  in both modes.
- ``slack``: setup -1.076 ns at SS (-0.527 ns at FF), from ``scan_en`` to
  the scan enables of the 827 flops of the ``pclk`` chain. ``scan_en``'s
  budget counts from ``clk``, so these paths cross into ``pclk`` and took
  the snapshot crossing's 5 ns bound; ``scan_en`` arrives at them at
  6.02 ns (4.5 ns budget, 0.34 ns of reference clock, 1.18 ns of buffer
  tree). The bound for ``scan_en`` into ``pclk`` is now one shift period,
  so ``scan_en`` must change at least that long before the first ``pclk``
  shift edge (commit ee91e87).

The flat check on that plane in ``shift`` mode at SS then gave setup
+383.1 ps (the ``pclk`` to ``clk`` configuration crossing, as in ``func``
mode), hold +18.0 ps, and no register without a clock among 26,013;
``scan_en`` reaches a clock gate in tile 6 at 6,259 ps, with 3,839 ps of
setup slack.

The record run of ``xbar_plane_eco`` that ran beside the one of
``xbar_plane_si`` was ended by the machine's out-of-memory killer; it was
run again alone.

Crosstalk ECO's plane
---------------------

The crosstalk ECO rebuilt under these constraints differs from release
2.3's: its pad stage takes the hold pins below 3 ps from the crosstalk
check in both modes, and ``shift`` mode now times the functional capture
paths too, so the two rounds of pads took 129 and 11 pins (release 2.3: 42
and 3), nearly all ingress ``write_data`` capture registers. The ECO adds
406 cells (release 2.3: 311) and routes 5,090 nets again (4,900), within
its goals of 793 and 9,208. ``signoff run --record`` on it gave SIGNOFF
PASS, 30 checks: setup +0.122 ps (``func``, the ``scan_in[31]`` hop into
tile 7), hold +5.51 ps at FF, ``shift`` setup +399.5 ps and hold +5.51 ps
at FF, IR 1.004% VDD and 1.230% VSS, power 133.95 mW, 37,130 timed and
5,809 excepted endpoints.

Scan ports and ``scan_en`` in flat timing
------------------------------------------

The plane's final netlist of that ECO, timed flat with the tiles' netlists
and wires in the open timer, ``shift`` constraints as committed, at SS and
FF (a query of its own, outside the project's checks):

.. list-table::
   :header-rows: 1

   * - paths
     - SS
     - FF
   * - setup from ``scan_in[0]`` to ``scan_in[31]``
     - +4,709.3 ps, ``scan_in[31]`` into tile 7
     - +5,025.3 ps
   * - setup to ``scan_out[0]`` to ``scan_out[31]``
     - +4,913.4 ps, ``scan_out[20]``
     - +5,128.4 ps
   * - setup from ``scan_in[32]``, to ``scan_out[32]`` (``pclk``)
     - +4,966.7 ps, +4,796.7 ps
     - +5,172.1 ps, +5,056.1 ps
   * - setup from ``scan_en`` to ``clk`` registers and clock gates
     - +3,838.7 ps, a beat clock gate of tile 6
     - +4,493.5 ps
   * - ``scan_en`` into the ``pclk`` chain (one shift period)
     - +3,930.1 ps
     - +4,493.8 ps
   * - hold, every path
     -
     - +2.6 ps, a beat register's scan hop in tile 4
   * - hold from ``scan_in`` and ``scan_en``; to ``scan_out``
     -
     - +23.6 ps (``scan_in[2]`` into tile 0); +64.8 ps

Clock gating at the top
-----------------------

``make clock-gating-eco`` on that plane's final netlist:

.. code-block:: text

   INFO snapshot holding registers (clk)         0 of   792 registers behind a clock gate
   INFO event counters (clk)                     0 of   768 registers behind a clock gate
   INFO core copy of INPUT_ENABLE (clk)          0 of    16 registers behind a clock gate
   INFO snapshot registers (pclk)                0 of   792 registers behind a clock gate
   INFO INPUT_ENABLE (pclk)                      0 of    16 registers behind a clock gate
   INFO configuration data (pclk)                0 of    16 registers behind a clock gate
   INFO all top registers                        0 of 5,160 registers behind a clock gate
   MISS clock gating: 0 of 2,400 registers of the top's load-enabled banks behind a clock gate (target missed, listed as pending with this figure)

``make test-clock-gating-fails`` saw the count fail with an empty pending
list, on a copy of the netlist whose 24 holding registers of the sticky
errors take their clock through a kit clock gate (the count then reads 24
of 2,400, which the pending row does not give), and on a missing netlist.

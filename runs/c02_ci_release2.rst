C2: CI of release 2.0 from a clean clone
========================================

``.ci/run`` ran in a fresh clone of commit 637ef97 (release 2.0's code, with
the size tables of the specification added) with an emptied environment
(``env -i`` with only ``PATH``) and an empty ``HOME``, on the 15-core machine
while the release build of run R5 ran beside it. It ended with exit status 0
after 356 s.

What it ran, from its log:

- the sign-off's lock, design, bench, mutants and coverage groups of both
  levels side by side, at four inputs per buffer (``SIGNOFF PARTIAL``, 5 of
  5 passed at each level);
- the tile's flow through placement, its integrity check, equivalence and
  layout target check (8 of 8 targets met, the outline at 3.12:1), and the
  four bad-input cases of ``test-checks`` (pin on the east edge, outline off
  the ratio, an unmatched constraint, two swapped egress bits), each failing
  as it must;
- the early sign-off of the placed tile and of the synthesized plane
  (``SIGNOFF PARTIAL``, 5 and 4 passed);
- ``bench-ipb2``: the sustained, hot-spot, starvation and random runs at two
  inputs per buffer, all pass;
- the four-state reset check of the tile's RTL, synthesized and placed
  netlists and of the plane's RTL, the scan shift simulation of the placed
  tile, and their two bad-input cases (an output without reset, two swapped
  chain links), each failing as it must.

Left out of CI, as stated in ``.ci/run``: the layout stages past placement
and the whole sign-off, which run in ``make signoff`` (run R5).

C3: CI of release 2.1 from a clean clone
========================================

``.ci/run`` ran in a fresh clone of commit 80174e2 (release 2.1's code and
recorded figures) with an emptied environment (``env -i`` with only ``PATH``)
and an empty ``HOME``, on the 15-core machine while a first start of the release build ran
beside it (that start ended with its machine before it finished; run R6 is
the later, complete one). It ended with exit status 0 after 232 s.

It ran what run C2 lists: the sign-off's lock, design, bench, mutants and
coverage groups of both levels (5 of 5 passed at each), the tile's flow
through placement with its integrity check, equivalence and layout target
check (8 of 8 targets met, 3.12:1), the four bad-input cases of
``test-checks``, each failing as it must, the early sign-off of the placed
tile and the synthesized plane (5 and 4 passed), ``bench-ipb2``, the
four-state reset checks and the placed tile's scan shift simulation with
their two bad-input cases, each failing as it must.

The breakdown (``make breakdown``) is in neither CI nor ``make signoff``,
because it reads routed layouts and a power-ratio run and judges nothing; it
ran by hand on run R6's build (343 s) and was seen to fail on a missing
activity file (run B1).

The same command, in the same emptied environment, ran again from a fresh
clone of commit 2d045f7 (80174e2 with release 2.1's records and documents
added) on an otherwise idle machine and ended with exit status 0 after 285 s.

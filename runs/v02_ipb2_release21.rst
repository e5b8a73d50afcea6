V2: release 1.0's configuration on release 2.1's flow
=====================================================

On commit 80174e2 ``make INPUTS_PER_BUFFER=2 THREADS=4 place-tile
place-plane equiv-tile check-tile ci-early`` ran from an empty build folder
in 129 s and ended with exit status 0: the tile and the plane placed,
equivalence proved, the tile's layout targets met but the outline, whose
ratio (2.08:1) stays listed in ``signoff/pending.ipb2`` with its reason, and
the early sign-off of both levels passed (5 and 4). The list also holds the
tile's die-area goal, which release 1.0's 4,432 um2 outline misses against
the 2,629.3 um2 goal of release 2.0's outline; only a full sign-off at two
inputs per buffer reads goals, and none was run.

Release 2.1 changed the stages from the clock tree on, so the layouts past
placement at two inputs per buffer are no longer release 1.0's. They were
not compared with run V1's.

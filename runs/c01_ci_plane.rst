C1: CI with the plane's mutants and coverage
============================================

CI drew mutants and coverage from the tile's RTL only, and ran the plane's
function checks without them. The plane holds the schedulers, the credit
counters, the APB block and the clock crossings, so its mutants and coverage
now run in CI too, beside the tile's (``CI_CHECKS_xbar_plane``).

We cloned commit 18a7646 afresh, emptied the environment and HOME
(``env -i PATH=... HOME=<empty folder>``) and ran ``.ci/run``, pinned to 7 of
the machine's 15 cores while the release run R4 used the other 8:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 142 s          (tile)
   PASS  coverage     3 of 3 items passed, 76 s           (tile)
   PASS  mutants      2 of 2 items passed, 313 s          (plane)
   PASS  coverage     3 of 3 items passed, 77 s           (plane)
   MISS aspect        46.170 x 96.000 um, 2.08:1, target 3.0:1 +- 0.3 ... (listed: ...)
   outline_unlisted: layout check fails as it must on an unlisted outline miss
   CI exit 0 after 447 s

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - CI
     - before
     - after
   * - mutants and coverage
     - tile
     - tile and plane
   * - whole run, clean clone
     - about 10 minutes (R3's session, 8 cores)
     - 447 s (7 cores, beside R4)

Both fit well under the 20 minutes aimed at, so nothing was left out for
time. What CI does not run, by design, is the layout past placement and the
whole sign-off (about 70 minutes, ``make signoff``), and the drop-counter run
(``make bench-long``, about 30 minutes). The outline's listed miss shows as
``MISS`` in the layout target check; CI stays green because the row is
listed, and the check fails without it (``outline_unlisted``).

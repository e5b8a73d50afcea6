M5: the protocol models and the long drops run at release 2.2
=============================================================

Release 2.2 added the output disables, but the message model did not cover
them, and neither ``make model`` nor ``make bench-long`` had been run on
release 2.2 at four inputs per buffer. We extended the message model with the
disables, ran every model and seeded fault at 2 and 4, and ran the long drops
run on the patched RTL and bench.

Message model with the disables
-------------------------------

The model now holds the pclk and core copies of ``OUTPUT_DISABLE`` per
output. A write can land in any state with a valid configuration, and an SOC
for an output out of service is dropped with its credit owed at once, also
when it breaks a cell (two drops and two credits in one step). A scoreboard
bit per cell carries what the SOC found, and the new invariant "no cell taken
in for an output out of service" holds that no such cell is received, queued,
on the spine or in a tile buffer. Faults 4 to 6 seed the disables' own
errors.

With the flag in the state the run at 4 took 490 s, outside the 300 s
budget. At 4 the flag is now kept out of the state and each SOC with a valid
configuration may find either value. This is exact, because the write can
land before any SOC and changes nothing else, and it brings the run to 272 s.
The run at 2 keeps the flag. With the flag out of the state the model reaches,
at 2 and at 4, exactly the states of release 2.1's model, so the disables add
transitions and no states.

Results
-------

``make model model-faults`` ran on commit 4c32b79 with rumur v2025.02.02-1,
4 threads and the 300 s limit, in 455 s in all. Times are wall times on the
shared machine with other work on it (load average up to 29). A second run of
``credit_messages_ipb4`` alone took 259 s.

.. list-table::
   :header-rows: 1

   * - model
     - configuration
     - states
     - time
     - verdict
   * - ``credit_messages_ipb4``
     - 4 inputs, 1 input slot, disables with the flag out of the state
     - 3,981,248
     - 272 s
     - pass, liveness proved
   * - ``credit_messages_ipb2``
     - 2 inputs, 3 input slots, all events, flag in the state
     - 919,376
     - 32 s
     - pass, liveness proved
   * - ``credit_pipeline_ipb4``
     - 4 inputs, no service check
     - 2,026,261
     - 74 s
     - pass
   * - ``credit_pipeline_ipb2``
     - 2 inputs, service bound 34
     - 258,124
     - 3 s
     - pass
   * - messages at 4, flag in the state (separate run)
     - as ``credit_messages_ipb4``
     - 6,635,424
     - 490 s
     - pass, outside the budget
   * - messages at 4 without ``presetn`` (separate run)
     - as ``credit_messages_ipb4``
     - 1,327,089
     - 100 s
     - pass
   * - release 2.1's messages at 4 (separate run)
     - without disables
     - 3,981,248
     - 240 s
     - pass

All 15 seeded faults stopped on their expected report, each within 3 s.

.. list-table::
   :header-rows: 1

   * - fault run
     - report
     - states
   * - ``credit_messages_ipb2_fault1``, ``_ipb4_fault1``
     - crosspoint count within 0..2
     - 81,872 and 175,818
   * - ``credit_messages_ipb2_fault2``, ``_ipb4_fault2``
     - link credit conservation
     - 145 and 201
   * - ``credit_messages_ipb2_fault3``
     - link credit conservation
     - 859
   * - ``credit_messages_ipb2_fault4``, ``_ipb4_fault4``
     - no cell taken in for an output out of service
     - 110 and 79
   * - ``credit_messages_ipb2_fault5``
     - link credit conservation
     - 1,651
   * - ``credit_messages_ipb2_fault6``, ``_ipb4_fault6``
     - link credit conservation
     - 202 and 41
   * - ``credit_pipeline_ipb2_fault1``, ``_ipb4_fault1``
     - crosspoint count within 0..2
     - 607 and 13,589
   * - ``credit_pipeline_ipb2_fault2``, ``_ipb4_fault2``
     - output idle while the next cell is ready
     - 1,451 and 8,233
   * - ``credit_pipeline_ipb2_fault3``
     - watched queue head not served within the bound
     - 186,559

Fault 5 (one credit for two drops in one cycle) needs a broken cell and is run
at 2 only. Seeded at 4 in a separate run, it ran to the end with no error over
the same 3,981,248 states in 249 s, as fault 3 did in release 2.1.

The counterexample of fault 5 is the case the fault was written for. Input 1
starts a cell, software takes output 0 out of service, and the next SOC on
input 1 breaks the cell and is itself dropped (lines of its log)::

   invariant "link credit conservation" failed
   Rule "linecard sends a start of cell", i: 1, o: 0, disabled: false fired.
   Rule "software writes OUTPUT_DISABLE", o: 0, v: true fired.
   Rule "linecard breaks a cell with a new start of cell", i: 1, o: 0, disabled: true fired.

Long drops run
--------------

``make bench-long-eco`` is new. It runs ``bench-long`` on the patched copies
in ``build/eco`` with the variables of ``bench-eco``. It ran on commit
472164f, whose ``rtl/``, ``tb/`` and patches are those of 932239d, at four
inputs per buffer in the simulator with 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``+test=drops`` on the patched RTL and bench
     - BENCH PASS, 134,219,586 cycles, 0 errors
     - 1,735.5 s

::

   drops: input 0 dropped 134217746 cells (0x08000012)
   drops: input 7 dropped 134217746 cells (0x08000012)
   slot returns: 0 cycles with three returns on one input, 0 with two drops

Every input's ``DROPPED`` counter passed bit 27, and the idle credit check and
snapshot at the end held.

Not checked
-----------

* The drops run only breaks cells and never takes an output out of service,
  so the counter's new step of two drops in one cycle was not carried past
  bit 27. The patched bench's ``+test=enable`` run makes such cycles (it
  fails without them), but at low counts, and it was not rerun here.
* Plane mutant 8 (bit 27 of a drop counter) was not run against the drops
  run, so this pass does not decide it.
* The message model at 4 passed with 28 s to spare. A slower machine can make
  ``make model`` fail on the time-out, and then the cut without ``presetn``
  (100 s) is the one to take.
* The drops run was not run in Verilator, and ``bench-long`` on release 2.1's
  unpatched sources was not run again.

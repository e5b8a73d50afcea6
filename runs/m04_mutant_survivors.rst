M4: the four survivors of release 2.2's mutant draw
====================================================

The sign-off's mutant check of level ``xbar_plane_eco`` left four of its 30
drawn mutants standing (26 of 30 and 20 of 20). We took each back to the RTL
and to the interface specification and asked whether any port, in any cycle,
can show it under legal stimulus, resets and APB accesses included. Three can't,
and each now has a machine proof that it changes no output. The fourth can, but
only after 2^27 drops, and a new bench run that seeds the counters catches it
in both simulators. The design and the draw are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - mutant
     - change
     - at the ports
     - answer
   * - 1
     - reset pipeline copy 3 (tile 3's reset) on the inverted clock
     - no
     - proof ``reset``, a miter of the reset control, the eight schedulers
       and tile 3
   * - 2
     - bit 0 of the third ``granted + 1`` stuck at 1 in group 1's credit unit
     - no
     - proofs ``reset-sequence``, ``count-0`` to ``count-7`` and ``step-0``
       to ``step-7``
   * - 5
     - input 4's ``sp_valid`` without its reset
     - no
     - proof ``spine``, a miter of input 4's scheduler and a tile
   * - 8
     - bit 27 of input 6's drop counter stuck at 0
     - yes, after 2^27 drops
     - bound run ``+test=counters`` in ``make bench``, seeded counters

How the proofs work
-------------------

``make mutant-proofs`` (``MUTANT_LEVEL=21`` or ``eco``) runs
``tb/mutant_proofs.py``. It applies each mutant by hand to a copy of the RTL
with ``tb/mutant_apply.py``, reads both with Yosys and lets ABC decide. Only
ABC's "Property proved" or an unsatisfiable SAT problem passes. Every proof
starts from all zeros, which is the sign-off's own standard for replacing a
mutant, and leaves every input free in every step. Where a region holds the
reset control, ``rst_n`` and ``presetn`` are low in the first step, as at
power-up, and free afterwards, so every later reset of any length and phase is
covered. The miters take one global step for each event, so the inverted clock,
the synchronizers' asynchronous set and reset and the clock gates' latches act
as they do in the design (the kit cells are modelled in
``tb/xbar_proof_cells.sv`` as the bench's Verilator models act).

A proof covers a region of the plane (``tb/xbar_proof_regions.sv``),
built from the RTL modules as the plane wires them. What the rest of the plane
drives into a region is a free input there, and the miter compares every
output that leaves the region. Because the mutated signal is read nowhere
outside its region, equal outputs there give equal ports for the whole plane.

Each proof has a control, a mutant or a dropped premise that the region does
show, which must end in a counterexample.

Survivor 1: tile 3's reset copy on the inverted clock
-----------------------------------------------------

Copy 3 takes the shared stage's output half a cycle early, so tile 3 leaves
reset one edge before the core. The tile's reset is synchronous, and at that
edge the spine is idle: the schedulers' ``sp_valid`` and ``sp_soc`` were
cleared by the core reset at least three edges earlier, and the capture
registers have passed those zeros on. From its reset state with an idle spine
the tile steps back into its reset state, and the assertion of a reset is
asynchronous on every copy alike. The miter ``reset`` holds the reset control,
all eight schedulers (queues, credits and SRAM data free) and tile 3, and
compares the core and early resets, the other tiles' resets, every scheduler
output and tile 3's outputs.

Survivor 2: the credit unit's third add
---------------------------------------

After two grants the mutated ``granted`` reads 3 instead of 2, which changes a
grant only where the count is 3. The count holds a tile's free slots in one
group, from 0 to 2 (Glasswort-XBAR interface, Crosspoint credits and
scheduling), so the proof is in three parts:

- ``reset-sequence``: in the reset control, at every rising edge each tile's
  reset equals the core's, and a core reset that starts after an edge out of
  reset lasts at least two edges (the pipeline gives four).
- ``count-0`` to ``count-7``: with inputs 4 to 7's schedulers, group 1's credit
  unit and the tile of that output, on one reset under that rule, the count
  never exceeds 2. The property is the credit balance: every credit sits in
  the counter, a grant at beat 0, the fetch or spine stage of its SOC, the
  tile's capture, a used slot, the tile's return pulse or the credit unit's
  return register, and together they hold 2 or fewer. The first edge of a
  reset leaves only the capture stage uncleared, which the second clears. The
  count alone was still open after 25 minutes of PDR. With the balance as the
  property each output took 1 to 3 minutes.
- ``step-0`` to ``step-7``: with the count of the mutated output at 2 or below,
  the mutated unit's outputs and next state equal the original's in every
  state and for every input. The draw names neither the output nor the step
  in its text; the only add of three bits is the third, and the netlist of the
  draw points at output 2. The proof takes each output in turn.

By induction over cycles from the common start, the two planes then hold the
same state in every cycle.

Survivor 5: input 4's spine valid without reset
-----------------------------------------------

In reset ``sp_valid`` takes ``fetch_valid`` instead of 0, which differs for
one cycle when a reset meets a cell in flight. ``sp_soc`` is still cleared at
that edge, and a tile reads ``captured_valid`` only together with
``captured_soc``, so no slot can start. The miter ``spine`` holds input 4's
scheduler and one tile with its reset, index and other spine inputs free,
which covers all eight tiles, and compares every output of both.

Survivor 8: bit 27 of a drop counter
------------------------------------

The counters count from 0 after ``rst_n`` and wrap at 2^32 (Glasswort-XBAR
interface, Registers), so ``DROPPED[6]`` reads the fault once input 6 has
dropped 2^27 cells. No register presets a counter, and an input drops at most
two cells a cycle (one in release 2.1), so a legal run needs about 6.7 * 10^7
cycles at the least. ``make bench-long`` gets there in about half an hour in
the simulator.

The new run ``+test=counters`` is listed under ``xbar_tb bound`` in
``tb/runs.txt`` and runs in both simulators in ``make bench-bound``, which
``make bench`` now calls, and in ``make bench-bound-eco`` on the patched
copies. It needs the bound checks, so it stays off the
sign-off's list. What it forces is this: in a quiet cycle after reset, the
bound module ``xbar_counter_seeds`` (in ``tb/xbar_plane_checks.sv``) forces
every accepted, dropped and sent counter of ``u_control.u_core_regs`` to one
value for one rising edge and releases it, and the reference model takes the
same value. Nothing else is forced. The values are two events short of a
carry into bit 27 (0x07FFFFFE) and then into bit 32 (0xFFFFFFFE), both states
that legal traffic reaches. From there a flood of lone SOCs, then three cells
from every input to every output, carry each counter over by legal port
stimulus, and snapshots read all 24 counters through APB before and after.
The fault therefore shows on ``prdata``, through the counter's own carry. On
a copy of the RTL with the mutant applied, both simulators fail at both
levels:

.. code-block:: text

   make mutant-catch
   ERROR cycle 2556 (2556000): DROPPED[6] reads 8, expected 134217736 to 134217736
   ERROR cycle 3386 (3386000): DROPPED[6] reads 4160749566, expected 4294967294 to 4294967294
   survivor 8 caught by the counter run in both simulators

Without the bound module the run fails with "the counter run needs the
counter seeding". It also reads every counter at 0xFFFFFFFE and again after
the wrap, so a high bit (4 to 31) of any of the 24 counters stuck either way
in a later draw should fail it too, which was tried for survivor 8 alone. The
run does not count for the sign-off's verdict, whose bench may not reach
inside the design.

Results
-------

.. list-table:: Proofs on the patched RTL (``make mutant-proofs MUTANT_LEVEL=eco``, 4 jobs, 26 minutes)
   :header-rows: 1
   :widths: 34 16 50

   * - proof
     - result
     - time
   * - ``spine``
     - proved
     - PDR 186 s
   * - ``reset``
     - proved
     - PDR 1,198 s
   * - ``reset-sequence``
     - proved
     - under 1 s
   * - ``count-0`` to ``count-7``
     - proved
     - PDR 52 to 188 s each
   * - ``step-0`` to ``step-7``
     - unsatisfiable
     - under 5 s each
   * - the six controls
     - counterexample each
     - frames 3 to 48

``make mutant-proofs MUTANT_LEVEL=21`` on release 2.1's RTL gave the same 24 of
24 as expected (``reset`` in 968 s). The modules that the regions read are the
same files in both levels, since the ECO's patch leaves the reset control, the
schedulers, the credit units and the tile alone.

.. list-table:: Mutant figures, before and after
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - before
     - after
   * - ``xbar_plane_eco``, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - ``xbar_plane`` (release 2.1), all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The draws and the survivors are the same on both levels. The sign-off's own
proofs still give up on survivors 1, 2 and 5 within their time limit, so its
verdicts list them as survivors, and survivor 8 stays one because the counter
run is not on its list. Its bench check passed 16 of 16 on both levels. The 12
runs of its list took 4.1 s together in Verilator at level ``xbar_plane_eco``
and 3.6 s at release 2.1, and the counter run takes 0.1 s more in ``make
bench``.

.. code-block:: text

   make eco-sources
   signoff run signoff/xbar_plane_eco.toml -D build=build --only lock,design,bench,mutants --out build/so_mutants -j 4
   PASS  bench        16 of 16 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 1132 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   signoff run signoff/xbar_plane.toml -D build=build -D designs=designs --only lock,design,bench,mutants --out build/so_mutants21 -j 4
   PASS  bench        16 of 16 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 255 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Not run or not covered
----------------------

- The proofs start from zeros. A power-up into other values of the registers
  that no reset sets is not covered, and neither is a run that skips the reset
  at power-up where a region holds the reset control.
- The regions are the mutated signals' readers as ``xbar_plane.sv`` wires
  them. That no other reader exists was read from the RTL, not checked by a
  tool.
- The counter run forces the counters. A run that reaches 2^27 drops through
  the ports alone is ``make bench-long``, which was not rerun here.
- The sign-off runs had no lock to compare (``N/A lock``: there is no shared
  lock in the worktree), and ran only the lock, design, bench and mutant
  checks.

Bench r08: drift injection, the defer check's boundary and the resets
=====================================================================

Three mutants survived the bench of run r05, the bench accepted for each trim
word any filter state between the flag and the refresh, and the four-state
reset check missed a lost ``upd_valid`` reset. The specification now gives the
prefetch's read edges and the defer check's cycle exactly (sections Prefetch
timing, Defer check and Resets), and the bench, the reference model and the
trace checker follow it. The RTL is that of commit 6bb0b16, with the rings'
cycle counters on the free clock again. While they ran behind the ring gate
(commit 3b618fd) the boundary checks below failed from the first round,
because the count then depends on every idle stretch of the ring since the
reset. All figures below are from the working tree on top of commit 6bb0b16,
with

.. code-block:: text

   signoff run signoff/mrc.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/function

which passed every check it ran in 4 min 52 s (``SIGNOFF PARTIAL``, 5 passed).

Drift injection
---------------

The run ``drift`` retrains every rank four times with the class limits at 700,
730 and 760 cycles and every ``relK_ready`` low in every second cycle, the
slowest rate that the controllers may take. Headers of the rank arrive every
second cycle up to its refresh and every cycle through the hold, and headers
of the other rank keep the port alternating while the held ring drains. For
each retrain the bench checks that the ring still offered a header after the
refresh was registered at edge E (passes 2 to 4), offered none through the
hold, offered again between E + 165 and the end of the 236-cycle refresh, and
sent its last update beat inside the refresh.

.. list-table:: Figures of the run ``drift +seed=1``
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - oldest held read / write / maintenance request
     - 460 / 458 / 453 cycles
     - 700 / 730 / 760
   * - first header after the hold, latest
     - E + 169
     - E + 235
   * - last update beat, latest
     - E + 166
     - E + 235
   * - prefetched words given exactly
     - 1,280 of 1,280
     -
   * - beats folded in the prefetch, before / after their word's read
     - 323 / 153
     -

The bench now derives every prefetch read edge from the capture of the beat
that set the flag. It allows the four schedules that the specification leaves
open (capture latency 9 or 10, first read 6 or 7 edges after the flag's
write), and one of them must give all 80 codes. In the 32 retrains the four
schedules gave the same code for every word. Moving the first read two edges
later or earlier in a copy of the bench failed 9 and 7 retrains, so the check
is tight to two edges. The exact rule applies where the run keeps a
sequencer free and no other rank due (``drift``, and the retrains of
``reset_mon`` after the quiet lane resets). The other runs keep the window
from the first possible flag to the refresh.

The defer check's boundary
--------------------------

The run ``ages`` now ends with 216 defer checks at the boundary, two rings of
different ports at a time. Each port is stalled with a header of the other
rank in its pin register, a lead header of class c leaves its ring for the
skid register in the cycle in which the key header of class c arrives, both in
one epoch, and fillers of another class follow. The class limit is set to the
key header's release bound, or one below it. Every class of every ring defers
by one cycle once with the key header in each of the eight epochs (odd A), and
passes with no cycle to spare once (even A). All 216 decisions matched the
bound that the specification's rule gives, so the rule was confirmed against
the RTL in both directions.

Both mutants are now caught by ``ages`` (the RTL change of commit 3b618fd
moved the control draw's numbers by one):

.. code-block:: text

   19,all,caught,test=ages,"rtl/mrc_hold_ring.sv:292: g_ring[6].u_ring.age_bound[10] inverted ..."
   102,control,caught,test=ages,"rtl/mrc_hold_ring.sv:264: g_ring[2].u_ring.g_class[1].g_slot[4].grow stuck at 0 in '!grow' ..."

In copies of the RTL with each mutant written in by hand, the run printed
``rank 6 was retrained at the refresh of cycle 113250, but its defer check
fails by one cycle`` for the first and the same for rank 2 at cycle 115170
for the second.

The output-stage count (mutant 101, 100 in r05)
-----------------------------------------------

The third survivor, a ring's output-stage count without its reset, cannot be
seen at the ports after a reset of legal length. During a reset the release
port keeps choosing, and the pin and skid registers are reset, so each ring's
count falls to zero within seven edges of the registered reset from any state,
while a minimum core reset holds that reset for at least 16 edges. The
runs that show it, with the count's reset removed from every ring
(``tests/cases/ring_stage_count_no_reset.patch``):

* all 11 bench runs pass on the patched RTL,
* ``scripts/two_state_reset.sh --patch tests/cases/ring_stage_count_no_reset.patch``
  passes, so no output differs after reset from 8 random start states, and
* an instrumented copy of the bench (not kept) saw the last nonzero count at
  the fifth edge of the registered reset in ``reset_core`` and at the third in
  ``reset_all``.

The mutant stays a survivor, so the control draw is 19 of 20.

Resets
------

.. list-table:: Reset tests against the requirements
   :header-rows: 1

   * - Requirement
     - Where
   * - each reset alone, in mid-traffic
     - ``reset_core`` (mid-stream, mid-commit, stalled ports), ``reset_mon``
   * - an access in the first cycle after each reset ends
     - ``reset_core``: a header offered through the reset and every
       ``ref_active`` bit rising in the first cycle, with no rank due;
       ``reset_mon`` (new): beats at the first eight ``mon_clkK`` edges, those
       of edges 1 to 4 discarded and the rest folded, checked by the codes
   * - each reset at its minimum length, alone and together
     - ``reset_mon`` (8 ``mon_clkK`` cycles), ``reset_all`` (20 ns)
   * - from a random start state
     - ``make two-state-reset`` (new), 8 random start states
   * - in each cycle of a transfer between clocks
     - ``reset_mon`` (new): each lane reset alone 12 times, and ``reset_all``
       (new): the core reset alone and all resets together 12 times each,
       asserted and released in every gap between two edges of core_clk and
       the four mon_clk, while beats cross at the full rate

The bench used to treat beats at the first four ``mon_clkK`` edges after a
lane reset as uncertain. It now discards them and folds the fifth, which the
specification states, and moving that edge by one either way in a copy of the
bench failed ``reset_mon``.

The two-state check builds ``tests/reset/mrc_reset_tb.sv`` with Verilator,
runs it from 8 random start states (``+verilator+rand+reset+2``) and compares
every output from the edge at which the specifications define it.
It takes 12 s.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make two-state-reset``
     - 8 start states, 0 of 7 runs differ, PASS
   * - ``make two-state-reset-fails`` (``upd_valid`` reset removed)
     - 4 of 7 runs differ on an ``upd_validK``, exit 1, as required
   * - ``scripts/four_state_reset.sh --patch tests/cases/two_state_no_upd_valid_reset.patch``
     - 0 unknown outputs, PASS, which is the miss that this check closes

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 bench
     - This run
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - lines and branches covered
     - 99.7%, 99.7%
     - 99.7% (705 of 707), 99.7% (313 of 314)
   * - simulation time of the 11 runs
     - 7.7 s
     - 10.1 s
   * - trim words checked exactly in ``drift``
     - none, a window of states
     - 1,280 of 1,280

The trace checker (``model/check_trace.py``) applies the same prefetch rule
wherever its trace shows a free sequencer, and ``make model`` passes its 51
tests. Every run of the bench passes the checker through ``--bench`` (with
``--stalls`` for ``ages``, ``rotation`` and ``backpressure``). It failed
``reset_core`` before this run, because it matched a done notice to a retrain
whose notice a core reset had lost.

Not done
--------

* Mutant 101 survives, as above.
* The exact prefetch rule is not applied where another rank waits for a
  sequencer, as in ``workload``, where the bench keeps the window.
* The trace checker still judges defer decisions with the bounds of the
  interface specification, not with the exact cycle of the check.
* The two-state check draws random states at power-up only. The resets in
  mid-traffic start from the same state in every run.
* ``gatesim`` was not run.

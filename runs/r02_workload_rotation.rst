Workload run: odd ranks never retrained
=======================================

The first run of the testbench on the full RTL (commit 1c18cf3) passed eight
of its nine runs. The sustained workload failed:

.. code-block:: text

   ERROR cycle 21518: ranks 3, 5 and 7 were never retrained, although due

Seeds 2 to 5 failed the same way with other odd ranks, while the even rank
of each of those subchannels had been retrained six times.

The scheduler searched the due ranks in rotation, starting after the last
assignment, and skipped a rank whose subchannel already had a sequencer.
The rotation always reaches rank ``2K`` before rank ``2K+1``. Rank ``2K``
then holds the subchannel while it waits up to a refresh interval for its
refresh, so ``2K+1`` is skipped, and when the pointer comes round again
``2K`` is due again and goes first. The rule as planned allowed this.

The scheduler now keeps, for each subchannel, which of its two ranks goes
first when both are due, and flips it at every assignment, so the two ranks
of a subchannel alternate. The specification states the rule. With commit
92f4b2e all nine runs pass under ``signoff run --only lock,design,bench``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ranks retrained in the workload run
     - 5 of 8
     - 8 of 8
   * - ``bench_intake_headers_per_kcycle``
     - 1000
     - 1000
   * - ``bench_unheld_latency_max_cycles``
     - 6
     - 7

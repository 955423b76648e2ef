Mutants: the workload run failed on the RTL as Yosys reads it
=============================================================

The first mutants run (commit 92f4b2e, ``signoff run --only mutants -j 6``)
stopped before it drew a mutant:

.. code-block:: text

   error run: with no mutant on, run test=workload of mrc_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 3439: retrain of
   rank 7 (refresh at 3223): bit 1 codes read 127 write 128, expected read 126
   write 131

The traces of the plain RTL and of the Yosys-read RTL first differ at cycle
889, where the plain RTL starts a retrain of rank 1 and the other never sets
its drift flag. In the Yosys-read RTL every monitor FIFO word except slot 0
read zero. Yosys writes the capture unit's
``fifo_words[write_ptr*16 +: 16] <= capture_data`` as a part-select that
starts below bit 0, which the language defines and Icarus simulates, but
Verilator 5.046 writes as zeros. The plain RTL and the bench were right.

The capture unit now writes the FIFO words slot by slot, which is the same
logic and needs no such select (commit 96f281a). With that change and new
bench checks the function checks pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - run stopped
     - 29 of 30 (bar 26)
   * - mutants caught, control logic
     - run stopped
     - 18 of 20 (bar 14)
   * - lines covered
     - not run
     - 99.7%
   * - branches covered
     - not run
     - 99.7%
   * - time of lock, design, bench, coverage and mutants, 8 threads
     -
     - 2 min 57 s

A first draw of the bench as it stood caught 21 of 30 and 15 of 20. The
checks added since: thresholds changed in both directions on every lane,
quiet-lane monitor resets with FIFO pointers off zero, four drift passes
with each class left out of a ring once, and the run ``ages``, which sweeps
every class, ring and arrival epoch so that one old header alone must force
a deferral, and pushes the overflow counters past 64.

Three mutants survive. A flipped lowest bit of a ring's age bound changes
the outcome only at an exact one-cycle boundary, which the specification
leaves open (the bound may be up to 70 cycles high). An arrival and a
departure in one epoch counted as two departures needs a narrow sequence
once per epoch. A ring output-stage count without its reset was not seen by
the reset runs of that commit.

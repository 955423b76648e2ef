Threshold boundary bench: run r26
=================================

The bench of the specification passes on RTL that sets a rank's drift flag
only when ``|acc|`` is above the threshold, where the MRC interface
specification (Trim words and filters) sets it at or above. The bench
``tests/threshold`` (9916ec5) tests the boundary at the ports.

The bench
---------

After a core reset every filter is zero. In each of two rounds, every lane
gets four beats on one rank's filter that end exactly at the threshold of
the round's direction, and the same beats with the last one a step smaller
on the other rank's filter:

* read, threshold 39: beats of 14 leave 14, 25, 33 and 39; a last beat of 13
  leaves 38;
* write, threshold 38: beats of -14 leave -14, -24, -32 and -38; a last beat
  of -13 leaves -37.

With a refresh on every rank, the first rank of each lane must send one
stream of 80 update beats, each with the code that the specification's rule
gives from the bench's model of the words, and one done notice; the second
must send neither. 4,723 core cycles.

* ``make threshold-bench``: PASS, ranks 0 to 7 each retrained once (the
  first rank of each lane in each round).
* ``make threshold-bench-fails``, on the RTL with ``>`` in place of ``>=``
  in the drift check (``tests/faults/drift_threshold_strict.patch``): FAIL,
  all eight ranks at the threshold not retrained, for example
  ``rank 0: 0 update streams and 0 done notices after its read filter ended
  at |acc| = 39, equal to the threshold``.
* Sign-off runs it as an extra bench in coverage and mutants. On the
  planted fault those two checks stop with an error ("with no mutant on, run
  test=threshold of mrc_threshold_tb does not pass"), which the faults check
  does not count as a catch (seen with ``fails = "coverage"``), so the
  ``[[fault]]`` entry runs ``make threshold-bench`` as its command.

Function checks on 9916ec5 (``make function``): lock, design, bench 18/18,
coverage 99.7% of lines and 99.7% of branches, mutants 29 of 30 and 19 of 20,
as in r25. The drift check's mutant is not among the drawn ones.

CI on a clean clone of 75cc212, empty HOME, ``NUM_CORES=4``: 20 passed,
0 failed, 17 min 13 s, with the layout below building alongside.

The layout with the new configuration
-------------------------------------

The RTL, the bench of the specification and every input of a layout stage
are those of r25. r26 rebuilt the layout from an empty build folder at
75cc212 (``make final``, 12 threads, 3 h 32 min with the function checks
and CI beside it) to run the sign-off configuration that adds the extra
bench and the planted fault.

* GDS sha256 474623aa5c0282c9, equal to r25's. ``6_final.odb`` sha256
  203c3df9524fd990, where r25 recorded e5c8f8f02e1f0231; the pictures that
  ``make final`` draws from the database and the GDS are unchanged. Why the
  database file differs was not looked into.
* ``signoff run signoff/mrc.toml --release`` (-j 12, 33 min)::

    SIGNOFF PASS mrc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  faults: 1 of 1 caught (41 s). gatesim: 22 of 22, the bench of the
  specification's 11 runs on the synthesized and the final netlist; the
  extra bench is not run on a netlist. record: 38 of 38 figures within 2%
  of ``runs/signoff.csv`` (r25's).

``make signoff`` (the own scripts on the final database) was not run on r26.

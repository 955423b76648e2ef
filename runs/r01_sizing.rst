Sizing: NUM_SEQ from the first synthesis
========================================

The requirements estimate about 50,000 instances and let the number of
retrain sequencers, ``NUM_SEQ``, settle between 1 and 4 after trial
synthesis. We synthesized the full RTL with the flow's own synthesis script
(ORFS, ASAP7 at the slow corner, clock gates inferred from register
enables, ``-noabc`` and no adder map) once for each value that can come near
the estimate.

.. list-table::
   :header-rows: 1

   * - NUM_SEQ
     - Synthesized cells (macros included)
     - Distance from 50,000
   * - 1
     - 46,554
     - 3,446
   * - 2
     - 50,228
     - 228
   * - 3
     - 54,443
     - 4,443

One sequencer adds about 4,000 cells, most of them the 40 x 16-bit code
buffer and its write decode. ``NUM_SEQ`` stays at 2, the planned value, so
at most two ranks are held at once.

The first synthesis of commit 1c18cf3 gave 50,242 cells (9,880 um2, of which
3,576 um2 are the twelve macros). The count of 50,228 comes from commit
b776c90, after a change of the scheduler.

Note that the locked limit ``cells = 100000`` is read by signoff as the
planned size, so its size check would accept up to 150,000 synthesized
cells. It stays as locked and is listed in the open items.

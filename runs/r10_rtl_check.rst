RTL comparison: register arrays and flop names in synthesis
============================================================

Run r06 failed sign-off's ``rtl`` check, which compares the final netlist
register by register with the RTL. Run r10 traced the failure to the way
synthesis mapped the RTL's register arrays, changed ``flow/synth.tcl`` and
checked the new synthesized netlist. The RTL is that of commit 96f281a,
unchanged, at ``NUM_SEQ = 2``.

The r06 result
--------------

The whole sign-off s2 on the routed database of r06 reported:

.. code-block:: text

   FAIL  rtl
     fail registers: 3978 of 7780 registers' next states differ from the RTL:
       u_scheduler.interval_due[1], age_saturated, age_saturated, age_saturated,
       age_saturated and 3973 more
     fail macros: 16 of 1464 macro inputs differ from the RTL:
       g_ring[7].u_ring.u_ram.u_macro/ren_in, ...
     note: 310 registers of the RTL have no partner:
       u_scheduler.interval_count[7][15], ...
     note: 188 registers of the final netlist have no partner: _89612_, ...

After the proof, 7 registers differed, 3 were undecided and 3,971 were left
unmatched. Many of the unmatched registers have a flop of the same name in
the netlist (``stage_data`` of every ring, for example) and lie in the
fan-out of registers that have no partner.

Build and RTL of r06
--------------------

We first ruled out a stale database. ``git log -- rtl/`` ends at 96f281a and
the RTL has no change since. Synthesis of that RTL with ``NUM_SEQ=2`` and the
committed script gives a netlist that is byte for byte the r06 synthesized
netlist (SHA-256 6ad8b3dd...), which s2's ``equiv`` proved equal to the routed
database. The synthesis stamp of the r06 flow matches the hash of the
synthesis inputs with ``NUM_SEQ`` 2 and neither 1 nor 3. The check reads the
RTL with its default of 2 (``rtl/mrc.sv``), because the design file passes
no parameter. The routed netlist holds ``g_seq[0]`` and ``g_seq[1]`` only.

Cause
-----

The front end turns an unpacked array such as ``interval_count [8]`` into a
memory, and Yosys maps memories to flops late. Before that, its memory pass
merges write ports that share an address pattern. For the scheduler's eight
17-bit interval counters it merged the eight write ports into two and then
widened the memory by four, which left two 68-bit words:

.. code-block:: text

   Consolidating write ports of memory mrc_retrain_scheduler.interval_count by address:
     Merging ports 0, 1 (address 3'000).
     ...
     Merging ports 13, 14 (address 3'100).
   Widening base width of memory interval_count in module mrc_retrain_scheduler by factor 4.

The flops then came out as ``interval_count[0][0]`` to ``[1][67]``, so the
RTL's counters of ranks 2 to 7 had no partner and ``interval_count[1][0]``
(rank 4, bit 0) was paired with rank 1, bit 0. That is the reported
difference in ``interval_count[0]`` and ``[1]``, and ``interval_due[1]``
depends on them. The write ports of the hold rings' age counters
(``g_class[*].slot``) were merged in the same way, though not widened, and
part of them then failed to pair although the names agree. The
``age_saturated`` flags and most of the unmatched registers lie in their
fan-out. Memory inference also folded the address registers of two reads
(the sequencers' ``read_index`` into ``code_buffer``, a ring's
``stage_head`` into ``stage_data``) into the read ports and rebuilt them as
unnamed flops (the ``_89612_`` group).

So none of the seven differences is a change of function. Synthesis did
not optimise from unreachable states, no RTL X was resolved differently, and
no dead register is involved. The flops were paired by names that no longer
matched the registers they held.

Fix
---

``flow/synth.tcl`` now maps every array to flops word by word right after
reading the design (``proc``, then ``memory_map``), before generic
synthesis. Ahead of ``dfflibmap`` it also splits the nets and names each flop
after the register bit it drives (``splitnets``, ``rename -wire t:*DFF*``).
Clock gating and the rest of the script are unchanged.

The renaming alone did not help. With it but without the early mapping, the
check still left 3,977 registers unmatched. The early mapping brought
``interval_count`` back as eight 17-bit words and removed 20 duplicated flops.

Results
-------

Every figure below is from the synthesized database, checked with
``signoff run CONFIG --only rtl -j 1``, where CONFIG is ``signoff/mrc.toml``
with ``[files]`` pointing at that run's ``1_2_yosys.v`` and ``1_synth.odb``.
The r06 column is the routed database in s2. ``equiv`` proved that one equal
to the synthesized netlist, and the check compares with ``scan_en`` held at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (s2)
     - Renaming only
     - r10, ``flow/synth.tcl``
   * - Standard cells
     - 50,136
     - 49,941
     - 49,977
   * - Flops / clock gates
     - 7,948 / 429
     - 7,948 / 429
     - 7,928 / 429
   * - Cell area (um2)
     - 9,865.3
     - 9,883.3
     - 9,858.8
   * - Registers differing after the proof
     - 7
     - 7
     - 0
   * - Undecided (random runs)
     - 3
     - 3
     - 4
   * - Unmatched
     - 3,971
     - 3,977
     - 0
   * - Macro inputs differing
     - 16
     - 16
     - 0
   * - Verdict
     - FAIL
     - FAIL
     - PASS (not a full proof)

The r10 check reported:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1120 s
     note: compared only with scan_en = 0
     note: not a full proof: 4 of 26024 compare points rest on 20000 random
       cycles (u_intake.g_dist[0].data[6], u_intake.g_dist[0].data[7],
       u_intake.g_dist[1].data[7] and 1 more)

Synthesis with the final script in a separate work folder gave the same
netlist as the trial run, byte for byte.

The four undecided points
-------------------------

The points left to random runs are subchannel bits of the intake's
distribution registers: bits 6 and 7 of ``g_dist[0]``, bit 7 of ``g_dist[1]``
and bit 6 of ``g_dist[2]``. These are the bits that are 0 in the register's
own index, which the subchannel field of every header it loads must equal.
In the netlist they load ``decode_data`` through the clock gate that
synthesis added for the register's load enable, like the other bits.

We suspected the intake's ``decode_subchannel`` and ``decode_rank``, flops
that copy ``decode_data[8:6]`` and that synthesis merges. A copy of the RTL
that reads both fields from ``decode_data`` was synthesized and checked in
the same way (50,561 cells). It left the same four points undecided (4 of
26,015), so the copies are not the cause, and the RTL is unchanged. The
cause of these four points is still open.

Not done or unchecked
---------------------

- The figures are from the synthesized database. The routed database of the
  next run still needs a whole sign-off, with ``equiv`` and ``gatesim`` on the
  new netlist.
- The early mapping leaves the read mux inputs for the 24 unused words of
  each sequencer's ``code_buffer`` (40 of 64) undriven, and the synthesis log
  warns about each bit (1,536 lines). Later steps tie them, the synthesis
  check reports 0 problems, and in the RTL such reads are X.
- With the new script, every lane keeps its top drop-count bit under the
  Gray name. No register then matches ``g_sub[*].u_capture.drop_binary[3]``
  in the synchroniser entry of ``signoff/mrc.toml``, and ``crossings`` fails
  on that name (``--only crossings`` on the r10 synthesized database). Without
  that name the same check passes, 8 of 8 items.
- The check passes with its note that four points rest on random runs. An
  undecided point is not a proof, so the ``rtl`` item stays open until they
  are decided.

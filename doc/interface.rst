MRC interface specification
===========================

This document gives what is seen at the ports of ``mrc``: the ports, the
formats of headers, configuration packets, notices, monitor beats and update
beats, the configuration registers, the order of events wherever two of them
meet on one rank, word, lane or port, and what each reset does at the ports.
A testbench can be written from it alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - east
     - core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - core_clk
     - north
     - a header is offered
   * - ``hdr_data``
     - in
     - 64
     - core_clk
     - north
     - header or configuration packet
   * - ``hdr_ready``
     - out
     - 1
     - core_clk
     - north
     - the block accepts a header in this cycle
   * - ``ref_active``
     - in
     - 8
     - core_clk
     - north
     - bit ``2*K + R`` is high while rank R of subchannel K refreshes
   * - ``relK_valid`` (K = 0 to 3)
     - out
     - 1
     - core_clk
     - south
     - a header or notice is offered to controller K
   * - ``relK_data``
     - out
     - 64
     - core_clk
     - south
     - header or notice
   * - ``relK_ready``
     - in
     - 1
     - core_clk
     - south
     - controller K takes the offered header in this cycle
   * - ``mon_clkK``
     - in
     - 1
     -
     - east
     - forwarded monitor clock of lane K, 400 MHz
   * - ``mon_rst_nK``
     - in
     - 1
     - async
     - east
     - reset of monitor lane K, active low
   * - ``mon_validK``
     - in
     - 1
     - mon_clkK
     - east
     - a monitor beat is on ``mon_dataK``
   * - ``mon_dataK``
     - in
     - 16
     - mon_clkK
     - east
     - monitor beat
   * - ``upd_clkK``
     - out
     - 1
     -
     - east
     - forwarded update clock of lane K, core_clk/2
   * - ``upd_validK``
     - out
     - 1
     - upd_clkK
     - east
     - an update beat is on ``upd_dataK``
   * - ``upd_dataK``
     - out
     - 16
     - upd_clkK
     - east
     - update beat
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 21
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     -
     - west
     - scan chain outputs

On the east edge, lane 0 is northmost and lane 3 southmost, each monitor lane
beside the update lane of the same subchannel. On the south edge, release
port 0 is westmost. ``scan_en`` is low in functional operation.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - func
     - 680 ps outside the block, in and out
   * - ``ref_active``
     - func
     - 560 ps outside the block
   * - ``relK_valid``, ``relK_data``, ``relK_ready``
     - func
     - 500 ps outside the block, out and in
   * - ``mon_validK``, ``mon_dataK``
     - func
     - valid from 600 ps before to 600 ps after each rising edge of
       ``mon_clkK`` at the pins
   * - ``upd_validK``, ``upd_dataK``
     - func
     - valid from 900 ps before to 900 ps after each rising edge of
       ``upd_clkK`` at the pins
   * - every port
     - shift
     - 30% of its clock's period on each side

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 5 fF.
Within a monitor lane the capture skew across its 17 inputs is under 60 ps,
and within an update lane the skew of its 17 outputs against ``upd_clkK`` is
under 80 ps.

Host headers
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 59:48
     - tag, carried unchanged
   * - 47:0
     - byte address

.. list-table::
   :header-rows: 1

   * - Opcode
     - Class
   * - ``0x0`` to ``0x7``
     - read
   * - ``0x8`` to ``0xB``
     - write
   * - ``0xC`` to ``0xE``
     - maintenance
   * - ``0xF``
     - configuration packet, never forwarded

The subchannel is address bits 7:6 and the rank is address bit 8. A request
header is forwarded unchanged on ``relK_data`` of its subchannel K. For
example, ``0x8_123_0000_0000_0140`` is a write (opcode 8) with tag ``0x123``
to address ``0x140``, so subchannel 1, rank 1.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A header with opcode ``0xF`` writes one configuration register. Bits 59:56
select the register, bits 15:0 carry the value, and the other bits are
ignored. A packet with a register number above 5 has no effect. Packets are
accepted like headers and are applied in order with the headers around them.

.. list-table::
   :header-rows: 1

   * - Number
     - Register
     - Bits used
     - Reset value
     - Unit and effect
   * - 0
     - read drift threshold
     - 15:0
     - 128
     - compared with the magnitude of a read filter's accumulator
   * - 1
     - write drift threshold
     - 15:0
     - 128
     - compared with the magnitude of a write filter's accumulator
   * - 2
     - retrain interval
     - 15:0
     - 0
     - units of 1024 core cycles; 0 turns periodic retraining off
   * - 3
     - read hold limit
     - 9:0
     - 1023
     - core cycles
   * - 4
     - write hold limit
     - 9:0
     - 1023
     - core cycles
   * - 5
     - maintenance hold limit
     - 9:0
     - 1023
     - core cycles

A new threshold applies to every sample folded after the packet. A new hold
limit applies from the next defer check, and a hold that has already begun
is not affected. A new interval applies to the running interval counters at
once, and a rank that a sequencer has already taken is retrained or deferred
at its next refresh as before.

Notices
-------

A sequencer sends a notice on the release port of the subchannel of its rank
when a retrain is done and when it defers. A notice has opcode ``0xF``, which
no forwarded header has.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - ``0xF``
   * - 59:56
     - kind: 1 retrain done, 2 retrain deferred
   * - 55:54
     - subchannel
   * - 53
     - rank
   * - 52:40
     - zero
   * - 39:32
     - FIFO drops of this lane since the previous notice on this port,
       saturating at 255
   * - 31:16
     - beats discarded on this lane since the previous notice on this port,
       saturating at 65535
   * - 15:0
     - zero

Both counters are read and cleared at the edge at which the notice enters
the port's notice slot, so a beat is counted in exactly one notice. A beat
discarded after the last notice is counted in the next one.

Monitor beats
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - direction: 0 read, 1 write
   * - 14
     - rank
   * - 13:8
     - data bit, 0 to 39
   * - 7:0
     - phase error, signed, in sixteenths of a delay-code step

A beat is taken on each rising edge of ``mon_clkK`` at which ``mon_validK``
is high. The PHY sends at most one beat in any two consecutive cycles of
``mon_clkK``. A beat with a data bit above 39 is ignored and never counted
as discarded. A beat is discarded, and counted in the discard counter of the
lane, when its rank is between a passed defer check and the end of its
commit. A beat that finds the FIFO full is dropped and counted in the drop
counter. Beats are discarded without counting while the lane or the core is
in reset and during the trim table's initialization.

Trim words and filters
~~~~~~~~~~~~~~~~~~~~~~

Word ``64*R + B`` of the trim table of subchannel K holds data bit B of
rank R.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Initial value
   * - 63:56
     - write delay code
     - 128
   * - 55:40
     - write accumulator, signed
     - 0
   * - 39:32
     - write sample count
     - 0
   * - 31:24
     - read delay code
     - 128
   * - 23:8
     - read accumulator, signed
     - 0
   * - 7:0
     - read sample count
     - 0

A beat with error ``e`` updates the filter of its direction::

    acc   = acc - (acc >>> 2) + e        (arithmetic shift)
    count = min(count + 1, 255)

If after the update ``|acc| >= threshold`` of the direction and
``count >= 4``, the drift flag of the rank is set. Beats of one lane are
folded in the order in which they arrived.

Update beats
------------

A retrain sends 80 update beats on the lane of its subchannel, one per
``upd_clkK`` cycle, with ``upd_validK`` high for exactly those 80 cycles.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - direction: 0 read, 1 write
   * - 14
     - rank
   * - 13:8
     - data bit, 0 to 39
   * - 7:0
     - new delay code

Beat ``2*B`` carries the read code of data bit B and beat ``2*B + 1`` its
write code, for B = 0 to 39. Each new code is::

    code_new = clamp(code + ((acc + 32) >>> 6), 0, 255)

from the word as the prefetch read it. The commit then writes each word with
the new codes, accumulators and counts of zero. The PHY applies the codes
itself; the block does not wait for any answer.

Retraining
----------

A rank is due for a retrain when its drift flag is set, or when the retrain
interval ``I`` is not zero and its interval counter, which counts the
1024-cycle units of one free-running time base, exceeds ``I``. This happens
``I * 1024`` cycles after reset, and between ``I * 1024`` and
``(I + 1) * 1024`` cycles after the rank's last commit. The retrain of a due
rank starts at the first rising edge of its ``ref_active`` bit after its
prefetch, which takes at most 120 core cycles after a sequencer is assigned.
E is the core_clk edge at which the rank's ``ref_active`` is first sampled
high.

The defer check then decides. With ``N`` entries in the rank's ring and
``A(c)`` the age bound of class ``c`` (0 if the class has no entry), the
retrain goes ahead only if for every class

* the class is not saturated, that is no entry of it is still in the ring
  when the epoch counter comes back to the entry's epoch, 449 to 512 cycles
  after the entry was counted (MRC block specification, Class ages), so at an
  edge from ``t + 451`` to ``t + 514`` for an entry accepted at edge ``t``,
* ``L(c) >= 700``, and
* ``A(c) + 166 + 4*N + 8 <= L(c)``,

where ``L(c)`` is the class's hold limit. Otherwise a deferral notice is sent
and the rank stays due. ``A(c)`` is an upper bound on the age of the oldest
entry of the class, in core cycles since its acceptance, and exceeds the
true age by at most 70 cycles.

When the retrain goes ahead:

* The rank's ring is held from edge E + 3 to edge E + 167. Headers of the
  rank that left the ring before that, at most two in the port's pin and skid
  registers, are offered until taken, which under the ready rule is by edge
  E + 6. So the port offers no header of the rank from edge E + 6 to edge
  E + 168, unless a longer stall keeps one of them on the pins.
* The 80 update beats leave the pins within 172 core cycles after edge E,
  inside the 236-cycle refresh.
* After the hold, a done notice is sent on the port.
* Beats of that rank are discarded from the check until the commit ends.

A request of class ``c`` is offered on its release port no later than edge
``t + L(c)``, where ``t`` is the edge that accepts it, whenever the
controllers meet the ready rule below and no deferral or reset intervenes.
The number of ranks held at one time is at most ``NUM_SEQ``, and two ranks
of one subchannel are never held at once.

If all ranks are due, they are assigned to free sequencers in rotation,
starting after the rank last assigned or deferred, and the two ranks of a
subchannel alternate. After a core reset the rotation starts after rank 0,
and the first time both ranks of a subchannel are due, the even one goes
first. When ranks defer at the same edge, the rotation continues after one
of them, and which one is free. With more than one sequencer, the holds
follow the order of the ranks' refreshes, not the order of assignment.

Order and outcome where requests meet
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Case
     - Outcome
   * - one rank
     - headers to one rank (and so to one address)
     - released in acceptance order
   * - one release port
     - headers of rank 0 and rank 1 of the subchannel
     - order free; when both rings have headers waiting, the port
       alternates between them
   * - one release port
     - a notice and headers
     - Order free. A notice enters the port's notice slot at edge E + 5
       (deferral) or E + 169 (done notice), or later if the slot is still
       occupied. It waits there at most 16 cycles while headers flow, so under
       the ready rule a notice that entered at E + 5 or E + 169 is on the pins
       by edge E + 24 or E + 188.
   * - one release port
     - ``relK_ready`` low
     - the offered header stays on the pins unchanged until taken; every
       header is offered until taken and taken once
   * - host interface
     - a configuration packet between headers
     - applied after every header accepted before it and before every header
       accepted after it; never forwarded
   * - one trim word
     - two beats
     - folded in arrival order, neither lost
   * - one trim word
     - a beat and a prefetch read
     - the prefetch sees the word as its read edge finds it, by the rule of
       the section Prefetch timing of the MRC block specification
   * - one trim word
     - a beat and a commit write
     - cannot meet: the beat is discarded
   * - one update lane
     - two retrains on one subchannel
     - never overlap: a subchannel has at most one retrain at a time
   * - one rank
     - a drift flag set while the rank is retrained
     - the flag is cleared at the end of the commit; a later drift sets it
       again

Controller rule
~~~~~~~~~~~~~~~

The hold limits assume that each controller takes headers at no less than
its slowest sustained rate: ``relK_ready`` is never low for two consecutive
cycles while ``relK_valid`` is high. Longer stalls are allowed, but then a
request can exceed its class limit, and the block does not count or report
it.

Host rule
~~~~~~~~~

``hdr_data`` and ``hdr_valid`` may change in any cycle. A header is accepted
at a core_clk edge at which ``hdr_valid`` and ``hdr_ready`` are both sampled
high, and one offered while ``hdr_ready`` is low is not taken. ``hdr_ready``
does not depend on ``hdr_valid`` in the same cycle.

Latency and throughput
----------------------

* With every ``relK_ready`` high and no rank held, one header per cycle is
  accepted indefinitely, whatever the spread over ranks, as long as each
  release port receives at most one header per cycle on average.
* An unheld request (its rank not held, its ring empty, its port ready) is
  offered on its release port from edge ``t + 4`` and never later than edge
  ``t + 6``, where ``t`` is the edge that accepts it.
* A ring's occupancy counts each header of its rank from the third edge after
  the one that accepts it until the edge at which the port takes it from the
  ring. ``hdr_ready`` is low from
  the second edge after any ring's occupancy reaches 120 until the second
  edge after every ring holds fewer, and while a core reset is in effect.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - During the reset
     - After it ends
   * - ``core_rst_n``
     - 16 core_clk cycles, with core_clk and every mon_clk running
     - from the fourth core_clk edge after ``core_rst_n`` falls,
       ``hdr_ready`` and every ``relK_valid`` are low, and from the third
       ``upd_clk`` edge every ``upd_validK`` is low; monitor beats are
       discarded
     - ``hdr_ready`` rises within 8 core cycles; monitor beats are discarded
       for a further 128 core cycles of trim table initialization plus the
       synchronization into each lane, at most 150 core cycles in all;
       every register is at its reset value, no rank is held or due
   * - ``mon_rst_nK``
     - 8 mon_clkK cycles, with mon_clkK and core_clk running
     - beats of lane K are discarded; the rest of the block works on
     - beats of lane K are taken from the fifth mon_clkK edge; trim table,
       drift flags, retrains and every other port are unaffected. The lane's
       drop and discard counts are kept, but a drop that has not reached the
       core side when the reset takes effect may be lost.

``upd_validK`` stays low after a core reset until a retrain sends beats.
``upd_clkK`` runs through every reset.
A retrain in progress at a monitor reset goes on. A core reset abandons it
and loses every header in the block.

MRC block specification
=======================

The MRC block is the DRAM retraining coordinator and request hold queues of a
CXL memory expander. It takes request headers from the CXL transaction layer,
queues each one in the hold ring of its rank and releases it to one of four
subchannel controllers. Beside this request path, four drift trackers fold
phase-error samples from the PHY monitor lanes into per-bit filters, and
retrain sequencers send new delay codes to a rank during its refresh while
the rank's ring is held. The expander has two DDR5-6400 channels, which are
four 40-bit subchannels of two ranks each, so the block serves eight ranks.

The block is one flat level, ``mrc``, in ASAP7 at an 800 MHz core clock. The
ports, formats and the rules that a testbench checks are in the interface
specification. This document explains how the block works and why it is
built that way.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Clock
     - Contents
   * - Intake
     - ``mrc_intake``
     - 1
     - core
     - input register, decode, subchannel and rank map, class, configuration
       registers, ready credit, one distribution register per subchannel
   * - Hold ring
     - ``mrc_hold_ring``
     - 8
     - core
     - 1R1W ring SRAM, pointers, bypass, hold, per-class epoch counters,
       two-entry output stage
   * - Release port
     - ``mrc_release_port``
     - 4
     - core
     - one-cycle choice among the two rings and the notice slot, pin register
       and skid register
   * - Lane capture
     - ``mrc_lane_capture``
     - 4
     - ``mon_clkK``
     - capture flops at the pins, write side of an 8-deep asynchronous FIFO
   * - Drift tracker
     - ``mrc_drift_tracker``
     - 4
     - core
     - FIFO read side, filter read-modify-write on the trim table, drift
       flags, trim port arbitration, discard and drop counters
   * - Retrain scheduler
     - ``mrc_retrain_scheduler``
     - 1
     - core
     - refresh status registers, per-rank interval counters, assignment of
       ranks to free sequencers
   * - Retrain sequencer
     - ``mrc_retrain_sequencer``
     - ``NUM_SEQ``
     - core
     - prefetch, code buffer, defer check, hold, code stream, notices, commit
   * - Update lane
     - ``mrc_update_lane``
     - 4
     - core and ``upd_clk``
     - beat register, lane output registers at the pins, forwarded clock
   * - Clock divider
     - ``mrc_clock_divider``
     - 1
     - core
     - core_clk/2, the source of ``upd_clk``
   * - Wrappers
     - ``mrc_clock_gate``, ``mrc_sync``, ``mrc_reset_sync``,
       ``mrc_ram_1r1w``, ``mrc_ram_1rw``, ``mrc_clock_buffer``
     -
     -
     - kit cells and macros, one module each

``NUM_SEQ`` (1 to 4) sets the number of sequencers. It bounds how many ranks
can be retrained, and so held, at one time. Each sequencer has its own code
buffer of 80 eight-bit codes. The value is chosen from the first synthesis as
the one whose instance count is nearest 50,000, and is recorded with the run
that decided it.

Request path
------------

A header is accepted in a cycle in which ``hdr_valid`` and ``hdr_ready`` are
both high. The intake registers it at the north pins, decodes it in the next
cycle and then copies it into the distribution register of its subchannel,
which is placed next to that subchannel's ring pair. Edges are numbered from
the edge that accepts the header, edge 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unheld request
     - Request behind others, or held
   * - 1
     - input register
     - input register
   * - 2
     - decode: class, subchannel, rank, configuration packet
     - decode
   * - 3
     - distribution register of the subchannel
     - distribution register
   * - 4
     - ring output stage (bypass)
     - ring SRAM write
   * - 5
     - port choice and pin register: ``relK_valid`` is high
     - earliest SRAM read
   * - 6, 7
     -
     - output stage, then pin register

An unheld request is one whose rank is not held, whose ring holds no earlier
entry and whose release port is ready. It is on the pins from edge 5, and
never later than edge 7. The two spare edges cover the two choices that it
can lose at the port, one to the other ring and one to a notice that has
waited 16 cycles.

Each ring is a FIFO. A header goes through the bypass only when the SRAM is
empty and the output stage has room, so headers of one rank always leave in
the order in which they were accepted, and requests to one address keep their
order. The SRAM is never read at an address that is written at the same
edge. A read is issued at the earliest in the cycle after the write.

``hdr_ready`` comes straight from a flop at the north pins, because the
680 ps input and output budget of the host interface leaves no room for logic
behind the pin. It is high only while every ring has room for the headers
that may still be in flight, because the destination of a header is not
known until decode. A ring counts as full for this purpose when it holds 120
or more of its 130 places (128 SRAM words and the two output stage entries).
The full flag is registered, and ``hdr_ready`` falls at the second edge after
the occupancy reaches 120, so at most five more headers of the rank arrive,
the three accepted but not yet counted and two more accepted until
``hdr_ready`` falls.

Configuration packets (reserved opcode ``0xF``) never enter a ring. The
intake writes the addressed register at edge 2, in order with the headers
around the packet. A new drift threshold applies to the next sample that is
folded. A new class limit applies from the next defer check. A hold that has
already started keeps the limit that was in force when it was checked.

Class ages
~~~~~~~~~~

The defer check needs an upper bound on the age of the oldest held request
of each class, and a timestamp per SRAM word would cost 16 bits of every
word. Instead each ring keeps, for each class, eight counters, one for each
of the last eight epochs of 64 cycles. One free-running 9-bit cycle counter,
cleared by the core reset and shared by the eight rings, gives the epoch
(bits 8 to 6) and the phase within it (bits 5 to 0). An entry
that enters the ring increments the counter of its class and the current
epoch. Because the ring is a FIFO, an entry of a class that leaves always
belongs to that class's oldest non-empty epoch, so that counter is
decremented.

With ``d`` the distance from the oldest non-empty epoch to the current one
(0 to 7) and ``p`` the phase, the age of every entry of the class since its
acceptance is at most ``64*d + p + 6`` cycles. The constant covers the four
edges from acceptance to the ring and the register that holds the bound. The
bound is pessimistic by at most one epoch.

When the epoch counter comes back to an epoch whose counter for a class is
not zero, those entries were counted 449 to 512 cycles earlier. Their number
is moved to an overflow counter of the class, and departures of the class
take from the overflow counter first. While the overflow counter is not zero
the class is saturated, and a saturated class fails every defer check.

Release port
~~~~~~~~~~~~

Each port has a pin register (``relK_valid``, ``relK_data``) and a one-entry
skid register beside it. The pin's ``relK_ready`` drives only the hold
selects of these two registers: when it is low, the pin register keeps its
header, and a header chosen in that cycle goes into the skid register. The
choice among the rings and the notice slot uses the registered skid state
alone and takes a new entry only while the skid register is empty. So a
header is never lost or sent twice, and the port moves one header per cycle
while ``relK_ready`` stays high.

The choice is made in one cycle. The two rings alternate: when both present
a header, the one that was not served last wins. A notice takes a cycle in
which neither ring presents a header, or the next cycle once it has waited 16
cycles.

Drift and retrain path
----------------------

Monitor beats
~~~~~~~~~~~~~

Each PHY slice forwards its monitor lane with its own 400 MHz clock. The 17
capture flops of a lane sit at the east pins and push valid beats into an
8-deep FIFO whose pointers cross in Gray code. The core side reads one beat
at a time and folds it into the trim table.

The valid capture flop takes ``mon_validK`` at every ``mon_clkK`` edge. The
16 data capture flops sit behind a clock gate at the pins whose enable is
``mon_validK`` from the pin, so they load only on a beat and keep the last
beat's data in between. In standby the PHY may drive random data with the
valid low, and that noise then stops at the data flops' inputs. The FIFO
loads a word from the data flops one edge after the valid flop has captured
a 1, which is the edge after the beat, so holding the data between beats
changes nothing that the FIFO or the ports can see. For example, a beat at
edge 10 is captured at edge 10 and written into the FIFO at edge 11, and
noise on ``mon_dataK`` at edges 11 to 13 with the valid low leaves the data
flops as they were at edge 10.

In scan shift the lane inputs are timed at their pins with no hold margin,
while the capture flops see ``mon_clkK`` one buffer after the pin. Each
capture flop's input therefore passes the same delay cells beside its flop,
long enough for 10 ps of shift hold at SS and FF at the clock tree, and the
ECO script can lengthen the chains on the routed layout. The data gate's
enable is taken from the end of the valid flop's chain and is held to the
same margin, because with the enable on the input buffer the gate would miss
shift hold at FF.

A lane delivers at most one beat in two ``mon_clk`` cycles, which is one beat
in four core cycles. The write side discards beats while its reset (its own
or the copy of the core reset) is asserted and until it has seen the
tracker's synchronized initialization flag. A beat that arrives while the
FIFO is full is dropped and counted. This happens only if the PHY breaks the
rate of one beat in two cycles.

Trim table and filters
~~~~~~~~~~~~~~~~~~~~~~

Each subchannel has one single-port 128x64 trim table. Word ``64*rank + bit``
holds the read and the write filter of one data bit of one rank, so a rank
uses 40 of the 128 words. Each filter has an 8-bit delay code, a 16-bit
signed accumulator and an 8-bit sample count (formats in the interface
specification).

A phase-error sample ``e`` is a signed 8-bit number in sixteenths of a
delay-code step. The filter is a first-order low-pass with a weight of
one quarter::

    acc   <= acc - (acc >>> 2) + e
    count <= min(count + 1, 255)

The accumulator settles at about four times the mean error and never exceeds
512 in magnitude, so it cannot overflow. A fold that leaves ``|acc|`` at or
above the drift threshold of its direction, with ``count`` at least 4, sets
the drift flag of the rank. The flag stays set until the rank's retrain has
been committed.

The new code of a filter is the old code plus the mean error in whole steps,
rounded, and limited to 0 to 255::

    code_new = clamp(code + ((acc + 32) >>> 6), 0, 255)

After a core reset the tracker writes every word to its initial value (both
codes 128, accumulators and counts 0), which takes 128 cycles, and then sets
its initialization flag. Beats are discarded until the flag has reached the
lane's write side.

Trim port
~~~~~~~~~

The trim table has one port. A beat takes a read, a cycle for the update,
and a write two cycles after the read. The next beat's read waits until the
write has been issued, so two beats never overlap on one word. A sequencer
access (a prefetch read or a commit write) takes any cycle that no beat uses,
including the middle cycle of a beat. Beats arrive at most once in four
cycles, so at least one cycle in three is left for the sequencer.

A prefetch read of a word whose beat is between its read and its write
returns the value before that beat. The commit cannot meet a beat of its own
rank, because that rank's beats are discarded from the passed defer check
until the commit has written the last word.

Retrain sequence
~~~~~~~~~~~~~~~~

A rank becomes a candidate for retraining when its drift flag is set or when
its retrain interval has run out. The scheduler assigns a candidate to a
free sequencer, at most one per cycle, provided no sequencer is working on
the same subchannel, because the two ranks of a subchannel share the update
lane and the trim port. Candidates are served in rotation, starting after
the rank that was last assigned. When both ranks of a subchannel are due, the
one that was not assigned last goes first. The rotation alone would reach the
even rank of a subchannel first every time round, and while that rank waits
for its refresh the odd rank is skipped, so an odd rank could be starved.

.. list-table::
   :header-rows: 1

   * - Phase
     - Trim port
     - Length
   * - Prefetch
     - 40 reads in free slots, new codes into the code buffer
     - 40 to 120 cycles
   * - Wait for the rank's refresh (``ref_active`` rises)
     - none
     - up to one refresh interval
   * - Defer check
     - none
     - 2 cycles
   * - Hold and stream: 80 beats at 400 MHz
     - none
     - 164 cycles held
   * - Commit: new codes with cleared filters
     - 40 writes in free slots
     - 40 to 120 cycles

The sequencer reads the rank's 40 words and stores the 80 new codes in its
buffer. Beats of the rank are still folded during the prefetch and the wait,
so a rank that defers many times is retrained from its current filters. If
the refresh of the rank is already running when the prefetch ends, the
sequencer waits for the next one.

When ``ref_active`` of the rank rises, the sequencer runs the defer check.
If the check fails, it sends a deferral notice, gives the rank back and goes
idle. The rank's drift flag stays set, and the next assignment starts after
that rank in the rotation, so one rank cannot keep a sequencer while other
ranks wait.

If the check passes, the rank's ring is held for 164 cycles, from edge E + 3
to edge E + 167, where E is the edge defined under Defer check. The rank's
beats are discarded and counted from the check until the commit has written
its last word. These beats were measured against codes that the retrain
replaces, so folding them would correct the same drift twice. The sequencer
streams the 80 codes, two core cycles per beat. The last beat leaves the pins
at edge E + 166 or E + 167, by the divider's phase (Update lanes), and the
hold is released at edge E + 167, well inside the 236 cycles of a 295 ns
refresh. The sequencer then sends a done notice and writes the 40 words back
with the new codes and cleared accumulators and counts. After the last write
the scheduler clears the rank's drift flag and restarts its interval counter.

Prefetch timing
~~~~~~~~~~~~~~~

The new codes depend on which beats were folded before each word was read, so
the prefetch reads at fixed edges. We count core_clk rising edges.

* A beat is written to its trim word B or B + 1 edges after the mon_clk edge
  that captures it at the pins, as long as its lane keeps to one beat in two
  mon_clk cycles. The base latency B is 9 or 10. It depends on the phase of
  ``mon_clkK`` against core_clk, so it is the same for every beat of a lane.
  The beat's read of the word takes the port two edges before its write.
* The drift flag is set at the edge after the write of the fold that crosses
  the threshold. If a sequencer is free, no other rank waits for one and no
  retrain runs on the subchannel, the scheduler assigns the rank at the next
  edge when its clock gate is already open, or one edge later when the gate
  must open first. The gate is open while any other rank's flag or interval
  is set, and a rank keeps its flag until its commit ends.
* The sequencer's first read takes the first edge that the port leaves free,
  from F edges after the flag's write, where F is 6 when the scheduler's gate
  was open and 7 when it was closed. The reads then follow in bit order, one
  at every edge that no beat's read or write takes.
* A beat takes the extra edge when it finds the tracker idle, because the
  tracker takes a beat from the FIFO only while its unit clock gate is open,
  and that gate opens on a flop loaded from the previous cycle's activity. A
  beat takes B edges if, in the cycle that ends B - 5 edges after the mon_clk
  edge that captures it, the lane's previous folded beat was not yet written
  when the cycle began, or a sequencer was requesting the lane's trim port or
  waiting for its read data. For a prefetch these are the cycles from the one
  that starts F - 2 edges after the flag's write to the one that ends one
  edge after the last read. Otherwise the beat takes B + 1. Beats that are
  ignored or discarded are not folded and leave the tracker idle.
* A read returns the word with every beat whose write came at an earlier
  edge. A read never shares an edge with a write, so no beat is half seen.

With no sequencer on the port, a beat that follows a folded beat by 4 edges
takes B, one that follows by 6 edges takes B only if that beat took B + 1,
and one that follows by 8 or more edges takes B + 1. So on a lane with B = 9,
four beats captured at edges 183, 187, 191 and 195 after an idle spell are
written at 193, 196, 200 and 204.

For example, take a lane with B = 9 and a flag set by a beat captured at
edge 236, four edges after a folded beat, so its write is at edge 245. With
the scheduler's gate closed the first read is at 252, so bits 0 to 4 are read
at edges 252 to 256. A beat captured at 250 finds the sequencer requesting
the port and takes it at edges 257 and 259, so bit 5 is read at 258 and does
not see that beat, and bit 6 is read at 260 and sees it.

A testbench knows the capture edges but not B or the state of the
scheduler's gate, so it allows four schedules (B of 9 or 10, F of 6 or 7). In
each it takes the latency of every beat from the rules above, and one of the
four must give every one of the 80 codes. When no sequencer is free, or
another rank waits for one, the assignment waits, and only the bounds of the
retrain sequence table apply.

Defer check
~~~~~~~~~~~

The hold delays every request of the rank by up to the hold length, and
after the hold the ring drains at the port's slowest rate. The controllers
guarantee that ``relK_ready`` is never low for two cycles in a row (interface
specification), so a port accepts at least one header in two cycles, and a
backlogged ring that alternates with the other ring gets at least one in
four. The check therefore assumes a drain of four cycles per entry. The
terms, in core cycles:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Meaning
   * - ``H``
     - 166
     - defer check and hold (2 + 164)
   * - ``D``
     - 4
     - cycles per entry at the slowest drain
   * - ``C``
     - 130
     - places in a ring
   * - ``K``
     - 8
     - pipeline from output stage to pins, and one notice
   * - ``A(c)``
     - ``64*d + p + 6``
     - age bound of the oldest entry of class ``c``, 0 for an empty class
   * - ``N``
     - 0 to 130
     - entries in the ring at the check

A request of class ``c`` that is already in the ring leaves no later than
``A(c) + H + D*N + K`` cycles after its acceptance, and a request that
arrives during the hold no later than ``H + D*C + K``, because the ring
never holds more than ``C`` entries. The check passes only if, for each of
the three classes, with or without entries,

* the class is not saturated,
* its limit ``L(c)`` is at least ``H + D*C + K + 6 = 700`` cycles, and
* ``A(c) + H + D*N + K <= L(c)``.

So a class limit below 700 cycles defers every retrain of every rank. The
limits are 10-bit values, and the reset value of each is 1023.

The check is exact to the cycle, and a release bound equal to the limit
passes. Let E be the core_clk edge at which the rank's ``ref_active`` is first
sampled high. The sequencer takes

* ``A(c)`` as the ring forms it in the cycle after edge E, from the phase
  ``p`` of the epoch counter in that cycle and the distance ``d`` to the oldest
  epoch that still counts an entry of class ``c``,
* ``N`` as the ring's occupancy in the cycle after edge E + 1, which counts the
  SRAM and the output stage but not the port's pin and skid registers, and
* ``L(c)`` as the limit in force in that same cycle, so a configuration packet
  accepted at edge E or earlier applies.

The epoch counter of every ring is 0 in the cycle after the third edge that
follows the rise of ``core_rst_n``. A header accepted at edge t (``hdr_valid``
and ``hdr_ready`` both high before it) is counted in the epoch of the cycle
after edge t + 2 and in the occupancy from edge t + 3, and it leaves both
counts at the edge at which the port takes it from the ring.

For example, if ``core_rst_n`` rises between edges 100 and 101, the counter
reads 0 after edge 103. A read accepted at edge 130 enters with 29, in epoch
0. If the rank's ``ref_active`` is first sampled high at edge 330, the counter
reads 227, which is epoch 3 and phase 35, so ``A(read) = 64*3 + 35 + 6 = 233``.
With 80 entries the release bound is ``233 + 166 + 4*80 + 8 = 727``, so a read
limit of 727 passes and 726 defers.

Update lanes
~~~~~~~~~~~~

``upd_clk`` is core_clk divided by two. Each update lane has a beat register
on the core clock and output registers at the east pins that are clocked on
the falling edge of ``upd_clk``. The sequencer offers each beat for two core
cycles. The beat register loads only at the core edges at which ``upd_clk``
rises, which the divider flags a cycle ahead with the register ``upd_rise``,
so each beat is held across exactly one falling edge, one core cycle after
its load. No register on ``upd_clk`` samples the beat register at an edge at
which it changes, so RTL and gate-level simulation agree in both phases of
the divider. The forwarded clock ``upd_clkK`` is ``upd_clk`` buffered to the
pin. Data at the pins change about half a period (1.25 ns) after each rising
edge of ``upd_clkK``, which leaves about 350 ps on each side of the 900 ps
window.

The stream's timing depends on the divider's phase at edge E (see Defer
check). Edges are counted from E, and a beat leaves the pins at the edge at
which the next value appears.

.. list-table::
   :header-rows: 1

   * - ``upd_clk`` at edge E
     - First beat on the pins
     - Last beat on the pins
     - Last beat leaves
     - Ring's hold released
   * - falling
     - E + 6
     - E + 164
     - E + 166
     - E + 167
   * - rising
     - E + 7
     - E + 165
     - E + 167
     - E + 167

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in func
     - Period in shift
     - Domain
   * - ``core_clk``
     - input, east edge, middle
     - 1.25 ns
     - 10 ns
     - intake, rings, ports, trackers' core side, scheduler, sequencers
   * - ``mon_clk0`` to ``mon_clk3``
     - inputs, with their lanes
     - 2.5 ns
     - 10 ns
     - capture and FIFO write side of each lane, asynchronous to the rest
   * - ``upd_clk``
     - generated, divider output buffer
     - 2.5 ns
     - 20 ns
     - update lane output registers
   * - ``upd_clk0`` to ``upd_clk3``
     - generated, on the forwarded clock outputs
     - as ``upd_clk``
     - as ``upd_clk``
     - none, the reference of the update lane pins

The monitor clocks are mesochronous to the core clock, so they are treated
as asynchronous. Every crossing between a monitor clock and the core clock is
a two-flop synchronizer, a Gray-coded pointer or counter, or FIFO data whose
read is enabled by a synchronized pointer. Each such path is bounded to one
core period, ignoring clock latency, and has no hold check.

The divider's flop is clocked from an early branch near the root of the
core_clk tree. The branch is chosen so that the update lane registers, which
take data from core registers, see ``upd_clk`` when the core registers see
``core_clk`` on average. The plan expected that branch about 225 ps after the
clock pin. Because the divider, its buffer and the ``upd_clk`` tree take
about 360 ps at SS, the branch is the pin's own net, and ``upd_clk`` still
reaches its pins within the 420 ps limit. It is not counted in the core_clk skew
figure and it is not on a scan chain. It runs in both modes and through a
core reset. In the first cycle after the core reset ends it is loaded with
zero, which makes its phase known in a four-state simulation and does not
shorten a clock phase.

Resets
------

Each reset is asserted asynchronously into a reset synchronizer per domain,
built from the kit's asynchronous-clear flop, and leaves it on the domain's
clock. The synchronizer output is then registered once in an ordinary flop of
the domain, and only this registered reset drives the synchronous resets and
the forcing of clock gates. An asynchronous assertion therefore never reaches
a functional flop between two clock edges, and both edges of the reset are
timed. No ASAP7 scan flop has an asynchronous clear, which is why all other
flops are reset synchronously.

A synchronous reset only acts at a clock edge, so every clock gate is forced
open while any reset that acts on the flops behind it is asserted. That
includes the copy of the other side's reset in each FIFO. The lane capture
data gates have no reset term, because no reset acts on the data capture
flops.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Minimum length
     - Clocks that must run
   * - ``core_rst_n``
     - core, ``upd_clk``, write side of each monitor FIFO (a synchronized
       copy)
     - 16 core_clk cycles
     - core_clk and every mon_clk
   * - ``mon_rst_nK``
     - monitor lane K, read side of FIFO K (a synchronized copy)
     - 8 mon_clkK cycles
     - mon_clkK and core_clk

The core reset takes two edges of synchronizer, one of registered reset, one
of clock-gate enable and one at the leaf, five core cycles. Its copy into a
monitor domain takes two synchronizer edges, one register, one gate and one
leaf edge on ``mon_clkK``, five monitor cycles or ten core cycles. The 16
cycles leave margin over both. The monitor reset and its copy into the core
domain take at most five monitor cycles. The update domain is reset by its
own synchronizer on ``upd_clk``, released two ``upd_clk`` edges after
``core_rst_n`` rises, and its registered reset holds the update lane for two
more ``upd_clk`` edges after that, so its flops are reset even when the
divider's phase was unknown during the core reset.

The release is timed the same way in every domain. The registered core
reset falls at the third core_clk edge after ``core_rst_n`` rises, the
epoch counters start from 0 after that edge, the divider is loaded with zero
at the fourth and ``hdr_ready`` can rise from the fourth. The write side of
each monitor FIFO takes its first beat from the fifth ``mon_clkK`` edge after
``mon_rst_nK`` rises: two edges of synchronizer, one of registered reset and
two for the tracker's initialization flag, whose synchronizer is reset with
the write side. Beats captured at edges 1 to 4 are discarded. The read side's
copy of the monitor reset is released within three core_clk edges, so it is
out of reset before the first beat is written.

A reset may be asserted and released at any phase of the clocks, including
while a beat is crossing the FIFO between capture and fold. Each reset clears
both sides of the FIFOs that it reaches, so both pointers restart at zero,
and the beat in flight is either folded once or lost, never folded twice or
changed. A beat captured up to 16 core cycles before a reset is asserted may
end either way.

Every control register is reset, or loads at every edge a value that the
reset fixes, as the clock-gate enables and the registers at the input pins
do. Data registers without a reset are only seen while their valid bit is
high. The hold ring's output-stage count is reset as well, but the release
port keeps choosing during a reset and empties the output stages of both
rings within seven edges of the registered reset, from any state, so a reset
of minimum length would clear the count even without its own reset term.

What each reset does:

* A core reset clears the intake, every ring, port, tracker, scheduler and
  sequencer, both sides of every FIFO and the update lanes. Held requests
  are lost, a retrain in progress is abandoned and every drift flag and
  interval is cleared. The tracker then initializes its trim table (128
  cycles) before any beat is folded. The integration notes require the PHY
  to return its delay codes to their initial values with a core reset.
* A reset of monitor lane K clears both sides of FIFO K. Beats in the FIFO
  are lost. The trim table, the drift flags and any retrain are kept. The
  capture flops have no reset. The valid flop takes the pin at every edge,
  and the data flops keep the last beat's data through the reset, which is
  never read because no word is written until a new beat is captured.

Clock gating
------------

The idle limit (standard-cell power with no traffic at most 15% of the power
at full load) puts the clock gates at the root of the tree. There is one
unit-level gate for each intake stage group, ring, release port, notice slot,
tracker, tracker notice group, sequencer, update lane and SRAM clock pin, 57
in all. They stand in rows within about 20 um of the core_clk pin, between
trim tables 1 and 2, and each drives its own subtree to its unit, up to about
200 um away. With a gate closed, nothing below it toggles. Leaf gates below
them, inferred in synthesis from register enables, serve register groups. The
test enable of every gate is ``scan_en``.

Two kinds of gate stand at the pins instead. The intake's input gate clocks
the input register at the north pins, and each monitor lane's data gate
clocks its 16 data capture flops at the east pins. Both open on the valid
pin itself, so the standby noise on ``hdr_data`` and ``mon_dataK`` stops at
their flops. The lane's capture clock is one buffer at the pins on
``mon_clkK``, which drives the data gate and a buffer for the valid flop. That
buffer is chosen by measured arrival at SS, TT and FF to match the gate, so
that the 17 capture flops of a lane stay within the 60 ps capture skew at
every corner.

A root gate sees core_clk about 30 to 60 ps after the pin, while the flops
that launch its enable see about 300 ps. At SS that leaves an enable about
830 ps of the 1.25 ns period, after the setup uncertainty, OCV, the flop's
clock-to-output time and the gate's setup. That is enough for terms that come
from a unit in the same cycle, so no enable was moved to a flop a cycle ahead,
which would lose the first header after standby. The enables are:

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable
     - Terms of the same cycle
   * - intake decode, 4 distribution
     - a flop loaded from the acceptance or the input valid, or the reset
     - reset
   * - 8 rings, 8 ring SRAM write
     - ``ring_open`` (entries held or arriving), ``in_valid``, reset
     - the distribution register's valid and rank compare
   * - 8 ring SRAM read
     - ``read_open``, a flop behind the ring gate
     - none
   * - 4 ports
     - ``port_open``, either ring head, ``notice_post``, reset
     - ring heads, the sequencers' notice post
   * - 4 notice slots
     - ``notice_post`` into a free slot, or reset
     - notice post, the slot's free flag
   * - 4 trackers, 4 tracker notice groups
     - the unit enable flop and the core or monitor reset; the notice group
       on six pulses and the drop count compare
     - resets, pulses, drop count compare
   * - 4 trim table SRAMs, scheduler, prescaler, 2 sequencers, 4 update lanes
     - a flop loaded a cycle ahead, and the reset
     - reset
   * - intake input (at the north pins)
     - ``input_open`` (a registered copy of ``hdr_ready``) and ``hdr_valid``,
       or the reset
     - ``hdr_valid`` from the pin, reset
   * - 4 lane capture data (at the east pins)
     - ``mon_validK`` from the pin, through the valid flop's delay cells
     - ``mon_validK``

The tracker's notice gate serves the discard windows, drift flags and notice
counters, and opens on a sequencer pulse, a fetched beat, a drift check or a
drop count that moves (one compare of the synchronized count with its last
value). The scheduler's interval prescaler keeps only its two low bits and a
flag of their last count on the free clock, and the flag opens the gate of the
upper eight bits once in four cycles. The ports' notice flags sit behind the
port gate, which a posted notice opens, and the notice slot loads only when a
notice is posted into it.

Standby branch
~~~~~~~~~~~~~~

What must run in standby hangs on one buffer beside the pin, apart from the
root gates. The gate enable flops and the rings' shared cycle count stand
beside the gates. The intake's input gate, ``hdr_ready`` and the input valid
stay at the north pins, because ``hdr_ready`` must come straight from a flop
there and the input gate's enable starts at ``hdr_valid``. The gate opens
only in a cycle in which a header is accepted, and that header is registered
at the next edge. The scheduler's refresh edges, due flags, prescaler low
bits and rotation pointer, the sequencers' idle flags, the
trackers' pointer and drop count synchronizers, the reset synchronizers and
registered resets stay with their units. The standby branch is built from the
smallest buffers that suit their loads, and each of its sub-branches takes its
balancing delay at its own top, close to the root. The divider stays on the
pin's own net, ahead of that delay.

The valid capture flops, synchronizers and reset synchronizers, the divider
and the falling-edge update lane registers stay ungated. The valid capture
flop has no reset, so it must clear at the first edge after power-up
whatever its state, which a gate opened only by its own pin would not
guarantee. The update lane registers launch on the falling edge, for which
the kit has no gate. A register whose synchronous reset overrides its enable
also keeps its clock, because a gated clock would stop the reset. The README
gives the share of gated flops of the current synthesis.

Scan
----

Scan flops are swapped in and stitched after placement by the project's own
script. Chains never cross a clock domain, so no lockup latches are needed.
The RTL has the scan ports, with ``scan_out`` tied low until stitching.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length
   * - ``scan_in[15:0]``
     - core
     - at most 600 flops each
   * - ``scan_in[19:16]``
     - ``mon_clk0`` to ``mon_clk3``
     - one chain per lane
   * - ``scan_in[20]``
     - ``upd_clk``
     - one chain

No chain ends on the first stage of a synchronizer. The divider and the reset
synchronizers are not scanned.

Once the clock tree is built, the chains of each domain are ordered again by
the tree. Falling-edge flops come first. Then the flops of one unit gate stay
together, its leaf nets run from the latest clock to the earliest, and the flops
of one leaf net follow their placement. A scan input is thus fed from a flop on
its own leaf net wherever there is one, and where a chain passes from one leaf
net to the next the launching flop is clocked no earlier than the capturing
one. Each chain keeps its domain and length. The flow writes the final order to
``4_cts_scan_chains.txt`` in its results.

The value of ``scan_out`` with ``scan_en`` low is not defined. It follows the
last flop of each chain, which may be a lane capture flop.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Clocking
   * - Hold ring, one per rank
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - 8
     - ``wclk`` and ``rclk`` on core_clk behind separate gates
   * - Trim table, one per subchannel
     - ``fakeram7_128x64`` (single port)
     - 16.72 x 21.6
     - 4
     - core_clk behind a gate

The kit ships no usable behavioural model of either macro, so the project
has its own, and a typical Liberty view only. A flat 10% derate would time
them well below the kit's own slow-corner scaling (about 1.47 times the
typical delay for a flop), so the build derives slow and fast views from the
typical one with the kit's flop ratios. Every figure that rests on these
views is an estimate. Both macros have their pins on the west edge on M4.

Floorplan
---------

The outline follows from the first synthesis: cells and macros over the core
at 52% utilization, with the long side east to west, because the south edge
carries the 264 release pins and the rings sit in one row. The first
estimate was about 6,500 um2 of cells and 3,690 um2 of macros, or a core of
about 165 x 120 um, within the 1.4:1 limit.

* The four ring pairs sit in a row across the middle, pair K above release
  port K. The two rings of a pair are stacked north to south, rank 0 above,
  with their pins facing one logic channel on their west side, where the
  ring control, epoch counters, output stages and port choice are placed. A
  pair is about 25 um wide and 75 um tall.
* Release output registers and ready input registers sit at the south pins
  under their pair.
* The intake, configuration registers, refresh status registers and
  scheduler sit at the middle of the north edge. Each distribution register
  sits just above its ring pair's channel.
* The trim tables stand in a column about 15 um inside the east edge, in
  lane order from north to south, pins facing west to their trackers. The
  strip between them and the edge holds the capture flops, FIFO write sides,
  update lane registers, the divider and the core_clk entry.
* The sequencers sit between the trim-table column and the ring pairs.

Macros keep halos, and soft blockages cover the channel mouths so that
placement does not pack them. Signals route on M2 to M7. East and west pins
are on M4 or M6, north and south pins on M5 or M7. The power grid keeps the
kit's M1 and M2 rails and M5 and M6 straps, adds M8 and M9 straps with the
supply pins on M9, and reaches each macro's M4 pins through a macro grid.
Static IR drop is judged with the chip's bumps as feed points, a 50 um array
for each rail, each bump a pad footprint on the M9 straps.

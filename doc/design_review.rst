Design review
=============

The plan of the block was reviewed before design work from the requirements
and the plan alone, and reviewed a second time later from the same two
documents. Each finding below came with a failing case. The table keeps the
case, its severity, the fix that went into the specification and the bench
run or flow run that covers it. Bench runs are named by their ``+test``
argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``relK_ready`` registered before use: a header on the pins is lost when
       ready falls for one cycle and sent twice when it rises.
     - high
     - The pin's ready drives only the hold selects of the pin register and
       of a one-entry skid register; the choice uses the registered skid
       state.
     - ``backpressure`` (random ready, every header once and in order, one
       per cycle with ready high)
   * - R2
     - The unheld path read the SRAM at the address written in the same
       cycle, reaching the pins at edge 7, or 8 after a lost choice.
     - high
     - Bypass from the distribution register into the output stage; pins at
       edge 5; at most two lost choices.
     - ``workload`` figure ``unheld_latency_max_cycles``; ``contention``
   * - R3
     - The defer check looked only at classes present at refresh start and
       left out the drain after the hold, and a limit below the hold let a
       rank defer forever or exceed.
     - high
     - Every class is checked, empty ones included, with the hold and the
       drain of the whole ring; limits below the minimum of 700 cycles defer
       every retrain; a saturated age bound fails.
     - ``drift`` (limits near the minimum, no request over its limit);
       ``config`` (limit below the minimum, deferral only)
   * - R4
     - Gated flops kept their state through a core reset, because the gate
       enables were cleared in the first reset cycle.
     - high
     - Every gate is forced open by each reset that acts behind it; the
       divider runs through a core reset; minimum reset lengths cover the
       synchronizer, gate and leaf edges.
     - ``reset_core``, ``reset_all``; four-state reset simulation
   * - R5
     - With one sequencer, a rank that deferred at every refresh kept it, and
       the other ranks were never retrained.
     - medium
     - A deferral ends the assignment, and the scheduler serves due ranks in
       rotation, starting after the rank that deferred.
     - ``rotation``
   * - R6
     - During trim table initialization a live lane overran the FIFO, and
       stale or overwritten beats were folded.
     - medium
     - The write side discards beats until the synchronized initialization
       flag is set; a full FIFO drops and counts a beat.
     - ``reset_core`` (lanes at full rate through the reset)
   * - R7
     - Beats folded between prefetch and commit were measured against old
       codes, so the next retrain corrected the same drift again.
     - medium
     - Beats of the rank are discarded from the passed defer check until the
       commit ends, and the commit clears the filters (changed again by S2
       below).
     - ``drift`` (beats during the wait, codes of the next retrain)
   * - R8
     - Eight rings side by side made the outline 1.58:1.
     - medium
     - The rings of a pair are stacked north to south with their pins facing
       one channel on the west.
     - floorplan check in CI
   * - R9
     - The SRAMs had only a typical view, and a flat 10% derate timed the
       trim read-modify-write about 100 ps too kindly.
     - low
     - Slow and fast views are derived from the typical one with the kit's
       flop ratios, and results resting on them are marked as estimates.
     - placed timing at SS and FF in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The defer check added to the oldest request's age only the drain of
       the entries ahead of it. A younger request with 119 entries ahead
       waited longer and passed a read limit of 500 by 41 cycles.
     - high
     - The check adds the drain of the whole ring occupancy to the oldest
       age bound of every class.
     - ``drift``, ``config``
   * - S2
     - Discarding beats from the prefetch on froze the filters of a rank that
       kept deferring, so a late retrain sent codes for an old drift.
     - medium
     - Beats are folded through the prefetch and the wait. Discarding starts
       when the defer check passes and ends with the commit.
     - ``rotation`` (deferring ranks retrained from current filters)
   * - S3
     - The reset synchronizer's output drove synchronous resets directly.
       Its asynchronous assertion could reach some data flops of a port
       before an edge and its valid flop after it, sending a corrupted
       header.
     - medium
     - Each synchronizer output is registered once in an ordinary flop of its
       domain, and only that registered reset drives resets and gate forcing,
       so both of its edges are timed.
     - timing of the reset paths at sign-off; ``reset_core``
   * - S4
     - The synchronized copy of the core reset cleared the FIFO write
       pointer behind a gate that only the lane's own reset opened, so old
       entries reappeared after a core reset.
     - medium
     - Every gate is forced open by every reset that acts on its flops,
       including the copy of the other side's reset.
     - ``reset_core`` (quiet lane with entries before the reset)
   * - S5
     - The drain term assumed a port rate that no interface rule gave. A
       controller taking one header in two cycles halves a ring's drain, and
       a read passed a limit of 500 by 28 cycles.
     - medium
     - The interface specification states the controller rule (``relK_ready``
       never low two cycles in a row). The check takes four cycles per entry,
       which makes the minimum limit 700 cycles.
     - ``drift`` (ready at the slowest rate the rule allows)

Review of the idle clock gating
-------------------------------

The gating that moved ungated flops behind clock gates for idle power (the
ring cycle counters, a notice gate in each drift tracker and the scheduler's
prescaler) changes the gating architecture, so it was reviewed from the
requirements and the specification alone. The reviewer worked the cases below
through unit benches of the ring, tracker and scheduler and through the block
bench, and reasoned through the scan and timing cases without simulating them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ring cycle counter behind the ring gate holds 0 from reset release
       to the first entry and keeps its value through every empty period. In
       the example of the section Defer check the read then enters at count 0
       instead of 29, its age bound is 204 instead of 233 and the release
       bound 698 instead of 727, so a read limit of 726 passes where the
       specification says it defers. Over random traffic the bound differed
       from the specification's formula in about half of all cycles, by up
       to 62 cycles either way. No bound fell below the true age.
     - medium
     - The cycle counters stay on the free clock (72 flops). The notice gate
       and the prescaler split stay.
     - ``ages`` (one-cycle boundary of the defer check); a ring unit bench
       that failed 213 boundary checks with the gated counter and passed 216
       on the free one
   * - G2
     - Notice gate: drops while the gate is closed, beats, drift checks,
       sequencer pulses, and core and monitor resets at random points; the
       enable reads flops behind the same gate.
     - none
     - Every gated flop changes only under a term of the enable, and the FIFO
       reset term contains the core reset.
     - tracker unit bench in lock step with the ungated tracker (400,228
       cycles, 10,011 drops while closed, no mismatch); ``reset_core``,
       ``reset_mon``
   * - G3
     - Prescaler split: the tick cadence across the gated boundary, with
       resets of 1 to 6 cycles at random phases.
     - none
     - The flag equals the low count's last value from every reset, so the
       10-bit count is unchanged.
     - scheduler unit bench (803 ticks, all 1,024 cycles apart)
   * - G4
     - The two new gates become unit gates near the root, and the notice
       gate's enable is an OR of seven terms with a Gray decode and a 4-bit
       compare, facing an early clock.
     - open
     - Not shown as a fault. Their clock-gating setup is timed in the flow
       and by sign-off, and the flow reports the worst unit gate enable
       slack at each stage.
     - clock-gating setup in the stage figures of the next run
   * - G5
     - Scan shift with ``scan_en`` at the new gates' test enable.
     - none
     - Every new gate takes ``scan_en``; reasoned, not simulated.
     - scan shift simulation of the routed database

Review of the standby power revision
------------------------------------

Release 1.1 moves the unit gates to the root of the core_clk tree, shares one
ring cycle count among the rings, puts the ports' notice flags behind the port
gate and opens the notice slot gate only on a post. The plan was reviewed from
the requirements and the specification alone before the RTL changed. The
reviewer worked the first header after a long standby, a drift flag and a
refresh edge in the cycle in which the gates open, each reset with the gates
closed, scan shift and hold at FF through the RTL, and ran a unit bench of the
release port in lock step with the 1.0 port (1.2 million cycles over three
seeds, random resets and posts, no mismatch; a copy without ``notice_post`` in
the port gate's enable gave 55,840 mismatches and a slot gate opened on the
post alone 21,245).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan clocked the divider from a branch about 225 ps after the pin.
       The divider, its buffer and the upd_clk tree take about 360 ps at SS
       (r15 measured 370.4 to 371.6 ps from the pin's own net), so upd_clk
       would reach its pins at about 585 ps against the 420 ps limit.
     - medium
     - The divider stays on the pin's own net, ahead of the standby branch's
       delay.
     - upd_clk insertion in ``make clock-figures`` on the 1.1 tree; lane
       timing report
   * - H2
     - The plan gave no standby figure. With 171 core_clk flops left on the
       free clock (42 at the root, 129 spread from the north middle to the
       east column), the estimate from the r09 breakdown and the r15 totals
       is 15.5% to 20%.
     - high
     - Trial trees with the root gates were built before routing, one on the
       1.0 netlist (run r16) and three on 1.1 (run r17), and the standby
       ratio of each clock-tree database was estimated from sign-off's pin
       activity, since its power check needs routed wires. The standby
       branch gets the smallest cells. The run record gives the budget by
       group; on paper 1.1 reaches about 17%, not 15%.
     - ``make cts-power`` on the clock-tree databases; sign-off's power
       check and ``make power-breakdown`` on the routed 1.1 database
   * - H3
     - The standby branch cannot take all its delay at its top. Its leaves
       range from the root to the north middle, about 140 um away, so one
       delay at the top leaves the root leaves 120 to 150 ps ahead of the far
       ones, against the 80 ps skew limit.
     - medium
     - The balancing step pads each early branch at its own top, from the
       root down, so the root cluster and the east column get delay cells
       of their own.
     - core_clk skew and insertion in ``make clock-figures`` (run r17:
       87.9 ps, the root's enable flops about 30 ps early; run r18, after
       the clock ECO padded them: 61.3 ps)
   * - H4
     - The enable budget of 950 ps left out the setup uncertainty, OCV, the
       flop's clock-to-output time and the latest launch. Recomputed it is
       about 830 ps, and the far units are about 200 to 220 um from the
       root along the wires.
     - low
     - The budget is corrected. The worst enable slack of the root gates is
       reported at each stage.
     - clock-gating setup in the stage figures; sign-off setup at SS
   * - H5
     - The same-cycle terms were listed incompletely. ``notice_post`` comes
       from the sequencers, not the trackers; the registered core reset
       reaches every root gate and the monitor reset both tracker gates in
       the same cycle; the slot gate's enable also reads
       ``notice_slot_free`` at the port.
     - low
     - These terms are timed into the root gates like the others.
     - clock-gating setup and hold in sign-off, both modes
   * - H6
     - The three RTL changes against 1.0 in every cycle: the shared count
       in the G1 example, every cycle in which a notice flag can change,
       and the slot's load condition.
     - none
     - Each is exact. The G1 example comes out unchanged (bound 727), a
       waiting notice keeps ``port_open`` high, and the slot loads on a
       post into a free slot or in reset in both.
     - ``make lockstep`` (the 1.0 and 1.1 blocks side by side, every output
       compared in every cycle); locked bench, coverage and mutants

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

Review of revision 1.2
----------------------

Revision 1.2 recovers area and standby power. The scan chains are ordered by
the built clock tree, the top of the core_clk tree is sized to its load, the
16 data capture flops of each lane load only on a beat behind a gate on the
lane's valid pin, and the intake's input gate opens on ``hdr_valid`` with the
ready credit. The direction was first checked on five points (Q1 to Q5). The
two RTL changes were then reviewed from the requirements and the
specification alone, before the RTL changed (I1 to I9). The reviewer ran both
changes as patched modules beside the 1.1 modules in Icarus with four-state
values. The lane bench covered four seeds of 150,000 ``mon_clk`` edges with
265,455 beats, 155,513 of them on consecutive edges, 114,468 drops, 168 beats
at the first edge after a reset and 26,026 edges with ``scan_en`` high, and
found no mismatch; a copy whose gate took ``capture_valid`` as its enable failed
at its first beat. The intake bench covered three seeds of 300,000 cycles
with 153,548 headers, 280 of them after more than 1,000 quiet cycles and
19,782 in the cycle in which ``hdr_ready`` rose, and found no mismatch; a copy
enabled by ``input_valid | rst`` gave 18,302 mismatches. The enable timing
figures below were estimated from arrivals on r18's database and the kit's
tables; no patched netlist was timed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - An order by clock alone would put a rising-edge flop ahead of a
       falling-edge one. Chain 20 holds the update lanes' falling-edge output
       registers and the rising-edge ``upd_reset`` flops, and a falling-edge
       flop behind a rising-edge one loses the bit shifted on that edge.
     - high
     - In every domain the falling-edge flops come first and the clock order
       applies inside each edge.
     - scan shift check at 21 of 21 on the routed database
   * - Q2
     - A larger hold margin at the tree gives back the buffers that the
       chain order removes: two neighbours on one leaf net have only about
       26 to 31 ps of shift hold slack at FF (kit's tables).
     - medium
     - The margin stays at 10 ps at the tree unless the tree's own estimate,
       compared by class with sign-off's extraction of the routed database,
       shows another figure; the routed ECO fixes the rest.
     - hold buffers by class after the tree and after the ECO; sign-off
       hold at FF
   * - Q3
     - The tree hooks stop unless each capture flop's clock pin is on a
       ``mon_clk`` pin net, then hang all 17 flops on one buffer at the pins.
       A gate in front of 16 of them would either stop the stage or be
       bypassed when the flops are reconnected.
     - high
     - The capture buffer at the pins drives the data gate and the valid
       flop's matched clock cell; the flops hang on their outputs, and the
       hooks detach and place the gate with the flops.
     - clock-tree stage log; lane report; standby breakdown after the tree
   * - Q4
     - In shift the lane inputs may change right at the pin edge, and the
       flow's hold repair reads only the functional constraints. A gate
       enable taken from the valid input buffer ahead of the matched delay
       cells misses hold at that edge.
     - high
     - The enable gets the same delay chain as the valid input, and the
       enable pins join the capture hold figures of the lane report.
     - sign-off's shift timing; lane report capture hold at SS and FF
   * - Q5
     - An ICGx1 on 16 flop clock pins gives about 100 ps of clock slew at TT
       and about 82 ps of delay at SS, against about 24 ps for the same
       cell on the valid flop alone (kit's tables), so the capture skew would
       pass 60 ps.
     - high
     - The data gate is sized to its load, and the valid flop's clock cell is
       matched to it by measured arrival at SS, TT and FF; all 68 capture
       clock pins stay in the slew check.
     - lane report capture skew at every corner; sign-off's clock slew check
   * - I1
     - Synthesis puts the lane gate's enable on the valid capture flop's D
       net, right behind the input buffer, while the matched delay cell
       stands only at each flop's D pin. In shift at FF ``mon_validK``
       reaches the enable at 11.6 to 13.7 ps and the gate's clock at 18.9 to
       21.5 ps; with 8 ps of uncertainty the enable's hold slack is about
       -4 to -6 ps (estimate). The capture hold loop looks only at D pins,
       and the ECO leaves port-fed inputs alone.
     - high
     - The enable is taken from the end of the valid input's delay chain
       (about +24 to +27 ps at FF, estimate), and the four enable pins join
       the capture hold loop and the lane report (as Q4).
     - sign-off's shift timing at FF and SS; lane report capture hold with
       the enable pins
   * - I2
     - Three scripts take the first cell with a CLK pin on a lane input's
       net as its capture flop. The tree hook would find 72 cells for 68
       and stop (FLW 963), and then FLW 967, since the data flops no longer
       hang on a ``mon_clk`` pin net. The clock figures would compare the
       data flops with the gate's clock pin, early by the gate's own delay.
       The lane report would take the gate's clock as the valid input's.
     - medium
     - Clock gates are skipped in the capture register search, which counts
       68 flops and four gates; the hooks build the structure of Q3.
     - clock-tree stage log; capture skew over exactly 17 flops a lane;
       a bad case with a gate on the valid net
   * - I3
     - A closed gate holds its output low, so the data flops' master
       latches stay open and follow the noise on their D pins (SDFHx1 at
       TT: 0.145 per rising D and 0.397 per falling D with the clock low,
       against -0.033 and 0.049 with it high). The input buffers and the 64
       delay cells keep toggling.
     - low
     - The saving is counted as the 64 capture clock pins, their outputs and
       the FIFO word inputs that they feed; the D-side power stays in the
       budget.
     - sign-off's power check and the standby breakdown by group
   * - I4
     - In 1.1 the input gate clocks two leaf gates whose enable is the
       accept, so the input data flops already load only on an accepted
       header. The change stops only ``input_clk`` and two gate clock pins.
       Its timing holds: enable setup at SS is about +270 ps (1,250 - 680 -
       38 - 34 gate setup - 86 early gate clock - 111 pin to gate - 30),
       and hold is safe because the gate's clock is early.
     - low
     - Kept only where the standby breakdown shows a gain (about 0.016 mW
       estimated).
     - standby breakdown by group; root and leaf gate slack report
   * - I5
     - ``scan_out`` is not constant with ``scan_en`` low. In r18 lane 3's
       chain ends on ``capture_data[15]``, so ``scan_out[19]`` follows
       ``mon_data3[15]`` on every edge in 1.1 and holds between beats in 1.2.
       The RTL ties the scan outputs low, so the lock-step check cannot see
       it.
     - low
     - The specification states that ``scan_out`` has no defined value with
       ``scan_en`` low and lies outside the lock-step claim.
     - none beyond the specification
   * - I6
     - ``make lockstep`` compares against 1.0, never sends beats on
       consecutive edges, never fills a FIFO and compares no lane or intake
       registers. A capture data flop compared "on a beat" must be compared
       after the edge on which ``capture_valid`` becomes 1, not while the pin
       is high.
     - low
     - The check compares against 1.1, adds phases that break the beat rate,
       compares ``write_gray``, ``drop_gray``, ``fifo_words`` and
       ``input_data`` in every cycle and ``capture_data`` when
       ``capture_valid`` is 1, and must catch a patch whose lane gate takes
       ``capture_valid`` as its enable.
     - ``make lockstep`` and its failing case
   * - I7
     - The specification would be wrong in three places: the capture flops
       are no longer all on the free lane clock, the input gate no longer
       follows ``hdr_ready`` alone, and ``capture_data`` keeps the last
       beat's data through a lane reset. No gate misses a reset: no reset
       acts on ``capture_data``, and the intake gate keeps its reset term
       (R4 holds).
     - low
     - The clock gating, standby branch and reset sections change with the
       RTL.
     - review of the specification with the RTL change
   * - I8
     - Lane capture against 1.1: power-up at X and with the flops at 1, a
       beat on the first edge after a reset, beats on consecutive edges,
       drops, the beat right after a drop, and ``scan_en`` phases. The gate's
       latch opens only while the clock is low, so a pin change 1,250 to
       1,900 ps after the edge cannot glitch the gated clock.
     - none
     - None needed. No push read unknown data.
     - the reviewer's lane unit bench; ``make lockstep`` for 1.2
   * - I9
     - Intake against 1.1: the first header after a long standby, a header
       in the cycle in which ``hdr_ready`` rises, resets and ``scan_en``.
       The header is registered on the same edge, so the unheld latency is
       unchanged.
     - none
     - None needed.
     - the reviewer's intake unit bench; ``make lockstep`` for 1.2

The RTL change of 6b8f775 follows the fixes above. At the clock-tree stage of
run r22 the gate enables have 41.9 to 42.5 ps of shift hold at FF (I1, Q4),
the stage log names 68 capture flops and 4 data gates with the structure of
Q3 (I2), the capture skew is 4.8 to 23.1 ps over the three corners and the
capture clock slew at most 28.3 ps at TT (Q5), all on placement parasitics.
``make lockstep`` against 1.1 passes and catches a gate opened by
``capture_valid`` (I6, I8, I9). On the routed database of run r24 (release 1.2), each finding's test gave:

.. list-table::
   :header-rows: 1
   :widths: 6 50

   * - No.
     - Result on the routed database (run r24)
   * - Q1
     - The scan shift check reads 21 of 21 chains.
   * - Q2
     - 3,742 hold buffers at the tree and 3,965 routed (97 on shift paths
       only, 1.1: 3,708). On the extraction no input missed hold before the
       ECO, and 59 were under the 8 ps margin at FF, one on a shift path.
       The margin stays at 10 ps. Sign-off's hold at FF is +7.9 ps.
   * - Q3
     - The clock-tree log names 68 capture flops and 4 data gates. The lane
       report times 17 flops a lane, and the standby breakdown puts 0.009 mW
       on the lane noise (1.1: 0.152 mW).
   * - Q4
     - Sign-off's shift timing passes at SS, TT and FF (hold +7.9 ps at FF).
       The lane report's capture hold in shift, gate enables included, is
       17.2 to 57.1 ps.
   * - Q5
     - Capture skew 11.2 to 32.8 ps at SS, 6.8 to 20.7 ps at TT and 5.2 to
       14.5 ps at FF. Sign-off's clock slew check passes with 53.7 ps at TT on
       all 7,866 register clock pins, the 68 capture pins among them.
   * - I1
     - As Q4. The enables' hold is inside the lane report's capture hold.
   * - I2
     - The clock figures count 17 flops a lane. Their bad inputs now include
       lane 0's data gate moved to the west edge, which reads 483.8 ps of
       capture skew on the tree database and 485.3 ps on the release
       database (placement parasitics for the moved cell) and fails.

First routed design and whole sign-off
======================================

This run took the full design from the synthesized netlist to GDS with
``make final`` (8 threads), then through a whole ``signoff run`` in both
modes, and patched the misses that sign-off found with a scripted ECO on the
routed database (``flow/eco.tcl``, ``make eco``). The flow settings are those
of commit c128150; the ECO and the figure scripts followed.

Changes to the clock tree
-------------------------

The run r04 tree missed insertion (544 ps) and skew (132 ps) at SS, and
every gated register sat behind two ICGx1 gates in RVT, each about 50 ps into
its subtree. Before the tree is built, every clock gate now becomes SLVT, the
unit gates (the wrappers' ``u_icg``) at four times the drive, and the tree's
buffers are BUFx12 in SLVT. The clock-gate and buffer cells are under 1% of
the instances, so the SLVT share hardly moves.

The divider now joins the branch of the register tree that puts the update
lane registers at the core registers' mean arrival, rather than a fixed
branch. The divider, its buffer and the ``upd_clk`` tree take about 360 ps at
SS, so that branch is the pin's own net, and the update registers then arrive
19 ps after the core registers' mean (398 against 379 ps, placement
parasitics). The global-route view of this run put setup between registers
at 0 ps or better, while the worst path over all was -39.1 ps on port paths.
The r04 gate had counted paths from registers to ports too, which is the
likely cause of its stop at -77.7 ps, but that database was not kept to
confirm it.
The global-route gate now judges register-to-register paths only and leaves
port paths to sign-off, which times one corner at a time.

.. list-table:: core_clk at SS, ``scripts/clock_figures.tcl``
   :header-rows: 1

   * - Database
     - Parasitics
     - Insertion (ps)
     - Skew (ps)
   * - r04, after the tree
     - placement
     - 544
     - 132
   * - this run, after the tree
     - placement
     - 441
     - 83
   * - this run, routed
     - the flow's SPEF
     - 415
     - 89

Detailed routing and the SRAM pins
----------------------------------

The first detailed route stopped in its first pass with DRT-0255 at the west
edge of every ring column:

.. code-block:: text

   Failed to find a path between pin g_ring\[1\].u_ring.u_ram.u_macro/wdata_in[31] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net net3953 in worker of routeBox ( 15960 39900 ) ( 19950 43890 ).

Both SRAMs have their 24 nm M4 pins 12 nm off the M4 track phase (tracks at
12 + 48k nm, pin centres at 12 mod 48 from the macro's origin), and the
macros had been snapped to the 270 nm row grid only. Macro placement now
moves each SRAM to the nearest row on which its pins lie on tracks
(``snap_to_pin_tracks`` in ``flow/geometry.tcl``); rows and tracks coincide
every 2.16 um, so no macro moved by more than 1.08 um. The second route
converged to 0 violations in its fourth pass (19,467 after the first, 2,382,
1,611, then 0), 93 minutes for global and detailed routing.

Whole sign-off on the routed database
-------------------------------------

``signoff run signoff/mrc.toml`` on the routed database of this run, before
the ECO (24 minutes at ``-j 8``):

.. code-block:: text

   FAIL  electrical   slew/func/SS: 2 pins over; worst _57113_/A 0.3232 ns (at most 0.32)
                      port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[14], ...
   FAIL  slack        hold/shift/SS: -0.2044 ns, mon_data0[14] to g_sub[0].u_capture.capture_data[14]; 68 of 17204 endpoints miss
   FAIL  rtl          registers: 3978 of 7780 registers' next states differ from the RTL
   PASS  drc, lvs, routing, grid, placement, macros, power, ir, gatesim, equiv,
         crossings, structure, clocks, sdc, constrained, exceptions, corners,
         parasitics, bench, coverage, mutants, design, size, lock, goals
   SIGNOFF FAIL mrc (not signed off): 25 passed; failed: rtl, slack, electrical, record

A second whole run on the same database with ``--record`` (s2, 24 minutes)
gave the same results and wrote ``runs/signoff.csv``. It ended SIGNOFF FAIL
only on the ``record`` check, because the list of open items still held a
row for the missing record, which has since been removed.

Setup met at every corner in both modes (+59 ps at SS in func), and hold met
in func. The hold misses in shift are the 68 capture flops of the monitor
lanes. The specification times the lane inputs at their own pins in shift
with no hold margin, and the capture flops see ``mon_clk`` about 215 ps after
the pin, behind the padding that the tree builder put ahead of the lane's
ungated capture registers. The twelve unbuffered ports are scan ports that
scan stitching connected after the flow had buffered the ports.

The ECO
-------

``flow/eco.tcl`` reads the routed database, sizes up the one driver whose
estimated slew is over 85% of the 320 ps limit, puts the same number of
buffers ahead of each capture flop until capture hold in shift is at least
20 ps at FF and SS, buffers every scan port that meets logic directly,
legalizes only the new and resized cells, and reroutes their nets
incrementally.

The first ECO run used HB4xp67 delay cells (five an input, +50 ps at FF and
+165 ps at SS by the estimate). Its detailed route stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3860.
   [INFO DRT-0199]   Number of violations = 3501.
   Metal Spacing     1964 (M1)   1505 (M2)

The platform bars the ``*xp*`` cells, so the run was stopped after its
second pass and the chains were made of BUFx2 (16 an input, +42 ps at FF and
+145 ps at SS by the estimate, 1,183 nets to reroute). Its first pass ended
with the same 1,964 M1 and 1,538 M2 spacing errors, so they do not come from
the delay cells. The routed database passes sign-off's own router check, so
the errors appear only in the ECO's session, which reads the database,
removes the fill cells and routes with its own settings. That run was stopped
too, and the ECO is not yet part of the chain to GDS: ``make eco`` writes
``5_route_eco.odb`` beside the router's result, and ``make final`` takes the
router's result. The hold misses in shift, the slew and the port buffers stay
open with the figures above.

Own target scripts on the routed database
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Target
     - Measured
   * - ``scripts/clock_figures.tcl``, SS, the flow's SPEF
     - core_clk skew 80 ps, insertion 350 ps; upd_clk insertion 420 ps;
       capture skew 60 ps; pin skew 80 ps
     - skew 89.1 ps and insertion 414.6 ps (both miss); upd_clk 375.8 to
       379.6 ps; capture skew 1.4 to 10.1 ps; pin skew 3.9 to 17.7 ps
   * - ``scripts/idle_power.sh``, TT, the flow's SPEF
     - idle at most 15% of full load
     - 2.916 mW against 9.956 mW, 29.3% (miss)
   * - ``scripts/scan_shift.sh``
     - every chain shifts
     - 21 of 21
   * - ``scripts/gated_flops.py``, hand-off netlist
     - at least 90%
     - 92.4%
   * - ``scripts/vt_share.py``, hand-off netlist
     - at most 32%
     - 12.6%

Sign-off's ``ir`` check, fed at the chip's bumps (``signoff/mrc_bumps.toml``,
a 50 um array a rail, 16 um pads on the M9 straps), gave 1.69% (11.8 mV)
at the workload's 34.5 mW, macros included.

In idle the clock tree above the unit gates keeps toggling. Of the 2.92 mW,
2.03 mW is clock power: the BUFx12 leaves and padding chains of the ungated
register tree, the upper levels, and about 400 ungated core flops (tracker
counters and synchronizers, ring cycle counters, scheduler registers). An
experiment on the clock-tree database swapped the padding buffers and the
leaves of up to 12 registers to BUFx4. It brought idle power from 2.99 to
2.31 mW and the ratio from 29.7% to 25.6%, but raised skew from 83 to 103 ps
and insertion from 441 to 457 ps (placement parasitics), so it was not kept.
A second experiment built the tree with ``-balance_levels`` and buffers every
40 um. The registers' mean arrival came within 1 ps of the run's own (379.2
against 379.1 ps), so neither setting reaches the skew or the insertion.

``make handoff`` wrote every view from the routed database in 6 minutes:
LEF, netlist, a SPEF and two Liberty models (func and shift) for each corner.

Not done or unchecked
---------------------

The ``rtl`` check fails: after the proof, seven registers differ from the RTL
(four named ``age_saturated``, ``u_scheduler.interval_count[0]`` and ``[1]``,
``u_scheduler.interval_due[1]``), three are undecided, and 3,971 more are left
unmatched. ``equiv`` proves the final netlist equal to the synthesized one,
and the bench passes on both netlists (``gatesim``), but neither compares the
synthesized netlist with the RTL, so the cause is open: a synthesis fault or
a mismatch in how the registers are paired.

The project's own figure scripts extracted parasitics in the session and
timed with them without reading them back, which left most wires out: they
read hold -66.6 ps and setup +192.7 ps at SS where the flow's SPEF gives
+4.5 ps and +36.6 ps. They now write and read the extraction back as SPEF,
and the stage figures read the flow's SPEF where there is one.

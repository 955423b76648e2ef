ECO on the routed database
==========================

The ECO (``flow/eco.tcl``) patches the routed database of run r06 for the
last misses of its whole sign-off: it sizes up the driver of the two pins
over the slew limit, buffers the twelve scan ports that meet flops directly
and, as an edit that is kept but no longer used, can put a delay chain ahead
of each lane capture flop. It then legalizes only the new and resized cells,
reroutes their nets incrementally and fills the rows again. The edits are a
list (``ECO_EDITS``), and ``ECO_EDITS=none`` runs the same session without
any change. Every run below read a copy of the r06 database
(``5_route.odb``, the router's result with its fill) at 4 threads.

Why the r06 ECO did not converge
--------------------------------

The r06 ECO left about 1,960 M1 and 1,540 M2 spacing errors with either
delay cell, so the session itself was run first with no edit at all. Its
detailed route gave the same errors on the untouched routed database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3471.
   Viol/Layer          M1     M2     M3
   Metal Spacing     1964   1505      2

The router takes the wires that it finds in the database as the nets'
routing, and its first pass routes only the nets that have none. It still
checks the wires it read, and it checks them against each net's own rules.
The clock tree gave 1,020 clock nets a non-default rule (``CTS_NDR_*``,
36 nm spacing on M1 to M3), and every one of the 3,471 errors had one of
these nets as a source, 2,306 of them against the VDD or VSS rails. A
typical one is an M1 shape of ``delaynet_77_core_clk`` 25 nm from the VSS
rail, which the LEF's 18 nm allows and the rule's 36 nm does not. The router
accepted exactly these wires when it made them in the flow's route stage
(0 violations), so the errors come from reading them back with their rules,
not from the edits. The second pass kept all 3,471. At the start of the
third pass the router printed DRT-1231 (a pin without access point) on pins
of two untouched flops, and the run was stopped there, 1 h 36 min after it
began.

Settings against the flow's route stage
---------------------------------------

The flow's own route stage, from its logs, against the r06 ECO and the
present one:

.. list-table::
   :header-rows: 1

   * - Setting
     - Route stage (r06 logs)
     - r06 ECO
     - This ECO
   * - Routing layers
     - M2 to M7, clocks M4 to M7 (stored at the floorplan)
     - the same, set again
     - the same, set again
   * - ``detailed_route`` arguments
     - ``-droute_end_iter 64 -verbose 1 -drc_report_iter_step 5``, DRC and
       maze reports
     - ``-droute_end_iter 30 -verbose 1``
     - the route stage's, with its DRC report beside the output
   * - Bottom and top routing layer, via in pin, process node, seed, via
       generation, power via repair
     - none given (the platform sets none)
     - none given
     - none given
   * - Pin access
     - 32,962 groups, 0 pins without access point
     - run again by the router
     - run again by the router, the same figures
   * - Guides
     - 537,992, from global route
     - from the database after an incremental global route
     - the same (537,992 with no edit)
   * - Fill
     - none while routing, then 67,036 fill cells
     - removed, then placed again
     - removed, then placed again (67,036 with no edit)
   * - Non-default rules of the 1,020 clock nets
     - used to make the wires
     - kept, so the wires it read were judged by them
     - lifted on the nets that keep their wires, set back before writing

Only the last row matters. The ECO now lifts the rules of the nets whose
wires it keeps, so the router holds those wires to the LEF's spacing, as
sign-off's routing check does ("nets with a non-default rule were held to
the LEF's spacing"). The rules are set back before the database is written,
and rerouted nets keep theirs. The script lists every net with a lifted rule
that the router's repair passes rerouted (none in the runs below).

Results
-------

.. list-table:: Detailed route of the ECO session, router's own count
   :header-rows: 1

   * - Run
     - Edits
     - Nets rerouted
     - Violations after each pass
     - Session time
   * - r06 ECO, HB4xp67
     - slew, ports, 5 delay cells an input
     - (not logged)
     - 3,860, 3,501, stopped
     - (stopped)
   * - r06 ECO, BUFx2
     - slew, ports, 16 delay cells an input
     - 1,183
     - 4,355, stopped
     - (stopped)
   * - r12, rules kept
     - none
     - 0
     - 3,471, 3,471, DRT-1231, stopped
     - first pass 43 min
   * - r12, rules lifted
     - none
     - 0
     - 0
     - 13 min 8 s (first pass 7 min 56 s)
   * - r12, rules lifted
     - slew (1 driver), ports (12 buffers)
     - 28
     - 108, 8, 1, 0
     - 23 min 4 s
   * - r12, rules lifted
     - slew, ports, 16 BUFx2 an input (1,101 cells)
     - 1,184
     - 804, 152, 107, 6, 3, 3, 0
     - 24 min 22 s

With no edit the output equals the routed database: a net-by-net comparison
found the same wire shapes on all 59,711 nets, the same rules, every cell in
place and the same 67,036 fill cells, and the router reported the same
294,987 um of wire and 585,170 vias as the route stage. With the small edit,
16 nets of the old database have new wires: the twelve scan port nets, the
resized flop's nets and four neighbours, among them one clock leaf net with
no rule. The resized cell is ``u_intake.g_dist[2].data[36]$_DFFE_PP_``
(SDFHx1 to SDFHx2).

Sign-off on the outputs (each its own ``--out`` folder under the build):

.. code-block:: text

   signoff run signoff/mrc.toml --only routing -j 4 -D stage=<database>
   routed database          PASS  routing  5 of 5 items passed, 341 s
   ECO, no edit             PASS  routing  5 of 5 items passed, 191 s
   ECO, slew and ports      PASS  routing  5 of 5 items passed, 205 s

   signoff run signoff/mrc.toml --only electrical -j 4 -D stage=<ECO, slew and ports>
   slew/func/SS   0 pins over; worst g_sub[3].u_tracker.seq_rdata[22]$_DFFE_PP_/SI 0.2624 ns (at most 0.32)
   port_buffers   0 ports meet logic with no buffer or pad between
   FAIL  electrical   13 of 15 items passed, 208 s
     fail pending/slew/*: nothing fails under the pending row mrc:electrical:slew/*: remove the row
     fail pending/port_buffers: nothing fails under the pending row mrc:electrical:port_buffers: remove the row

The ``stage`` value points from the flow's results folder to the ECO's
output in the build folder ((a copy of the database outside the flow folder)).

``--only slack`` on the output with the slew and port edits gave 36 of 39
items passed, a worst setup slack of +61.6 ps (r06: +59.1), and the three
known hold misses in shift on the 68 lane capture flops (-204.4 ps at SS,
-158.8 at TT, -137.1 at FF), which stay open. ORFS's finish and GDS steps
(``do-finish do-gds``) ran on the output in a work folder of their own in 2
min 46 s and wrote ``6_final.gds``.

The run with the lane chains shows that the session now converges for a
patch of a thousand cells too. On its output ``--only routing`` passed
(190 s), and ``--only slack`` passed every timing item, with a worst hold
slack of +4.3 ps and a worst setup slack of +59.5 ps; it failed only on the
pending row for hold in shift, which then has nothing under it. The chain
edit needed one fix first: with its helper procedure defined inside the
edit's ``if`` block, the script stopped in OpenROAD's direct run with
``can't read "worst"``, though it ran when sourced, so the procedure now
stands at the top level as before. The runs with no edit and with the
chains used the script as it now stands; the run with the slew and port
edits used it before that move and two comment changes.

Not done or unchecked
---------------------

The lane capture chains are dropped as the fix for hold in shift, so with
the default edits the 68 capture flops still miss hold there. The ECO runs
no antenna check of its own, and sign-off's ``antenna``, ``drc`` and ``lvs``
checks were not run on the ECO's output. The router's count is the ECO's
gate (it stops with an error above zero), but that gate has not yet been
seen to stop the script: the run with the rules kept was made in a scratch
copy of the session. The Makefile still takes the router's result for
``make final``.

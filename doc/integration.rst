MRC integration notes
=====================

The block is delivered as one flat hard macro, ``mrc``, that sits between
the CXL transaction layer and the four DDR5 subchannel controllers, with the
four PHY slices against its east edge. Ports, formats and ordering rules
are in the MRC interface specification.

The figures below are from run r25, the database of release 1.3, which
built commit c1e085a from an empty build folder on 12 threads. Its
``6_final.odb`` has sha256 e5c8f8f02e1f0231 and its GDS 474623aa5c0282c9.
Sign-off's figures come from its whole run with ``--record``, and the
others from the make targets named beside them, run on the same database.
A figure from an earlier run names it.

Outline and pins
----------------

The outline is 168.886 x 126.016 um (21,282 um2, 1.34:1). Utilization is
52.3% at the floorplan (``make check-floorplan``) and 55.15% after routing
(sign-off). Release 1.2 (run r24) had an outline of 169.103 x 126.176 um,
and the pins and the PHY slice origins moved with the outline. The east
pins and the slices moved 0.217 um west with the east edge, and the lanes
kept their heights. Signals use M2 to M7, and the abstract blocks each used
layer over the whole outline, so the top reaches the block only at its pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - north
     - M5
     - ``hdr_valid``, ``hdr_data``, ``hdr_ready``, ``ref_active`` (74)
     - from x = 84.01 to 91.02 um, near the middle
   * - south
     - M5
     - the four release ports, 66 pins each (264)
     - port 0 westmost, port K from x = 15.76, 40.72, 65.68 and 84.30 um
   * - east
     - M4
     - ``core_clk`` and, for each lane, ``mon_clkK``, ``mon_rst_nK``,
       ``mon_validK``, ``mon_dataK``, ``upd_clkK``, ``upd_validK``,
       ``upd_dataK`` (149)
     - lane 0 northmost, ``core_clk`` at y = 62.99 um
   * - west
     - M4
     - ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (44)
     - from y = 59.24 to 63.37 um
   * - top of the outline
     - M9
     - ``VDD``, ``VSS``
     - straps over the whole block

Within a lane the 37 pins run south to north at a 0.096 um pitch in the
order above, ``mon_clkK`` lowest, at y = 95.53, 66.06, 55.40 and 25.93 um
for lanes 0 to 3. Positions are pin centres in ``mrc.lef``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, func and shift
     - Notes
   * - ``core_clk``
     - the memory PLL's DFI clock, east pin
     - 1.25 ns, 10 ns
     - clocks everything but the monitor lane capture side. Reaches the
       registers 277.6 to 341.8 ps after its pin at SS (skew 64.2 ps).
   * - ``mon_clk0`` to ``mon_clk3``
     - forwarded by each PHY slice with its monitor lane
     - 2.5 ns, 10 ns
     - asynchronous to ``core_clk`` and to each other
   * - ``upd_clk0`` to ``upd_clk3``
     - ``core_clk`` divided by two inside the block, forwarded with each
       update lane
     - 2.5 ns, 20 ns
     - runs through the resets. Reaches its pins 356.4 to 361.2 ps after
       ``core_clk`` at SS.

The insertion delays are those of ``make clock-figures``. In scan shift
every clock input runs at 100 MHz and the divider keeps running. The
divider's registers are not scanned.

Resets
------

Both kinds of reset are asynchronous and active low. Each is asserted
asynchronously into a reset synchronizer per domain and released on that
domain's clock, so a reset must last long enough for every clock named below
to tick through its synchronizer, gates and pipelines.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
     - Clocks that must run
   * - ``core_rst_n``
     - core, update lanes, write side of every monitor FIFO
     - 16 ``core_clk`` cycles
     - ``core_clk`` and every ``mon_clkK``
   * - ``mon_rst_nK``
     - monitor lane K and both sides of its FIFO
     - 8 ``mon_clkK`` cycles
     - ``mon_clkK`` and ``core_clk``

The PHY view leaves ``mon_rst_nK`` out, so the chip must drive it. Its pin
lies between ``mon_clkK`` and ``mon_validK`` in the lane's group. In scan
shift the resets must stay released, because a reset pulse would clear the
chains.

PHY
---

* A monitor lane sends at most one beat in two ``mon_clkK`` cycles. A faster
  lane loses beats, which are counted in the notices.
* The monitor data and valid must be stable from 600 ps before to 600 ps
  after each rising edge of ``mon_clkK`` at the block's pins.
* The block holds each update beat from 900 ps before to 900 ps after the
  rising edge of ``upd_clkK`` at its pins. Beats are sent without handshake,
  one per ``upd_clkK`` cycle, and the PHY applies each code when it
  receives it. The core edges at which a retrain's first and last beats
  reach the pins depend on the divider's phase and are given in the block
  specification, section Update lanes. RTL and gate-level simulation send
  each stream at the same edges in both phases (``make gate-lane``).
* The PHY must return its delay codes to their initial value (128) whenever
  ``core_rst_n`` is asserted, because a core reset also returns the trim
  tables to that value.

Subchannel controllers
----------------------

Each controller must keep ``relK_ready`` from being low for two consecutive
cycles while ``relK_valid`` is high. The class hold limits that the defer
check guarantees rest on this rate. A controller must also recognize notices
(opcode ``0xF``) on its release port and must not treat them as requests.

``ref_active`` bit ``2*K + R`` must be high while rank R of subchannel K
refreshes. Its rising edge starts a pending retrain of that rank, and the
block assumes a refresh of at least 236 core cycles (295 ns).

Host
----

Configuration packets (opcode ``0xF``) share the header path. Class hold
limits below 700 cycles defer every retrain, so the firmware must program
limits of 700 cycles or more when retraining is wanted.

Port timing
-----------

The port budgets are those of the MRC interface specification, section Port
timing: in ``func`` 680 ps outside the block on the host interface and the
resets, 560 ps on refresh status and 500 ps on the release ports, and the
lane windows above. In ``shift`` every port has 30% of its clock's period on
each side. Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every
output as loaded with 5 fF.

The host, refresh status, release and ``core_rst_n`` budgets count from the
mean arrival of ``core_clk`` at the block's registers, 282.5 ps after the
clock pin at SS (sign-off's ``clock_arrival_core_clk_func_SS_ns``). Each
``mon_rst_nK`` budget counts from the mean arrival of its ``mon_clkK``,
134.6 to 153.4 ps at SS. The top must therefore deliver these signals that
much later than at an ideal clock edge. The lane windows count from the
clock edge at the pins. The SDC measures the mean arrival on the database
that it times, so a new database moves the reference.

Supply and IR drop
------------------

The block has one supply, ``VDD`` and ``VSS`` on M9 straps over the whole
outline, at the kit's 0.7 V (timed at 0.63 V for SS and 0.77 V for FF). The
static IR-drop target of 3% per rail is the block's own share. In a
hierarchy the drops of the levels add, so the chip's grid must keep its own
drop within what is left of the chip's budget.

The drop is judged at SS (0.63 V, 100 C) with the chip's bumps as feed
points. Each rail has 16 um pads at a 50 um pitch, and each pad is taken as
points on the M9 straps under it. ``signoff/mrc_bumps.toml`` holds them.
``scripts/bump_sources.py`` generates the file from a final database
(``make bumps``), with the array centred on the die. The committed file
comes from release 1.1's database (run r18), with a VDD bump at
(84.669, 63.175) um and the VSS bumps half a pitch off in x and y. It is
kept for r25, whose M9 straps stand at the same x positions (4.052 to
157.652 um). Run on r25's database, the script puts its 27 VDD and 30 VSS
points on the same straps, 0.167 um lower along them, and finds no bump
without a strap.

With the committed feed points, VSS drops 1.621% (10.2 mV) and VDD 1.571%
(9.9 mV) under the workload's 32.14 mW at SS. Both are estimates, because
the SRAM power comes from the project's own models, with 1.5 mW per 1R1W
and 1.0 mW per single-port macro taken as estimates. A chip whose bumps sit
elsewhere over the block must judge the drop again with its own.

Hand-off views
--------------

``make handoff`` writes the views of the final database into
``build/handoff`` in about 10 minutes (run r25). ``MANIFEST.txt`` names each
file, its kind, the database and GDS it came from with their checksums, the
run and the commit. The run is named by the database's checksum unless
``HANDOFF_RUN_NAME`` names it, and ``HANDOFF_ODB`` and ``HANDOFF_GDS``
select another database. The views of r25 were written at commit b4cf302,
with ``shift_flat.sdc`` as of commit 9f4a699.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``mrc.gds``
     - the layout, merged with the top's GDS. The SRAMs have no drawn
       layout, only their pins.
   * - ``mrc.lef``
     - abstract for placing and routing the top; every used layer is a
       blockage over the outline
   * - ``mrc.v``
     - netlist without taps, fill and decaps, for flat timing and gate-level
       simulation of the top
   * - ``mrc_slow.spef``, ``mrc_typical.spef``, ``mrc_fast.spef``
     - parasitics of ``mrc.v`` for flat timing. The kit has one set of
       extraction rules, so the three are one extraction.
   * - ``mrc_func_*.lib``, ``mrc_shift_*.lib``
     - timing models, one for each mode at SS, TT and FF. Load one corner in
       a session.
   * - ``func.sdc``, ``shift_flat.sdc``, ``scan_ports.sdc``
     - the block's constraints for timing it flat with ``mrc.v`` and the
       SPEF, ``shift_flat.sdc`` in shift. They read the sign-off command's
       ``sdc.tcl`` for the mean clock arrival and each other by the path
       ``constraints/NAME``, so a top session keeps them in a folder
       ``constraints`` below its working folder. Set ``::clock_tree_built``
       to 1 before reading them, or the clocks stay ideal.
   * - ``shift.sdc``
     - the shift constraints as sign-off reads them, with ``scan_en`` held
       at 1. Not for flat timing with the kit's Liberty.

The kit's clock gates carry ``when : "(ENA) + (!ENA * SE)"`` on their clock
arc, and OpenSTA passes no clock through a gate whose SE is held. With
``shift.sdc`` alone the gated chain flops, and the flops that shift from
them, are untimed, and only 273 of the 7,822 chain inputs of r25 have
their checks. ``shift_flat.sdc`` reads ``shift.sdc``, frees ``scan_en`` and
sets the port budgets again with the gates open. It also cuts the paths
from ``scan_en``, which settles before the first shift edge. With it all
7,822 chain inputs are timed, with at least 3,789.4 ps of setup at SS and
8.2 ps of hold at FF (``make handoff-shift``).

Each model is written by OpenSTA's ``write_timing_model`` in an OpenROAD
session of its own and without the ports' driving cell, which the writer
would otherwise count into every arc. The writer cannot follow ``upd_clk``,
which the block divides from ``core_clk``, so ``scripts/handoff_model_arcs.py``
completes each model from the writer's own timing of that clock:
``core_clk`` to ``upd_clkK`` as a clock-to-output arc, and ``upd_dataK`` and
``upd_validK`` against the falling edge of ``upd_clkK``, the edge that
launches them. The data are related to the forwarded clock, not to
``core_clk``, because the data change only on every other ``core_clk`` edge.
Timed from ``core_clk``, each update lane would show a hold miss of about
845 ps at the PHY at SS (run r13, on the database of r06). OpenSTA warns
that such a timing group starts at an output pin, and times it as written.
The other ``upd_clk`` checks (scan chain 20, ``scan_en`` and the resets)
count against ``core_clk``, which takes one core period off their setup.
``scan_en`` in both modes and the resets in ``shift`` are held by case
analysis in their SDC, and are left free for the models so that each port
has its checks.

To time the block from a model, the top defines ``core_clk`` at its source
and a generated clock on each ``upd_clkK`` pin of the block (``-source`` the
``core_clk`` source, ``-divide_by 2``). The monitor clocks are defined where
the PHY forwards them. ``phy/mrc_with_phy.sdc`` does exactly this for the
lanes. The models carry no on-chip variation. The top's derate reaches their
delay arcs but not their setup and hold values, which are the block's without
its 5%. The lane report below is the block's own timing with it.

``make handoff-check`` compares every model with the block's own timing of
the same ports, in an OpenSTA session on the routed database with the SPEF
at the model's corner and mode: setup and hold of every input, and every
clock-to-output at 5 fF, within 15 ps. It fails on a port missing from the
model, a port without an arc, an arc that the block does not have, or a
value outside the tolerance (``make handoff-check-fails`` shows it rejecting
a model without ``upd_valid2``). All six models pass, with 1,063 values
compared in ``func`` and 1,076 in ``shift`` and none more than 1.7 ps off
(the clock-to-output of ``rel0_data[1]`` at SS). The writer takes the
effect of a load from the driving cell's table alone and leaves out what it
adds along the block's net. On run r06, before the scan ports had buffers,
that put the unbuffered scan outputs up to 13.0 ps early in the models.

PHY views
---------

``phy/`` holds the black-box views of one PHY slice as the block sees it:
``phy_slice.v`` with the monitor lane as outputs and the update lane as
inputs, ``phy_slice_late.lib`` and ``phy_slice_early.lib``, and
``phy_slice.lef``. The late view switches the monitor outputs 1,900 ps after
each rising edge of ``mon_clk`` and the early one 600 ps after it, so the
data are stable from 600 ps before to 600 ps after every edge, the
specification's window. Both check the update inputs 900 ps either side of
each rising edge of ``upd_clk``. Read them with ``read_liberty -max`` and
``-min``. One arc holds one delay, which is why there are two views. They
serve every corner, because the windows are given at the pins.

The LEF places the slice's pins on its west edge at the block's lane pitch,
so a slice placed R0 against the east edge faces its lane. Its outline
(10 x 5.67 um) and blockages stand in for the PHY's own abstract. The slice
origins, from ``make handoff-phy``, are x = 168.886 um and y = 94.425,
64.953, 54.297 and 24.825 um for lanes 0 to 3.

``make handoff-lanes`` times ``phy/mrc_with_phy.v``, the func model with a
slice on each lane, flat in OpenSTA at SS, TT and FF, and writes
``doc/phy_lane_timing.txt``. ``make handoff-lanes-fails`` shows it stopping
on a PHY view whose update checks bind to no pin. Each lane is timed at
each corner and meets its window. The least slacks are in the table under
Lane timing.

Lane timing
-----------

``make lane-report`` times each lane on the routed database with its SPEF
at SS, TT and FF in both modes, with each mode's own SDC, and writes
``doc/lane_timing.txt``. For a monitor lane it gives the setup and hold
slack of the window at the pins, the capture skew across the 17 inputs and
the ``mon_clkK`` insertion to the capture flops. For an update lane it gives
the window slack at the pins, the pin skew and the ``upd_clk`` insertion to
the pins. The skews and the ``upd_clk`` insertion are those of
``scripts/clock_figures.tcl``, measured in ``func``. The 16 data capture
flops of each monitor lane are clocked through a clock gate at the pins that
``mon_validK`` enables, while the valid capture flop stays on ``mon_clkK``.
In ``shift`` the report leaves ``scan_en`` free so that the gated flops are
timed, and a lane's hold slack includes the gate's enable.

Each lane meets its window at all three corners in both modes. The table
gives the least slack of the lane report and of the flat run with the PHY
views (``make handoff-lanes``, ``func`` only).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Timing
     - Least setup slack (ps)
     - Least hold slack (ps)
   * - monitor
     - lane report, ``func``
     - 368.2 (lane 2, SS)
     - 614.4 (lane 1, FF)
   * - monitor
     - lane report, ``shift``
     - 6,768.2 (lane 2, SS)
     - 14.4 (lane 1, FF)
   * - monitor
     - flat, with the PHY views
     - 366.3 (lane 2, SS)
     - 623.4 (lane 1, FF)
   * - update
     - lane report, ``func``
     - 187.0 (lane 1, SS)
     - 371.2 (lane 3, FF)
   * - update
     - lane report, ``shift``
     - 3,837.0 (lane 1, SS)
     - 10,021.2 (lane 3, FF)
   * - update
     - flat, with the PHY views
     - 192.2 (lane 1, SS)
     - 378.8 (lane 3, FF)

The monitor lanes' hold in ``shift``, 14.4 ps (lane 1, FF) to 57.3 ps
(lane 3, SS), comes from the matched delay cells at the capture inputs. At
SS, the corner of the limits, the capture skews are 8.9 to 33.3 ps and the
pin skews 5.3 to 18.7 ps. Both are smaller at TT and FF.

The flat run and the block's own timing differ where the model's checks
carry no on-chip variation and the view has no port driver. On the update
lanes the flat run reads 2.3 to 9.5 ps more setup and 6.9 to 13.7 ps more
hold than the lane report. On the monitor lanes it reads 7.6 to 24.8 ps
more hold, and from 1.9 ps less setup (lane 2, SS) to 5.3 ps more. Lane 0
at SS, for example, reads 385.5 against 380.4 ps of setup and 669.8 against
655.4 ps of hold. The differences were not broken down further.

Status
------

Release 1.3 (run r25) passes sign-off in both modes (``SIGNOFF PASS mrc: 28
passed`` with ``--record``, and 29 passed with the release bars), with +13.7
ps of setup at SS and +1.8 ps of hold at FF. The block is not signed off,
because it misses the specification's idle power limit at SS (0.63 V, 100
C), the corner at which the limit is judged. The miss stands as open in
``signoff/pending``.

In standby at SS the standard cells draw 2.082 mW against 7.687 mW under
the bench's workload, which is 27.1% against the limit of at most 15%
(``make idle-power``). The chip's standby budget must be planned with these
figures. The 14.9% of release 1.2 was measured at TT and does not hold at
SS. Leakage makes up 1.221 mW of the standby figure, of which SLVT cells
draw 0.924 mW, LVT cells 0.241 mW and RVT cells 0.056 mW. SLVT cells are
14.55% of the cells. By group, the logic and data buffers draw 0.689 mW and
the gated clock subtrees 0.395 mW, leakage included
(``make power-breakdown``). The other targets checked on r25 are met.

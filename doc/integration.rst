MRC integration notes
=====================

The block is delivered as one flat hard macro, ``mrc``, that sits between
the CXL transaction layer and the four DDR5 subchannel controllers, with the
four PHY slices against its east edge. This note gives what the chip around
it must provide and how the hand-off views are used. Ports, formats and
ordering rules are in the MRC interface specification.

Every figure below is from run r24, the database of release 1.2, built
from an empty build folder at commit 8d40818:
sign-off's from its whole run with ``--record``, the others from the make
targets named beside them, run on the same database. A figure from an
earlier run names it. Release 1.2 has a smaller outline than release 1.1
(169.338 x 126.35 um) and release 1.0 (169.994 x 126.836 um), so every pin
and the PHY slices' origins moved with it.

Outline and pins
----------------

The outline is 169.103 x 126.176 um (1.34:1). Utilization was 52.3% at the
floorplan and is 55.2% after routing (run r24). Signals use M2 to
M7, and the abstract blocks every used layer over the whole outline, so the
top reaches the block only at its pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - north
     - M5
     - ``hdr_valid``, ``hdr_data``, ``hdr_ready``, ``ref_active`` (74)
     - from x = 84.2 to 91.2 um, near the middle
   * - south
     - M5
     - the four release ports, 66 pins each (264)
     - port 0 westmost: port K from x = 15.8, 40.8, 65.8 and 84.4 um
   * - east
     - M4
     - ``core_clk`` and, for each lane, ``mon_clkK``, ``mon_rst_nK``,
       ``mon_validK``, ``mon_dataK``, ``upd_clkK``, ``upd_validK``,
       ``upd_dataK`` (149)
     - lane 0 northmost; ``core_clk`` at y = 63.08 um
   * - west
     - M4
     - ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (44)
     - from y = 59.4 to 63.6 um
   * - top of the outline
     - M9
     - ``VDD``, ``VSS``
     - straps over the whole block

Within a lane the 37 pins run south to north at a 0.096 um pitch in the
order above, ``mon_clkK`` lowest, at y = 95.53, 66.06, 55.40 and 25.93 um
for lanes 0 to 3.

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
     - clocks everything but the monitor lane capture side
   * - ``mon_clk0`` to ``mon_clk3``
     - forwarded by each PHY slice with its monitor lane
     - 2.5 ns, 10 ns
     - asynchronous to ``core_clk`` and to each other
   * - ``upd_clk0`` to ``upd_clk3``
     - ``core_clk`` divided by two inside the block, forwarded with each
       update lane
     - 2.5 ns, 20 ns
     - runs through every reset; reaches its pins 339.6 to 345.4 ps after
       ``core_clk`` at SS

In scan shift every clock input runs at 100 MHz and the divider keeps
running. The divider's flop is not scanned.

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
lies between ``mon_clkK`` and ``mon_validK`` in the lane's group. In scan shift every reset must stay released, because a reset
pulse would clear the chains.

PHY
---

* A monitor lane sends at most one beat in two ``mon_clkK`` cycles. A faster
  lane loses beats, which are counted in the notices.
* The monitor data and valid must be stable from 600 ps before to 600 ps
  after each rising edge of ``mon_clkK`` at the block's pins.
* The block holds each update beat from 900 ps before to 900 ps after the
  rising edge of ``upd_clkK`` at its pins. Beats are sent without handshake,
  one per ``upd_clkK`` cycle, and the PHY applies each code when it
  receives it.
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
output as loaded with 5 fF. Budgets count from the mean arrival of their
clock at the block's registers (296 ps after ``core_clk`` at its pin at SS,
``make clock-figures``),
so the top must deliver its data that much later than at an ideal
clock edge.

Supply and IR drop
------------------

The block has one supply, ``VDD`` and ``VSS`` on M9 straps over the whole
outline, at the kit's 0.7 V (timed at 0.63 V for SS and 0.77 V for FF). The
static IR-drop target of 3% per rail is the block's own share. In a
hierarchy the drops of the levels add, so the chip's grid must keep its own
drop within what is left of the chip's budget.

The drop was judged with the chip's bumps as feed points: 16 um pads at a
50 um pitch for each rail, a VDD bump at (84.669, 63.175) um and the VSS
bumps half a pitch off in x and y, each pad taken as points on the M9 straps
under it. ``signoff/mrc_bumps.toml`` holds them. It is generated by
``scripts/bump_sources.py`` from the final database (``make bumps``), so it
follows the straps. Release 1.2 keeps the file made on r18's database,
because every one of its 27 VDD and 30 VSS points lies on an M9 strap of
r24. With these feed points the worst rail dropped 1.311%
(9.2 mV, VSS) at the workload's 32.4 mW. A chip whose
bumps sit elsewhere over the block must judge the drop again with its own.

Hand-off views
--------------

``make handoff`` writes the views of the final database into
``build/handoff`` in about 7 minutes, with ``MANIFEST.txt`` naming each
file, its kind, the database and GDS it came from with their checksums, the
run and the commit. ``HANDOFF_ODB``, ``HANDOFF_GDS`` and
``HANDOFF_RUN_NAME`` select another database.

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
       at 1. The kit's clock gates carry ``when : "(ENA) + (!ENA * SE)"``
       on their clock arc, and with SE held OpenSTA passes no clock
       through them, so with the kit's Liberty this file leaves every gated
       chain flop untimed (273 of 7,822 chain inputs timed on the
       database of run r25, against 7,822 with ``shift_flat.sdc``).
       ``shift_flat.sdc`` reads it, frees ``scan_en`` and sets the port
       budgets again with the gates open (``make handoff-shift``).

Each model is written by OpenSTA's ``write_timing_model`` in an OpenROAD
session of its own and without the ports' driving cell, which the writer
would otherwise count into every arc. The writer cannot follow ``upd_clk``,
which the block divides from ``core_clk``, so ``scripts/handoff_model_arcs.py``
completes each model from the writer's own timing of that clock:
``core_clk`` to ``upd_clkK`` as a clock-to-output arc, and ``upd_dataK`` and
``upd_validK`` against the falling edge of ``upd_clkK``, the edge that
launches them. The data are related to the forwarded clock, not to
``core_clk``, because the data change only on every other ``core_clk`` edge.
Timed from ``core_clk``, every update lane would show a hold miss of about
845 ps at the PHY at SS (run r13, on the database of r06). OpenSTA warns that such a timing group starts at an
output pin, and times it as written. The other ``upd_clk`` checks (scan chain
20, ``scan_en`` and the resets) count against ``core_clk``, which takes one
core period off their setup. ``scan_en`` in both modes and the resets in ``shift`` are held by
case analysis in their SDC, and are left free for the models so that each
port has its checks.

To time the block from a model, the top defines ``core_clk`` at its source
and a generated clock on each ``upd_clkK`` pin of the block (``-source`` the
``core_clk`` source, ``-divide_by 2``). The monitor clocks are defined where
the PHY forwards them. ``phy/mrc_with_phy.sdc`` does exactly this for the
lanes. The models carry no on-chip variation: the top's derate reaches their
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
(``hdr_ready``, SS). The writer takes the effect of a load from the
driving cell's table alone and leaves out what it adds along the block's own
net; on run r06, before the scan ports had buffers, that put the unbuffered
scan outputs up to 13.0 ps early in the models.

PHY views
---------

``phy/`` holds the black-box views of one PHY slice as the block sees it:
``phy_slice.v`` with the monitor lane as outputs and the update lane as
inputs, ``phy_slice_late.lib`` and ``phy_slice_early.lib``, and
``phy_slice.lef``. The late view switches the monitor outputs 1,900 ps after
each rising edge of ``mon_clk`` and the early one 600 ps after it, so the
data are stable from 600 ps before to 600 ps after every edge, the
specification's window. Both check the update inputs 900 ps either side of each rising edge of
``upd_clk``. Read them with ``read_liberty -max`` and ``-min``. One arc
holds one delay, which is why there are two views. They serve every corner,
because the windows are given at the pins.

The LEF places the slice's pins on its west edge at the block's lane pitch,
so a slice placed R0 against the east edge faces its lane. Its outline
(10 x 5.67 um) and blockages stand in for the PHY's own abstract. The slice
origins, from ``make handoff-phy``, are x = 169.103 um and y = 94.425,
64.953, 54.297 and 24.825 um for lanes 0 to 3.

``make handoff-lanes`` times ``phy/mrc_with_phy.v``, the func model with a
slice on each lane, flat in OpenSTA at SS, TT and FF, and writes
``doc/phy_lane_timing.txt``. ``make handoff-lanes-fails`` shows it stopping
on a PHY view whose update checks bind to no pin. Every lane is timed at
every corner and meets its window, with at least 188.3 ps of setup (update
lane 2, SS) and 378.9 ps of hold (update lane 3, FF) on the update lanes,
and 366.8 ps and 623.8 ps on the monitor lanes.

Lane timing
-----------

``make lane-report`` times every lane on the routed database with its SPEF
at SS, TT and FF in both modes, with each mode's own SDC, and writes
``doc/lane_timing.txt``: for each monitor lane the setup and hold slack of
its window at the pins, the capture skew across its 17 inputs and the
``mon_clkK`` insertion to its capture flops, and for each update lane the
window slack at the pins, the pin skew and the ``upd_clk`` insertion to the
pins. The skews and the ``upd_clk`` insertion are those of
``scripts/clock_figures.tcl``, measured in ``func``. Since release 1.2 the
16 data capture flops of each monitor lane are clocked through a clock gate
at the pins that ``mon_validK`` enables, while the valid capture flop stays
on ``mon_clkK``. In ``shift`` the report leaves ``scan_en`` free so that the
gated flops are timed, and a lane's hold slack includes the gate's enable.

Every lane meets its window at all three corners in both modes. In
``func`` the least slack is 180.1 ps of setup on update lane 2 at SS and
371.1 ps of hold on update lane 3 at FF, and on the monitor lanes 364.8 ps
of setup (lane 1, SS) and 617.2 ps of hold (lanes 1 and 3, FF). In ``shift`` the
monitor lanes' hold, which missed by up to 204.4 ps in run r06, is 17.2 ps
(lanes 1 and 3, FF) to 57.1 ps (lane 1, SS), from the matched delay cells at the
capture inputs. Capture skews are 5.2 to 32.8 ps, pin skews 3.1 to 13.8 ps,
and ``upd_clk`` reaches the pins within 345.4 ps at SS.

The flat run with the views and the block's own timing differ where the
model's checks carry no on-chip variation and the view has no port driver:
on the monitor lanes the flat run reads setup up to 7 ps better than the
lane report and hold 7 to 21 ps better (lane 0 at SS: 372.1 against 367.9
ps of setup, 670.5 against 655.9 ps of hold), and on the update lanes 4 to
10 ps more setup and 7 to 14 ps more hold. The differences were not broken down
further.

Status
------

The block is released as 1.2 from run r24. A whole sign-off run in both
modes ends SIGNOFF PASS with 28 checks passed, and again with the release
bars (29 passed). Every own target is met and no item stays open. The idle
power ratio, the one open item of release 1.1 (17.4%; 27.9% in release
1.0), is 14.9% against its 15% (``make idle-power``), with 1.181 mW of
standard cells in standby against 7.938 mW under the bench's workload, at
TT. The chip's power budget can take these figures as measured.

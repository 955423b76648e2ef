MRC integration notes
=====================

The block is delivered as one flat hard macro, ``mrc``, with its pins on
all four edges: host and refresh status on the north edge, the four release
ports on the south edge (port 0 westmost), the monitor and update lanes and
``core_clk`` on the east edge (lane 0 northmost), and scan and
``core_rst_n`` on the west edge. This note lists what the chip around it
must provide. The ports, formats and ordering rules are in the MRC interface
specification.

Clocks and resets
-----------------

``core_clk`` is the memory PLL's DFI clock at 800 MHz. Each ``mon_clkK`` is
forwarded by its PHY slice with its monitor lane at 400 MHz and is treated as
asynchronous to every other clock. ``upd_clkK`` leaves the block with its
update lane and is ``core_clk`` divided by two. In scan shift every clock
input runs at 100 MHz.

``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles, and each
``mon_rst_nK`` for at least 8 cycles of its ``mon_clkK``, with the clocks
named in the MRC block specification, section Resets, running. Both are
asynchronous and active low.

PHY
---

* A monitor lane sends at most one beat in two ``mon_clkK`` cycles. A faster
  lane loses beats, which are counted in the notices.
* The PHY must return its delay codes to their initial value (128) whenever
  ``core_rst_n`` is asserted, because a core reset also returns the trim
  tables to that value.
* Update beats are sent without handshake, one per ``upd_clkK`` cycle, and
  the PHY applies each code when it receives it.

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

Timing and power
----------------

The port budgets of both modes are those of the MRC interface
specification, section Port timing: 680 ps on the host interface, 560 ps on
refresh status, 500 ps on the release ports, and the lane windows against
the forwarded clocks. The constraints of the two modes are
``constraints/func.sdc`` and ``constraints/shift.sdc``.

The static IR-drop target of 3% per rail is the block's own share. In a
hierarchy the drops of the levels add, so the chip's grid must keep its own
drop within what is left of the chip's budget.

Status of the hand-off
----------------------

The block has been routed to GDS and taken through a whole sign-off run in
both modes, which it does not yet pass. ``make handoff`` writes the hand-off
views of the routed database into ``build/handoff``: the GDS, an abstract
LEF with every used layer blocked over the outline, the netlist without
physical-only cells, a SPEF for each corner (the kit has one set of
extraction rules, so the three are the same extraction), the SDC of both
modes, and a Liberty timing model for each mode and corner, each written in
an OpenROAD session of its own and without the ports' driving cell.

The timing models have no arcs for ``upd_validK`` and ``upd_dataK``, because
the timing model writer cannot follow the block's own divided clock. Those
outputs are specified against the forwarded clocks instead (MRC interface
specification, Update beats), and the top must time them from that
specification. The block is not signed off, and its open items are listed in
the repository's list of open items.

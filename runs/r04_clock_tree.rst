Clock tree and global route
===========================

This run took the placed database of run p1 through the clock tree, timing
repair and global routing with the flow's own hooks (``flow/clock_tree.tcl``
before the tree builder, ``flow/clock_tree_repair.tcl`` after it,
``flow/check_global_route.tcl`` after global routing), 8 threads. The placed
database was built from the RTL before the scheduler change at commit
b776c90, so the synthesized netlist now in the results folder does not match
it. ``make final`` rebuilds the whole chain from synthesis, because the flow
settings changed.

What the hooks do
-----------------

Before the tree the 20 SRAM clock gates are taken off ``core_clk``, the
divider and its buffer are moved to the east edge beside the ``core_clk``
pin and the divider's clock pin is opened, the 68 capture flops are set
beside their input buffers (lane 2's valid flop had been placed 30 um inside
the core), and clock wires are estimated on M5. After the tree each SRAM gate
becomes an ICGx4 and joins the register tree one buffer level above the leaf
nearest to it, and moves up further while its macro is clocked more than
30 ps after the registers. The divider joins the pin's own net. Then the SDC
is read again with ``clock_tree_built`` set, and setup and hold are repaired.

Findings and fixes
------------------

The first tree hung the SRAM gates on register leaves as ICGx1 cells. The
gate took 205 ps to drive the macro clock pin, so the rings were clocked
about 300 ps after the flops that feed them:

.. code-block:: text

   487.8 ^ clkbuf_leaf_9_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   693.3 ^ g_ring[0].u_ring.u_ram.u_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   -313.0   slack (VIOLATED)            hold, wdata_in[37]

With ICGx4 gates placed one level up, every SRAM clock lies within 30 ps of
the registers' mean, except ring 6 (56 ps early), and the worst hold before
repair went from -313 to -102 ps.

The tree builder padded the ungated registers with a chain of ten delay
buffers (250 ps) to match the latency it expected of the gated branches, and
overshot. The hook removes padding from the end of that chain while the
ungated registers arrive later than the gated ones on average (two buffers
here, 447 against 444 ps).

With ``scan_en`` left free in the flow, its setup was timed at the
functional period into SE pins behind early gates and the short monitor
lane trees (1,050 endpoints, -350 ps). The hook bounds ``scan_en`` by the
shift period instead (``set_max_delay 10000``), as neither mode needs more.

Hold repair at a 20 ps margin stopped at the resizer's buffer limit
(RSZ-0060) after 11,239 buffers, on shift paths between chain neighbours in
differently gated branches. At 10 ps it placed 9,210 buffers and closed
(+6% area).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS / TNS SS (ps)
     - Hold WNS SS / FF (ps)
     - GR overflow
     - Cells / area
   * - placement (p1)
     - 9 min 47 s
     - +133.0 / 0
     - -0.5 / -11.4
     -
     - 49,350 / 6,824 um2
   * - clock tree and repair
     - 9 min 19 s
     - -29.2 / -384
     - -14.4 / -15.2
     -
     - 61,330 / 8,039 um2
   * - global route and repair, divider unclocked
     - 5 min 55 s
     - -19.2 / -198 (flow view)
     - +10.0 (flow view, both corners)
     - 0
     - 61,571
   * - global route and repair, divider on the pin net
     - 7 min 17 s, stopped by the gate
     - -77.7 / -4,728 (flow view)
     - +9.9 (flow view, both corners)
     - 0
     - not written

Stage figures come from ``make stage-figures`` (``func`` with ``scan_en``
held low, one corner per session, placement parasitics). The global-route
line is the flow's own view with ``scan_en`` free and both corners loaded.
Utilization rose from 51.7% to 57.7% with the tree and the hold buffers.

The remaining setup misses start at ports. The worst is ``core_rst_n`` into
the monitor lanes' reset synchronizers (-41 ps after the tree), a
``set_max_delay 1250 -ignore_clock_latency`` path whose input delay counts
from the mean register arrival of 477 ps. Between registers setup is met.

Clock figures after the tree (``scripts/clock_figures.tcl``, SS, placement
parasitics with the platform's clock wire estimate):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target (ps)
     - Measured (ps)
   * - core_clk skew at the registers
     - 80
     - 132 (fails)
   * - core_clk insertion
     - 350
     - 544 (fails)
   * - upd_clk insertion to upd_clk0..3
     - 420
     - 98 to 99, without the divider (see below)
   * - capture skew, lanes 0 to 3
     - 60
     - 0.8 to 2.8
   * - pin skew, update lanes 0 to 3
     - 80
     - 15 to 59

The insertion miss is structural. A gated register sits behind two gates
(unit gate, then the leaf gate inferred in synthesis), and each gate and the
subtree under it add about 100 ps at SS. The builder then pads the shorter
branches to the deepest one. The skew is the spread between registers at the
top of the unit subtrees and those under a leaf gate.

Not done or unchecked
---------------------

A slip in the repair hook dropped the divider's reconnection, so in this
run's tree database the divider flop had no clock (OpenSTA warned STA-1062),
and the upd_clk figures above measure only from the divider's buffer. The
hook is fixed. The tree database was patched the same way (divider clock pin
onto the ``core_clk`` pin net) and global routing was run again from it.
Overflow stayed at zero, but the gate before detailed routing stopped the
run:

.. code-block:: text

   Global route: setup WNS -77.7 ps, TNS -4728.0 ps, hold WNS 9.9 ps
   Global route: setup WNS between registers -77.7 ps
   [ERROR FLW-0971] setup WNS -77.7 ps between registers after global route

The same patched database meets setup between registers with the slow
corner alone and placement parasitics (``core_clk`` +111 ps, ``func`` with
``scan_en`` held low or free), so the miss is seen only in the flow's
two-corner session at global route. The cause is not yet found. A likely
suspect is the upd_clk latency, which a two-corner session mixes between the
corners now that the divider is clocked. The divider also sits on the pin
net at about 50 ps, not on the early branch at about 225 ps that the
specification gives, and that branch should be chosen next.

Detailed routing, fill, the final database, the GDS, the layout picture and
the clock figures on extracted parasitics were not reached in this run.

Scan chains in clock order and the tree's top, judged at the tree
=================================================================

Release 1.1 repaired hold on about 3,400 shift paths at the clock-tree stage
and about 3,700 more by the routed database, because its chains were stitched
by location after global placement and almost every scan input came from a
flop on another leaf net (record ``r18_hold_standby``). Revision 1.2 orders
the chains again once the tree is built, and sizes the nine buffers at the
top of the core_clk tree to their load. Both changes were judged at the
clock-tree stage on the 1.1 netlist and floorplan, before any RTL change and
before routing.

Changes
-------

``flow/scan_order.tcl`` runs in the tree hook after the tree is balanced and
before timing repair. It traces the 21 chains as stitched, then orders each
domain's flops: falling-edge flops first, then the flops of one unit gate
together, the leaf nets of a unit from the latest clock arrival to the
earliest (so at each crossing the launching flop is clocked no earlier than
the capturing one), and the flops of one leaf net by nearest neighbour. Each
chain keeps its domain and length, and no chain ends on a crossing's landing
flop. The order goes to ``4_cts_scan_chains.txt``.

The eight buffers beside the root gates were BUFx12 and the pin buffer
BUFx16f. Each root buffer now takes the smallest size that keeps its gate
clock pins under 45 ps of slew at SS, and the pin buffer the smallest under
55 ps at its loads. A probe on r17's tree showed the gate clock pins 3 ps
earlier with BUFx6f beside the gates than with BUFx12, as the pin buffer's
load fell. The standby branch's size ladder gained BUFx3, BUFx8 and BUFx10.

Trials
------

All three trials ran the clock-tree stage on 6 threads from a placement of
the 1.1 netlist (the inputs of r17's placement; the scan stitch moved its
procedures to ``flow/scan_procs.tcl`` without a change of function).

* r19a: the working tree of 3e45fe4 with the standby ladder stopping after
  four steps, so its two largest standby buffers stayed at BUFx8.
* r19b: r19a with the tree builder given BUFx6f, BUFx8 and BUFx12 in place of
  BUFx12 alone.
* r19c: 3e45fe4 as committed.

From the stage log of r19a::

   Clock tree: standby branch of 30 buffers: BUFx6f 1 BUFx3 6 BUFx2 17 BUFx8 2 BUFx4f 4
   Clock tree: root buffers BUFx6f_ASAP7_75t_SL 8, pin buffer BUFx8_ASAP7_75t_SL
   Scan: chains in clock order, neighbours on one leaf net 7131, on one unit gate 628, across unit gates 50
   Clock tree: after repair, setup WNS -40.3 ps, TNS -355.0 ps, hold WNS 4.1 ps

Figures on the clock-tree databases. Timing is ``make stage-figures`` (SS,
placement parasitics); clock figures are ``scripts/clock_figures.tcl`` with
placement parasitics at SS; hold buffers are ``scripts/hold_buffers.tcl``
with ``POWER=none``; power is ``make cts-power`` (sign-off's pin activity,
OpenSTA at TT, an estimate that read 17.4% for r17 against 17.4% routed in
r18).

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (1.1)
     - r19a
     - r19b
   * - Hold buffers after the tree's repair
     - 7,481
     - 4,004
     - 3,960
   * - of which on shift paths only
     - 3,419
     - 95
     - 87
   * - Cells / cell area
     - 57,852 / 7,533 um2
     - 54,372 / 7,278 um2
     - 54,359 / 7,259 um2
   * - Setup WNS at SS
     - +9.5 ps
     - +3.6 ps
     - +0.5 ps
   * - Unit gate clock-gating setup at SS
     - +23.9 ps
     - +11.9 ps
     - +0.5 ps
   * - Hold WNS at FF
     - +4.6 ps
     - +3.1 ps
     - +2.2 ps
   * - core_clk insertion / skew (estimate)
     - 347.0 / 77.7 ps
     - 348.8 / 72.4 ps
     - 
   * - Trunk above the unit gates, idle
     - 0.193 mW
     - 0.155 mW
     - 0.157 mW
   * - Hold buffers, idle / workload
     - 0.149 / 0.447 mW
     - 0.145 / 0.372 mW
     - 0.137 / 0.358 mW
   * - Standard cells, idle / workload
     - 1.401 / 8.067 mW
     - 1.361 / 7.981 mW
     - 1.326 / 7.611 mW
   * - Idle ratio (estimate)
     - 17.4%
     - 17.0%
     - 17.4%

The clock order removes the shift class almost whole: 95 buffers remain on
shift paths, 64 of them on paths between two leaf nets of one unit gate and
15 between a scan input port and its first flop. The 3,900 buffers left are
on functional paths (1,900, most at flop outputs and ahead of logic), SRAM
inputs (1,720 with the mixed ones, since the macros need about 50 ps of hold
at every corner) and header inputs (263). As the breakdown predicted, the
change saves area and full-load power but almost no standby power.

The builder's smaller buffers (r19b) take 0.37 mW from the full-load window
and 0.035 mW from standby, so the ratio stays at 17.4%, and the unit gates'
clock-gating setup at SS falls to +0.5 ps. The builder keeps BUFx12 alone.

Run r19c
--------

r19c is the committed flow. The full ladder took the two standby buffers that
had stopped at BUFx8 in r19a to BUFx10 and BUFx12; the rest of the tree, the
chain order and the repair came out as in r19a::

   Clock tree: standby branch of 30 buffers: BUFx6f 1 BUFx3 6 BUFx2 17 BUFx10 1 BUFx4f 4 BUFx12 1
   Clock tree: root buffers BUFx6f_ASAP7_75t_SL 8, pin buffer BUFx8_ASAP7_75t_SL
   Scan: chains in clock order, neighbours on one leaf net 7131, on one unit gate 628, across unit gates 50
   Clock tree: after repair, setup WNS -40.3 ps, TNS -355.0 ps, hold WNS 4.1 ps
   FIGURE 4_cts slow setup_wns_ps 5.0
   FIGURE 4_cts slow unit_gate_setup_ps 12.2
   FIGURE 4_cts fast hold_wns_ps 3.1
   FIGURE core_clk_insertion_ps 348.8
   FIGURE core_clk_skew_ps 74.3
   PASS scan_chains: 21 of 21 chains shift their pattern in their stitched length

It holds 4,004 hold buffers (95 on shift paths alone) and 54,370 cells. The
scan shift check passed on its clock-tree database with the new order.
``make cts-power`` read 1.360 against 7.980 mW, 17.0% (estimate), with the
trunk above the unit gates at 0.155 mW against 0.193 mW on r17's tree.

Next for 1.2
------------

The four changes of the budget reach about 15.3% on paper. The two that are
in the flow now give 17.0% at the tree. The capture data gate carries most
of what is left (about 0.148 mW of standby, estimate), and its review asks for
the enable from the end of the valid input's delay chain (I1), capture
register searches that skip clock gates (I2) and a lock-step check against
1.1 that compares the lane and intake registers (I6).

Not run: r19b's clock figures, and every stage after the tree. The
insertion estimate at the tree (348.8 ps) sits 1.2 ps under the 350 ps limit;
in 1.1 the same estimate read 347.0 ps at the tree and 337.6 ps after routing
and the clock ECO, so routing of 1.2 has to confirm it.

Lane capture data gate and intake gate, and the first builds from an empty folder
================================================================================

Revision 1.2 takes the standby noise off the 64 lane capture data flops and
the 64 input data flops. In 1.1 the data flops of a lane took the pins on
every ``mon_clkK`` edge, and the intake's input gate opened on the ready
credit alone, so the random data that a PHY slice and the transaction layer
may drive with the valid low reached those flops and everything behind them.
The breakdown of 1.1 put 0.152 mW of its 1.418 mW of standby on the lane
noise and 0.112 mW on the header noise (record ``r18_hold_standby``). Both
changes passed the review before the RTL changed (design review, I1 to I9).

Changes
-------

Each lane's 16 data flops now sit behind a clock gate at the pins
(``u_capture_gate``), opened by ``mon_validK`` with ``scan_en`` as test
enable. The valid flop stays on the free lane clock, because it has no reset
and must clear at the first edge after power-up. The intake's input gate
opens on ``input_open & hdr_valid`` or the reset, so the input register
clocks only in a cycle that accepts a header.

The clock-tree hooks build the capture clock as the review asked (Q3). The
capture search skips clock gates and expects 68 flops and 4 gates (FLW 963;
a gate found by any pin other than a valid input's enable stops the stage
with FLW 969). One buffer at the pins on ``mon_clkK`` drives the data gate,
an ICGx3 in SLVT, and a BUFx4 in RVT for the valid flop. The BUFx4 was picked
by clock arrival measured one corner a session at SS, TT and FF, and reaches
its flop within 3.5 ps of the data flops at every corner. The gate's enable
is moved to the end of the valid flop's delay chain (I1), and the capture
hold loop counts the four enable pins with the 68 D pins. FLW 976 stops the
stage if an enable leaves its chain. The ECO's capture search, the clock
figures and the lane report skip the gates and time exactly 17 flops a lane
(I2).

Trials at the clock tree
------------------------

Both trials ran from an empty build folder to the clock-tree stage with the
RTL and hooks of 6b8f775. In the first (r21), the gate stood at the centre of
its 16 flops, which left about 7 um of wire at the end of the valid delay
chain; the valid input became the lane's latest by about 17 ps at SS and lane
0's capture skew read 28.5 ps. The second (r21a, as committed) places each
gate beside its valid flop. Run r22, the build of 6579363 from an empty
folder on 8 threads, gave the same tree as r21a on 4 threads, figure for
figure.

From the stage log of r22::

   Clock tree: 4 lanes' capture flops on a buffer at their pins, data flops behind ICGx3_ASAP7_75t_SL, valid flop behind BUFx4_ASAP7_75t_R
   Clock tree: lane 2 capture inputs behind HB4xp67_ASAP7_75t_R and HB1xp67_ASAP7_75t_R, shift hold 12.2 ps at FF and 44.0 ps at SS (gate enable 41.9 and 94.2), functional setup 387.3 ps
   [INFO RSZ-0032] Inserted 3739 hold buffers.

Figures on the clock-tree databases (placement parasitics; power is
``make cts-power``, an estimate that read 17.4% for r17 against 17.4% routed
in r18; hold buffers are ``scripts/hold_buffers.tcl`` with ``POWER=none``).
r20 is the flow of 1.2 on the 1.1 RTL, built from an empty folder, and gave
the same tree as r19c.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (1.1 RTL)
     - r21a / r22 (gates)
   * - Standby ratio, estimate
     - 17.0% (1.360 / 7.980 mW, r19c)
     - 14.9% (1.170 / 7.861 mW)
   * - Hold buffers, of them on shift paths only
     - 4,004 / 95
     - 3,739 / 81
   * - Cells, cell area
     - 54,370 / 7,278 um2
     - 53,848 / 7,228 um2
   * - Setup at SS, unit gate setup at SS
     - +5.0 / +12.2 ps
     - +11.7 / +22.7 ps
   * - Hold at FF
     - +3.1 ps
     - +4.4 ps
   * - core_clk insertion / skew at SS
     - 348.8 / 74.3 ps
     - 328.9 / 48.8 ps
   * - Capture skew per lane, SS / TT / FF
     -
     - 11.7 to 23.1 / 7.1 to 14.1 / 4.8 to 10.5 ps
   * - Capture clock slew at TT
     -
     - at most 28.3 ps over 68 pins
   * - Capture shift hold at FF: data D, valid D, gate enable
     - 16.9 to 19.5 ps (D pins)
     - 12.2 to 16.1, 23.2 to 29.5, 41.9 to 42.5 ps
   * - Intake gate enable, setup SS / hold FF (func)
     -
     - +301.8 / +59.3 ps

The standby groups that moved, r20's tree (r19c) against r22's (mW, idle):
monitor lane flops 0.146 to 0.045 (1.1 routed), hold buffers 0.166 to 0.063
(1.1 routed), and the tree's top as in r19c. The monitor lane clock trees now
include the four data gates.

Hold buffers by class at the tree (r22): SRAM pins 808, functional 1,602,
SRAM pins with functional 989, port inputs 236, and 81 on shift paths only
(41 between two leaf nets of one unit gate, 22 from a ``scan_in`` port to the
first flop, 14 between two leaf nets of one lane tree, 2 across unit gates, 2
with one end on the free tree). The lane tree class is new: the lane chains
now cross from the free valid flops to the gated data flops.

Function
--------

``signoff run --only lock,design,bench,coverage,mutants`` passed on the RTL
of r21a, and so did the four-state reset check (95.96% of flops behind
gates). ``make lockstep`` against 1.1 passed four seeds of 300,000 core
cycles with the gates in (up to 89,988 captured beats compared on one seed)
and catches a gate opened by ``capture_valid`` and an input register that
loads without an accept.

The first builds from an empty folder
-------------------------------------

r20 built the flow of 1.2 on the 1.1 RTL (2e2f2da) from an empty folder on 6
threads: synthesis 159 s, floorplan 103 s, placement 373 s, tree 923 s,
routing 7,320 s (with a clock-tree trial of the gates beside it on 4
threads). The routed database read setup +37.9 ps at SS, hold -0.5 ps at FF
(stage figures, before the ECOs), no overflow and no DRC marker. Before the
clock ECO, core_clk spread from 254.0 to 349.6 ps (skew 95.6 ps, r17: 87.9)
and 105 register clock pins were over 55 ps at TT (worst 132.2 ps).

The clock ECO of r20 stopped in its detailed route with DRT-1231 on the scan
enable pin of ``g_ring[3].u_ring.write_pointer[1]``, a net that the ECO had
not touched, 3.5 um from the nearest resized gate. ``flow/eco_route.tcl``
now keeps the router's log, takes the wires off the nets on the named pins
and routes again, at most twice (6579363). The r20 build folder was then
partly overwritten by a restart on main, which rebuilt its synthesis and
placement with the new RTL before it was stopped, so r20 ends at routing.

Its routed database served to try the retry, on 4 threads beside r22. The
clock ECO stopped on the same pin in its second pass, and the retry took the
wire off ``net7650`` and routed again. The second detailed route did not
start from the first one's result: its first pass read 19,577 violations, as
a route from the guides does, where the first had read 517. The trial was
stopped there to free r22's clock ECO, so whether the retry converges and
what the longer route does to the ECO's predictions is not known. The trial
also predicted 73.6 ps of clock slew at TT on one register pin after its
edits, which the clock ECO's own check would have failed; r20's tree had
95.6 ps of skew before the ECO, against 63.0 ps for r22.

Routing of revision 1.2
-----------------------

r22 routed in 5,670 s on 8 threads with no overflow and no DRC marker. Stage
figures of ``5_route.odb`` (router's parasitics, before the ECOs):

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 at global route
     - r22 routed
     - 1.1 routed (r17, before the ECO)
   * - Setup at SS
     - +6.2 ps
     - +46.4 ps
     -
   * - Hold at FF
     - +9.4 ps
     - +1.0 ps
     -
   * - Cells
     - 54,223
     - 54,223
     - 58,483 (after the ECOs)
   * - Utilization
     - 54.6%
     - 54.6%
     - 56.0% (after the ECOs)

The clock ECO's lists, from the extracted routed database::

   eco_clock_list: slow: 7085 core_clk registers from 259.2 to 322.2 ps, skew 63.0 ps
   eco_clock_list: typical: 7878 register clock pins, worst slew 94.2 ps, 32 over 55 ps listed

Insertion and skew at SS are within their limits (350 and 80 ps) before any
clock edit; in r17 the same lists read 87.9 ps of skew.

The clock ECO split 3 nets, sized up 7 drivers and routed its 25 nets to no
violation, without DRT-1231. Its own check after the reroute then stopped
the stage, the first time that check ran inside the recipe::

   Found 23 unannotated drivers.
   Error: eco_clock_check.tcl, 23 eco_clock_check: the timer does not see the extraction of every net

The 23 drivers are buffers that placement's repair put on the old scan
connections (``wire6575`` and the like). Once the chains were ordered again
at the tree, they drove nothing, had no wire and so no extraction. The tree
database of r22 holds 60 such buffers, counting the ones that fed only
others. ``flow/scan_order.tcl`` now removes every buffer left without a load
after it connects the chains. The clock-tree stage of 051d343 ran again on r22's
placement (r22b, 8 threads, 921 s) and logged::

   Scan: chains in clock order, neighbours on one leaf net 7123, on one unit gate 632, across unit gates 54, 60 buffers without a load removed
   [INFO RSZ-0032] Inserted 3742 hold buffers.

with 53,791 cells, setup +11.7 ps at SS, unit gate setup +22.7 ps and hold
+4.4 ps at FF, as before the fix. r22 stops at the clock ECO, so its hold
ECO, final stage and sign-off were not run. The check did its job: 1.1's database had no such driver, and the
figures above do not depend on these buffers.

Left open
---------

* The hold ECO, the final stage and sign-off of revision 1.2 are not run:
  r22 stopped at the clock ECO's check, and the fix changes the clock-tree
  stage, so the next build starts again from an empty folder. The standby
  ratio above is an estimate at the tree, and the routed figures are the
  stage's own, not sign-off's.
* The retry of a detailed route after DRT-1231 reroutes the whole design
  from its guides (see above); it has not been seen to finish.
* The valid flop's BUFx4 was picked by measurement once and stands in the
  hook by name. The lane report on the routed database is the check of the
  match; the flow does not measure it again.
* ``flow/eco.tcl``'s capture search was run on the tree database (68 flop
  inputs, 4 enable groups) but its insertion of delay cells was not, since
  the default edits do not include it.
* No bad input yet for the clock figures with a gate on a valid net (I2).

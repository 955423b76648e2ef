Standby power: unit gates at the root
=====================================

Release 1.0 (run r15) takes 27.9% of its full-load standard-cell power in
standby, against a limit of 15%. This record splits that figure by group,
sets a budget for the revision that moves the unit gates to the root of the
core_clk tree, and follows the clock trees built for it (runs r16 and r17).

Release 1.0 by group
--------------------

The release database was rebuilt from a clean checkout of fe5997a with
``make idle-power`` on 8 threads. Its ``6_final.odb`` has the release hash
(sha256 78e5ad887b258ae0) and sign-off's power check gave the release figures
again. ``scripts/power_breakdown.py`` over the two power tables:

.. code-block:: text

   Group                                          Cells        idle (mW)    workload (mW) share of idle (%)
   core_clk trunk above the unit gates               23            0.287            0.287             11.9
   core_clk branches to ungated flops                58            0.467            0.467             19.3
   core_clk padding buffers                          51            0.429            0.429             17.8
   unit and leaf gates on the ungated tree           46            0.035            0.088              1.4
   SRAM clock gates                                  20            0.017            0.057              0.7
   gated subtrees (leaf gates, buffers)             957            0.083            2.493              3.4
   ungated flops: tracker synchronizers              64            0.062            0.065              2.6
   ungated flops: hold rings                         80            0.113            0.114              4.7
   ungated flops: retrain scheduler                  39            0.042            0.042              1.7
   ungated flops (other units)                       58            0.061            0.068              2.5
   flops behind clock gates                        6908            0.049            1.861              2.0
   monitor lane clock trees                         106            0.158            0.238              6.5
   monitor lane flops                               700            0.147            0.197              6.1
   update clock tree                                 18            0.067            0.067              2.8
   update lane output flops                          80            0.040            0.041              1.7
   hold buffers                                    6658            0.144            0.436              5.9
   logic and data buffers                         41003            0.215            1.699              8.9
   standard cells                                 56869            2.416            8.649            100.0
   of which leakage of LVT / RVT / SLVT cells            0.027 / 0.004 / 0.142
   FIGURE power_ratio_pct 27.9

The trunk above the unit gates, the branches to the 241 free-running core_clk
flops and their padding take 1.18 mW in both windows, 49% of standby. About
1.32 mW must leave both windows to reach 15% from 2.416 against 8.649 mW.

Judging a clock tree before routing
-----------------------------------

Sign-off's power check cannot judge a clock-tree database: its extraction
stops with ``extraction found no routed net``. Its two simulation runs still
write the pin activity of the netlist, so ``make cts-power``
(``scripts/cts_power.sh``) takes that activity into an OpenSTA power report
at TT with placement parasitics and the platform's wire values, and groups it
like the routed tables. On the clock-tree database of release 1.0 it reads
28.5% (2.489 against 8.733 mW), against 27.9% routed, so it serves to compare
trees, not as the figure of record.

Budget
------

Estimates on clock-tree databases, same method, mW at TT. The trial is run
r17c, the last tree before the routed run; the last column is what 15% needs
with the trial's full load.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0, idle / full
     - 1.1 trial, idle / full
     - Needed for 15%, idle
   * - trunk above the unit gates, branches and padding
     - 1.249 / 1.249
     - 0.360 / 0.360
     - about 0.18 (smaller root buffers and standby leaves)
   * - unit, leaf and SRAM gates on the free clock
     - 0.059 / 0.155
     - 0.046 / 0.176
     - 0.046
   * - free-running core_clk flops
     - 0.277 / 0.289
     - 0.180 / 0.205
     - 0.180
   * - gated subtrees and gated flops
     - 0.133 / 4.411
     - 0.130 / 4.755
     - 0.130
   * - monitor lanes, trees and flops
     - 0.306 / 0.437
     - 0.218 / 0.314
     - 0.218 (the capture flops stay at their pins on their own clock)
   * - upd_clk tree and update lane output flops
     - 0.109 / 0.110
     - 0.096 / 0.097
     - 0.096 (falling-edge flops, no gate in the kit)
   * - hold buffers, logic and data buffers
     - 0.356 / 2.084
     - 0.364 / 2.169
     - 0.36
   * - standard cells
     - 2.489 / 8.733 (28.5%)
     - 1.394 / 8.075 (17.3%)
     - 1.21 (15%)

On paper the structure of 1.1 reaches about 17%. The last 0.18 mW would have
to come from the always-on part that is left: the nine root buffers and the
standby branch (0.36 mW), and the SLVT leakage of the gated subtrees (about
0.1 mW). The monitor lanes, the update lane registers and the logic that runs
in standby (synchronizers, the shared cycle count, one monitor beat in 64)
cannot come down without changing what the block does in standby.

Trees
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Result
   * - r16, 1.0 netlist
     - Unit and SRAM gates placed at the pin on the pin's own net, together
       with every free-running register
     - The builder balanced one tree over all 306 sinks, so the root gates sat
       three buffer levels down (about 150 ps), the latest register reached
       344.5 ps and the balancing took 608 buffers. Stopped before routing.
   * - r17a
     - 1.1 netlist, standby branch on a buffer of its own
     - The builder moved every gate to the centre of its sinks; the four root
       buffers then drove gates across the die (80 to 112 ps). Stopped.
   * - r17b
     - Gates moved back to their places after the tree, eight root buffers,
       chains on long gated nets
     - 18.0% (1.412 against 7.832 mW, estimate). Skew 118.3 ps in the clock
       figures: registers hung on a net beside later leaf gates were never
       padded, and balancing had used the builder's M5 wire value, which read
       the long branches 40 to 60 ps faster than global routing did.
   * - r17c
     - Own buffers for such registers, platform wire values, no padding above
       a root gate
     - 17.3% (1.394 against 8.075 mW, estimate); skew 68.7 ps, insertion
       346.0 ps, setup +2.5 ps at SS, hold +1.0 ps at FF (placement).
       Global routing then failed after hold repair (GRT-0116): 360 of the
       853 balancing buffers stood at the gates, within 28 x 17 um.
   * - r17
     - Balancing buffers at the centre of the loads they take over (892)
     - 17.4% (estimate, ``make cts-power``); skew 77.7 ps, insertion 347.0
       ps (placement); setup +9.5 ps at SS, hold +4.6 ps at FF; global
       routing without overflow, setup +12.6 ps at SS. Routed, see below.

Run r17, routed
---------------

Run r17 is ``make final`` at ca8f741 on 8 threads: detailed routing took
5,001 s and ended with 0 violations, the ECO put 53 delay cells at SRAM and
register inputs short of hold (0 left under its margin), and the GDS time
stamps were fixed. Sign-off's power check over the two windows
(``make idle-power``) and ``make power-breakdown``:

.. code-block:: text

   Group                                          Cells        idle (mW)    workload (mW) share of idle (%)
   core_clk trunk above the unit gates               27            0.187            0.187             13.3
   core_clk branches to ungated flops                47            0.170            0.170             12.1
   unit and leaf gates on the ungated tree           46            0.031            0.088              2.2
   SRAM clock gates                                 218            0.016            0.117              1.2
   gated subtrees (leaf gates, buffers)            1446            0.080            2.813              5.7
   ungated flops (all units)                        170            0.177            0.198             12.6
   flops behind clock gates                        6916            0.049            1.868              3.5
   monitor lane clock trees                          64            0.073            0.119              5.2
   monitor lane flops                               700            0.146            0.195             10.3
   update clock tree                                 15            0.054            0.054              3.8
   update lane output flops                          80            0.040            0.041              2.9
   hold buffers                                    7861            0.166            0.470             11.7
   logic and data buffers                         40864            0.219            1.822             15.6
   standard cells                                 58454            1.410            8.142            100.0
   FIGURE idle_ratio_pct 17.3

.. list-table:: Standby power, routed, sign-off's power check at TT
   :header-rows: 1

   * - Figure
     - r15, release 1.0
     - r17, revision 1.1
   * - standby (mW)
     - 2.416
     - 1.410
   * - full load (mW)
     - 8.649
     - 8.142
   * - ratio (target at most 15%)
     - 27.9%
     - 17.3%
   * - trunk, branches and padding above the gates (mW)
     - 1.183
     - 0.357

The clock-tree estimate (17.4%) came within 0.1 point of the routed figure.
The rest of the standby power is what runs in standby by design: the root
and standby branch, the monitor lanes, the synchronizers and other free
flops, and the logic and hold buffers on their paths. 15% needs another
0.19 mW out of both windows, about half of the root and standby branch.

Own figures of the routed database (r17):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r17
     - r15
   * - setup at SS, hold at SS and FF (stage figures, flow extraction)
     - >= 0
     - +32.7; +16.5, +7.8 ps
     - sign-off +49.9; +23.2, +7.4 ps
   * - root gate clock-gating setup at SS
     - >= 0
     - +32.7 ps
     - +307.3 ps (unit gates)
   * - core_clk insertion and skew at SS (``make clock-figures``)
     - 350, 80 ps
     - 337.4 ps, **87.9 ps (miss)**
     - 316.4, 42.0 ps
   * - upd_clk insertion to its pins
     - 420 ps
     - 332.5 to 338.6 ps
     - 370.4 to 371.6 ps
   * - capture skew, pin skew
     - 60, 80 ps
     - 3.7 to 14.3 ps, 7.8 to 14.4 ps
     - 5.0 to 14.6, 9.0 to 14.8 ps
   * - scan shift, four-state, two-state
     - 21/21, 0, 0
     - 21/21, 0, 0 of 8
     - same
   * - gated flops, SLVT share (final netlist)
     - >= 90%, <= 32%
     - 95.14%, 11.86%
     - 94.29%, 13.25%
   * - cells, utilization
     -
     - 58,454, 56.0%
     - 56,869, 55.7%

The skew miss comes from five registers. Sign-off's extraction puts the
four ring_open enable flops at the root at 249 to 253 ps and one age_bound
register of ring 5, behind a balancing buffer, at 337 ps; the other 7,080
registers lie between 282 and 331 ps. The balancing after the tree read the
wires with the platform's values, under which the root's standby sub-branch
looked late enough; routed, the long gated branches are faster than that
reading and the root flops fall behind by about 30 ps. One delay buffer on
the root flops' branch and the removal of the one late buffer would close it,
as an ECO edit on the routed database; that round, and a whole sign-off of
1.1, did not fit in this work.

Sign-off's whole run with ``--record`` on this database (``build/signoff/r17``)
failed ``clocks`` on clock slew: 141.5 ps against 60 ps at TT on 13 of 7,866
clock pins. The worst is a leaf of the builder's tree below tracker 0's
notice gate, one BUFx12 driving flops of the drop counter 105 um apart. With
the gate at the root, the builder clustered that gate's sinks over a wider
area than in 1.0, where the gate stood beside them. Every other check passed:

.. code-block:: text

   FAIL  clocks       38 of 40 items passed
           fail slew/func/TT: 141.48 ps (at most 60), g_sub[0].u_tracker.drop_count[1]$_SDFFE_PP0P_/CLK; 13 of 7866 pins over
   SIGNOFF FAIL mrc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures of r17 against r15: setup +32.7 against +49.9 ps at SS,
hold +7.8 against +7.4 ps, IR drop 1.331% (9.3 mV) against 1.375%, power
32.61 against 33.11 mW, signal wire length 350,199 against 290,607 um (the
gated nets now run from the root to their units). The ``--record`` run wrote
these figures to ``runs/signoff.csv``; release 1.0's are in that file at
90e4b65.

Afterwards
----------

The skew and clock slew misses were mended by a clock ECO on r17's routed
database (run r18, record ``r18_clock_eco``), whose database became release
1.1 at 17.4% (1.418 against 8.160 mW).

Not done
--------

* The root and standby branch were not taken further down (smaller root
  buffers, standby leaves), nor the SLVT leakage of the gated subtrees.

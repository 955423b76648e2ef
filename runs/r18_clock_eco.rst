Run r18: clock ECO on the routed revision 1.1
=============================================

Run r17 (revision 1.1, unit gates at the root, record ``r16_standby``) routed
clean but missed two clock figures: sign-off's clock slew at TT (141.5 ps on
13 register clock pins against 60 ps) and the specification's core_clk skew
at SS (87.9 ps against 80 ps, ``make clock-figures``). Run r18 adds a scripted
stage between detailed routing and the hold ECO, ``make eco-clock``
(``flow/eco_clock.tcl``), and rebuilds from r17's routed database. The
stages before it are unchanged, so their databases are r17's.

Causes, read from the extracted routed wires
--------------------------------------------

``flow/eco_clock_list.tcl`` times the router's database on its extraction,
one corner a session: every register clock pin's slew at TT, and every
core_clk register's arrival at SS. Its figures equal sign-off's on r17
(141.48 ps at ``g_sub[0].u_tracker.drop_count[1]``, skew 87.8 ps). The pins
over 55 ps at TT sit on four kinds of net:

* two builder leaves whose loads lie across the die: the standby leaf that
  reaches the four ring-open flops at the root and the three port-open flops
  at their ports (up to 130 um apart, 138.5 ps), and tracker 0's notice leaf,
  one BUFx12 on three drop-count flops at x = 7 to 10 um and three drop-step
  flops at x = 108 to 113 um (141.5 ps);
* the clock pads of the three trim tables' SRAM clock pins, BUFx2 on the
  SRAM's 25 fF (88 to 94 ps);
* the read clock chains of three hold rings' register files, BUFx6f (55 to
  65 ps);
* six gated leaves of 32 to 33 registers on an ICGx5 (56 to 68 ps), and one
  notice leaf whose BUFx12 stands 25 um from its seven loads (58.8 ps).

The skew came from the four ring-open flops at the root, 249 to 253 ps,
about 30 ps ahead of every other register (282 to 337 ps).

The edits
---------

Each edit is judged by what it changes in the placement estimate at SS,
added to the extracted figure (a slew scaled by the estimate's ratio, an
arrival moved by its difference); the log is
``build/flow/logs/asap7/mrc/base/5_3_eco_clock.log``.

* Nets whose loads span more than 80 um are split by location: each group of
  loads within 15 um of one another, more than 20 um from the driver, gets a
  buffer at its centre. Below a buffer driver the group's buffer may instead
  be fed from the net above, taking the driver's place on its path; of the
  two, the one with the earlier latest register is kept. Two trials set
  these rules: fed from the driver, tracker 0's drop-count group came 31 ps
  later (350.8 ps, past the latest register); fed from above, three groups
  on the standby branch's upper net put that whole net 33 ps later. A trial
  with a 40 um span also split a gated leaf of 33 registers and put 9 of
  them 13 ps past the latest register.
* Every other listed net gets a bigger driver, step by step, until its
  pins are predicted under 50 ps at TT.
* Registers more than 70 ps ahead of the latest one get BUFx2 on their clock
  pin, one chain for the early loads of a net, until predicted within 70 ps.

On r17's routed database the stage split the two wide leaves (three port
groups fed from the standby leaf, tracker 0's drop-count group from the
notice gate's net and its drop-step group from the leaf), sized up twelve
drivers (the trim table pads BUFx2 to BUFx6f, the read clock chains BUFx6f
to BUFx12f, five leaf gates ICGx5 to ICGx6p67DC or ICGx8DC, one leaf buffer
BUFx12 to BUFx24) and put one BUFx2 ahead of the four ring-open flops, 42
nets rerouted with 0 violations. The hold ECO that follows then put 76 delay
cells at inputs short of hold (r17: 53).

The stage was run a second time, after its procedures were factored, in a
copy of the flow folder: ``5_3_clock.odb`` (sha256 d5f04b58a5430f28) and the
hold ECO's ``5_4_eco.odb`` (d8f90a45f9df18fa) came out bit for bit the same.

Results
-------

.. list-table:: Routed, r17 against r18 (the same placement and tree)
   :header-rows: 1

   * - Figure
     - Limit
     - r17
     - r18
   * - core_clk skew at SS (``make clock-figures``)
     - 80 ps
     - 87.9 ps (miss)
     - 61.3 ps (276.3 to 337.6 ps)
   * - core_clk insertion at SS
     - 350 ps
     - 337.4 ps
     - 337.6 ps
   * - worst register clock slew at TT (flops; sign-off)
     - 60 ps
     - 141.5 ps, 13 pins over
     - 55.1 ps, 0 over (project's extraction); sign-off's clocks check passes
   * - setup at SS, hold at FF (sign-off)
     - >= 0
     - +32.7, +7.8 ps
     - +31.3, +8.1 ps
   * - cells, cell area (sign-off)
     -
     - 58,454, 7,594 um2
     - 58,483, 7,599 um2
   * - signal wire (sign-off)
     -
     - 350,199 um
     - 350,050 um
   * - power at TT, workload (sign-off)
     -
     - 32.61 mW
     - 32.63 mW

The SRAM clock pin of trim table 3 reads 60.3 ps at TT in the project's
extraction after the edit, against the 40.7 ps predicted; the other two trim
tables' pins dropped under 50 ps. Sign-off holds register clock pins to its
60 ps: in r17 its count of 13 pins over left out the three SRAM clock pins at
88 to 94 ps. The cause of the miss on trim table 3 was not looked into.

Standby power and root gates
----------------------------

``make idle-power`` (sign-off's power check over the bench's ``idle`` and
``workload`` windows, TT) on r18: 1.418 against 8.160 mW, 17.4% (r17: 1.410
against 8.142 mW, 17.3%; release 1.0: 27.9%). The ECO's four buffers on the
standby branch and the larger drivers add 8 uW in standby.
``make power-breakdown``:

.. code-block:: text

   Group                                          Cells        idle (mW)    workload (mW) share of idle (%)
   core_clk trunk above the unit gates               27            0.188            0.188             13.3
   core_clk branches to ungated flops                51            0.177            0.177             12.5
   core_clk padding buffers                           0            0.000            0.000              0.0
   unit and leaf gates on the ungated tree           46            0.031            0.088              2.2
   SRAM clock gates                                 218            0.017            0.120              1.2
   gated subtrees (leaf gates, buffers)            1448            0.080            2.820              5.7
   ungated flops: tracker synchronizers              64            0.062            0.065              4.4
   ungated flops: drift trackers                     20            0.020            0.027              1.4
   ungated flops: hold rings                          8            0.008            0.013              0.6
   ungated flops: retrain scheduler                  39            0.043            0.043              3.1
   ungated flops: retrain sequencers                 10            0.010            0.010              0.7
   ungated flops: release ports                       4            0.004            0.007              0.3
   ungated flops: intake                              7            0.007            0.011              0.5
   ungated flops: update lanes, core side             4            0.004            0.004              0.3
   ungated flops: clock divider                       2            0.004            0.004              0.3
   ungated flops: core reset                          3            0.003            0.003              0.2
   ungated flops: other                               9            0.011            0.011              0.8
   flops behind clock gates                        6916            0.049            1.867              3.5
   monitor lane clock trees                          64            0.073            0.119              5.1
   monitor lane flops                               700            0.146            0.195             10.3
   update clock tree                                 15            0.054            0.054              3.8
   update lane output flops                          80            0.040            0.041              2.8
   hold buffers                                    7861            0.166            0.470             11.7
   logic and data buffers                         40887            0.219            1.822             15.5
   standard cells                                 58483            1.418            8.160            100.0
   of which leakage of LVT cells                                   0.028            0.027              2.0
   of which leakage of RVT cells                                   0.005            0.004              0.3
   of which leakage of SLVT cells                                  0.131            0.115              9.2
   SRAM macros, pin power (not in the ratio)         12            0.137            6.919                 
   SRAM macros, leakage (not in the ratio)           12            1.547            1.547                 
   power_breakdown: idle: branches and padding of the ungated core_clk tree 1.04 uW per ungated core_clk flop (170)
   power_breakdown: workload: branches and padding of the ungated core_clk tree 1.04 uW per ungated core_clk flop (170)
   FIGURE power_ratio_pct 17.4

``make root-gates ROOT_STAGE=6_final ROOT_SPEF_DIR=build/signoff/r18/parasitics``
(``runs/r18_root_gates_6_final.txt``): worst clock-gating setup +31.3 ps at
SS in ``func`` (ring 6's gate; r17 +32.7 ps),
worst hold +156.1 ps at FF (r17 +155.7 ps). The ring gates of rings 5 to 7
lost 1.4 to 1.5 ps of setup; sign-off's worst path, to ring 6's gate,
starts at the core reset's register, not at a ring-open flop.

Hand-off
--------

``make handoff HANDOFF_RUN_NAME=r18`` wrote the views of this database
(``build/handoff/MANIFEST.txt``, excerpt):

.. code-block:: text

   Run         r18
   Database    6_final.odb (sha256 d8f90a45f9df18fa)
   GDS         6_final.gds (sha256 2931fba452a7bb1c)
   mrc.lef                abstract, LEF        919a229d9048f82f
   mrc.v                  netlist, Verilog     71ac9e97aea67d87

``make handoff-check``: all six models agree with the block, 1,063 values in
``func`` and 1,076 in ``shift``, worst 1.6 ps (``hdr_ready``, SS).
``make handoff-lanes`` and ``make lane-report`` rewrote
``doc/phy_lane_timing.txt`` and ``doc/lane_timing.txt``; every lane meets its
window at every corner in both modes. The own scripts on the final database
(four-state 0, two-state 0 of 8, gated flops 95.14%, SLVT share 11.87%, scan
shift 21 of 21) and their bad inputs passed.

Sign-off
--------

A whole ``signoff run signoff/mrc.toml --record`` on r18's database
(``build/signoff/r18``) passed every check except ``clocks``, which failed
only because the two pending rows for clock slew had nothing left under
them:

.. code-block:: text

   FAIL  clocks       40 of 42 items passed, 502 s
           fail pending/slew/func/TT: nothing fails under the pending row mrc:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row mrc:clocks:slew/shift/TT: remove the row
   SIGNOFF FAIL mrc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows were removed (493edf7), and the record's figures are in
``runs/signoff.csv`` (f27ad7e). After the IR feed points were regenerated
from this database (2e9559b), a second whole run with ``--record``
(``build/signoff/r18b``) ended

.. code-block:: text

   SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same recorded figures and an IR drop of 1.331% on VSS (9.32 mV)
and 1.326% on VDD.

On the same tree, ``signoff run signoff/mrc.toml --release``
(``build/signoff/r18_release2``) ended

.. code-block:: text

   SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the database of r18 became release 1.1 (commit 2e9559b).

Afterwards: trim table 3
------------------------

The clock pin of trim table 3 (``g_sub[3].u_tracker.u_trim_table.u_macro/clk``,
25 fF at TT) read 60.3 ps of slew at TT after the ECO, against 40.7 ps
predicted. Its driver ``clkpad_498057`` stands about 21 um south of the pin
and was only upsized, from BUFx2 to BUFx6f. The ECO scaled the extracted
87.6 ps by the ratio of its placement estimates at SS (59.9 against 129.0 ps),
which see almost no slew along the wire and so scale the wire's own RC as
well. With BUFx6f swapped in on r17's wire the pin reads 45.9 ps, so the
ratio method missed by 5.2 ps. The other 14.4 ps came with the reroute: the
wider pad was legalized 0.81 um away, and the router took the vertical run on
M3 with five jogs in place of M5 (1,007 against 668 ohm, 24.2 against
22.6 um). Sign-off's extraction of r18 has the same wire. Trim tables 1 and 2
were rerouted on M5 and read 49.5 and 41.1 ps (43.9 and 43.2 predicted). Why
the clock layer range of M4 to M7 did not keep this net off M3 was not looked
into.

Since then the stage checks itself. After the reroute,
``flow/eco_clock_check.tcl`` extracts the new wires, times them at TT and
lists every register and SRAM clock pin over 60 ps with the ECO's prediction
(``predicted.txt`` from ``flow/eco_clock.tcl``). It fails the stage on a
register pin over 60 ps, and on an extraction that misses a net. On r18's
database it reads

.. code-block:: text

   eco_clock_check: typical: 7866 register clock pins, worst 55.1 ps (u_intake.decode_data[7]$_DFFE_PP_/CLK), 0 over 60 ps
   eco_clock_check: typical: 12 SRAM clock pins, worst 60.3 ps (g_sub[3].u_tracker.u_trim_table.u_macro/clk), 1 over 60 ps
   eco_clock_check: 78 predicted pins, extracted at most +19.6 ps from the prediction (g_sub[3].u_tracker.u_trim_table.u_macro/clk)

with the predictions rebuilt from r18's stage log, and on r17's routed
database it fails with 13 register pins over 60 ps (141.5 ps worst). The
whole ``make eco-clock`` recipe with the check has not run yet; a prediction
from the extracted wire, and SRAM clock pads moved to their pins, are not
done.

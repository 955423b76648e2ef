Clock slew and hold at their causes: cloned leaf gates and the hold ECO
========================================================================

Run r07 left two sign-off misses, both traced to the leaf gates that the
clock repair hook lets drive their registers directly: clock slew of up to
111.3 ps at TT on 598 register clock pins (limit 60 ps), and hold at FF on 35
ring scan inputs (-18.1 ps). This record covers run r14 (the tree and route
from commit b01d767, with the scan-input ECO) and run r15 (r14's routed
database through the ECO of commit 90e4b65, which also takes data inputs).
The RTL is that of 6bb0b16, the flow runs on 8 threads.

Cause
-----

The slew at each leaf gate of r07, read from sign-off's TT parasitics with one
corner loaded (the figures are the worst register clock pin of each gate):

.. code-block:: text

   _89754_         ICGx8DC_ASAP7_75t_SL   64 registers  111.3 ps  spread  9.7 x 15.4 um
   clkpad_344862   BUFx6f_ASAP7_75t_SL    66 registers   78.4 ps  spread  4.5 x 10.0 um
   clkpad_354863   BUFx6f_ASAP7_75t_SL    66 registers   78.3 ps  spread  3.9 x 13.0 um
   _89823_         ICGx8DC_ASAP7_75t_SL   64 registers   74.0 ps  spread  8.2 x 15.4 um
   ...
   _89947_         ICGx5_ASAP7_75t_SL     38 registers   45.7 ps  spread 11.0 x  8.1 um

Every pin over the limit hangs on a gate of 64 ring registers (a stage of 64
bits) or on an early-branch padding buffer (BUFx6f) that had taken over such
a gate's 64 to 66 loads. Gates of 38 registers and fewer stayed under 46 ps.
The worst hold path of r07 (FF) launches from one such gate and captures on
``_89754_``, whose pin sees 106 ps of slew and 34.7 ps of wire: the slow net
puts the capture edge late.

Changes
-------

*Clock tree* (``flow/clock_tree_repair.tcl``):

* a leaf gate with more than 40 registers is cloned: each copy takes the same
  clock, enable and test enable and drives at most 36 registers, split along
  the longer side of their spread and placed at their centre (30 gates, 30
  copies, ICGx5 each);
* early-branch padding buffers are sized to their loads, BUFx12 above 24;
* the nets that reach registers lose the tree's non-default rule (371 nets),
  since the detailed router of r07 spent most of its 2 h 9 min on their
  double spacing at the register pins.

*ECO* (``flow/eco.tcl``, ``flow/eco_hold_list.tcl``): inputs short of hold on
the extracted routed wires get delay cells. The list is made one corner and
mode a session, because with both corners loaded the fast corner's hold on
r07's routed database read +10.0 ps where sign-off read -18.1 ps; one corner
a session reproduced -18.1 ps exactly. OpenSTA passes no edge through a clock
gate whose test enable is held at 1, so the ECO session leaves ``scan_en``
free. In r14 the edit took scan inputs only; in r15 it takes data inputs too,
where their setup at SS exceeds 150 ps.

A trial on r07's routed database (120 scan inputs, one HB3xp67 to BUFx2
each) routed with 0 violations, and the list read afterwards had no scan
input fed from a register under 0 ps at FF.

After the tree and at global route
----------------------------------

.. list-table:: ``make stage-figures`` (placement and global-route parasitics, one corner a session)
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS, FF (ps)
     - Unit gate clock-gating setup (ps)
     - Cells
   * - r07, clock tree
     - +9.8
     - +10.4, -13.3
     - +308.6
     - 56,623
   * - r14, clock tree
     - -7.2
     - +14.8, -13.4
     - +308.6
     - 56,532
   * - r14, global route
     - +22.5
     - +22.3, +3.1
     - +267.5
     - 56,818 (overflow 0)

At the tree, ``make clock-figures`` with placement parasitics read core_clk
skew 50.6 ps and insertion 354.8 ps (r07 at this stage: 49.9 and 353.0), and
the worst estimated clock slew at a leaf gate was 29.9 ps at TT (a gate of 38 registers; the clones read 26 ps).

Routing and the ECO
-------------------

Detailed routing took 52 min on 8 threads (r07: 2 h 9 min). Its passes left
19,011, 2,170, 1,245, 48, 6, 6 and 0 violations. Routed, the flow's SPEF gave
setup +45.4 ps at SS and hold -3.9 ps at FF.

r14's ECO listed 28 scan inputs under 8 ps at FF and none at SS, gave each a
delay cell and routed them with 0 violations (875 s, hold lists included).

Whole sign-off of r14
---------------------

``signoff run signoff/mrc.toml --record -j 10 --out build/signoff/r14`` on
r14's final database ended:

.. code-block:: text

   SIGNOFF FAIL mrc (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed only because its pending slew row had nothing left under
it: clock slew now reads 54.3 ps at TT with 0 of 7,929 pins over. Hold, open
under the r07 row, was down to one endpoint:

.. code-block:: text

   fail hold/func/FF: -0.000811 ns (at least 0), g_sub[3].u_tracker.seq_rdata[46]$_DFFE_PP_/QN
        to g_sub[3].u_tracker.u_trim_table.u_macro/wd_in[46]; 1 of 17201 endpoints miss

an SRAM write-data input that the scan-input edit had listed (-0.7 ps in the
ECO's own FF session) and left. Other figures of this run: setup +49.2 ps at
SS (func), hold +23.2 ps SS and +15.2 ps TT, IR drop 1.375% (9.6 mV), power
33.11 mW, rtl 8,071 of 8,075 registers proved with 0 differences in the
random runs, 26 checks passed. ``scripts/idle_power.sh`` on this database:
idle 2.415 mW, full load 8.645 mW, 27.9%.

Run r15: the ECO with data inputs
---------------------------------

The ECO of commit 90e4b65 also lists data inputs whose worst hold path starts
at a register, and gives them delay cells where their functional setup at SS
exceeds 150 ps. On r14's routed database (``make final``, the stages up to
routing unchanged) its lists held 51 inputs under 8 ps at FF and none at SS:

.. code-block:: text

   eco_hold_list: fast func: worst hold -3.9 ps, 51 inputs under 8 ps listed, 47 fed from ports left
   eco_hold_list: fast shift: worst hold 10.0 ps, 0 inputs under 8 ps listed, 0 fed from ports left
   eco_hold_list: slow func: worst hold 12.4 ps, 0 inputs under 8 ps listed, 0 fed from ports left
   eco_hold_list: slow shift: worst hold 29.9 ps, 0 inputs under 8 ps listed, 0 fed from ports left
   ECO: hold at g_sub[3].u_tracker.u_trim_table.u_macro/wd_in[46] (data): -0.7 ps at FF and 10.0 ps at SS extracted,
        HB1xp67_ASAP7_75t_R added 17.5 and 38.0 ps in the estimate
   ECO: 51 delay cells at 51 inputs, 0 still under the margin

The 23 data inputs had at least 520 ps of setup at SS. The 47 inputs fed
from ports (the intake's input registers among them) were left: their hold
is the port budget's, and sign-off passes them. The ECO routed with 0
violations in 21 min (hold lists included); the flow's SPEF then read setup
+45.2 ps at SS and hold +3.0 ps at FF.

Whole sign-off of r15
---------------------

With the three pending rows that had nothing left under them removed,
``signoff run signoff/mrc.toml --record -j 6 --out build/signoff/r15`` and
``signoff run signoff/mrc.toml --release -j 6 --out build/signoff/r15_release``
on r15's final database, run side by side, ended:

.. code-block:: text

   SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: r15, sign-off (extracted, 5% OCV) unless marked
   :header-rows: 1

   * - Figure
     - r07
     - r15
   * - Setup WNS, func, SS
     - +68.3 ps
     - +49.9 ps
   * - Hold WNS, func and shift, SS, TT, FF
     - +5.7, -9.2, -18.1 ps
     - +23.2, +15.2, +7.4 ps
   * - Clock slew at register pins, TT (limit 60 ps)
     - 111.3 ps, 598 pins over
     - 54.3 ps, 0 over
   * - IR drop, worst rail
     - 1.37%
     - 1.375% (9.6 mV)
   * - Power over the workload, TT
     - 33.08 mW
     - 33.11 mW
   * - Cells placed, utilization
     - 57,000, 55.2%
     - 56,869, 55.7%
   * - core_clk insertion, skew at SS (``make clock-figures``, extraction read back)
     - 324.3, 54.7 ps
     - 316.4, 42.0 ps
   * - upd_clk insertion to the pins at SS
     - 389 to 392 ps
     - 370.4 to 371.6 ps
   * - Capture skew, pin skew
     - 4.5 to 17.0, 8.3 to 18.9 ps
     - 5.0 to 14.6, 9.0 to 14.8 ps
   * - Unit gate clock-gating setup at SS (stage figures)
     - +309.9 ps
     - +307.3 ps
   * - Idle ratio (``scripts/idle_power.sh``, TT)
     - 28.0%
     - 27.9% (2.416 against 8.649 mW)

On r14's database, before this ECO, the clock figures read 316.3 and 41.9 ps.
The worst hold path at FF is now inside lane 2, from a
capture flop to the gated FIFO (+7.4 ps). rtl proved 8,071 of 8,075
registers' next states, with 0 differences in the random runs.

Own scripts on r15: scan shift 21 of 21 chains, 94.29% of flops behind
gates, 13.25% SLVT, no output unknown after reset (four-state), no output
difference in 8 two-state runs from random starts. The hand-off views were
written from this database (``make handoff HANDOFF_RUN_NAME=r15``): all six
models agree with the block (1,063 values in func and 1,076 in shift, worst
difference 2.1 ps), and the flat run with the PHY views and the lane report
are in ``doc/phy_lane_timing.txt`` and ``doc/lane_timing.txt``.

Left open
---------

The idle ratio, 27.9% against 15%, after three attempts (r06, the downsized
r06 tree, r07); the cloned gates changed it by 0.1 point.

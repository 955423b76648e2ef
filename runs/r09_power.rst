Idle and full-load power by one method
======================================

This run measured standby and full-load power of the routed database of run
r06 (``6_final.odb`` of commit c128150, the database of the whole sign-off
s2) with sign-off's own power check, over the bench's ``idle`` and
``workload`` windows, at the typical corner. It then split both figures into
groups by clock position and unit, and prepared an RTL change for the
registers that need not toggle in standby.

One sign-off configuration serves both runs, ``signoff/mrc_power.toml``,
with the run as a variable:

.. code-block:: text

   signoff run signoff/mrc_power.toml -D run=idle --only power -j 2 --out build/power/idle
   signoff run signoff/mrc_power.toml -D run=workload --only power -j 2 --out build/power/workload

``make idle-power`` (``scripts/idle_power.sh``) runs both and judges the
ratio from the two reports, and ``make power-breakdown`` groups their
per-instance tables (``scripts/power_breakdown.py``). The figures below come
from ``scripts/idle_power.sh --results DIR -j 2`` with DIR a copy of the r06
results folder, whose ``6_final.odb`` and ``1_2_yosys.v`` have the hashes
that s2 recorded.

Each run is cut to the window that its bench prints. The idle window holds
12,480 cycles from 879.375 ns and the workload window 20,000 cycles from
1,739.375 ns. The clocks run at the SDC's periods, the activity comes from
sign-off's simulation of the final netlist with every pin annotated, and the
parasitics are sign-off's own extraction. ``signoff/mrc.toml`` cannot be
included for this, because an included file may not change another's
``[power]`` window, so the new file repeats its design, macro, mode and scan
entries.

Reconciling the full-load figure
--------------------------------

The 34.45 mW that sign-off gave for the workload contain 24.46 mW of
macros. Of these, 16 mW are the fixed estimates of
``signoff/mrc.limits.toml`` (1.5 mW for each of the eight ring register
files, 1.0 mW for each of the four trim tables), which the check adds to the
macros' own Liberty power of 8.46 mW. Subtracting the 16 mW alone leaves
18.5 mW, which is not a standard-cell figure. Standard cells take 9.99 mW,
and the earlier gate-level script agreed with that within 0.3%:

.. list-table:: Workload, TT, mW
   :header-rows: 1

   * - Part
     - s2, whole sign-off
     - r06, earlier idle script
     - r09, power check
   * - macro estimates of the limits file
     - 16.000
     - not counted
     - 16.000
   * - SRAM macros by Liberty
     - 8.462
     - 8.434
     - 8.462
   * - clock
     - 5.350
     - 5.350
     - 5.350
   * - sequential
     - 2.507
     - 2.506
     - 2.507
   * - combinational
     - 2.131
     - 2.100
     - 2.131
   * - standard cells
     - 9.988
     - 9.956
     - 9.988
   * - total
     - 34.450
     -
     - 34.450

Window, clock period and corner were the same in both methods. The earlier
script read the flow's SPEF and its own Verilator SAIF, and its difference
is all in combinational power, where its SAIF gave no activity to cells fed
only from SRAM read data. That script (gate-level SAIF and an OpenSTA
report) has been replaced by the power check, so that idle and full load
come from one method.

Result
------

.. code-block:: text

   idle_power: idle          879.375   16479.400    1.943       0.664          0.311    2.918   17.684
   idle_power: workload     1739.380   26739.400    5.350       2.507          2.131    9.988   24.462
   FAIL idle_power_ratio 29.2% of full load (target at most 15%)

.. list-table:: Standard-cell power, TT, routed r06 database
   :header-rows: 1

   * - Figure
     - r06, earlier script
     - r09, power check
   * - idle (mW)
     - 2.916
     - 2.918
   * - full load (mW)
     - 9.956
     - 9.988
   * - ratio (target at most 15%)
     - 29.3%
     - 29.2%

Breakdown
---------

``scripts/power_breakdown.py`` traces every clock cell and flop of the final
netlist from the clock ports and groups the instances of sign-off's
``power/instances.tsv``. The tree above the unit gates is split into its
trunk (buffers with a clock gate or an SRAM pin below them), the branches
that reach only ungated flops, and the padding buffers (``delaybuf_*``) that
the tree builder put there. The pin load of a flop's clock input is counted
in the buffer that drives it, so the flop groups hold the flops' own power
only.

.. list-table:: Standard-cell power by group, TT, r06 database (``make power-breakdown``)
   :header-rows: 1

   * - Group
     - Cells
     - Idle (mW)
     - Workload (mW)
     - Share of idle
   * - core_clk trunk above the unit gates
     - 21
     - 0.263
     - 0.263
     - 9.0%
   * - core_clk branches to ungated flops
     - 122
     - 0.711
     - 0.711
     - 24.4%
   * - core_clk padding buffers
     - 54
     - 0.450
     - 0.450
     - 15.4%
   * - unit and leaf gates on the ungated tree
     - 41
     - 0.033
     - 0.075
     - 1.1%
   * - SRAM clock gates
     - 20
     - 0.018
     - 0.058
     - 0.6%
   * - gated subtrees (leaf gates, buffers)
     - 2,633
     - 0.160
     - 3.378
     - 5.5%
   * - ungated flops, tracker synchronizers
     - 64
     - 0.062
     - 0.065
     - 2.1%
   * - ungated flops, drift trackers (with their reset synchronizers)
     - 164
     - 0.165
     - 0.172
     - 5.7%
   * - ungated flops, hold rings
     - 80
     - 0.113
     - 0.114
     - 3.9%
   * - ungated flops, retrain scheduler
     - 46
     - 0.049
     - 0.049
     - 1.7%
   * - ungated flops, sequencers, ports, intake, update lanes, divider, core reset
     - 38
     - 0.040
     - 0.042
     - 1.4%
   * - flops behind clock gates
     - 6,776
     - 0.045
     - 1.825
     - 1.5%
   * - monitor lane clock trees
     - 257
     - 0.234
     - 0.341
     - 8.0%
   * - monitor lane flops
     - 700
     - 0.150
     - 0.199
     - 5.1%
   * - update clock tree
     - 26
     - 0.075
     - 0.075
     - 2.6%
   * - update lane output flops
     - 80
     - 0.040
     - 0.041
     - 1.4%
   * - hold buffers
     - 7,676
     - 0.114
     - 0.422
     - 3.9%
   * - logic and data buffers
     - 40,697
     - 0.195
     - 1.708
     - 6.7%
   * - standard cells
     - 59,495
     - 2.918
     - 9.988
     - 100%
   * - of which leakage, LVT / RVT / SLVT cells
     -
     - 0.027 / 0.005 / 0.217
     - 0.026 / 0.004 / 0.197
     - 0.9% / 0.2% / 7.4%
   * - SRAM macros, pin power and leakage (not in the ratio)
     - 12
     - 0.137 and 1.547
     - 6.915 and 1.547
     -

The tree above the unit gates takes 1.42 mW in both runs, half of the idle
power, and 1.16 mW of it are the branches and padding that exist only for
the 392 ungated core_clk flops, 2.96 uW for each such flop. The builder pads
these branches to the latency of the gated registers, which sit behind a
unit gate and a leaf gate. The flops themselves add another 0.43 mW. SLVT
leakage (mostly the 2,019 BUFx12 tree buffers) is 0.22 mW, and the monitor
lanes, whose clocks run in standby, 0.38 mW.

Gating for idle
---------------

Three groups of the ungated core_clk flops change only when the block is
busy, and a patch of the RTL moves them behind gates:

* Each ring's 9-bit cycle counter (72 flops) runs behind the ring gate. That
  gate is open in every cycle in which the ring holds an entry, so the
  counter stops only with an empty ring, where every epoch counter is zero,
  and the age bound holds from whatever epoch and phase it kept.
* Each tracker's discard windows, drift flags, discard count and drop
  counter (36 flops, 144 in all) get a notice gate that opens on the flops
  of the events that change them: a sequencer pulse (``count_clear``,
  discard start or end), a fetched beat, a drift check, the reset, or a
  drop count whose synchronized value differs from the last one seen.
* The scheduler's 10-bit interval prescaler keeps two low bits and a flag on
  the free clock, and its upper eight bits step behind a gate that the flag
  opens once in four cycles. The tick comes in the same cycle as before.

The change keeps every register's value in every cycle, because each gate
is open whenever its registers would load a new value. The bench, coverage
and mutants were run on the patched RTL in a copy of the repository:

.. code-block:: text

   signoff run signoff/mrc.toml --only lock,design,bench,coverage,mutants -j 2
   N/A   lock         (the copy had no locked limits to compare)
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        18 of 18 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 404 s

All eleven runs pass, lines and branches are covered to 99.7%, and the
mutants give 29 of 30 and 18 of 20 as before (one of the new draws inverts a
term of the notice gate's enable, and ``reset_mon`` catches it).

The gain is estimated from the breakdown, not measured, since the patch
needs a new synthesis and layout. In idle it removes the 0.26 mW of the
flops it gates and, if the branches and padding shrink in proportion to the
ungated flops they serve, 223 x 2.96 uW = 0.66 mW of the tree. At full load
the tree share goes too, while the new gated subtrees cost about as much as
the existing ones for each gated flop (0.5 uW) and the gated flops still
toggle.

.. list-table:: Estimate for the patched RTL, TT
   :header-rows: 1

   * - Figure
     - r09, measured
     - Patched, estimate
   * - ungated core_clk flops
     - 392
     - 169
   * - idle (mW)
     - 2.918
     - 2.00
   * - full load (mW)
     - 9.988
     - 9.44
   * - ratio (target at most 15%)
     - 29.2%
     - about 21%

The RTL change alone does not reach the target. The rest has to come from
the tree above the unit gates: the 169 flops that stay ungated
(synchronizers, reset synchronizers, gate enable flops, refresh edges and
due flags) still need a padded register tree, and its BUFx12 SLVT leaves and
padding cost far more than the flops. The r06 experiment that downsized the
padding and light leaves to BUFx4 saved 0.68 mW of idle power on the clock
tree database.

Not done or unchecked
---------------------

* The patch has not been synthesized, placed or routed, so the gain is an
  estimate, and the enable timing of the new gates is unchecked. The
  tracker's notice gate takes a compare of the synchronized drop count
  besides flops, about five gate levels against the gate's early clock.
* The lock check could not run in the copy of the repository (N/A).
* The breakdown's tree share per ungated flop assumes that the builder's
  branches and padding scale with the number of ungated flops.
* Glitch power is not counted, and the macros' figures are the kit's
  Liberty values plus the limits file's estimates.

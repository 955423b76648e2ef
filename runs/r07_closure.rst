Closure run: clock tree, lane capture clocks, scan ports, names in synthesis
=============================================================================

This run rebuilt the design from synthesis to GDS with the fixes of the
first full pass (run r06) at their causes, and then went through a whole
``signoff run`` in both modes. The RTL is that of commit 6bb0b16 (the idle
gating of run r09, reviewed as G1 to G5 in the design review), synthesized
with the array mapping and flop names of run r10. The flow settings are
those of commit f1a5d80, on 8 threads.

What changed
------------

*Clock tree, third attempt.* The r06 tree read stage by stage showed where
its 415 ps went: the builder's root buffer sat at the centre of the sinks,
90 um from the ``core_clk`` pin, so the port's driver charged the whole
trunk (90 ps to the root buffer's output); every gated net had a root
buffer and one level even with a single leaf gate on it; each leaf gate
drove two buffer levels of its own; and 730 dummy inverters and chains of
padding buffers balanced the branches to the slowest. The repair hook
(``flow/clock_tree_repair.tcl``) now

* moves the root buffers beside the pin, one size up (BUFx16f),
* takes out the dummy loads and the 75 buffers that drive a single gate or
  buffer,
* lets a leaf gate with up to 72 registers drive them directly, sized to
  their number (370 gates),
* takes the padding off the latest path (25 buffers), keeping the delay
  buffers that carry a branch across the die, and
* lifts each branch that is more than 25 ps early by small buffers at its
  top (156 BUFx2 to BUFx6f), undoing any that overshoot.

The latest path after the hook is printed in the clock tree log:

.. code-block:: text

   Clock tree: latest path g_ring[5].u_ring.stage_data[0][10]$_DFFE_PP_/CLK
   Clock tree:   clkbuf_0_core_clk (BUFx16f_ASAP7_75t_SL) 37.6 ps
   Clock tree:   clkbuf_1_0__f_core_clk (BUFx12_ASAP7_75t_SL) 92.8 ps
   Clock tree:   delaybuf_153_core_clk (BUFx12_ASAP7_75t_SL) 125.6 ps
   Clock tree:   clkbuf_leaf_10_core_clk (BUFx12_ASAP7_75t_SL) 159.3 ps
   Clock tree:   g_ring[5].u_ring.u_ring_gate.u_icg (ICGx4_ASAP7_75t_SL) 185.8 ps
   Clock tree:   clkbuf_0_g_ring[5].u_ring.ring_clk (BUFx12_ASAP7_75t_SL) 212.7 ps
   Clock tree:   clkbuf_1_0__f_g_ring[5].u_ring.ring_clk (BUFx12_ASAP7_75t_SL) 238.9 ps
   Clock tree:   clkbuf_leaf_0_g_ring[5].u_ring.ring_clk (BUFx12_ASAP7_75t_SL) 271.3 ps
   Clock tree:   _89737_ (ICGx8DC_ASAP7_75t_SL) 314.1 ps

A designed trunk was tried first on the r06 placement: a root at the pin,
a hub at the centre of 15 taps, four branch buffers and the unit gates and
leaf buffers re-hung on the taps. It put the registers 30 ps later than the
builder's own upper levels (latest 410 against 371 ps, placement
parasitics), because it had as many levels over the same distances, and was
dropped.

*Lane capture clocks.* The 17 capture flops of each lane leave the lane's
tree while it is built and hang afterwards on one BUFx6f beside them, the
shortest branch from ``mon_clkK``. The gated FIFO side arrives later, and the
flow's hold repair covers the capture-to-FIFO paths. Each capture input then
gets the same delay cells, the fewest that give 10 ps of shift hold at SS and
FF, checked against functional setup at the window's far edge:

.. code-block:: text

   Clock tree: lane 0 capture inputs behind HB4xp67_ASAP7_75t_R, shift hold 13.8 ps at FF and 40.4 ps at SS, functional setup 451.6 ps
   Clock tree: lane 1 capture inputs behind HB4xp67_ASAP7_75t_R, shift hold 15.7 ps at FF and 45.1 ps at SS, functional setup 446.9 ps
   Clock tree: lane 2 capture inputs behind HB4xp67_ASAP7_75t_R and HB1xp67_ASAP7_75t_R, shift hold 15.5 ps at FF and 46.0 ps at SS, functional setup 425.3 ps
   Clock tree: lane 3 capture inputs behind HB4xp67_ASAP7_75t_R, shift hold 14.5 ps at FF and 40.6 ps at SS, functional setup 451.5 ps

These are the functional hold less the 600 ps by which the functional
window's minimum input delay exceeds the shift one, in the repair session.

*Scan ports.* The stitching stage now gives each scan port without a port
buffer a BUFx4 at its pin, before the tree. The r06 slew miss was on the
last flop of a chain (``u_intake.g_dist[2].data[36]``), whose QN drove the
unbuffered ``scan_out`` pin 78 um away on the west edge. The resizer also
keeps 15% of slew and 10% of capacitance in hand, since the placement
estimate had read that net at 289 ps.

After the tree and at global route
----------------------------------

.. list-table:: SS unless marked, ``make stage-figures`` (placement and global-route parasitics)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Unit gate clock-gating setup (ps)
     - Cells
     - Utilization
   * - r06, clock tree
     - -7.0
     - +17.6, FF -17.5
     -
     - 59,086
     - 57.0%
   * - this run, clock tree
     - +9.8
     - +10.4, FF -13.3
     - +308.6
     - 56,623
     - 55.0%
   * - this run, global route
     - +26.7
     - +13.4, FF +3.8
     - +268.0
     - 57,000
     - 55.2% (overflow 0)

At the tree, ``scripts/clock_figures.tcl`` with the platform's clock wire
estimate read core_clk skew 49.9 ps and insertion 353.0 ps, and the M5 wire
estimate of the tree builder put the registers between 280 and 323 ps.

Routed
------

Detailed routing took 2 h 9 min on 8 threads, against 85 min for r06. Its
first pass left 26,403 violations (r06: 19,467) and the passes after it
converged more slowly, to 30 from the sixth pass on and to 0 in the eighth.
The stubborn violations were spacing on M2 and M3 around the nets of leaf
gates that now drive up to 72 registers directly and still carry the clock
tree's non-default rule (36 nm spacing), for example:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_47331_ net:g_ring\[2\].u_ring.read_data\[32\]
       bbox = (40.4230, 62.5320) - (40.4330, 62.5500) on Layer M2

Taking the rule off the nets that drive registers directly is the fix for
the next run; it was not made in this one.

.. list-table:: Routed database, ``make stage-figures`` (the flow's SPEF) and ``make clock-figures`` (extraction read back), SS
   :header-rows: 1

   * - Figure
     - r06
     - This run
   * - Setup WNS, func
     - +59.1 ps (sign-off)
     - +73.3 ps
   * - Hold WNS, func, SS and FF
     - +4.6 and +4.8 ps (sign-off)
     - +2.7 and -18.1 ps (the flow's view, two corners loaded)
   * - Unit gate clock-gating setup
     -
     - +309.9 ps
   * - Router violations
     - 0
     - 0
   * - Cells, utilization
     - 59,495, 57.8%
     - 57,000, 55.2%
   * - core_clk insertion (target 350 ps)
     - 414.6 ps
     - 324.3 ps
   * - core_clk skew (target 80 ps)
     - 89.1 ps
     - 54.7 ps
   * - upd_clk insertion to the pins (target 420 ps)
     - 376 to 380 ps
     - 389 to 392 ps
   * - Capture skew (target 60 ps)
     - 1.4 to 10.1 ps
     - 4.5 to 17.0 ps
   * - Update lane pin skew (target 80 ps)
     - 3.9 to 17.7 ps
     - 8.3 to 18.9 ps

The FF hold figure of the flow is read with both corners loaded, which mixes
the divided clock's latencies (see the clock tree notes of the sign-off
command); sign-off times one corner at a time and decides it.

Whole sign-off
--------------

``signoff run signoff/mrc.toml -j 10 --out build/signoff/r07`` on the routed
database (without ``--record``) ended:

.. code-block:: text

   SIGNOFF FAIL mrc (not signed off): 23 passed; failed: rtl, crossings, slack, clocks, electrical, record

``rtl`` and ``electrical`` failed only because their pending rows had
nothing left under them: the rtl comparison now pairs every register
(4 of 26,006 points rest on random cycles), and slew and port buffers pass.
``crossings`` found the top bits of two binary counts that synthesis kept
under their binary names in lane 0 (``drop_binary[3]``, ``write_ptr[3]``);
with them listed beside the Gray names, ``--only crossings`` passes. The
lane capture flops meet hold in shift at every corner. What fails:

.. code-block:: text

   fail hold/func/FF: -0.018081 ns (at least 0), g_ring[3].u_ring.stage_data[1][61]$_DFFE_PP_/QN
        to g_ring[3].u_ring.stage_data[0][61]$_DFFE_PP_/SI; 35 of 17171 endpoints miss
   fail slew/func/TT: 111.27 ps (at most 60), g_ring[3].u_ring.stage_data[0][32]$_DFFE_PP_/CLK;
        598 of 7929 pins over

Both come from the leaf gates that drive up to 72 registers directly. At
SS the capture side of the worst path reads:

.. code-block:: text

     64   40.9829    0.0608    0.0290    0.2884 ^ _89754_/GCLK (ICGx8DC_ASAP7_75t_SL)
                     0.1121    0.0335    0.3219 ^ g_ring[3].u_ring.stage_data[0][61]$_DFFE_PP_/CLK

while its launch flop hangs on another such gate 30 ps earlier. The next
run lowers that limit or keeps one buffer level below the largest gates,
and takes the clock rule off the nets that drive registers.

.. list-table:: Own target scripts on this database
   :header-rows: 1

   * - Script
     - Figure
   * - ``scripts/idle_power.sh`` (power check at TT, idle and workload windows)
     - idle 2.409 mW, full load 8.612 mW, 28.0% (target 15%)
   * - ``scripts/gated_flops.py`` (sign-off's final netlist)
     - 94.29% of flops behind gates
   * - ``scripts/vt_share.py``
     - 13.08% SLVT
   * - ``scripts/scan_shift.sh``
     - 21 of 21 chains
   * - ``scripts/four_state_reset.sh``
     - 0 outputs unknown after reset

Sign-off's power check gave 33.08 mW over the workload (r06: 34.45 mW), and
the idle figure fell from 2.92 to 2.41 mW but full load fell with it, so the
ratio moved from 29.2% to 28.0%.

Not done in this run
--------------------

The ECO stage (run r12) joined the chain to GDS after this run's final
stage had been written, so this database did not pass through it. The
hand-off views, model checks and lane report were not written again from
this database; those in the records are from r06. No ``--record`` or
``--release`` run was made on it.

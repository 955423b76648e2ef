Release 1.3: run r25
====================

Revision 1.3 mends a simulation race at the update lanes and judges the idle
power at the corner that the requirements name. Run r25 built it from an
empty build folder and is the release database.

The update lane race
--------------------

The beat register of each update lane loaded at every second core edge in
the stream's own phase, and the output registers at the pins take it on the
falling edge of ``upd_clk``, which a core_clk flop makes. When the divider's
phase put a falling edge of ``upd_clk`` on the beat register's load edges,
the output registers sampled the beat register at the very edge at which it
changed. Verilator took the new value, and a generic gate netlist of the same
RTL in Icarus took the old one, so the netlist (and the silicon, whose same-edge
path meets hold) sent every such stream one ``upd_clk`` period later than the
RTL. In the RTL the order of the divider flop's update and the beat
register's update at one edge is not defined.

The fix (c1e085a) gives the divider a second register, ``upd_rise``, the
complement of the divider flop, which is high in each cycle that ends with a
rising edge of ``upd_clk``. The beat register loads only at those edges, so
it is held across exactly one falling edge, one core cycle after its load,
and no register on ``upd_clk`` samples a core_clk register at an edge at
which it changes. The unit gate now opens on the incoming valid, so the
first beat can load at its first edge. The rest of the update domain was
read for the same pattern: its reset synchronizer takes the ``core_rst_n``
pin, not a core register, and the output registers take ``upd_reset`` on the
opposite edge of ``upd_clk``. No other clock is made by a flop.

Checks of the fix:

* ``make lockstep``: release 1.1 and the mended RTL agree on every output in
  4 seeds of 300,000 cycles, so the pin timing of the RTL is unchanged and
  the bench's figures (last code by 166, hold end by 169) stand.
* ``make gate-lane`` (724287b): the RTL in Verilator and a generic Yosys
  netlist in Icarus agree at the update pins at 3,953 core edges, over 5
  streams with ``upd_clk`` falling at E and 5 with it rising. Its bad input,
  the old load, fails at edge 1184 (``upd_data1``: RTL 0080, netlist 0000).
* The whole ``signoff run`` (bench on both netlists, equivalence, RTL
  comparison) passes on r25.

Building r25
------------

r25 built c1e085a on 12 threads with ``make final`` in 2 h 50 min. The
later commits change no input of a layout stage, so ``make signoff`` at the
release commit keeps every stage by its content stamp.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 188 s
     - 49,092 cells (sign-off counts 49,080)
   * - floorplan
     - 130 s
     - 7,822 flops swapped for scan, 3 divider flops kept
   * - placement
     - 570 s
     - 50.0% density
   * - clock tree
     - 1,375 s
     - setup -177.0 to -10.4 ps, hold -168.5 to +2.3 ps, 3,804 hold buffers
   * - global route
     - (route)
     - 0 overflow, setup -6.4 ps (0.0 between registers), hold +9.1 ps
   * - detailed route
     - 4,103 s with global route
     - 0 violations (3,419 s on 12 threads, 22.1 GB peak)
   * - clock ECO
     - 2,323 s
     - two rounds, see below
   * - hold ECO
     - 1,117 s
     - 44 delay cells at 44 inputs, none left under the 8 ps margin
   * - final
     - 359 s
     - 6_final.odb e5c8f8f02e1f0231, GDS 474623aa5c0282c9

The new register costs five hold buffers. The divider flop sits on an early
branch (61.5 ps at the tree) so that ``upd_clk`` reaches the pins early,
while ``upd_rise`` is on the core tree (about 326 ps), so its D input is a
same-edge hold path from an early launch. At the tree it was the last hold
endpoint repaired (-111.7 ps for several hundred iterations), and in the
final database five BUFx2 stand ahead of its input gate.

The clock ECO's first round split one net, sized up 8 drivers and padded 3
early registers. Its check read 4 register clock pins over 60 ps at TT (worst
62.0 ps, ``u_intake.decode_data[0]``, 15.9 ps over its prediction), so the
second round gave 13 pins over 57 ps three buffers of their own. The check
then read 54.6 ps at worst on registers and 55.1 ps on the SRAMs::

   eco_clock_check: typical: 7859 register clock pins, worst 54.6 ps (g_ring[7].u_ring.stage_data[1][61]$_DFFE_PP_/CLK), 0 over 60 ps

Sign-off
--------

The whole ``signoff run`` on r25 with ``--record`` ended::

   SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and then with ``--release``::

   SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r24)
     - 1.3 (r25)
   * - setup at SS, func
     - +48.9 ps
     - +13.7 ps
   * - hold at FF / TT / SS
     - +7.9 / +10.8 / +12.7 ps
     - +1.8 / +11.0 / +13.3 ps
   * - setup at SS, shift
     - +975.7 ps
     - +967.5 ps
   * - clock slew at TT
     - 53.7 ps
     - 54.6 ps
   * - core_clk insertion / skew at SS
     - 322.4 / 66.2 ps
     - 341.8 / 64.2 ps
   * - ``upd_clk`` insertion to the pins
     - 339.6 to 345.4 ps
     - 356.4 to 361.2 ps
   * - root gates: setup at SS / hold at FF
     - +67.1 / +158.8 ps
     - +45.7 / +169.8 ps (``runs/r25_root_gates_6_final.txt``)
   * - capture skew / pin skew
     - 5.2 to 32.8 / 10.3 to 13.8 ps
     - 8.9 to 33.3 / 5.3 to 18.7 ps
   * - cells synthesized / routed
     - 49,401 / 54,214
     - 49,080 / 53,951
   * - hold buffers routed (shift only)
     - 3,965 (97)
     - 3,955 (87)
   * - die
     - 169.103 x 126.176 um
     - 168.886 x 126.016 um
   * - utilization (stage figure / sign-off)
     - 54.5% / 55.2%
     - 54.5% / 55.15%
   * - wire length
     - 355,184 um
     - 351,946 um
   * - workload power, IR drop
     - 32.41 mW, 1.311% (TT)
     - 32.14 mW, 1.621% (10.2 mV) at SS

The worst hold is trim table 0's ``addr_in[5]`` from ``init_addr[5]`` at FF
(+1.8 ps). The hold ECO's own session left no input under its 8 ps margin,
so on this pin sign-off reads at least 6 ps less than that session. Setup fell by 35 ps at SS with the new placement.

Idle power at SS
----------------

The locked limits now set ``[power] corner = "SS"``, and
``scripts/idle_power.py`` refuses a report at any other corner (3f1aff8, with
a bad input taken at TT). ``make idle-power`` on r25::

   idle_power: idle          879.375   16479.400    0.908       0.426          0.748    2.082   17.684
   idle_power: workload     1739.380   26739.400    3.435       2.040          2.213    7.687   24.457
   FAIL idle_power_ratio 27.1% of full load (target at most 15%)

The ratio was 14.9% at TT in 1.2. At SS leakage is more than half of the
standby power (``make standby-breakdown``, mW, idle / workload):

.. list-table::
   :header-rows: 1

   * - Row
     - Idle
     - Workload
   * - (i) leakage of SLVT cells (7,851 cells)
     - 0.924
     - 0.801
   * - (i) leakage of LVT cells (11,713)
     - 0.241
     - 0.245
   * - (i) leakage of RVT cells (34,387)
     - 0.056
     - 0.048
   * - (d) standby branch buffers
     - 0.210
     - 0.210
   * - (e) free-running flops on the standby branch
     - 0.146
     - 0.164
   * - (c) clock top and 57 root gates
     - 0.119
     - 0.178
   * - (j) logic and data buffers, dynamic
     - 0.093
     - 1.433
   * - (g) monitor lane trees and other lane flops
     - 0.089
     - 0.196
   * - (f) update lane tree and flops
     - 0.077
     - 0.078
   * - (b) header noise
     - 0.071
     - 0.148
   * - standard cells
     - 2.082
     - 7.687

The SLVT cells, 14.55% of the instances, leak 0.924 mW at SS. Even with no
SLVT leakage at all the ratio would be 16.8% (1.158 against 6.886 mW), so
the target needs both a Vt trade on the slack that SS leaves (setup
+13.7 ps) and less standby activity. No such change was made in this
revision, and the target stays open in ``signoff/pending``.

Hand-off shift constraints
--------------------------

The shift SDC handed to the top holds ``scan_en`` at 1, and OpenSTA passes
no clock through the kit's clock gates with SE held. On r25 it times 273 of
the 7,822 chain inputs. ``shift_flat.sdc`` frees ``scan_en`` and sets the
port budgets again once the gates pass the clock: the first version read
them with the gates blocked, so ``at_mean_arrival`` chose mon_clk3's
reference at 31 ps instead of 74 ps and four monitor chain heads read up to
-32.2 ps of hold (9f4a699). With the budgets set again, ``make
handoff-shift`` times 7,822 of 7,822 with a worst chain-input hold of
+8.2 ps at FF.

Left open
---------

* The idle ratio at SS, 27.1% against 15%.
* Hold at FF is met by 1.8 ps on an SRAM address pin, where the hold ECO's
  own session read at least 6 ps more.
* The clock ECO's second round again judged its buffers by slew only; the
  skew read afterwards is 64.2 ps.
* A new mutant survives (29 of 30 caught, 19 of 20 control): ``upd_rise``
  loaded with 0 instead of 1 at the edge that ends a core reset. From the
  next edge ``upd_rise`` is the complement of the divider flop whatever it
  held, and no beat is offered in that first cycle, so no port can show it.
  This is reasoned, not proved.
* ``make gate-lane`` finds a same-edge race only where Verilator and Icarus
  order the events differently. It is not a timing check.
* The bench and the model still apply one fold latency per lane for the
  prefetch schedules, while the block specification now gives the per-beat
  rule. Their prefetch checks pass on this RTL.

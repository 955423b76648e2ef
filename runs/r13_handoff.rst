Hand-off views, PHY views and lane timing of run r06
====================================================

This run wrote the hand-off views of the routed run r06 again with
``make handoff``, checked every timing model against the block's own timing
(``make handoff-check``), timed the four lanes flat with the new PHY views
(``make handoff-lanes``) and wrote the timing report per lane
(``make lane-report``). The database is r06's ``6_final.odb`` (sha256
5b00230c701e87bf) with its GDS, at checkouts f10d2f5 and 53552ab, two
OpenROAD threads a session.

Update lane arcs
----------------

The r06 models had no arc on ``upd_validK`` and ``upd_dataK``, and
``upd_clkK`` was related to itself, because ``write_timing_model`` relates
an output only to a clock defined on a port, while ``upd_clk`` is generated
inside the block:

.. code-block:: text

    pin("upd_clk0") {
      direction : output;
      timing() {
        related_pin : "upd_clk0";
        timing_type : rising_edge;

The model session now also defines ``upd_clk`` on the port ``upd_clk0`` and
leaves the forwarded clocks out, so the writer times every update lane path
from ``core_clk`` through the divider and relates it to ``upd_clk0``.
``scripts/handoff_model_arcs.py`` then relates ``upd_clkK`` to ``core_clk``,
and the lane data to the falling edge of ``upd_clkK``, less that clock's own
arrival at 5 fF. We tried relating the data to ``core_clk`` as well. Timed
flat with the PHY views at SS, every update lane then missed hold by 844 to
848 ps, because a ``core_clk`` arc lets the data change on every core edge
while the PHY captures on every other one. Related to ``upd_clkK`` they meet
hold by 435 ps or more. Checks of ``scan_en``, scan chain 20 and the resets
against ``upd_clk`` are counted against ``core_clk``. ``scan_en`` and, in
``shift``, the resets are now left free of case analysis for the models,
which gave them no check before.

Loads and parasitics
--------------------

A load set after ``read_spef`` is timed as if it had not changed. In one
session, loads of 0, 20 and 46 fF set on ``upd_data0[3]`` after the SPEF
gave arrivals of 1709.6, 1731.2 and 1770.6 ps at SS, against 1700.9, 1733.4
and 1774.3 ps in sessions that set them before, and the arrival at
``upd_clk0`` did not move at all. The r06 model sessions read the SPEF before
the SDC's 5 fF, and their clock-to-output arcs read up to 15 ps higher on the
release ports and 29 ps higher on the scan outputs than the new ones, which
read the SPEF last and set no load. Every session of the new scripts reads
the SPEF after its loads.

The writer's output tables count the block's own net into the load, and
OpenSTA adds an output pin's capacitance to the load at the top, so the top
reads them at the right load. The check evaluates them the same way.

Two values in one Liberty view
------------------------------

A PHY view with two ``rising_edge`` arcs from ``mon_clk`` to the same output
(600 and 1,900 ps) kept only one of them in OpenSTA: the late arrival came
out at 600 ps. The PHY views are therefore an early and a late file, read
with ``read_liberty -min`` and ``-max``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 hand-off
     - This run
   * - Ports without arc or check, func models
     - 71 (68 update lane pins, ``scan_en``, ``scan_in[20]``,
       ``scan_out[20]``)
     - 0
   * - Ports without arc or check, shift models
     - 75 (68 update lane pins, five resets, ``scan_in[20]``,
       ``scan_out[20]``)
     - 0
   * - ``upd_clkK`` arc
     - from itself
     - from ``core_clk``, 323.8 to 332.8 ps at SS with 5 fF
   * - Models against the block's own timing
     - not checked
     - all six within 15 ps, worst -13.0 ps (``scan_out[15]``, FF)
   * - Flat lane timing with PHY views, least slack at any corner
     - not run
     - update 183.0 ps setup, 395.5 ps hold; monitor 637.6, 425.0 ps
   * - ``make handoff``, then ``handoff-check``, then ``lane-report``
     - 6 minutes for the views
     - 8, 9.5 and 10 minutes

.. code-block:: text

    handoff_check: build/handoff/mrc_func_slow.lib: 1063 values compared with the block,
      worst difference -12.1 ps (scan_out[15] rising_edge core_clk cell_rise), tolerance 15 ps, 0 failed
    handoff_check: build/handoff/mrc_shift_fast.lib: 1076 values compared with the block,
      worst difference -13.0 ps (scan_out[15] rising_edge core_clk cell_rise), tolerance 15 ps, 0 failed
    handoff-check-fails: the model without upd_valid2 was rejected
    handoff-lanes-fails: the untimed update lanes were caught

The lane report (``doc/lane_timing.txt``) has every lane inside its window
in ``func`` at SS, TT and FF, with at least 174.0 ps of setup and 386.3 ps
of hold on the update lanes. In ``shift`` every monitor lane misses hold at
every corner, -204.4 ps at worst (lane 0, SS), the miss that sign-off s2
listed.

Not done or unchecked
---------------------

* The models carry no on-chip variation, because the writer drops the
  derates. The check compares them with the block timed without derates, and
  the flat run reads the monitor lanes' hold up to 29 ps better than the
  lane report, which has them.
* Clock-to-output arcs hold the late value only, and the clock tree path
  arcs of ``core_clk`` and ``mon_clkK`` are not compared with the block.
* The check's tolerance of 15 ps leaves 2 ps over the worst scan output. The
  writer leaves out what a load adds along the block's own net, which is
  12 to 13 ps on ``scan_out[15]``.
* The PHY slice outline and blockages are placeholders, and its LEF was read
  by OpenROAD but not checked against the kit's rules.
* The skews and ``upd_clk`` insertion in the lane report are measured in
  ``func`` only, because ``scripts/clock_figures.tcl`` reads that mode.
* The views came from a copy of r06's database, since a new flow run was
  about to replace the flow's results. They are to be written again from the
  final run.

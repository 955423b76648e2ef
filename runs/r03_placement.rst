First placement
===============

The first run through placement (commit b776c90, ``make place timing``, 8
threads, 9 min 47 s from a clean build) placed the full design on the
planned floorplan: 169.7 x 126.6 um (1.34:1), 52.3% utilization at the
floorplan and 53% after placement, eight rings in four stacked pairs across
the middle and the trim tables in a column inside the east edge.

Timing at SS with ideal clocks and placement parasitics met in both modes:

.. code-block:: text

   func: setup WNS 135.5 ps, TNS 0.0 ps, hold WNS 7.6 ps
   shift: setup WNS 966.5 ps, TNS 0.0 ps, hold WNS 7.6 ps

The worst setup path is an update lane output, from the falling-edge
register to ``upd_data0[12]`` against the 900 ps window. The worst
register-to-register path is the trim table read into the new-code logic of
the tracker (17 levels, +295 ps), where the derived slow view gives the SRAM
read 341 ps. No RTL change was needed for the 5% bound of the trial netlist.

Scan stitching made 16 core chains of 447 flops, one chain of 171 flops for
each monitor lane and one of 72 for the update domain, and none ends on the
first stage of a synchronizer. SLVT cells were 10.5% of the instances and
92.4% of the flops sat behind clock gates. ``signoff run --early`` on the
placed database gave SIGNOFF PARTIAL with lock, placement, sdc, constrained
and exceptions passing.

Not yet judged here: the clock tree (the early clock at the unit gates and
the divider's early branch), routing and the static IR drop. In ``shift``
OpenSTA times nothing behind a clock gate whose test enable is held at 1, so
the shift report frees ``scan_en`` to time those endpoints.

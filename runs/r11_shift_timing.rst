Scan chains in shift timing
===========================

Every clock gate's test enable is ``scan_en``, and 7,344 of the 7,912 scan
flops sit behind at least one of the 429 gates. ``constraints/shift.sdc``
holds ``scan_en`` at 1 by case analysis, which selects SI at every scan flop
and also holds every gate open. OpenSTA with the kit's Liberty passes no
clock edge through an ICG whose SE is held at 1, so the flow's own shift
reports free ``scan_en`` (run r03). This run checks which SI pins the whole
sign-off run s2 timed in shift on the routed database of run r06, and
compares them with the 21 chains of the stitch report.

What sign-off times
-------------------

In s2 the shift mode at SS has 17,204 setup and hold endpoints besides the
350 output ports: 7,931 D pins, 7,912 SI pins, 429 gate enables (ENA) and
932 SRAM input pins. The SE pins are not timed, because ``scan_en`` is a
constant in shift. Every SI pin of every chain has a setup and a hold check
at SS, TT and FF, which is exactly the sum of the chain lengths in the
stitch report (16 core chains of 447 or 448, four lane chains of 171 and the
update chain of 72). The worst SI hold is +4.6 ps at SS, on
``g_sub[3].u_capture.fifo_words[68]``, and the worst SI setup is +3.83 ns.

Sign-off reads its own copy of the kit's sequential Liberty, in which the
ICG cells' CLK to GCLK arcs carry no ``when`` condition, so the clock passes
a gate whose SE is held. Its shift hold report shows the clock through two
gates to a gated chain flop:

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by core_clk)
   Endpoint: g_sub[3].u_tracker.seq_rdata[22]$_DFFE_PP_
        2    3.1182    0.0140    0.0194    0.2137 ^ g_sub[3].u_port.u_port_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
        1    1.0575    0.0145    0.0139    0.2660 ^ _89564_/GCLK (ICGx1_ASAP7_75t_SL)
                       0.0146    0.0003    0.3145 ^ g_sub[3].u_port.skid_data[20]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The only shift misses are the 68 lane capture flops' D pins in hold
(-204.4 ps at SS), which are already listed as open. The chains are
therefore timed in sign-off, and sign-off itself needs no correction.

OpenSTA with the kit's Liberty
------------------------------

We timed the r06 database with the flow's SPEF at SS in OpenSTA, reading the
kit's Liberty and the committed ``constraints/shift.sdc``, and counted the SI
pins whose ``slack_max`` and ``slack_min`` are both finite. With the
committed constraints only 315 SI pins are timed. The 7,344 gated flops have
no clock at CLK, and a further 253 ungated flops take SI from the QN of a
gated flop, which launches nothing. With ``unset_case_analysis [get_ports
scan_en]`` added after the SDC, as the flow's scripts do, all 7,912 are
timed, and so are their D pins.

.. list-table:: SI pins with a setup and a hold check, r06 database
   :header-rows: 1

   * - Chains
     - Length
     - Sign-off s2, SS, TT, FF
     - OpenSTA, SS, committed SDC
     - OpenSTA, SS, ``scan_en`` free
   * - 0 to 15, core
     - 7,156
     - 7,156
     - 163
     - 7,156
   * - 16 to 19, monitor lanes
     - 684
     - 684
     - 80
     - 684
   * - 20, update
     - 72
     - 72
     - 72
     - 72
   * - All
     - 7,912
     - 7,912
     - 315
     - 7,912

A constraint that was tried and not kept
----------------------------------------

We tried a shift SDC that held only the scan flops' SE pins at 1, left
``scan_en`` free at the gates and timed it there in clock gating checks,
with extra input delays against each lane clock and false paths on the
copies that crossed between the core and a lane. OpenSTA with the kit's
Liberty then timed all 7,912 SI pins, and ``signoff run signoff/mrc.toml
--only slack,sdc,constrained,exceptions -j 2`` on a copy of the r06 database
timed the same 7,912 SI pins plus the 429 gates' SE (17,633 endpoints, SE
setup +6.27 ns and hold +143.6 ps at SS, hold +69.6 ps at FF). The sdc check
passed and slack kept only the listed hold miss, but two checks failed (line
numbers of the trial file):

.. code-block:: text

   FAIL  exceptions   fail paths: 2 of 15 exceptions match no path in any mode:
                      set_false_path at constraints/shift.sdc:109, set_false_path at constraints/shift.sdc:110
   FAIL  constrained  fail crossings/shift: core_clk to mon_clk0: no bound on the paths to _89601_/SE, ...

The 36 lane gates see ``scan_en`` with its core budget of 3 ns, so the path
is a crossing from ``core_clk`` that must keep a bound of at most 1.25 ns,
which the budget alone exceeds. A false path there removes the bound, and
sign-off does not accept that. The trial was dropped and
``constraints/shift.sdc`` is unchanged, because with ``scan_en`` held at the
port sign-off already times every gated chain.

Not checked
-----------

The OpenSTA counts were made at SS only. ``scan_en``'s own paths to the
7,912 SE pins and 429 gate SE pins are timed in no sign-off mode, since it
is held low in func and high in shift. Only the flow's func timing covers
them, with ``scan_en`` free. The trial above gives the only figures for the
gate SE pins at the shift clock. Any report or view made
with the kit's Liberty from ``constraints/shift.sdc`` must free ``scan_en``
first, as ``flow/report_timing.tcl`` and ``flow/handoff_model.tcl`` do, or
it loses 7,597 of the 7,912 chain inputs.

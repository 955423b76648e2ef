Release 1.2: runs r22c, r23 and r24
===================================

Revision 1.2 (records ``r18_hold_standby``, ``r19_scan_order`` and
``r20_capture_gate``) orders the scan chains by the built clock tree, sizes
the tree's top to its load, gates each monitor lane's 16 data capture flops
on the lane's valid pin and opens the intake's input gate only on an
accepted header. Run r22 routed it from an empty folder and stopped at the
clock ECO's own check (23 buffers without a load, since removed at the tree,
run r22b). This record covers what came after: a dry run of the later stages
on r22's database (r22c), which found two faults before the release build,
the first release build (r23), which found a third, and the release build
r24 from an empty folder at the release commit.

r22c: the later stages on r22's database
----------------------------------------

To see the hold ECO, the final stage, the hand-off and sign-off of 1.2
before a three-hour build, r22's ``5_3_clock.odb`` had its 60 buffers without
a load removed by a one-off script (the edit that ``flow/scan_order.tcl``
makes at the tree since 051d343; the script is not part of the flow), and
the stages after the clock ECO ran on it in a copy of the flow folder on 6
threads. r22c is a trial, not a build: its clock-tree stage is r22's, not the
committed one.

* The clock ECO's check passed (worst register clock slew 57.8 ps at TT,
  SRAM pins 57.8 ps, 32 pins predicted within +15.1 ps).
* The hold ECO (1,527 s) listed at FF in func a worst of -1.4 ps and 41
  inputs under 8 ps (SRAM address and write data pins, the intake's decode
  data, one scan input); fast shift +10.2 ps, slow func +12.1 ps, slow shift
  +31.0 ps. Its reroute ended with 0 violations and no DRT-1231.
* Sign-off (whole ``signoff run``): setup +48.4 ps at SS in func, hold
  +2.9 ps at FF (``capture_data[15]`` to ``fifo_words[79]`` of lane 3),
  +12.6 ps at SS and +10.7 ps at TT; shift setup +973.6 ps; clock slew
  57.8 ps at TT, 0 of 7,866 register pins over; idle ratio 14.9% (1.183
  against 7.956 mW). The verdict failed on two checks: crossings and record.

What failed:

* **crossings** (49ef30b): synthesis kept lane 2's ``read_gray[3]`` under
  the name ``read_ptr[3]`` (the two bits are equal), and sign-off's crossing
  check listed it as an unlisted crossing. The synchroniser list names the
  tracker's ``read_ptr[3]`` beside the Gray pointers, as it already named
  ``write_ptr[3]`` and ``drop_binary[3]`` on the writing side.
* **record**: the figures differ from 1.1's ``runs/signoff.csv``, as
  expected of a new revision; a run with ``--record`` writes them.
* **lane report in shift** (a4410fd, the project's own script): OpenSTA
  passes no clock edge through a gate whose test enable is held at 1, so
  with ``scan_en`` set to 1 the lanes' 16 gated data capture flops were not
  timed (1 of 17 a lane) and the report stopped. The report now leaves
  ``scan_en`` free in shift, as the flow's timing report does, and times 17
  of 17: shift hold at FF 17.2 to 18.3 ps, gate enables 45.1 to 55.9 ps.

r23: the first release build
----------------------------

r23 built 9ef9a55 from an empty folder on 8 threads: synthesis 168 s,
floorplan 113 s, placement 349 s, clock tree 902 s (the tree of r22b: 53,791
cells, setup +11.7 ps at SS, hold +4.4 ps at FF), detailed routing 5,128 s
with 0 violations. The clock ECO's lists read 7,085 core_clk registers from
255.6 to 321.1 ps at SS (skew 65.4 ps) and a worst register clock slew of
94.3 ps at TT with 17 pins over 55 ps. It split 2 nets and sized up 6
drivers, and its check after the reroute stopped the stage::

   g_sub[0].u_tracker.drop_step[1]  60.5 ps at TT

The flop sat on a net that the ECO had split: its new BUFx12 stood 18 um
away, and the rerouted wire (22.7 fF) reached the flop 18.6 ps after the
driver, whose own output slew was 16.9 ps. The ECO's prediction scales the
extracted slew by the placement estimate's ratio, which does not see a
rerouted wire's detour.

The fix (8d40818) is a second round inside the same stage: when the check
fails on a register clock pin over 60 ps, the first round's database is
kept, the lists are read again on its extraction with a floor of 57 ps, and
each listed register pin gets a buffer of its own beside it (``isolate``,
BUFx2 for up to 4 loads, BUFx4f above), then the check runs again on the new
reroute. On r23's first-round database in a copy of the flow folder it
listed two pins (``drop_step[0]`` 59.2 ps, ``drop_step[1]`` 60.5 ps), added
one buffer, rerouted with 0 violations, and the check read 53.7 ps at worst
on a register and 53.8 ps on an SRAM pin.

r23 was then updated to 8d40818 (the stages up to routing kept, their input
contents unchanged) and its clock ECO started again. The first round
repeated its figures exactly. The machine restarted during the second
round and ended the run, so r23 has no final database.

r24: release 1.2 from an empty folder
-------------------------------------

r24 built the release commit, 8d40818, from an empty build folder with
``make signoff NUM_CORES=8``, in a fresh clone. Stage times on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (stage's own parasitics)
   * - synthesis
     - 130 s
     - 49,401 cells
   * - floorplan, placement
     - 70 s, 330 s
     - utilization 52.3% at the floorplan
   * - clock tree
     - 774 s
     - 53,791 cells, setup +11.7 ps SS, hold +4.4 ps FF, 3,742 hold buffers
   * - global route
     - 375 s
     - setup +4.2 ps SS, hold +10.2 ps FF, no overflow
   * - detailed route
     - 5,143 s
     - 54,149 cells, setup +49.0 ps SS, hold -4.7 ps FF, 0 violations
   * - clock ECO, two rounds
     - about 47 min
     - register clock slew 53.7 ps at TT, 0 of 7,866 pins over 60 ps
   * - hold ECO
     - about 19 min
     - 59 delay cells, reroute with 0 violations
   * - final
     - about 3 min
     - 54,214 cells, setup +48.9 ps SS, hold +7.9 ps FF

The clock-tree stage's figures equal r23's and r22b's, and its scan line
reads as in r22b::

   Scan: chains in clock order, neighbours on one leaf net 7123, on one unit gate 632, across unit gates 54, 60 buffers without a load removed
   [INFO RSZ-0032] Inserted 3742 hold buffers.

The clock ECO's first round repeated r23's lists and edits exactly and
failed its check on the same flop (60.5 ps). The second round then ran as
in the trial::

   eco_clock_list: typical: 7878 register clock pins, worst slew 60.5 ps, 2 over 57 ps listed
   ECO clock: 1 buffers beside listed registers
   eco_clock_check: typical: 7866 register clock pins, worst 53.7 ps (g_ring[4].u_ring.stage_data[0][24]$_DFFE_PP_/CLK), 0 over 60 ps
   eco_clock_check: typical: 12 SRAM clock pins, worst 53.8 ps (g_sub[2].u_tracker.u_trim_table.u_macro/clk), 0 over 60 ps

The hold ECO listed its inputs from the extraction, one corner and mode a
session::

   eco_hold_list: fast func: worst hold 0.3 ps, 59 inputs under 8 ps listed, 0 fed from ports left
   eco_hold_list: fast shift: worst hold 10.8 ps, 0 inputs under 8 ps listed, 0 fed from ports left
   eco_hold_list: slow func: worst hold 12.7 ps, 0 inputs under 8 ps listed, 0 fed from ports left
   eco_hold_list: slow shift: worst hold 30.9 ps, 0 inputs under 8 ps listed, 0 fed from ports left

No input missed hold on the extracted wires before the ECO. The 59 under
its 8 ps margin at FF were 24 SRAM pins (11 ring read addresses, 8 trim
table write data, 5 other addresses and write data), 17 of the intake's
decode data flops, 11 port notice slots, 4 tracker drop flops, 2 update
lane data flops and one scan input (lane 3's ``fifo_words[70]``, 4.4 ps).

Sign-off
--------

The whole ``signoff run signoff/mrc.toml --record -j 6`` on r24's database
(``6_final.odb`` sha256 a565b110408c6c79, GDS 831378fbde726654), started
as soon as the final stage had written it, ended::

   SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. A second whole run with ``--release`` on the
same database ended::

   SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r18)
     - 1.2 (r24)
   * - setup, SS func
     - +31.3 ps
     - +48.9 ps
   * - hold, FF / TT / SS
     - +8.1 / +11.1 / +10.8 ps
     - +7.9 / +10.8 / +12.7 ps
   * - shift setup, SS
     - 
     - +975.7 ps
   * - clock slew at register pins, TT
     - 55.1 ps
     - 53.7 ps
   * - core_clk insertion / skew at SS (clock figures)
     - 337.6 / 61.3 ps
     - 322.4 / 66.2 ps
   * - root gates, setup SS / hold FF, both modes
     - +31.3 / +156.1 ps
     - +67.1 / +158.8 ps
   * - capture skew over SS, TT, FF (lane report)
     - 2.0 to 14.3 ps
     - 5.2 to 32.8 ps
   * - lane capture hold in shift, gate enables included
     - 18.3 to 58.8 ps
     - 17.2 to 57.1 ps
   * - IR drop, worst rail
     - 1.331%
     - 1.311%
   * - workload power (sign-off, TT)
     - 32.63 mW
     - 32.41 mW
   * - idle ratio (standard cells, TT)
     - 17.4% (1.418 / 8.160 mW)
     - 14.9% (1.181 / 7.938 mW)
   * - cells synthesized / routed
     - 49,693 / 58,483
     - 49,401 / 54,214
   * - hold buffers routed
     - 7,937
     - 3,965
   * - wire length
     - 350,050 um
     - 355,184 um
   * - gated flops, SLVT share
     - 95.14%, 11.87%
     - 95.96%, 14.24%

The own scripts of ``make signoff`` passed on the same database: four-state
0 unknown outputs, two-state 0 of 8 runs, scan shift 21 of 21, gated flops
95.96%, SLVT 14.24%, clock figures, hand-off models within 1.7 ps of the
block (1,063 values in func, 1,076 in shift), and each with its bad input.
The root gates' slack is in ``r24_root_gates_4_cts.txt`` and
``r24_root_gates_6_final.txt`` (``make root-gates``, the routed one with
sign-off's SS and FF extraction).

Hold buffers by class
---------------------

``make hold-buffers`` on the tree database (without power tables) and on
the final one (with the power check's tables of both windows):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 routed (r18)
     - 1.2 tree (r24)
     - 1.2 routed (r24)
     - idle / workload (mW)
   * - SRAM pins
     - 
     - 808
     - 861
     - 0.0013 / 0.1233
   * - functional, flop to flop, flop to logic, logic to flop
     - 
     - 1,605
     - 1,741
     - 0.0018 / 0.0786
   * - SRAM pins with functional, and other mixed classes
     - 
     - 1,010
     - 1,020
     - 0.0001 / 0.0559
   * - port inputs
     - 
     - 236
     - 240
     - 0.0598 / 0.0516
   * - shift paths between chain neighbours and from scan_in
     - 3,708
     - 81
     - 97
     - 0.0000 / 0.0012
   * - other
     - 
     - 2
     - 6
     - 0.0000 / 0.0003
   * - all
     - 7,937
     - 3,742
     - 3,965
     - 0.0630 / 0.3110

The shift class is what clock-ordered chains should leave:
43 buffers between leaf nets of one unit gate, 19 between leaf nets of one
lane tree, 6 across unit gates, 2 to the free tree and 27 behind the
``scan_in`` ports, against 3,708 in 1.1. The rest sits on functional paths
and SRAM pins, where the hold requirement is the design's own. From the
tree to the final database the count rises by 223: global route's repair
added 164 and the routed ECO 59.

Hold margin at the tree (Q2). The tree repairs hold to 10 ps on top of the
8 ps of uncertainty. On the extraction of the routed database, with one
corner a session, no input missed hold before the ECO, and only 59 of
34,892 timed endpoints were under 8 ps at FF, one of them on a shift path.
The tree's estimate and the extraction therefore differ by less than the
margin on every class but a few SRAM and data inputs, so the margin stays
at 10 ps and the routed ECO takes the rest.

Standby power by cause
----------------------

``make standby-breakdown`` on r24 against r18 (idle / workload, mW; the rows
of r18 from the ``r18_hold_standby`` record):

.. list-table::
   :header-rows: 1

   * - Row
     - 1.1 (r18)
     - 1.2 (r24)
   * - (a) monitor lane noise: capture data flops and their cone
     - 0.1516 / 0.1517
     - 0.0090 / 0.0726
   * - (b) header noise: port buffers, input register, input gate
     - 0.1115 / 0.1915
     - 0.0941 / 0.1838
   * - (c) clock top: pin buffer, root buffers, 57 root gates
     - 0.1564 / 0.2306
     - 0.1343 / 0.2120
   * - (d) standby branch buffers
     - 0.2391 / 0.2391
     - 0.2401 / 0.2401
   * - (e) free-running flops on the standby branch
     - 0.1746 / 0.1950
     - 0.1782 / 0.2043
   * - (f) update lane clock tree and flops
     - 0.0925 / 0.0931
     - 0.0923 / 0.0929
   * - (g) monitor lane clock trees and other lane flops
     - 0.1594 / 0.2550
     - 0.1030 / 0.2318
   * - (h) other hold buffers
     - 0.0026 / 0.3305
     - 0.0016 / 0.2241
   * - (j) gated subtrees, gates on the standby branch, logic
     - 0.1669 / 6.3276
     - 0.1569 / 6.3238
   * - (i) leakage, LVT / RVT / SLVT
     - 0.1634 / 0.1454
     - 0.1708 / 0.1528
   * - standard cells
     - 1.4183 / 8.1602
     - 1.1805 / 7.9384

In 1.2 the (b) and (h) rows count the header's port-input hold buffers in (b)
and split the rest by class. The lane noise falls by 0.143 mW in standby,
since the 16 data flops of each lane now load only on a beat and the hold
buffers that followed them are gone with the clock-ordered chains. The lane
trees fall by 0.056 mW and the clock top by 0.022 mW, and the ratio goes from
17.4% to 14.9%. Leakage rises by 0.007 mW with the SLVT share (14.24%
against 11.87%).

Left open
---------

* The idle ratio meets 15% by 0.1 point.
* The clock ECO's second round judges its buffers by slew only; the skew is
  read afterwards by the clock figures (66.2 ps).
* The retry of a detailed route after DRT-1231 has not been seen to finish
  (r22). It was not needed in r24.
* The lane valid flop's BUFx4 stands in the hook by name; the lane report
  is the check of the match.
* ``flow/eco.tcl``'s capture delay insertion has not been run since the
  data gate was added.
* r22c used a one-off script to remove the 60 unloaded buffers before the
  flow did so itself; its figures are a trial's.

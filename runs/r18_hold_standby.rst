Hold buffers and standby power of release 1.1
=============================================

Release 1.1 (run r18) holds 7,861 hold buffers from the flow's repair and 76
delay cells from the routed ECO, 13.4% of its 58,483 cells, and takes 17.4% of
its full-load standard-cell power in standby (1.418 against 8.160 mW). This
record splits both figures by cause on the release database, before any change
for revision 1.2, and sets the budget of that revision.

Both tables come from ``6_final.odb`` of r18 (sha256 d8f90a45f9df18fa) and
sign-off's per-instance power tables of the idle and workload windows
(``make idle-power``). ``scripts/hold_buffers.tcl`` follows each buffer chain
forward to its sink pins and back to its driver, through buffers, delay cells
and the inverters behind the scan flops' QN. A shift path's two flops are
compared by their leaf clock net and by their unit gate, the clock gate
nearest the root. ``scripts/standby_breakdown.py`` claims each cell for the
first row that it fits, in the order below. Its rows add up to sign-off's
totals to 0.1 uW.

Hold buffers by class
---------------------

.. code-block:: text

   Class                                          Buffers  idle (mW)  workload (mW)
   shift: same leaf clock net                           1     0.0000         0.0001
   shift: same unit gate, other leaf net             1408     0.0002         0.0156
   shift: different unit gates                       1716     0.0003         0.0310
   shift: one end on the free tree                    270     0.0002         0.0164
   shift: lane tree, other leaf net                   299     0.0026         0.0067
   shift: scan_in port to first flop                   14     0.0000         0.0000
   functional: flop to flop                           424     0.0653         0.0818
   functional: flop to logic                          841     0.0006         0.0260
   functional: logic to flop                          341     0.0000         0.0021
   port inputs                                        298     0.0746         0.0651
   SRAM pins                                          777     0.0018         0.1386
   mixed (19 combinations)                           1542     0.0204         0.1260
   other                                                6     0.0000         0.0008
   all hold buffers                                  7937     0.1658         0.4841

Shift paths alone take 3,708 buffers, and 1,558 of the mixed ones also sit on
a shift path (the largest groups: 709 on SRAM inputs and logic, 253 on SRAM
inputs, logic and a shift path across unit gates, 229 on logic and such a
shift path). Only one shift path runs between two flops of one leaf net. The
stitch by location after global placement puts a neighbour on another leaf
net almost every time, and 1,360 of the 1,408 paths inside one unit gate
take a single buffer, while the paths across unit gates take up to nine.

Shift buffers cost almost nothing in standby, because the chain flops hold
their values there. Idle hold power sits on the two inputs that carry noise:
the monitor lane capture flops (to the FIFO words, 0.065 mW, and to their
chain neighbours) and the header pins (0.075 mW).

Standby power by what toggles it
--------------------------------

.. code-block:: text

   Row                                                               Cells  idle (mW)  workload (mW)
   (a) lane noise: 64 capture data flops and their cone                618     0.1516         0.1517
   (b) header noise: port buffers, hold buffers, input register        388     0.1115         0.1915
   (c) clock top: clk_root, clk_root_0..7, 57 root gates                66     0.1564         0.2306
   (d) standby branch buffers                                           69     0.2391         0.2391
   (e) free-running flops on the standby branch                        169     0.1746         0.1950
   (f) update lane clock tree and flops                                 94     0.0925         0.0931
   (g) monitor lane clock trees and other lane flops                   700     0.1594         0.2550
   (h) other hold buffers                                             6541     0.0026         0.3305
   (j) gated subtrees and gated flops                                 8444     0.0452         4.5472
   (j) gates on the standby branch                                       8     0.0043         0.0043
   (j) logic and data buffers                                        40728     0.1174         1.7761
   (i) leakage, LVT / RVT / SLVT                                     58483     0.1634         0.1454
   standard cells                                                    58483     1.4183         8.1602

Rows (a) to (h) and (j) count internal and switching power, and (i) all
leakage. Row (a) is 0.054 mW in the 64 capture data flops, 0.087 mW in 480
hold buffers behind them and 0.010 mW of logic; it is the same in both
windows, since the bench drives new lane data on every edge in both. Row (b)
is 0.075 mW in 258 hold buffers on the header pins, 0.019 mW in the port
buffers, 0.014 mW of clock power in the 64 input data flops (their data does
not change in standby) and 0.004 mW in the input gate. Row (c) is 0.126 mW in
the nine root buffers (0.056 internal, 0.070 switching) and 0.030 mW in the
root gates' clock pins.

In release 1.1 the input data flops already load only on an accepted header:
the input gate passes the clock to two leaf gates whose enable is the
accept. Opening the input gate on ``hdr_valid`` stops only the ``input_clk``
net and the two leaf gates' clock pins in standby.

Budget of revision 1.2
----------------------

Every figure here is an estimate at TT on r18's tables. The lane figure
scales row (a) by the rate of valid beats in the bench's activity files
(1.57% of mon_clk cycles in idle, 49.8% in workload). The root figure comes
from the loads of the nine root buffers read on r18 with sign-off's
extraction at SS and the kit's tables, sized so that the 57 gate clock pins
stay under about 40 ps of slew at SS (BUFx10 at the pin, six or seven BUFx6f
and one BUFx8 beside the gates). The shift figure assumes that the shift
classes keep a tenth of their buffers.

.. list-table::
   :header-rows: 1

   * - Change
     - Idle (mW)
     - Workload (mW)
     - Ratio after it
   * - Release 1.1 (r18, measured)
     - 1.418
     - 8.160
     - 17.4%
   * - Scan chains in clock order
     - about -0.001
     - about -0.060
     - about 17.5%
   * - Capture data flops behind a gate on the lane's valid
     - about -0.148
     - about -0.075
     - about 15.8%
   * - Input gate opened on ``hdr_valid`` with the ready credit
     - about -0.016
     - 0
     - about 15.6%
   * - Top of the tree sized to its load
     - about -0.026
     - about -0.025
     - about 15.4%
   * - Revision 1.2 on paper
     - about 1.227
     - about 8.000
     - about 15.3%

The scan order removes power from the workload window almost alone, so it
raises the ratio slightly; it is an area change. The capture gate carries
most of the standby saving. On paper the four changes reach about 15.3%,
so about 0.03 mW more must leave standby. The next largest rows that no
change above touches are the standby branch (0.239 mW in both windows) and
the 258 hold buffers on the header pins (0.075 mW in standby), which toggle
with the pins. The last could be met by one matched delay cell per header
input in place of chains of BUFx2, as at the lane capture flops; that is
not estimated here.

Not done here: no standby figure in this record was measured on a changed
database, and the capture gate's enable timing is estimated only in the
review of the 1.2 direction (design review, I1).

# MRC: DRAM retraining coordinator and request hold queues

MRC is the block of a CXL memory expander that sits between the CXL
transaction layer and two DDR5-6400 channels (four 40-bit subchannels of two
ranks each). It queues each request header in the hold ring of its rank and
releases it to one of four subchannel controllers, while four drift trackers
fold PHY phase-error samples into per-bit filters and two retrain sequencers
send new delay codes to a drifted rank during its refresh, holding that
rank's requests meanwhile. It is one flat level, `mrc`, in ASAP7 at an
800 MHz core clock, with about 50,000 cells and twelve 128x64 SRAMs.

![Floorplan of mrc: the hold ring pairs across the middle, the trim tables in a column at the east edge, cells coloured by unit, ports by edge](doc/floorplan.png)

The picture is the routed database of run r17 (revision 1.1), drawn by `make pictures`,
which also writes [doc/clock_top.png](doc/clock_top.png) (the core_clk tree
from the pin to the first clock gates) and [doc/layout.png](doc/layout.png)
(the routed GDS, M4 to M7). Cells that synthesis left unnamed take the unit
of the named cells on their nets.

## Status

**Release 1.0** is the release, at commit 90e4b65 (the flow and RTL that
built the release database). The routed, extracted design of run r15 went
through a whole `signoff run` in both modes at SS, TT and FF, with `--record`
and with `--release`; both ended:

```
SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Its database is rebuilt by `git checkout 90e4b65` and `make signoff` on 8
threads (about three hours); `6_final.odb` then has sha256
78e5ad887b258ae0. A clean checkout of fe5997a (the same flow and RTL) did so
bit for bit in this revision's work, and sign-off's power check gave the
release's idle figures again (2.416 against 8.649 mW, 27.9%). One own target
of release 1.0 stays open: the idle ratio, 27.9% against 15%.

**Revision 1.1** (standby power) is at HEAD and is not released. It moves the
57 unit and SRAM gates to the root of the core_clk tree (record
[runs/r16_standby.rst](runs/r16_standby.rst)). Its routed database of run
r17 (commit ca8f741) has, in the project's own scripts, standby power at
17.3% of full load (1.410 against 8.142 mW, sign-off's power check at TT;
1.0: 2.416 against 8.649 mW). Of the own targets run on it (clock figures,
scan shift, four-state and two-state resets, gated flops, SLVT share) all
are met except the core_clk skew, 87.9 ps
against 80 ps: four ring-open enable flops at the root sit 30 ps ahead of the
rest and one register behind a balancing buffer 6 ps behind, while the other
7,080 registers lie within 49 ps (282 to 331 ps, sign-off's extraction).
The skew fix is an ECO round on the routed database that did not fit in this
work. A whole `signoff run signoff/mrc.toml --record` on the r17 database
ended `SIGNOFF FAIL mrc (not signed off): 27 passed; failed: clocks`: 13
clock pins see up to 141.5 ps of slew against 60 ps at TT, below one leaf
buffer of the builder that drives flops 105 um apart. These misses are listed in
[signoff/pending](signoff/pending), and `runs/signoff.csv` holds r17's
recorded figures. The table below is release 1.0's (run r15).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in func and shift | WNS >= 0 at SS, TT, FF | +49.9 ps SS (sign-off) | r15, 90e4b65 |
| Hold in func and shift | >= 0 | +23.2 ps SS, +15.2 ps TT, +7.4 ps FF (sign-off; r07: -18.1 ps FF) | r15, 90e4b65 |
| Lane capture hold in shift | >= 0 | 15.3 to 60.2 ps at every corner (lane report; r06: -204.4 ps) | r15, 90e4b65 |
| Slew, capacitance, port buffers | Liberty's and the SDC's | pass | r15, 90e4b65 |
| Clock slew at register pins | 60 ps | 54.3 ps at TT, 0 of 7,929 pins over (r07: 111.3 ps) | r15, 90e4b65 |
| DRC, LVS, routing, antenna | clean | 0 DRC, LVS and router violations; the kit has no antenna rules | r15, 90e4b65 |
| Final netlist against synthesized netlist (equiv) | proved | proved | r15, 90e4b65 |
| Final netlist against the RTL (rtl) | proved | 8,071 of 8,075 registers' next states proved, 0 differences in 64 random runs | r15, 90e4b65 |
| Clock-domain crossings | listed and structured | pass | r15, 90e4b65 |
| Bench on both netlists (gatesim) | pass | pass | r15, 90e4b65 |
| Static IR drop per rail, bumps as feed points | 3% | 1.375% (9.6 mV) | r15, 90e4b65 |
| Headers accepted, sustained workload | 1000 per 1000 cycles | 1000 | bench `workload`, r15 |
| Worst unheld request latency | <= 7 cycles | 7 | bench `workload`, r15 |
| Oldest held request, drift injection at the slowest ready | 700, 730, 760 cycles | 460, 458, 453 | bench `drift`, r15 |
| Hold start and last code inside each rank's refresh | 236 cycles | hold ends by 169, last code by 166 | bench `drift`, r15 |
| RTL lines and branches covered | 90%, 90% | 99.7%, 99.7% | signoff coverage, r15 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants, r15 |
| Cells (estimate 50,000) | nearest 50,000 | 50,307 synthesized, 56,869 placed | r15 |
| Die area | at most 21,600 um2 | 21,561 um2 | r15 |
| core_clk insertion at SS | 350 ps | 316.4 ps | r15, routed, `make clock-figures` |
| core_clk skew at SS | 80 ps | 42.0 ps | r15, routed, `make clock-figures` |
| Unit gate clock-gating setup at SS | >= 0 | +307.3 ps | r15, routed, stage figures |
| upd_clk insertion to its pins | 420 ps | 370.4 to 371.6 ps | r15, routed |
| Monitor lane capture skew | 60 ps | 5.0 to 14.6 ps | r15, routed |
| Update lane pin skew | 80 ps | 9.0 to 14.8 ps | r15, routed |
| Idle standard-cell power against full load | <= 15% | 27.9% (2.416 against 8.649 mW, TT, miss) | r15, sign-off's power check |
| Flops behind clock gates | >= 90% | 94.3% (final netlist) | r15 |
| SLVT share of instances | <= 32% | 13.25% (final netlist) | r15 |
| Scan shift through every chain | 21 of 21 | 21 of 21 on the routed database | r15 |
| No control output unknown after reset (four-state) | 0 | 0 | r15 |
| Outputs differing after reset from random starts (two-state) | 0 | 0 of 8 runs | `make two-state-reset`, r15 |
| Hand-off models against the block | within 15 ps, every port | 1,063 and 1,076 values, worst 2.1 ps | `make handoff-check`, r15 |
| Utilization at floorplan | 52% | 52.3%; 55.7% routed | p1, r15 |

Setup and hold are sign-off's figures (extracted parasitics, 5% OCV). The
SRAM timing rests on derived slow and fast views, so every figure that
involves a macro is an estimate. The records of the runs are in
[runs/](runs/runs.rst).

## RTL freeze and later changes

The RTL was frozen as of commit 96f281a. Two later changes each name the
report that gave their reason:

- 3b618fd: idle clock gating (a notice gate in each drift tracker, the
  scheduler's prescaler split into an ungated low part and a gated upper
  part), for the idle power record r09 (29.2% against 15%). It went through
  a review from the requirements and the specification (G1 to G5 in the
  design review).
- 6bb0b16: the rings' cycle counters back on the free clock, because that
  review showed that the gated counter breaks the defer check's exact timing
  (G1).

- 73fb6d3: revision 1.1 for standby power (the idle report of r15, 27.9%
  against 15%): one ring cycle count shared by the eight rings, the ports'
  notice flags behind the port gate, which a posted notice opens, and the
  notice slot gate opened only on a post into a free slot. Each change keeps
  every register's value in every cycle. It went through a review from the
  requirements and the specification (H1 to H6), and `make lockstep` runs
  the 1.0 and 1.1 blocks side by side and compares every output, the ring
  counts, age bounds and notice state in every cycle.

Synthesis changed too (run r10): register arrays are mapped to flops before
generic synthesis and every flop takes its register bit's name, which the
comparison with the RTL pairs on.

## Clock tree

Since revision 1.1 the 57 unit and SRAM gates stand in rows beside the
core_clk pin, so that a closed gate stops its whole subtree and only the
root, the gates' clock pins and a short standby branch run in standby. The
pin drives one buffer, which drives eight buffers beside the gates and the
standby branch's own buffer. The tree builder moves a gate to the centre of
its sinks, so the hook returns each gate to its place, chains buffers on the
long gated nets, sizes the standby branch from BUFx2 up by slew, and
balances every branch below its gate (run r17,
[runs/r16_standby.rst](runs/r16_standby.rst)). Below the gates the tree is
built as in 1.0: the builder's dummy loads and single-load buffers out,
leaf gates of up to 72 registers driving them directly, padding off the
latest path, and small buffers at the top of each early branch (run r07). Since run r14 a leaf gate with more than 40
registers is cloned, each copy driving at most 36 of them, the padding
buffers are sized to their loads, and the nets that reach registers carry no
non-default rule: in r07 a gate on 64 registers put up to 111 ps of slew on
their clock pins, and the wide spacing of those nets made detailed routing
take 2 h 9 min. Each monitor lane's 17 capture flops hang on one buffer at
their pins, and each capture input passes the same delay cells for hold in
shift. [doc/clock_top.png](doc/clock_top.png) shows the tree's top, and
[runs/r07_closure.rst](runs/r07_closure.rst) reads its latest path stage by
stage.

## The ECO

Two scripted stages edit the routed database before GDS, each rerouting only
the nets that it touched (`flow/eco_route.tcl`). The first,
`flow/eco_clock.tcl` (`make eco-clock`, `5_3_clock.odb`), mends the clock
tree from the extracted routed wires (`flow/eco_clock_list.tcl`, one corner
a session): every clock net with a register pin over 55 ps of slew at TT,
where sign-off judges it, is split by location when its loads lie more than
80 um apart, each distant group behind a buffer at its centre, or else gets
a bigger driver; then registers earlier than the latest one less 70 ps get
a delay buffer on their clock pin. Each edit is judged by what it changes in
the placement estimate, added to the extracted figure. On run r17's routed
database it split two nets (the standby leaf that reached three port enable
flops across the die, and tracker 0's notice leaf), sized up twelve drivers
and padded the four ring-open flops at the root: core_clk skew went from
87.9 to 61.3 ps and the worst register clock slew at TT from 141.5 to
55.1 ps (run r18, [runs/r18_clock_eco.rst](runs/r18_clock_eco.rst)).

`flow/eco.tcl` is the second and last stage before GDS: `make final` takes its
database (`5_4_eco.odb`). Its edits are a list (`ECO_EDITS`): drivers sized up
for slew, buffers on scan ports without one, delay cells at scan inputs short
of hold, and a delay chain ahead of the lane capture flops, which is kept but
no longer used. The scan inputs are listed by `flow/eco_hold_list.tcl` from
the extracted routed wires, one corner and mode a session as sign-off times
them: with both corners loaded in one session, the fast corner's hold read
+10.0 ps where sign-off read -18.1 ps (r07's database, run r14). Run r12
found why the r06 ECO did not converge: the router checked the wires that it
read back against the clock nets' non-default rules. The ECO lifts those
rules on nets that keep their wires and restores them, and with no edit it
reproduces the routed database with 0 violations.

## Known weaknesses

- The idle ratio is 17.3% against 15% at HEAD (run r17) and 27.9% in
  release 1.0, after four attempts (r06 29.3%, the r06 tree with smaller
  padding 25.6%, r07 28.0%, r17 17.3%). What is left runs in standby by
  design: the root and standby branch (0.357 mW), the monitor lanes, the
  free-running flops and the logic on their paths.
- At HEAD the core_clk skew is 87.9 ps against 80 ps (r17), from four
  enable flops at the root and one register behind a balancing buffer; the
  fix is an ECO edit that has not been made.
- Hold at FF is met by 7.4 ps (lane 2, capture flop to gated FIFO). Flat
  timing at a top can read hold inside a block a few picoseconds worse than
  the block alone, so a top should time the block flat once.
- The last hold misses are mended by the ECO (r15: 51 delay cells) rather
  than by the flow's repair, which works from placement and global-route
  estimates with both corners in one session; on r07's routed wires such a
  session read the FF hold 28 ps better than sign-off did.
  The ECO leaves inputs fed from ports (47 under 8 ps at FF in r15, all met
  in sign-off) to the port budgets.
- The tree's upper levels are the builder's. A designed trunk with a hub and
  taps put the registers 30 ps later than the builder's levels and was
  dropped (r07).
- One mutant survives: a ring's output-stage count without its reset. The
  port empties the stage within seven edges of reset, so no port shows it
  after a legal reset (r08).
- Prefetch codes are checked exactly only where a sequencer is free and no
  other rank is due (`drift`, `reset_mon`); elsewhere the bench accepts the
  window from the first possible flag to the refresh. The trace checker
  judges defer decisions with the loose bounds, not the exact cycle.
- The two-state reset check draws random states at power-up only.
- The scan simulation checks shift only, not capture or fault coverage.
- The hand-off models carry no on-chip variation, and their update-lane arcs
  are derived from the block's own timing (r13). The PHY slice's outline is
  a placeholder.
- The SRAM timing rests on derived slow and fast views, so every figure that
  involves a macro is an estimate.
- Idle power leaves out glitches, as sign-off's power check states.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the MRC block specification, the MRC interface specification, the integration notes, the design review, the lane timing reports, the layout and clock-tree pictures |
| `rtl/` | SystemVerilog, one module per file; `mrc.sv` is the top |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench, eleven runs |
| `model/` | reference model in Python, trace checker and its tests |
| `constraints/` | SDC for `func` and `shift`, scan ports |
| `flow/` | ORFS configuration and the project's hooks: synthesis, floorplan, pins, power grid, scan, clock tree, ECO, hand-off views, checks |
| `phy/` | black-box views of one PHY slice (Verilog, Liberty, LEF) and the flat lane timing setup |
| `mk/` | make targets of the hand-off views, power, pictures and reset tests |
| `scripts/` | derived SRAM views, floorplan check, gated-flop and SLVT shares, four-state and two-state reset, scan shift, idle power ratio and breakdown, clock figures, lane report, hand-off checks, bump feed points, pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and their records |
| `tests/` | test inputs written for the project's own checks, the reset and scan benches |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the design off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout
and Python 3 with pytest, and the ASAP7 kit of the flow.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/mrc.toml --only lock,design,bench,coverage,mutants`, the
model's tests, the flow through detailed placement (it stops on an
unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
an unconnected supply), the floorplan and scan check, `signoff run --early`
on the placed database, and the own target checks, each with a bad input
that it must reject. Single steps: `make synth`, `make place`, `make timing`,
`make check-floorplan`, `make early`, `make four-state`, `make two-state-reset`,
`make gated-flops`, `make vt-share`, `make function`. Outside CI, `make lockstep`
compares release 1.0's RTL with the working RTL cycle by cycle, `make cts-power`
estimates the standby ratio of the clock-tree database, and `make root-gates`
lists every root gate's clock-gating slack; each has a `-fails` target with a
bad input.

The whole level is rebuilt and judged by

    make signoff

which runs the flow from synthesis to GDS (`make final`: synthesis,
floorplan, placement, clock tree, routing, the ECO and the final stage,
each stage redone only when the content of its inputs changes), writes the
hand-off views (`make handoff`: GDS, abstract LEF, netlist, SPEF per corner,
a Liberty model per mode and corner with the update-lane arcs added, the
SDC of each mode and a manifest), checks the models against the block
(`make handoff-check`), times the lanes flat with the PHY views
(`make handoff-lanes`), writes the lane report (`make lane-report`), runs
the own target scripts on the final database (four-state, two-state reset,
gated flops, SLVT share, scan shift, clock figures, idle power and its
breakdown, each with its bad input), and then the whole `signoff run`. It takes about three hours on 8 threads and is
not part of CI. It ends with a list of what failed, and exits 1 until the
design is signed off and every own target is met; at release 1.0 that leaves idle-power, and at HEAD idle-power and clock-figures (run r17). `make bumps` regenerates the IR drop's feed points in
`signoff/mrc_bumps.toml` from the final database.

A clean clone of b01d767, updated to 90e4b65 before its routing stage (the
stages up to the clock tree have the same inputs at both commits), ran
`make signoff` on 8 threads in about three hours. It rebuilt the release
database bit for bit (6_final.odb sha256 78e5ad887b258ae0, as in
`build/handoff/MANIFEST.txt`; the GDS stream differs in its checksum only),
the same pictures, and hand-off models that agree with the block. Its list
of what failed:

```
signoff: SIGNOFF FAIL mrc (not signed off): 25 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
signoff: failed: idle-power power-breakdown signoff-command
```

slack and clocks failed only on the three pending rows that 908137b removed
once nothing failed under them, and record because the
`runs/signoff.csv` of 90e4b65 still held the figures of run r06 (hold
-204.4 ps among them), which the record run of r15 rewrote in 908137b; idle-power fails on the open ratio
(27.9%); power-breakdown stopped on an instance whose internal power is
-1.5e-15 W, which the script refused as negative and now accepts (internal
power only). `lock` is not applicable in a clone outside the project's
workspace. Pulled to bc49e2d, the same clone's `signoff run signoff/mrc.toml`
on that database ended `SIGNOFF PASS mrc: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults`.

`build/` holds every result and is never committed.

`make -n` runs every recipe that calls make itself, and the flow's stage
targets do, so it rebuilds rather than prints: use it only on single
scripts. `make idle-power` and `make handoff` take the final database, so
they run the flow first when its inputs changed.

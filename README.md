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

The picture is the routed database of run r24 (release 1.2), drawn by `make pictures`,
which also writes [doc/clock_top.png](doc/clock_top.png) (the core_clk tree
from the pin to the first clock gates) and [doc/layout.png](doc/layout.png)
(the routed GDS, M4 to M7). Cells that synthesis left unnamed take the unit
of the named cells on their nets.

## Status

**Release 1.2** is the release, at commit 8d40818 (the flow, RTL and
sign-off configuration that built and judged the release database, run
r24). The commits after it change documents and records, and add a second
bad input to the clock figures' own check (feeec0b), which the release
database was run against. Revision 1.2 is a power and area revision with
the same behaviour at every port in every cycle as 1.1 (`make lockstep`).
It orders the scan chains by the built clock tree and sizes the tree's top
to its load (record [runs/r19_scan_order.rst](runs/r19_scan_order.rst)),
gates each monitor lane's 16 data capture flops on the lane's valid pin and
opens the intake's input gate only on an accepted header
([runs/r20_capture_gate.rst](runs/r20_capture_gate.rst)), and mends the
routed clock tree in up to two rounds
([runs/r23_release_1_2.rst](runs/r23_release_1_2.rst)).

Run r24 built the release commit from an empty build folder with `make
signoff` on 8 threads in 4 h 21 min (the flow's stages 3 h 8 min, the
hand-off, own scripts and sign-off the rest). Its routed, extracted database
went through a whole `signoff run` in both modes at SS, TT and FF, with
`--record` and then with `--release`:

```
SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Its `6_final.odb` has sha256 a565b110408c6c79 and its GDS 831378fbde726654.

Every own target is met, the idle ratio among them: 14.9% against at most
15% (1.181 against 7.938 mW of standard cells by sign-off's power check at
TT over the bench's idle and workload windows, as in 1.0 and 1.1; 1.1 read
17.4% and 1.0 27.9%). Nothing is pending in
[signoff/pending](signoff/pending).

Against 1.1, the cells fall from 58,483 to 54,214 and the hold buffers from
7,937 to 3,965, setup at SS rises from +31.3 to +48.9 ps, and hold at FF
is +7.9 ps (1.1: +8.1 ps). The lane capture skew rises from at most
14.3 ps to at most 32.8 ps at SS, since 16 of each lane's 17 flops now sit
behind the data gate, and the core_clk skew is 66.2 ps (1.1: 61.3 ps).

**Release 1.1** (commit 2e9559b, run r18, `6_final.odb` sha256
d8f90a45f9df18fa) stays buildable: `git checkout 2e9559b` and `make
signoff` on 8 threads. Its stages before the ECOs were built in run r17 and
were not rebuilt from an empty folder. It signed off with `SIGNOFF PASS`
with `--record` and `--release`, and its idle ratio was 17.4% (1.418
against 8.160 mW); its target table is in the README of 310397a.

**Release 1.0** (commit 90e4b65, run r15, `6_final.odb` sha256
78e5ad887b258ae0) stays buildable: `git checkout 90e4b65` and `make
signoff` on 8 threads (about three hours). A clean checkout of fe5997a (the
same flow and RTL) rebuilt it bit for bit, and sign-off's power check gave
its idle figures again (2.416 against 8.649 mW, 27.9%). Its sign-off ended
`SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults` with `--release`; its target table is in the README
of be283af.

The table is release 1.2's (run r24, commit 8d40818).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in func and shift | WNS >= 0 at SS, TT, FF | +48.9 ps SS (sign-off; 1.1: +31.3 ps) | r24 |
| Hold in func and shift | >= 0 | +12.7 ps SS, +10.8 ps TT, +7.9 ps FF (sign-off) | r24 |
| Lane capture hold in shift | >= 0 | 17.2 to 57.1 ps at every corner, gate enables included (lane report) | r24 |
| Slew, capacitance, port buffers | Liberty's and the SDC's | pass | r24 |
| Clock slew at register pins | 60 ps | 53.7 ps at TT, 0 of 7,866 pins over | r24 |
| DRC, LVS, routing, antenna | clean | 0 DRC, LVS and router violations; the kit has no antenna rules | r24 |
| Final netlist against synthesized netlist (equiv) | proved | proved | r24 |
| Final netlist against the RTL (rtl) | proved | all but 4 of 25,628 compare points proved, those 4 on 20,000 random cycles | r24 |
| Clock-domain crossings | listed and structured | pass | r24 |
| Bench on both netlists (gatesim) | pass | pass | r24 |
| Static IR drop per rail, bumps as feed points | 3% | 1.311% (9.2 mV, VSS; VDD 1.307%) | r24 |
| Headers accepted, sustained workload | 1000 per 1000 cycles | 1000 | bench `workload`, r24 |
| Worst unheld request latency | <= 7 cycles | 7 | bench `workload`, r24 |
| Oldest held request, drift injection at the slowest ready | 700, 730, 760 cycles | 460, 458, 453 | bench `drift`, r24 |
| Hold start and last code inside each rank's refresh | 236 cycles | hold ends by 169, last code by 166 | bench `drift`, r24 |
| RTL lines and branches covered | 90%, 90% | 99.7%, 99.7% | signoff coverage, r24 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants, r24 |
| Cells (estimate 50,000) | nearest 50,000 | 49,401 synthesized, 54,214 routed (1.1: 49,693 and 58,483) | r24 |
| Hold buffers | explained by class | 3,742 at the tree, 3,965 routed (1.1: 7,937), by class in the run record | r24, `make hold-buffers` |
| Die area | at most 21,600 um2 | 21,337 um2 (169.103 x 126.176 um) | r24 |
| core_clk insertion at SS | 350 ps | 322.4 ps | r24, routed, `make clock-figures` |
| core_clk skew at SS | 80 ps | 66.2 ps | r24, routed, `make clock-figures` |
| Unit gate clock-gating setup at SS | >= 0 | +67.1 ps, hold +158.8 ps at FF, both modes | r24, routed, `make root-gates` |
| upd_clk insertion to its pins | 420 ps | 339.6 to 345.4 ps | r24, routed |
| Monitor lane capture skew | 60 ps | 5.2 to 32.8 ps over SS, TT and FF | r24, routed, lane report |
| Update lane pin skew | 80 ps | 10.3 to 13.8 ps | r24, routed, lane report |
| Idle standard-cell power against full load | <= 15% | 14.9% (1.181 against 7.938 mW, TT; 1.1: 17.4%) | r24, sign-off's power check |
| Flops behind clock gates | >= 90% | 95.96% (final netlist) | r24 |
| SLVT share of instances | <= 32% | 14.24% (final netlist) | r24 |
| Scan shift through every chain | 21 of 21 | 21 of 21 on the routed database | r24 |
| No control output unknown after reset (four-state) | 0 | 0 | r24 |
| Outputs differing after reset from random starts (two-state) | 0 | 0 of 8 runs | `make two-state-reset`, r24 |
| Hand-off models against the block | within 15 ps, every port | 1,063 and 1,076 values, worst 1.7 ps | `make handoff-check`, r24 |
| Utilization at floorplan | 52% | 52.3%; 54.5% routed (stage figure), 55.2% by sign-off | r24 |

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

- 6b8f775: revision 1.2 for standby power (the breakdown of release 1.1,
  17.4% against 15%): each monitor lane's 16 data capture flops behind a
  clock gate at the pins opened by the lane's valid pin, and the intake's
  input gate opened only on an accepted header. It went through a review
  from the requirements and the specification (I1 to I9, and Q1 to Q5 on the
  clock structure and timing), and `make lockstep` compares it with 1.1 in
  every cycle, each captured beat included.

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
take 2 h 9 min. Since revision 1.2 the pin buffer and the eight root
buffers take the smallest size that meets their slew, the standby branch
is sized from a ladder of buffers, and the scan chains are ordered after the
tree from its leaf nets (run r19). Each monitor lane's capture buffer at the
pins drives the lane's data gate, which clocks the 16 data flops, and a
BUFx4 for the valid flop, matched to the gate by arrival; every capture
input passes the same delay cells for hold in shift, and the gate's enable
is taken from the end of the valid input's chain (run r21a).
[doc/clock_top.png](doc/clock_top.png) shows the tree's top, and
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
The stage then checks its own edits on the new extraction
(`flow/eco_clock_check.tcl`), listing every register and SRAM clock pin over
60 ps at TT with its prediction. Where a register pin is still over 60 ps, a
second round gives each register pin over 57 ps a buffer of its own beside
it and checks again: in r24 the first round's split left one flop at
60.5 ps at the end of a long rerouted wire, and the second round's one
buffer brought the worst pin to 53.7 ps.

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

- The idle ratio meets its 15% target by 0.1 point (14.9%, r24). In
  standby the standby branch takes 0.240 mW, the free-running flops
  0.178 mW, leakage 0.171 mW, the clock top 0.134 mW, the monitor lane trees
  0.103 mW, the header's port buffers and input register 0.094 mW and the
  update lanes 0.092 mW (`make standby-breakdown`, run record), so a change
  that adds standby activity can push it over.
- The clock ECO judges its edits by the placement estimate, which misses a
  rerouted wire's detour (r18: trim table 3's SRAM pin 60.3 ps against
  40.7 ps predicted; r24: a split net's flop 60.5 ps). Its check after the
  reroute and the second round catch such pins, but the second round's
  buffers are judged by slew only; the skew is read afterwards by the clock
  figures (66.2 ps in r24).
- Hold at FF is met by 7.9 ps (a trim table's write data pin). Flat
  timing at a top can read hold inside a block a few picoseconds worse than
  the block alone, so a top should time the block flat once.
- The last hold misses are mended by the ECO (r24: 59 delay cells) rather
  than by the flow's repair, which works from placement and global-route
  estimates with both corners in one session; on r07's routed wires such a
  session read the FF hold 28 ps better than sign-off did.
  The ECO leaves inputs fed from ports to the port budgets (none under 8 ps
  in r24; 47 at FF in r15, all met in sign-off).
- The valid flop's BUFx4 in each lane was picked by measured arrival once
  and stands in the clock-tree hook by name; the lane report on the routed
  database checks the match (capture skew at most 32.8 ps in r24), and the
  flow does not measure it again.
- The ECO's capture delay insertion (`flow/eco.tcl`) is not among its
  default edits and has not been run since the data gate was added.
- After DRT-1231 the ECO's reroute runs the detailed route again from the
  guides; that retry has not been seen to finish (run r22).
- The IR drop's feed points (`signoff/mrc_bumps.toml`) were generated from
  release 1.1's database; the 1.2 outline is 0.2 um smaller, and each of the
  27 VDD and 30 VSS points lies on an M9 strap of r24's abstract. `make
  bumps` regenerates them from the final database.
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
compares release 1.1's RTL (2e9559b) with the working RTL cycle by cycle, `make cts-power`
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
breakdown, each with its bad input), and then the whole `signoff run`. It is
not part of CI. It ends with a list of what failed, and exits 1 until the
design is signed off and every own target is met. For release 1.2 (run r24)
it ran on 8 threads from an empty build folder in 4 h 21 min, while the
`--record` and `--release` runs went alongside it on the final database, and
ended:

```
signoff: SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
signoff: every own script passed and the command signed the design off
```

At releases 1.0 and 1.1 it listed idle-power as failed. `make bumps`
regenerates the IR drop's feed points in `signoff/mrc_bumps.toml` from the
final database.

For release 1.0, a clean clone of b01d767, updated to 90e4b65 before its routing stage (the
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

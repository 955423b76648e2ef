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

The picture is the routed database of run r25 (release 1.3), drawn by `make pictures`,
which also writes [doc/clock_top.png](doc/clock_top.png) (the core_clk tree
from the pin to the first clock gates) and [doc/layout.png](doc/layout.png)
(the routed GDS, M4 to M7). Cells that synthesis left unnamed take the unit
of the named cells on their nets.

## Status

**Release 1.3** is the release. Its database is run r25, built from an
empty build folder with the RTL, flow and sign-off configuration of commit
c1e085a. The later commits up to the one that states this release change
no input of a layout stage: they add the own checks of the revision
(`make gate-lane`, `make handoff-shift`, the idle ratio held to SS), the
hand-off's flat shift constraints, and documents, and `make signoff` keeps
every stage by its content stamp. Revision 1.3 mends a simulation race at
the update lanes: the beat register now loads only at the core edges at
which `upd_clk` rises, so RTL and gate netlists send every retrain stream
at the same edges in both phases of the divider (record
[runs/r25_release_1_3.rst](runs/r25_release_1_3.rst)). The RTL's pins are
the same as 1.1's and 1.2's in every cycle (`make lockstep`).

Commit 9916ec5 adds a test of the drift threshold's boundary: the bench
`tests/threshold` leaves one rank's filter in every lane exactly at the
threshold and the other's one below it, in both directions, and checks that
only the first rank is retrained. The locked bench also passes on RTL that
sets the flag only above the threshold; this bench fails on it. The RTL,
the locked bench and the inputs of every layout stage are unchanged, so
release 1.3's figures stand. Run r26 rebuilt the layout at 75cc212 from an
empty build folder (GDS equal to r25's) and ran `signoff run --release`
with the configuration that adds this bench and its planted fault:

```
SIGNOFF PASS mrc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
```

(record [runs/r26_threshold_bench.rst](runs/r26_threshold_bench.rst)).

**The block is not signed off.** The command passes, but one own target is
missed: idle standard-cell power is 27.1% of full load at SS (2.082 against
7.687 mW), against at most 15%. The requirements judge it at SS, 0.63 V,
100 C, where the earlier releases were judged at TT (1.2 read 14.9% there).
At SS, leakage is 1.221 of the 2.082 mW in standby, 0.924 mW of it in the
SLVT cells. The item stands in [signoff/pending](signoff/pending), and no
change to meet it went into this revision.

Run r25 ran `make final` on 12 threads in 2 h 50 min and then `make
signoff`, which wrote the hand-off views and ran the own scripts and the
whole `signoff run` in 1 h 35 min. Its routed, extracted database went
through a whole `signoff run` in both modes at SS, TT and FF, with
`--record` and then with `--release`:

```
SIGNOFF PASS mrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

`make signoff` ended:

```
signoff: SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
signoff: failed: idle-power
```

Its `6_final.odb` has sha256 e5c8f8f02e1f0231 and its GDS 474623aa5c0282c9.

Against 1.2, setup at SS falls from +48.9 to +13.7 ps and hold at FF from
+7.9 to +1.8 ps (a trim table's address pin), with a new placement of
nearly the same netlist (49,080 cells synthesized against 49,401). The die
is 168.886 x 126.016 um, 0.2 um narrower, so the pins and the PHY slices'
origins moved with it.

**Release 1.2** (commit 8d40818, run r24, `6_final.odb` sha256
a565b110408c6c79) stays buildable: `git checkout 8d40818` and `make
signoff` on 8 threads (4 h 21 min from an empty folder). It signed off
with `SIGNOFF PASS` with `--record` and `--release`; its idle ratio, then
judged at TT, was 14.9%; its target table is in the README of 89c3a84.

**Release 1.1** (commit 2e9559b, run r18, `6_final.odb` sha256
d8f90a45f9df18fa) stays buildable: `git checkout 2e9559b` and `make
signoff` on 8 threads. Its stages before the ECOs were built in run r17 and
were not rebuilt from an empty folder. It signed off with `SIGNOFF PASS`
with `--record` and `--release`, and its idle ratio was 17.4% at TT (1.418
against 8.160 mW); its target table is in the README of 310397a.

**Release 1.0** (commit 90e4b65, run r15, `6_final.odb` sha256
78e5ad887b258ae0) stays buildable: `git checkout 90e4b65` and `make
signoff` on 8 threads (about three hours). A clean checkout of fe5997a (the
same flow and RTL) rebuilt it bit for bit, and sign-off's power check gave
its idle figures again (2.416 against 8.649 mW, 27.9% at TT). Its sign-off ended
`SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults` with `--release`; its target table is in the README
of be283af.

The table is release 1.3's (run r25, built at c1e085a).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in func and shift | WNS >= 0 at SS, TT, FF | +13.7 ps SS (sign-off; 1.2: +48.9 ps) | r25 |
| Hold in func and shift | >= 0 | +13.3 ps SS, +11.0 ps TT, +1.8 ps FF (sign-off) | r25 |
| Lane capture hold in shift | >= 0 | 14.4 to 57.3 ps at every corner, gate enables included (lane report) | r25 |
| Slew, capacitance, port buffers | Liberty's and the SDC's | pass | r25 |
| Clock slew at register pins | 60 ps | 54.6 ps at TT | r25 |
| DRC, LVS, routing, antenna | clean | 0 DRC, LVS and router violations; the kit has no antenna rules | r25 |
| Final netlist against synthesized netlist (equiv) | proved | proved | r25 |
| Final netlist against the RTL (rtl) | proved | all but 4 of 25,607 compare points proved, those 4 on 20,000 random cycles | r25 |
| Clock-domain crossings | listed and structured | pass | r25 |
| Bench on both netlists (gatesim) | pass | pass | r25 |
| Update lane pins, RTL against a gate netlist | equal in both divider phases | equal at 3,953 edges, 5 streams in each phase | `make gate-lane` |
| Drift flag at the threshold, every lane, read and write | set at \|acc\| equal to the threshold, not one below | rank retrained at 39 (read) and 38 (write) in all 4 lanes; none at 38 and 37 | `make threshold-bench`, 9916ec5 |
| Static IR drop per rail, bumps as feed points | 3% | 1.621% (10.2 mV) at SS | r25 |
| Headers accepted, sustained workload | 1000 per 1000 cycles | 1000 | bench `workload`, r25 |
| Worst unheld request latency | <= 7 cycles | 7 | bench `workload`, r25 |
| Oldest held request, drift injection at the slowest ready | 700, 730, 760 cycles | 460, 458, 453 | bench `drift`, r25 |
| Hold start and last code inside each rank's refresh | 236 cycles | hold ends by 169, last code by 166 | bench `drift`, r25 |
| RTL lines and branches covered | 90%, 90% | 99.7%, 99.7% | signoff coverage, r25 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants, r25 |
| Cells (estimate 50,000) | nearest 50,000 | 49,080 synthesized, 53,951 routed (1.2: 49,401 and 54,214) | r25 |
| Hold buffers | explained by class | 3,804 at the tree, 3,955 routed (1.2: 3,965), by class in the run record | r25, `make hold-buffers` |
| Die area | at most 21,600 um2 | 21,282 um2 (168.886 x 126.016 um) | r25 |
| core_clk insertion at SS | 350 ps | 341.8 ps | r25, routed, `make clock-figures` |
| core_clk skew at SS | 80 ps | 64.2 ps | r25, routed, `make clock-figures` |
| Unit gate clock-gating setup at SS | >= 0 | +45.7 ps (port 1's gate), hold +169.8 ps at FF, both modes | r25, routed, `make root-gates` |
| upd_clk insertion to its pins | 420 ps | 356.4 to 361.2 ps | r25, routed |
| Monitor lane capture skew | 60 ps | 6.0 to 33.3 ps over SS, TT and FF | r25, routed, lane report |
| Update lane pin skew | 80 ps | 5.3 to 18.7 ps | r25, routed, lane report |
| Idle standard-cell power against full load, SS | <= 15% | **missed**: 27.1% (2.082 against 7.687 mW; pending) | r25, sign-off's power check |
| Flops behind clock gates | >= 90% | 95.99% (final netlist) | r25 |
| SLVT share of instances | <= 32% | 14.55% (final netlist) | r25 |
| Scan shift through every chain | 21 of 21 | 21 of 21 on the routed database | r25 |
| Shift constraints of the hand-off time every chain input | 7,822 | 7,822 (273 with the sign-off SDC) | r25, `make handoff-shift` |
| No control output unknown after reset (four-state) | 0 | 0 | r25 |
| Outputs differing after reset from random starts (two-state) | 0 | 0 of 8 runs | `make two-state-reset`, r25 |
| Hand-off models against the block | within 15 ps, every port | 1,063 and 1,076 values, worst 1.7 ps | `make handoff-check`, r25 |
| Utilization at floorplan | 52% | 52.3%; 54.5% routed (stage figure), 55.15% by sign-off | r25 |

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

- c1e085a: revision 1.3, for the update lanes, whose output registers
  sampled the beat register at the edge at which it changed in one of the
  divider's two phases, so RTL and gate-level simulation sent such streams
  two core cycles apart. The beat register now loads only at the core edges
  at which `upd_clk` rises, flagged by the divider's new register
  `upd_rise`, and the lane's unit gate opens on the incoming valid. `make lockstep` shows the
  same pins as 1.1 in every cycle, and `make gate-lane` the same pins in RTL
  and in a gate netlist.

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
it and checks again: in r25 the first round left four register pins over
60 ps (up to 62.0 ps, 15.9 ps over their prediction), and the second
round's three buffers brought the worst register pin to 54.6 ps.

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

- The idle ratio is missed at SS: 27.1% against 15% (r25). In standby at
  SS the SLVT cells leak 0.924 mW, the LVT cells 0.241 mW, the standby
  branch takes 0.210 mW, the free-running flops 0.146 mW and the clock top
  0.119 mW (`make standby-breakdown`, run record). Without any SLVT leakage
  the ratio would still be 16.8%, so meeting it needs both a Vt trade on
  the slack that SS leaves (+13.7 ps) and less standby activity.
- The clock ECO judges its edits by the placement estimate, which misses a
  rerouted wire's detour (r18: trim table 3's SRAM pin 60.3 ps against
  40.7 ps predicted; r24: a split net's flop 60.5 ps; r25: an intake flop
  62.0 ps, 15.9 ps over its prediction). Its check after the
  reroute and the second round catch such pins, but the second round's
  buffers are judged by slew only; the skew is read afterwards by the clock
  figures (64.2 ps in r25).
- Hold at FF is met by 1.8 ps (trim table 0's address pin), where the hold
  ECO's own session read at least 6 ps more. Flat
  timing at a top can read hold inside a block a few picoseconds worse than
  the block alone, so a top should time the block flat once.
- The last hold misses are mended by the ECO (r25: 44 delay cells) rather
  than by the flow's repair, which works from placement and global-route
  estimates with both corners in one session; on r07's routed wires such a
  session read the FF hold 28 ps better than sign-off did.
  The ECO leaves inputs fed from ports to the port budgets (none under 8 ps
  in r25; 47 at FF in r15, all met in sign-off).
- The valid flop's BUFx4 in each lane was picked by measured arrival once
  and stands in the clock-tree hook by name; the lane report on the routed
  database checks the match (capture skew at most 33.3 ps in r25), and the
  flow does not measure it again.
- The ECO's capture delay insertion (`flow/eco.tcl`) is not among its
  default edits and has not been run since the data gate was added.
- After DRT-1231 the ECO's reroute runs the detailed route again from the
  guides; that retry has not been seen to finish (run r22).
- The IR drop's feed points (`signoff/mrc_bumps.toml`) were generated from
  release 1.1's database. r25's M9 straps stand at the same x positions,
  and `scripts/bump_sources.py` on r25's database puts its points on the
  same straps 0.167 um lower, with no bump off a strap. `make bumps`
  regenerates them from the final database.
- The tree's upper levels are the builder's. A designed trunk with a hub and
  taps put the registers 30 ps later than the builder's levels and was
  dropped (r07).
- Two mutants survive. One is a ring's output-stage count without its
  reset: the port empties the stage within seven edges of reset, so no port
  shows it after a legal reset (r08). The other loads `upd_rise` with 0
  instead of 1 at the edge that ends a core reset. From the next edge
  `upd_rise` is the complement of the divider flop whatever it held, and no
  beat is offered in that first cycle, so no port can show it. Both are
  reasoned, not proved.
- `make gate-lane` finds a same-edge race only where Verilator and Icarus
  order the events differently; it is not a timing check.
- The threshold boundary is tested by an extra bench (`tests/threshold`),
  since the bench of the specification is locked. Sign-off's coverage and
  mutants run it, but at a release only the locked bench counts, and
  gate simulation runs only the locked bench, so the boundary has not been
  simulated on a netlist (r26). Coverage and mutants report a failing extra bench as an error
  rather than a failure, which sign-off's faults check does not count as a
  catch, so the planted fault (`tests/faults`) is judged by
  `make threshold-bench` as an own command.
- The block specification gives each beat's fold latency (B or B + 1
  edges), while the bench and the model apply one latency per lane to the
  prefetch schedules. Their prefetch checks pass on this RTL.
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
| `tests/` | test inputs written for the project's own checks, the reset, scan, lock-step, gate-lane and threshold boundary benches, and the planted faults of sign-off's faults check |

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
`make gated-flops`, `make vt-share`, `make gate-lane`, `make threshold-bench`,
`make function`.
`make gate-lane` simulates the RTL in Verilator and a generic gate netlist
of it in Icarus from one stimulus and compares the update lane pins at every
core edge, with retrain streams in both phases of the divider. `make
threshold-bench` runs the threshold boundary bench in Verilator, and
`make threshold-bench-fails` runs it on RTL whose drift flag is set only
above the threshold, which it must reject. Outside CI, `make lockstep`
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
(`make handoff-check`), counts the chain inputs that the delivered shift
constraints time (`make handoff-shift`), times the lanes flat with the PHY views
(`make handoff-lanes`), writes the lane report (`make lane-report`), runs
the own target scripts on the final database (four-state, two-state reset,
gated flops, SLVT share, scan shift, the gate netlist's update lanes, clock figures, idle power and its
breakdown, each with its bad input), and then the whole `signoff run`. It is
not part of CI. It ends with a list of what failed, and exits 1 until the
design is signed off and every own target is met. For release 1.3 (run r25)
`make final` ran on 12 threads from an empty build folder in 2 h 50 min and
`make signoff` then took 1 h 35 min more, while the `--record` and
`--release` runs went alongside it on the final database. It ended:

```
signoff: SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
signoff: failed: idle-power
```

At releases 1.0 and 1.1 it listed idle-power as failed at TT, and at 1.3 at
SS. The layout stages repeat exactly only at a fixed thread count: the
Makefile's default, 12, is r25's. `make bumps`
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

# MRC: DRAM retraining coordinator and request hold queues

MRC is the block of a CXL memory expander that sits between the CXL
transaction layer and two DDR5-6400 channels (four 40-bit subchannels of two
ranks each). It queues each request header in the hold ring of its rank and
releases it to one of four subchannel controllers, while four drift trackers
fold PHY phase-error samples into per-bit filters and two retrain sequencers
send new delay codes to a drifted rank during its refresh, holding that
rank's requests meanwhile. It is one flat level, `mrc`, in ASAP7 at an
800 MHz core clock, with about 50,000 cells and twelve 128x64 SRAMs.

![Routed layout of mrc, M4 to M7: the ring pairs across the middle, the trim tables in a column at the east edge](doc/layout.png)

The picture is the routed GDS of run r06 (M4 to M7; the SRAMs have no drawn
layout, so only their pins and straps show).

## Status

The design is **not signed off**. The RTL is frozen as of commit 96f281a
(see below). The routed, extracted design of run r06 has been through a whole
`signoff run` in both modes at SS, TT and FF, twice (s1, and s2 with
`--record`, on the same database): 25 checks pass, among them drc, lvs,
routing, power, ir, gatesim, equiv, crossings, clocks and sdc, and rtl,
slack and electrical fail, each listed in
[signoff/pending](signoff/pending) with its figure. s2 ended SIGNOFF FAIL
only because the list still held a row for the missing record, which its
own `--record` made empty; that row is gone, so the three listed misses are
all that fail. The figures below come from those runs unless
the row names another.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup in func, core clock 1.25 ns | WNS >= 0 at SS, TT, FF | +59.1 ps SS, +182.8 TT, +236.4 FF | r06 s2, c128150 |
| Hold in func | >= 0 | +4.6 ps SS, +7.3 TT, +4.8 FF | r06 s2, c128150 |
| Setup and hold in shift (10 ns) | >= 0 | setup +967 ps; hold -204.4 ps SS on 68 lane capture flops (miss, ECO below) | r06 s2, c128150 |
| Slew, capacitance, port buffers | Liberty's and the SDC's | two pins 3.2 ps over 320 ps at SS, 12 unbuffered scan ports (miss, ECO below) | r06 s2, c128150 |
| DRC, LVS, routing, antenna | clean | 0 DRC, LVS and router violations; the kit has no antenna rules | r06 s2, c128150 |
| Final netlist against synthesized netlist (equiv) | proved | proved | r06 s2, c128150 |
| Final netlist against the RTL (rtl) | proved | 7 registers differ, 3 undecided, 3,971 unmatched (miss) | r06 s2, c128150 |
| Bench on both netlists (gatesim) | pass | pass | r06 s2, c128150 |
| Static IR drop per rail, bumps as feed points | 3% | 1.69% (11.8 mV) | r06 s2, c128150 |
| Headers accepted, sustained workload | 1000 per 1000 cycles | 1000 | bench `workload`, c128150 |
| Worst unheld request latency | <= 7 cycles | 7 | bench `workload`, c128150 |
| RTL lines and branches covered | 90%, 90% | 99.7%, 99.7% | signoff coverage, c128150 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants, c128150 |
| Cells (estimate 50,000) | nearest 50,000 | 50,136 synthesized, 59,495 placed | r06 s2, c128150 |
| core_clk insertion at SS | 350 ps | 415 ps (miss) | r06, routed, flow SPEF |
| core_clk skew at SS | 80 ps | 89 ps (miss) | r06, routed, flow SPEF |
| upd_clk insertion to its pins | 420 ps | 376 to 380 ps | r06, routed, flow SPEF |
| Monitor lane capture skew | 60 ps | 1.4 to 10.1 ps | r06, routed, flow SPEF |
| Update lane pin skew | 80 ps | 3.9 to 17.7 ps | r06, routed, flow SPEF |
| Idle standard-cell power against full load | <= 15% | 29.3% (miss) | r06, routed, TT |
| Flops behind clock gates | >= 90% | 92.4% (final netlist) | r06 |
| SLVT share of instances | <= 32% | 12.6% (final netlist) | r06 |
| Scan shift through every chain | 21 of 21 | 21 of 21 on the routed database | r06 |
| No control output unknown after reset (four-state) | 0 | 0 | `make four-state`, c128150 |
| Utilization at floorplan | 52% | 52.3%; 57.8% routed | p1, r06 |

Setup and hold are sign-off's figures (extracted parasitics, 5% OCV). The
SRAM timing rests on derived slow and fast views, so every figure that
involves a macro is an estimate. The records of the runs are in
[runs/](runs/runs.rst).

## RTL freeze

The RTL is frozen as of commit 96f281a, its last change. The routed run r06
and the whole sign-off on it were made from that RTL, and the idle run added
in c128150 changed only the testbench. Any later RTL change needs a reason
from a report, a review or a failing test, named in its commit message. Two
open items may give such reasons: the `rtl` check and the idle power ratio
(below).

## The ECO

`flow/eco.tcl` (`make eco`) is the scripted patch for the misses of the
whole sign-off run: a chain of buffers ahead of each lane capture flop for
hold in shift, buffers on the twelve scan ports and one driver sized up for
slew, then an incremental detailed route. Its route has not converged: both
runs (with HB4xp67 delay cells, then with BUFx2 chains) were left with about
1,960 M1 and 1,540 M2 spacing errors after their first passes, the same with
either cell, although the routed database passes sign-off's router check.
It therefore writes `5_route_eco.odb` beside the router's result, and
`make final` does not use it. The figures above are those of the database
without the ECO.

## Known weaknesses

- The `rtl` check fails: seven registers differ from the RTL after the proof
  (four named `age_saturated`, two of the scheduler's interval counters and
  one of its due flags), three are undecided and 3,971 are left unmatched.
  The final netlist is proved equal to the synthesized one and the bench
  passes on both netlists, but nothing else compares the synthesized netlist
  with the RTL, so a synthesis fault is not ruled out.
- Idle standard-cell power is 29.3% of full load against the 15% limit. In
  idle the clock tree above the unit gates keeps toggling: its BUFx12 leaf
  and padding buffers and about 400 ungated flops (tracker counters and
  synchronizers, ring cycle counters, scheduler registers) give most of it.
  Downsizing the padding and light leaves to BUFx4 gave 25.6% on the
  clock-tree database, at 20 ps more skew, and was not kept.
- core_clk insertion and skew miss their targets (two attempts, runs r04 and
  r06). Every gated register sits behind a unit gate and a leaf gate, and the
  tree builder pads the ungated registers to the gated branches' latency.
- Three mutants survive the bench: a flipped lowest bit of a ring's age
  bound (it changes a decision only at a one-cycle boundary that the
  specification leaves open), an arrival and a departure in one epoch
  counted as two departures (it needs a narrow sequence once per epoch), and
  a ring output-stage count without its reset (the release port pops the
  stale entries during the reset, so it cannot be seen at the ports after a
  reset of legal length).
- The bench accepts, for each trim word, any filter state between the first
  fold that could set the drift flag and the refresh, because the
  specification leaves the prefetch's timing open.
- The four-state simulation does not see a missing reset on a flop whose
  next value is known when Icarus takes the else branch of an unknown
  condition (a missing `upd_valid` reset was not caught).
- The scan simulation checks shift only, not capture or fault coverage.
- The idle power figure leaves out glitches, and cells fed only from SRAM
  read data get no activity (0.45% of the workload's toggles).
- The hand-off timing models have no arcs for the update lane outputs,
  because `write_timing_model` cannot model the internally generated
  `upd_clk`; the integration notes give those windows instead.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the MRC block specification, the MRC interface specification, the integration notes, the design review, the layout picture |
| `rtl/` | SystemVerilog, one module per file; `mrc.sv` is the top |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench, eleven runs |
| `model/` | reference model in Python, trace checker and its tests |
| `constraints/` | SDC for `func` and `shift`, scan ports |
| `flow/` | ORFS configuration and the project's hooks: synthesis, floorplan, pins, power grid, scan, clock tree, ECO, hand-off views, checks |
| `scripts/` | derived SRAM views, floorplan check, gated-flop and SLVT shares, four-state reset, scan shift and idle power simulations, clock figures, bump feed points, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and their records |
| `tests/` | test inputs written for the project's own checks |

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
`make check-floorplan`, `make early`, `make four-state`, `make gated-flops`,
`make vt-share`, `make function`.

The whole level is rebuilt and judged by

    make signoff

which runs the flow from synthesis to GDS (`make final`: synthesis,
floorplan, placement, clock tree, routing and the final stage, each
stage redone only when the content of its inputs changes), writes the
hand-off views (`make handoff`: GDS, abstract LEF, netlist, SPEF and a
Liberty model per mode and corner, one corner to an OpenROAD session), runs
the own target scripts on the final database (four-state, gated flops, SLVT
share, scan shift, clock figures, idle power, each with its bad input), and
then the whole `signoff run`. It takes about three hours on 8 threads and is
not part of CI. It ends with a list of what failed, and exits 1 until the
design is signed off. `make bumps` regenerates the IR drop's feed points in
`signoff/mrc_bumps.toml` from the final database.

`build/` holds every result and is never committed.

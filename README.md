# MRC: DRAM retraining coordinator and request hold queues

MRC is the block of a CXL memory expander that sits between the CXL
transaction layer and two DDR5-6400 channels (four 40-bit subchannels of two
ranks each). It queues each request header in the hold ring of its rank and
releases it to one of four subchannel controllers, while four drift trackers
fold PHY phase-error samples into per-bit filters and two retrain sequencers
send new delay codes to a drifted rank during its refresh, holding that
rank's requests meanwhile. It is one flat level, `mrc`, in ASAP7 at an
800 MHz core clock, with about 50,000 cells and twelve 128x64 SRAMs.

![Placed layout of mrc: four stacked ring pairs across the middle, trim tables in a column at the east edge](doc/layout.png)

The picture is the placed database of commit b776c90 (run p1). The flow has
been taken through the clock tree and global routing (run r04), but not yet
through detailed routing, so there is no GDS.

## Targets and results

The design is **not signed off**: no whole `signoff run` has been made yet.
Figures come from the commits and runs named in the table; the records are in
[runs/](runs/runs.rst). Figures that rest on the derived SRAM views are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS in func | 1.25 ns, WNS >= 0 | +135.5 ps, ideal clocks, placed | p1, b776c90 |
| Hold at SS in func | >= 0 | +7.6 ps, ideal clocks, placed | p1, b776c90 |
| Scan shift mode, setup at SS | 10 ns, WNS >= 0 | +966.5 ps, placed | p1, b776c90 |
| Headers accepted, sustained workload | 1000 per 1000 cycles | 1000 | bench `workload`, 92f4b2e |
| Worst unheld request latency | <= 7 cycles | 7 | bench `workload`, 92f4b2e |
| Drift injection, every rank retrained inside its refresh, no class limit exceeded | pass | pass | bench `drift`, 92f4b2e |
| Cells (estimate 50,000, NUM_SEQ 1 to 4) | nearest 50,000 | 50,228 at NUM_SEQ = 2 | s1, b776c90 |
| Starting utilization | 52% | 52.3% | p1, b776c90 |
| Outline aspect | <= 1.4:1 | 1.34:1 (169.7 x 126.6 um) | p1, b776c90 |
| SLVT share of instances | <= 32% | 10.5% placed | p1, b776c90 |
| Flops behind clock gates | >= 90% | 92.4% (synthesized netlist) | s1, b776c90 |
| No control output unknown after reset (four-state) | 0 | 0 | `make four-state`, 5d1afb6 |
| Scan shift through every chain | 21 of 21 | 21 of 21 (16 x 447 core, 4 x 171 monitor, 72 update) | `make scan-shift` on p1, 7ea9306 |
| RTL lines and branches covered | 90%, 90% | 99.7%, 99.7% | signoff coverage, 96f281a |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants, 96f281a |
| Idle standard-cell power against full load | <= 15% | not measured | open |
| core_clk skew and insertion | 80 ps, 350 ps | 132 ps, 544 ps after the tree, placement parasitics (miss) | r04, a8144f0 |
| upd_clk insertion to its pins | 420 ps | not measured | open |
| Monitor lane capture skew, update lane pin skew | 60 ps, 80 ps | 0.8 to 2.8 ps, 15 to 59 ps after the tree, placement parasitics | r04, a8144f0 |
| Static IR drop per rail | 3% | not measured | open |
| Sign-off in func and shift | SIGNOFF PASS | not run | open |

Open items stand in [signoff/pending](signoff/pending).

## Known weaknesses

- Three mutants survive the bench: a flipped lowest bit of a ring's age
  bound (it changes a decision only at a one-cycle boundary that the
  specification leaves open), an arrival and a departure in one epoch
  counted as two departures (it needs a narrow sequence once per epoch), and
  a ring output-stage count without its reset (the release port pops the
  stale entries during the reset, so it cannot be seen at the ports after a
  reset of legal length).
- The bench accepts, for each trim word, any filter state between the first
  fold that could set the drift flag and the refresh, because the
  specification leaves the prefetch's timing open. Codes of words that
  receive beats right up to the prefetch are checked only within that
  window.
- The four-state simulation does not see a missing reset on a flop whose
  next value is known when Icarus takes the else branch of an unknown
  condition (a missing ``upd_valid`` reset was not caught).
- The scan simulation checks shift only, not capture or fault coverage.
- The clock tree misses the core_clk skew and insertion targets, and the
  divider sits on the pin net at about 50 ps rather than on an early branch
  at about 225 ps. Global routing with the fixed divider connection stopped
  at -77.7 ps in the flow's two-corner view, while the same database meets
  setup with the slow corner alone (+111 ps); the cause is not yet found.
- The SRAM timing rests on the derived slow and fast views, so every figure
  that involves a macro is an estimate.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the MRC block specification, the MRC interface specification, the integration notes, the design review, the layout picture |
| `rtl/` | SystemVerilog, one module per file; `mrc.sv` is the top |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench, ten runs |
| `model/` | reference model in Python, trace checker and its tests |
| `constraints/` | SDC for `func` and `shift`, scan ports |
| `flow/` | ORFS configuration and the project's hooks: synthesis, floorplan, pins, power grid, scan, checks |
| `scripts/` | derived SRAM views, floorplan check, gated-flop and SLVT shares, four-state reset simulation, layout picture |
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

`build/` holds every result and is never committed.

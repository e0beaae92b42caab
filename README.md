# SENDAI-MOB

SENDAI-MOB is the TSO speculative-load ordering checker of one server CPU
core, in ASAP7 at 900 MHz. A load that completes ahead of older loads is
recorded in a line-indexed table until it retires. An invalidation or eviction
from the L2 agent that hits a recorded line marks the load, and at retirement a
marked load is read again through the L1D and its data compared; a mismatch
raises a squash. The table is split into eight banks by PA[8:6]. Each bank is
the hardened partition `mob_bank` (32 sets of `WAYS` = 3 entries, one
32x46 two-port SRAM per way), placed eight times under the top `sendai_mob`,
which holds the intake, the 256-bit conflict vector, the retirement check, the
value-replay unit, the flush and an APB4 register port.

![Routed top: eight banks in two rows with the M6/M7 grid over them, the spine logic between the rows, the process-monitor keep-out above bank column 1](doc/layout_small.png)

Both levels are routed to GDS and **signed off** (`SIGNOFF PASS`): the bank
at ccb37dd and the top at 7656ee1, built against that bank and closed by the
scripted ECO stage. The flat timing run across both levels, the scan shift
and four-state reset simulations, the floorplan checks on the routed
databases and the target check all pass on the same layouts. Release 1.0 is
described under Release.

## Targets and measured results

Slack and power figures rest on the SRAM's typical-only timing and power
model, so they are estimates. Bank figures are from the sign-off run of
ccb37dd, top figures from the sign-off run of the ECO layout of 7656ee1.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, extracted | 1.111 ns, no setup or hold miss | bank: setup +8.5 ps, hold +12.2 ps; top: setup +23.2 ps, hold +1.0 ps (FF) | bank ccb37dd `signoff run signoff/mob_bank.toml`; top 7656ee1 (`make top-eco`) `signoff run signoff/sendai_mob.toml` |
| scan shift at 100 MHz | no miss | bank: setup +3,257 ps, hold +12.2 ps; top: setup +5,206 ps, hold +1.0 ps | as above |
| flat timing across both levels | one set of bank budgets holds in all eight placed banks | passes both modes at both corners; whole design setup +7.0 ps, hold +1.1 ps; worst inside a bank setup +7.0 ps (bank 7), hold +6.5 ps | 7656ee1 `make flat-timing` (`runs/flat_timing.rst`) |
| record throughput | 3,000 per kcycle | 3,000 | `signoff run` bench, both levels |
| invalidation throughput | 1,000 per kcycle | 1,000 | as above |
| retirement throughput | 4,000 per kcycle | 4,000 | as above |
| record to reply | at most 5 cycles | 4 cycles, checked on every record | all bench runs |
| invalidation to a group that sees its mark | at most 7 cycles | 4 cycles | bench run `test=ordering`; pipeline model |
| size, all levels synthesized | about 194,000 cells | 180,140 (8 x 21,067 + 11,604), `WAYS` = 3, 24 SRAMs | 0a847d6 `make bank-synth top-synth` |
| size, all levels routed | reported beside it | 176,568 (8 x 20,060 + 16,088), with tree, hold and repair buffers | ccb37dd and 7656ee1, `make check-targets` |
| die outline, frozen | 2:1 rectangle from 54% bank utilization | 394 x 197 um (77,618 um²); bank 84.51 x 67.50 um at 53.7% | RTL freeze at 0a847d6, `doc/plan.rst`; `goals` of both sign-off runs |
| channels between banks | at most 12 um | 10 um | `make check-final` at 7656ee1 |
| keep-out | 30 x 24 um at 35% / 55%, 4 um halo, no M1-M4 | in place | `make check-final` at 7656ee1 |
| SLVT share | at most 32% of cells | bank 1.7%, top 11.1%, all levels 2.5% | `make check-targets` on ccb37dd and 7656ee1 |
| layers | bank M1-M5, top M1-M7, M8-M9 power | as specified | floorplan checks; `routing` of both sign-off runs |
| static IR drop per rail | 2.5%, shared as bank 0.5% and top 2.0% | bank 0.27%, top 1.25% (1.52% together) | bank ccb37dd; top 7656ee1; `make check-targets` |
| clock slew at TT | at most 60 ps | bank 37.4 ps, top 47.2 ps | both sign-off runs |
| DRC, LVS | clean | both levels clean; the deck samples windows (160 of the top's 800) | bank ccb37dd, top 7656ee1 sign-off runs |
| power at the workload, TT | reported | top 143.1 mW, of which 134.0 mW in the eight banks; bank 16.75 mW | both sign-off runs |
| RTL coverage of the bench | 90% of lines and branches | bank 100% / 100%, top 100% / 98.6% | `signoff run --only coverage` at both levels, in CI |
| mutants caught | 26 of 30, and 14 of 20 in control logic | bank 30 of 30 and 20 of 20; top 30 of 30 and 20 of 20 | bank f120886 `signoff run signoff/mob_bank.toml --only bench,coverage,mutants`; top e70215b |
| no control output unknown after reset (Icarus, four-state) | none | none at either level | `make reset-x`, in CI and at 7656ee1 |
| scan shift through every chain | every chain shifts | 6 bank and 54 top chains | `make scan-shift-bank scan-shift-top` on the routed netlists at 7656ee1; in CI on the placed ones |
| hand-off views | every view reads back | 15 views read back | 7656ee1 `make handoff` (`runs/handoff.rst`) |

## Status

Done: the interface specification and the plan (`doc/`), the review table,
two Murphi protocol models (`make model`), the RTL of both levels (frozen at
0a847d6), the self-checking testbench with its reference model, constraints
by mode, the flow of both levels to GDS with its floorplan, pin,
power-grid, scan, clock-tree, routing and ECO scripts, and the hand-off:
views (`make handoff`), bank port budgets (`doc/budgets.rst`), generated pin
tables (`doc/pins_*.csv`, `make pin-order`) and integration notes
(`doc/integration.rst`). `signoff/pending` is empty.

Open, none of them a sign-off miss:

- The top's worst hold is +1.0 ps at the fast corner, on the replay register
  that the ECO gave a clock buffer of its own. The ECO repaired hold before
  that buffer's nets had parasitics and estimated +10.5 ps
  (`runs/sendai_mob_eco.rst`).
- The tree stage still adds about 3,150 hold buffers, half on input ports and
  four tenths on scan paths, from the derated latency of about 500 ps behind
  a fixed port budget and the register tree's skew by distance
  (`runs/sendai_mob_clock_plan.rst`). A shorter latency needs a faster trunk
  or a shorter tree inside the bank, and neither was tried.
- Flat timing lacks the typical corner and crosstalk, and the kit has one RC
  corner, so each level has one SPEF.
- Points for chip integration are listed in `doc/integration.rst`.

No `tool:` row stands: the sign-off command served both levels.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout and, outside CI, Rumur (Debian package `rumur`) for the protocol
models.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the bank's flow through placement with its placement and floorplan
checks, the top's flow through placement (from the placed bank's views) with
its floorplan check, `signoff run --early` on the placed bank and on the top's
synthesized netlist, the four-state reset simulation, the scan shift
simulation on the placed netlists, and each own check on a damaged input.
A rehearsal on a clean clone of bf7fe9b, with an empty HOME and CI=true,
passed in 15 minutes 25 seconds (925 s).

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each level, and runs the scan shift simulation, the reset
simulation, flat timing (`make flat-timing`), the floorplan checks on the
routed databases (`make check-final`) and the target check
(`make check-targets`). From a clean checkout it took 2 hours 1 minute
(7,273 s) on this machine. `make handoff` then writes the hand-off views to
`build/handoff/` and reads each one back, in 87 s. `make pictures` writes the
committed layout pictures from the final databases.

## Release

Release 1.0 is commit 7656ee1 (tag `v1.0`). Both levels are signed off.

On a clean checkout of 7656ee1 with an empty build folder:

| run | result | time |
|---|---|---|
| `make signoff` | `SIGNOFF PASS` for `mob_bank` and `sendai_mob`; scan shift, reset, flat timing, floorplan and target checks pass | 7,273 s |
| `make handoff` | 15 views read back | 87 s |
| `make handoff-fault` | every damaged view fails its read-back | under a minute |
| `signoff run signoff/mob_bank.toml --release` | `SIGNOFF PASS` | 416 s |
| `signoff run signoff/sendai_mob.toml --release` | `SIGNOFF PASS` | 1,177 s |

Every figure of the table above equals the figure of this run. The routed
netlists and the flat timing report are identical to those of the working
build, and the hand-off files differ only in the GDS date stamps. The clean
checkout had no copy of the locked limits beside it, so its `lock` check
was not applicable. The same check passes in the working build. The commits
after 7656ee1 change only the README, `doc/` and `runs/`, including
`runs/signoff.csv`, which `signoff run --record` renewed from the runs of
the same layouts (`runs/runs.rst`, *Release 1.0*).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` the SRAM model |
| `tb/` | top-level testbench and reference model, reset and scan benches |
| `model/` | Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and hooks, make files of the own checks |
| `scripts/` | floorplan, target, flat timing and scan checks, layout picture |
| `signoff/` | sign-off configurations, locked limits, bump sites, pending items |
| `designs/` | design descriptions for `signoff` |
| `doc/` | plan, interface, review table, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | scenarios from the protocol models, damage scripts for the own checks |

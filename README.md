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

Release 1.1 (tag `v1.1`, commit c9b23bb) is **signed off** at both levels
(`SIGNOFF PASS`, also with `signoff run --release`) with every own script
passing, flat timing included; it is described under Release. From release
1.0 (tag `v1.0`, commit 7656ee1, still buildable) it changes the flow, not
the RTL or the outline: the banks get a clock trunk of their own, the chains
are stitched again by clock leaf after the tree, the bank port budgets are
split per group and the top is built against budget views of the bank, so
that the top's side of every bank path meets its own share, and the ECO
repairs slew, load and hold on the extracted wires. The top's hold cells at
the tree stage fell from 3,152 to 893.

## Targets and measured results

Slack and power figures rest on the SRAM's typical-only timing and power
model, so they are estimates. Figures are those of release 1.1: the working
build (bank of 80ce474, top of 5e025ab, `signoff run --record`) and the
release run of `make signoff` on a clean checkout of c9b23bb, which gave the
same figures, the same routed top netlist and the same flat timing report.
Release 1.0's figures are under Release.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, extracted | 1.111 ns, no setup or hold miss | bank: setup +8.6 ps, hold +10.6 ps; top: setup +2.9 ps, hold +8.3 ps (FF) | bank 80ce474, top 5e025ab (`signoff run --record`) |
| scan shift at 100 MHz | no miss | bank: setup +3,259 ps, hold +10.6 ps; top: setup +5,272 ps, hold +8.3 ps | as above |
| flat timing across both levels | one set of bank budgets holds in all eight placed banks | passes in both modes at both corners: every bank boundary meets, every port group of every bank keeps its budget on the top's side (least: scan_in hold +18.5 ps, records setup +84.4 ps), each bank keeps +15.5 ps setup and +11.5 ps hold inside | 5e025ab `make flat-timing` |
| record throughput | 3,000 per kcycle | 3,000 | `signoff run` bench, both levels |
| invalidation throughput | 1,000 per kcycle | 1,000 | as above |
| retirement throughput | 4,000 per kcycle | 4,000 | as above |
| record to reply | at most 5 cycles | 4 cycles, checked on every record | all bench runs |
| invalidation to a group that sees its mark | at most 7 cycles | 4 cycles | bench run `test=ordering`; pipeline model |
| size, all levels synthesized | about 194,000 cells | 180,140 (8 x 21,067 + 11,604), `WAYS` = 3, 24 SRAMs | 0a847d6 `make bank-synth top-synth` |
| size, all levels routed | reported beside it | 174,163 (8 x 20,010 + 14,083), with tree, hold and repair buffers | 80ce474 and 5e025ab sign-off runs |
| die outline, frozen | 2:1 rectangle from 54% bank utilization | 394 x 197 um (77,618 um²); bank 84.51 x 67.50 um at 53.7% | RTL freeze at 0a847d6, `doc/plan.rst`; `goals` of both sign-off runs |
| channels between banks | at most 12 um | 10 um | `make check-final` at 5e025ab |
| keep-out | 30 x 24 um at 35% / 55%, 4 um halo, no M1-M4 | in place | `make check-final` at 5e025ab |
| SLVT share | at most 32% of cells | bank 1.5%, top 12.6%, all levels 2.4% | `make check-targets` at 5e025ab |
| layers | bank M1-M5, top M1-M7, M8-M9 power | as specified | floorplan checks; `routing` of both sign-off runs |
| static IR drop per rail | 2.5%, shared as bank 0.5% and top 2.0% | bank 0.27%, top 1.41% (1.68% together) | bank 80ce474; top 5e025ab |
| clock slew at TT | at most 60 ps | bank 42.1 ps, top 38.6 ps | both sign-off runs |
| DRC, LVS | clean | both levels clean; the deck samples windows (160 of the top's 800) | bank 80ce474, top 5e025ab sign-off runs |
| power at the workload, TT | reported | top 142.5 mW, bank 16.72 mW | both sign-off runs |
| RTL coverage of the bench | 90% of lines and branches | bank 100% / 100%, top 100% / 98.6% | `signoff run --only coverage` at both levels, in CI |
| mutants caught | 26 of 30, and 14 of 20 in control logic | bank 30 of 30 and 20 of 20; top 30 of 30 and 20 of 20 | bank f120886 `signoff run signoff/mob_bank.toml --only bench,coverage,mutants`; top e70215b |
| no control output unknown after reset (Icarus, four-state) | none | none at either level | `make reset-x`, in CI and at 5e025ab |
| scan shift through every chain | every chain shifts | 6 bank and 54 top chains | `make scan-shift-bank scan-shift-top` on the routed netlists at 5e025ab (top chains in their order after the tree); in CI on the placed ones |
| top's hold cells at the tree stage (project target) | at most 1,200 | 893 (input ports 779, scan 74, top to top 8), from 3,152 at 7656ee1 | 6a3674a tree stage of the 5e025ab build, `make top-clock-report` (`runs/sendai_mob_release_1_1.rst`) |
| hand-off views | every view reads back | 15 views read back | c9b23bb release run, `make handoff` (86 s); 7656ee1 in `runs/handoff.rst` |

## Status

Done: the interface specification and the plan (`doc/`), the review table,
two Murphi protocol models (`make model`), the RTL of both levels (frozen at
0a847d6), the self-checking testbench with its reference model, constraints
by mode, the flow of both levels to GDS with its floorplan, pin,
power-grid, scan, clock-tree, routing and ECO scripts, and the hand-off:
views (`make handoff`), bank port budgets (`doc/budgets.rst`), generated pin
tables (`doc/pins_*.csv`, `make pin-order`) and integration notes
(`doc/integration.rst`). `signoff/pending` is empty.

Open:

- The top's worst setup is +2.9 ps at the slow corner, on a path of the top
  alone from the input port `flush_count[4]` (610 ps of input budget) to
  `u_flush.range_end[8]_reg`; in 9014cbd it was +26.3 ps, and why it lost
  slack was not traced.
- The banks stand 35 to 63 ps ahead of the top's mean at the slow corner,
  the east columns about 20 ps further than the west ones. On the extracted
  top the spine net of the trunk reaches its west buffer 16.8 ps after its
  east one (SS), and the west bank pins see 188.6 to 197.0 ps against 169.0
  to 170.8 ps in the east; the west arm passes the keep-out, which bars M1
  to M4. The tree stage's estimate saw the pins within 6 ps. Every budget
  holds with the spread; balancing the two arms on extracted wires is left
  for a later build.
- The typical corner is not in the insertion-delay table of
  `doc/integration.rst`.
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
A rehearsal on a clean clone of c9b23bb, with an empty HOME and CI=true,
passed in 19 minutes 17 seconds (1,157 s), while a layout build ran beside
it, and one on cd3c9ff, with nothing beside it, in 17 minutes 8 seconds
(1,028 s).

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each level, and runs the scan shift simulation, the reset
simulation, flat timing (`make flat-timing`), the floorplan checks on the
routed databases (`make check-final`) and the target check
(`make check-targets`). From a clean checkout of c9b23bb it took 1 hour
30 minutes (5,400 s) on this machine. `make handoff` then writes the
hand-off views to `build/handoff/` and reads each one back, in 86 s. `make pictures` writes the
committed layout pictures from the final databases.

## Release

Release 1.1 is commit c9b23bb (tag `v1.1`). Its builds are recorded in
`runs/sendai_mob_release_1_1.rst`. On a clean checkout of c9b23bb with an
empty build folder and the locked limits beside it:

| run | result | time |
|---|---|---|
| `make signoff` | `SIGNOFF PASS` for `mob_bank` and `sendai_mob` (`lock` and `record` included); scan shift, reset, flat timing, floorplan and target checks pass | 5,400 s |
| `make handoff` | 15 views read back | 86 s |
| `make handoff-fault` | every damaged view fails its read-back | under a minute |
| `signoff run signoff/mob_bank.toml --release` | `SIGNOFF PASS` | 439 s |
| `signoff run signoff/sendai_mob.toml --release` | `SIGNOFF PASS` | 1,010 s |

The bank took 33 minutes from synthesis to its views, the top 32 minutes to
its ECO layout (detailed route 14 minutes, ECO 10), and the sign-off runs and
the own scripts 25 minutes, at 8 threads for the bank and 10 for the top.
The routed top netlist after the ECO and the flat timing report are
identical to those of the working build, and every figure of the table
above equals this run's. The commits after c9b23bb change only the README,
`doc/` and `runs/`, and add the report `make bank-side`
(`scripts/bank_side.tcl`, the bank's side of each budget group), which no
build stage reads.

What changed from 1.0, with figures of 1.0 against 1.1:

| figure | 1.0 (7656ee1) | 1.1 (c9b23bb) |
|---|---|---|
| top's hold cells at the tree stage | 3,152 | 893 |
| top's routed cells | 16,088 | 14,083 |
| top's cell area | 1,897 um² | 1,771 um² |
| top's power at the workload, TT | 143.1 mW | 142.5 mW |
| top's worst setup / hold | +23.2 / +1.0 ps | +2.9 / +8.3 ps |
| bank's worst setup / hold | +8.5 / +12.2 ps | +8.6 / +10.6 ps |
| bank port budgets, top's side | overrun by up to 108.2 ps, not checked | every group within its share in all eight banks, checked by flat timing |

- Clock: the banks' clock pins hang on a trunk of their own after the tree,
  which puts the banks' registers 25 ps ahead of the top's at the fast
  corner, to within half a buffer's delay; the top's tree no longer carries
  the banks' latency.
- Scan: chains are stitched again by clock leaf after the tree, and the
  top's floorplan check traces every chain.
- Hold: the flow keeps 15 ps of margin and may use HB1xp67 and HB2xp67 after
  the tree; the ECO reads the SDC on the extracted wires and keeps 10 ps.
- Budgets: split per group in one table (`constraints/mob_bank.budgets.tcl`),
  read by both bank SDCs, the bank's budget views, which the top's flow
  times against, and flat timing, which now judges the top's side of every
  group and counts the top's own port budgets from the top's registers.

Release 1.0 is commit 7656ee1 (tag `v1.0`), and the tag stays buildable.
Both levels are signed off. Its figures were bank setup +8.5 ps, hold
+12.2 ps, 20,060 cells, 16.75 mW; top setup +23.2 ps, hold +1.0 ps, clock
slew 47.2 ps, IR 1.25%, 16,088 cells, 143.1 mW, with 3,152 hold cells at the
top's tree stage, and flat timing passing end to end without a check of the
top's side against the budgets.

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
from 7656ee1 to 1aff013 change only the README, `doc/` and `runs/`, including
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

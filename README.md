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

Both levels are routed to GDS. The bank is **signed off** (`SIGNOFF PASS`,
ccb37dd). The top is **not signed off**: its last full sign-off run (4df1a4c,
built against the earlier bank of 051742b) is open on DRC, one hold endpoint
and clock slew, each listed under Status and in `signoff/pending`. It has not
yet been built against the bank of ccb37dd.

## Targets and measured results

Slack and power figures rest on the SRAM's typical-only timing and power
model, so they are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, extracted | 1.111 ns, no setup or hold miss | bank: setup +8.5 ps, hold +12.2 ps; top: setup +5.5 ps, hold -1.0 ps at one endpoint (open) | bank ccb37dd `signoff run signoff/mob_bank.toml`; top 4df1a4c (4215250 routed, then `make top-eco`) `signoff run signoff/sendai_mob.toml` |
| scan shift at 100 MHz | no miss | bank: setup +3,257 ps, hold +12.2 ps; top: setup +5,260 ps, hold -1.0 ps on the same path | as above |
| flat timing across both levels | one set of bank budgets holds in all eight placed banks | every path into, out of and inside the eight banks meets both modes at both corners (worst: setup +2.6 ps inside bank 7, hold +7.9 ps); the run fails on the top's own hold, at worst -3.0 ps (`ret_data[7]`, shift, slow) | 4df1a4c `make flat-timing` (`runs/flat_timing.rst`) |
| record throughput | 3,000 per kcycle | 3,000 | `signoff run` bench, both levels |
| invalidation throughput | 1,000 per kcycle | 1,000 | as above |
| retirement throughput | 4,000 per kcycle | 4,000 | as above |
| record to reply | at most 5 cycles | 4 cycles, checked on every record | all bench runs |
| invalidation to a group that sees its mark | at most 7 cycles | 4 cycles | bench run `test=ordering`; pipeline model |
| size, all levels synthesized | about 194,000 cells | 180,140 (8 x 21,067 + 11,604), `WAYS` = 3, 24 SRAMs | 0a847d6 `make bank-synth top-synth` |
| size, all levels routed | reported beside it | 176,211 (8 x 20,005 + 16,171), with tree, hold and repair buffers | 051742b and 4df1a4c, sign-off `placed_cells` |
| die outline, frozen | 2:1 rectangle from 54% bank utilization | 394 x 197 um (77,618 um²); bank 84.51 x 67.50 um at 53.7% | RTL freeze at 0a847d6, `doc/plan.rst` |
| channels between banks | at most 12 um | 10 um | `make top-floorplan-check` |
| keep-out | 30 x 24 um at 35% / 55%, 4 um halo, no M1-M4 | in place | `make top-floorplan-check` |
| SLVT share | at most 32% of cells | bank 1.1%, top 10.9%, all levels 2.0% | `make check-targets` on 051742b and 4df1a4c |
| layers | bank M1-M5, top M1-M7, M8-M9 power | as specified | floorplan checks; `routing` of both sign-off runs |
| static IR drop per rail | 2.5%, shared as bank 0.5% and top 2.0% | bank 0.27%, top 1.42% (1.69% together) | bank ccb37dd; top 4df1a4c; `make check-targets` |
| DRC, LVS | clean | bank clean; top LVS clean, DRC 263 markers of rule M4.W.3 (open; the bank of ccb37dd removes their cause, see `runs/mob_bank_sram_vias.rst`); the deck samples windows at both levels | bank ccb37dd, top 4df1a4c sign-off runs |
| RTL coverage of the bench | 90% of lines and branches | bank 100% / 100%, top 100% / 98.6% | `signoff run --only coverage` at both levels, in CI |
| mutants caught | 26 of 30, and 14 of 20 in control logic | bank 30 of 30 and 20 of 20; top 30 of 30 and 20 of 20 | bank f120886 `signoff run signoff/mob_bank.toml --only bench,coverage,mutants`; top e70215b |
| no control output unknown after reset (Icarus, four-state) | none | none at either level | `make reset-x`, in CI |
| scan shift through every chain | every chain shifts | 6 bank and 54 top chains | `make scan-shift-bank scan-shift-top`, in CI on the placed netlists |

## Status

Done: the interface specification and the plan (`doc/`), the review table,
two Murphi protocol models (`make model`), the RTL of both levels (frozen at
0a847d6), the self-checking testbench with its reference model, constraints
by mode, and the flow of both levels to GDS with its floorplan, pin,
power-grid, scan, clock-tree and routing scripts. The bank passes its full
sign-off run. The own scripts run: four-state reset simulation, scan shift
simulation, flat timing across both levels, and the floorplan and target
checks.

Open, each with its figure in `signoff/pending` and its diagnosis in
`runs/sendai_mob_route.rst`:

- DRC rule M4.W.3 at the top: 263 markers on the M4 landings of the bank's
  V4 vias on the SRAM supply bars (0.096 um tall, four times the minimum
  width). The bank's own run does not judge the rule. The bank of ccb37dd
  lands each bar on a single-cut via with a 0.072 um landing and passes its
  sign-off run; the top has still to be built and judged against it.
- Hold buffering: the top's tree stage adds about 3,300 hold buffers, half
  on input ports and four tenths on scan paths. The cause is the derated
  latency of about 500 ps behind a port's fixed budget and the register
  tree's skew by distance (`runs/sendai_mob_clock_plan.rst`). The next top
  build uses buffers every 40 um along the tree, judged at the tree stage.
- Hold of -1.0 ps at SS on one endpoint (`ret_data[7]` to
  `u_retire_check.data_c1[7]_reg`). The ECO stage (`make top-eco`) fixed the
  -29.9 ps at `scan_in[49]`, whose port the scan stitcher had wired straight
  to the first flop of chain 49.
- Clock slew of 66.7 ps at TT against 60 ps on eight replay-unit registers,
  pushed away from their leaf buffer by hold-buffer legalization.
- Flat timing fails on the top's own hold, at worst -3.0 ps on the same
  `ret_data[7]` path and -0.2 ps on one scan path; every bank boundary meets
  in all eight placed copies.

Hand-off: `make handoff` writes the views of both levels to
`build/handoff/` and reads each one back (`runs/handoff.rst`), and
`make pin-order` writes `doc/pins_*.csv`. On the current databases every
view reads back except the top's GDS, which still holds the earlier bank.
Budgets and integration notes are in `doc/budgets.rst` and
`doc/integration.rst`.

No `tool:` row stands: the sign-off command served both levels. The typical
corner and crosstalk are not in the flat timing run.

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
A rehearsal on a clean clone of 4e8648c, with an empty HOME and CI=true,
passed in 18 minutes 40 seconds (1,120 s).

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each level, and runs the scan shift simulation, the reset
simulation, flat timing (`make flat-timing`), the floorplan checks on the
routed databases (`make check-final`) and the target check
(`make check-targets`). It takes about two hours on this machine.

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

# SENDAI-MOB

SENDAI-MOB is the TSO speculative-load ordering checker of one server CPU
core, in ASAP7 at 900 MHz. A load that completes ahead of older loads is
recorded in a line-indexed table until it retires. An invalidation or eviction
from the L2 agent that hits a recorded line marks the load, and at retirement a
marked load is read again through the L1D and its data compared; a mismatch
raises a squash. The table is split into eight banks by PA[8:6]. Each bank is
the hardened partition `mob_bank` (32 sets of `WAYS` = 3 entries, or 4 in
the derivative, one 32x46 two-port SRAM per way), placed eight times under the top `sendai_mob`,
which holds the intake, the 256-bit conflict vector, the retirement check, the
value-replay unit, the flush and an APB4 register port.

![Routed top: eight banks in two rows with the M6/M7 grid over them, the spine logic between the rows, the process-monitor keep-out above bank column 1](doc/layout_small.png)

Release 1.3 (tag `v1.3`) adds functional ECO 1 to the released three-way
design: the read-only counter CNT_FULL at 0x030, made as a change on the
released routed top and signed off as its own level `sendai_mob_eco1`
(`runs/sendai_mob_eco1.rst`). Since then the shift SDCs leave `test_mode`
free, so that every gated register and SRAM is timed in `shift`, and every
level was signed off again from `make signoff` at both configurations on
one clean clone (`runs/shift_test_mode.rst`). The levels `mob_bank`,
`sendai_mob`, `mob_bank_w4` and `sendai_mob_w4` are **signed off**
(`SIGNOFF PASS`). The ECO level is **not signed off**: every check of the
specification passes, with its frozen table, but the project's own goal on
rerouted nets (9,677 against the plan's 1,800) is missed and stands in
`signoff/pending`, so the level gives `SIGNOFF OPEN`. The ECO's routed top,
with its new cells in red, is `runs/sendai_mob_eco1_routed.png`, and the
derivative's `runs/sendai_mob_w4_routed.png`. Releases 1.3, 1.2, 1.1 and
1.0 are described under Release.

## Targets and measured results

Slack and power figures rest on the SRAM's typical-only timing and power
model, so they are estimates. Every column is from one clean clone of this
repository with an empty build folder: the layout stages were built at
c8f0c5c, whose layout inputs equal those of release 1.3, and `make signoff`
ran at e6ec361 (three ways and the ECO) and `make signoff WAYS=4` at
820e231 (four ways), with the shift SDCs that leave `test_mode` free. Each
level's sign-off figures equal those in `runs/signoff.csv`, whose
exception and endpoint counts were renewed for the new shift SDCs with
`signoff run --only exceptions,constrained,sdc,slack --record`
(`runs/shift_test_mode.rst`). The three-way and four-way layouts equal those
of releases 1.3 and 1.2 (same slack, cells and power), and the ECO column is
functional ECO 1 rebuilt on the released bank.

| target | specification | three ways, 24 SRAMs | four ways, 32 SRAMs | ECO 1, three ways | run |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, extracted | 1.111 ns, no setup or hold miss | bank: setup +8.6 ps, hold +10.6 ps; top: setup +25.0 ps, hold +10.2 ps (FF) | bank: setup +8.5 ps, hold +13.8 ps; top: setup +27.7 ps, hold +7.2 ps (FF) | bank as released; top: setup +23.4 ps, hold +7.0 ps (FF, func and shift) | both levels' sign-off runs |
| scan shift at 100 MHz | no miss | passes at both levels, every gated register and SRAM timed (`test_mode` free) | passes at both levels, as for three ways | passes, as for three ways | as above |
| flat timing across both levels | one set of bank budgets holds in all eight placed banks | passes in both modes at both corners; every group within its budget on the top's side (least: scan_in hold +17.4 ps, replies setup +64.5 ps); inside every bank +15.5 ps setup, +11.3 ps hold | passes in both modes at both corners; every group within its budget on the top's side (least: scan_out hold +30.6 ps, replies setup +42.8 ps); inside every bank +9.4 ps setup, +14.3 ps hold | passes in both modes at both corners; every group within its budget on the top's side (least: scan_in hold +17.6 ps, replies setup +25.2 ps); inside every bank +15.5 ps setup, +11.3 ps hold | `make flat-timing` in `make signoff` |
| bank clock pins on the extracted top (project target) | within 10 ps of each other at SS and FF | 7.6 / 4.1 / 5.8 ps (SS / TT / FF); 26.6 ps at SS in 1.1 | 5.0 / 4.1 / 3.6 ps | 7.4 / 4.8 / 5.6 ps | `make bank-clock-spread` in `make signoff` |
| record throughput | 3,000 per kcycle | 3,000 | 3,000 | 3,000 | `signoff run` bench, both levels |
| invalidation throughput | 1,000 per kcycle | 1,000 | 1,000 | 1,000 | as above |
| retirement throughput | 4,000 per kcycle | 4,000 | 4,000 | 4,000 | as above |
| record to reply | at most 5 cycles | 4 cycles, checked on every record | 4 cycles | 4 cycles | all bench runs |
| invalidation to a group that sees its mark | at most 7 cycles | 4 cycles | 4 cycles | 4 cycles | bench run `test=ordering`; pipeline model |
| size, all levels synthesized | about 194,000 cells | 180,140 (8 x 21,067 + 11,604) | 233,763 (8 x 27,737 + 11,867), 39,763 over the estimate | 180,440 (8 x 21,067 + 11,904) | `make bank-synth top-synth` (0a847d6; 427fecc and 73db9ba with `WAYS=4`) |
| size, all levels routed | reported beside it | 174,163 (8 x 20,010 + 14,083) | 229,376 (8 x 26,850 + 14,576) | 174,522 (8 x 20,010 + 14,442) | `make check-targets` |
| die outline, frozen | 2:1 rectangle from 54% bank utilization | 394 x 197 um (77,618 um²); bank 84.51 x 67.50 um | 441 x 220.5 um (97,240.5 um²); bank 95.04 x 78.03 um | as released (frozen table) | `doc/plan.rst`; `goals` of every sign-off run |
| channels between banks | at most 12 um | 10 um | 9.984 to 10.032 um | as released | `make check-final` |
| keep-out | 30 x 24 um at 35% / 55%, 4 um halo, no M1-M4 | in place | in place | in place | `make check-final` |
| SLVT share | at most 32% of cells | bank 1.5%, top 12.6%, all levels 2.4% | bank 3.4%, top 18.9%, all levels 4.4% | top 13.7%, all levels 2.5% | `make check-targets` |
| layers | bank M1-M5, top M1-M7, M8-M9 power | as specified | as specified | as specified | floorplan checks; `routing` of the sign-off runs |
| static IR drop per rail | 2.5%, shared as bank 0.5% and top 2.0% | bank 0.27%, top 1.41% (1.68% together) | bank 0.27%, top 1.47% (1.74% together) | top 1.41% (1.68% together) | sign-off runs; `make check-targets` |
| clock slew at TT | at most 60 ps | bank 42.1 ps, top 39.5 ps | bank 33.3 ps, top 50.2 ps | top 43.0 ps | sign-off runs |
| DRC, LVS | clean | both levels clean; the deck samples windows (160 of the top's 800) | both levels clean (207 of the top's 1,035 windows) | clean (160 of 800 windows) | sign-off runs |
| power at the workload, TT | reported | top 142.5 mW, bank 16.72 mW | top 185.1 mW, bank 22.01 mW | top 142.6 mW | sign-off runs |
| RTL coverage of the bench | 90% of lines and branches | 100% / 100% at both levels | 100% / 100% at both levels | 100% / 100% | sign-off runs; CI for three ways |
| mutants caught | 26 of 30, and 14 of 20 in control logic | bank 30 and 20, top 30 and 20 | bank 30 and 20, top 30 and 20 with the bench of 1.3 (19 of 20 in 1.2) | top 30 and 20 | sign-off runs; `--only function` runs of the derivative at 1dccfaf |
| no control output unknown after reset (Icarus, four-state) | none | none at either level | none at either level | none | `make reset-x`, in CI at both configurations |
| scan shift through every chain | every chain shifts | 6 bank and 54 top chains | 6 bank and 54 top chains | 54 top chains, clk chains of 273 and 274 flops | `make scan-shift-bank scan-shift-top` on the routed netlists |
| top's hold cells at the tree stage (project target) | at most 1,200 | 893 | 927 (907 on the bank of 427fecc) | the released tree | tree stage's log (RSZ-0032) in the release build |
| hand-off views | every view reads back | 15 views | 15 views | 15 views | `make handoff` |
| ECO frozen table (`sendai_mob_eco1`) | ports, pins, pin order, outline, placement and clock tree as released, listed changes only | -- | -- | passes: 690 cells removed, 41 clock-tree changes (40 new flops, 1 trunk buffer), all listed | ECO's sign-off run |
| ECO size against the plan's goals | cells added at most 1,200, removed at most 900, nets rerouted at most 1,800 | -- | -- | 1,049 added, 690 removed, 1 resized, 0 moved; **9,677 nets rerouted, missed** (`signoff/pending`) | ECO's sign-off run |

## Status

Done: the interface specification and the plan (`doc/`), the review table,
two Murphi protocol models (`make model`), the RTL of both levels (frozen at
0a847d6; `WAYS` since taken from the define `MOB_WAYS`), the self-checking
testbench with its reference model, constraints by mode, the flow of both
levels to GDS with its floorplan, pin, power-grid, scan, clock-tree, routing
and ECO scripts, and the hand-off: views (`make handoff`), bank port budgets
(`doc/budgets.rst`), generated pin tables (`doc/pins_*.csv`,
`make pin-order`) and integration notes (`doc/integration.rst`).

Since release 1.3:

- The shift SDCs of both levels held `test_mode` at 1. With SE held at 1,
  OpenSTA passes no rising edge through the clock gates, so a shift
  analysis with those SDCs, such as one that chip integration runs with the
  handed-off SDC, left every gated register and SRAM untimed. The shift
  SDCs now leave `test_mode` free, so that both of its values are timed,
  and the hand-off writes them so. The placed-design check in CI runs in
  both modes and requires a rising edge at every register and SRAM clock
  pin, and fails on the old SDC (`make check-faults`). The sign-off command
  had timed those registers in its own shift runs, so no hold figure moved,
  and shift setup moved only on paths that start at `test_mode`. The
  exception and endpoint counts moved, and `runs/signoff.csv` was renewed.
  Every level was signed off again (run record *Shift constraints and
  test_mode*).
- The interface and integration notes now state how an APB access begun
  just after `presetn` rises is judged while `rst_n` is low, that every
  valid output is low from a core reset's assertion, the counting cycles of
  marks, parity errors and replays, which flushes may cover a cancelled
  old-epoch group, and when the next group may follow a stop.

Since release 1.2 (functional ECO 1 and the review of 1.2):

- CNT_FULL is added as an ECO on the released top's routed database. The RTL
  and bench changes are patches (`eco/rtl.patch`, `eco/tb.patch`) that
  `make eco1-sources` applies to copies, so `rtl/`, `tb/`, `constraints/`
  and the released flow scripts still rebuild the released databases. `make
  eco1` synthesizes the patched RTL with the released script, finds the 78
  changed pins by an equivalence proof with the flops cut, copies their
  980-cell cones and 40 flops into the routed top, places each new flop on
  the released flop that does the same job, clocks and stitches it beside
  that flop (eight to each clk chain), routes, runs the released ECO round
  on the extracted wires and removes the 690 cells that nothing reads
  (plan section *Functional ECO 1*, review rows E1 to E6, run record
  `runs/sendai_mob_eco1.rst`). The level's `[frozen]` exceptions are written
  from the ECO's own records and held to the committed copy.
- The four-way bank offset (about 15 ps further ahead than planned) was
  traced to the tree stage's wire estimate for the trunk, which runs mostly
  on M6 and extracts about a third lighter than the M5 figure the tree stage
  uses (derivative run record, *Bank offset on extracted wires*). The fix,
  a measured offset step in the ECO round, waits for the derivative's next
  build.
- The bench checks each domain's reset release (no port transfer at the
  first four clock edges after a reset is sampled high), which catches the
  four-way APB synchronizer mutant (20 of 20 control mutants), and scales
  the random test's hot sets with `WAYS` (2,754 and 2,756 full-set refusals
  in `test=random` at three and four ways). These bench changes apply to
  both configurations, whose function checks passed again with them.
- The four-way bank-side budget table was measured again on the bank of
  bf2d59e (`make bank-side WAYS=4`, `doc/budgets.rst`).
- The interface states when a way counts as free, that invalidations and
  flushes count in the cycle after they are taken, and which design maps
  0x030.

Both configurations build from one Makefile: `make ... WAYS=4` builds and
checks the derivative (levels `mob_bank_w4` and `sendai_mob_w4`, build
folders and reports with the suffix `_w4`). Since release 1.1:

- The bank clock trunk is built so that its arms see the same wires, and the
  ECO sizes its column buffers on the extracted wires. The bank clock pins
  now meet within 7.6 ps at SS (26.6 ps in 1.1), reported by
  `make bank-clock-spread` in `make signoff` (run record *Bank clock trunk on
  extracted wires*).
- The thin setup path of 1.1 (+2.9 ps, `flush_count[4]` to
  `u_flush.range_end[8]_reg`) was traced stage by stage: the last setup
  repair ran on global-route estimates. The ECO now repairs setup on the
  extracted wires by threshold-voltage swap, and the three-way top's worst
  setup is +25.0 ps (run record *Thin setup path of the top*).
- The ECO's clock slew step judges the slow corner against the typical
  corner's 60 ps limit and gives far registers the tree's strongest buffer
  (the three-way top's clock slew went from 57.9 to 39.5 ps at TT), and the
  delay cells are free only for its hold repair. These two changes closed
  the derivative's top, which had failed on hold (-6.4 ps) behind an extra
  clock stage and then on slew (336.3 ps) behind a delay cell used as a wire
  buffer (run record *Four-way derivative*).
- The bank drops SRAM supply vias that would reach past their strap, which
  removed 68 M5.AUX.3 markers from the derivative's top.
- The insertion-delay table of `doc/integration.rst` gives TT beside SS and
  FF, at both configurations.
- The derivative's plan was reviewed case by case (rows D1 to D4 of
  `doc/design_review.rst`), and every test of the bench runs at both
  configurations.

Open and known weaknesses:

- The ECO level misses its own goal on rerouted nets: 9,677 against 1,800.
  Each of the ECO's two detailed routes reroutes the existing nets around
  the new cells, and a route of the changed nets alone, spliced into the
  released wiring, was not tried. The level is `SIGNOFF OPEN`.
- The ECO's hold margin is +7.0 ps at FF (released top +10.2 ps), and the
  replies group's setup on the top's side fell from +64.5 to +25.2 ps. The
  cause was not traced. The new full-set logic reads the banks' accept
  nets.
- The ECO bench does not simulate CNT_FULL's wrap at 2^32 (about 1.4 x 10^9
  cycles) and says so in a note. The released bench's model still counts
  invalidations and flushes in the cycle they are taken, and passes only
  through the two-cycle allowance of its counter reads. The ECO bench's
  model follows the interface.
- The reset release check bounds each domain's reset from below (four
  edges), so a release one stage shorter than the RTL's would still pass.
- At four ways the banks stand about 15 ps further ahead of the top's mean
  than the tree stage planned (traced, fix not built); every budget group
  still keeps its share.
- A second ECO round on freshly extracted wires was tried in 1.2 and
  dropped.
- Flat timing lacks the typical corner and crosstalk, and the kit has one RC
  corner, so each level has one SPEF. The DRC deck samples windows.
- The placed-design check in CI reads the bank's SDCs only. The top's
  shift SDC is held to the same rule (a rising edge at every register clock
  pin) by the flat-timing run of `make signoff`, outside CI.
- Points for chip integration are listed in `doc/integration.rst`.

No `tool:` row stands: the sign-off command served every level.
`signoff/pending` holds only the ECO's rerouted-net goal.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout and, outside CI, Rumur (Debian package `rumur`) for the protocol
models.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, `signoff run --only lock,design,bench` at both levels of the
four-way derivative and its four-state reset simulation, `signoff run
--only lock,design,bench` for functional ECO 1 on the patched copies
(`make eco1-sources`), the bank's flow
through placement with its placement and floorplan checks, the top's flow through placement (from the placed bank's views) with
its floorplan check, `signoff run --early` on the placed bank and on the top's
synthesized netlist, the four-state reset simulation, the scan shift
simulation on the placed netlists, and each own check on a damaged input.
Rehearsals on clean clones with an empty HOME and CI=true passed on
5ee7ef7 in 2,008 s with nothing beside it (the cause of the longer time
than at 518e63e was not traced), on 820e231 in 2,786 s beside the sign-off
runs of both configurations and an ECO build, on 518e63e (tag `v1.3`) in 15 minutes 58 seconds (958 s) with
nothing beside it, and on af0c283 in 1,078 s beside the release 1.3 build.
Earlier ones passed on b417ce7 (1,045 s) and 5f4667d (1,231 s).

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each level, and runs the scan shift simulation, the reset
simulation, flat timing (`make flat-timing`), the bank clock spread on the
extracted top (`make bank-clock-spread`), the floorplan checks on the routed
databases (`make check-final`) and the target check (`make check-targets`).
With `WAYS` = 3 it then makes functional ECO 1 (`make eco1`), runs the
sign-off command on `sendai_mob_eco1` and the same scripts on the ECO's
results (`make eco1-checks`); `make eco1-handoff` writes and reads back the
ECO top's views. `make signoff WAYS=4` does the same for the derivative,
which has no ECO. From a clean
checkout of c9b23bb the three-way run took 1 hour 30 minutes (5,400 s) on
this machine. For release 1.2 the two ran side by side from one clean
checkout, beside other builds: 7,074 s for three ways and 8,952 s for four
(whose first run was ended by the out-of-memory killer in the ECO and was
started again; `runs/sendai_mob_release_1_2.rst`). Three top-level
detailed routes at once need more than the machine's 47 GB: run at most
two. `make handoff` then writes the hand-off views to `build/handoff/`
(`build/handoff_w4/` with `WAYS=4`) and reads each one back, in 67 s and
81 s. `make pictures` writes the committed layout
pictures from the final databases.

## Release

After the shift SDC change every level was built and signed off again on
one clean clone with an empty build folder and the locked limits beside it,
at 8 threads for the bank and 10 for the top, the two configurations side
by side (`runs/shift_test_mode.rst`). The layout stages were built at
c8f0c5c. The stages are keyed by their inputs' content, and no layout input
changed after c8f0c5c, so `make signoff` found every stage up to date. The
first `make signoff` at 0eaeb61 failed `record` at both three-way levels
(one exception fewer than `runs/signoff.csv`), and the rows were renewed
before the runs below. `signoff run --release` was not run after the
change, and no tag was made.

| run | commit | result | time |
|---|---|---|---|
| `make bank-views top-eco` / `make bank-views top-eco WAYS=4`, side by side | c8f0c5c | built; sign-off figures as in releases 1.3 and 1.2 | 117 / 154 min |
| `make eco1` (ECO stage) | 820e231 | built; sign-off figures as in release 1.3 | 3,684 s |
| `make signoff WAYS=4` | 820e231 | `SIGNOFF PASS` for `mob_bank_w4` and `sendai_mob_w4`; scan shift, reset, flat timing, bank clock spread, floorplan and target checks pass | 4,219 s |
| `make signoff` | e6ec361 | `SIGNOFF PASS` for `mob_bank` and `sendai_mob`, and every own script passes; then functional ECO 1: `SIGNOFF OPEN` for `sendai_mob_eco1` (31 checks pass, the goal `nets_rerouted` open at 9,677), and `make eco1-checks` passes. The make run ends with an error on the ECO's verdict | 4,352 s |
| `make handoff` / `make handoff WAYS=4` / `make eco1-handoff`, each with its `-fault` run | e6ec361 | 15 views read back at each; every damaged view fails | 130 / 146 / 128 s |

Release 1.3 is tag `v1.3`. Its build ran on one clean clone with an empty
build folder and the locked limits beside it
(`runs/sendai_mob_release_1_3.rst`). The clone was brought forward between
runs as the ECO was fixed, and the stages are keyed by their inputs'
content, so each result below names the commit that it ran at. The commits
after b38e269 change only the README, `doc/`, `runs/` and the ECO level's
`runs/signoff.csv` rows.

| run | commit | result | time |
|---|---|---|---|
| `make bank-views top-eco` (released levels to GDS) | 87d31b1 | built | 62 min |
| `make signoff`, released levels and their scripts | eafcaed | `SIGNOFF PASS` for `mob_bank` and `sendai_mob`; scan shift, reset, flat timing, bank clock spread, floorplan and target checks pass. Its ECO part started with the Makefile of eafcaed and was stopped by hand | 1,569 s |
| `make eco1` (ECO stage) | 68164cc | built; every route ended with 0 violations | 1,493 s |
| `make eco1-frozen`, `signoff run signoff/sendai_mob_eco1.toml --record` | b38e269 | `SIGNOFF OPEN`: 30 checks pass, the goal `nets_rerouted` is open | 829 s |
| `make eco1-checks` | b38e269 | scan shift (54 chains), reset, flat timing, bank clock spread, floorplan and target checks pass | 302 s |
| `make eco1-handoff` / `make eco1-handoff-fault` | b38e269 | 15 views read back / every damaged view fails | 62 s / 21 s |
| `signoff run signoff/mob_bank.toml --release` | 1dccfaf | `SIGNOFF PASS` | 362 s |
| `signoff run signoff/sendai_mob.toml --release` | 1dccfaf | `SIGNOFF PASS` | 971 s |
| `signoff run signoff/sendai_mob_eco1.toml --release` | b38e269 | `SIGNOFF FAIL` on the open goal `nets_rerouted` alone: 31 checks pass, `record` included, and `--release` admits nothing open | 1,034 s |
| `--only function` at `mob_bank_w4` and `sendai_mob_w4` (working build of the 1.2 layouts) | 1dccfaf | bench, coverage, mutants and gate simulation pass | about 15 min |

The released levels' `make signoff` runs judged the bench of eafcaed; their
`--release` runs judged the bench of this release. The figures of the ECO
against the released top:

| figure | released top (1.2, and 1.3 rebuilt) | ECO 1 |
|---|---|---|
| worst setup / hold | +25.0 / +10.2 ps | +23.4 / +7.0 ps |
| clock slew at TT | 39.5 ps | 43.0 ps |
| bank clock pins apart, SS / TT / FF | 7.6 / 4.1 / 5.8 ps | 7.4 / 4.8 / 5.6 ps |
| flat timing, least top-side margin | scan_in hold +17.4 ps | scan_in hold +17.6 ps |
| placed cells | 14,083 | 14,442 |
| power at the workload, TT | 142.5 mW | 142.6 mW |
| IR drop, top / together | 1.41% / 1.68% | 1.41% / 1.68% |
| clk scan chains | 265 and 266 flops | 273 and 274 flops |

Release 1.2 is commit 5f4667d (tag `v1.2`), and it stays buildable. Its builds are recorded in
`runs/sendai_mob_release_1_2.rst`. The commits after it change only the
README, `doc/` and `runs/`, including the derivative bank's rows of
`runs/signoff.csv`, which `signoff run --record` renewed from the same
bank. On one clean checkout with an empty
build folder and the locked limits beside it:

| run | result | time |
|---|---|---|
| `make signoff` | `SIGNOFF PASS` for `mob_bank` and `sendai_mob` (`lock` and `record` included); scan shift, reset, flat timing, bank clock spread, floorplan and target checks pass | 7,074 s |
| `make handoff` / `make handoff-fault` | 15 views read back / every damaged view fails its read-back | 67 s / 22 s |
| `signoff run signoff/mob_bank.toml --release` | `SIGNOFF PASS` | 491 s |
| `signoff run signoff/sendai_mob.toml --release` | `SIGNOFF PASS` | 1,426 s |
| `make signoff WAYS=4` | `SIGNOFF PASS` for `mob_bank_w4` and `sendai_mob_w4`; the same scripts pass | 8,952 s |
| `make handoff WAYS=4` / `make handoff-fault WAYS=4` | 15 views read back / every damaged view fails its read-back | 81 s / 26 s |
| `signoff run signoff/mob_bank_w4.toml --release` | `SIGNOFF PASS` | 647 s |
| `signoff run signoff/sendai_mob_w4.toml --release` | `SIGNOFF PASS` | 1,823 s |

Every sign-off figure of these runs equals, to the csv's six significant
digits, the working build's in `runs/signoff.csv`. The three-way bank's netlist and views equal release
1.1's; the three-way top was rebuilt with the new bank clock trunk and
ECO. What changed from 1.1, with figures:

| figure | 1.1 (c9b23bb) | 1.2, three ways | 1.2, four ways |
|---|---|---|---|
| top's worst setup / hold | +2.9 / +8.3 ps | +25.0 / +10.2 ps | +27.7 / +7.2 ps |
| top's clock slew at TT | 38.6 ps | 39.5 ps | 50.2 ps |
| bank clock pins apart, SS (extracted) | 26.6 ps | 7.6 ps | 5.0 ps |
| top's routed cells | 14,083 | 14,083 | 14,576 |
| top's power at the workload, TT | 142.5 mW | 142.5 mW | 185.1 mW |
| bank's worst setup / hold | +8.6 / +10.6 ps | +8.6 / +10.6 ps | +8.5 / +13.8 ps |
| flat timing inside banks, setup / hold | +15.5 / +11.5 ps | +15.5 / +11.3 ps | +9.4 / +14.3 ps |

The tags `v1.0` and `v1.1` are unchanged; `make -n signoff` resolves on
clean checkouts of both, and neither was built again for this release.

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

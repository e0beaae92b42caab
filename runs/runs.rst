Runs
====

Every run that decided something, newest last. Up to placement, slack is at
the slow corner (SS, 0.63 V, 100 C) on placement parasitics with ideal clocks,
and hold at the fast corner before any clock tree. Routed rows give the
sign-off command's figures, with extracted parasitics at every corner, both
modes and the worst of each. The SRAM has only a typical timing view, so every
slack below is an estimate. DRC counts are the sign-off deck's judged
markers, on the windows that it sampled.

======================== ======= ============ ======== ======== ========= ======== ======= ==================================
run                      commit  stage        WNS (ps) TNS (ps) hold (ps) overflow DRC     area
======================== ======= ============ ======== ======== ========= ======== ======= ==================================
bank, WAYS 4, no repair  e6accdc placed       -79.0    -57,018  --        not run  not run 3,346 um2 cells synthesized
bank, WAYS 4             e6accdc placed       +4.4     0        +12.8     not run  not run 3,346 um2 cells synthesized
bank, WAYS 3             1a0c524 placed       -1.3     -1.3     +11.6     not run  not run 2,521 um2 cells, 52% of core
top, stand-in bank views --      placed       +29.8    0        -0.3      not run  not run not kept; stand-in views only
top, bank views WAYS 3   7eb20cd placed       +5.8     0        -0.0      not run  not run 1,566 um2 cells, 62% of core
top, single epoch flip   0a847d6 placed       +29.3    0        -0.2      not run  not run 1,562 um2 cells, 62% of core
bank, stock tree trial   1a0c524 tree, failed --       --       -313.5    not run  not run stopped at RSZ-0060 in hold repair
bank, first route        b38daf9 routed       +4.5     0        +12.9     0        0       2,618 um2 cells; IR 0.99%, failed
bank, M5 pairs 2.7 um    051742b routed       +7.1     0        +13.6     0        0       2,620 um2 cells; SIGNOFF PASS
top, first route         759a6ee routed       +4.5     0        -275.5    0        232     1,788 um2 cells; IR 9.9%
top, M7 over the banks   trial   routed       +8.5     0        -30.5     0        211     1,897 um2 cells; IR 1.41%
top, pclk tree balanced  4215250 routed       +5.7     0        -29.9     0        263     1,902 um2 cells; IR 1.42%
top, ECO on scan_in[49]  4df1a4c routed, ECO  +5.5     0        -1.0      0        263     1,902 um2 cells; IR 1.42%; open
bank, SRAM vias, 20 ps   ccb37dd routed       +8.5     0        +12.2     0        0       2,625 um2 cells; IR 0.27%; PASS
top, stock tree, probe   4215250 tree         -11.7    --       +25.0     not run  not run 3,313 hold buffers (flow figures)
top, buffer distance 40  4215250 tree         +8.0     --       +23.2     not run  not run 3,120 hold buffers (flow figures)
top, bank of ccb37dd     7656ee1 tree         -16.6    --       -3.1      not run  not run 3,152 hold buffers (flow figures)
top, bank of ccb37dd     7656ee1 routed, ECO  +23.2    0        +1.0      0        0       1,897 um2 cells; IR 1.25%; PASS
release 1.0, clean       7656ee1 routed, ECO  +23.2    0        +1.0      0        0       both levels PASS, --release too
top, bank trunk, 1.1     7656ee1 tree         +17.1    --       +2.5      not run  not run 2,784 hold cells (flow figures)
top, chains by leaf      7656ee1 tree         +17.1    --       +7.1      not run  not run 2,514 hold cells (flow figures)
top, hold margin 15 ps   7656ee1 tree         +17.0    --       +14.9     not run  not run 1,359 hold cells (flow figures)
top, HB1/HB2 for hold    7656ee1 tree         -16.1    --       +14.9     not run  not run 896 hold cells (flow figures)
bank, 1.1 budgets        0052030 routed       +8.6     0        +10.6     0        0       slew 342.7 ps on one net; FAIL
bank, slew margin 20%    80ce474 routed       +8.6     0        +10.6     0        0       2,621 um2 cells; IR 0.27%; PASS
top, 1.1, tree stage     80ce474 tree         -19.3    --       +15.0     not run  not run 966 hold cells (flow figures)
top, 1.1, ECO            80ce474 routed, ECO  -10.5    -13.7    +7.2      0        not run flow's final report; setup open
top, 1.1, ECO step-down  9c336cd routed, ECO  +30.0    0        -9.3      0        0       1,762 um2 cells; FAIL (net names)
bank, 1.1 build          80ce474 routed       +8.6     0        +10.6     0        0       sign-off PASS (9014cbd run)
top, 1.1 build           9014cbd routed, ECO  +26.3    0        +1.5      0        0       1,766 um2 cells; IR 1.41%; PASS
flat timing, 1.1 build   9014cbd flat         +15.5    0        -48.6     --       --      fails: two budget groups, port hold
flat, top's reference    6cbd8df flat         +15.5    0        -0.1      --       --      9014cbd layouts; records still over
top, budget views        6cbd8df tree         -80.8    --       -7.4      not run  not run stopped: offset loop, 40 buffers
top, offset loop fixed   6a3674a tree         -24.3    --       +15.1     not run  not run 893 hold cells (flow figures)
top, ECO margin 20 ps    8f08357 routed, ECO  -37.8    --       --        0        not run 482 HB4xp67; slew, port skew; FAIL
top, ECO cell list       978f7e4 routed, ECO  -44.3    --       --        0        not run 489 hold cells; slew 326 ps; FAIL
top, ECO reads the SDC   5e025ab routed, ECO  +2.9     0        +8.3      0        0       1,771 um2 cells; IR 1.41%; PASS
flat timing, budgets     5e025ab flat         +2.9     0        +8.3      --       --      passes, the top's side included
ECO setup by Vt swap     6412fbe ECO trial    +15.0    0        +8.3      --       not run 5e025ab copy, before routing
bank, WAYS 4             427fecc placed       -1.2     -8.2     +11.5     not run  not run 52.9% of core
bank, WAYS 4             427fecc routed       +10.1    0        +13.8     0        0       3,485 um2 cells; IR 0.27%; PASS
bank, WAYS 3, rebuilt    427fecc routed       +8.6     0        +10.6     0        0       netlist equal to 80ce474's; PASS
top, WAYS 4              73db9ba tree         -44.8    --       +15.0     not run  not run 907 hold cells (flow figures)
top, WAYS 3, new trunk   73db9ba routed, ECO  +24.9    0        +10.2     0        0       1,771 um2 cells; IR 1.41%; PASS
top, WAYS 4              73db9ba routed, ECO  +12.4    0        -6.4      0        68      1,816 um2 cells; IR 1.52%; FAIL
flat timing, WAYS 3      73db9ba flat         +15.5    0        +10.2     --       --      passes; bank pins 7.6 ps apart
flat timing, WAYS 4      73db9ba flat         +10.7    0        -6.4      --       --      3 top hold paths; budgets kept
bank, WAYS 4, via rule   bf2d59e routed       +8.5     0        +13.8     0        0       176 SRAM vias; IR 0.27%; PASS
bank, WAYS 3, via rule   bf2d59e routed       +8.6     0        +10.6     0        0       132 SRAM vias; IR 0.27%; PASS
top, WAYS 3, 2nd round   f3b581e ECO trial    --       --       --        --       not run DRT-1231; 83 router violations
top, WAYS 4, slew 60 ps  e14893d routed, ECO  +20.5    0        +7.2      0        0       slew 336.3 ps (HB1xp67); FAIL
top, WAYS 3, slew 60 ps  e14893d routed, ECO  +24.9    0        +10.2     0        0       clock slew 39.5 ps; bank unjudged
top, WAYS 4, HB for hold 351723f routed, ECO  +27.7    0        +7.2      0        0       1,818 um2 cells; IR 1.47%; PASS
top, WAYS 3, HB for hold 351723f routed, ECO  +25.0    0        +10.2     0        0       1,771 um2 cells; IR 1.41%; PASS
release 1.2, WAYS 3      5f4667d routed, ECO  +25.0    0        +10.2     0        0       clean checkout; PASS, --release
release 1.2, WAYS 4      5f4667d routed, ECO  +27.7    0        +7.2      0        0       clean checkout; PASS, --release
release 1.3, released    87d31b1 routed, ECO  +25.0    0        +10.2     0        0       clean build; PASS, --release PASS
ECO 1, first build       4072541 routed, ECO1 +24.3    0        +10.0     0        0       chains 51, 52 odd; goal missed; FAIL
ECO 1, release           68164cc routed, ECO1 +23.4    0        +7.0      0        0       1,812 um2 cells; OPEN (nets_rerouted)
shift SDCs, WAYS 3       e6ec361 routed, ECO  +25.0    0        +10.2     0        0       test_mode free; clean clone; PASS
shift SDCs, WAYS 4       820e231 routed, ECO  +27.7    0        +7.2      0        0       test_mode free; clean clone; PASS
shift SDCs, ECO 1        e6ec361 routed, ECO1 +23.4    0        +7.0      0        0       test_mode free; OPEN (nets_rerouted)
======================== ======= ============ ======== ======== ========= ======== ======= ==================================

The stand-in run used an 80 x 60 um bank abstract whose arcs sat exactly on
the bank's port budget. It was kept only in a scratch folder and decided the
soft blockages over the bank rows (``sendai_mob_place_spine.rst``).

CI: ``.ci/run`` on a clean clone of 9d0efd6, with an empty HOME and
``CI=true``, passed in 1,141 s beside a layout build, with the derivative's
lock, design, bench and reset simulation added (73db9ba: 1,254 s; c9b23bb:
1,157 s; cd3c9ff alone: 1,028 s; 6a3674a: 1,114 s; 9014cbd: 1,105 s;
bf7fe9b: 925 s; 820e231: 2,786 s beside the sign-off runs of both
configurations and an ECO build; 5ee7ef7: 2,008 s alone). Every check that
``make ci`` ran before still runs.

Records
-------

* ``size_ways.rst``: ``WAYS`` set to 3 from the first synthesis.
* ``mob_bank_synth_vt.rst``: threshold-voltage mix at synthesis.
* ``mob_bank_floorplan_outline.rst``: bank outline from 54% utilization.
* ``mob_bank_place_setup.rst``: setup repair at placement.
* ``mob_bank_place_supply.rst``: supply pins of cells added after the grid.
* ``sendai_mob_place_keepout.rst``: keep-out, halo and corridor.
* ``sendai_mob_place_spine.rst``: placement of the spine logic.
* ``sendai_mob_flow_test_controls.rst``: test_mode and scan_en in the flow.
* ``mob_bank_cts_trial.rst``: first clock-tree trial, stopped in hold repair.
* ``own_checks_faults.rst``: the own checks on damaged inputs.
* ``mob_bank_route.rst``: the bank's tree, routing and full sign-off runs.
* ``sendai_mob_route.rst``: the top's tree, routing and full sign-off runs.
* ``flat_timing.rst``: flat timing across both levels.
* ``mob_bank_sram_vias.rst``: SRAM supply vias for M4.W.3, setup margin, scan
  inputs buffered at the port.
* ``sendai_mob_clock_plan.rst``: hold buffers and endpoints by path class, the
  top's clock arrivals and the tree settings judged at the tree stage.
* ``handoff.rst``: the hand-off views and pin order, with resolved SDCs.
* ``sendai_mob_eco.rst``: the top rebuilt against the bank of ccb37dd, and
  the ECO round for clock slew and hold.
* ``sendai_mob_hold_margin.rst``: the flow's hold against sign-off's,
  endpoint by endpoint, and the 15 ps margin.
* ``sendai_mob_release_1_1.rst``: the builds of release 1.1, bank trunk,
  chains by leaf, split budgets and the top built against budget views.
* ``sendai_mob_setup_trace.rst``: the thin setup path of the 1.1 top traced
  stage by stage, and setup repair on extracted wires in the ECO.
* ``sendai_mob_bank_trunk.rst``: the bank clock trunk built and balanced for
  the extracted wires, and the spread check.
* ``sendai_mob_eco1.rst``: functional ECO 1 (CNT_FULL) on the released
  top, its runs, and the figures before and after.
* ``sendai_mob_release_1_3.rst``: the release 1.3 build.
* ``sendai_mob_w4.rst``: the builds of the four-way derivative, and the ECO
  changes that closed its top.
* ``sendai_mob_release_1_2.rst``: release 1.2 from a clean checkout, both
  configurations.
* ``shift_test_mode.rst``: the shift SDCs with ``test_mode`` free, the
  checks that now see it, and every level signed off again.

Release 1.2
-----------

``make signoff`` and ``make signoff WAYS=4`` ran side by side on one clean
checkout of 5f4667d with an empty build folder and the locked limits beside
it, each followed by ``make handoff``, ``make handoff-fault`` and
``signoff run --release`` at each level, each with its own ``--out``. Both
configurations pass at all four levels; the times and the out-of-memory stop
of the first four-way run are in ``sendai_mob_release_1_2.rst``.

CI: ``.ci/run`` on a clean clone of 5f4667d, with an empty HOME and
``CI=true``, passed in 1,231 s beside the release build, and on b417ce7
in 1,045 s with nothing beside it.

Release 1.1
-----------

``make signoff`` and then ``make handoff`` ran on a clean checkout of
c9b23bb with an empty build folder and the locked limits beside it, followed
by ``make handoff-fault`` and ``signoff run --release`` at each level (each
with its own ``--out``).

============================================ =============================== ==========
run                                          result                          time
============================================ =============================== ==========
``make signoff``                             both levels ``SIGNOFF PASS``;   5,400 s
                                             own scripts pass
``make handoff``                             15 views read back              86 s
``make handoff-fault``                       every damaged view fails
``signoff run --release``, ``mob_bank``      ``SIGNOFF PASS``                439 s
``signoff run --release``, ``sendai_mob``    ``SIGNOFF PASS``                1,010 s
============================================ =============================== ==========

The bank took 33 minutes from synthesis to its views, the top 32 minutes to
its ECO layout (detailed route 14 minutes, ECO 10), and the two sign-off runs
and the own scripts about 25 minutes. The top's routed netlist after the ECO
and the flat timing report are identical to those of the working build
(5e025ab), whose ``signoff run --record`` wrote ``runs/signoff.csv``, and the
``record`` check of both levels passed against it.

Release 1.0
-----------

``make signoff`` and then ``make handoff`` ran on a clean checkout of
7656ee1 with an empty build folder, followed by ``make handoff-fault`` and
``signoff run --release`` at each level.

============================================ =============================== ==========
run                                          result                          time
============================================ =============================== ==========
``make signoff``                             both levels ``SIGNOFF PASS``;   7,273 s
                                             own scripts pass
``make handoff``                             15 views read back              87 s
``make handoff-fault``                       every damaged view fails
``signoff run --release``, ``mob_bank``      ``SIGNOFF PASS``                416 s
``signoff run --release``, ``sendai_mob``    ``SIGNOFF PASS``                1,177 s
============================================ =============================== ==========

The bank took 38 minutes from synthesis to its views, the top 54 minutes to
its ECO layout (detailed route 25 minutes, ECO 14), and the two sign-off runs
and the own scripts about 30 minutes. The top's routed netlist after the ECO
and the flat timing report are identical to those of the working build, and every figure of the
README table equals this run's. The hand-off files are identical too, apart
from the date stamps in the bank's GDS. Without the locked limits beside the
clean checkout, its ``lock`` check was not applicable; the runs of the
working build pass it.


Four-way derivative: builds up to release 1.2
=============================================

The derivative sets ``WAYS`` = 4 through ``make WAYS=4`` (levels
``mob_bank_w4`` and ``sendai_mob_w4``). Its bank was built twice (427fecc,
bf2d59e) and its top three times (73db9ba on the first bank; e14893d and
351723f on the second, which changed only the ECO), from synthesis in the
same build folder as the released configuration, which was rebuilt beside
it with the same scripts. Release 1.2 then built both configurations from a
clean checkout (``sendai_mob_release_1_2.rst``).

Bank (427fecc)
--------------

Synthesis gave 27,737 cells with 1,674 flops, the count of the first trial
at four ways, and the outline was set from it (``doc/plan.rst``,
*Four-way derivative*): core 93.96 x 76.41 um, die 95.04 x 78.03 um. The
placed bank passed its floorplan check at 52.9% utilization, with the four
SRAMs two a side facing the logic, 298 pins on the north edge and six chains
of 279 flops. At placement the worst setup was -1.2 ps on the allocation
cone (28 cells deep) and -1.1 ps on ``scan_en`` into the entry flops' scan
enables; the tree stage's repair met both.

Detailed routing stalled at 20 violations for two iterations, M3 spacing to
the supply vias and an M2 short on a clock net of the entries::

    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The sixth iteration cleared them, at 23 GB, and routing took 55 minutes
(3,303 s) against about 35 for the three-way bank beside the same load.

``signoff run signoff/mob_bank_w4.toml --record`` gave ``SIGNOFF PASS``:

==================== ============== ==============
figure               three ways     four ways
==================== ============== ==============
setup, SS            +8.6 ps        +10.1 ps
hold, FF             +10.6 ps       +13.8 ps
placed cells         20,010         26,850
cell area            2,620.5 um²    3,485.0 um²
utilization          53.7%          54.6%
power, workload, TT  16.72 mW       22.01 mW
IR drop              0.27%          0.27%
clock slew, TT       42.1 ps        33.3 ps
DRC                  0 (36 of 80    0 (36 of 80
                     windows)       windows)
==================== ============== ==============

Its worst setup path is the allocation, ``rec_set_q[6]`` into
``u_entries/g_set[31].g_way[2].entry_index[3]``. ``make bank-side WAYS=4``
gives the test controls +17.9 ps at SS (+8.6 ps at three ways) and every
group positive at both corners (``doc/budgets.rst``).

Top (73db9ba)
-------------

Synthesis gave 11,867 cells beside the eight banks. The floorplan derived
the die of 441 x 220.5 um from the bank's abstract, and the top's floorplan
check passed: keep-out and halo over column 1, gaps of 9.984 to 10.032 um,
the north row 0.195 um above the halo, 727 pins on their edges. The bump
sites, 243 a net, were written by the floorplan and committed.

A first build with the 1.1 trunk reached its ECO and stopped there when
``eco.tcl`` was edited during the run: ORFS reads the script as it goes, and
the session ended on a line that the edit had moved. It was not used. The
second build used the new trunk (``runs/sendai_mob_bank_trunk.rst``):

* tree stage: 3 delay buffers put the banks 26.4 ps (fast) and 55.3 ps
  (slow) ahead of the top's mean, with 907 hold cells (input ports 794), a
  worst setup of -44.8 ps on a scan path before repair, and +10.2 ps at
  global route;
* ECO: the column buffers were sized to BUFx24, BUFx12f, BUFx10 and BUFx8,
  which took the bank clock pins from 11.6 to 5.4 ps apart on the ECO's
  extraction; two cells swapped to SLVT for setup, 15 hold cells.

``signoff run signoff/sendai_mob_w4.toml --record`` failed on two checks:

::

    fail hold/func/FF: -0.006374 ns (at least 0), u_retire_check.index_c1[5]_reg/QN to u_replay.index_q[5]_reg/D; 3 of 4719 endpoints miss
    fail rule/M5.AUX.3: 68 of 'M5 may not bend' at (209.17, 210.95) in sendai_mob, ...

Hold. The ECO moved five registers of ``u_replay`` that stood 68.7 ps of
slew from their leaf buffer onto a buffer of their own
(``eco_clock_clkbuf_4_13__f_u_replay.group_clock7345``, BUFx4), which puts
them 41.6 ps after the leaf. The ECO's hold repair saw the new net through an
estimated load only, and sign-off found the three paths into them from
``u_retire_check`` 6.4 ps short. The three-way top's ECO did the same to four
registers of that group and kept +10.2 ps. A second ECO round, run by hand
on the routed ECO layout with its wires extracted again, found six hold
endpoints under its 10 ps margin and added four hold cells. Sign-off's slack
check on the result (``--only slack,clocks,electrical``) gave hold +9.1 ps and
setup +11.7 ps, and the clock and electrical checks passed. The second round
re-sized two column buffers, which put the bank clock pins 6.2 ps apart on
its own extraction. Built into ``make top-eco`` (9d0efd6), the second
round's detailed route on the three-way top stopped with
``[ERROR DRT-1231] Pin u_replay.read_data_q[18]_reg/D does not have access
point``, on a net that the round had not touched, so the change was taken out
again and the derivative's hold miss stays open. Destroying the wires of
such nets and routing again is the next attempt.

DRC. The markers stand at x = 209.165 um, the east edge of a VDD strap of
bank 1 and bank 5 (bank x = 88.70 um), over the SRAMs of ways 3 and 1. The
four-way bank's east SRAMs start at x = 88.42 um, so the strap pair at
88.18 to 88.69 um crosses the SRAM's supply bars at the macro's west edge.
There ``sram_vias.tcl`` centres its 0.216 um via on the crossing, which is
narrower than the strap, and 22 of the bank's 198 SRAM vias end 0.023 um
past the strap's east edge. All 132 of the three-way bank's vias lie inside
their straps. The bank's own sign-off sampled 36 of its 80 windows and none
of these. The fix belongs to the bank: place the east SRAMs so that no strap
crosses a macro edge, or centre each via on its strap, and fail the stage
when a via leaves its strap.

Everything else passed: lock, design, bench, coverage, mutants, gatesim,
equivalence, crossings, SDC, electrical, placement, grid, routing, LVS,
IR drop (1.52%), power (185.2 mW), levels and goals.

==================== ============== ==============
figure (top)         three ways     four ways
==================== ============== ==============
setup, SS            +24.9 ps       +12.4 ps
hold, FF             +10.2 ps       -6.4 ps
placed cells         14,085         14,530
cell area            1,771.1 um²    1,815.7 um²
power, workload, TT  142.5 mW       185.2 mW
IR drop              1.41%          1.52%
clock slew, TT       57.9 ps        42.9 ps
DRC                  0 (160 of 800  68 (207 of 1,035
                     windows)       windows)
hold cells, tree     893            907
==================== ============== ==============

The scan shift simulation passes through the bank's 6 and the top's 54
chains and the four-state reset simulation passes at four ways.

The own scripts on the same layouts (``make WAYS=4 scan-shift-bank
scan-shift-top reset-x flat-timing bank-clock-spread check-final
check-targets``):

* scan shift through 6 bank and 54 top chains, and the four-state reset
  simulation, pass;
* the bank clock pins lie 7.7, 6.3 and 5.6 ps apart at SS, TT and FF;
* the floorplan checks of both routed databases and the target check pass
  (SLVT 3.4% in the bank, 19.0% in the top, 4.4% over all levels; IR 0.27%
  and 1.52%, 1.79% together);
* flat timing passes in ``func`` and ``shift`` at the slow corner and fails
  at the fast one on the same three hold endpoints of the top (-6.4 ps).
  Every budget group keeps its share on the top's side in all eight banks,
  both modes and both corners (least: ``scan_out`` hold +16.6 ps in
  ``shift`` at FF, ``scan_in`` setup +37.4 ps and records setup +53.2 ps in
  ``func`` at SS), and every bank keeps +10.7 ps of setup and +13.8 ps of
  hold inside.

Bank rebuilt with the via rule (bf2d59e)
----------------------------------------

The bank was built again from its floorplan with the rule of bf2d59e, which
drops the via at a partial crossing and stops the stage if any via leaves
its strap::

    sram_vias: 176 SRAM supply vias swapped to sram_v4_216x72, 22 on partial crossings dropped

Detailed routing ended with no violation, and ``signoff run
signoff/mob_bank_w4.toml`` gave ``SIGNOFF PASS`` with the ``record`` check
against the rows of the first build: setup +8.5 ps, hold +13.8 ps, IR drop
0.27% with 22 vias fewer, 22.01 mW, DRC 0 in its 36 sampled windows. The
three-way bank, built again with the same rule, kept all its 132 vias, and
its netlist and timing views are byte-equal to those of release 1.1.

Top on the rebuilt bank (e14893d, 351723f)
------------------------------------------

The derivative's top was built from synthesis on the bank of bf2d59e, with
the ECO of f3b581e (one round). Two changes to the ECO followed from what
its runs showed.

Second ECO round, tried and dropped. The ECO was first run as two rounds,
the second on the first round's routed result with its wires extracted
again, with a recovery for DRT-1231: the route's log is kept
(``tee -file``), the wires of the nets whose pins the router names are
destroyed, and the route runs again. On the three-way top (round 2 started
from the one-round ECO result of f3b581e) the first attempt stopped with
DRT-1231 on ``u_replay.read_data_q[18]_reg/D`` as before; the recovery
destroyed the wires of ``_02105_`` and routed again, but the route then
stayed at 83 violations (73 metal spacing, mostly clock nets with a
non-default rule against the M1 and M2 rails) from its 3rd to its 60th
iteration, and ended with them. On the four-way top the two rounds routed
clean. The second round is not used.

Clock slew step (e14893d). On this top the first round gave one register
of the replay group, at 55.5 ps of slew at the slow corner, a clock buffer
of its own, the step that had left hold -6.4 ps at 73db9ba. The slow
corner's clock slew is 1.43 times the typical corner's (82.7 ps against
57.9 ps at sign-off on the ECO buffer of the 73db9ba three-way top), so the
step now judges the slow corner against the typical corner's limit of 60 ps
itself, and a buffer of their own is the tree's strongest (BUFx12) instead
of a BUFx4.

``signoff run signoff/sendai_mob_w4.toml --record`` on the top of e14893d
(bank of bf2d59e) failed on one check:

::

    fail slew/func/SS: 2 pins over; worst u_inv_steer.line_q[18]_reg/SI 0.3363 ns (at most 0.32), wire7383/Y 0.3273 ns (at most 0.32)

Hold passed at +7.2 ps (FF) and setup at +20.5 ps (SS), and DRC was clean
in the 207 sampled windows, so the 68 M5.AUX.3 markers of 73db9ba are gone
with the via rule of bf2d59e. The slew miss was the ECO's own: its slew and
load repair, which runs on the extracted wires, had the delay cells
HB1xp67 and HB2xp67 free (freed at the top of the script for hold repair),
and put an HB1xp67 (``wire7383``) halfway along the 316 um scan net from
``wire7155`` to ``u_inv_steer.line_q[18]_reg/SI``, to drive 170 um. The new
net had no extracted wire, and the repair judged it on the wire load model
(EST-0027). The ECO now frees the two delay cells only for hold repair
(351723f). The three-way top's ECO of e14893d had put two HB1xp67 as wire
buffers too (``wire6370``, ``wire6371``), which its sign-off let pass.

With 351723f the ECO's slew and load repair found the same 13 slew misses
on the extracted wires and mended them with 4 resized cells and 2 buffers
(8 buffers before, 2 of them HB1xp67). ``signoff run
signoff/sendai_mob_w4.toml --record`` on that top gave ``SIGNOFF PASS``:

==================== ============== ============== ==============
figure (top)         73db9ba        e14893d        351723f
==================== ============== ============== ==============
sign-off             FAIL (slack,   FAIL           PASS
                     drc)           (electrical)
setup, SS            +12.4 ps       +20.5 ps       +27.7 ps
hold, FF             -6.4 ps        +7.2 ps        +7.2 ps
clock slew, TT       42.9 ps        50.2 ps        50.2 ps
worst data slew, SS  under 320 ps   336.3 ps       284.8 ps
IR drop              1.52%          1.46%          1.47%
DRC                  68             0              0
placed cells         14,530         14,582         14,576
cell area            1,815.7 um²    1,818.1 um²    1,817.9 um²
power, workload, TT  185.2 mW       185.1 mW       185.1 mW
==================== ============== ============== ==============

The worst setup path is ``flush_count[6]`` to ``u_flush.range_end[6]_reg``
at the slow corner, and the worst hold ``ret_data[30]`` to
``u_retire_check.data_c1[30]_reg`` at the fast corner, both in the top
alone. The 73db9ba and e14893d columns stand on the banks of 427fecc and
bf2d59e. The mutants: 30 of 30 caught, control 19 of 20 (the APB reset
synchronizer's second stage stuck at 1 survives, as before).

The own scripts on the release build of 5f4667d, whose four-way layouts
equal these (``make signoff WAYS=4``, ``runs/sendai_mob_release_1_2.rst``):

* scan shift through 6 bank and 54 top chains, and the four-state reset
  simulation, pass;
* the bank clock pins lie 5.0, 4.1 and 3.6 ps apart at SS, TT and FF, and
  the banks' mean register arrival stands 70.4, 53.3 and 42.3 ps before the
  top's (the tree stage planned 55.4 ps at SS and 26.5 ps at FF);
* the floorplan checks of both routed databases and the target check pass
  (SLVT 3.4% in the bank, 18.9% in the top, 4.4% over all levels; IR 0.27%
  and 1.47%, 1.74% together; 229,376 routed cells over all levels);
* flat timing passes in both modes at both corners: every budget group
  keeps its share on the top's side in all eight banks (least: ``scan_out``
  hold +23.8 ps in ``shift``, the replies' setup +42.8 ps in ``func`` at
  SS), every bank keeps +9.4 ps of setup and +14.3 ps of hold inside, and
  the whole design's worst slacks are +9.4 ps of setup (inside a bank) and
  +7.2 ps of hold (the top's ``ret_data[30]`` path);
* ``make handoff WAYS=4`` reads back all 15 views, and every damaged view of
  ``make handoff-fault WAYS=4`` fails.

The top's tree stage on the bank of bf2d59e took 927 hold cells (907 on the
bank of 427fecc) and put the banks 26.5 ps (FF) and 55.4 ps (SS) ahead of
the top's mean with 3 delay buffers.

Bank offset on extracted wires (release 1.2)
--------------------------------------------

On sign-off's extraction of the release build the banks' mean register
arrival stands 70.4 ps (SS) and 42.3 ps (FF) before the top's mean, where
the tree stage had put it 55.4 and 26.5 ps. We traced the difference on the
release databases with ``scripts/bank_offset_trace.tcl``. It times one
database at both corners, on the tree stage's placement estimate or on a
SPEF, with arrivals midway between early and late as ``cts_post.tcl`` takes
them, and splits the offset into the port net, the trunk, the delay buffers
ahead of the top's tree, the tree and the bank's insertion delay. On
``4_cts.odb`` it gives the tree stage's own figures, and on the ECO's result
with sign-off's SPEF those of ``make bank-clock-spread``::

    [INFO FLW-0967] 3 buffers put the banks 26.5 ps (fast) and 55.4 ps (slow) before the top's mean, from -18.3 ps (fast).
    OFFSET slow top mean  481.7, bank pins  224.1 (spread 5.7), insertion  202.2, banks   55.4 ps before the top
    OFFSET fast top mean  286.8, bank pins  143.1 (spread 5.7), insertion  117.3, banks   26.5 ps before the top
    SS banks' mean register arrival 70.4 ps before the top's
    OFFSET slow top mean  457.4, bank pins  184.8 (spread 5.0), insertion  202.2, banks   70.4 ps before the top
    OFFSET fast top mean  275.5, bank pins  115.9 (spread 3.6), insertion  117.3, banks   42.3 ps before the top

Mean clock arrivals of the four-way top in ps, SS / FF. The routed column is
the base layout on the ECO's own extraction, before the ECO.

===================================== ============= ============= ============= ==============
part                                  tree stage    routed        signed off    effect on the
                                                                                offset
===================================== ============= ============= ============= ==============
top, port net                         22.5 / 11.9   15.0 / 8.1    15.0 / 8.1    -7.5 / -3.8
top, three delay buffers and the      104.1 / 58.7  98.6 / 56.4   98.7 / 56.4   -5.4 / -2.3
repair buffer ahead of the tree
top, tree to its 1,331 registers      355.0 / 216.2 343.5 / 210.9 343.7 / 211.0 -11.4 / -5.2
top registers, mean                   481.7 / 286.8 457.1 / 275.3 457.4 / 275.5
banks, port net                       19.1 / 8.5    13.0 / 6.0    13.0 / 6.0    +6.1 / +2.5
banks, trunk to the eight pins        205.0 / 134.6 167.6 / 108.4 171.8 / 109.9 +33.2 / +24.7
bank clock pins, mean                 224.1 / 143.1 180.6 / 114.5 184.8 / 115.9
bank insertion delay (Liberty view)   202.2 / 117.3 202.2 / 117.3 202.2 / 117.3 0.0 / 0.0
banks before the top                  55.4 / 26.5   74.3 / 43.6   70.4 / 42.3   +15.0 / +15.8
===================================== ============= ============= ============= ==============

The parts add up to the observed change to within 0.1 ps of rounding, and
nothing is left unexplained. Global route and routing leave the clock
cells and their places as the tree stage left them (``5_1_grt.odb`` and the
routed database give 55.4 and 26.5 ps on the placement estimate), so
everything up to the ECO comes from the parasitics.

* Trunk. Extraction takes 37.4 ps (SS) and 26.2 ps (FF) off the trunk. The
  tree stage estimates every clock wire with M5's figures
  (``flow/scripts/cts_pre.tcl``, 0.172 fF/um), while the trunk's 826 um of
  wire extract at about 0.11 fF/um, 90.4 fF against 138.5 fF. The spine net
  alone runs 208 of its 228 um on M6 over the banks, and its root buffer's
  stage is 14.4 ps faster at SS. The ECO's balance step then sized the
  column buffers for the spread (12.5 to 4.9 ps), which made the pins 4.2
  and 1.5 ps later.
* Bank insertion delay. The tree stage read the budget views, whose clock
  tree paths equal those of the real views (202.2 and 117.3 ps), so it adds
  nothing. In the release build's flat timing the bank registers stand
  204.4 ps (SS) and 121.5 ps (FF) behind the bank clock pins, 2.2 and
  4.2 ps more than the view gives. The offset with the banks' own netlists
  is therefore 68.6 and 38.3 ps.
* Top registers. The mean is over the same 1,331 clk registers at every
  stage (banks, clock gates and the 54 pclk registers left out), and falls
  24.3 ps at SS and 11.3 ps at FF, 7.5 and 3.8 ps of it on the port net
  that the trunk shares. The tree is buffered every 40 um, and its wires
  drop only from 850 to 800 fF. The APB counters (308 registers, -28.3 ps
  at SS), the intake (258, -27.7 ps) and the retirement check (236,
  -27.5 ps) move the mean most, the invalidation
  steering at the east end moves most per register (48, -47.4 ps), and the
  conflict vector (-16.1 ps) and the replay unit (-13.1 ps) least.

``report_net`` on the spine net, first on the tree stage's estimate and then
on the extraction, its routed length and the ECO's balance step::

    Net clknet_trunk_spine
     Wire capacitance: 36.04-36.04
    Net clknet_trunk_spine
     Wire capacitance: 22.40-22.40
    [INFO GRT-0240] Net clknet_trunk_spine detailed route wire length: 227.78um
            Layer M6   : 208.37um
    [INFO FLW-0981] 3 column buffers resized took the bank clock pins from 12.5 to 4.9 ps apart: clk_trunk_column_1 BUFx12f_ASAP7_75t_L, clk_trunk_column_0 BUFx16f_ASAP7_75t_L, clk_trunk_column_3 BUFx8_ASAP7_75t_L, clk_trunk_column_2 BUFx8_ASAP7_75t_L.

The three-way top shows the same mechanism at a smaller size (ps, change
from the tree stage to sign-off):

===================================== ============= =============
effect on the offset                  four ways     three ways
                                      SS / FF       SS / FF
===================================== ============= =============
trunk, estimate to extraction         +37.4 / +26.2 +30.4 / +20.5
ECO column buffer sizing              -4.2 / -1.5   -8.0 / -2.6
port net, both branches               -1.4 / -1.3   -1.0 / -0.9
top's delay buffers and tree          -17.0 / -7.7  -15.3 / -5.7
ECO, top's registers                  +0.3 / +0.2   +1.0 / +0.8
bank insertion delay                  0.0 / 0.0     0.0 / 0.0
banks before the top, tree stage      55.4 / 26.5   32.9 / 17.4
banks before the top, signed off      70.4 / 42.3   40.0 / 29.4
===================================== ============= =============

The three-way tree stage logged 32.8 and 17.3 ps before legalization, 0.1 ps
from its database. Its trunk is 748 um against 826 um and its estimate error
7.0 ps smaller at SS, and its ECO sized the column buffers further down
(BUFx8, BUFx12f, BUFx5, BUFx5 against BUFx16f, BUFx12f, BUFx8, BUFx8), for
a spread that started at 14.8 ps, which took 8.0 ps back. Against the
offset of 25 ps at FF it ends 4.4 ps over, where the four-way top ends
17.3 ps over. Its loop had also stopped 7.7 ps under the target with two
delay buffers, and the four-way one 1.5 ps over with three.

Cause. The tree stage sets the offset on an estimate that makes the trunk's
long wires about 50% heavier than extracted and the top's short clock nets
about 6% heavier, and no later step measures the offset again. At four ways
the loop added a third delay buffer ahead of the top's tree that the
extracted wires do not need. In a scratch session on the signed-off
database with that buffer taken out (its removed net left unannotated, the
three buffers stand within 0.3 um of each other) the banks stand 46.1 ps
(SS) and 28.1 ps (FF) ahead.

Fix, open until the derivative's next build. The ECO, which already
balances the bank pins on the extracted wires, gets a step after that
balance which measures the offset at the fast corner as ``cts_post.tcl``
does and takes out or adds delay buffers ahead of the top's tree until it
is within half a buffer of ``TOP_BANK_OFFSET``, routing the changed nets
again, and ``make bank-clock-spread`` reports the offset against that
window. Sizing the trunk's root buffer down instead was tried in another
scratch session and moves SS about twice as fast as FF (BUFx4 gives 33.2 and
28.3 ps), which changes the relation between the corners that the plan
derives. Flat timing of the release build passes with the offset as it
stands, so the release is unchanged.

To run the trace on the signed-off four-way top, with the register file of
the tree stage's run as reference (``TRACE_PARASITICS=placement`` and the
budget views for the tree stage itself)::

    TRACE_ODB=build/sendai_mob_w4/results/asap7/sendai_mob/eco/6_final.odb \
    TRACE_PARASITICS=build/signoff/sendai_mob_w4/parasitics/SS.spef \
    TRACE_BANK_SLOW_LIB=build/mob_bank_w4/views/mob_bank_slow.lib \
    TRACE_BANK_FAST_LIB=build/mob_bank_w4/views/mob_bank_fast.lib \
    TRACE_LAYER_RC=flow/sendai_mob/layer_rc.tcl \
    TRACE_REGISTERS=build/trace_w4/signed_off.tsv \
    TRACE_REFERENCE=build/trace_w4/tree_stage.tsv \
    openroad -no_init -threads 4 -exit scripts/bank_offset_trace.tcl

We ran it on both tops at the tree stage, on the four-way
``5_1_grt.odb`` and on both routed databases with the placement estimate,
on both routed databases with the ECO's extraction
(``6_eco_start.spef``), and on both ECO results with sign-off's SPEF, the
four-way one also with the flow's own ``6_final.spef`` (the same
figures). Every run passed its own checks. The same run on sign-off's SPEF
without the net ``clknet_trunk_east`` failed on ``clk_trunk_east/Y``, as it
must. The net capacitances and routed lengths came from ``report_net`` and
``report_wire_length -detailed_route``, and the two trials from
``replace_cell`` and an odb reconnection, in scratch sessions that wrote
nothing back.

Not checked:

* The global-route estimate. ``read_guides`` gives no parasitics
  (GRT-0008), so the offset that the global-route stage saw is unknown.
* The typical corner. The spread check gives 53.3 ps there.
* The fix. The 46.1 and 28.1 ps rest on one unannotated net, and neither
  its timing nor its hold repair has been built or signed off.
* The flat figures (204.4 and 121.5 ps, 68.6 and 38.3 ps) come from the
  release build's ``make flat-timing`` reports, whose top mean is 0.4 and
  0.2 ps later than the trace's, and were not run again.

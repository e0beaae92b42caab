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

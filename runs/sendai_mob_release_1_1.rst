Release 1.1 builds: bank trunk, chains by leaf and split budgets
================================================================

Release 1.0 signed off both levels but paid for it with 3,152 hold cells at
the top's tree stage and a top that overran the bank port budgets in context
(``runs/sendai_mob_clock_plan.rst``, ``doc/budgets.rst``). The changes for 1.1
were judged at the tree stage on 7656ee1's placed top and then built from a
clean checkout with ``make signoff``. Each build below ran in the same build
folder, so a later one rebuilt only the stages whose inputs changed.

Changes
-------

* The banks get a buffered clock trunk of their own after the tree, with
  their registers 25 ps before the top's mean at the fast corner
  (``flow/sendai_mob/cts_pre.tcl``, ``cts_post.tcl``).
* The chains are stitched again by clock leaf after the tree
  (``flow/scripts/scan_order.tcl``).
* Hold repair keeps 15 ps instead of 25 ps and may use HB1xp67 and HB2xp67
  after the tree (run record *Hold margin between the flow and sign-off*).
* The bank port budgets are split per group (``constraints/mob_bank.budgets.tcl``),
  and flat timing judges the top's side of every group.
* The top's flow holds the bank pins to a load and slew limit, and the ECO
  stage estimates its new clock nets, repairs slew and load, and steps down
  delay cells on failing setup paths.

Builds
------

* 0052030: the bank's ``electrical`` check failed on 24 pins of one
  ``u_lookup`` net at up to 342.7 ps of slew against 320 ps, and every other
  bank check passed. The bank's slew and load repair now keep 20% (80ce474).
* 80ce474: the bank passed. The top's ECO ended at -10.5 ps of setup on
  ``flush_count[6]``, behind a 147 ps HB2xp67 that hold repair had put ahead
  of the port's input buffer. Delay cells on failing setup paths now step
  down before a second hold repair (9c336cd).
* 9c336cd: the top failed. The trunk nets carried the names of their
  buffers, so Yosys refused the netlist (``rtl``, ``structure``,
  ``crossings``, ``equiv``, ``power``, ``ir``, ``gatesim``) and the SPEF left
  the seven trunk nets unannotated. One net of 74 loads came out at 347.4 ps
  of slew, and hold at the slow corner at -9.3 ps on ``ret_data[18]``. Setup
  was +30.0 ps and DRC clean. The trunk nets are now named
  ``clknet_trunk_*``, and the ECO repairs slew and load on the extracted
  wires and keeps 10 ps of hold margin (9014cbd).

* 9014cbd: both levels give ``SIGNOFF PASS`` in runs with ``--record``
  beside the build, and the own scripts pass except flat timing. The
  ``make signoff`` run itself failed only the ``record`` check of the top,
  against the figures of release 1.0 in ``runs/signoff.csv``, which the
  ``--record`` runs renewed.

Flat timing of 9014cbd failed on the top's side of the budgets. The later
builds rebuilt the top against the bank's budget views in the same build
folder, with the bank of 80ce474 unchanged (section *Budget views* below):

* 6cbd8df: the top's flow reads the budget views. The bank offset loop of
  the tree stage added buffers to the top's side and the banks' side in
  turn, 40 in all, since its 3 ps stop cannot be met with steps of about
  23 ps: the top's mean latency came out at 934 ps at the slow corner and
  setup at -409 ps. The build was stopped after the tree stage. The loop now
  stops within half of its first step and fails the stage if the gap stays
  above 15 ps (6a3674a).
* 6a3674a, with the ECO's hold margin raised to 20 ps (8f08357): the tree
  stage took 893 hold cells. The ECO set no cell list of its own, so its
  482 hold cells were all HB4xp67 of up to 234 ps, and the top's sign-off
  failed on setup (-37.8 ps, ``scan_in[8]`` into bank 1), slew (333 ps) and
  port skew (``u_intake.index_q[18]_reg`` 74 ps after the mean, on a clock
  buffer of its own that the ECO's clock slew round had given it, 92 um from
  its leaf buffer). The ECO now sets the flow's cell list with HB1xp67 and
  HB2xp67 free, and moves such a register to the nearest other leaf buffer
  of its tree (978f7e4).
* 978f7e4: the register moved to a leaf 3.5 um away and port skew passed.
  Hold repair to 20 ps on the tree stage's port reference added 489 cells,
  and sign-off failed on setup (-44.3 ps on ``ret_data[7]``, behind an
  HB2xp67 driving 13 fF) and slew (326 ps). The ECO now reads the flow's SDC
  on the extracted wires, so that the port budgets count from the register
  that sign-off picks, and keeps 10 ps of hold margin (5e025ab).
* 5e025ab: the ECO added 13 hold cells. The top gives ``SIGNOFF PASS``
  (``signoff run --record``), flat timing passes, and the scan shift, reset,
  floorplan and target checks pass on the same build.

The bank of 80ce474 is unchanged in the later builds.

=========================== ====================== ======================
bank figure                 ccb37dd (release 1.0)  80ce474
=========================== ====================== ======================
sign-off                    PASS                   PASS
setup, worst (SS)           +8.5 ps                +8.6 ps
hold, worst (FF)            +12.2 ps               +10.6 ps
clock slew at TT            37.4 ps                42.1 ps
IR drop                     0.27%                  0.27%
placed cells                20,060                 20,010
power at the workload, TT   16.75 mW               16.72 mW
=========================== ====================== ======================

=========================== =================== =================== ===================
top figure                  7656ee1 (1.0)       9014cbd             5e025ab
=========================== =================== =================== ===================
sign-off                    PASS                PASS                PASS
setup, worst (SS)           +23.2 ps            +26.3 ps            +2.9 ps
                                                                    (``flush_count[4]``
                                                                    to
                                                                    ``u_flush.range_end[8]``)
hold, worst (FF)            +1.0 ps             +1.5 ps             +8.3 ps (a scan
                                                (``ret_data[15]``)  path of the top)
clock slew at TT            47.2 ps             35.2 ps             38.6 ps
IR drop                     1.25%               1.41%               1.41%
placed cells                16,088              14,104              14,083
cell area                   1,897 um2           1,766 um2           1,771 um2
power at the workload, TT   143.1 mW            142.5 mW            142.5 mW
ECO                         1 hold buffer,      12 hold cells, 9    13 hold cells, 3
                            2 clock buffers     slew and load       slew and load
                                                cells, 2 delay      cells, 1 delay
                                                cells stepped down, cell stepped down,
                                                1 clock buffer      1 register to
                                                                    another leaf
flat timing                 passes end to end,  fails on the top's  passes, the top's
                            the top's side not  side (two groups,   side included
                            judged              top input ports)
=========================== =================== =================== ===================

The top's worst setup of 5e025ab, +2.9 ps, is 23.4 ps thinner than in
9014cbd. It is a path of the top alone, from an input port of the south edge
(610 ps of input delay) to the flush unit, and flat timing gives the same
+2.9 ps on it. Why this path lost slack between the two builds was not
traced. The worst hold, +8.3 ps, is a scan path of the top.

Top's tree stage
----------------

``scripts/clock_plan_report.tcl`` on the tree-stage database of each build.
The report now models the clock wire on M5, as the tree stage does, so its
arrivals of 1.1 read about 40 ps lower at the slow corner than the same tree
would have read before. The buffer counts do not depend on it.

=============================== =============== =============== ===============
figure                          7656ee1 (1.0)   80ce474         6a3674a, budget
                                                                views
=============================== =============== =============== ===============
hold cells at the tree stage    3,152           966             893
of which input port             1,496           789             779
of which scan path in the top   1,247           67              74
of which top register to top    295             76              8
of which clk to pclk            50              32              24
of which scan input port        32              1               2
of which top register to bank   27              0               0
of which bank output to top     0               0               2
of which pclk to clk            5               1               4
top register mean, SS / FF      510 / 320 ps    439 / 261 ps    425 / 256 ps
bank clock pins, SS             316 to 374 ps   201 to 207 ps   198 to 205 ps
bank clock pins, FF             211 to 260 ps   129 to 134 ps   128 to 134 ps
banks before the top's mean     -36 to +9 ps    +23 ps (FF),    +19.0 ps (FF),
(flow's estimate)                               +51 ps (SS)     +39.7 ps (SS)
=============================== =============== =============== ===============

The 80ce474 column is the tree stage of the 9014cbd build, and the 6a3674a
column that of the 5e025ab build, whose later commits changed only the ECO.

The target of at most 1,200 hold cells at the tree stage is met. The input
ports keep most of what is left: their budget has a minimum delay of 0
against the mean, and the 5% derates on about 260 ps of latency at the fast
corner are not shared between the reference and the capturing register
(``doc/integration.rst``, *Hold at the ports*).

Flat timing
-----------

``make flat-timing`` on the sign-off layouts of 9014cbd: every path into, out
of and inside every bank meets in both modes at both corners (inside a bank
+15.5 ps of setup and +11.6 ps of hold). The new check of the top's side
fails on two groups, ``rec_index[22]`` into bank 7 16.7 ps over its 722 ps
at the slow corner and ``scan_in[2]`` into bank 5 8.9 ps short of the 20 ps
hold at the fast corner (``doc/budgets.rst``). The banks came out 57 to 76 ps
ahead of the top at the slow corner and 25 to 40 ps at the fast one, against
the flow's estimate of 51 and 23 ps.

The same run counts the top's own port budgets from the mean of all
registers, banks included, which that offset puts about 60 ps ahead of the
top's mean. The top's input ports then miss hold by up to 48.6 ps
(``ret_data[15]``, slow corner in ``shift``), while the top's sign-off, which
counts from the top's registers, has +1.5 ps there.

Budget views
------------

The top's flow now times the banks through budget views
(``flow/scripts/budget_views.py``, ``doc/budgets.rst``, *Budget views in the
top's flow*), and the flat check counts the top's own port budgets from the
top's registers, as the top's sign-off does (*The top's own port budgets*
there). The second change alone, run on the 9014cbd layouts
(``make -f flow/flat_timing.mk flat-timing`` with the new script), turned the
``scan_in`` hold margins positive (+20.2 ps and more) and left
``rec_index[22]`` 16.7 ps and 14.5 ps over in banks 7 and 3, with the top's
input ports at -0.1 ps of hold on ``ret_data[15]`` (fast corner, ``shift``).

``make flat-timing`` on the sign-off layouts of 5e025ab passes in both modes
at both corners. Every group keeps its budget in all eight banks, the
records by +84.4 ps at the slow corner, each bank keeps +15.5 ps of setup
and +11.5 ps of hold inside it, and the whole design's worst slacks are
+2.9 ps of setup and +8.3 ps of hold, both on paths of the top alone. The
banks stand 35 to 63 ps ahead of the top at the slow corner and 14 to 36 ps
at the fast one; the east columns (banks 2, 3, 6 and 7) are about 20 ps
further ahead than the west ones.

The top's side of each group, worst port over the eight banks, before and
after (ps, positive inside the budget; ``func`` setup at the slow corner and
hold at the fast one). The 9014cbd column counts the top's own port budgets
from the mean of all registers, which moves the ``scan_in`` hold figures;
the flat timing run of 6cbd8df's script on the same layouts gives +20.2 ps
for them.

============ ========= ================= ================= ================= =================
group        direction setup, 9014cbd    setup, 5e025ab    hold, 9014cbd     hold, 5e025ab
============ ========= ================= ================= ================= =================
records      input     -16.7             +84.4             +30.9             +22.9
replies      output    +114.9            +131.6            +8.4              +47.2
invalidation input     +114.9            +150.8            +36.4             +41.7
marks        output    +72.6             +124.2            +22.2             +38.0
releases     input     +37.1             +248.1            +44.3             +27.0
reset        input     +165.5            +237.2            +93.3             +52.2
scan_in      input     +135.6            +93.1             -7.9              +18.5
scan_out     output    +49.7             +73.1             +58.8             +31.6
============ ========= ================= ================= ================= =================

Release run
-----------

``make signoff`` on a clean checkout of c9b23bb with an empty build folder
passed at both levels in 5,400 s, and ``make handoff`` read all 15 views back
in 86 s (``runs/runs.rst``, *Release 1.1*). ``signoff run --release`` then
gave ``SIGNOFF PASS`` at both levels (439 s for the bank, 1,010 s for the
top). The top's routed netlist and the flat timing report equal those of the
5e025ab build above.

Not done
--------

* The top's worst setup, +2.9 ps on ``flush_count[4]`` to
  ``u_flush.range_end[8]_reg``, lost 23.4 ps against 9014cbd, and the cause
  was not traced.
* The east-west difference of the banks' offset is not repaired. Traced on
  the extracted top of c9b23bb (one ``openroad`` session with the SS SPEF
  and the sign-off SDC): the trunk's spine net reaches its west buffer at
  148.0 ps and its east buffer at 131.2 ps, late arrival at the slow corner,
  from buffers 94.5 um either side of the root; the west arm passes the
  keep-out, which bars M1 to M4, and column 1's buffer stands below it. The
  bank pins see 188.6 to 197.0 ps in the west and 169.0 to 170.8 ps in the
  east, where the tree stage's estimate had them within 6 ps.

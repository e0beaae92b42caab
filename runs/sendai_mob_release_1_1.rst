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

=========================== ====================== ======================
top figure                  7656ee1 (release 1.0)  9014cbd
=========================== ====================== ======================
sign-off                    PASS                   PASS
setup, worst (SS)           +23.2 ps               +26.3 ps
hold, worst (FF)            +1.0 ps                +1.5 ps (``ret_data[15]``)
clock slew at TT            47.2 ps                35.2 ps
IR drop                     1.25%                  1.41%
placed cells                16,088                 14,104
cell area                   1,897 um2              1,766 um2
power at the workload, TT   143.1 mW               142.5 mW
ECO                         1 hold buffer, 2 clock 12 hold cells, 9 slew
                            buffers                and load cells, 2 delay
                                                   cells stepped down,
                                                   1 clock buffer
=========================== ====================== ======================

Top's tree stage
----------------

``scripts/clock_plan_report.tcl`` on the tree-stage database of each build.
The report now models the clock wire on M5, as the tree stage does, so its
arrivals of 1.1 read about 40 ps lower at the slow corner than the same tree
would have read before. The buffer counts do not depend on it.

=============================== =============== ===============
figure                          7656ee1 (1.0)   80ce474 (1.1)
=============================== =============== ===============
hold cells at the tree stage    3,152           966
of which input port             1,496           789
of which scan path in the top   1,247           67
of which top register to top    295             76
of which clk to pclk            50              32
of which scan input port        32              1
of which top register to bank   27              0
of which pclk to clk            5               1
top register mean, SS / FF      510 / 320 ps    439 / 261 ps
bank clock pins, SS             316 to 374 ps   201 to 207 ps
bank clock pins, FF             211 to 260 ps   129 to 134 ps
banks before the top's mean     -36 to +9 ps    +23 ps (FF),
(flow's estimate)                               +51 ps (SS)
=============================== =============== ===============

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

Not done
--------

* The top is built against the bank's real views, so nothing in its flow
  holds it to the budgets. Timing views of the budgets for the top's flow
  are the next step for the two missed groups.
* The reference of the top's port budgets in flat timing is not settled.
* ``signoff run --release`` has not been run on any 1.1 build, and 1.1 is not
  tagged. ``make handoff`` on the 9014cbd build read all 15 views back in
  89 s.

Top clock plan and hold buffers
===============================

The third routed top (4215250) took 3,291 hold buffers at its tree stage,
about a fifth of its 16,171 routed cells. We classified them, and the hold
endpoints before repair, by path class with ``scripts/clock_plan_report.tcl``
(``make top-clock-report``). It reads a tree-stage database with the flow's
SDC and placement parasitics, as the tree stage's repair does, and reports
register clock arrivals, the tree's shape, hold endpoints under the 25 ps
margin by class, and each hold buffer by the class of the worst hold path
through it.

Hold buffers by class
---------------------

On 4215250's tree-stage database:

========================== =========
class                      buffers
========================== =========
input port to register     1,679
scan path inside the top   1,353
top register to top        176
clk to pclk (``shift``)    57
scan input port            18
top register to bank input 7
pclk to clk                1
total                      3,291
========================== =========

Bank outputs into the top take none, and paths into the banks take seven.
The banks' clock pins are therefore not where the buffers come from.

Hold endpoints before repair
----------------------------

The same placed database (4215250) was taken through the tree stage again
with repair left out (flow variant ``probe``). Endpoints under the 25 ps
margin, with the median offset of their capture clock from the registers'
mean arrival:

====== ===================== ========= ========= ========== ===============
corner class                 endpoints worst     median     capture clock
                                       (ps)      (ps)       from mean (ps)
====== ===================== ========= ========= ========== ===============
slow   input port            280       -81.3     -46.4      +14.3
slow   scan path in top      137       -82.0     +1.4       +12.2
slow   top register to top   74        -54.2     +0.8       +18.6
slow   clk to pclk           33        -37.4     -0.5       -0.3
fast   input port            374       -76.2     -18.3
fast   scan path in top      1,030     -75.7     +16.8
fast   top register to top   229       -60.8     +8.8
fast   top to bank input     26        -26.7     +17.2      (bank pin)
====== ===================== ========= ========= ========== ===============

Clock arrivals
--------------

The top's 1,331 ``clk`` registers sit at a mean of 503 ps at the slow corner
(319 ps at the fast one), because the register tree waits for the banks'
insertion delay: the banks' clock pins are reached at 307 to 357 ps (204 to
240 ps fast), and the bank's registers sit a further clock-tree path behind
them. The 54 ``pclk`` registers sit within 3 ps of each other, 8 ps before
the ``clk`` mean.

The spread of the 894 ungated registers is the larger finding. At the slow
corner they run from 54 ps before the mean to 66 ps after it, and the spread
follows the leaf buffer's place: leaves near the middle of the die (x 107 to
128 um, y 74 to 94 um) are 35 to 54 ps early, and leaves at the edges, such
as those at (22, 3) and (5, 80) um, 31 to 66 ps late. The port registers
stand at the edges, next to their ports. The gated groups (the APB counter
and the replay unit) sit 7 to 23 ps after the mean.

Cause
-----

Two things make the input class. The port budgets are fixed at a minimum
input delay of 0 against the mean arrival, so a port path has no common
clock path to give back, and the 5% late derate on the capture clock's
whole latency costs about 25 ps at the slow corner and 16 ps at the fast one,
with the 8 ps hold uncertainty on top. Then every port register on a late
edge leaf adds its offset from the mean, 14 ps at the median and up to 66 ps.
The scan class is the tree's skew between chain neighbours on different
leaves, where ``QN`` to ``SI`` has almost no delay to absorb it. The banks'
pins and the offset between the banks' registers and the top's do not make
any class: bank outputs need no buffer, and paths into the banks need seven.

Moving the top's registers earlier than the banks' would cut the derated
latency, but every path into a bank would then lose hold by the same amount
(their worst is +11.2 ps at the fast corner in flat timing) and the paths
out of the banks their setup (+100.4 ps), so the offset stays at zero.

Tree settings judged at the tree stage
--------------------------------------

Each variant was built from the same placed database with the current bank
views (ccb37dd) and measured by the same script. Before repair,
``-balance_levels`` alone and a smaller clustering diameter (25 um, 16
sinks) left the spread as it was. Buffers every 40 um along the trunk and
20 um from each branching point brought the early leaves about 20 ps nearer
the mean and left the late side where it was, apart from 11 registers that
came out 80 to 110 ps late.

=============================== ============ ================ ================
figure (tree stage, placement   stock tree   buffer distance  as before, hold
parasitics)                                  40 um, branch    margin 15 ps
                                             20 um
=============================== ============ ================ ================
hold buffers                    3,313        3,120            1,878
of which input port             1,689        1,571            1,267
of which scan path in top       1,356        1,322            463
register mean arrival, SS / FF  502 / 319 ps 524 / 326 ps     524 / 326 ps
range at SS holding 99% of the  -60 to +40   -40 to +40       -40 to +40
registers, ps from the mean
worst setup after repair        -11.7 ps     +8.0 ps          +7.9 ps
worst hold after repair         +25.0 ps     +23.2 ps         +15.0 ps
=============================== ============ ================ ================

The buffer distance is in ``flow/sendai_mob/layout.mk`` for the next top
build, for the setup it recovers at the tree stage (+8.0 against -11.7 ps).
It saves only 6% of the hold buffers, because the input class rests on the
derated latency and the late edge leaves, which it does not move. The 11
late registers must be looked at on the next build.

Hold margin
-----------

The margin is the gap between the flow's hold and sign-off's on the worst
endpoints. The first routed top repaired to 10 ps and sign-off found
-17.6 ps at the fast corner (a gap of 27.6 ps). The third repaired to 25 ps
and sign-off found -1.0 ps on ``ret_data[7]`` (26 ps). A 15 ps margin would
halve the buffers, as the table shows, but both measurements say that it
would leave misses at sign-off, so the margin stays at 25 ps until that gap
is narrowed.

As built
--------

The top was rebuilt at 7656ee1 with the 40 um buffer distance and the scan
input buffers, against the bank of ccb37dd, and closed by the ECO round
(``sendai_mob_eco.rst``). The report (``make top-clock-report``) on its
tree-stage database:

========================== =========== ===========
hold buffers by class      4215250     7656ee1
========================== =========== ===========
input port to register     1,679       1,496
scan path inside the top   1,353       1,247
top register to top        176         295
clk to pclk (``shift``)    57          50
scan input port            18          32
top register to bank input 7           27
pclk to clk                1           5
total                      3,291       3,152
========================== =========== ===========

=============================== ============== ==============
figure                          4215250 /      7656ee1
                                4df1a4c
=============================== ============== ==============
hold buffers at the tree stage  3,291          3,152
register mean arrival at the    503 / 319 ps   510 / 320 ps
tree stage, SS / FF
register mean arrival after     about 500 ps   457 / 267 ps
routing, SS / FF (flat timing)  (SS)
worst hold at sign-off          -1.0 ps (SS)   +1.0 ps (FF)
worst setup at sign-off         +5.5 ps        +23.2 ps
clock slew at TT, worst         66.7 ps        47.2 ps
routed top cells                16,171         16,088
=============================== ============== ==============

The flow's own tree-stage figures were setup -16.6 ps and hold -3.1 ps after
repair. Global routing's repair brought both back to margin, and the flow's
final report showed setup at +16.0 ps. The hold buffers fell by 4%. The
classes keep their order, because the causes above (the derated latency
behind a fixed port budget, and the skew by distance) are unchanged. The
registers that legalization had left far from their leaf showed up again,
two this time at 72 and 92 um, and the ECO round gave each a buffer of its
own.

Release 1.1: causes removed at the tree stage
---------------------------------------------

Each idea was judged at the tree stage on the placed database of 7656ee1 with
the bank views of ccb37dd, by running the flow's tree stage in a folder of its
own and then ``scripts/clock_plan_report.tcl``. The flow's own worst slacks
after the stage's repair are given beside the buffers.

=========================================== ======= ====== ====== ====== ======== ========
tree stage variant                          hold    input  scan   top to setup    hold
                                            cells   port   path   top    (ps)     (ps)
=========================================== ======= ====== ====== ====== ======== ========
as built (7656ee1)                          3,152   1,496  1,247  295    -16.6    -3.1
bank trunk, banks 20 ps before the top      2,784   1,460  1,204  102    +17.1    +2.5
as above, tree root at the die centre       3,070   1,686  1,235  126    -13.6    +25.0
as above, no ``-repair_clock_nets``         3,048   1,616  1,145  246    +5.9     -49.1
bank trunk, chains ordered by leaf          2,514   1,460  918    125    +17.1    +7.1
as above, hold margin 15 ps                 1,359   1,224  75     55     +17.0    +14.9
as above, HB1xp67 for hold                  1,288   1,144  89     51     -18.1    +15.0
as above, HB1xp67 and HB2xp67 for hold      896     768    79     45     -16.1    +14.9
as above, HB1xp67 to HB4xp67 for hold       645     524    73     44     -28.0    +14.6
=========================================== ======= ====== ====== ====== ======== ========

**Bank trunk.** With the bank clock pins taken off the tree builder's net, it
no longer builds a macro tree for them and no longer delays the top's
registers behind 15 buffers to match their insertion delay. The trunk of
``cts_post.tcl`` reaches all eight pins within 2.7 ps of each other (234.5 to
237.2 ps at the slow corner, against 316 to 374 ps before) and needed two
delay buffers at its root to stand the banks 20 ps before the top. The top's
register mean fell from 510 to 454 ps at the slow corner (report with the
platform's clock wire), and the buffers between top registers from 295 to
102. The input-port class hardly moved, because the top's own tree is now
what sets the latency: the builder balances the ungated registers against the
clock gates' branches, and the replay unit's gated group spreads 117
registers over about 200 um behind one gate. Starting the tree at the centre
of the die instead of the port made it deeper, and leaving out the clock net
repair spread the leaves further.

**Port registers tapped earlier.** We also gave the input-port registers of
each late leaf a leaf buffer of their own, fed from the net above the leaf's
parent. Their capture clock came out 77 ps after the mean instead of 28 ps,
because the extra load slowed the upper net for every branch below it, and the
change was dropped.

**Chains by leaf.** ``flow/scripts/scan_order.tcl`` stitches each clock's
chains again after the tree, leaf by leaf. Chain hops between leaves fell
from 526 to 126, and the scan class from 1,204 to 918. The rest of that class
are hops inside one leaf, whose hold before repair is about 21.6 ps at the
median, below the 25 ps margin, so each took one buffer.

**Hold margin.** The gap between the flow's hold and sign-off's was traced
endpoint by endpoint (run record *Hold margin between the flow and
sign-off*). On average sign-off is a few ps better, and only the worst 1% of
each class loses 10 to 17 ps. With a 15 ps margin the scan class fell to 75.

**Delay cells.** The input-port class is what remains. The platform bars the
fractional-drive cells, the delay cells HB1xp67 to HB4xp67 with them, so hold
repair strung BUFx2 cells of about 12 ps at the fast corner on every port
path. Freed for hold repair after the tree, HB1xp67 and HB2xp67 cut the class
from 1,224 to 768. HB3xp67 and HB4xp67 were dropped: on ``flush_count`` an
HB4xp67 took 200 ps at the slow corner, with 183 ps of output slew, on a path
with 610 ps of input delay. With HB1xp67 and HB2xp67 the stage ends 16.1 ps
short of setup on the same kind of path (``flush_count[5]`` to
``u_flush.range_end[8]_reg``, 141 ps in one HB2xp67). The global-route stage
repaired that with two resized cells and reached +19.3 ps, adding 31 hold
buffers, against +21.6 ps and 13 buffers without the delay cells.

The top is built with the bank trunk, the chains ordered by leaf, a 15 ps
margin and HB1xp67 and HB2xp67 for hold repair.

Not done
--------

* The hold margin was not lowered. On the final top the ECO estimated its
  worst hold at +10.5 ps and sign-off found +1.0 ps, on a register behind
  the ECO's new clock buffer (``sendai_mob_eco.rst``).
* The report read after repair shows hold misses (-21.3 ps worst at the fast
  corner on the stock tree) where the flow's own repair ended at +25.0 ps.
  The two sessions load the design differently and the difference has not
  been found, so the after-repair endpoint figures of the report are not
  used here.
* Shortening the derated latency needs a faster trunk to the bank pins or a
  shorter tree inside the bank. Neither was tried.

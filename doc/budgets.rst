SENDAI-MOB bank port budgets
============================

The bank ``mob_bank`` registers every functional input at its pin and drives
every output from a register. Each path across a bank boundary is therefore a
single cycle from a top register through the spine to a bank register, or back.
We split that cycle between the two levels once, and the same budgets serve all
eight placed copies. Budgets count from the mean clock arrival at the bank's
registers. The top's trunk clocks those registers a little ahead of its own,
by the same amount in every bank.

Derivation
----------

The core clock is 900 MHz, a period of 1,111 ps, with 33 ps setup and 8 ps
hold uncertainty (specification, *Targets*). The spine path is the top's side
of each bank path. It holds the launching or capturing top register, the wire
along the spine and its repeaters. The bank's side is the path from the pin to
the bank's first register, or from the bank's last register to the pin, and
the 33 ps setup uncertainty is taken from it.

We first gave every group the same split, 65% of the period to the top
(722 ps). Flat timing of 7656ee1 then showed the top's side over 722 ps on
two groups and close to it on two more, while the bank used far less than its
356 ps on every group:

====================== ============================== ============================== ================
group                  top's side, worst of the       bank's side, worst in the      split now, top /
                       eight banks (7656ee1, SS, ps)  bank alone (ccb37dd, SS, ps)   bank (ps)
====================== ============================== ============================== ================
records, inputs        560                            140                            722 / 389
replies, outputs       838                            133                            850 / 261
invalidation, inputs   545                            132                            722 / 389
marks, outputs         801                            222                            820 / 291
releases, inputs       763                            127                            850 / 261
reset, input           586                            194                            722 / 389
test controls, inputs  static                         332 (``scan_en``)              722 / 389
chain inputs, func     766                            116                            900 / 211
chain outputs          706                            175                            722 / 389
====================== ============================== ============================== ================

The top's side of the replies and the marks runs from the bank pin along the
spine into the 256:1 selects and the conflict vector at the middle of the die.
The releases are broadcast from the flush registers at the spine's middle to
the far columns. Those three groups take the larger share. The chain inputs
carry no data in ``func``, where ``scan_en`` is 0, so their ``func`` share
only has to be met, and the top takes most of it. In ``shift`` every group
keeps 65% of the 10 ns scan period, 6,500 ps.

The bank figures are counted from the bank's mean clock arrival. The bank's
SDC counts each budget from the register nearest its mean, at that register's
late arrival for a maximum delay and its early arrival for a minimum delay
(``at_mean_arrival``), which at the slow corner lies about 16 ps after the
mean for outputs. The bank's own sign-off therefore lets an output leave up
to 16 ps later than the table assumes, and the splits keep that much and more
on the bank's side: the marks leave the bank 222 ps after its mean, against
the 258 ps that their 291 ps share leaves after the uncertainty.

The banks' registers are clocked 25 ps before the top's mean at the fast
corner (``doc/plan.rst``, *Clock plan*), and about twice that at the slow
corner, where the trunk's wires slow down less than the trees' cells. Counted
from the bank's mean, the paths into a bank therefore lose that offset from
the top's side and those out of it gain it. In 7656ee1 the banks sat -9 to
+36 ps from the top's mean at the slow corner. Moved to 55 ps before it, the
worst top's side of 7656ee1 into a bank comes to about 828 ps for the
releases (bank 7), 840 ps for the chain inputs (bank 1) and 651 ps for the
records (bank 2), and every group keeps its share.

Hold into the bank: the top holds its data for 20 ps after the bank's mean
clock (minimum input delay 20 ps). A launching register's data leaves at
0.95 x (its latency) plus a clock-to-output of about 27 ps at the fast
corner, both early-derated. With the top's mean at about 263 ps at the fast
corner and the bank 25 ps ahead of it, a launching register with no wire after
it may stand (27 + 25 - 20 - 0.05 x 263) / 0.95, about 20 ps, before the
top's mean. The earliest top register stands 12 ps before it at the tree
stage, and every spine path has wire and repeaters on top of that.

Hold out of the bank: the bank holds its outputs for 20 ps after its mean
clock (minimum output delay -20 ps), so they may change 5 ps before the top's
mean at the fast corner. A capturing top register needs its hold time (up to
+7 ps), the 8 ps uncertainty and about 5% of its latency after that, about
34 ps of wire and logic, which the top's side must hold. In 7656ee1 the
shortest path out of a bank had 58 ps over its budget (bank 0, ``scan_out``).
The bank's own SDC adds the 8 ps hold uncertainty to this check as well, so
the bank side is held twice to it, which only makes it conservative.

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF, as at the
top's ports. The top's flow holds every bank output to that load and every
bank input to the cells' own 320 ps slew limit (``constraints/sendai_mob.flow.sdc``),
since the bank's views carry neither limit. The figures stand in one table,
``constraints/mob_bank.budgets.tcl``, which the bank's SDC of each mode and the
flat timing check both read, and in the bank's sign-off configuration as its
port limits.

========= ====== ============================== ======================== ===================
direction mode   top's side, setup (ps)         hold (ps)                bank's side (ps)
========= ====== ============================== ======================== ===================
input     func   722, or 850 for releases and   20 (input delay, min)    389, 261 or 211,
                 900 for chain inputs (input                             33 of it
                 delay, max)                                             uncertainty
output    func   722, or 850 for replies and    -20 (output delay, min)  389, 261 or 291
                 820 for marks (output delay,
                 max)
input     shift  6,500                          20                       3,500
output    shift  6,500                          -20                      3,500
========= ====== ============================== ======================== ===================

The port groups follow the bank's port list and its pin order. Every group has
the budget of its direction.

====================== ============================================== ============ =============
group                  ports                                          input bits   output bits
====================== ============================================== ============ =============
records                ``rec_valid``, ``rec_set``, ``rec_tag``,       144
                       ``rec_index``
replies                ``rec_accept``                                              3
invalidation and marks ``inv_valid``, ``inv_set``, ``inv_tag``,       40           31
                       ``mark_valid``, ``mark_new``, ``mark_index``,
                       ``parity_error``
flush and free         ``flush_valid``, ``flush_index``,              54
                       ``flush_count``, ``free_valid``,
                       ``free_index``
reset                  ``reset``                                      1
test and scan          ``test_mode``, ``scan_en``, ``scan_in``,       8            6
                       ``scan_out``
====================== ============================================== ============ =============

Output widths are at ``WAYS`` = 3. In ``shift`` the bank's SDC holds
``scan_en`` at 1, so its budget is timed in ``func`` only. ``test_mode`` is
free in both modes.

The bank's side
---------------

The bank's own sign-off run times it against these budgets alone. On the
sign-off layout of the bank of 80ce474 (release 1.1, ``SIGNOFF PASS``), the
worst slack of a path that starts at an input port or ends at an output port
of each group was as follows, in ``func`` with the budgets of the table above
(``make bank-side``, ``scripts/bank_side.tcl``, one ``sta`` session a corner
on the sign-off netlist and SPEF with the bank's functional SDC).

============ ========= ============== ============== ============== ==============
group        direction setup, SS (ps) hold, SS (ps)  setup, FF (ps) hold, FF (ps)
============ ========= ============== ============== ============== ==============
records      input     +203.5         +35.6          +280.0         +17.6
replies      output    +103.3         +73.0          +164.7         +24.6
invalidation input     +210.9         +42.2          +284.1         +21.1
marks        output    +49.9          +63.5          +155.7         +18.6
releases     input     +88.3          +31.4          +156.8         +16.0
reset        input     +152.1         +45.7          +238.8         +23.4
test         input     +8.6           +65.0          +98.9          +48.1
scan_in      input     +41.9          +28.1          +107.2         +17.9
scan_out     output    +190.1         +45.0          +272.9         +10.6
============ ========= ============== ============== ============== ==============

The +8.6 ps is ``scan_en`` to the SE pins of the bypass registers in
``u_lookup``, which carries the whole 722 ps although ``scan_en`` is static
in functional use. It is also the bank's worst setup slack. The releases,
the marks and the replies keep less than the other groups because their
share on the bank's side is 261 to 291 ps, and the chain inputs because
theirs is 211 ps. The bank's worst hold, +10.6 ps, is on a chain output.
``make bank-side`` stops when a group's port pattern matches nothing, as it
did once on a table damaged that way.

Flat timing in the eight placed banks
-------------------------------------

The budgets are shown by flat timing across both levels, in which the top's
routed netlist is linked with the routed bank netlist in all eight instances,
each with its own SPEF path. The figures below come from ``make flat-timing``
on the sign-off layouts of the 1.1 build, the bank of 80ce474 and the top
after the ECO of 5e025ab. A slack marked (est) rests on a path through the
SRAM's typical-only timing model and is an estimate. Into a bank is any path
through one of its input pins, out of a bank any path through one of its
output pins, and inside a bank any path that starts and ends on its own
cells. Banks 0 to 3 are the south row (R0) and 4 to 7 the north row (MX), in
columns from west to east.

``func``, slow corner (SS, 0.63 V, 100 C), and fast corner (FF), in ps:

==== =========== ============= ============= ========== ============ ============
bank into, setup out of, setup inside, setup into, hold out of, hold inside, hold
                                             (FF)       (FF)         (FF)
==== =========== ============= ============= ========== ============ ============
0    +197.8      +256.4        +15.5         +53.7      +66.0        +11.9 (est)
1    +168.6      +254.1        +15.5         +48.1      +52.5        +12.2 (est)
2    +165.4      +285.4        +15.5         +68.3      +49.5        +11.8 (est)
3    +211.6      +214.5        +15.5         +62.2      +31.9        +11.9 (est)
4    +146.9      +251.1        +15.5         +53.5      +63.8        +11.9 (est)
5    +138.0      +259.0        +15.5         +51.6      +51.8        +11.5 (est)
6    +205.5      +279.2        +15.5         +50.5      +44.1        +11.8 (est)
7    +213.0      +205.9        +15.5         +59.3      +44.3        +11.9 (est)
==== =========== ============= ============= ========== ============ ============

In ``shift`` every setup slack is above +5,579 ps, and the hold slacks are
within 3 ps of those above. Every path into, out of and inside every bank
meets setup and hold in both modes at both corners, and each bank keeps more
than 5 ps of its own setup and hold inside it (+15.5 ps and +11.5 ps). The
whole design's worst slacks are +2.9 ps of setup (SS, ``flush_count[4]`` to
``u_flush.range_end[8]_reg``, a path of the top alone) and +8.3 ps of hold
(FF, a scan path of the top).

The banks' registers sit 35 to 63 ps before the top's mean at the slow
corner, the east columns (banks 2, 3, 6 and 7) about 20 ps further ahead than
the west ones. The tree stage put them 19.0 ps ahead at the fast corner and
39.7 ps at the slow one, on the mean of the bank's clock tree paths as its
insertion delay.

The top's side against its budget
---------------------------------

The flat timing script also judges the top's side alone. For every bank, port
group, mode and corner it takes every path through the group's pins, counts
from that bank's mean register clock arrival, and holds the latest arrival
(inputs) or the earliest required time (outputs) to the setup share, and the
earliest arrival or latest hold requirement to the 20 ps hold figure. The
whole net that crosses the port is charged to the top. The worst port of each
group over the eight banks, margin in ps, positive inside the budget, with
the bank in brackets:

============ ========= ===== ============ ============ ============ ============
group        direction check func slow    func fast    shift slow   shift fast
============ ========= ===== ============ ============ ============ ============
records      input     setup +84.4 (3)    +327.3 (3)   +5,862.4     +6,105.3
records      input     hold  +78.8 (1)    +22.9 (1)    +78.8        +22.9
replies      output    setup +131.6 (7)   +423.4 (7)   +5,781.6     +6,073.4
replies      output    hold  +64.3 (1)    +47.2 (1)    +64.3        +47.2
invalidation input     setup +150.8 (4)   +365.0 (4)   +5,928.8     +6,143.0
invalidation input     hold  +100.3 (6)   +41.7 (6)    +100.3       +41.7
marks        output    setup +124.2 (3)   +426.3 (7)   +5,804.2     +6,106.3
marks        output    hold  +68.0 (5)    +38.0 (1)    +68.0        +38.0
releases     input     setup +248.1 (7)   +483.3 (7)   +5,898.1     +6,133.3
releases     input     hold  +87.4 (5)    +27.0 (5)    +87.4        +27.0
reset        input     setup +237.2 (3)   +439.4 (3)   held         held
reset        input     hold  +117.5 (1)   +52.2 (1)    held         held
scan_in      input     setup +93.1 (5)    +202.7 (0)   +2,245.5     +2,354.8
scan_in      input     hold  +58.3 (1)    +18.5 (1)    +62.1        +20.7
scan_out     output    setup +73.1 (1)    +69.8 (1)    +2,408.8     +2,405.8
scan_out     output    hold  +34.5 (3)    +31.6 (3)    +30.8        +29.4
============ ========= ===== ============ ============ ============ ============

The test controls are held by case analysis in every session and take no
budget there. Every group keeps its budget in all eight banks, both modes and
both corners, and the run passes.

Budget views in the top's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the build of 9014cbd the top's side missed two groups. ``rec_index[22]``
reached banks 7 and 3 16.7 ps and 14.5 ps after the end of its 722 ps at the
slow corner, and ``scan_in`` of banks 4 and 5 changed up to 8.9 ps too early
at the fast corner. The paths met end to end, because the top was built
against the bank's real timing views, which use little of the bank's share,
so nothing in the top's flow held the top to its own.

The top's flow now reads budget views of the bank
(``flow/scripts/budget_views.py``, made by ``make bank-views`` from the real
view of the slow and the fast corner). Each arc is what the budget table
leaves the bank, counted from the bank's mean register clock arrival ``M`` at
its clock pin, which the view session measures: with ``P`` the period, ``U``
and ``Uh`` the setup and hold uncertainty, ``S`` the group's share and ``H``
its hold figure,

* an input's setup constraint is ``P - U - M - S`` and its hold constraint
  ``M + H - Uh``, so that the top's own check at the pin, which adds ``U``
  and ``Uh`` again, asks for an arrival between ``M + H`` and ``M + S``;
* an output's clock to output is ``M + P - U - S`` in the slow view and
  ``M + H`` in the fast one, at the 4 fF of the budgets, shaped by load as
  the real arc is.

OpenSTA takes one clock-to-output arc of a pin for both the latest and the
earliest arrival (a second arc from the clock was not taken for hold in a
trial on the 9014cbd top), so each view carries the bound of the check that
binds at its corner. The top's flow therefore sees output hold at the slow
corner and output setup at the fast corner more kindly than the budget, and
the flat check above judges both. The flow's capture clock at a bank pin is
early-derated for setup and late-derated for hold, where the flat check
counts from the mean of early and late, so the flow asks about 10 ps more of
the top than the budget does. On the 9014cbd top, the budget view showed
``rec_index[22]`` into bank 7 at -35.0 ps where the real view showed
+228.3 ps of setup. Sign-off, flat timing and the hand-off read the real
views.

The top's own port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's SDC counts its port budgets from the register nearest the mean
clock arrival (``at_mean_arrival``). In the top's sign-off the banks are
macros, and the mean is that of the top's registers, which face the ports;
the hand-off asks the chip to clock its own registers at that mean
(``doc/integration.rst``, *Insertion delay*). In the flat session the banks'
registers are cells too, and, being many and clocked ahead, they moved the
mean about 45 to 60 ps earlier at the slow corner. The flat run of 9014cbd
counted from that mean and found the top's input ports up to 48.6 ps short
of hold, and the ``scan_in`` misses above came from the same shift. The flat
script now reads the SDC from a run-time copy in which ``at_mean_arrival`` is
replaced by its own ``top_mean_arrival``, which takes the top's registers
only, midway between their early and late rising arrival as sign-off does,
and it names the register that it picked in its report. On the 9014cbd
layouts this alone turned the ``scan_in`` hold margins positive (+20.2 ps
and more into every bank at the fast corner in ``shift``), left the records
miss as it was, and gave the top's input ports -0.1 ps of hold on
``ret_data[15]`` at the fast corner in ``shift``, against +1.5 ps at the
top's sign-off.

Four-way derivative
-------------------

The derivative's banks are 95.04 x 78.03 um and its die 441 x 220.5 um, so
the spine paths are about 11% longer, and the bank's allocation and lookup
grow with the fourth way. We measured both sides of every group on the
first four-way layouts (bank of 427fecc, top of 73db9ba) with the same
table, and compared them with the three-way build of the same scripts.
The top's side is the budget less the flat margin of the worst port over
the eight banks, and the bank's side is the bank's share less the 33 ps
uncertainty and the bank's own slack (``make bank-side``), in ``func`` at
SS, in ps:

============ ========= ====== ============== ============== ============== ==============
group        direction budget top's side,    top's side,    bank's side,   bank's side,
                       (top)  three ways     four ways      three ways     four ways
============ ========= ====== ============== ============== ============== ==============
records      input     722    605.6          668.8          152.5          146.8
replies      output    850    785.5          657.8          124.7          151.1
invalidation input     722    565.2          643.2          145.1          148.1
marks        output    820    692.0          680.9          208.1          192.3
releases     input     850    587.5          678.7          139.7          158.8
reset        input     722    460.0          469.1          203.9          202.2
test         input     722    held           held           347.4          338.1
scan_in      input     900    803.6          862.6          136.1          138.7
scan_out     output    722    646.6          594.4          165.9          187.2
============ ========= ====== ============== ============== ============== ==============

The bank's side changes little with the fourth way, because every port is
registered at the pin and the deeper allocation and lookup lie inside the
bank. The top's side of the records, the invalidations and the releases
grows with the die by 63 to 91 ps, and the other groups move with where the
placement put their spine logic. Every group keeps its share at both
configurations, the least being 37.4 ps on the top's side (chain inputs at
four ways, a share that only has to be met) and 17.9 ps on the bank's side
(test controls at four ways), so the split stays as it is and one table
serves both.

At four ways every group keeps its budget on the top's side in all eight
banks, both modes and both corners. The least hold margins are 16.6 ps
(``scan_out``, ``shift``, FF) and 28.0 ps in ``func``, and every bank keeps
+10.7 ps of setup and +13.8 ps of hold inside. The bank's side at four
ways was measured again on the signed-off bank of bf2d59e, as built for
release 1.2 (``make bank-side WAYS=4`` on its sign-off netlist and SPEF):

============ ========= ============== ============== ============== ==============
group        direction setup, SS (ps) hold, SS (ps)  setup, FF (ps) hold, FF (ps)
============ ========= ============== ============== ============== ==============
records      input     +209.2         +27.7          +282.5         +14.2
replies      output    +76.9          +82.8          +151.4         +30.5
invalidation input     +208.0         +33.7          +280.2         +16.5
marks        output    +65.6          +77.4          +161.4         +27.3
releases     input     +69.2          +36.7          +150.3         +17.4
reset        input     +153.8         +67.0          +245.1         +33.1
test         input     +18.5          +39.0          +119.3         +28.2
scan_in      input     +39.4          +20.4          +108.1         +13.7
scan_out     output    +168.7         +57.6          +259.7         +18.4
============ ========= ============== ============== ============== ==============

Flat timing of those first four-way layouts failed on one point outside
the budgets: three hold paths inside the top missed by up to 6.4 ps at FF,
the same paths that failed the top's own sign-off (``runs/sendai_mob_w4.rst``).

In the release build of 5f4667d (bank of bf2d59e, top with the ECO of
351723f) flat timing passes in both modes at both corners. Every group keeps
its budget on the top's side in all eight banks, the least margins being
``scan_out`` hold +23.8 ps (``shift``) and the replies' setup +42.8 ps
(``func``, SS), and every bank keeps +9.4 ps of setup and +14.3 ps of hold
inside.

Against the first four-way bank (427fecc), whose figures stood in that
table before, the test controls' setup at SS rose from +17.9 ps to
+18.5 ps, and every other figure moved by 0.2 ps at most. The least margins
are still the test controls' setup at SS and the chain inputs' hold at FF
(+13.7 ps, from +13.8 ps). The bank's own sign-off gives +8.5 ps of setup
against +10.1 ps, on a path inside the bank. The comparison of both sides
further up still rests on the 427fecc figures, and these move its bank's
side by 0.6 ps at most.

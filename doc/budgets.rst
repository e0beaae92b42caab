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
``test_mode`` and ``scan_en`` at 1, so their budget is timed in ``func`` only.

The bank's side
---------------

The bank's own sign-off run times it against these budgets alone. In the run
of ccb37dd (``signoff run signoff/mob_bank.toml``, ``SIGNOFF PASS``) the
worst slack of a path that starts or ends at a port of each group was as
follows, in ``func``.

====================== ============== ============== ============== ==============
group                  inputs, setup  inputs, hold   outputs, setup outputs, hold
                       SS (ps)        FF (ps)        SS (ps)        FF (ps)
====================== ============== ============== ============== ==============
records                +200.8         +17.3
replies                                              +238.9         +19.9
invalidation and marks +208.6         +22.4          +149.6         +21.2
flush and free         +213.6         +18.9
reset                  +146.2         +27.6
test and scan          +8.5           +16.5          +196.7         +12.4
====================== ============== ============== ============== ==============

The +8.5 ps is ``scan_en`` to the SE pins of the bypass registers in
``u_lookup``, which carries the whole 722 ps although ``scan_en`` is static
in functional use. It is also the bank's worst setup slack. In ``shift``
every setup slack is above +3,257 ps and the hold slacks equal those above.
The bank uses little of its share on the functional ports, because every
input meets a flop at the pin and every output leaves one.

Flat timing in the eight placed banks
-------------------------------------

The budgets are shown by flat timing across both levels, in which the top's
routed netlist is linked with the routed bank netlist in all eight instances,
each with its own SPEF path. The figures below come from ``make flat-timing``
on the sign-off layouts of the 1.1 build, the bank of 80ce474 and the top
after the ECO of 9014cbd. A slack marked (est) rests on a path through the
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
0    +242.0      +222.3        +15.5         +32.9      +57.2        +11.8 (est)
1    +180.9      +238.1        +15.5         +41.5      +27.5        +12.1 (est)
2    +227.4      +234.7        +15.5         +41.5      +56.4        +11.8 (est)
3    +121.8      +195.1        +15.5         +36.4      +58.4        +11.9 (est)
4    +239.6      +245.3        +15.5         +27.4      +56.0        +11.9 (est)
5    +262.4      +231.3        +15.5         +16.0      +20.1        +11.6 (est)
6    +216.7      +260.9        +15.5         +29.8      +45.6        +11.8 (est)
7    +117.2      +191.4        +15.5         +30.7      +76.5        +11.9 (est)
==== =========== ============= ============= ========== ============ ============

In ``shift`` every setup slack is above +5,627 ps, and the hold slacks are
within 1 ps of those above. Every path into, out of and inside every bank
meets setup and hold in both modes at both corners, and each bank keeps more
than 5 ps of its own setup and hold inside it (+15.5 ps and +11.6 ps).

The banks' registers sit 57 to 76 ps before the top's mean at the slow corner
and 25 to 40 ps before it at the fast one, against the flow's estimate of 51
and 23 ps. Bank 5, whose pin is reached over the keep-out, is the latest of
the eight at both corners.

The top's side against its budget
---------------------------------

The flat timing script also judges the top's side alone. For every bank, port
group, mode and corner it takes every path through the group's pins, counts
from that bank's mean register clock arrival, and holds the latest arrival
(inputs) or the earliest required time (outputs) to the setup share, and the
earliest arrival or latest hold requirement to the 20 ps hold figure. The
whole net that crosses the port is charged to the top. The worst port of each
group over the eight banks, margin in ps, positive inside the budget:

============ ========= ===== ============ ============ ============ ============
group        direction check func slow    func fast    shift slow   shift fast
============ ========= ===== ============ ============ ============ ============
records      input     setup -16.7 (7)    +288.0       +5,761.3     +6,066.0
records      input     hold  +93.0        +30.9        +93.0        +30.9
replies      output    setup +114.9       +418.6       +5,764.9     +6,068.6
replies      output    hold  +14.9        +8.4         +14.9        +8.4
invalidation input     setup +114.9       +361.9       +5,892.9     +6,139.9
invalidation input     hold  +103.1       +36.4        +103.1       +36.4
marks        output    setup +72.6        +370.6       +5,752.6     +6,050.6
marks        output    hold  +27.4        +22.2        +27.4        +22.2
releases     input     setup +37.1        +373.7       +5,687.1     +6,023.7
releases     input     hold  +110.6       +44.3        +110.6       +44.3
reset        input     setup +165.5       +391.0       held         held
reset        input     hold  +204.7       +93.3        held         held
scan_in      input     setup +135.6       +207.6       +2,293.3     +2,363.4
scan_in      input     hold  +11.4        -7.9 (5)     +10.5        -8.9 (5)
scan_out     output    setup +49.7        +73.7        +2,380.0     +2,406.0
scan_out     output    hold  +82.3        +58.8        +83.3        +59.8
============ ========= ===== ============ ============ ============ ============

The test controls are held by case analysis in every session and take no
budget there. Two groups miss, and the run fails:

* ``rec_index[22]`` reaches banks 7 and 3 16.7 ps and 14.5 ps after the end
  of its 722 ps at the slow corner. The banks stand up to 76 ps ahead of the
  top there, 25 ps more than the flow estimated, and the records are the one
  input group that kept the 722 ps share.
* ``scan_in`` of banks 4 and 5 changes up to 3.2 ps and 8.9 ps too early at
  the fast corner. The top's chain inputs reach those banks over short wires from
  the port buffers.

Every path meets end to end, because the bank uses less than its share. The
top's sign-off does not see these, since the top is built against the bank's
real views and not against the budgets. Putting the budgets into the top's
flow as timing views of their own is the fix that we have not made.

The same run counts the top's own port budgets from the mean of all
registers, banks included, because the banks are not macros there. With the
banks clocked ahead, that reference stands about 60 ps before the top's mean
at the slow corner, and the top's input ports miss hold by up to 48.6 ps
(``ret_data[15]``). The top's sign-off, which counts from the top's
registers, finds +1.5 ps on the same endpoint. These stand in
``signoff/pending``.

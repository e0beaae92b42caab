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

The budgets are shown to hold by flat timing across both levels, in which the
top's routed netlist is linked with the routed bank netlist in all eight
instances, each with its own SPEF path. The figures below come from
``make flat-timing`` at 7656ee1 on the sign-off layouts of the bank (ccb37dd)
and of the top after the ECO (7656ee1), as recorded in the run record *Flat
timing across both levels*. The tables are the per-bank sections of that
run's report, in ps. A slack marked (est) rests on a path through the SRAM's
typical-only timing model and is an estimate.

Into a bank is any path through one of its input pins, out of a bank any path
through one of its output pins, and inside a bank any path that starts and
ends on its own cells. Banks 0 to 3 are the south row (R0) and 4 to 7 the
north row (MX), in columns from west to east.

``func``, slow corner (SS, 0.63 V, 100 C):

==== =========== ============= ============= ========== ============ ============
bank into, setup out of, setup inside, setup into, hold out of, hold inside, hold
==== =========== ============= ============= ========== ============ ============
0    +219.7      +182.1        +12.9         +76.9      +107.2       +38.4
1    +194.6      +207.3        +9.2          +76.6      +153.7       +38.2
2    +120.2      +158.9        +14.9         +74.5      +179.6       +38.4
3    +75.9       +81.2         +8.5          +66.5      +138.6       +37.5
4    +238.5      +221.6        +12.9         +61.5      +126.8       +38.4
5    +192.3      +247.2        +11.6         +79.7      +122.1       +38.4
6    +112.3      +193.8        +13.5         +80.8      +130.4       +38.4
7    +47.8       +118.7        +7.0          +78.3      +149.3       +36.1
==== =========== ============= ============= ========== ============ ============

``func``, fast corner (FF):

==== =========== ============= ============= ========== ============ ============
bank into, setup out of, setup inside, setup into, hold out of, hold inside, hold
==== =========== ============= ============= ========== ============ ============
0    +339.6      +388.3        +421.2 (est)  +43.3      +58.1        +11.3
1    +313.6      +315.4        +418.0 (est)  +6.5       +100.2       +8.5
2    +373.2      +342.3        +422.4 (est)  +18.1      +102.7       +12.7
3    +328.8      +341.9        +417.4 (est)  +1.9       +88.2        +8.0
4    +353.9      +382.7        +421.1 (est)  +31.1      +74.9        +11.3
5    +346.8      +371.5        +419.7 (est)  +24.6      +64.2        +10.1
6    +348.3      +387.1        +421.4 (est)  +21.8      +68.0        +11.5
7    +376.9      +352.6        +415.9 (est)  +8.6       +97.3        +6.5
==== =========== ============= ============= ========== ============ ============

``shift``, slow corner:

==== =========== ============= ============= ========== ============ ============
bank into, setup out of, setup inside, setup into, hold out of, hold inside, hold
==== =========== ============= ============= ========== ============ ============
0    +5,670.9    +5,711.3      +8,901.9      +70.4      +113.7       +38.4
1    +5,645.9    +5,644.1      +8,898.2      +76.6      +160.3       +38.2
2    +5,679.0    +5,636.4      +8,903.9      +68.0      +186.1       +38.4
3    +5,644.5    +5,691.3      +8,897.5      +63.7      +145.1       +37.5
4    +5,689.8    +5,706.7      +8,901.9      +55.0      +133.4       +38.4
5    +5,643.5    +5,683.9      +8,900.5      +73.2      +128.6       +38.4
6    +5,643.7    +5,697.2      +8,902.5      +80.8      +137.0       +38.4
7    +5,672.1    +5,667.3      +8,896.0      +74.0      +155.8       +36.1
==== =========== ============= ============= ========== ============ ============

``shift``, fast corner:

==== =========== ============= ============== ========== ============ ============
bank into, setup out of, setup inside, setup  into, hold out of, hold inside, hold
==== =========== ============= ============== ========== ============ ============
0    +5,787.6    +5,828.3      +9,310.2 (est) +39.6      +61.8        +11.3
1    +5,761.7    +5,755.4      +9,307.0 (est) +6.5       +100.2       +8.5
2    +5,821.3    +5,782.2      +9,311.4 (est) +18.1      +106.4       +12.7
3    +5,776.9    +5,781.8      +9,306.4 (est) +1.9       +91.9        +8.0
4    +5,802.0    +5,822.6      +9,310.1 (est) +27.4      +78.6        +11.3
5    +5,794.9    +5,811.4      +9,308.7 (est) +24.6      +67.9        +10.1
6    +5,796.3    +5,827.0      +9,310.4 (est) +21.8      +71.8        +11.5
7    +5,825.0    +5,792.5      +9,304.9 (est) +8.6       +101.0       +6.5
==== =========== ============= ============== ========== ============ ============

Every path into, out of and inside every bank meets setup and hold in both
modes at both corners, and all four sessions pass. The tightest figures are
these:

* Setup inside bank 7 at the slow corner is +7.0 ps, from ``rec_set_q[10]``
  to the write clock gate of way 0. The same path has +12.6 ps in the bank
  alone.
* Hold inside bank 7 at the fast corner is +6.5 ps, on a scan path of
  ``u_entries`` that has +12.2 ps in the bank alone.
* Hold at a boundary into bank 3 at the fast corner is +1.9 ps.

The worst hold of the whole design is the top's own, +1.1 ps at the fast
corner from ``u_retire_check.data_c1[4]_reg`` to ``u_replay.data_q[4]_reg``.

The mean clock arrival at each bank's registers lies -8.7 to +36.3 ps from
that of the top's registers at the slow corner, and -2.3 to +36.1 ps at the
fast one, in the same run. Banks 2 and 3 are the latest at both corners.

The top's side against its budget
---------------------------------

Flat timing judges each path end to end, so a path can meet while the top
uses more than its 722 ps, as long as the bank uses less than its share. We
checked the top's side on the worst path of each bank in the same run. The
arrival at the bank pin is that of the last cell before it (into a bank) or
of the bank's output buffer (out of a bank), and the reference is that bank's
mean register clock arrival from the same report. The net that crosses the
pin is counted on the bank's side for inputs and on the top's side for
outputs, so the setup figures into a bank are a few ps optimistic, and the
hold figures and those out of a bank a few ps pessimistic.

==== ============================== ============= ================================= ============
bank out of, setup (slow)           top's margin  into, hold (fast)                 top's margin
                                    on 722 ps                                       on 20 ps
==== ============================== ============= ================================= ============
0    ``rec_accept[2]`` to           -8.3          ``scan_in[1]``                    +25.0
     ``conflict[137]``
1    ``scan_out[6]``                +28.1         ``u_intake.bank_valid_q[5]``      -17.5
2    ``rec_accept[2]`` to           -41.8         ``u_inv_steer.valid_q[2]``        -9.4
     ``conflict[137]``
3    ``rec_accept[2]`` to           -108.2        ``u_inv_steer.line_q[5]``         -35.5
     ``conflict[137]``
4    ``rec_accept[2]`` to           +21.6         ``scan_in[25]``                   +8.2
     ``conflict[137]``
5    ``scan_out[30]``               +70.7         ``u_intake.bank_valid_q[15]``     +2.1
6    ``rec_accept[2]`` to           -5.5          ``u_inv_steer.valid_q[6]``        -1.9
     ``conflict[137]``
7    ``rec_accept[2]`` to           -83.1         ``u_inv_steer.line_q[8]``         -20.6
     ``conflict[137]``
==== ============================== ============= ================================= ============

These are the worst paths end to end and not necessarily the worst against
the budget, so the overruns are lower bounds. The reply path of banks 1 and 5
is not in the table, since their worst path out is a chain output.

* The reply path from ``rec_accept`` through the refusal sets of the conflict
  vector takes up to 108 ps more than the top's 722 ps (bank 3). It meets
  because the bank drives ``rec_accept`` 154 to 167 ps after its mean clock,
  well inside its 356 ps.
* At the fast corner the spine broadcast into bank 3 changes 15.5 ps before
  that bank's mean clock, 35.5 ps earlier than the 20 ps that the top
  guarantees, and banks 1, 2, 6 and 7 are short as well. The bank registers
  are clocked up to 36.1 ps later than the top's, far more than the 7 ps of
  skew that the hold budget allows the top. At the slow corner, of the worst
  paths into each bank only that into bank 3 is short, by 7.6 ps. The bank's
  side absorbs the difference, with +1.9 ps left end to end into bank 3.
* The chain inputs ``scan_in`` of banks 0, 1 and 5 take up to 42 ps more than
  722 ps at the slow corner in ``func`` (16.2 ps into bank 0, 42.4 ps into
  banks 1 and 5, while bank 4 has 2.1 ps to spare), since the top's own port
  budget of 555 ps and the port and hold buffers come first. This only matters for a scan capture at the
  functional clock. The worst path into banks 2, 3, 6 and 7 starts at
  ``u_flush.range_first[4]`` and leaves the top 269 to 295 ps, so the chain
  inputs of those banks were not judged.

The budgets therefore hold in all eight placed copies for the bank as it is
built, but a bank that spends its whole share on ``rec_accept`` or on its
hold margin would fail in context. The top's side of these paths is not
judged against the budget by any check today.

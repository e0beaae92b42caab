SENDAI-MOB bank port budgets
============================

The bank ``mob_bank`` registers every functional input at its pin and drives
every output from a register. Each path across a bank boundary is therefore a
single cycle from a top register through the spine to a bank register, or back.
We split that cycle between the two levels once, and the same budgets serve all
eight placed copies. Budgets count from the mean clock arrival at the bank's
registers (``at_mean_arrival``), because the top's tree reaches each bank clock
pin early by the bank's insertion delay and bank and top registers are then
clocked together.

Derivation
----------

The core clock is 900 MHz, a period of 1,111 ps, with 33 ps setup and 8 ps
hold uncertainty (specification, *Targets*). The spine path is the top's side
of each bank path. It holds the launching or capturing top register, the wire
along the spine and its repeaters. The longest ones run from the register
groups at the west and east ends of the spine to the bank column at the other
end, and they set the split. We give the top's side 65% of the period.

* Top's side, setup: 0.65 x 1,111 ps = 722 ps, as input delay into the bank
  and as output delay out of it.
* Bank's side, setup: 1,111 - 722 = 389 ps. The 33 ps setup uncertainty is
  taken from it, which leaves 356 ps from pin to register, or from clock to
  pin.
* Hold into the bank: the top holds its data for 20 ps after the clock
  (minimum input delay 20 ps). A launching flop's clock-to-output at the fast
  corner is about 27 ps after the 0.95 early derate, which leaves the top 7 ps
  for its own skew.
* Hold out of the bank: the bank holds its outputs for 20 ps after the clock
  (minimum output delay -20 ps), against a flop hold time of -5 to +7 ps and
  the 8 ps hold uncertainty at the capturing top register.
* In ``shift`` the period is the 10 ns scan clock and the top's side keeps
  65% of it, 6,500 ps. The hold figures are unchanged.

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF, as at the
top's ports. The figures stand in the bank's SDC by mode and in the bank's
sign-off configuration as its port limits.

========= ====== ========================= ======================== ===================
direction mode   top's side, setup (ps)    hold (ps)                bank's side (ps)
========= ====== ========================= ======================== ===================
input     func   722 (input delay, max)    20 (input delay, min)    389, 356 after
                                                                    uncertainty
output    func   722 (output delay, max)   -20 (output delay, min)  389, 356 after
                                                                    uncertainty
input     shift  6,500                     20                       3,500
output    shift  6,500                     -20                      3,500
========= ====== ========================= ======================== ===================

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

The bank's own sign-off run times it against these budgets alone. At 051742b
(``signoff run signoff/mob_bank.toml``, ``SIGNOFF PASS``) the worst slack of a
path that starts or ends at a port of each group was as follows, in ``func``.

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
in functional use. In ``shift`` every setup slack is above +3,257 ps and the
hold slacks equal those above. The bank uses little of its share on the
functional ports, because every input meets a flop at the pin and every
output leaves one.

Flat timing in the eight placed banks
-------------------------------------

The budgets are shown to hold by flat timing across both levels, in which the
top's routed netlist is linked with the routed bank netlist in all eight
instances, each with its own SPEF path. The figures below come from
``make flat-timing`` on the sign-off layouts of the bank (051742b) and of the
top after the ECO (4df1a4c), recorded at 41ac7f1 in the run record *Flat
timing across both levels*, section *After the ECO (4df1a4c)*. The tables are
the per-bank sections of that run's report, in ps. A slack marked (est)
rests on a path through the SRAM's typical-only timing model and is an
estimate.

Into a bank is any path through one of its input pins, out of a bank any path
through one of its output pins, and inside a bank any path that starts and
ends on its own cells. Banks 0 to 3 are the south row (R0) and 4 to 7 the
north row (MX), in columns from west to east.

``func``, slow corner (SS, 0.63 V, 100 C):

==== =========== ============= ============= ========== ============ ============
bank into, setup out of, setup inside, setup into, hold out of, hold inside, hold
==== =========== ============= ============= ========== ============ ============
0    +202.7      +109.9        +7.6          +63.9      +144.1       +35.6
1    +230.4      +193.5        +7.6          +51.0      +172.3       +35.6
2    +231.1      +126.7        +8.1          +73.1      +171.2       +35.6
3    +190.5      +100.5        +6.3          +67.9      +142.2       +35.6
4    +232.9      +123.6        +6.8          +69.8      +142.6       +35.6
5    +197.9      +235.0        +8.4          +69.6      +132.8       +35.6
6    +208.7      +135.4        +8.5          +68.7      +170.9       +35.6
7    +172.6      +112.5        +2.6          +93.7      +146.8       +35.6
==== =========== ============= ============= ========== ============ ============

``func``, fast corner (FF):

==== =========== ============= ============= ========== ============ ============
bank into, setup out of, setup inside, setup into, hold out of, hold inside, hold
==== =========== ============= ============= ========== ============ ============
0    +325.0      +377.0        +409.2 (est)  +33.1      +80.9        +12.2
1    +347.2      +362.2        +409.0 (est)  +18.4      +92.2        +12.0
2    +361.4      +350.8        +409.5 (est)  +11.2      +92.5        +12.5
3    +331.2      +358.9        +407.7 (est)  +17.6      +89.5        +11.0
4    +357.1      +390.0        +408.4 (est)  +29.7      +78.4        +11.5
5    +348.2      +366.5        +409.7 (est)  +28.7      +64.4        +12.7
6    +357.1      +389.3        +410.4 (est)  +23.2      +86.8        +13.1
7    +358.8      +369.7        +404.5 (est)  +16.2      +89.2        +7.9
==== =========== ============= ============= ========== ============ ============

``shift``, slow corner:

==== =========== ============= ============= ========== ============ ============
bank into, setup out of, setup inside, setup into, hold out of, hold inside, hold
==== =========== ============= ============= ========== ============ ============
0    +5,654.9    +5,727.3      +8,896.6      +61.6      +146.4       +35.6
1    +5,682.5    +5,690.0      +8,896.6      +48.7      +174.6       +35.6
2    +5,683.2    +5,646.8      +8,897.1      +70.8      +173.5       +35.6
3    +5,642.6    +5,731.6      +8,895.3      +65.6      +144.6       +35.6
4    +5,685.0    +5,711.6      +8,895.8      +67.5      +144.9       +35.6
5    +5,650.1    +5,670.9      +8,897.4      +67.3      +135.1       +35.6
6    +5,660.9    +5,698.8      +8,897.5      +68.7      +173.3       +35.6
7    +5,624.8    +5,697.3      +8,891.6      +93.7      +149.1       +35.6
==== =========== ============= ============= ========== ============ ============

``shift``, fast corner:

==== =========== ============= ============== ========== ============ ============
bank into, setup out of, setup inside, setup  into, hold out of, hold inside, hold
==== =========== ============= ============== ========== ============ ============
0    +5,772.0    +5,818.0      +9,298.2 (est) +30.3      +83.6        +12.2
1    +5,794.3    +5,803.2      +9,298.0 (est) +18.4      +92.2        +12.0
2    +5,808.4    +5,791.7      +9,298.5 (est) +11.2      +95.2        +12.5
3    +5,778.2    +5,799.8      +9,296.7 (est) +17.6      +92.2        +11.0
4    +5,804.2    +5,830.9      +9,297.4 (est) +27.0      +81.1        +11.5
5    +5,795.2    +5,807.5      +9,298.7 (est) +26.0      +67.2        +12.7
6    +5,804.1    +5,830.3      +9,299.4 (est) +23.2      +89.6        +13.1
7    +5,805.8    +5,810.6      +9,293.5 (est) +16.2      +91.9        +7.9
==== =========== ============= ============== ========== ============ ============

Every path into, out of and inside every bank meets setup and hold in both
modes at both corners. The tightest figures are setup inside bank 7 at the
slow corner (+2.6 ps, +7.1 ps in the bank alone) and hold at a boundary into
bank 2 at the fast corner (+11.2 ps). All four sessions still fail, on the
top's own hold paths only (-0.7 ps and -3.0 ps at the slow corner from
``ret_data[7]``, -0.2 ps at the fast corner inside ``u_apb_regs``), which are
listed as open items.

The mean clock arrival at each bank's registers lies -12.1 to +18.8 ps from
that of the top's registers at the slow corner, and -0.8 to +20.6 ps at the
fast one, in the same run.

The top's side against its budget
---------------------------------

Flat timing judges each path end to end, so a path can meet while the top
uses more than its 722 ps, as long as the bank uses less than its share. We
checked the top's side on the worst path of each bank in the same run. The
arrival at the bank pin is that of the last cell before it (into a bank) or
of the bank's output buffer (out of a bank), and the reference is that bank's
mean register clock arrival from the same report. The pin wire is left out,
which makes the figures a few ps optimistic for outputs.

==== ============================== ============= ================================= ============
bank out of, setup (slow)           top's margin  into, hold (fast)                 top's margin
                                    on 722 ps                                       on 20 ps
==== ============================== ============= ================================= ============
0    ``rec_accept[0]`` to           -82.5         ``scan_in[1]``                    +10.3
     ``conflict[42]``
1    ``rec_accept[0]`` to           -30.8         ``u_intake.bank_valid_q[4]``      -0.2
     ``conflict[42]``
2    ``rec_accept[0]`` to           -72.7         ``u_inv_steer.valid_q[2]``        -13.2
     ``conflict[42]``
3    ``rec_accept[0]`` to           -105.9        ``u_inv_steer.line_q[19]``        -5.1
     ``conflict[42]``
4    ``rec_accept[0]`` to           -83.9         ``scan_in[24]``                   -5.2
     ``conflict[42]``
5    ``scan_out[30]``               +58.2         ``scan_in[35]``                   +3.8
6    ``rec_accept[0]`` to           -65.8         ``u_flush.range_count[2]``        -10.8
     ``conflict[42]``
7    ``rec_accept[1]`` to           -99.2         ``u_inv_steer.line_q[20]``        -17.2
     ``conflict[244]``
==== ============================== ============= ================================= ============

These are the worst paths end to end and not necessarily the worst against
the budget, so the overruns are lower bounds.

* The reply path from ``rec_accept`` through the refusal sets of the conflict
  vector takes up to about 106 ps more than the top's 722 ps. It meets
  because the bank drives ``rec_accept`` 130 to 165 ps after its mean clock,
  well inside its 356 ps.
* At the fast corner the spine broadcast into the banks changes up to 17 ps
  earlier than the 20 ps that the top guarantees. The bank registers are
  clocked up to 20.6 ps later than the top's, more than the 7 ps of skew
  that the hold budget allows the top.
* The chain inputs ``scan_in`` of banks 0, 3 and 7 take up to 42 ps more than
  722 ps at the slow corner in ``func``, since the top's own port budget of
  555 ps and the port and hold buffers come first. This only matters for a
  scan capture at the functional clock.

The budgets therefore hold in all eight placed copies for the bank as it is
built, but a bank that spends its whole share on ``rec_accept`` or on its
hold margin would fail in context. The top's side of these paths is not
judged against the budget by any check today.

Bank clock trunk on extracted wires
===================================

The release 1.1 top put its eight bank clock pins within 6 ps of each other
at the tree stage, but on sign-off's extraction they spread 26.6 ps at SS,
23.4 ps at TT and 21.3 ps at FF, the west columns late. The target is every
bank clock pin within 10 ps of the others at SS and FF on the sign-off
extraction, at both configurations.

Cause
-----

We timed the 1.1 top's trunk three ways: with the tree stage's placement
estimate, with the global-route estimate, and with sign-off's SPEF (SS, ps).

===================================== ========== ============ =========
point                                 placement  global route extracted
===================================== ========== ============ =========
``clk_trunk_west/A``                  119.1      126.4        104.0
``clk_trunk_east/A``                  118.6      124.3        93.3
west bank pins                        199.6 to   211.9 to     179.6 to
                                      204.8      215.1        187.6
east bank pins                        198.3 to   208.2 to     161.0 to
                                      198.8      208.4        162.6
===================================== ========== ============ =========

Only the extraction sees the west side late. The spine net's two arms were
routed on different layers. The west arm went up to M5 (30 um) and along M6
(95 um) over the keep-out, where M1 to M4 are barred, and the east arm stayed
on M4 (94 um). Both arms have about 1.9 kOhm, but the west arm's wire has
about 18 fF against 9.7 fF, 17.1 against 9.4 ps of wire delay, and its slew
at the west buffer was 78 against 53 ps. The west side net was also heavier
(14.9 against 8.4 fF), because column 1's buffer stood under the halo and its
wire detoured. Both estimates take the platform's capacitance per layer,
0.189 fF/um on M4 and 0.176 fF/um on M6, while the extraction gives about
0.09 fF/um on M4 in the open spine and 0.18 fF/um on M6 beside the supply
straps, so neither estimate can see the layer mix. Balancing the arms on the
global-route estimate, by moving the root buffer, was dropped for that
reason.

Fix
---

``flow/sendai_mob/cts_post.tcl`` builds the trunk so that its arms see the
same wires, and the ECO balances what is left on the extracted wires.

* The root and arm buffers stand in the channels between banks, halfway up
  the bank row nearest the clock port. Only M6 is free over a bank, so both
  arms take the same layer past the same straps. With the buffers 3 um inside
  the row, the router took both arms back into the spine.
* Each arm buffer drives a drop buffer straight below it on the column line,
  which drives that side's two column buffers. Without the drop buffers the
  west column buffers saw 85 to 95 ps of input slew against 63 ps on the
  east, and a spread of 22.0 ps at SS.
* The column buffers stand on one line in the spine that clears every
  placement blockage by ``TOP_TRUNK_CLEARANCE`` (3 um), as near the spine's
  centre as the blockages allow, so column 1 has its buffer where the others
  have theirs. A buffer that would land on a bank stops the stage (FLW-0971).
* The ECO (``eco.tcl``, *Bank clock balance*) tries every size on every
  column buffer on the extracted wires and keeps the change that narrows the
  spread most at the worse corner, round after round, until no change gains
  0.5 ps (FLW-0981). The resized buffers' nets are routed again.

The positions all come from queries of the bank pins, blockages, bank outlines
and the clock port, so the same script serves the four-way die.

Results
-------

Trial runs on the 1.1 top, from its placed database, timed with sign-off's
SPEF of each layout (``signoff run --only parasitics`` in a scratch folder,
which reproduces the 1.1 SPEF exactly), spread in ps:

============================================= ====== ====== ======
layout                                        SS     TT     FF
============================================= ====== ====== ======
release 1.1                                   26.6   23.4   21.3
arms in the channels, no drop buffers         22.0   19.8   18.3
arms in the channels with drop buffers        14.8   13.0   12.0
============================================= ====== ====== ======

In the last layout the arms arrive 1.2 ps apart and the drops 0.6 ps apart.
What remains is column 1. Its leg passes the halo band with M6 jogs, so
``clk_trunk_column_1/A`` sees 146.5 ps against 139.0 to 142.1 ps for the
other columns, and its net carries 7.4 fF against about 5 fF. Without that
column the spread would be 6.9 ps. The south and north pins of each column
stand about 3 ps apart, because the column line lies below the spine's
centre.

The ECO's balance step, tried alone on the 1.1 ECO start (extracted wires of
the 1.1 trunk), sized columns 2 and 3 down to ``BUFx3`` and ``BUFx4`` and
column 1 to ``BUFx12f``, and took the spread from 26.6 to 11.3 ps at the worse
corner in 2.5 minutes.

Both configurations were then built with the new trunk and the ECO's
balance step (scripts of 73db9ba), and the spread check ran on sign-off's
extraction (``make bank-clock-spread``), in ps:

================================ ====== ====== ====== ================================
layout                           SS     TT     FF     column buffers after the ECO
================================ ====== ====== ====== ================================
three ways, 1.1 (5e025ab)        26.6   23.4   21.3   BUFx16f, all four
three ways (73db9ba)             7.6    4.1    5.8    BUFx8, BUFx12f, BUFx5, BUFx5
four ways (73db9ba)              7.7    6.3    5.6    BUFx24, BUFx12f, BUFx10, BUFx8
================================ ====== ====== ====== ================================

The first form of the balance step kept a size only where it narrowed the
spread itself. On the three-way top it stopped at 13.3 ps after one change,
because columns 2 and 3 were equally early and delaying either alone left
the other at the minimum. It now judges a size by the squared distance of
every pin from the latest one at both corners, which moves both, and gave
7.3 ps on the ECO's own extraction. A downsized buffer adds about 2.5 times
as much delay at SS as at FF, so the two corners cannot both be balanced
exactly with one size a column.

The tree stage of the three-way top put the banks 17.3 ps (fast) and
32.8 ps (slow) ahead of the top's mean with two delay buffers, and kept 893
hold cells. On the sign-off extraction the banks' mean register arrival
stands 29.4 ps (FF), 33.6 ps (TT) and 40.0 ps (SS) before the top's, against
14 to 36 ps and 35 to 63 ps bank by bank in 1.1. The top's worst clock slew at TT is
57.9 ps (38.6 ps in 1.1), at ``u_replay.index_q[1]_reg`` behind the ECO's
own buffer for the replay group's far registers, not on the trunk. With the
tree's strongest buffer there (e14893d) it is 39.5 ps in release 1.2.

In the release build of 5f4667d the spread check gives 7.6 / 4.1 / 5.8 ps
(SS / TT / FF) at three ways, the same as above, and 5.0 / 4.1 / 3.6 ps at
four ways (bank of bf2d59e), where the ECO sized the column buffers to
BUFx16f, BUFx12f, BUFx8 and BUFx8 from 12.5 to 4.9 ps apart on its own
extraction.

Check
-----

``make bank-clock-spread`` (``scripts/bank_clock_spread.tcl``) runs one sta
session per corner on sign-off's netlist, that corner's SPEF and the bank's
own view of that corner. It prints every bank pin's arrival, the means of the
top's clk and pclk registers and the spread, and fails over 10 ps or when an
input is missing, a line is not recognised, a read fails, a bank is unlinked
or a driver on a trunk path has no parasitics. ``make signoff`` runs it.
``make bank-clock-spread-fault`` damages the SS SPEF twice: 20 fF more on a
node of the west arm took the drop-buffer layout from 14.8 to 43.9 ps, and the
east arm's net removed stopped the run as not fully annotated. Both fail, and
with the limit raised to 16 ps the undamaged SPEF passed at all corners.

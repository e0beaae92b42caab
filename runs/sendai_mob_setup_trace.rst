Thin setup path of the top
==========================

The top's worst setup at sign-off fell from +26.3 ps in the build of 9014cbd
to +2.9 ps in the build of 5e025ab (release 1.1), slow corner, ``func``. The
new worst path runs from the input port ``flush_count[4]`` (610 ps of input
delay, counted from the port reference register) through the input buffer
``input37`` and the carry chain ``_17487_`` to ``_17491_`` into
``u_flush.range_end[8]_reg``. It is a path of the top alone. In 9014cbd the
same path had +86.3 ps, and the worst path was ``flush_index[7]`` into
``u_flush.range_end[7]_reg``.

The cause is that no stage repairs setup on extracted wires. The last setup
repair runs at global route, where the estimate put the flush unit's clock
leaf about 20 ps later against the reference register than the extracted
wires do. The ECO now repairs setup there by threshold-voltage swap, which
gives +15.0 ps on the same layout.

How we traced it
----------------

Every figure below comes from our own OpenROAD sessions, one thread each, at
the slow corner unless marked. Each stage database was read in two ways:

* the flow's view: both corners, the bank's budget views (its real views for
  9014cbd), the SDC written by the stage with the reference register fixed at
  the tree stage, placement estimates with the clock wire on M5 at the tree
  stage, global-route estimates at global route, the flow's SPEF after
  routing, and the flow's SDC read again on it at the ECO;
* sign-off's view: one corner, the bank's real view and the ``func`` SDC read
  again, so that the reference register is picked on the stage's own wires.

On the two sign-off layouts our sessions give sign-off's own figures (+2.9
and +86.3 ps on this path, +26.3 ps worst in 9014cbd).

Only the sign-off layout of 9014cbd was kept, so we built its top again from
synthesis through global route in a scratch folder, with the scripts of
9014cbd and the bank of 80ce474. The rebuild reproduces that build: every
compared cell of the placed top lies within 2 um of the 9014cbd sign-off
layout (96.6% on the same site), and the tree stage reports the recorded 966
hold cells and the banks 23.2 ps (fast) and 51.0 ps (slow) before the top's
mean. Both builds synthesize to the same netlist. They part at placement,
where the budget views steer the timing-driven placement, and only 31% of
the cells of the two placed tops lie within 2 um of each other.

The path, stage by stage
------------------------

Sign-off's own report of the path begins::

                                0.6100    1.0404 v input external delay
       1    6.3843    0.0317    0.0157    1.0561 v flush_count[4] (in)
       1    3.7721    0.0285    0.0461    1.1022 v hold6307/Y (BUFx2_ASAP7_75t_R)
       1    4.5353    0.0249    0.0317    1.1339 v hold5703/Y (BUFx2_ASAP7_75t_SL)
       1    7.2418    0.0478    0.0540    1.1879 v hold6308/Y (BUFx2_ASAP7_75t_R)
       3    3.0433    0.0204    0.0442    1.2321 v input37/Y (BUFx2_ASAP7_75t_L)

``flush_count[4]`` to ``u_flush.range_end[8]_reg``, in ps, flow's view except
at placement and sign-off. Reference and capture are the clock arrivals at
the reference register (late) and at ``range_end[8]_reg`` (early). Delay
cells are those between the port and ``input37``.

========  ============  ======  ===============================  =======  =====================  =======  =====
build     stage         slack   reference register               capture  delay cells            input37  chain
========  ============  ======  ===============================  =======  =====================  =======  =====
9014cbd   placement     +166.6  ideal clock                      0        none                   42.5     189.6
9014cbd   tree          -19.3   conflict[48], 468.8              413.5    HB2xp67_R 140.6        67.4     171.7
9014cbd   global route  +85.6   conflict[48], 497.9              430.8    BUFx2_SL 39.8          51.2     174.2
9014cbd   sign-off      +86.3   inv_steer.line_q[18], 452.2      383.5    BUFx2_SL 38.7          51.2     171.1
5e025ab   placement     +166.6  ideal clock                      0        none                   43.2     190.6
5e025ab   tree          -24.3   intake.bank_valid_q[18], 453.1   412.0    HB2xp67_R 139.7        66.9     192.3
5e025ab   global route  +21.6   intake.bank_valid_q[18], 471.1   432.1    3 x BUFx2 125.0        43.8     195.4
5e025ab   routed        -0.6    intake.bank_valid_q[18], 433.6   375.1    3 x BUFx2 131.7        44.2     191.4
5e025ab   ECO           +0.7    apb_regs.counter[64], 432.6      375.4    3 x BUFx2 131.8        44.2     191.4
5e025ab   sign-off      +2.9    conflict[84], 430.4              375.4    3 x BUFx2 131.8        44.2     191.4
========  ============  ======  ===============================  =======  =====================  =======  =====

The wire from the port on the south edge to ``input37``, which sits beside
its loads 75 um into the die, is about 110 um routed in both builds, in two
pieces in 9014cbd (55.6 and 54.8 um) and in four in 5e025ab (38.6, 19.1,
18.9 and 34.5 um, 5.9 fF on the port's own piece). The three BUFx2 of
5e025ab are RVT, SLVT and RVT. The carry chain differs in ``_17488_``
(MAJx2), SLVT in 9014cbd since its tree stage and RVT at every stage of
5e025ab, 29.0 against 49.4 ps.

The tree stage of both builds put an HB2xp67 of 140 ps on the port net,
ahead of ``input37``, for the hold of ``u_flush.range_count[4]_reg``, a
direct load of ``input37``, and left this path at -19.3 and -24.3 ps, the
stage's worst. The global-route stage of both builds swapped it for a
BUFx2_SL. In 9014cbd the hold of ``range_count[4]`` still had +21.9 ps at
the fast corner. In 5e025ab its leaf stood 47.0 ps after the reference at
the fast corner, against 24.5 ps in 9014cbd, so hold repair put two BUFx2_R
on the same port net (the stage bars the HB cells again)::

    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0046] Found 72 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 79 hold buffers.

Sign-off finds +45.7 ps of hold on that endpoint.

Where the slack went
--------------------

The whole endpoint ``u_flush.range_end[8]_reg`` is thin in 5e025ab, not only
the path through the delay cells. ``flush_count[1]``, ``flush_count[0]`` and
``flush_index[0]`` reach it at +4.8, +4.9 and +6.8 ps, where 9014cbd had
+33.2, +29.9 and +29.6 ps. ``flush_index[0]`` has no delay cell and shows
where it happened:

========  ============  ======  ===================  =========
build     stage         slack   capture less         data path
                                reference
========  ============  ======  ===================  =========
9014cbd   tree          +24.6   -55.3                361.2
9014cbd   global route  +22.6   -67.1                351.9
9014cbd   sign-off      +29.6   -68.7                343.0
5e025ab   tree          +17.4   -41.1                382.8
5e025ab   global route  +22.2   -39.0                380.4
5e025ab   routed        +3.3    -58.6                379.2
5e025ab   ECO           +4.6    -57.2                379.2
5e025ab   sign-off      +6.8    -55.0                379.2
========  ============  ======  ===================  =========

Global route left the endpoint at +20.5 ps in 9014cbd and at +13.2 ps in
5e025ab, over all its paths. From there to sign-off 9014cbd gained 9.1 ps
and 5e025ab lost 10.3 ps. On the path above, the capture-less-reference term
moved by -1.6 ps in 9014cbd and by -16.0 ps in 5e025ab (-19.6 ps with the
tree stage's reference on the routed top), and the data path got 8.9 and
1.2 ps faster.

The global-route estimate takes one capacitance per layer. The branch net
of the flush leaves, ``clknet_3_5_0_clk_regs``, is 167 um long in both the
global and the detailed route and was estimated at 38.4 fF against 25.1 fF
extracted, while the branch of the tree stage's reference register,
``clknet_3_1_0_clk_regs`` (103 um), came out at 33.2 against 33.7 fF. The
flush paths therefore looked about 20 ps better at global route than they
are. The ECO is the first step that sees extracted wires and the reference
that sign-off picks, but it repairs only slew, load and hold, and steps down
delay cells only on failing paths, so nothing took the difference back.

Of the 26.7 ps that the endpoint lost (+29.6 to +2.9 ps), 7.3 ps were gone
at the end of global route and 19.4 ps went between global route and
sign-off. The delay cells on ``flush_count[4]`` account for 1.9 ps of it
(+4.8 to +2.9 ps). Against the old worst path (+26.3 ps) that is the
23.4 ps.

The flow change behind it is the budget views, through the placement and
the tree that followed from it. The bank offset loop put the same two
buffers ahead of the top's tree in both builds (``clk_balance_0`` and
``clk_balance_1``). The ECO did not change the path, and reading the SDC on
the extracted wires moved it by +1.6 ps. Neither the missing setup repair
on extracted wires nor the delay cells ahead of input buffers is new: the
worst paths of 9014cbd, into ``range_end[7]`` and ``range_end[6]``, sit
behind an HB1xp67 and an HB2xp67 of 145 ps ahead of ``input49`` and
``input48``.

Fix
---

After its slew and load repair and before its hold repair, the ECO repairs
setup on the extracted wires with the flow's 10 ps margin, by
threshold-voltage swap only (``flow/sendai_mob/eco.tcl``, section *Setup*).
The swapped cells keep their footprint and pins, so no net is routed again,
and the hold repair that follows sees the new cells.

We ran the new ECO script on a copy of the 5e025ab routed top up to its
routing step and timed the result in sign-off's view with sign-off's SPEF.
The unchanged script on the same copy gives the ECO's logged figures
(+1.45 ps setup, +10.12 ps hold in its own view) and sign-off's +2.9 and
+8.3 ps. The new script swaps ``_17488_``, ``hold6308`` and ``hold5820`` to
SLVT and adds the same 13 hold cells:

======================================  =========  =========  ==========
figure                                  5e025ab    new ECO    margin
                                                              25 ps
======================================  =========  =========  ==========
cells swapped                           0          3          11
worst setup, SS                         +2.9       +15.0      +48.5
``flush_count[4]`` to ``range_end[8]``  +2.9       +44.6
worst path into ``range_end[8]``        +2.9       +25.4
worst hold, FF                          +8.3       +8.3       +8.3
ECO's own view, setup / hold            +1.45 /    +17.22 /   +28.24 /
                                        +10.12     +10.12     +10.12
SLVT cells                              1,768      1,771      1,779
======================================  =========  =========  ==========

With the 10 ps margin the worst path becomes ``flush_count[7]`` into
``range_end[7]`` (+15.0 ps), behind an HB2xp67 of 162 ps ahead of
``input40``.

We also tried keeping the net from each input port to its buffer untouched
from the tree stage on, where the buffer has more than one load, so that
hold repair puts its delay behind the buffer. On the 5e025ab placed top
(46 such nets) the tree stage ended at +10.6 ps instead of -24.3 ps with 894
hold cells, and ``flush_count[4]`` to ``range_end[8]`` had +138.8 ps at
global route. The global-route stage, however, ended at +8.3 ps instead of
+13.2 ps on ``flush_count[1]`` into ``range_end[8]``, with 47 hold cells
instead of 79. Its routed result is unknown, so we do not propose it.

Not checked
-----------

* The new ECO ran only up to its routing step. The 13 hold cells, the same
  in both runs, were timed without their routes, and no ``signoff`` run was
  made on it. DRC, slew and power after the swap were not checked.
* The fast corner was checked for hold only, ``shift`` not at all, and the
  scan and reset simulations were not run.
* The stages of 9014cbd after global route were not rebuilt, so its
  routed-top figures come from its sign-off layout only.
* The port-net trial was not routed, because detailed routing ran out of
  memory on this machine beside other builds.

Flat timing across both levels
==============================

``make flat-timing`` links the top's routed netlist with each of the eight
banks as the bank's routed netlist, reads the top's SPEF and the bank's SPEF
once for each instance path, and times both modes at the slow and the fast
corner in sessions of their own (``scripts/flat_timing.tcl``). Its inputs are
the layouts and SPEF files of the two sign-off runs. The sign-off command
times the top against the bank's Liberty view only, so this run is the
evidence that the bank's port budgets hold in every placed copy.

First routed top
----------------

On the first routed top (759a6ee) every path into, out of and inside each
bank met setup and hold in both modes at both corners. The smallest slacks in
``func`` were these (ps):

==== ============ ============= ========== ============ =============
bank into, setup  out of, setup inside,    into, hold   inside, hold
     slow         slow          setup slow fast         fast
==== ============ ============= ========== ============ =============
0    +238.1       +160.9        +8.5       +27.9        +14.0
1    +186.2       +239.4        +6.8       +7.1         +11.4
2    +241.5       +199.2        +8.5       +11.8        +12.9
3    +206.9       +114.7        +4.9       +8.8         +9.9
4    +240.6       +207.6        +8.4       +35.9        +12.5
5    +223.8       +239.3        +6.2       +15.2        +10.8
6    +251.7       +195.5        +8.5       +23.9        +14.0
7    +200.0       +134.4        +6.3       +39.2        +11.0
==== ============ ============= ========== ============ =============

The mean clock arrival at each bank's registers lay within -34.6 to +23.3 ps
of the top's registers at the slow corner and -12.8 to +20.8 ps at the fast
one, so the tree reached the bank clock pins early by about the banks'
insertion delay, as the plan asks.

The run failed on the top's own hold misses, which the top's sign-off run
showed as well (``runs/sendai_mob_route.rst``): -2.1 ps (func, slow) and
-17.3 ps (func, fast) on port and scan paths of the retirement check and the
replay unit, and -275.5 ps in ``shift`` between the clk and pclk registers.

In ``shift`` the first version of the script found 771 register clock pins
of each bank and 437 of the top with no rising edge. The shift SDC holds
``test_mode`` at 1, which holds every ICG's SE at 1, and the ASAP7 ICG model
then offers only a falling GCLK edge, so OpenSTA leaves every gated register
untimed. The script then freed ``test_mode`` from its case analysis in
``shift``. Since 41a11cb the shift SDCs leave it free themselves, and the
script reads them as they are (run record *Shift constraints and
test_mode*).

Not covered: coupling between the top's wires over the banks and the banks'
own nets (each SPEF has grounded capacitance only), and the typical corner.
One bank SPEF serves all eight copies, since their layouts are identical.

Routed top of 4215250
---------------------

``make flat-timing`` on the sign-off layouts of the bank (051742b) and of the
third routed top (4215250) took about six minutes, two sessions at a time on
two threads each. Every path into, out of and inside each of the eight banks
meets setup and hold in both modes at both corners. The worst over the eight
banks in each category (ps):

=========== ========== ============ ============= =========== ============ =============
mode/corner  into,     out of,      inside,       into,       out of,      inside,
             setup     setup        setup         hold        hold         hold
=========== ========== ============ ============= =========== ============ =============
func slow   +172.6     +100.4       +2.6          +51.0       +132.8       +35.6
func fast   +324.0     +351.8       +404.5        +11.2       +65.5        +7.9
shift slow  +5,624.7   +5,646.9     +8,891.6      +48.6       +135.2       +35.6
shift fast  +5,772.2   +5,791.5     +9,293.5      +11.2       +67.0        +7.9
=========== ========== ============ ============= =========== ============ =============

The tightest bank figure is setup inside bank 7 at the slow corner (+2.6 ps);
the bank alone has +7.1 ps. The mean clock arrival at the banks' registers
lies -0.7 to +20.7 ps from the top's registers at the fast corner, and the
pclk registers now sit within 3 ps of the clk registers in both corners.

All four sessions fail, on the top's own hold misses only:

=========== ========== ============================================================
mode/corner  hold WNS  path
=========== ========== ============================================================
func slow   -29.5 ps   ``scan_in[49]`` to ``u_retire_check.addr_c1[35]_reg/SI``, a wire
func fast   -0.1 ps    ``u_apb_regs.counter[32]_reg`` to ``u_apb_regs.step_q[5]_reg/SI``
shift slow  -31.8 ps   ``scan_in[49]`` to ``u_retire_check.addr_c1[35]_reg/SI``
shift fast  -0.1 ps    as in func fast
=========== ========== ============================================================

The sign-off run of the same top shows the ``scan_in[49]`` miss as well
(``runs/sendai_mob_route.rst``). The -0.1 ps path passes there, so the two
extractions of that path differ by a fraction of a picosecond.

After the ECO (4df1a4c)
-----------------------

The same run on the ECO's layout: the bank figures are within 1 ps of the
table above in every category (worst setup +2.6 ps inside bank 7, worst hold
+7.9 ps inside a bank at the fast corner), and the top's own misses shrank to
these, so all four sessions still fail:

=========== ========== ============================================================
mode/corner  hold WNS  path
=========== ========== ============================================================
func slow   -0.7 ps    ``ret_data[7]`` to ``u_retire_check.data_c1[7]_reg/D``
func fast   -0.2 ps    ``u_apb_regs.counter[32]_reg`` to ``u_apb_regs.step_q[5]_reg/SI``
shift slow  -3.0 ps    ``ret_data[7]`` to ``u_retire_check.data_c1[7]_reg/D``
shift fast  -0.2 ps    as in func fast
=========== ========== ============================================================

Final layouts (7656ee1)
-----------------------

``make flat-timing`` on the sign-off layouts of the bank of ccb37dd and of
the top's ECO layout of 7656ee1 passes in both modes at both corners, with
12 to 13 minutes of sessions on two threads each. Whole design:

=========== ========== ==========
mode/corner  setup WNS hold WNS
=========== ========== ==========
func slow   +7.0 ps    +35.1 ps
func fast   +196.4 ps  +1.1 ps
shift slow  +5,206.3   +28.6 ps
shift fast  +5,552.9   +1.1 ps
=========== ========== ==========

The worst over the eight banks in each category (ps; ``est`` is a path
through the SRAM's typical-only model):

=========== ========== ============ ============= =========== ============ =============
mode/corner  into,     out of,      inside,       into,       out of,      inside,
             setup     setup        setup         hold        hold         hold
=========== ========== ============ ============= =========== ============ =============
func slow   +47.8      +81.2        +7.0          +61.5       +107.2       +36.1
func fast   +313.6     +315.4       +415.9 est    +1.9        +58.1        +6.5
shift slow  +5,643.5   +5,636.4     +8,896.0      +55.0       +113.7       +36.1
shift fast  +5,761.7   +5,755.4     +9,304.9 est  +1.9        +61.8        +6.5
=========== ========== ============ ============= =========== ============ =============

The bank keeps its reserve in every placed copy: setup inside bank 7 is
+7.0 ps at the slow corner (+8.5 ps alone) and hold inside bank 7 is
+6.5 ps at the fast corner (+12.2 ps alone). The tightest boundary figure is
hold into bank 3 at the fast corner, +1.9 ps, and the tightest setup into a
bank is +47.8 ps into bank 7. At the slow corner the top's ``clk`` registers
have a mean arrival of 456.5 ps and the banks' registers sit -8.7 to
+36.3 ps from them (267.1 ps and -2.3 to +36.1 ps at the fast corner).

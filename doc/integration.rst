SENDAI-MOB integration notes
============================

SENDAI-MOB is the speculative-load ordering checker of one core. The chip
places one ``sendai_mob`` per core. It is a hard macro that contains eight
copies of the hardened bank ``mob_bank``, the spine logic between them and its
own power grid up to M9. These notes give what the chip team needs to place,
clock, reset, test and supply it. Ports and their behaviour are specified in
*SENDAI-MOB interface*, and the bank port budgets in *SENDAI-MOB bank port
budgets*.

Unless a figure names another run, layout figures are those of the routed top
after the ECO of release 1.1 (5e025ab, ``make top-eco``, then ``signoff run
signoff/sendai_mob.toml`` on the ECO layout) with the bank of 80ce474
(``signoff run signoff/mob_bank.toml``), and flat figures come from
``make flat-timing`` at 5e025ab on the same two layouts. Both levels are
signed off on these layouts. Slack and power figures rest on the
SRAM's typical-only timing and power model, so they are estimates.

Placement in the chip
---------------------

The outline is a 394 x 197 um rectangle (77,618 um²), frozen at RTL freeze
from 54% bank utilization (specification, *Targets*). The core is inset by
1.08 um on every side. The macro is placed in R0. A mirrored placement would
move the west and east, or the south and north, interfaces to other edges than
the specification states.

====== ========================================== ===== ========= ====================
edge   groups                                     pins  layers    position
====== ========================================== ===== ========= ====================
west   ``ld_``, ``l1d_``                          296   M4, M6    spine, and just
                                                                  below it
south  ``ret_``, ``flush_``, ``clk``, ``rst_n``   187   M5, M7    middle
east   ``l2_``                                    44    M4, M6    spine
north  ``apb_``, ``pclk``, ``presetn``,           200   M5, M7    middle, and over
       ``scan_``, ``test_mode``                                   each bank column
====== ========================================== ===== ========= ====================

A pin beside a bank row or over a bank column is on M6 or M7, every other
pin on M4 or M5. ``clk`` and ``rst_n`` stand at the foot of the middle
channel (x = 197 um), and ``pclk`` and ``presetn`` at its head. The pins are
placed by the floorplan's pin scripts (``flow/sendai_mob/pins.tcl`` and
``flow/mob_bank/pins.tcl``). The pin order as built is in the generated
tables ``doc/pins_sendai_mob.csv`` and ``doc/pins_mob_bank.csv`` (four-way
derivative: ``doc/pins_sendai_mob_w4.csv`` and ``doc/pins_mob_bank_w4.csv``),
with each port's edge, layer and position, and for the bank its edge in the
south (R0) and north (MX) rows. ``make pin-order`` writes them from the final databases
and fails if an interface leaves its stated edge or a bank pin does not face
the spine.

Inside the macro the banks stand in two rows of four, the south row in R0 and
the north row in MX, with 10 um channels between them and a 52 um spine
between the rows (y = 72.5 to 124.5 um).

Process monitor keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

The core's ring-oscillator process monitor goes into a keep-out of
30 x 24 um centred at 35% of the width and 55% of the height, with a 4 um
cell-free halo and no routing on M1 to M4 (specification, *Targets*).

============ ======================= ========================
area         x (um)                  y (um)
============ ======================= ========================
keep-out     122.9 to 152.9          96.35 to 120.35
halo         118.9 to 156.9          92.35 to 124.35
============ ======================= ========================

The keep-out lies in the spine above bank column 1, and the north row starts
0.15 um above the halo. The chip team may place the monitor anywhere inside
the keep-out and route it on M1 to M4 there. Nothing of ours is placed in the
keep-out or the halo, and no wire of ours is on M1 to M4 over the keep-out.
Note the following before placing the monitor.

* The halo is a placement blockage only. The top routes on M2 to M4 through
  the halo, so the monitor's connections cannot enter the keep-out there on
  M1 to M4 without a change to our routing.
* Signal wires of the spine cross the keep-out on M5, M6 and M7, and our
  supply pairs cross it on M5 to M9. The monitor can take its supply from the
  M5 pairs over it with its own vias.

No tracks are reserved for the monitor's signals. This is open until the chip
team gives the monitor's pins.

Routing layers
~~~~~~~~~~~~~~

======== ======================================= ============================
layer    use inside the macro                    free for the chip
======== ======================================= ============================
M1       rails and cell pins                     inside the keep-out only
M2       rails, bank and spine signals           inside the keep-out only
M3, M4   bank and spine signals                  inside the keep-out only
M5       bank signals and supply pins, spine     no
         signals and supply pairs
M6, M7   spine signals, also over the banks,     no
         and supply pairs
M8, M9   supply pairs, 2.0 um every 25 um        no
======== ======================================= ============================

The specification keeps M8 and M9 for power. The gaps between our M8 and M9
pairs carry none of our wires, but the chip routes no signals there.

Clocks
------

============ ========= ============================================================
port         period    use
============ ========= ============================================================
``clk``      1.111 ns  core clock, 900 MHz at SS, 0.63 V, 100 C
``pclk``     10 ns     APB clock, asynchronous to ``clk`` in ``func``
both         10 ns     the 100 MHz scan clock in ``shift``
============ ========= ============================================================

Both clock ports are timed with a ``BUFx4_ASAP7_75t_R`` driver, as every other
input.

Hold at the ports
~~~~~~~~~~~~~~~~~

The chip may change any input of ``clk`` or ``pclk`` as early as the mean
clock arrival at our registers, and it must capture our outputs with a
register whose hold time, counted from that same mean, is at most 0. These
are minimum input and output delays of 0 against the mean. The
specification's limits give 0 as the least input and output delay of the
functional port groups (``ld_``, ``l1d_``, ``ret_``, ``flush_``, ``l2_`` and
``apb_``) in ``func``, and sign-off holds the SDC's minimum delays to at most
that, so no larger promise from the chip can be counted on. Our own sign-off
configuration gives the scan and test ports and every port in ``shift`` the
same 0. The 8 ps hold uncertainty of the specification covers the skew
between the chip's registers and ours.

With no margin from outside, every port path carries its own hold delay. The
capturing register is late-derated by 5% over its whole latency and the
reference is early-derated by 5%, and no clock path is shared between the
two, so a port path needs about 10% of the latency in data delay on top of
the library hold time and the uncertainty. These are the input-port hold cells
of the tree stage (``doc/plan.rst``, *Clock plan*).

Insertion delay
~~~~~~~~~~~~~~~

The banks are clocked by a trunk of their own, which reaches every bank clock
pin at the same time and stands the banks' registers ahead of the top's (plan,
*Clock plan*). The mean clock arrival at the registers from the ``clk`` port
is as follows (ps), on the sign-off extraction of each corner
(``make bank-clock-spread`` in the release build of 5f4667d; the working
build of 73db9ba, bank of 427fecc, gave the same figures).

====================================== ============= ============= =============
clock pins                             SS            TT            FF
====================================== ============= ============= =============
top registers on ``clk``               403.7         303.7         247.1
top registers on ``pclk``              402.3         298.3         236.9
bank clock pins                        175.4 to      134.3 to      109.5 to
                                       183.0         138.4         115.3
bank registers, by bank                359.1 to      268.0 to      215.1 to
                                       366.7         272.2         220.9
banks' mean before the top's           40.0          33.6          29.4
bank registers from the bank's own     183.7         133.8         105.6
clock pin, bank alone (Liberty view)
====================================== ============= ============= =============

A bank's register arrival is taken as its clock pin's arrival plus the mean
of the shortest and longest clock tree path of the bank's view, rise and
fall, as the flow counts it. The view sessions of ``make bank-views``
measure the bank's own mean directly, without a driving cell at the clock
pin, at 175.6 ps (SS) and 105.3 ps (FF); they do not measure the typical
corner. The pclk registers sit within 11 ps of the clk registers at every
corner. The bank clock pins lie within 7.6 ps of each other at SS, 4.1 ps at
TT and 5.8 ps at FF.

In the four-way derivative (release build of 5f4667d, bank of bf2d59e) the
same run gives the following (ps). The tree stage put the banks 26.5 ps (FF)
and 55.4 ps (SS) ahead of the top's mean, and on the extraction they stand
about 15 ps further ahead. The tree stage estimates every clock wire with
M5's capacitance, while the trunk's wire runs mostly on M6 and extracts about
a third lighter, so the extracted trunk is 37.4 ps (SS) and 26.2 ps (FF)
faster than the offset step assumed. The top's own tree gains less (run
record of the derivative, *Bank offset on extracted wires*). Every budget
group still keeps its share in flat timing (``doc/budgets.rst``).

====================================== ============= ============= =============
clock pins                             SS            TT            FF
====================================== ============= ============= =============
top registers on ``clk``               457.4         341.2         275.5
top registers on ``pclk``              456.6         339.0         269.1
bank clock pins                        182.2 to      138.2 to      114.1 to
                                       187.3         142.3         117.7
bank registers, by bank                384.5 to      285.9 to      231.4 to
                                       389.5         290.0         234.9
banks' mean before the top's           70.4          53.3          42.3
bank registers from the bank's own     202.2         147.7         117.3
clock pin, bank alone (Liberty view)
====================================== ============= ============= =============

The bank clock pins lie within 5.0 ps of each other at SS, 4.1 ps at TT and
3.6 ps at FF.

The bank's Liberty views give these clock tree paths, generated by
``scripts/liberty_arcs.py`` from ``make bank-views`` on the bank of 80ce474
(ps).

======= ============= ======== ======== ======== ========
corner  condition     min rise min fall max rise max fall
======= ============= ======== ======== ======== ========
slow    0.63 V, 100 C 157.0    172.6    195.5    209.7
fast    0.77 V, 0 C   93.9     95.3     115.2    118.0
typical 0.70 V, 25 C  116.7    123.1    144.4    151.0
======= ============= ======== ======== ======== ========

What the parent tree must meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's port budgets (specification, *Targets*) count from the mean clock
  arrival at the top's registers, which face our ports. The parent tree must
  therefore treat ``clk`` as a sink with the top's insertion delay in the
  table above, and clock its own registers that face our ports at that
  mean. The banks inside stand ahead of it by design.
* ``pclk`` is asynchronous to ``clk`` in functional use. Its crossings are
  bounded inside the macro to one ``clk`` period, and the parent needs no
  relation between the two.
* In ``shift`` both ports carry one scan clock, and paths between the clk and
  pclk registers are timed as synchronous. The macro balances its own trees
  (13 ``BUFx4_ASAP7_75t_L`` at the ``pclk`` port in the 1.1 top), and the
  pclk registers sit within 10 ps of the clk registers at both corners in
  the flat run of 5e025ab. The top's sign-off times the shift paths between
  them and passes. The parent must bring the scan clock to both ports at the same
  time. We have not yet measured how much skew between the two ports the
  shift hold paths tolerate.

Resets
------

Each domain has an active-low reset with asynchronous assertion and
synchronized release. Either reset may be asserted alone. The minimum lengths
are those of *SENDAI-MOB interface*, section *Resets*.

=========== ======= ============ ===============================================
port        clock   minimum low  while the reset is low
=========== ======= ============ ===============================================
``rst_n``   clk     40 ns        ``ld_ready``, ``l2_ready``, ``ret_ready``
                                 and every valid output are low from the
                                 assertion, no transfer is taken, nothing owed
                                 is answered, and an APB access completes with
                                 PSLVERR, except one begun just after
                                 ``presetn`` rises (interface, *Resets*)
``presetn`` pclk    60 ns        ``apb_pready`` is low and the access in flight
                                 is abandoned, while the core ports carry on
=========== ======= ============ ===============================================

* After ``rst_n`` rises the three ready outputs rise together within eight
  ``clk`` cycles (six by design), and a transfer in their first high cycle is
  taken normally.
* ``apb_psel`` may first be high at the ``pclk`` rising edge after the first
  one at which ``presetn`` is high.
* The flush port has no ready. The core must not present a flush while
  ``ld_ready`` is low.
* Each bank gets the top's core-domain reset as a synchronous, active-high
  ``reset``, registered at its pin like every other input, and leaves reset
  one cycle after the top.
* ``rst_n`` is bounded to the synchronizer flops by one ``clk`` period and
  ``presetn`` by one ``pclk`` period. Neither has a hold check.
* In ``shift`` both resets are held released and ``test_mode`` bypasses the
  synchronizers.

Scan
----

Full scan covers every flop except the reset synchronizers and the first flops
of the data synchronizers. Chains stay within one clock domain.

============================== ================================ ======= ==================
chains                         ``scan_in`` and ``scan_out`` bit clock   flops
============================== ================================ ======= ==================
bank b, chain c (c = 0 to 5)   6b + c                           clk     221 a chain
top, 5 chains                  48 to 52                         clk     see below
top, 1 chain                   53                               pclk    see below
============================== ================================ ======= ==================

============= =====================================================================
port          use
============= =====================================================================
``scan_en``   scan shift enable, 1 in ``shift``, 0 in functional use
``test_mode`` enables every clock gate and bypasses the reset synchronizers, 1 in
              ``shift``, 0 in functional use
============= =====================================================================

In ``shift`` both clock ports carry the 100 MHz scan clock, ``scan_en`` and
``test_mode`` are 1, and both resets are held released. The tester drives and
samples every port at 40% of the scan period (4 ns each way). The ``shift``
SDCs of both levels, and those of the hand-off, hold ``scan_en`` and the
resets but leave ``test_mode`` free, so that both of its values are timed.
With ``test_mode`` held at 1, OpenSTA passes no rising edge through the clock
gates, and every gated register and SRAM goes untimed. A chip-level shift
analysis should leave it free as well. In functional use
the scan ports of the clk chains carry the south-edge budget of 555 ps, and
those of chain 53 the APB budget of 4 ns. Every chain of both
levels shifts in the scan shift simulation on the placed netlists
(``make scan-shift-bank scan-shift-top``, in CI). The chains of banks b and
b + 4 stand on the north edge over their column, and the top's own chains
beside the middle channel.

Power
-----

The macro brings its own grid up to M9, and the chip connects its supply at
the bump sites on M9.

========== ============================== =============== ==============
layer      shape                          pitch           where
========== ============================== =============== ==============
M1, M2     0.018 um rails                 0.54 um         rows
M5         pairs of 0.12 um, 0.072 um     10.8 um         spine and
           apart                                          channels
M5 (bank)  pairs of 0.216 um, 0.072 um    2.7 um          every bank, its
           apart                                          supply pins
M6         pairs of 0.288 um, 0.096 um    5.4 um          whole die
           apart
M7         pairs of 0.544 um, 0.5 um      5.4 um          whole core
           apart
M8, M9     pairs of 2.0 um, 3.6 um apart  25 um           whole die
========== ============================== =============== ==============

The bump sites are where a column of M9 pairs meets a row of M8 pairs, with
VDD and VSS alternating as on a checkerboard. There are 128 sites, 64 of each
net, on a 25 um grid from (14.88, 12.08) um for VDD and (9.28, 37.08) um for
VSS. They stand in ``signoff/sendai_mob.bumps.toml``, written from the
routed grid by ``flow/sendai_mob/bumps.tcl``. The IR figures below hold only
if the chip supplies the macro at these sites.

The static IR limit is 2.5% per rail, assuming 3 mW per SRAM at full activity
(specification, *Targets*). The drops of the two levels add, so we share it
out as 0.5% in the bank and 2.0% at the top, 3.5 mV and 14 mV at 0.70 V.

============== ======= ================== ============================
level          share   drop               run
============== ======= ================== ============================
``mob_bank``   0.5%    0.27% (1.89 mV)    80ce474, sign-off run
``sendai_mob`` 2.0%    1.41% (9.87 mV)    5e025ab, sign-off run
both           2.5%    1.68%
============== ======= ================== ============================

At the workload of the testbench, at the typical corner, the macro draws
142.5 mW, of which 133.7 mW is in the eight banks (5e025ab). A bank alone
draws 16.72 mW, of which 9.92 mW is in its three SRAMs (80ce474). Both
figures are estimates, since the SRAM power is the 3 mW basis added to its
typical-only Liberty.

Views
-----

``make handoff`` writes every view from the final databases into
``build/handoff/``, with a manifest of sizes and SHA-256 sums, and reads each
back once in the tool that a user would load it into. At 7656ee1 and at
9014cbd all 15 read-backs pass: a timing session for each level, mode and corner, the GDS of
both levels and the bank's LEF.

========= ================================== =======================================
view      level                              source
========= ================================== =======================================
GDS       top with the bank's GDS merged,    ``make top-eco``, ``make bank-final``
          and bank
LEF       bank abstract                      ``make bank-views``
Liberty   bank, slow, fast and typical       ``make bank-views``, one corner a
                                             session, from the routed bank and its
                                             SPEF, without the driving cell
netlist   both levels                        written from the final databases
SPEF      both levels                        extracted from the final databases
SDC       both levels, ``func`` and          ``constraints/`` read on the routed
          ``shift``                          netlist and written resolved
========= ================================== =======================================

The committed SDCs measure each port budget from the registers' mean clock
arrival with a Tcl procedure of the sign-off installation. The handed-off
SDCs are written after reading them on the routed netlist with its SPEF at
the slow corner, so each budget names its reference register pin and the
files need no such procedure. The kit has one set of extraction rules, so
each level has one SPEF for every timing corner, without coupling. No port
arc of the bank's views passes through the SRAM, because every port meets a
register. Paths inside the bank through the SRAM, and every power figure, are
estimates.

The bank's port arcs are against its clock pin, which the top's tree reaches
early by the insertion delay. A negative setup constraint therefore allows the
data to arrive after the edge at the pin. The tables below are generated by
``scripts/liberty_arcs.py`` from the same views as the clock tree paths above,
over every bit and both edges of each group (ps).

======= ====================== ========= ========= ======== ========
corner  group                  setup min setup max hold min hold max
======= ====================== ========= ========= ======== ========
slow    records                -98.0     -62.1     88.4     131.2
slow    invalidation and marks -94.7     -66.1     95.7     127.4
slow    flush and free         -101.8    -71.9     100.3    133.8
slow    reset                  -17.8     -12.8     112.3    120.6
slow    test controls          86.0      128.0     41.4     97.7
slow    scan chains            -99.9     -74.8     102.1    135.8
fast    records                -67.9     -49.6     63.4     88.1
fast    invalidation and marks -65.4     -52.5     66.7     85.2
fast    flush and free         -68.5     -52.9     66.6     88.3
fast    reset                  -11.9     -10.5     72.3     81.3
fast    test controls          46.1      125.0     33.5     55.0
fast    scan chains            -65.1     -53.1     68.1     86.2
typical records                -80.3     -54.6     72.3     102.8
typical invalidation and marks -77.6     -57.8     77.6     99.6
typical flush and free         -82.2     -61.8     78.9     103.8
typical reset                  -14.4     -13.1     86.7     94.0
typical test controls          63.9      124.6     36.3     71.1
typical scan chains            -78.8     -61.3     81.2     104.4
======= ====================== ========= ========= ======== ========

Clock to output at the 4 fF load of the budgets:

======= ====================== ===== =====
corner  group                  min   max
======= ====================== ===== =====
slow    replies                298.3 309.6
slow    invalidation and marks 287.3 383.8
slow    scan chains            268.9 319.7
fast    replies                169.0 172.9
fast    invalidation and marks 162.0 208.4
fast    scan chains            154.2 182.5
typical replies                216.1 222.2
typical invalidation and marks 208.2 270.0
typical scan chains            196.0 231.1
======= ====================== ===== =====

The test controls are ``test_mode`` and ``scan_en``. They reach every clock
gate and every scan flop of the bank through buffer trees, so their setup
constraints are positive.

Functional ECO 1
----------------

The design of functional ECO 1 (level ``sendai_mob_eco1``) is the released
three-way top with the register CNT_FULL at 0x030 added on its routed
database. For chip integration it changes the following, and nothing else.

* Ports, pins, pin order, outline, the bank and its views are those of the
  released top, and the frozen table of its sign-off run holds them so.
* 0x030 reads CNT_FULL instead of completing with PSLVERR. Software that
  probes for it can tell the two designs apart this way.
* The five ``clk`` chains of the top each grow by eight flops, to 273 and
  274 flops (chains 48 and 50 to 273, chains 49, 51 and 52 to 274), and keep
  their polarity end to end. The ECO writes its chain file
  (``build/sendai_mob_eco1/scan_chains_eco1.tsv``), and a test program must
  be made from that file, not from the released one. Chain 53 is unchanged.
* The hand-off views of the ECO's top come from ``make eco1-handoff`` into
  ``build/handoff_eco1/``, with the released bank's views beside them.
* Timing, power and drop at the ports stay within the released figures
  (``runs/sendai_mob_eco1.rst``).

What is open
------------

Both levels are signed off on the layouts of these notes: ``signoff run``
gives ``SIGNOFF PASS`` for the bank of 80ce474 and for the top's ECO layout
of 5e025ab, and nothing is pending at either level. The main figures of the
two runs:

============================== ====================== ========================
figure                         ``mob_bank`` (80ce474) ``sendai_mob`` (5e025ab)
============================== ====================== ========================
worst setup, ``func``          +8.6 ps (SS)           +2.9 ps (SS)
worst hold                     +10.6 ps (FF)          +8.3 ps (FF)
clock slew at TT               42.1 ps                38.6 ps
static IR drop                 0.27% (1.89 mV)        1.41% (9.87 mV)
power at TT                    16.72 mW               142.5 mW
placed cells                   20,010                 14,083
DRC markers, stock rules aside 0 in 36 of 63 windows  0 in 160 of 800 windows
============================== ====================== ========================

The following points remain for the chip team:

* The top's worst setup is +2.9 ps at the slow corner, from the input port
  ``flush_count[4]`` to ``u_flush.range_end[8]_reg``, against the 610 ps
  input budget of the south edge. The flat run gives the same +2.9 ps. It is
  the thinnest margin of the macro.
* Every bank port group keeps its budget on the top's side in all eight
  placed banks (*SENDAI-MOB bank port budgets*), so a bank that spends its
  whole share still closes in context. The top was built against budget
  views of the bank, which are a flow view and not part of the hand-off.
* The DRC deck ran on a sample of windows at each level (above), so the rest
  of each die is not checked. In the bank's run the SRAM is taken as its LEF
  pins.
* The macro has no abstract or Liberty view of its own yet. Only the bank has
  views.
* The skew that the parent may leave between ``clk`` and ``pclk`` in
  ``shift`` is not yet measured.
* No tracks are reserved for the process monitor's connections.
* The typical corner and crosstalk are not in the flat timing run. The kit
  has one set of extraction rules, so all timing corners share one RC corner,
  and each SPEF has grounded capacitance only.

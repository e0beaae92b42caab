Shift constraints and test_mode
===============================

Up to c8f0c5c both shift SDCs held ``test_mode`` at 1 by case analysis.
``test_mode`` drives the SE pin of every ``ICGx1_ASAP7_75t_R``, and with SE
held at 1 OpenSTA passes only a falling edge from CLK to GCLK. Every register
and SRAM on a gated clock then had no edge in ``shift`` in any OpenSTA session
that read those SDCs, and ``make handoff`` wrote them out as the shift SDC for
chip integration. Our own placed-design check ran ``check_setup`` in ``func``
only, and the flat-timing script freed ``test_mode`` itself, so neither
showed it.

Since 41a11cb the shift SDCs hold ``scan_en`` (and, at the top, both resets)
and leave ``test_mode`` free, so that both of its values are timed. The top
gives it the 4 ns scan budget of every other port in ``shift``. The
placed-design check runs ``check_setup`` in every mode and requires a rising
edge at every register and SRAM clock pin. ``scan_shift.py`` drives
``test_mode`` at 1 itself, as the tester does.

Placed-design check
-------------------

On the placed bank of c8f0c5c, with the check of 41a11cb::

   old shift SDC:
   FAIL shift: check_setup is not clean:
   Warning: There are 768 unconstrained endpoints.
   FAIL shift: 777 register clock pins have no rising clock edge, such as g_way[0].u_sram/u_macro/rclk

   new shift SDC:
   check_placed: clean, 3 macros, modes func shift

The 777 pins are the bank's 771 gated registers and its six SRAM clock pins.
``make check-faults`` keeps the first case as a damaged input.

Sign-off before and after
-------------------------

Both columns are on the same layouts (release clone, stages built at
c8f0c5c), from ``signoff run --only exceptions,constrained,sdc,slack``: the
old SDCs in a worktree of c8f0c5c, the new ones with ``--record`` at 0eaeb61.
The sign-off command times registers behind a clock gate whose SE is held at
1, so its old ``shift`` runs already reported no unconstrained endpoint, and
the shift hold figures did not move. What changed is the paths that start at
``test_mode`` and the exception count.

======================================= ======================= =======================
figure                                  old shift SDC           new shift SDC
======================================= ======================= =======================
``mob_bank`` timed endpoints            7,172                   7,210
``mob_bank`` exceptions                 2                       1
``mob_bank`` shift setup, SS            +3,263.2 ps (``reset``) +3,138.9 ps (``test_mode``
                                                                to a clock gate's SE)
``mob_bank`` shift hold, FF             +10.6 ps                +10.6 ps
``sendai_mob`` timed endpoints          9,804                   9,825
``sendai_mob`` exceptions               14                      13
``sendai_mob`` shift output setup, SS   +5,475.9 ps             +1,508.1 ps (``test_mode``
                                                                to ``l1d_req_valid``)
``sendai_mob`` shift setup, SS          +5,240.0 ps             +5,096.5 ps
``sendai_mob`` shift hold, FF           +10.2 ps                +10.2 ps
======================================= ======================= =======================

The four-way levels moved alike (``mob_bank_w4`` 9,054 to 9,094 endpoints,
``sendai_mob_w4`` 9,806 to 9,827, one exception fewer each), with slack
unchanged. The record check of the sign-off command compares the exception
count with ``runs/signoff.csv``, so the first ``make signoff`` at 0eaeb61
failed ``record`` at ``mob_bank`` and ``sendai_mob`` (``exceptions: 1,
recorded as 2``), and the rows were renewed in 820e231.

Flat timing
-----------

The flat-timing script of 41a11cb reads the shift SDCs as they are. Given
the old ones (one ``shift slow`` session on the same layouts), it fails on
every gated register, which shows that ``make signoff`` also holds the top's
shift SDC to the rule::

   FAIL shift slow: 771 register clock pins in g_bank[0].u_bank miss a clock edge
   ... (the same for the other seven banks)
   FAIL shift slow: 437 register clock pins in top miss a clock edge
   flat timing shift slow: FAIL (setup WNS +5240.0 ps, hold WNS +21.6 ps, 9 failures, 3.1 min)

With the new SDCs it passed in both modes at both corners. In ``shift`` the
banks' ``test`` port group is now judged against its budget (least margin
+26.9 ps hold at FF, three ways), where it was listed as unclocked before::

   flat timing shift slow: PASS (setup WNS +1508.2 ps, hold WNS +14.5 ps, 0 failures, 3.2 min)
   flat timing shift fast: PASS (setup WNS +1689.0 ps, hold WNS +10.2 ps, 0 failures, 3.0 min)

Sign-off again
--------------

The layouts of both configurations were built on one clean clone at
c8f0c5c (117 and 154 minutes side by side), and the ECO stage at 820e231
(3,684 s). No layout input changed after c8f0c5c, so every later
``make signoff`` found the stages up to date.

===================================== ======= ================================================ =======
run                                   commit  result                                           time
===================================== ======= ================================================ =======
``make signoff``                      0eaeb61 ``record`` fails at ``mob_bank`` and             2,541 s
                                              ``sendai_mob`` (exception counts); every other
                                              check and every own script passes
``--only ... --record``, five levels  0eaeb61 exception and endpoint rows renewed              about 2 min
                                                                                               a level
``make signoff WAYS=4``               820e231 ``SIGNOFF PASS`` at both levels, own scripts     4,219 s
                                              pass
``make signoff``                      e6ec361 ``SIGNOFF PASS`` at both levels, own scripts     4,352 s
                                              pass; ECO level ``SIGNOFF OPEN`` on
                                              ``nets_rerouted`` alone, ``eco1-checks`` pass
===================================== ======= ================================================ =======

::

   SIGNOFF PASS mob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sendai_mob: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS mob_bank_w4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sendai_mob_w4: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF OPEN sendai_mob_eco1 (not signed off): 31 passed; open: goals; not applicable: antenna, faults

Setup, hold, clock slew, IR drop, power and cell counts equal those of
releases 1.3 and 1.2 at every level. The hand-off views were written again
at e6ec361 for both configurations and the ECO top (15 views read back at
each, every damaged view fails), and their shift SDCs carry ``scan_en`` and
the resets by case analysis and ``test_mode`` with its scan budget.

One flat-timing figure differs from release 1.2. At four ways the least
top-side hold margin is now ``scan_out`` +30.6 ps in both modes, where the
1.2 build gave +23.8 ps in ``shift`` on layouts with the same sign-off
figures. The cause was not traced.

Not run: ``signoff run --release`` at any level, and no tag was made.

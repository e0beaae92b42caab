sendai_mob_eco1: functional ECO 1 (CNT_FULL) on the released top
=================================================================

ECO 1 adds the read-only counter CNT_FULL at 0x030 to the released three-way
top as a change on its routed database (``make top-eco``). The RTL change is
``eco/rtl.patch``, and ``make eco1`` makes the change as one stage
(``doc/plan.rst``, *Functional ECO 1*). Runs 1 to 5 used 10 threads on the
working build, whose released top is the one of release 1.2. Runs 6 and 7
are builds of the release clone (``runs/sendai_mob_release_1_3.rst``), whose
released top was built from an empty folder.

Patch size
----------

The patched RTL's synthesis with the released script adds 40 flops. The
pin-by-pin comparison with the released netlist (``eco_diff.tcl``) proves
every other flop, clock gate and bank pin equal with the flops cut, and
leaves 78 pins unproved::

   ECO CONES changed pins 78
   ECO CONES new flops 40
   ECO CONES new logic cells 980
   ECO CONES released cone cells 786, of which read only by changed pins 722

The first plan also changed the counters' clock gate enable (79 pins, 895
cone cells). Review row E6 showed that a full-set step always comes with a
refusal step, so the enable keeps the released eight steps. The patch then
grew to 980 cells, because ABC mapped the changed netlist differently, and
the clock gate stays as released.

Runs
----

=== ================================================ ===================================================
run what changed                                     what it found
=== ================================================ ===================================================
1   first patch: new cells at the mean of their      route stopped in iteration 2 with DRT-1231 on
    neighbours, new flops on the nearest leaf and    ``u_replay.read_data_q[18]_reg/D``, a net that the
    after the nearest chain flop                     patch did not touch (the same pin had stopped a
                                                     second ECO round in release 1.2)
2   pins without an access point looked for before   no such pin found; the route began with 16,609
    routing; on DRT-1231 the pin's net loses its     violations and was stopped after the review
    wire and the route starts again, twice at most   (row E1): the new logic sat in the channel below
                                                     the keep-out
3   new flops on their counterparts, starts outside  the bank rows' soft blockages were taken as hard,
    the keep-out                                     which pushed 539 cells to the die's bottom edge;
                                                     incremental global routing ran 15 minutes in maze
                                                     routing and was stopped
4   soft blockages left open                         route 11,628 violations to 0 in 20 minutes; the
                                                     released ECO round then gave setup +23.08 ps and
                                                     hold +10.21 ps on its wires, and its router
                                                     stopped with DRT-0106 (``Component pin
                                                     wire6395/B not found``)
5   access points of removed cells cleared first     same DRT-0106, and once a crash of the timer in
                                                     the round's setup repair (a second run of the
                                                     round passed that point)
6   removed cells only cut loose in the patch and    patch and round routed to 0 violations; sign-off
    deleted after the repair round                   passed every layout check (slack, clocks, frozen,
    (``eco_remove.tcl``)                             equiv, DRC, LVS, IR) and missed the goal
                                                     ``nets_rerouted`` (9,670); ``make eco1-check-final``
                                                     failed on chains 51 and 52, which took 5 and 33
                                                     new flops and inverted end to end (lengths 265 to
                                                     299 against the flow's rule of one flop)
7   each clk chain takes eight new flops             see *Final build*
=== ================================================ ===================================================

DRT-0106 names a pin of a cell that does not have it. The patch database is
consistent (every net's pins belong to their cells, no wire names a pin of
another net). The repair round's new buffers took the numbers that the
removed cells had left, and its router then saw a buffer with a NAND pin.
With the cells removed after the round, no new cell takes a freed number
before the last route.

Final build
-----------

Run 7 is the release build's ECO stage (``make eco1`` at 68164cc, 10
threads, 1,493 s). Each clk chain took eight new flops, and every route
ended with no violation::

   [INFO FLW-1111] 690 cells of the released cones cut loose for removal.
   [INFO FLW-1112] 1020 new cells legalized, at most 17.9 um from their start (eco1_19022).
   [INFO FLW-1125] New flops per clk chain: 48 8 49 8 50 8 51 8 52 8.
   [INFO FLW-0981] 1 column buffers resized took the bank clock pins from 11.9 to 7.0 ps apart: ...
   [INFO FLW-0978] 11 cells added or resized by the slew and load repair.
   [INFO FLW-0972] 18 cells added by hold repair.
   [INFO FLW-1132] 690 cut cells removed.

The patch's route began with 11,890 violations and the round's with 483.
``signoff run signoff/sendai_mob_eco1.toml --record`` (b38e269) passed 30
checks and left the goal ``nets_rerouted`` open::

   PASS  frozen       7 of 7 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 31 s
   PASS  slack        33 of 33 items passed, 27 s
   PASS  drc          3 of 3 items passed, 823 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 9677 (at most 1800)
   SIGNOFF OPEN sendai_mob_eco1 (not signed off): 30 passed; open: goals; not applicable: antenna, faults, record

``frozen`` found 690 removed cells and 41 clock-tree changes, every one of
them listed, and no other change to ports, pins, pin order, outline,
placement or clock tree. ``equiv`` proved the routed netlist against the
patched RTL's synthesis. The ECO bench passed its 16 runs, coverage 538 of
538 lines and 143 of 143 branches, and 30 of 30 mutants (20 of 20 in control
logic). ``make eco1-checks`` passed: scan shift through all 54 chains of the
ECO's netlist, the reset simulation of the patched RTL, flat timing with the
released bank in both modes at both corners (inside every bank +15.5 ps
setup and +11.3 ps hold), the bank clock pins within 7.4, 4.8 and 5.6 ps at
SS, TT and FF, the floorplan check with chains of 273 and 274 flops, each
even end to end, and the target check (SLVT 2.5% of all levels, drop 1.41%
at the top and 1.68% with the bank).

Before and after
----------------

Sign-off figures, the released top of the same build against the ECO's
(SS for setup, FF for hold, TT for slew and power):

============================== ==================== ====================
figure                         released top         ECO 1
============================== ==================== ====================
cells added / removed          --                   1,049 / 690
cells resized / moved          --                   1 / 0
nets rerouted                  --                   9,677
placed cells                   14,083               14,442
worst setup                    +25.0 ps             +23.4 ps
worst hold                     +10.2 ps             +7.0 ps
clock slew at TT               39.5 ps              43.0 ps
bank clock pins apart, SS      7.6 ps               7.4 ps
replies group, top's setup     +64.5 ps             +25.2 ps
power at the workload, TT      142.5 mW             142.6 mW
IR drop                        1.41%                1.41%
clk chain lengths              265, 266             273, 274
============================== ==================== ====================

The hold margin fell by 3.2 ps and the replies group's setup on the top's
side by 39.3 ps. The cause was not traced. The new full-set logic reads the
banks' accept nets, which is the likely one.

What is open or was not checked
-------------------------------

* ``nets_rerouted`` is 9,670 against the goal of 1,800, and stands in
  ``signoff/pending``. The plan counted the new, reconnected, scan and clock
  nets (about 1,550). Each of the ECO's two detailed routes also rips up and
  reroutes the existing nets around the new cells and its other repairs, and
  the sign-off command counts every net whose wiring changed. A route of the
  changed nets alone, spliced into the released wiring, was not tried. The
  level is therefore ``SIGNOFF OPEN``, not signed off.
* The cone copy duplicates the 64 cells of the released cones that
  unchanged pins read too (reset and address decode).
* The patch and the round's route each start with about 11,900 and 230
  violations. The released wiring around the counters is dense, and the
  new read multiplexer adds about 1,000 cells beside it.
* The wrap of CNT_FULL at 2^32 is not simulated (about 1.4 x 10^9 cycles);
  the ECO bench prints a note and makes no claim.
* One crash of the timer (``sta::Search::mutateTag``) was seen once in the
  repair round of run 5 and not again. Its cause was not traced.

Release 1.3
===========

Release 1.3 adds functional ECO 1 (CNT_FULL) to the released three-way
design. Every run below is on one clone of the repository, made at 87d31b1
with an empty build folder and the locked limits beside it, at 8 threads
for the bank and 10 for the top, beside other work on the machine. The
clone was brought forward as the ECO was fixed. The released stages are
keyed by their inputs' content, and no released stage input changed after
87d31b1, so no released stage was built twice.

Released levels
---------------

``make bank-views top-eco`` built the bank and the released top from
synthesis to the top's ECO layout in 62 minutes. ``make signoff`` at
eafcaed then gave ``SIGNOFF PASS`` for both levels, with ``record`` in
each, and every own script passed::

   SIGNOFF PASS mob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sendai_mob: 31 passed; not applicable: frozen, antenna, faults
   SCAN SHIFT sendai_mob PASS (54 chains)
   FLAT TIMING func slow PASS
   BANK CLOCK SPREAD SS PASS
   TOP FLOORPLAN CHECK PASS
   TARGET CHECK PASS

That part took 1,569 s. Its ECO part had started with the Makefile of
eafcaed, whose ECO stage still removed cells before the repair round
(DRT-0106, ECO run record), and was stopped by hand. The bench changed
after eafcaed (reset release, hot sets), so ``signoff run --release`` at
1dccfaf judged the released levels with the bench of this release:
``SIGNOFF PASS`` for ``mob_bank`` in 362 s and for ``sendai_mob`` in 971 s,
with 30 of 30 mutants (20 of 20 in control logic) and full line and branch
coverage at both. The four-way derivative's layouts were not built again.
Its function checks (``signoff run --only function`` at 1dccfaf, on the
working build of the 1.2 layouts) passed at both levels, with 30 of 30 and
20 of 20 mutants at the top, where 1.2 had 19 of 20.

ECO
---

The ECO's first build (``make signoff-eco1`` at 4072541) passed every
layout check and failed the floorplan check on two chains that had taken an
odd number of new flops, and its bench ran the patched RTL without the
bench patch. The stage was built again at 68164cc (1,493 s), and at
b38e269 ``make eco1-frozen`` and ``signoff run
signoff/sendai_mob_eco1.toml --record`` gave ``SIGNOFF OPEN`` in 829 s, with
only the goal ``nets_rerouted`` open (ECO run record). ``make eco1-checks``
passed in 302 s, ``make eco1-handoff`` read back 15 views in 62 s, and
``make eco1-handoff-fault`` failed every damaged view in 21 s. The hand-off
run rewrote the header of ``doc/pins_*.csv`` with the ECO's database name;
the pin rows were unchanged, and the clone's copies were restored.

``signoff run signoff/sendai_mob_eco1.toml --release`` (b38e269, 1,034 s)
gave ``SIGNOFF FAIL``: 31 checks passed, ``record`` included, and the open
goal failed, since a release run admits nothing open::

   FAIL  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 9677 (at most 1800)
   SIGNOFF FAIL sendai_mob_eco1 (not signed off): 31 passed; failed: goals; not applicable: antenna, faults

The released levels are signed off in this release, and the ECO level is
not. Tag ``v1.3`` marks the commit that records these runs.

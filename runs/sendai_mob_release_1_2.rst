Release 1.2: the four-way derivative beside the released design
===============================================================

Release 1.2 adds the four-way configuration (``WAYS`` = 4, 32 SRAMs, levels
``mob_bank_w4`` and ``sendai_mob_w4``) as a derivative beside the three-way
design of release 1.1, with the bank clock trunk balanced on extracted wires
(``sendai_mob_bank_trunk.rst``), setup repaired on extracted wires in the ECO
(``sendai_mob_setup_trace.rst``) and the ECO's clock slew and slew repair
steps changed as below. The derivative's builds up to the release are in
``sendai_mob_w4.rst``.

Clean build
-----------

Both configurations were built from one clean clone with an empty build
folder and the locked limits beside it. The clone was made at e14893d;
before any of the top's stages ran it was brought to 351723f (the ECO's
cell list, below), and before the sign-off runs to 5f4667d, which changes
only ``signoff/pending`` and ``runs/signoff.csv``. Every stage is keyed by
the content of its inputs, and no bank input changed between e14893d and
5f4667d, so every result is that of 5f4667d (tag ``v1.2``). The two
``make signoff`` runs ran side by side, next to the working builds' ECO and
sign-off runs.

======================================================== ================================== ==========
run                                                      result                             time
======================================================== ================================== ==========
``make signoff``                                         ``SIGNOFF PASS`` for ``mob_bank``  7,074 s
                                                         and ``sendai_mob``; scan shift,
                                                         reset, flat timing, bank clock
                                                         spread, floorplan and target
                                                         checks pass
``make handoff``                                         15 views read back                 67 s
``make handoff-fault``                                   every damaged view fails           22 s
``signoff run signoff/mob_bank.toml --release``          ``SIGNOFF PASS``                   491 s
``signoff run signoff/sendai_mob.toml --release``        ``SIGNOFF PASS``                   1,426 s
``make signoff WAYS=4``                                  ``SIGNOFF PASS`` for               8,952 s
                                                         ``mob_bank_w4`` and
                                                         ``sendai_mob_w4``; the same
                                                         scripts pass
``make handoff WAYS=4``                                  15 views read back                 81 s
``make handoff-fault WAYS=4``                            every damaged view fails           26 s
``signoff run signoff/mob_bank_w4.toml --release``       ``SIGNOFF PASS``                   647 s
``signoff run signoff/sendai_mob_w4.toml --release``     ``SIGNOFF PASS``                   1,823 s
======================================================== ================================== ==========

Each ``--release`` run had its own ``--out`` (``build/signoff/release_*``).
The three-way ``make signoff`` was stopped (SIGSTOP) for about ten minutes in
the top's detailed route, to keep the machine's 47 GB from running out, and
its time includes that. The derivative's first ``make signoff WAYS=4`` was
ended by the kernel's out-of-memory killer in the ECO's detailed route, with
three top-level routes running at once; the same command was started again,
and it took every earlier stage as up to date and reran the ECO from the
routed top. The 8,952 s are the 6,156 s of the first run, to its end in the ECO, and the 2,796 s of the second.

Every sign-off figure of the release runs equals, to the six significant
digits of ``runs/signoff.csv``, the figure that ``signoff run --record``
wrote there from the working build at the same level (three-way bank rebuilt
at bf2d59e, derivative bank of bf2d59e, both tops with the ECO of 351723f),
compared figure by figure.

Changes since 1.1
-----------------

* Bank clock trunk: arms across the banks on M6 from buffers in the
  channels, one column line a column, and the ECO sizes the column buffers
  on the extracted wires. ``make bank-clock-spread`` in ``make signoff``
  fails over 10 ps.
* ECO: setup repaired on the extracted wires by threshold-voltage swap; the
  clock slew step judges the slow corner against 60 ps, the typical
  corner's limit, and gives far registers the tree's strongest buffer
  (e14893d); the delay cells HB1xp67 and HB2xp67 are free only for hold
  repair (351723f).
* Bank: an SRAM supply via is dropped where a strap crosses the macro's
  edge, and the floorplan stage stops if any via leaves its strap
  (bf2d59e).
* Configurations: ``make ... WAYS=4`` builds and checks the derivative;
  the bench runs at both configurations.

========================== =============== =============== ===============
figure                     1.1 (c9b23bb)   1.2 (5f4667d)   1.2, four ways
========================== =============== =============== ===============
bank setup, SS             +8.6 ps         +8.6 ps         +8.5 ps
bank hold, FF              +10.6 ps        +10.6 ps        +13.8 ps
bank cells                 20,010          20,010          26,850
bank power, TT             16.72 mW        16.72 mW        22.01 mW
top setup, SS              +2.9 ps         +25.0 ps        +27.7 ps
top hold, FF               +8.3 ps         +10.2 ps        +7.2 ps
top clock slew, TT         38.6 ps         39.5 ps         50.2 ps
top IR drop                1.41%           1.41%           1.47%
top cells                  14,083          14,083          14,576
top power, TT              142.5 mW        142.5 mW        185.1 mW
bank clock pins apart, SS  26.6 ps         7.6 ps          5.0 ps
flat timing, inside banks  +15.5 / +11.5   +15.5 / +11.3   +9.4 / +14.3
(setup / hold)
========================== =============== =============== ===============

The three-way top was signed off again after each ECO change, with the
same bank clock pins and flat timing (``make signoff`` of the release):

========================== =============== =============== ===============
three-way top              73db9ba         e14893d         351723f
========================== =============== =============== ===============
sign-off                   PASS            FAIL (levels:   PASS
                                           bank GDS
                                           rebuilt, not
                                           judged yet)
setup, SS                  +24.9 ps        +24.9 ps        +25.0 ps
hold, FF                   +10.2 ps        +10.2 ps        +10.2 ps
clock slew, TT             57.9 ps         39.5 ps         39.5 ps
placed cells               14,085          14,083          14,083
IR drop                    1.41%           1.11%, without  1.41%
                                           the bank's
                                           power
power, TT                  142.5 mW        8.7 mW, top     142.5 mW
                                           alone
========================== =============== =============== ===============

The e14893d run judged the top before the rebuilt bank's own sign-off, so
its ``levels`` check failed and the bank's power was left out of its power
and IR figures; every other check passed.

Slack and power figures rest on the SRAM's typical-only model and are
estimates.

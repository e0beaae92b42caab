Bank SRAM supply vias, setup reserve and scan inputs (ccb37dd)
==============================================================

Cause
-----

The top's sign-off run of 4df1a4c found 263 markers of ``M4.W.3`` in the
windows that its DRC deck sampled. The deck states the rule as::

  M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width

and flags vertical M4 edges of 48, 96, 144 nm and so on. Every marker sat on
the M4 landing of a V4 via on an SRAM supply bar. The SRAM's supply pins are
M4 bars 0.096 um tall, and pdngen's generated via fills the crossing of a
0.216 um M5 strap with the bar, so its M4 shape was 0.216 x 0.096 um with two
cuts. The SRAM has no layout of its own in the GDS, so these landings are the
only M4 there. The bank's own sign-off run does not judge this rule, which is
why it passed before.

Fix
---

A post-PDN hook (``flow/mob_bank/sram_vias.tcl``) replaces each of these vias
with a single-cut via whose M4 landing is 0.072 um tall (three times the
minimum width) and stays inside the bar. The routed bank's DEF holds::

  - sram_v4_216x72 + RECT M5 ( -108 -36 ) ( 108 36 ) + RECT V4 ( -108 -12 ) ( 108 12 ) + RECT M4 ( -108 -36 ) ( 108 36 ) ;

The hook swapped 132 vias (11 bars of each supply, two straps each, three
SRAMs). A count of the merged M4 boxes in the bank's GDS with KLayout found
132 shapes 72 nm tall and every other M4 box 24 nm tall, with no 96 nm shape
left. Halving the cut area of these vias moved the bank's IR drop from 0.25%
to 0.27%.

The top has not been built against this bank yet, so ``M4.W.3`` at the top
stays open in ``signoff/pending`` until its next sign-off run. That run
samples windows as before, and its result will speak only for the windows
it judges.

Setup reserve for the placed contexts
-------------------------------------

Flat timing of 4df1a4c read the bank's internal setup 4.5 ps worse inside
bank 7 (+2.6 ps) than the bank alone (+7.1 ps). The setup margin of the
bank's repair went from 10 to 20 ps. The flow's final report now gives
+19.0 ps on the worst register-to-register path (it was +8.1 ps at 10 ps).
The bank's sign-off worst setup (+8.5 ps) is the ``scan_en`` input, which
carries the full 722 ps input budget although it is static in functional use,
so the internal paths keep more. Flat timing against the next top will show
what the placed contexts leave. Hold keeps its 15 ps margin.

Scan chain inputs
-----------------

The flow buffers ports before global placement, while a ``scan_in`` port
still has no load, so the stitcher used to wire the chain's first flop
straight to the port. ``flow/scripts/scan_stitch.tcl`` now puts a
``BUFx2`` at each chain's port (``FLW-0938``: six in the bank, six in the
top when run on the top's placed database), so hold repair always has a
driver to size or pad.

Results
-------

``make bank-views`` rebuilt the bank from synthesis in 29 minutes on eight
threads. ``signoff run signoff/mob_bank.toml`` on ccb37dd:

=============================== ============ ============
figure                          051742b      ccb37dd
=============================== ============ ============
verdict                         PASS         PASS
setup, worst (SS, ps)           +7.1         +8.5
hold, worst (FF, ps)            +13.6        +12.2
flow's register-to-register     +8.1         +19.0
setup (SS, ps)
IR drop                         0.25%        0.27%
placed cells                    20,005       20,060
power at the workload (mW)      16.72        16.75
=============================== ============ ============

Figures rest on the SRAM's typical-only model and are estimates.

Not run: the top's sign-off and flat timing against this bank.

Top judged against this bank
----------------------------

The top was rebuilt against this bank and closed at 7656ee1
(``sendai_mob_eco.rst``). Its sign-off run found no marker of M4.W.3 or of
any other judged rule::

   note: the deck ran on 160 of the die's 800 windows; --seed draws others
   note: 133826 markers lie in 18 rules that stock blocks break too, and are not judged

============================ ================= =================
figure (top sign-off run)    4df1a4c           7656ee1
                             (bank 051742b)    (bank ccb37dd)
============================ ================= =================
M4.W.3 markers               263               0
other judged markers         0                 0
windows the deck ran         160 of 800        160 of 800
============================ ================= =================

The deck samples windows, so the figure holds for the 160 windows that it
ran, and a window left out was not judged. The hand-off read-back found the bank
merged into the top's GDS equal, shape for shape, to the bank's own GDS.

Hand-off views, first run
=========================

``make handoff-run`` (the recipe of ``make handoff`` without its build
prerequisites) was run on the bank of ccb37dd and the top's ECO layout of
4df1a4c, and took about a minute. Every view is written to
``build/handoff/`` with a manifest of sizes and SHA-256 sums.

================================ ===================================================
read-back                        result
================================ ===================================================
OpenSTA, 12 sessions (level,     12 pass; no unlinked cell, no driver with loads
mode, corner)                    left without parasitics
OpenROAD, bank abstract          pass; 84.510 x 67.500 um, 290 pins, every pin as
                                 in the routed bank
KLayout, bank GDS                pass
KLayout, top GDS                 **fail**: the bank merged into the top's GDS
                                 (234,122 shapes) is not the bank handed off
                                 (233,891 shapes)
pin order                        pass; 727 top signal ports on their stated
(``make pin-order-run``)         edges, bank pins facing the spine in both rows
================================ ===================================================

The top failure is real. The top's GDS was built against the bank of
051742b, and the bank handed off is the one of ccb37dd. The top must be built
again against it, which ``make top-eco`` does, since its final stage keys on
the bank's GDS.

``make handoff-fault`` damages one view of each kind and sees each read-back
fail: a SPEF cut in half, a SPEF without the ``clk`` net, a netlist with one
cell renamed, an abstract without the ``parity_error`` pin, a top GDS cut in
half, and a top database with ``l2_ready`` moved west and bank 5 unmirrored.

Limits: the kit's extraction rules hold one process corner, so each level
has one SPEF for every timing corner, with no coupling. The SRAM has a
typical-only model and no layout. The SDCs source the sign-off command's
port-budget helper, so a user without it cannot read them as they stand.

Final layouts (7656ee1)
-----------------------

``make handoff`` on the bank of ccb37dd and the top's ECO layout of 7656ee1
took about 1.5 minutes and read back all 15 views. Two changes came with it.

* The SDCs are handed off resolved. ``scripts/handoff_sdc.tcl`` reads each
  committed SDC on the routed netlist with its SPEF at the slow corner and
  writes it again, so that every port budget names its reference register
  pin and no file is sourced. It checks that every ``set_input_delay`` and
  ``set_output_delay`` carries a ``-reference_pin``, and fails on the
  committed top SDC, which still sources the helper (``make handoff-fault``).
  The bank's SDCs carry 574 budgets in ``func``, the top's 1,442 in
  ``shift``.
* The GDS comparison of the merged bank counted layers that only the top
  uses as empty layers of the bank, so the first run on the new top failed
  with equal shape and placement counts (233,891 and 304,117) and different
  digests. Empty layers are now left out of the digest. A bank GDS with one
  shape removed still fails it (``make handoff-fault``).

The timing read-back, which only checks that the views load and time, gives
figures close to sign-off's: the bank at +8.5 ps setup (slow) and +12.2 ps
hold (fast), as in its sign-off run, and the top at +24.3 ps setup (slow) and
+1.0 ps hold (fast) against sign-off's +23.2 and +1.0 ps.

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
pin order (``make pin-order-run``) pass; 727 top signal ports on their stated
                                 edges, bank pins facing the spine in both rows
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

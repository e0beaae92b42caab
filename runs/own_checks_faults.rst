Own checks on damaged inputs
============================

The project's own checks of the placed bank and of both floorplans must fail
on a bad input. ``make check-faults`` damages copies of the placed
databases with ``tests/faults/damage_bank.tcl`` and
``tests/faults/damage_top.tcl`` and a copy of the bank's SDC with one
misspelt port, runs each check on them and fails unless every check fails.
CI runs it after the flow.

Damage: in the bank, the SRAM of way 1 turned to R0 and moved onto way 0, one
flop's VDD pin disconnected, ``rec_valid[0]`` moved to M4 on the west edge,
one scan input cut, and ``parity_error`` misspelt in the SDC; in the top,
bank 5 left unmirrored and moved 4 um east, and the M3 blockage over the
keep-out removed.

The failures printed at commit 5d38127 (placed databases of that
commit)::

   FAIL func: get_ports parity_err matches nothing
   FAIL func: check_setup is not clean:
   FAIL macro g_way\[0\].u_sram/u_macro overlaps g_way\[1\].u_sram/u_macro
   FAIL macro g_way\[1\].u_sram/u_macro overlaps g_way\[0\].u_sram/u_macro
   FAIL macro g_way\[1\].u_sram/u_macro overlaps g_way\[2\].u_sram/u_macro
   FAIL macro g_way\[2\].u_sram/u_macro overlaps g_way\[1\].u_sram/u_macro
   FAIL rec_set_q\[0\]_reg/VDD is not on a POWER net
   floorplan.log:FAIL macro g_way\[1\].u_sram/u_macro at the west edge (R0) has its pins to the west
   floorplan.log:FAIL 3 macros at the west edge, not 2
   floorplan.log:FAIL 0 macros at the east edge, not 1
   floorplan.log:FAIL pin rec_valid[0] is not on the north edge
   floorplan.log:FAIL pin rec_valid[0] is on M4, not M5
   floorplan.log:FAIL chain from scan_in[1] forks or breaks after 77 flops
   floorplan.log:FAIL chain from scan_in[1] differs from /work/main/build/mob_bank/scan_chains.tsv
   floorplan.log:FAIL 1182 of 1326 scan flops are on the chains
   top.log:FAIL  keepout_M3  routing blockage over 122.90 96.35 152.90 120.35
   top.log:FAIL  north_orientation  expected MX, wrong: {g_bank\[5\].u_bank}
   top.log:FAIL  north_gap_1  14.002 um
   top.log:TOP FLOORPLAN CHECK FAIL (3)

Every check passes on the undamaged databases in the same run.

A second damaged copy of the bank's ``shift`` SDC holds ``test_mode`` at 1,
as both shift SDCs did up to c8f0c5c. The placed-design check then finds the
registers and SRAMs behind the clock gates without a rising edge. On the
placed bank of c8f0c5c (run by hand with the check of 41a11cb)::

   FAIL shift: check_setup is not clean:
   Warning: There are 768 unconstrained endpoints.
   FAIL shift: 777 register clock pins have no rising clock edge, such as g_way[0].u_sram/u_macro/rclk

With the committed shift SDC the same run printed ``check_placed: clean, 3
macros, modes func shift``. Before 41a11cb the check ran ``check_setup`` in
``func`` only and passed on both SDCs. The flat-timing script, given the old
shift SDCs of both levels by hand on the routed layouts of c8f0c5c, failed
with 771 register clock pins without an edge in each bank and 437 in the
top (run record *Shift constraints and test_mode*).

Checks added with the first full pass
-------------------------------------

Each of the later own checks has a make target that damages its input and
requires the check to fail.

======================== ======================================================= ============================================
target                   damage                                                  failure printed
======================== ======================================================= ============================================
``reset-x-fault``        one reset term deleted from a copy of                   ``RESET X CHECK FAIL: sendai_mob, 416 failed
                         ``mob_retire_check.sv`` and of ``mob_bank_entries.sv``  samples, first ret_ready is unknown (x) at
                                                                                 45.828 ns`` and, for the bank, ``first
                                                                                 rec_accept is unknown (00x) at 98.045 ns``
``scan-shift-fault``     in a copy of the placed bank netlist, the flop at       ``mob_bank chain 2 length 221 parity unknown
                         position 100 of chain 2 with SI tied low, and in a      FAIL (no path from scan_in ...)`` and
                         second copy with SE tied low                            ``mob_bank chain 2 length 221 non-inverting
                                                                                 FAIL (211 of 458 bits wrong ...)``
``flat-timing-fault``    the clk period cut to 700 ps in a copy of the SDC, and  ``FAIL func slow: whole design setup: slack
                         the clock port net taken out of a copy of the bank      -408.3 ps`` and ``FAIL func slow: 7 drivers
                         SPEF                                                    are partly annotated``
``check-targets-fault``  the bank's sign-off report with its drop raised to      ``FAIL  bank_ir`` (see below)
                         0.6%
======================== ======================================================= ============================================

``reset-x-fault`` runs in CI with the reset check, and ``scan-shift-fault``
with the scan shift simulation on the placed netlists. ``flat-timing-fault``
and ``check-targets-fault`` need the routed layouts and the sign-off
reports, so they run outside CI. The bank's reset fault shows only once the
first record reads the valid flops, which is why the bench sends a few
transfers after the idle period.

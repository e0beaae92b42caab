mob_bank: clock tree, routing and the first full sign-off run
=============================================================

The bank went from placement to GDS for the first time at b38daf9
(``make bank-final``, 8 threads). The tree stage used the project's own hooks
(``flow/scripts/cts_pre.tcl`` and ``cts_post.tcl``), which read the SDC again
once the tree is built, as the trial of ``mob_bank_cts_trial.rst`` called for.

SRAM clock gates
----------------

A first tree with the hooks clocked the SRAM clock gates far ahead of the
registers. The tree builder put all 38 gate clock pins on its macro tree::

   [INFO CTS-0011]  Clock net "clk" for macros has 38 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 558 sinks.
   334.69 source latency u_entries/g_set[17].g_way[0].entry_valid_reg/CLK ^
  -109.21 target latency g_way[1].u_sram/u_write_gate.u_cell/CLK ^

Trial trees in a scratch session showed why. The SRAM clock pins themselves
were clocked with the registers (301 to 305 ps against 306 to 315 ps), but an
ICGx1 takes about 190 ps at the slow corner to drive an SRAM clock pin, so the
tree clocked each SRAM gate that much earlier and the gate's enable path
missed by 177 ps. Holding the gates off the tree and hanging them on a
register leaf net made it worse (SRAMs 190 ps late). The hook now swaps the
six gates that drive only a macro clock pin to ICGx4 before the tree is
built, which brought all three groups together:

============================ ============ ============ ============
clock pins                   stock ICGx1  held off     ICGx4
============================ ============ ============ ============
registers on the main tree   306 to 315   191 to 203   217 to 227
per-set gated registers      297 to 310   195 to 205   208 to 225
SRAM clock pins              301 to 305   383 to 388   200 to 216
============================ ============ ============ ============

Latencies in ps at the slow corner on placement parasitics, before repair.

First route
-----------

=========================== =================== ===================
figure                      b38daf9             grid fix
=========================== =================== ===================
tree, after repair          +12.7 / +15.0 ps    +11.5 / +14.8 ps
hold buffers, tree / route  610 / 16            75 / 21
global route overflow       0                   0
global route setup slack    +10.6 ps            -3.7 ps
detailed route              0 violations,       0 violations,
                            1,015 s             1,588 s
final setup (flow)          +4.5 ps             +8.1 ps
=========================== =================== ===================

Setup and hold figures are the flow's own at the slow corner with margins of
10 ps (setup) and 15 ps (hold) in repair.

First sign-off run
------------------

``signoff run signoff/mob_bank.toml --record`` on that layout took about six
minutes. Setup slack was +4.5 ps and hold +12.9 ps; DRC, LVS, antennas,
equivalence, crossings, power and the bench passed. Two checks failed:

* ``ir``: 0.93% on VDD and 0.99% on VSS, against the bank's share of 0.5%,
  both at the east SRAM (``g_way[1]``, 6.5 mV). The SRAM's supply is eleven
  M4 bars, and with M5 pairs every 5.4 um only one VDD strap crossed the
  6.08 um macro. A scratch analysis of the placed bank with 3.2 mW on each
  SRAM gave these worst drops for other M5 pitches and widths:

  ============== ========= ===========
  M5 pitch       width     worst drop
  ============== ========= ===========
  5.4 um         0.120 um  7.25 mV (1.04%), the grid of this run
  5.4 um         0.312 um  5.14 mV
  2.7 um         0.120 um  3.02 mV
  2.16 um        0.120 um  2.61 mV
  1.62 um        0.120 um  1.85 mV
  2.7 um         0.216 um  1.80 mV (0.26%)
  ============== ========= ===========

  The grid now has pairs of 0.216 um every 2.7 um, so each SRAM is crossed
  by two straps of each net with wider via arrays.

* ``gatesim``: the two parity runs failed on both netlists, with fewer parity
  errors counted than the reference model expected. The netlist runs start
  from random register values, so the SRAM model was written before the first
  reset cleared the write enables, and its count of writes (which picks the
  upset word) ran ahead of the bench's. The model now counts writes for the
  upset only from ``+sram_upset_from_ns`` (50 ns, inside the first reset).
  The other 20 netlist runs passed.

Second sign-off run
-------------------

With both fixes the bank was built again from synthesis (``make bank-views``,
8 threads; the grid is a floorplan setting, so every stage ran) and the
sign-off run passed::

   SIGNOFF PASS mob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ========== ==========
figure                           first run  second run
================================ ========== ==========
setup slack, SS (ps)             +4.5       +7.1
hold slack, FF (ps)              +12.9      +13.6
IR drop, worst rail              0.99%      0.25%
gatesim runs passed              20 of 24   24 of 24
power (mW)                       16.67      16.72
================================ ========== ==========

The slack and power figures rest on the SRAM's typical-only timing and power
model and are estimates. The finer grid cost routing time (detailed routing
took 1,588 s against 1,015 s) and 14 ps of setup slack at global route, which
detailed routing gave back. ``antenna`` is not applicable because the kit has
no antenna rules, and ``levels`` because the bank holds no hardened block.

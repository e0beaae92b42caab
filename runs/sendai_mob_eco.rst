sendai_mob: rebuild against the bank of ccb37dd and the ECO round
=================================================================

The top was built again from synthesis against the bank of ccb37dd, with
the tree buffered every 40 um and a buffer at each chain's ``scan_in`` port
(``make top-final`` at 7656ee1, 10 threads, 34 minutes), and then taken
through the ECO stage (``make top-eco``, 12 minutes). The placement hook
reported the six port buffers, so no chain starts at a bare port::

   [INFO FLW-0938] 6 scan_in ports given a buffer at the port.

The flow's own final report had setup at +16.0 ps. Global routing had no
overflow, and detailed routing ended with no violation.

What the routed top still missed
--------------------------------

Hold repair at the tree stage legalized about 3,150 buffers among the
registers (``max displacement 33.1 u``), and two registers ended far from the
buffer that drives their clock. On the parasitics of the routed top at the
slow corner:

================================ ============================ ========== =========
register                         leaf buffer                  distance   slew (SS)
================================ ============================ ========== =========
``u_apb_regs.step_q[6]_reg``     ``clkbuf_leaf_65_clk_regs``  92 um      124.7 ps
``u_replay.data_q[4]_reg``       ``clkbuf_4_9__f_u_replay``   72 um      70.6 ps
                                 ``.group_clock``
================================ ============================ ========== =========

Every other register clock pin was under 50 ps at the slow corner. On the
previous top, sign-off's clock slew at the typical corner was 0.93 to 0.94 of
the slow corner's on the failing pins, so the slow corner is the safe side to
judge.

Hold on the extracted wires was +4.1 ps at worst, under the ECO's 5 ps margin
on one endpoint.

ECO round
---------

``flow/sendai_mob/eco.tcl`` runs as its own flow variant on a copy of the
routed database, with every placed cell locked:

#. The routed top is extracted in a session of its own
   (``flow/sendai_mob/eco_extract.tcl``) and the SPEF is read once for each
   corner.
#. Every register with a clock slew over 55 ps at the slow corner has its
   buffer swapped for ``BUFx12``, and where the buffer already is one, a
   ``BUFx4`` is placed among those registers to drive them. No register
   moves.
#. Hold is repaired on the extracted wires with 5 ps of margin, keeping 5 ps
   of setup.
#. New cells are legalized, every net whose pins changed loses its wires, and
   global and detailed routing run incrementally.

::

   [INFO FLW-0974] 1 registers of clkbuf_leaf_65_clk_regs up to 124.7 ps on a buffer of their own.
   [INFO FLW-0974] 1 registers of clkbuf_4_9__f_u_replay.group_clock up to 70.6 ps on a buffer of their own.
   [INFO FLW-0975] 0 register clock pins over 55 ps at the slow corner.
   [INFO FLW-0972] 1 cells added by hold repair.
   [INFO DRT-0199]   Number of violations = 0.

Both drivers were already ``BUFx12``, so each register got its own buffer.
Detailed routing took 9 minutes on 10 threads.

The first attempt extracted the wires inside the ECO session. Its detailed
route counted about 760,000 violations in the first pass, against about
8,000 in the flow's own route, and was stopped. With extraction in a separate
session the same round counted 129 and ended clean. We did not find out what
the extraction changes in the session.

Result
------

The first ``signoff run signoff/sendai_mob.toml`` on the ECO layout of
7656ee1 still listed the four rows of ``signoff/pending``, and failed
``slack``, ``clocks`` and ``drc`` only with "nothing fails under the pending
row". With the list empty, ``signoff run signoff/sendai_mob.toml --record``
gave ``SIGNOFF PASS`` (30 checks passed, ``runs/signoff.csv`` renewed), and
``signoff run signoff/mob_bank.toml --record`` passed again on the bank of
ccb37dd.

=============================== ================ ==================
figure (sign-off run)           4df1a4c          7656ee1
=============================== ================ ==================
setup, worst (func, SS, ps)     +5.5             +23.2
hold, worst (ps)                -1.0 (SS)        +1.0 (FF)
hold at SS (ps)                 -1.0             +23.8
clock slew at TT, worst (ps)    66.7             47.2
DRC markers judged              263 (M4.W.3)     0
IR drop, worst rail             1.42%            1.25%
placed cells                    16,171           16,088
power at the workload (mW)      142.8            143.07
=============================== ================ ==================

The deck ran on 160 of the die's 800 windows, so the DRC figure covers those
windows only. Slack and power figures rest on the SRAM's typical-only model
and are estimates.

The worst hold endpoint is the replay register that received its own clock
buffer::

   Startpoint: u_retire_check.data_c1[4]_reg
   Endpoint: u_replay.data_q[4]_reg
   0.0010   slack (MET)

The ECO's own estimate for the worst hold after repair was +10.5 ps. The new
clock buffer's nets had no parasitics when hold was repaired, so the ECO saw
that register's clock earlier than it is. Estimating the new nets before the
hold repair would close that gap, and was not done.

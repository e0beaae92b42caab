Hold margin between the flow and sign-off
=========================================

The top ``sendai_mob`` repairs hold twice in the flow with a 25 ps margin
(``HOLD_SLACK_MARGIN``). The first repair runs at the tree stage on placement
estimates, with the clock wire set to M5. The second runs at global route on
global-route estimates. Sign-off times the routed top after the ECO, one corner
at a time, with the committed SDC of each mode and the extracted SPEF of that
corner. Its worst hold is +1.0 ps at FF (``u_replay.data_q[4]_reg/D``), and +23.8 ps
at SS (``u_retire_check.data_c1[7]_reg/D``).

For most endpoints sign-off lands near the margin of the tree stage. A tail loses
13 to 28 ps between global route and sign-off. We traced that tail path by path
and split each difference into launch clock, capture clock, data path and library
hold. The figures below come from our own OpenROAD sessions, each loading a
database the way that flow stage or sign-off loads it. Every session ran with
one thread.

Sessions
--------

===================  =============================  ===========================  ==============================
Column               Database                       Parasitics                   Constraints and corners
===================  =============================  ===========================  ==============================
tree stage           ``4_cts.odb``                  placement, clock wire on M5  ``4_cts.sdc``, slow and fast
global route         ECO ``6_final.odb``            global route in session      ``6_1_fill.sdc``, slow and fast
final report         ECO ``6_final.odb``            flow SPEF, read once         ``6_1_fill.sdc``, slow and fast
SPEF per corner      ECO ``6_final.odb``            flow SPEF, ``-corner`` each  ``6_1_fill.sdc``, slow and fast
SDC read again       ECO ``6_final.odb``            flow SPEF, ``-corner`` each  flow SDC read again on the SPEF
sign-off             sign-off ``final.odb``         sign-off SPEF of the corner  committed ``func`` SDC, one corner
===================  =============================  ===========================  ==============================

The tree-stage session reproduces the flow's own stage exactly. Both give a worst
hold of -3.12 ps at FF on ``u_replay.index_q[7]_reg/SI``, as in the CTS log. The
global-route session on the final netlist gives the same slack as the flow's
``5_1_grt.odb`` on every endpoint in the table except the ECO's own register
``u_replay.data_q[4]_reg``.

Tail endpoints
--------------

Hold slack at FF in ps, and at SS for the worst SS endpoint:

=============================================  ====================  ======  =====  ======  ======  ========  =======  ========
Endpoint                                       Class                 Corner  Tree   Global  Final   SPEF per  SDC      Sign-off
                                                                                    route   report  corner    again
=============================================  ====================  ======  =====  ======  ======  ========  =======  ========
``u_replay.data_q[4]_reg/D``                   register to register  FF      +29.7  +14.2   +0.3    +1.0      +1.0     +1.0
``u_retire_check.data_c1[9]_reg/D``            input port            FF      +29.9  +25.7   +13.2   +13.6     +8.9     +10.3
``u_retire_check.data_c1[7]_reg/D``            input port            FF      +30.6  +26.5   +14.9   +16.6     +11.8    +13.3
``u_retire_check.data_c1[7]_reg/D``            input port            SS      +42.2  +40.8   +31.5   +31.5     +25.1    +23.8
``u_intake.valid_q[2]_reg/D``                  input port            FF      +31.1  +34.7   +13.8   +15.8     +11.1    +12.5
``u_retire_check.data_c1[5]_reg/D``            input port            FF      +45.5  +41.7   +27.0   +28.4     +23.7    +25.1
``u_conflict_vector.conflict[209]_reg/SI``     scan path             FF      +36.1  +27.2   +11.6   +10.5     +10.5    +10.5
``u_intake.index_c2[9]_reg/SI``                scan path             FF      +30.1  +26.3   +8.5    +11.2     +11.2    +11.2
``g_bank[3].u_bank/inv_set[0]``                bank input            FF      +26.5  +41.5   +9.9    +13.7     +13.7    +13.7
=============================================  ====================  ======  =====  ======  ======  ========  =======  ========

The same endpoints, sign-off less global route, split into parts. Each part is its
effect on the slack, so the parts add up to the total. The capture column is the
capture clock's arrival change with its sign reversed.

=============================================  ======  ======  =======  =====  =========  ======  ==========================================
Endpoint                                       Corner  Launch  Capture  Data   Hold and   Total   Main cause
                                                       clock   clock           CRPR
=============================================  ======  ======  =======  =====  =========  ======  ==========================================
``u_replay.data_q[4]_reg/D``                   FF      -26.1   +17.4    -4.5   0.0        -13.2   ``clk_regs`` branch nets, ECO clock buffer
``u_retire_check.data_c1[9]_reg/D``            FF      -22.2   +20.7    -12.3  -1.7       -15.4   ``net4657``, reference pin -3.3
``u_retire_check.data_c1[7]_reg/D``            FF      -22.2   +22.0    -11.5  -1.6       -13.3   ``net422``, reference pin -3.3
``u_retire_check.data_c1[7]_reg/D``            SS      -43.2   +44.6    -18.3  -0.1       -17.0   ``net422``, reference pin -7.7
``u_intake.valid_q[2]_reg/D``                  FF      -22.2   +28.9    -29.1  +0.2       -22.2   port net ``ld_valid[2]``, reference pin -3.3
``u_retire_check.data_c1[5]_reg/D``            FF      -22.2   +27.2    -22.0  +0.3       -16.7   ``ret_data[5]`` and ``net416``
``u_conflict_vector.conflict[209]_reg/SI``     FF      -20.2   +20.7    -13.0  -4.1       -16.7   ``_01358_``
``u_intake.index_c2[9]_reg/SI``                FF      -30.0   +17.8    -2.9   0.0        -15.1   skew between ``clk`` and ``clk_regs``
``g_bank[3].u_bank/inv_set[0]``                FF      -34.1   +17.3    -11.1  0.0        -27.9   ``clk_regs`` branch nets, ``inv_set\[0\]``
=============================================  ======  ======  =======  =====  =========  ======  ==========================================

For an input port the launch clock is the arrival at the reference pin that
``at_mean_arrival`` picked, so it contains the reference pin part given in the last
column.

Cause
-----

**Data wire.** The tail's data loss sits on a few long top-level nets. Global
route prices them at 1.6 to 1.9 times the extracted capacitance, and their wire
delay at about twice the extracted. The nets are not detoured. Routed length is
within 0 to 24% of the pin box. The extraction gives 0.10 to 0.12 fF/um on these
nets, where the platform's layer values are 0.15 to 0.19 fF/um.

=====================  ======================================  ======  ====  ===================  ==========  ======
Net                    Driver to load                          Routed  Pin   Layers (um)          Cap (fF)    Path
                                                               (um)    box                        GR to SPEF  (ps)
=====================  ======================================  ======  ====  ===================  ==========  ======
``ld_valid[2]``        port to ``input312``                    114     114   M2 76, M3 12, M4 25  21.4, 11.6  -28.1
``ret_data[5]``        port to ``input417``                    99      100   M5 98                17.7, 9.9   -9.1
``net416``             ``input417`` to ``data_c1[5]_reg/D``    118     96    M2 26 to M6 53       21.7, 18.6  -12.9
``net4657``            ``place4659`` to ``data_c1[9]_reg/D``   119     115   M5 24, M6 91         21.8, 12.2  -9.1
``net422``             ``input423`` to ``data_c1[7]_reg/D``    116     96    M5 21, M6 94         21.2, 12.8  -11.1
``_01358_``            ``addr_c1[44]_reg/QN``, two loads       81      81    M3 28, M6 24, M7 27  14.0, 9.0   -13.0
``inv_set\[0\]``       ``_17643_`` to the bank pin, three      126     126   M2 102, M3 18        24.4, 15.1  -10.4
                       loads
``clk``                port to ``clkbuf_0_clk`` and            152     142   M5 18, M6 53, M7 76  26.9, 18.2  -8.9,
                       ``delaybuf_10_clk``                                                                    -4.9
=====================  ======================================  ======  ====  ===================  ==========  ======

The path column is the change of the driver and wire delay on the endpoint's
path. On the ``ld_valid[2]`` path it includes 6.8 ps at ``input312`` from the
faster port slew.

**Clock wire.** On the scan, register and bank paths the loss is a skew change.
Global route overprices some clock nets far more than others, so two registers
that were balanced on the estimate move apart after extraction. On
``g_bank[3].u_bank/inv_set[0]`` the launch register sits on the ``clk_regs`` tree,
whose branch nets are overpriced (``clkbuf_3_7_0_clk_regs`` 29.7 fF against 17.5 fF
extracted, ``clkbuf_1_1_1_clk_regs`` 8.6 against 4.6), and it is clocked 34 ps
earlier after extraction. The bank trunk net ``clkbuf_leaf_1_clk`` is estimated
right (56.4 against 56.5 fF), and the bank pin comes only 17 ps earlier. On
``u_intake.index_c2[9]_reg/SI`` the launch goes through the gated counter clock
(``delaybuf_0_clk``, ``delaybuf_1_clk`` and the counter gate) and comes 30 ps earlier,
against 18 ps for its ``clk_regs`` capture register. The ``clk`` port net drives
both subtrees, and its estimate puts 4 ps (global route) to 10 ps (tree stage)
too much skew between them, in either direction. Over the 175 clock nets above
1 fF, the global-route capacitance is 1.24 times the extracted one.

**Reference pin.** ``at_mean_arrival`` picks the register nearest the mean clock
arrival when the SDC is read. The tree stage picked
``u_replay.read_data_q[21]_reg/CLK`` on placement estimates with both corners. That
pin stays in ``4_cts.sdc``, ``5_1_grt.sdc`` and ``6_1_fill.sdc``. Sign-off picks
``u_apb_regs.counter[53]_reg/CLK`` at FF and ``u_apb_regs.counter[175]_reg/CLK`` at SS
on the extracted wires. The frozen pin arrives 3.3 ps late at FF and 7.7 ps late
at SS against sign-off's, so every ``clk`` input port is that much optimistic in
the flow. Reading the flow SDC again on the flow SPEF with both corners picks
``u_apb_regs.counter[31]_reg/CLK``, which is 1.4 ps early against sign-off at FF
and 1.4 ps late at SS. This explains the 4.7 ps move of the input ports when the
SDC is read again.

Reading the SDC again on global-route estimates does not help. That session
picks ``u_replay.read_data_q[34]_reg/CLK`` and moves every ``clk`` input port by
+1.3 ps, further from sign-off. The pin is nearest the mean
on the estimate, and the estimate error decides which register that is.

**Ruled out.**

- Hold buffers moved by legalization. The hold buffers on the tail paths drive
  0.5 to 3 fF and each changes by less than 1 ps.
- ``set_wire_rc -clock -layer M5``. The routed clock wire (5.7 mm on 213 nets)
  lies 26% on M2, 21% on M3, 29% on M4, 18% on M5 and 8% on M6 and M7. The M5
  model is still 1.05 times the extracted capacitance in total (median 1.03, 10%
  to 90% from 0.84 to 1.36). The layer choice is right on average, and the tail
  comes from the spread per net. The setting is used only at the tree stage.
- Corners loaded together. With the same SDC and SPEF, the two-corner session
  equals the one-corner session on every tail endpoint. It is up to 5.6 ps
  optimistic at FF on 14 endpoints through ``XOR2xp5``, whose A and B arcs are
  missing from the SS library (STA-1111). All of them have over 35 ps at
  sign-off.
- Libraries, the SRAM derate and case analysis. Sign-off's libraries and the
  flow's give identical slacks. No tail path passes an SRAM. Case analysis on
  ``test_mode`` and ``scan_en`` only makes the flow pessimistic, by up to 26 ps.

Settings that can be closed
---------------------------

- Final report, SPEF read once. ``final_report.tcl`` of the flow scripts reads
  ``6_final.spef`` without ``-corner`` (line 36) while ``CORNERS`` is ``slow fast``.
  The FF slacks are then off by -6.5 to +1.1 ps (1% at -4.8 ps) against the same
  SPEF read with ``-corner slow`` and ``-corner fast``. SS is unchanged. The two
  readings are the "final report" and "SPEF per corner" columns above. Only the
  report is affected, not the repair. The stock script is not the project's, so
  the hold figure in the run table should come from a session that reads the
  SPEF per corner, as ``flow/sendai_mob/eco.tcl`` line 71 already does.
- Final report, reference pin. Reading ``constraints/sendai_mob.flow.sdc`` again
  after the SPEF, then the SPEF again, brings the tail's input ports to within
  1.4 ps of sign-off (pessimistic at FF, optimistic at SS). Over every input
  port under 60 ps at sign-off the difference runs from -3.6 to +1.4 ps, leaving
  out the ports that case analysis moves. This was tried in the "SDC read again"
  session. It also closes only the report. At the repair stages the pin
  error remains, so it belongs in the margin.
- ``scripts/clock_plan_report.tcl`` loads the database through ``load.tcl``
  (line 6), whose layer file sets the platform's 51 ohm/um clock wire, and never
  sets ``set_wire_rc -clock -layer M5`` as ``flow/scripts/cts_pre.tcl`` line 4 does. It
  also reads the SDC (line 9) before the first ``estimate_parasitics`` (line 11),
  so its reference pin is picked on unestimated wires. On the tree-stage database
  the platform clock wire moves the worst FF hold from -3.1 ps to -44.0 ps
  (tree-stage sessions with each clock wire). The fix is ``set_wire_rc -clock -layer M5``
  after line 7, and the SDC read after the estimate, followed by a second
  estimate. The report script itself was not run with this change. We did not
  reproduce the -21.3 ps of the clock plan record, because
  we do not know which database it was run on.

A layer model fitted to the extraction was tried (a least-squares fit over
5,613 nets of all lengths). Over the endpoints under 60 ps at sign-off, it brings
the global-route estimate nearer on input ports (1% of the gap from -19.7 to
-14.4 ps) but moves register paths further off (from -11.5 to -18.5 ps). A fit
weighted towards the long nets was not tried. Until it is, the data and clock wire errors stay as estimate error.

Hold margin per class
---------------------

Sign-off less the flow stage at FF, over the endpoints that the stage left at or
under 35 ps, without the ECO's two registers. At SS the
few endpoints under 35 ps after the tree stage all gain at sign-off.

====================  =====================  ======================  ======================  ===============
Class                 Tree stage, worst      Global route, worst     Closable                Tree-stage
                      (1%, n)                (1%, n)                                         margin needed
====================  =====================  ======================  ======================  ===============
input port            -20.9 (-17.4, 303)     -22.2 (-13.3, 221)      none before extraction  23
scan path             -18.9 (-13.7, 820)     -16.7 (-9.6, 675)       none                    19
register to register  -18.3 (-9.7, 244)      -20.3 (-15.7, 190)      none                    21
bank input            -16.6 (-16.6, 38)      -13.8 (-13.8, 9)        none                    17
====================  =====================  ======================  ======================  ===============

The margin needed is the worst loss at either repair stage, rounded up. For the
input ports it includes the 3.3 ps reference pin error, which cannot be closed
before extraction. The loss comes from a handful of nets about 80 to 150 um
long, and from the ``clk_regs`` branch nets, so it will change with the
placement. The ECO register ``u_replay.data_q[4]_reg`` is 19 ps worse at global
route on the ECO netlist than on the base one, mostly from the clock buffer of
its own that the ECO added. No tree-stage margin covers that, and the ECO stage
now estimates the wire of such a buffer before its hold repair.

Margin chosen
-------------

On average sign-off is 1.8 to 5.7 ps better than the tree stage, and only the
worst 1% of each class loses more than 9.7 to 17.4 ps. A 25 ps margin pays for
that tail on every endpoint: at the tree stage of the top with the bank trunk
and the chains ordered by leaf, 25 ps took 2,514 hold buffers and 15 ps took
1,359, of which the scan class fell from 918 to 75 (flow variants on the
placed database of 7656ee1, ``runs/sendai_mob_clock_plan.rst``). We set the
tree-stage and global-route margin to 15 ps. It covers every class to its
worst 1% but the input ports, whose 1% loses 17.4 ps. The endpoints beyond it
are left to the ECO stage, which repairs hold with 5 ps of margin on the
extracted wires of the routed top, one corner per SPEF. The sign-off run of
that build is the measure of the choice.

Not run
-------

- A layer model fitted to long nets only, and its effect on the repair.
- A full flow run with any of the changes above. Every figure here comes from
  timing sessions on the existing databases.
- The clock plan report's -21.3 ps, as said above.
- The shift mode. The endpoint list was taken from ``func`` only.
- The global-route session on the final netlist routes again with
  ``global_route -congestion_iterations 30``. It matches the flow's own
  ``5_1_grt.odb`` on the twelve endpoints compared, the ECO register aside, and
  was not compared on every endpoint.

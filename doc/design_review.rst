SENDAI-MOB design review
========================

Each row is a fault found in the plan, with the case that shows it and the fix
that the plan and the interface specification now carry. Cycle 0 is the cycle
in which a transfer is on the pins. A serious fault retires stale data, hangs
retirement or misses a target. A minor one costs performance, margin or the
meaning of a figure. Rows C1 to C8 come from the review of the revised clock
plan and bank port budgets of release 1.1, rows D1 to D4 from the review
of the four-way derivative's plan, and rows E1 to E6 from the review of
functional ECO 1 (CNT_FULL), whose reviewer also worked the ten cases of the
change through the interface and found each of them to have one defined
outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 38 10 35 12

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A record of line X (index 17) and an invalidation of X arrive together
       in cycle 0. The cycle-2 SRAM read misses the entry written in that
       cycle, so no mark is sent and load 17 retires with stale data.
     - serious
     - The bank compares the invalidation with its cycle-2 allocations, writes
       the matching entry already marked and sends its index in that way's
       mark slot in cycle 3.
     - bench ``test=ordering`` (all eight banks, record-to-invalidation
       offsets -3 to +4); ``test=cases`` (``model_same_cycle_compare``);
       pipeline model fault run
   * - R2
     - Load 40 is refused for a full set, and a later invalidation of its
       line finds no entry. Presenting the record again leaves a window
       without protection, and waiting for acceptance deadlocks an older load
       refused behind younger loads of its set. A disabled table does the
       same to all loads.
     - serious
     - A refusal sets the load's conflict bit in cycle 3, and the load is
       value-replayed at retirement. A refused record is not presented again.
     - bench ``test=refusal`` (full set, disabled table, refusal seen by a
       group three cycles later)
   * - R3
     - Way 0 held line Y for retired load 40 and is reallocated to load 17
       (line Z) in cycle 2, while an invalidation of Y reads the old word. In
       cycle 3 the new valid bit meets the old tag, marks index 40, and the
       entry's conflict flop then hides the real mark for Z.
     - serious
     - The cycle-3 compare takes only ways valid before the cycle-2
       allocation and still valid. The mark index comes from the index flops,
       and each match sends a mark whether or not the entry was marked
       before.
     - bench ``test=ordering`` (way reused while an invalidation of the old
       line is in flight)
   * - R4
     - A group of loads 0 to 3 stops at load 2. The following groups are
       cancelled, and so is the core's restart at load 2, which also arrives
       after the stop, and retirement livelocks. A fixed cancel window
       instead lets a late core retire loads 16 to 19 ahead of load 2.
     - serious
     - Groups carry an epoch bit. After a stop, groups are cancelled until one
       of the expected epoch arrives, and that group begins at the load to
       retire next.
     - bench ``test=replay`` (stops at slots 0 to 3, cancelled groups);
       messages model
   * - R5
     - A record or group presented in the first cycle after ``rst_n`` rises
       is captured while the synchronizer still holds the logic, and gets no
       reply. ``ld_`` had no ready, and ``ret_ready`` was high during reset.
     - serious
     - ``ld_ready`` is added. All ready outputs are low from the assertion
       until the logic leaves reset, and transfers in flight at the assertion
       get no reply.
     - bench ``test=reset`` (every port in the first ready cycle, readies low
       from the assertion)
   * - R6
     - The counters hold 1,000 and ``rst_n`` is held low for 10 cycles. Their
       clock gate's enable stays 0, the synchronous reset never reaches them,
       and the first read returns 1,000 (X after power-up).
     - serious
     - The domain's reset is ORed into each clock-gate enable.
     - bench ``test=reset`` and ``test=apb`` (counters and CTRL read after an
       ``rst_n`` pulse)
   * - R7
     - A spine stage added only on the record path of column 3 makes bank 7
       write a cycle-0 record in cycle 3, after the cycle-0 invalidation has
       read in cycle 2, and neither the read nor the same-cycle compare sees
       it. Marks of two banks could also meet at the top and merge into a
       wrong index.
     - serious
     - A stage goes into the record, invalidation, flush and free paths alike
       and to all eight banks, and both protocol models are rerun.
     - bench ``test=ordering`` (marks from every bank, exact reply and mark
       cycles); pipeline model
   * - R8
     - Pipe 0 (empty set) takes way 0, and pipe 2, whose set has only way 0
       free, is refused although both could be placed.
     - minor
     - The three pipes are matched jointly to distinct free ways. The
       remaining refusal (a third record for one bank at ``WAYS`` = 2) is
       stated in the interface specification.
     - bench ``test=refusal`` (joint matching of three pipes, lowest ways)
   * - R9
     - Load 17 replays, matches and retires with its conflict bit still set,
       and the next load of index 17 that has no record replays for nothing.
     - minor
     - Retirement, including a matched replay, clears the conflict bits of the
       retired loads.
     - bench ``test=replay`` (bit clear after a matched replay)
   * - R10
     - The reset synchronizer needs flops with an asynchronous clear, and
       ASAP7 has no scan flop with one.
     - minor
     - The reset synchronizers stay off the chains and are bypassed in
       ``test_mode``.
     - ``make scan-shift-bank scan-shift-top``: every chain of both levels
       shifts a pattern end to end (placed netlists in CI); the chains leave
       the synchronizers out (``make bank-check``, top chain file)
   * - R11
     - An ``rst_n`` pulse of a few ``clk`` cycles falls between two ``pclk``
       edges, and an APB access during it completes with OKAY.
     - minor
     - ``rst_n`` has a minimum length that lets the ``pclk`` side see it and
       drop its request (40 ns).
     - bench ``test=reset_minimum`` (APB access during a 40 ns ``rst_n``)
   * - R12
     - K reads Z and misses, L reads X and is recorded, and a write of X marks
       L. K completes, and M reads Y and completes without a record. Another
       core writes Y and then restores X. L replays, matches and retires, and
       M retires with the old Y, which TSO forbids after L's new read point.
     - serious, because stale data retires and nothing reports it
     - ``ret_recheck`` on ``ret_``. When an older load's replay result
       arrives, the core sets it for each younger load that completed without
       a record, and the retirement check treats it as marked (rule 6 of the
       interface specification).
     - bench ``test=replay`` and ``test=cases`` (``model_recheck``); messages
       model fault run without rule 6
   * - R13
     - ``presetn`` asserts just before the ``pclk`` edge that launches an APB
       write. The request flop takes the reset untimed while the address and
       data flops take the new access, and the core side acts on a request
       that does not match its data.
     - serious, because a register write can take effect in part
     - The synchronizer output passes through two more flops before it is the
       synchronous reset and clock-gate term, and the asynchronous output only
       forces the ready outputs low. The minimum reset lengths grow to match.
       The ``pclk`` holding registers have no reset and stay stable while a
       request can be seen.
     - the crossings check of the top's full sign-off run (7 of 7 items pass
       with the reset, synchronizer and qualified entries);
       ``test=reset_minimum`` asserts each reset in each cycle of an APB
       access
   * - R14
     - A replay read is outstanding when ``rst_n`` asserts. The L1D answers it
       after the release, and the answer, which carries no identifier, is
       taken for the next replay.
     - serious, because a false match retires stale data
     - The L1D cancels an outstanding read when ``rst_n`` asserts and does
       not answer it after the release (rule 7 of the interface
       specification). The replay unit ignores a response while no read is
       outstanding.
     - bench ``test=replay`` (read outstanding across ``rst_n``) and
       ``test=cases`` (``model_reset_replay``); messages model fault run
   * - R15
     - With ``REPLAY_EN`` at 0 the result for a marked load in slot 0 was
       undefined, which could hang retirement or retire the load unchecked.
     - minor, because it needs a register write that turns off a default
       function
     - The load is squashed without an L1D read. All enables reset to 1
       (``CTRL`` = 0x7).
     - bench ``test=replay`` and ``test=apb`` (squash three cycles after the
       response, no L1D read)
   * - R16
     - A first interface flipped the expected epoch at a stop and again at
       the replay result. A group presented in the cycle in which
       ``ret_ready`` fell is held through the replay; the second flip makes
       its old epoch current, and it retires a load younger than a squashed
       one. Found by the messages model, not by a reader.
     - serious, because a squashed load's younger loads retire
     - The expected epoch flips at a stop only, and a held group of the old
       epoch is cancelled.
     - messages model fault run; bench ``test=cases``
       (``model_epoch_held_group``) and ``test=random``, which hold groups
       while ``ret_ready`` is low
   * - B1
     - The spine is 50 um high against the 12 um limit on channels between
       partitions, and the keep-out with its halo (38 x 32 um) fits in no
       12 um gap.
     - serious
     - None. The spine is the top's placement region, not a channel between
       partitions, and the gaps between neighbouring banks are 10 um. The
       keep-out forces at least 32 um between the rows at its column, and
       keeping all banks to one side of it more than doubles the die and
       leaves the monitor away from the logic that it watches.
     - ``make top-floorplan-check``: every gap 10 um, pass at commit 0a847d6
   * - B2
     - With both clocks running in all cycles, each SRAM draws 4.84 mW from
       its Liberty clock energy (1.345 pJ an edge), 61% over the 3 mW basis,
       and a grid sized at 3 mW reads about 3.2% drop where the SRAMs
       dominate.
     - serious
     - ``mob_sram_32x46`` gates each SRAM clock by its enable. The 3 mW stands
       as ``macro_mw`` on top of the Liberty power, and the bump sources are
       points spread over each pad.
     - the SRAM clock gates are in ``mob_sram_32x46``; ``ir`` of the full
       sign-off runs with the bump sources (bank 0.25%, see
       ``runs/mob_bank_route.rst``; top in ``runs/sendai_mob_route.rst``)
   * - B3
     - A stock tree clocks the bank's flops about 85 ps after the top's. Short
       top-to-bank paths from the middle of the spine then miss hold by about
       70 ps at the fast corner, and bank-to-top paths lose 85 ps of setup.
     - minor
     - The top tree reaches each bank clock pin earlier by the bank's routed
       insertion delay at each corner, and the bank budgets have a hold side.
     - ``make flat-timing``: every path into, out of and inside each of the
       eight banks meets setup and hold at both corners
       (``runs/flat_timing.rst``)
   * - B4
     - Hold buffers on the SRAM inputs (about five per input pin) and repair
       add 10 to 20% to the placed count, and a ``WAYS`` chosen on
       synthesized cells lands above 194,000 placed cells.
     - minor
     - None. The planned size is a synthesized count, and the placed count is
       reported beside it.
     - routed count beside the synthesized one in the README: 176,568
       cells with tree, hold and repair buffers against 180,140 synthesized
       (``make check-targets`` at 7656ee1)
   * - C1
     - The bank trunk's offset was balanced on the average of the two
       corners, 20 ps. The trunk is mostly wire and the trees mostly cells,
       so one corner drifts from the other: at the tree stage the banks stood
       41.7 ps ahead at the slow corner and 6.6 ps at the fast one, and with
       the bank's latency at the pin's real slew about 10 ps behind the top
       at the fast corner, where hold into the banks is decided.
     - serious
     - The offset is balanced at the fast corner alone, 25 ps, and the slow
       corner's is reported (55 ps at the tree stage). The bank's insertion
       delay is the mean of its four clock tree path figures.
     - tree stage ``FLW-0967``; bank means by bank at both corners in
       ``make flat-timing`` (``runs/flat_timing.rst``)
   * - C2
     - One trunk buffer drove four bank clock pins over about 150 um, and the
       pins saw 125 to 140 ps of slew. That adds 23 ps (slow) and 11 ps
       (fast) to the bank's own latency, which its Liberty view, written
       without a driver, does not show to the top.
     - serious
     - Each column has a trunk buffer of its own driving its two pins, and
       column 1's stands below the keep-out. The pins see 31 to 42 ps.
     - tree stage (``runs/sendai_mob_clock_plan.rst``); flat timing
   * - C3
     - The hold budget into the bank allowed a launching top register to be
       27 ps early, leaving out the 5% early derate on its own latency. At
       263 ps of latency that is 13 ps, and a register 27 ps early changes
       the bank input about 11 ps before the 20 ps promise.
     - serious
     - The allowance is now (27 + offset - 20 - 0.05 x latency) / 0.95, about
       20 ps with the 25 ps offset. The earliest top register is 12 ps early
       at the tree stage.
     - flat timing, top's side against the budget: hold into every bank at
       the fast corner in both modes
   * - C4
     - The bank's SDC counts an output budget from the late arrival of the
       register nearest its mean, about 16 ps after the mean at the slow
       corner. Counted from the mean the marks left 222 ps after it, 6 ps
       inside the 228 ps that an 850 ps top share left, and a bank spending
       its whole signed-off share against a top spending its whole share
       would fail by about 26 ps.
     - serious
     - The marks give the top 820 ps and the replies 850 ps, so the bank
       keeps 36 ps and more over its figure from the mean. The budget text
       states the reference of the SDC against that of the budget.
     - bank sign-off run; flat timing, top's side against the budget
   * - C5
     - Hold out of the bank was said to need about 8 ps of wire after the
       top's capturing edge. The capturing register's hold time, the 8 ps
       uncertainty and 5% of its latency come to about 34 ps.
     - minor
     - The text gives 34 ps. The top's side is judged against it by the flat
       timing check.
     - flat timing, hold out of every bank
   * - C6
     - The bank's SDC adds the 8 ps hold uncertainty to its output hold
       check, and the top's capturing register adds its own, so the
       uncertainty is counted twice on that path.
     - minor
     - None. It only makes the bank's side conservative, and the budget text
       says so.
     - bank sign-off run
   * - C7
     - The hold-at-ports note said that the specification's limits give a
       least delay of 0 to every port group. They cover only the functional
       groups in ``func``; the scan and test ports and ``shift`` take 0 from
       the project's own configuration.
     - minor
     - The note says which limit comes from where.
     - ``lock`` and ``sdc`` of the top's sign-off run
   * - C8
     - The 850 ps ``func`` share of the chain inputs was argued from a scan
       capture at the functional clock, but with ``scan_en`` at 0 nothing
       travels on a chain input in ``func``.
     - minor
     - The chain inputs give the top 900 ps in ``func`` only so that the
       constraint is met. Their hold side matters in ``shift``, where it is
       unchanged.
     - flat timing, ``scan_in`` rows in both modes
   * - D1
     - The derivative keeps the three-way bank trunk, whose spine net crossed
       the keep-out on the west arm only. On the extracted three-way top the
       bank clock pins spread 28 ps at SS (west 188.6 to 197.0 ps, east
       169.0 to 170.8 ps), and the derivative's west arm is 105 um against
       94.5 um, about 35 ps by length squared, against a target of 10 ps.
     - serious
     - The root and arm buffers stand in the channels between banks, so both
       arms cross banks on M6, and drop buffers feed one line of column
       buffers that clears the keep-out's halo (``cts_post.tcl``). The ECO
       then sizes the column buffers on the extracted wires until no size
       narrows the spread further (``eco.tcl``, *Bank clock balance*).
     - ``make bank-clock-spread`` in ``make signoff`` at both
       configurations, SS, TT and FF on the sign-off extraction
   * - D2
     - The derivative's committed bump sites were a copy of the three-way
       die's (128 a net up to x = 390 um), so sign-off's IR run would feed
       no supply to the east 47 um and north 23.5 um of the 441 x 220.5 um
       die.
     - minor
     - The sites are written by the derivative's own floorplan
       (243 a net) and committed from it.
     - ``rebuilt`` and ``ir`` of the derivative top's sign-off run
   * - D3
     - The plan's chain table gave only the three-way chain length, 221
       flops a chain.
     - minor
     - The table gives 1,674 flops a bank and 279 a chain at four ways.
     - bank floorplan check (six chains of 279 flops); scan shift
       simulation at both configurations
   * - D4
     - At the derivative's bank placement the worst setup path after the
       allocation cone is ``scan_en`` into an entry flop's scan enable,
       -1.1 ps behind a BUFx2 that drives 15 pins at 88 ps slew. At three
       ways this group was already the bank's least setup (+8.6 ps).
     - minor
     - None in the plan. The bank's repair after the tree met it, and the
       derivative bank's sign-off layout keeps +17.9 ps on the test controls
       at SS (+8.6 ps at three ways), so the split stays as it is.
     - derivative bank sign-off run; ``make bank-side WAYS=4``
   * - E1
     - The plan started each new cell at the mean of the cells that it joins.
       Between the intake (west) and the counters (east) that mean lies in
       the keep-out's halo, so the first patch placed the new logic and 30 of
       the 40 new flops in the 20 um channel below the keep-out, 50 um from
       the counters, and its route began with 16,609 violations. All 32
       counter flops hung on one leaf buffer at up to 47 um, and their scan
       inputs came from flops on other leaves.
     - serious
     - Each new flop starts on its counterpart (CNT_FLUSH bit k, the refusal
       step, the reply accept flag, pipe 0's valid), joins its counterpart's
       clock leaf and follows it in its chain. Starts inside the keep-out's
       hard blockage move to its edge, and the patch stops if the placer
       moves a cell more than 20 um.
     - ``make eco1`` log (FLW-1112 to FLW-1115); sign-off of
       ``sendai_mob_eco1`` (slack, clocks, frozen); ``make eco1-scan-shift``
   * - E2
     - The plan named a bench patch that did not exist, and ``make
       eco1-sources`` applied ``eco/tb.patch`` only where present, so the
       released bench ran on the patched RTL. Its APB test expects PSLVERR at
       0x030, and its model has eight counters, so CNT_FULL was checked by no
       test.
     - serious
     - ``eco/tb.patch`` holds the model's ninth counter and a test of every
       refusal reason and the review's cases, and the make file names it, so
       a missing patch fails.
     - ECO bench runs (``designs/sendai_mob_eco1.json``); CI's ECO bench
   * - E3
     - The frozen table's exceptions could not be written before a run: the
       removed cells carry synthesis numbers, a clause for moved cells named
       nothing, and the repair round's clock changes (column buffer sizes,
       leaf swaps, own buffers) were left out.
     - serious
     - ``frozen_except.py`` writes the exceptions from the patch's list of
       removed cells, the new flops and the repair round's list with
       reasons, and ``rebuilt`` holds the committed copy to it. Goals bound
       ``cells_resized`` and ``cells_moved``.
     - ``frozen``, ``rebuilt`` and ``goals`` of the ECO's sign-off run
   * - E4
     - The interface did not say when a way counts as free. A record whose
       set's last entry is cleared at the end of the record's cycle 2 (by a
       flush of its cycle, a group retired two cycles earlier, or a replay)
       is refused, and CNT_REFUSE and CNT_FULL count it, but the interface
       gave no outcome.
     - minor
     - *Record intake* now says that a way is free when its entry is empty in
       the record's cycle 2, and that an entry cleared at the end of that
       cycle is not yet free.
     - bench ``test=random`` and ``test=refusal`` at both configurations,
       whose model takes the same rule
   * - E5
     - The interface gave PSLVERR for an address "not in the table", while
       the table lists 0x030 for a design that the released ones are not,
       and its reason 2 sentence named reasons 1 and 3 only.
     - minor
     - The text says "not mapped in that design", and names reasons 1, 3
       and 4.
     - bench ``test=apb`` (released designs: 0x030 gives PSLVERR; ECO
       design: 0x034 does)
   * - E6
     - The plan changed the counters' clock gate enable to include the new
       step, although a full-set step always comes with a refusal step of the
       same cycle. The comparison cut the flops, so it counted the enable as
       a changed pin and rebuilt its cone in the clock path.
     - minor
     - The gate's enable keeps the first eight counters' steps, so the gate
       and its enable stay as released (78 changed pins).
     - ``eco_diff.tcl`` status (78 pins, no clock gate pin); ``equiv`` of
       the ECO's sign-off run; ECO bench counter checks

SENDAI-MOB interface
====================

SENDAI-MOB records loads that complete ahead of older loads and holds them
until they retire. An invalidation or eviction from the L2 agent that hits a
recorded line marks the load. At retirement a marked load is re-read through
the L1D and its data compared, and a mismatch raises a squash. This document
gives what is seen at the ports and registers of the top ``sendai_mob`` and of
the hardened bank ``mob_bank``, fully enough to verify from.

Conventions
-----------

* Cycle 0 is the ``clk`` cycle in which a transfer is on the pins. A transfer
  on a valid/ready pair happens in a cycle in which both are high at the
  rising edge of ``clk`` that ends it.
* A line address is PA[47:6] (42 bits). PA[8:6] (``line[2:0]``) selects the
  bank, PA[13:9] (``line[7:3]``) the set and PA[47:14] (``line[41:8]``) the tag.
* A load-queue index is 8 bits, so the core has 256 loads in flight at most.
* Packed per-lane vectors hold lane ``n`` at bits ``[W*n+W-1:W*n]``. Pipe 0 of
  the record intake holds the oldest load of its cycle.
* The parameter ``WAYS`` (package ``mob_pkg``, 2 to 6, set to 3 at the first synthesis) is the number
  of ways of a bank. Every bank has 32 sets of ``WAYS`` entries.

Ports of ``sendai_mob``
-----------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ====== ==============================================
port          dir   width edge   meaning
============= ===== ===== ====== ==============================================
clk           in    1     south  core clock, 900 MHz
rst_n         in    1     south  core domain reset, active low, asynchronous
                                 assertion
pclk          in    1     north  APB clock, 100 MHz, asynchronous to ``clk``
presetn       in    1     north  APB domain reset, active low, asynchronous
                                 assertion
test_mode     in    1     north  bypasses the reset synchronizers and enables
                                 every clock gate; 0 in functional use
scan_en       in    1     north  scan shift enable; 0 in functional use
scan_in       in    54    north  scan chain inputs
scan_out      out   54    north  scan chain outputs
============= ===== ===== ====== ==============================================

Scan chain ``c`` of bank ``b`` is on ``scan_in[6*b+c]`` and ``scan_out[6*b+c]``
(six chains a bank). Bits 48 to 52 are the top's ``clk`` chains and bit 53 its
``pclk`` chain. In ``shift`` mode ``clk`` and ``pclk`` both carry the scan
clock, ``test_mode`` and ``scan_en`` are 1 and both resets are held released.

With ``test_mode`` at 1 and ``scan_en`` at 0 (capture) every clock gate is
open. A bank's entry table then keeps its lines
while no record, flush or free is taken, so a capture cycle with quiet ports
leaves the checker's state unchanged. The replay unit's address, data and
index registers have no enable besides their clock gate, so they follow their
inputs in every cycle with ``test_mode`` at 1.

Record intake (west)
~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ===================================================
port            dir   width meaning
=============== ===== ===== ===================================================
ld_valid        in    3     a record on pipe ``p``
ld_line         in    126   line address of each pipe
ld_index        in    24    load-queue index of each pipe
ld_ready        out   1     records are taken; high whenever the core domain
                            is out of reset
ld_reply_valid  out   3     a reply on pipe ``p``, in cycle 4 of its record
ld_reply_accept out   3     1: recorded; 0: refused
ld_reply_index  out   24    the index of the record replied to
=============== ===== ===== ===================================================

Replay read port (west)
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ===================================================
port            dir   width meaning
=============== ===== ===== ===================================================
l1d_req_valid   out   1     a replay read of one 8-byte word
l1d_req_addr    out   45    PA[47:3] of the word
l1d_req_ready   in    1     the L1D takes the request
l1d_resp_valid  in    1     the word is returned (no ready)
l1d_resp_data   in    64    the word
=============== ===== ===== ===================================================

Retirement check and flush (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== =================================================
port              dir   width meaning
================= ===== ===== =================================================
ret_valid         in    1     a retirement group
ret_ready         out   1     groups are taken
ret_epoch         in    1     the group's epoch bit
ret_count         in    3     loads in the group, 1 to 4, from slot 0
ret_index         in    32    load-queue index of each slot
ret_recheck       in    4     the slot's load is to be treated as marked
ret_addr          in    45    PA[47:3] of the word that slot 0 loaded
ret_data          in    64    the data that slot 0 loaded
ret_resp_valid    out   1     the response to a group, in its cycle 3
ret_resp_cancel   out   1     the group was cancelled; nothing retired
ret_resp_retired  out   3     loads retired from slot 0, 0 to 4
ret_resp_stop     out   1     slot ``ret_resp_retired`` holds a marked load
ret_replay_valid  out   1     the result of a value replay
ret_replay_squash out   1     1: data mismatch, squash; 0: match, retired
ret_replay_index  out   8     index of the replayed load
flush_valid       in    1     a flush
flush_index       in    8     the first flushed load-queue index
flush_count       in    9     the number of flushed loads, 1 to 256
================= ===== ===== =================================================

Invalidation channel (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ===== ===== =======================================================
port        dir   width meaning
=========== ===== ===== =======================================================
l2_valid    in    1     an invalidation or eviction of one line
l2_line     in    42    its line address
l2_ready    out   1     high whenever the core domain is out of reset
=========== ===== ===== =======================================================

APB (north)
~~~~~~~~~~~

============= ===== ===== =====================================================
port          dir   width meaning
============= ===== ===== =====================================================
apb_psel      in    1     APB4 select
apb_penable   in    1     APB4 enable
apb_pwrite    in    1     APB4 write
apb_paddr     in    12    byte address; bits 1:0 are ignored
apb_pwdata    in    32    write data
apb_pstrb     in    4     write strobes
apb_pprot     in    3     accepted and not used
apb_prdata    out   32    read data
apb_pready    out   1     transfer complete
apb_pslverr   out   1     transfer error
============= ===== ===== =====================================================

All inputs on the west, south and east edges belong to ``clk``; the APB
inputs belong to ``pclk``.

Normal operation
----------------

Record intake
~~~~~~~~~~~~~

A load presents a record once, when it completes ahead of an older load. Up to
three records are taken in a cycle in which ``ld_ready`` is high; pipes with
``ld_valid`` low carry nothing. Every record taken gets exactly one reply, on
the same pipe, in cycle 4, with its index in ``ld_reply_index``. Replies of
one cycle's records come together. The intake never stalls.

A record is placed in the bank that ``line[2:0]`` selects, in the set that
``line[7:3]`` selects. It is refused when:

1. the table is disabled (``CTRL.TABLE_EN`` is 0) in the cycle after it is
   taken;
2. a flush taken in the same cycle covers its index;
3. its set has no free way;
4. no assignment of distinct free ways serves it beside the older pipes of
   the same cycle that the bank places.

Each way of a bank has one write port, so the records of one cycle for one
bank must get distinct ways even where their sets differ. The bank places the
records of a cycle as follows. Pipe 0 is placed if any free way serves it.
Pipe 1 is then placed if pipes 0 (where placed) and 1 can be served by
distinct free ways, and pipe 2 likewise after both. Among the assignments of
distinct free ways to the placed pipes, the bank takes the one that gives
pipe 0 its lowest possible way, then pipe 1 its lowest, then pipe 2 its lowest.
With ``WAYS`` = 2 a third record for one bank is always refused.

A way is free for a record when its entry is empty in the record's cycle 2,
the cycle at whose end the bank places it. An entry that a flush, a
retirement or a replay clears at the end of that same cycle is not yet free
for it.

A refusal for reasons 1, 3 or 4 sets the load's conflict bit at the end of
cycle 3, so that the load is value-replayed when it retires. A record refused
for reason 2 sets nothing, because its load is gone, even where reason 1, 3 or 4
holds too.
A refused record is never presented again. A group that reads the conflict bit
in cycle 1 or 2 of a refused record still sees it clear; this is safe because
an invalidation of the line reaches the bit within the four-cycle bound.

Each record taken clears the conflict bit of its index at the end of cycle 1,
whether or not it is then placed.

Invalidation
~~~~~~~~~~~~

One invalidation is taken in every cycle in which ``l2_valid`` and
``l2_ready`` are high. An invalidation marks every entry of its bank and set
that holds its line (same tag) and that is valid both before and after the
invalidation's cycle 2 allocations, and every record of the same line taken in
the same cycle 0 that is placed. Every marked entry's index has its conflict
bit set at the end of cycle 4, whether or not it was marked before. An entry
whose stored word fails parity, or whose stored index differs from its index
flops, counts as holding the line. A lookup that finds one or more such
entries counts one parity error.

Records and invalidations of one line meet as follows.

===================================== ========================================
order                                 outcome
===================================== ========================================
record in cycle ``t``, invalidation   marked
in cycle ``t`` or later, entry valid
before and after the invalidation's
cycle 2
record and invalidation both in       marked, through the same-cycle compare
cycle ``t``
invalidation in cycle ``t``, record   not marked; the neighbour rules make
in cycle ``t+1`` or later             this load's data new
invalidation after the entry is       not marked
freed or flushed (entry freed at the
end of the invalidation's cycle 2 or
earlier)
===================================== ========================================

Conflict vector
~~~~~~~~~~~~~~~

The top holds 256 conflict bits, one for each load-queue index, all 0 after
reset. A bit is set by a mark (end of cycle 4 of the invalidation) or by a
refusal (end of cycle 3 of the record). It is cleared by a record taken with
that index (end of its cycle 1), by a flush that covers it (end of the flush's
cycle 1), when its load retires in a group (end of the group's cycle 3) and
when its replay matches (end of the cycle in which ``ret_replay_valid`` is
high). A clear wins over a set in the same cycle.

Retirement check
~~~~~~~~~~~~~~~~

A group of ``ret_count`` loads in program order is taken in a cycle in which
``ret_valid`` and ``ret_ready`` are high. Slot 0 also carries the word address
and data that its load read. A load is marked if its conflict bit is 1 when it
is read, in the group's cycle 1, or if its ``ret_recheck`` bit is 1. A bit read
in the cycle in which a mark or refusal sets it returns the old value.

The block keeps an expected epoch, 0 after reset. Every group taken gets one
response in its cycle 3.

* A group whose epoch differs from the expected epoch is cancelled
  (``ret_resp_cancel`` = 1, ``ret_resp_retired`` = 0, ``ret_resp_stop`` = 0).
* Otherwise the leading unmarked loads retire. If all ``ret_count`` loads
  retire, ``ret_resp_stop`` is 0. If a marked load is found at slot ``k``,
  ``ret_resp_retired`` = ``k``, ``ret_resp_stop`` = 1 and the expected epoch
  flips at the end of cycle 2, so that every later group of the old epoch is
  cancelled.

After a stop at ``k`` > 0 the core sends its next group with the other epoch,
beginning at the marked load. When the marked load is in slot 0 (``k`` = 0),
the block replays it. ``ret_ready`` is low from cycle 3 of that group until
the cycle in which ``ret_replay_valid`` is high, inclusive, and high at every
other time out of reset. The replay's latency has no bound: it waits for the
L1D. The replay unit
sends one ``l1d_`` request for the group's ``ret_addr``, holding it until
``l1d_req_ready``, takes the next ``l1d_resp_valid`` and compares all 64 bits
with ``ret_data``. ``ret_replay_valid`` is then high for one cycle, with
``ret_replay_index`` the index of slot 0.

* A match (``ret_replay_squash`` = 0) retires the load and clears its
  conflict bit and its bank entry.
* A mismatch (``ret_replay_squash`` = 1) raises a squash. The core then sends
  a flush from that load before it presents retirement again.
* With ``CTRL.REPLAY_EN`` at 0 a marked load in slot 0 is squashed without an
  L1D read, three cycles after its response.

Either result ends the stop. The expected epoch does not flip at the result,
so a group held on ``ret_valid`` while ``ret_ready`` was low keeps the old
epoch and is cancelled when it is taken. The first request leaves no
earlier than the cycle after the group's response, and the result comes no
earlier than two cycles after the response data, so every response to an
earlier group precedes the result.

Retired loads free their bank entries. Each bank compares the retired indices
with its index flops and clears matching valid bits at the end of the group's
cycle 4 (cycle 1 after ``ret_replay_valid`` for a matched replay).

Flush
~~~~~

A flush taken in cycle 0 covers the ``flush_count`` indices from
``flush_index`` upward, wrapping from 255 to 0. Counts of 0 or above 256 are
not used. It clears the conflict bits at the end of cycle 1 and every bank
entry in range at the end of cycle 2. It applies to every record taken in its
own cycle or earlier: a record of the same cycle in range is refused, and
records of later cycles are not touched.

APB registers
-------------

Every register is held in the core domain and reached through a handshake
from ``pclk``, so every access has wait states. An access completes with
``apb_pslverr`` 1 and no effect when the core domain is in reset, when the
address is not mapped in that design (the table below, where CNT_FULL is
mapped only in the design of functional ECO 1), or when it writes a read-only
register.

======= =========== ===== ======= ============================================
address name        type  reset   meaning
======= =========== ===== ======= ============================================
0x000   CTRL        RW    0x7     bit 0 TABLE_EN: records may be placed;
                                  bit 1 REPLAY_EN: marked loads are replayed;
                                  bit 2 COUNT_EN: counters count; other bits
                                  read 0
0x010   CNT_ACCEPT  RO    0       records placed
0x014   CNT_REFUSE  RO    0       records refused
0x018   CNT_INV     RO    0       invalidations taken
0x01C   CNT_MARK    RO    0       entries whose bank conflict flop goes from 0
                                  to 1, a record placed already marked by the
                                  same-cycle compare included
0x020   CNT_REPLAY  RO    0       value replays started (with an L1D read)
0x024   CNT_SQUASH  RO    0       squashes raised
0x028   CNT_PARITY  RO    0       lookups that found a parity error or an
                                  index mismatch
0x02C   CNT_FLUSH   RO    0       flushes taken
0x030   CNT_FULL    RO    0       records refused for reason 3 or 4 of *Record
                                  intake* and for neither reason 1 nor 2
                                  (functional ECO 1 only)
======= =========== ===== ======= ============================================

CNT_FULL exists only in the design of functional ECO 1 (level
``sendai_mob_eco1``). In the released three-way design and the four-way
derivative, 0x030 is not mapped, so an access to it completes with PSLVERR.
In every design, addresses from 0x034 upward are not mapped.

A write to CTRL takes byte 0 where ``apb_pstrb[0]`` is 1. It takes effect in
the core domain before ``apb_pready`` rises; the cycle in which it does is free
with respect to traffic on the other ports. A counter read returns a snapshot
taken in one ``clk`` cycle during the access. Counters count events of the
cycles in which COUNT_EN is 1, wrap at 2^32 and clear only on ``rst_n``.
Events are counted in the cycle in which they are decided: records at the
reply, invalidations and flushes in the cycle after they are taken, marks and
parity errors in cycle 4 of the invalidation, replays when the L1D request
is taken, squashes at the result. COUNT_EN of that cycle decides whether an event counts. An
invalidation taken in the last cycle before COUNT_EN falls to 0 is therefore
not counted, while a record replied to in that cycle is.

Resets
------

Each domain's reset asserts asynchronously and releases through a
synchronizer and two more reset stages. Every ready output (``ld_ready``,
``l2_ready``, ``ret_ready``) is low from the cycle in which ``rst_n`` asserts
until the logic behind it has left reset, and ``apb_pready`` is low while ``presetn`` is
asserted. No port takes a transfer while the logic behind it is in reset, and
a transfer in flight when its domain's reset asserts gets no reply. The flush
port has no ready, so the core presents no flush while ``ld_ready`` is low.

``rst_n`` alone
   Every core-domain register returns to its reset value: all bank entries
   and conflict bits clear, CTRL returns to 0x7, counters to 0, the expected
   epoch to 0, and the replay unit to idle. Replies, responses and replay
   results owed for transfers taken before the reset are not given, and
   every valid output (``ld_reply_valid``, ``ret_resp_valid``,
   ``ret_replay_valid``, ``l1d_req_valid``) is low from the cycle in which
   ``rst_n`` asserts. An APB access begun while ``rst_n`` is low completes
   with PSLVERR and no effect, except just after ``presetn`` rises (below).
   One in flight when ``rst_n`` asserts completes with PSLVERR, or with OKAY
   where its core side had finished within three ``pclk`` periods of the
   assertion; the reset undoes its effect either way. One begun within 40 ns after
   ``rst_n`` rises may complete either way. The APB side is not reset.
``presetn`` alone
   The APB side returns to idle and an access in flight is abandoned.
   Whether it takes effect in the core domain is settled before ``presetn``
   rises, and it never takes effect in part. CTRL and
   the counters keep their values, and the core ports carry on.

Minimum lengths, derived in the plan:

======== ========================== ==========================================
reset    minimum low time           reason
======== ========================== ==========================================
rst_n    40 ns                      three ``pclk`` periods for the APB side to
                                    see it and drop its request, and two
                                    ``clk`` cycles for the core side to see the
                                    request drop, with margin
presetn  60 ns                      four ``pclk`` periods for the synchronizer
                                    and the two reset stages, and two more for
                                    the core side of the handshake to see the
                                    request drop and answer
======== ========================== ==========================================

After ``rst_n`` rises, ``ld_ready``, ``l2_ready`` and ``ret_ready`` rise
together, at most eight ``clk`` cycles later; a transfer in the first cycle in
which they are high is taken normally. ``apb_psel`` may first be high at the
``pclk`` rising edge after the first one at which ``presetn`` is high. An
access begun within 60 ns after ``presetn`` rises while ``rst_n`` is low is
judged once the APB side has left reset. If ``rst_n`` rises within 40 ns of
the access's start, it may complete either way: OKAY with its effect, or
PSLVERR with none. Read data is 0 when ``apb_pslverr`` is 1.

Rules for the neighbours
------------------------

The block is correct only if its neighbours keep these rules; the testbench's
stimulus keeps them.

1. A load that read a line before the line's invalidation took effect in the
   L1D presents its record no later than the cycle in which the invalidation
   is presented here.
2. At most one record of a load-queue index is taken between the load's
   allocation and its retirement or flush. A record of a reused index comes no
   earlier than the cycle after the response or replay result that retired the
   old load, or the cycle after the flush that removed it.
3. A refused record is never presented again.
4. Groups are in program order. The core flips its epoch at every response
   with ``ret_resp_stop`` high, as the block flips its expected epoch, and a
   group that it presented with the old epoch is cancelled. The next group of
   the new epoch begins at the load to retire next: the marked load after a
   stop at ``k`` > 0, and after a replay (stop at slot 0) the load after the
   replayed one once ``ret_replay_valid`` shows a match. After a stop at
   ``k`` > 0 the core may present that group in the cycle of the response. A
   group presented while ``ret_ready`` is low stays on the pins until it is
   taken.
5. After a squash the core sends a flush from the squashed load before it
   presents retirement again. A flush never covers a load of a group taken
   with the current epoch and not yet answered. A group of the old epoch, held
   on the pins or taken, is cancelled, and a flush may cover its loads.
6. When an older load's replay result arrives, the core sets ``ret_recheck``
   for every younger load that completed without a record, until that load
   retires.
7. The L1D answers each replay read exactly once, in a later cycle than the
   request is taken, and cancels an outstanding read when ``rst_n`` asserts,
   never answering it after the release.
8. ``ret_count`` is 1 to 4 and ``flush_count`` 1 to 256.
9. No flush is presented while ``ld_ready`` is low, and a group presented with
   ``ret_valid`` stays on the pins, unchanged, until it is taken.

Ports of ``mob_bank``
---------------------

The bank is driven by the top's registers and every input is registered at
the bank's pin; every output comes from a register. All ports are on the edge
that faces the spine and belong to ``clk``. In the bank's own cycles, cycle 1
is the cycle in which an input is on its pins, matching the top's cycle 1.

============= ===== ============= =============================================
port          dir   width         meaning
============= ===== ============= =============================================
clk           in    1             core clock
reset         in    1             synchronous reset from the top, active high
rec_valid     in    3             a record for this bank on pipe ``p``
rec_set       in    15            set of each pipe
rec_tag       in    102           tag of each pipe
rec_index     in    24            index of each pipe
inv_valid     in    1             an invalidation for this bank
inv_set       in    5             its set
inv_tag       in    34            its tag
flush_valid   in    1             a flush
flush_index   in    8             first flushed index
flush_count   in    9             flushed loads, 1 to 256
free_valid    in    4             a retired load on slot ``s``
free_index    in    32            its index
rec_accept    out   3             the pipe's record was placed (cycle 3)
mark_valid    out   WAYS          a mark in the way's slot (cycle 4)
mark_new      out   WAYS          the entry's conflict flop was 0
mark_index    out   8*WAYS        the marked entry's index
parity_error  out   1             the lookup found a parity error (cycle 4)
test_mode     in    1             clock gate test enable
scan_en       in    1             scan shift enable
scan_in       in    6             scan chain inputs
scan_out      out   6             scan chain outputs
============= ===== ============= =============================================

``rec_accept``, ``mark_*`` and ``parity_error`` are high for one cycle. In a
cycle in which ``rec_valid[p]`` was 0, ``rec_accept[p]`` is 0. The flush
inputs carry every flush. The bank clears matching entries among those valid
before the cycle, and refuses a record on its pins in the same cycle whose
index the flush covers, so that the top's cycle-1 broadcast carries no range
compare. ``mark_new`` is 0 and ``mark_index`` is undefined while
``mark_valid`` is 0.

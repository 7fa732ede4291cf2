Ferret-TMR interface
====================

Ferret-TMR keeps every timer of the DPU that is due within the next 256 ticks.
Eight request ports on the west edge arm and cancel timers, and eight expiry
ports on the east edge deliver each timer as an event in the tick in which it
falls due. Software sets the tick length and the enables, and reads the
counters, over APB. This document gives what is seen at the ports and
registers, fully enough to verify the design from it.

All main-domain ports are sampled and driven on the rising edge of ``clk``.
A valid/ready transfer happens at an edge where both are high. A sender never
withdraws ``valid`` or changes its data before the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - main reset, asynchronous, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, asynchronous, active low
   * - ``req_valid``
     - in
     - 8
     - clk
     - a request is offered on port *p*
   * - ``req_ready``
     - out
     - 8
     - clk
     - port *p* takes a request at this edge
   * - ``req_data``
     - in
     - 8 x 96
     - clk
     - request of port *p* in bits ``96*p+95 : 96*p``
   * - ``rsp_valid``
     - out
     - 8
     - clk
     - an arm response for port *p*, one cycle wide
   * - ``rsp_data``
     - out
     - 8 x 24
     - clk
     - response of port *p* in bits ``24*p+23 : 24*p``
   * - ``exp_valid``
     - out
     - 8
     - clk
     - an expiry event is offered on port *q*
   * - ``exp_ready``
     - in
     - 8
     - clk
     - port *q* takes the event at this edge
   * - ``exp_data``
     - out
     - 8 x 64
     - clk
     - event of port *q* in bits ``64*q+63 : 64*q``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - the access completes
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - the access failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7 each
     -
     - scan chains (see below)

Responses have no ready, because the request pipelines take every response.
At most one response leaves a port in a cycle.

Scan chains are one for each shard (chains 0 to 3 for ``u_shard0`` to
``u_shard3``), one for the sequencer (4), one for the top's ``clk`` domain (5)
and one for the top's ``pclk`` domain (6). In the RTL ``scan_out`` is driven
low and ``scan_in`` is unread, since the chains are stitched in the layout.

Requests
--------

A request is an arm or a cancel, chosen by bit 95.

.. list-table:: Arm (bit 95 = 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95
     - ``op``
     - 0
   * - 94:90
     - ``tag``
     - returned in the response
   * - 89:82
     - ``delay_m1``
     - delay in ticks, minus one (1 to 256 ticks)
   * - 81:72
     -
     - reserved, ignored
   * - 71:40
     - ``flow``
     - flow number, selects the home shard
   * - 39:0
     - ``context``
     - returned in the event; bits 39:37 select the expiry port

.. list-table:: Cancel (bit 95 = 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95
     - ``op``
     - 1
   * - 94:89
     -
     - reserved, ignored
   * - 88:72
     - ``handle``
     - the handle that the arm's response gave
   * - 71:40
     -
     - reserved, ignored
   * - 39:0
     - ``context``
     - the arm's context; a cancel with any other finds no timer

The home shard of an arm is the XOR of the sixteen 2-bit pairs of ``flow``
(``flow[1:0] ^ flow[3:2] ^ ... ^ flow[31:30]``). A cancel goes to the shard
that its handle names.

Handle and response
-------------------

.. list-table:: Handle (17 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 16:15
     - ``lap``
     - deadline bits 9:8
   * - 14
     - ``migrated``
     - the timer is stored in the next shard on the ring
   * - 13:12
     - ``shard``
     - home shard
   * - 11:4
     - ``slot``
     - deadline bits 7:0
   * - 3:0
     - ``index``
     - way (``migrated`` = 0) or migration number (``migrated`` = 1)

.. list-table:: Response (24 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:19
     - ``tag``
     - the arm's tag
   * - 18:17
     - ``status``
     - 0 armed, 1 retry, 2 full; 3 is not used
   * - 16:0
     - ``handle``
     - valid when ``status`` is 0, else zero

Every arm gets exactly one response on the port that it came in on.
Responses of one port can come back in another order than their arms, so the
tag matches them. The time to a response is not bounded. A cancel gets no
response; its outcome shows only in the counters and in whether the timer's
event is delivered.

Expiry events
-------------

.. list-table:: Event (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:40
     - ``deadline``
     - the tick at which the timer fell due
   * - 39:0
     - ``context``
     - the arm's context

An event leaves on port ``context[39:37]``.

Each port has a queue of 128 events, and one more event can wait at its pins
with ``exp_valid`` high. A port whose queue holds events sends one in every
cycle in which ``exp_ready`` is high, also while events for it keep arriving.
Those wait inside the sequencer, and their tick stays open, until the port
can take them without missing a cycle, which is once its queue has run empty
or while ``exp_ready`` is low. So while every port is backlogged, eight events
leave per cycle. For example, a port released with a full queue and events of
its open tick still waiting sends all of them in consecutive cycles, and the
tick closes only after the last has entered the queue. A port that is held
fills its queue to 128 events, and then the tick in progress stays open.

Time and deadlines
------------------

Time is counted in ticks, from tick 0 at the end of a main reset. The
prescaler raises a tick every ``PRESCALE`` cycles of ``clk`` while ``TICK_EN``
is set. The newest tick that has fallen due is *now*. A tick is *opened* when
the wheel starts to scan it, and *closed* when every shard and the ring have
delivered all of its timers to the port queues. A shard has *drained the
ring* for a tick once it has scanned that tick, received its predecessor's
marker for it (which follows every migration of that tick), and sent its late
events. Ticks are opened one at a
time, in order, and the next opens only when the last one has closed. Ticks
that fall due meanwhile are *owed* (``OWED`` = *now* minus the last opened
tick), and are opened back to back, so the wheel can fall behind real time
but never skips or reorders a tick.

An arm with delay *d* gets deadline *now* + *d*, with *now* as the home shard
sees it when the arm reads its slot's status. If *now* minus the last tick
that the home shard has started to scan, plus *d*, passes 256, the arm is
answered with status retry and nothing is stored, because its slot would
alias a slot not yet scanned. The shard's view lags the registers by up to 8
cycles, so within 8 cycles of a tick falling due or opening the outcome of an
arm at exactly that limit is free. Software may retry it once the wheel has
caught up.

An armed timer's event is queued for its port in the tick of its deadline,
that is after the tick opens and before the next one opens, unless the timer
is cancelled first, and at most once. Events of one port leave in order of
deadline. Within one tick their order is free. Tick 0 counts as opened and
closed at the end of a reset, so the first tick to fall due is tick 1. Ticks
can fall due during the status clear after a reset, and are opened once it
has finished. A tick that falls due while ``OWED`` stands at 65,535 is lost
(*now* stops advancing) and sets ``ERROR.OWED_SAT``.

Storage and migration
---------------------

Each shard has 256 slots of ``WAYS`` ways (12 in this design). A slot holds the
timers of one deadline. An arm takes the lowest free way of slot
``deadline[7:0]`` in its home shard and is answered armed, with ``migrated`` =
0 and the way as index.

When the slot is full, the home shard gives the timer the slot's next
migration number (0 to 15, handed out in order and reset when the slot is
scanned), answers armed with ``migrated`` = 1, and sends the timer on the ring
to the next shard (0 to 1 to 2 to 3 to 0). When a slot has used all sixteen
numbers since its last scan, a further arm into it is answered full and
nothing is stored. The next shard stores the timer in the lowest free way of
the same slot. If that slot is full too, the timer is dropped: counted in
``DROPS``, ``ERROR.DROP`` is set, and no event leaves for it. Migration is one
hop only. A migrated timer that reaches the next shard after that shard has
scanned its deadline leaves at once as a late event (counted in ``LATE``),
still within its deadline's tick.

Cancels
-------

A cancel of a native timer (``migrated`` = 0) clears the way that its handle
names if that way holds a live native timer with the same context and the same
lap (deadline bits 9:8). Otherwise it counts a miss. The lap keeps a late
cancel of an expired timer from clearing a newer timer of the same flow in the
same way.

A cancel of a migrated timer is forwarded from the home shard's input register
onto the ring, ahead of any of the home shard's own migrations that are still
waiting for the ring. The next shard reads the whole slot. If it holds a live
migrated timer with the cancel's number, lap and context, that timer is
cleared. If not, a cancel whose timer that shard's scan has already delivered
counts a miss. Otherwise, also when the timer has already left as a late
event, while the next shard has not yet drained the ring for the timer's
deadline (see Time and deadlines), the cancel is kept there as a tombstone (two
entries per slot), because the timer can still be on the ring behind it and
the shard keeps no record of the late events that it has sent. A timer that
arrives and matches a tombstone is cancelled, also when its slot is full, and
the entry is freed. A tombstone is void once the
ring has drained for its tick, and counts nothing. A cancel that finds
neither the timer nor a free tombstone entry counts a miss and sets
``ERROR.TOMB_FULL``. A cancel that arrives after the ring has drained for its
deadline counts a miss and changes nothing. Every forwarded cancel is counted
in ``SEARCHES``. Migration numbers are spent when they are given out, also for
a timer that is later dropped, and a cancel never frees one. An arm is checked
for retry before it is checked for full.

A handle is cancelled at most once, and a cancel must be issued within 512
ticks of its timer's deadline. Outside these rules the outcome of a cancel is
free, and it may clear a newer timer of the same context in the same way.

A cancel accepted at a west pin at least 11 cycles before the home shard's
status pipeline takes the scan of its slot, without contention, takes effect
before that scan. For a migrated timer the same holds with the next shard's
scan. After that the outcome is free: the timer is cancelled or delivered,
never both, and a miss is counted when it is delivered, except that a cancel
which reaches the next shard between its timer's late event and the drain
counts nothing (see Cancels). Without contention
means that no other request is ahead of the cancel at its port or in the
shards that it reaches, and no ring flit or scan enters their status pipelines
until it takes effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Arms from several ports to one shard in one cycle
     - Served in round-robin order, one per shard every two cycles or more.
       Which takes which way is free, and each gets a distinct handle.
   * - Requests of one port to one shard
     - Take effect in the order taken.
   * - Arm and cancel on one slot in one cycle from two ports
     - Order free. The cancel succeeds only if its own timer was armed
       earlier.
   * - Cancel racing the scan of its slot
     - See the 11-cycle rule above. Either cancelled or delivered, never both.
   * - Arms with delay 1 and 256 around a tick
     - Deadline *now* + *d*. An arm never lands in a slot already scanned for
       its deadline, so every armed timer is delivered.
   * - A migrated timer and its cancel
     - The cancel follows the timer to the next shard and clears it there, or
       waits there as a tombstone until the ring has drained if it finds the
       timer neither there nor delivered by the scan (see Cancels).
   * - Two migrations into one full slot
     - Distinct numbers, both answered armed; both stored if the next slot has
       room, else the one that finds it full is dropped.
   * - Both tombstone entries in use
     - A third cancel for a timer not yet arrived counts a miss and sets
       ``ERROR.TOMB_FULL``.
   * - Events arriving for a port whose queue holds events
     - The port sends one event in every cycle with ``exp_ready`` high. The
       arrivals wait, with their tick open, until the queue has run empty or
       ``exp_ready`` is low, and then leave in deadline order behind the
       queue's events.
   * - A queue full while ticks fall due
     - The sequencer stops taking expiries, the tick stays open, the ticks
       that fall due are owed and ``OWED`` rises. Arms still store, with the
       retry rule above.
   * - Owed ticks
     - Opened back to back once the queues drain. Their events carry their own
       deadlines.
   * - APB access during a main reset
     - Completed with ``apb_pslverr`` high, read data zero, no effect.
   * - ``PRESCALE`` write
     - Each count takes ``PRESCALE`` in its first cycle with ``TICK_EN`` set,
       so a count in progress, running or held, finishes at the old value,
       and one not yet begun takes the new value.
   * - ``TICK_EN`` cleared
     - No tick falls due while it is low, and the count in progress is held.
       Owed ticks are still opened and delivered.
   * - ``REQ_EN`` cleared
     - ``req_ready`` is low on every port from the fourth rising edge of
       ``clk`` after the write's ``apb_pready``. Requests already taken are
       completed.

Registers
---------

Registers are 32 bits at word addresses. Unused bits read zero and ignore
writes, and writes to read-only registers are ignored without an error. An
access to an address not listed or not word aligned, or a write of
``PRESCALE`` whose bits 12:0 lie outside 64 to 4,096, completes with
``apb_pslverr`` and has no effect. Counters count
events since the last main reset and wrap at 2^32.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``TICK_EN``, bit 1 ``REQ_EN``
   * - 0x004
     - ``PRESCALE``
     - RW
     - 4096
     - bits 12:0, cycles of ``clk`` per tick, 64 to 4,096
   * - 0x008
     - ``TICK``
     - RO
     - 0
     - bits 23:0, the last tick opened
   * - 0x00C
     - ``OWED``
     - RO
     - 0
     - bits 15:0, owed ticks, saturating at 65,535
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``READY`` (every shard has cleared its slots), bit 1 ``OPEN``
       (a tick is open)
   * - 0x014
     - ``ERROR``
     - W1C
     - 0
     - bit 0 ``DROP``, bit 1 ``TOMB_FULL``, bit 2 ``OWED_SAT``
   * - 0x020
     - ``ARMS``
     - RO
     - 0
     - arms answered armed
   * - 0x024
     - ``MIGRATIONS``
     - RO
     - 0
     - arms sent to the next shard
   * - 0x028
     - ``CANCELS``
     - RO
     - 0
     - cancels taken at the west pins
   * - 0x02C
     - ``MISSES``
     - RO
     - 0
     - cancels that count a miss (see Cancels)
   * - 0x030
     - ``DROPS``
     - RO
     - 0
     - migrated timers dropped in a full slot
   * - 0x034
     - ``EXPIRIES``
     - RO
     - 0
     - events that left the east pins
   * - 0x038
     - ``LATE``
     - RO
     - 0
     - late events
   * - 0x03C
     - ``SEARCHES``
     - RO
     - 0
     - forwarded cancels that read a slot in the next shard
   * - 0x040
     - ``RETRIES``
     - RO
     - 0
     - arms answered retry or full

Each counter is the sum over the four shards. Each counter and each
``ERROR`` bit may lag the ports by up to 8 cycles. ``CANCELS`` counts at the west pins, ``EXPIRIES`` at the east
pins, and ``LATE`` when the late event is made.

APB
---

The registers follow the APB protocol on ``pclk``. A transfer is a setup
phase, one cycle with ``apb_psel`` high and ``apb_penable`` low, and then an
access phase with ``apb_penable`` high until ``apb_pready`` is high. The
bridge opens an access on ``apb_psel`` and counts the phases itself, so it
does not read ``apb_penable``. It relies on the master for the following:

- Every transfer opens with a setup phase of exactly one cycle, and
  ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` are valid in it. The bridge
  takes them at the end of that cycle.
- The access phase follows at once and lasts until ``apb_pready`` is high.
- In the cycle after ``apb_pready``, ``apb_psel`` is either low or opens the
  setup phase of the next transfer, so transfers may follow back to back with
  ``apb_psel`` held high.

In turn the bridge never raises ``apb_pready`` in the setup phase or outside
a transfer, keeps it low in the first cycle of every access phase, and holds
it high for exactly one cycle. ``apb_prdata`` and ``apb_pslverr`` are valid
in that cycle. Each access is passed to the main domain and back, so it takes
several ``pclk`` cycles. While the main domain is in reset, an access ends
with ``apb_pslverr`` and read data zero (see Resets).

Resets
------

``rst_n`` resets the main domain, and ``presetn`` the APB side of the
register bridge. Each is taken into its own domain by a two-stage
synchroniser, so either may be asserted and released at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Ports during reset
   * - ``rst_n``
     - 40 ns
     - every main-domain register, the tick, owed ticks, counters, errors,
       the enables, the prescale value, the queues; then each shard writes
       all 256 status words to zero (256 cycles)
     - ``req_ready`` low from the second rising edge of ``clk`` after
       ``rst_n`` falls, ``rsp_valid`` low from the third and ``exp_valid``
       from the fourth, and a response or event taken before then is valid;
       APB accesses end with ``apb_pslverr``
   * - ``presetn``
     - 40 ns
     - the APB side of the bridge; an access in progress is abandoned
     - ``apb_pready`` low from the third rising edge of ``pclk`` after
       ``presetn`` falls
   * - both
     - 40 ns
     - all of the above
     - all of the above

``STATUS.READY`` rises and requests are taken once the status clear has
finished and ``REQ_EN`` is set. Timers armed before a main reset are lost and
never expire. A reset of the APB side alone changes no register; a write that
it interrupts takes effect or not, and a read returns nothing. An access may
start in the first ``pclk`` cycle after ``presetn`` is released.

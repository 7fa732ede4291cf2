Protocol models
===============

The ring between the shards and the status pipeline inside each shard are
model-checked in Murphi before the shard's RTL is written. Both models are run
by ``make model`` with the Rumur checker, outside CI. The target builds the
generated C with ``-O2 -mcx16``, runs each model in ``build/model/`` with four
threads and a five-minute limit, and fails on any error, time-out or missing
tool. It then runs three variants, each with one rule switched back to a
rejected form, and fails unless every variant is rejected by its model.

Results
-------

Figures from ``make model`` on the build machine (4 threads).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``murphi/ring_protocol.m``
     - 3,664,414
     - 13,004,577
     - 70 s
     - no error, liveness proved
   * - ``murphi/status_pipeline.m``
     - 604,200
     - 1,468,264
     - 9 s
     - no error, liveness proved
   * - ring protocol, ``DISCARD_ANY_LAP`` = 1
     - 613,157
     - 1,991,358
     - 2 s
     - error (tombstone case below)
   * - status pipeline, ``NO_BYPASS`` = 1
     - 291
     - 440
     - under 1 s
     - invariant "stored timer is in its way" fails
   * - status pipeline, ``DEADLINE_AT_INPUT`` = 1
     - 1,036
     - 1,580
     - under 1 s
     - "arm landed in a slot already scanned for its deadline"

A variant's states are those explored before its first error. The whole
target, compiling included, took 1 min 55 s.

Ring protocol model
-------------------

The model has two shards on a one-way ring, each with two slots of one way,
one tombstone entry per slot and two migration numbers per slot. The wheel
window is two ticks, and deadlines are kept modulo eight, which gives the same
four laps as the two lap bits of the handle. A sequencer opens and closes
ticks, and one tick can be owed. Every tick value is stored relative to the
last tick opened, so states that differ only in absolute time are stored once.

Each shard scans the opened tick, sends a marker behind its queued
migrations, arms timers with the retry rule, answers a native cancel in place,
and forwards a migrated cancel ahead of its queued migrations. A station takes
every flit offered. It stores a migration, drops it on a matching tombstone
or a full slot, or expires it at once when the deadline is already scanned. A
forwarded cancel clears a live migrated-in way with the same number, lap and
context, or becomes a tombstone while the deadline is still to be scanned, or
counts a miss. A marker for any tick but the open one is an error, and so is a
migration outside the window. Both shards can inject in the same step, since
each link is a separate register.

The model checks that:

- every armed timer is delivered once, in the tick of its deadline, unless it
  is cancelled or dropped in a full slot,
- a cancel accepted before the tick ahead of its deadline opens always takes
  effect, and a cancelled timer is never delivered,
- a cancel, a tombstone or a scan never removes a timer other than its own,
- a tick closes only after all its timers are delivered, and ticks close in
  order,
- from every state the ring, the queues and the timer table can drain with no
  tick open (a liveness property), and no state is stuck.

All timers share one context, which is the hardest case for the number and lap
checks. An arm may choose to migrate even when its home way is free, which
stands for a home slot filled by timers the model does not follow. With this,
two timers reach every ring case.

Status pipeline model
---------------------

The second model is one shard's status pipeline, one rule firing per clock
cycle. It has two slots of two ways, one tombstone entry per slot and two
migration numbers, with the same window and deadline range as the ring model.
In each cycle at most one access enters its read phase, in the order scan,
ring flit, request. Its write phase is the next cycle, and a read of the slot
being written takes the pending word through the bypass, because the SRAM
returns the old word in that cycle. The shard's tick copy advances when the
scan enters the pipeline. An arm computes its deadline from ``tick_now`` at its
read phase and is answered retry when the owed ticks plus the delay pass the
window. A full slot hands out the next migration number, and the answer is
full once the numbers are used up. The ring side is the predecessor shard,
which sends migrations, cancels that overtake their migration, and cancels of
stored migrated-in timers, at most one flit every other cycle.

The model checks that:

- no update is lost: every stored timer is in its way of the current word,
- an arm never lands in a slot already scanned for its deadline,
- every timer expires once, in its tick, and is never expired after a cancel
  that took effect,
- a direct or forwarded cancel that reads its slot before the scan clears its
  own timer and no other,
- a request waits at most two cycles for the status port (one scan and one
  ring flit ahead of it),
- the pipeline can always drain (a liveness property).

What the models leave out
-------------------------

Both models are far below the design's size, which is usual: the smallest
sizes at which requests collide. The following are not covered.

- More than one way in the ring model, and more than one tombstone entry per
  slot in either model. The third-cancel latency case is a timing question for
  the latency measurement.
- The expiry bus, the sequencer's queues and the hold of expiries when a queue
  is full. The ring model delivers an event in the step that expires it.
- Contexts that differ, the response path, the crossbar and the port numbers.
- In the ring model, cycle timing. The 11-cycle cancel bound is modelled as a
  cancel accepted before the tick ahead of its deadline opens. Shards may scan
  an opened tick in any order, which is looser than the equal-latency
  broadcast.
- In the pipeline model, the alternation of read and write on the single SRAM
  port. Accesses may enter on every cycle, which is a superset of the planned
  one request every two cycles. Ticks open at least three cycles apart.
- Cancels issued more than one tick after the deadline, and a second cancel of
  one handle. A handle is cancelled at most once by the model's users.
- Reset and the status clear after reset.

The first run of the ring model at three timers and two contexts passed 86
million states in ten minutes without finishing, and the pipeline model at
three timers passed 54 million in five, so both were cut to two timers, and
the ring model to one context.

Findings and decisions
----------------------

**Tombstones of the next lap.** The ring model found that a scan which
discards every tombstone of its slot can lose a cancel. Shard 0 scans tick T
and then arms a migrated timer with deadline T+256, which falls in slot
``T[7:0]``. Its cancel overtakes it and becomes a tombstone in shard 1 before
shard 1 has scanned tick T. The scan of T in shard 1 discards the tombstone,
the timer arrives after that, is stored and is delivered at T+256 although it
was cancelled a lap early. We decided that a scan discards only the tombstones
whose deadline (lap and slot) equals the tick scanned, and that the tombstone
stores the lap. The specification goes one step further: a tombstone stays
in force until the shard has drained the ring for its tick, because a
migrated timer can still be on the ring at the next shard's scan. The model
discards at the scan of the deadline, so it does not check a timer that
arrives between that scan and the drain; the testbench covers that case. The directed test is ``tests/cases/model_tombstone_lap.txt``.

**Arms behind the scan (the design review's R1).** With the deadline taken
when the arm enters the shard, the pipeline model finds an arm with delay 1
that waits one cycle behind the scan of its deadline and is stored in the
slot just scanned. With the deadline taken at the read phase from
``tick_now`` and the retry rule, no such state is reachable. The directed test
is ``tests/cases/model_arm_behind_scan.txt``.

**Write bypass.** Without the bypass, a native arm that reads a slot in the
cycle after a ring insert into it overwrites the migrated timer. The directed
test is ``tests/cases/model_write_bypass.txt``.

The writer also had to decide the following, which the specification and the
plan leave open.

- A station classes a deadline as already scanned when it lies 0 or more than
  257 ticks behind its tick copy (modulo 1,024). Every live deadline is 1 to 257
  ticks ahead, because shard tick copies differ by at most one tick. A cancel
  that reaches its station more than 767 ticks after its deadline is therefore
  taken as early. The specification now bounds how late a cancel may be
  issued for its outcome to be a miss.
- A second cancel of the same handle can clear a newer timer of the same
  context, lap and way. The specification now says that a handle is cancelled
  at most once.
- The migration queue of a shard is assumed never to overflow (an arm that
  would overflow it waits), because the ring output sends a flit every cycle
  and a shard takes a request every two cycles at most.
- A tombstone that lapses unused counts nothing. The model counted it as a
  miss, and the specification chose not to, so that the shard needs no event
  when a tombstone lapses.

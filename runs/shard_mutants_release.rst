Shard mutants by the top testbench alone
========================================

At a release an extra bench does not count, so the wheel shard's mutant bar must be met by the top
testbench on its own. With the shard's configuration copied outside the repository without its
``[[extra_bench]]`` table, the top bench caught 15 of the 30 drawn mutants (50%, 85% needed) and 19 of
the 20 control mutants (95%).

Cause
-----

The survivors fell into three groups. Some were plain gaps in the top bench: it never sent a direct
cancel that names the wrong way, never varied a context by one bit, and never wrote a tombstone that it
did not also see consumed. Others change only the order of the shard's own ``scan_done`` and
``ring_drained`` strobes against its beats, which the unit bench checks at the shard's pins. At the top
the sequencer closes a tick only when every shard has sent both strobes and its merge stage is idle, and
a shard can hold a beat only while both of its beat slots in the sequencer are in use, so that ordering
cannot be seen at the top's ports. The rest need a late queue deeper than the ring can fill.

Fix
---

The migration run now ends with three steps, and the laps run with one:

* direct cancels that must miss: another way of the slot, a way past the last, a way that holds a
  migrated-in timer of the same context, and every single-bit change of each stored context;
* forwarded cancels of never-armed migrated timers, which wait as tombstones: both entries of a slot in
  the next lap, then one in the slot 32 below in this lap, then a third cancel that must find the first
  slot full (``ERROR.TOMB_FULL`` and one miss);
* a burst of three such cancels in each of 16 ticks, a cycle later in the tick each time, so that a scan
  holds one of them two cycles and its tombstone write falls in the read of the cancel behind it, which
  must still find its slot full;
* in the laps run after tick 512, a full tombstone pair of lap 2 and a third cancel that must miss.

Each counts into the existing counter checks, and every timer armed must still be delivered.

Results
-------

The figures before come from a mutants run of the shard's configuration
without its extra bench (a copy kept outside the repository) at commit
8d7ec06. The figures after come from a whole run of the committed
configuration on the bench of commit 5527290, whose notes give the top
bench's share alone::

  signoff run signoff/wheel_shard.toml --only bench,coverage,mutants --out OUT

  PASS  mutants      2 of 2 items passed, 345 s
          note: all: 70.0% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
  all: 96.667 % (at least 85), 29 of 30 caught; control: 95 % (at least 70), 19 of 20 caught

The same run passed ``bench`` (15 of 15) and ``coverage`` (100% of lines and
branches by the top bench alone). The top's and the sequencer's ``bench``
and ``coverage`` passed on the same commit. Gate simulation of the new
steps and the mutants of the sequencer and the top were not rerun.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (8d7ec06)
     - After (291b821)
   * - all
     - 15 of 30 (50%)
     - 21 of 30 (70%)
   * - control
     - 19 of 20 (95%)
     - 19 of 20 (95%)

.. list-table:: Mutants that survived the top bench at 8d7ec06
   :header-rows: 1

   * - Mutant
     - Change
     - Now
   * - 0
     - ``s2_select[8]`` always set for a direct cancel
     - caught by the migration run: a wrong-way cancel compares way 8 only against what its bank last
       read, so each is sent right after a cancel that reads the way it means
   * - 4
     - tombstone bank 1 clocked on the falling edge
     - caught by the migration run (tombstone writes held behind a scan)
   * - 8
     - context bit 19 left out of way 0's compare
     - caught by the migration run (single-bit context changes)
   * - 11
     - tombstone bank 0 address bit 5 stuck at 0
     - caught by the migration run (tombstones of slots 32 apart)
   * - 14
     - lap 2 liveness of a tombstone inverted
     - caught by the laps run (lap 2 tombstone pair)
   * - 21
     - a direct cancel may clear migrated-in way 10
     - caught by the migration run
   * - 1, 19
     - the station's ``scan_seen`` stays set after a drain
     - survives: the sequencer waits for ``scan_done`` as well, and the predecessor's marker always
       arrives after the station has taken its own scan, so the drained tick is the same
   * - 15, 27
     - ``skid_late`` stuck at 0, or ``scan_done`` with a scan beat still at the output
     - survive: a beat waits at the shard only while both of its beat slots in the sequencer are in use,
       so the sequencer's busy flag keeps the tick open until the beat has reached a port queue
   * - 3, 17, 23
     - late queue entries 13, 12 and 3 corrupted
     - survive: entries 12 and 13 need 13 late migrants of one tick, while the home shard's injection
       queue and the ring in flight hold about five; entry 3 needs four stacked behind a held bus, and
       a trial step (migrants of a tick sent late to a shard whose port drained a backlog) caught neither
       23 nor 15 and 27, so it was left out
   * - 7
     - response queue popped while empty
     - survives: it changes only ``rsp_data`` while ``rsp_valid`` is low, which the top never loads
   * - 18
     - response queue entry 1 never marked used
     - survives: a shard's second queued response needs its port's round-robin merge to pass it over for
       several cycles, and one port's arms bring at most one response a cycle

Seven of these (1, 3, 7, 15, 17, 19, 27) cannot be seen at the top's ports by any test, so the top bench
alone can reach at most 23 of 30, below the 26 that the bar needs. The shard's unit bench catches 1, 3,
15, 17, 19, 23 and 27 at the shard's own pins.

Run times
---------

Wall-clock seconds of each run, before from the bench check of
``signoff run signoff/wheel_shard.toml --only bench`` at 8d7ec06, after from the unmutated runs of the
mutant build above (``+signoff_mutant=150``, six runs side by side, so slightly slower). That build
still held the trial step of the late run, so its late figure is a little high.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - smoke
     - 0.26
     - 0.15
   * - workload, seed 1
     - 0.97
     - 0.65
   * - owed
     - 0.11
     - 0.16
   * - migration
     - 0.19
     - 0.25
   * - laps
     - 0.72
     - 0.85
   * - reset_main, seed 3
     - 0.19
     - 0.18
   * - reset_apb, seed 4
     - 0.35
     - 0.36
   * - reset_min, seed 5
     - 0.94
     - 0.98
   * - reset_min, seed 6
     - 0.84
     - 1.04
   * - fairness
     - 0.55
     - 0.86
   * - queues, seed 2
     - 0.32
     - 0.35
   * - late, seed 7
     - 0.24
     - 0.35
   * - total
     - 5.7
     - 6.2

The workload run prints the same figures as before (1,618 requests and 8,000 expiries per 1,000
cycles).

Not run
-------

Gate simulation of the new steps at each level, and the mutants of the
sequencer and the top, were not rerun on the new bench. The levels' whole
sign-off runs recorded in ``runs/signoff.csv`` used the bench of 8d7ec06.

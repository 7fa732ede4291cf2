Ferret-TMR plan
===============

Ferret-TMR is the timer wheel subsystem of the DPU. It keeps the timers that
fall due within the next 256 ticks, in ASAP7 at 1.2 GHz (0.833 ns) at the slow
corner (SS, 0.63 V, 100 C). It is built as a top, ``ferret_tmr``, with two
hardened partitions. ``wheel_shard`` is placed four times and stores the
timers, and ``expiry_sequencer`` delivers them to the east ports. Ports,
formats, registers and resets are specified in *Ferret-TMR interface*, and this
plan does not repeat them.

Operation
---------

**Requests.** Each west port has an input register, a route to its shard and a
skid buffer in the top. A round-robin arbiter per shard loads the crossbar's
output register toward that shard. Responses return through a skid buffer per
shard and a merge into a register at the west edge.

**Status pipeline.** Inside a shard, everything that reads or writes a slot's
status word goes through one status pipeline, with the tick scan first, then
ring flits, then requests. An access reads all the SRAMs it needs at its issue
edge, registers the data a cycle later, decides in the next cycle and writes
one cycle after that. Accesses issue at least two cycles apart and never on a
write edge, because the SRAMs have one port. At most one write is then pending
when an access decides, and it is bypassed from the decision register when both
touch the same slot.

The status word holds a valid bit and a migrated-in bit per way, the slot's
migration counter (0 to 16) and a bit per tombstone entry in use, which is 31
of its 32 bits at ``WAYS`` = 12. A way entry holds the 24-bit deadline and the
40-bit context. In a migrated-in entry the deadline's low byte, which the slot
implies, holds the migration number instead.

**Arms.** An arm takes its deadline at its read phase from ``tick_now``, the
newest tick due as the sequencer broadcasts it. The shard also keeps a copy of
the tick it is scanning, which advances when the scan of a new tick enters the
pipeline, and answers retry when *now* minus that copy plus the delay passes
256. For example, with tick 100 held open by a full queue and *now* at 150, an
arm with delay 10 gets deadline 160, and one with delay 220 gets retry because
slot 114 still waits for tick 114. Since the deadline is above the copy, an arm
cannot land in a slot already scanned for its deadline.

**Migration.** When the slot is full, the home shard takes the slot's next
migration number from the counter and sends the timer on the ring. The scan of
the slot resets the counter, so no number is reused within a lap, and the lap
bits (deadline bits 9:8) tell one lap from the next. The next shard stores the
timer in the lowest free way of the same slot and sets that way's migrated-in
bit. Migration is one hop only (*Ferret-TMR interface*, section Storage and
migration).

**Cancels.** A direct cancel reads the status word and the way that its handle
names. It clears the way only if it is valid, not migrated-in, and holds the
cancel's lap and context. A migrated timer's cancel leaves the home shard
straight from its input register onto the ring, ahead of that shard's waiting
migrations. The next station reads the status word, all way banks and both
tombstone entries in one access. It clears a live migrated-in way with the same
number, lap and context. Failing that, a cancel whose timer the station's
scan has already delivered counts a miss. Otherwise, also when the timer has
already left the station as a late event, the station writes a tombstone while
it has not yet drained the ring for that deadline, since the cancel may have
overtaken its timer and the station keeps no record of its late events, and
after the drain it counts a miss. A
ring insert that meets its tombstone is
dropped. A tombstone is void once its station has drained the ring for its
tick, because a migrated timer can still be on the ring behind the next
shard's scan. Tombstones and slot searches
look only at migrated-in ways, so a native timer whose slot index equals a
cancelled migration number is safe.

**Ring.** The ring is one-way, 96 bits with a valid and no ready, from shard 0
(north-west) to 1 (north-east), 2 (south-east), 3 (south-west) and back to 0.
It carries migrations, forwarded cancels and tick markers. Because migration is
one hop, a station consumes each flit it receives and does not hold one for its
ring output, so the ring cannot deadlock. A station sends at most one flit
every four cycles. The successor's pipeline serves the ring before requests,
so its four-entry input queue never holds more than two flits and the ring
needs no ready.

**Ticks.** The prescaler pulses ``tick_due`` every ``PRESCALE`` cycles, and the
sequencer opens tick T in all four shards in the same cycle. Each shard reads
slot ``T[7:0]`` from its fifteen SRAMs at once, compares each valid way against
T and the slot's tombstones, clears what expires or is dropped, resets the
migration counter and sends up to ``WAYS`` events in beats of four lanes. It
then sends a marker for T to its successor behind any migrations. A shard
reports ``scan_done`` once its beats are taken, and ``ring_drained`` once it
has scanned T, received its predecessor's marker and sent its late events. The
sequencer closes T when all four have reported both, and only then opens T+1.
Ticks that fall due meanwhile are owed and opened back to back. No tick is
opened before every shard has finished its status clear (``shards_ready``),
so ticks that fall due during the clear stay owed.

**Sequencer.** Up to 16 events per cycle arrive on the four buses. Two merge
and steer stages send each event to the queue of port ``context[39:37]``, a
128x64 SRAM with a four-entry head stage in flops. The SRAM has one port, so
in each cycle it either reads an event toward the head or takes a write, and
reads come first. While the SRAM holds events and the head has room, the
queue reads, so a backlogged port sends one event every cycle while
``exp_ready`` is high, even while events for it arrive. Those wait in the
merge stage, and the tick stays open, until a write no longer costs the port
a read. That happens when the SRAM has run empty, and arrivals then pass
straight into the head, or when ``exp_ready`` is low long enough to fill the
head, and they are written into the SRAM.

A grant reaches its queue as a write two cycles after the accept that allowed
it, so writes already on their way when reads take over wait in a three-entry
skid in flops. An arrival also waits there for up to two cycles when the SRAM
has just run empty and its last reads are still in flight, because writing it
into the SRAM would cost a read later. A queue accepts only while it and its
skid have room for the two accepts on their way and the one being decided,
even if nothing is written meanwhile. The queue of a held port therefore
fills to 128 events, with one more in its output register. When a queue
cannot take a beat, the sequencer lowers ``shard_exp_ready``, the shards hold
their beats and the tick stays open. Every decision of the queue comes from
registered state, and ``exp_ready``, which arrives late, only selects between
the two next states of the output register.

**Registers and reset.** The APB bridge passes each access to ``clk`` with a
four-phase handshake. It opens an access on ``apb_psel`` and counts the
phases itself, so it never reads ``apb_penable`` and relies on the master
keeping to the protocol (*Ferret-TMR interface*, section APB). The counters
add up the shards' event pulses, and ``CANCELS`` is counted at the west pins.
After a main reset each shard writes zero to its 256 status words, then raises
``ready_out``. The other SRAMs need no clear, because the status bits qualify
them.

**Protocol models.** Two Murphi models, run by ``make model``, check the design
before the shard's RTL. ``ring_protocol`` covers migrations, forwarded cancels,
markers and tick closing at two shards, one way and two slots, with both shards
injecting in one cycle. ``status_pipeline`` follows the scan, the ring station
and requests cycle by cycle, with the bypass.

**Throughput.** A shard takes a request every two cycles with the ring idle,
since accesses issue two cycles apart. With the ring at its full rate of one
flit every four cycles, a shard serves one request and one flit every four
cycles. Four shards with handles spread evenly thus take 2 or 1
requests per cycle against the 1 required. The scan costs 1 access in 32 at the
shortest tick.

At ``WAYS`` = 12 the scans give at most 4 x 12 = 48 events per tick, with
late events on top. Because a queue reads before it writes, a backlogged port
sends one event per cycle whatever arrives for it, and 8 events per cycle
leave the east pins while every queue is backlogged. A port that is not
backlogged passes its arrivals through the head at up to one per cycle.

We take the expiry figure over the 128 cycles, the depth of a queue, from the
first event that leaves after ``exp_ready`` rises with every queue full and
expiries still held in the shards. A full queue holds 128 events and its
output register one more, so the window is covered without a single write,
and a port that is idle in any cycle of it fails the run. The workload builds
this state with four timers per port in every tick and every port held. Ticks
1 to 32 of the backlog bring 128 events to each port, tick 33 stays open with
the rest of its events in the shards, and later ticks are owed. The bench
reads ``TICK``, ``OWED`` and ``STATUS.OPEN`` to confirm it before the
release.

==========================  ========  ==========================================
Workload figure             Goal      ``make bench`` at 9188fd3, ``WAYS`` = 12
==========================  ========  ==========================================
``requests_per_kcycle``     1,000     1,618
``expiries_per_kcycle``     8,000     8,000
==========================  ========  ==========================================

Both come from the run ``test=workload,seed=1``. An uncontended tick closes
about 15 cycles after it opens (estimate), so owed ticks catch up at about four
per tick at a prescale of 64.

Units
-----

====================  ========================  ===================================================
Level                 Unit                      Job
====================  ========================  ===================================================
``ferret_tmr``        port ingress (8)          input register, route, skid buffer, ``req_ready``
``ferret_tmr``        request crossbar          round-robin arbiter and output register per shard
``ferret_tmr``        response return           skid per shard, merge to 8 ports, west output register
``ferret_tmr``        links                     ring, expiry and tick wires and repeaters, flop to flop
``ferret_tmr``        APB bridge, registers     crossing, registers, counters, prescaler, resets
``wheel_shard``       status pipeline           scan, ring and request accesses, bypass, status clear
``wheel_shard``       request path              deadline, retry, way choice, response, cancel forward
``wheel_shard``       tick scan                 slot read, deadline and tombstone compare, expiry mask
``wheel_shard``       expiry stage              holds a slot's events and sends them in beats of four
``wheel_shard``       ring station              insert, drop, tombstone, slot search, late event, marker
``expiry_sequencer``  tick control              *now*, owed ticks, opening and closing ticks
``expiry_sequencer``  merge and steer           16 candidates to 8 queues per cycle, in two stages
``expiry_sequencer``  port queues               8 queues of 128 events, head, skid, output register
====================  ========================  ===================================================

``WAYS`` is 12, set in the common package from the first synthesis (see
Sizes). The RTL allows 4 to 12, and the partitions are instantiated without
parameter overrides. The way banks and the events per tick follow it. The
expiry bus stays at 256 bits, four events a beat, so a scan takes ``WAYS``/4
beats, rounded up, which is three at 12 ways.

Partition ports
---------------

Every partition port except ``clk`` and the scan ports is registered inside.
``rst`` is active high and synchronous, and is registered once more inside
before its fanout tree. Pulses are one cycle wide.

A shard's outputs therefore follow ``rst`` two edges late. Every valid, ready
and pulse output of the shard is low from the second edge that samples
``rst`` high until the second edge that samples it low, so a flit that was
about to leave on the ring when the reset arrived never leaves.

============================================  ========  ==========  ==========================================
``wheel_shard`` ports                         Dir       Width       Function
============================================  ========  ==========  ==========================================
``clk``, ``rst``, ``scan_*``                  in, out   1 each      ``scan_out`` driven low in the RTL
``shard_id``                                  in        2           strap, tied in the top
``req_valid``, ``req_data``, ``req_port``     in        1, 96, 3    request and the west port it came from
``req_ready``, ``rsp_ready``                  out, in   1, 1        ready of the request and of the response
``rsp_valid``, ``rsp_data``, ``rsp_port``     out       1, 24, 3    response, held while ``rsp_ready`` is low
``ring_in_valid``, ``ring_in_data``           in        1, 96       flit from the predecessor, always taken
``ring_out_valid``, ``ring_out_data``         out       1, 96       flit to the successor
``tick_open``, ``tick_value``, ``tick_now``   in        1, 24, 24   tick opened (pulse), newest tick due
``exp_valid``, ``exp_mask``, ``exp_data``     out       1, 4, 256   beat to ``exp_ready``, lane k in 64k+63:64k
``scan_done``, ``ring_drained``               out       1, 1        pulses
``ready_out``                                 out       1           level, status clear finished
``stat_event``                                out       8           event pulses, bit order of the common package
``error_event``                               out       1           pulse, tombstone entries full
============================================  ========  ==========  ==========================================

============================================  ========  ==========  ==========================================
``expiry_sequencer`` ports                    Dir       Width       Function
============================================  ========  ==========  ==========================================
``clk``, ``rst``, ``scan_*``                  in, out   1 each      as for the shard
``tick_due``                                  in        1           pulse from the prescaler
``shards_ready``                              in        1           level, every shard finished its status clear
``tick_open``, ``tick_value``, ``tick_now``   out       1, 24, 24   to all shards
``tick_owed``, ``tick_is_open``               out       16, 1       owed ticks (saturating), a tick is open
``shard_exp_valid``, ``shard_exp_ready``      in, out   4, 4        one per shard
``shard_exp_mask``, ``shard_exp_data``        in        16, 1024    four lanes per shard
``shard_scan_done``, ``shard_ring_drained``   in        4, 4        pulses from the shards
``exp_valid``, ``exp_ready``, ``exp_data``    out, in   8, 8, 512   east ports
``stat_expired``, ``error_owed_sat``          out       4, 1        events out this cycle, owed count saturated
============================================  ========  ==========  ==========================================

Memories
--------

===========  ===================  ==========  ============  =====  ====
Instance     Macro                Count       Size (um)     um2    mW
===========  ===================  ==========  ============  =====  ====
way bank     ``fakeram_256x64``   12 a shard  16.72 x 42    702.2  3.0
status       ``fakeram7_256x32``  1 a shard   8.36 x 42     351.1  1.8
tombstones   ``fakeram7_256x34``  2 a shard   8.93 x 42     375.1  1.8
port queue   ``fakeram7_128x64``  8           16.72 x 21.6  361.2  2.0
===========  ===================  ==========  ============  =====  ====

That makes 68 single-port SRAMs, 15 in each shard and 8 in the sequencer, each
behind a wrapper with a clock gate. They have a typical view only (0.218 ns
read), so timing derates them by 10% and figures resting on them are estimates.
All pins are on the west edge on M4, so they are placed R0 or MY, and they
block M1 to M4 only.

Clocks, resets, modes and scan
------------------------------

======  ========  ==========  ===========  ==================  =====
Clock   Pin       ``func``    ``shift``    Setup / hold unc.   Edge
======  ========  ==========  ===========  ==================  =====
main    ``clk``   0.833 ns    10 ns        25 ps / 8 ps        north
APB     ``pclk``  10 ns       10 ns        300 ps / 8 ps       north
======  ========  ==========  ===========  ==================  =====

The two clocks are asynchronous. Setup is checked at SS with 5% OCV, and hold
at SS and FF. The modes are ``func`` and ``shift``. In ``shift``, ``scan_en``
is high and both clocks run at 100 MHz from their own pins. The tick is an
enable, not a clock.

===========  =======  ===================================================================
Reset        Minimum  What sets it
===========  =======  ===================================================================
``rst_n``    40 ns    the ``pclk`` side seeing the main domain in reset, up to 3 cycles
``presetn``  40 ns    synchroniser and bridge handshake registers, 3 ``pclk`` cycles
both         40 ns    the longer of the two
===========  =======  ===================================================================

These are the minimums of *Ferret-TMR interface*, section Resets. The main
reset reaches partition logic through a two-stage synchroniser, a register in
the top and one in the partition (4 cycles, 3.3 ns). Only the two synchronisers
take the pins asynchronously, because ASAP7 has no scan flop with an
asynchronous reset.

Scan is full, with seven chains, one per partition and one per clock domain of
the top (*Ferret-TMR interface*, section Ports). The partitions' chains reach
the top's north edge. The clock gates take ``scan_en`` on their test enable,
``scan_en`` gets a buffer tree, and no chain ends on the first stage of a
synchroniser.

Clock arrival between levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port registers of all levels must lie within 30 ps of the top's mean clock
arrival in flat timing. The top's tree feeds each partition's ``clk`` pin early
by that partition's insertion delay, as its timing view gives it. We give 15 ps
to the spread of a partition's port registers and 15 ps to the top's delivery.
The top's mean must be at least the largest partition insertion plus about
80 ps from the ``clk`` pin to the shards' pins. SRAM clock pins hang on the
register tree at all levels.

====================  =================  ===================  ==============
Level                 Own insertion      Edge at its ``clk``  Port registers
====================  =================  ===================  ==============
``wheel_shard``       about 300 ps       top mean - 300 ps    top mean +-15
``expiry_sequencer``  about 250 ps       top mean - 250 ps    top mean +-15
``ferret_tmr``        about 380 ps mean                       top mean +-30
====================  =================  ===================  ==============

The insertions are estimates until each partition has a tree.

Floorplan
---------

::

   y=267 +----------------+--+----------------+--+------+
         | u_shard0  R0   |  | u_shard1  R0   |  |      |
         | macros north   |  | macros north   |  | u_se |
   y=164 +----------------+--+----------------+  | quen |
   west  | band: ingress, crossbar, links, APB  |  | cer  |  east
   y=103 +----------------+--+----------------+  |      |
         | macros south   |  | macros south   |  |      |
         | u_shard3  MX   |  | u_shard2  MX   |  |      |
     y=0 +----------------+--+----------------+--+------+
         x=0            168  178            347  357   403

Partition sizes
~~~~~~~~~~~~~~~

Each partition is sized at RTL freeze so that its cells take 63% of its free
area, and the outline stays as it is from then on. The free area is the core
less the macros with their 2 um halos, the pin channels and any blocked macro
place. The cell area is that of the netlist as placement receives it, which
is the synthesized netlist after the floorplan stage has swapped in the scan
flops, without taps. The floorplan stage writes the cell count, both areas
and the utilization to ``build/LEVEL/floorplan/utilization.txt``, and the
figures below come from ``make floorplan-LEVEL`` on the frozen RTL at
``WAYS`` = 12.

====================  ======  =========  =========  ===========  =================
Level                 Cells   Cell area  Free area  Utilization  Outline (um)
                              (um2)      (um2)
====================  ======  =========  =========  ===========  =================
``wheel_shard``       14,525  2,458      3,906      62.9%        168.318 x 102.600
``expiry_sequencer``  31,986  5,473      8,174      67.0%        44.010 x 266.760
``ferret_tmr`` own    20,201  3,520      24,424     14.4%        402.840 x 266.760
====================  ======  =========  =========  ===========  =================

The die is 2 x 168.318 + 2 x 10.098 + 46.008 = 402.840 um wide and 2 x 102.600
+ 61.560 = 266.760 um high, which is 1.51:1 and 107,462 um2. The top's own
cells are not sized by the rule, because the band and channels follow from
pins and wires (below).

The sequencer's row is for its RTL after the port queue change that followed
the freeze. On the frozen RTL its 63% width was 40.014 um (27,512 cells, 4,466
um2 over 7,112 um2, 62.8%), and it routed there. The change gave each port
queue a three-entry skid, which added 23% to the cell area, and at 40.014 um
placement then filled 81.7% of the free area against the limit of 72%. So the
sequencer is 44.010 um wide, the narrowest width that places within the limit
with a point to spare (70.9%), and the east column keeps the other 1.998 um
for the top's own rows. Release 1.0 ended at 76.8%, over the limit at
every width that the column allows (72.3% at 45.9 um). With hold repaired to
what sign-off needs, Release 1.1 ends at 72.7%, still 0.7 points over, and the
item stands in the sign-off's list of open items (run record *Hold buffers
and the sequencer's area*).

The queues stand in two stacks at the strip's north and south ends, and the
merge and steer logic takes the full width between them, where the four
expiry links enter. Each port's own 64-bit stream then runs from its steer
register to its queue, and the queues' head logic keeps the strip beside its
own stack. With one column centred on the band, the merge logic had only the
20.8 um strip beside the queues, 3,750 um2 against 2,450 um2 of merge logic
and 2,200 um2 of queue logic. At 40 um the placer then spread both along the
whole height, and the global route overflowed on 4,523 edges. The run record
*Sequencer at its 63% sizing* gives the layouts.

The 63% rule and the 1.5:1 aspect ratio do not conflict, because the shard's
proportions are free. Its two macro rows fix a block 152.2 um wide and 86.6 um
high with the halo, and the free area can lie either in a strip below the
macros or in a column east of them. A tall shard makes the die nearly square
and a low one makes it long. We took a height of 102.6 um and then the width
that gives 63%, 168.318 um. That leaves a strip of about 15 um below the
macros for the compare logic and a column of about 16 um east of them for the
expiry stage.

The partitions' pins lie on their own M4 and M5 tracks, and must land on the
top's tracks in both orientations, or the detailed router finds no access
point on them (it stopped on 1,830 pins when the outline ignored this). So
widths snap to the 0.054 um site, the east column starts on a multiple of
both the site and the 0.048 um pin pitch (0.432 um), which makes the channels
10.098 um wide, and the shard and band heights are whole rows that lie half a pitch off
the pin pitch (a row count of 4 mod 8). A north shard (R0) then starts on the
pitch, and a south shard (MX) mirrors its tracks, which stand a quarter pitch
above its origin, back onto the top's.

Placement adds repair buffers and resizes cells, and the floorplan check then
reads about 67% for the shard, against its limit of 72%. The placer pads each
cell by one site on either side, and with the padding the cells fill 75% of
the area that it sees as free, so the partitions are placed at a target
density of 0.80.

=========  =============  ==================================================================
Region     Size (um)      Derivation
=========  =============  ==================================================================
shard      168.3 x 102.6  Two macro rows along the outer edge, each 42 um of macro, 0.576 um
                          apart, with a 2 um halo below. Four columns of macros and 8 um pin
                          channels take 152.2 um. The 3,906 um2 free are the strip below
                          the macros and the column east of them.
sequencer  44.0 x 266.8   Two stacks of 4 queues 0.576 um apart, 88.1 um tall, at the
                          core's ends, keep-outs 18.72 x 90.1 each. 8,174 um2 are free, and
                          the 85.4 um between the stacks take the merge logic.
band       346.7 x 61.6   Height from the west pins (below), length of two shards and a
                          channel.
channels   10 wide        Between the west and east shards, and before the sequencer.
die        402.8 x 266.8  168.3 + 10.1 + 168.3 + 10.1 + 46.0 by 102.6 + 61.6 + 102.6.
=========  =============  ==================================================================

**Shard.** At 12 ways the macros stand in two rows along the outer edge, with
the compare logic right below them. Way banks stand in mirrored pairs, each
pair facing one pin channel, and signals turn from M4 onto M5 over the macros.
A pin channel serves about 280 pins of two macros and is 6 to 8 um wide,
because at 3 to 4 um the shard's global route overflowed along the macro
block. At the frozen width one row holds at most six way banks and the three
narrow macros (6 x 16.72 + 26.2 = 126.5 um and five channels), so above six
ways the row splits in two. At 12 ways there are four columns, three of way bank pairs
and one of the tombstones over the status macro, and each column has one pin
channel through both rows. The place beside the status macro is blocked,
because rows left there would run into its pin channel. The run records
*Placement at 12 ways* and *Outline at RTL freeze* give the placed figures.

North shards are placed R0 and south shards MX, so all four show the same
edges to the band and to the east.

**Sequencer.** The queues stand on the east edge in two stacks, queues 0 to 3
from the north end down and 4 to 7 from the south end up, each beside its
port's pins. The merge logic fills the width between the stacks, facing the
shards' links. Each queue's head and east output registers sit west of its
SRAM and reach their pins on M6 over the macro.

**West pins.** The west edge carries 8 x 97 request inputs, 8 ``req_ready`` and
8 x 25 response outputs, 984 pins. The ASAP7 pitches are 48 nm on M4 and 64 nm
on M6 (horizontal), and 36, 48 and 64 nm on M3, M5 and M7 (vertical). At every
other track of M4 and M6 the band's 60 um edge gives 60 / 0.096 + 60 / 0.128 =
625 + 468 = 1,093 sites, 11% spare. That is 18.2 pins per um, so the pins alone
need 54 um.

**Band.** At its middle the band has 1,250 tracks of M4 and 937 of M6 (2,187),
with M2 left to the band's cells. Crossing there are the expiry links of
``u_shard0`` and ``u_shard3`` (2 x 264 nets, each 256 data, 4 mask, valid,
ready, ``scan_done`` and ``ring_drained``), ring links 0 to 1 and 2 to 3
(2 x 97), request links to ``u_shard1`` and ``u_shard2`` (2 x 101), their
responses (2 x 29), the tick broadcast to the west shards (49) and status and
counters (43). That is 1,074 nets, 49% of the tracks.

**Channels.** A 10 um channel has 277 tracks of M3, 208 of M5 and 156 of M7,
641 in all. Each western expiry link turns into the band through its channel,
264 nets or 41%. The eastern links cross their channel straight into the
sequencer. APB, scan, clocks and resets enter on the north edge and reach the
band on M7 over the north shards, so they stay out of the channels.

The top's M7 straps start 0.5 um from the west edge at a 10.8 um pitch, which
puts a VDD and VSS pair 5 um inside the channel between the west and east
shards. The channel's west side must stay clear of a pair, because the
western links turn into the band there and a pair's via stacks down to the
band's rails take their tracks. A pair 2.4 um inside the channel overflowed
the top's global route on 51 edges there (run record *Outline at RTL
freeze*).

**Pins.** The top has requests and responses on the band's west edge in port
order, expiry ports on the east edge beside their queues, and APB, clocks,
resets and scan on the north edge. There each chain's pins stand above the
partition pins that they meet, and APB is split into its outputs west of the
north-west shard's scan pins and its inputs east of them. A shard has
requests and responses at the
west end of its band edge, the ring at the middle of that edge, and its expiry
link on its east edge next to the band (15 um at 18 pins per um). The sequencer
takes the four expiry links on its west edge near the band.

Latency budgets
---------------

Both bounds are uncontended and are measured from every port to every shard by
``make latency`` (``tests/latency``), which fails above either bound.
Requests count from the edge that loads the input register at the west pin
(cycle 0).

========================================  ======  ========  ==============
Request to status update                  Direct  Migrated  Third migrated
========================================  ======  ========  ==============
input register at the pin                 0       0         0
route, skid buffer                        1       1         1
arbitration, crossbar output register     2       2         2
shard input register (180 um of band)     3       3         3
ring output register                              4         4
next station's input register                     5         5
slot read issued                          4       6         6
read data registered                      5       7         7
way or match decided and registered       6       8         8
status written                            7       9         9
margin to the bound of 11                 4       2         2
========================================  ======  ========  ==============

The measurement at ``WAYS`` = 12 agrees with the table: 7 cycles for a
direct arm and a direct cancel, 9 for a migrated cancel, and 9 for a third
migrated cancel that finds both tombstone entries in use. Every access reads
all the SRAMs it needs with the status word, so the third cancel needs no
second read. A request that finds a scan and a ring flit ahead of it issues up
to two cycles later, which the uncontended bound leaves out.

The bound covers each request's status update in the shard that it is routed
to, and for a forwarded cancel in the next shard. A migrated arm updates its
home shard's status at cycle 7 and then takes the ring, so by the same stages
the next shard stores the timer 12 cycles after its arm is taken (``make
latency`` does not measure this). A cancel that overtakes the timer waits
there as a tombstone, so those 12 cycles cost no cancel.

Expiries count from the edge at which a shard's SRAMs take the slot address.

==============================================  ======
Slot read to the first event on the east pins   Cycle
==============================================  ======
slot address into all SRAMs                     0
read data registered                            1
compare, expiry mask registered                 2
shard output register                           3
sequencer input register (about 200 um)         4
merge and steer, two stages                     6
queue head register                             7
east output register                            8
margin to the bound of 14                       6
==============================================  ======

``make latency`` measures 8 cycles to the first event and 11 to the last
event of a full slot, which at 12 ways takes three beats. That leaves 3 cycles
inside the bound.

Port budgets
------------

The top's budgets count from the mean clock arrival at the registers. The
period less the external delay and the 25 ps uncertainty is left inside.

============================  =======  ======  ==================================
Ports                         Outside  Inside  Register
============================  =======  ======  ==================================
``req_*`` in, west            375 ps   433 ps  top, at the west edge
``req_ready``, ``rsp_*`` out  375 ps   433 ps  top, at the west edge
``exp_*`` out, ``exp_ready``  420 ps   388 ps  ``u_sequencer``, at the east edge
``apb_*``                     4 ns     5.7 ns  top, in the band (110 um of M7)
============================  =======  ======  ==================================

A flop at the pin needs about 90 ps from clock to output (figures below) and
about 40 ps of buffer and wire, so each of these keeps over 200 ps after 30 ps
of register skew. Every other path between levels runs from flop to flop
through the top's wire, and the partition budgets split such a path as follows.

=========================================================  ======
Flop-to-flop path between levels                           ps
=========================================================  ======
sender's clock to output and port buffer                   150
top wire, up to 190 um with 2 or 3 repeaters               250
port register's offset from the top's mean clock arrival   30
margin                                                     20
receiver's input buffer and setup                          100
setup uncertainty                                          25
total, of the 833 ps period                                575
=========================================================  ======

A partition input's delay is the sender, the wire, the offset and the margin,
450 ps, which leaves 833 - 450 - 25 = 358 ps inside for the 100 ps that the
receiver needs. An output's delay is the wire, the offset, the margin and the
receiver, 400 ps, which leaves 408 ps inside for the sender's 150 ps. The
spare on each side absorbs the 5% derate and the spread of the placed links.
The sequencer's east ports are the die's, so they take the top's 420 ps plus
the 30 ps offset of its port registers, 450 ps in and out.

A partition input that another level's register launches takes a minimum
delay of 10 ps in the partition's SDC. That figure is a budget for the
partition's own hold repair, not a bound on the arrival. A shard's earliest
output leaves 43.6 ps after its latest reference register at the fast corner,
and the port registers of the sender and of the receiver may each stand 30 ps
from the top's mean, on opposite sides, so such an input can arrive 43.6 - 60
= -16.4 ps from the receiver's reference. Those paths are timed with their
real clock offsets at the top, by the top's sign-off through the partitions'
timing views and by flat timing across the levels, and flat timing fails on
negative setup or hold in any mode and corner (``make flat-timing``,
``check-flat-slack``). Inputs from the top's own pins and the scan inputs
keep a minimum of 0, and the sequencer's ``exp_ready`` keeps 10 ps of hold
inside by a minimum of -10 ps, so that the top's window around its port
buffer is not all spent on hold (*Ferret-TMR integration notes*, Port
budgets).

=====================  ==================  ======  ================
Partition ports        SDC delay (max)     Inside  Needed inside
=====================  ==================  ======  ================
inputs, ``rst``        450 ps              358 ps  100 ps
outputs                400 ps              408 ps  150 ps
sequencer ``exp_*``    450 ps, in and out  358 ps  100 ps or 150 ps
=====================  ==================  ======  ================

The partition SDCs set these delays for both modes, from the mean arrival of
``clk`` (``at_mean_arrival``), with the minimums above. The scan ports take the
same budgets, and ``scan_en`` is held by case analysis (low in ``func``, high
in ``shift``). The top's SDC sets the outside figures of the first table, the
APB ports from the mean arrival of ``pclk``.

The cell figures were measured with OpenSTA at the slow corner on RVT cells.
A ``DFFHQNx2`` takes 84 to 92 ps from clock to output, a ``BUFx4`` drives a
95 um segment in about 75 ps, and setup is 22 ps. Two segments cover 190 um in
150 ps, which leaves room in the 250 ps for a third repeater.

Every input of every level is driven by ``BUFx4_ASAP7_75t_R`` (drive 4), which
stands for the repeater at the end of a top wire or the chip's own driver.
Every output is loaded with 5 fF, one ``BUFx4`` input (0.51 fF) and about
25 um of wire at 0.17 fF/um. The SDC of each mode sets both, and the sign-off
configurations repeat them as port entries because the lock leaves them out.

The wire figures and insertion delays are estimates until the placed links
are timed at the top.

Power
-----

Partitions route on M1 to M6 and end their grid there with their supply pins.
The top routes on M1 to M7, joins the partitions from M7, and carries M8 and M9
for power only, to feed points that stand for the chip's bumps. M9 is thin, so
the feed points are spread along the straps under each bump. The static drop
allowed is 2% in the top and 1% in each partition. A cell in a partition sees
both drops, so the shares add to the specification's 3% per rail. Each macro is
carried at one access per cycle, and all figures are estimates.

====================  ===================  =====  ======
Level                 Macros (mW)          mW     mW/mm2
====================  ===================  =====  ======
``wheel_shard``       12 x 3.0 + 3 x 1.8   41.4   2,400
``expiry_sequencer``  8 x 2.0              16.0   1,500
die                   4 x 41.4 + 16.0      181.6  1,720
====================  ===================  =====  ======

Logic power comes from the workload run's activity at sign-off and is not
estimated here.

Sizes
-----

The plan was sized on estimates. The first synthesis (``make synth-LEVEL``,
RVT only, registers kept) counted far fewer cells, as the run record *First
synthesis and the choice of WAYS* gives them. The top's count is its own logic
with the partitions as black boxes.

====================  ========  ======  ==============  ===============  ======
Level                 Estimate  SRAMs   Cells, 8 ways   Cells, 12 ways   SRAMs
                      (cells)   (plan)  (synthesized)   (synthesized)    at 12
====================  ========  ======  ==============  ===============  ======
``wheel_shard``       50,000    11      10,932          12,797           15
``expiry_sequencer``  40,000    8       27,537          27,537           8
``ferret_tmr`` own    30,000            20,206          20,206
total                 270,000   52      91,471          98,931           68
====================  ========  ======  ==============  ===============  ======

The total counts four shards. ``WAYS`` is set, within 4 to 12, to bring the
total nearest 270,000 while no level passes 110,000 cells, which gives 12. The
total is then still about a third of the estimate, because the shard's state
lives in its SRAMs and the logic around them is a few wide compares, queues
and one pipeline. Each partition is sized from 63% utilization at RTL freeze,
and the outline never grows (see Floorplan, Partition sizes). Synthesis uses
RVT first, and SLVT stays at or below 28% of the cells at each level.

The 8-way derivative
--------------------

The derivative is the design at ``WAYS`` = 8, the value that the
requirements planned. A shard has eight way banks and 11 SRAMs, the design
52 SRAMs, and a tick expires up to 8 timers a shard and 32 in all. Function,
clocks, modes, port budgets, latency and throughput targets, layers and
supply shares are those of the released design, and only ``WAYS`` and the
outline change. Its levels are ``wheel_shard_w8``, ``expiry_sequencer_w8``
and ``ferret_tmr_w8``, and their modules, instances, ports and clocks keep
the released names.

``WAYS`` comes from the package. ``rtl/ferret_pkg_w8.sv`` is the released
package with ``WAYS`` = 8, and only the derivative's design files
(``designs/LEVEL_w8.json``) list it, so no hardened instance takes a
parameter override. ``make CONFIG=w8 TARGET`` builds the derivative under
``build/w8`` and signs it off from ``signoff/LEVEL_w8.toml``, so a
derivative run never writes a released level's netlist, layout or sign-off
folder. Flow, constraints and scripts are shared. The outline figures stand
in ``flow/ferret_tmr/plan.py`` and ``flow/ferret_tmr_w8/plan.py``, and each
level's layout settings in ``flow/LEVEL/settings.py``. The derivative's
settings (``flow/LEVEL_w8/settings.py``) start from the released ones and
change only macro columns, pins, grid and queue rows.

First synthesis at 8 ways (``make CONFIG=w8 synth-LEVEL``, registers kept,
as released):

=========================  =======  =========  =====
Level                      Cells    Registers  SRAMs
=========================  =======  =========  =====
``wheel_shard_w8``         13,106   3,527      11
``expiry_sequencer_w8``    31,986   8,110      8
``ferret_tmr_w8`` own      20,201   5,519
total                      104,611             52
=========================  =======  =========  =====

The total counts four shards. The sequencer and the top's own logic do not
depend on ``WAYS``, so their counts are the released ones.

Partition sizes of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition is sized at its first floorplan for 63% of its free area, by
the rule of *Partition sizes* above, and the outline was frozen before the
full layout. It never grows. The figures come from ``make CONFIG=w8
floorplan-LEVEL`` (``build/w8/LEVEL/floorplan/utilization.txt``) at commit
e0dfecb.

=======================  ======  =========  =========  ===========  =================
Level                    Cells   Cell area  Free area  Utilization  Outline (um)
                                 (um2)      (um2)
=======================  ======  =========  =========  ===========  =================
``wheel_shard_w8``       13,106  2,172.1    3,447.2    63.0%        146.988 x 89.640
``expiry_sequencer_w8``  31,986  5,473.1    8,692.5    63.0%        51.300 x 245.160
``ferret_tmr_w8`` own    20,201  3,520.0    23,135.3   15.2%        367.794 x 245.160
=======================  ======  =========  =========  ===========  =================

==========  =================  ==========================================================
Region      Size (um)          Derivation
==========  =================  ==========================================================
shard       146.988 x 89.640   Two macro rows (below). The height is a whole number of
                               rows half a pin pitch off the pitch, chosen for a die
                               nearest 1.5:1, and the width gives 63%.
band        304.236 x 65.880   The released band's links and cells over 304 um instead
                               of 347. At the released 61.56 um the top's global route
                               overflowed on 9 edges at the mouth of the channel between
                               the north shards, and at 65.88 um on none.
channels    10.260 wide        Between the west and east shards, and before the
                               sequencer, on the released 0.432 um grid.
sequencer   51.300 x 245.160   Queues in rows of two, one and one at each end (below),
                               63% at the die's height. The east column adds the
                               released 1.998 um strip for the port buffers.
die         367.794 x 245.160  146.988 + 10.260 + 146.988 + 10.260 + 53.298 by 89.640 +
                               65.880 + 89.640, which is 1.50:1 and 90,168 um2.
==========  =================  ==========================================================

**Shard.** Eleven macros in one row with 8 um pin channels make a row of
about 208 um, and a shard at 63% would then be about 208 x 60 um, with a
die near 2.8:1. The shard therefore keeps the released rule of at most six
way banks a row and takes two rows::

   +-------------------------------------------------------------+
   | way0 : way1 | way4 : way5 | way6 : way7 | : status |        |
   |      :      |      :      +------:------+-:--------+        |
   | way2 : way3 |xx|t0 : t1|                                    | expiry
   |      :      |xx|   :   |       logic                        | pins
   +-------------------------------------------------------------+
      band edge: requests, responses, clk, ring, scan, tick

Here ``:`` marks a pin channel, ``xx`` a blocked place and ``t0``, ``t1``
the tombstone banks. Six way banks and the status bank stand in the outer
row. The second row holds the last way pair and the tombstone pair at the
west end, and the logic takes the south-east quarter, where the band and east
edges meet. The scan reads all eleven SRAMs into the compare, and every bank's
read data reaches it within about 60 um. The ring, status and tick pins stand
on the band edge under the logic, requests and responses just west of them,
and the expiry bus leaves on the east edge 2 to 30 um from the band. The
7.8 um gap west of the tombstones is blocked, because cells placed there
talked to the logic over the tombstones on M6 and overflowed the global
route. The M5 pairs keep the released pitch, but a pair that would stand in a
pin channel moves beside it over the macro, since a channel has no rows to
feed and its vertical tracks take the pins. Eight arrangements were placed
and globally routed before this one was chosen (run record *The 8-way
derivative's first full pass*).

**Sequencer.** Two stacks of four queues in the shorter strip would leave the
merge and steer logic 63.8 um of height, 3,189 um2 against 3,757 um2 in the
release, where that gap already ran hottest. Each end row therefore holds a
pair of queues, the west queue's pins facing the logic and the east queue's
facing an 8 um pin channel, and the other two queues of each end stack on the
east edge as released. The merge logic then has 108.1 um of height and
5,547 um2. The two ports of a pair row share its span of the east edge, so
the ports still run 0 to 7 from north to south.

**Top.** The north pins are laid out again over the narrower shards, with
each chain's pins above the shard's scan pins and the clock pins above the
shard's ``clk`` pin, as released. The APB outputs move west of the first
chain's scan enable, because between the clock pins and the chains the
narrower shard leaves too few M7 tracks for them.

Latency and throughput at 8 ways
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipelines do not change with ``WAYS``, so the budgets under *Latency
budgets* hold. A full slot's scan takes two beats instead of three, and the
last event of a full slot reaches the east pins two cycles earlier. The
latencies come from ``make CONFIG=w8 latency`` and the throughput from the
workload run of the sequencer's sign-off, both at commit 65c732a (run
record *Latency measurement*).

===============================================  ======  =====
Figure                                           8 ways  Bound
===============================================  ======  =====
request to status update, direct (cycles)        7       11
request to status update, migrated cancel        9       11
slot read to the first event on the east pins    8       14
slot read to the last event of a full slot       9       14
``requests_per_kcycle``                          1,605   1,000
``expiries_per_kcycle``                          8,000   8,000
===============================================  ======  =====

The 1.4 GHz speed grade
-----------------------

The grade is the 8-way design with the main clock at 1.4 GHz (0.714 ns) at
the slow corner, hold at the fast corner. Everything else is the
specification's and stays: the uncertainties, ``pclk`` and scan shift at
100 MHz, both modes, full scan and clock gating, the port budgets in
picoseconds (375 ps west, 420 ps east and on ``exp_ready``, 4 ns APB), the
latency bounds in cycles and the throughput per cycle, SLVT at most 28% a
level, the drop shares, the layers and the 8-way outline, 367.794 x
245.160 um, which never grows. The levels are ``wheel_shard_w8_1400``,
``expiry_sequencer_w8_1400`` and ``ferret_tmr_w8_1400``, and ``make
CONFIG=w8_1400 TARGET`` builds them under ``build/w8_1400``.

The grade has its own package (``rtl/ferret_pkg_w8_1400.sv``, the
derivative's, which ``make check-package`` compares with it), design files,
sign-off configurations and layout settings. Its RTL is the derivative's:
no path needed a change of logic. Its layout settings take over the
derivative's (``flow/LEVEL_w8_1400/settings.py``) and add a ``TIMING``
table of its own, described below, which the released configurations do not
have, so the grade changes none of their layouts (``make
check-release-rebuild`` compares them with their last sign-off).

Clock figures
~~~~~~~~~~~~~

The period, the partitions' port budgets and the bounds on the resets and the
APB crossings are figures of each configuration in
``constraints/clock_figures.tcl``, which every mode file sources. The build
exports ``CONFIG`` and the grade's sign-off configurations set it.

=================================  ==============  ========
Figure                             12 and 8 ways   Grade
=================================  ==============  ========
main clock period                  833 ps          714 ps
partition inputs                   450 ps          450 ps
partition outputs                  400 ps          400 ps
sequencer east outputs             450 ps          450 ps
sequencer ``exp_ready``            450 ps          480 ps
top scan ports in ``func``         375 ps          200 ps
reset and APB crossing bounds      833 ps          714 ps
=================================  ==============  ========

Budgets between levels at 0.714 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path between two partitions runs from the sender's register through its
port buffer, the top's wire and repeaters, and the receiver's input logic to
its register. We measured its three parts in flat timing of the 8-way layouts
at 0.714 ns, from the mean clock arrival at the top's registers (``make
CONFIG=w8_1400 grade-baseline`` at commit dc9c3fd, run record *The 1.4 GHz
grade*). *Arrival* is the sender's share and the wire, up to the receiver's
first cell, and *outside* is the wire and the receiver's share with setup.

===============================================  ========  ===========  ========
Link                                             Sender    Arrival      Outside
                                                 (most)    (most)       (most)
===============================================  ========  ===========  ========
crossbar to shard inputs                         422 ps    424 ps       354 ps
shard outputs to the crossbar and responses      321 ps    331 ps       368 ps
ring from shard to shard                         247 ps    414 ps       468 ps
expiry bus and tick reports to the sequencer     271 ps    481 ps       439 ps
tick broadcast to the shards                     270 ps    461 ps       512 ps
``shard_exp_ready`` back to the shards           342 ps    426 ps       383 ps
===============================================  ========  ===========  ========

An input budget of 450 ps covers every measured arrival but the two longest
links, the western expiry buses and the tick broadcast, whose senders the
grade's faster cells bring down, and leaves 714 - 450 - 25 = 239 ps inside
for the receiver's input logic and setup. An output budget of 400 ps leaves
289 ps to the sender, above every sender's share but the crossbar's, which
is the top's own. So the budgets stay at 450 ps and 400 ps. Lowering the
input budget would give the receivers time that the links' wire needs: the
ring and the expiry buses have up to 200 to 250 ps of wire. The grade's own
flat timing confirms the split: every link keeps at least 56.3 ps, with
arrivals of at most 431 ps and partition senders of at most 258 ps.

The sequencer's east ports are the die's. The top adds its stub on
``exp_ready`` (its pin buffer and wire, about 32 ps), and the sequencer's
port registers stood up to 18 ps early of the top's mean in flat timing, so
``exp_ready`` needs 50 ps beyond the top's 420 ps. A later clock at the
sequencer only moves slack between ``exp_ready`` and the east outputs, and at
470 ps the two together came out 5 ps short at the top, so ``exp_ready``
takes 480 ps and the outputs keep 450 ps, which leaves ``exp_ready`` 209 ps
inside. In the grade's layout the path from the pin is a hold buffer that the
fast corner needs (19 ps), the pin buffer, an OAI21 gate, two buffers of the
fanout to the port's 70 registers and the select, 130 ps, into an SLVT output
register.

In ``func`` the scan ports carry no data. At 0.714 ns a south shard's
``scan_out`` crosses the band and a north shard on M7 to the north edge, and
the 375 ps that the release gave the scan ports in both modes no longer
fits. At the release's share of the period, 320 ps, the repair put buffers
for these paths into the band, whose first global route then overflowed, so
the grade gives them 200 ps outside in ``func``, which keeps their routes out
of the repair, and keeps 375 ps in ``shift``.

The 10 ps minimum of partition inputs rests on RVT senders, so every
register and port buffer stays RVT (review S4), chosen by query in each
stage of the layout (``keep_registers_rvt`` and ``keep_port_cells_rvt`` in
``flow/common.tcl``). The die's east ports are the exception: their senders
and receivers lie outside the block, so their buffers keep what the repair
chose and their registers are SLVT, and hold repair gives them delay cells
where the fast corner needs them.

Closure
~~~~~~~

The Release 1.2 layouts missed 0.714 ns by 85 ps in the shard, 99 ps in the
sequencer and 111 ps at the top, in nearly every class of end. The
threshold-voltage mix closed the partitions: the flow's repair swaps cells
to LVT and SLVT within their footprints, and the shard ends with 8.2% LVT
and 13.7% SLVT cells, the sequencer with 11.0% and 10.2%. The top needed
its response registers at their west pins, the sequencer's ``exp_ready``
budget above, the clock driver of the sequencer sized for ``exp_ready``
and the east outputs together, and 5% of routing reserve instead of 10%. The tick arithmetic of the status pipeline
closed in its cycle with faster cells, so its RTL and every partition's pin
timing are those of the derivative, and no cycle was added. The trees were
not rebuilt: a partition's insertion (about 220 to 230 ps) plus the trunk
from the north pin set the top's registers at about 440 to 475 ps, and a
shallower top tree could not take them below about 400 ps. The run record
*The 1.4 GHz grade* gives the paths, the changes and the figures before and
after.

Each partition was placed and globally routed at 0.714 ns before its full
layout, which gave its area budget under the 72% ceiling (the same run
record).

Fixed names
-----------

================  =============================================================
Item              Names
================  =============================================================
levels            ``ferret_tmr``, ``wheel_shard``, ``expiry_sequencer``, at 8 ways
                  ``ferret_tmr_w8``, ``wheel_shard_w8``, ``expiry_sequencer_w8``, and at
                  1.4 GHz ``ferret_tmr_w8_1400``, ``wheel_shard_w8_1400``,
                  ``expiry_sequencer_w8_1400``
instances         ``u_shard0`` to ``u_shard3`` in ring order, ``u_sequencer``
clocks and modes  ``clk``, ``pclk``, ``func``, ``shift``
port prefixes     ``req_``, ``rsp_``, ``exp_``, ``apb_``, ``scan_``
figures           ``requests_per_kcycle``, ``expiries_per_kcycle`` (workload run)
models            ``ring_protocol``, ``status_pipeline``
================  =============================================================

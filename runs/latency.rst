Latency measurement
===================

Both latency bounds of the specification, measured by ``make latency`` at
commit 9188fd3 (12 ways) from every west port to every shard, after the port
queues were changed to read before they write. The probe bench
(tests/latency) arms and cancels one request at a time with no other traffic
and counts cycles from the edge that accepts the request at the west pin, and
from the edge at which the shard's SRAMs take the slot address. The tables
below are the script's own output, copied as printed. ``make latency`` at
commit 43a889f (Release 1.0, the same RTL) printed the same six tables.

Every figure is the same as at commit 188e66e, before that change. An
uncontended event finds its queue's SRAM empty with no read in flight, so it
still passes straight into the head. The probe spreads the twelve events of a
full slot over the ports, so none of them waits in a queue either.

::

   Direct arm, west pin to status write (bound 11 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 7 | 7 | 7 | 7 |
   | 1 | 7 | 7 | 7 | 7 |
   | 2 | 7 | 7 | 7 | 7 |
   | 3 | 7 | 7 | 7 | 7 |
   | 4 | 7 | 7 | 7 | 7 |
   | 5 | 7 | 7 | 7 | 7 |
   | 6 | 7 | 7 | 7 | 7 |
   | 7 | 7 | 7 | 7 | 7 |

   worst 7

   Direct cancel, west pin to status write (bound 11 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 7 | 7 | 7 | 7 |
   | 1 | 7 | 7 | 7 | 7 |
   | 2 | 7 | 7 | 7 | 7 |
   | 3 | 7 | 7 | 7 | 7 |
   | 4 | 7 | 7 | 7 | 7 |
   | 5 | 7 | 7 | 7 | 7 |
   | 6 | 7 | 7 | 7 | 7 |
   | 7 | 7 | 7 | 7 | 7 |

   worst 7

   Migrated cancel, west pin to status write in the next shard (bound 11 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 9 | 9 | 9 | 9 |
   | 1 | 9 | 9 | 9 | 9 |
   | 2 | 9 | 9 | 9 | 9 |
   | 3 | 9 | 9 | 9 | 9 |
   | 4 | 9 | 9 | 9 | 9 |
   | 5 | 9 | 9 | 9 | 9 |
   | 6 | 9 | 9 | 9 | 9 |
   | 7 | 9 | 9 | 9 | 9 |

   worst 9

   Third migrated cancel, both tombstones in use (bound 11 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 9 | 9 | 9 | 9 |
   | 1 | 9 | 9 | 9 | 9 |
   | 2 | 9 | 9 | 9 | 9 |
   | 3 | 9 | 9 | 9 | 9 |
   | 4 | 9 | 9 | 9 | 9 |
   | 5 | 9 | 9 | 9 | 9 |
   | 6 | 9 | 9 | 9 | 9 |
   | 7 | 9 | 9 | 9 | 9 |

   worst 9

   Slot read in the shard to event on the east pins (bound 14 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 8 | 8 | 8 | 8 |
   | 1 | 8 | 8 | 8 | 8 |
   | 2 | 8 | 8 | 8 | 8 |
   | 3 | 8 | 8 | 8 | 8 |
   | 4 | 8 | 8 | 8 | 8 |
   | 5 | 8 | 8 | 8 | 8 |
   | 6 | 8 | 8 | 8 | 8 |
   | 7 | 8 | 8 | 8 | 8 |

   worst 8

   Slot read in the shard to the last event of a full slot on the east pins (bound 14 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 11 | 11 | 11 | 11 |
   | 1 | 11 | 11 | 11 | 11 |
   | 2 | 11 | 11 | 11 | 11 |
   | 3 | 11 | 11 | 11 | 11 |
   | 4 | 11 | 11 | 11 | 11 |
   | 5 | 11 | 11 | 11 | 11 |
   | 6 | 11 | 11 | 11 | 11 |
   | 7 | 11 | 11 | 11 | 11 |

   worst 11

   LATENCY PASS

At 8 ways
---------

``make CONFIG=w8 latency`` at commit 65c732a measured the derivative
(``WAYS`` = 8) in the same way. The request path and the scan pipeline do
not change with ``WAYS``, so every figure but the last is as at 12 ways. A
full slot now leaves in two beats instead of three, and its last event
reaches the east pins at cycle 9 instead of 11. The tables are the script's
own output.

::

   Direct arm, west pin to status write (bound 11 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 7 | 7 | 7 | 7 |
   | 1 | 7 | 7 | 7 | 7 |
   | 2 | 7 | 7 | 7 | 7 |
   | 3 | 7 | 7 | 7 | 7 |
   | 4 | 7 | 7 | 7 | 7 |
   | 5 | 7 | 7 | 7 | 7 |
   | 6 | 7 | 7 | 7 | 7 |
   | 7 | 7 | 7 | 7 | 7 |

   worst 7

   Direct cancel, west pin to status write (bound 11 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 7 | 7 | 7 | 7 |
   | 1 | 7 | 7 | 7 | 7 |
   | 2 | 7 | 7 | 7 | 7 |
   | 3 | 7 | 7 | 7 | 7 |
   | 4 | 7 | 7 | 7 | 7 |
   | 5 | 7 | 7 | 7 | 7 |
   | 6 | 7 | 7 | 7 | 7 |
   | 7 | 7 | 7 | 7 | 7 |

   worst 7

   Migrated cancel, west pin to status write in the next shard (bound 11 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 9 | 9 | 9 | 9 |
   | 1 | 9 | 9 | 9 | 9 |
   | 2 | 9 | 9 | 9 | 9 |
   | 3 | 9 | 9 | 9 | 9 |
   | 4 | 9 | 9 | 9 | 9 |
   | 5 | 9 | 9 | 9 | 9 |
   | 6 | 9 | 9 | 9 | 9 |
   | 7 | 9 | 9 | 9 | 9 |

   worst 9

   Third migrated cancel, both tombstones in use (bound 11 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 9 | 9 | 9 | 9 |
   | 1 | 9 | 9 | 9 | 9 |
   | 2 | 9 | 9 | 9 | 9 |
   | 3 | 9 | 9 | 9 | 9 |
   | 4 | 9 | 9 | 9 | 9 |
   | 5 | 9 | 9 | 9 | 9 |
   | 6 | 9 | 9 | 9 | 9 |
   | 7 | 9 | 9 | 9 | 9 |

   worst 9

   Slot read in the shard to event on the east pins (bound 14 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 8 | 8 | 8 | 8 |
   | 1 | 8 | 8 | 8 | 8 |
   | 2 | 8 | 8 | 8 | 8 |
   | 3 | 8 | 8 | 8 | 8 |
   | 4 | 8 | 8 | 8 | 8 |
   | 5 | 8 | 8 | 8 | 8 |
   | 6 | 8 | 8 | 8 | 8 |
   | 7 | 8 | 8 | 8 | 8 |

   worst 8

   Slot read in the shard to the last event of a full slot on the east pins (bound 14 cycles)

   | port | shard 0 | shard 1 | shard 2 | shard 3 |
   |---|---|---|---|---|
   | 0 | 9 | 9 | 9 | 9 |
   | 1 | 9 | 9 | 9 | 9 |
   | 2 | 9 | 9 | 9 | 9 |
   | 3 | 9 | 9 | 9 | 9 |
   | 4 | 9 | 9 | 9 | 9 |
   | 5 | 9 | 9 | 9 | 9 |
   | 6 | 9 | 9 | 9 | 9 |
   | 7 | 9 | 9 | 9 | 9 |

   worst 9

   LATENCY PASS

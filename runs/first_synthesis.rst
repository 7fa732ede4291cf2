First synthesis and the choice of WAYS
======================================

Every level was synthesized at commit b2e0137 with ``make synth-LEVEL``
(RVT only, registers kept, the func constraints of each level), once with the
RTL as committed (``WAYS`` = 8) and once with ``WAYS`` set to 12 in the
package. The top's figures count its own logic, with the partitions as black
boxes. Slack is the synthesis estimate of the layout, before any repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at 8 ways
     - Registers
     - Estimated slack (ps)
     - Cells at 12 ways
     - Registers
     - Estimated slack (ps)
   * - ``wheel_shard`` (each)
     - 10,932
     - 2,937
     - +3
     - 12,797
     - 3,389
     - -6
   * - ``expiry_sequencer``
     - 27,537
     - 6,502
     - +7
     - 27,537
     - 6,502
     - +7
   * - ``ferret_tmr`` own
     - 20,206
     - 5,519
     - +22
     - 20,206
     - 5,519
     - +22
   * - total, four shards
     - 91,471
     -
     -
     - 98,931
     -
     -
   * - SRAMs
     - 52
     -
     -
     - 68
     -
     -

The shard came out at a fifth of the plan's estimate of 50,000 cells,
because its state lives in the SRAMs and the logic around them is a few wide
compares, queues and one pipeline. No level is near the 110,000 cells that
one level may have. The rule of the plan (Sizes) sets ``WAYS``, within 4 to
12, to bring the total nearest 270,000, which gives 12: the total is still a
third of the estimate, and no lawful setting comes closer. At 12 ways each
shard holds 15 SRAMs (12 way banks, the status bank and two tombstone banks),
68 in all, and the way banks take two macro rows, as the design review's
finding on macro rows foresaw. The slack of the shard at 12 ways rests on a
path from ``exp_ready`` into the late-event queue, which is mended in the
RTL.

The 8-way derivative
--------------------

The derivative's levels were synthesized at commit 8ba400c with
``make CONFIG=w8 synth`` (4 threads), from their own design files, which list
the derivative's package (``WAYS`` = 8) in place of the released one. The
settings are those of the released levels. Cells are standard cells, SRAMs
and partitions apart, as the SLVT check counts them.

==========================  ======  =========  =====  =====================
Level                       Cells   Registers  SRAMs  Estimated slack (ps)
==========================  ======  =========  =====  =====================
``wheel_shard_w8`` (each)   13,106  3,527      11     +5
``expiry_sequencer_w8``     31,986  8,110      8      +16
``ferret_tmr_w8`` own       20,201  5,519             +22
total, four shards          104,611                52
==========================  ======  =========  =====  =====================

The shard has 2,174 more cells and 590 more registers than at the first
synthesis at 8 ways above. Its RTL and the synthesis settings have changed
since commit b2e0137, and the difference was not broken down. The sequencer's 31,986 include the port queues' skid.
Its RTL and the top's do not depend on ``WAYS``, and their counts equal the
released levels' (31,986 and 20,201 at Release 1.1). Every level is far below
the 110,000 cells that one level may have.

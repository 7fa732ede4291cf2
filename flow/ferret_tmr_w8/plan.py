# Outline of the 8-way derivative, before snapping, frozen after its first
# floorplans (the plan, Partition sizes of the derivative): 367.794 x 245.160
# um. It never grows. The shard gives 63% at its first floorplan (2,172.1 um2
# of cells over 3,447.2 um2).
SHARD_WIDTH = 146.988
SHARD_HEIGHT = 89.64
# The band carries the same links and the top's same cells as released over
# 304 um instead of 347. At the released 61.56 um the global route overflowed
# on 9 edges in its top rows at the mouth of the channel between the north
# shards, where the repeater chains of their ring and request links run. At
# 65.88 um none overflowed.
BAND_HEIGHT = 64.0
CHANNEL = 10.0
# 63% of the sequencer's free area with its queues in rows of two, one and
# one at each end, at the die height of 245.16 um. The east column keeps
# 1.998 um for the top's strip of port buffers, as released.
SEQUENCER_WIDTH = 51.3
EAST_COLUMN = 53.298

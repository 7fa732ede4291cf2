# Outline of the 8-way derivative, before snapping. The shard gives 63% at its
# first floorplan (2,172.1 um2 of cells over 3,447.2 um2). Provisional: the
# sequencer figures come from its first floorplan at 63%.
SHARD_WIDTH = 146.988
SHARD_HEIGHT = 89.64
BAND_HEIGHT = 60.0
CHANNEL = 10.0
# 63% of the sequencer's free area with its queues in rows of two, one and
# one at each end, at the die height of 240.84 um. The east column keeps
# 1.998 um for the top's strip of port buffers, as released.
SEQUENCER_WIDTH = 52.218
EAST_COLUMN = 54.216

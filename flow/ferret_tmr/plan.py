# Outline of the released design, before snapping. The partitions were sized
# at RTL freeze for 63% of their free area, and the outline stays as it is
# from then on.
SHARD_WIDTH = 168.32
SHARD_HEIGHT = 101.8
BAND_HEIGHT = 60.0
CHANNEL = 10.0

# The east column holds the sequencer and, east of it, a strip of the top's
# own rows for the expiry ports' buffers. The column keeps the width fixed at
# RTL freeze, and whatever the sequencer does not take goes to the strip.
EAST_COLUMN = 46.0

# The sequencer's 63% width at RTL freeze was 40.0 um. The port queues' skid,
# added after the freeze, took its cells from 4,466 to 5,467 um2, and at 40 um
# placement then filled 82% of the free area against the limit of 72%.
SEQUENCER_WIDTH = 44.0

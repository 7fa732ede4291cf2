# Outline of the 8-way derivative, before snapping. Provisional: the shard and
# sequencer figures come from their first floorplans at 63%.
SHARD_WIDTH = 144.0
SHARD_HEIGHT = 90.0
BAND_HEIGHT = 60.0
CHANNEL = 10.0
EAST_COLUMN = 52.0
SEQUENCER_WIDTH = 50.0

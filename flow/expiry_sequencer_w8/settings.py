# Expiry sequencer layout settings of the 8-way derivative: the released
# settings, whose pins follow the derivative's band
import floorplan

globals().update(floorplan.released_settings("expiry_sequencer"))

# Floorplan
# In the shorter strip, stacks of four would leave the merge logic 64 um of
# height. So each end row holds a pair of queues, the east one's pins facing
# a pin channel, and the other two queues of each end stack on the east edge.
QUEUE_ROWS = (2, 1, 1)
QUEUE_PIN_CHANNEL = 8.0

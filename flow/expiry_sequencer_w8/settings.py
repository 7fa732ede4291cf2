# Expiry sequencer layout settings of the 8-way derivative: the released
# settings, whose pins follow the derivative's band
import floorplan

globals().update(floorplan.released_settings("expiry_sequencer"))

# Expiry sequencer layout settings of the 1.4 GHz grade: the 8-way derivative's, in its
# outline
import floorplan

globals().update(floorplan.configuration_settings("expiry_sequencer", "w8"))

# Wheel shard layout settings of the 1.4 GHz grade: the 8-way derivative's, in its
# outline
import floorplan

globals().update(floorplan.configuration_settings("wheel_shard", "w8"))

# Outline of the 1.4 GHz grade: the 8-way derivative's, 367.794 x 245.160 um,
# which never grows
import floorplan

globals().update({name: value for name, value in vars(floorplan.read_module(
    floorplan.FLOW / "ferret_tmr_w8" / "plan.py", "plan_w8")).items() if not name.startswith("__")})

# Wheel shard layout settings

# Floorplan
CORE_MARGIN = (0.27, 0.54)

# Macros by role; how many of each stand in the shard comes from its netlist.
# A row along the outer edge of the 170 um shard holds at most six way banks,
# so more take a second row below the first.
WAY_MACRO = "fakeram_256x64"
STATUS_MACRO = "fakeram7_256x32"
TOMB_MACRO = "fakeram7_256x34"
WAYS_PER_ROW = 6

# Pin channels between facing pin edges. Width left over past the upper
# limit goes to logic east of the macros rather than into wider channels.
# A channel serves about 280 pins of two macros. At 3 to 4 um its vertical
# tracks fell short, nets ran over the macros on M6, and 28 edges along the
# macro block's east side overflowed in global routing; at 8 um none did.
# The lower limit only guards the arrangement, which at 12 ways leaves room
# for the upper one.
PIN_CHANNEL_MIN = 3.0
PIN_CHANNEL_MAX = 8.0
MACRO_HALO = (2.0, 2.0)

LAYERS = {"signal": "M2-M6", "clock": "M4-M6", "pins": ["M4", "M5"], "supply_pins": "M6"}

# Power grid, supply pins on M6
PDN = {
    "rail_width": 0.018,
    "rail_pitch": 0.54,
    "m5_width": 0.12,
    "m5_pitch": 5.4,
    "m5_offset": 0.3,
    "m6_width": 0.288,
    "m6_pitch": 5.4,
    "m6_offset": 0.513,
    "pin_layer": "M6",
}

TAP_DISTANCE = 25
# The placer pads every cell by a site on each side, which turns the 63% of
# the floorplan into 75% of the placer's own free area.
PLACE_DENSITY = 0.80
UTILIZATION_MAX = 0.72

# Pins, in the shard's own frame (band edge at the bottom). Spans are in um
# along the edge.
PIN_EDGES = {
    "bottom": {
        "layers": ["M5"],
        "groups": [
            (["req_valid", "req_ready", "req_port", "req_data"], 2.0, 26.0),
            (["rsp_valid", "rsp_ready", "rsp_port", "rsp_data"], 26.0, 36.0),
            (["shard_id", "rst"], 36.0, 40.0),
            # Ring input and output bits alternate, so that a link between a
            # north and a south shard crosses the band straight, with no
            # sideways run past the clock pin.
            ([[["ring_in_valid", "ring_in_data"], ["ring_out_valid", "ring_out_data"]]], 56.0, 86.0),
            (["clk"], 89.5, 90.5),
            (["ready_out", "stat_event", "error_event", "scan_done", "ring_drained"], 126.0, 132.0),
            (["scan_en", "scan_in", "scan_out"], 132.0, 135.0),
            (["tick_open", "tick_value", "tick_now"], 138.0, 164.0),
        ],
    },
    "right": {
        "layers": ["M4"],
        "groups": [
            (["exp_valid", "exp_ready", "exp_mask", "exp_data"], 2.0, 30.0),
        ],
    },
}

SCAN = {
    "chains": [{"scan_in": "scan_in", "scan_out": "scan_out", "domain": "clk"}],
    "sync_first_stage": "",
    "column_width": 6.0,
}

# Expiry sequencer layout settings

# Floorplan
CORE_MARGIN = (0.27, 0.54)
QUEUE_MACRO = "fakeram7_128x64"
MACRO_HALO = (2.0, 2.0)
# Queues 0 to 3 in the north stack, 4 to 7 in the south one
NORTH_QUEUES = 4

LAYERS = {"signal": "M2-M6", "clock": "M4-M6", "pins": ["M4", "M6"], "supply_pins": "M6"}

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

# Pins in the sequencer's frame, which is the top's frame shifted east. The
# four expiry links arrive where their shards leave them: u_shard2 below the
# band, u_shard3 and u_shard0 in the band's lower and upper halves, u_shard1
# above it. A shard's expiry pins lie 2 to 30 um from its band edge.
def expiry_link(shard):
    return [("shard_exp_valid", shard), ("shard_exp_ready", shard), ("shard_exp_mask", 4 * shard, 4 * shard + 3),
            ("shard_exp_data", 256 * shard, 256 * shard + 255)]


def left_groups():
    import floorplan
    band = floorplan.chip_plan()["band"]
    low, high = band[1], band[3]
    control = ["tick_due", "shards_ready", "shard_scan_done", "shard_ring_drained", "rst", "clk", "scan_en",
               "scan_in", "scan_out", "tick_open", "tick_value", "tick_now", "tick_owed", "tick_is_open",
               "stat_expired", "error_owed_sat"]
    return [
        (expiry_link(2), low - 32.0, low - 2.0),
        (expiry_link(3), low + 0.5, low + 22.5),
        (control, low + 23.0, low + 37.5),
        (expiry_link(0), low + 38.0, high),
        (expiry_link(1), high + 2.0, high + 32.0),
    ]


PIN_EDGES = {
    "left": {"layers": ["M4", "M6"], "groups": left_groups()},
    # exp port q beside queue q, port 0 at the north end; filled in from the queue stacks
    "right": {"layers": ["M6"], "queues": True},
}

SCAN = {
    "chains": [{"scan_in": "scan_in", "scan_out": "scan_out", "domain": "clk"}],
    "sync_first_stage": "",
    "column_width": 6.0,
}

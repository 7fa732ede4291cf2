# Expiry sequencer layout settings

# Floorplan
CORE_MARGIN = (0.27, 0.54)
QUEUE_MACRO = "fakeram7_128x64"
MACRO_HALO = (2.0, 2.0)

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
PLACE_DENSITY = 0.72
UTILIZATION_MAX = 0.72

# Pins in the sequencer's frame, which is the top's frame shifted east. The
# four expiry links arrive where their shards leave them: u_shard2 below the
# band, u_shard3 and u_shard0 in the band's lower and upper halves, u_shard1
# above it.
PIN_EDGES = {
    "left": {
        "layers": ["M4", "M6"],
        "groups": [
            ([("shard_exp_valid", 2), ("shard_exp_ready", 2), ("shard_exp_mask", 8, 11), ("shard_exp_data", 512, 767)], 74.0, 104.0),
            ([("shard_exp_valid", 3), ("shard_exp_ready", 3), ("shard_exp_mask", 12, 15), ("shard_exp_data", 768, 1023)], 106.5, 128.5),
            (["tick_due", "shards_ready", "shard_scan_done", "shard_ring_drained", "rst", "clk", "scan_en", "scan_in", "scan_out",
              "tick_open", "tick_value", "tick_now", "tick_owed", "tick_is_open", "stat_expired", "error_owed_sat"], 129.0, 143.5),
            ([("shard_exp_valid", 0), ("shard_exp_ready", 0), ("shard_exp_mask", 0, 3), ("shard_exp_data", 0, 255)], 144.0, 166.0),
            ([("shard_exp_valid", 1), ("shard_exp_ready", 1), ("shard_exp_mask", 4, 7), ("shard_exp_data", 256, 511)], 168.0, 198.0),
        ],
    },
    # exp port q beside queue q, port 0 at the north end; filled in from the macro column
    "right": {"layers": ["M6"], "queues": True},
}

SCAN = {
    "chains": [{"scan_in": "scan_in", "scan_out": "scan_out", "domain": "clk"}],
    "sync_first_stage": "",
    "column_width": 6.0,
}

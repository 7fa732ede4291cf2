# Wheel shard layout settings of the 8-way derivative: the released settings,
# with the pins and grid of its own outline
import floorplan

globals().update(floorplan.released_settings("wheel_shard"))

# Pins, in the shard's own frame (band edge at the bottom). Spans are in um
# along the edge.
PIN_EDGES = {
    "bottom": {
        "layers": ["M5"],
        "groups": [
            (["req_valid", "req_ready", "req_port", "req_data"], 2.0, 26.0),
            (["rsp_valid", "rsp_ready", "rsp_port", "rsp_data"], 26.0, 36.0),
            (["shard_id", "rst"], 36.0, 40.0),
            ([[["ring_in_valid", "ring_in_data"], ["ring_out_valid", "ring_out_data"]]], 46.0, 76.0),
            (["clk"], 77.5, 78.5),
            (["ready_out", "stat_event", "error_event", "scan_done", "ring_drained"], 100.0, 106.0),
            (["scan_en", "scan_in", "scan_out"], 106.0, 109.0),
            (["tick_open", "tick_value", "tick_now"], 112.0, 140.0),
        ],
    },
    "right": {
        "layers": ["M4"],
        "groups": [
            (["exp_valid", "exp_ready", "exp_mask", "exp_data"], 2.0, 30.0),
        ],
    },
}

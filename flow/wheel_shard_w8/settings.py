# Wheel shard layout settings of the 8-way derivative: the released settings,
# with the macro columns, pins and grid of its own outline
import floorplan

globals().update(floorplan.released_settings("wheel_shard"))

# Macro columns west to east, each from the outer row inwards. Six way
# banks and the status bank fill the outer row, and the second row holds
# the last way pair and the tombstones at the west end. The logic then takes
# the south-east quarter, below the outer row and beside the second row,
# where the band and east edges meet. With two full rows and the logic east
# of them, as released, every channel's nets crossed the east column on M6,
# and the global route overflowed along the block's south and east sides.
MACRO_COLUMNS = [["ways", "ways"], ["ways", "tombstones"], ["ways"], ["status"]]

# M5 pairs stand beside the pin channels, not in them
PDN = dict(PDN, m5_spacing=0.072, m5_channel_clearance=1.0)

# Pins, in the shard's own frame (band edge at the bottom). Spans are in um
# along the edge. The ring, status and tick pins stand below the logic, and
# requests and responses just west of it, under the second macro row. The
# top's north pins stand over the clk and scan_en spans.
PIN_EDGES = {
    "bottom": {
        "layers": ["M5"],
        "groups": [
            (["req_valid", "req_ready", "req_port", "req_data"], 34.0, 58.0),
            (["rsp_valid", "rsp_ready", "rsp_port", "rsp_data"], 58.0, 68.0),
            (["shard_id", "rst"], 68.0, 72.0),
            (["clk"], 77.5, 78.5),
            ([[["ring_in_valid", "ring_in_data"], ["ring_out_valid", "ring_out_data"]]], 80.0, 105.0),
            (["scan_en", "scan_in", "scan_out"], 106.0, 109.0),
            (["ready_out", "stat_event", "error_event", "scan_done", "ring_drained"], 110.0, 116.0),
            (["tick_open", "tick_value", "tick_now"], 118.0, 141.0),
        ],
    },
    "right": {
        "layers": ["M4"],
        "groups": [
            (["exp_valid", "exp_ready", "exp_mask", "exp_data"], 2.0, 30.0),
        ],
    },
}

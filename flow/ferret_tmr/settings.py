# Top level layout settings

# Floorplan
CORE_MARGIN = (0.0, 0.0)
MACRO_HALO = (2.0, 2.0)
PARTITION_HALO = (1.08, 1.08)

LAYERS = {"signal": "M2-M7", "clock": "M4-M7", "pins": ["M4", "M6", "M7"], "supply_pins": "M9"}

# Power grid: rails joined straight to M7, M7 over the partitions meets their
# M6 supply pins, M8 and M9 carry the current to the bump points. M8 and M9
# carry no signals, so they are two thirds metal: straps just under the 2 um
# width limit, 1 um apart. At 1.6 um on a 21.6 um pitch, the straps next to
# each bump carried up to 11 mA over 0.4 ohm a square, and the top dropped
# 5.9% on VDD and 7.3% on VSS against its 2%. M7 pairs stand every 5.4 um,
# twice as dense as at first, because each shard draws its 54 mW through the
# M7 straps over it and the top's signals use little of M7 there. The rail
# stacks under the pairs are two cuts wide (flow/pdn.tcl), so the pairs in the
# channel between the west and east shards leave the western expiry links
# their tracks; with full-width stacks a pair 2.4 um inside that channel
# overflowed the global route on 51 edges.
PDN = {
    "rail_width": 0.018,
    "rail_pitch": 0.54,
    "m7_width": 0.544,
    "m7_spacing": 0.096,
    "m7_pitch": 5.4,
    "m7_offset": 0.5,
    "m8_width": 1.92,
    "m8_pitch": 5.84,
    "m8_offset": 5.0,
    "m9_width": 1.92,
    "m9_pitch": 5.84,
    "m9_offset": 5.0,
    "pin_layer": "M9",
}


def CENTRE_STRAPS(plan):
    """An extra M7 pair over each shard's centre line, VSS west and VDD east
    as in the regular pairs. The top's drop analysis draws a partition's
    current where that line crosses the partition's M6 pin rows, and the
    regular pairs left up to 3.4 um of 0.288 um pin between their vias and
    those points (run record Top IR drop)."""
    width, spacing = PDN["m7_width"], PDN["m7_spacing"]
    half = (width + spacing) / 2
    centres = sorted({round(part["origin"][0] + plan["shard"][0] / 2, 4)
                      for part in plan["partitions"].values() if part["master"] == "wheel_shard"})
    return [[net, round(centre + side * half, 4)] for centre in centres for net, side in (("VSS", -1), ("VDD", 1))]


TAP_DISTANCE = 25
PLACE_DENSITY = 0.40

# East strip: the top's own rows between the sequencer and the east edge.
# They hold the expiry ports' buffers and nothing else, each buffer level with
# its port and the sequencer's pin, so that no wire of the top crosses the
# sequencer, where the top routes on M7 alone. The rows keep clear of the
# sequencer so that the buffers' pins next to it stay reachable on M1 to M3.
# Where the regular M7 pitch leaves the rows without a strap of one net, the
# strip gets its own, narrower ones, since 528 buffers draw little current,
# and keeps them off the east edge, where the ports' M6 pins stand.
STRIP = {
    "gap": 0.54,
    "strap_width": 0.288,
    "strap_clearance": 0.096,
    "edge_clearance": 0.3,
}

# Buffers of the expiry and scan ports, which flow/port_buffers.tcl places.
# exp_ready's buffer takes the place of the fastest one, and the ECO stage
# sizes it to the window that the sequencer leaves that port. A scan output
# drives the port's wire over a whole shard on M7.
PORT_BUFFERS = {
    "exp_input": "BUFx6f_ASAP7_75t_SL",
    "exp_output": "BUFx3_ASAP7_75t_R",
    "scan_input": "BUFx2_ASAP7_75t_R",
    "scan_output": "BUFx4_ASAP7_75t_R",
}


def CHANNEL_BLOCKAGES(plan):
    """Channels outside the band take no cells. A repair buffer there would be
    wired to pins over the partitions, where only M7 runs, by a long detour.
    The east channel keeps its rows where the expiry links of u_shard1 and
    u_shard2 cross it, so that their repeaters stand in line with the link
    instead of in the band's corner."""
    band = plan["band"]
    shard_h = plan["shard"][1]
    die_h = plan["die"][3]
    east = plan["channels"][1]
    boxes = []
    for x0, y0, x1, y1 in plan["channels"]:
        if [x0, y0, x1, y1] == east:
            south_link, north_link = EAST_LINK_WINDOWS
            boxes.append([x0, y0, x1, round(shard_h - south_link[1], 4)])
            boxes.append([x0, round(shard_h - south_link[0], 4), x1, band[1]])
            boxes.append([x0, band[3], x1, round(band[3] + north_link[0], 4)])
            boxes.append([x0, round(band[3] + north_link[1], 4), x1, die_h])
        else:
            boxes.append([x0, y0, x1, band[1]])
            boxes.append([x0, band[3], x1, y1])
    return boxes


# Span of each east shard's expiry link from the shard's band edge, in um:
# the shard's right-edge exp pins, which lie 2 to 30 um from its band edge.
EAST_LINK_WINDOWS = [(1.0, 31.0), (1.0, 31.0)]


UTILIZATION_MAX = 0.40


def west_groups():
    """Eight request ports down the band, port 0 at the north."""
    import floorplan
    band = floorplan.chip_plan()["band"]
    groups = []
    top, bottom = band[3] - 0.02, band[1] + 0.02
    step = (top - bottom) / 8
    for port in range(8):
        hi = round(top - port * step, 3)
        lo = round(hi - step, 3)
        ports = [("req_valid", port), ("req_ready", port), ("req_data", 96 * port, 96 * port + 95),
                 ("rsp_valid", port), ("rsp_data", 24 * port, 24 * port + 23)]
        groups.append((ports, lo, hi))
    return groups


def north_groups():
    """Offsets are in a shard's frame, whose clk pin lies 89.5 to 90.5 um and
    whose scan pins lie 132 to 135 um from its west end. Every small group
    gets 6 um, because an M7 strap with its clearance takes 2.7 um and,
    wherever it falls, must leave tracks for the whole group."""
    import floorplan
    plan = floorplan.chip_plan()
    width = plan["shard"][0]
    west = plan["partitions"]["u_shard0"]["origin"][0]
    east = plan["partitions"]["u_shard1"]["origin"][0]
    sequencer = plan["partitions"]["u_sequencer"]["origin"][0]
    return [
        (["scan_en", ("scan_in", 5), ("scan_out", 5)], west + 30.0, west + 36.0),
        (["rst_n", "clk", "pclk", "presetn"], west + 87.0, west + 93.0),
        (["apb_prdata", "apb_pready", "apb_pslverr"], west + 94.0, west + 114.0),
        ([("scan_in", 6), ("scan_out", 6)], west + 115.0, west + 121.0),
        ([("scan_in", 3), ("scan_out", 3)], west + 122.0, west + 128.0),
        ([("scan_in", 0), ("scan_out", 0)], west + 129.0, west + 135.0),
        (["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"], west + 137.0, west + width - 2.0),
        ([("scan_in", 2), ("scan_out", 2)], east + 123.0, east + 129.0),
        ([("scan_in", 1), ("scan_out", 1)], east + 130.0, east + 136.0),
        ([("scan_in", 4), ("scan_out", 4)], sequencer - 8.0, sequencer - 2.0),
    ]


PIN_EDGES = {
    "left": {"layers": ["M4", "M6"], "groups": west_groups()},
    # Each chain's pins stand straight above the partition pins that they
    # meet, so that the scan ports keep the west edge's budget. The other
    # groups spread over the north-west shard, so that their wires drop into
    # the band between that shard's own band-edge pin groups. Over a partition
    # these nets have M7 alone, with no horizontal layer to step aside on. So
    # the pins take every fourth M7 track and keep 1 um clear of the M7
    # straps, whose routing cells have fewer tracks. APB takes the spans on
    # both sides of the scan pins, since east of them alone its 81 pins would
    # fill 81 of 89 tracks.
    "top": {
        "layers": ["M7"],
        "stride": 4,
        "strap_clearance": 1.0,
        "groups": north_groups(),
    },
}

# exp_* stand level with the sequencer's own east pins, found in the floorplan stage
PINS_FROM_PARTITIONS = ["exp_"]

# Chains 0 to 4 run through the partitions, 5 and 6 through the top's own
# registers of each clock.
SCAN = {
    "chains": [
        {"scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "partition": "u_shard0"},
        {"scan_in": "scan_in[1]", "scan_out": "scan_out[1]", "partition": "u_shard1"},
        {"scan_in": "scan_in[2]", "scan_out": "scan_out[2]", "partition": "u_shard2"},
        {"scan_in": "scan_in[3]", "scan_out": "scan_out[3]", "partition": "u_shard3"},
        {"scan_in": "scan_in[4]", "scan_out": "scan_out[4]", "partition": "u_sequencer"},
        {"scan_in": "scan_in[5]", "scan_out": "scan_out[5]", "domain": "clk"},
        {"scan_in": "scan_in[6]", "scan_out": "scan_out[6]", "domain": "pclk"},
    ],
    "sync_first_stage": "*stage1*",
    # The reset synchronisers keep their asynchronous flops, which have no scan twin
    "keep_plain": ["DFFASRHQN*"],
    "column_width": 12.0,
}

# Top level layout settings of the 8-way derivative: the released settings,
# with the north pins laid out again over the narrower shards
import floorplan

globals().update(floorplan.released_settings("ferret_tmr"))


def shard_pin_span(port):
    """Span of a shard's band-edge pin group, from the shard's own settings."""
    shard = floorplan.load_settings("wheel_shard")
    for items, low, high in shard.PIN_EDGES["bottom"]["groups"]:
        if port in items:
            return low, high
    raise SystemExit(f"settings: no band-edge pin group of the shard holds {port}")


def north_groups():
    """As in the released design, each scan chain's pins stand straight above
    the shard's scan pins, and the clock pins above the shard's clk pin.
    The APB outputs take the span west of the chains' scan enable, since
    between the clock pins and the chains the narrower shard leaves too few
    M7 tracks for them."""
    plan = floorplan.chip_plan()
    width = plan["shard"][0]
    west = plan["partitions"]["u_shard0"]["origin"][0]
    east = plan["partitions"]["u_shard1"]["origin"][0]
    sequencer = plan["partitions"]["u_sequencer"]["origin"][0]
    clock = sum(shard_pin_span("clk")) / 2
    scan = shard_pin_span("scan_en")[0]
    return [
        (["apb_prdata", "apb_pready", "apb_pslverr"], west + 4.0, west + 24.0),
        (["scan_en", ("scan_in", 5), ("scan_out", 5)], west + 26.0, west + 32.0),
        (["rst_n", "clk", "pclk", "presetn"], west + clock - 3.0, west + clock + 3.0),
        ([("scan_in", 6), ("scan_out", 6)], west + scan - 17.0, west + scan - 11.0),
        ([("scan_in", 3), ("scan_out", 3)], west + scan - 10.0, west + scan - 4.0),
        ([("scan_in", 0), ("scan_out", 0)], west + scan - 3.0, west + scan + 3.0),
        (["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"], west + scan + 5.0,
         west + width - 2.0),
        ([("scan_in", 2), ("scan_out", 2)], east + scan - 9.0, east + scan - 3.0),
        ([("scan_in", 1), ("scan_out", 1)], east + scan - 2.0, east + scan + 4.0),
        ([("scan_in", 4), ("scan_out", 4)], sequencer - 8.0, sequencer - 2.0),
    ]


PIN_EDGES = dict(PIN_EDGES)
PIN_EDGES["top"] = dict(PIN_EDGES["top"], groups=north_groups())

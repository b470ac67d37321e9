import re

# registers and macros by name, first match wins; \1 and \2 take the lane, tile or buffer
LANE_RULES = [
    (r"^g_lane\[(\d)\]\.u_lane\.u_generator\d\.", r"lane \1 generators"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_sampler_a\.", r"lane \1 sampler A"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_sampler_b\.", r"lane \1 sampler B"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_sampler_c\.", r"lane \1 sampler C"),
    (r"^g_lane\[(\d)\]\.u_lane\.signal_", r"lane \1 signal draw"),
    (r"^g_lane\[(\d)\]\.u_lane\.(event_|ambient_on_)", r"lane \1 prefix sum"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_filter\.", r"lane \1 dead-time filter"),
    (r"^g_lane\[(\d)\]\.u_lane\.(valid_e3|apply_e\d|entry_e3|dead_time_e\d|gap_e4)", r"lane \1 input stage"),
]

TILE_RULES = LANE_RULES + [
    (r"^u_sort\.ev_", "tile sort"),
    (r"^(line_|seed\[)", "tile seeds and group line"),
    (r"(reset_relay|_relay)\.", "reset tree"),
]

TOP_RULES = [
    (r"^u_tile(\d)$", r"tile \1"),
    (r"^u_sram_b(\d)_k(\d)\.", r"SRAM b\1 k\2"),
    (r"^u_feeder(\d)\.", r"feeder \1"),
    (r"^u_loader\.", "loader"),
    (r"^u_merge\.e10_keys", "merge E10 (levels 1 to 3)"),
    (r"^u_merge\.e11_keys", "merge E11 (levels 4 to 6)"),
    (r"^u_merge\.drv_slot_", "merge E12 (levels 7 to 9)"),
    (r"^u_merge\.(e1[01]_(group|first|last)|drv_(valid|group|first|last))", "merge group fields"),
    (r"^u_apb_regs\.", "APB registers"),
    (r"^u_cdc_(command|status)\.", "crossings"),
    (r"^u_sync_apb\.", "crossings"),
    (r"^u_(config|sweep|trigger)\.", "configuration and sweep"),
    (r"^(u_relay_|u_sync_core\.)", "reset tree"),
    (r"^spare_", "spare cells"),
]

# any cell by name, ahead of the clock tree and the cones
FIXED_RULES = [
    (r"^FILLER_", "fill and tap"),
    (r"^(TAP_|PHY_|WELLTAP)", "fill and tap"),
    (r"^ANTENNA_", "antenna diodes"),
    (r"^spare_", "spare cells"),
]

# the rows of the unit tables, summed over lanes and over copies
UNIT_CLASSES = [
    (r"^lane \d generators$", "generators"),
    (r"^lane \d sampler A$", "sampler A"),
    (r"^lane \d sampler B$", "sampler B"),
    (r"^lane \d sampler C$", "sampler C"),
    (r"^lane \d signal draw$", "signal draw"),
    (r"^lane \d prefix sum$", "prefix sum and window"),
    (r"^lane \d dead-time filter$", "dead-time filter"),
    (r"^lane \d input stage$", "lane input stage"),
    (r"^tile sort$", "tile sort"),
    (r"^tile seeds", "tile seeds and group line"),
    (r"^SRAM ", "SRAMs"),
    (r"^feeder ", "feeders"),
    (r"^merge E10", "merge E10 (levels 1 to 3)"),
    (r"^merge E11", "merge E11 (levels 4 to 6)"),
    (r"^merge E12", "merge E12 (levels 7 to 9)"),
    (r"^merge group", "merge group fields"),
]


def unit_class(unit):
    for pattern, name in UNIT_CLASSES:
        if re.search(pattern, unit):
            return name
    return unit


def rules_for(level):
    if level == "pse_tile":
        return TILE_RULES
    if level == "pse_top":
        return TOP_RULES
    raise ValueError(f"no unit rules for {level}")

# stages whose registers hold no data outside sweeps, which one clock gate a stage could stop
UNIT_CLASSES_GATED = ["sampler A", "sampler B", "sampler C", "signal draw", "prefix sum and window",
                      "dead-time filter", "lane input stage", "tile sort", "feeders", "merge E10 (levels 1 to 3)",
                      "merge E11 (levels 4 to 6)", "merge E12 (levels 7 to 9)", "merge group fields"]

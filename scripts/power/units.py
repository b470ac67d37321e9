import re

from netlist import GATE_PREFIX

# Merge stages by the levels ahead of their registers. Level 7 is compared by key halves ahead of the E11
# registers and exchanged after them.
MERGE_E9 = "merge E9 (levels 1 and 2)"
MERGE_E10 = "merge E10 (levels 3 and 4)"
MERGE_E11 = "merge E11 (levels 5 and 6, level 7 compares)"
MERGE_E12 = "merge E12 (levels 7 to 9)"
MERGE_STAGES = {"e9": MERGE_E9, "e10": MERGE_E10, "e11": MERGE_E11}

# registers, macros and clock gates by name, first match wins; \1 and \2 take the lane, tile or buffer
LANE_RULES = [
    (r"^g_lane\[(\d)\]\.u_lane\.u_generator\d\.", r"lane \1 generators"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_(fit|scale)_gate\.", r"lane \1 samplers"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_sampler_a\.", r"lane \1 sampler A"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_sampler_b\.", r"lane \1 sampler B"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_sampler_c\.", r"lane \1 sampler C"),
    (r"^g_lane\[(\d)\]\.u_lane\.(signal_|u_signal_e\d_gate\.)", r"lane \1 signal draw"),
    (r"^g_lane\[(\d)\]\.u_lane\.(event_|ambient_on_|early_time_e6|last_time_e6|u_(last_)?events?_e6_gate\.)",
     r"lane \1 prefix sum"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_filter\.", r"lane \1 dead-time filter"),
    (r"^g_lane\[(\d)\]\.u_lane\.(valid_e3|apply_e\d|entry_e3|dead_time_e\d|gap_e4|u_entry_gate\.|u_dead_time_e\d_gate\.)",
     r"lane \1 input stage"),
]

TILE_RULES = LANE_RULES + [
    (r"^u_sort\.(ev_|g_slot\[)", "tile sort"),
    (r"^(line_|seed\[|g_seed\[|u_line_gate\.)", "tile seeds and group line"),
    (r"(reset_relay|_relay)\.", "reset tree"),
]

TOP_RULES = [
    (r"^u_tile(\d)$", r"tile \1"),
    (r"^u_sram_b(\d)_k(\d)\.", r"SRAM b\1 k\2"),
    (r"^u_feeder(\d)\.", r"feeder \1"),
    (r"^u_loader\.", "loader"),
    (r"^u_merge\.(e9_keys|e9_empty|g_slot\[\d+\]\.(e9_|u_e9_gate\.))", MERGE_E9),
    (r"^u_merge\.(e10_keys|e10_empty|g_slot\[\d+\]\.(e10_|u_e10_gate\.))", MERGE_E10),
    (r"^u_merge\.(e11_keys|e11_empty|g_slot\[\d+\]\.(e11_|u_e11_gate\.)|g_split\[\d+\]\.)", MERGE_E11),
    (r"^u_merge\.(drv_slot_|g_drive\[)", MERGE_E12),
    (r"^u_merge\.(e(9|10|11)_(group|first|last)|drv_(valid|group|first|last)|u_(e9|e10|e11|drive)_group_gate\.)",
     "merge group fields"),
    (r"^u_apb_regs\.", "APB registers"),
    (r"^u_cdc_(command|status)\.", "crossings"),
    (r"^u_sync_apb\.", "crossings"),
    (r"^u_(config|sweep|trigger)\.", "configuration and sweep"),
    (r"^(u_relay_|u_sync_core\.|relay_state_n)", "reset tree"),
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
    (r"^clock gates", "clock gates"),
    (r"^lane \d samplers$", "samplers A, B and C"),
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
    (r"^merge E9 ", MERGE_E9),
    (r"^merge E10 ", MERGE_E10),
    (r"^merge E11 ", MERGE_E11),
    (r"^merge E12 ", MERGE_E12),
    (r"^merge group", "merge group fields"),
]


def gated_unit(unit):
    """The unit that a clock gate serves, or None for any other unit."""
    return unit[len(GATE_PREFIX):] if unit.startswith(GATE_PREFIX) else None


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
                      "dead-time filter", "lane input stage", "tile sort", "feeders", MERGE_E9, MERGE_E10, MERGE_E11,
                      MERGE_E12, "merge group fields"]

# Clock gates by the lever of release 1.3 that placed them, first match wins. Gates that release 1.2
# already had are kept apart, so that the new gates' saving can be measured with those left as they are.
# The tile's four seed gates take the place of release 1.2's single one.
GATE_LEVERS = [
    (r"\.u_generator\d\.u_clock_gate\.", "kept"),
    (r"^u_apb_regs\.(g_seed_word\[\d+\]\.u_gate|u_setting_gate)\.", "kept"),
    (r"^u_cdc_command\.u_hold_gate\.", "kept"),
    (r"^u_loader\.u_word_gate\.", "kept"),
    (r"^(u_seed_clock_gate|g_seed\[\d\]\.u_seed_gate)\.", "kept"),
    (r"^g_lane\[\d\]\.u_lane\.u_dead_time_e\d_gate\.", "rare"),
    (r"^g_lane\[\d\]\.u_lane\.", "stage"),
    (r"^u_sort\.", "stage"),
    (r"^u_feeder\d\.", "stage"),
    (r"^u_merge\.", "stage"),
    (r"^u_sweep\.u_addr_gate\.", "stage"),
    (r"", "rare"),
]

LEVER_NAMES = {"stage": "stage clock gates", "rare": "rarely written registers on gated clocks",
               "kept": "gates of release 1.2"}


def gate_lever(instance):
    for pattern, lever in GATE_LEVERS:
        if re.search(pattern, instance):
            return lever
    return "rare"


def write_gate_list(arguments):
    import netlist
    wanted = {"stage", "rare"} if arguments.levers == "new" else set(arguments.levers.split(","))
    rows = netlist.read_instance_power(arguments.instances)
    gates = [name for name, row in rows.items() if row.cell.startswith("sg13g2_slgcp") and gate_lever(name) in wanted]
    with open(arguments.out, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(gates)))
    print(f"{len(gates)} gates of {arguments.levers}")


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(description="unit rules; 'gates' lists the clock gates of some levers")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("gates")
    command.add_argument("--instances", required=True, help="sign-off's instance power table")
    command.add_argument("--levers", required=True, help="stage, rare, kept, a list of them, or new")
    command.add_argument("--out", required=True)
    write_gate_list(parser.parse_args())

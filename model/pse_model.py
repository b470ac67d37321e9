#!/usr/bin/env python3
import argparse
import collections
import decimal
import os
import re
import sys

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
TIME_LIMIT = 1 << 14
TIME_MASK = TIME_LIMIT - 1
DEAD_TIME_MASK = TIME_LIMIT - 1
LN2_Q16 = 45426
SEGMENTS = 64

TILES = 4
GENERATORS = 16
MAP_WORDS = 2048
LANE_SLOTS = 4
TILE_SLOTS = 8
DRIVE_SLOTS = 32
CONFIG_LINES = 18
NO_SET = 0xFF

EMPTY = (0, 0, 0)

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
RTL_DIR = os.path.normpath(os.path.join(MODEL_DIR, os.pardir, "rtl"))
PACKAGE_PATH = os.path.join(RTL_DIR, "pse_pkg.sv")

# parts built from the one top, each sized by its own package
PARTS = ("64x64", "128x64")
DEFAULT_PART = "64x64"


class ModelError(Exception):
    pass


# package constants

_package_cache = {}


def _package_text(path, kind):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ModelError(f"cannot read the {kind} {path}: {error.strerror}")

    # drop comments so that a commented-out value is never taken
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def read_package(path=PACKAGE_PATH):
    path = os.path.abspath(path)
    if path in _package_cache:
        return dict(_package_cache[path])
    text = _package_text(path, "package")

    constants = {}
    found = re.findall(r"localparam\s+int\s+LANES_PER_TILE\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise ModelError(f"{path}: expected one integer LANES_PER_TILE, found {len(found)}")
    constants["LANES_PER_TILE"] = int(found[0])
    if constants["LANES_PER_TILE"] not in (1, 2):
        raise ModelError(f"{path}: LANES_PER_TILE = {found[0]} is neither 1 nor 2")

    for lane in (0, 1):
        for gen in (0, 1):
            name = f"SEED_DEFAULT_L{lane}_G{gen}"
            pattern = r"localparam\s+logic\s*\[\s*63\s*:\s*0\s*\]\s*" + name + r"\s*=\s*64'[hH]([0-9a-fA-F_]+)\s*;"
            found = re.findall(pattern, text)
            if len(found) != 1:
                raise ModelError(f"{path}: expected one 64'h value for {name}, found {len(found)}")
            digits = found[0].replace("_", "")
            if not digits or len(digits) > 16:
                raise ModelError(f"{path}: {name} = 64'h{found[0]} is not a 64-bit value")
            value = int(digits, 16)
            if value == 0:
                raise ModelError(f"{path}: {name} is zero, which would stop the generator")
            constants[name] = value

    _package_cache[path] = constants
    return dict(constants)


def part_package_path(part=DEFAULT_PART):
    if part not in PARTS:
        raise ModelError(f"no part named {part}, only {', '.join(PARTS)}")
    return os.path.join(RTL_DIR, f"pse_part_{part}.sv")


Part = collections.namedtuple("Part", "name map_groups map_words load_count_bits id_value id_tied_bits")
_part_cache = {}


def _constant_value(text):
    # an integer, a sized literal or a concatenation of sized literals
    text = text.replace("_", "").strip()
    if re.fullmatch(r"\d+", text):
        return int(text), None
    literal = re.fullmatch(r"(\d+)'([dhDH])([0-9a-fA-F]+)", text)
    if literal:
        return int(literal.group(3), 10 if literal.group(2) in "dD" else 16), int(literal.group(1))
    concatenation = re.fullmatch(r"\{(.*)\}", text)
    if concatenation:
        value, width = 0, 0
        for item in concatenation.group(1).split(","):
            field, size = _constant_value(item)
            if size is None or field >> size:
                raise ValueError(item)
            value, width = (value << size) | field, width + size
        return value, width
    raise ValueError(text)


def read_part(part=DEFAULT_PART, path=None):
    if path is None:
        path = part_package_path(part)
    path = os.path.abspath(path)
    if path in _part_cache:
        return _part_cache[path]
    text = _package_text(path, "part package")

    values = {}
    for name in ("MAP_GROUPS", "MAP_GROUP_BITS", "LOAD_WORDS", "LOAD_COUNT_BITS", "ID_TIED_BITS", "ID_VALUE"):
        found = re.findall(r"localparam\s+(?:int|logic\s*\[\s*31\s*:\s*0\s*\])\s+" + name + r"\s*=\s*([^;]+);", text)
        if len(found) != 1:
            raise ModelError(f"{path}: expected one value for {name}, found {len(found)}")
        try:
            values[name], _ = _constant_value(found[0])
        except ValueError:
            raise ModelError(f"{path}: {name} = {found[0].strip()} is not a constant the model reads")

    groups, words, count_bits = values["MAP_GROUPS"], values["LOAD_WORDS"], values["LOAD_COUNT_BITS"]
    if groups != 1 << values["MAP_GROUP_BITS"]:
        raise ModelError(f"{path}: MAP_GROUPS = {groups} does not fill MAP_GROUP_BITS = {values['MAP_GROUP_BITS']}")
    if words != TILES * groups:
        raise ModelError(f"{path}: LOAD_WORDS = {words} is not {TILES} words a group of {groups}")
    # the count reaches LOAD_WORDS exactly, and its top bit is BACK_FULL
    if words != 1 << (count_bits - 1):
        raise ModelError(f"{path}: LOAD_COUNT_BITS = {count_bits} does not count to {words}")
    if values["ID_VALUE"] >> 32 or not 0 < values["ID_TIED_BITS"] <= 32 or values["ID_VALUE"] >> values["ID_TIED_BITS"]:
        raise ModelError(f"{path}: ID_VALUE {values['ID_VALUE']:#x} does not fit {values['ID_TIED_BITS']} tied bits")
    facts = Part(part, groups, words, count_bits, values["ID_VALUE"], values["ID_TIED_BITS"])
    _part_cache[path] = facts
    return facts


def generator_index(tile, lane, gen):
    return 4 * tile + 2 * lane + gen


def default_states(package=PACKAGE_PATH):
    constants = read_package(package)
    states = [0] * GENERATORS
    for tile in range(TILES):
        for lane in (0, 1):
            for gen in (0, 1):
                states[generator_index(tile, lane, gen)] = constants[f"SEED_DEFAULT_L{lane}_G{gen}"]
    return states


def apply_seeds(seeds, package=PACKAGE_PATH):
    if len(seeds) != GENERATORS:
        raise ModelError(f"a seed set has {len(seeds)} seeds, not {GENERATORS}")
    defaults = default_states(package)
    return [seed if seed != 0 else default for seed, default in zip(seeds, defaults)]


# generator

def xorshift64(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


# log table

def ln_table():
    c0 = []
    half = decimal.Decimal(1) / 2
    with decimal.localcontext() as context:
        context.prec = 60
        for j in range(SEGMENTS + 1):
            exact = (decimal.Decimal(SEGMENTS + j) / SEGMENTS).ln() * 65536
            fraction = exact - int(exact)
            if abs(fraction - half) < decimal.Decimal("1e-40"):
                raise ModelError(f"C0[{j}] lies on a half, so rounding is not settled")
            c0.append(int(exact + half))
    c1 = [c0[j + 1] - c0[j] for j in range(SEGMENTS)]
    return tuple(c0), tuple(c1)


C0, C1 = ln_table()


# exponential sampler

Sample = collections.namedtuple("Sample", "r gap e m i t lnf nlu gt")


def exp_sample(r, gap):
    if not 0 <= r < (1 << 24):
        raise ValueError(f"sampler input {r:#x} is not 24 bits")
    if not 0 <= gap < (1 << 10):
        raise ValueError(f"gap {gap} is not 10 bits")

    # stage 1
    v = (r << 1) | 1
    e = 25 - v.bit_length()
    m = (v << e) & 0x1FFFFFF
    i = (m >> 18) & 0x3F
    t = (m >> 6) & 0xFFF
    lnf = C0[i] + ((C1[i] * t) >> 12)

    # stage 2
    nlu = (e + 1) * LN2_Q16 - lnf
    gt = (nlu * gap) >> 16
    return Sample(r, gap, e, m, i, t, lnf, nlu, gt)


# lane

Pixel = collections.namedtuple(
    "Pixel",
    "time prob gap ra rb rc draw jitter samples arrivals drawn signal candidates accepted")


def entry_fields(entry):
    return entry & TIME_MASK, (entry >> 14) & 0xFF, (entry >> 22) & 0x3FF


def dead_time_filter(times, dead_time):
    accepted = []
    for time in times:
        if not accepted or time - accepted[-1] >= dead_time:
            accepted.append(time)
    return accepted


def pixel_detail(entry, x0, x1, dead_time):
    time, prob, gap = entry_fields(entry)

    # random fields
    ra = x0 & 0xFFFFFF
    rb = (x0 >> 24) & 0xFFFFFF
    rc = x1 & 0xFFFFFF
    draw = (x1 >> 24) & 0xFF
    jitter = (x1 >> 32) & 0x7
    if jitter & 0x4:
        jitter -= 8

    # ambient arrivals
    samples = (exp_sample(ra, gap), exp_sample(rb, gap), exp_sample(rc, gap))
    first = samples[0].gt
    second = first + samples[1].gt
    third = second + samples[2].gt
    arrivals = (first, second, third)
    candidates = []
    if gap != 0:
        candidates.extend(arrival for arrival in arrivals if arrival < TIME_LIMIT)

    # signal
    drawn = draw < prob
    signal = max(time + jitter, 0)
    if drawn and signal < TIME_LIMIT:
        candidates.append(signal)

    candidates.sort()
    accepted = dead_time_filter(candidates, dead_time)
    return Pixel(time, prob, gap, ra, rb, rc, draw, jitter, samples, arrivals, drawn, signal,
                 candidates, accepted)


def pixel(entry, s0, s1, dead_time):
    x0 = xorshift64(s0)
    x1 = xorshift64(s1)
    return x0, x1, pixel_detail(entry, x0, x1, dead_time).accepted


# slots and merges

def slot_key(slot):
    valid, time, src = slot
    return ((valid ^ 1) << 19) | (time << 5) | src


def slot_word(slot):
    valid, time, src = slot
    return (valid << 19) | (time << 5) | src


def lane_slots(times, src_base):
    slots = [(1, time, src_base + index) for index, time in enumerate(times)]
    return slots + [EMPTY] * (LANE_SLOTS - len(slots))


def tile_sort(lane_lists):
    slots = [slot for lane in lane_lists for slot in lane]
    slots += [EMPTY] * (TILE_SLOTS - len(slots))
    return sorted(slots, key=slot_key)


def top_merge(tile_lists):
    slots = []
    for tile, tile_slots in enumerate(tile_lists):
        for valid, time, src in tile_slots:
            slots.append((1, time, 8 * tile + src) if valid else EMPTY)
    return sorted(slots, key=slot_key)


# sweep

def sweep(words, states, dead_time, lanes_per_tile=2, tile_lists=None, map_words=MAP_WORDS):
    if len(words) != map_words:
        raise ModelError(f"a map has {len(words)} words, not {map_words}")
    if len(states) != GENERATORS:
        raise ModelError(f"{len(states)} generator states given, not {GENERATORS}")
    if not 0 <= dead_time <= DEAD_TIME_MASK:
        raise ModelError(f"dead time {dead_time} is not 14 bits")
    if lanes_per_tile not in (1, 2):
        raise ModelError(f"LANES_PER_TILE = {lanes_per_tile} is neither 1 nor 2")

    states = list(states)
    batches = []
    reads = 2 if lanes_per_tile == 1 else 1
    for group in range(map_words // TILES):
        for half in range(reads):
            tiles = []
            for tile in range(TILES):
                word = words[4 * group + tile]
                lanes = []
                if lanes_per_tile == 2:
                    for lane in (0, 1):
                        entry = (word >> (32 * lane)) & MASK32
                        g = generator_index(tile, lane, 0)
                        states[g], states[g + 1], times = pixel(entry, states[g], states[g + 1], dead_time)
                        lanes.append(lane_slots(times, 4 * lane))
                else:
                    entry = (word >> (32 * half)) & MASK32
                    g = generator_index(tile, 0, 0)
                    states[g], states[g + 1], times = pixel(entry, states[g], states[g + 1], dead_time)
                    lanes.append(lane_slots(times, 4 * half))
                tiles.append(tile_sort(lanes))
            if tile_lists is not None:
                tile_lists.append(tiles)
            batches.append(top_merge(tiles))
    return batches, states


# status counters

COUNTER_MASK = 0xFFFF


class StatusCounters:
    # Release 1.0 wrapped DROPPED_TRIGGERS like the sweep numbers. It now holds at 0xFFFF until
    # rst_n, so a count polled between runs cannot come back to 0 after triggers were lost.
    def __init__(self):
        self.reset()

    def reset(self):
        self.sweep_count = 0
        self.dropped_triggers = 0
        self.commit_sweep = 0

    def accept(self, applies_set=False):
        self.sweep_count = (self.sweep_count + 1) & COUNTER_MASK
        if applies_set:
            self.commit_sweep = self.sweep_count

    def drop(self, count=1):
        if count < 0:
            raise ValueError(f"cannot drop {count} triggers")
        self.dropped_triggers = min(self.dropped_triggers + count, COUNTER_MASK)


# releases

# Releases of the parts, read at ID (part in [31:16], major in [15:8], minor in [7:0]). The parts share
# one line of release numbers, and a release belongs to the standard part unless listed below.
PART_RELEASES = {"64x64": (1, 4), "128x64": (1, 5)}
RELEASE = PART_RELEASES[DEFAULT_PART]
FIRST_ID_RELEASE = (1, 2)
PART_FIELDS = {"64x64": 0, "128x64": 1}
RELEASE_PARTS = {(1, 5): "128x64"}


def release_part(release=RELEASE):
    return RELEASE_PARTS.get(tuple(release), DEFAULT_PART)


# Port timing in clk edges, each entry holding from its release until the next one: from the edge that
# samples laser_trig to its accept, to the first SRAM read and to the first drive-line load, and from the
# edge that takes a tile word to the load of its events into ev_*.
PORT_TIMING = {
    (1, 0): (3, 5, 17, 6),
}
READ_TO_DRIVE_LIMIT = 21

ReleaseFacts = collections.namedtuple(
    "ReleaseFacts", "release id_value id_error trigger_to_accept trigger_to_read trigger_to_drive feed_to_event")

RELEASE_FOLDER = "release"
RELEASE_FILE = "release.hex"
RELEASE_LINES = (
    ("release", "release, major in [15:8] and minor in [7:0]"),
    ("id_value", "ID read data"),
    ("id_error", "ID pslverr"),
    ("trigger_to_accept", "clk edges from the laser_trig sample to its accept"),
    ("trigger_to_read", "clk edges from the laser_trig sample to the first SRAM read"),
    ("trigger_to_drive", "clk edges from the laser_trig sample to the first drive-line load"),
    ("feed_to_event", "clk edges from a tile word's sample to the load of its events"),
)


def parse_release(text):
    match = re.fullmatch(r"(\d+)\.(\d+)", text.strip())
    if not match:
        raise ModelError(f"release '{text}' is not MAJOR.MINOR")
    return int(match.group(1)), int(match.group(2))


def release_facts(release=RELEASE):
    release = tuple(release)
    known = [start for start in PORT_TIMING if start <= release]
    if not known:
        raise ModelError(f"release {release[0]}.{release[1]} is older than the first release")
    accept, read, drive, feed = PORT_TIMING[max(known)]
    if drive - read > READ_TO_DRIVE_LIMIT:
        raise ModelError(f"release {release[0]}.{release[1]}: {drive - read} cycles from read to drive line, "
                         f"over the limit of {READ_TO_DRIVE_LIMIT}")
    if release >= FIRST_ID_RELEASE:
        identity, error = id_value(release), 0
    else:
        identity, error = 0, 1
    return ReleaseFacts((release[0] << 8) | release[1], identity, error, accept, read, drive, feed)


def write_release_file(root, release=RELEASE, writer="model/pse_model.py"):
    facts = release_facts(release)
    folder = os.path.normpath(os.path.join(root, RELEASE_FOLDER))
    path = os.path.join(folder, RELEASE_FILE)
    text = f"// generated by {writer} for release {release[0]}.{release[1]}\n"
    for field, meaning in RELEASE_LINES:
        text += f"// {meaning}\n{getattr(facts, field):08x}\n"
    try:
        os.makedirs(folder, exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    except OSError as error:
        raise ModelError(f"cannot write {path}: {error.strerror}")
    return path


def read_release_file(root):
    path = os.path.join(root, RELEASE_FOLDER, RELEASE_FILE)
    values = read_hex(path, 8)
    if len(values) != len(RELEASE_LINES):
        raise ModelError(f"{path}: {len(values)} values, not {len(RELEASE_LINES)}")
    return ReleaseFacts(*values)


# APB registers

ID_ADDRESS = 0x01C

REGISTER_NAMES = {
    0x000: "CONTROL", 0x004: "DEAD_TIME", 0x008: "BUFFER_SELECT", 0x00C: "STATUS", 0x010: "SWEEP_COUNT",
    0x014: "DROPPED_TRIGGERS", 0x018: "COMMIT_SWEEP", ID_ADDRESS: "ID",
}
READ_ONLY = ("STATUS", "SWEEP_COUNT", "DROPPED_TRIGGERS", "COMMIT_SWEEP", "ID")
SEED_BASE = 0x100
COMMAND_BITS = 0x3

StatusSnapshot = collections.namedtuple(
    "StatusSnapshot",
    "front back_full pending sweeping core_ready load_count sweep_count dropped_triggers commit_sweep",
    defaults=(0,) * 9)


def id_value(release=RELEASE):
    major, minor = release
    if not (0 <= major <= 0xFF and 0 <= minor <= 0xFF):
        raise ValueError(f"release {major}.{minor} does not fit the ID fields")
    return (PART_FIELDS[release_part(release)] << 16) | (major << 8) | minor


def register_name(address, release=RELEASE):
    # None for an unmapped address; ID is mapped from release 1.2 on
    if not 0 <= address < (1 << 12):
        raise ValueError(f"address {address:#x} is not 12 bits")
    name = REGISTER_NAMES.get(address)
    if name == "ID" and tuple(release) < FIRST_ID_RELEASE:
        return None
    if name is not None:
        return name
    if SEED_BASE <= address < SEED_BASE + 8 * GENERATORS and address % 4 == 0:
        g, offset = divmod(address - SEED_BASE, 8)
        return f"SEED_{'HI' if offset else 'LO'}[{g}]"
    return None


class RegisterFile:
    # The APB side as the host sees it. Staged values and the readable status copies clear with
    # presetn, and the status copies change only with a snapshot from the core.
    def __init__(self, release=RELEASE):
        self.release = tuple(release)
        self.load_count_mask = (1 << read_part(release_part(self.release)).load_count_bits) - 1
        self.reset()

    def reset(self):
        self.dead_time = 0
        self.buffer_select = 0
        self.seeds = [0] * GENERATORS
        self.status = StatusSnapshot()

    def snapshot(self, status):
        self.status = status

    def read(self, address):
        # (prdata, pslverr)
        name = register_name(address, self.release)
        status = self.status
        if name is None:
            return 0, 1
        if name == "CONTROL":
            value = 0
        elif name == "DEAD_TIME":
            value = self.dead_time
        elif name == "BUFFER_SELECT":
            value = self.buffer_select
        elif name == "STATUS":
            value = (status.front | status.back_full << 1 | status.pending << 2 | status.sweeping << 3
                     | status.core_ready << 4 | (status.load_count & self.load_count_mask) << 16)
        elif name == "SWEEP_COUNT":
            value = status.sweep_count & COUNTER_MASK
        elif name == "DROPPED_TRIGGERS":
            value = status.dropped_triggers & COUNTER_MASK
        elif name == "COMMIT_SWEEP":
            value = status.commit_sweep & COUNTER_MASK
        elif name == "ID":
            value = id_value(self.release)
        else:
            g, offset = divmod(address - SEED_BASE, 8)
            value = (self.seeds[g] >> (32 if offset else 0)) & MASK32
        return value, 0

    def write(self, address, data):
        # (pslverr, command bits of a CONTROL write); read-only registers take no error and keep their values
        if not 0 <= data <= MASK32:
            raise ValueError(f"write data {data:#x} is not 32 bits")
        name = register_name(address, self.release)
        if name is None:
            return 1, 0
        if name == "CONTROL":
            return 0, data & COMMAND_BITS
        if name == "DEAD_TIME":
            self.dead_time = data & DEAD_TIME_MASK
        elif name == "BUFFER_SELECT":
            self.buffer_select = data & 1
        elif name.startswith("SEED_"):
            g, offset = divmod(address - SEED_BASE, 8)
            shift = 32 if offset else 0
            self.seeds[g] = (self.seeds[g] & ~(MASK32 << shift) & MASK64) | (data << shift)
        return 0, 0


# case files

def read_hex(path, digits):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    values = []
    pattern = re.compile(r"[0-9a-fA-F]{%d}" % digits)
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\r")
        # a whole-line comment, as $readmemh reads it
        if text.startswith("//"):
            continue
        if not pattern.fullmatch(text):
            raise ModelError(f"{path}:{number}: expected {digits} hex digits, found '{text}'")
        values.append(int(text, 16))
    return values


PlanLine = collections.namedtuple("PlanLine", "map_index set_index interrupted")
ConfigSet = collections.namedtuple("ConfigSet", "seeds dead_time buffer_select")


def load_case(folder, map_words=MAP_WORDS):
    maps_path = os.path.join(folder, "maps.hex")
    configs_path = os.path.join(folder, "configs.hex")
    plan_path = os.path.join(folder, "plan.hex")

    # maps
    words = read_hex(maps_path, 16)
    if not words or len(words) % map_words:
        raise ModelError(f"{maps_path}: {len(words)} lines is not a positive multiple of {map_words}")
    maps = [words[start:start + map_words] for start in range(0, len(words), map_words)]
    if len(maps) > 256:
        raise ModelError(f"{maps_path}: {len(maps)} maps, but a plan line can name only 256")

    # configuration sets
    lines = read_hex(configs_path, 16)
    if len(lines) % CONFIG_LINES:
        raise ModelError(f"{configs_path}: {len(lines)} lines is not a multiple of {CONFIG_LINES}")
    configs = []
    for start in range(0, len(lines), CONFIG_LINES):
        index = start // CONFIG_LINES
        dead_time = lines[start + 16]
        buffer_select = lines[start + 17]
        if dead_time > DEAD_TIME_MASK:
            raise ModelError(f"{configs_path}:{start + 17}: set {index} dead time {dead_time:#x} is not 14 bits")
        if buffer_select > 1:
            raise ModelError(f"{configs_path}:{start + 18}: set {index} buffer select {buffer_select:#x} is not 0 or 1")
        configs.append(ConfigSet(lines[start:start + 16], dead_time, buffer_select))
    if len(configs) > NO_SET:
        raise ModelError(f"{configs_path}: {len(configs)} sets, but set index ff means none")

    # plan
    plan = []
    need_set = False
    values = read_hex(plan_path, 8)
    if not values:
        raise ModelError(f"{plan_path}: no sweeps")
    for number, value in enumerate(values, 1):
        if value >> 17:
            raise ModelError(f"{plan_path}:{number}: reserved bits [31:17] are set in {value:08x}")
        line = PlanLine(value & 0xFF, (value >> 8) & 0xFF, bool(value >> 16 & 1))
        if line.map_index >= len(maps):
            raise ModelError(f"{plan_path}:{number}: map index {line.map_index} out of range (maps: {len(maps)})")
        if line.set_index != NO_SET and line.set_index >= len(configs):
            raise ModelError(f"{plan_path}:{number}: set index {line.set_index} out of range (sets: {len(configs)})")
        if need_set and line.set_index == NO_SET:
            raise ModelError(f"{plan_path}:{number}: a sweep after a core reset must apply a set")
        need_set = line.interrupted
        plan.append(line)
    return maps, configs, plan


def run_case(folder, lanes_per_tile=None, output=None, package=PACKAGE_PATH, part=DEFAULT_PART):
    map_words = read_part(part).map_words
    states = default_states(package)
    if lanes_per_tile is None:
        lanes_per_tile = read_package(package)["LANES_PER_TILE"]
    if output is None:
        output = os.path.join(folder, "expected.hex")
    maps, configs, plan = load_case(folder, map_words)

    dead_time = 0
    lines = []
    sweeps = 0
    for line in plan:
        if line.interrupted:
            continue
        if line.set_index != NO_SET:
            config = configs[line.set_index]
            states = apply_seeds(config.seeds, package)
            dead_time = config.dead_time
        batches, states = sweep(maps[line.map_index], states, dead_time, lanes_per_tile, map_words=map_words)
        lines.extend(f"{slot_word(slot):05x}" for batch in batches for slot in batch)
        sweeps += 1

    # write whole or not at all
    partial = output + ".partial"
    try:
        with open(partial, "w") as handle:
            handle.write("// generated by model/pse_model.py from the case's maps, configs and plan\n")
            handle.write("\n".join(lines) + ("\n" if lines else ""))
        os.replace(partial, output)
    except OSError as error:
        raise ModelError(f"cannot write {output}: {error.strerror}")
    return output, sweeps, len(lines)


# tile ports, cycle by cycle

TILE_APPLY_SPACING = 4

TileInput = collections.namedtuple(
    "TileInput",
    "rst_n test_mode scan_en scan_in fd_valid fd_group fd_first fd_last fd_commit fd_entry cfg_dead_time "
    "seed_we seed_sel seed_data")
TileOutput = collections.namedtuple("TileOutput", "group_valid group first last slots")
TileRecord = collections.namedtuple("TileRecord", "feed output")

TILE_IDLE = TileOutput(0, 0, 0, 0, (EMPTY,) * TILE_SLOTS)

TILE_INPUT_BITS = {
    "rst_n": 1, "test_mode": 1, "scan_en": 1, "scan_in": 4, "fd_valid": 1, "fd_group": 9, "fd_first": 1,
    "fd_last": 1, "fd_commit": 1, "fd_entry": 64, "cfg_dead_time": 14, "seed_we": 1, "seed_sel": 2,
    "seed_data": 64,
}


def tile_run(cycles, package=PACKAGE_PATH, latency=None):
    # Cycle n holds the inputs that edge n samples, applied after edge n - 1. The output of cycle n is
    # what the ports show just before edge n, which at test_mode 1 already includes a reset that
    # falls in that cycle. A word taken at edge n loads its events at edge n + latency, so they show
    # in cycle n + latency + 1. Returns the outputs of every cycle and the record of every word taken,
    # in order. Inputs outside the tile's port rules raise ModelError.
    constants = read_package(package)
    if constants["LANES_PER_TILE"] != 2:
        raise ModelError("the tile stream is modelled at two lanes per tile only")
    if latency is None:
        latency = release_facts().feed_to_event
    if latency < 1:
        raise ModelError(f"a feed-to-event latency of {latency} edges is not a pipeline")
    depth = latency + 1
    defaults = [constants[f"SEED_DEFAULT_L{lane}_G{gen}"] for lane in (0, 1) for gen in (0, 1)]

    def reset_state():
        # pipeline, staged seeds, generator states, dead times, reset seen, last set applied, dead time moved
        return [TILE_IDLE] * depth, [0] * 4, list(defaults), [0, 0], True, None, False

    outputs = []
    records = []
    stages, staged, states, dead_times, was_reset, last_apply, dead_time_changed = reset_state()
    previous = None

    for number, cycle in enumerate(cycles):
        where = f"tile cycle {number}"
        for name, bits in TILE_INPUT_BITS.items():
            value = getattr(cycle, name)
            if not 0 <= value < (1 << bits):
                raise ModelError(f"{where}: {name} = {value:#x} is not {bits} bits")
        if number == 0 and cycle.rst_n:
            raise ModelError(f"{where}: the stream must begin in reset")
        if cycle.scan_en:
            raise ModelError(f"{where}: scan_en is 1 only in the shift mode, which has no defined output here")
        if previous is not None and cycle.test_mode != previous.test_mode and (cycle.rst_n or previous.rst_n):
            raise ModelError(f"{where}: test_mode changes outside a reset")

        # reset: every input ignored, the outputs clear at once in test mode, after the relay otherwise
        if not cycle.rst_n:
            outputs.append(TILE_IDLE if cycle.test_mode else stages[-1])
            stages, staged, states, dead_times, was_reset, last_apply, dead_time_changed = reset_state()
            previous = cycle
            continue

        # feed and seed rules
        if not cycle.fd_valid and (cycle.fd_group or cycle.fd_first or cycle.fd_last or cycle.fd_commit):
            raise ModelError(f"{where}: group fields or commit without fd_valid")
        apply = bool(cycle.fd_valid and cycle.fd_first and cycle.fd_commit)
        if cycle.fd_commit and not apply:
            raise ModelError(f"{where}: fd_commit without fd_first")
        if apply and cycle.seed_we:
            raise ModelError(f"{where}: seed write on the word that loads the generators")
        if apply and last_apply is not None and number - last_apply < TILE_APPLY_SPACING:
            raise ModelError(f"{where}: words that apply a set are {number - last_apply} cycles apart")
        if not was_reset and cycle.cfg_dead_time != previous.cfg_dead_time:
            if dead_time_changed:
                raise ModelError(f"{where}: cfg_dead_time changes twice before a word that applies a set")
            dead_time_changed = True

        outputs.append(stages[-1])

        # the edge that releases the relays takes nothing
        if was_reset:
            if cycle.fd_valid or cycle.seed_we:
                raise ModelError(f"{where}: word or seed write at the edge after rst_n rises")
            was_reset = False
            previous = cycle
            continue

        # word
        if cycle.fd_valid:
            lanes = []
            for lane in (0, 1):
                entry = (cycle.fd_entry >> (32 * lane)) & MASK32
                g = 2 * lane
                if apply:
                    for gen in (0, 1):
                        states[g + gen] = staged[g + gen] or defaults[g + gen]
                    dead_times[lane] = cycle.cfg_dead_time
                states[g], states[g + 1], times = pixel(entry, states[g], states[g + 1], dead_times[lane])
                lanes.append(lane_slots(times, 4 * lane))
            record = TileOutput(1, cycle.fd_group, cycle.fd_first, cycle.fd_last, tuple(tile_sort(lanes)))
            records.append(TileRecord(number, record))
        else:
            record = TILE_IDLE
        if apply:
            last_apply = number
            dead_time_changed = False
        stages = [record] + stages[:-1]

        # staged seeds take the write after the word has read them
        if cycle.seed_we:
            staged[cycle.seed_sel] = cycle.seed_data
        previous = cycle

    return outputs, records


def tile_stream(cycles, package=PACKAGE_PATH, latency=None):
    return tile_run(cycles, package, latency)[0]


def tile_records(cycles, package=PACKAGE_PATH):
    # the records hold no latency, so any latency gives the same list
    return tile_run(cycles, package)[1]


def tile_shown(records, cycles, latency, drain=0):
    # The outputs of every cycle as the tile testbench predicts them from the records: a word taken at
    # edge f shows in cycle f + latency + 1, unless rst_n is low in a cycle between, or in that cycle
    # itself with test_mode at 1. The drain adds cycles after the last with the last cycle's reset and mode.
    count = len(cycles) + drain
    shown = [TILE_IDLE] * count

    def held(number):
        return cycles[min(number, len(cycles) - 1)]

    for feed, output in records:
        due = feed + latency + 1
        if due >= count:
            continue
        cut = any(not held(number).rst_n for number in range(feed + 1, due))
        if not held(due).rst_n and held(due).test_mode:
            cut = True
        if not cut:
            shown[due] = output
    return shown


# command line

def print_table():
    print("j c0 c0_hex c1 c1_hex")
    for j in range(SEGMENTS + 1):
        if j < SEGMENTS:
            print(f"{j:2d} {C0[j]:5d} {C0[j]:04x} {C1[j]:4d} {C1[j]:03x}")
        else:
            print(f"{j:2d} {C0[j]:5d} {C0[j]:04x}    -   -")


def self_check():
    import unittest
    if MODEL_DIR not in sys.path:
        sys.path.insert(0, MODEL_DIR)
    suite = unittest.defaultTestLoader.loadTestsFromName("test_pse_model")
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    return 0 if result.wasSuccessful() and result.testsRun > 0 else 1


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Numazu-PSE reference model")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--case", metavar="FOLDER", help="write FOLDER/expected.hex from its maps, configs and plan")
    action.add_argument("--table", action="store_true", help="print the C0 and C1 tables of the sampler")
    action.add_argument("--self-check", action="store_true", help="run the unit tests of the model")
    parser.add_argument("--lanes", type=int, choices=(1, 2), help="LANES_PER_TILE (default: the package value)")
    parser.add_argument("--output", metavar="FILE", help="write the expected slots here instead")
    parser.add_argument("--package", metavar="FILE", default=PACKAGE_PATH, help="path of pse_pkg.sv")
    parser.add_argument("--part", choices=PARTS, default=DEFAULT_PART,
                        help="part whose map size the case has (default: %(default)s)")
    options = parser.parse_args(arguments)

    try:
        if options.table:
            print_table()
            return 0
        if options.self_check:
            return self_check()
        output, sweeps, count = run_case(options.case, options.lanes, options.output, options.package,
                                          options.part)
        print(f"{output}: {sweeps} sweeps, {count} slots")
        return 0
    except ModelError as error:
        print(f"pse_model: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

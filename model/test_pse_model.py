import math
import os
import random
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pse_model as model

ONES24 = (1 << 24) - 1


def bit_shift_step(state):
    bits = [(state >> n) & 1 for n in range(64)]

    def left(source, amount):
        return [0] * amount + source[:64 - amount]

    def right(source, amount):
        return source[amount:] + [0] * amount

    def xor(a, b):
        return [p ^ q for p, q in zip(a, b)]

    bits = xor(bits, left(bits, 13))
    bits = xor(bits, right(bits, 7))
    bits = xor(bits, left(bits, 17))
    return sum(bit << n for n, bit in enumerate(bits))


def draws(ra=0, rb=0, rc=0, draw=0, jitter=0):
    x0 = ra | (rb << 24)
    x1 = rc | (draw << 24) | ((jitter & 0x7) << 32)
    return x0, x1


def entry(time=0, prob=0, gap=0):
    return time | (prob << 14) | (gap << 22)


def find_r(gap, target):
    # gt never rises with r, so the smallest r with gt <= target is found by bisection
    low, high = 0, ONES24
    while low < high:
        middle = (low + high) // 2
        if model.exp_sample(middle, gap).gt <= target:
            high = middle
        else:
            low = middle + 1
    return low


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        handle.write("".join(f"{value:0{digits}x}\n" for value in values))


class Generator(unittest.TestCase):

    def test_hand_vectors(self):
        self.assertEqual(model.xorshift64(1), 0x40822041)
        self.assertEqual(model.xorshift64(1 << 63), 0x8100000000000000)
        self.assertEqual(model.xorshift64(0), 0)

    def test_against_bit_lists(self):
        state = 0x9E3779B97F4A7C15
        for _ in range(200):
            expected = bit_shift_step(state)
            state = model.xorshift64(state)
            self.assertEqual(state, expected)
            self.assertLess(state, 1 << 64)

    def test_package_parse(self):
        text = (
            "package pse_pkg;\n"
            "  localparam int LANES_PER_TILE = 1;\n"
            "  // localparam logic [63:0] SEED_DEFAULT_L0_G0 = 64'h0;\n"
            "  localparam logic [63:0] SEED_DEFAULT_L0_G0 = 64'h0000_0000_0000_0001;\n"
            "  localparam logic [63:0] SEED_DEFAULT_L0_G1 = 64'h2;\n"
            "  localparam logic [63:0] SEED_DEFAULT_L1_G0 = 64'h3;\n"
            "  localparam logic [63:0] SEED_DEFAULT_L1_G1 = 64'hFFFF_FFFF_FFFF_FFFF;\n"
            "endpackage\n")
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "pse_pkg.sv")
            with open(path, "w") as handle:
                handle.write(text)
            self.assertEqual(model.read_package(path)["LANES_PER_TILE"], 1)
            states = model.default_states(path)
            self.assertEqual(states[model.generator_index(2, 0, 0)], 1)
            self.assertEqual(states[model.generator_index(3, 0, 1)], 2)
            self.assertEqual(states[model.generator_index(0, 1, 0)], 3)
            self.assertEqual(states[15], (1 << 64) - 1)
            self.assertEqual(states[13], 2)
            seeds = [0] * 16
            seeds[5] = 0x1234
            self.assertEqual(model.apply_seeds(seeds, path)[4:8], [1, 0x1234, 3, (1 << 64) - 1])

            broken = os.path.join(folder, "broken.sv")
            with open(broken, "w") as handle:
                handle.write(text.replace("SEED_DEFAULT_L1_G0 = 64'h3", "SEED_DEFAULT_L1_G0 = 3"))
            with self.assertRaises(model.ModelError):
                model.read_package(broken)
            with self.assertRaises(model.ModelError):
                model.read_package(os.path.join(folder, "missing.sv"))

    def test_project_package(self):
        states = model.default_states()
        self.assertEqual(len(states), 16)
        self.assertTrue(all(0 < state < (1 << 64) for state in states))


class Parts(unittest.TestCase):

    PART_TEXT = (
        "package pse_part;\n"
        "  localparam int MAP_GROUPS = 1024;\n"
        "  localparam int MAP_GROUP_BITS = 10;\n"
        "  localparam int LOAD_WORDS = 4096;\n"
        "  localparam int LOAD_COUNT_BITS = {count_bits};\n"
        "  localparam logic [31:0] ID_VALUE = {{16'd1, 8'd1, 8'd5}};\n"
        "  localparam int ID_TIED_BITS = 32;\n"
        "endpackage\n")

    def test_project_parts(self):
        standard = model.read_part("64x64")
        derivative = model.read_part("128x64")
        self.assertEqual(standard[1:], (512, 2048, 12, 0x0000_0104, 16))
        self.assertEqual(derivative[1:], (1024, 4096, 13, 0x0001_0105, 32))
        self.assertEqual(model.read_part(), standard)

    def test_package_ids_are_the_releases(self):
        for part, release in model.PART_RELEASES.items():
            with self.subTest(part):
                self.assertEqual(model.read_part(part).id_value, model.id_value(release))
                self.assertEqual(model.release_part(release), part)

    def test_part_parse(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "pse_part_test.sv")
            with open(path, "w") as handle:
                handle.write(self.PART_TEXT.format(count_bits=13))
            self.assertEqual(model.read_part("test", path)[1:], (1024, 4096, 13, 0x0001_0105, 32))
            broken = os.path.join(folder, "pse_part_short.sv")
            with open(broken, "w") as handle:
                handle.write(self.PART_TEXT.format(count_bits=12))
            with self.assertRaises(model.ModelError):
                model.read_part("short", broken)
            with self.assertRaises(model.ModelError):
                model.read_part("missing", os.path.join(folder, "missing.sv"))
        with self.assertRaises(model.ModelError):
            model.read_part("96x64")

    def test_derivative_registers(self):
        registers = model.RegisterFile((1, 5))
        self.assertEqual(registers.read(0x01C), (0x0001_0105, 0))
        registers.snapshot(model.StatusSnapshot(back_full=1, core_ready=1, load_count=4096))
        self.assertEqual(registers.read(0x00C), (0x1000_0012, 0))
        self.assertEqual(model.RegisterFile((1, 4)).load_count_mask, 0xFFF)


class Table(unittest.TestCase):

    def test_end_points(self):
        self.assertEqual(len(model.C0), 65)
        self.assertEqual(len(model.C1), 64)
        self.assertEqual(model.C0[0], 0)
        self.assertEqual(model.C0[64], 45426)
        self.assertEqual(model.C0[64], model.LN2_Q16)
        self.assertEqual(model.C1[0], 1016)
        self.assertTrue(all(514 <= step <= 1016 for step in model.C1))

    def test_against_float(self):
        for j in range(65):
            exact = math.log1p(j / 64) * 65536
            self.assertEqual(model.C0[j], math.floor(exact + 0.5))
            self.assertGreater(abs(exact - math.floor(exact) - 0.5), 1e-6)


class Sampler(unittest.TestCase):

    def test_zero(self):
        sample = model.exp_sample(0, 1)
        self.assertEqual((sample.e, sample.m, sample.i, sample.t), (24, 1 << 24, 0, 0))
        self.assertEqual((sample.lnf, sample.nlu, sample.gt), (0, 25 * 45426, 17))
        self.assertEqual(model.exp_sample(0, 1023).gt, 17727)

    def test_all_ones(self):
        sample = model.exp_sample(ONES24, 1023)
        self.assertEqual((sample.e, sample.m, sample.i, sample.t), (0, (1 << 25) - 1, 63, 4095))
        self.assertEqual(sample.lnf, 45425)
        self.assertEqual(sample.nlu, 1)
        self.assertEqual(sample.gt, 0)

    def test_normalised(self):
        rng = random.Random(7)
        for _ in range(2000):
            r = rng.getrandbits(rng.randint(1, 24))
            sample = model.exp_sample(r, 1023)
            self.assertEqual(sample.m >> 24, 1)
            self.assertLess(sample.m, 1 << 25)
            self.assertEqual(((r << 1) | 1) << sample.e >> 25, 0)
            self.assertGreaterEqual(sample.nlu, 1)
            self.assertLess(sample.nlu, 1 << 21)
            self.assertLess(sample.gt, 1 << 15)

    def test_fit_error(self):
        rng = random.Random(8)
        for _ in range(2000):
            r = rng.getrandbits(24)
            sample = model.exp_sample(r, 1)
            exact = -math.log(((r << 1) | 1) / (1 << 25))
            self.assertLess(abs(sample.nlu / 65536 - exact), 2e-4)

    def test_gap_zero(self):
        for r in (0, 1, 0x800000, ONES24):
            self.assertEqual(model.exp_sample(r, 0).gt, 0)


class Lane(unittest.TestCase):

    def test_dead_time_removes_middle(self):
        self.assertEqual(model.dead_time_filter([100, 300, 600], 400), [100, 600])
        self.assertEqual(model.dead_time_filter([100, 300, 600], 0), [100, 300, 600])
        self.assertEqual(model.dead_time_filter([100, 499, 500, 899], 400), [100, 500])
        self.assertEqual(model.dead_time_filter([7, 7, 7], 1), [7])
        self.assertEqual(model.dead_time_filter([7, 7, 7], 0), [7, 7, 7])

    def test_packing(self):
        slots = model.lane_slots(model.dead_time_filter([100, 300, 600], 400), 4)
        self.assertEqual(slots, [(1, 100, 4), (1, 600, 5), (0, 0, 0), (0, 0, 0)])
        self.assertEqual(model.lane_slots([], 0), [(0, 0, 0)] * 4)

    def test_dead_time_tile_order(self):
        lane0 = model.lane_slots(model.dead_time_filter([100, 300, 600], 400), 0)
        lane1 = model.lane_slots(model.dead_time_filter([200, 650, 700, 1200], 400), 4)
        self.assertEqual(lane1[:3], [(1, 200, 4), (1, 650, 5), (1, 1200, 6)])
        merged = model.tile_sort([lane0, lane1])
        self.assertEqual([slot[1:] for slot in merged[:5]], [(100, 0), (200, 4), (600, 1), (650, 5), (1200, 6)])
        self.assertEqual(merged[5:], [(0, 0, 0)] * 3)

    def test_gap_zero_no_ambient(self):
        x0, x1 = draws(ra=0, rb=0, rc=0, draw=200)
        self.assertEqual(model.pixel_detail(entry(time=50, prob=0, gap=0), x0, x1, 0).accepted, [])
        self.assertEqual(model.pixel_detail(entry(time=50, prob=201, gap=0), x0, x1, 0).accepted, [50])
        self.assertEqual(model.pixel_detail(entry(time=50, prob=200, gap=0), x0, x1, 0).accepted, [])
        self.assertEqual(len(model.pixel_detail(entry(time=50, prob=0, gap=1), x0, x1, 0).accepted), 3)

    def test_draw_bounds(self):
        x0, x1 = draws(ra=ONES24, rb=ONES24, rc=ONES24, draw=255)
        self.assertEqual(model.pixel_detail(entry(time=9, prob=255, gap=0), x0, x1, 0).accepted, [])
        x0, x1 = draws(draw=254)
        self.assertEqual(model.pixel_detail(entry(time=9, prob=255, gap=0), x0, x1, 0).accepted, [9])

    def test_jitter(self):
        for code, value in ((0, 0), (3, 3), (4, -4), (7, -1)):
            x0, x1 = draws(jitter=code)
            detail = model.pixel_detail(entry(time=1000, prob=1, gap=0), x0, x1, 0)
            self.assertEqual(detail.jitter, value)
            self.assertEqual(detail.accepted, [1000 + value])

    def test_signal_clamp(self):
        x0, x1 = draws(jitter=-4)
        self.assertEqual(model.pixel_detail(entry(time=0, prob=1, gap=0), x0, x1, 0).accepted, [0])
        self.assertEqual(model.pixel_detail(entry(time=3, prob=1, gap=0), x0, x1, 0).accepted, [0])
        self.assertEqual(model.pixel_detail(entry(time=5, prob=1, gap=0), x0, x1, 0).accepted, [1])

    def test_signal_window(self):
        x0, x1 = draws(jitter=0)
        self.assertEqual(model.pixel_detail(entry(time=16383, prob=1, gap=0), x0, x1, 0).accepted, [16383])
        x0, x1 = draws(jitter=1)
        self.assertEqual(model.pixel_detail(entry(time=16383, prob=1, gap=0), x0, x1, 0).accepted, [])

    def test_ambient_window(self):
        # a single sample is coarse near 16383, so the second one makes up the rest
        ra = find_r(1023, 16383)
        first = model.exp_sample(ra, 1023).gt
        rest = 16383 - first
        self.assertTrue(0 < rest < 700)
        inside = find_r(1023, rest)
        outside = find_r(1023, rest + 1)
        self.assertEqual(model.exp_sample(inside, 1023).gt, rest)
        self.assertEqual(model.exp_sample(outside, 1023).gt, rest + 1)

        x0, x1 = draws(ra=ra, rb=inside, rc=ONES24, draw=255)
        detail = model.pixel_detail(entry(gap=1023), x0, x1, 0)
        self.assertEqual(detail.arrivals, (first, 16383, 16383))
        self.assertEqual(detail.accepted, [first, 16383, 16383])
        self.assertEqual(model.pixel_detail(entry(gap=1023), x0, x1, 1).accepted, [first, 16383])

        x0, x1 = draws(ra=ra, rb=outside, rc=ONES24, draw=255)
        self.assertEqual(model.pixel_detail(entry(gap=1023), x0, x1, 0).accepted, [first])

    def test_prefix_sum(self):
        x0, x1 = draws(ra=0x123456, rb=0xABCDEF, rc=0x00F00F, draw=255)
        detail = model.pixel_detail(entry(gap=300), x0, x1, 0)
        gaps = [model.exp_sample(r, 300).gt for r in (0x123456, 0xABCDEF, 0x00F00F)]
        self.assertEqual(detail.arrivals, (gaps[0], gaps[0] + gaps[1], sum(gaps)))
        self.assertEqual(detail.accepted, sorted(detail.arrivals))

    def test_pixel_uses_new_states(self):
        s0, s1 = 0x0123456789ABCDEF, 0x0FEDCBA987654321
        x0, x1, times = model.pixel(entry(time=77, prob=128, gap=40), s0, s1, 10)
        self.assertEqual((x0, x1), (bit_shift_step(s0), bit_shift_step(s1)))
        self.assertEqual(times, model.pixel_detail(entry(time=77, prob=128, gap=40), x0, x1, 10).accepted)


class Counters(unittest.TestCase):

    def test_reset_values(self):
        counters = model.StatusCounters()
        self.assertEqual((counters.sweep_count, counters.dropped_triggers, counters.commit_sweep), (0, 0, 0))

    def test_sweep_numbers_wrap(self):
        counters = model.StatusCounters()
        counters.accept(applies_set=True)
        self.assertEqual((counters.sweep_count, counters.commit_sweep), (1, 1))
        for _ in range(65534):
            counters.accept()
        self.assertEqual((counters.sweep_count, counters.commit_sweep), (0xFFFF, 1))
        counters.accept(applies_set=True)
        self.assertEqual((counters.sweep_count, counters.commit_sweep), (0, 0))
        counters.accept()
        self.assertEqual((counters.sweep_count, counters.commit_sweep), (1, 0))

    def test_dropped_saturates(self):
        counters = model.StatusCounters()
        counters.drop()
        self.assertEqual(counters.dropped_triggers, 1)
        counters.drop(65533)
        self.assertEqual(counters.dropped_triggers, 0xFFFE)
        counters.drop()
        self.assertEqual(counters.dropped_triggers, 0xFFFF)
        for _ in range(3):
            counters.drop()
            self.assertEqual(counters.dropped_triggers, 0xFFFF)
        counters.drop(1 << 20)
        self.assertEqual(counters.dropped_triggers, 0xFFFF)
        counters.drop(0)
        self.assertEqual(counters.dropped_triggers, 0xFFFF)
        with self.assertRaises(ValueError):
            counters.drop(-1)

    def test_reset_clears_saturated(self):
        counters = model.StatusCounters()
        counters.drop(70000)
        counters.accept(applies_set=True)
        counters.reset()
        self.assertEqual((counters.sweep_count, counters.dropped_triggers, counters.commit_sweep), (0, 0, 0))
        counters.drop()
        self.assertEqual(counters.dropped_triggers, 1)

    def test_triggers_run(self):
        # the counts that the testbench's triggers run reads
        counters = model.StatusCounters()
        counters.drop(65536 + 7)
        self.assertEqual(counters.dropped_triggers, 0xFFFF)
        counters.accept(applies_set=True)
        counters.drop(4)
        counters.accept()
        counters.accept()
        counters.accept()
        counters.drop(2)
        self.assertEqual((counters.sweep_count, counters.dropped_triggers, counters.commit_sweep), (4, 0xFFFF, 1))
        counters.reset()
        self.assertEqual((counters.sweep_count, counters.dropped_triggers, counters.commit_sweep), (0, 0, 0))
        counters.reset()
        counters.drop()
        self.assertEqual(counters.dropped_triggers, 1)


class Registers(unittest.TestCase):

    UNMAPPED = (0x020, 0x01D, 0x01E, 0x005, 0x00A, 0x080, 0x0FC, 0x180, 0x107, 0x800, 0xFFC)

    def test_id_value(self):
        self.assertEqual(model.RELEASE, (1, 4))
        self.assertEqual(model.id_value(), 0x0000_0104)
        self.assertEqual(model.id_value((1, 3)), 0x103)
        self.assertEqual(model.id_value((1, 2)), 0x102)
        with self.assertRaises(ValueError):
            model.id_value((1, 256))

    def test_id_by_release(self):
        self.assertEqual(model.RegisterFile().read(0x01C), (0x104, 0))
        self.assertEqual(model.RegisterFile((1, 3)).read(0x01C), (0x103, 0))
        self.assertEqual(model.RegisterFile((1, 2)).read(0x01C), (0x102, 0))
        for release in ((1, 0), (1, 1)):
            registers = model.RegisterFile(release)
            self.assertEqual(registers.read(0x01C), (0, 1))
            self.assertEqual(registers.write(0x01C, 0xFFFFFFFF), (1, 0))
            self.assertEqual(registers.read(0x018), (0, 0))

    def test_reset_values(self):
        registers = model.RegisterFile()
        for address in (0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018):
            self.assertEqual(registers.read(address), (0, 0))
        for g in range(16):
            self.assertEqual(registers.read(0x100 + 8 * g), (0, 0))
            self.assertEqual(registers.read(0x104 + 8 * g), (0, 0))
        self.assertEqual(registers.read(0x01C), (0x104, 0))

    def test_unmapped(self):
        registers = model.RegisterFile()
        registers.write(0x004, 0x1678)
        for address in self.UNMAPPED:
            self.assertIsNone(model.register_name(address))
            self.assertEqual(registers.read(address), (0, 1))
            self.assertEqual(registers.write(address, 0xFFFFFFFF), (1, 0))
        self.assertEqual(registers.read(0x004), (0x1678, 0))
        with self.assertRaises(ValueError):
            model.register_name(0x1000)

    def test_widths_and_seeds(self):
        registers = model.RegisterFile()
        registers.write(0x004, 0x12345678)
        self.assertEqual(registers.read(0x004), (0x1678, 0))
        registers.write(0x008, 0x3)
        self.assertEqual(registers.read(0x008), (1, 0))
        registers.write(0x100 + 8 * 5, 0x89ABCDEF)
        registers.write(0x104 + 8 * 5, 0x01234567)
        self.assertEqual(registers.seeds[5], 0x0123456789ABCDEF)
        self.assertEqual(registers.read(0x104 + 8 * 5), (0x01234567, 0))
        registers.write(0x100 + 8 * 5, 0)
        self.assertEqual(registers.seeds[5], 0x0123456700000000)
        self.assertEqual(model.register_name(0x17C), "SEED_HI[15]")
        self.assertEqual(registers.write(0x000, 0x7), (0, 3))
        self.assertEqual(registers.read(0x000), (0, 0))

    def test_read_only_writes_change_nothing(self):
        registers = model.RegisterFile()
        registers.write(0x004, 0x2A)
        registers.write(0x008, 1)
        registers.snapshot(model.StatusSnapshot(front=1, pending=1, core_ready=1, load_count=2048,
                                                sweep_count=7, dropped_triggers=0xFFFF, commit_sweep=3))
        before = [registers.read(address) for address in range(0, 0x200, 4)]
        for name in model.READ_ONLY:
            address = next(key for key, value in model.REGISTER_NAMES.items() if value == name)
            self.assertEqual(registers.write(address, 0xFFFFFFFF), (0, 0))
        self.assertEqual([registers.read(address) for address in range(0, 0x200, 4)], before)
        self.assertEqual(registers.read(0x01C), (0x104, 0))

    def test_status_fields(self):
        registers = model.RegisterFile()
        registers.snapshot(model.StatusSnapshot(front=1, back_full=1, pending=0, sweeping=1, core_ready=1,
                                                load_count=2048, sweep_count=0x12345, dropped_triggers=5,
                                                commit_sweep=9))
        self.assertEqual(registers.read(0x00C), (0x0800_001B, 0))
        self.assertEqual(registers.read(0x010), (0x2345, 0))
        self.assertEqual(registers.read(0x014), (5, 0))
        self.assertEqual(registers.read(0x018), (9, 0))

    def test_presetn(self):
        registers = model.RegisterFile()
        registers.write(0x004, 100)
        registers.write(0x104, 0xFFFFFFFF)
        registers.snapshot(model.StatusSnapshot(core_ready=1, sweep_count=4))
        registers.reset()
        self.assertEqual(registers.read(0x004), (0, 0))
        self.assertEqual(registers.read(0x104), (0, 0))
        self.assertEqual(registers.read(0x00C), (0, 0))
        self.assertEqual(registers.read(0x010), (0, 0))
        self.assertEqual(registers.read(0x01C), (0x104, 0))


class Releases(unittest.TestCase):

    def test_facts(self):
        facts = model.release_facts()
        self.assertEqual(facts, model.ReleaseFacts(0x104, 0x104, 0, 3, 5, 17, 6))
        self.assertEqual(model.release_facts((1, 3))[3:], facts[3:])
        self.assertEqual(facts.trigger_to_drive - facts.trigger_to_read, 12)
        self.assertEqual(model.release_facts((1, 2)).id_value, 0x102)
        for release in ((1, 0), (1, 1)):
            self.assertEqual(model.release_facts(release)[1:3], (0, 1))
        with self.assertRaises(model.ModelError):
            model.release_facts((0, 9))

    def test_derivative_release(self):
        facts = model.release_facts((1, 5))
        self.assertEqual(facts, model.ReleaseFacts(0x105, 0x0001_0105, 0, 3, 5, 17, 6))
        self.assertEqual(model.release_facts(model.PART_RELEASES["128x64"]), facts)
        self.assertEqual(model.release_facts((1, 6)).id_value, 0x0000_0106)

    def test_parse(self):
        self.assertEqual(model.parse_release("1.3"), (1, 3))
        for text in ("1", "1.3.1", "a.b", ""):
            with self.subTest(text), self.assertRaises(model.ModelError):
                model.parse_release(text)

    def test_file_round_trip(self):
        with tempfile.TemporaryDirectory() as folder:
            path = model.write_release_file(folder, (1, 3))
            self.assertEqual(path, os.path.join(folder, "release", "release.hex"))
            self.assertEqual(model.read_release_file(folder), model.release_facts((1, 3)))
            with open(path) as handle:
                values = [line for line in handle.read().split("\n") if line and not line.startswith("//")]
            self.assertEqual(values, ["00000103", "00000103", "00000000", "00000003", "00000005", "00000011",
                                      "00000006"])

    def test_limit(self):
        saved = dict(model.PORT_TIMING)
        try:
            model.PORT_TIMING[(1, 4)] = (3, 5, 27, 6)
            self.assertEqual(model.release_facts((1, 3)).trigger_to_drive, 17)
            with self.assertRaises(model.ModelError):
                model.release_facts((1, 4))
        finally:
            model.PORT_TIMING.clear()
            model.PORT_TIMING.update(saved)


class TileRecords(unittest.TestCase):

    def stream(self, rng, test_mode):
        idle = dict(rst_n=1, test_mode=test_mode, scan_en=0, scan_in=0, fd_valid=0, fd_group=0, fd_first=0,
                    fd_last=0, fd_commit=0, fd_entry=0, cfg_dead_time=0, seed_we=0, seed_sel=0, seed_data=0)
        cycles = [dict(idle, rst_n=0, test_mode=1)] * 3 + [dict(idle, rst_n=0)] * 2 + [idle]
        group = 0
        for _ in range(40):
            for _ in range(rng.randrange(1, 12)):
                cycles.append(dict(idle, fd_valid=1, fd_group=group, fd_entry=rng.getrandbits(64)))
                group = (group + 1) % 512
            cycles += [idle] * rng.randrange(0, 9)
            if rng.random() < 0.5:
                cycles += [dict(idle, rst_n=0)] * rng.randrange(1, 4) + [idle]
        return [model.TileInput(**cycle) for cycle in cycles + [idle] * 12]

    def test_records_predict_every_cycle(self):
        # the testbench's rule on the records gives the model's outputs at any latency
        for test_mode in (0, 1):
            cycles = self.stream(random.Random(11 + test_mode), test_mode)
            records = model.tile_records(cycles)
            self.assertEqual([record.feed for record in records],
                             [number for number, cycle in enumerate(cycles) if cycle.fd_valid and number > 0
                              and cycle.rst_n and cycles[number - 1].rst_n])
            for latency in (1, 6, 7, 11):
                with self.subTest(test_mode=test_mode, latency=latency):
                    self.assertEqual(model.tile_shown(records, cycles, latency),
                                     model.tile_stream(cycles, latency=latency))

    def test_default_latency(self):
        cycles = self.stream(random.Random(3), 0)
        self.assertEqual(model.tile_stream(cycles), model.tile_stream(cycles, latency=6))
        with self.assertRaises(model.ModelError):
            model.tile_stream(cycles, latency=0)


class Merge(unittest.TestCase):

    def test_key(self):
        self.assertEqual(model.slot_key((0, 0, 0)), 1 << 19)
        self.assertEqual(model.slot_word((1, 100, 3)), 0x80C83)
        self.assertLess(model.slot_key((1, 16383, 31)), model.slot_key((0, 0, 0)))

    def test_top_ties_by_source(self):
        tiles = [[(0, 0, 0)] * 8 for _ in range(4)]
        tiles[1][0] = (1, 5, 0)
        tiles[0][0] = (1, 5, 4)
        tiles[3][0] = (1, 4, 7)
        batch = model.top_merge(tiles)
        self.assertEqual(batch[:3], [(1, 4, 31), (1, 5, 4), (1, 5, 8)])
        self.assertEqual(batch[3:], [(0, 0, 0)] * 29)


class Sweep(unittest.TestCase):

    def test_idle_map(self):
        states = [model.xorshift64(n + 1) for n in range(16)]
        batches, after = model.sweep([0] * 2048, states, 0)
        self.assertEqual(len(batches), 512)
        self.assertTrue(all(batch == [(0, 0, 0)] * 32 for batch in batches))
        for g in range(16):
            state = states[g]
            for _ in range(512):
                state = bit_shift_step(state)
            self.assertEqual(after[g], state)

    def test_idle_map_one_lane(self):
        states = [model.xorshift64(n + 1) for n in range(16)]
        batches, after = model.sweep([0] * 2048, states, 0, 1)
        self.assertEqual(len(batches), 1024)
        for g in range(16):
            state = states[g]
            if (g >> 1) & 1 == 0:
                for _ in range(1024):
                    state = model.xorshift64(state)
            self.assertEqual(after[g], state)

    def test_idle_map_derivative(self):
        states = [model.xorshift64(n + 1) for n in range(16)]
        batches, after = model.sweep([0] * 4096, states, 0, map_words=4096)
        self.assertEqual(len(batches), 1024)
        self.assertTrue(all(batch == [(0, 0, 0)] * 32 for batch in batches))
        for g in range(16):
            state = states[g]
            for _ in range(1024):
                state = model.xorshift64(state)
            self.assertEqual(after[g], state)
        with self.assertRaises(model.ModelError):
            model.sweep([0] * 2048, states, 0, map_words=4096)

    def test_pixel_placement(self):
        rng = random.Random(11)
        words = [rng.getrandbits(64) for _ in range(2048)]
        states = model.default_states()
        dead_time = 150
        batches, after = model.sweep(words, states, dead_time)

        # per pixel, in pixel order
        expected = [[] for _ in range(512)]
        lanes = list(states)
        for p in range(4096):
            tile, lane, group = (p % 8) // 2, p % 2, p // 8
            g = 4 * tile + 2 * lane
            value = (words[p // 2] >> (32 * (p % 2))) & 0xFFFFFFFF
            lanes[g], lanes[g + 1], times = model.pixel(value, lanes[g], lanes[g + 1], dead_time)
            expected[group].extend((1, t, 8 * tile + 4 * lane + n) for n, t in enumerate(times))
        self.assertEqual(after, lanes)

        valid = 0
        for group, batch in enumerate(batches):
            events = sorted(expected[group], key=lambda slot: (slot[1], slot[2]))
            self.assertEqual(batch, events + [(0, 0, 0)] * (32 - len(events)))
            valid += len(events)
        self.assertGreater(valid, 4096)

    def test_pixel_placement_one_lane(self):
        rng = random.Random(12)
        words = [rng.getrandbits(64) for _ in range(2048)]
        states = model.default_states()
        batches, after = model.sweep(words, states, 0, 1)
        lanes = list(states)
        for read in range(1024):
            group, half = read // 2, read % 2
            events = []
            for tile in range(4):
                g = 4 * tile
                value = (words[4 * group + tile] >> (32 * half)) & 0xFFFFFFFF
                lanes[g], lanes[g + 1], times = model.pixel(value, lanes[g], lanes[g + 1], 0)
                events.extend((1, t, 8 * tile + 4 * half + n) for n, t in enumerate(times))
            events.sort(key=lambda slot: (slot[1], slot[2]))
            self.assertEqual(batches[read], events + [(0, 0, 0)] * (32 - len(events)))
        self.assertEqual(after, lanes)


class Runner(unittest.TestCase):

    def make_case(self, folder, plan, maps=1, sets=1):
        rng = random.Random(5)
        words = [rng.getrandbits(64) for _ in range(2048 * maps)]
        configs = []
        for index in range(sets):
            configs += [0 if g == 3 else rng.getrandbits(64) for g in range(16)] + [200 + index, index & 1]
        write_lines(os.path.join(folder, "maps.hex"), words, 16)
        write_lines(os.path.join(folder, "configs.hex"), configs, 16)
        write_lines(os.path.join(folder, "plan.hex"), plan, 8)
        return words, configs

    def test_case(self):
        with tempfile.TemporaryDirectory() as folder:
            words, configs = self.make_case(folder, [0x0000FF00, 0x00010000, 0x00000001, 0x0000FF01], maps=2)
            output, sweeps, count = model.run_case(folder, 2)
            self.assertEqual((sweeps, count), (3, 3 * 512 * 32))
            with open(output) as handle:
                lines = handle.read().split("\n")
            self.assertTrue(lines.pop(0).startswith("//"))
            self.assertEqual(lines[-1], "")
            self.assertTrue(all(len(line) == 5 for line in lines[:-1]))

            first, _ = model.sweep(words[:2048], model.default_states(), 0)
            states = model.apply_seeds(configs[:16])
            second, states = model.sweep(words[2048:], states, configs[16])
            third, states = model.sweep(words[2048:], states, configs[16])
            expected = [f"{model.slot_word(slot):05x}" for batch in first + second + third for slot in batch]
            self.assertEqual(lines[:-1], expected)

    def test_derivative_case(self):
        with tempfile.TemporaryDirectory() as folder:
            rng = random.Random(6)
            words = [rng.getrandbits(64) for _ in range(4096)]
            write_lines(os.path.join(folder, "maps.hex"), words, 16)
            write_lines(os.path.join(folder, "configs.hex"), [], 16)
            write_lines(os.path.join(folder, "plan.hex"), [0x0000FF00], 8)
            output, sweeps, count = model.run_case(folder, 2, part="128x64")
            self.assertEqual((sweeps, count), (1, 1024 * 32))
            with open(output) as handle:
                lines = [line for line in handle.read().split("\n") if line and not line.startswith("//")]
            batches, _ = model.sweep(words, model.default_states(), 0, map_words=4096)
            self.assertEqual(lines, [f"{model.slot_word(slot):05x}" for batch in batches for slot in batch])
            write_lines(os.path.join(folder, "maps.hex"), words[:2048], 16)
            with self.assertRaises(model.ModelError):
                model.run_case(folder, 2, part="128x64")

    def test_first_sweep_defaults(self):
        with tempfile.TemporaryDirectory() as folder:
            words, _ = self.make_case(folder, [0x0000FF00])
            output, _, _ = model.run_case(folder, 1)
            with open(output) as handle:
                lines = [line for line in handle.read().split("\n") if line and not line.startswith("//")]
            batches, _ = model.sweep(words, model.default_states(), 0, 1)
            self.assertEqual(len(lines), 1024 * 32)
            self.assertEqual(lines, [f"{model.slot_word(slot):05x}" for batch in batches for slot in batch])

    def test_bad_inputs(self):
        cases = {
            "map index": [0x0000FF01],
            "set index": [0x00000100],
            "reserved": [0x00020000],
            "set after reset": [0x00010000, 0x0000FF00],
        }
        for name, plan in cases.items():
            with self.subTest(name), tempfile.TemporaryDirectory() as folder:
                self.make_case(folder, plan)
                with self.assertRaises(model.ModelError):
                    model.run_case(folder, 2)
                self.assertFalse(os.path.exists(os.path.join(folder, "expected.hex")))

        with tempfile.TemporaryDirectory() as folder:
            self.make_case(folder, [0])
            with open(os.path.join(folder, "maps.hex"), "a") as handle:
                handle.write("0000000000000000\n")
            with self.assertRaises(model.ModelError):
                model.run_case(folder, 2)

        with tempfile.TemporaryDirectory() as folder:
            self.make_case(folder, [0])
            with open(os.path.join(folder, "plan.hex"), "w") as handle:
                handle.write("0000g000\n")
            with self.assertRaises(model.ModelError):
                model.run_case(folder, 2)

        with tempfile.TemporaryDirectory() as folder:
            self.make_case(folder, [0])
            os.remove(os.path.join(folder, "configs.hex"))
            with self.assertRaises(model.ModelError):
                model.run_case(folder, 2)

    def test_command_line_failure(self):
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pse_model.py")
        with tempfile.TemporaryDirectory() as folder:
            self.make_case(folder, [0x0000FF05])
            result = subprocess.run([sys.executable, script, "--case", folder], capture_output=True, text=True)
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("map index 5 out of range", result.stderr)


if __name__ == "__main__":
    unittest.main()

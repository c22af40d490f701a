import contextlib
import io
import os
import random
import shutil
import tempfile
import unittest

import gen_cases
import ntd_model as ntd

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
CASE_NAMES = [make_case.__name__ for make_case in gen_cases.CASES]


def uniform_slab(layer1, layer2, layer3, biases):
    weights = {
        1: [[layer1] * 32 for _ in range(32)],
        2: [[layer2] * 32 for _ in range(32)],
        3: [[layer3(o)] * 32 for o in range(8)],
    }
    return ntd.build_slab(weights, biases)


def latent_beat(texel, data=0, lane_texels=None, rotations=(0, 0, 0, 0)):
    lane_texels = lane_texels or [texel] * 4
    tags = [(lane_texels[l] << 3) | rotations[l] for l in range(4)]
    return 0xF, tags, [data] * 4


def weight_beat(address, word):
    return 0x1, [address, 0, 0, 0], [word, 0, 0, 0]


class Stream:
    """A small model with every select reading lane 0 without rotation, and shifts of 1."""

    def __init__(self):
        self.model = ntd.NtdModel()
        self.model.write_register(ntd.ADDRESS_SHIFT, 0x010101)
        self.model.write_register(ntd.ADDRESS_CTRL, 1)
        self.records = 0
        self.slab = [random.Random(7).getrandbits(128) for _ in range(ntd.SLAB_WORDS)]

    def push(self, record):
        self.model.push_record(self.records, *record)
        self.records += 1

    def weights(self, tags=None):
        for address in range(ntd.SLAB_WORDS):
            tag = address if tags is None else tags.get(address, address)
            self.push(weight_beat(tag, self.slab[address]))

    def beats(self, texels):
        for texel in texels:
            self.push(latent_beat(texel, data=texel + 1))


class Arithmetic(unittest.TestCase):
    def test_round_half_away_from_zero(self):
        cases = [(5, 1, 3), (-5, 1, -3), (4, 1, 2), (6, 2, 2), (-6, 2, -2), (7, 2, 2), (-7, 2, -2),
                 (9, 0, 9), (-9, 0, -9), (-1, 31, 0), ((1 << 32) - 1, 31, 2), (-(1 << 32), 31, -2)]
        for value, shift, expected in cases:
            self.assertEqual(ntd.round_shift(value, shift), expected, (value, shift))

    def test_requantize_saturates(self):
        self.assertEqual(ntd.requantize(1000, 0, 2, ntd.HIDDEN_MAX), 127)
        self.assertEqual(ntd.requantize(-1000, 0, 2, ntd.HIDDEN_MAX), 0)
        self.assertEqual(ntd.requantize(1000, 0, 2, ntd.OUTPUT_MAX), 250)
        self.assertEqual(ntd.requantize(1022, 0, 2, ntd.OUTPUT_MAX), 255)
        self.assertEqual(ntd.requantize(-524288, -(1 << 31), 0, ntd.OUTPUT_MAX), 0)
        self.assertEqual(ntd.requantize(524288, (1 << 31) - 1, 31, ntd.OUTPUT_MAX), 1)
        self.assertIsNone(ntd.requantize(None, 5, 1, ntd.OUTPUT_MAX))

    def test_accumulate_is_exact(self):
        self.assertEqual(ntd.accumulate([-128] * 32, [-128] * 32), 524288)
        self.assertEqual(ntd.accumulate([127] * 32, [-128] * 32), -520192)
        self.assertIsNone(ntd.accumulate([1] * 32, [1] * 31 + [None]))


class Gather(unittest.TestCase):
    def setUp(self):
        self.lane_data = []
        for l in range(4):
            data = 0
            for q in range(8):
                data |= (0x100 * l + q) << (16 * q)
            self.lane_data.append(data)

    def test_identity_select(self):
        selects = list(range(16))
        word = ntd.gather_word(self.lane_data, [0, 0, 0, 0], selects)
        for d in range(16):
            self.assertEqual((word >> (16 * d)) & 0xFFFF, 0x100 * (d // 8) + d % 8)

    def test_rotation_then_select(self):
        selects = [0b11_010, 0b00_000] + [0] * 14
        word = ntd.gather_word(self.lane_data, [3, 0, 0, 5], selects)
        self.assertEqual(word & 0xFFFF, 0x300 + (2 + 5) % 8)
        self.assertEqual((word >> 16) & 0xFFFF, 0x000 + 3)

    def test_latent_order(self):
        word = 0x80 | (0x7F << 8) | (0xFF << 248)
        values = ntd.latents(word)
        self.assertEqual(values[0], -128)
        self.assertEqual(values[1], 127)
        self.assertEqual(values[31], -1)


class Slab(unittest.TestCase):
    def test_positions(self):
        self.assertEqual(ntd.weight_position(1, 9, 5), (18, 9))
        self.assertEqual(ntd.weight_position(2, 31, 30), (64 + 48 + 15, 7))
        self.assertEqual(ntd.weight_position(3, 6, 3), (129, 14))
        self.assertEqual(ntd.bias_position(70), (161, 2))

    def test_round_trip(self):
        generator = random.Random(3)
        weights = {layer: [[generator.randint(-128, 127) for _ in range(32)] for _ in range(outputs)]
                   for layer, outputs in ((1, 32), (2, 32), (3, 8))}
        biases = [generator.randint(-(1 << 31), (1 << 31) - 1) for _ in range(72)]
        slab = ntd.build_slab(weights, biases)
        self.assertEqual(len(slab), 162)
        for layer, matrix in weights.items():
            for output, row in enumerate(matrix):
                for j, weight in enumerate(row):
                    self.assertEqual(ntd.slab_weight(slab, layer, output, j), weight)
        for index, bias in enumerate(biases):
            self.assertEqual(ntd.slab_bias(slab, index), bias)

    def test_network_by_hand(self):
        # hidden 1 = (32 + 0) / 2 = 16, hidden 2 = (512 - 12) / 4 = 125,
        # output o = (4000 (o - 4) + bias) / 16 with bias 8 at o = 4 (a half) and 100 elsewhere
        biases = [0] * 32 + [-12] * 32 + [100, 100, 100, 100, 8, 100, 100, 100]
        slab = uniform_slab(1, 1, lambda o: o - 4, biases)
        word = int.from_bytes(bytes([1] * 32), "little")
        self.assertEqual(ntd.decode_texel(word, slab, (1, 2, 4)), [0, 0, 0, 0, 1, 255, 255, 255])

    def test_unknown_word_spreads(self):
        slab = uniform_slab(1, 1, lambda o: 1, [0] * 72)
        slab[64] = None
        word = int.from_bytes(bytes([1] * 32), "little")
        self.assertIsNone(ntd.pack_channels(ntd.decode_texel(word, slab, (1, 1, 1))))


class Sequence(unittest.TestCase):
    def test_results_in_texel_order(self):
        stream = Stream()
        stream.model.command(0x2A, 3, 0xFFFFFFFF)
        stream.weights()
        order = list(range(32))
        random.Random(1).shuffle(order)
        stream.beats(order)
        tags = [result.tag for result in stream.model.results]
        self.assertEqual(tags, [(0x2A << 5) | t for t in range(32)])
        self.assertEqual(stream.model.read_counters(), {"waves": 1, "texels": 32, "errors": 0})

    def test_weight_phase_rule(self):
        stream = Stream()
        first = stream.model.command(1, 3, 0x1)
        second = stream.model.command(2, 3, 0x1)
        third = stream.model.command(3, 4, 0x1)
        self.assertEqual([first.weight_phase, second.weight_phase, third.weight_phase], [True, False, True])
        stream.model.core_reset()
        stream.model.write_register(ntd.ADDRESS_CTRL, 1)
        self.assertTrue(stream.model.command(4, 4, 0x1).weight_phase)

    def test_bad_weight_tag(self):
        stream = Stream()
        stream.model.command(1, 0, 0x3)
        stream.weights(tags={17: 200, 30: 162})
        stream.beats([1, 0])
        self.assertEqual(stream.model.errors, 2)
        self.assertEqual([result.data for result in stream.model.results], [None, None])

    def test_stray_lanes_in_weight_phase(self):
        stream = Stream()
        stream.model.command(1, 0, 0x1)
        for address in range(ntd.SLAB_WORDS):
            lane_valid, tags, data = weight_beat(address, stream.slab[address])
            if address in (40, ntd.SLAB_WORDS - 1):
                lane_valid |= 0b1010
                tags = [address, 0, 0, 0]
            stream.push((lane_valid, tags, data))
        self.assertEqual(stream.model.errors, 2)
        self.assertEqual([len(lane) for lane in stream.model.lanes], [0, 1, 0, 1])

    def test_latent_errors(self):
        stream = Stream()
        stream.model.command(1, 0, 0x7)
        stream.weights()
        stream.push(latent_beat(0, data=5, lane_texels=[0, 0, 9, 0]))
        stream.push(latent_beat(4, data=6))
        stream.push(latent_beat(1, data=7))
        stream.push(latent_beat(1, data=8))
        stream.push(latent_beat(2, data=9))
        model = stream.model
        self.assertEqual(model.errors, 3)
        self.assertTrue(model.error_status)
        self.assertEqual([result.tag & 31 for result in model.results], [0, 1, 2])
        self.assertEqual(model.waves[0].tile[1] & 0xFFFF, 8)

    def test_empty_mask_loads_slab(self):
        stream = Stream()
        stream.model.command(1, 0, 0x1)
        stream.weights()
        stream.beats([0])
        stream.model.command(2, 1, 0)
        stream.weights()
        following = stream.model.command(3, 1, 0x1)
        stream.beats([0])
        model = stream.model
        self.assertFalse(following.weight_phase)
        self.assertIs(following.slab, model.waves[1].slab)
        self.assertEqual(model.read_counters(), {"waves": 3, "texels": 2, "errors": 0})

    def test_empty_mask_leaves_waiting_beats(self):
        stream = Stream()
        stream.model.command(1, 0, 0x1)
        stream.weights()
        stream.beats([0])

        # the next wave's two beats reach the lane heads before the empty-mask wave's command
        stream.beats([1, 0])
        empty = stream.model.command(2, 0, 0)
        following = stream.model.command(3, 0, 0x3)
        model = stream.model
        self.assertTrue(empty.complete)
        self.assertIsNone(empty.first_record)
        self.assertTrue(following.complete)
        self.assertEqual(following.first_record, ntd.SLAB_WORDS + 1)
        self.assertEqual(following.tile[1] & 0xFFFF, 2)
        self.assertEqual(model.read_counters(), {"waves": 3, "texels": 3, "errors": 0})

    def test_surplus_beat_lengthens_weight_phase(self):
        stream = Stream()
        stream.model.command(1, 0, 0x7FFFFFFF)
        stream.weights()
        stream.beats(range(31))
        stream.beats([31])
        following = stream.model.command(2, 1, 0xFFFFFFFF)
        stream.weights()
        stream.beats(range(32))
        model = stream.model

        # lane 0's tag 248 is dropped as a weight, lanes 1 to 3 as strays, and the phase takes 163 entries
        self.assertTrue(following.complete)
        self.assertEqual(following.weights_taken, ntd.SLAB_WORDS + 1)
        self.assertEqual(following.slab, stream.slab)
        self.assertEqual(model.errors, 4)
        self.assertEqual(model.read_counters()["waves"], 2)

    def test_stray_slab_word_repaired(self):
        stream = Stream()
        stream.model.command(1, 0, 0xF)
        stream.weights()
        stream.beats([0, 1, 2, 3, 3])
        following = stream.model.command(2, 1, 0xFFFFFFFF)
        stream.weights()
        stream.beats(range(32))

        # the repeated beat's lane 0 entry wrote slab word 24, which the true word 24 overwrote
        self.assertTrue(following.complete)
        self.assertEqual(following.slab, stream.slab)
        self.assertEqual(stream.model.errors, 3)

    def test_surplus_lane0_alone_still_hangs(self):
        stream = Stream()
        stream.model.command(1, 0, 0xF)
        stream.weights()
        stream.beats([0, 1, 2, 3])
        stream.push(weight_beat(3 << 3, 0))
        hung = stream.model.command(2, 1, 0xFFFFFFFF)
        stream.weights()
        stream.beats(range(32))
        self.assertFalse(hung.complete)

    def test_core_reset_discards_until_first_command(self):
        stream = Stream()
        stream.model.command(1, 0, 0xFFFFFFFF)
        stream.weights()
        stream.beats(range(10))
        stream.model.core_reset()
        stream.model.write_register(ntd.ADDRESS_SHIFT, 0x010101)
        stream.model.write_register(ntd.ADDRESS_CTRL, 1)
        stream.beats(range(10, 32))
        model = stream.model
        self.assertFalse(any(model.lanes))
        self.assertEqual(model.errors, 0)

        following = model.command(2, 0, 0x3)
        self.assertTrue(following.weight_phase)
        stream.weights()
        stream.beats([1, 0])
        self.assertTrue(following.complete)
        self.assertEqual(model.read_counters(), {"waves": 1, "texels": 2, "errors": 0})

    def test_abort_drops_every_incomplete_wave(self):
        stream = Stream()
        stream.model.command(1, 0, 0x1)
        stream.weights()
        stream.beats([0])
        stuck = stream.model.command(2, 0, 0x3)
        waiting = stream.model.command(3, 1, 0x1)
        stream.beats([0])
        stream.weights()
        model = stream.model

        model.write_register(ntd.ADDRESS_CTRL, 3)
        self.assertEqual(model.read_control(), 3)
        self.assertTrue(stuck.aborted and waiting.aborted)
        self.assertTrue(model.waves[0].complete)
        with self.assertRaises(ntd.ModelError):
            model.command(4, 1, 0x1)

        # entries offered while the abort is set are discarded uncounted
        stream.beats([1, 2])
        self.assertFalse(any(model.lanes))
        model.write_register(ntd.ADDRESS_CTRL, 1)
        reissued = model.command(3, 1, 0x1)
        self.assertTrue(reissued.weight_phase)
        stream.weights()
        stream.beats([0])
        self.assertTrue(reissued.complete)
        self.assertEqual(model.read_counters(), {"waves": 2, "texels": 2, "errors": 0})

    def test_abort_in_weight_phase_forces_full_load(self):
        stream = Stream()
        stream.model.command(1, 0, 0x1)
        stream.weights()
        stream.beats([0])
        cut = stream.model.command(2, 1, 0x1)
        for address in range(50):
            stream.push(weight_beat(address, stream.slab[address]))
        model = stream.model
        model.write_register(ntd.ADDRESS_CTRL, 3)
        model.write_register(ntd.ADDRESS_CTRL, 1)
        self.assertTrue(cut.aborted)

        again = model.command(3, 1, 0x1)
        stream.weights()
        stream.beats([0])
        reuse = model.command(4, 1, 0x1)
        stream.beats([0])
        self.assertTrue(again.weight_phase)
        self.assertFalse(reuse.weight_phase)
        self.assertIs(reuse.slab, again.slab)
        self.assertTrue(reuse.complete)

    def test_command_needs_enable(self):
        model = ntd.NtdModel()
        with self.assertRaises(ntd.ModelError):
            model.command(0, 0, 1)

    def test_unmapped_address(self):
        model = ntd.NtdModel()
        self.assertFalse(model.write_register(0x020, 1))
        self.assertTrue(model.write_register(0x2FC, 0x3F))
        self.assertEqual(model.layout[7][15], 0x1F)


class Cases(unittest.TestCase):
    def test_committed_cases_match_model(self):
        for name in CASE_NAMES:
            self.assertEqual(ntd.check_case(CASES_DIRECTORY, name), [], name)

    def test_check_finds_a_changed_result(self):
        with tempfile.TemporaryDirectory() as directory:
            for suffix in ("meta", "cfg", "cmd", "lat", "exp"):
                shutil.copy(os.path.join(CASES_DIRECTORY, f"lanes.{suffix}.hex"), directory)
            path = os.path.join(directory, "lanes.exp.hex")
            with open(path) as handle:
                lines = handle.readlines()
            lines[3] = f"{int(lines[3], 16) ^ 1:019x}\n"
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertEqual(len(ntd.check_case(directory, "lanes")), 1)

    def test_generator_reproduces_committed_files(self):
        with tempfile.TemporaryDirectory() as directory:
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main([directory])
            for name in sorted(os.listdir(directory)):
                with open(os.path.join(directory, name), "rb") as fresh:
                    with open(os.path.join(CASES_DIRECTORY, name), "rb") as committed:
                        self.assertEqual(fresh.read(), committed.read(), name)


if __name__ == "__main__":
    unittest.main()

import math
import os
import random
import sys

from ntd_model import (
    ADDRESS_CTRL,
    ADDRESS_LAYOUT,
    ADDRESS_SHIFT,
    COMMAND_DIGITS,
    CONFIG_DIGITS,
    DESTINATION_PAIRS,
    EXPECTED_DIGITS,
    LANES,
    LAYER_HIGH,
    LAYER_INPUTS,
    LAYER_OUTPUTS,
    MATERIALS,
    META_DIGITS,
    RECORD_DIGITS,
    SLAB_WORDS,
    TEXELS,
    Abort,
    ModelError,
    accumulate,
    build_slab,
    case_meta,
    encode_result,
    replay,
    requantize,
    signed,
)

DEFAULT_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")

FULL_MASK = 0xFFFFFFFF
ALTERNATE_MASK = 0xAAAAAAAA
ALL_LANES = 0xF
BAD_WEIGHT_TAG = 200

SAMPLE_TEXELS = 128
HIDDEN_TARGET = (60, 20, 30)
OUTPUT_TARGET = (128, 40, 55)


def mean_and_variance(vectors):
    count = len(vectors)
    means = [sum(v[j] for v in vectors) // count for j in range(LAYER_INPUTS)]
    squares = sum((v[j] - means[j]) ** 2 for v in vectors for j in range(LAYER_INPUTS))
    return means, max(1, squares // (count * LAYER_INPUTS))


def make_network(generator, shifts):
    """Random weights and biases that spread each layer's outputs over its range with a few at each limit."""
    weights = {}
    biases = []
    inputs = [[signed(generator.getrandbits(8), 8) for _ in range(LAYER_INPUTS)] for _ in range(SAMPLE_TEXELS)]
    for layer in (1, 2, 3):
        target_mean, target_offset, target_deviation = OUTPUT_TARGET if layer == 3 else HIDDEN_TARGET
        scale = 1 << shifts[layer - 1]
        means, variance = mean_and_variance(inputs)

        # uniform weights whose sum over 32 inputs gives the target deviation after the shift
        amplitude = math.isqrt(3 * (target_deviation * scale) ** 2 // (LAYER_INPUTS * variance))
        amplitude = max(1, min(127, amplitude))
        low = -128 if amplitude == 127 else -amplitude
        matrix = []
        layer_biases = []
        for _ in range(LAYER_OUTPUTS[layer]):
            row = [generator.randint(low, amplitude) for _ in range(LAYER_INPUTS)]
            centre = (target_mean + generator.randint(-target_offset, target_offset)) * scale
            bias = centre + generator.randrange(scale) - sum(m * w for m, w in zip(means, row))
            matrix.append(row)
            layer_biases.append(bias)
        weights[layer] = matrix
        biases.extend(layer_biases)

        outputs = []
        for vector in inputs:
            outputs.append([
                requantize(accumulate(vector, row), bias, shifts[layer - 1], LAYER_HIGH[layer])
                for row, bias in zip(matrix, layer_biases)
            ])
        check_spread(outputs, LAYER_HIGH[layer], f"layer {layer}")
        inputs = outputs
    return build_slab(weights, biases)


def check_spread(vectors, high, where):
    values = [value for vector in vectors for value in vector]
    at_low = values.count(0) / len(values)
    at_high = values.count(high) / len(values)
    if not (0 < at_low < 0.15 and 0 < at_high < 0.15):
        raise ModelError(f"{where}: {at_low:.1%} at 0 and {at_high:.1%} at {high}, outside the intended spread")


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.generator = random.Random(seed)
        self.shifts = [self.generator.choice((8, 9, 10)), self.generator.choice((7, 8)), self.generator.choice((6, 7))]
        self.layout = [[self.generator.randrange(32) for _ in range(DESTINATION_PAIRS)] for _ in range(MATERIALS)]
        self.wave_ids = self.generator.sample(range(64), 64)
        self.slabs = {}
        self.commands = []
        self.records = []
        self.weighted_commands = set()
        self.abort = None
        self.aborted_commands = set()

    def config_writes(self):
        shift_word = self.shifts[0] | (self.shifts[1] << 8) | (self.shifts[2] << 16)
        writes = [(ADDRESS_SHIFT, shift_word)]
        for material in range(MATERIALS):
            for d in range(DESTINATION_PAIRS):
                writes.append((ADDRESS_LAYOUT + 4 * (DESTINATION_PAIRS * material + d), self.layout[material][d]))
        writes.append((ADDRESS_CTRL, 1))
        return writes

    def slab(self, material):
        if material not in self.slabs:
            self.slabs[material] = make_network(self.generator, self.shifts)
        return self.slabs[material]

    def command(self, material, mask, wave_id=None):
        if wave_id is None:
            wave_id = self.wave_ids[len(self.commands)]
        self.commands.append((wave_id, material, mask))
        return len(self.commands) - 1

    def shuffled(self, texels):
        texels = list(texels)
        self.generator.shuffle(texels)
        return texels

    def active(self, mask):
        return [t for t in range(TEXELS) if (mask >> t) & 1]

    def random_half(self):
        mask = 0
        for texel in self.generator.sample(range(TEXELS), TEXELS // 2):
            mask |= 1 << texel
        return mask

    # records

    def weight_records(self, material, bad_tag_at=None, stray_at=None, count=SLAB_WORDS):
        self.weighted_commands.add(len(self.commands) - 1)
        slab = self.slab(material)
        for position, address in enumerate(self.shuffled(range(SLAB_WORDS))[:count]):
            tags = [address, 0, 0, 0]
            data = [slab[address], 0, 0, 0]
            lane_valid = 1
            if position == bad_tag_at:
                tags[0] = BAD_WEIGHT_TAG
            if position == stray_at:
                for lane in (1, 3):
                    lane_valid |= 1 << lane
                    tags[lane] = self.generator.getrandbits(8)
                    data[lane] = self.generator.getrandbits(128)
            self.records.append((lane_valid, tags, data))

    def latent_record(self, texel, lane_texels=None):
        lane_texels = lane_texels or [texel] * LANES
        tags = [(lane_texels[l] << 3) | self.generator.randrange(8) for l in range(LANES)]
        data = [self.generator.getrandbits(128) for _ in range(LANES)]
        self.records.append((ALL_LANES, tags, data))

    def latent_records(self, texels):
        for texel in texels:
            self.latent_record(texel)

    def wave(self, material, mask, texels=None, weights=True, wave_id=None):
        index = self.command(material, mask, wave_id)
        if weights:
            self.weight_records(material)
        self.latent_records(self.shuffled(self.active(mask)) if texels is None else texels)
        return index

    # model and files

    def gather_abort(self, aborted_commands):
        """Abort after the last record so far. Later commands wait until the abort is released."""
        self.aborted_commands = set(aborted_commands)
        self.abort = Abort(after_record=len(self.records) - 1, discarded=0,
                           first_held_command=max(aborted_commands) + 1)

    def discarded_records(self, texels):
        self.latent_records(texels)
        self.abort.discarded += len(texels)

    def run(self):
        model = replay(self.config_writes(), self.commands, self.records, self.abort)
        for wave in model.waves:
            expected_abort = wave.index in self.aborted_commands
            if wave.aborted != expected_abort or wave.complete == expected_abort:
                raise ModelError(f"{self.name}: wave {wave.index} ends complete={wave.complete} aborted={wave.aborted}")
            if wave.weight_phase != (wave.index in self.weighted_commands):
                raise ModelError(f"{self.name}: weight records of wave {wave.index} disagree with its weight phase")
        if any(model.lanes):
            raise ModelError(f"{self.name}: lane entries left over at the end")
        return model

    def write(self, directory):
        model = self.run()
        config = self.config_writes()
        base = os.path.join(directory, self.name)
        write_hex(base + ".meta.hex", META_DIGITS, case_meta(model, len(config), len(self.records), self.abort))
        write_hex(base + ".cfg.hex", CONFIG_DIGITS, [(address << 32) | data for address, data in config])
        write_hex(base + ".cmd.hex", COMMAND_DIGITS, [(w << 35) | (m << 32) | mask for w, m, mask in self.commands])
        write_hex(base + ".lat.hex", RECORD_DIGITS, [encode_record(*record) for record in self.records])
        write_hex(base + ".exp.hex", EXPECTED_DIGITS, [encode_result(result) for result in model.results])
        return model


def encode_record(lane_valid, tags, data):
    value = lane_valid
    for l in reversed(range(LANES)):
        value = (value << 8) | tags[l]
    for l in reversed(range(LANES)):
        value = (value << 128) | data[l]
    return value


def write_hex(path, digits, values):
    with open(path, "w", newline="\n") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# cases

def workload():
    case = Case("workload", 101)
    for material in case.shuffled(range(MATERIALS)):
        case.wave(material, FULL_MASK)
    return case


def turnaround():
    case = Case("turnaround", 102)
    group0 = list(range(5))
    rest = range(5, TEXELS)
    case.wave(2, FULL_MASK, group0 + case.shuffled(rest))
    case.wave(6, FULL_MASK, case.shuffled(rest) + group0)
    case.wave(2, FULL_MASK, group0 + case.shuffled(rest))
    case.wave(2, FULL_MASK, weights=False)
    return case


def masks():
    case = Case("masks", 103)
    case.wave(3, case.random_half())
    case.wave(3, 1 << 0, weights=False)
    case.wave(3, (1 << 0) | (1 << 1), [0, 1], weights=False)
    case.wave(4, 1 << 31)
    case.wave(4, ALTERNATE_MASK, weights=False)

    # empty-mask wave with a new material between two others
    case.wave(0, FULL_MASK)
    case.wave(1, 0)
    case.wave(1, case.random_half(), weights=False)
    case.wave(2, FULL_MASK)
    return case


def errors():
    case = Case("errors", 104)

    # stray lanes 1 and 3 in a weight phase, a lane tag mismatch and a repeated beat
    case.command(0, FULL_MASK)
    case.weight_records(0, stray_at=80)
    texels = case.shuffled(range(TEXELS))
    mismatched = texels[10]
    repeated = texels[5]
    for position, texel in enumerate(texels):
        if position == 10:
            case.latent_record(texel, [texel, texel, (texel + 7) % TEXELS, texel])
        else:
            case.latent_record(texel)
        if position == 20:
            case.latent_record(repeated)
    assert mismatched != repeated

    # beat for an inactive texel after the last active one, taken by the next wave
    # The next wave has the same mask, so the beat is dropped there too. Were the texel active in it, the
    # beat would complete its gather early and push its own beat for that texel into a later weight phase.
    mask = case.random_half()
    inactive = case.generator.choice([t for t in range(TEXELS) if not (mask >> t) & 1])
    case.wave(1, mask)
    case.latent_record(inactive)
    case.wave(1, mask, weights=False)

    # weight tag out of range, which leaves one slab word unwritten
    case.command(2, FULL_MASK)
    case.weight_records(2, bad_tag_at=case.generator.randrange(SLAB_WORDS))
    case.latent_records(case.shuffled(range(TEXELS)))

    case.wave(3, FULL_MASK)
    return case


def stray():
    case = Case("stray", 105)

    # surplus beat on all four lanes, with a lane 0 tag past the slab
    case.wave(0, FULL_MASK >> 1)
    case.latent_record(TEXELS - 1)
    case.wave(1, FULL_MASK)

    # repeated beat whose lane 0 entry writes a slab word before the true word
    case.wave(5, 0x0000000F)
    case.latent_record(3)
    case.wave(2, FULL_MASK)
    return case


def backpressure():
    case = Case("backpressure", 106)
    for material in (1, 4, 7):
        case.wave(material, FULL_MASK)
    return case


def lanes():
    case = Case("lanes", 107)
    case.wave(3, FULL_MASK)
    case.wave(5, FULL_MASK)
    return case


def reset_pre():
    case = Case("reset_pre", 108)
    case.wave(6, FULL_MASK)
    case.wave(6, FULL_MASK, weights=False)
    return case


def reset_post():
    case = Case("reset_post", 109)
    case.wave(6, FULL_MASK)
    case.wave(0, FULL_MASK)
    return case


def abort_gather():
    case = Case("abort_gather", 110)

    # the first wave loses one beat, the second's weights queue behind its beats
    lost = case.generator.randrange(TEXELS)
    first = case.wave(3, FULL_MASK, case.shuffled(t for t in range(TEXELS) if t != lost))
    second = case.command(4, FULL_MASK)
    case.weight_records(4)
    case.gather_abort([first, second])

    # both reissued under their own wave IDs
    case.wave(3, FULL_MASK, wave_id=case.commands[first][0])
    case.wave(4, FULL_MASK, wave_id=case.commands[second][0])
    return case


def abort_gap():
    case = Case("abort_gap", 111)
    texels = case.shuffled(range(TEXELS))
    aborted = case.wave(6, FULL_MASK, texels[:12])
    case.gather_abort([aborted])
    case.discarded_records(texels[12:])
    case.wave(6, FULL_MASK)
    case.wave(6, FULL_MASK, weights=False)
    return case


def abort_slab():
    case = Case("abort_slab", 112)
    case.wave(0, FULL_MASK)
    cut = case.command(1, FULL_MASK)
    case.weight_records(1, count=50)
    case.gather_abort([cut])
    case.wave(1, FULL_MASK)
    case.wave(1, FULL_MASK, weights=False)
    return case


def held():
    case = Case("held", 113)
    case.wave(5, case.random_half())
    first, second = case.generator.sample(range(TEXELS), 2)
    case.wave(5, 1 << first, weights=False)
    case.wave(5, 1 << second, weights=False)
    return case


def early_beats():
    case = Case("early_beats", 114)

    # the next wave's first two beats wait at the lane heads while an empty-mask wave retires
    case.wave(4, FULL_MASK)
    case.wave(4, 0, weights=False)
    case.wave(4, FULL_MASK, [21, 15] + case.shuffled(t for t in range(TEXELS) if t not in (21, 15)), weights=False)
    case.wave(1, FULL_MASK)

    # from an idle block, an empty-mask wave and the next wave's command and first beat back to back
    case.wave(1, 0, weights=False)
    case.wave(1, FULL_MASK, weights=False)
    case.wave(6, FULL_MASK)
    return case


CASES = (workload, turnaround, masks, errors, stray, backpressure, lanes, reset_pre, reset_post, abort_gather, abort_gap,
         abort_slab, held, early_beats)


def main(arguments):
    directory = arguments[0] if arguments else DEFAULT_DIRECTORY
    os.makedirs(directory, exist_ok=True)
    for make_case in CASES:
        case = make_case()
        model = case.write(directory)
        counters = model.read_counters()
        print(f"{case.name:13s} commands {len(case.commands):2d}  records {len(case.records):5d}  "
              f"results {len(model.results):4d}  errors {counters['errors']}")


if __name__ == "__main__":
    main(sys.argv[1:])

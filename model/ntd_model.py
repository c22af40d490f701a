import os
from collections import deque
from dataclasses import dataclass, field

LANES = 4
LANE_PAIRS = 8
DESTINATION_PAIRS = 16
TEXELS = 32
LATENTS = 32
HIDDEN = 32
CHANNELS = 8
MATERIALS = 8
SLAB_WORDS = 162

HIDDEN_MAX = 127
OUTPUT_MAX = 255

LAYER_INPUTS = 32
LAYER_OUTPUTS = {1: HIDDEN, 2: HIDDEN, 3: CHANNELS}
LAYER_HIGH = {1: HIDDEN_MAX, 2: HIDDEN_MAX, 3: OUTPUT_MAX}
LAYER_FIRST_WORD = {1: 0, 2: 64, 3: 128}
LAYER_FIRST_BIAS = {1: 0, 2: 32, 3: 64}
BIAS_FIRST_WORD = 144

ADDRESS_CTRL = 0x000
ADDRESS_SHIFT = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_WAVES = 0x00C
ADDRESS_TEXELS = 0x010
ADDRESS_ERRORS = 0x014
ADDRESS_TURNAROUND = 0x018
ADDRESS_PARAMS = 0x01C
ADDRESS_LAYOUT = 0x100
ADDRESS_LAYOUT_END = 0x2FC

WORD_MASK = (1 << 32) - 1

CONFIG_DIGITS = 11
COMMAND_DIGITS = 11
RECORD_DIGITS = 137
EXPECTED_DIGITS = 19
META_DIGITS = 8
META_WORDS = 208
META_FIRST_RECORD = 16
META_FIRST_RESULT = 80
META_WEIGHT_PHASE = 144
META_UNUSED = WORD_MASK


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# gather

def lane_pairs(data):
    return [(data >> (16 * q)) & 0xFFFF for q in range(LANE_PAIRS)]


def rotate_lane(data, rotation):
    pairs = lane_pairs(data)
    return [pairs[(p + rotation) % LANE_PAIRS] for p in range(LANE_PAIRS)]


def select_word(rotated_lanes, selects):
    word = 0
    for d, source in enumerate(selects):
        lane = source >> 3
        pair = source & 7
        word |= rotated_lanes[lane][pair] << (16 * d)
    return word


def gather_word(lane_data, lane_tags, selects):
    rotated_lanes = [rotate_lane(lane_data[l], lane_tags[l] & 7) for l in range(LANES)]
    return select_word(rotated_lanes, selects)


def latents(word):
    return [signed(word >> (8 * k), 8) for k in range(LATENTS)]


# weight slab image

def weight_position(layer, output, input_index):
    byte = output % 8 + 8 * (input_index % 2)
    if layer == 3:
        return LAYER_FIRST_WORD[3] + input_index // 2, byte
    word = LAYER_FIRST_WORD[layer] + 16 * (output // 8) + input_index // 2
    return word, byte


def bias_position(index):
    return BIAS_FIRST_WORD + index // 4, index % 4


def build_slab(weights, biases):
    """Pack weights[layer][output][input] and the 72 biases into the 162-word slab image."""
    slab = [0] * SLAB_WORDS
    for layer, matrix in weights.items():
        for output, row in enumerate(matrix):
            for input_index, weight in enumerate(row):
                word, byte = weight_position(layer, output, input_index)
                slab[word] |= (weight & 0xFF) << (8 * byte)
    for index, bias in enumerate(biases):
        word, slot = bias_position(index)
        slab[word] |= (bias & WORD_MASK) << (32 * slot)
    return slab


def slab_weight(slab, layer, output, input_index):
    word, byte = weight_position(layer, output, input_index)
    if slab[word] is None:
        return None
    return signed(slab[word] >> (8 * byte), 8)


def slab_bias(slab, index):
    word, slot = bias_position(index)
    if slab[word] is None:
        return None
    return signed(slab[word] >> (32 * slot), 32)


# arithmetic

def accumulate(inputs, weights):
    """Exact INT32 dot product, or None when any operand is unknown."""
    if None in inputs or None in weights:
        return None
    total = sum(x * w for x, w in zip(inputs, weights))
    if not -(1 << 31) <= total < (1 << 31):
        raise ModelError("accumulator leaves INT32")
    return total


def round_shift(value, shift):
    """Arithmetic shift right with rounding half away from zero."""
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def requantize(acc, bias, shift, high):
    if acc is None or bias is None:
        return None
    value = acc + bias
    if not -(1 << 32) <= value < (1 << 32):
        raise ModelError("bias add leaves 33 bits")
    return min(max(round_shift(value, shift), 0), high)


def evaluate_layer(inputs, slab, layer, shift):
    outputs = []
    for output in range(LAYER_OUTPUTS[layer]):
        weights = [slab_weight(slab, layer, output, j) for j in range(LAYER_INPUTS)]
        acc = accumulate(inputs, weights)
        bias = slab_bias(slab, LAYER_FIRST_BIAS[layer] + output)
        outputs.append(requantize(acc, bias, shift, LAYER_HIGH[layer]))
    return outputs


def decode_texel(word, slab, shifts):
    hidden1 = evaluate_layer(latents(word), slab, 1, shifts[0])
    hidden2 = evaluate_layer(hidden1, slab, 2, shifts[1])
    return evaluate_layer(hidden2, slab, 3, shifts[2])


def pack_channels(channels):
    if None in channels:
        return None
    data = 0
    for c, value in enumerate(channels):
        data |= value << (8 * c)
    return data


def result_tag(wave_id, texel):
    return (wave_id << 5) | texel


# block

@dataclass
class Entry:
    record: int
    tag: int
    data: int


@dataclass
class Result:
    tag: int
    data: object


@dataclass
class Wave:
    index: int
    wave_id: int
    material: int
    mask: int
    shifts: tuple
    selects: tuple
    weight_phase: bool
    slab: list = None
    weights_taken: int = 0
    stray_entries: list = field(default_factory=lambda: [0] * (LANES - 1))
    tile: dict = field(default_factory=dict)
    started: bool = False
    complete: bool = False
    aborted: bool = False
    first_record: int = None
    first_result: int = None

    def active(self, texel):
        return (self.mask >> texel) & 1 == 1

    def active_texels(self):
        return [t for t in range(TEXELS) if self.active(t)]

    def weight_entries(self):
        """Lane 0 entries of the weight phase, which grows by one for each complete stray beat."""
        return SLAB_WORDS + min(self.stray_entries)

    def in_weight_phase(self):
        return self.weight_phase and self.weights_taken < self.weight_entries()

    def gathered(self):
        return all(t in self.tile for t in self.active_texels())


class NtdModel:
    """Order-level model of the block: lane heads, gather, slabs, network and counters, without timing."""

    def __init__(self):
        self.results = []
        self.waves = []
        self.core_reset()

    def core_reset(self):
        """Clear registers, counters, lanes and waves. Results already listed stay, since the model has no timing."""
        self.enable = False
        self.shifts = [0, 0, 0]
        self.layout = [[0] * DESTINATION_PAIRS for _ in range(MATERIALS)]
        self.completed_waves = 0
        self.emitted_texels = 0
        self.errors = 0
        self.error_status = False
        self.core_reset_status = True
        self.abort_level = False
        self.discarding = True
        self.lanes = [deque() for _ in range(LANES)]
        self.waiting = deque()
        self.gathering = None
        self.previous_material = None
        self.loaded_slab = None

    # registers

    def write_register(self, address, data):
        """Return True when the access completes without an error response."""
        address &= 0xFFC
        if address == ADDRESS_CTRL:
            self.enable = bool(data & 1)
            self.abort_level = bool(data & 2)
            if self.abort_level:
                self.abort()
            return True
        if address == ADDRESS_SHIFT:
            self.shifts = [data & 0x1F, (data >> 8) & 0x1F, (data >> 16) & 0x1F]
            return True
        if address == ADDRESS_STATUS:
            if data & 1:
                self.error_status = False
            if data & 2:
                self.core_reset_status = False
            return True
        if address in (ADDRESS_WAVES, ADDRESS_TEXELS, ADDRESS_ERRORS, ADDRESS_TURNAROUND, ADDRESS_PARAMS):
            return True
        if ADDRESS_LAYOUT <= address <= ADDRESS_LAYOUT_END:
            entry = (address - ADDRESS_LAYOUT) // 4
            self.layout[entry // DESTINATION_PAIRS][entry % DESTINATION_PAIRS] = data & 0x1F
            return True
        return False

    def read_control(self):
        return int(self.enable) | (int(self.abort_level) << 1)

    def read_counters(self):
        return {
            "waves": self.completed_waves & WORD_MASK,
            "texels": self.emitted_texels & WORD_MASK,
            "errors": self.errors & WORD_MASK,
        }

    def count_error(self):
        self.errors += 1
        self.error_status = True

    # command port

    def command(self, wave_id, material, mask):
        if not self.enable:
            raise ModelError("command offered while CTRL.ENABLE is clear")
        if self.abort_level:
            raise ModelError("command offered while CTRL.ABORT is set")
        self.discarding = False
        weight_phase = self.previous_material is None or material != self.previous_material
        self.previous_material = material
        wave = Wave(
            index=len(self.waves),
            wave_id=wave_id,
            material=material,
            mask=mask,
            shifts=tuple(self.shifts),
            selects=tuple(self.layout[material]),
            weight_phase=weight_phase,
        )
        self.waves.append(wave)
        self.waiting.append(wave)
        self.advance()
        return wave

    # latent return lanes

    def push_record(self, record, lane_valid, tags, data):
        # entries owed from before a core reset, or delivered during an abort, are discarded uncounted
        if self.discarding or self.abort_level:
            return
        for l in range(LANES):
            if (lane_valid >> l) & 1:
                self.lanes[l].append(Entry(record, tags[l], data[l]))
        self.advance()

    def abort(self):
        for wave in ([self.gathering] if self.gathering else []) + list(self.waiting):
            wave.aborted = True
        self.gathering = None
        self.waiting.clear()
        for lane in self.lanes:
            lane.clear()
        self.previous_material = None
        self.loaded_slab = None

    # gather sequence

    def advance(self):
        while True:
            if self.gathering is None:
                if not self.waiting:
                    return
                self.gathering = self.waiting.popleft()
            wave = self.gathering
            if wave.in_weight_phase():
                if not self.take_weights(wave):
                    return
            elif wave.gathered():
                self.complete(wave)
            elif all(self.lanes):
                self.take_beat(wave)
            else:
                return

    def begin(self, wave):
        wave.started = True
        if wave.weight_phase:
            wave.slab = [None] * SLAB_WORDS
            self.loaded_slab = wave.slab
        else:
            wave.slab = self.loaded_slab

    def note_taken(self, wave, entry):
        if not wave.started:
            self.begin(wave)
        if wave.first_record is None or entry.record < wave.first_record:
            wave.first_record = entry.record

    def take_weights(self, wave):
        lane0 = self.lanes[0]
        progress = False

        # stray lanes
        # Records transfer in order, so an entry of a record before the one holding the phase's last lane 0
        # entry transferred before it and is dropped. Each drop can lengthen the phase, so repeat until none.
        dropped = True
        while dropped:
            dropped = False
            remaining = wave.weight_entries() - wave.weights_taken
            last_record = lane0[remaining - 1].record if len(lane0) >= remaining else None
            for index, lane in enumerate(self.lanes[1:]):
                while lane and (last_record is None or lane[0].record < last_record):
                    self.note_taken(wave, lane.popleft())
                    self.count_error()
                    wave.stray_entries[index] += 1
                    dropped = True
            progress = progress or dropped

        # slab words
        while lane0 and wave.weights_taken < wave.weight_entries():
            entry = lane0.popleft()
            self.note_taken(wave, entry)
            wave.weights_taken += 1
            if entry.tag < SLAB_WORDS:
                wave.slab[entry.tag] = entry.data
            else:
                self.count_error()
            progress = True
        return progress

    def take_beat(self, wave):
        entries = [lane.popleft() for lane in self.lanes]
        for entry in entries:
            self.note_taken(wave, entry)
        texel = entries[0].tag >> 3
        if any(entry.tag >> 3 != texel for entry in entries[1:]):
            self.count_error()
        if not wave.active(texel):
            self.count_error()
            return
        if texel in wave.tile:
            self.count_error()
        lane_data = [entry.data for entry in entries]
        lane_tags = [entry.tag for entry in entries]
        wave.tile[texel] = gather_word(lane_data, lane_tags, wave.selects)

    def complete(self, wave):
        if not wave.started:
            self.begin(wave)
        wave.complete = True
        self.gathering = None
        texels = wave.active_texels()
        if texels:
            wave.first_result = len(self.results)
        for texel in texels:
            channels = decode_texel(wave.tile[texel], wave.slab, wave.shifts)
            self.results.append(Result(result_tag(wave.wave_id, texel), pack_channels(channels)))
        self.completed_waves += 1
        self.emitted_texels += len(texels)


# case files

def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise ModelError(f"{path}:{number}: expected {digits} hex digits")
            values.append(int(text, 16))
    return values


def split_record(value):
    data = [(value >> (128 * l)) & ((1 << 128) - 1) for l in range(LANES)]
    tags = [(value >> (512 + 8 * l)) & 0xFF for l in range(LANES)]
    lane_valid = value >> 544
    return lane_valid, tags, data


@dataclass
class Abort:
    """A gather abort written after record after_record, held while the next discarded records are offered."""
    after_record: int
    discarded: int
    first_held_command: int


def replay(config, commands, records, abort=None):
    """Run configuration writes, commands and records through a fresh model, with an optional gather abort.

    Commands from abort.first_held_command on are issued once the abort has been released.
    """
    model = NtdModel()
    for address, data in config:
        if not model.write_register(address, data):
            raise ModelError(f"configuration write to unmapped address {address:#05x}")
    held = len(commands) if abort is None else abort.first_held_command
    for wave_id, material, mask in commands[:held]:
        model.command(wave_id, material, mask)
    for index, (lane_valid, tags, data) in enumerate(records):
        model.push_record(index, lane_valid, tags, data)
        if abort is not None and index == abort.after_record:
            model.write_register(ADDRESS_CTRL, model.read_control() | 2)
        if abort is not None and index == abort.after_record + abort.discarded:
            model.write_register(ADDRESS_CTRL, model.read_control() & ~2)
            for wave_id, material, mask in commands[held:]:
                model.command(wave_id, material, mask)
    return model


def encode_result(result):
    check = 0 if result.data is None else 1
    return (check << 75) | (result.tag << 64) | (result.data or 0)


def case_meta(model, config_count, record_count, abort=None):
    meta = [0] * META_FIRST_RECORD + [META_UNUSED] * (META_WEIGHT_PHASE - META_FIRST_RECORD)
    meta += [0] * (META_WORDS - META_WEIGHT_PHASE)
    counters = model.read_counters()
    meta[0:7] = [
        config_count,
        len(model.waves),
        record_count,
        len(model.results),
        counters["errors"],
        counters["waves"],
        counters["texels"],
    ]
    aborted = [wave.index for wave in model.waves if wave.aborted]
    if aborted:
        meta[7:11] = [len(aborted), aborted[0], abort.after_record, abort.discarded]
    for wave in model.waves:
        if wave.first_record is not None:
            meta[META_FIRST_RECORD + wave.index] = wave.first_record
        if wave.first_result is not None:
            meta[META_FIRST_RESULT + wave.index] = wave.first_result
        meta[META_WEIGHT_PHASE + wave.index] = int(wave.weight_phase)
    return meta


def run_case(directory, name):
    """Replay a case from its files."""
    base = os.path.join(directory, name)
    meta = read_hex(base + ".meta.hex", META_DIGITS)
    config = read_hex(base + ".cfg.hex", CONFIG_DIGITS)
    commands = read_hex(base + ".cmd.hex", COMMAND_DIGITS)
    records = read_hex(base + ".lat.hex", RECORD_DIGITS)
    if len(meta) != META_WORDS or meta[:3] != [len(config), len(commands), len(records)]:
        raise ModelError(f"{name}: meta counts disagree with the files")

    config = [(value >> 32, value & WORD_MASK) for value in config]
    commands = [(value >> 35, (value >> 32) & 7, value & WORD_MASK) for value in commands]
    records = [split_record(value) for value in records]
    return replay(config, commands, records, meta_abort(meta))


def meta_abort(meta):
    if meta[7] == 0:
        return None
    return Abort(after_record=meta[9], discarded=meta[10], first_held_command=meta[8] + meta[7])


def check_case(directory, name):
    """List the differences between a case's meta and expected files and the model's replay of its inputs."""
    base = os.path.join(directory, name)
    meta = read_hex(base + ".meta.hex", META_DIGITS)
    expected = read_hex(base + ".exp.hex", EXPECTED_DIGITS)
    model = run_case(directory, name)
    differences = []
    for index, (file_word, model_word) in enumerate(zip(meta, case_meta(model, meta[0], meta[2], meta_abort(meta)))):
        if file_word != model_word:
            differences.append(f"{name}.meta.hex word {index}: file {file_word:#x}, model {model_word:#x}")
    results = [encode_result(result) for result in model.results]
    if len(expected) != len(results):
        differences.append(f"{name}.exp.hex: file has {len(expected)} results, model {len(results)}")
    for index, (file_value, model_value) in enumerate(zip(expected, results)):
        if file_value != model_value:
            differences.append(f"{name}.exp.hex line {index + 1}: file {file_value:019x}, model {model_value:019x}")
    return differences

# Bench case generator

import os
import sys
from dataclasses import dataclass, field, replace

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import focsani_model as model

FULL_SCALE = 32767
FFT_SIZE = 4096
AMPLITUDE = 0.3
NOISE_DB = -25.0
QUARTER_INTERVAL = 3400

# Each moves the angle when bit 1 of the imaginary sum, or of the CORDIC's x, is forced
SMALL_PAIR_SUMS = [(23, 54), (-82, 34), (67, -38), (-44, -50)]

# Reference phase of three quarters of a turn, at which the descrambler gives (-q, i) exactly
QUARTER_BACK = 3 << 38

# Magnitude of a diagonal tone that reaches full scale once turned onto an axis
DIAGONAL = 33900

# Antennas that hold their last beat for the sweep of clearing writes in run clipped
SWEEP_ANTENNAS = 16

# Antennas of run clipped's EVENTS.OVERRUN part, in order: five for the firmware reads with a last
# beat between them, a good and a broken one four times, then for each clk phase three sweeps of
# three clipping antennas between clean ones, and four clipping ones for repeated overruns
OVERRUN_READ_ANTENNAS = 5
OVERRUN_ERROR_PAIRS = 4
OVERRUN_SWEEP_ANTENNAS = 9
OVERRUN_REPEAT_ANTENNAS = 4

# Case held_set: W(1, 1) of set 1, and the tones of the antenna that ends early
HELD_WEIGHT = 2048
HELD_EARLY_TONES = 500

# Sums of symbols 1, 3, 5 and 7, whose imaginary parts and their negations all have bit 1 set
WAITING_PAIR_SUMS = [
    [(-38, -34), (60, -46), (-50, -14), (-17, -18)],
    [(-41, -26), (47, 38), (40, -18), (44, -38)],
]


@dataclass
class Stimulus:
    config: int
    gap: int
    tones: list
    offset: float = 0.0


@dataclass
class Case:
    name: str
    configs: list = field(default_factory=list)
    antennas: list = field(default_factory=list)


# Weights

def cumulative_weights(rng, symbols):
    weights = list(rng.integers(-32768, 32768, model.WEIGHT_COUNT))
    for symbol in range(symbols):
        for pair in range(1, symbols):
            weights[7 * symbol + pair - 1] = 4096 if pair <= symbol else 0
    for pair in range(1, symbols):
        weights[56 + pair - 1] = model.round_half_away(4096 / (symbols - 1))
    return [int(weight) for weight in weights]


def least_squares_weights(rng, symbols):
    # Fit a line to the cumulative phases, offset from the mean angle
    weights = cumulative_weights(rng, symbols)
    cumulative = np.tril(np.ones((symbols, symbols - 1)), -1)
    design = np.column_stack([np.ones(symbols), np.arange(symbols)])
    projection = design @ np.linalg.pinv(design) @ cumulative
    for symbol in range(symbols):
        for pair in range(1, symbols):
            weights[7 * symbol + pair - 1] = model.round_half_away(4096 * projection[symbol, pair - 1])
    return weights


# Configuration

def largest_prime(limit):
    for value in range(limit, 1, -1):
        if all(value % divisor for divisor in range(2, int(value ** 0.5) + 1)):
            return value
    return 2


def make_config(rng, comb, bandwidth, offsets=None, fitting="cumulative"):
    config = model.Config(comb=comb, bandwidth=bandwidth)
    if offsets is not None:
        config.offsets = list(offsets) + list(range(len(offsets), model.MAX_SYMBOLS))
    length = largest_prime(config.symbol_tones)
    root = int(rng.integers(1, length)) if length > 2 else 1
    shift = 2 * np.pi * int(rng.integers(0, 8)) / 8
    config.zc_phase, config.zc_step, config.zc_delta = model.zadoff_chu(root, length, shift)
    if fitting == "cumulative":
        config.weights = cumulative_weights(rng, comb)
    else:
        config.weights = least_squares_weights(rng, comb)
    config.check()
    return config


# Stimulus

def to_tone(value):
    i = int(np.clip(np.round(value.real), -32768, 32767))
    q = int(np.clip(np.round(value.imag), -32768, 32767))
    return i, q


def sequence(config, values):
    # Attach symbol, index and tone_last to K x M values
    tones = []
    for symbol in range(config.symbols):
        for position in range(config.symbol_tones):
            i, q = values[symbol][position]
            last = symbol == config.symbols - 1 and position == config.symbol_tones - 1
            tones.append((i, q, symbol, position, int(last)))
    return tones


def realistic_antenna(rng, config, offset=None):
    if offset is None:
        offset = float(rng.uniform(-0.02, 0.02))
    start = float(rng.uniform(0, 1))

    # Draw a multipath channel
    taps = int(rng.integers(2, 5))
    delays = np.sort(rng.uniform(0, 6, taps))
    powers = np.exp(-delays / 2)
    gains = (rng.normal(size=taps) + 1j * rng.normal(size=taps)) * np.sqrt(powers / 2)
    gains /= np.sqrt(np.sum(np.abs(gains) ** 2))

    positions = np.arange(config.symbol_tones)
    phases = np.array([model.reference_phase(config, position) for position in positions], dtype=np.float64)
    reference = np.exp(2j * np.pi * phases / 2.0 ** model.REFERENCE_BITS)
    noise_scale = AMPLITUDE * FULL_SCALE * 10 ** (NOISE_DB / 20) / np.sqrt(2)
    values = []
    for symbol in range(config.symbols):
        tones = config.symbols * positions + config.offsets[symbol]
        response = np.exp(-2j * np.pi * np.outer(tones, delays) / FFT_SIZE) @ gains
        rotation = np.exp(2j * np.pi * (start + symbol * offset))
        noise = noise_scale * (rng.normal(size=len(positions)) + 1j * rng.normal(size=len(positions)))
        symbol_values = AMPLITUDE * FULL_SCALE * response * reference * rotation + noise
        values.append([to_tone(value) for value in symbol_values])
    return Stimulus(0, 0, sequence(config, values), offset)


def constant_antenna(config, i, q):
    values = [[(i, q)] * config.symbol_tones for _ in range(config.symbols)]
    return Stimulus(0, 0, sequence(config, values))


def pair_sum_antenna(config, sums):
    # Even symbols at (8, 0) make each product's eighth exact, so pair s sums symbol s or its conjugate
    assert config.symbols in (2, 8) and config.zc_phase == config.zc_step == config.zc_delta == 0
    assert len(sums) == config.symbols // 2
    count = config.symbol_tones
    values = []
    for real, imaginary in sums:
        odd = []
        for position in range(count):
            i = real // count + (1 if position < real % count else 0)
            q = imaginary // count + (1 if position < imaginary % count else 0)
            odd.append((i, q))
        values += [[(8, 0)] * count, odd]
    return Stimulus(0, 0, sequence(config, values))


def antenna(stimulus, config_index, gap=0):
    stimulus.config = config_index
    stimulus.gap = gap
    return stimulus


# Cases

def workload(rng):
    case = Case("workload")
    case.configs.append(make_config(rng, 8, 272, [0, 4, 2, 6, 1, 5, 3, 7]))
    for _ in range(6):
        case.antennas.append(antenna(realistic_antenna(rng, case.configs[0]), 0))
    return case


def quarter(rng):
    case = Case("quarter")
    config = make_config(rng, 4, 68, [2, 0, 3, 1], fitting="least squares")
    case.configs.append(config)
    gap = QUARTER_INTERVAL - config.antenna_tones
    for index in range(4):
        case.antennas.append(antenna(realistic_antenna(rng, config), 0, gap if index else 0))
    return case


def idle(rng):
    case = Case("idle")
    case.configs.append(make_config(rng, 8, 272))
    return case


def mixed(rng):
    case = Case("mixed")
    case.configs.append(make_config(rng, 8, 272))
    case.configs.append(make_config(rng, 8, 4, [7, 6, 5, 4, 3, 2, 1, 0], fitting="least squares"))
    case.configs.append(make_config(rng, 4, 68, [1, 3, 0, 2]))
    case.configs.append(make_config(rng, 2, 272, [1, 0]))
    for index, config in enumerate(case.configs):
        case.antennas.append(antenna(realistic_antenna(rng, config), index))
    return case


def fullscale(rng):
    # Equal symbols at full scale give the largest correlator sums
    case = Case("fullscale")
    patterns = [(2, 1 << 39, -32768), (2, 0, 16384), (8, 1 << 37, -32768), (8, 1 << 39, 16384)]
    for index, (comb, phase, value) in enumerate(patterns):
        config = make_config(rng, comb, 272)
        config.zc_phase = phase
        config.zc_step = 0
        config.zc_delta = 0
        case.configs.append(config)
        case.antennas.append(antenna(constant_antenna(config, value, value), index))
    return case


def unit_reference_config(rng, comb, bandwidth):
    """A configuration whose reference is 1 on every tone (all ZC registers zero)."""
    config = make_config(rng, comb, bandwidth)
    config.zc_phase = 0
    config.zc_step = 0
    config.zc_delta = 0
    return config


def narrow(rng):
    # Offset 5 matches no residue of comb 2, and comb 4 repeats offset 1
    case = Case("narrow")
    case.configs.append(make_config(rng, 2, 4, [0, 5]))
    case.configs.append(make_config(rng, 4, 4, [1, 1, 3, 0], fitting="least squares"))
    case.configs.append(make_config(rng, 8, 4, [5, 2, 7, 0, 3, 6, 1, 4]))
    for index, config in enumerate(case.configs):
        for _ in range(2):
            case.antennas.append(antenna(realistic_antenna(rng, config), index))

    # Pair sums of tens, so that their low bits decide the angle
    config = unit_reference_config(rng, 2, 4)
    case.configs.append(config)
    for sums in SMALL_PAIR_SUMS:
        case.antennas.append(antenna(pair_sum_antenna(config, [sums]), len(case.configs) - 1))

    # At comb 8 the later pairs wait in the correlator's output register for the CORDIC
    config = unit_reference_config(rng, 8, 4)
    case.configs.append(config)
    for sums in WAITING_PAIR_SUMS:
        case.antennas.append(antenna(pair_sum_antenna(config, sums), len(case.configs) - 1))
    return case


def axi(rng):
    case = Case("axi")
    case.configs.append(make_config(rng, 4, 16))
    case.configs.append(make_config(rng, 4, 16, [3, 2, 1, 0], fitting="least squares"))
    for index, config in enumerate(case.configs):
        case.antennas.append(antenna(realistic_antenna(rng, config), index))
    return case


def resets(rng):
    case = Case("resets")
    case.configs.append(make_config(rng, 8, 32, [1, 0, 3, 2, 5, 4, 7, 6]))
    for _ in range(5):
        case.antennas.append(antenna(realistic_antenna(rng, case.configs[0]), 0))
    return case


def backpressure(rng):
    case = Case("backpressure")
    case.configs.append(make_config(rng, 4, 48, [0, 2, 1, 3]))
    for _ in range(3):
        case.antennas.append(antenna(realistic_antenna(rng, case.configs[0]), 0))
    return case


def malformed(rng):
    case = Case("malformed")
    config = make_config(rng, 8, 12, [0, 4, 2, 6, 1, 5, 3, 7])
    case.configs.append(config)
    count = config.antenna_tones

    def good():
        return realistic_antenna(rng, config).tones

    def add(tones):
        case.antennas.append(Stimulus(0, 0, tones))

    # Stray tail of an earlier antenna
    add(good()[-7:])

    # Dropped tone
    tones = good()
    del tones[50]
    add(tones)
    add(good())

    # Early tone_last
    tones = good()[:60]
    tones[-1] = tones[-1][:4] + (1,)
    add(tones)
    add(good())

    # Wrong symbol
    tones = good()
    i, q, symbol, index, last = tones[100]
    tones[100] = (i, q, (symbol + 3) % 8, index, last)
    add(tones)
    add(good())

    # Missing tone_last at the count, then one more tone with it
    tones = good()
    tones[-1] = tones[-1][:4] + (0,)
    tones.append((123, -456, 0, 1, 1))
    add(tones)
    add(good())

    # Dropped start, so the whole antenna is discarded
    add(good()[1:])
    add(good())

    # Start tone with tone_last
    add([good()[0][:4] + (1,)])
    add(good())
    assert all(len(stimulus.tones) <= count + 1 for stimulus in case.antennas)
    return case


def phase_wrap(rng):
    # Cumulative phases of 0.7 turn pass half a turn and must wrap
    case = Case("phase_wrap")
    case.configs.append(make_config(rng, 8, 272))
    for offset in (0.1, -0.1):
        case.antennas.append(antenna(realistic_antenna(rng, case.configs[0], offset), 0))
    return case


def held_set(rng):
    # Set 1 differs from set 0 in WEIGHT[7] alone, so a grid shows which set its antenna took.
    # The second antenna ends early on tone_last, so the third one's start tone waits for a bank.
    case = Case("held_set")
    config = make_config(rng, 8, 100, [0, 4, 2, 6, 1, 5, 3, 7])
    weights = list(config.weights)
    weights[7] = HELD_WEIGHT
    other = replace(config, weights=weights)
    case.configs += [config, other]
    case.antennas.append(antenna(realistic_antenna(rng, config), 0))
    tones = realistic_antenna(rng, config).tones[:HELD_EARLY_TONES]
    tones[-1] = tones[-1][:4] + (1,)
    case.antennas.append(Stimulus(0, 0, tones))
    case.antennas.append(antenna(realistic_antenna(rng, other), 1))

    # Check that the two sets give the third antenna different grids
    beats = [model.grid(setting, case.antennas[2].tones) for setting in (config, other)]
    differ = sum(first.data != second.data for first, second in zip(*beats))
    assert differ > 0, "the held sets give the same grid"
    return case


# Clipping

def clip_config(rng, comb, bandwidth, offsets):
    config = make_config(rng, comb, bandwidth, offsets)
    config.zc_phase = QUARTER_BACK
    config.zc_step = 0
    config.zc_delta = 0
    return config


def descrambled_antenna(config, values):
    # Input tones whose descrambled values are the given ones; a part of 32768 saturates
    inputs = []
    for symbol_values in values:
        inputs.append([to_tone(complex(value.imag, -value.real)) for value in symbol_values])
    return Stimulus(0, 0, sequence(config, inputs))


def moderate_values(rng, config, turns):
    # Symbol s is symbol 0 turned by turns[s]
    count = config.symbol_tones
    magnitudes = rng.uniform(6000, 14000, count)
    angles = rng.uniform(0, 2 * np.pi, count)
    base = magnitudes * np.exp(1j * angles)
    return [list(base * np.exp(2j * np.pi * turn)) for turn in turns]


def descrambler_clip_antenna(rng, config):
    # Full scale early in symbol 0, which is derotated by phase 0, and on the last tone
    values = moderate_values(rng, config, [0, 1 / 12])
    count = config.symbol_tones
    values[0][2] = complex(32768, 3000)
    values[0][count // 3] = complex(1000, 32767)
    values[0][count // 2] = complex(-2000, -32768)
    values[1][count - 1] = complex(5000, -32768)
    return descrambled_antenna(config, values)


def derotator_clip_antenna(rng, config, last_full_scale=False):
    # Symbols 1 to 3 lie an eighth of a turn from symbol 0, so their phases are an eighth of a turn,
    # and a diagonal tone above full scale in magnitude lands on an axis
    values = moderate_values(rng, config, [0, 1 / 8, 1 / 8, 1 / 8])
    count = config.symbol_tones
    diagonal = DIAGONAL * np.exp(1j * np.pi / 4)
    for position in (1, count - 1):
        values[0][position] = 20000
        for symbol in range(1, 4):
            values[symbol][position] = diagonal
    if last_full_scale:
        values[3][count - 1] = complex(32768, 32767)
    return descrambled_antenna(config, values)


def empty_residue_antenna(rng, config):
    # Symbols 0 and 1 are never sent, but the empty residues derotate symbol 0 by phase(0), an eighth
    # of a turn, which puts its diagonal tones past full scale
    values = moderate_values(rng, config, [0, 1 / 8, 1 / 8, 1 / 8])
    diagonal = DIAGONAL * np.exp(1j * np.pi / 4)
    for position in range(0, config.symbol_tones, 3):
        values[0][position] = diagonal
        values[1][position] = 0.6 * diagonal * np.exp(1j * np.pi / 4)
    return descrambled_antenna(config, values)


def broken_antenna(rng, config):
    tones = realistic_antenna(rng, config).tones
    i, q, symbol, index, last = tones[5]
    tones[5] = (i, q, (symbol + 1) % config.symbols, index, last)
    return Stimulus(0, 0, tones)


def clipped(rng):
    # The bench runs this case after fullscale, whose antennas clip at the descrambler and alternate
    # with clean ones at full rate
    case = Case("clipped")
    case.configs.append(clip_config(rng, 2, 16, [0, 1]))
    case.configs.append(clip_config(rng, 4, 16, [1, 0, 2, 3]))
    case.configs.append(clip_config(rng, 4, 16, [5, 6, 2, 3]))
    case.configs.append(clip_config(rng, 4, 4, [1, 0, 2, 3]))
    case.configs[2].weights[0] = 4096
    plan = [
        (descrambler_clip_antenna(rng, case.configs[0]), 0),
        (realistic_antenna(rng, case.configs[0]), 0),
        (derotator_clip_antenna(rng, case.configs[1]), 1),
        (empty_residue_antenna(rng, case.configs[2]), 2),
        (realistic_antenna(rng, case.configs[0]), 0),
        (derotator_clip_antenna(rng, case.configs[1], True), 1),
        (broken_antenna(rng, case.configs[1]), 1),
    ]
    for _ in range(SWEEP_ANTENNAS):
        plan.append((derotator_clip_antenna(rng, case.configs[3], True), 3))
    ending = [(broken_antenna(rng, case.configs[3]), 3), (realistic_antenna(rng, case.configs[3]), 3)]

    # Draw the OVERRUN part after the ending, so that every earlier antenna stays as it was
    plan += [(stimulus, 3) for stimulus in overrun_antennas(rng, case.configs[3])]
    plan += ending
    for stimulus, index in plan:
        case.antennas.append(antenna(stimulus, index))
    return case


def overrun_antennas(rng, config):
    stimuli = [realistic_antenna(rng, config) for _ in range(OVERRUN_READ_ANTENNAS)]
    for _ in range(OVERRUN_ERROR_PAIRS):
        stimuli += [realistic_antenna(rng, config), broken_antenna(rng, config)]
    stimuli.append(realistic_antenna(rng, config))
    for _ in range(2):
        stimuli += [derotator_clip_antenna(rng, config, True) for _ in range(OVERRUN_SWEEP_ANTENNAS)]
        stimuli.append(realistic_antenna(rng, config))
    stimuli += [derotator_clip_antenna(rng, config, True) for _ in range(OVERRUN_REPEAT_ANTENNAS)]
    return stimuli


# Where each antenna of case clipped is at full scale: descrambler, derotator
OVERRUN_SOURCES = ([(False, False)] * (OVERRUN_READ_ANTENNAS + 2 * OVERRUN_ERROR_PAIRS + 1)
                   + ([(True, True)] * OVERRUN_SWEEP_ANTENNAS + [(False, False)]) * 2
                   + [(True, True)] * OVERRUN_REPEAT_ANTENNAS)
CLIPPED_SOURCES = ([(True, False), (False, False), (False, True), (False, False), (False, False), (True, True),
                    (False, False)] + [(True, True)] * SWEEP_ANTENNAS + OVERRUN_SOURCES
                   + [(False, False), (False, False)])


CASES = [workload, quarter, idle, mixed, fullscale, narrow, axi, resets, backpressure, malformed, phase_wrap, clipped,
         held_set]


def build(maker):
    seed = sum(ord(character) for character in maker.__name__) + 1000
    return maker(np.random.default_rng(seed))


def simulate(case):
    block = model.Block()
    for stimulus in case.antennas:
        block.run(case.configs[stimulus.config], stimulus.tones)
    return block


# Files

def tone_word(tone):
    i, q, symbol, index, last = tone
    return (last << 47) | (symbol << 44) | (index << 32) | (model.wrap(q, 16) << 16) | model.wrap(i, 16)


def beat_word(beat):
    flags = (int(beat.clipped) << 3) | (int(beat.error) << 2) | (int(beat.first) << 1) | int(beat.last)
    return (flags << 80) | (model.wrap(beat.cfo, 16) << 64) | beat.data


def write_case(case, folder):
    os.makedirs(folder, exist_ok=True)
    block = simulate(case)

    with open(os.path.join(folder, "config.hex"), "w") as output:
        for index, config in enumerate(case.configs):
            for address, data in config.registers():
                output.write(f"{0x400 + address:03X}{data:08X}\n")
            output.write(f"FFE{index:08X}\n")

    with open(os.path.join(folder, "antennas.hex"), "w") as output:
        for stimulus in case.antennas:
            output.write(f"{stimulus.config:02X}{stimulus.gap:06X}{len(stimulus.tones):04X}\n")

    with open(os.path.join(folder, "tones.hex"), "w") as output:
        for stimulus in case.antennas:
            for tone in stimulus.tones:
                output.write(f"{tone_word(tone):012X}\n")
        output.write("F" * 12 + "\n")

    with open(os.path.join(folder, "grid.hex"), "w") as output:
        for beat in block.beats:
            output.write(f"{beat_word(beat):021X}\n")
        output.write("F" * 21 + "\n")

    tones = sum(len(stimulus.tones) for stimulus in case.antennas)
    errors = sum(antenna.broken for antenna in block.antennas)
    return tones, len(block.beats), len(block.antennas), errors


def main():
    target = sys.argv[1] if len(sys.argv) > 1 else os.path.join("tests", "cases")
    os.makedirs(target, exist_ok=True)
    for maker in CASES:
        case = build(maker)
        tones, beats, antennas, errors = write_case(case, os.path.join(target, case.name))
        print(f"{case.name}: {len(case.configs)} configurations, {len(case.antennas)} stimulus antennas, "
              f"{tones} tones, {antennas} antennas out ({errors} broken), {beats} beats")


if __name__ == "__main__":
    main()

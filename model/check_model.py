# Reference model self-test

import math
import os
import sys
import tempfile

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import focsani_model as model
import make_cases

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
    if not passed:
        failures.append(name)


def turns(value):
    return float(np.angle(value)) / (2 * math.pi)


def check_table():
    corners = {0: (2047, 0), 256: (0, 2047), 512: (-2048, 0), 768: (0, -2048), 128: (1448, 1448)}
    wrong = [step for step, entry in corners.items() if model.sine_table(step) != entry]
    check("table corners", not wrong, f"steps {sorted(corners)}")

    # Keep float results away from rounding ties
    margin = min(abs(abs(2048 * function(2 * math.pi * step / 1024)) % 1 - 0.5)
                 for function in (math.sin, math.cos) for step in range(1024))
    check("table ties", margin > 1e-6, f"closest value is {margin:.4f} from a tie")

    # Fold the quarter wave as the generated RTL does
    quarter = [-model.sine_table(512 + index)[1] for index in range(257)]

    def folded(step):
        index = 256 - (step & 255) if step & 256 else step & 255
        magnitude = quarter[index]
        return -magnitude if step & 512 else min(2047, magnitude)

    mismatches = [step for step in range(1024)
                  if model.sine_table(step) != (folded((step + 256) % 1024), folded(step))]
    check("table quarter wave", not mismatches, f"{len(mismatches)} of 1024 steps differ")

    addressing = [model.table_step_16(31) == 0, model.table_step_16(32) == 1, model.table_step_16(65535) == 0,
                  model.table_step_40((1 << 29) - 1) == 0, model.table_step_40(1 << 29) == 1,
                  model.table_step_40((1 << 40) - 1) == 0]
    check("table addressing", all(addressing))


def check_reference(rng):
    wrong = 0
    for _ in range(20):
        config = make_cases.make_config(rng, 8, int(rng.integers(1, 69)) * 4)
        config.zc_phase = int(rng.integers(0, 1 << 40))
        phase = config.zc_phase
        step = config.zc_step
        for position in range(config.symbol_tones):
            wrong += model.reference_phase(config, position) != phase
            phase = model.wrap(phase + step, 40)
            step = model.wrap(step + config.zc_delta, 40)
    check("reference closed form", wrong == 0, "against the recurrence on 20 configurations")


def check_products():
    cases = [((-32768, -32768, -2048, 0), (32767, 32767)),
             ((-32768, -32768, 1448, 1448), (-32768, 0)),
             ((16384, 16384, 2047, 0), (16376, 16376)),
             ((1, 0, 1024, 0), (1, 0)),
             ((-1, 0, 1024, 0), (-1, 0)),
             ((3, 0, 1024, 0), (2, 0)),
             ((-3, 0, 1024, 0), (-2, 0))]
    wrong = [args for args, expected in cases if model.conjugate_product(*args) != expected]
    check("conjugate product", not wrong, "saturation and ties away from zero")

    # Full scale is either limit, in either part
    flags = [model.at_full_scale(tone) for tone in
             ((32767, 0), (0, -32768), (-32768, 5), (5, 32767), (32766, -32767), (-32767, 32766), (0, 0))]
    check("full scale", flags == [True] * 4 + [False] * 3, "+32767 and -32768 only")


def check_cordic(rng):
    worst = 0.0
    for _ in range(5000):
        magnitude = 2.0 ** rng.uniform(20, 39)
        angle = rng.uniform(0, 2 * math.pi)
        real = int(magnitude * math.cos(angle))
        imaginary = int(magnitude * math.sin(angle))
        expected = math.atan2(imaginary, real) / (2 * math.pi) * 65536
        error = (model.to_signed(model.cordic(real, imaginary), 16) - expected + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    check("CORDIC accuracy", worst < 1.0, f"worst error {worst:.3f} steps on 5,000 vectors")

    # Run the extreme sums through the guard bits
    extreme = (1 << 39) - 1
    corners = {(-extreme - 1, -extreme - 1): -24576, (extreme, extreme): 8192, (-extreme - 1, 0): -32768,
               (0, -extreme - 1): -16384, (-extreme - 1, extreme): 24576}
    wrong = [vector for vector, expected in corners.items()
             if model.to_signed(model.cordic(*vector), 16) != expected]
    check("CORDIC extremes", not wrong, "40-bit corners within 42 bits")


def check_fit():
    angles = [6554] * 7
    weights = make_cases.cumulative_weights(np.random.default_rng(1), 8)
    phases, cfo = model.fit(angles, weights, 8)
    check("fit wraps phases", phases[7] == 45878 and cfo == 6552,
          f"phase(7) {phases[7]} for 7 x 6554, offset {cfo}")
    phases, cfo = model.fit([32767] * 7, [32767] * 63, 8)
    check("fit saturates offset", cfo == 32767, f"offset {cfo}")


def check_phase_wrap():
    case = make_cases.build(make_cases.phase_wrap)
    block = make_cases.simulate(case)
    for antenna, stimulus in zip(block.antennas, case.antennas):
        applied = stimulus.offset * 65536
        check(f"phase_wrap offset {stimulus.offset:+.1f}", abs(antenna.cfo - applied) < 150,
              f"cfo {antenna.cfo} against {applied:.0f}")
        unwrapped = sum(model.to_signed(angle, 16) for angle in antenna.angles)
        check(f"phase_wrap phase(7) {stimulus.offset:+.1f}", antenna.phases[7] == model.wrap(unwrapped, 16)
              and abs(unwrapped) > 32768, f"sum {unwrapped} wrapped to {antenna.phases[7]}")

        # Compare symbol phases before and after derotation
        before = []
        after = []
        for symbol in range(1, antenna.config.symbols):
            previous = np.array([complex(*tone) for tone in antenna.symbols[symbol - 1][:antenna.config.symbol_tones]])
            current = np.array([complex(*tone) for tone in antenna.symbols[symbol][:antenna.config.symbol_tones]])
            before.append(turns(np.sum(current * np.conj(previous))))
            previous = np.array([complex(*tone) for tone in antenna.derotated[symbol - 1]])
            current = np.array([complex(*tone) for tone in antenna.derotated[symbol]])
            after.append(turns(np.sum(current * np.conj(previous))))
        check(f"phase_wrap derotation {stimulus.offset:+.1f}", max(abs(value) for value in after) < 0.005,
              f"symbol steps {min(before):+.3f} to {max(before):+.3f} turn before, "
              f"{min(after):+.4f} to {max(after):+.4f} after")


def check_fullscale():
    case = make_cases.build(make_cases.fullscale)
    block = make_cases.simulate(case)
    for antenna in block.antennas:
        label = f"fullscale comb {antenna.config.symbols} tone {antenna.symbols[0][0]}"
        largest = 0
        for symbol in range(1, antenna.config.symbols):
            for previous, current in ((antenna.symbols[symbol - 1], antenna.symbols[symbol]),):
                total = sum(model.round_shift(a * c + b * d, 3) for (a, b), (c, d) in zip(current, previous))
                largest = max(largest, abs(total))
        check(f"{label} sum", largest < 1 << 39, f"largest sum 2^{math.log2(largest):.2f}")
        check(f"{label} angles", all(angle == 0 for angle in antenna.angles) and antenna.cfo == 0,
              f"angles {antenna.angles}, offset {antenna.cfo}")


def check_malformed():
    case = make_cases.build(make_cases.malformed)
    block = make_cases.simulate(case)
    broken = [antenna.broken for antenna in block.antennas]
    expected = [True, False, True, False, True, False, True, False, False, True, False]
    check("malformed antennas", broken == expected, f"broken flags {broken}")
    tones = case.configs[0].antenna_tones
    check("malformed discards", block.discarded == 7 + 1 + tones - 1, f"{block.discarded} tones discarded")
    beats = [beat for beat in block.beats if beat.error]
    check("malformed error beats", all(beat.data == 0 and beat.cfo == 0 for beat in beats)
          and len(beats) == 5 * tones // 2, f"{len(beats)} beats with error")


def check_clipping():
    # Each antenna clips where its case means it to, and the three workloads never clip
    plans = {"fullscale": [(True, False), (False, False), (True, False), (False, False)],
             "clipped": make_cases.CLIPPED_SOURCES}
    for maker in make_cases.CASES:
        case = make_cases.build(maker)
        block = make_cases.simulate(case)
        sources = [(antenna.clipped_descrambler, antenna.clipped_derotator) for antenna in block.antennas]
        expected = plans.get(case.name, [(False, False)] * len(block.antennas))
        flagged = [beat.clipped for beat in block.beats]
        last = [antenna.clipped for antenna in block.antennas]
        on_last = [beat.clipped for beat in block.beats if beat.last] == last and sum(flagged) == sum(last)
        if case.name in plans or case.name in ("workload", "quarter", "idle"):
            check(f"{case.name} clipping", sources == expected and on_last,
                  f"{sum(last)} of {len(last)} antennas clipped, on their last beats")
        elif any(last):
            check(f"{case.name} clipping", False, f"{sum(last)} antennas clipped")

    # The hazard of empty residues in case clipped: what they derotate would be at full scale
    case = make_cases.build(make_cases.clipped)
    antenna = make_cases.simulate(case).antennas[3]
    computed = [model.derotate(tone, antenna.phases[0]) for tone in antenna.symbols[0][:antenna.config.symbol_tones]]
    full = sum(model.at_full_scale(tone) for tone in computed)
    check("clipped empty residues", full > 0 and model.residue_symbols(antenna.config)[:2] == [None, None],
          f"{full} tones of symbol 0 reach full scale but are never sent")


def check_overrun_antennas():
    # Run clipped tells antennas apart by LAST_CFO and ERROR in its OVERRUN part
    case = make_cases.build(make_cases.clipped)
    antennas = make_cases.simulate(case).antennas
    first = 7 + make_cases.SWEEP_ANTENNAS
    reads = antennas[first:first + make_cases.OVERRUN_READ_ANTENNAS]
    offsets = [antenna.cfo for antenna in reads]
    pairs = antennas[first + len(reads):first + len(reads) + 2 * make_cases.OVERRUN_ERROR_PAIRS]
    broken = [antenna.broken for antenna in pairs]
    check("clipped overrun antennas", len(set(offsets)) == len(offsets) and 0 not in offsets
          and broken == [False, True] * make_cases.OVERRUN_ERROR_PAIRS,
          f"offsets {offsets}, broken flags {broken}")


def check_cases():
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        stale = []
        for maker in make_cases.CASES:
            case = make_cases.build(maker)
            make_cases.write_case(case, os.path.join(scratch, case.name))
            for name in ("config.hex", "antennas.hex", "tones.hex", "grid.hex"):
                committed = os.path.join(folder, case.name, name)
                fresh = os.path.join(scratch, case.name, name)
                if not os.path.exists(committed) or open(committed).read() != open(fresh).read():
                    stale.append(f"{case.name}/{name}")
    check("cases up to date", not stale, ", ".join(stale) if stale else f"{len(make_cases.CASES)} cases")


def read_words(path):
    with open(path) as source:
        words = [int(line, 16) for line in source if line.strip()]
    return words


def check_formats():
    # Run the model from the written files alone
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "malformed")
    case = make_cases.build(make_cases.malformed)
    tones = read_words(os.path.join(folder, "tones.hex"))
    antennas = read_words(os.path.join(folder, "antennas.hex"))
    beats = read_words(os.path.join(folder, "grid.hex"))
    block = model.Block()
    place = 0
    for word in antennas:
        config = case.configs[word >> 40]
        count = word & 0xFFFF
        for tone in tones[place:place + count]:
            block.take(config, (model.to_signed(tone, 16), model.to_signed(tone >> 16, 16),
                                (tone >> 44) & 7, (tone >> 32) & 0xFFF, tone >> 47))
        place += count
    decoded = [model.Beat(word & ((1 << 64) - 1), bool(word >> 81 & 1), bool(word >> 80 & 1),
                          bool(word >> 82 & 1), model.to_signed(word >> 64, 16), bool(word >> 83 & 1))
               for word in beats[:-1]]
    sentinels = tones[place] == (1 << 48) - 1 and beats[-1] == (1 << 84) - 1
    check("file formats", decoded == block.beats and sentinels, f"malformed read back, {len(decoded)} beats")


def main():
    rng = np.random.default_rng(7)
    check_table()
    check_reference(rng)
    check_products()
    check_cordic(rng)
    check_fit()
    check_phase_wrap()
    check_fullscale()
    check_malformed()
    check_clipping()
    check_overrun_antennas()
    check_cases()
    check_formats()
    print(f"{len(failures)} failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

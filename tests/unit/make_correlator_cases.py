# Correlator unit test cases from the reference model
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import focsani_model as model

COMB_CODE = {2: 0, 4: 1, 8: 2}


def symbols_for(comb, bandwidth, style, rng):
    tones = 12 * bandwidth // comb
    if style == "equal":
        base = [(16384, 16384)] * tones
        return [list(base) for _ in range(comb)]
    if style == "extreme":
        values = [-32768, 32767, -32767, 0, 1, -1]
        return [[(rng.choice(values), rng.choice(values)) for _ in range(tones)] for _ in range(comb)]
    return [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(tones)]
            for _ in range(comb)]


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    cases = [(8, 272, "random"), (2, 272, "equal"), (2, 272, "extreme"), (4, 68, "random"),
             (8, 4, "random"), (8, 12, "extreme"), (2, 4, "random"), (4, 4, "random"), (8, 4, "equal")]
    for _ in range(24):
        cases.append((rng.choice([2, 4, 8]), 4 * rng.randint(1, 20), rng.choice(["random", "random", "extreme"])))

    case_lines = []
    tone_lines = []
    sum_lines = []
    for comb, bandwidth, style in cases:
        config = model.Config(comb=comb, bandwidth=bandwidth)
        symbols = symbols_for(comb, bandwidth, style, rng)
        padded = [symbol + [(0, 0)] * (4 * config.symbol_words - len(symbol)) for symbol in symbols]
        case_lines.append(f"{COMB_CODE[comb]:01x}{bandwidth:03x}{len(tone_lines):08x}{len(sum_lines):08x}")
        for symbol in symbols:
            for i, q in symbol:
                tone_lines.append(f"{q & 0xffff:04x}{i & 0xffff:04x}")
        for pair in range(1, comb):
            real, imaginary = model.correlate((padded[pair - 1], padded[pair]))
            sum_lines.append(f"{real & (2**40 - 1):010x}{imaginary & (2**40 - 1):010x}")
        print(f"case comb {comb} bandwidth {bandwidth} {style}: {len(symbols[0])} tones a symbol")

    with open("correlator_cases.hex", "w") as handle:
        handle.write("\n".join(case_lines) + "\n")
    with open("correlator_tones.hex", "w") as handle:
        handle.write("\n".join(tone_lines) + "\n")
    with open("correlator_sums.hex", "w") as handle:
        handle.write("\n".join(sum_lines) + "\n")
    print(f"{len(case_lines)} cases, {len(tone_lines)} tones, {len(sum_lines)} pair sums")


main()

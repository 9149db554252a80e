# Test vectors of the arithmetic units from the reference model

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import focsani_model as model  # noqa: E402

CORNERS16 = [-32768, -32767, -16384, -1, 0, 1, 16384, 32766, 32767]


def write(name, words, digits):
    with open(name, "w") as output:
        for word in words:
            output.write(f"{word:0{digits}x}\n")
    with open(name.replace(".hex", "_count.hex"), "w") as output:
        output.write(f"{len(words):08x}\n")
    print(f"wrote {name}: {len(words)} words")


def random16(rng):
    if rng.random() < 0.2:
        return rng.choice(CORNERS16)
    return rng.randint(-32768, 32767)


def conjugate_vectors(rng, count):
    words = []
    entries = [model.sine_table(step) for step in range(1024)]
    extremes = [-2048, -2047, -1, 0, 1, 2047]
    cases = []
    for i in CORNERS16:
        for q in CORNERS16:
            for cosine in extremes:
                for sine in extremes:
                    cases.append((i, q, cosine, sine))
    for _ in range(count):
        if rng.random() < 0.5:
            cosine, sine = rng.choice(entries)
        else:
            cosine, sine = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
        cases.append((random16(rng), random16(rng), cosine, sine))
    # Ties of the rounding: parts that end in exactly half a step
    for _ in range(400):
        i = 1024 + 2048 * rng.randint(-16, 15)
        q = 1024 + 2048 * rng.randint(-16, 15)
        cosine, sine = rng.choice([(1, 0), (0, 1), (-1, 0), (0, -1)])
        cases.append((i, q, cosine, sine))
    # Small tones that change sign from one vector to the next, and the magnitude limits
    small = [0, 1, 2, 3, 1023, 1024, 2047, 2048, 2049, 32767]
    for magnitude in small:
        for cosine, sine in [(-2048, 2047), (2047, -2048), (-1, 1), (1448, -1448), (-2048, -2048)]:
            cases.append((magnitude, -magnitude, cosine, sine))
            cases.append((-magnitude, magnitude, cosine, sine))
            cases.append((-magnitude - 1, magnitude, sine, cosine))
            cases.append((magnitude, -magnitude - 1, sine, cosine))
    for i, q, cosine, sine in cases:
        real, imaginary = model.conjugate_product(i, q, cosine, sine)
        word = (model.wrap(i, 16) << 80) | (model.wrap(q, 16) << 64)
        word |= (model.wrap(cosine, 16) << 48) | (model.wrap(sine, 16) << 32)
        word |= (model.wrap(real, 16) << 16) | model.wrap(imaginary, 16)
        words.append(word)
    write("conjugate.hex", words, 24)


def reference_vectors(rng, antennas):
    sets = []
    for index in range(2):
        sets.append(model.Config())
    sets[0].zc_phase, sets[0].zc_step, sets[0].zc_delta = model.zadoff_chu(25, 1663, 0.7)
    sets[1].zc_phase = rng.getrandbits(40)
    sets[1].zc_step = rng.getrandbits(40)
    sets[1].zc_delta = rng.getrandbits(40)
    config_words = []
    for config in sets:
        config_words += [config.zc_phase, config.zc_step, config.zc_delta]
    write("reference_config.hex", config_words, 10)

    words = []
    for antenna in range(antennas):
        fill_set = antenna % 2 if antenna < 4 else rng.randint(0, 1)
        config = sets[fill_set]
        symbols = rng.choice([2, 4, 8])
        tones = rng.choice([6, 12, 17, 51, 102, 408]) if antenna else 1632
        for symbol in range(symbols):
            for position in range(tones):
                i, q = random16(rng), random16(rng)
                cosine, sine = model.reference(config, position)
                real, imaginary = model.descramble(config, position, (i, q))
                first = position == 0
                last = position == tones - 1
                antenna_last = last and symbol == symbols - 1
                error = antenna_last and rng.random() < 0.3
                flags = (fill_set << 15) | (first << 14) | (last << 13) | (antenna_last << 12) | (error << 11)
                flags |= symbol << 8
                word = (flags << 112) | (position << 96) | (model.wrap(i, 16) << 80) | (model.wrap(q, 16) << 64)
                word |= (model.wrap(cosine, 16) << 48) | (model.wrap(sine, 16) << 32) | (model.wrap(real, 16) << 16) | model.wrap(imaginary, 16)
                words.append(word)
    write("reference.hex", words, 32)


def cordic_vectors(rng, count):
    top = (1 << 39) - 1
    bottom = -(1 << 39)
    corners = [0, 1, -1, 2, -2, top, bottom, top // 2, bottom // 2, 12345, -12345]
    pairs = [(re, im) for re in corners for im in corners]
    for _ in range(count):
        scale = rng.randint(0, 39)
        pairs.append((rng.randint(-(1 << scale), (1 << scale) - 1), rng.randint(-(1 << scale), (1 << scale) - 1)))
    for _ in range(count // 4):
        pairs.append((rng.randint(bottom, top), rng.randint(bottom, top)))
    words = []
    for index, (re, im) in enumerate(pairs):
        angle = model.cordic(re, im)
        words.append((model.wrap(re, 40) << 88) | (model.wrap(im, 40) << 48) | ((index % 8) << 16) | angle)
    write("cordic.hex", words, 32)


def fitter_vectors(rng, count):
    words = []
    for case in range(count):
        symbols = [2, 4, 8][case % 3]
        bank = rng.randint(0, 1)
        weight_set = rng.randint(0, 1)
        angles = [model.wrap(random16(rng), 16) for _ in range(7)]
        weights = [[random16(rng) for _ in range(63)] for _ in range(2)]
        if case < 3:
            weights[weight_set] = [-32768] * 63
            angles = [model.wrap(-32768, 16)] * 7
        elif case < 6:
            weights[weight_set] = [32767] * 63
            angles = [model.wrap(-32768, 16)] * 7
        elif case < 12:
            # Every product an odd multiple of half a step, so each sum is a tie
            weights[weight_set] = [rng.choice([2048, -2048, 6144, -6144]) for _ in range(63)]
            angles = [model.wrap(rng.randrange(-32767, 32767, 2), 16) for _ in range(7)]
        phases, cfo = model.fit(angles[:symbols - 1], weights[weight_set], symbols)
        block = [(symbols << 8) | (bank << 4) | weight_set] + angles
        block += [model.wrap(weight, 16) for weight in weights[0] + weights[1]]
        block += phases + [0] * (8 - symbols) + [model.wrap(cfo, 16)]
        words += block
    write("fitter.hex", words, 4)


def derotator_vectors(rng, count, beats):
    phase_words = []
    in_words = []
    out_words = []
    for case in range(count):
        phases = [rng.getrandbits(16) for _ in range(8)]
        if case == 0:
            phases = [0, 31, 32, 96, 0x7fe0, 0x8000, 0xffdf, 0xffe0]
        phase_words += phases
        for beat in range(beats):
            tones = [(random16(rng), random16(rng)) for _ in range(2)]
            symbols = [rng.randint(0, 7) for _ in range(2)]
            word = (symbols[1] << 72) | (symbols[0] << 64)
            result = 0
            for lane in range(2):
                i, q = tones[lane]
                word |= ((model.wrap(q, 16) << 16) | model.wrap(i, 16)) << (32 * lane)
                real, imaginary = model.derotate(tones[lane], phases[symbols[lane]])
                result |= ((model.wrap(imaginary, 16) << 16) | model.wrap(real, 16)) << (32 * lane)
            in_words.append(word)
            out_words.append(result)
    write("derotator_phases.hex", phase_words, 4)
    write("derotator_in.hex", in_words, 20)
    write("derotator_out.hex", out_words, 16)


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    folder = sys.argv[2] if len(sys.argv) > 2 else "."
    os.makedirs(folder, exist_ok=True)
    os.chdir(folder)
    rng = random.Random(seed)
    print(f"seed {seed}")
    conjugate_vectors(rng, 20000)
    reference_vectors(rng, 12)
    cordic_vectors(rng, 2000)
    fitter_vectors(rng, 60)
    derotator_vectors(rng, 8, 256)


if __name__ == "__main__":
    main()

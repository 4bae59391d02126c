#!/usr/bin/env python3
# ==============================================================================
# check_model.py : self-check of the reference model
# ==============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mdet_model as model
import make_cases

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    if not condition:
        print("FAIL %s %s" % (name, detail))


IDENTITY = model.Weight(mu=128, s0=8, s1=8, s2=8, t1=255, t2=255, b1=255, b2=255, beta=0)


def uniform_weights(weight):
    return {(layer, modulation, snr): weight
            for layer in range(model.LAYERS) for modulation in range(4) for snr in range(16)}


# ==============================================================================
# Saturation and shifts
# ==============================================================================

def check_saturation():
    for value, bits, expected in ((2048, 12, 2047), (2047, 12, 2047), (-2049, 12, -2048),
                                  (-2048, 12, -2048), (100, 12, 100), (-5000, 12, -2048),
                                  (40000, 16, 32767)):
        check("saturation", model.sat(value, bits) == expected, (value, bits))
    check("saturation", model.to_signed(0xFFF, 12) == -1)
    check("saturation", model.to_signed(0x800, 12) == -2048)
    check("saturation", model.to_signed(0x7FF, 12) == 2047)


def check_update():
    # y, a, x, x_prev, weight, momentum, expected part
    cases = (
        (-1,   0,        0,  0, IDENTITY, False, -1),
        (100,  5000,     3,  0, IDENTITY._replace(mu=200), False, 13),
        (0,    -4194304, 0,  0, IDENTITY._replace(mu=255), False, 127),
        (0,    4194304,  0,  0, IDENTITY._replace(mu=255), False, -127),
        (100,  5000,     3, 10, IDENTITY._replace(mu=200, beta=-1000), True, 16),
        (100,  5000,     3, 10, IDENTITY._replace(mu=200, beta=1000), True, 9),
        (100,  5000,     3, 10, IDENTITY._replace(mu=200, beta=1000), False, 13),
        (-200, 30000,    5,  0, IDENTITY._replace(mu=64), False, -23),
    )
    for y, a, x, x_prev, weight, momentum, expected in cases:
        got = model.update_part(y, a, x, x_prev, weight, 8, momentum)
        check("update", got == expected, (y, a, x, got, expected))


# ==============================================================================
# Projector
# ==============================================================================

def check_projector():
    weight = model.Weight(mu=0, s0=12, s1=4, s2=2, t1=10, t2=30, b1=15, b2=40, beta=0)
    table = ((0, 0), (5, 7), (-5, -7), (9, 13), (10, 15), (25, 22), (29, 24), (30, 40),
             (-30, -40), (200, 82), (1000, 127), (-1000, -127))
    for z, expected in table:
        check("projector", model.project(z, weight, 8) == expected, (z, expected))

    crossed = model.Weight(mu=0, s0=8, s1=15, s2=8, t1=20, t2=10, b1=99, b2=50, beta=0)
    for z, expected in ((15, 15), (19, 19), (20, 60), (-25, -65)):
        check("projector", model.project(z, crossed, 8) == expected, (z, expected))

    steep = model.Weight(mu=0, s0=15, s1=0, s2=0, t1=255, t2=255, b1=0, b2=0, beta=0)
    check("projector", model.project(3, steep, 8) == 5)
    check("projector", model.project(40, IDENTITY, 6) == 31)
    check("projector", model.project(-600, IDENTITY, 10) == -511)
    check("projector", model.project(127, IDENTITY, 8) == 127)
    check("projector", model.project(128, IDENTITY, 8) == 127)


# ==============================================================================
# Complex product and whole vectors
# ==============================================================================

def check_product():
    row = [(1, 2)] + [(0, 0)] * 7
    x = [(3, 4)] + [(9, 9)] * 7
    check("product", model.complex_product_sum(row, x) == (-5, 10))
    row = [(-2048, -2048)] * 8
    x = [(127, -127)] * 8
    check("product", model.complex_product_sum(row, x) == (-4161536, 0))


def check_detect():
    zero = [[(0, 0)] * 8 for _ in range(8)]
    weights = uniform_weights(IDENTITY)
    tags = [(0, 0)] * 8

    diagonal = [[(1024, 0) if j == k else (0, 0) for j in range(8)] for k in range(8)]
    got = model.detect([(256, -256)] * 8, diagonal, weights, tags)
    check("detect", got == [(32, -32)] * 8, got)

    # G[0][0] = j rotates the estimate until it reaches the limit
    rotate = [row[:] for row in zero]
    rotate[0][0] = (0, 1024)
    trace = []
    got = model.detect([(256, 0)] + [(0, 0)] * 7, rotate, weights, tags, trace=trace)
    steps = [layer[0] for layer in trace]
    check("detect", steps == [(32, 0), (64, -32), (64, -96), (0, -127), (-95, -127), (-127, -32)],
          steps)
    check("detect", got[1:] == [(0, 0)] * 7)

    # G[0][1] alone, so a transposed matrix shows
    coupled = [row[:] for row in zero]
    coupled[0][1] = (512, 0)
    trace = []
    model.detect([(256, 0), (256, 0)] + [(0, 0)] * 6, coupled, weights, tags, trace=trace)
    steps = [(layer[0][0], layer[1][0]) for layer in trace]
    check("detect", steps == [(32, 32), (48, 64), (48, 96), (32, 127), (0, 127), (-32, 127)],
          steps)


def check_momentum():
    rng = random.Random(5)
    gram = [[(rng.randrange(-900, 900), rng.randrange(-900, 900)) for _ in range(8)] for _ in range(8)]
    y = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(8)]
    tags = [(1, 3)] * 8
    plain = uniform_weights(IDENTITY._replace(mu=90))
    with_beta = uniform_weights(IDENTITY._replace(mu=90, beta=-700))
    base = model.detect(y, gram, plain, tags)
    check("momentum", model.detect(y, gram, with_beta, tags) == base)
    check("momentum", model.detect(y, gram, plain, tags, momentum=True) == base)
    check("momentum", model.detect(y, gram, with_beta, tags, momentum=True) != base)


def check_momentum_limits():
    # Changes of 2^W - 2 under the extreme betas, and the rounding of a
    # negative product, each ending in the projector's linear range at W = 10
    # y, a, x, x_prev, beta, expected part
    wide = IDENTITY._replace(mu=255, t1=255, t2=255, b1=255, b2=255)
    cases = (
        (0,  786432,  511, -511,  2047,    2),
        (0, -786432, -511,  511,  2047,   -3),
        (0, -257024,  511, -511, -2048,  -11),
        (0,  257024, -511,  511, -2048,   10),
        (0,  0,         0,    1,     3,   -1),
        (0,  0,         5,    4,    -1,    4),
    )
    for y, a, x, x_prev, beta, expected in cases:
        got = model.update_part(y, a, x, x_prev, wide._replace(beta=beta), 10, True)
        check("momentum limits", got == expected, (x, x_prev, beta, got, expected))


# ==============================================================================
# Word packing
# ==============================================================================

def check_packing():
    check("packing", model.pack_slot((-1, 1)) == 0x001FFF)
    check("packing", model.pack_slot((-2048, 2047)) == 0x7FF800)

    y = [(1, 2)] + [(0, 0)] * 7
    word = model.pack_vector(y, 52, 1, [0] * 7 + [3], [0] * 7 + [15])
    typed = int("f" + "0" * 7 + "c" + "0" * 5 + "74" + "0" * 42 + "002001", 16)
    check("packing", word == typed, hex(word))
    word = model.pack_vector(y, 52, 1, [0] * 7 + [3], [0] * 7 + [15], fill=0xA5, reserved=1)
    check("packing", word == typed | (0x1A5 << 199), hex(word))
    check("packing", model.unpack_vector(word)["fill"] == 0xA5)
    check("packing", model.result_tuser(word) == 0x78000000600074)
    check("packing", model.pack_gram_tuser(5, 52, 1) == 0x3A5)

    estimate = [(-1, 5)] + [(0, 0)] * 6 + [(-127, 127)]
    check("packing", model.pack_result(estimate) == (0x07FF81 << 168) | 0x005FFF)

    weight = model.Weight(mu=0x6E, s0=8, s1=0, s2=0, t1=32, t2=255, b1=32, b2=32, beta=256)
    check("packing", model.pack_weight(weight) == 0x1002020FF200086E)
    weight = model.Weight(mu=1, s0=2, s1=3, s2=4, t1=5, t2=6, b1=7, b2=8, beta=-1)
    check("packing", model.pack_weight(weight) == 0xFFF0807060543201)
    check("packing", model.unpack_weight(0xFFF0807060543201).beta == -1)
    check("packing", model.weight_index(5, 2, 9) == 0x169)
    check("packing", model.weight_address(5, 2, 9) == (1, 166))


def check_round_trip():
    rng = random.Random(11)
    for _ in range(200):
        y = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(8)]
        bundle = rng.randrange(64)
        bank = rng.randrange(2)
        modulation = [rng.randrange(4) for _ in range(8)]
        snr = [rng.randrange(16) for _ in range(8)]
        fill = rng.randrange(256)
        reserved = rng.randrange(2)
        word = model.pack_vector(y, bundle, bank, modulation, snr, fill, reserved)
        fields = model.unpack_vector(word)
        check("round trip", (fields["y"], fields["bundle"], fields["bank"], fields["fill"],
                             fields["modulation"], fields["snr"], fields["reserved"])
              == (y, bundle, bank, fill, modulation, snr, reserved))

        tuser = model.pack_gram_tuser(rng.randrange(8), bundle, bank)
        fields = model.unpack_gram_tuser(tuser)
        check("round trip", model.pack_gram_tuser(fields["column"], fields["bundle"],
                                                  fields["bank"]) == tuser)

        estimate = [(rng.randrange(-127, 128), rng.randrange(-127, 128)) for _ in range(8)]
        check("round trip", model.unpack_result(model.pack_result(estimate)) == estimate)

        weight = make_cases.random_weight(rng)
        check("round trip", model.unpack_weight(model.pack_weight(weight)) == weight)


# ==============================================================================
# Stream rules
# ==============================================================================

def check_stream():
    rng = random.Random(3)
    weights = uniform_weights(IDENTITY._replace(mu=100))

    def matrix():
        return [[(rng.randrange(-1500, 1500), rng.randrange(-1500, 1500)) for _ in range(8)]
                for _ in range(8)]

    # Fills 0 to 5 in the order of their last beats; fill 3 has no vector
    plan = ((0, {1: matrix(), 2: matrix()}), (1, {3: matrix()}), (0, {1: matrix()}),
            (1, {3: matrix()}), (1, {4: matrix()}), (0, {1: matrix()}))
    gram = []
    for number, (bank, fill) in enumerate(plan):
        beats = []
        for bundle, values in fill.items():
            beats.extend(model.gram_beats(values, bundle, bank))
            if number == 0 and bundle == 1:
                beats.append((0, model.pack_gram_tuser(0, 55, 0)))
        gram.extend((tdata, tuser, int(n == len(beats) - 1)) for n, (tdata, tuser) in enumerate(beats))
    fills, bad = model.parse_fills(gram)
    check("stream", [(f["bank"], sorted(f["bundles"])) for f in fills]
          == [(0, [1, 2]), (1, [3]), (0, [1]), (1, [3]), (1, [4]), (0, [1])] and bad == [8], bad)

    # bank, fill, bundle, tlast
    plan = [(0, 0, 1, 0), (0, 0, 1, 1), (0, 0, 5, 0), (0, 0, 2, 0), (0, 0, 60, 0), (0, 0, 2, 1),
            (1, 1, 3, 0), (1, 1, 3, 0), (1, 1, 3, 1),
            # fill 0 after a vector of fill 1 released its bank; fill 2 named on the wrong bank
            (0, 0, 2, 0), (1, 2, 1, 0),
            # one bundle and bank, two fills
            (0, 2, 1, 0), (0, 5, 1, 1),
            # fills 4 and 3 after fill 5 was waited for; a number 61 fills back
            (1, 4, 4, 1), (1, 3, 3, 1), (0, 200, 1, 1)]
    vectors = []
    for bank, fill, bundle, tlast in plan:
        y = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(8)]
        vectors.append((model.pack_vector(y, bundle, bank, [1] * 8, [2] * 8, fill), tlast))
    outcomes = model.run_stream(gram, vectors, weights)

    discarded = [o["discarded"] for o in outcomes]
    check("stream", discarded == [None, None, "missing_gram", None, "bad_vector", None,
                                  None, None, None, "missing_gram", "missing_gram",
                                  None, None, "missing_gram", "missing_gram", "missing_gram"], discarded)
    stale = [o["stale"] for o in outcomes]
    check("stream", stale == [False] * 9 + [True, True, False, False, True, True, True], stale)
    used = [o["fill"] for o in outcomes]
    check("stream", used == [0, 0, None, 0, None, 0, 1, 1, 1, None, None, 2, 5, None, None, None], used)
    pairs = [o["pair"] for o in outcomes]
    check("stream", pairs == ["A", "B", None, "lone", None, "lone", "A", "B", "lone", None, None,
                              "lone", "lone", None, None, None], pairs)

    tags = [(1, 2)] * 8

    def estimate_with(index, fill, bundle):
        return model.detect(model.unpack_vector(vectors[index][0])["y"], plan_fills[fill][bundle], weights, tags)

    plan_fills = [f["bundles"] for f in fills]
    check("stream", outcomes[1]["estimate"] == estimate_with(1, 0, 1))
    check("stream", outcomes[11]["estimate"] == estimate_with(11, 2, 1))
    check("stream", outcomes[12]["estimate"] == estimate_with(12, 5, 1))
    check("stream", outcomes[12]["estimate"] != estimate_with(12, 0, 1))
    check("stream", model.expected_line(outcomes[4]) == 1 << 252)
    line = model.expected_line(outcomes[1])
    check("stream", line >> 248 == 1 and (line >> 192) & ((1 << 55) - 1)
          == model.result_tuser(vectors[1][0]))

    # No successor for a vector without TLAST, and a fill that never comes
    late = model.pack_vector([(0, 0)] * 8, 3, 1, [1] * 8, [2] * 8, 6)
    ahead = model.pack_vector([(0, 0)] * 8, 1, 0, [1] * 8, [2] * 8, 100)
    for broken in (vectors[:1], vectors + [(late, 1)], vectors + [(ahead, 1)]):
        try:
            model.run_stream(gram, broken, weights)
            check("stream", False, "no StreamError")
        except model.StreamError:
            check("stream", True)


# ==============================================================================
# Detection sanity on a random channel
# ==============================================================================

def detection_rate(modulation, vectors, antennas, snr_db, seed):
    rng = random.Random(seed)
    weights = {(layer, modulation, 15): make_cases.sensible_weight(layer, modulation, 15)
               for layer in range(model.LAYERS)}
    tags = [(modulation, 15)] * model.USERS
    scale = 1 << (make_cases.WIDTH - 3)
    correct = 0
    for _ in range(vectors):
        channel = make_cases.random_channel(rng, antennas, [0.0] * model.USERS)
        gram = make_cases.quantize_gram(make_cases.gram_of(channel))
        symbols = [make_cases.random_symbol(rng, modulation) for _ in range(model.USERS)]
        y = make_cases.matched_filter(rng, channel, symbols, make_cases.noise_std_for(snr_db))
        estimate = model.detect(y, gram, weights, tags, make_cases.WIDTH)
        for (real, imag), symbol in zip(estimate, symbols):
            sent = (round(symbol.real * scale), round(symbol.imag * scale))
            got = (make_cases.slice_level(real, modulation), make_cases.slice_level(imag, modulation))
            correct += got == sent
    return correct / (vectors * model.USERS)


def check_sanity():
    for name, modulation, floor in (("QPSK", 0, 0.99), ("16-QAM", 1, 0.90)):
        rate = detection_rate(modulation, 250, 16, 30, 20 + modulation)
        print("sanity %-6s 16 x 8, 30 dB: %.4f of user symbols correct" % (name, rate))
        check("sanity", rate >= floor, "%s %.4f" % (name, rate))


# Every check in this file was seen to fail once. A copy of model/ was made in a
# scratch folder, one line of the copied mdet_model.py was mutated with sed,
# and this script was run against the copy. The mutations and the checks that
# failed are listed below.
#
#   Mutation                                    Checks that failed
#   sat() high limit 2^(n-1)                    saturation
#   r >> 10 as int(r / 1024)                    update, detect
#   m = (mu e) >> 6                             update, detect, sanity
#   P(z) returns f for z < 0                    projector, update, detect, sanity
#   u < t2 as u <= t2                           projector
#   f limited to 2^(W-1)                        projector, update, detect, stream
#   + G_Q x_Q in the complex product            product, detect, sanity
#   row k read as column k of G                 detect, sanity
#   momentum term added when switched off       update, momentum
#   x_prev set to the new estimate              momentum
#   momentum shift rounding toward zero         update, momentum limits
#   momentum change as x_prev - x               update, momentum limits
#   I and Q swapped in pack_slot                packing, round trip, stream
#   bank bit at 199 in pack_vector              packing, round trip, stream
#   fill field at bit 200 in pack_vector        packing, round trip, stream
#   beta read unsigned                          packing, round trip
#   discarded vector keeps the pending A        stream
#   pair key without the fill                   stream
#   earlier fill's bank kept by a later fill    stream
#   fill still to come releases no bank         stream
#   fill window of 256 instead of 128           stream
#   missing bundle not discarded                stream

def main():
    groups = (check_saturation, check_update, check_projector, check_product, check_detect,
              check_momentum, check_momentum_limits, check_packing, check_round_trip, check_stream,
              check_sanity)
    for group in groups:
        # A check that raises counts as one failure of its group
        try:
            group()
        except Exception as error:
            check(group.__name__[6:].replace("_", " "), False, "raised %r" % error)
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

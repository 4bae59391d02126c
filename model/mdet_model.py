# ==============================================================================
# mdet_model.py : bit-accurate reference model of the detector
# ==============================================================================

from collections import namedtuple

USERS       = 8
LAYERS      = 6
BUNDLES     = 53
SAMPLE_BITS = 12
SLOT_BITS   = 24

Weight = namedtuple("Weight", "mu s0 s1 s2 t1 t2 b1 b2 beta")

WEIGHT_FIELDS = (
    ("mu",    0,  8),
    ("s0",    8,  4),
    ("s1",   12,  4),
    ("s2",   16,  4),
    ("t1",   20,  8),
    ("t2",   28,  8),
    ("b1",   36,  8),
    ("b2",   44,  8),
    ("beta", 52, 12),
)


# ==============================================================================
# Integer helpers
# ==============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


# ==============================================================================
# Word packing
# ==============================================================================

def pack_slot(value, bits=SAMPLE_BITS):
    real, imag = value
    return to_unsigned(real, bits) | (to_unsigned(imag, bits) << bits)


def unpack_slot(slot, bits=SAMPLE_BITS):
    return (to_signed(slot, bits), to_signed(slot >> bits, bits))


def pack_vector(y, bundle, bank, modulation, snr, fill=0, reserved=0):
    word = 0
    for k in range(USERS):
        word |= pack_slot(y[k]) << (SLOT_BITS * k)
    word |= (bundle & 0x3F) << 192
    word |= (bank & 1) << 198
    word |= (fill & 0xFF) << 199
    word |= (reserved & 1) << 207
    for k in range(USERS):
        word |= (modulation[k] & 3) << (208 + 2 * k)
        word |= (snr[k] & 15) << (224 + 4 * k)
    return word


def unpack_vector(word):
    return {
        "y":          [unpack_slot(field(word, SLOT_BITS * k, SLOT_BITS)) for k in range(USERS)],
        "bundle":     field(word, 192, 6),
        "bank":       field(word, 198, 1),
        "fill":       field(word, 199, 8),
        "reserved":   field(word, 207, 1),
        "modulation": [field(word, 208 + 2 * k, 2) for k in range(USERS)],
        "snr":        [field(word, 224 + 4 * k, 4) for k in range(USERS)],
    }


def pack_gram_column(gram, column):
    word = 0
    for k in range(USERS):
        word |= pack_slot(gram[k][column]) << (SLOT_BITS * k)
    return word


def pack_gram_tuser(column, bundle, bank):
    return (column & 7) | ((bundle & 0x3F) << 3) | ((bank & 1) << 9)


def unpack_gram_tuser(tuser):
    return {
        "column": field(tuser, 0, 3),
        "bundle": field(tuser, 3, 6),
        "bank":   field(tuser, 9, 1),
    }


def gram_beats(gram, bundle, bank):
    return [(pack_gram_column(gram, j), pack_gram_tuser(j, bundle, bank)) for j in range(USERS)]


def pack_result(estimate, width=8):
    word = 0
    for k in range(USERS):
        real, imag = estimate[k]
        assert fits(real, width) and fits(imag, width)
        word |= pack_slot((real, imag)) << (SLOT_BITS * k)
    return word


def unpack_result(word):
    return [unpack_slot(field(word, SLOT_BITS * k, SLOT_BITS)) for k in range(USERS)]


def result_tuser(vector_word):
    return field(vector_word, 192, 7) | (field(vector_word, 208, 48) << 7)


def pack_weight(weight):
    word = 0
    for name, low, bits in WEIGHT_FIELDS:
        value = getattr(weight, name)
        if name == "beta":
            assert fits(value, bits)
        else:
            assert 0 <= value < (1 << bits)
        word |= to_unsigned(value, bits) << low
    return word


def unpack_weight(word):
    values = {}
    for name, low, bits in WEIGHT_FIELDS:
        values[name] = field(word, low, bits)
    values["beta"] = to_signed(values["beta"], 12)
    return Weight(**values)


def weight_index(layer, modulation, snr):
    return ((layer & 7) << 6) | ((modulation & 3) << 4) | (snr & 15)


def weight_address(layer, modulation, snr):
    return layer % 2, ((modulation & 3) << 6) | ((snr & 15) << 2) | ((layer >> 1) & 3)


# ==============================================================================
# Arithmetic
# ==============================================================================

def project(z, weight, width=8):
    u = abs(z)
    assert u < (1 << (width + 7))
    if u < weight.t1:
        f = (weight.s0 * u) >> 3
    elif u < weight.t2:
        f = weight.b1 + ((weight.s1 * (u - weight.t1)) >> 3)
    else:
        f = weight.b2 + ((weight.s2 * (u - weight.t2)) >> 3)
    f = min(f, (1 << (width - 1)) - 1)
    return -f if z < 0 else f


def complex_product_sum(row, x):
    real = 0
    imag = 0
    for (g_real, g_imag), (x_real, x_imag) in zip(row, x):
        real += g_real * x_real - g_imag * x_imag
        imag += g_real * x_imag + g_imag * x_real
    return real, imag


def update_part(y, a, x, x_prev, weight, width, momentum):
    r = (y << (width - 1)) - a
    assert fits(r, width + 17)
    e = sat(r >> 10, width + 4)
    m = (weight.mu * e) >> 7
    assert fits(m, width + 6)
    base = x
    if momentum:
        base = x + ((weight.beta * (x - x_prev)) >> 11)
    z = base + m
    assert fits(z, width + 7)
    return project(z, weight, width)


def layer_update(y, gram, x, x_prev, weights, tags, layer, width=8, momentum=False):
    updated = []
    for k in range(USERS):
        modulation, snr = tags[k]
        weight = weights[(layer, modulation, snr)]
        a = complex_product_sum(gram[k], x)
        assert fits(a[0], width + 16) and fits(a[1], width + 16)
        parts = []
        for part in range(2):
            parts.append(update_part(y[k][part], a[part], x[k][part], x_prev[k][part],
                                     weight, width, momentum))
        updated.append(tuple(parts))
    return updated


def detect(y, gram, weights, tags, width=8, momentum=False, trace=None):
    """Final estimates of one vector.

    y is eight (I, Q) integers, gram is 8 x 8 (I, Q) integers indexed
    gram[row][column], weights maps (layer, modulation, snr) to a Weight and
    tags is eight (modulation, snr) pairs.
    """
    zero = [(0, 0)] * USERS
    x = zero
    x_prev = zero
    for layer in range(LAYERS):
        x_next = layer_update(y, gram, x, x_prev, weights, tags, layer, width, momentum)
        if trace is not None:
            trace.append(x_next)
        x_prev = x
        x = x_next
    return x


# ==============================================================================
# Stream behaviour
# ==============================================================================

class StreamError(Exception):
    pass


FILL_NUMBERS = 256
FILL_WINDOW  = 128


def parse_fills(beats):
    """Split gram beats (tdata, tuser, tlast) into fills.

    Returns the fills in the order of their last beats, which is the order
    in which the block numbers them from 0 (interface specification, section
    5.1), each a dict with 'bank' and 'bundles' (bundle -> gram), and the
    indices of beats discarded for an invalid bundle.
    """
    fills = []
    discarded = []
    current = None
    current_bank = None
    partial = None
    for index, (tdata, tuser, tlast) in enumerate(beats):
        fields = unpack_gram_tuser(tuser)
        if fields["bundle"] >= BUNDLES:
            if tlast:
                raise StreamError("beat %d: tlast on an invalid bundle is unspecified" % index)
            if partial is not None:
                raise StreamError("beat %d: invalid bundle inside a bundle" % index)
            discarded.append(index)
            continue

        if current is None:
            current = {}
            current_bank = fields["bank"]
        if fields["bank"] != current_bank:
            raise StreamError("beat %d: fill mixes banks" % index)

        if partial is None:
            if fields["column"] != 0:
                raise StreamError("beat %d: bundle does not start at column 0" % index)
            if fields["bundle"] in current:
                raise StreamError("beat %d: bundle written twice in one fill" % index)
            partial = (fields["bundle"], [[None] * USERS for _ in range(USERS)])
        bundle, gram = partial
        if fields["bundle"] != bundle or fields["column"] != _next_column(gram):
            raise StreamError("beat %d: columns out of order" % index)
        for k in range(USERS):
            gram[k][fields["column"]] = unpack_slot(field(tdata, SLOT_BITS * k, SLOT_BITS))
        if fields["column"] == USERS - 1:
            current[bundle] = gram
            partial = None

        if tlast:
            if partial is not None:
                raise StreamError("beat %d: fill ends inside a bundle" % index)
            fills.append({"bank": current_bank, "bundles": current})
            current = None
    if current is not None or partial is not None:
        raise StreamError("gram stream ends inside a fill")
    return fills, discarded


def _next_column(gram):
    for j in range(USERS):
        if gram[0][j] is None:
            return j
    return USERS


class GramBanks:
    """Bank states of section 5.1, driven by the head vectors in stream order.

    Fills are indexed from 0 in the order of their last beats; the block
    numbers fill i as i mod 256. held[b] is the fill that bank b holds
    readable, or None. Between head vectors every fill whose bank is not
    readable completes, which is as far as the fill stream can get; the
    outcome of a source that keeps to section 5.1 does not depend on how far
    the fill stream is when a vector reaches the head.
    """

    def __init__(self, fills):
        self.fills = fills
        self.completed = 0
        self.held = [None, None]

    def advance(self):
        while self.completed < len(self.fills):
            bank = self.fills[self.completed]["bank"]
            if self.held[bank] is not None:
                return
            self.held[bank] = self.completed
            self.completed += 1

    def resolve(self, number):
        """Fill index that the number names, and whether it is completed:
        completed when (N - 1 - f) mod 256 is below 128."""
        age = (self.completed - 1 - number) % FILL_NUMBERS
        if age < FILL_WINDOW:
            return self.completed - 1 - age, True
        return self.completed + (number - self.completed) % FILL_NUMBERS, False

    def release_earlier(self, number):
        # a readable bank whose number is 1 to 127 behind the head's
        for bank in range(2):
            held = self.held[bank]
            if held is not None and 1 <= (number - held) % FILL_NUMBERS < FILL_WINDOW:
                self.held[bank] = None

    def head(self, index, number, bank):
        """Fill index that a head vector of the bank runs with, or None
        when it is discarded as stale; raises StreamError when it would
        wait for ever."""
        self.advance()
        wanted, completed = self.resolve(number)
        while not completed:
            # still to come: every readable bank is released
            before = self.completed
            self.held = [None, None]
            self.advance()
            if self.completed > wanted:
                completed = True
            elif self.completed == before:
                raise StreamError("vector %d waits for fill %d, which never comes" % (index, wanted))
        self.release_earlier(number)
        if self.held[bank] == wanted:
            return wanted
        return None


def run_stream(gram_stream, vector_stream, weights, width=8, momentum=False):
    """Expected outcome of every vector of one run from a core reset.

    gram_stream holds (tdata, tuser, tlast) beats and vector_stream
    (tdata, tlast) beats. Returns one dict per vector with 'discarded'
    (None, 'bad_vector' or 'missing_gram'), 'stale' (discarded because its
    bank does not hold its completed fill), 'fill' (index of the fill that
    it runs with), 'estimate', 'tdata', 'tuser', 'tlast' and 'pair' ('A',
    'B' or 'lone').
    """
    fills, _ = parse_fills(gram_stream)
    banks = GramBanks(fills)

    # Vectors reach the head in stream order; one discarded on arrival
    # never does.
    outcomes = []
    for index, (tdata, tlast) in enumerate(vector_stream):
        vector = unpack_vector(tdata)
        outcome = {"discarded": None, "stale": False, "fill": None, "estimate": None,
                   "tdata": 0, "tuser": 0, "tlast": tlast, "pair": None}
        if vector["bundle"] >= BUNDLES:
            outcome["discarded"] = "bad_vector"
        else:
            used = banks.head(index, vector["fill"], vector["bank"])
            if used is None:
                outcome["discarded"] = "missing_gram"
                outcome["stale"] = True
            elif vector["bundle"] not in fills[used]["bundles"]:
                outcome["discarded"] = "missing_gram"
            else:
                outcome["fill"] = used
                tags = list(zip(vector["modulation"], vector["snr"]))
                estimate = detect(vector["y"], fills[used]["bundles"][vector["bundle"]], weights, tags,
                                  width, momentum)
                outcome["estimate"] = estimate
                outcome["tdata"] = pack_result(estimate, width)
                outcome["tuser"] = result_tuser(tdata)
        outcomes.append(outcome)

    _mark_pairs(vector_stream, outcomes)
    return outcomes


def pair_key(tdata):
    """Bundle, bank and fill: a pair is two consecutive vectors that agree
    in all three (section 4.1)."""
    return field(tdata, 192, 15)


def _mark_pairs(vector_stream, outcomes):
    pending = None
    for index, (tdata, tlast) in enumerate(vector_stream):
        if outcomes[index]["discarded"]:
            if pending is not None:
                outcomes[pending]["pair"] = "lone"
                pending = None
            continue
        key = pair_key(tdata)
        if pending is not None:
            if pair_key(vector_stream[pending][0]) == key:
                outcomes[pending]["pair"] = "A"
                outcomes[index]["pair"] = "B"
                pending = None
                continue
            outcomes[pending]["pair"] = "lone"
            pending = None
        if tlast:
            outcomes[index]["pair"] = "lone"
        else:
            pending = index
    if pending is not None:
        raise StreamError("vector %d has no TLAST and no successor" % pending)


def expected_line(outcome):
    if outcome["discarded"]:
        return 1 << 252
    return (outcome["tlast"] << 248) | (outcome["tuser"] << 192) | outcome["tdata"]

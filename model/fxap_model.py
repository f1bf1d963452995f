# LAPIDARY-FXAP reference model

import numpy as np

REFERENCES = 6
SPEAKERS = 4
MICROPHONES = 8
FILTERS = 24
TAPS = 128
MODEL_TAPS = 64
ORDER = 8
STREAMS = 192
MODELS = 32
REFERENCE_SLOTS = 128
FILTERED_SLOTS = 136
CHANNELS = 14
GRAM_WORDS = 176
REGULARIZATION_FLOOR = 64

# register map
ID = 0x0000
CONFIG = 0x0004
CONTROL = 0x0008
STATUS = 0x000C
STEP_SIZE = 0x0010
REGULARIZATION = 0x0014
MODEL_ADDR = 0x0018
MODEL_DATA_LO = 0x001C
MODEL_DATA_HI = 0x0020
MEM_SELECT = 0x0024
MEM_DATA_LO = 0x0028
MEM_DATA_HI = 0x002C
ERR_CHANNEL = 0x0030
ERR_ORDER = 0x0034
ERR_OVERRUN = 0x0038
CYCLE_COUNTERS = (0x0040, 0x0044, 0x0048, 0x004C, 0x0050, 0x0054)

OKAY = 0
SLVERR = 2

BLOCK_ID = 0x46584150
MACROS = 19


# arithmetic primitives
def rsh(value, k):
    if k > 0:
        return (value + (1 << (k - 1))) >> k
    return value << -k


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def g32(value):
    return sat(rsh(value, 16), 32)


def wh(weight):
    return weight >> 8


def accumulate48(products):
    """Sum the last axis as a chain of 48-bit saturating additions."""
    products = np.asarray(products, dtype=np.int64)
    partial = np.cumsum(products, axis=-1)
    low = -(1 << 47)
    high = (1 << 47) - 1
    total = partial[..., -1].copy()

    # While every partial sum of a row stays inside the 48-bit range, the
    # saturating chain equals the plain sum, so only rows that leave the range
    # are summed again term by term.
    outside = ((partial < low) | (partial > high)).any(axis=-1)
    for index in zip(*np.nonzero(outside)):
        acc = 0
        for term in products[index].tolist():
            acc = sat(acc + term, 48)
        total[index] = acc
    return total


# stream index tables
STREAM = np.arange(STREAMS)
STREAM_FILTER = STREAM // 8
STREAM_MICROPHONE = STREAM % 8
STREAM_REFERENCE = STREAM_FILTER // 4
STREAM_SPEAKER = STREAM_FILTER % 4
STREAM_MODEL = 4 * STREAM_MICROPHONE + STREAM_SPEAKER

# history entries in bank order
HISTORY_ENTRIES = [(i, l) for i in range(1, ORDER) for l in range(ORDER - i)]
HISTORY_MASK = np.array([[1 if 1 <= i and l <= 7 - i else 0 for l in range(ORDER)]
                         for i in range(ORDER)], dtype=np.int64)

# update gather table, lag p + k of tap k
UPDATE_LAG = np.arange(ORDER)[:, None] + np.arange(TAPS)[None, :]


def pack(fields, width):
    word = 0
    for position, value in enumerate(fields):
        word |= (int(value) & ((1 << width) - 1)) << (width * position)
    return word


def model_words(coefficients):
    """Pack S[M][t] into the 512 words of the model bank."""
    return [pack([coefficients[4 * m + s][t] for s in range(SPEAKERS)], 16)
            for m in range(MICROPHONES) for t in range(MODEL_TAPS)]


def stream_word(channel, sample):
    return ((channel & 0xFF) << 16) | (sample & 0xFFFF)


def antinoise_word(speaker, sample):
    return ((speaker & 0x3) << 16) | (sample & 0xFFFF)


class FxapModel:
    filtered_slots = FILTERED_SLOTS

    def __init__(self, lanes=16):
        self.lanes = lanes
        self.reset()

    # reset and memory clear
    def reset(self):
        self.step_size = 0
        self.regularization = 4096
        self.model_address = 0
        self.model_data_low = 0
        self.model_data_high = 0
        self.memory_select = 0
        self.memory_data_high = 0
        self.error_channel = 0
        self.error_order = 0
        self.error_overrun = 0
        self.clear()

    def clear(self):
        self.models = np.zeros((MODELS, MODEL_TAPS), dtype=np.int64)
        self.weights = np.zeros((FILTERS, TAPS), dtype=np.int64)
        self.references = np.zeros((REFERENCES, REFERENCE_SLOTS), dtype=np.int64)
        self.filtered = np.zeros((STREAMS, self.filtered_slots), dtype=np.int64)
        self.errors = np.zeros((MICROPHONES, ORDER), dtype=np.int64)
        self.gram = np.zeros((MICROPHONES, ORDER), dtype=np.int64)
        self.history = np.zeros((MICROPHONES, ORDER, ORDER), dtype=np.int64)
        self.partial = [0] * SPEAKERS
        self.staged = [0] * REFERENCES
        self.models_valid = 0
        self.n = 0
        self.expected_channel = 0
        self.last_output = {}
        self.last = {}

    # registers
    def write_register(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.models_valid = data & 1
        elif address == STEP_SIZE:
            self.step_size = data & 0xFFFF
        elif address == REGULARIZATION:
            self.regularization = max(REGULARIZATION_FLOOR, data & 0xFFFFFF)
        elif address == MODEL_ADDR:
            self.model_address = data & 0x1FF
        elif address == MODEL_DATA_LO:
            self.model_data_low = data
        elif address == MODEL_DATA_HI:
            self.model_data_high = data
            self.write_model_word(self.model_address,
                                  (data << 32) | self.model_data_low)
            self.model_address = (self.model_address + 1) & 0x1FF
        elif address == MEM_SELECT:
            self.memory_select = data & 0x1FF1F
        elif address == ERR_CHANNEL:
            self.error_channel = 0
        elif address == ERR_ORDER:
            self.error_order = 0
        elif address == ERR_OVERRUN:
            self.error_overrun = 0
        elif address not in (ID, CONFIG, STATUS, MEM_DATA_LO, MEM_DATA_HI) \
                and address not in CYCLE_COUNTERS:
            return SLVERR
        return OKAY

    def read_register(self, address):
        address &= 0xFFFC
        if address in CYCLE_COUNTERS:
            raise LookupError("cycle counters depend on timing and are not modeled")
        if address == MEM_DATA_LO:
            bank = self.memory_select & 0x1F
            word = (self.memory_select >> 8) & 0x1FF
            fetched = self.bank_word(bank, word) if bank < MACROS else 0
            self.memory_data_high = fetched >> 32
            return fetched & 0xFFFFFFFF, OKAY
        values = {
            ID: BLOCK_ID,
            CONFIG: (MACROS << 8) | (self.lanes & 0xFF),
            CONTROL: self.models_valid,
            STATUS: (self.models_valid << 3) | ((self.n & 0xFFFF) << 16),
            STEP_SIZE: self.step_size,
            REGULARIZATION: self.regularization,
            MODEL_ADDR: self.model_address,
            MODEL_DATA_LO: self.model_data_low,
            MODEL_DATA_HI: self.model_data_high,
            MEM_SELECT: self.memory_select,
            MEM_DATA_HI: self.memory_data_high,
            ERR_CHANNEL: self.error_channel,
            ERR_ORDER: self.error_order,
            ERR_OVERRUN: self.error_overrun,
        }
        if address not in values:
            return 0, SLVERR
        return values[address], OKAY

    # models
    def write_model_word(self, address, word):
        m, t = divmod(address & 0x1FF, MODEL_TAPS)
        for s in range(SPEAKERS):
            self.models[4 * m + s][t] = wrap((word >> (16 * s)) & 0xFFFF, 16)

    def load_models(self, words, valid=True):
        self.write_register(CONTROL, 0)
        self.write_register(MODEL_ADDR, 0)
        for word in words:
            self.write_register(MODEL_DATA_LO, word & 0xFFFFFFFF)
            self.write_register(MODEL_DATA_HI, word >> 32)
        if valid:
            self.write_register(CONTROL, 1)

    def set_step_size(self, value):
        self.write_register(STEP_SIZE, value)

    def set_regularization(self, value):
        self.write_register(REGULARIZATION, value)

    # sample input
    def note_overrun(self):
        self.error_overrun = min(self.error_overrun + 1, 0xFFFF)

    def feed(self, word):
        """Take one stream word; returns the anti-noise words it releases."""
        channel = (word >> 16) & 0xFF
        sample = wrap(word & 0xFFFF, 16)
        if channel >= CHANNELS:
            self.error_channel = min(self.error_channel + 1, 0xFFFF)
            return []
        if channel != self.expected_channel:
            self.error_order = min(self.error_order + 1, 0xFFFF)
            return []
        self.expected_channel = (channel + 1) % CHANNELS

        if channel < REFERENCES:
            self.staged[channel] = sample
            if channel == REFERENCES - 1:
                return self.output()
            return []

        m = channel - REFERENCES
        self.errors[m] = np.roll(self.errors[m], 1)
        self.errors[m][0] = sample
        if m == MICROPHONES - 1:
            self.process()
        return []

    def run_sample(self, references, errors):
        """Stream one whole control sample; returns its four anti-noise words."""
        words = []
        for r, sample in enumerate(references):
            words += self.feed(stream_word(r, sample))
        for m, sample in enumerate(errors):
            self.feed(stream_word(REFERENCES + m, sample))
        return words

    # output phase
    def output(self):
        self.references[:, self.n % REFERENCE_SLOTS] = self.staged
        totals = []
        samples = []
        for s in range(SPEAKERS):
            total = sum(int(wh(self.weights[4 * r + s][0])) * int(self.staged[r])
                        for r in range(REFERENCES))
            totals.append(total)
            samples.append(sat(rsh(sat(self.partial[s] + total, 48), 23), 16))
        self.last_output = {"n": self.n, "Y": list(self.partial), "T": totals, "y": samples}
        self.partial = [0] * SPEAKERS
        return [antinoise_word(s, samples[s]) for s in range(SPEAKERS)]

    # processing after microphone 7
    def process(self):
        self.last = {"n": self.n}
        filtered = self.filter_references()
        self.store_filtered(filtered)
        self.update_gram()
        coefficients = self.solve_all()
        self.update_weights(coefficients)
        self.n += 1

    def filtered_at(self, lag):
        """Column of all 192 filtered references at sample n - lag."""
        return self.filtered[:, (self.n - lag) % self.filtered_slots]

    def filter_references(self):
        slots = (self.n - np.arange(MODEL_TAPS)) % REFERENCE_SLOTS
        window = self.references[:, slots]
        products = self.models[STREAM_MODEL] * window[STREAM_REFERENCE]
        acc = accumulate48(products)
        filtered = sat(rsh(acc, 15), 16)
        self.last["filter_acc"] = acc
        self.last["xf"] = filtered
        return filtered

    def store_filtered(self, filtered):
        self.filtered[:, self.n % self.filtered_slots] = filtered

    # Gram row 0 and history
    def update_gram(self):
        lags = np.arange(ORDER)
        newest = self.filtered_at(0).reshape(FILTERS, MICROPHONES)
        recent = self.filtered_at(lags[None, :]).reshape(FILTERS, MICROPHONES, ORDER)
        oldest = self.filtered_at(TAPS).reshape(FILTERS, MICROPHONES)
        older = self.filtered_at(TAPS + lags[None, :]).reshape(FILTERS, MICROPHONES, ORDER)

        # sum over filters, lag by lag
        new = accumulate48(np.moveaxis(newest[:, :, None] * recent, 0, -1))
        old = accumulate48(np.moveaxis(oldest[:, :, None] * older, 0, -1))

        # shift the history before row 0 is overwritten
        shifted = np.zeros_like(self.history)
        shifted[:, 2:, :] = self.history[:, 1:ORDER - 1, :]
        shifted[:, 1, :] = g32(self.gram)
        self.history = shifted * HISTORY_MASK

        self.gram = self.combine_gram(new, old)
        self.last["new"] = new
        self.last["old"] = old
        self.last["delta"] = new - old

    def combine_gram(self, new, old):
        return wrap(self.gram + new - old, 48)

    # solve
    def system(self, m):
        a = [[0] * ORDER for _ in range(ORDER)]
        for j in range(ORDER):
            a[0][j] = int(g32(self.gram[m][j]))
        for i in range(1, ORDER):
            for j in range(i, ORDER):
                a[i][j] = int(self.history[m][i][j - i])
        for i in range(ORDER):
            for j in range(i):
                a[i][j] = a[j][i]
        for i in range(ORDER):
            a[i][i] = sat(a[i][i] + self.regularization, 32)
        return a

    def solve(self, m):
        a = self.system(m)
        e = [int(value) for value in self.errors[m]]
        mu = self.step_size

        # scale
        dmax = max(a[i][i] for i in range(ORDER))
        if dmax <= 0:
            raise ValueError(f"diagonal maximum {dmax} of microphone {m} is not positive")
        sh = 29 - (dmax.bit_length() - 1)
        b = [[sat(rsh(a[i][j], -sh), 32) for j in range(ORDER)] for i in range(ORDER)]

        # factorize
        D = [0] * ORDER
        z = [0] * ORDER
        r = [0] * ORDER
        t = [[0] * ORDER for _ in range(ORDER)]
        L = [[0] * ORDER for _ in range(ORDER)]
        for j in range(ORDER):
            sum_d = sum(L[j][k] * t[j][k] for k in range(j))
            D[j] = max(1, sat(rsh((b[j][j] << 20) - sum_d, 20), 32))
            for i in range(j + 1, ORDER):
                sum_t = sum(L[i][k] * t[j][k] for k in range(j))
                t[i][j] = sat(rsh((b[i][j] << 20) - sum_t, 20), 32)
            z[j] = 30 - (D[j].bit_length() - 1)
            r[j] = (1 << 46) // (D[j] << z[j])
            for i in range(j + 1, ORDER):
                L[i][j] = sat(rsh(t[i][j] * r[j], 26 - z[j]), 32)

        # substitute forward, scale, substitute back
        v = [0] * ORDER
        for i in range(ORDER):
            sum_v = sum(L[i][k] * v[k] for k in range(i))
            v[i] = sat(rsh((e[i] << 26) - sum_v, 20), 32)
        w = [sat(rsh(v[i] * r[i], 16 - z[i]), 32) for i in range(ORDER)]
        u = [0] * ORDER
        for i in reversed(range(ORDER)):
            sum_u = sum(L[k][i] * u[k] for k in range(i + 1, ORDER))
            u[i] = sat(rsh((w[i] << 20) - sum_u, 20), 32)
        c = [sat(rsh(mu * u[i], 23 - sh), 24) for i in range(ORDER)]

        return {"a": a, "e": e, "dmax": dmax, "sh": sh, "b": b, "D": D, "t": t,
                "z": z, "r": r, "L": L, "v": v, "w": w, "u": u, "c": c}

    def solve_all(self):
        solutions = [self.solve(m) for m in range(MICROPHONES)]
        self.last["solve"] = solutions
        coefficients = np.array([solution["c"] for solution in solutions], dtype=np.int64)
        self.last["c"] = coefficients
        return coefficients

    # weight update and next output
    def update_weights(self, coefficients):
        depth = np.arange(TAPS + ORDER - 1)
        recent = self.filtered_at(depth).reshape(FILTERS, MICROPHONES, TAPS + ORDER - 1)
        window = recent[:, :, UPDATE_LAG]
        products = coefficients[None, :, :, None] * window
        products = products.transpose(0, 3, 1, 2).reshape(FILTERS, TAPS, MICROPHONES * ORDER)
        acc = accumulate48(products)
        self.last["acc"] = acc

        if self.models_valid:
            self.weights = sat(self.weights - rsh(acc, 14), 32)
        else:
            self.weights = np.zeros_like(self.weights)

        # Tap 0 waits for x[r](n + 1), so its slot holds x[r](n - 127) and is masked out.
        slots = (self.n + 1 - np.arange(TAPS)) % REFERENCE_SLOTS
        reference = self.references[:, slots][np.arange(FILTERS) // 4]
        terms = wh(self.weights) * reference
        terms[:, 0] = 0
        partial = list(self.partial)
        for f in range(FILTERS):
            s = f % SPEAKERS
            for start in range(0, TAPS, self.lanes):
                partial[s] = sat(partial[s] + int(terms[f, start:start + self.lanes].sum()), 48)
        self.partial = partial
        self.last["Y"] = list(partial)

    # bank words in the memory layout
    def bank_word(self, bank, address):
        if 0 <= bank <= 12:
            if address >= 510:
                return 0
            q = 15 * bank + address // 34
            if q >= STREAMS:
                return 0
            base = 4 * (address % 34)
            return pack(self.filtered[q][base:base + 4], 16)
        if 13 <= bank <= 15:
            f = 3 * (address // 64) + bank - 13
            k = 2 * (address % 64)
            return pack(self.weights[f][k:k + 2], 32)
        if bank == 16:
            m, t = divmod(address, MODEL_TAPS)
            return pack([self.models[4 * m + s][t] for s in range(SPEAKERS)], 16)
        if bank in (17, 18):
            address &= 0xFF
        if bank == 17:
            if address >= 2 * REFERENCE_SLOTS:
                return 0
            slot, group = divmod(address, 2)
            return pack(self.references[3 * group:3 * group + 3, slot], 16)
        if bank == 18:
            if address < 64:
                m, j = divmod(address, ORDER)
                return int(self.gram[m][j]) & ((1 << 48) - 1)
            if address < GRAM_WORDS:
                m, pair = divmod(address - 64, 14)
                entries = HISTORY_ENTRIES[2 * pair:2 * pair + 2]
                return pack([self.history[m][i][l] for i, l in entries], 32)
            return 0
        return 0

    def bank_words(self, bank):
        size = {17: 256, 18: 256}.get(bank, 512)
        return [self.bank_word(bank, address) for address in range(size)]

    def gram_words(self):
        return [self.bank_word(18, address) for address in range(GRAM_WORDS)]

    def weight_words(self):
        return [word for bank in (13, 14, 15) for word in self.bank_words(bank)]

"""Bit-exact reference model of the reconstructor (recon)."""

TEMPLATES = 0
CHOLESKY = 1
PEDESTAL0 = 2
TRANSPARENCY = 5
TABLE_BITS = [64, 64, 16, 16, 16, 32]

REGISTER_RESET = {
    0x0010: 0, 0x0014: 0, 0x0018: 0,
    0x0020: 0x1000, 0x0024: 0x2000, 0x0028: 0xC000,
    0x0030: 0, 0x0034: 0,
}


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, index):
    return wrap(word >> (12 * index), 12)


def mul_l(l, v):
    return wrap((l * v) >> 8, 32)


def mul_d(d, v):
    return wrap((d * v) >> 10, 32)


def abs32(value):
    return abs(value) & 0xFFFFFFFF


def input_flags(chan, samples, sof_error):
    gains = [(word >> 12) & 3 for word in samples]
    codes = [word & 0xFFF for word in samples]
    effective = [2 if g == 3 else g for g in gains]
    switch = int(len(set(gains)) > 1)
    saturation = int(any(e == 2 and x == 4095 for e, x in zip(effective, codes)))
    error = int(3 in gains or chan >= 12 or sof_error)
    case = 3 if saturation else max(effective)
    return codes, gains, effective, switch, saturation, error, case


def weighted_samples(codes, effective, sums, ratios):
    weights = []
    for x, e in zip(codes, effective):
        d = wrap(8 * x - sums[e], 16)
        weights.append(wrap((d * ratios[e]) >> 11, 21))
    return weights


def normal_vector(weights, template_words):
    b = []
    for j in range(5):
        total = sum(w * field(t, j) for w, t in zip(weights, template_words))
        b.append(wrap(total >> 6, 32))
    return b


def solve(b, rows):
    diag = [row & 0xFFF for row in rows]
    lower = [[field(rows[r], k + 1) for k in range(r)] for r in range(5)]
    y = [0] * 5
    for r in range(5):
        acc = b[r]
        for k in range(r):
            acc -= mul_l(lower[r][k], y[k])
        y[r] = mul_d(diag[r], wrap(acc, 32))
    a = [0] * 5
    for r in range(4, -1, -1):
        acc = y[r]
        for k in range(r + 1, 5):
            acc -= mul_l(lower[k][r], a[k])
        a[r] = mul_d(diag[r], wrap(acc, 32))
    return a


def transparency(a, word, fine_time):
    factor = word & 0xFFFF
    slope = wrap(word >> 16, 16)
    correction = factor + ((slope * fine_time) >> 12)
    if correction < 0:
        correction = 0
    energy = (a[0] * correction + 8192) >> 14
    energy = max(-(1 << 21), min((1 << 21) - 1, energy))
    position = 1
    for j in range(2, 5):
        if abs32(a[j]) > abs32(a[position]):
            position = j
    amplitude = min(abs32(a[position]) >> 8, 4095)
    return energy, amplitude, position


def pack_record(lane, chan, header, energy, amplitude, position, case,
                switch, saturation, update, error):
    return ((lane & 1) << 63 | (chan & 15) << 59 | (header & 0xFFFF) << 43
            | (energy & 0x3FFFFF) << 21 | (amplitude & 0xFFF) << 9
            | (position & 7) << 6 | (case & 3) << 4 | switch << 3
            | saturation << 2 | update << 1 | error)


class Recon:
    """Tables, registers and tracker state of both lanes."""

    def __init__(self):
        self.tables = [[[0] * 256 for _ in range(6)] for _ in range(2)]
        self.reset()

    def reset(self):
        self.registers = dict(REGISTER_RESET)
        self.pointers = [[[0] * 3 for _ in range(16)] for _ in range(2)]
        for lane in range(2):
            for chan in range(12):
                self.recompute(lane, chan)

    def write_register(self, address, data):
        if address in self.registers:
            mask = 0xFFFF if address in (0x20, 0x24, 0x28) else 0xFFF
            old = self.registers[address]
            self.registers[address] = data & mask
            if address in (0x30, 0x34):
                lane = (address - 0x30) // 4
                for chan in range(12):
                    if (old >> chan) & 1 and not (data >> chan) & 1:
                        self.recompute(lane, chan)

    def write_table(self, lane, table, word, data):
        self.tables[lane][table][word] = data & ((1 << TABLE_BITS[table]) - 1)

    def recompute(self, lane, chan):
        for gain in range(3):
            table = self.tables[lane][PEDESTAL0 + gain]
            base = chan << 4
            table[base + 8] = sum(table[base + slot] & 0xFFF for slot in range(8)) & 0x7FFF

    def update_bit(self, lane, chan):
        return chan < 12 and (self.registers[0x30 + 4 * lane] >> chan) & 1

    def track(self, lane, chan, codes, gains):
        gain = gains[0]
        threshold = self.registers.get(0x10 + 4 * gain, 0)
        if gain == 3 or any(g != gain for g in gains) or threshold == 0:
            return
        if any(x >= threshold for x in codes) or self.update_bit(lane, chan):
            return
        baseline = sum(codes[2:]) >> 3
        table = self.tables[lane][PEDESTAL0 + gain]
        pointer = self.pointers[lane][chan][gain]
        old_sum = table[(chan << 4) + 8] & 0x7FFF
        old_history = table[(chan << 4) + pointer] & 0xFFF
        table[(chan << 4) + pointer] = baseline
        table[(chan << 4) + 8] = (old_sum - old_history + baseline) & 0x7FFF
        self.pointers[lane][chan][gain] = (pointer + 1) & 7

    def frame(self, lane, chan, header, samples, sof_error=False, update=0):
        """Fit one frame and return its record, then let the tracker act."""
        codes, gains, effective, switch, saturation, error, case = \
            input_flags(chan, samples, sof_error)
        tables = self.tables[lane]
        sums = [tables[PEDESTAL0 + g][(chan << 4) + 8] & 0x7FFF for g in range(3)]
        ratios = [self.registers[0x20 + 4 * g] for g in range(3)]
        weights = weighted_samples(codes, effective, sums, ratios)
        templates = [tables[TEMPLATES][(chan << 4) + i] for i in range(10)]
        b = normal_vector(weights, templates)
        base = (chan * 4 + case) * 5
        rows = [tables[CHOLESKY][(base + r) % 256] for r in range(5)]
        a = solve(b, rows)
        word = tables[TRANSPARENCY][(chan << 4) | (header >> 12)]
        energy, amplitude, position = transparency(a, word, header & 0xFFF)
        update = int(bool(update or self.update_bit(lane, chan)))
        record = pack_record(lane, chan, header, energy, amplitude, position,
                             case, switch, saturation, update, error)
        if chan < 12:
            self.track(lane, chan, codes, gains)
        return record

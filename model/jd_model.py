#!/usr/bin/env python3
# =============================================================================
# jd_model.py: bit-exact model of the joint-detection slot
# =============================================================================

import argparse
import collections
import math
import os
import sys

# =============================================================================
# Slot sizes
# =============================================================================

SYMBOLS = 22
SPREAD = 16
CODES = 16
USERS = 8
ANTENNAS = 8
TAPS = 16
RESPONSE_LENGTH = SPREAD + TAPS - 1
FIELD_SAMPLES = SYMBOLS * SPREAD + TAPS - 1
FIELDS = 2
STAGES = 3
BLOCK_ROWS = 5
SRAM_WORDS = 512
FACTOR_BANKS = 4

# =============================================================================
# Registers
# =============================================================================

REG_ID = 0x00
REG_CTRL = 0x01
REG_SIGMA2 = 0x02
REG_CODE_EN = 0x03
REG_SCALE = 0x04
REG_STATUS = 0x05
REG_FLAGS = 0x06
REG_CYCLES = 0x07
REG_CHIPS = 0x10
REG_USER = 0x20

ID_VALUE = 0x4A440101

STATUS_SLOTS_SHIFT = 4
STATUS_SLOTS_MASK = 0x3 << STATUS_SLOTS_SHIFT

FLAG_TAG_ERR = 1 << 0
FLAG_CHE_BUSY = 1 << 1
FLAG_STROBE_BUSY = 1 << 2
FLAG_REG_BUSY = 1 << 3
FLAG_STROBE_DRAIN = 1 << 4
FLAG_PIVOT_CLIP = 1 << 5


class Config:
    def __init__(self):
        self.c = 4
        self.sigma2 = 0
        self.code_en = 0xFFFF
        self.s_t = 0x11
        self.s_y = 0x02
        self.s_z = 0x0E
        self.chips = [0] * CODES
        self.user = [0] * CODES

    def write(self, address, data):
        if address == REG_CTRL:
            self.c = min(8, max(4, data & 0xF))
        elif address == REG_SIGMA2:
            self.sigma2 = data & 0x7FFF
        elif address == REG_CODE_EN:
            self.code_en = data & 0xFFFF
        elif address == REG_SCALE:
            self.s_t = data & 0x1F
            self.s_y = (data >> 8) & 0x1F
            self.s_z = min(16, (data >> 16) & 0x1F)
        elif REG_CHIPS <= address < REG_CHIPS + CODES:
            self.chips[address - REG_CHIPS] = data & 0xFFFFFFFF
        elif REG_USER <= address < REG_USER + CODES:
            self.user[address - REG_USER] = data & 0x7

    def chip(self, code, q):
        return (self.chips[code] >> (2 * q)) & 3

    def active(self):
        return [k for k in range(CODES) if (self.code_en >> k) & 1]


# =============================================================================
# Integer arithmetic
# =============================================================================

def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


class Saturation:
    """Saturation events counted by site, so a case can show where it clips."""

    def __init__(self):
        self.count = collections.Counter()

    def sat(self, x, width, site):
        high = (1 << (width - 1)) - 1
        low = -(1 << (width - 1))
        if x > high:
            self.count[site] += 1
            return high
        if x < low:
            self.count[site] += 1
            return low
        return x

    def sat_c(self, value, width, site):
        return (self.sat(value[0], width, site), self.sat(value[1], width, site))


def c_mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def c_conj(a):
    return (a[0], -a[1])


def c_add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def c_sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def c_shift(a, shift):
    return (a[0] << shift, a[1] << shift)


def c_rnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def c_power(a):
    return a[0] * a[0] + a[1] * a[1]


def apply_chip(chip, value):
    i, q = value
    if chip == 0:
        return (i, q)
    if chip == 1:
        return (-q, i)
    if chip == 2:
        return (-i, -q)
    return (q, -i)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def pack16(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def unpack16(word):
    return (signed(word >> 16, 16), signed(word, 16))


# =============================================================================
# Reciprocal square root
# =============================================================================

RSQRT_A = [0] * 129
for _index in range(32, 129):
    RSQRT_A[_index] = min(32767, (math.isqrt((1 << 37) // _index) + 1) >> 1)
RSQRT_B = [0] * 128
for _index in range(32, 128):
    RSQRT_B[_index] = RSQRT_A[_index] - RSQRT_A[_index + 1]


def lzc32(x):
    return 32 - x.bit_length()


def rsqrt(dacc):
    """Return (m, e, clipped) with m * 2^-e close to 1 / sqrt(dacc)."""
    clipped = dacc < 1
    if clipped:
        x0 = 1
    elif dacc >= 1 << 32:
        x0 = (1 << 32) - 1
    else:
        x0 = dacc
    z2 = 2 * (lzc32(x0) // 2)
    x = (x0 << z2) & 0xFFFFFFFF
    index = x >> 25
    fraction = (x >> 15) & 0x3FF
    m = RSQRT_A[index] - ((RSQRT_B[index] * fraction + 512) >> 10)
    e = 30 - z2 // 2
    return m, e, clipped


def scale(acc, m, e, saturation, site):
    result = []
    for part in acc:
        coarse = saturation.sat(rnd(part, 14), 16, site + ".coarse")
        result.append(saturation.sat(rnd(coarse * m, e - 14), 16, site))
    return tuple(result)


# =============================================================================
# Factor bank map
# =============================================================================

def factor_bank(p, q):
    return (p + q) % FACTOR_BANKS


def row_offset(p):
    a, c = divmod(p, 4)
    return (a + 1) * (2 * a + c)


def base_o(r):
    return 40 + 104 * (r - 1)


def base_d(r):
    return 0 if r == 0 else base_o(r) + 64


def word_o(r, p, q):
    return base_o(r) + 4 * p + (q >> 2)


def word_d(r, p, q):
    return base_d(r) + row_offset(p) + (q >> 2)


def factor_elements(order=CODES):
    """Every stored factor element as (kind, r, p, q, bank, word)."""
    for r in range(BLOCK_ROWS):
        if r >= 1:
            for p in range(order):
                for q in range(order):
                    yield ("O", r, p, q, factor_bank(p, q), word_o(r, p, q))
        for p in range(order):
            for q in range(p + 1):
                yield ("D", r, p, q, factor_bank(p, q), word_d(r, p, q))


def check_factor_map(order=CODES):
    """Return the words used per bank; raise if two elements share a word."""
    owner = {}
    for kind, r, p, q, bank, word in factor_elements(order):
        if not 0 <= word < SRAM_WORDS:
            raise ValueError("%s%d(%d,%d) at word %d is outside the bank" % (kind, r, p, q, word))
        key = (bank, word)
        if key in owner:
            raise ValueError("%s%d(%d,%d) and %s%d(%d,%d) share word %d of bank %d"
                             % ((kind, r, p, q) + owner[key] + (word, bank)))
        owner[key] = (kind, r, p, q)
    used = [0] * FACTOR_BANKS
    highest = [-1] * FACTOR_BANKS
    for bank, word in owner:
        used[bank] += 1
        highest[bank] = max(highest[bank], word)
    return used, highest


# =============================================================================
# Front end: response, correlation, matched filter
# =============================================================================

def che_address(user, antenna, tap):
    return (user << 7) | (antenna << 4) | tap


def response(config, che, antenna, codes, saturation):
    """b(k, antenna, m) for every active code k, m = 0..30."""
    b = {}
    for k in codes:
        user = config.user[k]
        taps = [che[che_address(user, antenna, w)] for w in range(TAPS)]
        chips = [config.chip(k, q) for q in range(SPREAD)]
        row = []
        for m in range(RESPONSE_LENGTH):
            s = (0, 0)
            for q in range(max(0, m - TAPS + 1), min(SPREAD - 1, m) + 1):
                s = c_add(s, apply_chip(chips[q], taps[m - q]))
            row.append(saturation.sat_c(c_rnd(s, 2), 16, "b"))
        b[k] = row
    return b


def correlate(b, codes, antenna, s_t, t0, t1, saturation):
    for i in codes:
        for j in codes:
            if i <= j:
                t = (0, 0)
                for m in range(RESPONSE_LENGTH):
                    t = c_add(t, c_mul(c_conj(b[i][m]), b[j][m]))
                share = saturation.sat_c(c_rnd(t, s_t), 16, "t0.round")
                if antenna == 0:
                    t0[i][j] = share
                else:
                    t0[i][j] = saturation.sat_c(c_add(t0[i][j], share), 16, "t0.sum")
            t = (0, 0)
            for m in range(SPREAD, RESPONSE_LENGTH):
                t = c_add(t, c_mul(c_conj(b[i][m]), b[j][m - SPREAD]))
            share = saturation.sat_c(c_rnd(t, s_t), 16, "t1.round")
            if antenna == 0:
                t1[i][j] = share
            else:
                t1[i][j] = saturation.sat_c(c_add(t1[i][j], share), 16, "t1.sum")


def matched_filter(b, samples, codes, antenna, s_y, y, saturation):
    for k in codes:
        for n in range(SYMBOLS):
            acc = (0, 0)
            for m in range(RESPONSE_LENGTH):
                acc = c_add(acc, c_mul(c_conj(b[k][m]), samples[SPREAD * n + m]))
            share = saturation.sat_c(c_rnd(acc, s_y), 32, "y.round")
            if antenna == 0:
                y[k][n] = share
            else:
                y[k][n] = saturation.sat_c(c_add(y[k][n], share), 32, "y.sum")


# =============================================================================
# System of a stage
# =============================================================================

def t0_sym(t0, i, j):
    return t0[i][j] if i <= j else c_conj(t0[j][i])


def system_blocks(codes, t0, t1):
    """R_d without SIGMA2 and R_l by position; R_u is the transpose of R_l."""
    order = len(codes)
    r_d = [[t0_sym(t0, codes[p], codes[q]) for q in range(order)] for p in range(order)]
    r_l = [[c_conj(t1[codes[q]][codes[p]]) for q in range(order)] for p in range(order)]
    return r_d, r_l


class Factor:
    def __init__(self, order):
        self.order = order
        self.d = [[[None] * order for _ in range(order)] for _ in range(BLOCK_ROWS)]
        self.o = [[[None] * order for _ in range(order)] for _ in range(BLOCK_ROWS)]
        self.rho = [[None] * order for _ in range(BLOCK_ROWS)]
        self.dacc = [[None] * order for _ in range(BLOCK_ROWS)]
        self.clipped = False

    def banks(self):
        """Four 512-word images; None marks a word the factor does not write."""
        images = [[None] * SRAM_WORDS for _ in range(FACTOR_BANKS)]
        for r in range(BLOCK_ROWS):
            for p in range(self.order):
                for q in range(self.order):
                    if r >= 1:
                        images[factor_bank(p, q)][word_o(r, p, q)] = pack16(self.o[r][p][q])
                    if q < p:
                        images[factor_bank(p, q)][word_d(r, p, q)] = pack16(self.d[r][p][q])
                    elif q == p:
                        m, e = self.rho[r][p]
                        images[factor_bank(p, p)][word_d(r, p, p)] = (m << 16) | e
        return images


def factorize(r_d, r_l, sigma2, saturation):
    order = len(r_d)
    factor = Factor(order)
    d = factor.d
    o = factor.o
    rho = factor.rho

    for r in range(BLOCK_ROWS):
        # off-diagonal block
        if r >= 1:
            for q in range(order):
                m, e = rho[r - 1][q]
                for p in range(order):
                    acc = c_shift(r_l[p][q], 14)
                    for k in range(q):
                        acc = c_sub(acc, c_mul(o[r][p][k], c_conj(d[r - 1][q][k])))
                    o[r][p][q] = scale(acc, m, e, saturation, "g.o")

        # diagonal block, column by column
        for q in range(order):
            dacc = (r_d[q][q][0] + sigma2) << 14
            if r >= 1:
                for k in range(order):
                    dacc -= c_power(o[r][q][k])
            for k in range(q):
                dacc -= c_power(d[r][q][k])
            factor.dacc[r][q] = dacc
            m, e, clipped = rsqrt(dacc)
            factor.clipped |= clipped
            rho[r][q] = (m, e)
            for p in range(q + 1, order):
                acc = c_shift(r_d[p][q], 14)
                if r >= 1:
                    for k in range(order):
                        acc = c_sub(acc, c_mul(o[r][p][k], c_conj(o[r][q][k])))
                for k in range(q):
                    acc = c_sub(acc, c_mul(d[r][p][k], c_conj(d[r][q][k])))
                d[r][p][q] = scale(acc, m, e, saturation, "g.d")
    return factor


def forward(factor, y16, saturation):
    order = factor.order
    z = [[None] * order for _ in range(SYMBOLS)]
    for n in range(SYMBOLS):
        r = min(n, BLOCK_ROWS - 1)
        for p in range(order):
            acc = c_shift(y16[n][p], 14)
            if n >= 1:
                for q in range(order):
                    acc = c_sub(acc, c_mul(factor.o[r][p][q], z[n - 1][q]))
            for q in range(p):
                acc = c_sub(acc, c_mul(factor.d[r][p][q], z[n][q]))
            m, e = factor.rho[r][p]
            z[n][p] = scale(acc, m, e, saturation, "z")
    return z


def backward(factor, z, saturation):
    order = factor.order
    d = [[None] * order for _ in range(SYMBOLS)]
    for n in reversed(range(SYMBOLS)):
        r = min(n, BLOCK_ROWS - 1)
        r1 = min(n + 1, BLOCK_ROWS - 1)
        for p in reversed(range(order)):
            acc = c_shift(z[n][p], 14)
            if n <= SYMBOLS - 2:
                for q in range(order):
                    acc = c_sub(acc, c_mul(c_conj(factor.o[r1][q][p]), d[n + 1][q]))
            for q in range(p + 1, order):
                acc = c_sub(acc, c_mul(c_conj(factor.d[r][q][p]), d[n][q]))
            m, e = factor.rho[r][p]
            d[n][p] = scale(acc, m, e, saturation, "d")
    return d


# =============================================================================
# Ranking, decisions and cancellation
# =============================================================================

def log_estimate(x):
    if x <= 0:
        return 0
    t = x.bit_length() - 1
    return 256 * t + ((x * 256) >> t) - 256


def rank(codes, d, c):
    """Statistics per position and the picked positions in rank order."""
    order = len(codes)
    statistics = []
    for p in range(order):
        s1 = sum(abs(d[n][p][0]) + abs(d[n][p][1]) for n in range(SYMBOLS))
        s2 = sum(c_power(d[n][p]) for n in range(SYMBOLS))
        key = 2 * log_estimate(s1) - log_estimate(s2)
        amplitude = (s1 * 1489 + (1 << 15)) >> 16
        statistics.append({"position": p, "code": codes[p], "s1": s1, "s2": s2,
                           "key": key, "amplitude": amplitude})
    ranked = sorted(range(order), key=lambda p: (-statistics[p]["key"], codes[p]))
    return ranked[:min(c, order)], statistics


def decision(value, amplitude):
    return (amplitude if value[0] >= 0 else -amplitude,
            amplitude if value[1] >= 0 else -amplitude)


def cancel(codes, picked, statistics, d, y16, t0, t1, s_z, y, saturation):
    """Subtract the picked codes' decisions from Y of the remaining codes."""
    decisions = {}
    for p in picked:
        amplitude = statistics[p]["amplitude"]
        decisions[p] = [decision(d[n][p], amplitude) for n in range(SYMBOLS)]

    remaining = [p for p in range(len(codes)) if p not in picked]
    for r in remaining:
        i = codes[r]
        for n in range(SYMBOLS):
            c = (0, 0)
            for p in picked:
                j = codes[p]
                v = decisions[p]
                c = c_add(c, c_mul(t0_sym(t0, i, j), v[n]))
                if n >= 1:
                    c = c_add(c, c_mul(c_conj(t1[j][i]), v[n - 1]))
                if n <= SYMBOLS - 2:
                    c = c_add(c, c_mul(t1[i][j], v[n + 1]))
            share = saturation.sat_c(c_rnd(c, 14), 16, "cancel.round")
            reduced = saturation.sat_c(c_sub(y16[n][r], share), 16, "cancel.y16")
            y[i][n] = c_shift(reduced, s_z)
    return [codes[r] for r in remaining]


# =============================================================================
# Memory images for the dump
# =============================================================================

def image_resp_b(b):
    image = [None] * SRAM_WORDS
    for k, row in b.items():
        for m, value in enumerate(row):
            image[k * 32 + m] = pack16(value)
    return image


def corr_address_t0(i, j):
    return i * 16 + j - i * (i + 1) // 2


def corr_address_t1(i, j):
    return 136 + i * 16 + j


def image_corr(codes, t0, t1):
    image = [None] * SRAM_WORDS
    for i in codes:
        for j in codes:
            if i <= j:
                image[corr_address_t0(i, j)] = pack16(t0[i][j])
            image[corr_address_t1(i, j)] = pack16(t1[i][j])
    return image


def image_mf(y, part):
    image = [None] * SRAM_WORDS
    for k in range(CODES):
        for n in range(SYMBOLS):
            if y[k][n] is not None:
                image[k * SYMBOLS + n] = y[k][n][part] & 0xFFFFFFFF
    return image


def image_solution(values):
    image = [None] * SRAM_WORDS
    for n, row in enumerate(values):
        for p, value in enumerate(row):
            image[n * 16 + p] = pack16(value)
    return image


# =============================================================================
# Slot
# =============================================================================

class SlotResult:
    def __init__(self):
        self.symbols = []
        self.flags = 0
        self.stages = []
        self.saturation = Saturation()
        self.trace = collections.OrderedDict()


def run_slot(config, che, samples, keep_trace=False):
    """Soft symbols of one slot as (code, i, q) in output order."""
    result = SlotResult()
    saturation = result.saturation
    trace = result.trace
    codes_active = config.active()
    t0 = [[None] * CODES for _ in range(CODES)]
    t1 = [[None] * CODES for _ in range(CODES)]

    if keep_trace:
        trace["che0"] = [pack16(value) for value in che[:SRAM_WORDS]]
        trace["che1"] = [pack16(value) for value in che[SRAM_WORDS:]]

    for field in range(FIELDS):
        y = [[None] * SYMBOLS for _ in range(CODES)]

        # front end, antenna by antenna
        for antenna in range(ANTENNAS):
            b = response(config, che, antenna, codes_active, saturation)
            if field == 0:
                correlate(b, codes_active, antenna, config.s_t, t0, t1, saturation)
            matched_filter(b, samples[field][antenna], codes_active, antenna,
                           config.s_y, y, saturation)
            if keep_trace:
                if field == 0:
                    trace["resp_b_a%d" % antenna] = image_resp_b(b)
                    trace["corr_a%d" % antenna] = image_corr(codes_active, t0, t1)
                trace["mf_i_f%d_a%d" % (field, antenna)] = image_mf(y, 0)
                trace["mf_q_f%d_a%d" % (field, antenna)] = image_mf(y, 1)

        # three stages of solve, rank and cancel
        codes = codes_active
        for stage in range(STAGES):
            if not codes:
                break
            order = len(codes)
            y16 = [[saturation.sat_c(c_rnd(y[codes[p]][n], config.s_z), 16, "y16")
                    for p in range(order)] for n in range(SYMBOLS)]
            r_d, r_l = system_blocks(codes, t0, t1)
            factor = factorize(r_d, r_l, config.sigma2, saturation)
            if factor.clipped:
                result.flags |= FLAG_PIVOT_CLIP
            z = forward(factor, y16, saturation)
            d = backward(factor, z, saturation)

            record = {"field": field, "stage": stage, "codes": list(codes),
                      "y16": y16, "factor": factor, "z": z, "d": d}
            if stage < STAGES - 1:
                picked, statistics = rank(codes, d, config.c)
                record["picked"] = picked
                record["statistics"] = statistics
                sent = picked
                remaining = cancel(codes, picked, statistics, d, y16, t0, t1,
                                   config.s_z, y, saturation)
            else:
                sent = list(range(order))
                remaining = []
            record["sent"] = [codes[p] for p in sent]
            for p in sent:
                for n in range(SYMBOLS):
                    result.symbols.append((codes[p], d[n][p][0], d[n][p][1]))
            result.stages.append(record)

            if keep_trace:
                tag = "f%d_s%d" % (field, stage)
                for bank, image in enumerate(factor.banks()):
                    trace["fact%d_%s" % (bank, tag)] = image
                trace["resp_z_" + tag] = image_solution(z)
                trace["resp_d_" + tag] = image_solution(d)
                if remaining:
                    trace["mf_i_%s_cancelled" % tag] = image_mf(y, 0)
                    trace["mf_q_%s_cancelled" % tag] = image_mf(y, 1)
            codes = remaining
    return result


# =============================================================================
# Case files
# =============================================================================

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_case(directory):
    config = Config()
    regs = read_hex(os.path.join(directory, "regs.hex"))
    if len(regs) % 2:
        raise ValueError("regs.hex holds an odd number of words")
    for index in range(0, len(regs), 2):
        config.write(regs[index], regs[index + 1])

    che = read_hex(os.path.join(directory, "che.hex"))
    if len(che) != USERS * ANTENNAS * TAPS:
        raise ValueError("che.hex holds %d words, not 1024" % len(che))
    che_values = [unpack16(word) for word in che]

    stream = read_hex(os.path.join(directory, "samples.hex"))
    if len(stream) != FIELDS * ANTENNAS * FIELD_SAMPLES:
        raise ValueError("samples.hex holds %d words, not 5872" % len(stream))
    samples = [[[None] * FIELD_SAMPLES for _ in range(ANTENNAS)] for _ in range(FIELDS)]
    tag_errors = 0
    index = 0
    for field in range(FIELDS):
        for antenna in range(ANTENNAS):
            for t in range(FIELD_SAMPLES):
                word = stream[index]
                index += 1
                if (word >> 24) & 0x7 != antenna:
                    tag_errors += 1
                samples[field][antenna][t] = (signed(word, 12), signed(word >> 12, 12))
    return config, che_values, samples, tag_errors


def symbol_word(symbol):
    code, i, q = symbol
    return (code << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def write_image(path, image, digits=8):
    with open(path, "w") as handle:
        for word in image:
            handle.write("x" * digits + "\n" if word is None else "%0*x\n" % (digits, word))


# =============================================================================
# Commands
# =============================================================================

def slot_from_case(directory, keep_trace=False):
    config, che, samples, tag_errors = read_case(directory)
    result = run_slot(config, che, samples, keep_trace)
    if tag_errors:
        result.flags |= FLAG_TAG_ERR
    return config, result


def repository_root():
    return os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def write_summary(path, config, result):
    with open(path, "w") as handle:
        handle.write("C %d  SIGMA2 %d  CODE_EN %04x  S_T %d  S_Y %d  S_Z %d\n"
                     % (config.c, config.sigma2, config.code_en, config.s_t, config.s_y, config.s_z))
        for k in config.active():
            handle.write("code %2d  user %d  chips %08x\n" % (k, config.user[k], config.chips[k]))
        for record in result.stages:
            factor = record["factor"]
            handle.write("\nfield %d stage %d  codes %s\n"
                         % (record["field"], record["stage"], " ".join(map(str, record["codes"]))))
            for r in range(BLOCK_ROWS):
                handle.write("  rho row %d:" % r)
                for p in range(factor.order):
                    m, e = factor.rho[r][p]
                    handle.write(" %04x/%d" % (m, e))
                handle.write("\n")
            if "statistics" in record:
                handle.write("  pos code       S1           S2   key  ampl\n")
                for entry in record["statistics"]:
                    handle.write("  %3d %4d %8d %12d %5d %5d\n"
                                 % (entry["position"], entry["code"], entry["s1"], entry["s2"],
                                    entry["key"], entry["amplitude"]))
            handle.write("  sent %s\n" % " ".join(map(str, record["sent"])))
        handle.write("\nsymbols %d  flags %02x\n" % (len(result.symbols), result.flags))
        for site, count in sorted(result.saturation.count.items()):
            handle.write("saturated %-14s %d\n" % (site, count))


def command_dump(arguments):
    directory = arguments.case.rstrip("/")
    name = os.path.basename(directory)
    out = arguments.out or os.path.join(repository_root(), "build", "model", name)
    os.makedirs(out, exist_ok=True)
    config, result = slot_from_case(directory, keep_trace=True)

    for label, image in result.trace.items():
        write_image(os.path.join(out, label + ".hex"), image)
    for record in result.stages:
        tag = "f%d_s%d" % (record["field"], record["stage"])
        write_image(os.path.join(out, "y16_" + tag + ".hex"), image_solution(record["y16"]))
        factor = record["factor"]
        with open(os.path.join(out, "pivots_" + tag + ".txt"), "w") as handle:
            handle.write("row pos             dacc  m     e\n")
            for r in range(BLOCK_ROWS):
                for p in range(factor.order):
                    m, e = factor.rho[r][p]
                    handle.write("%3d %3d %16d  %04x %2d\n" % (r, p, factor.dacc[r][p], m, e))
    with open(os.path.join(out, "symbols.hex"), "w") as handle:
        for symbol in result.symbols:
            handle.write("%09x\n" % symbol_word(symbol))
    write_summary(os.path.join(out, "summary.txt"), config, result)
    print("dump of %s: %d files in %s, %d symbols, FLAGS %02x"
          % (name, len(result.trace) + 2 * len(result.stages) + 2, out,
             len(result.symbols), result.flags))
    return 0


def command_run(arguments):
    failures = 0
    for directory in arguments.case:
        config, result = slot_from_case(directory)
        name = os.path.basename(directory.rstrip("/"))
        words = [symbol_word(symbol) for symbol in result.symbols]
        line = "%-10s symbols %4d  FLAGS %02x" % (name, len(words), result.flags)
        saturated = sum(result.saturation.count.values())
        if saturated:
            line += "  saturations %d" % saturated

        expected_path = os.path.join(directory, "expected.hex")
        info_path = os.path.join(directory, "info.hex")
        if not (os.path.exists(expected_path) and os.path.exists(info_path)):
            print(line + "  FAIL: expected.hex or info.hex missing")
            failures += 1
            continue
        expected = read_hex(expected_path)
        info = read_hex(info_path)
        problems = []
        if len(info) < 3:
            problems.append("info.hex holds %d words, not 3" % len(info))
        else:
            if info[0] != len(words):
                problems.append("info says %d symbols" % info[0])
            if info[1] != result.flags:
                problems.append("info says FLAGS %02x" % info[1])
        if len(expected) != len(words):
            problems.append("expected.hex holds %d symbols" % len(expected))
        mismatches = [n for n, (a, b) in enumerate(zip(words, expected)) if a != b]
        if mismatches:
            n = mismatches[0]
            problems.append("%d symbols differ, first #%d: model %09x, file %09x"
                            % (len(mismatches), n, words[n], expected[n]))
        if problems:
            print(line + "  FAIL: " + "; ".join(problems))
            failures += 1
        else:
            print(line + "  match")
    print("%d passed, %d failed" % (len(arguments.case) - failures, failures))
    return 1 if failures else 0


def command_banks(arguments):
    used, highest = check_factor_map(CODES)
    print("factor map: no two elements share a word")
    print("bank  words  highest")
    for bank in range(FACTOR_BANKS):
        print("%4d  %5d  %7d" % (bank, used[bank], highest[bank]))
    print("total %d words, at most %d in one bank, highest word %d"
          % (sum(used), max(used), max(highest)))
    return 0


def command_rsqrt(arguments):
    """Largest relative error of rsqrt over a spread of inputs."""
    worst = 0.0
    points = set(range(1, 70000))
    for shift in range(0, 33):
        for step in range(-64, 65):
            points.add(max(1, (1 << shift) + step * max(1, (1 << shift) >> 8)))
    for x in sorted(points):
        m, e, clipped = rsqrt(x)
        if not (1 << 14) <= m < (1 << 15):
            print("rsqrt(%d): mantissa %d outside [2^14, 2^15)" % (x, m))
            return 1
        exact = 1.0 / math.sqrt(min(x, (1 << 32) - 1))
        worst = max(worst, abs(m * 2.0 ** -e / exact - 1.0))
    print("rsqrt: %d inputs, largest relative error %.2e" % (len(points), worst))
    return 0 if worst < 2.0 ** -13 else 1


def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of the joint-detection slot.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="run cases and compare with their expected symbols")
    run.add_argument("case", nargs="+")
    dump = commands.add_parser("dump", help="write every intermediate memory image of a case")
    dump.add_argument("case")
    dump.add_argument("--out")
    commands.add_parser("banks", help="check the factor bank map and count words per bank")
    commands.add_parser("rsqrt", help="measure the reciprocal square root error")
    arguments = parser.parse_args()
    handler = {"run": command_run, "dump": command_dump,
               "banks": command_banks, "rsqrt": command_rsqrt}[arguments.command]
    return handler(arguments)


if __name__ == "__main__":
    sys.exit(main())

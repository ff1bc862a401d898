# Detector reference model

# grid unit shift (u = 2**k) and levels per axis, by modulation code
GRID_SHIFT = (9, 8, 7, 7)
AXIS_LEVELS = (2, 4, 8, 8)
AXIS_BITS = (1, 2, 3, 3)

# reciprocal square root seeds, Q2.14, for mantissa index 4 to 15
RSQRT_SEED = (30894, 27945, 25705, 23930, 22479, 21263,
              20225, 19326, 18536, 17837, 17211, 16646)

H_ONE = 1 << 17
H_MIN = -(1 << 19)
H_MAX = (1 << 19) - 1

# exact QR of the identity, the value of both banks after a start
IDENTITY_BANK = (
    dict(q=(16384, 0, 0, 0), r11=4096, r12=(0, 0), r22=(4096, 0), inv=256),
    dict(q=(0, 0, 16384, 0), r11=4096, r12=(0, 0), r22=(-4096, 0), inv=256),
)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat_signed(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def shift_right(value, amount):
    # negative amounts shift left
    return value >> amount if amount >= 0 else value << -amount


def gray(index):
    return index ^ (index >> 1)


def level_of(index, levels):
    return 2 * index - (levels - 1)


def point_bits(index_re, index_im, mod):
    # bit slots, most significant first: I bits then Q bits
    bits = AXIS_BITS[mod]
    code = (gray(index_re) << bits) | gray(index_im)
    return [(code >> (2 * bits - 1 - slot)) & 1 for slot in range(2 * bits)]


def rsqrt(norm):
    # 1/sqrt(norm * 2**-26) = y * 2**(-14 - e), and the mantissa used
    norm = max(norm, 1)
    lead = norm.bit_length() - 1
    exponent = (lead - 24) >> 1
    mantissa = shift_right(norm, 10 + 2 * exponent)
    y = RSQRT_SEED[(mantissa >> 12) - 4]
    for _ in range(2):
        square = (y * y) >> 14
        product = (mantissa * square) >> 16
        y = (y * (49152 - product)) >> 15
    return y, exponent, mantissa


def qr_bank(h_reg):
    """QR of both orderings from the tracked channel (Q2.17 registers)."""
    h = [[(h_reg[i][j][0] >> 4, h_reg[i][j][1] >> 4) for j in range(2)] for i in range(2)]
    (a_re, a_im), (b_re, b_im) = h[0][0], h[1][0]
    (c_re, c_im), (d_re, d_im) = h[0][1], h[1][1]
    norms = (a_re * a_re + a_im * a_im + b_re * b_re + b_im * b_im,
             c_re * c_re + c_im * c_im + d_re * d_re + d_im * d_im)
    cross_re = sat_signed((a_re * c_re + a_im * c_im + b_re * d_re + b_im * d_im) >> 13, 20)
    cross_im = sat_signed((a_re * c_im - a_im * c_re + b_re * d_im - b_im * d_re) >> 13, 20)
    det_re = sat_signed((a_re * d_re - a_im * d_im - b_re * c_re + b_im * c_im) >> 13, 20)
    det_im = sat_signed((a_re * d_im + a_im * d_re - b_re * c_im - b_im * c_re) >> 13, 20)
    columns = ((a_re, a_im, b_re, b_im), (c_re, c_im, d_re, d_im))
    banks = []
    for order in range(2):
        y, e, mantissa = rsqrt(norms[order])
        sign = 1 if order == 0 else -1
        cross = (cross_re, sign * cross_im)
        det = (sign * det_re, sign * det_im)
        banks.append(dict(
            q=tuple(sat_signed(shift_right(v * y, 13 + e), 16) for v in columns[order]),
            r11=clamp(shift_right(mantissa * y, 18 - e), 0, 32767),
            r12=tuple(sat_signed(shift_right(v * y, 15 + e), 16) for v in cross),
            r22=tuple(sat_signed(shift_right(v * y, 15 + e), 16) for v in det),
            inv=clamp(shift_right(y, 6 + e), 0, 4095),
        ))
    return tuple(banks)


def rotate(bank, z):
    """Q^H z of one ordering, in units of z/8 (16 bits)."""
    qa_re, qa_im, qb_re, qb_im = bank["q"]
    (z0_re, z0_im), (z1_re, z1_im) = z
    sums = (qa_re * z0_re + qa_im * z0_im + qb_re * z1_re + qb_im * z1_im,
            qa_re * z0_im - qa_im * z0_re + qb_re * z1_im - qb_im * z1_re,
            -qb_re * z0_re + qb_im * z0_im + qa_re * z1_re - qa_im * z1_im,
            -qb_re * z0_im - qb_im * z0_re + qa_re * z1_im + qa_im * z1_re)
    return tuple(sat_signed(s >> 11, 16) for s in sums)


def square_term(error):
    return clamp(error >> 5, -256, 255) ** 2


def evaluate_terms(bank, rotated, level_re, level_im, enum_mod, slice_mod):
    """Error terms and sliced level indices of one candidate."""
    y1_re, y1_im, y2_re, y2_im = rotated
    r12_re, r12_im = bank["r12"]
    r22_re, r22_im = bank["r22"]
    shift2 = 9 - GRID_SHIFT[enum_mod]
    a_re = (r12_re * level_re - r12_im * level_im) >> shift2
    a_im = (r12_re * level_im + r12_im * level_re) >> shift2
    b_re = (r22_re * level_re - r22_im * level_im) >> shift2
    b_im = (r22_re * level_im + r22_im * level_re) >> shift2
    v_re = sat_signed(y1_re - a_re, 17)
    v_im = sat_signed(y1_im - a_im, 17)
    k1 = GRID_SHIFT[slice_mod]
    m1 = AXIS_LEVELS[slice_mod]
    index_re = clamp((((v_re >> 3) * bank["inv"]) >> (9 + k1)) + m1 // 2, 0, m1 - 1)
    index_im = clamp((((v_im >> 3) * bank["inv"]) >> (9 + k1)) + m1 // 2, 0, m1 - 1)
    e1 = (v_re - ((bank["r11"] * level_of(index_re, m1)) >> (9 - k1)),
          v_im - ((bank["r11"] * level_of(index_im, m1)) >> (9 - k1)))
    e2 = (y2_re - b_re, y2_im - b_im)
    return dict(sliced=square_term(e1[0]) + square_term(e1[1]), enumerated=square_term(e2[0]) + square_term(e2[1]),
                slice=(index_re, index_im), errors=e1 + e2,
                overflow=any(abs(value) > 65535 for value in (y1_re - a_re, y1_im - a_im)))


def evaluate(bank, rotated, level_re, level_im, enum_mod, slice_mod):
    """Metric and sliced level indices of one candidate."""
    terms = evaluate_terms(bank, rotated, level_re, level_im, enum_mod, slice_mod)
    return min(terms["sliced"] + terms["enumerated"], 65535), terms["slice"][0], terms["slice"][1]


def llr_value(min_one, min_zero, shift):
    return clamp((min_one - min_zero) >> shift, -15, 15)


class DetectorModel:
    def __init__(self, num_eval=4):
        self.num_eval = num_eval
        self.start()

    def start(self):
        self.h = [[(H_ONE, 0), (0, 0)], [(0, 0), (H_ONE, 0)]]
        self.banks = [IDENTITY_BANK, IDENTITY_BANK]
        self.last_block = 0
        self.last_decision = ((0, 0), (0, 0))
        self.last_metric = 0
        self.refreshes = 0

    @staticmethod
    def bank_of(index):
        return (((index - 32) & 0xFFFF) >> 6) & 1

    def candidates(self, z, mods, bank_set):
        """All candidates in enumeration order: (metric, order, enum indices, slice indices)."""
        result = []
        for order in range(2):
            enum_mod = mods[1 - order]
            slice_mod = mods[order]
            levels = AXIS_LEVELS[enum_mod]
            bank = bank_set[order]
            rotated = rotate(bank, z)
            for point in range(levels * levels):
                index_re, index_im = point // levels, point % levels
                metric, slice_re, slice_im = evaluate(
                    bank, rotated, level_of(index_re, levels), level_of(index_im, levels),
                    enum_mod, slice_mod)
                result.append((metric, order, (index_re, index_im), (slice_re, slice_im)))
        return result

    def symbol(self, z, ctx):
        index = ctx["index"] & 0xFFFF
        mods = (ctx["mod0"] & 3, ctx["mod1"] & 3)
        bank_set = self.banks[self.bank_of(index)]
        candidates = self.candidates(z, mods, bank_set)

        # per-bit minimums of the enumerated stream
        minimum = [[[65535, 65535] for _ in range(6)] for _ in range(2)]
        for metric, order, enum_index, _ in candidates:
            bits = point_bits(enum_index[0], enum_index[1], mods[1 - order])
            for slot, bit in enumerate(bits):
                if metric < minimum[order][slot][bit]:
                    minimum[order][slot][bit] = metric
        llrs = []
        for stream in range(2):
            order = 1 - stream
            width = 2 * AXIS_BITS[mods[stream]]
            llrs.append([llr_value(minimum[order][slot][1], minimum[order][slot][0],
                                   ctx["llr_shift"] & 15) for slot in range(width)])

        # hard decision: smallest metric, earliest candidate on a tie
        best = candidates[0]
        for candidate in candidates[1:]:
            if candidate[0] < best[0]:
                best = candidate
        metric, order, enum_index, slice_index = best
        enum_levels = AXIS_LEVELS[mods[1 - order]]
        slice_levels = AXIS_LEVELS[mods[order]]
        enum_point = (level_of(enum_index[0], enum_levels), level_of(enum_index[1], enum_levels))
        slice_point = (level_of(slice_index[0], slice_levels), level_of(slice_index[1], slice_levels))
        decision = (slice_point, enum_point) if order == 0 else (enum_point, slice_point)
        self.last_decision = decision
        self.last_metric = metric

        # refresh on the first symbol of a new block, before the update
        block = index >> 6
        if block != self.last_block:
            self.last_block = block
            self.banks[block & 1] = qr_bank(self.h)
            self.refreshes += 1
        self.track(z, decision, mods, ctx["det_mu"] & 31)
        return llrs[0], llrs[1]

    def track(self, z, decision, mods, det_mu):
        """LMS step of the channel estimate on the hard decision."""
        error = []
        for i in range(2):
            acc_re = 0
            acc_im = 0
            for j in range(2):
                h_re, h_im = self.h[i][j]
                level_re, level_im = decision[j]
                scale = GRID_SHIFT[mods[j]] - 7
                acc_re += (h_re * level_re - h_im * level_im) << scale
                acc_im += (h_re * level_im + h_im * level_re) << scale
            error.append((sat_signed(z[i][0] - ((acc_re + 512) >> 10), 12),
                          sat_signed(z[i][1] - ((acc_im + 512) >> 10), 12)))
        self.last_error = tuple(error)
        if det_mu == 0:
            return
        shift = det_mu + 2
        for i in range(2):
            e_re, e_im = error[i]
            for j in range(2):
                level_re, level_im = decision[j]
                k = GRID_SHIFT[mods[j]]
                w_re = (e_re * level_re + e_im * level_im) << k
                w_im = (e_im * level_re - e_re * level_im) << k
                h_re, h_im = self.h[i][j]
                self.h[i][j] = (
                    clamp(h_re + ((w_re + (1 << (shift - 1))) >> shift), H_MIN, H_MAX),
                    clamp(h_im + ((w_im + (1 << (shift - 1))) >> shift), H_MIN, H_MAX))


def pack_llrs(llrs):
    """Six 5-bit fields, the first LLR in bits [4:0], unused fields 0."""
    word = 0
    for slot, value in enumerate(llrs):
        word |= (value & 31) << (5 * slot)
    return word

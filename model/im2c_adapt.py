"""Bit-exact reference of one im2c_adapt update."""

TAPS = 12
WEIGHTS = 6
SAMPLES = 256
PAIRS = 512
HALF_BAND = (-1, 0, 9, 16, 9, 0, -1)

FIRST_SAMPLE = WEIGHTS - 1        # first RX sample with a full regressor
FIRST_PAIR = TAPS - 1             # first pair with a full filter history

# LMS SHIFTS
BACK_SHIFT = 12                   # kernel back-propagation to 19 bits
HALF_BAND_SHIFT = 4               # half-band transpose to 19 bits
PRODUCT_SHIFT = 12                # error times filter output to 19 bits
ACCUMULATE_SHIFT = 8              # each gradient product before accumulation
GRADIENT_SHIFT = 14               # tap gradient accumulator to 19 bits
STEP_SHIFT = 11                   # step size times gradient
GRADIENT_BITS = 37                # tap gradient accumulator

# RLS SHIFTS
P_BITS = 36
P_FRACTION = 44                   # P is held in units of 2^-44
INIT_SHIFT = 8                    # INIT_DIAG is in units of 2^-36
PI_SHIFT = 18                     # P x to 19 bits, units of 2^-26
TERM_SHIFT = 8                    # k pi to units of P
WEIGHT_SHIFT = 10                 # k e to units of 2^-16
FORGET_MIN = 1 << 17

# RECIPROCAL
SEED_BITS = 5
MANTISSA_BITS = 18


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# RECIPROCAL
def seed_table():
    """Seeds of 2^34 / m for m in [2^17, 2^18), indexed by the 5 bits below the leading one."""
    step = 1 << (MANTISSA_BITS - 1 - SEED_BITS)
    seeds = []
    for index in range(1 << SEED_BITS):
        middle = (1 << (MANTISSA_BITS - 1)) + index * step + step // 2
        seeds.append(((1 << 35) // middle + 1) >> 1)
    return seeds


SEEDS = seed_table()


def reciprocal(value):
    """Return (y, z) with value = m * 2^z, m in [2^17, 2^18), y ~ 2^34 / m.

    value must be positive. Two Newton steps follow the table seed, each
    t = (m * y) >> 17, u = 2^18 - t, y = (y * u) >> 17.
    """
    z = value.bit_length() - MANTISSA_BITS
    m = value >> z if z >= 0 else value << -z
    y = SEEDS[(m >> (MANTISSA_BITS - 1 - SEED_BITS)) & ((1 << SEED_BITS) - 1)]
    for _ in range(2):
        t = (m * y) >> 17
        u = (1 << 18) - t
        y = (y * u) >> 17
    return y, z


def forget_inverse(forget):
    """1 / FORGET in units of 2^-16, FORGET clamped to at least 2^17."""
    y, _ = reciprocal(max(forget & 0x3FFFF, FORGET_MIN))
    return y


# P STORAGE
def p_index(i, j):
    if i > j:
        i, j = j, i
    return i * WEIGHTS - i * (i - 1) // 2 + (j - i)


def p_initial(init_diag):
    diagonal = min((init_diag & 0xFFFFFFFF) << INIT_SHIFT, (1 << (P_BITS - 1)) - 1)
    return [diagonal if i == j else 0 for i in range(WEIGHTS) for j in range(i, WEIGHTS)]


# BLOCK WORDS
def unpack_block(block):
    pairs = []
    for word in block["tx"]:
        for half in (word & ((1 << 64) - 1), word >> 64):
            pair = []
            for t in range(2):
                sample = half >> (32 * t)
                pair.append((signed(sample, 16), signed(sample >> 16, 16)))
            pairs.append(pair)
    rx = [(signed(word, 16), signed(word >> 16, 16)) for word in block["rx"]]
    regressor = [signed(word, 18) for word in block["reg"]]
    return pairs, rx, regressor


def pack_block(pairs, rx, regressor):
    """Capture words from pairs [(tx0, tx1)] of (I, Q), rx [(I, Q)] and r values."""
    def sample(value):
        return (value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16

    pair_words = [sample(tx0) | sample(tx1) << 32 for tx0, tx1 in pairs]
    tx = [pair_words[2 * a] | pair_words[2 * a + 1] << 64 for a in range(SAMPLES)]
    return {"tx": tx,
            "rx": [sample(value) for value in rx],
            "reg": [value & 0xFFFFFFFF for value in regressor]}


def coef_words(taps, weights):
    """The 36 words written on coef_data, in coef_index order."""
    return [tap & 0xFFFFFFFF for tap in taps] + [signed(w, 18) & 0xFFFFFFFF for w in weights]


# LMS
def estimate(weights, history):
    return saturate(sum(w * r for w, r in zip(weights, history)) >> 16, 16)


def lms(pairs, rx, regressor, taps, weights_i, weights_q, step_size):
    # errors with the live weights
    errors = [(0, 0)] * SAMPLES
    for m in range(FIRST_SAMPLE, SAMPLES):
        history = [regressor[m - k] for k in range(WEIGHTS)]
        errors[m] = (rx[m][0] - estimate(weights_i, history),
                     rx[m][1] - estimate(weights_q, history))

    # kernel back-propagation
    back = []
    for n in range(SAMPLES):
        total = 0
        for k in range(WEIGHTS):
            if n + k < SAMPLES:
                total += weights_i[k] * errors[n + k][0] + weights_q[k] * errors[n + k][1]
        back.append(saturate(total >> BACK_SHIFT, 19))

    def back_at(m):
        return back[m] if 0 <= m < SAMPLES else 0

    # filter outputs, half-band transpose, gradient
    gradient = [[0, 0] for _ in range(2 * TAPS)]
    for i in range(FIRST_PAIR, PAIRS):
        total = [0, 0]
        for t in range(2):
            acc_i = acc_q = 0
            for k in range(TAPS):
                h_i, h_q = taps[t * TAPS + k]
                u_i, u_q = pairs[i - k][t]
                acc_i += h_i * u_i - h_q * u_q
                acc_q += h_i * u_q + h_q * u_i
            total[0] += saturate(acc_i >> 15, 18)
            total[1] += saturate(acc_q >> 15, 18)

        if i % 2 == 0:
            transpose = 16 * back_at(i // 2 + 1)
        else:
            base = (i - 1) // 2
            transpose = (-back_at(base) + 9 * back_at(base + 1)
                         + 9 * back_at(base + 2) - back_at(base + 3))
        scaled = saturate(transpose >> HALF_BAND_SHIFT, 19)
        q_i = saturate((scaled * total[0]) >> PRODUCT_SHIFT, 19)
        q_q = saturate((scaled * total[1]) >> PRODUCT_SHIFT, 19)

        # q times conj(u)
        for t in range(2):
            for k in range(TAPS):
                u_i, u_q = pairs[i - k][t]
                entry = gradient[t * TAPS + k]
                entry[0] = signed(entry[0] + ((q_i * u_i + q_q * u_q) >> ACCUMULATE_SHIFT), GRADIENT_BITS)
                entry[1] = signed(entry[1] + ((q_q * u_i - q_i * u_q) >> ACCUMULATE_SHIFT), GRADIENT_BITS)

    new_taps = []
    for index in range(2 * TAPS):
        h_i, h_q = taps[index]
        g_i = saturate(gradient[index][0] >> GRADIENT_SHIFT, 19)
        g_q = saturate(gradient[index][1] >> GRADIENT_SHIFT, 19)
        new_taps.append((saturate(h_i + ((step_size * g_i) >> STEP_SHIFT), 16),
                         saturate(h_q + ((step_size * g_q) >> STEP_SHIFT), 16)))
    return new_taps


# RLS
def rls(rx, regressor, weights_i, weights_q, p_state, forget, init_diag):
    forget = max(forget & 0x3FFFF, FORGET_MIN)
    inverse = forget_inverse(forget)
    p = list(p_state) if p_state is not None else p_initial(init_diag)
    weights_i = list(weights_i)
    weights_q = list(weights_q)
    resets = 0

    for n in range(FIRST_SAMPLE, SAMPLES):
        x = [regressor[n - j] for j in range(WEIGHTS)]
        error_i = rx[n][0] - estimate(weights_i, x)
        error_q = rx[n][1] - estimate(weights_q, x)

        # pi = P x
        overflow = False
        pi = []
        for i in range(WEIGHTS):
            total = sum(p[p_index(i, j)] * x[j] for j in range(WEIGHTS)) >> PI_SHIFT
            overflow |= not fits(total, 19)
            pi.append(saturate(total, 19))

        # alpha and gain
        q = sum(x[i] * pi[i] for i in range(WEIGHTS))
        overflow |= q < 0
        gain = [0] * WEIGHTS
        if not overflow:
            y, z = reciprocal((forget << 8) + q)
            for i in range(WEIGHTS):
                total = (pi[i] * y) >> (8 + z)
                overflow |= not fits(total, 19)
                gain[i] = saturate(total, 19)

        if overflow:
            p = p_initial(init_diag)
            resets += 1
            continue

        # weights
        for i in range(WEIGHTS):
            weights_i[i] = saturate(weights_i[i] + ((gain[i] * error_i) >> WEIGHT_SHIFT), 18)
            weights_q[i] = saturate(weights_q[i] + ((gain[i] * error_q) >> WEIGHT_SHIFT), 18)

        # P update and forgetting
        new_p = []
        for i in range(WEIGHTS):
            for j in range(i, WEIGHTS):
                difference = p[p_index(i, j)] - ((gain[i] * pi[j]) >> TERM_SHIFT)
                value = (difference * inverse) >> 16
                overflow |= not fits(difference, P_BITS) or not fits(value, P_BITS)
                new_p.append(value)
        if overflow:
            p = p_initial(init_diag)
            resets += 1
        else:
            p = new_p

    return weights_i, weights_q, p, resets


def update(block, taps, weights, p_state, step_size, forget, init_diag):
    """One adaptation update, bit-exact with im2c_adapt.

    block: capture words, {"tx": 256 words of 128 bits (even pair in [63:0]),
    "rx": 256 words of 32 bits, "reg": 256 words (r sign-extended)}.
    taps: 24 tap words (half 0 k = 0..11, then half 1), I in [15:0], Q in [31:16].
    weights: wI[0..5] then wQ[0..5], 18-bit values (two's complement words or ints).
    p_state: 21 P terms from the previous update (row by row, upper triangle),
    or None after reset, which loads INIT_DIAG * I.
    step_size, forget, init_diag: STEP_SIZE, FORGET and INIT_DIAG.

    Returns (taps, weights, p_state, rls_resets): 24 tap words, 12 weights as
    signed ints, the 21 P terms and the number of overflow reloads of P.
    """
    pairs, rx, regressor = unpack_block(block)
    tap_values = [(signed(word, 16), signed(word >> 16, 16)) for word in taps]
    weight_values = [signed(w, 18) for w in weights]
    weights_i = weight_values[:WEIGHTS]
    weights_q = weight_values[WEIGHTS:]

    new_taps = lms(pairs, rx, regressor, tap_values, weights_i, weights_q, step_size & 0xFFFF)
    new_i, new_q, p, resets = rls(rx, regressor, weights_i, weights_q, p_state, forget, init_diag)

    tap_words = [(i & 0xFFFF) | (q & 0xFFFF) << 16 for i, q in new_taps]
    return tap_words, new_i + new_q, p, resets

# Tubesnout-CHEST reference model

LAYERS = 4
PORTS = 8
WEIGHT = [43, 128, 213, 299, 384, 469, 555, 640, 725, 811, 896, 981]

# Off-diagonal pairs first, then the diagonal
ENTRIES = ([(p1, p2) for p1 in range(PORTS) for p2 in range(p1 + 1, PORTS)]
           + [(p, p) for p in range(PORTS)])


def saturate(value, bits):
    low = -(1 << (bits - 1))
    return min(max(value, low), -low - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def group_count(N):
    return (N + 1) // 2


def group_size(N, g):
    return 12 if N % 2 and g == group_count(N) - 1 else 24


# Interpolation

# Python integers never wrap, so the 17-bit d and the 34-bit smoothing sum
# below are exact, as they are in hardware.
def interpolate_value(a, b, W):
    d = b - a
    y = a + ((d * W + 512) >> 10)
    return saturate(y, 16)


def interpolate_subcarrier(A, N, n):
    q, j = divmod(n + 6, 12)
    L = max(q - 1, 0)
    R = min(q, N - 1)
    W = WEIGHT[j]
    return [[(interpolate_value(A[L][l][c][0], A[R][l][c][0], W),
              interpolate_value(A[L][l][c][1], A[R][l][c][1], W))
             for l in range(LAYERS)]
            for c in range(PORTS)]


def interpolate_slot(A, N):
    return [interpolate_subcarrier(A, N, n) for n in range(12 * N)]


# Covariance

def covariance(residuals):
    S = [0] * 64
    for u, (p1, p2) in enumerate(ENTRIES):
        re = im = 0
        for y in residuals:
            I1, Q1 = y[p1]
            I2, Q2 = y[p2]
            re += I1 * I2 + Q1 * Q2
            im += Q1 * I2 - I1 * Q2
        if p1 == p2:
            S[56 + p1] = re
        else:
            S[2 * u], S[2 * u + 1] = re, im
    return S


# Smoothing

def smooth(S, R, k):
    if R is None:
        return list(S)
    h = 0 if k == 0 else 1 << (k - 1)
    return [saturate(r + ((s - r + h) >> k), 32) for s, r in zip(S, R)]


def smooth_symbol(covariances, stored, k):
    outputs = []
    for g, S in enumerate(covariances):
        V = smooth(S, stored.get(g), k)
        stored[g] = V
        outputs.append(V)
    return outputs


# Field packing

def pack_reals(reals, bits):
    word = 0
    for i, value in enumerate(reals):
        word |= (value & ((1 << bits) - 1)) << (bits * i)
    return word


def unpack_reals(word, bits, count):
    return [to_signed(word >> (bits * i), bits) for i in range(count)]


def pack_complex(values, bits):
    return pack_reals([part for value in values for part in value], bits)


def unpack_complex(word, bits, count):
    reals = unpack_reals(word, bits, 2 * count)
    return list(zip(reals[0::2], reals[1::2]))


# Beats are (tdata, tlast, tuser) tuples
def mark(words):
    last = len(words) - 1
    return [(word, int(i == last), int(i == 0)) for i, word in enumerate(words)]


def check_marks(beats, last_positions, name):
    for i, (_, tlast, tuser) in enumerate(beats):
        if tuser != int(i == 0) or tlast != int(i in last_positions):
            raise ValueError(f"{name} beat {i} has tuser={tuser} tlast={tlast}")


# Anchor and matrix streams

def anchor_slot_beats(A, N):
    return mark([pack_complex(A[r][b], 16) for r in range(N) for b in range(LAYERS)])


def unpack_anchor_slot(beats, N):
    check_marks(beats, {4 * N - 1}, "anchor")
    layers = [unpack_complex(tdata, 16, PORTS) for tdata, _, _ in beats]
    return [layers[LAYERS * r:LAYERS * (r + 1)] for r in range(N)]


def matrix_slot_beats(matrix):
    return mark([pack_complex(layers, 16) for ports in matrix for layers in ports])


# Residual and covariance streams

def resid_symbol_beats(groups):
    beats = []
    for group in groups:
        words = [pack_complex(y, 12) for y in group]
        beats += [(word, tlast, 0) for word, tlast, _ in mark(words)]
    word, tlast, _ = beats[0]
    beats[0] = (word, tlast, 1)
    return beats


def unpack_resid_symbol(beats, N):
    ends = set()
    end = 0
    for g in range(group_count(N)):
        end += group_size(N, g)
        ends.add(end - 1)
    check_marks(beats, ends, "residual")
    groups = []
    start = 0
    for g in range(group_count(N)):
        size = group_size(N, g)
        groups.append([unpack_complex(tdata, 12, PORTS)
                       for tdata, _, _ in beats[start:start + size]])
        start += size
    return groups


def cov_symbol_beats(outputs):
    beats = []
    for V in outputs:
        words = [pack_reals(V[8 * w:8 * w + 8], 32) for w in range(8)]
        beats += [(word, tlast, 0) for word, tlast, _ in mark(words)]
    word, tlast, _ = beats[0]
    beats[0] = (word, tlast, 1)
    return beats


# Whole run after one start

def run(N, k, anchor_beats, resid_beats):
    slot_length = 4 * N
    symbol_length = 12 * N
    if len(anchor_beats) % slot_length or len(resid_beats) % symbol_length:
        raise ValueError("input streams must hold whole slots and symbols")

    # Interpolate every slot
    matrix_beats = []
    for start in range(0, len(anchor_beats), slot_length):
        A = unpack_anchor_slot(anchor_beats[start:start + slot_length], N)
        matrix_beats += matrix_slot_beats(interpolate_slot(A, N))

    # Smooth every symbol against the last one
    cov_beats = []
    stored = {}
    for start in range(0, len(resid_beats), symbol_length):
        groups = unpack_resid_symbol(resid_beats[start:start + symbol_length], N)
        outputs = smooth_symbol([covariance(group) for group in groups], stored, k)
        cov_beats += cov_symbol_beats(outputs)

    return matrix_beats, cov_beats

# Test case generator

import argparse
import random
from pathlib import Path

import chest_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def random_value(rng, bits):
    return rng.getrandbits(bits) - (1 << (bits - 1))


def extreme_value(rng, bits):
    return rng.choice((-(1 << (bits - 1)), (1 << (bits - 1)) - 1))


def full_scale_value(rng, bits):
    choice = rng.getrandbits(2)
    if choice == 0:
        return -(1 << (bits - 1))
    if choice == 1:
        return (1 << (bits - 1)) - 1
    return random_value(rng, bits)


def random_anchors(rng, N, value=random_value):
    return [[[(value(rng, 16), value(rng, 16)) for p in range(model.PORTS)]
             for l in range(model.LAYERS)]
            for r in range(N)]


def random_group(rng, size, value=random_value):
    return [[(value(rng, 12), value(rng, 12)) for p in range(model.PORTS)]
            for t in range(size)]


def random_symbol(rng, N, value=random_value):
    return [random_group(rng, model.group_size(N, g), value)
            for g in range(model.group_count(N))]


def fill_ignored(rng, beats):
    return [(tdata | (rng.getrandbits(64) << 192), tlast, tuser)
            for tdata, tlast, tuser in beats]


def stream(slots, symbols, N):
    anchor_beats = []
    for A in slots:
        anchor_beats += model.anchor_slot_beats(A, N)
    resid_beats = []
    for groups in symbols:
        resid_beats += model.resid_symbol_beats(groups)
    return anchor_beats, resid_beats


def random_case(N, slots, symbols, seed, ignored=False):
    rng = random.Random(seed)
    anchor_beats, resid_beats = stream(
        [random_anchors(rng, N) for _ in range(slots)],
        [random_symbol(rng, N) for _ in range(symbols)], N)
    if ignored:
        resid_beats = fill_ignored(rng, resid_beats)
    return anchor_beats, resid_beats


# Accumulator stress

def accumulate_case(seed):
    rng = random.Random(seed)
    low, high = -2048, 2047
    p1, p2 = 3, 6

    # Start with full-scale values on every port
    symbols = []
    for _ in range(2):
        symbols.append([random_group(rng, 24, extreme_value)])

    # Drive entry (3, 6) to the largest Re in the first symbol
    for y in symbols[0][0]:
        y[p1] = (low, low)
        y[p2] = (low, low)

    # Swing Re negative then Im positive in the second symbol
    for t, y in enumerate(symbols[1][0]):
        y[p1] = (low, low)
        y[p2] = (high, high) if t < 12 else (low, high)

    return stream([], symbols, 2)


# Full-scale corners

def full_scale_case(seed):
    N = 4
    rng = random.Random(seed)
    low, high = -2048, 2047

    # Alternate layer 0 anchors between the 16-bit limits
    A = random_anchors(rng, N, full_scale_value)
    for r in range(N):
        edge = (-32768, 32767) if r % 2 else (32767, -32768)
        A[r][0] = [edge] * model.PORTS

    # Give group 0 set patterns and group 1 a random mix
    symbols = [random_symbol(rng, N, full_scale_value) for _ in range(3)]
    for y in symbols[0][0]:
        for p in range(model.PORTS):
            y[p] = (low, low)
    for y in symbols[1][0]:
        for p in range(model.PORTS):
            y[p] = (low, high) if p % 2 else (low, low)

    return stream([A], symbols, N)


CASES = [
    ("workload", 217, 3, lambda: random_case(217, 1, 2, 101, ignored=True)),
    ("accumulate", 2, 0, lambda: accumulate_case(102)),
    ("edges_n1", 1, 2, lambda: random_case(1, 2, 3, 103)),
    ("edges_n2", 2, 1, lambda: random_case(2, 2, 3, 104)),
    ("edges_n256", 256, 7, lambda: random_case(256, 1, 1, 105)),
    ("k0_full", 4, 0, lambda: full_scale_case(106)),
    ("k7_full", 4, 7, lambda: full_scale_case(107)),
    ("stalls", 21, 2, lambda: random_case(21, 2, 2, 108, ignored=True)),
    ("short", 5, 4, lambda: random_case(5, 1, 2, 109)),
]


def write_beats(path, beats, width):
    digits = (width + 2 + 3) // 4
    with open(path, "w") as out:
        for tdata, tlast, tuser in beats:
            out.write(f"{(tuser << (width + 1)) | (tlast << width) | tdata:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder for the cases")
    cases_dir = parser.parse_args().out

    for name, N, k, build in CASES:
        anchor_beats, resid_beats = build()
        matrix_beats, cov_beats = model.run(N, k, anchor_beats, resid_beats)

        # Write one folder per case
        folder = cases_dir / name
        folder.mkdir(parents=True, exist_ok=True)
        counts = [N, k, len(anchor_beats), len(resid_beats), len(matrix_beats), len(cov_beats)]
        (folder / "config.hex").write_text("".join(f"{value:08x}\n" for value in counts))
        write_beats(folder / "anchor_in.hex", anchor_beats, 256)
        write_beats(folder / "resid_in.hex", resid_beats, 256)
        write_beats(folder / "matrix_out.hex", matrix_beats, 128)
        write_beats(folder / "cov_out.hex", cov_beats, 256)

        print(f"{name}: N={N} k={k}, {len(anchor_beats)} anchor, {len(resid_beats)} residual, "
              f"{len(matrix_beats)} matrix, {len(cov_beats)} covariance beats")

    print(f"wrote {len(CASES)} cases to {cases_dir}")


if __name__ == "__main__":
    main()

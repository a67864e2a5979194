# Reference model self-check

import sys

import chest_model as model


def anchors(N, values):
    A = [[[(0, 0)] * model.PORTS for l in range(model.LAYERS)] for r in range(N)]
    for r, value in enumerate(values):
        A[r][0][0] = value
    return A


def subcarrier(A, N, n):
    return model.interpolate_subcarrier(A, N, n)[0][0]


def constant_group(size, ports):
    y = [(0, 0)] * model.PORTS
    for p, value in ports.items():
        y[p] = value
    return [list(y) for t in range(size)]


# Interior pair, W = 299 and W = 128 (an exact half), and full-scale d at W = 981
def check_interior():
    A = anchors(2, [(1000, -32768), (-3000, 32767)])
    return [subcarrier(A, 2, 9), subcarrier(anchors(2, [(100, 0), (96, 0)]), 2, 7),
            subcarrier(A, 2, 17)], [(-168, -13632), (100, 0), (-2832, 30015)]


def check_lower_edge():
    A = anchors(3, [(111, -222), (333, -444), (555, -666)])
    return [subcarrier(A, 3, n) for n in range(6)], [(111, -222)] * 6


def check_upper_edge():
    A = anchors(3, [(111, -222), (333, -444), (555, -666)])
    return [subcarrier(A, 3, n) for n in range(30, 36)], [(555, -666)] * 6


def check_weights():
    return model.WEIGHT, [round((2 * j + 1) * 1024 / 24) for j in range(12)]


# Entry (1, 4) is u = 9, and diagonal (4, 4) is real 60
def check_covariance():
    S = model.covariance(constant_group(12, {1: (3, 2), 4: (-5, 7)}))
    return [S[18], S[19], S[60]], [-12, -372, 888]


def check_covariance_full_scale():
    S = model.covariance(constant_group(24, {0: (-2048, -2048), 1: (-2048, 2047)}))
    return [S[0], S[1], S[56]], [24 * 2048, 24 * 8386560, 201326592]


def check_smooth_k0():
    return model.smooth([1234, -5], [-99999, 7], 0), [1234, -5]


def check_smooth_k7():
    return model.smooth([1000, -1000, -64, 64], [0, 0, 0, 0], 7), [8, -8, 0, 1]


def check_first_symbol():
    stored = {}
    first = model.smooth_symbol([[640] * 64], stored, 2)
    second = model.smooth_symbol([[0] * 64], stored, 2)
    return [first[0][0], second[0][0], stored[0][0]], [640, 480, 480]


def check_new_value_passes_at_k0():
    stored = {}
    first = model.smooth_symbol([[100] * 64], stored, 0)
    second = model.smooth_symbol([[900] * 64], stored, 0)
    return [first[0][0], second[0][0]], [100, 900]


def check_resid_packing():
    word = model.pack_complex([(-2048, 2047)] + [(0, 0)] * 6 + [(1, -1)], 12)
    return [word & 0xFFFFFF, word >> 168], [0x7FF800, 0xFFF001]


CHECKS = [
    ("interpolation at an interior pair", check_interior),
    ("interpolation at the lower band edge", check_lower_edge),
    ("interpolation at the upper band edge", check_upper_edge),
    ("weight table", check_weights),
    ("covariance entry and diagonal", check_covariance),
    ("covariance at full scale", check_covariance_full_scale),
    ("smoothing at k = 0", check_smooth_k0),
    ("smoothing at k = 7", check_smooth_k7),
    ("first symbol after a start", check_first_symbol),
    ("new covariance passes at k = 0", check_new_value_passes_at_k0),
    ("residual beat packing", check_resid_packing),
]


def main():
    passed = failed = 0
    for name, check in CHECKS:
        try:
            got, expected = check()
        except Exception as error:
            got, expected = f"exception {error!r}", "no exception"
        if got == expected:
            passed += 1
            print(f"PASS {name}")
        else:
            failed += 1
            print(f"FAIL {name}: got {got}, expected {expected}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

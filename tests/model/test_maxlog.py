# Sliced against exhaustive max-log
import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import detector  # noqa: E402


def random_channel(rng, spread):
    h = [[None, None], [None, None]]
    for i in range(2):
        for j in range(2):
            base = 1.0 if i == j else 0.0
            h[i][j] = complex(base + rng.gauss(0, spread), rng.gauss(0, spread))
    return h


def to_register(h):
    return [[(detector.clamp(round(h[i][j].real * detector.H_ONE), detector.H_MIN, detector.H_MAX),
              detector.clamp(round(h[i][j].imag * detector.H_ONE), detector.H_MIN, detector.H_MAX))
             for j in range(2)] for i in range(2)]


def received(rng, h, mods, snr_db):
    points = []
    for mod in mods:
        levels = detector.AXIS_LEVELS[mod]
        unit = 1 << detector.GRID_SHIFT[mod]
        points.append(complex(detector.level_of(rng.randrange(levels), levels) * unit,
                              detector.level_of(rng.randrange(levels), levels) * unit))
    power = (abs(points[0]) ** 2 + abs(points[1]) ** 2) / 2
    sigma = math.sqrt(power / 10 ** (snr_db / 10) / 2)
    z = []
    for i in range(2):
        value = h[i][0] * points[0] + h[i][1] * points[1]
        value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        z.append((detector.clamp(round(value.real), -2048, 2047),
                  detector.clamp(round(value.imag), -2048, 2047)))
    return tuple(z)


def joint_metric(bank, rotated, enum_point, slice_point, enum_mod, slice_mod):
    """Fixed-point metric of one joint point, written out in full."""
    y1_re, y1_im, y2_re, y2_im = rotated
    enum_shift = 9 - detector.GRID_SHIFT[enum_mod]
    slice_shift = 9 - detector.GRID_SHIFT[slice_mod]
    x2 = complex(*enum_point)
    r12 = complex(*bank["r12"]) * x2
    r22 = complex(*bank["r22"]) * x2
    terms = []
    for y1, y2, r12_part, r22_part, x1 in ((y1_re, y2_re, r12.real, r22.real, slice_point[0]),
                                            (y1_im, y2_im, r12.imag, r22.imag, slice_point[1])):
        v = detector.sat_signed(y1 - (int(r12_part) >> enum_shift), 17)
        terms.append(v - ((bank["r11"] * x1) >> slice_shift))
        terms.append(y2 - (int(r22_part) >> enum_shift))
    total = sum(detector.clamp(t >> 5, -256, 255) ** 2 for t in terms)
    return min(total, 65535)


def exhaustive_llrs(bank_set, z, mods, shift):
    """Max-log over all M0*M1 points with the same fixed-point metric."""
    llrs = []
    for stream in range(2):
        order = 1 - stream
        enum_mod, slice_mod = mods[stream], mods[1 - stream]
        bank = bank_set[order]
        rotated = detector.rotate(bank, z)
        enum_levels = detector.AXIS_LEVELS[enum_mod]
        slice_levels = detector.AXIS_LEVELS[slice_mod]
        width = 2 * detector.AXIS_BITS[enum_mod]
        minimum = [[65535, 65535] for _ in range(width)]
        for enum_re in range(enum_levels):
            for enum_im in range(enum_levels):
                bits = detector.point_bits(enum_re, enum_im, enum_mod)
                for slice_re in range(slice_levels):
                    for slice_im in range(slice_levels):
                        metric = joint_metric(
                            bank, rotated,
                            (detector.level_of(enum_re, enum_levels),
                             detector.level_of(enum_im, enum_levels)),
                            (detector.level_of(slice_re, slice_levels),
                             detector.level_of(slice_im, slice_levels)),
                            enum_mod, slice_mod)
                        for slot, bit in enumerate(bits):
                            minimum[slot][bit] = min(minimum[slot][bit], metric)
        llrs.append([detector.llr_value(one, zero, shift) for zero, one in minimum])
    return llrs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=40)
    parser.add_argument("--symbols", type=int, default=25)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--drop-r11", action="store_true",
                        help="evaluate without the r11 x1 term, which must fail")
    args = parser.parse_args()
    if args.drop_r11:
        original = detector.evaluate

        def faulty(bank, *rest, **named):
            return original(dict(bank, r11=0), *rest, **named)
        detector.evaluate = faulty

    rng = random.Random(args.seed)
    compared = 0
    equal = 0
    worst = 0
    for channel in range(args.channels):
        mods = (rng.randrange(3), rng.randrange(3))
        h = random_channel(rng, rng.choice((0.05, 0.2, 0.4)))
        model = detector.DetectorModel()
        bank_set = detector.qr_bank(to_register(h))
        model.banks = [bank_set, bank_set]
        shift = rng.randrange(4, 11)
        snr_db = rng.choice((10, 18, 26))
        for _ in range(args.symbols):
            z = received(rng, h, mods, snr_db)
            got = model.symbol(z, dict(index=0, mod0=mods[0], mod1=mods[1], det_mu=0, llr_shift=shift))
            expected = exhaustive_llrs(bank_set, z, mods, shift)
            for stream in range(2):
                for value, reference in zip(got[stream], expected[stream]):
                    compared += 1
                    equal += value == reference
                    worst = max(worst, abs(value - reference))
        print(f"channel {channel}: mods {mods}, {compared} LLRs so far, {compared - equal} differ")
    share = equal / compared
    print(f"{compared} LLRs, {compared - equal} differ, largest difference {worst}")
    passed = share >= 0.995 and worst <= 2
    print(f"MAXLOG {'PASS' if passed else 'FAIL'}: {100 * share:.2f}% equal (at least 99.5% needed, "
          f"differences at most 2)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

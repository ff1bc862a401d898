# Detector unit test vectors
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import detector  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--segments", type=int, default=3)
    parser.add_argument("--symbols", type=int, default=1500, help="symbols per segment")
    parser.add_argument("--num-eval", type=int, default=4)
    parser.add_argument("--out", required=True, help="folder for stimulus.txt and expect.txt")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    slot = -(-128 // args.num_eval)
    model = detector.DetectorModel(args.num_eval)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stimulus = []
    expect = []
    counts = {}
    refreshes = 0

    for segment in range(args.segments):
        stimulus.append("S")
        model.start()

        # a slowly turning residual channel
        spread = rng.choice((0.05, 0.15, 0.3))
        channel = [[complex(1.0 if i == j else 0.0) + complex(rng.gauss(0, spread), rng.gauss(0, spread))
                    for j in range(2)] for i in range(2)]
        drift = [[cmath.exp(1j * rng.uniform(-0.002, 0.002)) for _ in range(2)] for _ in range(2)]
        det_mu = rng.choice((0, 3, 5, 7, 9, 31)) if segment else 6
        snr_db = rng.choice((14, 20, 28))
        index = rng.choice((0, 65472)) if segment else 0
        mods = (2, 2)
        for number in range(args.symbols):
            # settings change every so often
            if number % 200 == 0 or rng.random() < 0.01:
                mods = (rng.randrange(4), rng.randrange(4))
            shift = rng.randrange(16) if rng.random() < 0.05 else (11, 9, 7, 7)[mods[0]] + rng.randrange(-2, 3)
            channel = [[channel[i][j] * drift[i][j] for j in range(2)] for i in range(2)]

            # received pair, or full-scale noise now and then
            if rng.random() < 0.02:
                z = tuple((rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(2))
            else:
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
                    value = channel[i][0] * points[0] + channel[i][1] * points[1]
                    value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
                    z.append((detector.clamp(round(value.real), -2048, 2047),
                              detector.clamp(round(value.imag), -2048, 2047)))
                z = tuple(z)

            ctx = dict(index=index, mod0=mods[0], mod1=mods[1], det_mu=det_mu, llr_shift=shift)
            before = model.refreshes
            llr0, llr1 = model.symbol(z, ctx)
            refreshes += model.refreshes - before
            counts[mods] = counts.get(mods, 0) + 1
            gap = slot + (rng.randrange(400) if rng.random() < 0.03 else rng.randrange(12))
            fields = [gap, z[0][0], z[0][1], z[1][0], z[1][1], index, mods[0], mods[1], det_mu, shift]
            stimulus.append("Z " + " ".join(str(v) for v in fields))
            expect.append(f"{detector.pack_llrs(llr0):08x} {detector.pack_llrs(llr1):08x}")

            # skipped symbols never reach the detector
            index = (index + (1 + rng.randrange(1, 4) if rng.random() < 0.05 else 1)) & 0xFFFF

    (out / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (out / "expect.txt").write_text("\n".join(expect) + "\n")
    print(f"{len(expect)} symbols, {refreshes} refreshes, {len(counts)} modulation pairs, "
          f"{args.segments} starts, written to {out}")


if __name__ == "__main__":
    main()

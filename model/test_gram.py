# Gram recursion test

import argparse
import os
import sys
import time

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fxap_model as fm  # noqa: E402

FULL_SCALE = 32768


def arguments():
    parser = argparse.ArgumentParser(description="Gram row-0 recursion against direct windowed sums")
    parser.add_argument("--samples", type=int, default=100_000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--slots", type=int, default=fm.FILTERED_SLOTS,
                        help="filtered-reference slots a stream (136 in the design)")
    parser.add_argument("--saturate", type=int, metavar="BITS",
                        help="saturate row 0 at BITS bits instead of wrapping at 48")
    return parser.parse_args()


def level(dbfs):
    return FULL_SCALE * 10 ** (dbfs / 20)


# stimulus
def make_references(rng, samples):
    start = 2 * samples // 5
    end = 3 * samples // 5
    scale = np.full(samples, level(-40))
    scale[start:end] = level(-10)
    noise = rng.standard_normal((fm.REFERENCES, samples)) * scale
    return np.clip(np.rint(noise), -32768, 32767).astype(np.int64), start, end


def make_models(rng):
    envelope = 16384 * 0.9 ** np.arange(fm.MODEL_TAPS)
    models = rng.standard_normal((fm.MODELS, fm.MODEL_TAPS)) * envelope
    return np.clip(np.rint(models), -32768, 32767).astype(np.int64)


# filtered references, all samples at once
def filter_all(references, models):
    # Every product is at most 2^30 in size and 64 of them stay below 2^36, so
    # the 48-bit saturating chain of the model can never engage and a plain
    # integer sum is the same value.
    samples = references.shape[1]
    acc = np.zeros((fm.STREAMS, samples), dtype=np.int64)
    for t in range(fm.MODEL_TAPS):
        coefficient = models[fm.STREAM_MODEL, t][:, None]
        acc[:, t:] += coefficient * references[fm.STREAM_REFERENCE, :samples - t]
    return fm.sat(fm.rsh(acc, 15), 16)


def check_filter(filtered, references, models, windows):
    model = fm.FxapModel()
    words = fm.model_words(models.tolist())
    for first, last in windows:
        model.clear()
        model.load_models(words)
        for n in range(first, last):
            model.n = n
            model.staged = references[:, n].tolist()
            model.output()
            column = model.filter_references()
            settled = first == 0 or n >= first + fm.MODEL_TAPS - 1
            if settled and not np.array_equal(column, filtered[:, n]):
                return n
    return None


# direct windowed sums
def direct_sums(filtered):
    samples = filtered.shape[1]
    streams = filtered.reshape(fm.FILTERS, fm.MICROPHONES, samples)
    lagged = np.zeros((fm.MICROPHONES, fm.ORDER, samples), dtype=np.int64)
    for j in range(fm.ORDER):
        shifted = np.zeros_like(streams)
        shifted[:, :, j:] = streams[:, :, :samples - j]
        lagged[:, j, :] = (streams * shifted).sum(axis=0)
    padded = np.concatenate(
        [np.zeros((fm.MICROPHONES, fm.ORDER, fm.TAPS - 1), dtype=np.int64), lagged], axis=-1)
    return sliding_window_view(padded, fm.TAPS, axis=-1).sum(axis=-1)


def expected_history(rows, n):
    history = np.zeros((fm.MICROPHONES, fm.ORDER, fm.ORDER), dtype=np.int64)
    for i in range(1, min(n, fm.ORDER - 1) + 1):
        history[:, i, :] = rows[:, :, n - i]
    return history * fm.HISTORY_MASK


def main():
    options = arguments()
    rng = np.random.default_rng(options.seed)
    samples = options.samples
    started = time.time()

    references, burst_start, burst_end = make_references(rng, samples)
    models = make_models(rng)
    print(f"stimulus: {samples} samples, -10 dBFS burst from {burst_start} to {burst_end}, "
          f"{options.slots} slots a stream, row 0 "
          + (f"saturating at {options.saturate} bits" if options.saturate else "wrapping at 48 bits"),
          flush=True)

    filtered = filter_all(references, models)
    windows = [(max(0, first), min(samples, last)) for first, last in
               ((0, 300), (burst_start - 100, burst_start + 300), (burst_end - 100, burst_end + 300))]
    mismatch = check_filter(filtered, references, models, windows)
    if mismatch is not None:
        print(f"FAIL: vectorized filtered reference differs from the model at sample {mismatch}")
        return 1
    saturated = int((np.abs(filtered) >= 32767).sum())
    print(f"filtered references: match the model over {sum(b - a for a, b in windows)} samples, "
          f"{saturated} saturated values", flush=True)

    direct = direct_sums(filtered)
    rows = fm.g32(direct)
    print(f"direct sums: done, largest lag-0 value 2^{np.log2(direct[:, 0, :].max()):.2f}, "
          f"{time.time() - started:.1f} s", flush=True)

    # run the model's own recursion
    class Model(fm.FxapModel):
        filtered_slots = options.slots

        def combine_gram(self, new, old):
            if options.saturate is None:
                return super().combine_gram(new, old)
            return fm.sat(fm.sat(self.gram + new, options.saturate) - old, options.saturate)

    model = Model()
    for n in range(samples):
        model.n = n
        model.store_filtered(filtered[:, n])
        model.update_gram()

        if not np.array_equal(model.gram, direct[:, :, n]):
            m, j = np.argwhere(model.gram != direct[:, :, n])[0]
            print(f"FAIL: sample {n}, G[{m}][{j}] is {model.gram[m][j]}, "
                  f"direct sum {direct[m][j][n]}")
            return 1
        history = expected_history(rows, n)
        if not np.array_equal(model.history, history):
            m, i, l = np.argwhere(model.history != history)[0]
            print(f"FAIL: sample {n}, H[{m}][{i}][{l}] is {model.history[m][i][l]}, "
                  f"expected {history[m][i][l]}")
            return 1
        if (n + 1) % 10_000 == 0:
            print(f"sample {n + 1} of {samples}: G and H match, "
                  f"{time.time() - started:.1f} s", flush=True)

    print(f"PASS: {samples} samples, every G[m][j] and H entry matched, "
          f"{time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

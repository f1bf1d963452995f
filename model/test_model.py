# Reference model self-checks

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fxap_model as fm  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def random_samples(rng, count, sigma):
    return np.clip(np.rint(rng.standard_normal(count) * sigma), -32768, 32767).astype(int).tolist()


def random_models(rng):
    envelope = 8192 * 0.85 ** np.arange(fm.MODEL_TAPS)
    models = np.rint(rng.standard_normal((fm.MODELS, fm.MODEL_TAPS)) * envelope)
    return np.clip(models, -32768, 32767).astype(int).tolist()


def loaded_model(rng, valid=True, step_size=0x2000):
    model = fm.FxapModel()
    model.load_models(fm.model_words(random_models(rng)), valid=valid)
    model.write_register(fm.STEP_SIZE, step_size)
    return model


# arithmetic primitives
@check
def primitives():
    assert fm.rsh(3, 1) == 2 and fm.rsh(-3, 1) == -1 and fm.rsh(-1, 1) == 0
    assert fm.rsh(5, 0) == 5 and fm.rsh(5, -3) == 40 and fm.rsh(-5, -1) == -10
    assert fm.rsh(-(1 << 20) - (1 << 19), 20) == -1
    assert fm.sat(1 << 40, 32) == (1 << 31) - 1 and fm.sat(-(1 << 40), 32) == -(1 << 31)
    assert fm.wrap(1 << 47, 48) == -(1 << 47) and fm.wrap(-(1 << 47) - 1, 48) == (1 << 47) - 1
    assert fm.g32((1 << 16) + (1 << 15)) == 2 and fm.wh(-1) == -1 and fm.wh(255) == 0


@check
def saturating_chain():
    rng = np.random.default_rng(1)
    products = rng.integers(-(1 << 44), 1 << 44, size=(20, 64)) * 16
    products[3] = 1 << 45
    products[7] = -(1 << 45)
    total = fm.accumulate48(products)
    for row in range(products.shape[0]):
        acc = 0
        for term in products[row].tolist():
            acc = fm.sat(acc + term, 48)
        assert total[row] == acc, f"row {row}: {total[row]} against {acc}"
    assert total[3] == (1 << 47) - 1 and total[7] == -(1 << 47)


# solve
def diagonal_model(diagonal, errors, step_size, regularization=64):
    model = fm.FxapModel()
    model.write_register(fm.STEP_SIZE, step_size)
    model.write_register(fm.REGULARIZATION, regularization)
    model.gram[:, 0] = (diagonal - model.regularization) << 16
    model.history[:, 1:, 0] = diagonal - model.regularization
    model.errors[:] = errors
    return model


@check
def diagonal_solve_exact():
    errors = [1000, -1000, 32767, -32768, 1, -1, 0, 12345]
    model = diagonal_model(1 << 29, errors, 0x8000)
    solution = model.solve(2)
    assert solution["sh"] == 0, solution["sh"]
    assert solution["D"] == [1 << 29] * fm.ORDER
    assert all(value == 0 for row in solution["L"] for value in row)
    assert solution["c"] == [fm.rsh(e, 1) for e in errors], solution["c"]


@check
def diagonal_solve_scaled():
    errors = [3000, -2000, 100, 0, -32768, 32767, 5, -7]
    for diagonal in (64, 1000, 123457, 9_999_999, (1 << 31) - 1):
        model = diagonal_model(diagonal, errors, 0x1234)
        solution = model.solve(0)
        # One step of the solution, 1/64 of an error sample, is the resolution.
        step = 0x1234 * 2.0 ** (solution["sh"] - 23)
        for e, c in zip(errors, solution["c"]):
            ideal = 0x1234 * (1 << 13) * e / diagonal
            if abs(ideal) < (1 << 23) - 2:
                assert abs(c - ideal) <= step + 1 + abs(ideal) * 2 ** -14, (diagonal, e, c, ideal)
            else:
                assert abs(c) >= (1 << 23) - 1, (diagonal, e, c, ideal)


@check
def solve_against_float():
    rng = np.random.default_rng(2)
    model = loaded_model(rng, step_size=0x0400)

    # Low-pass references give Gram matrices with condition numbers of a few hundred.
    state = np.zeros(fm.REFERENCES)
    for n in range(160):
        state = 0.95 * state + rng.standard_normal(fm.REFERENCES) * 2500
        references = np.clip(np.rint(state), -32768, 32767).astype(int).tolist()
        model.run_sample(references, random_samples(rng, 8, 3000))
    worst = 0.0
    for m in range(fm.MICROPHONES):
        solution = model.last["solve"][m]
        a = np.array(solution["a"], dtype=float)
        ideal = model.step_size * (1 << 13) * np.linalg.solve(a, np.array(solution["e"], dtype=float))
        error = np.abs(np.array(solution["c"]) - ideal).max() / np.abs(ideal).max()
        worst = max(worst, error)
    assert worst < 1e-3, f"relative coefficient error {worst:.2e}"


# registers
@check
def regularization_floor():
    model = fm.FxapModel()
    assert model.read_register(fm.REGULARIZATION) == (4096, fm.OKAY)
    for written, stored in ((0, 64), (63, 64), (64, 64), (65, 65), (0x12345678, 0x345678),
                            (0x01000010, 64)):
        model.write_register(fm.REGULARIZATION, written)
        assert model.read_register(fm.REGULARIZATION)[0] == stored, (written, stored)


@check
def register_map():
    model = fm.FxapModel()
    assert model.read_register(fm.ID) == (0x46584150, fm.OKAY)
    assert model.read_register(fm.CONFIG) == (0x1310, fm.OKAY)
    assert model.read_register(0x003C) == (0, fm.SLVERR)
    assert model.write_register(0x0058, 1) == fm.SLVERR
    assert model.write_register(fm.ID, 5) == fm.OKAY
    assert model.read_register(fm.ID + 3)[0] == 0x46584150
    model.write_register(fm.STEP_SIZE, 0x12345)
    assert model.read_register(fm.STEP_SIZE)[0] == 0x2345


@check
def model_writes():
    rng = np.random.default_rng(3)
    words = fm.model_words(random_models(rng))
    model = fm.FxapModel()
    model.load_models(words)
    assert model.bank_words(16) == words
    assert model.read_register(fm.MODEL_ADDR)[0] == 0
    assert model.read_register(fm.CONTROL)[0] == 1
    model.write_register(fm.MEM_SELECT, (77 << 8) | 16)
    low = model.read_register(fm.MEM_DATA_LO)[0]
    high = model.read_register(fm.MEM_DATA_HI)[0]
    assert (high << 32) | low == words[77]


# stream input
@check
def channel_checks():
    model = fm.FxapModel()
    assert model.feed(fm.stream_word(14, 5)) == []
    assert model.feed(fm.stream_word(255, 5)) == []
    assert model.feed(fm.stream_word(3, 5)) == []
    assert model.error_channel == 2 and model.error_order == 1
    for r in range(fm.REFERENCES):
        released = model.feed(fm.stream_word(r, 100) | 0xAB000000)
        assert released == ([] if r < 5 else [0, 0x10000, 0x20000, 0x30000]), released
        assert model.feed(fm.stream_word(0, 1)) == []
    assert model.error_order == 7, model.error_order
    assert list(model.references[:, 0]) == [100] * fm.REFERENCES
    for m in range(fm.MICROPHONES):
        model.feed(fm.stream_word(6 + m, -m))
    assert model.n == 1 and model.expected_channel == 0
    assert model.read_register(fm.STATUS)[0] >> 16 == 1
    model.write_register(fm.ERR_ORDER, 0)
    assert model.error_order == 0 and model.error_channel == 2
    for _ in range(0x10005):
        model.feed(fm.stream_word(20, 0))
    assert model.read_register(fm.ERR_CHANNEL)[0] == 0xFFFF


# models not valid
@check
def silent_without_models():
    rng = np.random.default_rng(4)
    model = loaded_model(rng, valid=False, step_size=0xFFFF)
    for n in range(6):
        words = model.run_sample(random_samples(rng, 6, 10000), random_samples(rng, 8, 10000))
        assert words == [s << 16 for s in range(fm.SPEAKERS)], (n, words)
        assert not model.weights.any() and not any(model.weight_words())
    assert model.gram.any()

    model.write_register(fm.CONTROL, 1)
    heard = 0
    for n in range(4):
        words = model.run_sample(random_samples(rng, 6, 10000), random_samples(rng, 8, 10000))
        heard += any(word & 0xFFFF for word in words)
    assert model.weights.any() and heard

    model.write_register(fm.CONTROL, 0)
    model.run_sample(random_samples(rng, 6, 10000), random_samples(rng, 8, 10000))
    assert not model.weights.any()
    words = model.run_sample(random_samples(rng, 6, 10000), random_samples(rng, 8, 10000))
    assert words == [s << 16 for s in range(fm.SPEAKERS)], words


# output phase
@check
def output_word():
    model = fm.FxapModel()
    model.weights[0][0] = 1 << 30
    model.weights[4][0] = -(1 << 29)
    model.weights[1][0] = (1 << 31) - 1
    model.weights[5][0] = (1 << 31) - 1
    model.partial = [1 << 20, 0, 0, -(1 << 47)]
    references = [20000, 20000, 0, 0, 0, 0]
    words = model.run_sample(references, [0] * 8)
    expected0 = fm.sat(fm.rsh((1 << 20) + (1 << 22) * 20000 - (1 << 21) * 20000, 23), 16)
    assert words[0] == expected0 & 0xFFFF, (hex(words[0]), expected0)
    assert words[1] == 0x10000 | 0x7FFF, hex(words[1])
    assert words[3] == 0x30000 | 0x8000, hex(words[3])


# filtered-x and update against plain loops
@check
def sample_against_loops():
    rng = np.random.default_rng(6)
    model = loaded_model(rng, step_size=0x4000)
    for n in range(140):
        model.run_sample(random_samples(rng, 6, 10000), random_samples(rng, 8, 4000))
    weights = model.weights.tolist()
    n = model.n
    words = model.run_sample(random_samples(rng, 6, 10000), random_samples(rng, 8, 4000))
    assert words[0] >> 16 == 0

    def x(r, sample):
        return int(model.references[r][sample % fm.REFERENCE_SLOTS]) if sample >= 0 else 0

    def xf(q, sample):
        return int(model.filtered[q][sample % fm.FILTERED_SLOTS])

    # filtered references
    for q in range(0, fm.STREAMS, 7):
        f, m = divmod(q, 8)
        r, s = divmod(f, 4)
        acc = 0
        for t in range(fm.MODEL_TAPS):
            acc = fm.sat(acc + int(model.models[4 * m + s][t]) * x(r, n - t), 48)
        assert xf(q, n) == fm.sat(fm.rsh(acc, 15), 16), q

    # weights and next output
    c = model.last["c"].tolist()
    partial = [0] * fm.SPEAKERS
    for f in range(fm.FILTERS):
        r, s = divmod(f, 4)
        block = 0
        for k in range(fm.TAPS):
            acc = 0
            for m in range(fm.MICROPHONES):
                for p in range(fm.ORDER):
                    acc = fm.sat(acc + c[m][p] * xf(8 * f + m, n - p - k), 48)
            assert model.last["acc"][f][k] == acc, (f, k)
            weight = fm.sat(weights[f][k] - fm.rsh(acc, 14), 32)
            assert model.weights[f][k] == weight, (f, k)
            if k >= 1:
                block += fm.wh(weight) * x(r, n + 1 - k)
            if k % model.lanes == model.lanes - 1:
                partial[s] = fm.sat(partial[s] + block, 48)
                block = 0
    assert model.partial == partial, (model.partial, partial)


# memory layout and recursion through the whole sample
@check
def layout_and_gram():
    rng = np.random.default_rng(5)
    model = loaded_model(rng)
    filtered = []
    for n in range(150):
        references = random_samples(rng, 6, 10000)
        model.run_sample(references, random_samples(rng, 8, 2000))
        filtered.append(model.last["xf"].copy())
        slot = n % fm.REFERENCE_SLOTS
        for r in range(fm.REFERENCES):
            word = model.bank_word(17, 2 * slot + r // 3)
            assert fm.wrap((word >> (16 * (r % 3))) & 0xFFFF, 16) == references[r]
    n = model.n - 1

    for q in (0, 14, 15, 100, 191):
        position = n % fm.FILTERED_SLOTS
        word = model.bank_word(q // 15, 34 * (q % 15) + position // 4)
        assert fm.wrap((word >> (16 * (position % 4))) & 0xFFFF, 16) == filtered[-1][q]
    assert model.bank_word(12, 34 * 12) == 0 and model.bank_word(0, 510) == 0

    for f in (0, 5, 23):
        for k in (0, 1, 127):
            word = model.bank_word(13 + f % 3, 64 * (f // 3) + k // 2)
            assert fm.wrap((word >> (32 * (k % 2))) & 0xFFFFFFFF, 32) == model.weights[f][k]

    series = np.array(filtered).T.reshape(fm.FILTERS, fm.MICROPHONES, -1)
    for m in range(fm.MICROPHONES):
        for j in range(fm.ORDER):
            direct = sum(int(series[f, m, n - k]) * int(series[f, m, n - j - k])
                         for f in range(fm.FILTERS) for k in range(fm.TAPS) if n - j - k >= 0)
            word = model.bank_word(18, 8 * m + j)
            assert word >> 48 == 0 and fm.wrap(word, 48) == direct, (m, j)
            assert model.gram[m][j] == direct

    entries = fm.HISTORY_ENTRIES
    for m in (0, 7):
        for e, (i, l) in enumerate(entries):
            word = model.bank_word(18, 64 + 14 * m + e // 2)
            value = fm.wrap((word >> (32 * (e % 2))) & 0xFFFFFFFF, 32)
            assert value == model.history[m][i][l], (m, i, l)
    assert model.bank_word(18, 176) == 0


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print(f"ok   {function.__name__}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

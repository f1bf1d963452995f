# Test vector generator

import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import fxap_model as fm  # noqa: E402

MASK64 = (1 << 64) - 1
FULL_SCALE = 32768


class Noise:
    """SplitMix64 source with an integer Gaussian, identical on every host."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def gaussian(self, sigma):
        # Twelve uniform terms give a standard deviation of 2^17.
        total = sum(2 * (self.next() >> 48) - 0xFFFF for _ in range(12))
        return fm.sat(fm.rsh(total * sigma, 17), 16)


def decaying_response(noise, taps, first, numerator, denominator, delay=0):
    response = [0] * taps
    envelope = first
    for t in range(delay, taps):
        response[t] = noise.gaussian(envelope)
        envelope = envelope * numerator // denominator
    return response


def convolve_at(response, signal, n):
    return sum(response[t] * signal[n - t] for t in range(min(len(response), n + 1)))


def clipped(value, bits, shift=0):
    rounded = fm.rsh(value, shift)
    return int(rounded != fm.sat(rounded, bits))


def dbfs(level):
    return round(FULL_SCALE * 10 ** (level / 20))


# closed loop around the model
def run_case(name, samples, step_size, regularization, models, primary, references,
             upper_bits=None):
    model = fm.FxapModel()
    model.write_register(fm.STEP_SIZE, step_size)
    model.write_register(fm.REGULARIZATION, regularization)
    words = fm.model_words(models)
    model.load_models(words)

    stream = []
    antinoise = []
    gram = []
    outputs = [[] for _ in range(fm.SPEAKERS)]
    statistics = {"xf saturated": 0, "c saturated": 0, "y saturated": 0, "e saturated": 0}

    for n in range(samples):
        released = []
        for r in range(fm.REFERENCES):
            word = fm.stream_word(r, references[r][n])
            if upper_bits:
                word |= upper_bits[(n * fm.CHANNELS + r) % len(upper_bits)] << 24
            stream.append(word)
            released += model.feed(word)
        antinoise += released
        for s, word in enumerate(released):
            outputs[s].append(fm.wrap(word & 0xFFFF, 16))
        formed = model.last_output
        statistics["y saturated"] += sum(
            clipped(fm.rsh(fm.sat(formed["Y"][s] + formed["T"][s], 48), 23), 16)
            for s in range(fm.SPEAKERS))

        # microphones hear the disturbance and the speakers
        for m in range(fm.MICROPHONES):
            pressure = sum(convolve_at(primary[m][r], references[r], n)
                           for r in range(fm.REFERENCES))
            pressure += sum(convolve_at(models[4 * m + s], outputs[s], n)
                            for s in range(fm.SPEAKERS))
            error = fm.sat(fm.rsh(pressure, 15), 16)
            statistics["e saturated"] += clipped(fm.rsh(pressure, 15), 16)
            word = fm.stream_word(fm.REFERENCES + m, error)
            if upper_bits:
                word |= upper_bits[(n * fm.CHANNELS + fm.REFERENCES + m) % len(upper_bits)] << 24
            stream.append(word)
            model.feed(word)

        statistics["xf saturated"] += sum(clipped(int(acc), 16, 15) for acc in model.last["filter_acc"])
        statistics["c saturated"] += sum(clipped(model.step_size * u, 24, 23 - solution["sh"])
                                         for solution in model.last["solve"] for u in solution["u"])
        gram += model.gram_words()
        print(f"{name}: sample {n} done, anti-noise "
              + " ".join(f"{value:6d}" for value in model.last_output["y"]), flush=True)

    if model.error_channel or model.error_order:
        raise RuntimeError(f"{name}: the model dropped stream words")
    return {
        "params": [samples, step_size, regularization, 1],
        "models": words,
        "stream": stream,
        "antinoise": antinoise,
        "gram": gram,
        "weights_last": model.weight_words(),
    }, statistics


def write_case(name, files):
    folder = os.path.join(HERE, name)
    os.makedirs(folder, exist_ok=True)
    digits = {"params": 8, "models": 16, "stream": 8, "antinoise": 8, "gram": 16,
              "weights_last": 16}
    for key, values in files.items():
        path = os.path.join(folder, key + ".hex")
        with open(path, "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits[key]}x}\n")
        print(f"{name}: wrote {len(values)} lines to {key}.hex")


# workload case
def workload():
    noise = Noise(0x5EED0001)
    samples = 6
    models = [decaying_response(noise, fm.MODEL_TAPS, 8192, 7, 8, delay=M % 3)
              for M in range(fm.MODELS)]
    primary = [[decaying_response(noise, 32, 1536, 13, 16) for _ in range(fm.REFERENCES)]
               for _ in range(fm.MICROPHONES)]
    level = dbfs(-10)
    references = [[noise.gaussian(level) for _ in range(samples)] for _ in range(fm.REFERENCES)]
    return run_case("workload", samples, 0x2000, 4096, models, primary, references)


# burst case
def burst():
    noise = Noise(20)
    samples = 4

    # One pothole hit reaches all six accelerometers, a -10 dBFS burst that
    # ends in two full-scale peaks. Full-scale first model taps then drive the
    # filtered references, the coefficients and the outputs into saturation.
    common = [noise.gaussian(dbfs(-10)) for _ in range(samples - 2)] + [-32768, -32768]
    references = [[fm.sat(common[n] + noise.gaussian(dbfs(-40)), 16) for n in range(samples)]
                  for _ in range(fm.REFERENCES)]
    response = decaying_response(noise, fm.MODEL_TAPS, 32767, 3, 4)
    response[0] = -32768
    models = [[fm.sat(value + noise.gaussian(64), 16) for value in response]
              for _ in range(fm.MODELS)]
    path = decaying_response(noise, 32, 32767, 3, 4)
    primary = [[path] * fm.REFERENCES for _ in range(fm.MICROPHONES)]
    upper_bits = [0x00, 0xA5, 0xFF, 0x3C]
    return run_case("burst", samples, 0xFFFF, 0, models, primary, references, upper_bits)


def main():
    start = time.time()
    for name, build, required in (("workload", workload, ()),
                                  ("burst", burst, ("xf saturated", "y saturated"))):
        files, statistics = build()
        print(f"{name}: " + ", ".join(f"{key} {value}" for key, value in statistics.items()))
        missing = [key for key in required if statistics[key] == 0]
        if missing:
            raise RuntimeError(f"{name}: no case of {', '.join(missing)}")
        write_case(name, files)
    print(f"generated in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()

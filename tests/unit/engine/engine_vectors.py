import cmath
import json
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import precoder_model as model  # noqa: E402

OP_END = 0
OP_SNAPSHOT = 1
OP_RUN = 2
OP_DUMP = 3
OP_PROJECT = 4

MASK40 = (1 << 40) - 1


# COMMAND WORDS

def command(op, flag=0, shift=0, steps=0, breakdown=0, null=0, vector=None):
    word = op | (flag << 4) | (shift << 5) | (steps << 12) | (breakdown << 16) | (null << 32)
    if vector is not None:
        word |= pack_vector(vector) << 64
    return word


def pack_vector(vector):
    word = 0
    for n, (re, im) in enumerate(vector):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * n)
    return word


def write_commands(path, commands):
    with open(path, "w") as handle:
        for word in commands + [command(OP_END)]:
            handle.write("%0272x\n" % word)


# SNAPSHOT SOURCES

def clip16(x):
    return max(-32768, min(32767, int(round(x))))


def steering(k, antennas=range(32), scale=1.0):
    a = [0j] * 32
    for n in antennas:
        a[n] = scale * cmath.exp(2j * cmath.pi * k * n / 32)
    return a


def snapshot(rng, directions, amplitude, noise):
    s = [0j] * 32
    for direction in directions:
        gain = amplitude * complex(rng.gauss(0, 1), rng.gauss(0, 1)) / 1.4142
        for n in range(32):
            s[n] += gain * direction[n]
    return [(clip16(x.real + rng.gauss(0, noise)), clip16(x.imag + rng.gauss(0, noise))) for x in s]


# CASES

def weight_frame(rng, layers, direction=None):
    beats = []
    for layer in range(layers):
        column = []
        for n in range(32):
            value = complex(rng.gauss(0, 3000), rng.gauss(0, 3000))
            if direction is not None and layer == 0:
                value = 16000 * direction[n] + 0.3 * value
            column.append((clip16(value.real), clip16(value.imag)))
        beats.extend(model.vector_to_beats(column))
    return beats


def run_case(name, snapshots, shift, steps, breakdown=0x10, null=0x800, empty=False, columns=None):
    partition = model.Partition(cov_shift=shift, lanczos_steps=steps, breakdown_level=breakdown,
                                null_level=null)
    commands = []
    for index, s in enumerate(snapshots):
        partition.snapshot(s)
        commands.append(command(OP_SNAPSHOT, flag=int(index == 0), shift=shift, vector=s))
    diag = list(partition.shadow_diag)
    off = dict(partition.shadow_off)
    if empty:
        partition.snapshots = 0
    partition.window_end()
    commands.append(command(OP_RUN, flag=int(empty), steps=steps, breakdown=breakdown, null=null))
    commands.append(command(OP_DUMP))
    projections = []
    for prg, beats in enumerate(columns or []):
        layers = len(beats) // 8
        commands.append(command(OP_PROJECT, shift=prg, steps=layers))
        projections.append({"prg": prg, "beats": beats,
                            "output": partition.project_frame(beats, layers)})
    expected = {
        "projections": projections,
        "runs": [{
            "vectors": len(partition.basis),
            "kept": partition.kept,
            "alpha": partition.alpha,
            "beta": partition.beta,
            "basis": partition.basis,
        }],
        "banks": {"active": bank_words(diag, off) if not empty else None},
    }
    return name, commands, expected


def bank_words(diag, off):
    words = [0] * 256
    for n, (i, j) in enumerate(model.UPPER_PAIRS):
        re, im = off[(i, j)]
        entry = (re & 0xFFFFFFFF) | ((im & 0xFFFFFFFF) << 32)
        words[n >> 1] |= entry << (64 * (n & 1))
    for i in range(32):
        words[248 + (i >> 2)] |= (diag[i] & 0xFFFFFFFF) << (32 * (i & 3))
    return words


def window_case(rng):
    """Three windows: saturation, then clearing of each bank by its first snapshot."""
    commands = []
    partitions = []
    expected_runs = []
    windows = [
        [[(rng.choice([-32768, 32767, -32767]), rng.choice([-32768, 32767])) for _ in range(32)]
         for _ in range(5)],
        [snapshot(rng, [steering(3)], 6000, 500) for _ in range(4)],
        [snapshot(rng, [steering(11)], 3000, 900) for _ in range(3)],
    ]
    shifts = [0, 6, 3]
    banks = []
    for window, shift in zip(windows, shifts):
        partition = model.Partition(cov_shift=shift, lanczos_steps=8)
        for index, s in enumerate(window):
            partition.snapshot(s)
            commands.append(command(OP_SNAPSHOT, flag=int(index == 0), shift=shift, vector=s))
        banks.append(bank_words(partition.shadow_diag, partition.shadow_off))
        partition.window_end()
        commands.append(command(OP_RUN, steps=8, breakdown=0x10, null=0x800))
        partitions.append(partition)
        expected_runs.append({
            "vectors": len(partition.basis),
            "kept": partition.kept,
            "alpha": partition.alpha,
            "beta": partition.beta,
            "basis": partition.basis,
        })
    commands.append(command(OP_DUMP))
    # Bank 1 takes windows 1 and 3, bank 0 window 2; bank 1 is active at the end.
    expected = {"runs": expected_runs, "banks": {"bank0": banks[1], "bank1": banks[2]}}
    return "windows", commands, expected


def cases():
    rng = random.Random(20261222)
    result = []
    beam = steering(5)
    result.append(run_case("beam_clean", [snapshot(rng, [beam], 9000, 0) for _ in range(12)], 8, 8))
    result.append(run_case("beam_noise", [snapshot(rng, [beam], 9000, 400) for _ in range(16)], 8, 8))
    dual = [steering(5, range(16)), steering(5, range(16, 32), 0.9)]
    result.append(run_case("dual_pol", [snapshot(rng, dual, 8000, 150) for _ in range(16)], 8, 8,
                           columns=[weight_frame(rng, 3, dual[0]), weight_frame(rng, 8)]))
    result.append(run_case("noise_full", [snapshot(rng, [], 0, 5000) for _ in range(24)], 6, 8,
                           breakdown=0))
    result.append(run_case("noise_steps5", [snapshot(rng, [], 0, 3000) for _ in range(10)], 4, 5,
                           breakdown=0))
    result.append(run_case("beam_steps0", [snapshot(rng, [beam], 2000, 100) for _ in range(6)], 2, 0))
    result.append(run_case("noise_steps12", [snapshot(rng, [steering(9)], 12000, 2500) for _ in range(8)],
                           10, 12, breakdown=0))
    result.append(run_case("all_zero", [[(0, 0)] * 32 for _ in range(3)], 8, 8))
    result.append(run_case("run_empty", [snapshot(rng, [beam], 9000, 0) for _ in range(2)], 8, 8,
                           empty=True, columns=[weight_frame(rng, 2)]))
    result.append(window_case(rng))
    return result


# MAC LANE

def mac_vectors(rng, count=4000):
    specials = [-(1 << 17), (1 << 17) - 1, 0, 1, -1]

    def operand():
        if rng.random() < 0.3:
            return rng.choice(specials)
        return rng.randrange(-(1 << 17), 1 << 17)

    lines = []
    results = []
    # The bench's latency probe (1 * 1) leaves 1 in the accumulator.
    acc = (1, 0)
    for index in range(count):
        op = rng.randrange(4)
        conj_a = rng.randrange(2)
        conj_b = rng.randrange(2)
        a = (operand(), operand())
        b = (operand(), operand())
        addend = (rng.randrange(-(1 << 39), 1 << 39), rng.randrange(-(1 << 39), 1 << 39))
        tag = index & 0xFF
        gap = rng.choice([0, 0, 0, 1, 2])
        aa = (a[0], -a[1]) if conj_a else a
        bb = (b[0], -b[1]) if conj_b else b
        p = model.cmul(aa, bb)
        if op == 0:
            value = p
        elif op == 1:
            value = (acc[0] + p[0], acc[1] + p[1])
        elif op == 2:
            value = (acc[0] - p[0], acc[1] - p[1])
        else:
            value = (addend[0] + p[0], addend[1] + p[1])
        acc = (wrap40(value[0]), wrap40(value[1]))
        word = (op | (conj_a << 2) | (conj_b << 3) | (gap << 4)
                | ((a[0] & 0x3FFFF) | ((a[1] & 0x3FFFF) << 18)) << 8
                | ((b[0] & 0x3FFFF) | ((b[1] & 0x3FFFF) << 18)) << 44
                | ((addend[0] & MASK40) | ((addend[1] & MASK40) << 40)) << 80
                | tag << 160)
        lines.append("%042x" % word)
        results.append(((acc[0] & MASK40) | ((acc[1] & MASK40) << 40), tag))
    return lines, results


def wrap40(x):
    x &= MASK40
    return x - (1 << 40) if x >> 39 else x


# CHECKS

def hex_value(text):
    return int(text.lower().replace("x", "0").replace("z", "0"), 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_case(directory, expected):
    failures = []
    with open(os.path.join(directory, "runs.txt")) as handle:
        runs = [line.split() for line in handle if line.startswith("RUN")]
    if len(runs) != len(expected["runs"]):
        return ["%d runs reported, %d expected" % (len(runs), len(expected["runs"]))]
    for number, (fields, want) in enumerate(zip(runs, expected["runs"])):
        vectors = int(fields[1])
        kept = int(fields[2])
        alpha = [signed(hex_value(x), 48) for x in fields[4:12]]
        beta = [signed(hex_value(x), 48) for x in fields[12:19]]
        basis_words = [hex_value(x) for x in fields[19:19 + 128]]
        k = want["vectors"]
        if vectors != k:
            failures.append("run %d: K %d, model %d" % (number, vectors, k))
            continue
        if kept != want["kept"]:
            failures.append("run %d: kept %d, model %d" % (number, kept, want["kept"]))
        if alpha[:len(want["alpha"])] != want["alpha"]:
            failures.append("run %d: alpha %s, model %s" % (number, alpha, want["alpha"]))
        if beta[:max(k - 1, 0)] != want["beta"][:max(k - 1, 0)]:
            failures.append("run %d: beta %s, model %s" % (number, beta, want["beta"]))
        for v in range(k):
            got = []
            for n in range(32):
                word = basis_words[16 * v + n // 2] >> (32 * (n & 1))
                got.append((signed(word, 16), signed(word >> 16, 16)))
            want_vector = [tuple(x) for x in want["basis"][v]]
            if got != want_vector:
                bad = [n for n in range(32) if got[n] != want_vector[n]]
                failures.append("run %d: basis vector %d differs at %s (first %s, model %s)"
                                % (number, v, bad[:6], got[bad[0]], want_vector[bad[0]]))
    for number, projection in enumerate(expected.get("projections", [])):
        with open(os.path.join(directory, "projected%d.hex" % number)) as handle:
            words = [hex_value(x) for line in handle for x in line.split("//")[0].split()]
        got = words[64 * projection["prg"]:64 * projection["prg"] + len(projection["output"])]
        bad = [b for b in range(len(got)) if got[b] != projection["output"][b]]
        if bad:
            failures.append("projection %d: %d beats differ, first %d: %032x, model %032x"
                            % (number, len(bad), bad[0], got[bad[0]], projection["output"][bad[0]]))
    banks = {}
    for bank in (0, 1):
        with open(os.path.join(directory, "bank%d.hex" % bank)) as handle:
            banks["bank%d" % bank] = [hex_value(x) for x in handle.read().split()]
    with open(os.path.join(directory, "active.txt")) as handle:
        active = int(handle.read().split()[0])
    for name, words in expected["banks"].items():
        if words is None:
            continue
        got = banks["bank%d" % active] if name == "active" else banks[name]
        bad = [a for a in range(256) if got[a] != words[a]]
        if bad:
            failures.append("%s: %d words differ, first at %d: %032x, model %032x"
                            % (name, len(bad), bad[0], got[bad[0]], words[bad[0]]))
    return failures


def check_mac(directory):
    with open(os.path.join(directory, "mac_expected.json")) as handle:
        expected = json.load(handle)
    with open(os.path.join(directory, "mac_results.txt")) as handle:
        got = [tuple(int(x, 16) for x in line.split()) for line in handle if line.strip()]
    if len(got) != len(expected):
        return ["%d lane results, %d expected" % (len(got), len(expected))]
    return ["op %d: %020x tag %d, model %020x tag %d" % (i, g[0], g[1], e[0], e[1])
            for i, (g, e) in enumerate(zip(got, expected)) if tuple(g) != tuple(e)][:10]


def main():
    action = sys.argv[1]
    root = sys.argv[2]
    if action == "generate":
        os.makedirs(root, exist_ok=True)
        lines, results = mac_vectors(random.Random(7))
        with open(os.path.join(root, "mac_ops.hex"), "w") as handle:
            handle.write("\n".join(lines + ["%042x" % (1 << 7)]) + "\n")
        with open(os.path.join(root, "mac_expected.json"), "w") as handle:
            json.dump(results, handle)
        names = []
        for name, commands, expected in cases():
            directory = os.path.join(root, name)
            os.makedirs(directory, exist_ok=True)
            write_commands(os.path.join(directory, "commands.hex"), commands)
            for number, projection in enumerate(expected.get("projections", [])):
                words = [0] * 256
                for beat, word in enumerate(projection["beats"]):
                    words[64 * projection["prg"] + beat] = word
                with open(os.path.join(directory, "weights%d.hex" % number), "w") as handle:
                    handle.write("".join("%032x\n" % word for word in words))
            with open(os.path.join(directory, "expected.json"), "w") as handle:
                json.dump(expected, handle)
            names.append(name)
        print(" ".join(names))
    elif action == "check":
        failures = check_mac(root) if sys.argv[3] == "mac" else None
        if failures is None:
            directory = os.path.join(root, sys.argv[3])
            with open(os.path.join(directory, "expected.json")) as handle:
                expected = json.load(handle)
            failures = check_case(directory, expected)
        for line in failures:
            print("FAIL %s: %s" % (sys.argv[3], line))
        if not failures:
            print("PASS %s" % sys.argv[3])
        sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import precoder_model as model


def rsqrt_vectors(path):
    rng = random.Random(7)
    values = [1, (1 << 48) - 1]
    for k in range(48):
        values += [1 << k, (1 << (k + 1)) - 1]
    for m18 in range(1 << 16, 1 << 18):
        values.append(m18 << 14)
    for _ in range(20000):
        bits = rng.randint(1, 48)
        values.append(rng.randint(1 << (bits - 1), (1 << bits) - 1))
    with open(path, "w") as out:
        for x in values:
            y, s, m18 = model.rsqrt(x)
            out.write("%023x\n" % ((x << 41) | (y << 24) | ((s & 63) << 18) | m18))
    return len(values)


def steering(angle, antennas=model.ANTENNAS):
    return [(math.cos(math.pi * n * angle), math.sin(math.pi * n * angle)) for n in range(antennas)]


def snapshot_stream(rng, beams, noise, count=16):
    """Snapshots of 16-bit complex samples: a sum of beams with random phases plus noise."""
    snapshots = []
    for _ in range(count):
        vector = [[0.0, 0.0] for _ in range(model.ANTENNAS)]
        for angle, amplitude, polarization in beams:
            phase = rng.uniform(0, 2 * math.pi)
            gain = (amplitude * math.cos(phase), amplitude * math.sin(phase))
            for n, (re, im) in enumerate(steering(angle)):
                if polarization is not None and n % 2 != polarization:
                    continue
                vector[n][0] += gain[0] * re - gain[1] * im
                vector[n][1] += gain[0] * im + gain[1] * re
        for n in range(model.ANTENNAS):
            vector[n][0] += rng.gauss(0, noise)
            vector[n][1] += rng.gauss(0, noise)
        snapshots.append([(max(-32768, min(32767, int(round(re)))), max(-32768, min(32767, int(round(im)))))
                          for re, im in vector])
    return snapshots


def run_partition(snapshots, steps=8, null_level=0x800):
    partition = model.Partition(lanczos_steps=steps, null_level=null_level)
    for s in snapshots:
        partition.snapshot(s)
    partition.window_end()
    return partition


def scenarios():
    rng = random.Random(11)
    cases = []
    cases.append(("dft_beam", run_partition(snapshot_stream(rng, [(0.25, 12000, None)], 0))))
    cases.append(("dft_beam_noise", run_partition(snapshot_stream(rng, [(0.25, 12000, None)], 300))))
    cases.append(("dual_polarized", run_partition(snapshot_stream(rng, [(0.4, 9000, 0), (-0.3, 7000, 1)], 200))))
    cases.append(("two_beams_noise", run_partition(snapshot_stream(rng, [(0.1, 10000, None), (0.7, 4000, None)], 500))))
    cases.append(("full_rank", run_partition(snapshot_stream(rng, [], 6000))))
    cases.append(("full_rank_beam", run_partition(snapshot_stream(rng, [(-0.6, 15000, None)], 2500))))
    cases.append(("one_step", run_partition(snapshot_stream(rng, [(0.3, 9000, None)], 400), steps=1)))
    cases.append(("two_steps", run_partition(snapshot_stream(rng, [(0.3, 9000, None)], 400), steps=2)))
    cases.append(("weak_beam", run_partition(snapshot_stream(rng, [(0.55, 300, None)], 40))))
    cases.append(("high_null", run_partition(snapshot_stream(rng, [(0.2, 8000, None), (0.5, 3000, None)], 800),
                                             null_level=0x6000)))
    return cases


def ritz_line(k, null_level, alpha, beta, kept, q):
    word = k
    word = (word << 16) | null_level
    for j in reversed(range(8)):
        word = (word << 48) | ((alpha[j] if j < len(alpha) else 0) & ((1 << 48) - 1))
    for j in reversed(range(7)):
        word = (word << 48) | ((beta[j] if j < len(beta) else 0) & ((1 << 48) - 1))
    word = (word << 4) | kept
    for i in reversed(range(8)):
        for j in reversed(range(8)):
            value = q[i][j] if i < k and j < k else 0
            word = (word << 18) | (value & 0x3FFFF)
    return "%0474x\n" % word


def ritz_vectors(path, cases):
    rng = random.Random(5)
    lines = []
    for name, partition in cases:
        k = len(partition.basis)
        if k == 0:
            continue
        lines.append(ritz_line(k, partition.null_level, partition.alpha, partition.beta, partition.kept, partition.q))
    for _ in range(40):
        k = rng.randint(1, 8)
        scale = rng.choice([10, 14, 17, 24, 40, 46])
        alpha = [rng.randint(-(1 << scale), 1 << scale) for _ in range(k)]
        beta = [rng.choice([0, rng.randint(0, 1 << scale)]) for _ in range(k - 1)]
        null_level = rng.choice([0, 0x800, 0x4000, 0xFFFF])
        partition = model.Partition(null_level=null_level)
        partition.ritz(k, alpha, beta)
        lines.append(ritz_line(k, null_level, alpha, beta, partition.kept, partition.q))
    with open(path, "w") as out:
        out.writelines(lines)
    return len(lines)


def random_column(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(model.ANTENNAS)]


def near_subspace_column(rng, partition, scale=0.6, inside=0.88):
    """Column at a fraction of full scale with a given energy fraction along the first basis vector."""
    direction = [(re / 32768.0, im / 32768.0) for re, im in partition.basis[0]]
    norm = math.sqrt(sum(re * re + im * im for re, im in direction))
    direction = [(re / norm, im / norm) for re, im in direction]
    other = [(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(model.ANTENNAS)]
    dot = [sum(d[0] * o[0] + d[1] * o[1] for d, o in zip(direction, other)),
           sum(d[0] * o[1] - d[1] * o[0] for d, o in zip(direction, other))]
    other = [(o[0] - dot[0] * d[0] + dot[1] * d[1], o[1] - dot[0] * d[1] - dot[1] * d[0])
             for d, o in zip(direction, other)]
    other_norm = math.sqrt(sum(re * re + im * im for re, im in other))
    other = [(re / other_norm, im / other_norm) for re, im in other]
    total = scale * 32767 * math.sqrt(model.ANTENNAS)
    column = []
    for d, o in zip(direction, other):
        re = total * (math.sqrt(inside) * d[0] + math.sqrt(1 - inside) * o[0])
        im = total * (math.sqrt(inside) * d[1] + math.sqrt(1 - inside) * o[1])
        column.append((max(-32768, min(32767, int(round(re)))), max(-32768, min(32767, int(round(im))))))
    return column


def wraps(partition, column):
    saved = partition.output
    values = []
    partition.output = lambda value: values.append(value) or model.wrap16(value)
    partition.project(column)
    partition.output = saved
    return any(value != model.wrap16(value) for value in values)


def projector_case(rng, partition, prg, columns):
    k = len(partition.basis)
    memory = [rng.getrandbits(128) for _ in range(256)]
    expected = list(memory)
    for layer, column in enumerate(columns):
        beats = model.vector_to_beats(column)
        result = model.vector_to_beats(partition.project(column))
        for beat in range(8):
            memory[prg * 64 + layer * 8 + beat] = beats[beat]
            expected[prg * 64 + layer * 8 + beat] = result[beat]
    basis = [0] * 128
    for index, vector in enumerate(partition.basis):
        for n, (re, im) in enumerate(vector):
            element = (re & 0xFFFF) | ((im & 0xFFFF) << 16)
            basis[16 * index + n // 2] |= element << (32 * (n % 2))
    q = 0
    for i in reversed(range(8)):
        for j in reversed(range(8)):
            value = partition.q[i][j] if i < k and j < k else 0
            q = (q << 18) | (value & 0x3FFFF)
    lines = ["%x %x %x %x\n" % (prg, len(columns), k, partition.kept), "%0288x\n" % q]
    lines += ["%016x\n" % word for word in basis]
    lines += ["%032x\n" % word for word in memory]
    lines += ["%032x\n" % word for word in expected]
    return lines


def projector_vectors(path, cases):
    rng = random.Random(9)
    lines = []
    count = 0
    wrapped = 0
    empty = model.Partition()
    columns = [random_column(rng, 32767), [(0, 0)] * 32, random_column(rng, 3), [(-32768, -32768)] * 32,
               random_column(rng, 200), random_column(rng, 12000), [(1, 0)] + [(0, 0)] * 31, random_column(rng, 30000)]
    lines += projector_case(rng, empty, 1, columns)
    floor = [[(3, 2), (1, 1)] + [(0, 0)] * 30, [(4, 0)] + [(0, 0)] * 31, [(2, 2), (-2, 2)] + [(0, 0)] * 30,
             [(0, -3), (-2, -1), (-1, 1)] + [(0, 0)] * 29, random_column(rng, 1)]
    lines += projector_case(rng, empty, 3, floor)
    count += 2
    for number, (name, partition) in enumerate(cases):
        if not partition.basis:
            continue
        columns = [random_column(rng, 20000), near_subspace_column(rng, partition), [(0, 0)] * 32,
                   near_subspace_column(rng, partition, 0.3, 0.5), random_column(rng, 2),
                   [(x[0] // 2, x[1] // 2) for x in partition.basis[0]], random_column(rng, 32767),
                   near_subspace_column(rng, partition, 0.6, 0.97)]
        wrapped += sum(1 for column in columns if wraps(partition, column))
        layers = [8, 3, 1, 8, 5, 8, 2, 8, 8, 8][number % 10]
        lines += projector_case(rng, partition, number % 4, columns[:layers])
        count += 1
    silent = cases[4][1]
    saved = silent.kept
    silent.kept = 0
    lines += projector_case(rng, silent, 2, [random_column(rng, 25000) for _ in range(4)])
    silent.kept = saved
    count += 1
    with open(path, "w") as out:
        out.writelines(lines)
    return count, wrapped


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    if "rsqrt" in sys.argv[2:] or len(sys.argv) == 2:
        print("rsqrt vectors", rsqrt_vectors(os.path.join(folder, "rsqrt_vectors.hex")))
    cases = scenarios()
    for name, partition in cases:
        print("scenario %-16s K %d kept %d" % (name, len(partition.basis), partition.kept))
    print("ritz cases", ritz_vectors(os.path.join(folder, "ritz_cases.hex"), cases))
    print("projector cases %d, columns that wrap %d" % projector_vectors(os.path.join(folder, "projector_cases.hex"), cases))


if __name__ == "__main__":
    main()

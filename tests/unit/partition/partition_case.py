import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import precoder_model as model  # noqa: E402

PARTITION = 5


def random_beat(rng, amplitude):
    elements = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(4)]
    return model.join_beat(elements)


def column_beats(rng, amplitude):
    """One column, sometimes with a norm under the gain floor so that the gain is the cap."""
    if rng.random() < 0.2:
        elements = [(0, 0)] * 32
        for n in rng.sample(range(32), 3):
            elements[n] = (rng.choice([-1, 1]), 0)
        return model.vector_to_beats(elements)
    return [random_beat(rng, amplitude) for _ in range(8)]


def frame_events(rng, count, amplitude):
    """Link frames: ('W', user, beats, good), ('S', beats, good), ('E',)."""
    events = [("E",)]                     # window end from power-up, no snapshot
    prg_run = None
    for _ in range(count):
        pick = rng.random()
        if pick < 0.5:
            if prg_run is None or rng.random() < 0.3:
                prg_run = rng.randrange(4)
            layers = rng.randint(1, 8)
            user = ((layers - 1) << 5) | (PARTITION * 4 + prg_run)
            if rng.random() < 0.15:
                length = rng.choice([rng.randint(1, 8 * layers - 1), rng.randint(8 * layers + 1, 70)])
                beats = [random_beat(rng, amplitude) for _ in range(length)]
                events.append(("W", user, beats, False))
            else:
                beats = []
                for _ in range(layers):
                    beats.extend(column_beats(rng, amplitude))
                events.append(("W", user, beats, True))
        elif pick < 0.85:
            user = PARTITION
            if rng.random() < 0.15:
                length = rng.choice([rng.randint(1, 7), rng.randint(9, 12)])
                events.append(("S", [random_beat(rng, amplitude) for _ in range(length)], False))
            else:
                events.append(("S", [random_beat(rng, amplitude) for _ in range(8)], True))
        else:
            events.append(("E",))
            if rng.random() < 0.3:
                events.append(("E",))     # a window with no snapshot after one that had them
    events.append(("E",))
    return events


def link_beats(rng, events, burst):
    """Beats as (gap, drop, last, kind, user, data)."""
    beats = []
    for event in events:
        if event[0] == "W":
            _, user, data, good = event
            for n, word in enumerate(data):
                last = n == len(data) - 1
                beats.append((gap(rng, burst), int(last and not good), int(last), 0, user, word))
        elif event[0] == "S":
            _, data, good = event
            for n, word in enumerate(data):
                last = n == len(data) - 1
                beats.append((gap(rng, burst), int(last and not good), int(last), 1, PARTITION, word))
        else:
            beats.append((gap(rng, burst), 0, 1, 1, 0x80, 0))
    return beats


def gap(rng, burst):
    if burst or rng.random() < 0.7:
        return 0
    return rng.choice([1, 1, 2, 3, 9, 40])


def write_stimulus(path, beats):
    with open(path, "w") as handle:
        for gap_cycles, drop, last, kind, user, data in beats:
            word = (gap_cycles << 144) | (drop << 138) | (last << 137) | (kind << 136) | (user << 128) | data
            handle.write("%040x\n" % word)
        handle.write("%040x\n" % (1 << 159))


def generate(args):
    rng = random.Random(args.seed)
    amplitude = rng.choice([300, 4000, 32767])
    events = frame_events(rng, args.frames, amplitude)
    beats = link_beats(rng, events, args.burst)
    write_stimulus(os.path.join(args.dir, "stimulus.hex"), beats)
    with open(os.path.join(args.dir, "events.txt"), "w") as handle:
        handle.write(repr(events))
    with open(os.path.join(args.dir, "seeds.hex"), "w") as handle:
        for seed in model.RSQRT_SEEDS:
            handle.write("%05x\n" % seed)
    good = sum(1 for event in events if event[0] == "W" and event[3])
    print(good)


def vector_of(hex_text):
    value = int(hex_text, 16)
    return model.beats_to_vector([(value >> (128 * b)) & ((1 << 128) - 1) for b in range(8)])


def check(args):
    failures = []
    events = eval(open(os.path.join(args.dir, "events.txt")).read())
    commands = [line.split() for line in open(os.path.join(args.dir, "cmd.txt"))]
    outputs = [line.split() for line in open(os.path.join(args.dir, "out.txt"))]

    # expected order of snapshot and run commands, and of projections
    window_sequence = []
    frames = []
    count = 0
    next_bank = [0, 0, 0, 0]
    for event in events:
        if event[0] == "S" and event[2]:
            window_sequence.append(("S", count == 0, model.beats_to_vector(event[1])))
            count += 1
        elif event[0] == "E":
            window_sequence.append(("R", count == 0, count))
            count = 0
        elif event[0] == "W" and event[3]:
            prg = event[1] & 3
            frames.append((event[1], event[2], next_bank[prg]))
            next_bank[prg] ^= 1

    seen_window = [c for c in commands if c[0] in ("S", "R")]
    seen_projects = [c for c in commands if c[0] == "P"]
    if len(seen_window) != len(window_sequence):
        failures.append("snapshot and run commands: %d seen, %d expected" % (len(seen_window), len(window_sequence)))
    for n, (seen, expected) in enumerate(zip(seen_window, window_sequence)):
        if seen[0] != expected[0]:
            failures.append("command %d is %s, expected %s" % (n, seen[0], expected[0]))
            break
        if seen[0] == "S":
            if int(seen[1]) != int(expected[1]):
                failures.append("snapshot command %d: snap_first %s" % (n, seen[1]))
            if int(seen[2]) != args.cov_shift:
                failures.append("snapshot command %d: cov_shift %s" % (n, seen[2]))
            if vector_of(seen[3]) != expected[2]:
                failures.append("snapshot command %d: vector differs" % n)
        else:
            fields = [int(x) for x in seen[1:]]
            if fields != [int(expected[1]), args.lanczos_steps, args.breakdown_level, args.null_level]:
                failures.append("run command %d: fields %s" % (n, fields))
    status_windows = [int(c[1]) for c in commands if c[0] == "W"]
    expected_windows = [w[2] for w in window_sequence if w[0] == "R"]
    collapsed = []
    previous = 0
    for value in expected_windows:
        if value != previous:
            collapsed.append(value)
        previous = value
    if status_windows != collapsed:
        failures.append("status_snapshots changes %s, expected %s" % (status_windows, collapsed))

    if len(seen_projects) != len(frames):
        failures.append("projections: %d seen, %d expected" % (len(seen_projects), len(frames)))
    for n, (seen, frame) in enumerate(zip(seen_projects, frames)):
        user, _, bank = frame
        wanted = [bank, user & 3, (user >> 5) + 1]
        if [int(x) for x in seen[1:]] != wanted:
            failures.append("projection %d: %s, expected bank, prg, layers %s" % (n, seen[1:], wanted))

    # replay the model in the order of the engine commands
    partition = model.Partition(args.cov_shift, args.lanczos_steps, args.breakdown_level, args.null_level)
    expected_out = []
    project_index = 0
    vectors, rank = 0, 0
    for command in commands:
        if command[0] == "S":
            partition.snapshot(vector_of(command[3]))
        elif command[0] == "R":
            partition.window_end()
            if args.standin:
                partition.basis, partition.q, partition.kept = [], [], 0
            vectors, rank = len(partition.basis), partition.kept
        elif command[0] == "P" and project_index < len(frames):
            user, beats, _ = frames[project_index]
            layers = (user >> 5) + 1
            expected_out.append((user, partition.project_frame(beats, layers)))
            project_index += 1

    # output frames
    got = []
    current = []
    for _, user, last, data in outputs:
        if "x" in user + data or "z" in user + data:
            failures.append("unknown bits in an output beat")
            user, data = "-1", "-1"
        current.append((int(user, 16), int(data, 16)))
        if last == "1":
            got.append(current)
            current = []
    if current:
        failures.append("output ends inside a frame")
    if len(got) != len(expected_out):
        failures.append("output frames: %d seen, %d expected" % (len(got), len(expected_out)))
    mismatched = 0
    for n, (frame, (user, beats)) in enumerate(zip(got, expected_out)):
        if [b[0] for b in frame] != [user] * len(frame) or [b[1] for b in frame] != beats:
            mismatched += 1
            if mismatched <= 3:
                failures.append("output frame %d (user %02x) differs from the model" % (n, user))
    final = [c for c in commands if c[0] == "T"]
    if not final:
        failures.append("no final status")
    elif [int(final[0][1]), int(final[0][2])] != [vectors, rank]:
        failures.append("final status vectors, rank %s, expected %s" % (final[0][1:3], [vectors, rank]))

    windows = sum(1 for w in window_sequence if w[0] == "R")
    snapshots = sum(1 for w in window_sequence if w[0] == "S")
    print("frames %d, snapshots %d, windows %d, projections checked %d" % (len(got), snapshots, windows, len(expected_out)))
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["generate", "check"])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=120)
    parser.add_argument("--burst", action="store_true")
    parser.add_argument("--standin", action="store_true")
    parser.add_argument("--cov-shift", type=int, default=8)
    parser.add_argument("--lanczos-steps", type=int, default=8)
    parser.add_argument("--breakdown-level", type=int, default=16)
    parser.add_argument("--null-level", type=int, default=2048)
    args = parser.parse_args()
    if args.action == "generate":
        generate(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())

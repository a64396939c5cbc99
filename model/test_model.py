#!/usr/bin/env python3
# Ymir-LED model self-test

import random
import sys
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_cases import CASES, FILES, PACKAGE, TITLE, CASE_BUILDERS
from ymir_encoder import FAULTS, LARGE_FAULT, Encoder
from ymir_model import (
    BEAT_PLACES, CDF, CLASS_MAP, CTRL, GAIN, POSITIONS, STAGE_VECTORS, THRESHOLD, DeadlockError,
    ModelError, YmirModel, escape_bits, nibbles, pack_par, read_hex, read_num_classes,
    reconstruct, run_case, unpack_beat, pack_beat, unpack_lat,
)

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}".rstrip())


def load_case(name):
    folder = CASES / name
    words = {}
    for file_name, digits in FILES:
        path = folder / file_name
        first = path.read_text().splitlines()[0]
        if first != f"// {TITLE}":
            raise ModelError(f"{path} does not start with the generated-file line")
        words[file_name] = read_hex(path, digits)
    return words


def decode_case(num_classes, words, beats=None):
    return run_case(num_classes, words["ops.hex"], words["par.hex"],
                    words["bs.hex"] if beats is None else beats)


def first_difference(got, want):
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return f"vector {index}: got {unpack_lat(a)}, want {unpack_lat(b)}"
    return f"{len(got)} latent vectors, want {len(want)}"


# Arithmetic

def test_arithmetic():
    print("-- reconstruction and escape strings")
    cases = [
        ((1, 0, 128), 0), ((3, 0, 128), 2), ((-1, 0, 128), 0), ((-3, 0, 128), -2),
        ((1, 0, 129), 1), ((-1, 0, 129), -1), ((0, 1, 256), 16), ((-5, -7, 0x180), -176),
        ((2047, 2047, 4095), 32767), ((-2048, -2047, 4095), -32768), ((100, 3, 0), 0),
    ]
    for (mean, residual, gain), want in cases:
        got = reconstruct(mean, residual, gain)
        check(f"reconstruct({mean}, {residual}, {gain:#x}) = {want}", got == want, f"got {got}")
    check("escape string of 8", nibbles(escape_bits(8)) == [0b0100])
    check("escape string of -9", nibbles(escape_bits(-9)) == [0b1010])
    check("escape string of 2047", len(escape_bits(2047)) == 22 and len(nibbles(escape_bits(-2047))) == 6)


# Generated cases

def test_cases(num_classes):
    print("-- generated cases")
    names = sorted(path.name for path in CASES.iterdir() if path.is_dir()) if CASES.is_dir() else []
    missing = sorted(set(CASE_BUILDERS) - set(names))
    check("every case is present", not missing, f"missing {missing}")
    for name in sorted(CASE_BUILDERS):
        try:
            words = load_case(name)
            latents, problems = decode_case(num_classes, words)
        except Exception as error:
            check(f"case {name}", False, f"{type(error).__name__}: {error}")
            continue
        want = words["lat.hex"]
        detail = problems[0] if problems else first_difference(latents, want)
        check(f"case {name} ({len(want)} vectors, {len(words['bs.hex'])} beats)",
              not problems and latents == want, detail)


def flipped_detected(num_classes, words, beats):
    try:
        latents, problems = decode_case(num_classes, words, beats)
    except ModelError:
        return True
    return bool(problems) or latents != words["lat.hex"]


def test_flips(num_classes):
    print("-- damaged bitstreams")

    # Flip the first bit of a beat, which is always taken when the beat is reached
    for name, position in (("latency", 0), ("escapes", 0), ("errors", 0), ("workload", 500)):
        try:
            words = load_case(name)
        except Exception as error:
            check(f"flip in {name}", False, f"{type(error).__name__}: {error}")
            continue
        beats = list(words["bs.hex"])
        beats[position] ^= 1 << 127
        check(f"flip of beat {position} bit 127 in {name} is seen", flipped_detected(num_classes, words, beats))

    # Send as many beats of one substream early as it has places, so they block the port
    try:
        words = load_case("workload")
    except Exception as error:
        check("early beats block the port", False, f"{type(error).__name__}: {error}")
        return
    beats = list(words["bs.hex"])
    substream, _ = unpack_beat(beats[0])
    later = [i for i in range(1, len(beats)) if unpack_beat(beats[i])[0] == substream][:BEAT_PLACES]
    moved = [beats[i] for i in later]
    for i in reversed(later):
        del beats[i]
    beats[1:1] = moved
    try:
        decode_case(num_classes, words, beats)
        blocked = False
    except DeadlockError:
        blocked = True
    check("early beats block the port", blocked)


# Random round trips

def random_widths(rng):
    widths = [rng.choice([0, 1, 2]) if rng.random() < 0.2 else rng.randrange(1, 1200) for _ in range(16)]
    widths[15] = max(widths[15], 1)
    total = sum(widths)
    scaled = [w * 4096 // total for w in widths]
    scaled[15] = max(scaled[15], 1)
    scaled[rng.randrange(15)] += 4096 - sum(scaled)
    if min(scaled) < 0:
        return [256] * 16
    return scaled


def round_trip(seed):
    rng = random.Random(seed)
    num_classes = rng.randrange(6, 11)
    encoder = Encoder()
    model_ops = []
    vectors = []
    faults_left = seed % 4

    for image in range(rng.randrange(1, 4)):
        threshold = rng.randrange(0, 40)
        stage_vectors = rng.choice([1, 2, 3, 5, 7, 16, 64, 0])
        class_map = [rng.randrange(num_classes) for _ in range(64)]
        tables = [random_widths(rng) for _ in range(num_classes)]
        cdfs = [[sum(widths[:k + 1]) for k in range(15)] for widths in tables]
        gains = [rng.randrange(4096) for _ in range(8)]
        writes = [(CTRL, 0), (THRESHOLD, threshold), (STAGE_VECTORS, stage_vectors)]
        writes += [(CLASS_MAP + 4 * j, sum(class_map[8 * j + e] << (4 * e) for e in range(8))) for j in range(8)]
        writes += [(GAIN + 4 * c, gains[c]) for c in range(8)]
        writes += [(CDF + 64 * c + 4 * k, cdfs[c][k]) for c in range(num_classes) for k in range(15)]
        writes.append((CTRL, 1))
        model_ops.append(("config", writes))
        encoder.begin_image(threshold, stage_vectors, class_map, cdfs)

        batch = []
        for _ in range(rng.randrange(20, 120)):
            scales = [rng.randrange(64) for _ in range(POSITIONS)]
            residuals = []
            for scale in scales:
                widths = tables[class_map[scale]]
                symbol = rng.choices(range(16), weights=widths)[0]
                if symbol == 15:
                    zeros = rng.randrange(11)
                    magnitude = 8 + (1 << zeros) - 1 + rng.randrange(1017 if zeros == 10 else 1 << zeros)
                    residuals.append(magnitude if rng.random() < 0.5 else -magnitude)
                else:
                    residuals.append(symbol - 7)
            faults = {}
            coded = [i for i in range(POSITIONS) if scales[i] >= threshold]
            if (faults_left and coded and rng.random() < 0.1 and tables[class_map[scales[coded[0]]]][15]
                    and encoder.pointer not in encoder.errored):
                kind = rng.choice(FAULTS)
                faults[coded[0]] = kind
                residuals[coded[0]] = rng.choice([2048, -2054]) if kind == LARGE_FAULT else rng.choice([2055, -4088])
                faults_left -= 1
            delivered = encoder.code_vector(scales, residuals, faults)
            means = [rng.randrange(-2048, 2048) for _ in range(POSITIONS)]
            channel = rng.randrange(8)
            want = [reconstruct(means[i], delivered[i], gains[channel]) for i in range(POSITIONS)]
            batch.append((pack_par(channel, means, scales), want))
        model_ops.append(("run", batch))

    beats = encoder.beats()
    model = YmirModel(num_classes, beats)
    mismatches = 0
    for kind, payload in model_ops:
        if kind == "config":
            for address, data in payload:
                if not model.apb_write(address, data):
                    raise ModelError(f"write {address:#x} refused")
        else:
            latents = model.run([word for word, _ in payload])
            mismatches += sum(1 for got, (_, want) in zip(latents, payload) if unpack_lat(got)[1] != want)
    want_error = encoder.first_error
    got_error = model.registers.error_substream if model.registers.error else None
    left = model.leftover_beats()
    return mismatches == 0 and want_error == got_error and not left, (
        f"{mismatches} mismatches, error {got_error} want {want_error}, {left} beats left")


def test_round_trips(count):
    print("-- random round trips")
    for seed in range(count):
        try:
            ok, detail = round_trip(seed)
        except Exception as error:
            ok, detail = False, f"{type(error).__name__}: {error}"
        check(f"round trip seed {seed}", ok, detail)


def main():
    try:
        num_classes = read_num_classes(PACKAGE)
    except Exception as error:
        print(f"FAIL cannot read NUM_CLASSES: {error}")
        return 1
    print(f"NUM_CLASSES = {num_classes}")
    for test in (test_arithmetic, lambda: test_cases(num_classes), lambda: test_flips(num_classes),
                 lambda: test_round_trips(24)):
        try:
            test()
        except Exception:
            traceback.print_exc()
            results["failed"] += 1
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] or not results["passed"] else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdfec_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# 23 of the 24 workload frames decode to the information at this noise, and
# every half-iteration still corrects symbols
WORKLOAD_SIGMA = 0.41
NOISY_SIGMA = 0.60
ALT_SIGMA = 0.42
ALT_ALPHA = 0x00088888
ALT_BETA = 0x3F
# the first decodes only with the alternative settings and the second only with the reset values;
# both are workload frames at a higher noise
ALT_SEEDS = (1145, 1116)
SEED_BASE = 1000


def workload(seed, sigma, codec):
    rng = random.Random(seed)
    info = model.random_info(rng)
    frame = codec.encode_frame(info)
    return info, frame, model.awgn_frame(frame, sigma, rng)


def two_error_rows(seed, codec):
    rng = random.Random(seed)
    info = model.random_info(rng)
    frame = codec.encode_frame(info)
    soft = model.clean_frame(frame, rng=rng)
    errors = []
    for r in range(model.N):
        for c in rng.sample(range(model.N), rng.randrange(3)):
            bit = rng.randrange(8)
            value = 1 << bit if rng.random() < 0.5 else rng.randrange(1, 256)
            errors.append((r, c, value, bit, rng.randrange(8)))
    return info, frame, model.plant_errors(soft, frame, errors)


def three_error_rows(seed, codec, aligned):
    # three second-choice errors on the three least reliable positions of a row;
    # aligned blocks also give their columns three errors, so pattern 0 fails both ways
    rng = random.Random(seed)
    info = model.random_info(rng)
    frame = codec.encode_frame(info)
    soft = model.clean_frame(frame, rng=rng)
    rows = rng.sample(range(model.N), 24)
    errors = []
    if aligned:
        columns = rng.sample(range(model.N), 24)
        for block in range(8):
            for r in rows[3 * block:3 * block + 3]:
                for c in columns[3 * block:3 * block + 3]:
                    bit = rng.randrange(8)
                    errors.append((r, c, 1 << bit, bit, rng.randrange(1, 6)))
    else:
        for r in rows:
            q = rng.randrange(1, 6)
            for c in rng.sample(range(model.N), 3):
                bit = rng.randrange(8)
                errors.append((r, c, 1 << bit, bit, q))
    return info, frame, model.plant_errors(soft, frame, errors)


def all_zero():
    info = [[0] * model.K for _ in range(model.K)]
    frame = [[0] * model.N for _ in range(model.N)]
    return info, frame, model.clean_frame(frame)


def full_reliability(seed, codec):
    rng = random.Random(seed)
    info = model.random_info(rng)
    frame = codec.encode_frame(info)
    return info, frame, model.clean_frame(frame, rng=rng)


def default_frames(codec):
    frames = []
    for f in range(24):
        frames.append(("workload", workload(SEED_BASE + f, WORKLOAD_SIGMA, codec)))
    for f in (24, 25):
        frames.append(("two errors", two_error_rows(SEED_BASE + f, codec)))
    frames.append(("chase", three_error_rows(SEED_BASE + 26, codec, True)))
    frames.append(("chase", three_error_rows(SEED_BASE + 27, codec, False)))
    for f in (28, 29):
        frames.append(("noisy", workload(SEED_BASE + f, NOISY_SIGMA, codec)))
    frames.append(("clean", all_zero()))
    frames.append(("clean", full_reliability(SEED_BASE + 31, codec)))
    return frames


def alt_frames(codec):
    return [("alt", workload(seed, ALT_SIGMA, codec)) for seed in ALT_SEEDS]


def first_half(result, frame):
    rows = result.halves[0]
    good = all(not res.failed and res.decisions == frame[index] for _, index, _, _, res in rows)
    chase = sum(1 for _, index, _, _, res in rows
                if res.best is not None and res.best.mask != 0 and not (res.patterns[0].decodes and
                                               pattern_decisions(res, res.patterns[0]) == frame[index]))
    return good, chase


def pattern_decisions(res, pat):
    decisions = list(res.x)
    for k in pat.flips:
        decisions[k] ^= 1 << res.w[k]
    for k, e in zip(pat.roots, pat.errors):
        decisions[k] ^= e
    return decisions


def check(kind, result, frame, words, other):
    # each directed frame must show what it is there for, or the set is not written
    good = words[3] & 1
    if kind == "two errors":
        return first_half(result, frame) == (True, 0) and good
    if kind == "chase":
        done, chase = first_half(result, frame)
        return done and chase >= 8 and good
    if kind == "noisy":
        return words[1] == 1 and any(res.failed for *_, res in result.halves[5])
    if kind == "clean":
        return good and words[0] == 0 and words[2] == 0
    if kind == "alt":
        return result.words != other.words
    return True


def build_set(prefix, frames, alpha, beta, codec, with_info):
    beats, outputs, infos, stats = [], [], [], []
    summary = []
    late = [0] * model.HALF_ITERATIONS
    for f, (kind, (info, frame, soft)) in enumerate(frames):
        result = model.decode_frame(soft, alpha, beta, codec, keep=True)
        other = None
        if kind == "alt":
            other = model.decode_frame(soft, model.ALPHA_RESET, model.BETA_RESET, codec)
        info_words = model.output_words(info)
        words = model.stats_words(result, info_words)
        if not check(kind, result, frame, words, other):
            raise SystemExit("gen_cases: %s frame %d (%s) does not show its purpose" % (prefix, f, kind))
        if kind == "workload":
            for half, records in enumerate(result.halves):
                late[half] += sum(1 for *_, res in records for k in range(model.N)
                                  if res.decisions[k] != res.x[k])
        beats += model.frame_beats(soft)
        outputs += result.words
        infos += info_words
        stats += words
        summary.append("%s %2d  %-10s  cw_fails %3d  frame_fail %d  corrections %4d  good %d"
                       % (prefix, f, kind, words[0], words[1], words[2], words[3] & 1))
    if any(late):
        summary.append("%s workload corrections by half-iteration: %s"
                       % (prefix, " ".join(str(v) for v in late)))

    settings = "ALPHA 0x%08X BETA 0x%02X" % (alpha, beta)
    origin = "generated by model/gen_cases.py"
    files = [
        (prefix + "_in.hex", beats, 16, "%s: %d frames of 900 input beats" % (origin, len(frames))),
        (prefix + "_out.hex", outputs, 8, "%s: 784 output words a frame, %s" % (origin, settings)),
        (prefix + "_stats.hex", stats, 8,
         "%s: CW_FAILS, FRAME_FAILS increment, CORRECTIONS, flags a frame, %s" % (origin, settings)),
    ]
    if with_info:
        files.append((prefix + "_info.hex", infos, 8,
                      "%s: transmitted information, 784 words a frame" % origin))
    return files, summary


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gen_cases.py")
    parser.add_argument("--out", default=CASES)
    parser.add_argument("-q", "--quiet", action="store_true")
    args = parser.parse_args(argv)

    codec = model.default_codec()
    os.makedirs(args.out, exist_ok=True)
    files, summary = build_set("frames", default_frames(codec), model.ALPHA_RESET,
                               model.BETA_RESET, codec, True)
    alt_files, alt_summary = build_set("frames_alt", alt_frames(codec), ALT_ALPHA, ALT_BETA,
                                       codec, False)
    for name, words, digits, comment in files + alt_files:
        model.write_hex(os.path.join(args.out, name), words, digits, comment)
    summary += alt_summary
    if not args.quiet:
        print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())

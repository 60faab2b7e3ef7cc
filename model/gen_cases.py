#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdfec_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASE_DIRS = {4: CASES, 8: os.path.join(ROOT, "tests", "cases8")}

# 23 of the 24 workload frames decode to the information at this noise, and
# every half-iteration still corrects symbols
WORKLOAD_SIGMA = 0.41
NOISY_SIGMA = 0.60
ALT_SIGMA = 0.42
ALT_ALPHA = 0x00088888
ALT_BETA = 0x3F
# the first decodes only with the alternative settings and the second only with the reset values;
# both are workload frames at a higher noise. Eight patterns have seeds of their own, because
# both four-pattern frames decode to the information with either setting there.
ALT_SEEDS = {4: (1145, 1116), 8: (1134, 1102)}
SEED_BASE = 1000
# Workload frame 14 is the one that fails, and the saturate run counts on it. Every frame of
# seeds 1000 to 1023 decodes at eight patterns, so frame 14 comes from another seed there.
FAILING_FRAME = 14
FAILING_SEEDS = {4: 1014, 8: 1283}
DIRECTED_SEEDS = (1032, 1033)
GAP_SEED = 1146
THIRD_SEED = 1500
THIRD_PATTERNS = (4, 8)
THIRD_ATTEMPTS = 20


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


# directed rows: each plants errors in one row and returns (r, c, value, bit, q) entries

def solve(gf, matrix, rhs):
    size = len(rhs)
    rows = [row[:] + [value] for row, value in zip(matrix, rhs)]
    for col in range(size):
        pivot = next(r for r in range(col, size) if rows[r][col])
        rows[col], rows[pivot] = rows[pivot], rows[col]
        inverse = gf.div(1, rows[col][col])
        rows[col] = [gf.mul(v, inverse) for v in rows[col]]
        for r in range(size):
            if r != col and rows[r][col]:
                factor = rows[r][col]
                rows[r] = [v ^ gf.mul(factor, u) for v, u in zip(rows[r], rows[col])]
    return [rows[r][size] for r in range(size)]


def weight_five(codec, support, anchor, value):
    # the codeword that is nonzero on exactly five positions, scaled to value at anchor
    gf = codec.gf
    matrix = [[gf.power(j * (model.N - 1 - k)) for k in support[:4]] for j in range(1, 5)]
    rhs = [gf.power(j * (model.N - 1 - support[4])) for j in range(1, 5)]
    values = solve(gf, matrix, rhs) + [1]
    factor = gf.div(value, values[support.index(anchor)])
    word = [0] * model.N
    for k, v in zip(support, values):
        word[k] = gf.mul(v, factor)
    return word


def single_bit(value):
    return value != 0 and value & (value - 1) == 0


def flip_pair_row(rng, r, a, b):
    # second choices on the two least reliable positions, hard errors at a and b
    p0, p1 = rng.sample([k for k in range(model.N) if k not in (a, b)], 2)
    w0, w1 = rng.randrange(8), rng.randrange(8)
    q0 = rng.randrange(4)
    q1 = rng.randrange(q0, 5)
    errors = [(r, p0, 1 << w0, w0, q0), (r, p1, 1 << w1, w1, q1)]
    for k in (a, b):
        errors.append((r, k, rng.randrange(1, 256), rng.randrange(8), rng.randrange(q1 + 1, 16)))
    return errors


def odd_first(qa, qb, a, b, odd):
    # sets the parity of the reliability at the lower root
    if a < b and qa % 2 != odd:
        qa += 1
    elif b < a and qb % 2 != odd:
        qb += 1
    return qa, qb


def tie_both_row(codec, rng, r, odd):
    # both flips and two roots give the transmitted row; pattern 0 reaches another
    # codeword with one root, one metric above
    while True:
        p0, p1, a, b, d = rng.sample(range(model.N), 5)
        w0 = rng.randrange(8)
        z = weight_five(codec, [p0, p1, a, b, d], p0, 1 << w0)
        if single_bit(z[p1]):
            break
    w1 = z[p1].bit_length() - 1
    q0 = rng.randrange(1, 3)
    q1 = rng.randrange(q0, 4)
    qa, qb = odd_first(rng.randrange(4, 9), rng.randrange(4, 9), a, b, odd)
    qd = q0 + q1 + qa + qb + 1
    return [(r, p0, z[p0], w0, q0), (r, p1, z[p1], w1, q1), (r, a, z[a], rng.randrange(8), qa),
            (r, b, z[b], rng.randrange(8), qb), (r, d, 0, rng.randrange(8), qd)]


def tie_second_row(codec, rng, r, odd):
    # the second flip and two roots give the transmitted row; pattern 0 reaches
    # another codeword with two roots, one metric above
    p0, p1, a, b, d1, d2 = rng.sample(range(model.N), 6)
    w1 = rng.randrange(8)
    z = weight_five(codec, [p1, a, b, d1, d2], p1, 1 << w1)
    q0 = rng.randrange(2)
    q1 = rng.randrange(q0 + 1, 4)
    qa, qb = odd_first(rng.randrange(4, 9), rng.randrange(4, 9), a, b, odd)
    total = q1 + qa + qb + 1
    return [(r, p0, 0, rng.randrange(8), q0), (r, p1, z[p1], w1, q1), (r, a, z[a], rng.randrange(8), qa),
            (r, b, z[b], rng.randrange(8), qb), (r, d1, 0, rng.randrange(8), total // 2),
            (r, d2, 0, rng.randrange(8), total - total // 2)]


def gap_row(codec, rng, r, k, gap):
    # pattern 0 corrects k and j; every flip pattern reaches another codeword at an odd
    # metric gap, and k has q = gap - 1, so the next half-iteration's combination at k
    # sits one step above s = q
    while True:
        p0, p1, j, t = rng.sample([c for c in range(model.N) if c != k], 4)
        w0 = rng.randrange(8)
        z = weight_five(codec, [p0, p1, k, j, t], p0, 1 << w0)
        qj = rng.randrange(gap, 12)
        q0 = rng.randrange(gap - 1)
        qt = gap + (gap - 1) + qj - 2 * q0
        if single_bit(z[p1]) and qt <= model.Q_MAX:
            break
    w1 = z[p1].bit_length() - 1
    return [(r, p0, 0, w0, q0), (r, p1, 0, w1, q0), (r, k, z[k], rng.randrange(8), gap - 1),
            (r, j, z[j], rng.randrange(8), qj), (r, t, 0, rng.randrange(8), qt)]


def planted(seed, codec, rows):
    rng = random.Random(seed)
    info = model.random_info(rng)
    frame = codec.encode_frame(info)
    soft = model.clean_frame(frame, rng=rng)
    errors = []
    for make in rows:
        errors += make(rng)
    return info, frame, model.plant_errors(soft, frame, errors)


def chien_lanes(seed, codec):
    # roots on every position: consecutive pairs, which share a Chien step except 14 and 15
    # and 44 and 45, then pairs mirrored about the row's middle, which reach 29 and 30
    rows = []
    for r in range(30):
        rows.append(lambda rng, r=r: flip_pair_row(rng, r, 2 * r, 2 * r + 1))
    for i in range(26):
        rows.append(lambda rng, r=30 + i, a=4 + i: flip_pair_row(rng, r, a, model.N - 1 - a))
    return planted(seed, codec, rows)


def near_ties(seed, codec):
    rows = []
    for r in range(model.K):
        if r % 4 < 2:
            rows.append(lambda rng, r=r: tie_both_row(codec, rng, r, r % 2))
        else:
            rows.append(lambda rng, r=r: tie_second_row(codec, rng, r, r % 2))
    return planted(seed, codec, rows)


def odd_gaps(seed, codec):
    # k in every lane of a beat and in varied words, gaps of 3, 5 and 7
    rows = []
    for r in range(model.K):
        k = 4 * ((7 * r) % 15) + r % 4
        rows.append(lambda rng, r=r, k=k: gap_row(codec, rng, r, k, 3 + 2 * (r % 3)))
    return planted(seed, codec, rows)


def default_frames(codec):
    frames = []
    failing = FAILING_SEEDS.get(codec.patterns)
    for f in range(24):
        if f == FAILING_FRAME and failing is not None:
            frames.append(("failing", workload(failing, WORKLOAD_SIGMA, codec)))
        else:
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
    seeds = ALT_SEEDS.get(codec.patterns, ALT_SEEDS[4])
    frames = [("alt", workload(seed, ALT_SIGMA, codec)) for seed in seeds]
    frames.append(("gaps", odd_gaps(GAP_SEED, codec)))
    return frames


def directed_frames(codec):
    return [("lanes", chien_lanes(DIRECTED_SEEDS[0], codec)),
            ("ties", near_ties(DIRECTED_SEEDS[1], codec))]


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
    if kind == "failing":
        return words[1] == 1
    if kind == "noisy":
        return words[1] == 1 and any(res.failed for *_, res in result.halves[5])
    if kind == "clean":
        return good and words[0] == 0 and words[2] == 0
    if kind == "alt":
        return result.words != other.words
    if kind in ("lanes", "ties", "gaps"):
        rows = [res for _, index, _, _, res in result.halves[0] if index < model.K]
        return good and planted_rows(kind, rows, frame)
    return True


def planted_rows(kind, rows, frame):
    shown = set()
    for r, res in enumerate(rows):
        if res.failed or res.decisions != frame[r]:
            return False
        best = res.best
        if kind == "lanes":
            if best.mask != 3 or len(best.roots) != 2:
                return False
            shown.update(best.roots)
        elif kind == "ties":
            rival = res.patterns[0]
            if best.mask != (3 if r % 4 < 2 else 2) or not rival.decodes:
                return False
            if rival.metric != best.metric + 1 or pattern_decisions(res, rival) == frame[r]:
                return False
            shown.add((best.mask, res.c[best.roots[0]] % 2))
        else:
            edges = [k for k in range(model.N) if res.decisions[k] != res.x[k]
                     and res.reliabilities[k] % 2 == 1 and res.reliabilities[k] == res.c[k] + 1]
            if best.mask != 0 or not edges:
                return False
            shown.update(k % 4 for k in edges)
    wanted = {"lanes": set(range(model.N)), "ties": {(3, 0), (3, 1), (2, 0), (2, 1)},
              "gaps": set(range(4))}
    return shown == wanted[kind]


# what the eighth pattern buys

def third_grid(rng):
    # a 3 x 3 grid of errors in the information part: the diagonal holds second choices on
    # each grid row's and column's third least reliable position, behind two weaker correct
    # symbols, and the other six cells hold hard errors
    rows = rng.sample(range(model.K), 3)
    columns = rng.sample(range(model.K), 3)
    errors = []
    for i, r in enumerate(rows):
        for j, c in enumerate(columns):
            bit = rng.randrange(8)
            if i == j:
                errors.append((r, c, 1 << bit, bit, rng.randrange(7, 11)))
            else:
                errors.append((r, c, rng.randrange(1, 256), bit, rng.randrange(12, 21)))
    for r in rows:
        for c in rng.sample([c for c in range(model.N) if c not in columns], 2):
            errors.append((r, c, 0, rng.randrange(8), rng.randrange(3)))
    for c in columns:
        for r in rng.sample([r for r in range(model.N) if r not in rows], 2):
            errors.append((r, c, 0, rng.randrange(8), rng.randrange(3)))
    return errors


def third_results(soft):
    return {patterns: model.decode_frame(soft, codec=model.Codec(patterns=patterns), keep=True)
            for patterns in THIRD_PATTERNS}


def third_shows(info, frame, soft, results):
    # the errors form a grid whose rows and columns each hold one error at their third least
    # reliable position and none at the first two; eight patterns correct the frame, every grid
    # row in half-iteration 1 with the third flip alone, and four patterns do not
    wrong = {(r, c) for r in range(model.N) for c in range(model.N)
             if model.unpack_soft(soft[r][c])[0] != frame[r][c]}
    rows = sorted({r for r, _ in wrong})
    columns = sorted({c for _, c in wrong})
    if len(rows) < 3 or len(columns) < 3 or wrong != {(r, c) for r in rows for c in columns}:
        return False
    lines = [[(r, c) for c in range(model.N)] for r in rows] + [[(r, c) for r in range(model.N)] for c in columns]
    for cells in lines:
        order = sorted(range(model.N), key=lambda k: (model.unpack_soft(soft[cells[k][0]][cells[k][1]])[2], k))
        first, second, third = (cells[k] for k in order[:3])
        if first in wrong or second in wrong or third not in wrong:
            return False
    info_words = model.output_words(info)
    if results[4].words == info_words or results[8].words != info_words:
        return False
    first = {index: res for _, index, _, _, res in results[8].halves[0]}
    return all(first[r].best is not None and first[r].best.mask == 4 and first[r].decisions == frame[r]
               for r in rows)


def third_grids(seed):
    rng = random.Random(seed)
    info = model.random_info(rng)
    frame = model.default_codec().encode_frame(info)
    clean = model.clean_frame(frame, rng=rng)
    while True:
        errors = third_grid(rng)
        yield info, frame, model.plant_errors(clean, frame, errors)


def third_position(seed=THIRD_SEED):
    # many grids are corrected by four patterns as well, so grids are drawn until one is not
    grids = third_grids(seed)
    for attempt in range(1, THIRD_ATTEMPTS + 1):
        info, frame, soft = next(grids)
        results = third_results(soft)
        if third_shows(info, frame, soft, results):
            return info, frame, soft, results, attempt
    raise RuntimeError("no third-position frame in %d grids of seed %d" % (THIRD_ATTEMPTS, seed))


def third_files():
    info, frame, soft, results, attempt = third_position()
    origin = "generated by model/gen_cases.py from seed %d" % THIRD_SEED
    info_words = model.output_words(info)
    files = [("frames_third_in.hex", model.frame_beats(soft), 16, "%s: 900 input beats" % origin),
             ("frames_third_info.hex", info_words, 8, "%s: transmitted information" % origin)]
    summary = ["frames_third    grid %d of seed %d" % (attempt, THIRD_SEED)]
    for patterns in THIRD_PATTERNS:
        result = results[patterns]
        words = model.stats_words(result, info_words)
        prefix = "frames_third_p%d" % patterns
        settings = "TEST_PATTERNS %d, ALPHA 0x%08X BETA 0x%02X" % (patterns, model.ALPHA_RESET, model.BETA_RESET)
        files.append((prefix + "_out.hex", result.words, 8, "%s: 784 output words, %s" % (origin, settings)))
        files.append((prefix + "_stats.hex", words, 8,
                      "%s: CW_FAILS, FRAME_FAILS increment, CORRECTIONS, flags, %s" % (origin, settings)))
        summary.append("%s  cw_fails %3d  frame_fail %d  corrections %4d  good %d"
                       % (prefix, words[0], words[1], words[2], words[3] & 1))
    return files, summary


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
        if kind in ("workload", "failing"):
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
    if codec.patterns != model.TEST_PATTERNS:
        origin += " --patterns %d" % codec.patterns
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
    parser.add_argument("--patterns", type=int, default=model.TEST_PATTERNS)
    parser.add_argument("--out")
    parser.add_argument("-q", "--quiet", action="store_true")
    args = parser.parse_args(argv)

    out = args.out or CASE_DIRS.get(args.patterns)
    if out is None:
        parser.error("--out is needed for %d patterns" % args.patterns)
    codec = model.Codec(patterns=args.patterns)
    os.makedirs(out, exist_ok=True)
    files, summary = build_set("frames", default_frames(codec), model.ALPHA_RESET,
                               model.BETA_RESET, codec, True)
    alt_files, alt_summary = build_set("frames_alt", alt_frames(codec), ALT_ALPHA, ALT_BETA,
                                       codec, False)
    directed_files, directed_summary = build_set("frames_directed", directed_frames(codec),
                                                 model.ALPHA_RESET, model.BETA_RESET, codec, True)
    summary += alt_summary + directed_summary
    files += alt_files + directed_files
    # the third-position frame carries the outputs of both counts and stands with the released cases
    if args.patterns == 4:
        third, third_summary = third_files()
        files += third
        summary += third_summary
    if args.patterns not in FAILING_SEEDS:
        summary.append("no seeds chosen for %d patterns: frame %d and the alternative frames keep the "
                       "four-pattern seeds, and only the latter are checked" % (args.patterns, FAILING_FRAME))
    for name, words, digits, comment in files:
        model.write_hex(os.path.join(out, name), words, digits, comment)
    if not args.quiet:
        print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())

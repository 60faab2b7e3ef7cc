#!/usr/bin/env python3
"""Vectors of the chase_back_tb testbench, from the reference model.

Every codeword record holds the inputs that chase_front would give the
pattern decoders and chase_select, and the write-back that the model
expects. Words are 48 bits, one a line, after a first line with the count.

  word 0            gap in cycles (bits 23 to 8), beta (bits 5 to 0),
                    reset in the gap (bit 24)
  word 1            lrp_pos, p[i] in bits 6i + 5 to 6i
  words 2 to T+1    flip metric (bits 40 to 32) and syndromes {S4,S3,S2,S1}
  next T words      decodes (bit 0), root count (bits 2 to 1), root 0
                    (bits 8 to 3), root 1 (bits 14 to 9), root metric
                    (bits 22 to 15) and length L (bits 25 to 23) of each
                    pattern, with the roots of every pattern whose L is
                    at most 2
  next 60 words     c[k]
  next 60 words     R (bits 5 to 0), error value (bits 13 to 6), flip
                    (bit 14) and failure flag (bit 15) of position k
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import sdfec_model as model  # noqa: E402

N = model.N


def codeword(codec, rng):
    return codec.encode([rng.randrange(256) for _ in range(model.K)])


def scenario(codec, rng, kind):
    word = codeword(codec, rng)
    w = [rng.randrange(8) for _ in range(N)]
    if kind == "awgn":
        sigma = rng.uniform(0.3, 0.6)
        x, w, c = [], [], []
        for value in word:
            h, bit, q = model.unpack_soft(model.soft_symbol(value, sigma, rng))
            x.append(h)
            w.append(bit)
            c.append(q)
        return x, w, c
    if kind == "garbage":
        return [rng.randrange(256) for _ in range(N)], w, [rng.randrange(64) for _ in range(N)]
    x = list(word)
    if kind == "ties":
        c = [rng.randrange(3, 12) for _ in range(N)]
        for k in rng.sample(range(N), 8):
            c[k] = rng.randrange(3)
    elif kind == "wide":
        c = [63] * N
        for k in rng.sample(range(N), 6):
            c[k] = rng.randrange(64)
    else:
        c = [rng.randrange(10, 64) for _ in range(N)]
    if kind == "singular":
        return singular(codec, rng, x, w, c)
    if kind == "hidden":
        return hidden(codec, rng, x, w, c)
    errors = {"clean": 0, "wide": rng.randrange(4)}.get(kind, rng.randrange(5))
    for k in rng.sample(range(N), errors):
        chance = rng.random()
        if chance < 0.4:
            x[k] ^= 1 << w[k]
            c[k] = rng.randrange(0, 13)
        elif chance < 0.55:
            # the flip fixes one bit and hard decoding the rest
            x[k] ^= (1 << w[k]) ^ rng.randrange(1, 256)
            c[k] = rng.randrange(0, 6)
        else:
            x[k] ^= rng.randrange(1, 256)
            c[k] = rng.randrange(64)
    return x, w, c


def singular(codec, rng, x, w, c):
    # three errors with S1 S3 = S2^2, where Berlekamp-Massey leaves the
    # two-error form: L comes out 0, 1, 3 or 4
    gf = codec.gf
    first = rng.sample(range(N), 2)
    base = [0] * N
    for k in first:
        base[k] = rng.randrange(1, 256)
    for _ in range(2000):
        k = rng.choice([i for i in range(N) if i not in first])
        trial = base[:]
        trial[k] = rng.randrange(1, 256)
        s1, s2, s3, _ = codec.syndromes(trial)
        if gf.mul(s1, s3) == gf.mul(s2, s2):
            base = trial
            break
    for k in range(N):
        if base[k]:
            x[k] ^= base[k]
    return x, w, c


def hidden(codec, rng, x, w, c):
    # four errors v z^j (z + alpha)(z + alpha^2)(z + alpha^3) leave S1 to S3
    # zero and S4 not, where Berlekamp-Massey ends with L = 4
    gf = codec.gf
    factor = [1]
    for j in range(1, 4):
        root = gf.power(j)
        factor = [a ^ gf.mul(b, root) for a, b in zip(factor + [0], [0] + factor)]
    shift = rng.randrange(N - 3)
    value = rng.randrange(1, 256)
    for i, coef in enumerate(factor):
        x[N - 4 - shift + i] ^= gf.mul(value, coef)
    return x, w, c


KINDS = ["awgn", "planted", "planted", "ties", "ties", "clean", "wide", "garbage", "singular",
         "hidden"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", type=int, default=model.TEST_PATTERNS)
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=["reliability", "length", "root"],
                        help="corrupt one expected reliability, one length above 2 or one "
                        "root of a pattern that does not decode, to see the testbench fail")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--trace", help="trace of every codeword, for reading mismatches")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    codec = model.Codec(patterns=args.patterns)
    words = [args.count]
    beta = model.BETA_RESET
    trace = open(args.trace, "w") if args.trace else None
    stats = {"failed": 0, "beta": 0, "saturated": 0, "ties": 0, "two roots": 0}
    lengths = [0] * 5

    for index in range(args.count):
        # codewords come back to back in groups, and beta changes only when
        # the write-back has drained
        gap = 0
        reset = 0
        if index > 0 and rng.random() < 0.12:
            gap = rng.choice([1, 2, 7, 16, 40, 60])
            if gap >= 40:
                beta = rng.choice([0, 63, rng.randrange(64)])
                reset = int(rng.random() < 0.3)
        if index > 0 and rng.random() < 0.01:
            reset = 1
            gap = max(gap, 3)

        kind = rng.choice(KINDS)
        x, w, c = scenario(codec, rng, kind)
        res = codec.decode(x, w, c, beta)
        if trace:
            model.trace_codeword(res, [model.pack_soft(x[k], w[k], min(c[k], 31)) for k in range(N)],
                                 [0] * N, 1, "seed", index, trace)

        words.append((reset << 24) | (gap << 8) | beta)
        lrp = 0
        for i, p in enumerate(res.lrp):
            lrp |= p << (6 * i)
        words.append(lrp)
        for pat in res.patterns:
            s = pat.syndromes
            words.append((pat.flip_metric << 32) | (s[3] << 24) | (s[2] << 16) | (s[1] << 8) | s[0])
        for pat in res.patterns:
            roots = pat.roots + [0] * (2 - len(pat.roots))
            words.append(int(pat.decodes) | (len(pat.roots) << 1) | (roots[0] << 3)
                         | (roots[1] << 9) | (pat.root_metric << 15) | (pat.length << 23))
            lengths[pat.length] += 1
        words.extend(c)
        for k in range(N):
            words.append((int(res.failed) << 15) | (res.flip[k] << 14) | (res.error[k] << 6)
                         | res.reliabilities[k])

        stats["failed"] += int(res.failed)
        if not res.failed:
            metrics = sorted(p.metric for p in res.patterns if p.decodes)
            stats["ties"] += int(len(metrics) > 1 and metrics[0] == metrics[1])
            stats["beta"] += sum(1 for k in range(N) if res.reliabilities[k] == beta)
            stats["saturated"] += sum(1 for k in range(N) if res.reliabilities[k] == 63)
            stats["two roots"] += int(len(res.best.roots) == 2)

    if args.fault:
        # a codeword that no later reset cancels
        record = 2 * args.patterns + 122
        resets = [(words[1 + i * record] >> 24) & 1 for i in range(args.count)] + [0, 0, 0]
        kept = [i for i in range(args.count) if not any(resets[i + 1:i + 4])]
        if args.fault == "reliability":
            targets = [1 + i * record + 2 * args.patterns + 62 + k for i in kept for k in range(N)]
            flip = 1
        else:
            targets = []
            for i in kept:
                for m in range(args.patterns):
                    word = words[1 + i * record + 2 + args.patterns + m]
                    length = (word >> 23) & 7
                    if args.fault == "length" and length > 2:
                        # 3 and 4 swap, which only the length check can see
                        targets.append((1 + i * record + 2 + args.patterns + m, 7 << 23))
                    if args.fault == "root" and length <= 2 and not word & 1 and (word >> 1) & 3:
                        targets.append((1 + i * record + 2 + args.patterns + m, 1 << 3))
            if not targets:
                print("no pattern fits the %s fault" % args.fault, file=sys.stderr)
                return 1
            targets, flips = zip(*targets)
            flip = None
        pick = rng.randrange(len(targets))
        words[targets[pick]] ^= flip if flip else flips[pick]

    with open(args.output, "w") as handle:
        for word in words:
            handle.write("%012x\n" % word)
    if trace:
        trace.close()
    print("%d codewords, T = %d: %s; patterns of L = 0 to 4: %s" % (
        args.count, args.patterns, ", ".join("%s %d" % item for item in stats.items()),
        " ".join(str(n) for n in lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

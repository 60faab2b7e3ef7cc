#!/usr/bin/env python3
"""Expected output of the tile bench's bypass run, where the stand-in chase_select
builds every codeword's result from the front outputs (see tile_bypass_select.sv)."""
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import sdfec_model as model  # noqa: E402


def bypass_codeword(codec, x, w, c):
    gf = codec.gf
    order = sorted(range(model.N), key=lambda k: (c[k], k))
    lrp = order[:codec.lrp]
    synd = codec.syndromes(x)
    metric = 0
    mask = codec.masks[-1]
    for i, p in enumerate(lrp):
        if mask >> i & 1:
            for j in range(model.PARITY):
                synd[j] ^= gf.power(w[p] + (j + 1) * (model.N - 1 - p))
            metric += c[p]
    failed = (metric ^ lrp[0]) & 1
    decisions = list(x)
    decisions[lrp[0]] ^= 1 << w[lrp[0]]
    decisions[lrp[1]] ^= synd[1]
    ext = [model.pack_ext(decisions[k], c[k], failed) for k in range(model.N)]
    corrections = sum(1 for k in range(model.N) if decisions[k] != x[k])
    return ext, failed, corrections


def bypass_frame(soft, alpha, codec):
    ext = [[0] * model.N for _ in range(model.N)]
    cw_fails = 0
    corrections = 0
    for half in range(1, model.HALF_ITERATIONS + 1):
        scale = model.alpha_scale(alpha, half)
        new_ext = [row[:] for row in ext]
        for kind, index in model.codeword_order(half):
            cells = model.codeword_cells(kind, index)
            x, w, c = [], [], []
            for r, col in cells:
                xk, wk, ck = model.combine(soft[r][col], ext[r][col], scale)
                x.append(xk)
                w.append(wk)
                c.append(ck)
            words, failed, changed = bypass_codeword(codec, x, w, c)
            cw_fails += failed
            corrections += changed
            for k, (r, col) in enumerate(cells):
                new_ext[r][col] = words[k]
        ext = new_ext
    out_words = model.output_words([[ext[r][col] & 0xFF for col in range(model.K)]
                                    for r in range(model.K)])
    frame_fail = int(any(ext[r][col] >> 14 & 1 for r in range(model.K) for col in range(model.K)))
    return out_words, [cw_fails, frame_fail, corrections, 0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--frames", type=int, default=2)
    parser.add_argument("--alpha", type=lambda v: int(v, 0), default=model.ALPHA_RESET)
    parser.add_argument("--patterns", type=int, default=model.TEST_PATTERNS)
    parser.add_argument("--output", required=True)
    parser.add_argument("--stats", required=True)
    args = parser.parse_args()

    codec = model.Codec(patterns=args.patterns)
    frames = model.read_frames(args.input)[:args.frames]
    words = []
    stats = []
    for soft in frames:
        frame_words, frame_stats = bypass_frame(soft, args.alpha, codec)
        words += frame_words
        stats += frame_stats
    model.write_hex(args.output, words, 8, "bypass output of %d frames" % len(frames))
    model.write_hex(args.stats, stats, 8, "bypass CW_FAILS, FRAME_FAILS, CORRECTIONS, 0 per frame")
    return 0


if __name__ == "__main__":
    sys.exit(main())

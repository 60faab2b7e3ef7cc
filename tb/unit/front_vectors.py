#!/usr/bin/env python3
"""Stimulus and expected results of the chase_front bench, from the reference model.

Stimulus, for each half-iteration: one settings word {use_extrinsic, scale}, then
two words a beat (lanes 0 and 1, then 2 and 3), each lane {extrinsic, channel} in
32 bits. Expected, for each codeword in read order: 60 words {x, w, c}, one word
with p[i] in bits 8i+5 to 8i, then one word a pattern {flip metric, S4 .. S1}."""
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import sdfec_model as model  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--frame", type=int, default=0)
    parser.add_argument("--alpha", type=lambda v: int(v, 0), default=model.ALPHA_RESET)
    parser.add_argument("--beta", type=lambda v: int(v, 0), default=model.BETA_RESET)
    parser.add_argument("--patterns", type=int, default=model.TEST_PATTERNS)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    codec = model.Codec(patterns=args.patterns)
    soft = model.read_frames(args.input)[args.frame]
    result = model.decode_frame(soft, args.alpha, args.beta, codec, keep=True)

    stimulus = []
    expected = []
    for half, records in enumerate(result.halves, start=1):
        scale = model.alpha_scale(args.alpha, half)
        stimulus.append(0 if scale is None else 0x10 | scale)
        for kind, index, chan, ext_in, res in records:
            for beat in range(model.WORDS_PER_ROW):
                lanes = [(ext_in[4 * beat + l] << 16) | chan[4 * beat + l] for l in range(4)]
                stimulus.append(lanes[0] | (lanes[1] << 32))
                stimulus.append(lanes[2] | (lanes[3] << 32))
            for k in range(model.N):
                expected.append((res.x[k] << 9) | (res.w[k] << 6) | res.c[k])
            expected.append(sum(p << (8 * i) for i, p in enumerate(res.lrp)))
            for pat in res.patterns:
                synd = sum(s << (8 * j) for j, s in enumerate(pat.syndromes))
                expected.append((pat.flip_metric << 32) | synd)

    model.write_hex(args.stimulus, stimulus, 16,
                    "chase_front stimulus, frame %d of %s" % (args.frame, args.input))
    model.write_hex(args.expected, expected, 16,
                    "chase_front expected results, frame %d of %s" % (args.frame, args.input))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

POLY = 0x11D
N = 60
K = 56
PARITY = 4
WORDS_PER_ROW = 15
OUT_WORDS_PER_ROW = 14
FRAME_BEATS = 900
FRAME_WORDS = 784
HALF_ITERATIONS = 6


def package_patterns():
    # the RTL package is the one place that sets the pattern count
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "sdfec_pkg.sv")
    with open(path) as package:
        found = re.search(r"localparam\s+int\s+TEST_PATTERNS\s*=\s*(\d+)\s*;", package.read())
    if not found:
        raise RuntimeError("TEST_PATTERNS not found in " + path)
    return int(found.group(1))


TEST_PATTERNS = package_patterns()
ALPHA_RESET = 0x00086432
BETA_RESET = 0x18
REL_MAX = 63
Q_MAX = 31

# q counts sixteenths of |y|, where a noiseless bit has |y| = 1.0 (q = 16)
Q_SCALE = 16


# field

class Field:
    def __init__(self, poly=POLY):
        self.poly = poly
        self.exp = [0] * 1024
        self.log = [None] * 256
        value = 1
        for i in range(255):
            if self.log[value] is not None:
                raise ValueError("0x%X is not primitive with alpha = 2" % poly)
            self.exp[i] = value
            self.log[value] = i
            value <<= 1
            if value & 0x100:
                value ^= poly
        for i in range(255, 1024):
            self.exp[i] = self.exp[i % 255]

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def div(self, a, b):
        if b == 0:
            raise ZeroDivisionError("division by zero in GF(2^8)")
        if a == 0:
            return 0
        return self.exp[self.log[a] - self.log[b] + 255]

    def power(self, i):
        return self.exp[i % 255]


# soft symbol format

def pack_soft(h, w, q):
    return (q << 11) | (w << 8) | h


def unpack_soft(word):
    return word & 0xFF, (word >> 8) & 0x7, (word >> 11) & 0x1F


def pack_ext(decision, reliability, failed):
    return (int(failed) << 14) | (reliability << 8) | decision


def unpack_ext(word):
    return word & 0xFF, (word >> 8) & 0x3F, (word >> 14) & 1


def alpha_scale(alpha, half):
    if half == 1:
        return None
    return (alpha >> (4 * (half - 2))) & 0xF


def combine(chan, ext, scale):
    h, w, q = unpack_soft(chan)
    if scale is None:
        return h, w, q
    d, e, _ = unpack_ext(ext)
    s = min(REL_MAX, (scale * e) >> 3)
    if d == h:
        return h, w, min(REL_MAX, q + s)
    if s > q:
        return d, w, s - q
    return h, w, q - s


def pattern_masks(patterns):
    lrp = lrp_count(patterns)
    masks = sorted(range(1 << lrp), key=lambda m: (bin(m).count("1"), m))
    return masks[:patterns]


def lrp_count(patterns):
    if not 4 <= patterns <= 16:
        raise ValueError("TEST_PATTERNS must lie in 4 to 16")
    return (patterns - 1).bit_length()


# codeword decoding results

class Pattern:
    __slots__ = ("index", "mask", "flips", "syndromes", "flip_metric", "length",
                 "lam", "roots", "errors", "root_metric", "decodes", "metric")


class CodewordResult:
    __slots__ = ("x", "w", "c", "lrp", "patterns", "best", "decisions",
                 "reliabilities", "failed", "flip", "error", "ext")


class Codec:
    def __init__(self, field=None, patterns=TEST_PATTERNS):
        self.gf = field if field is not None else Field()
        gf = self.gf
        self.patterns = patterns
        self.lrp = lrp_count(patterns)
        self.masks = pattern_masks(patterns)

        # generator (z + alpha)(z + alpha^2)(z + alpha^3)(z + alpha^4), highest power first
        gen = [1]
        for j in range(1, PARITY + 1):
            root = gf.power(j)
            nxt = gen + [0]
            for i, coef in enumerate(gen):
                nxt[i + 1] ^= gf.mul(coef, root)
            gen = nxt
        self.generator = gen
        self.gen_tables = [[gf.mul(v, g) for v in range(256)] for g in gen[1:]]

        # horner step tables: v * alpha^j
        self.step = [[gf.mul(v, gf.power(j)) for v in range(256)] for j in range(1, PARITY + 1)]

        # alpha^(j (59 - k)), the weight of position k in S_j
        self.weight = [[gf.power(j * (N - 1 - k)) for k in range(N)] for j in range(1, PARITY + 1)]

    # encoding

    def encode(self, info):
        if len(info) != K:
            raise ValueError("an information word has 56 symbols")
        g3, g2, g1, g0 = self.gen_tables
        r3 = r2 = r1 = r0 = 0
        for m in info:
            fb = m ^ r3
            r3 = r2 ^ g3[fb]
            r2 = r1 ^ g2[fb]
            r1 = r0 ^ g1[fb]
            r0 = g0[fb]
        return list(info) + [r3, r2, r1, r0]

    def syndromes(self, word):
        out = []
        for table in self.step:
            s = 0
            for y in word:
                s = table[s] ^ y
            out.append(s)
        return out

    def encode_frame(self, info):
        frame = [self.encode(info[r]) for r in range(K)]
        frame += [[0] * N for _ in range(PARITY)]
        for c in range(N):
            column = self.encode([frame[r][c] for r in range(K)])
            for r in range(K, N):
                frame[r][c] = column[r]
        return frame

    # hard decoding

    def berlekamp_massey(self, synd):
        gf = self.gf
        lam = [1, 0, 0, 0, 0]
        prev = [1, 0, 0, 0, 0]
        length = 0
        shift = 1
        prev_disc = 1
        for n in range(PARITY):
            disc = synd[n]
            for i in range(1, length + 1):
                disc ^= gf.mul(lam[i], synd[n - i])
            if disc == 0:
                shift += 1
                continue
            coef = gf.div(disc, prev_disc)
            new = lam[:]
            for i in range(PARITY + 1 - shift):
                new[i + shift] ^= gf.mul(coef, prev[i])
            if 2 * length <= n:
                prev = lam
                prev_disc = disc
                length = n + 1 - length
                shift = 1
            else:
                shift += 1
            lam = new
        return length, lam

    def chien(self, l1, l2):
        exp = self.gf.exp
        log = self.gf.log
        log1 = log[l1] + 255 if l1 else None
        log2 = log[l2] + 255 if l2 else None
        roots = []
        for i in range(N):
            v = 1
            if log1 is not None:
                v ^= exp[log1 - i]
            if log2 is not None:
                v ^= exp[log2 - 2 * i]
            if v == 0:
                roots.append(N - 1 - i)
        roots.reverse()
        return roots

    def forney(self, synd, l1, position):
        gf = self.gf
        s1, s2 = synd[0], synd[1]
        omega1 = s2 ^ gf.mul(l1, s1)
        point = gf.power(-(N - 1 - position))
        return gf.div(s1 ^ gf.mul(omega1, point), l1)

    def hard_decode(self, word):
        synd = self.syndromes(word)
        length, lam = self.berlekamp_massey(synd)
        if length > 2:
            return None
        roots = self.chien(lam[1], lam[2]) if length else []
        if len(roots) != length:
            return None
        out = list(word)
        for k in roots:
            out[k] ^= self.forney(synd, lam[1], k)
        return out

    # chase decoding of one codeword

    def decode(self, x, w, c, beta=BETA_RESET):
        gf = self.gf
        order = sorted(range(N), key=lambda k: (c[k], k))
        lrp = order[:self.lrp]
        base = self.syndromes(x)

        contrib = []
        for p in lrp:
            contrib.append([gf.mul(1 << w[p], self.weight[j][p]) for j in range(PARITY)])

        patterns = []
        for index, mask in enumerate(self.masks):
            pat = Pattern()
            pat.index = index
            pat.mask = mask
            pat.flips = [lrp[i] for i in range(self.lrp) if mask >> i & 1]
            synd = base[:]
            flip_metric = 0
            for i in range(self.lrp):
                if mask >> i & 1:
                    for j in range(PARITY):
                        synd[j] ^= contrib[i][j]
                    flip_metric += c[lrp[i]]
            pat.syndromes = synd
            pat.flip_metric = flip_metric
            length, lam = self.berlekamp_massey(synd)
            pat.length = length
            pat.lam = lam
            pat.roots = []
            pat.errors = []
            pat.root_metric = 0
            pat.decodes = False
            pat.metric = None
            if length <= 2:
                if length > 0:
                    pat.roots = self.chien(lam[1], lam[2])
                pat.root_metric = sum(c[k] for k in pat.roots)
                if len(pat.roots) == length:
                    pat.decodes = True
                    pat.errors = [self.forney(synd, lam[1], k) for k in pat.roots]
                    pat.metric = flip_metric + pat.root_metric
            patterns.append(pat)

        res = CodewordResult()
        res.x = list(x)
        res.w = list(w)
        res.c = list(c)
        res.lrp = lrp
        res.patterns = patterns
        res.flip = [0] * N
        res.error = [0] * N

        decoding = [p for p in patterns if p.decodes]
        if not decoding:
            res.best = None
            res.failed = True
            res.decisions = list(x)
            res.reliabilities = [0] * N
            res.ext = [pack_ext(x[k], 0, True) for k in range(N)]
            return res

        best = min(decoding, key=lambda p: (p.metric, p.index))
        res.best = best
        res.failed = False
        decisions = list(x)
        for k in best.flips:
            decisions[k] ^= 1 << w[k]
            res.flip[k] = 1
        for k, e in zip(best.roots, best.errors):
            decisions[k] ^= e
            res.error[k] = e

        # competitors: patterns whose change set differs from the best one's at k
        best_set = set(best.flips) | set(best.roots)
        competitor = [None] * N
        for pat in decoding:
            if pat is best:
                continue
            for k in best_set ^ (set(pat.flips) | set(pat.roots)):
                if competitor[k] is None or pat.metric < competitor[k]:
                    competitor[k] = pat.metric
        reliabilities = []
        for k in range(N):
            if competitor[k] is None:
                reliabilities.append(beta & REL_MAX)
            else:
                reliabilities.append(min(REL_MAX, competitor[k] - best.metric))
        res.decisions = decisions
        res.reliabilities = reliabilities
        res.ext = [pack_ext(decisions[k], reliabilities[k], False) for k in range(N)]
        return res


DEFAULT_CODEC = None


def default_codec():
    global DEFAULT_CODEC
    if DEFAULT_CODEC is None:
        DEFAULT_CODEC = Codec()
    return DEFAULT_CODEC


# schedule and memory map

def codeword_order(half):
    if half % 2 == 1:
        return [("row", r) for r in range(N)]
    return [("col", 4 * i + lane) for lane in range(4) for i in range(WORDS_PER_ROW)]


def codeword_cells(kind, index):
    if kind == "row":
        return [(index, k) for k in range(N)]
    return [(k, index) for k in range(N)]


def bank_of(r, group):
    return (r + group) % 4


def address_of(r, group):
    return 4 * r + group // 4


def ext_memory(bank, address):
    return 2 * bank + address // 128, address % 128


# frame decoding

class FrameResult:
    __slots__ = ("words", "cw_fails", "frame_fail", "corrections", "ext", "halves")


def decode_frame(soft, alpha=ALPHA_RESET, beta=BETA_RESET, codec=None, keep=False):
    codec = codec or default_codec()
    ext = [[0] * N for _ in range(N)]
    cw_fails = 0
    corrections = 0
    halves = []
    for half in range(1, HALF_ITERATIONS + 1):
        scale = alpha_scale(alpha, half)
        record = []
        new_ext = [row[:] for row in ext]
        for kind, index in codeword_order(half):
            cells = codeword_cells(kind, index)
            chan = [soft[r][c] for r, c in cells]
            ext_in = [ext[r][c] for r, c in cells]
            x, w, rel = [], [], []
            for k in range(N):
                xk, wk, ck = combine(chan[k], ext_in[k], scale)
                x.append(xk)
                w.append(wk)
                rel.append(ck)
            res = codec.decode(x, w, rel, beta)
            if res.failed:
                cw_fails += 1
            corrections += sum(1 for k in range(N) if res.decisions[k] != x[k])
            for k, (r, c) in enumerate(cells):
                new_ext[r][c] = res.ext[k]
            if keep:
                record.append((kind, index, chan, ext_in if half > 1 else [0] * N, res))
        ext = new_ext
        halves.append(record)

    out = FrameResult()
    out.ext = ext
    out.words = output_words([[ext[r][c] & 0xFF for c in range(K)] for r in range(K)])
    out.cw_fails = cw_fails
    out.frame_fail = int(any(ext[r][c] >> 14 & 1 for r in range(K) for c in range(K)))
    out.corrections = corrections
    out.halves = halves if keep else None
    return out


def output_words(info):
    words = []
    for r in range(K):
        for group in range(OUT_WORDS_PER_ROW):
            word = 0
            for j in range(4):
                word |= info[r][4 * group + j] << (8 * j)
            words.append(word)
    return words


def frame_beats(soft):
    beats = []
    for r in range(N):
        for group in range(WORDS_PER_ROW):
            beat = 0
            for j in range(4):
                beat |= soft[r][4 * group + j] << (16 * j)
            beats.append(beat)
    return beats


def soft_from_beats(beats):
    if len(beats) != FRAME_BEATS:
        raise ValueError("a frame has 900 beats")
    soft = [[0] * N for _ in range(N)]
    for r in range(N):
        for group in range(WORDS_PER_ROW):
            beat = beats[WORDS_PER_ROW * r + group]
            for j in range(4):
                soft[r][4 * group + j] = (beat >> (16 * j)) & 0xFFFF
    return soft


# channel

def random_info(rng):
    return [[rng.randrange(256) for _ in range(K)] for _ in range(K)]


def soft_symbol(value, sigma, rng):
    weakest = None
    h = 0
    for i in range(8):
        y = (1.0 - 2.0 * ((value >> i) & 1)) + rng.gauss(0.0, sigma)
        if y < 0:
            h |= 1 << i
        if weakest is None or abs(y) < weakest[1]:
            weakest = (i, abs(y))
    q = min(Q_MAX, int(weakest[1] * Q_SCALE))
    return pack_soft(h, weakest[0], q)


def awgn_frame(frame, sigma, rng):
    return [[soft_symbol(v, sigma, rng) for v in row] for row in frame]


def clean_frame(frame, q=Q_MAX, rng=None):
    # the weakest-bit index is arbitrary at full reliability, so a seeded one exercises the lanes
    def index():
        return rng.randrange(8) if rng is not None else 0
    return [[pack_soft(v, index(), q) for v in row] for row in frame]


def plant_errors(soft, frame, errors):
    # each error is (r, c, error value, weakest bit, q); an error value of 1 << bit
    # makes the second choice the transmitted symbol
    out = [row[:] for row in soft]
    for r, c, value, bit, q in errors:
        out[r][c] = pack_soft(frame[r][c] ^ value, bit, q)
    return out


# hex files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def write_hex(path, words, digits, comment=None):
    with open(path, "w") as handle:
        if comment:
            for line in comment.splitlines():
                handle.write("// %s\n" % line)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def read_frames(path):
    beats = read_hex(path)
    if len(beats) % FRAME_BEATS:
        raise ValueError("%s holds %d beats, not a multiple of 900" % (path, len(beats)))
    return [soft_from_beats(beats[i:i + FRAME_BEATS]) for i in range(0, len(beats), FRAME_BEATS)]


def stats_words(result, info_words=None):
    flags = 0
    if info_words is not None and result.words == info_words:
        flags |= 1
    return [result.cw_fails, result.frame_fail, result.corrections, flags]


# tile registers

# The released tile (release 1.1) is revision 0. Revision 1 (release 1.2,
# an ECO on the release 1.1 tile's layout) holds CW_FAILS, FRAME_FAILS and CORRECTIONS at all ones instead of
# wrapping and reads revision 1 in bits 15 to 8 of its ID. FRAMES and the
# top's counters count modulo 2^32 in both. The released testbench and the
# cases keep revision 0.
# The eight-pattern derivative reads 0x5DF8 in the top bits of both IDs and
# starts at revision 1 (release 3.0). Its revision 2 (release 3.1) adds the
# failure flag of the last unloaded frame in STATUS bit 1. DERIVATIVE stays
# off, so that the registers are those of the four-pattern block unless the
# derivative is asked for.
TILE_REVISION = 0
TILE_REVISIONS = (0, 1)
DERIVATIVE = False
DERIVATIVE_REVISIONS = (1, 2)
TOP_ID = 0x5DFC0000
DERIVATIVE_TOP_ID = 0x5DF80000
COUNTER_MAX = 0xFFFFFFFF
TILE_COUNTERS = ("FRAMES", "CW_FAILS", "FRAME_FAILS", "CORRECTIONS")
TOP_COUNTERS = ("FRAMES_IN", "FRAMES_OUT", "FRAMING_ERRORS")
HOLDING_COUNTERS = ("CW_FAILS", "FRAME_FAILS", "CORRECTIONS")


def derivative_of(derivative=None):
    return DERIVATIVE if derivative is None else derivative


def tile_revision(revision=None, derivative=None):
    revision = TILE_REVISION if revision is None else revision
    revisions = DERIVATIVE_REVISIONS if derivative_of(derivative) else TILE_REVISIONS
    if revision not in revisions:
        raise ValueError("tile revision %r is not one of %s" % (revision, revisions))
    return revision


def tile_id(revision=None, derivative=None):
    base = 0x5DF80001 if derivative_of(derivative) else 0x5DFC0001
    return base | tile_revision(revision, derivative) << 8


def top_id(derivative=None):
    return DERIVATIVE_TOP_ID if derivative_of(derivative) else TOP_ID


def counter_next(name, value, step, revision=None, write=None, derivative=None):
    # one cycle of a counter: a write sets it and wins over the count; from
    # revision 1 a tile counter other than FRAMES holds at all ones, also
    # when a step of several counts would pass them
    if name not in TILE_COUNTERS + TOP_COUNTERS:
        raise ValueError("%s is not a counter" % name)
    if write is not None:
        return write & COUNTER_MAX
    if step < 0:
        raise ValueError("a counter does not count down")
    total = value + step
    if tile_revision(revision, derivative) >= 1 and name in HOLDING_COUNTERS:
        return min(total, COUNTER_MAX)
    return total & COUNTER_MAX


class TileRegisters:
    # the ID, the counters and STATUS of one tile node; settings are not modelled, and busy
    # (STATUS bit 0) is given to status()

    def __init__(self, revision=None, derivative=None):
        self.derivative = derivative_of(derivative)
        self.revision = tile_revision(revision, self.derivative)
        self.reset()

    @property
    def id(self):
        return tile_id(self.revision, self.derivative)

    def reset(self, kind="core"):
        # a core reset clears the counters and the frame flag, and a ring reset alone leaves both
        if kind not in ("core", "ring"):
            raise ValueError("%s is not a reset" % kind)
        if kind == "core":
            self.counters = dict.fromkeys(TILE_COUNTERS, 0)
            self.frame_failed = 0

    def status(self, busy=0):
        flag = self.frame_failed if self.revision >= 2 else 0
        return flag << 1 | (1 if busy else 0)

    def read(self, name):
        if name == "ID":
            return self.id
        if name == "STATUS":
            return self.status()
        return self.counters[name]

    def step(self, frames=0, cw_fails=0, frame_fails=0, corrections=0, write=None):
        # one cycle's counts, and a ring write (name, value) that wins over
        # the count of its counter in the same cycle
        if write is not None and write[0] not in TILE_COUNTERS:
            raise ValueError("%s is not a writable counter of a tile" % write[0])
        steps = dict(zip(TILE_COUNTERS, (frames, cw_fails, frame_fails, corrections)))
        for name in TILE_COUNTERS:
            value = write[1] if write is not None and write[0] == name else None
            self.counters[name] = counter_next(name, self.counters[name], steps[name],
                                               self.revision, value, self.derivative)
        # the end of a frame sets the flag to that frame's failure, whatever the counters do
        if frames:
            self.frame_failed = 1 if frame_fails else 0

    def count_frame(self, result):
        # a decoded frame's counts as one step; with no write in between this
        # gives what its cycles give, since holding at all ones is monotone
        self.step(1, result.cw_fails, result.frame_fail, result.corrections)


# trace

def trace_codeword(res, chan, ext_in, half, kind, index, out):
    out.write("cw %d %s %d\n" % (half, kind, index))
    for k in range(N):
        out.write("sym %d %04x %04x %02x %d %d\n" % (k, chan[k], ext_in[k], res.x[k], res.w[k], res.c[k]))
    out.write("lrp %s\n" % " ".join(str(p) for p in res.lrp))
    for pat in res.patterns:
        roots = pat.roots + [-1] * (2 - len(pat.roots))
        errors = pat.errors + [0] * (2 - len(pat.errors))
        shown = pat.length <= 2
        out.write("pat %d %d %s %d %d %d %02x %02x %d %d %d %02x %02x %d %d\n" % (
            pat.index, pat.mask, " ".join("%02x" % s for s in pat.syndromes),
            pat.flip_metric, int(pat.decodes), pat.length,
            pat.lam[1] if shown else 0, pat.lam[2] if shown else 0,
            len(pat.roots), roots[0], roots[1], errors[0], errors[1],
            pat.root_metric, pat.metric if pat.decodes else -1))
    if res.best is None:
        out.write("best -1 -1\n")
    else:
        out.write("best %d %d\n" % (res.best.index, res.best.metric))
    for k in range(N):
        out.write("pos %d %d %02x %02x %d %d %04x\n" % (
            k, res.flip[k], res.error[k], res.decisions[k], res.reliabilities[k],
            int(res.failed), res.ext[k]))


def trace_seeded(seed, sigma, plants, beta, codec, out):
    rng = random.Random(seed)
    info = [rng.randrange(256) for _ in range(K)]
    word = codec.encode(info)
    if sigma > 0:
        chan = [soft_symbol(v, sigma, rng) for v in word]
    else:
        chan = [pack_soft(v, rng.randrange(8), Q_MAX) for v in word]
    for k, bit, q in plants:
        chan[k] = pack_soft(word[k] ^ (1 << bit), bit, q)
    x, w, c = zip(*(unpack_soft(v) for v in chan))
    res = codec.decode(list(x), list(w), list(c), beta)
    trace_codeword(res, chan, [0] * N, 1, "seed", seed, out)
    return res


def half_iteration_records(soft, half, alpha=ALPHA_RESET, beta=BETA_RESET, codec=None):
    result = decode_frame(soft, alpha, beta, codec, keep=True)
    return result.halves[half - 1]


def dump_words(records):
    words = []
    for kind, index, chan, ext_in, res in records:
        for k in range(N):
            words.append((chan[k] << 32) | (ext_in[k] << 16) | res.ext[k])
    return words


# command line

def parse_plant(text):
    k, bit, q = (int(v, 0) for v in text.split(":"))
    return k, bit, q


def main(argv=None):
    parser = argparse.ArgumentParser(prog="sdfec_model.py")
    sub = parser.add_subparsers(dest="command", required=True)

    def settings(p):
        p.add_argument("--alpha", type=lambda v: int(v, 0), default=ALPHA_RESET)
        p.add_argument("--beta", type=lambda v: int(v, 0), default=BETA_RESET)
        p.add_argument("--patterns", type=int, default=TEST_PATTERNS)

    p_trace = sub.add_parser("trace", help="trace one seeded codeword or one half-iteration of a frame")
    settings(p_trace)
    p_trace.add_argument("--seed", type=int, default=1)
    p_trace.add_argument("--sigma", type=float, default=0.0)
    p_trace.add_argument("--plant", action="append", default=[], type=parse_plant,
                         metavar="K:BIT:Q")
    p_trace.add_argument("--input", help="frame file (64-bit beats)")
    p_trace.add_argument("--frame", type=int, default=0)
    p_trace.add_argument("--half", type=int, default=1)
    p_trace.add_argument("--codeword", type=int, help="position in read order (default all)")
    p_trace.add_argument("-o", "--output")

    p_dump = sub.add_parser("dump", help="write-back stream of one half-iteration")
    settings(p_dump)
    p_dump.add_argument("--input", required=True)
    p_dump.add_argument("--frame", type=int, default=0)
    p_dump.add_argument("--half", type=int, required=True)
    p_dump.add_argument("-o", "--output", required=True)

    p_decode = sub.add_parser("decode", help="decode a frame file")
    settings(p_decode)
    p_decode.add_argument("--input", required=True)
    p_decode.add_argument("--output", required=True)
    p_decode.add_argument("--stats")
    p_decode.add_argument("--info", help="transmitted information, for bit 0 of the flags word")

    args = parser.parse_args(argv)
    codec = Codec(patterns=args.patterns)

    if args.command == "trace":
        out = open(args.output, "w") if args.output else sys.stdout
        if args.input is None:
            trace_seeded(args.seed, args.sigma, args.plant, args.beta, codec, out)
        else:
            soft = read_frames(args.input)[args.frame]
            records = half_iteration_records(soft, args.half, args.alpha, args.beta, codec)
            for position, (kind, index, chan, ext_in, res) in enumerate(records):
                if args.codeword is None or args.codeword == position:
                    trace_codeword(res, chan, ext_in, args.half, kind, index, out)
        if out is not sys.stdout:
            out.close()
    elif args.command == "dump":
        soft = read_frames(args.input)[args.frame]
        records = half_iteration_records(soft, args.half, args.alpha, args.beta, codec)
        write_hex(args.output, dump_words(records), 12,
                  "half-iteration %d of frame %d of %s, {channel, extrinsic in, extrinsic out} in read order"
                  % (args.half, args.frame, args.input))
    elif args.command == "decode":
        words = []
        stats = []
        infos = read_hex(args.info) if args.info else None
        for f, soft in enumerate(read_frames(args.input)):
            result = decode_frame(soft, args.alpha, args.beta, codec)
            words += result.words
            info = infos[FRAME_WORDS * f:FRAME_WORDS * (f + 1)] if infos else None
            stats += stats_words(result, info)
        settings = "ALPHA 0x%08X BETA 0x%02X" % (args.alpha, args.beta)
        write_hex(args.output, words, 8, "decoded %s, %s" % (args.input, settings))
        if args.stats:
            write_hex(args.stats, stats, 8, "statistics of %s, %s" % (args.input, settings))
    return 0


if __name__ == "__main__":
    sys.exit(main())

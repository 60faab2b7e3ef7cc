#!/usr/bin/env python3
import itertools
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdfec_model as model
import gen_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASES8 = os.path.join(ROOT, "tests", "cases8")
BROKEN_POLY = 0x12B

REFERENCE = model.default_codec()


# field and code

def check_field(codec):
    gf = codec.gf
    assert gf.exp[0] == 1 and gf.exp[1] == 2 and gf.exp[8] == 0x1D
    for w in range(8):
        assert gf.power(w) == 1 << w
    rng = random.Random(1)
    for _ in range(2000):
        a, b, c = (rng.randrange(1, 256) for _ in range(3))
        assert gf.mul(a, gf.mul(b, c)) == gf.mul(gf.mul(a, b), c)
        assert gf.mul(a, b ^ c) == gf.mul(a, b) ^ gf.mul(a, c)
        assert gf.mul(gf.div(a, b), b) == a


def check_generator(codec):
    gf = codec.gf
    for j in range(1, 5):
        value = 0
        for coef in codec.generator:
            value = gf.mul(value, gf.power(j)) ^ coef
        assert value == 0, "alpha^%d is not a root of g" % j
    assert codec.generator == [0x01, 0x1E, 0xD8, 0xE7, 0x74]


def check_frame_syndromes(codec):
    rng = random.Random(2)
    for _ in range(3):
        frame = codec.encode_frame(model.random_info(rng))
        for i in range(model.N):
            assert codec.syndromes(frame[i]) == [0] * 4, "row %d" % i
            assert codec.syndromes([frame[r][i] for r in range(model.N)]) == [0] * 4, "column %d" % i


# hard decoding, checked against words that the reference encoder made

def check_up_to_two(codec):
    rng = random.Random(3)
    for trial in range(1500):
        word = REFERENCE.encode([rng.randrange(256) for _ in range(model.K)])
        count = trial % 3
        received = list(word)
        for k in rng.sample(range(model.N), count):
            received[k] ^= rng.randrange(1, 256)
        assert codec.hard_decode(received) == word, "trial %d, %d errors" % (trial, count)
    word = REFERENCE.encode([rng.randrange(256) for _ in range(model.K)])
    for k in range(model.N):
        for value in (1, 0x80, 0xFF):
            received = list(word)
            received[k] ^= value
            assert codec.hard_decode(received) == word, "single error at %d" % k


def within_two(codec, word):
    # true when some pattern of one or two errors explains the syndromes
    gf = codec.gf
    synd = codec.syndromes(word)
    points = [gf.power(model.N - 1 - k) for k in range(model.N)]
    for i, j in itertools.combinations(range(model.N), 2):
        xi, xj = points[i], points[j]
        det = gf.mul(xi, gf.mul(xj, xj)) ^ gf.mul(xj, gf.mul(xi, xi))
        ei = gf.div(gf.mul(synd[0], gf.mul(xj, xj)) ^ gf.mul(synd[1], xj), det)
        ej = gf.div(gf.mul(synd[1], xi) ^ gf.mul(synd[0], gf.mul(xi, xi)), det)
        ok = True
        for n in (2, 3):
            total = gf.mul(ei, gf.power((n + 1) * gf.log[xi])) ^ gf.mul(ej, gf.power((n + 1) * gf.log[xj]))
            if total != synd[n]:
                ok = False
                break
        if ok:
            return True
    return False


def check_three(codec):
    rng = random.Random(4)
    word = REFERENCE.encode([rng.randrange(256) for _ in range(model.K)])
    word[3] ^= 0x41
    word[50] ^= 0x07
    assert within_two(codec, word), "the distance search misses a two-error word"
    failures = wrong = 0
    for trial in range(60):
        word = REFERENCE.encode([rng.randrange(256) for _ in range(model.K)])
        received = list(word)
        for k in rng.sample(range(model.N), 3):
            received[k] ^= rng.randrange(1, 256)
        result = codec.hard_decode(received)
        if result is None:
            failures += 1
            if trial < 25:
                assert not within_two(codec, received), "trial %d failed inside distance 2" % trial
        else:
            wrong += 1
            assert result != word
            assert codec.syndromes(result) == [0] * 4
            assert sum(a != b for a, b in zip(result, received)) <= 2
    assert failures > 0


def check_chase_three(codec):
    # three least reliable positions need eight patterns, whatever the design's count
    codec = model.Codec(codec.gf, patterns=8)
    rng = random.Random(5)
    for trial in range(40):
        word = REFERENCE.encode([rng.randrange(256) for _ in range(model.K)])
        x = list(word)
        w = [rng.randrange(8) for _ in range(model.N)]
        c = [rng.randrange(8, 64) for _ in range(model.N)]
        positions = rng.sample(range(model.N), 3)
        for k in positions:
            x[k] ^= 1 << w[k]
            c[k] = rng.randrange(0, 8)
        res = codec.decode(x, w, c)
        assert sorted(res.lrp) == sorted(positions)
        assert not res.failed and res.decisions == word, "trial %d" % trial
        assert res.best.mask != 0
        assert res.best.metric == sum(c[k] for k in positions)
        assert codec.hard_decode(x) != word


def generates(gf, lam, length, synd):
    for n in range(length, 4):
        value = synd[n]
        for i in range(1, length + 1):
            value ^= gf.mul(lam[i], synd[n - i])
        if value:
            return False
    return True


def shortest_length(gf, synd):
    if not any(synd):
        return 0
    for l1 in range(256):
        if generates(gf, [1, l1], 1, synd):
            return 1
    for l1 in range(256):
        for l2 in range(256):
            if generates(gf, [1, l1, l2], 2, synd):
                return 2
    return 3


def check_berlekamp_massey(codec):
    rng = random.Random(9)
    for trial in range(40):
        errors = trial % 4
        if errors == 3:
            synd = [rng.randrange(256) for _ in range(4)]
        else:
            word = [0] * model.N
            for k in rng.sample(range(model.N), errors):
                word[k] = rng.randrange(1, 256)
            synd = codec.syndromes(word)
        if trial % 5 == 0:
            synd[rng.randrange(4)] = 0
        length, lam = codec.berlekamp_massey(synd)
        assert generates(codec.gf, lam, length, synd), "trial %d" % trial
        assert not any(lam[length + 1:])
        assert min(length, 3) == shortest_length(codec.gf, synd), "trial %d" % trial


# input combination, patterns and selection

def check_combine():
    chan = model.pack_soft(0x5A, 3, 10)
    assert model.combine(chan, 0xFFFF, None) == (0x5A, 3, 10)
    assert model.combine(chan, model.pack_ext(0x5A, 20, 0), 4) == (0x5A, 3, 20)
    assert model.combine(chan, model.pack_ext(0x5A, 63, 0), 15) == (0x5A, 3, 63)
    assert model.combine(chan, model.pack_ext(0x5B, 40, 0), 4) == (0x5B, 3, 10)
    assert model.combine(chan, model.pack_ext(0x5B, 20, 0), 4) == (0x5A, 3, 0)
    assert model.combine(chan, model.pack_ext(0x5B, 12, 0), 4) == (0x5A, 3, 4)
    assert model.combine(model.pack_soft(1, 0, 0), model.pack_ext(2, 63, 1), 15) == (2, 0, 63)
    assert [model.alpha_scale(model.ALPHA_RESET, n) for n in range(1, 7)] == [None, 2, 3, 4, 6, 8]


def check_patterns():
    assert model.pattern_masks(8) == [0, 1, 2, 4, 3, 5, 6, 7]
    assert model.pattern_masks(4) == [0, 1, 2, 3]
    assert model.pattern_masks(16)[:9] == [0, 1, 2, 4, 8, 3, 5, 6, 9]
    assert [model.lrp_count(t) for t in (4, 5, 8, 9, 16)] == [2, 3, 3, 4, 4]


def check_selection(codec):
    codec = model.Codec(codec.gf, patterns=8)
    # one second-choice error at k = 10 and q 31 elsewhere; the tie on c puts 0 and 1 next
    word = REFERENCE.encode(list(range(model.K)))
    x = list(word)
    w = [0] * model.N
    c = [31] * model.N
    x[10] ^= 1 << 5
    w[10] = 5
    c[10] = 2
    res = codec.decode(x, w, c, beta=24)
    assert res.lrp == [10, 0, 1]
    assert res.best.index == 0 and res.best.metric == 2
    assert res.patterns[1].decodes and res.patterns[1].metric == 2
    assert res.decisions == word
    assert res.patterns[2].metric == 64 and res.patterns[7].metric == 126
    assert res.reliabilities[0] == 62 and res.reliabilities[1] == 62
    if not res.patterns[6].decodes:
        assert all(res.reliabilities[k] == 24 for k in range(2, model.N))
    assert res.ext[10] == word[10] | 24 << 8
    assert res.flip == [0] * model.N and res.error[10] == 1 << 5


def check_failure(codec):
    rng = random.Random(6)
    word = REFERENCE.encode([rng.randrange(256) for _ in range(model.K)])
    x = list(word)
    for k in range(0, model.N, 6):
        x[k] ^= 0x33
    res = codec.decode(x, [0] * model.N, [40] * model.N)
    assert res.failed and res.best is None
    assert res.decisions == x and res.reliabilities == [0] * model.N
    assert res.ext[0] == (1 << 14) | x[0]


# frames

def check_high_snr_frame(codec):
    rng = random.Random(7)
    info = model.random_info(rng)
    soft = model.awgn_frame(REFERENCE.encode_frame(info), 0.30, rng)
    result = model.decode_frame(soft, codec=codec)
    assert result.words == model.output_words(info)
    assert result.frame_fail == 0 and result.cw_fails == 0 and result.corrections > 0


def check_stream_formats():
    rng = random.Random(8)
    soft = [[rng.randrange(1 << 16) for _ in range(model.N)] for _ in range(model.N)]
    beats = model.frame_beats(soft)
    assert len(beats) == model.FRAME_BEATS
    assert beats[15 * 7 + 3] >> 32 & 0xFFFF == soft[7][14]
    assert model.soft_from_beats(beats) == soft
    info = [[(r * 56 + c) & 0xFF for c in range(model.K)] for r in range(model.K)]
    words = model.output_words(info)
    assert len(words) == model.FRAME_WORDS
    assert words[14 * 3 + 2] == info[3][8] | info[3][9] << 8 | info[3][10] << 16 | info[3][11] << 24
    assert model.unpack_soft(model.pack_soft(0xA5, 6, 29)) == (0xA5, 6, 29)


def check_committed_cases():
    path_in = os.path.join(CASES, "frames_in.hex")
    frames = model.read_frames(path_in)
    outputs = model.read_hex(os.path.join(CASES, "frames_out.hex"))
    stats = model.read_hex(os.path.join(CASES, "frames_stats.hex"))
    infos = model.read_hex(os.path.join(CASES, "frames_info.hex"))
    assert len(frames) == 32 and len(outputs) == 32 * 784 and len(stats) == 32 * 4
    for f in (0, 13, 24, 26, 28, 30):
        result = model.decode_frame(frames[f])
        words = outputs[784 * f:784 * (f + 1)]
        assert result.words == words, "frame %d output" % f
        info_words = infos[784 * f:784 * (f + 1)]
        assert model.stats_words(result, info_words) == stats[4 * f:4 * f + 4], "frame %d stats" % f


def check_committed_cases8():
    codec = model.Codec(patterns=8)
    frames = model.read_frames(os.path.join(CASES8, "frames_in.hex"))
    outputs = model.read_hex(os.path.join(CASES8, "frames_out.hex"))
    stats = model.read_hex(os.path.join(CASES8, "frames_stats.hex"))
    infos = model.read_hex(os.path.join(CASES8, "frames_info.hex"))
    assert len(frames) == 32 and len(outputs) == 32 * 784 and len(stats) == 32 * 4
    for f in (0, 14, 26, 28, 30):
        result = model.decode_frame(frames[f], codec=codec)
        assert result.words == outputs[784 * f:784 * (f + 1)], "frame %d output" % f
        info_words = infos[784 * f:784 * (f + 1)]
        assert model.stats_words(result, info_words) == stats[4 * f:4 * f + 4], "frame %d stats" % f
    # the saturate run needs frame 14 to fail at eight patterns too
    assert stats[4 * 14 + 1] == 1 and not stats[4 * 14 + 3] & 1


def check_third_position():
    info, frame, soft, results, _ = gen_cases.third_position()
    assert gen_cases.third_shows(info, frame, soft, results)
    assert model.frame_beats(soft) == model.read_hex(os.path.join(CASES, "frames_third_in.hex"))
    assert model.output_words(info) == model.read_hex(os.path.join(CASES, "frames_third_info.hex"))
    for patterns in gen_cases.THIRD_PATTERNS:
        prefix = os.path.join(CASES, "frames_third_p%d" % patterns)
        assert results[patterns].words == model.read_hex(prefix + "_out.hex"), "%d patterns" % patterns
        stats = model.stats_words(results[patterns], model.output_words(info))
        assert stats == model.read_hex(prefix + "_stats.hex"), "%d patterns" % patterns

    # the same grid with the diagonal first in its rows and columns is no test of the third
    # position, since four patterns correct it
    moved = [row[:] for row in soft]
    for r in range(model.N):
        for c in range(model.N):
            h, w, q = model.unpack_soft(soft[r][c])
            if h != frame[r][c] and h ^ frame[r][c] == 1 << w:
                moved[r][c] = model.pack_soft(h, w, 0)
    assert moved != soft
    assert not gen_cases.third_shows(info, frame, moved, gen_cases.third_results(moved))

    # so is the seed's first grid, which four patterns correct
    info, frame, soft = next(gen_cases.third_grids(gen_cases.THIRD_SEED))
    results = gen_cases.third_results(soft)
    assert results[4].words == model.output_words(info)
    assert not gen_cases.third_shows(info, frame, soft, results)


# interleaver

def check_address_map():
    seen = set()
    for r in range(model.N):
        for group in range(15):
            bank, address = model.bank_of(r, group), model.address_of(r, group)
            assert bank == (r + group) % 4 and address <= 239
            assert (bank, address) not in seen
            seen.add((bank, address))
            memory, row = model.ext_memory(bank, address)
            assert memory == 2 * bank + (address >= 128) and row < 128
    assert max(a for _, a in seen) == 239
    for group in range(15):
        for q in range(15):
            assert len({model.bank_of(4 * q + j, group) for j in range(4)}) == 4


def column_reads(order):
    reads = {}
    for slot, column in enumerate(order):
        for q in range(15):
            for j in range(4):
                reads.setdefault((4 * q + j, column // 4), []).append(15 * slot + q)
    return reads


def check_read_order():
    order = [index for _, index in model.codeword_order(2)]
    assert order[:3] == [0, 4, 8] and order[15:17] == [1, 5] and sorted(order) == list(range(60))
    for times in column_reads(order).values():
        assert len(times) == 4
        assert [b - a for a, b in zip(times, times[1:])] == [225, 225, 225]
    natural = column_reads(list(range(60)))
    assert min(b - a for t in natural.values() for a, b in zip(t, t[1:])) == 15
    rows = [index for _, index in model.codeword_order(1)]
    assert rows == list(range(60))


# tile registers, revision 0 (released), revision 1 (counters hold at all ones) and the
# derivative's revision 2 (the frame flag in STATUS bit 1)

ALL_ONES = 0xFFFFFFFF


def counter_after(name, value, steps, revision, write=None):
    for step in steps:
        value = model.counter_next(name, value, step, revision, write)
    return value


def check_registers_released():
    assert model.TILE_REVISION == 0 and model.TileRegisters().revision == 0
    assert model.tile_id() == 0x5DFC0001 and model.TileRegisters().id == 0x5DFC0001
    assert model.tile_id(0) == 0x5DFC0001 and model.TOP_ID == 0x5DFC0000
    for name in ("CW_FAILS", "FRAME_FAILS", "FRAMES"):
        assert counter_after(name, ALL_ONES - 1, [1, 1, 1], 0) == 1, name
    assert counter_after("CORRECTIONS", ALL_ONES - 2, [4], 0) == 1
    assert counter_after("CORRECTIONS", ALL_ONES - 2, [7], 0) == 4
    assert counter_after("CORRECTIONS", ALL_ONES - 6, [7], 0) == 0
    regs = model.TileRegisters(0)
    regs.counters.update(CW_FAILS=ALL_ONES, FRAME_FAILS=ALL_ONES, CORRECTIONS=ALL_ONES - 3,
                         FRAMES=ALL_ONES)
    regs.step(frames=1, cw_fails=1, frame_fails=1, corrections=6)
    assert regs.counters == dict(FRAMES=0, CW_FAILS=0, FRAME_FAILS=0, CORRECTIONS=2)


def check_registers_revision1():
    assert model.tile_id(1) == 0x5DFC0101 and model.tile_id(1) >> 8 & 0xFF == 1
    assert model.TileRegisters(1).id == 0x5DFC0101 and model.TileRegisters(1).read("ID") == 0x5DFC0101
    # one below all ones still counts, and all ones holds
    for name in ("CW_FAILS", "FRAME_FAILS", "CORRECTIONS"):
        assert model.counter_next(name, ALL_ONES - 1, 1, 1) == ALL_ONES, name
        assert counter_after(name, ALL_ONES - 1, [1, 1, 1], 1) == ALL_ONES, name
        assert model.counter_next(name, ALL_ONES, 0, 1) == ALL_ONES, name
    # a step of several symbols that would pass all ones leaves all ones
    assert counter_after("CORRECTIONS", ALL_ONES - 2, [4], 1) == ALL_ONES
    assert counter_after("CORRECTIONS", ALL_ONES - 2, [7], 1) == ALL_ONES
    assert counter_after("CORRECTIONS", ALL_ONES - 7, [7], 1) == ALL_ONES
    assert counter_after("CORRECTIONS", ALL_ONES - 8, [7], 1) == ALL_ONES - 1
    assert counter_after("CORRECTIONS", ALL_ONES - 20, [7, 7, 7, 7], 1) == ALL_ONES
    # FRAMES and the top's counters still count modulo 2^32
    for name in ("FRAMES", "FRAMES_IN", "FRAMES_OUT", "FRAMING_ERRORS"):
        assert counter_after(name, ALL_ONES - 1, [1, 1, 1], 1) == 1, name
    regs = model.TileRegisters(1)
    regs.counters.update(CW_FAILS=ALL_ONES, FRAME_FAILS=ALL_ONES, CORRECTIONS=ALL_ONES - 3,
                         FRAMES=ALL_ONES)
    regs.step(frames=1, cw_fails=1, frame_fails=1, corrections=6)
    assert regs.counters == dict(FRAMES=0, CW_FAILS=ALL_ONES, FRAME_FAILS=ALL_ONES,
                                 CORRECTIONS=ALL_ONES)


def check_registers_write():
    for revision in model.TILE_REVISIONS:
        for name in model.TILE_COUNTERS:
            # a write wins over a count in the same cycle, at all ones too
            assert model.counter_next(name, ALL_ONES, 1, revision, write=5) == 5, (revision, name)
            assert model.counter_next(name, 9, 1, revision, write=0) == 0, (revision, name)
            assert model.counter_next(name, 0, 1, revision, write=ALL_ONES) == ALL_ONES
        regs = model.TileRegisters(revision)
        regs.counters.update(CORRECTIONS=ALL_ONES, CW_FAILS=ALL_ONES)
        regs.step(cw_fails=1, corrections=7, write=("CORRECTIONS", 3))
        assert regs.counters["CORRECTIONS"] == 3
        assert regs.counters["CW_FAILS"] == (ALL_ONES if revision else 0)
        regs.step(corrections=2)
        assert regs.counters["CORRECTIONS"] == 5
        try:
            regs.step(write=("ID", 0))
        except ValueError:
            pass
        else:
            raise AssertionError("a write to ID was taken")


def check_registers_frames():
    # the counts of decoded frames, from the committed cases' statistics
    stats = model.read_hex(os.path.join(CASES, "frames_stats.hex"))
    frames = [stats[4 * f:4 * f + 4] for f in range(len(stats) // 4)]
    noisy = [f for f in frames if f[1]]
    assert noisy and all(f[2] > 7 for f in noisy)
    for revision in model.TILE_REVISIONS:
        regs = model.TileRegisters(revision)
        for cw_fails, frame_fail, corrections, _ in frames:
            result = model.FrameResult()
            result.cw_fails, result.frame_fail, result.corrections = cw_fails, frame_fail, corrections
            regs.count_frame(result)
        assert regs.counters == dict(FRAMES=len(frames), CW_FAILS=sum(f[0] for f in frames),
                                     FRAME_FAILS=sum(f[1] for f in frames),
                                     CORRECTIONS=sum(f[2] for f in frames))
        cw_fails, frame_fail, corrections, _ = noisy[0]
        regs.counters.update(CW_FAILS=ALL_ONES - 1, FRAME_FAILS=ALL_ONES, CORRECTIONS=ALL_ONES - 1,
                             FRAMES=ALL_ONES)
        regs.step(1, cw_fails, frame_fail, corrections)
        if revision:
            assert regs.counters == dict(FRAMES=0, CW_FAILS=ALL_ONES, FRAME_FAILS=ALL_ONES,
                                         CORRECTIONS=ALL_ONES)
        else:
            assert regs.counters == dict(FRAMES=0, CW_FAILS=cw_fails - 2, FRAME_FAILS=0,
                                         CORRECTIONS=corrections - 2)


def check_registers_revision2():
    # the derivative's tile of release 3.1; the model's default stays the four-pattern block
    assert model.DERIVATIVE is False and model.TileRegisters().derivative is False
    assert model.tile_id(2, derivative=True) == 0x5DF80201 and model.tile_id(1, derivative=True) == 0x5DF80101
    assert model.top_id(derivative=True) == 0x5DF80000 and model.top_id() == model.TOP_ID == 0x5DFC0000
    for revision, derivative in ((2, False), (0, True)):
        try:
            model.TileRegisters(revision, derivative)
        except ValueError:
            pass
        else:
            raise AssertionError("revision %d taken with derivative %s" % (revision, derivative))

    # a failed and a corrected frame of the committed cases
    stats = model.read_hex(os.path.join(CASES8, "frames_stats.hex"))
    results = []
    for f in (14, 0):
        result = model.FrameResult()
        result.cw_fails, result.frame_fail, result.corrections = stats[4 * f:4 * f + 3]
        results.append(result)
    failed, corrected = results
    assert failed.frame_fail == 1 and corrected.frame_fail == 0

    regs = model.TileRegisters(2, derivative=True)
    assert regs.id == regs.read("ID") == 0x5DF80201
    assert regs.read("STATUS") == 0 and regs.status(busy=1) == 1
    for result, flag in ((failed, 1), (failed, 1), (corrected, 0), (corrected, 0), (failed, 1)):
        regs.count_frame(result)
        assert regs.read("STATUS") == 2 * flag and regs.status(busy=1) == 2 * flag + 1, flag
    # a cycle without a frame end leaves the flag, whatever it counts or writes
    regs.step(cw_fails=1, frame_fails=1, corrections=3)
    regs.step(write=("FRAMES", 0))
    regs.step(write=("FRAME_FAILS", 0))
    assert regs.read("STATUS") == 2 and regs.counters["FRAME_FAILS"] == 0
    # a write in the cycle of a frame end wins for its counter, and the flag is the frame's
    regs.step(1, 0, 0, 0, write=("FRAME_FAILS", 5))
    assert regs.read("STATUS") == 0 and regs.counters["FRAME_FAILS"] == 5
    regs.step(1, 1, 1, 0, write=("FRAMES", 7))
    assert regs.read("STATUS") == 2 and regs.counters["FRAMES"] == 7
    # the flag follows the frames while FRAME_FAILS holds at all ones
    regs.counters["FRAME_FAILS"] = ALL_ONES
    regs.count_frame(corrected)
    assert regs.read("STATUS") == 0 and regs.counters["FRAME_FAILS"] == ALL_ONES
    regs.count_frame(failed)
    assert regs.read("STATUS") == 2 and regs.counters["FRAME_FAILS"] == ALL_ONES
    try:
        regs.step(write=("STATUS", 0))
    except ValueError:
        pass
    else:
        raise AssertionError("a write to STATUS was taken")

    # a ring reset alone leaves the flag and the counters, and a core reset clears them
    counters = dict(regs.counters)
    regs.reset("ring")
    assert regs.read("STATUS") == 2 and regs.counters == counters
    regs.reset("core")
    assert regs.read("STATUS") == 0 and regs.counters == dict.fromkeys(model.TILE_COUNTERS, 0)
    regs.count_frame(failed)
    assert regs.read("STATUS") == 2

    # bit 1 reads 0 in the other revisions
    for revision, derivative in ((1, True), (0, False), (1, False)):
        other = model.TileRegisters(revision, derivative)
        other.count_frame(failed)
        assert other.read("STATUS") == 0 and other.status(busy=1) == 1, (revision, derivative)
    assert model.TileRegisters(1, True).id == 0x5DF80101 and model.TileRegisters(1, False).id == 0x5DFC0101


CHECKS = [
    ("field", check_field, True),
    ("generator", check_generator, True),
    ("frame syndromes", check_frame_syndromes, True),
    ("hard decoding up to two errors", check_up_to_two, True),
    ("hard decoding of three errors", check_three, True),
    ("chase on three least reliable errors", check_chase_three, True),
    ("berlekamp-massey against a search", check_berlekamp_massey, True),
    ("input combination", check_combine, False),
    ("pattern order", check_patterns, False),
    ("selection and competitors", check_selection, True),
    ("failure", check_failure, True),
    ("high-snr frame", check_high_snr_frame, True),
    ("stream formats", check_stream_formats, False),
    ("committed cases", check_committed_cases, False),
    ("committed cases, eight patterns", check_committed_cases8, False),
    ("third-position frame", check_third_position, False),
    ("address map", check_address_map, False),
    ("read order", check_read_order, False),
    ("tile registers, revision 0", check_registers_released, False),
    ("tile registers, revision 1", check_registers_revision1, False),
    ("tile registers, write wins", check_registers_write, False),
    ("tile registers, frame counts", check_registers_frames, False),
    ("tile registers, derivative revision 2", check_registers_revision2, False),
]

DECODING = ("hard decoding up to two errors", "hard decoding of three errors",
            "chase on three least reliable errors")


def run(name, function, args):
    try:
        function(*args)
    except Exception:
        return traceback.format_exc().strip().splitlines()[-1]
    return None


def main():
    passed = failed = 0
    for name, function, takes_codec in CHECKS:
        error = run(name, function, (REFERENCE,) if takes_codec else ())
        if error is None:
            passed += 1
            print("ok    %s" % name)
        else:
            failed += 1
            print("FAIL  %s: %s" % (name, error))

    # a decoder on the wrong field must be caught by the decoding checks
    broken = model.Codec(model.Field(BROKEN_POLY))
    caught = [name for name, function, takes_codec in CHECKS
              if name in DECODING and run(name, function, (broken,)) is not None]
    if caught:
        passed += 1
        print("ok    broken decoder (field 0x%X) caught by: %s" % (BROKEN_POLY, ", ".join(caught)))
    else:
        failed += 1
        print("FAIL  broken decoder (field 0x%X) passed every decoding check" % BROKEN_POLY)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# test_model.py        Tests of the reference model
# ============================================================================

import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import rce_model as m  # noqa: E402

NAN = m.CANONICAL_NAN


# ============================================================================
# Helpers
# ============================================================================
def numpy_add(a, b):
    x = np.array([a], dtype=np.uint32).view(np.float32)
    y = np.array([b], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        total = (x + y).view(np.uint32)[0]
    total = int(total)
    if (total >> 23) & 0xFF == 0xFF and total & 0x7FFFFF:
        return NAN
    return total


def random_line(rng, dtype):
    if dtype == m.INT32:
        return [rng.getrandbits(32) for _ in range(m.ELEMS)]
    return [m.float_bits(rng.uniform(-1e3, 1e3) * 2.0 ** rng.randrange(-20, 20))
            for _ in range(m.ELEMS)]


def make_operation(rng, op, ranks, lines, dtype):
    return {rank: [random_line(rng, dtype) for _ in range(lines)]
            for rank in ranks}


def expected_lines(dtype, contributions, lines):
    return [m.rank_order_sum(dtype, {r: c[line] for r, c in contributions.items()})
            for line in range(lines)]


def mask_of(ranks):
    value = 0
    for rank in ranks:
        value |= 1 << rank
    return value


def errors_of(model):
    return [(kind, op, rank, source) for kind, op, rank, source in model.errors]


def zero_line():
    return [0] * m.ELEMS


def beats(op, rank, lines, dtype, data=None):
    data = data or [zero_line() for _ in range(lines)]
    return m.packet(op, rank, lines, dtype, data)


# ============================================================================
# Arithmetic
# ============================================================================
def test_fp32_corners():
    cases = [
        (0x3F800000, 0x33800000, 0x3F800000),   # tie to even, down
        (0x3F800001, 0x33800000, 0x3F800002),   # tie to even, up
        (0x3F800000, 0x33800001, 0x3F800001),   # above the tie
        (0x00000000, 0x80000000, 0x00000000),
        (0x80000000, 0x80000000, 0x80000000),
        (0x3F800000, 0xBF800000, 0x00000000),   # cancellation gives +0
        (0xBF800000, 0x3F800000, 0x00000000),
        (0x00000001, 0x00000001, 0x00000002),
        (0x00800000, 0x80000001, 0x007FFFFF),   # normal to subnormal
        (0x007FFFFF, 0x00000001, 0x00800000),   # subnormal to normal
        (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),   # overflow
        (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
        (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),   # below half an ulp
        (0x7F7FFFFF, 0x73000000, 0x7F800000),   # tie at the top rounds up
        (0x7F800000, 0xFF800000, NAN),
        (0x7F800000, 0x7F800000, 0x7F800000),
        (0xFF800000, 0x3F800000, 0xFF800000),
        (0x7F800001, 0x3F800000, NAN),
        (0xFFC12345, 0x7F800000, NAN),
        (0x4B7FFFFF, 0x3F000000, 0x4B800000),   # tie, odd, carries out
        (0x4B7FFFFE, 0x3F000000, 0x4B7FFFFE),
    ]
    for a, b, want in cases:
        got = m.fp32_add(a, b)
        assert got == want, "%08x + %08x = %08x, want %08x" % (a, b, got, want)
        assert m.fp32_add(b, a) == want


def test_fp32_against_numpy():
    rng = random.Random(7)
    for _ in range(30000):
        kind = rng.randrange(4)
        if kind == 0:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        elif kind == 1:
            a = rng.getrandbits(23) | (rng.getrandbits(1) << 31)
            b = rng.getrandbits(25) | (rng.getrandbits(1) << 31)
        elif kind == 2:
            a = rng.getrandbits(32) & 0xBFFFFFFF | 0x3F000000
            b = (a ^ 0x80000000) + rng.randrange(-8, 9)
            b &= 0xFFFFFFFF
        else:
            exponent = rng.randrange(1, 255)
            a = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
            b = (rng.getrandbits(1) << 31) | (min(254, exponent + rng.randrange(0, 30)) << 23) \
                | rng.getrandbits(23)
        assert m.fp32_add(a, b) == numpy_add(a, b), "%08x + %08x" % (a, b)


def test_vectors_file():
    path = os.path.join(ROOT, "tests", "cases", "fp32_add.hex")
    count = 0
    with open(path) as handle:
        for text in handle:
            if text.startswith("//"):
                continue
            a, b, total = (int(word, 16) for word in text.split())
            if (a, b, total) == (0xFFFFFFFF,) * 3:
                break
            assert numpy_add(a, b) == total, text
            count += 1
    assert count > 4000


def test_int32_wraps():
    assert m.int32_add(0xFFFFFFFF, 1) == 0
    assert m.int32_add(0x7FFFFFFF, 1) == 0x80000000
    assert m.int32_add(0x80000000, 0x80000000) == 0


def test_rank_order_matters():
    values = {0: [m.float_bits(1.0)], 1: [m.float_bits(1e8)], 2: [m.float_bits(-1e8)]}
    in_order = m.rank_order_sum(m.FP32, values)[0]
    assert in_order == m.float_bits(0.0)
    other = m.fp32_add(m.fp32_add(values[1][0], values[2][0]), values[0][0])
    assert other == m.float_bits(1.0)


# ============================================================================
# Order check, park and replay
# ============================================================================
def test_in_order_sum():
    rng = random.Random(1)
    model = m.Combiner()
    contributions = make_operation(rng, 5, range(16), 8, m.FP32)
    assert model.arm(5, mask_of(range(16)), 8, m.FP32)
    stream = []
    for rank in range(16):
        stream += m.packet(5, rank, 8, m.FP32, contributions[rank])
    assert model.run([stream])
    assert model.results == [{"op": 5, "failed": False, "dtype": m.FP32,
                              "lines": expected_lines(m.FP32, contributions, 8)}]
    assert model.errors == []
    assert model.park_used() == 0
    assert model.op_status(5) == m.DRAINING
    model.drain(5)
    assert model.op_status(5) == m.IDLE


def test_interleaved_ports_park_and_replay():
    rng = random.Random(2)
    model = m.Combiner()
    ranks = [0, 1, 2, 3, 7, 9, 20, 33, 63]
    contributions = make_operation(rng, 40, ranks, 8, m.FP32)
    assert model.arm(40, mask_of(ranks), 8, m.FP32)
    streams = [[], [], [], []]
    for index, rank in enumerate(reversed(ranks)):
        port = index % 4
        streams[port] = m.packet(40, rank, 8, m.FP32, contributions[rank]) + streams[port]
    for port in range(4):
        ordered = sorted(range(0, len(streams[port]), 8),
                         key=lambda i: split_rank(streams[port][i][0]))
        streams[port] = [beat for i in ordered for beat in streams[port][i:i + 8]]
    assert model.run(streams)
    assert len(model.results) == 1
    assert model.results[0]["lines"] == expected_lines(m.FP32, contributions, 8)
    assert not model.results[0]["failed"]
    assert model.park_used() == 0


def split_rank(desc):
    return m.split_desc(desc)["rank"]


def test_park_full_waits():
    rng = random.Random(3)
    model = m.Combiner()
    ranks = list(range(41))
    contributions = make_operation(rng, 0, ranks, 2, m.INT32)
    assert model.arm(0, mask_of(ranks), 2, m.INT32)
    early = []
    for rank in ranks[1:]:
        early += m.packet(0, rank, 2, m.INT32, contributions[rank])
    late = m.packet(0, 0, 2, m.INT32, contributions[0])
    refused = 0
    for desc, data in early[:64]:
        assert model.beat(1, desc, data)
    assert model.park_used() == 32
    assert not model.beat(1, *early[64])
    refused += 1
    assert model.run([late, early[64:]])
    assert refused == 1
    assert model.results[0]["lines"] == expected_lines(m.INT32, contributions, 2)
    assert model.park_used() == 0


def test_same_line_back_to_back():
    rng = random.Random(4)
    for lines in (1, 2):
        model = m.Combiner()
        contributions = make_operation(rng, 3, range(64), lines, m.FP32)
        assert model.arm(3, (1 << 64) - 1, lines, m.FP32)
        stream = []
        for rank in range(64):
            stream += m.packet(3, rank, lines, m.FP32, contributions[rank])
        assert model.run([stream])
        assert model.results[0]["lines"] == expected_lines(m.FP32, contributions, lines)


def test_status_fields():
    model = m.Combiner()
    assert model.op_status(9) == 0
    assert model.arm(9, mask_of([4, 6, 40]), 1, m.INT32)
    assert model.op_status(9) == 1 | (4 << 8) | (3 << 16)
    assert model.beat(0, *beats(9, 6, 1, m.INT32)[0])
    assert model.park_used() == 1
    assert model.beat(0, *beats(9, 4, 1, m.INT32)[0])
    assert model.op_status(9) == 1 | (40 << 8) | (1 << 16)
    assert model.park_used() == 0


# ============================================================================
# Errors
# ============================================================================
def head_error_case(desc_fields, arm_dtype=m.FP32):
    model = m.Combiner()
    assert model.arm(2, mask_of([0, 5]), 2, arm_dtype)
    fields = dict(op=2, rank=0, line=0, last=False, dtype=m.FP32)
    fields.update(desc_fields)
    desc = m.make_desc(**fields)
    assert model.beat(1, desc, zero_line())
    return model


def test_head_rules():
    checks = [
        ({"dtype": 2}, m.MALFORMED),
        ({"dtype": 3, "rank": 63, "op": 60}, m.MALFORMED),
        ({"line": 1}, m.SEQUENCE),
        ({"op": 3}, m.NOT_ARMED),
        ({"dtype": m.INT32}, m.DTYPE),
        ({"rank": 1}, m.RANK),
    ]
    for fields, kind in checks:
        model = head_error_case(fields)
        assert len(model.errors) == 1, fields
        assert model.errors[0][0] == kind, fields
        assert model.err_flags == 1 << kind
        assert model.err_count == 1


def test_rule_order():
    model = head_error_case({"dtype": 2, "line": 3, "op": 7})
    assert model.errors[0][0] == m.MALFORMED
    model = head_error_case({"line": 3, "op": 7})
    assert model.errors[0][0] == m.SEQUENCE
    model = head_error_case({"op": 7, "dtype": m.INT32})
    assert model.errors[0][0] == m.NOT_ARMED
    model = head_error_case({"dtype": m.INT32, "rank": 9})
    assert model.errors[0][0] == m.DTYPE


def test_dropped_packet_swallows_its_beats():
    model = m.Combiner()
    stream = beats(11, 3, 4, m.FP32)
    assert model.run([stream])
    assert errors_of(model) == [(m.NOT_ARMED, 11, 3, 0)]
    assert model.err_last_word() == 11 | (3 << 6) | (0 << 12) | (m.NOT_ARMED << 16)


def test_duplicate_of_parked_rank():
    model = m.Combiner()
    assert model.arm(12, mask_of([1, 4, 6]), 2, m.INT32)
    first = beats(12, 4, 2, m.INT32, [[4] * 16, [40] * 16])
    second = beats(12, 4, 2, m.INT32, [[5] * 16, [50] * 16])
    assert model.run([first + second])
    assert errors_of(model) == [(m.DUPLICATE, 12, 4, 0)]
    assert model.run([beats(12, 1, 2, m.INT32, [[1] * 16, [10] * 16]),
                      beats(12, 6, 2, m.INT32, [[6] * 16, [60] * 16])])
    assert model.results[0]["lines"] == [[11] * 16, [110] * 16]
    assert not model.results[0]["failed"]


def test_duplicate_of_rank_being_summed():
    model = m.Combiner()
    assert model.arm(1, mask_of([0, 1]), 4, m.INT32)
    first = beats(1, 0, 4, m.INT32, [[1] * 16] * 4)
    second = beats(1, 0, 4, m.INT32, [[7] * 16] * 4)
    for beat in first[:2]:
        assert model.beat(0, *beat)
    for beat in second:
        assert model.beat(1, *beat)
    for beat in first[2:]:
        assert model.beat(0, *beat)
    assert errors_of(model) == [(m.DUPLICATE, 1, 0, 1)]
    assert model.op_status(1) == 1 | (1 << 8) | (1 << 16)


def test_duplicate_of_partly_parked_expected_rank():
    model = m.Combiner()
    assert model.arm(20, mask_of([0, 1]), 4, m.INT32)
    parked = beats(20, 1, 4, m.INT32, [[100] * 16] * 4)
    for beat in parked[:2]:
        assert model.beat(0, *beat)
    assert model.run([[], beats(20, 0, 4, m.INT32, [[1] * 16] * 4)])
    assert model.op_status(20) & 0xFF03 == 1 | (1 << 8)
    assert model.run([[], beats(20, 1, 4, m.INT32, [[9] * 16] * 4)])
    assert errors_of(model) == [(m.DUPLICATE, 20, 1, 1)]
    for beat in parked[2:]:
        assert model.beat(0, *beat)
    assert model.results[0]["lines"] == [[101] * 16] * 4


def test_rank_already_summed():
    model = m.Combiner()
    assert model.arm(4, mask_of([0, 1]), 1, m.INT32)
    assert model.run([beats(4, 0, 1, m.INT32) + beats(4, 0, 1, m.INT32)])
    assert errors_of(model) == [(m.RANK, 4, 0, 0)]


def broken_case(mutate, parked):
    """Rank 1 (parked) or rank 0 (summed) of op 9, L = 4, is broken by mutate."""
    model = m.Combiner()
    assert model.arm(9, mask_of([0, 1, 2]), 4, m.INT32)
    rank = 1 if parked else 0
    stream = mutate(beats(9, rank, 4, m.INT32, [[rank + 1] * 16] * 4))
    assert model.run([stream])
    return model


def skip_line(stream):
    desc, data = stream[3]
    return stream[:2] + [(m.make_desc(9, m.split_desc(desc)["rank"], 3, True, 0), data)]


def early_last(stream):
    desc, data = stream[1]
    return [stream[0], (desc | (1 << 15), data)]


def missing_last(stream):
    desc, data = stream[3]
    return stream[:3] + [(desc & ~(1 << 15), data)] + beats(30, 0, 1, m.INT32)


def test_broken_packets():
    for parked in (False, True):
        rank = 1 if parked else 0
        expected = 0 if parked else 1
        status = 1 | 4 | (expected << 8) | (2 << 16)
        ended = [(m.SEQUENCE, 9, rank, 0), (m.SEQUENCE, 9, rank, 0)]

        model = broken_case(skip_line, parked)
        assert errors_of(model) == ended
        assert model.failed_flags == 1 << 9
        assert model.op_status(9) == status
        assert model.park_used() == 0

        model = broken_case(early_last, parked)
        assert errors_of(model) == ended
        assert model.op_status(9) == status

        model = broken_case(missing_last, parked)
        assert errors_of(model) == ended + [(m.NOT_ARMED, 30, 0, 0)]
        assert model.op_status(9) == status
        assert model.park_used() == 0


def test_missing_last_keeps_next_packet():
    model = m.Combiner()
    assert model.arm(9, mask_of([0, 1]), 2, m.INT32)
    assert model.arm(30, mask_of([0]), 1, m.INT32)
    bad = beats(9, 0, 2, m.INT32)
    bad[1] = (bad[1][0] & ~(1 << 15), bad[1][1])
    good = beats(30, 0, 1, m.INT32, [[77] * 16])
    assert model.run([bad + good])
    assert model.results == [{"op": 30, "failed": False, "dtype": 0,
                              "lines": [[77] * 16]}]
    assert [e[0] for e in model.errors] == [m.SEQUENCE, m.SEQUENCE]


def test_foreign_beat():
    model = m.Combiner()
    assert model.arm(9, mask_of([0, 1]), 4, m.INT32)
    assert model.arm(10, mask_of([0]), 2, m.INT32)
    first = beats(9, 0, 4, m.INT32)
    foreign = beats(10, 0, 2, m.INT32, [[3] * 16, [4] * 16])
    assert model.run([first[:2] + foreign])
    assert errors_of(model) == [(m.SEQUENCE, 9, 0, 0)]
    assert model.results == [{"op": 10, "failed": False, "dtype": 0,
                              "lines": [[3] * 16, [4] * 16]}]
    assert model.op_status(9) & 0x7 == 1 | 4


def test_broken_final_packet():
    model = m.Combiner()
    assert model.arm(6, mask_of([0, 1]), 3, m.FP32)
    assert model.run([beats(6, 0, 3, m.FP32) + skip_line_op(beats(6, 1, 3, m.FP32))])
    assert len(model.results) == 1
    assert model.results[0]["failed"]
    assert len(model.results[0]["lines"]) == 3


def skip_line_op(stream):
    desc, data = stream[2]
    return stream[:1] + [(desc, data)]


def test_disarm():
    model = m.Combiner()
    assert model.arm(12, mask_of([0, 4, 6]), 2, m.INT32)
    assert model.run([beats(12, 4, 2, m.INT32, [[4] * 16] * 2)])
    assert model.park_used() == 1
    parking = beats(12, 6, 2, m.INT32)
    assert model.beat(1, *parking[0])
    summing = beats(12, 0, 2, m.INT32)
    assert model.beat(2, *summing[0])
    assert model.disarm(12)
    assert sorted(errors_of(model)) == [(m.REMOVED, 12, 0, 2), (m.REMOVED, 12, 4, 4),
                                        (m.REMOVED, 12, 6, 1)]
    assert model.park_used() == 0
    assert model.beat(1, *parking[1])
    assert model.beat(2, *summing[1])
    assert model.err_count == 3
    assert not model.disarm(12)
    assert not model.arm(12, mask_of([0, 4]), 2, m.INT32)
    model.tick(16)
    assert model.op_status(12) == m.IDLE

    # Re-arm must not replay the stale entry
    assert model.arm(12, mask_of([0, 4]), 2, m.INT32)
    assert model.run([beats(12, 0, 2, m.INT32, [[1] * 16] * 2)
                      + beats(12, 4, 2, m.INT32, [[2] * 16] * 2)])
    assert model.results[-1]["lines"] == [[3] * 16] * 2
    assert model.err_count == 3


def test_disarm_with_full_park_buffer():
    model = m.Combiner()
    ranks = list(range(41))
    assert model.arm(20, mask_of(ranks), 2, m.FP32)
    stream = []
    for rank in ranks[1:]:
        stream += beats(20, rank, 2, m.FP32)
    for beat in stream[:64]:
        assert model.beat(3, *beat)
    assert not model.beat(3, *stream[64])
    assert model.disarm(20)
    model.tick(16)
    for beat in stream[64:]:
        assert model.beat(3, *beat)
    kinds = [error[0] for error in model.errors]
    assert kinds.count(m.REMOVED) == 32
    assert kinds.count(m.NOT_ARMED) == 8
    assert model.err_count == 40 and model.err_flags == 0x44
    assert model.park_used() == 0


def test_expected_rank_found_after_a_break():
    model = m.Combiner()
    ranks = [3, 8, 9, 20, 41]
    assert model.arm(50, mask_of(ranks), 3, m.INT32)
    stream = beats(50, 3, 3, m.INT32) + beats(50, 8, 3, m.INT32)[:1]
    stream += [(m.make_desc(50, 8, 1, True, m.INT32), zero_line())]
    assert model.run([stream])
    assert model.op_status(50) == 1 | 4 | (9 << 8) | (3 << 16)
    assert model.run([beats(50, 9, 3, m.INT32) + beats(50, 20, 3, m.INT32)
                      + beats(50, 41, 3, m.INT32)])
    assert model.results[0]["failed"]
    assert model.err_count == 2


def test_arm_refusals():
    model = m.Combiner()
    assert not model.arm(0, 0, 1, m.INT32)
    assert not model.arm(0, 1, 1, 2)
    assert not model.arm(0, 1, 1, 3)
    assert model.arm(0, 1, 1, m.INT32)
    assert not model.arm(0, 1, 1, m.INT32)
    assert model.run([beats(0, 0, 1, m.INT32)])
    assert model.op_status(0) == m.DRAINING
    assert not model.arm(0, 1, 1, m.INT32)
    assert not model.disarm(0)
    assert model.disarm(1)
    assert model.errors == []


def test_random_order_independence():
    rng = random.Random(9)
    for trial in range(20):
        ops = rng.sample(range(64), 6)
        plans = {}
        for op in ops:
            ranks = sorted(rng.sample(range(64), rng.randrange(1, 12)))
            plans[op] = (ranks, rng.randrange(1, 9), rng.randrange(2))
        model = m.Combiner()
        streams = [[], [], [], []]
        expect = {}
        for op in ops:
            ranks, lines, dtype = plans[op]
            assert model.arm(op, mask_of(ranks), lines, dtype)
            contributions = make_operation(rng, op, ranks, lines, dtype)
            expect[op] = expected_lines(dtype, contributions, lines)
            for rank in ranks:
                streams[rng.randrange(4)] += m.packet(op, rank, lines, dtype,
                                                      contributions[rank])
        assert model.run(streams), trial
        assert {r["op"]: r["lines"] for r in model.results} == expect
        assert model.errors == []


# ============================================================================
# Runner
# ============================================================================
def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

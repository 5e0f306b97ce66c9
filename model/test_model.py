# Operation model tests

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mxu_arith import dot4  # noqa: E402
from mxu_model import (  # noqa: E402
    ModelError, MxuModel, decode, encode_config, encode_load, encode_mma,
    encode_store, pack_beat, unpack_beat)

A_GROUP = 1
B_GROUP = 0
C_GROUP = 1


def random_bf16(generator):
    sign = generator.getrandbits(1)
    exponent = generator.randint(110, 140)
    return sign << 15 | exponent << 7 | generator.getrandbits(7)


def random_fp32(generator):
    sign = generator.getrandbits(1)
    exponent = generator.randint(110, 140)
    return sign << 31 | exponent << 23 | generator.getrandbits(23)


class Problem:
    """Random A (lanes x 4K), B (4K x 16) and C (lanes x 16) with their loads."""

    def __init__(self, lanes, seed):
        generator = random.Random(seed)
        self.lanes = lanes
        depth = lanes
        self.a = [[random_bf16(generator) for _ in range(depth)] for _ in range(lanes)]
        self.b = [[random_bf16(generator) for _ in range(16)] for _ in range(depth)]
        self.c = [[random_fp32(generator) for _ in range(16)] for _ in range(lanes)]

    def a_beat(self, reg):
        return [self.a[lane][2 * reg + 1] << 16 | self.a[lane][2 * reg]
                for lane in range(self.lanes)]

    def b_beat(self, reg):
        return [self.b[lane][2 * reg + 1] << 16 | self.b[lane][2 * reg]
                for lane in range(self.lanes)]

    def c_beat(self, column):
        return [self.c[lane][column] for lane in range(self.lanes)]

    def load_ops(self):
        ops = []
        beats = []
        for reg in range(8):
            ops.append(encode_load(len(ops), 8 * B_GROUP + reg))
            beats.append(self.b_beat(reg))
        for reg in range(self.lanes // 2):
            ops.append(encode_load(len(ops), 8 * A_GROUP + reg))
            beats.append(self.a_beat(reg))
        for column in range(16):
            ops.append(encode_load(len(ops), 16 * C_GROUP + column))
            beats.append(self.c_beat(column))
        return ops, beats

    def expected(self, kquads, cpairs, mask):
        """Direct dot4 loop over the same data."""
        result = [row[:] for row in self.c]
        for lane in range(self.lanes):
            if not mask >> lane & 1:
                continue
            for column in range(2 * cpairs):
                for quad in range(kquads):
                    a = self.a[lane][4 * quad:4 * quad + 4]
                    b = [self.b[4 * quad + m][column] for m in range(4)]
                    result[lane][column] = dot4(a, b, result[lane][column])
        return result


def run_product(problem, *configs):
    ops, beats = problem.load_ops()
    for index, config in enumerate(configs):
        ops.append(encode_config(200 + index, *config))
    ops.append(encode_mma(240, A_GROUP, B_GROUP, C_GROUP))
    for column in range(16):
        ops.append(encode_store(column, 16 * C_GROUP + column))
    model = MxuModel(problem.lanes)
    st_beats, tags = model.run(ops, beats)
    assert len(tags) == len(ops)
    assert len(st_beats) == 16

    # Transpose store beats to rows
    return [[st_beats[column][lane] for column in range(16)]
            for lane in range(problem.lanes)]


def test_product_matches_dot4_loop():
    for lanes in (16, 12):
        problem = Problem(lanes, seed=lanes)
        result = run_product(problem)
        expected = problem.expected(lanes // 4, 8, (1 << lanes) - 1)
        assert result == expected, f"{lanes} lanes: product differs from dot4 loop"


def test_disabled_lane_keeps_c():
    problem = Problem(16, seed=3)
    mask = 0xFFFF & ~(1 << 3) & ~(1 << 12)
    result = run_product(problem, (4, 8, mask))
    assert result[3] == problem.c[3], "disabled lane 3 changed its C"
    assert result[12] == problem.c[12], "disabled lane 12 changed its C"
    assert result == problem.expected(4, 8, mask), "enabled lanes differ from dot4 loop"


def test_config_sets_kquads_and_cpairs():
    problem = Problem(16, seed=4)
    result = run_product(problem, (2, 3, 0xFFFF))
    expected = problem.expected(2, 3, 0xFFFF)
    assert result == expected, "2 k-quads and 3 C pairs differ from dot4 loop"
    for lane in range(16):
        assert result[lane][6:] == problem.c[lane][6:], f"lane {lane} wrote C beyond 3 pairs"


def test_kquads_clamped_to_lanes():
    problem = Problem(12, seed=5)
    result = run_product(problem, (4, 8, 0xFFFF))
    assert result == problem.expected(3, 8, 0xFFF), "k-quads not clamped to 3 with 12 lanes"


def test_encoding_round_trip():
    operation = decode(encode_mma(0xA5, 3, 2, 1))
    assert (operation.opcode, operation.tag) == (0, 0xA5)
    assert (operation.a_group, operation.b_group, operation.c_group) == (3, 2, 1)
    assert encode_load(1, 17) == 0x4040000000000011
    assert encode_store(0xFF, 31) == 0xBFC000000000001F
    assert encode_config(2, 4, 8, 0xFFFF) == 0xC0800000FFFF001F


def test_beat_format():
    beat = list(range(1, 17))
    text = pack_beat(beat)
    assert len(text) == 128
    assert text.endswith("0000000200000001")
    assert text.startswith("00000010")
    assert unpack_beat(text, 16) == beat


def test_unwritten_register_raises():
    model = MxuModel()
    for ops, label in (([encode_store(0, 5)], "store"),
                       ([encode_mma(0, 0, 1, 1)], "product")):
        try:
            model.run(ops, [])
        except ModelError:
            continue
        raise AssertionError(f"{label} of unwritten register did not raise")


def test_reset_discards_state():
    model = MxuModel()
    model.run([encode_config(0, 1, 1, 0x1), encode_load(1, 3)], [[7] * 16])
    model.reset()
    assert (model.kquads, model.cpairs, model.mask) == (4, 8, 0xFFFF)
    try:
        model.run([encode_store(2, 3)], [])
    except ModelError:
        pass
    else:
        raise AssertionError("store after reset read a register written before it")
    stores, _ = model.run([encode_load(3, 5), encode_store(4, 5)], [[9] * 16])
    assert stores == [[9] * 16]


PARTIAL_MASK = 0x5A3C


def test_zero_mask_keeps_lane_enable():
    problem = Problem(16, seed=6)
    result = run_product(problem, (4, 8, PARTIAL_MASK), (2, 3, 0x0000))
    assert result == problem.expected(2, 3, PARTIAL_MASK), "zero mask did not keep the partial mask"
    for lane in range(16):
        if not PARTIAL_MASK >> lane & 1:
            assert result[lane] == problem.c[lane], f"lane {lane} outside the kept mask changed its C"
        assert result[lane][6:] == problem.c[lane][6:], f"lane {lane} wrote C beyond 3 pairs"

    # A second zero mask keeps it too
    result = run_product(problem, (4, 8, PARTIAL_MASK), (1, 8, 0x0000), (3, 2, 0x0000))
    assert result == problem.expected(3, 2, PARTIAL_MASK), "second zero mask did not keep the partial mask"


def test_mask_above_lanes_is_ignored():
    problem = Problem(12, seed=7)
    partial = 0x0A65
    result = run_product(problem, (4, 8, partial), (2, 5, 0xF000))
    assert result == problem.expected(2, 5, partial), "bits 12 to 15 replaced the lane enable of 12 lanes"

    result = run_product(problem, (1, 4, 0xF000))
    assert result == problem.expected(1, 4, 0xFFF), "bits 12 to 15 after reset disabled lanes of 12 lanes"

    result = run_product(problem, (4, 8, partial), (3, 8, 0xF801))
    assert result == problem.expected(3, 8, 0x801), "bits 0 to 11 did not replace the lane enable"


def test_nonzero_mask_replaces_lane_enable():
    problem = Problem(16, seed=8)
    for first, second in ((PARTIAL_MASK, 0x8001), (0x0001, 0xFFFE), (0xFFFF, 0xF000)):
        result = run_product(problem, (4, 8, first), (1, 7, second))
        assert result == problem.expected(1, 7, second), f"mask {second:04X} did not replace {first:04X}"


def test_config_replaces_kquads_and_cpairs():
    for lanes in (16, 12):
        model = MxuModel(lanes)
        for kquads, cpairs, mask in ((2, 3, PARTIAL_MASK), (1, 6, 0x0000), (4, 1, 0xF000),
                                     (3, 8, 0x0000), (1, 1, 0xFFFF), (2, 2, 0x0000)):
            model.run([encode_config(0, kquads, cpairs, mask)], [])
            assert (model.kquads, model.cpairs) == (min(kquads, lanes // 4), cpairs), \
                f"{lanes} lanes: mask {mask:04X} did not replace k-quads {kquads} and C pairs {cpairs}"


def test_reset_enables_every_lane():
    for lanes in (16, 12):
        model = MxuModel(lanes)
        every = (1 << lanes) - 1
        assert model.mask == every, f"{lanes} lanes: not every lane enabled from the start"
        model.run([encode_config(0, 4, 8, 0x0000)], [])
        assert model.mask == every, f"{lanes} lanes: zero mask after the start changed the lane enable"
        model.run([encode_config(1, 4, 8, 0x0003), encode_config(2, 2, 2, 0x0000)], [])
        assert model.mask == 0x0003
        model.reset()
        assert model.mask == every, f"{lanes} lanes: reset did not enable every lane"
        model.run([encode_config(3, 1, 1, 0x0000)], [])
        assert model.mask == every, f"{lanes} lanes: zero mask after reset changed the lane enable"

    # Every lane runs after a zero mask that follows reset
    problem = Problem(16, seed=9)
    assert run_product(problem, (2, 4, 0x0000)) == problem.expected(2, 4, 0xFFFF)


TESTS = [
    test_product_matches_dot4_loop,
    test_disabled_lane_keeps_c,
    test_config_sets_kquads_and_cpairs,
    test_kquads_clamped_to_lanes,
    test_encoding_round_trip,
    test_beat_format,
    test_unwritten_register_raises,
    test_reset_discards_state,
    test_zero_mask_keeps_lane_enable,
    test_mask_above_lanes_is_ignored,
    test_nonzero_mask_replaces_lane_enable,
    test_config_replaces_kquads_and_cpairs,
    test_reset_enables_every_lane,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
            print(f"ok    {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {test.__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

# Matrix unit operation model

import os
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mxu_arith import dot4  # noqa: E402

OPCODE_MMA = 0
OPCODE_LOAD = 1
OPCODE_STORE = 2
OPCODE_CONFIG = 3

REGISTERS = 32
TAG_BITS = 8
MAXIMUM_C_PAIRS = 8


class ModelError(Exception):
    pass


@dataclass
class Operation:
    opcode: int
    tag: int
    operands: int

    @property
    def register(self):
        return self.operands & 0x1F

    @property
    def a_group(self):
        return self.operands & 0x3

    @property
    def b_group(self):
        return self.operands >> 2 & 0x3

    @property
    def c_group(self):
        return self.operands >> 4 & 0x1


# Packet encoding

def encode(opcode, tag, operands):
    if not 0 <= tag < 1 << TAG_BITS:
        raise ValueError(f"tag {tag} out of range")
    return opcode << 62 | tag << 54 | operands & 0xFFFFFFFF


def encode_mma(tag, a_group, b_group, c_group):
    return encode(OPCODE_MMA, tag, c_group << 4 | b_group << 2 | a_group)


def encode_load(tag, reg):
    return encode(OPCODE_LOAD, tag, reg)


def encode_store(tag, reg):
    return encode(OPCODE_STORE, tag, reg)


def encode_config(tag, kquads, cpairs, mask):
    if not 1 <= kquads <= 4 or not 1 <= cpairs <= MAXIMUM_C_PAIRS:
        raise ValueError(f"k-quads {kquads} or C pairs {cpairs} out of range")
    operands = (mask & 0xFFFF) << 16 | (cpairs - 1) << 2 | (kquads - 1)
    return encode(OPCODE_CONFIG, tag, operands)


def decode(packet):
    return Operation(packet >> 62 & 0x3, packet >> 54 & 0xFF, packet & 0xFFFFFFFF)


# Beat formatting

def pack_beat(beat):
    """Hex string of a beat, lane 0 in the low 32 bits."""
    value = 0
    for lane, word in enumerate(beat):
        value |= (word & 0xFFFFFFFF) << (32 * lane)
    return f"{value:0{8 * len(beat)}X}"


def unpack_beat(text, lanes):
    value = int(text, 16)
    return [value >> (32 * lane) & 0xFFFFFFFF for lane in range(lanes)]


# Register access

def low_half(word):
    return word & 0xFFFF


def high_half(word):
    return word >> 16 & 0xFFFF


class MxuModel:
    def __init__(self, lanes=16):
        if lanes not in (12, 16):
            raise ValueError(f"unsupported lane count {lanes}")
        self.lanes = lanes
        self.registers = [[None] * REGISTERS for _ in range(lanes)]
        self.kquads = lanes // 4
        self.cpairs = MAXIMUM_C_PAIRS
        self.mask = (1 << lanes) - 1

    def reset(self):
        """Discard every operation in flight: the registers become undefined,
        the configuration returns to its reset values, and the beats of
        discarded loads are never used."""
        self.registers = [[None] * REGISTERS for _ in range(self.lanes)]
        self.kquads = self.lanes // 4
        self.cpairs = MAXIMUM_C_PAIRS
        self.mask = (1 << self.lanes) - 1

    def lane_enabled(self, lane):
        return self.mask >> lane & 1 == 1

    def read(self, lane, reg, reader):
        value = self.registers[lane][reg]
        if value is None:
            raise ModelError(f"{reader} reads r{reg} of lane {lane}, never written")
        return value

    # Operations

    def load(self, reg, beat):
        if len(beat) != self.lanes:
            raise ModelError(f"load beat has {len(beat)} words, expected {self.lanes}")
        for lane, word in enumerate(beat):
            self.registers[lane][reg] = word & 0xFFFFFFFF

    def store(self, reg):
        return [self.read(lane, reg, "store") for lane in range(self.lanes)]

    def configure(self, operands):
        self.kquads = min((operands & 0x3) + 1, self.lanes // 4)
        self.cpairs = (operands >> 2 & 0x7) + 1

        # Keep the lane enable when the mask enables no lane present
        mask = operands >> 16 & ((1 << self.lanes) - 1)
        if mask != 0:
            self.mask = mask

    def gather(self, reg, quad):
        """Eight BF16 values of register reg in lanes 4q..4q+3: (columns 2p, 2p+1)."""
        words = [self.read(4 * quad + m, reg, "product B") for m in range(4)]
        return [low_half(word) for word in words], [high_half(word) for word in words]

    def a_values(self, lane, reg):
        first = self.read(lane, reg, "product A")
        second = self.read(lane, reg + 1, "product A")
        return [low_half(first), high_half(first), low_half(second), high_half(second)]

    def step(self, a_base, b_base, c_base, quad, pair):
        even_column, odd_column = self.gather(b_base + pair, quad)
        for lane in range(self.lanes):
            if not self.lane_enabled(lane):
                continue
            a = self.a_values(lane, a_base + 2 * quad)
            c_even = c_base + 2 * pair
            registers = self.registers[lane]
            even = dot4(a, even_column, self.read(lane, c_even, "product C"))
            odd = dot4(a, odd_column, self.read(lane, c_even + 1, "product C"))
            registers[c_even] = even
            registers[c_even + 1] = odd

    def mma(self, a_group, b_group, c_group):
        for quad in range(self.kquads):
            for pair in range(self.cpairs):
                self.step(8 * a_group, 8 * b_group, 16 * c_group, quad, pair)

    # Operation stream

    def execute(self, packet, ld_beats):
        """Apply one packet; return its store beat or None."""
        operation = decode(packet)
        if operation.opcode == OPCODE_MMA:
            self.mma(operation.a_group, operation.b_group, operation.c_group)
        elif operation.opcode == OPCODE_LOAD:
            try:
                beat = next(ld_beats)
            except StopIteration:
                raise ModelError("load without a load beat") from None
            self.load(operation.register, beat)
        elif operation.opcode == OPCODE_STORE:
            return self.store(operation.register)
        else:
            self.configure(operation.operands)
        return None

    def run(self, ops, ld_beats):
        """Execute packets in order; return (store beats, tags in operation order)."""
        beats = iter(ld_beats)
        st_beats = []
        tags = []
        for packet in ops:
            beat = self.execute(packet, beats)
            if beat is not None:
                st_beats.append(beat)
            tags.append(decode(packet).tag)

        leftover = sum(1 for _ in beats)
        if leftover:
            raise ModelError(f"{leftover} load beats left over")
        return st_beats, tags

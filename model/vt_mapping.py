"""Asynchronous DS1 mapping into VT1.5"""

from fractions import Fraction

SUPERFRAME_BYTES = 104
SUBFRAME_BYTES = 26
NOMINAL_BITS = 772
V5_LABEL_ASYNCHRONOUS = 0b010


class Prbs:
    def __init__(self, seed, length=20, tap=17):
        self.length = length
        self.tap = tap
        self.mask = (1 << length) - 1
        self.state = (seed & self.mask) or 1

    def bit(self):
        new = ((self.state >> (self.length - 1)) ^ (self.state >> (self.tap - 1))) & 1
        self.state = ((self.state << 1) | new) & self.mask
        return new

    def bits(self, count):
        return [self.bit() for _ in range(count)]


def stuffing_for(count):
    if count not in (771, 772, 773):
        raise ValueError(f"a superframe carries 771 to 773 bits, not {count}")
    s1_data = count == 773
    s2_data = count >= 772
    return s1_data, s2_data


def bip2(data):
    odd = 0
    even = 0
    for byte in data:
        odd ^= (byte >> 7) ^ (byte >> 5) ^ (byte >> 3) ^ (byte >> 1)
        even ^= (byte >> 6) ^ (byte >> 4) ^ (byte >> 2) ^ byte
    return ((odd & 1) << 1) | (even & 1)


def pack(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def map_superframe(bits, count, previous=None, j2=0x00, c_errors=()):
    """Build 104 VT SPE bytes that carry count bits from the front of bits.

    c_errors lists (subframe, which) pairs, which 1 for C1 and 2 for C2, whose
    copy is sent inverted.
    """
    s1_data, s2_data = stuffing_for(count)
    c1 = 0 if s1_data else 1
    c2 = 0 if s2_data else 1
    source = iter(bits[:count])
    out = []

    for subframe in range(4):
        # Place the overhead byte
        if subframe == 0:
            label = V5_LABEL_ASYNCHRONOUS << 1
            out.append((bip2(previous) << 6 if previous else 0) | label)
        elif subframe == 1:
            out.append(j2)
        else:
            out.append(0x00)

        # Place the control byte
        copy1 = c1 ^ ((subframe, 1) in c_errors)
        copy2 = c2 ^ ((subframe, 2) in c_errors)
        if subframe == 0:
            out.append(next(source) << 1)
        elif subframe in (1, 2):
            out.append((copy1 << 7) | (copy2 << 6) | (next(source) << 1))
        else:
            s1 = next(source) if s1_data else 0
            s2 = next(source) if s2_data else 0
            out.append((copy1 << 7) | (copy2 << 6) | (s1 << 2) | (s2 << 1))

        # Fill the information bytes
        for _ in range(2, SUBFRAME_BYTES):
            out.append(pack(next(source) for _ in range(8)))

    return out


class Mapper:
    """DS1 source and asynchronous mapper of one channel."""

    def __init__(self, seed, ppm=0, residue=Fraction(1, 2), j2_trace=b""):
        self.prbs = Prbs(seed)
        self.bits_per_superframe = NOMINAL_BITS * (1 + Fraction(ppm) / 10**6)
        self.residue = Fraction(residue)
        self.j2_trace = j2_trace or bytes(16)
        self.previous = None
        self.index = 0
        self.c_errors = {}
        self.counts = []
        self.history = []

    def next_superframe(self):
        # Decide the stuffing from the arrived bits
        self.residue += self.bits_per_superframe
        count = min(773, max(771, int(self.residue)))
        self.residue -= count
        self.counts.append(count)

        bits = self.prbs.bits(count)
        self.history.extend(bits)
        data = map_superframe(
            bits,
            count,
            self.previous,
            self.j2_trace[self.index % len(self.j2_trace)],
            self.c_errors.get(self.index, ()),
        )
        self.previous = data
        self.index += 1
        return data, bits


class Destuffer:
    """Extracts DS1 bits from VT SPE bytes as a store reader delivers them."""

    def __init__(self):
        self.position = None
        self.c1_zeros = 0
        self.c2_zeros = 0

    def push(self, byte, is_v5):
        if is_v5:
            position = 0
        elif self.position is None:
            return []
        else:
            position = (self.position + 1) % SUPERFRAME_BYTES
        return self.push_at(byte, position)

    def push_at(self, byte, position):
        """Extract the bits of a byte at a known superframe position."""
        self.position = position
        if position == 0:
            self.c1_zeros = 0
            self.c2_zeros = 0
        subframe, index = divmod(position, SUBFRAME_BYTES)

        # Skip the overhead byte
        if index == 0:
            return []

        # Take eight information bits
        if index >= 2:
            return [(byte >> shift) & 1 for shift in range(7, -1, -1)]

        # Vote the C bits and take I or S bits
        if subframe > 0:
            self.c1_zeros += not (byte >> 7) & 1
            self.c2_zeros += not (byte >> 6) & 1
        if subframe < 3:
            return [(byte >> 1) & 1]
        bits = []
        if self.c1_zeros >= 2:
            bits.append((byte >> 2) & 1)
        if self.c2_zeros >= 2:
            bits.append((byte >> 1) & 1)
        return bits


def destuff(stream):
    """DS1 bits of a written stream of (byte, is_v5) from its first V5 on."""
    destuffer = Destuffer()
    bits = []
    for byte, is_v5 in stream:
        bits.extend(destuffer.push(byte, is_v5))
    return bits

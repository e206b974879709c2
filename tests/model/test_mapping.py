"""Asynchronous mapping and destuffing tests"""

import random
from fractions import Fraction

import pytest

from model.vt_mapping import Mapper, Prbs, destuff, map_superframe, stuffing_for


def superframe_stream(data):
    return [(byte, index == 0) for index, byte in enumerate(data)]


@pytest.mark.parametrize("count", [771, 772, 773])
def test_round_trip(count):
    generator = random.Random(count)
    for _ in range(20):
        bits = [generator.randrange(2) for _ in range(count)]
        assert destuff(superframe_stream(map_superframe(bits, count))) == bits


def test_round_trip_over_consecutive_superframes():
    generator = random.Random(7)
    stream = []
    sent = []
    for count in [771, 772, 773, 773, 771, 772]:
        bits = [generator.randrange(2) for _ in range(count)]
        sent += bits
        stream += superframe_stream(map_superframe(bits, count))
    assert destuff(stream) == sent


@pytest.mark.parametrize("count", [771, 772, 773])
def test_one_wrong_c_bit_copy_is_outvoted(count):
    bits = Prbs(99).bits(count)
    for subframe in (1, 2, 3):
        for which in (1, 2):
            data = map_superframe(bits, count, c_errors=((subframe, which),))
            assert destuff(superframe_stream(data)) == bits


def test_two_wrong_copies_change_the_decision():
    bits = Prbs(5).bits(773)
    data = map_superframe(bits, 773, c_errors=((1, 1), (2, 1)))
    assert len(destuff(superframe_stream(data))) == 772


def test_control_bytes():
    bits = [1] * 772
    data = map_superframe(bits, 772)
    assert len(data) == 104
    assert data[0] & 0b00001110 == 0b0100
    assert data[1] == 0b00000010
    assert data[27] == 0b10000010
    assert data[53] == 0b10000010
    assert data[79] == 0b10000010
    assert stuffing_for(771) == (False, False)
    assert stuffing_for(772) == (False, True)
    assert stuffing_for(773) == (True, True)


@pytest.mark.parametrize("ppm", [-130, 0, 130])
def test_mapper_rate_follows_the_offset(ppm):
    mapper = Mapper(seed=3, ppm=ppm)
    superframes = 1000
    for _ in range(superframes):
        mapper.next_superframe()
    expected = superframes * 772 * (1 + Fraction(ppm, 10**6))
    assert abs(sum(mapper.counts) - expected) <= 1
    assert set(mapper.counts) <= {771, 772, 773}


def test_prbs_seeds_give_distinct_streams():
    first = Prbs(0x5A5A5).bits(4000)
    second = Prbs(0x12345).bits(4000)
    assert first != second
    assert 1800 < sum(first) < 2200

"""Destuffer re-centre tests"""

import pytest

from model.store import CENTRE, REGION_BYTES, Reader, Region
from model.vt_mapping import SUPERFRAME_BYTES

HISTORY = 2 * REGION_BYTES


class Track:
    """A reader in TRACK at read address read, with the writer fill bytes ahead.

    The bytes carry an old count, on which the byte at the read address is own,
    up to a new V5 at realign, after which they carry the new count.
    """

    def __init__(self, read, fill, own, realign=None, reached=False):
        self.region = Region()
        self.reader = Reader(self.region)
        self.read = HISTORY + read
        self.written = self.read + fill
        self.realign = None if realign is None else self.read + realign
        self.counts = []
        for address in range(self.written):
            if self.realign is not None and address >= self.realign:
                count = (address - self.realign) % SUPERFRAME_BYTES
            else:
                count = (own + address - self.read) % SUPERFRAME_BYTES
            self.counts.append(count)
            self.region.write(address % 256, count == 0, address == self.realign)

        # Place the reader, before its target or past it
        reader = self.reader
        reader.read = self.read
        reader.phase = (self.read - self.realign) % SUPERFRAME_BYTES if reached else own
        reader.pending = None if reached or self.realign is None else self.realign
        reader.passed = self.realign if reached else None

    def positions(self):
        # Read up to the write address, giving each address's superframe position
        positions = {}
        while self.reader.read < self.region.written:
            address = self.reader.read
            positions[address] = self.reader.next()[1]
        return positions

    def misread(self):
        """Addresses read after the re-centre whose position is not their count."""
        return [address for address, position in self.positions().items() if position != self.counts[address]]


def centre_of(track):
    return track.written - CENTRE


# Fill above 256, a new V5 written k bytes before the write address
@pytest.mark.parametrize("k", [1, 40, 41, 100, 103, 104, 143, 144])
def test_high_fill_reads_every_byte_on_its_own_count(k):
    track = Track(read=20, fill=270, own=37, realign=270 - k)
    track.reader.recentre_track()
    assert track.reader.read == centre_of(track)
    assert track.misread() == []


@pytest.mark.parametrize("k", [1, 40, 41, 100, 103, 104, 143])
def test_high_fill_keeps_a_target_after_the_centre(k):
    track = Track(read=20, fill=270, own=37, realign=270 - k)
    track.reader.recentre_track()
    assert track.reader.pending == track.realign
    assert track.reader.phase == (37 + 126) % SUPERFRAME_BYTES


def test_row_q1_numbers():
    # Fill 270 and k = 100: the centre lies 44 bytes before the new V5, and the
    # write side's count less 40 would give 100 - 40 = 60
    track = Track(read=20, fill=270, own=37, realign=170)
    assert track.realign - centre_of(track) == 44
    assert (track.region.next_phase() - 40) % SUPERFRAME_BYTES == 60
    track.reader.recentre_track()
    assert track.reader.phase == (37 + 126) % SUPERFRAME_BYTES == 59


def test_k_144_consumes_the_target_at_the_centre():
    track = Track(read=20, fill=270, own=37, realign=126)
    track.reader.recentre_track()
    assert track.reader.read == track.realign
    assert track.reader.pending is None
    assert track.reader.phase == 0


def test_row_q2_target_passed_over_takes_the_new_count():
    # Target 50 bytes ahead of the reader, so k = 220 and the centre is 76 past it
    track = Track(read=20, fill=270, own=37, realign=50)
    track.reader.recentre_track()
    assert centre_of(track) - track.realign == 76
    assert track.reader.pending is None
    assert track.reader.phase == 76
    assert track.misread() == []


def test_row_q2_across_the_region_end():
    # P = 250, W = 232, R = 88 and A = 270 as region addresses: A > R, yet A lies
    # before R in read order
    track = Track(read=250, fill=270, own=5, realign=20)
    assert track.read % REGION_BYTES == 250
    assert track.written % REGION_BYTES == 232
    assert centre_of(track) % REGION_BYTES == 88
    assert track.realign % REGION_BYTES == 270
    track.reader.recentre_track()
    assert track.reader.pending is None
    assert track.reader.phase == (88 - 270) % REGION_BYTES % SUPERFRAME_BYTES == 2
    assert track.misread() == []


# Fill below 32
@pytest.mark.parametrize("fill, ahead", [(20, 10), (20, 0), (31, 30), (1, 0)])
def test_low_fill_keeps_a_pending_target_on_the_old_count(fill, ahead):
    track = Track(read=200, fill=fill, own=90, realign=ahead)
    track.reader.recentre_track()
    back = CENTRE - fill
    assert track.reader.read == centre_of(track)
    assert track.reader.pending == track.realign
    assert track.reader.phase == (90 - back) % SUPERFRAME_BYTES
    assert track.misread() == []


@pytest.mark.parametrize("fill, passed", [(20, 30), (20, 1), (20, 110), (31, 112), (0, 143)])
def test_low_fill_restarts_on_a_target_passed_after_the_centre(fill, passed):
    track = Track(read=200, fill=fill, own=0, realign=-passed, reached=True)
    assert track.realign > centre_of(track)
    track.reader.recentre_track()
    assert track.reader.read == track.realign
    assert track.reader.phase == 0
    assert track.reader.fill() == fill + passed < CENTRE
    assert track.misread() == []


@pytest.mark.parametrize("fill, passed", [(20, 124), (20, 130), (0, 144), (31, 200)])
def test_low_fill_at_or_after_a_passed_target_takes_the_write_count(fill, passed):
    track = Track(read=200, fill=fill, own=0, realign=-passed, reached=True)
    track.reader.recentre_track()
    assert track.reader.read == centre_of(track)
    assert track.reader.fill() == CENTRE
    assert track.misread() == []


def test_low_fill_with_a_passed_and_a_pending_target():
    track = Track(read=200, fill=20, own=0, realign=-30, reached=True)
    passed = track.realign
    track.reader.pending = track.written - 5
    track.counts[track.reader.pending:] = [
        number % SUPERFRAME_BYTES for number in range(track.written - track.reader.pending)]
    track.reader.recentre_track()
    assert track.reader.read == passed
    assert track.reader.pending == track.written - 5
    assert track.positions()[track.written - 5] == 0


@pytest.mark.parametrize("fill", [0, 20, 31, 257, 270, 287])
def test_none_pending_takes_the_write_count_less_40(fill):
    track = Track(read=100, fill=fill, own=61)
    track.reader.recentre_track()
    assert track.reader.read == centre_of(track)
    assert track.reader.phase == (track.region.next_phase() - 40) % SUPERFRAME_BYTES
    assert track.misread() == []

"""Elastic store tests"""

import pytest

from model import pointer as vtp
from model.store import CENTRE, REGION_BYTES, BankArbiter, Reader, Region, VtReceiver


def write_stream(region, count, start_phase=0, realign_at=None):
    for number in range(count):
        phase = (start_phase + number) % 104
        region.write(number % 256, phase == 0, number == realign_at)


def test_fill_wraps_at_the_region_size():
    region = Region()
    reader = Reader(region)
    write_stream(region, 300)
    assert reader.fill() == 300 % REGION_BYTES
    assert region.address == 300 % REGION_BYTES


def test_recentre_sets_address_and_count():
    region = Region()
    reader = Reader(region)
    write_stream(region, 400)
    reader.recentre()
    assert reader.fill() == CENTRE
    byte, position = reader.next()
    assert byte == (400 - CENTRE) % 256
    assert position == (400 - CENTRE) % 104


def test_reader_keeps_old_count_until_the_new_v5():
    region = Region()
    reader = Reader(region)
    write_stream(region, 200)
    reader.recentre()

    # Realign 40 bytes after the current writer position
    for number in range(40):
        region.write(0xAA, False)
    region.write(0xBB, True, realign=True)
    positions = [reader.next()[1] for _ in range(CENTRE + 40 + 1)]
    old = [(200 - CENTRE + number) % 104 for number in range(CENTRE + 40)]
    assert positions[:-1] == old
    assert positions[-1] == 0


def read_to_writer(reader):
    # Read up to the write address, giving each address's superframe position
    positions = {}
    while reader.read < reader.region.written:
        address = reader.read
        positions[address] = reader.next()[1]
    return positions


def near_realignment(distance):
    # A realignment whose V5 is written distance bytes before the re-centre
    region = Region()
    reader = Reader(region)
    write_stream(region, 300)
    for number in range(30):
        region.write(0xAA, False)
    region.write(0xBB, True, realign=True)
    v5 = region.written - 1
    for number in range(distance - 1):
        region.write(0xCC, False)
    return region, reader, v5


@pytest.mark.parametrize("distance", [1, 20, 40])
def test_near_recentre_starts_on_the_new_grid(distance):
    region, reader, v5 = near_realignment(distance)
    assert region.written - v5 == distance
    reader.recentre(near=True)
    assert reader.fill() == distance + 103
    positions = read_to_writer(reader)

    # The first V5 read is the new one, and none comes before it
    assert [address for address, position in positions.items() if position == 0] == [v5]


def test_near_recentre_leaves_a_farther_realignment_to_the_centre():
    region, reader, v5 = near_realignment(41)
    reader.recentre(near=True)
    assert reader.fill() == CENTRE
    assert reader.next()[1] == 1
    assert reader.pending == v5


def test_plain_recentre_counts_the_near_bytes_on_the_new_grid():
    # The destuffer's re-centre, and the generator's before the fix of design
    # review row B1: 144 bytes back, the new count marks a V5 104 bytes before the
    # new one, on a byte that the writer wrote on the old count
    region, reader, v5 = near_realignment(20)
    reader.recentre()
    assert reader.fill() == CENTRE
    positions = read_to_writer(reader)
    assert [address for address, position in positions.items() if position == 0] == [v5 - 104, v5]


def test_second_realignment_replaces_the_first():
    region = Region()
    reader = Reader(region)
    write_stream(region, 200)
    reader.recentre()
    first = region.written + 10
    second = region.written + 60
    for number in range(61):
        region.write(number, False, realign=region.written in (first, second))
    positions = read_to_writer(reader)
    assert positions[second] == 0
    assert positions[first] == (positions[first - 1] + 1) % 104 != 0


def test_realignment_reaches_the_readers_at_its_v5():
    receiver = VtReceiver()
    reader = Reader(receiver.region)
    slots = []
    for word in (vtp.new_data_word(45), vtp.word(45), vtp.word(45), vtp.new_data_word(5), vtp.new_data_word(100),
                 vtp.word(100), vtp.word(100)):
        slots += slots_of_superframe(word, range(104))

    # Read at the centre fill and note what the writer has written at each read
    positions = {}
    written_at = {}
    for frame_number, slot, byte in slots:
        receiver.slot(frame_number, slot, byte)
        while not reader.waiting and reader.fill() > CENTRE:
            address = reader.read
            written_at[address] = receiver.region.written
            positions[address] = reader.next()[1]

    # The first new V5 is reached before the second is written, then the second
    v5 = [index for index, (_, is_v5) in enumerate(receiver.written) if is_v5]
    first_new = next(index for index in v5 if (index - v5[0]) % 104 != 0)
    second_new = next(index for index in v5 if index > first_new and (index - first_new) % 104 != 0)
    assert second_new - first_new == 104 - 5 + 100
    assert written_at[first_new] <= second_new
    assert positions[first_new] == 0
    assert positions[first_new - 1] != 103
    assert [positions[address] for address in range(first_new, second_new)] == [
        number % 104 for number in range(second_new - first_new)]


def slots_of_superframe(word, payload, justification=None, v3=0x00):
    """Feed one superframe of slots, V1 first, into a receiver."""
    out = []
    source = iter(payload)
    for frame_number in range(4):
        first = [word >> 8, word & 0xFF, v3, 0][frame_number]
        if frame_number == 2 and justification == "decrement":
            first = next(source)
        out.append((frame_number, 0, first))
        for slot in range(1, 27):
            if frame_number == 2 and slot == 1 and justification == "increment":
                out.append((frame_number, slot, 0xEE))
            else:
                out.append((frame_number, slot, next(source)))
    return out


def feed(receiver, slots):
    for frame_number, slot, byte in slots:
        receiver.slot(frame_number, slot, byte)


def test_receiver_writes_only_payload():
    receiver = VtReceiver()
    feed(receiver, slots_of_superframe(vtp.new_data_word(10), range(104)))
    written = [byte for byte, _ in receiver.written]
    assert written == list(range(26, 104))
    assert [index for index, (_, v5) in enumerate(receiver.written) if v5] == [10]


def test_increment_skips_the_stuff_byte_and_decrement_writes_v3():
    receiver = VtReceiver()
    feed(receiver, slots_of_superframe(vtp.new_data_word(10), range(104)))
    feed(receiver, slots_of_superframe(vtp.increment_word(10), range(103), "increment"))
    assert 0xEE not in [byte for byte, _ in receiver.written]
    start = len(receiver.written)
    feed(receiver, slots_of_superframe(vtp.decrement_word(11), range(105), "decrement"))
    assert len(receiver.written) - start == 105
    assert receiver.interpreter.pointer == 10


def test_nothing_is_written_outside_norm():
    receiver = VtReceiver()
    feed(receiver, slots_of_superframe(vtp.word(10, size=0), range(104)))
    assert receiver.written == []
    feed(receiver, slots_of_superframe(vtp.new_data_word(10), range(104)))
    for _ in range(3):
        feed(receiver, slots_of_superframe(vtp.AIS_WORD, [0xFF] * 104))
    count = len(receiver.written)
    feed(receiver, slots_of_superframe(vtp.AIS_WORD, [0xFF] * 104))
    assert len(receiver.written) == count


def test_entry_to_norm_skips_the_stale_bytes():
    region = Region()
    reader = Reader(region)
    write_stream(region, 500)
    reader.recentre()

    # Start at the write address and wait for a centre fill
    region.enter()
    entry = region.written
    assert reader.waiting and reader.read == entry and reader.fill() == 0
    for number in range(CENTRE - 1):
        region.write(0x40 + number % 64, False)
    assert reader.waiting
    region.write(0x40, False)
    assert not reader.waiting and reader.fill() == CENTRE
    print(f"reader released {region.written - entry} bytes after the entry")

    # Read only bytes written after the entry
    assert [reader.next()[0] for _ in range(CENTRE)] == [0x40 + number % 64 for number in range(CENTRE - 1)] + [0x40]


def test_receiver_enters_its_readers_on_norm_only():
    receiver = VtReceiver()
    reader = Reader(receiver.region)
    write_stream(receiver.region, 300)
    reader.recentre()

    # Enter NORM on a new pointer and release at the centre fill
    feed(receiver, slots_of_superframe(vtp.new_data_word(10), range(104)))
    assert reader.waiting and reader.read == 300
    feed(receiver, slots_of_superframe(vtp.word(10), range(104)))
    assert not reader.waiting and reader.read == 300

    # Stay released while the VT stays in NORM
    reader.recentre()
    feed(receiver, slots_of_superframe(vtp.new_data_word(40), range(104)))
    assert not reader.waiting

    # Enter again after AIS
    for _ in range(3):
        feed(receiver, slots_of_superframe(vtp.AIS_WORD, [0xFF] * 104))
    assert receiver.state == vtp.AIS
    written = receiver.region.written
    feed(receiver, slots_of_superframe(vtp.new_data_word(40), range(104)))
    assert reader.waiting and reader.read == written
    print(f"entries seen at 300 and {written} bytes")


def test_arbiter_serves_the_generator_first_after_reset():
    assert BankArbiter().order({0, 1, 2}) == [0, 1, 2]


@pytest.mark.parametrize("last, expected", [(0, [1, 2, 0]), (1, [2, 0, 1]), (2, [0, 1, 2])])
def test_three_requests_on_one_bank_follow_the_last_served(last, expected):
    arbiter = BankArbiter()
    arbiter.serve({last})
    assert arbiter.order({0, 1, 2}) == expected


def test_a_request_whose_word_is_written_keeps_its_turn():
    arbiter = BankArbiter()
    arbiter.serve({1})
    assert arbiter.serve({1, 2}, written={2}) is None
    assert arbiter.serve({1, 2}) == 2
    assert arbiter.serve({1}) == 1


def test_no_requester_waits_more_than_five_cycles():
    arbiter = BankArbiter()
    waited = [0] * BankArbiter.REQUESTERS
    granted = None
    longest = 0
    for cycle in range(200):
        # A requester served last cycle still shows its request and sits out this round
        requests = {number for number in range(BankArbiter.REQUESTERS) if number != granted}
        granted = arbiter.serve(requests)
        for number in requests:
            waited[number] = 0 if number == granted else waited[number] + 1
            longest = max(longest, waited[number])
    assert longest <= 5
    print(f"longest wait {longest} cycles")

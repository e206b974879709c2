"""Frame builder, framer and pointer generator tests"""

import pytest

from model import generator as gen
from model import pointer as vtp
from model import sts1
from model.store import Region, VtReceiver
from model.sts1 import Action
from model.vt_mapping import Mapper, destuff

FRAMES = 16


def build(frames=FRAMES, j1_row=4, j1_column=50, schedules=None, ppm=0):
    schedules = schedules or {}
    sources = [
        sts1.VtSource(Mapper(seed=1000 + vt, ppm=ppm), (vt * 37 + 5) % 104,
                      schedules.get(vt, {0: Action("ndf", (vt * 37 + 5) % 104)}))
        for vt in range(28)
    ]
    builder = sts1.Sts1Builder(sources, j1_row, j1_column, f1_bytes={3: 0x7E})
    return builder.build(frames), sources


def receive(words):
    receivers = [VtReceiver() for _ in range(28)]
    slots, f1 = sts1.parse(words)
    for item in slots:
        receivers[item.vt].slot(item.frame_number, item.slot, item.byte, item.frame)
    return receivers, f1


@pytest.fixture(scope="module")
def stream():
    return build()


def test_frame_layout(stream):
    words, _ = stream
    assert len(words) == FRAMES * 810
    for frame in range(FRAMES):
        block = words[frame * 810:(frame + 1) * 810]
        assert block[2] == 0x200 | sts1.C1
        assert block[0] & 0xFF == sts1.A1 and block[1] & 0xFF == sts1.A2
        assert sum(word >> 8 & 1 for word in block) == 783
        assert sum(word >> 9 & 1 for word in block) in (2, 3)
    assert words[3 * 810 + sts1.F1_INDEX] == 0x7E


def test_markers_and_sts_pointer(stream):
    words, _ = stream
    j1 = 4 * 90 + 50
    for frame in range(FRAMES):
        base = frame * 810
        assert words[base + j1] >> 8 == 0b11
        v1 = words[base + j1 + 1] >> 9
        assert v1 == (frame % 4 == 0)
        pointer = (words[base + 270] & 0x3) << 8 | words[base + 271] & 0xFF
        assert pointer == (4 * 87 + 47 - 261) % 783


def test_j1_cannot_be_the_last_byte():
    with pytest.raises(ValueError):
        sts1.Sts1Builder([], 8, 89)


def test_parse_finds_every_vt_byte(stream):
    words, _ = stream
    slots, f1 = sts1.parse(words)
    assert dict(f1)[3] == 0x7E
    per_vt = {}
    for item in slots:
        per_vt.setdefault(item.vt, []).append((item.frame_number, item.slot))
    for vt in range(28):
        positions = per_vt[vt]
        assert positions[0] == (0, 0)
        assert all(b == ((a[0] + (a[1] == 26)) % 4, (a[1] + 1) % 27) for a, b in zip(positions, positions[1:]))


def test_receive_fifo_keeps_every_byte_while_the_core_reads(stream):
    words, _ = stream
    kept, lost = sts1.receive_fifo(words)
    assert kept == words and lost == []


@pytest.mark.parametrize("edges", range(1, 9))
def test_receive_fifo_loses_the_bytes_that_find_it_full(edges):
    words = list(range(400))
    start = 150
    kept, lost = sts1.receive_fifo(words, [(start, edges)])

    # Four words wait, and a read frees its place three edges later
    assert lost == list(range(start + 4, start + edges + 2))
    assert kept == [word for word in words if word not in lost]
    print(f"stall of {edges} edges: {len(lost)} bytes lost")


def test_lost_bytes_move_f1_to_a_later_byte(stream):
    words, _ = stream
    frame = 3
    f1 = frame * 810 + sts1.F1_INDEX

    # Lose F1 alone, so the byte after it is taken in its place
    kept, lost = sts1.receive_fifo(words, [(f1 - 4, 3)])
    assert lost == [f1]
    _, taken = sts1.parse(kept)
    assert dict(taken)[frame] == words[f1 + 1] & 0xFF
    assert dict(sts1.parse(words)[1])[frame] == 0x7E

    # Lose the other overhead bytes of a row, which leaves the VT bytes alone
    row = frame * 810 + 5 * 90
    kept, lost = sts1.receive_fifo(words, [(row - 4, 5)])
    assert lost == [row, row + 1, row + 2]
    assert receive(kept)[0][7].written == receive(words)[0][7].written


def test_received_bits_are_the_sent_bits(stream):
    words, sources = stream
    receivers, _ = receive(words)
    for vt, receiver in enumerate(receivers):
        bits = destuff(receiver.written)
        assert len(bits) > 2000
        text = "".join(map(str, sources[vt].mapper.history))
        assert "".join(map(str, bits)) in text


def test_justifications_keep_the_bits():
    schedules = {}
    for vt in range(28):
        pointer = (vt * 37 + 5) % 104
        schedules[vt] = {0: Action("ndf", pointer), 1: Action("increment"), 2: Action("decrement"),
                         3: Action("decrement"), 4: Action("increment")}
    words, sources = build(frames=22, schedules=schedules, ppm=100)
    receivers, _ = receive(words)
    for vt, receiver in enumerate(receivers):
        kinds = [result.event for _, result in receiver.events]
        assert kinds[:5] == [vtp.NEW_POINTER_NDF, vtp.INCREMENT, vtp.DECREMENT, vtp.DECREMENT, vtp.INCREMENT]
        bits = "".join(map(str, destuff(receiver.written)))
        assert bits in "".join(map(str, sources[vt].mapper.history))


def make_generator(fills, threshold=4):
    """Drive one generator so that its fill at each V1 is the one given."""
    region = Region()
    written = 0

    def write(count):
        nonlocal written
        for _ in range(count):
            region.write(written % 256, written % 104 == 0)
            written += 1

    write(400)
    generator = gen.PointerGenerator(region, threshold)
    kinds = []
    for superframe, fill in enumerate(fills):
        if superframe:
            write(fill - generator.reader.fill())
        generator.begin_superframe(superframe, True)
        kinds.append(generator.kind)
        for frame_number in range(4):
            for slot in range(27):
                generator.slot(frame_number, slot)
    return kinds


def test_generator_threshold_and_holdoff():
    assert make_generator([144, 148, 149, 149, 149, 149, 149]) == [
        "ndf", "steady", "decrement", "steady", "steady", "steady", "decrement"]
    assert make_generator([144, 140, 139, 139, 139, 139, 139]) == [
        "ndf", "steady", "increment", "steady", "steady", "steady", "increment"]
    assert make_generator([144, 143, 145], threshold=1) == ["ndf", "steady", "steady"]
    assert make_generator([144, 142, 146], threshold=1) == ["ndf", "increment", "steady"]


def test_generator_words_follow_the_justification():
    region = Region()
    for number in range(400):
        region.write(number % 256, number % 104 == 0)
    generator = gen.PointerGenerator(region, 4)
    generator.begin_superframe(0, True)
    pointer = generator.pointer
    assert generator.word == vtp.new_data_word(pointer)
    bytes_out = [[generator.slot(frame_number, slot) for slot in range(27)] for frame_number in range(4)]
    assert (bytes_out[0][0], bytes_out[1][0]) == (generator.word >> 8, generator.word & 0xFF)
    assert bytes_out[2][0] == 0x00 and bytes_out[3][0] == 0x00

    # Force a negative justification
    for number in range(400, 400 + 104 + 10):
        region.write(number % 256, number % 104 == 0)
    generator.begin_superframe(1, True)
    assert generator.word == vtp.decrement_word(pointer)
    before = generator.reader.read
    [[generator.slot(frame_number, slot) for slot in range(27)] for frame_number in range(4)]
    assert generator.reader.read - before == 105
    generator.begin_superframe(2, True)
    assert generator.word == vtp.word((pointer - 1) % 104)

    # Send AIS for a VT out of NORM
    generator.begin_superframe(3, False)
    assert {generator.slot(frame_number, 0) for frame_number in range(4)} == {0xFF}


def test_generator_sends_ais_until_fresh_bytes_fill_the_centre():
    region = Region()
    for number in range(400):
        region.write(0xEE, number % 104 == 0)
    generator = gen.PointerGenerator(region, 4)
    generator.begin_superframe(0, True)
    assert generator.kind == "ndf"

    # Enter NORM with stale bytes behind the write address
    region.enter()
    entry = region.written
    kinds = []
    sent = []
    written = 0
    for superframe in range(1, 6):
        generator.begin_superframe(superframe, True)
        kinds.append(generator.kind)
        if generator.kind != "ais":
            assert generator.reader.read >= entry
        for frame_number in range(4):
            for slot in range(27):
                byte = generator.slot(frame_number, slot)
                if generator.kind != "ais" and slot:
                    sent.append(byte)

        # Write one superframe of fresh bytes with a new V5
        for _ in range(104):
            region.write(written % 200, written % 104 == 30, written == 30)
            written += 1
    print(f"generator after the entry: {kinds}")
    assert kinds[:2] == ["ais", "ais"] and kinds[2] == "ndf"
    assert 0xEE not in sent


def test_report_codes():
    assert gen.report_byte([vtp.NORM] * 4) == 0x55
    assert gen.report_byte([vtp.LOP] * 4) == 0xAA
    assert gen.report_byte([vtp.AIS] * 4) == 0xFF
    assert gen.report_byte([vtp.NORM, vtp.LOP, vtp.AIS, vtp.NORM]) == 0b01_10_11_01
    for first in (vtp.NORM, vtp.LOP, vtp.AIS):
        for second in (vtp.NORM, vtp.LOP, vtp.AIS):
            value = gen.report_byte([first, second, second, second])
            assert value >> 6 == gen.REPORT_CODES[first]
            assert value & 0x3F == gen.report_byte([vtp.LOP, second, second, second]) & 0x3F
            assert all(value >> shift & 0b11 for shift in (0, 2, 4, 6))


def test_report_positions():
    # Give each VT a state from its number, so that every byte differs
    states = [(vtp.NORM, vtp.LOP, vtp.AIS)[(vt * 5 + vt // 4) % 3] for vt in range(28)]
    transmitter = gen.Transmitter([Region() for _ in range(28)])
    words = transmitter.frame_words(lambda vt: False, vt_state=lambda vt: states[vt])
    places = {(5, 0): 0, (5, 1): 1, (5, 2): 2, (6, 0): 3, (6, 1): 4, (6, 2): 5, (7, 0): 6}
    for row in range(9):
        for column in range(3):
            word = words[row * 90 + column]
            if (row, column) in places:
                byte = places[(row, column)]
                assert gen.report_place(byte) == (row, column)
                assert word == gen.report_byte(states[4 * byte:4 * byte + 4])
                assert word >> 8 == 0
            elif (row, column) not in ((0, 2), (1, 1), (1, 2)):
                assert word == 0x000, f"row {row + 1} column {column + 1}"
    print("report bytes:", " ".join(f"{words[row * 90 + column]:02x}" for row, column in places))


def test_transmit_path_end_to_end():
    words, _ = build(frames=40)
    tx, receivers, transmitter = gen.simulate(words, 38, threshold=2, tx_ppm=8000)

    # Check the fixed transmit overhead
    for frame in range(38):
        block = tx[frame * 810:(frame + 1) * 810]
        assert block[2] == 0x201
        assert block[3] == 0x300
        assert block[4] >> 9 == (frame % 4 == 0)
        assert block[2 * 90 + 3] & 0xFF == gen.C2_VT_STRUCTURED
        assert block[5 * 90 + 3] & 0xFF == gen.H4_BASE + frame % 4
        report = [block[row * 90 + column] for row, column in map(gen.report_place, range(gen.REPORT_BYTES))]
        if frame == 0:
            assert report == [0xAA] * 7
        if frame >= 2:
            assert report == [0x55] * 7
        assert block[7 * 90 + 1] == block[7 * 90 + 2] == 0x000
        if frame:
            previous = [word & 0xFF for word in tx[(frame - 1) * 810:frame * 810] if word >> 8 & 1]
            assert block[90 + 3] & 0xFF == sts1.bip8(previous)

    # Receive the transmit bus and compare the VT streams
    tx_receivers, _ = receive(tx)
    justified = 0
    for vt in range(28):
        kinds = [kind for _, kind, _, _ in transmitter.generators[vt].log]
        sending = kinds.index("ndf")
        assert set(kinds[:sending]) == {"ais"} and "ndf" not in kinds[sending + 1:]
        justified += kinds.count("increment")
        sent = bytes(byte for byte, _ in receivers[vt].written)
        seen = tx_receivers[vt].written
        assert bytes(byte for byte, _ in seen) in sent
    assert justified >= 28

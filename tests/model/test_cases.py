"""Testbench case tests"""

import filecmp
import os

import pytest

from model import cases
from model import packets as pk
from model import pointer as vtp
from model import sts1
from model.store import CENTRE, Region
from model.vt_mapping import Destuffer, Mapper

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
COMMITTED = os.path.join(ROOT, "tests", "cases")
NAMES = [factory().name for factory in cases.CASES]


@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    assert cases.main(["--out", str(folder)]) == 0
    return folder


@pytest.fixture(scope="module")
def built():
    return {factory().name: cases.build(factory()) for factory in cases.CASES}


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == cases.HEADER
    return lines[1:]


@pytest.mark.parametrize("name", NAMES)
def test_committed_cases_are_current(fresh, name):
    committed = os.path.join(COMMITTED, name)
    assert os.path.isdir(committed), "run python3 -m model.cases from the repository root"
    names = sorted(os.listdir(fresh / name))
    assert sorted(os.listdir(committed)) == names
    match, mismatch, errors = filecmp.cmpfiles(committed, fresh / name, names, shallow=False)
    assert mismatch == [] and errors == []


@pytest.mark.parametrize("name", NAMES)
def test_case_format(fresh, name):
    folder = fresh / name
    info = [int(line, 16) for line in read_hex(folder / "info.hex")]
    assert len(info) == 4 + 28 + 28
    frames, size = info[0], info[1]
    assert size == frames * 810
    assert 24 <= frames <= 128

    # Check the receive stream
    rx = read_hex(folder / "rx.hex")
    assert len(rx) == size
    assert all(len(line) == 3 for line in rx)
    values = [int(line, 16) for line in rx]
    assert all(value < 0x400 for value in values)
    assert all(values[2 + 810 * frame] >> 8 == 0b10 for frame in range(frames))

    # Check the expected streams against their counts
    for number in range(28):
        ds1 = read_hex(folder / f"ds1_{number:02d}.hex")
        assert len(ds1) == info[4 + number]
        assert set(ds1) <= {"0", "1"}
        vt = read_hex(folder / f"vt_{number:02d}.hex")
        assert len(vt) == info[32 + number]
        assert all(len(line) == 3 and int(line, 16) < 0x200 for line in vt)

    packets = read_hex(folder / "packets.hex")
    assert len(packets) == info[3]
    events = read_hex(folder / "events.hex")
    assert all(len(line) == 8 for line in events)


def events_of(receiver):
    return [result.event for _, result in receiver.events]


def test_normal_case(built):
    _, receivers, decoder, _ = built["normal"]
    for receiver in receivers:
        assert receiver.state == vtp.NORM
        assert set(events_of(receiver)) == {vtp.CANDIDATE, vtp.NEW_POINTER_THREE, vtp.STEADY}
    assert decoder.log == []


def test_workload_case(built):
    _, receivers, _, _ = built["workload"]
    for receiver in receivers:
        kinds = events_of(receiver)
        assert kinds[0] == vtp.NEW_POINTER_NDF
        assert vtp.INCREMENT in kinds or vtp.DECREMENT in kinds
        assert kinds.count(vtp.INCREMENT) + kinds.count(vtp.DECREMENT) >= 1
    moves = sum(events_of(receiver).count(vtp.INCREMENT) + events_of(receiver).count(vtp.DECREMENT)
                for receiver in receivers)
    assert moves >= 42


def test_pointer_events_case(built):
    _, receivers, _, _ = built["pointer_events"]
    seen = set()
    for receiver in receivers:
        seen.update(events_of(receiver))
    assert seen >= set(vtp.EVENT_NAMES) - {vtp.IGNORED}
    states = [receiver.state for receiver in receivers]
    assert states.count(vtp.NORM) == 26
    assert receivers[11].state == vtp.AIS and receivers[14].state == vtp.LOP


def test_new_pointers_case(built):
    _, earlier, _, _ = built["pointer_events"]
    _, receivers, _, _ = built["new_pointers"]
    case = cases.case_named("new_pointers")
    first = cases.earlier_frames(case)
    assert first == 40

    # The stream of pointer_events is received first, with the same events
    for vt, receiver in enumerate(receivers):
        assert [item for item in receiver.events if item[0] < first] == earlier[vt].events

    # Every VT takes a new pointer while in NORM, early enough that the bench's
    # 2 ms for its answer with NDF end before the stream does
    for vt, receiver in enumerate(receivers):
        taken = []
        before = earlier[vt].state
        for frame, result in receiver.events:
            if frame >= first and before == vtp.NORM and result.event in (vtp.NEW_POINTER_NDF, vtp.NEW_POINTER_THREE):
                taken.append(frame - first)
            before = result.state
        assert taken, f"VT {vt} takes no new pointer in NORM"
        assert max(taken) <= case.frames - 17
        assert receiver.state == vtp.NORM
    kinds = {result.event for receiver in receivers for frame, result in receiver.events if frame >= first}
    assert {vtp.NEW_POINTER_NDF, vtp.NEW_POINTER_THREE} <= kinds


def test_new_pointers_in_the_wait(monkeypatch):
    # Note where each region is entered and where its realignments' V5 bytes lie
    entries = {}
    realigns = {}
    enter = Region.enter
    write = Region.write

    def noted_enter(region):
        entries.setdefault(id(region), []).append(region.written)
        enter(region)

    def noted_write(region, byte, is_v5=False, realign=False):
        if realign:
            realigns.setdefault(id(region), []).append(region.written)
        write(region, byte, is_v5, realign)

    monkeypatch.setattr(Region, "enter", noted_enter)
    monkeypatch.setattr(Region, "write", noted_write)
    case = cases.case_named("new_pointers")
    _, receivers, _, _ = cases.build(case)

    # The generator re-centres once 144 bytes follow the entry into NORM. After the
    # V5 of the entry's own pointer, VT 11's next V5 is written 1 to 40 bytes
    # before, and VT 12's and VT 14's after, with their pointer words before (the
    # byte after V2 is the V5 less the offset): the cases of design review row B1
    recentres = {}
    for vt in (11, 12, 14):
        region = receivers[vt].region
        entry = entries[id(region)][-1]
        recentres[vt] = [v5 - (entry + CENTRE) for v5 in realigns[id(region)] if v5 > entry]
    assert len(recentres[11]) == 3 and recentres[11][0] < -40 and recentres[11][1] in range(-40, 0)
    assert len(recentres[12]) == 2 and recentres[12][0] < -40 and recentres[12][1] in range(1, 40)
    assert recentres[12][1] - case.pointers[12] < 0
    assert len(recentres[14]) == 2 and recentres[14][0] < -40 and recentres[14][1] in range(1, 40)
    assert recentres[14][1] - case.schedules[14][1].offset < 0


def test_follow_on_stalls():
    case = cases.case_named("new_pointers")
    case.stalls = [(1000, 5)]
    with pytest.raises(ValueError):
        cases.build(case)


def test_packets_case(built):
    words, _, decoder, lost = built["packets"]
    assert (decoder.accepted, decoder.rejected) == (8, 1)

    # Lose overhead bytes only, the start byte in F1 of frame 32 among them
    assert len(lost) == 6 * 3 + 1
    assert all(words[index] >> 8 & 1 == 0 for index in lost)
    assert 32 * sts1.FRAME_BYTES + sts1.F1_INDEX in lost
    assert all(not 32 <= frame <= 35 for frame, _, _, _ in decoder.log)

    # Replay the writes to see the window clamp
    replay = pk.Registers()
    windows = []
    for _, address, data, good in decoder.log:
        if good and address == pk.PRESET_WINDOW:
            replay.write(address, data)
            windows.append((data, replay.preset_window))
    print(f"PRESET_WINDOW writes and reads: {windows}")
    assert windows == [(12, 17), (18, 18)]

    registers = decoder.registers
    assert registers.preset_window == 18
    assert (registers.kp, registers.ki, registers.gen_threshold) == (5, 1, 8)
    assert registers.ch_enable == [0xFF, 0xFF, 0xFF, 0x07]


def superframe_counts(receiver):
    destuffer = Destuffer()
    counts = []
    current = None
    for byte, is_v5 in receiver.written:
        if is_v5:
            if current is not None:
                counts.append(current)
            current = 0
        bits = destuffer.push(byte, is_v5)
        if current is not None:
            current += len(bits)
    return counts


def test_stuffing_case(built):
    _, receivers, _, _ = built["stuffing"]
    for receiver in receivers:
        assert set(superframe_counts(receiver)) in ({771, 772}, {772, 773})


def test_offsets_case(built):
    workload = cases.workload_case()
    offsets = cases.offsets_case()
    _, receivers, _, _ = built["offsets"]

    # Give every channel a distinct offset of the opposite sign to the workload's
    assert len(set(offsets.ppm.values())) == 28
    for channel in range(28):
        assert abs(offsets.ppm[channel]) <= 130
        assert offsets.ppm[channel] * workload.ppm[channel] < 0

    # Receive one 771 or 773-bit superframe on each channel, of the offset's sign
    for channel, receiver in enumerate(receivers):
        counts = superframe_counts(receiver)
        odd = 773 if offsets.ppm[channel] > 0 else 771
        assert sorted(set(counts)) == sorted({772, odd})
        assert counts.count(odd) == 1

    # Map the odd superframe of channels two apart into different superframes
    odd_superframes = []
    for channel in range(28):
        mapper = Mapper(1, ppm=offsets.ppm[channel], residue=offsets.residues[channel])
        counts = [mapper.next_superframe() and mapper.counts[-1] for _ in range(offsets.frames // 4)]
        odd_superframes.append([number for number, count in enumerate(counts) if count != 772])
    for channel in range(2, 28):
        assert odd_superframes[channel] != odd_superframes[channel - 2]


def test_recentres_case(built):
    _, earlier, _, _ = built["offsets"]
    _, receivers, _, _ = built["recentres"]
    case = cases.case_named("recentres")
    first = cases.earlier_frames(case)
    assert first == 32
    scenarios = {**cases.RECENTRE_BELOW, **cases.RECENTRE_ABOVE, **cases.TX_RECENTRE}
    assert len(scenarios) == len(cases.RECENTRE_BELOW) + len(cases.RECENTRE_ABOVE) + len(cases.TX_RECENTRE)

    # The offsets stream is received first, and every VT stays in NORM
    for vt, receiver in enumerate(receivers):
        assert [item for item in receiver.events if item[0] < first] == earlier[vt].events
        assert receiver.state == vtp.NORM

    # Each scenario VT has one new V5, the given distance before its re-centre
    for vt, receiver in enumerate(receivers):
        moved = cases.new_v5_indices(receiver, case.pointers[vt])
        if vt not in scenarios:
            assert moved == []
            continue
        recentre, distance = scenarios[vt]
        print(f"VT {vt}: new V5 at byte {moved[0]}, re-centre at byte {recentre}, k = {distance}")
        assert moved[0] == recentre - distance

    # Every distance of the plan is taken below 32 and above 256, and the generator's
    # re-centres near a new V5 lie in the window of design review row B1
    for recentres in (cases.RECENTRE_BELOW, cases.RECENTRE_ABOVE):
        assert {1, 40, 41, 103, 104, 143, 144} <= {distance for _, distance in recentres.values()}
    assert all(1 <= distance <= 40 for _, distance in cases.TX_RECENTRE.values())


def read_order(start, address):
    return (address - start) % 288


def test_recentres_above_keep_their_targets_ahead():
    # With a fill of 257 the reader P is 257 bytes behind the write address W and the
    # re-centred read address R 144, so every V5 written less than 257 bytes back is ahead
    for vt, (recentre, distance) in cases.RECENTRE_ABOVE.items():
        write = recentre % 288
        reader = (write - 257) % 288
        target = (recentre - distance) % 288
        centre = (write - 144) % 288
        assert 0 < read_order(reader, target) < 257
        passed = read_order(reader, target) < read_order(reader, centre)
        assert passed == (distance > 144), f"VT {vt}"

    # VT 15's target lies before the region's end and R after it, where a plain address
    # compare would keep the target; VT 14's lies past the end, before R
    write = cases.RECENTRE_ABOVE[15][0] % 288
    target = (cases.RECENTRE_ABOVE[15][0] - cases.RECENTRE_ABOVE[15][1]) % 288
    assert target > (write - 144) % 288
    write = cases.RECENTRE_ABOVE[14][0] % 288
    target = (cases.RECENTRE_ABOVE[14][0] - cases.RECENTRE_ABOVE[14][1]) % 288
    assert target < (write - 144) % 288

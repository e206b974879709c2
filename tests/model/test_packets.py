"""Configuration packet tests"""

import pytest

from model import packets as pk
from model.packets import crc8


def crc8_by_division(data):
    value = int.from_bytes(bytes(data), "big") << 8 if data else 0
    polynomial = 0x107
    for shift in range(value.bit_length() - 9, -1, -1):
        if value >> (shift + 8) & 1:
            value ^= polynomial << shift
    return value


VECTORS = [
    (b"123456789", 0xF4),
    ([], 0x00),
    ([0x01], 0x07),
    ([0x80], 0x89),
    ([0xFF, 0xFF], 0x24),
    ([pk.PRESET_WINDOW, 0x0C], 0x70),
    ([pk.PRESET_WINDOW, 0x10], 0x24),
    ([pk.LOOP_GAIN, 0x15], 0x2A),
    ([pk.CH_ENABLE0, 0xF0], 0xDE),
    ([pk.GEN_THRESHOLD, 0x08], 0x46),
    ([0x20, 0x5A], 0x2F),
]


@pytest.mark.parametrize("data, expected", VECTORS)
def test_crc_vectors(data, expected):
    assert crc8(data) == expected
    assert crc8_by_division(list(data)) == expected


def test_crc_matches_division_on_every_register_pair():
    for address in range(0, 256, 5):
        for data in range(256):
            assert crc8([address, data]) == crc8_by_division([address, data])


def test_crc_of_packet_with_its_check_is_zero():
    for address, data in [(0, 0), (4, 12), (0x7E, 0x7E), (255, 1)]:
        assert crc8([address, data, crc8([address, data])]) == 0


def feed(decoder, bytes_in, first_frame=0):
    for number, byte in enumerate(bytes_in):
        decoder.receive(first_frame + number, byte)


def test_decoder_writes_and_counts():
    decoder = pk.PacketDecoder()
    feed(decoder, [0x00, 0x00] + pk.packet(pk.PRESET_WINDOW, 18) + [0x00] + pk.packet(pk.LOOP_GAIN, 0x15))
    assert decoder.accepted == 2
    assert decoder.rejected == 0
    assert decoder.registers.preset_window == 18
    assert decoder.registers.kp == 5
    assert decoder.registers.ki == 1


def test_decoder_drops_bad_crc_and_counts_it():
    decoder = pk.PacketDecoder()
    feed(decoder, pk.packet(pk.CH_ENABLE0 + 1, 0x00, corrupt=True))
    assert decoder.rejected == 1
    assert decoder.accepted == 0
    assert decoder.registers.ch_enable[1] == 0xFF


def test_unused_address_is_accepted_and_changes_nothing():
    decoder = pk.PacketDecoder()
    before = vars(decoder.registers).copy()
    feed(decoder, pk.packet(0x20, 0x5A))
    assert decoder.accepted == 1
    assert vars(decoder.registers) == before


def test_decoder_hunts_again_after_a_packet():
    # A start byte inside a packet is data, the next frame starts the hunt
    decoder = pk.PacketDecoder()
    feed(decoder, [0x7E, 0x7E, 0x7E, crc8([0x7E, 0x7E])] + pk.packet(pk.GEN_THRESHOLD, 9))
    assert [entry[1:] for entry in decoder.log] == [(0x7E, 0x7E, True), (pk.GEN_THRESHOLD, 9, True)]


def test_register_limits():
    registers = pk.Registers()
    assert (registers.preset_window, registers.kp, registers.ki, registers.gen_threshold) == (17, 12, 0, 4)

    # Clamp the preset window to 17 to 24
    for data, window in [(5, 17), (12, 17), (16, 17), (17, 17), (18, 18), (24, 24), (25, 24), (0xFF, 24)]:
        registers.write(pk.PRESET_WINDOW, data)
        assert registers.preset_window == window
        print(f"PRESET_WINDOW written {data:#04x} reads {window}")

    # Clamp the generator threshold to 1 to 31
    registers.write(pk.GEN_THRESHOLD, 0)
    assert registers.gen_threshold == 1
    registers.write(pk.GEN_THRESHOLD, 0x3F)
    assert registers.gen_threshold == 31

    # Keep only the four enables of the last register
    registers.write(pk.CH_ENABLE3, 0xF7)
    assert registers.ch_enable[3] == 0x07
    assert not registers.channel_enabled(27)
    assert registers.channel_enabled(26)

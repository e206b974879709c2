"""Configuration packets"""

START = 0x7E
POLYNOMIAL = 0x07

CH_ENABLE0 = 0x00
CH_ENABLE3 = 0x03
PRESET_WINDOW = 0x04
LOOP_GAIN = 0x05
GEN_THRESHOLD = 0x06

WINDOW_MIN = 17
WINDOW_MAX = 24


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ POLYNOMIAL) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def packet(address, data, corrupt=False):
    check = crc8([address, data])
    # Flip one CRC bit for a packet that must be rejected
    if corrupt:
        check ^= 0x01
    return [START, address, data, check]


class Registers:
    def __init__(self):
        self.ch_enable = [0xFF, 0xFF, 0xFF, 0x0F]
        self.preset_window_raw = WINDOW_MIN
        self.loop_gain = 0x0C
        self.gen_threshold_raw = 4

    def write(self, address, data):
        if CH_ENABLE0 <= address <= CH_ENABLE3:
            self.ch_enable[address] = data & (0x0F if address == CH_ENABLE3 else 0xFF)
        elif address == PRESET_WINDOW:
            self.preset_window_raw = data & 0x1F
        elif address == LOOP_GAIN:
            self.loop_gain = data
        elif address == GEN_THRESHOLD:
            self.gen_threshold_raw = data & 0x1F

    def channel_enabled(self, channel):
        return bool(self.ch_enable[channel // 8] >> (channel % 8) & 1)

    @property
    def preset_window(self):
        return min(WINDOW_MAX, max(WINDOW_MIN, self.preset_window_raw))

    @property
    def kp(self):
        return self.loop_gain & 0x0F

    @property
    def ki(self):
        return self.loop_gain >> 4

    @property
    def gen_threshold(self):
        return max(1, self.gen_threshold_raw)


class PacketDecoder:
    def __init__(self):
        self.registers = Registers()
        self.accepted = 0
        self.rejected = 0
        self.collected = []
        self.log = []

    def receive(self, frame, byte):
        # Hunt for the start byte
        if not self.collected:
            if byte == START:
                self.collected = [byte]
            return None

        self.collected.append(byte)
        if len(self.collected) < 4:
            return None

        # Check and apply a whole packet
        _, address, data, check = self.collected
        self.collected = []
        good = crc8([address, data]) == check
        if good:
            self.accepted += 1
            self.registers.write(address, data)
        else:
            self.rejected += 1
        entry = (frame, address, data, good)
        self.log.append(entry)
        return entry

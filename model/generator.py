"""Pointer generator and transmit frame"""

from fractions import Fraction

from . import VT_COUNT
from . import pointer as vtp
from . import sts1
from .packets import PacketDecoder
from .store import Reader, Region, VtReceiver, CENTRE
from .vt_mapping import SUPERFRAME_BYTES

FILL_LOW = 16
FILL_HIGH = 272
HOLDOFF = 3
C2_VT_STRUCTURED = 0x02
H4_BASE = 0xFC

# State report in D4 to D10, four VTs a byte with the lowest VT in bits 7:6
REPORT_BYTES = 7
REPORT_ROW = 5
REPORT_CODES = {vtp.NORM: 0b01, vtp.LOP: 0b10, vtp.AIS: 0b11}


def report_place(byte):
    """Row and column, from 0, of report byte number byte (D4 is 0)."""
    return REPORT_ROW + byte // 3, byte % 3


def report_byte(states):
    value = 0
    for state in states:
        value = value << 2 | REPORT_CODES[state]
    return value


class PointerGenerator:
    def __init__(self, region, threshold=4):
        self.reader = Reader(region)
        self.threshold = threshold
        self.pointer = None
        self.expected = None
        self.ndf_next = True
        self.holdoff = 0
        self.kind = "ais"
        self.word = vtp.AIS_WORD
        self.log = []

    def _read(self):
        # Re-centre when the fill leaves its window
        fill = self.reader.fill()
        if not FILL_LOW <= fill <= FILL_HIGH:
            self.reader.recentre(near=True)
            self.ndf_next = True
        byte, _ = self.reader.next()
        return byte

    def _offset_zero_phase(self):
        reader = self.reader
        if reader.pending is not None and reader.pending - reader.read < 26:
            return 26 - (reader.pending - reader.read)
        return (reader.phase + 26) % SUPERFRAME_BYTES

    def begin_superframe(self, superframe, vt_ok):
        # Send VT AIS for a VT that is not in NORM or has not yet filled to the centre
        if not vt_ok or self.reader.waiting:
            self.kind = "ais"
            self.word = vtp.AIS_WORD
            self.pointer = None
            self.ndf_next = True
            self.log.append((superframe, "ais", None, None))
            return

        # Re-centre on leaving VT AIS, so the first pointer carries the new data flag
        if self.kind == "ais":
            self.reader.recentre(near=True)

        # Find where V5 falls after V2
        fill = self.reader.fill()
        pointer = (-self._offset_zero_phase()) % SUPERFRAME_BYTES
        if pointer != self.expected:
            self.ndf_next = True

        # Decide the justification
        if self.ndf_next:
            self.kind = "ndf"
            self.word = vtp.new_data_word(pointer)
            self.ndf_next = False
        elif self.holdoff == 0 and fill > CENTRE + self.threshold:
            self.kind = "decrement"
            self.word = vtp.decrement_word(pointer)
        elif self.holdoff == 0 and fill < CENTRE - self.threshold:
            self.kind = "increment"
            self.word = vtp.increment_word(pointer)
        else:
            self.kind = "steady"
            self.word = vtp.word(pointer)

        # Hold off after a justification
        if self.kind in ("increment", "decrement"):
            self.holdoff = HOLDOFF
        elif self.holdoff:
            self.holdoff -= 1
        step = {"increment": 1, "decrement": -1}.get(self.kind, 0)
        self.pointer = pointer
        self.expected = (pointer + step) % SUPERFRAME_BYTES
        self.log.append((superframe, self.kind, pointer, fill))

    def slot(self, frame_number, slot):
        if self.kind == "ais":
            return 0xFF
        if slot == 0:
            if frame_number == 0:
                return self.word >> 8
            if frame_number == 1:
                return self.word & 0xFF
            if frame_number == 2 and self.kind == "decrement":
                return self._read()
            return 0x00
        if frame_number == 2 and slot == 1 and self.kind == "increment":
            return 0x00
        return self._read()


class Transmitter:
    def __init__(self, regions, threshold=4):
        self.generators = [PointerGenerator(region, threshold) for region in regions]
        self.previous_spe = None
        self.frame = 0

    def frame_words(self, vt_ok, counters=lambda: (0, 0), advance=lambda index: None, vt_state=None):
        """One transmit frame.

        advance(index) is called before transmit byte number index is formed,
        vt_ok(vt) tells whether the VT is in NORM, vt_state(vt) gives its receive
        state for the report (NORM or LOP from vt_ok if not given) and counters()
        the packet counts.
        """
        if vt_state is None:
            vt_state = lambda vt: vtp.NORM if vt_ok(vt) else vtp.LOP
        frame_number = self.frame % 4
        superframe = self.frame // 4
        spe = [0] * sts1.SPE_BYTES
        spe[sts1.SPE_COLUMNS] = sts1.bip8(self.previous_spe) if self.previous_spe else 0x00
        spe[2 * sts1.SPE_COLUMNS] = C2_VT_STRUCTURED
        spe[5 * sts1.SPE_COLUMNS] = H4_BASE + frame_number
        words = []

        for row in range(sts1.ROWS):
            for column in range(sts1.COLUMNS):
                advance(self.frame * sts1.FRAME_BYTES + row * sts1.COLUMNS + column)

                # Send the transport overhead
                if column < sts1.TOH_COLUMNS:
                    byte = 0x00
                    mark = row == 0 and column == 2
                    if mark:
                        byte = sts1.C1
                    elif row == 1 and column == 1:
                        byte = counters()[0] % 256
                    elif row == 1 and column == 2:
                        byte = counters()[1] % 256
                    elif REPORT_ROW <= row and (row - REPORT_ROW) * 3 + column < REPORT_BYTES:
                        first = 4 * ((row - REPORT_ROW) * 3 + column)
                        byte = report_byte(vt_state(vt) for vt in range(first, first + 4))
                    words.append(sts1.word_value(mark, 0, byte))
                    continue

                # Send the SPE
                spe_column = column - sts1.TOH_COLUMNS
                index = row * sts1.SPE_COLUMNS + spe_column
                owner = sts1.spe_column_owner(spe_column)
                if owner is not None:
                    vt, group = owner
                    generator = self.generators[vt]
                    if row == 0 and group == 0 and frame_number == 0:
                        generator.begin_superframe(superframe, vt_ok(vt))
                    spe[index] = generator.slot(frame_number, row * 3 + group)
                mark = index == 0 or (index == 1 and frame_number == 0)
                words.append(sts1.word_value(mark, 1, spe[index]))

        self.previous_spe = spe
        self.frame += 1
        return words


def simulate(rx_words, tx_frames, threshold=4, tx_ppm=0, tx_offset_cycles=0, latency_cycles=40):
    """Receive rx_words and send tx_frames frames, both at byte level.

    Returns the transmit words, the receivers and the transmitter.
    """
    regions = [Region() for _ in range(VT_COUNT)]
    receivers = [VtReceiver(region) for region in regions]
    transmitter = Transmitter(regions, threshold)
    decoder = PacketDecoder()
    slots, f1_bytes = sts1.parse(rx_words)
    f1_queue = list(f1_bytes)
    tx_byte_cycles = Fraction(sts1.RX_BYTE_CYCLES_NUMERATOR, sts1.RX_BYTE_CYCLES_DENOMINATOR)
    tx_byte_cycles /= 1 + Fraction(tx_ppm) / 10**6
    position = 0

    def advance(index):
        # Apply the receive bytes that reached the core before this byte
        nonlocal position
        now = tx_offset_cycles + index * tx_byte_cycles
        while position < len(slots) and sts1.rx_cycle(slots[position].index) + latency_cycles <= now:
            item = slots[position]
            while f1_queue and f1_queue[0][0] < item.frame - 1:
                decoder.receive(*f1_queue.pop(0))
            receivers[item.vt].slot(item.frame_number, item.slot, item.byte, item.frame)
            position += 1

    words = []
    for _ in range(tx_frames):
        words.extend(
            transmitter.frame_words(
                lambda vt: receivers[vt].state == vtp.NORM,
                lambda: (decoder.rejected, decoder.accepted),
                advance,
                lambda vt: receivers[vt].state,
            )
        )
    return words, receivers, transmitter

"""STS-1 frame builder and receive framer"""

from dataclasses import dataclass, field

from . import pointer as vtp
from .vt_mapping import SUPERFRAME_BYTES

ROWS = 9
COLUMNS = 90
FRAME_BYTES = ROWS * COLUMNS
SPE_COLUMNS = 87
SPE_BYTES = ROWS * SPE_COLUMNS
TOH_COLUMNS = 3
VT_SLOTS = 27
C1_INDEX = 2
F1_INDEX = COLUMNS + 2
RX_BYTE_CYCLES_NUMERATOR = 1250
RX_BYTE_CYCLES_DENOMINATOR = 81
RX_FIFO_WORDS = 4
# A read in the cycle after edge j frees its word for the writer on edge j + 3
READ_SEEN_EDGES = 3

A1 = 0xF6
A2 = 0x28
C1 = 0x01
C2_VT_STRUCTURED = 0x02
H4_BASE = 0xFC


def vt_spe_column(vt_column):
    return vt_column + 1 + vt_column // 28


def spe_column_owner(column):
    """VT and slot column of an SPE column, or None for POH and fixed stuff."""
    if column in (0, 29, 58):
        return None
    vt_column = column - 1 - (column > 29) - (column > 58)
    return vt_column % 28, vt_column // 28


def word_value(mark, spe, byte):
    return (mark << 9) | (spe << 8) | byte


def bip8(data):
    parity = 0
    for byte in data:
        parity ^= byte
    return parity


def rx_cycle(index, numerator=RX_BYTE_CYCLES_NUMERATOR, denominator=RX_BYTE_CYCLES_DENOMINATOR):
    """Core clock cycle at which receive byte number index arrives."""
    return index * numerator // denominator


@dataclass
class Action:
    """What a VT source does in one superframe.

    kind is one of steady, increment, decrement, ndf (new pointer with the
    new data flag), move (new pointer without it), ais, or word (send word
    and keep the data where it was).  error is XORed onto the sent word.
    """

    kind: str = "steady"
    offset: int = None
    word: int = None
    error: int = 0


@dataclass
class VtSource:
    mapper: object
    pointer: int
    schedule: dict = field(default_factory=dict)

    def __post_init__(self):
        self.data = []
        self.phase = SUPERFRAME_BYTES
        self.countdown = None
        self.pending = None
        self.word = vtp.word(self.pointer)
        self.kind = "steady"
        self.started = False

    def _start(self, frame_number):
        # Place V5 at the first pointer
        first_offset = 78 if frame_number == 0 else (frame_number - 1) * 26
        self.data, _ = self.mapper.next_superframe()
        self.phase = (first_offset - self.pointer) % SUPERFRAME_BYTES
        self.started = True

    def _fetch(self):
        if self.countdown is not None:
            if self.countdown == 0:
                self.countdown = None
                self.phase = SUPERFRAME_BYTES
            else:
                self.countdown -= 1
        if self.phase >= SUPERFRAME_BYTES:
            self.data, _ = self.mapper.next_superframe()
            self.phase = 0
        byte = self.data[self.phase]
        self.fetched_phase = self.phase
        self.phase += 1
        return byte

    def _offset_zero_phase(self):
        if self.countdown is not None and self.countdown < 26:
            return 26 - self.countdown
        return (self.phase + 26) % SUPERFRAME_BYTES

    def _begin_superframe(self, index):
        action = self.schedule.get(index, Action())
        self.kind = action.kind
        automatic = (-self._offset_zero_phase()) % SUPERFRAME_BYTES

        # Choose the pointer word
        if action.kind == "steady":
            value = vtp.word(automatic)
        elif action.kind == "increment":
            value = vtp.increment_word(automatic)
        elif action.kind == "decrement":
            value = vtp.decrement_word(automatic)
        elif action.kind == "ndf":
            value = vtp.new_data_word(action.offset)
            self.pending = action.offset
        elif action.kind == "move":
            value = vtp.word(action.offset)
            self.pending = action.offset
        elif action.kind == "ais":
            value = vtp.AIS_WORD
        elif action.kind == "word":
            value = action.word
        else:
            raise ValueError(f"unknown action {action.kind}")
        self.word = value ^ action.error

    def slots(self, frame_number, superframe):
        """The 27 bytes of this VT in one SPE, in time order."""
        if not self.started:
            self._start(frame_number)
        if frame_number == 0:
            self._begin_superframe(superframe)
        self.phases = [None] * VT_SLOTS
        if self.kind == "ais":
            return [0xFF] * VT_SLOTS

        # Send the V byte
        if frame_number == 0:
            first = self.word >> 8
        elif frame_number == 1:
            first = self.word & 0xFF
        elif frame_number == 2 and self.kind == "decrement":
            first = self._fetch()
            self.phases[0] = self.fetched_phase
        else:
            first = 0x00
        out = [first]

        # Open the window after V2
        if frame_number == 1 and self.pending is not None:
            self.countdown = self.pending
            self.pending = None

        # Send the payload slots
        for slot in range(1, VT_SLOTS):
            if frame_number == 2 and slot == 1 and self.kind == "increment":
                out.append(0x00)
            else:
                out.append(self._fetch())
                self.phases[slot] = self.fetched_phase
        return out


def build_spe(sources, frame_number, superframe, previous_spe=None, path_trace=0x00):
    spe = [0] * SPE_BYTES

    # Fill the path overhead
    spe[0] = path_trace
    spe[SPE_COLUMNS] = bip8(previous_spe) if previous_spe else 0x00
    spe[2 * SPE_COLUMNS] = C2_VT_STRUCTURED
    spe[5 * SPE_COLUMNS] = H4_BASE + frame_number

    # Place each VT in its three columns
    for vt, source in enumerate(sources):
        data = source.slots(frame_number, superframe)
        for slot, byte in enumerate(data):
            row, column_group = divmod(slot, 3)
            spe[row * SPE_COLUMNS + vt_spe_column(vt + 28 * column_group)] = byte
    return spe


class Sts1Builder:
    def __init__(self, sources, j1_row, j1_column, superframe_phase=0, f1_bytes=None):
        if not 0 <= j1_row < ROWS or not TOH_COLUMNS <= j1_column < COLUMNS:
            raise ValueError("J1 must lie in the SPE columns")
        # V1 must follow J1 within the same frame, so J1 cannot be its last SPE byte
        if (j1_row, j1_column) == (ROWS - 1, COLUMNS - 1):
            raise ValueError("J1 cannot be the last SPE byte of a frame")
        self.sources = sources
        self.j1_offset = j1_row * SPE_COLUMNS + j1_column - TOH_COLUMNS
        self.superframe_phase = superframe_phase
        self.f1_bytes = f1_bytes or {}

    def sts_pointer(self):
        return (self.j1_offset - 3 * SPE_COLUMNS) % SPE_BYTES

    def build(self, frames):
        total = frames * SPE_BYTES
        payload = [0] * total
        marks = [0] * total
        previous = None

        # Build the SPEs that touch the frames
        for spe_index in range(-1, frames):
            position = spe_index + self.superframe_phase
            frame_number = position % 4
            superframe = position // 4
            spe = build_spe(self.sources, frame_number, superframe, previous)
            previous = spe
            start = spe_index * SPE_BYTES + self.j1_offset
            for i, byte in enumerate(spe):
                where = start + i
                if 0 <= where < total:
                    payload[where] = byte
                    marks[where] = i == 0 or (i == 1 and frame_number == 0)

        # Lay out the frames
        words = []
        previous_frame = None
        pointer = self.sts_pointer()
        for frame in range(frames):
            data = [0] * FRAME_BYTES
            spe_flag = [0] * FRAME_BYTES
            mark = [0] * FRAME_BYTES
            data[0] = A1
            data[1] = A2
            data[C1_INDEX] = C1
            mark[C1_INDEX] = 1
            data[COLUMNS] = bip8(previous_frame) if previous_frame else 0x00
            data[F1_INDEX] = self.f1_bytes.get(frame, 0x00)
            data[3 * COLUMNS] = (vtp.NDF_NORMAL << 4) | (pointer >> 8)
            data[3 * COLUMNS + 1] = pointer & 0xFF
            for j in range(SPE_BYTES):
                row, column = divmod(j, SPE_COLUMNS)
                index = row * COLUMNS + TOH_COLUMNS + column
                data[index] = payload[frame * SPE_BYTES + j]
                mark[index] = marks[frame * SPE_BYTES + j]
                spe_flag[index] = 1
            previous_frame = data
            words.extend(word_value(*fields) for fields in zip(mark, spe_flag, data))
        return words


@dataclass
class Slot:
    index: int
    frame: int
    vt: int
    frame_number: int
    slot: int
    byte: int


def parse(words):
    """Find the VT slots in a receive byte stream from its markers."""
    after_c1 = False
    count = None
    frame_number = None
    frame = -1
    slots = []
    f1 = []

    for index, value in enumerate(words):
        mark = value >> 9 & 1
        spe = value >> 8 & 1
        byte = value & 0xFF

        # Count frames from C1
        if mark and not spe:
            after_c1 = True
            frame += 1
            c1_index = index
            continue

        # Take F1 by its count from C1, which a lost byte moves onto the next one
        if frame >= 0 and index == c1_index + F1_INDEX - C1_INDEX:
            f1.append((frame, byte))
        if not spe:
            continue

        # Start an SPE at J1
        if mark and after_c1:
            after_c1 = False
            count = 0
            continue
        if count is None:
            continue
        count += 1
        if count == 1:
            if mark:
                frame_number = 0
            elif frame_number is not None:
                frame_number = (frame_number + 1) % 4
        if frame_number is None or count >= SPE_BYTES:
            continue

        # Hand VT bytes on with their slot
        row, column = divmod(count, SPE_COLUMNS)
        owner = spe_column_owner(column)
        if owner is None:
            continue
        vt, column_group = owner
        slots.append(Slot(index, frame, vt, frame_number, row * 3 + column_group, byte))
    return slots, f1


def receive_fifo(words, stalls=()):
    """Words that the core takes from the receive FIFO, and the indexes of those lost.

    Word k is sampled on rx_clk edge k and reaches the FIFO on edge k + 1. The
    core reads each word in the cycle it arrives, except in a stall (s, n): it
    reads the word that arrived on edge s, then nothing until edge s + n, and
    then all it holds.
    """
    stalled = set()
    for start, edges in stalls:
        stalled.update(range(start + 1, start + edges))
    reads = [0] * (len(words) + 1)
    kept = []
    lost = []
    written = 0
    read = 0
    seen = 0
    for edge in range(1, len(words) + 1):
        # Count the reads that the writer has seen by now
        if edge >= READ_SEEN_EDGES:
            seen += reads[edge - READ_SEEN_EDGES]

        # Write the word, or lose it to a full FIFO
        if written - seen < RX_FIFO_WORDS:
            kept.append(words[edge - 1])
            written += 1
        else:
            lost.append(edge - 1)

        if edge not in stalled:
            reads[edge] = written - read
            read = written
    return kept, lost


def vt_slot_index(vt, slot, spe_index, j1_offset):
    """Receive byte number of one VT slot in a frame stream with a fixed SPE."""
    row, column_group = divmod(slot, 3)
    where = spe_index * SPE_BYTES + j1_offset + row * SPE_COLUMNS + vt_spe_column(vt + 28 * column_group)
    frame, inside = divmod(where, SPE_BYTES)
    spe_row, spe_column = divmod(inside, SPE_COLUMNS)
    return frame * FRAME_BYTES + spe_row * COLUMNS + TOH_COLUMNS + spe_column


def write_timeline(source, vt, j1_offset, spes, cycle_offset=0, superframe_phase=0):
    """Store writes (cycle, byte, is_v5, realign) of one VT held in NORM.

    The stream is taken straight from the source, so no frames are built.
    """
    timeline = []
    aligned = False
    for spe_index in range(spes):
        position = spe_index + superframe_phase
        data = source.slots(position % 4, position // 4)
        for slot in range(1, VT_SLOTS):
            cycle = cycle_offset + rx_cycle(vt_slot_index(vt, slot, spe_index, j1_offset))
            is_v5 = source.phases[slot] == 0
            timeline.append((cycle, data[slot], is_v5, is_v5 and not aligned))
            aligned = aligned or is_v5
    return timeline

"""VT pointer words and interpreter"""

from dataclasses import dataclass

NDF_NORMAL = 0b0110
NDF_ENABLED = 0b1001
SIZE_VT15 = 0b11
I_MASK = 0x2AA
D_MASK = 0x155
AIS_WORD = 0xFFFF
OFFSETS = 104

LOP = 0
NORM = 1
AIS = 2

STEADY = 0
INCREMENT = 1
DECREMENT = 2
NEW_POINTER_NDF = 3
NEW_POINTER_THREE = 4
ENTER_AIS = 5
ENTER_LOP = 6
INVALID = 7
AIS_WORD_SEEN = 8
CANDIDATE = 9
IGNORED = 10

EVENT_NAMES = {
    STEADY: "steady",
    INCREMENT: "increment",
    DECREMENT: "decrement",
    NEW_POINTER_NDF: "ndf",
    NEW_POINTER_THREE: "three equal",
    ENTER_AIS: "enter AIS",
    ENTER_LOP: "enter LOP",
    INVALID: "invalid",
    AIS_WORD_SEEN: "AIS word",
    CANDIDATE: "candidate",
    IGNORED: "ignored",
}


def word(offset, ndf=NDF_NORMAL, size=SIZE_VT15):
    return (ndf << 12) | (size << 10) | (offset & 0x3FF)


def increment_word(offset):
    return word(offset) ^ I_MASK


def decrement_word(offset):
    return word(offset) ^ D_MASK


def new_data_word(offset):
    return word(offset, NDF_ENABLED)


def split(value):
    return value >> 12, (value >> 10) & 0x3, value & 0x3FF


def ndf_matches(ndf, pattern):
    return 4 - bin((ndf ^ pattern) & 0xF).count("1")


def inverted(offset, pointer, mask):
    return bin((offset ^ pointer) & mask).count("1")


@dataclass
class Evaluation:
    event: int
    state: int
    pointer: int
    realign: bool = False
    justification: int = STEADY


class Interpreter:
    def __init__(self):
        self.state = LOP
        self.pointer = None
        self.ais_count = 0
        self.invalid_count = 0
        self.candidate = None
        self.candidate_count = 0

    def _result(self, event, realign=False, justification=STEADY):
        return Evaluation(event, self.state, self.pointer, realign, justification)

    def _take(self, offset, event):
        self.state = NORM
        self.pointer = offset
        self.invalid_count = 0
        self.candidate = None
        self.candidate_count = 0
        return self._result(event, realign=True)

    def _invalid(self):
        if self.state != NORM:
            return self._result(IGNORED)
        self.invalid_count += 1
        if self.invalid_count >= 8:
            self.state = LOP
            self.invalid_count = 0
            return self._result(ENTER_LOP)
        return self._result(INVALID)

    def evaluate(self, value):
        ndf, size, offset = split(value)

        # Count all-ones words
        if value == AIS_WORD:
            self.ais_count += 1
            self.invalid_count = 0
            self.candidate = None
            self.candidate_count = 0
            if self.ais_count >= 3 and self.state != AIS:
                self.state = AIS
                return self._result(ENTER_AIS)
            return self._result(AIS_WORD_SEEN)
        self.ais_count = 0

        valid_offset = size == SIZE_VT15 and offset < OFFSETS
        normal = size == SIZE_VT15 and ndf_matches(ndf, NDF_NORMAL) >= 3

        # Take a new data flag at once
        if valid_offset and ndf_matches(ndf, NDF_ENABLED) >= 3:
            return self._take(offset, NEW_POINTER_NDF)

        # Follow the current pointer
        if normal and self.state == NORM:
            if offset == self.pointer:
                self.invalid_count = 0
                self.candidate = None
                self.candidate_count = 0
                return self._result(STEADY)
            i_inverted = inverted(offset, self.pointer, I_MASK)
            d_inverted = inverted(offset, self.pointer, D_MASK)
            if i_inverted >= 3 and d_inverted <= 2:
                self.pointer = (self.pointer + 1) % OFFSETS
                self.invalid_count = 0
                self.candidate = None
                self.candidate_count = 0
                return self._result(INCREMENT, justification=INCREMENT)
            if d_inverted >= 3 and i_inverted <= 2:
                self.pointer = (self.pointer - 1) % OFFSETS
                self.invalid_count = 0
                self.candidate = None
                self.candidate_count = 0
                return self._result(DECREMENT, justification=DECREMENT)

        # Count a new value three times in a row
        if normal and offset < OFFSETS:
            if offset == self.candidate:
                self.candidate_count += 1
            else:
                self.candidate = offset
                self.candidate_count = 1
            if self.candidate_count >= 3:
                return self._take(offset, NEW_POINTER_THREE)
            # Count a new value that is not yet taken towards LOP as well.
            if self.state == NORM:
                result = self._invalid()
                if result.event == INVALID:
                    result.event = CANDIDATE
                return result
            return self._result(CANDIDATE)

        self.candidate = None
        self.candidate_count = 0
        return self._invalid()

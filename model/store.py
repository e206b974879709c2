"""Elastic store regions, writer and readers"""

from . import pointer as vtp
from .vt_mapping import SUPERFRAME_BYTES

REGION_BYTES = 288
CENTRE = 144
NEAR_MAX = 40
NEAR_BACK = SUPERFRAME_BYTES - 1


class Region:
    def __init__(self):
        self.data = [0] * REGION_BYTES
        self.written = 0
        self.readers = []

        # Count the first byte after reset as V5, since the hardware count is never unknown
        self.phase = SUPERFRAME_BYTES - 1

    @property
    def address(self):
        return self.written % REGION_BYTES

    def write(self, byte, is_v5=False, realign=False):
        # Track the writer's V5 count
        if is_v5:
            self.phase = 0
        else:
            self.phase = (self.phase + 1) % SUPERFRAME_BYTES

        # Tell the readers where a new alignment starts
        if realign:
            for reader in self.readers:
                reader.realign(self.written)

        self.data[self.address] = byte
        self.written += 1

        # Release the readers that have waited for a centre fill
        for reader in self.readers:
            if reader.waiting and self.written - reader.read >= CENTRE:
                reader.waiting = False

    def enter(self):
        for reader in self.readers:
            reader.enter()

    def next_phase(self):
        return (self.phase + 1) % SUPERFRAME_BYTES


class Reader:
    def __init__(self, region):
        self.region = region
        self.read = 0
        self.phase = 0
        self.pending = None
        self.passed = None
        self.waiting = False
        region.readers.append(self)

    def fill(self):
        return (self.region.written - self.read) % REGION_BYTES

    def recentre(self, near=False):
        # With near, a realignment not reached whose V5 was written less than 41
        # bytes ago sets the read point 103 bytes before that V5, as the pointer
        # generator does: 144 bytes back, the bytes still carry the old V5 count.
        if near and self.pending is not None and 0 < self.region.written - self.pending <= NEAR_MAX:
            self.read = self.pending - NEAR_BACK
            self.phase = 1
            return
        self.read = self.region.written - CENTRE
        self.phase = (self.region.next_phase() - CENTRE) % SUPERFRAME_BYTES
        self.passed = None
        if self.pending is not None and not self.read <= self.pending < self.region.written:
            self.pending = None

    def recentre_track(self):
        """Re-centre a destuffer whose fill has left its window.

        The bytes between the centre and a new V5 still to be read carry the old
        count, so the read point takes the count that each byte was written on.
        Distances are taken in read order within the region before the superframe.
        """
        written = self.region.written
        centre = written - CENTRE
        read_at = self.read % REGION_BYTES
        centre_at = centre % REGION_BYTES
        ahead = (centre_at - read_at) % REGION_BYTES
        behind = centre < self.read

        # Go back no further than a realignment already passed
        # Its old count is no longer held, so the reader restarts on its V5.
        if behind and self.passed is not None and self.passed > centre:
            self.read = self.passed
            self.phase = 0
            return

        if self.pending is not None:
            target_at = self.pending % REGION_BYTES
            target_ahead = (target_at - read_at) % REGION_BYTES

            # Keep a target after the centre, on the old count
            if behind or target_ahead > ahead:
                back = (read_at - centre_at) % REGION_BYTES
                step = -back if behind else ahead
                self.phase = (self.phase + step) % SUPERFRAME_BYTES
                self.read = centre
                self.passed = None
                return

            # Consume a target at or before the centre, on the new count
            self.phase = (centre_at - target_at) % REGION_BYTES % SUPERFRAME_BYTES
            self.pending = None
            self.read = centre
            self.passed = None
            return

        self.read = centre
        self.phase = (self.region.next_phase() - CENTRE) % SUPERFRAME_BYTES
        self.passed = None

    def enter(self):
        # Skip the stale bytes behind the write address, then wait for a centre fill
        self.read = self.region.written
        self.phase = self.region.next_phase()
        self.pending = None
        self.passed = None
        self.waiting = True

    def realign(self, address):
        # Keep only the latest realignment not yet reached
        self.pending = address

    def next(self):
        """Read one byte and return it with its superframe position."""
        if self.pending is not None and self.read == self.pending:
            self.phase = 0
            self.passed = self.pending
            self.pending = None
        byte = self.region.data[self.read % REGION_BYTES]
        position = self.phase
        self.phase = (self.phase + 1) % SUPERFRAME_BYTES
        self.read += 1
        return byte, position


class BankArbiter:
    """Read arbiter of one store bank.

    Requesters are numbered 0 for the generator and 1 to 4 for lanes 0 to 3.
    """

    REQUESTERS = 5

    def __init__(self):
        self.last = self.REQUESTERS - 1

    def choice(self, requests):
        # Take the first requester after the one served last, else the first of all
        waiting = sorted(requests)
        later = [number for number in waiting if number > self.last]
        if later:
            return later[0]
        return waiting[0] if waiting else None

    def serve(self, requests, written=()):
        """Requester served in this cycle, or None.

        A choice whose word is being written keeps its turn and is served next cycle.
        """
        chosen = self.choice(requests)
        if chosen is None or chosen in written:
            return None
        self.last = chosen
        return chosen

    def order(self, requests):
        """Order in which requests that meet in one cycle are served."""
        waiting = set(requests)
        served = []
        while waiting:
            chosen = self.serve(waiting)
            waiting.discard(chosen)
            served.append(chosen)
        return served


class VtReceiver:
    """Pointer interpreter and store writer of one VT."""

    def __init__(self, region=None):
        self.interpreter = vtp.Interpreter()
        self.region = region or Region()
        self.v1 = None
        self.justification = vtp.STEADY
        self.countdown = None
        self.phase = None
        self.written = []
        self.events = []

    @property
    def state(self):
        return self.interpreter.state

    def _write(self, byte):
        realign = False
        if self.countdown is not None:
            if self.countdown == 0:
                self.countdown = None
                self.phase = 0
                realign = True
            else:
                self.countdown -= 1
        if not realign and self.phase is not None:
            self.phase = (self.phase + 1) % SUPERFRAME_BYTES
        is_v5 = self.phase == 0
        self.written.append((byte, is_v5))
        self.region.write(byte, is_v5, realign)

    def slot(self, frame_number, slot, byte, frame=None):
        # Evaluate the pointer on V2
        if slot == 0:
            if frame_number == 0:
                self.v1 = byte
                self.justification = vtp.STEADY
            elif frame_number == 1:
                if self.v1 is not None:
                    before = self.state
                    result = self.interpreter.evaluate((self.v1 << 8) | byte)
                    self.justification = result.justification
                    if result.realign:
                        self.countdown = result.pointer
                    if before != vtp.NORM and self.state == vtp.NORM:
                        self.region.enter()
                    self.events.append((frame, result))
                self.v1 = None
            elif frame_number == 2 and self.state == vtp.NORM and self.justification == vtp.DECREMENT:
                self._write(byte)
            return

        # Write the payload of a VT in NORM
        if self.state != vtp.NORM:
            return
        if frame_number == 2 and slot == 1 and self.justification == vtp.INCREMENT:
            return
        self._write(byte)

"""Desynchronizer loop filter, accumulator and preset"""

import math

from . import channels_per_lane, nominal_word, CLOCK_PERIOD_NS
from .store import Region, Reader, CENTRE
from .vt_mapping import Destuffer, NOMINAL_BITS, SUPERFRAME_BYTES

WORD = 2**32
INTEGRATOR_MAX = 2**31 - 1
INTEGRATOR_MIN = -(2**31)
FRACTION_BITS = 8
FILL_LOW = 32
FILL_HIGH = 256
CLOCK_HZ = 10**9 // CLOCK_PERIOD_NS


def saturate(value):
    return max(INTEGRATOR_MIN, min(INTEGRATOR_MAX, value))


def phase_error(fill):
    return 8 * fill - 8 * CENTRE


def loop_step(phase, integrator, fill, kp, ki, nominal):
    """One loop filter step. Returns phase, integrator, frequency and carry."""
    error = phase_error(fill)
    integrator = saturate(integrator + error * 2**ki)
    frequency = (nominal + (integrator >> FRACTION_BITS) + error * 2**kp) % WORD
    total = phase + frequency
    return total % WORD, integrator, frequency, total >> 32


def preset_word(count, window, lanes, slots=None):
    """Frequency word that the preset count asks for.

    slots overrides the factor of the word, to show what a wrong one does.
    """
    factor = channels_per_lane(lanes) if slots is None else slots
    return factor * count * 2 ** (32 - window)


def preset_integrator(count, window, lanes, slots=None):
    word = preset_word(count, window, lanes, slots)
    return saturate((word - nominal_word(lanes)) * 2**FRACTION_BITS)


def output_rate(frequency, lanes):
    """DS1 rate in Hz that a frequency word gives."""
    return frequency * CLOCK_HZ / (channels_per_lane(lanes) * WORD)


def loop_constants(kp=12, ki=0, lanes=4):
    """Natural frequency, damping and the proportional step of one byte."""
    steps_per_second = CLOCK_HZ / channels_per_lane(lanes)
    hertz_per_unit = CLOCK_HZ / (channels_per_lane(lanes) * WORD)
    bytes_per_bit = SUPERFRAME_BYTES / NOMINAL_BITS
    integral_units = 8 * 2**ki * steps_per_second / 2**FRACTION_BITS
    proportional_units = 8 * 2**kp
    plant = hertz_per_unit * bytes_per_bit
    omega = math.sqrt(plant * integral_units)
    damping = plant * proportional_units / (2 * omega)
    step_hz = proportional_units * hertz_per_unit
    return {
        "natural_hz": omega / (2 * math.pi),
        "damping": damping,
        "byte_step_hz": step_hz,
        "byte_step_ppm": step_hz / 1.544e6 * 1e6,
    }


class Channel:
    """One desynchronizer channel stepped once every CHANNELS_PER_LANE cycles."""

    def __init__(self, region, lanes=4, slot=0, kp=12, ki=0, window=17, slots_override=None):
        self.region = region
        self.reader = Reader(region)
        self.destuffer = Destuffer()
        self.lanes = lanes
        self.period = channels_per_lane(lanes)
        self.slot = slot
        self.kp = kp
        self.ki = ki
        self.window = window
        self.nominal = nominal_word(lanes)
        self.slots_override = slots_override
        self.phase = 0
        self.integrator = 0
        self.frequency = self.nominal
        self.mode = "off"
        self.boundary = 0
        self.count = 0
        self.buffer = []
        self.bits = []
        self.presets = []
        self.fills = []
        self.sent = 0

    def first_step(self, cycle):
        return cycle + (self.slot - cycle) % self.period

    def enable(self, cycle):
        if self.reader.waiting:
            self.mode = "fill"
        else:
            self._start_preset(cycle)

    def _start_preset(self, cycle, recentre=True, track=False):
        # Re-centre and wait for the next window boundary
        if track:
            self.reader.recentre_track()
        elif recentre:
            self.reader.recentre()
        self.destuffer.position = None
        self.buffer = []
        size = 2**self.window
        self.boundary = -(-cycle // size) * size
        self.mode = "wait"
        self.count = 0

    def _read(self):
        byte, position = self.reader.next()
        return self.destuffer.push_at(byte, position)

    def _hold_centre(self, counting):
        # Read at the write rate, holding the centre fill
        while self.reader.fill() > CENTRE:
            bits = self._read()
            if counting:
                self.count += len(bits)

    def _next_bit(self):
        while not self.buffer:
            if self.reader.fill() == 0:
                return 1
            self.buffer = self._read()
        return self.buffer.pop(0)

    def _finish_preset(self, cycle):
        factor = self.slots_override
        self.integrator = preset_integrator(self.count, self.window, self.lanes, factor)
        self.presets.append((cycle, self.count, self.integrator))
        self.mode = "run"

    def step(self, cycle):
        if self.mode == "off":
            return None

        # Wait for a centre fill after the VT enters NORM, then preset from there
        if self.reader.waiting:
            self.mode = "fill"
        elif self.mode == "fill":
            self._start_preset(cycle, recentre=False)

        # Send ones at the nominal rate during the fill wait and the preset
        if self.mode == "wait" and cycle >= self.boundary:
            self.mode = "count"
        if self.mode == "count" and cycle >= self.boundary + 2**self.window:
            self._finish_preset(cycle)
        if self.mode in ("fill", "wait", "count"):
            if self.mode != "fill":
                self._hold_centre(self.mode == "count")
            total = self.phase + self.nominal
            self.phase = total % WORD
            self.frequency = self.nominal
            if total >> 32:
                self.sent += 1
                return 1
            return None

        # Check the fill window
        fill = self.reader.fill()
        self.fills.append(fill)
        if not FILL_LOW <= fill <= FILL_HIGH:
            self._start_preset(cycle, track=True)
            return self.step(cycle)

        # Run the loop
        self.phase, self.integrator, self.frequency, carry = loop_step(
            self.phase, self.integrator, fill, self.kp, self.ki, self.nominal
        )
        if carry:
            bit = self._next_bit()
            self.bits.append(bit)
            self.sent += 1
            return bit
        return None

    def fast_preset(self, writes, position, cycle):
        """Run a pending preset at byte level and return where stepping resumes.

        A write is read at the first step at or after it, so only those steps
        matter, and the phase moves by whole numbers of nominal steps.
        """
        # Wait for a centre fill after the VT enters NORM
        while self.mode == "fill" and position < len(writes):
            self.region.write(*writes[position][1:])
            if not self.reader.waiting:
                self._start_preset(self.first_step(writes[position][0]), recentre=False)
            position += 1
        if self.mode == "fill":
            return position, cycle

        # Hold the centre through the preset
        end = self.boundary + 2**self.window
        last = self.first_step(end)
        while position < len(writes) and self.first_step(writes[position][0]) < end:
            self.region.write(*writes[position][1:])
            self._hold_centre(self.first_step(writes[position][0]) >= self.boundary)
            position += 1
        total = self.phase + (last - cycle) // self.period * self.nominal
        self.sent += total >> 32
        self.phase = total % WORD
        self.mode = "count"
        return position, last


def run(writes, cycles, enable_cycle=0, enter=False, fast_preset=False, **options):
    """Step one channel through writes (cycle, byte, is_v5, realign) up to cycles.

    enter makes the VT enter NORM as the channel is enabled, as after a reset.
    """
    region = Region()
    channel = Channel(region, **options)
    position = 0

    # Write what arrived before the channel is enabled
    while position < len(writes) and writes[position][0] < enable_cycle:
        region.write(*writes[position][1:])
        position += 1
    if enter:
        region.enter()
    channel.enable(enable_cycle)
    cycle = channel.first_step(enable_cycle)

    # Skip the first preset at byte level if asked
    if fast_preset:
        position, cycle = channel.fast_preset(writes, position, cycle)

    # Step the channel
    while cycle < cycles:
        while position < len(writes) and writes[position][0] <= cycle:
            region.write(*writes[position][1:])
            position += 1
        channel.step(cycle)
        cycle += channel.period
    return channel

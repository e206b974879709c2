"""Desynchronizer loop and preset tests"""

import math

import pytest

from model import channels_per_lane, nominal_word
from model import desync
from model import sts1
from model.packets import Registers
from model.vt_mapping import SUPERFRAME_BYTES, Destuffer, Mapper, map_superframe

F_NOM = 464200065
KP = Registers().kp
KI = Registers().ki


def test_nominal_words():
    assert nominal_word(4) == F_NOM
    assert channels_per_lane(3) == 10
    assert [channels_per_lane(lanes) for lanes in (4, 5, 6)] == [7, 7, 7]
    assert nominal_word(3) == 663142951


def test_loop_known_steps():
    # Keep the nominal word at centre fill
    assert desync.loop_step(0, 0, 144, 3, 0, F_NOM) == (F_NOM, 0, F_NOM, 0)

    # Step one byte above centre
    assert desync.loop_step(0, 0, 145, 3, 0, F_NOM) == (F_NOM + 64, 8, F_NOM + 64, 0)

    # Shift a small negative integrator
    phase, integrator, frequency, carry = desync.loop_step(0, 0, 140, 3, 0, F_NOM)
    assert (integrator, frequency) == (-32, F_NOM - 1 - 256)

    # Scale the integral gain
    assert desync.loop_step(0, 100, 146, 3, 2, F_NOM)[1] == 100 + 64

    # Carry out of bit 31
    assert desync.loop_step(2**32 - 100, 0, 144, 3, 0, F_NOM)[::3] == (F_NOM - 100, 1)


def test_integrator_saturates():
    top = 2**31 - 1
    bottom = -(2**31)
    assert desync.loop_step(0, top - 10, 256, 3, 4, F_NOM)[1] == top
    phase, integrator, frequency, _ = desync.loop_step(0, bottom, 32, 3, 0, F_NOM)
    assert integrator == bottom
    assert frequency == F_NOM - 2**23 - 896 * 8


def test_loop_sequence_matches_closed_form():
    phase = 0
    integrator = 0
    carries = 0
    total = 0
    for step in range(1, 1001):
        phase, integrator, frequency, carry = desync.loop_step(phase, integrator, 150, 3, 0, F_NOM)
        carries += carry
        total += F_NOM + (48 * step >> 8) + 48 * 8
    assert integrator == 48 * 1000
    assert carries == total >> 32
    assert phase == total % 2**32


def test_preset_integrator():
    count = 253
    word = 7 * count * 2**18
    assert desync.preset_integrator(count, 14, 4) == (word - F_NOM) * 256
    assert desync.preset_integrator(400, 14, 4) == 2**31 - 1
    assert desync.preset_integrator(100, 14, 4) == -(2**31)


def steady_timeline(cycle_offset, spes, ppm=0, vt=3, seed=11):
    source = sts1.VtSource(Mapper(seed=seed, ppm=ppm), pointer=30)
    timeline = sts1.write_timeline(source, vt, 100, spes, cycle_offset)
    return timeline, source.mapper


def contiguous(bits, stream):
    return "".join(map(str, bits)) in "".join(map(str, stream))


@pytest.fixture(scope="module")
def window20():
    window = 20
    boundary = 2 * 2**window
    timeline, mapper = steady_timeline(boundary - 1_500_000, 300)
    return window, boundary, timeline, mapper


@pytest.mark.parametrize("lanes", [3, 4, 5, 6])
def test_preset_starts_at_ds1_rate(lanes, window20):
    window, boundary, timeline, _ = window20
    channel = desync.run(timeline, boundary + 2**window + 100_000, boundary - 500_000,
                         fast_preset=True, lanes=lanes, window=window)
    _, count, integrator = channel.presets[0]
    rate = desync.output_rate(nominal_word(lanes) + (integrator >> 8), lanes)

    # Allow the bits of two bytes, the burst the count can catch or miss
    quantum = 16 * 1e8 / 2**window
    print(f"lanes {lanes}: count {count}, start {rate:.0f} Hz, allowed error {quantum:.0f} Hz")
    assert abs(rate - 1.544e6) <= quantum

    # Show what a 7-slot word would give
    if channels_per_lane(lanes) != 7:
        wrong = desync.output_rate(desync.preset_word(count, window, lanes, 7), lanes)
        held = desync.output_rate(nominal_word(lanes) + (desync.preset_integrator(count, window, lanes, 7) >> 8), lanes)
        print(f"lanes {lanes}: a 7-slot word asks for {wrong:.0f} Hz, held at {held:.0f} Hz")
        assert abs(wrong - 1.081e6) < 2e3
        assert abs(held - 1.544e6) > 10 * quantum


def test_seven_slot_preset_drifts_at_three_lanes(window20):
    window, boundary, timeline, _ = window20
    drifts = {}
    for slots in (None, 7):
        channel = desync.run(timeline, boundary + 2**window + 1_000_000, boundary - 500_000,
                             fast_preset=True, lanes=3, window=window, slots_override=slots)
        drifts[slots] = max(abs(fill - 144) for fill in channel.fills)
    print(f"largest fill error in 10 ms: right word {drifts[None]}, 7-slot word {drifts[7]} bytes")
    assert drifts[None] <= 4
    assert drifts[7] >= 15


def test_one_byte_of_fill_moves_the_rate_by_71_ppm():
    before = desync.loop_step(0, 0, 144, KP, KI, F_NOM)[2]
    after = desync.loop_step(0, 0, 145, KP, KI, F_NOM)[2]
    step_hz = desync.output_rate(after, 4) - desync.output_rate(before, 4)
    ppm = step_hz / 1.544e6 * 1e6
    print(f"one byte of fill moves the rate by {step_hz:.3f} Hz, {ppm:.3f} ppm")
    assert 70.5 < ppm < 71.5
    assert desync.loop_constants(KP, KI)["byte_step_ppm"] == pytest.approx(ppm)


def test_natural_frequency_is_a_few_hertz():
    # Measure the integral slope bit-exactly over one millisecond of steps
    steps = 14286
    integrator = 0
    for _ in range(steps):
        integrator = desync.loop_step(0, integrator, 145, KP, KI, F_NOM)[1]
    slope = (desync.output_rate(F_NOM + (integrator >> 8), 4) - 1.544e6) / (steps * 7e-8)
    omega = (slope * 104 / 772) ** 0.5
    natural = omega / 6.283185307
    constants = desync.loop_constants(KP, KI)
    print(f"integral slope {slope:.0f} Hz/s per byte, natural frequency {natural:.2f} Hz, "
          f"damping {constants['damping']:.4f}")
    assert 1 < natural < 5
    assert natural == pytest.approx(constants["natural_hz"], rel=0.01)

    # Compare a loop without fraction bits, sixteen times faster
    assert 30 < natural * 16 < 40


def fill_step_response(step_bytes, seconds):
    """Fill error, averaged over each superframe, after the fill jumps by step_bytes.

    The bytes arrive evenly at the nominal rate and carry the bits of a nominal
    superframe, so only the loop itself shapes the response.
    """
    destuffer = Destuffer()
    table = [len(destuffer.push_at(byte, position)) for position, byte in enumerate(map_superframe([0] * 772, 772))]
    step = desync.loop_step
    fill = 144 + step_bytes
    phase = integrator = credit = position = buffered = total = 0
    average = 7143
    trace = []

    for number in range(int(seconds * 1e8) // 7):
        # Write a byte every 1e8 / 208000 cycles
        credit += 7 * 208
        if credit >= 100_000:
            credit -= 100_000
            fill += 1

        # Step the loop and read a byte whenever the bits run out
        phase, integrator, _, carry = step(phase, integrator, fill, KP, KI, F_NOM)
        if carry:
            while not buffered:
                buffered = table[position]
                position = (position + 1) % SUPERFRAME_BYTES
                fill -= 1
            buffered -= 1

        total += fill
        if number % average == average - 1:
            trace.append(total / average - 144)
            total = 0
    return trace


def undershoot(damping):
    """Undershoot of a fill step, as a fraction of the step, for a given damping."""
    root = math.sqrt(1 - damping**2)
    angle = math.pi - math.atan2(2 * damping * root, 1 - 2 * damping**2)
    return math.exp(-damping * angle / root) * (damping / root * math.sin(angle) - math.cos(angle))


def test_closed_loop_damping_from_a_fill_step():
    step_bytes = 64
    trace = fill_step_response(step_bytes, 0.2)
    print("fill error every 10 ms:", [round(error, 1) for error in trace[::20]])

    # Find the zero crossing and the undershoot
    period = 0.0005
    crossing = next(number for number, error in enumerate(trace) if error < 0)
    before, after = trace[crossing - 1], trace[crossing]
    zero_time = (crossing - 0.5 + before / (before - after)) * period
    lowest = min(trace)
    assert trace.index(lowest) < len(trace) - 10

    # Solve for the damping, then the natural frequency
    low, high = 0.1, 0.95
    for _ in range(40):
        middle = (low + high) / 2
        if undershoot(middle) > -lowest / step_bytes:
            low = middle
        else:
            high = middle
    damping = (low + high) / 2
    root = math.sqrt(1 - damping**2)
    natural = math.atan2(root, damping) / (root * zero_time) / (2 * math.pi)

    constants = desync.loop_constants(KP, KI)
    print(f"zero crossing at {zero_time * 1e3:.1f} ms, undershoot {lowest:.1f} bytes: damping {damping:.3f}, "
          f"natural frequency {natural:.3f} Hz; the linear loop gives {constants['damping']:.3f} and "
          f"{constants['natural_hz']:.3f} Hz")
    assert damping == pytest.approx(constants["damping"], abs=0.03)
    assert natural == pytest.approx(constants["natural_hz"], rel=0.03)
    assert 0.45 < damping < 0.6


def test_channel_waits_for_fresh_bytes_after_entry():
    window = 17
    enter = 3_000_000
    stale_source = sts1.VtSource(Mapper(seed=99), pointer=70)
    stale = sts1.write_timeline(stale_source, 3, 100, 40, enter - 500_000)
    fresh, mapper = steady_timeline(enter + 20_000, 80)
    run_until = enter + 900_000
    channel = desync.run(stale + fresh, run_until, enter, enter=True, fast_preset=True, window=window)

    # Preset only once the fresh bytes reach the centre fill
    centre_write = fresh[143][0]
    preset_cycle, count, _ = channel.presets[0]
    print(f"144th fresh byte at {centre_write}, preset at {preset_cycle} with count {count}, "
          f"{len(channel.bits)} bits after it")
    assert len(channel.presets) == 1
    assert preset_cycle >= -(-centre_write // 2**window) * 2**window + 2**window
    assert abs(count - 1.544e6 * 2**window / 1e8) <= 16

    # Send only fresh bits after the preset
    assert len(channel.bits) > 3000
    assert contiguous(channel.bits, mapper.history)


def test_preset_with_window_24_starts_the_channel():
    window = 24
    start = 2**window - 2_000_000
    run_until = 2**(window + 1) + 500_000
    timeline, mapper = steady_timeline(start, (run_until - start) // 12500 + 4, ppm=60)
    channel = desync.run(timeline, run_until, 2**window - 1_000_000, fast_preset=True, window=window)

    _, count, integrator = channel.presets[0]
    rate = desync.output_rate(F_NOM + (integrator >> 8), 4)
    print(f"W=24: count {count}, start {rate:.1f} Hz, fill {min(channel.fills)} to {max(channel.fills)}, "
          f"{len(channel.bits)} bits sent after the preset")
    assert len(channel.presets) == 1
    assert abs(rate - 1.544e6 * (1 + 60e-6)) <= 16 * 1e8 / 2**window
    assert 32 <= min(channel.fills) and max(channel.fills) <= 256
    assert len(channel.bits) > 7000
    assert contiguous(channel.bits[-4000:], mapper.history)

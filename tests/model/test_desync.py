"""Desynchronizer loop and preset tests"""

import pytest

from model import channels_per_lane, nominal_word
from model import desync
from model import sts1
from model.vt_mapping import Mapper

F_NOM = 464200065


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


def test_pointer_step_through_proportional_term():
    before = desync.loop_step(0, 0, 144, 3, 0, F_NOM)[2]
    after = desync.loop_step(0, 0, 145, 3, 0, F_NOM)[2]
    step_hz = desync.output_rate(after, 4) - desync.output_rate(before, 4)
    ppm = step_hz / 1.544e6 * 1e6
    print(f"one byte of fill moves the rate by {step_hz:.3f} Hz, {ppm:.3f} ppm")
    assert 0.05 < ppm < 0.5
    assert desync.loop_constants(3, 0)["byte_step_ppm"] == pytest.approx(ppm)


def test_natural_frequency_is_a_few_hertz():
    # Measure the integral slope bit-exactly over one millisecond of steps
    steps = 14286
    integrator = 0
    for _ in range(steps):
        integrator = desync.loop_step(0, integrator, 145, 3, 0, F_NOM)[1]
    slope = (desync.output_rate(F_NOM + (integrator >> 8), 4) - 1.544e6) / (steps * 7e-8)
    omega = (slope * 104 / 772) ** 0.5
    natural = omega / 6.283185307
    constants = desync.loop_constants(3, 0)
    print(f"integral slope {slope:.0f} Hz/s per byte, natural frequency {natural:.2f} Hz, "
          f"damping {constants['damping']:.4f}")
    assert 1 < natural < 5
    assert natural == pytest.approx(constants["natural_hz"], rel=0.01)

    # Compare a loop without fraction bits, sixteen times faster
    assert 30 < natural * 16 < 40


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

#!/usr/bin/env python3
"""Quick checks of the reference model and the case format."""

import math

import icecap_model as model
import make_cases
import plant


def test_tables():
    assert model.CORDIC_ANGLES == [2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1]
    assert model.COS_TABLE[0] == 127 and model.SIN_TABLE[128] == 127
    assert model.COS_TABLE[256] == -127


def test_saturate():
    assert model.saturate(200, 8) == 127
    assert model.saturate(-200, 8) == -128
    assert model.saturate(-5, 8) == -5


def test_interpolate():
    ramp = list(range(-8, 8))
    scale = 1 << (model.W - 6)
    for j in range(1, 14):
        assert model.interpolate(ramp, j, 0) == ramp[j] * scale
        # a parabolic interpolant of a straight line is the line
        assert model.interpolate(ramp, j, 32) == math.floor((ramp[j] + 0.5) * scale + 0.5)
    flat = [5] * 16
    assert all(model.interpolate(flat, 6, mu) == 5 * scale for mu in range(64))


def test_cordic():
    quarter = model.QUARTER_TURN
    cases = [((8000, 0), 0), ((0, 8000), quarter), ((-8000, 0), 2 * quarter), ((0, -8000), 3 * quarter)]
    for (x, y), angle in cases:
        error = (model.cordic_angle(x, y) - angle + model.HALF_TURN) % model.PHASE_MODULUS - model.HALF_TURN
        assert abs(error) <= 2, (x, y, model.cordic_angle(x, y))
    angle = model.cordic_angle(5000, 5000)
    assert abs(angle - quarter // 2) <= 2


def test_idle_input():
    receiver = model.Receiver()
    for n in range(40):
        span = receiver.step(n > 0, [0] * 8, [0] * 8)
        assert span.tune == 0
        assert len(span.symbols) == 4
        assert span.strobe == (1 if n > 1 else 0)


def test_derotation_sign():
    # a constellation turned by 30 degrees comes back with positive decisions for +1
    turn = math.radians(30)
    amplitude = 20 << (model.W - 6)
    symbols = [(round(amplitude * math.cos(turn)), round(amplitude * math.sin(turn)))] * 256
    blocks = model.estimate_blocks(symbols, lambda g: 64)
    decisions = model.derotate(symbols, blocks, 3)
    assert len(decisions) == 256 - 32
    assert all(value == 5 for value in decisions)


def test_release_sign():
    # release 1.1 sends exactly the negated decision of release 1.0, never -8
    amplitude = 1 << (model.W - 1)
    symbols = [(value, 0) for value in range(-amplitude, amplitude)] * 8
    blocks = model.estimate_blocks(symbols, lambda g: 64)
    decisions = model.derotate(symbols, blocks, 3)
    negated = model.derotate(symbols, blocks, 3, release="1.1")
    assert set(decisions) == set(range(-7, 8))
    assert negated == [-value for value in decisions]
    assert model.pack_words([7, 0, -1, 1, -7, 3, 0, 0]) == [0x00391f07]
    assert model.pack_words([-7, 0, 1, -1, 7, -3, 0, 0]) == [0x00d7f109]


def test_stim_layout():
    samples_i = [-1, 0, 0, 0, 0, 0, 0, 0]
    samples_q = [0, 0, 0, 0, 0, 0, 0, -32]
    line = make_cases.stim_line(True, samples_i, samples_q)
    value = int(line, 16)
    assert len(line) == 25
    assert value >> 96 == 1
    assert value & 0x3F == 0x3F
    assert (value >> (12 * 7 + 6)) & 0x3F == 0x20


def test_short_lock():
    parameters = plant.PlantParameters(seed=5, timing_phase=0.3, initial_phase=2.0)
    loop = plant.close_loop(parameters, 1500)
    residual = [((value + math.pi / 2) % math.pi) - math.pi / 2 for value in loop.plant.residual[1000:]]
    assert max(abs(value) for value in residual) < 0.5
    assert abs(loop.spans[-1].tune * parameters.dac_gain - parameters.frequency_offset) < 2e5


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name} passed")

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.lqg_model import (  # noqa: E402
    CTRL, DROPPED, FRAMES, LATE, MODES, OKAY, SLVERR, STATUS, STRAY,
    Row, Slice, accumulate, measurement, measurement_update, pack16, round_shift, sat, time_update,
)

GAIN = 0xA000
STATE = 0xA800
ENABLED, BUSY, READY = 1, 2, 4
TOP24 = (1 << 23) - 1
BOTTOM24 = -(1 << 23)


def slope(first=0, last=0, data=0):
    return {'slope_in_valid': 1, 'slope_in_first': first, 'slope_in_last': last, 'slope_in_data': data}


def command(first=0, last=0, data=0):
    return {'cmd_in_valid': 1, 'cmd_in_first': first, 'cmd_in_last': last, 'cmd_in_data': data}


def run(device, cycles, stimulus=None):
    """Step a slice or row; stimulus maps absolute cycles to inputs. Returns outputs by cycle."""
    stimulus = stimulus or {}
    outputs = {}
    for _ in range(cycles):
        cycle = device.cycle
        outputs[cycle] = device.step(stimulus.get(cycle, {}))
    return outputs


def send_frame(device, slopes):
    """Send one frame on the west pins; returns its cycle 0 and the outputs."""
    outputs = {}
    for index, value in enumerate(slopes):
        outputs[device.cycle] = device.step(slope(index == 0, index == len(slopes) - 1, value))
    return device.cycle - 1, outputs


def set_coefficient(device, bank, word, position, value):
    address = 0x1000 * bank + 8 * word
    fields = [(device.read_word(address) >> (16 * index)) & 0xFFFF for index in range(4)]
    fields[position] = value
    assert device.write_word(address, pack16(fields)) == OKAY


def set_gains(device, mode, dynamics=(0, 0, 0, 0), gains_l=(0, 0, 0, 0), gains_k=(0, 0, 0, 0)):
    for offset, values in enumerate((dynamics, gains_l, gains_k)):
        assert device.write_word(GAIN + 32 * mode + 8 * offset, pack16(values)) == OKAY


def enable(device):
    assert device.write_reg(CTRL, 1) == OKAY
    run(device, device.load_cycles + 1)
    assert device.read_reg(STATUS) == (ENABLED | READY, OKAY)


def status(device):
    return device.read_reg(STATUS)[0]


def counter(device, address):
    return device.read_reg(address)[0]


def valid_cycles(outputs, port='cmd'):
    return [cycle for cycle, pins in outputs.items() if pins[port + '_out_valid']]


def filter_slice():
    """Mode 0 gets y = 384 and mode 4 gets y = -384 from a one-slope frame of 16384."""
    device = Slice()
    set_coefficient(device, 0, 0, 0, 1536)
    set_coefficient(device, 0, 0, 1, -1536)
    for mode in (0, 4):
        set_gains(device, mode, gains_l=(8192, 0, 0, 0), gains_k=(8192, 0, 0, 0))
    enable(device)
    return device


# rounding and saturation

def test_round_shift_ties_away_from_zero():
    assert [round_shift(value, 1) for value in (1, -1, 3, -3, 2, -2)] == [1, -1, 2, -2, 1, -1]
    assert [round_shift(value, 2) for value in (5, -5, 6, -6, 7, -7)] == [1, -1, 2, -2, 2, -2]
    values = np.array([1, -1, 3, -3, 5, -5, 6, -6], dtype=np.int64)
    assert round_shift(values, 1).tolist() == [1, -1, 2, -2, 3, -3, 3, -3]


def test_sat_limits():
    assert sat(1 << 23, 24) == TOP24
    assert sat(BOTTOM24 - 1, 24) == BOTTOM24
    assert sat(-5, 24) == -5
    assert sat(np.array([40000, -40000, 7]), 16).tolist() == [32767, -32768, 7]


def test_measurement_rounding_and_saturation():
    acc = np.array([32768, -32768, 32767, -32767, 98304, (1 << 39) - 1, -(1 << 39)], dtype=np.int64)
    assert measurement(acc).tolist() == [1, -1, 0, 0, 2, TOP24, BOTTOM24]


def test_accumulate_saturates_on_every_add():
    full = np.full((512, 1), -32768, dtype=np.int64)
    assert accumulate([0], full, [-32768] * 512).tolist() == [(1 << 39) - 1]

    # saturation part way changes the final sum
    top = (1 << 39) - 1
    bottom = -(1 << 39)
    rows = np.array([[10, -5], [-10, 5]], dtype=np.int64)
    result = accumulate([top - 4, bottom + 3], rows, [1, 1])
    assert result.tolist() == [top - 10, bottom + 5]


def test_accumulate_matches_scalar_sum():
    generator = np.random.default_rng(7)
    coefficients = generator.integers(-32768, 32768, size=(512, 8), dtype=np.int64)
    coefficients[:, :2] = -32768
    slopes = generator.integers(-32768, 32768, size=512).tolist()
    slopes[:] = [-32768] * 300 + slopes[300:]
    start = [(1 << 39) - 3, -(1 << 39) + 3, 0, 0, 5, -5, 1 << 38, -(1 << 38)]
    expected = []
    for mode in range(8):
        total = start[mode]
        for index, value in enumerate(slopes):
            total = min(max(total + int(coefficients[index, mode]) * value, -(1 << 39)), (1 << 39) - 1)
        expected.append(total)
    assert accumulate(start, coefficients, slopes).tolist() == expected


def test_innovation_saturates():
    half_gain = ((4096, 0, 0, 0), (0, 0, 0, 0))
    posterior, _ = measurement_update(TOP24, (0, 0, 0, 0), BOTTOM24, *half_gain)
    assert posterior[0] == 4194304
    posterior, _ = measurement_update(BOTTOM24, (0, 0, 0, 0), TOP24, *half_gain)
    assert posterior[0] == -4194304


def test_state_update_saturates():
    unity = (8192, 8192, 8192, 8192)
    posterior, _ = measurement_update(1000, (8388000, -8388000, 5, 0), 0, unity, (0,) * 4)
    assert posterior == (TOP24, -8387000, 1005, 1000)
    posterior, _ = measurement_update(-1000, (8388000, -8388000, 5, 0), 0, unity, (0,) * 4)
    assert posterior == (8387000, BOTTOM24, -995, -1000)


def test_most_negative_values():
    most = (-32768,) * 4
    posterior, _ = measurement_update(BOTTOM24, (0, 0, 0, 0), 0, most, (0,) * 4)
    assert posterior == (TOP24,) * 4

    _, command_value = measurement_update(0, (BOTTOM24,) * 4, 0, (0,) * 4, most)
    assert command_value == 32767
    _, command_value = measurement_update(0, (TOP24,) * 4, 0, (0,) * 4, most)
    assert command_value == -32768

    prior, prediction = time_update((BOTTOM24, BOTTOM24, BOTTOM24, BOTTOM24), 0, most)
    assert prior == (TOP24, BOTTOM24, TOP24, BOTTOM24)
    assert prediction == TOP24


def test_command_rounding():
    gains_k = (8192, 0, 0, 0)
    results = [measurement_update(0, (value, 0, 0, 0), 0, (0,) * 4, gains_k)[1]
               for value in (384, -384, 128, -128, 127)]
    assert results == [2, -2, 1, -1, 0]


def test_time_update_and_prediction():
    prior, prediction = time_update((100, 7, 1, 3), 1, (8192, 0, 4096, 0))
    assert prior == (100, 100, 1, 1)
    assert prediction == 100 + 1 - 256
    _, prediction = time_update((-1, 0, 0, 0), 0, (4096, 0, 4096, 0))
    assert prediction == -1
    _, prediction = time_update((BOTTOM24, 0, BOTTOM24, 0), 32767, (8192, 0, 8192, 0))
    assert prediction == BOTTOM24
    _, prediction = time_update((TOP24, 0, TOP24, 0), -32768, (8192, 0, 8192, 0))
    assert prediction == TOP24


def rounded(value, shift):
    if value >= 0:
        return (value + (1 << (shift - 1))) // (1 << shift)
    return -((-value + (1 << (shift - 1))) // (1 << shift))


def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def part(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def reference_run(coef_words, gain_words, state_words, frames):
    """Straight-line evaluation of the specification's equations, one mode at a time."""
    commands = []
    states = list(state_words)
    modes = {}
    for mode in range(32):
        gains = [[part(gain_words[4 * mode + row], 16 * index, 16) for index in range(4)] for row in range(3)]
        modes[mode] = {
            'post': [part(states[4 * mode], 0, 24), part(states[4 * mode], 24, 24),
                     part(states[4 * mode + 1], 0, 24), part(states[4 * mode + 1], 24, 24)],
            'u1': part(states[4 * mode + 2], 0, 16),
            'u2': part(states[4 * mode + 2], 16, 16),
            'gains': gains,
        }

    def predict(entry):
        t1, t2, v1, v2 = entry['post']
        a1, a2, b1, b2 = entry['gains'][0]
        t1p = clamp(rounded(a1 * t1 + a2 * t2, 13), 24)
        v1p = clamp(rounded(b1 * v1 + b2 * v2, 13), 24)
        entry['prior'] = [t1p, t1, v1p, v1]
        entry['p'] = clamp(t1p + v1p - 256 * entry['u2'], 24)

    for entry in modes.values():
        predict(entry)
    for slopes in frames:
        frame_commands = []
        for mode, entry in modes.items():
            bank = mode % 4 + 4 * (mode // 16)
            position = (mode % 16) // 4
            acc = 0
            for index, value in enumerate(slopes):
                acc = clamp(acc + part(coef_words[bank][index], 16 * position, 16) * value, 40)
            y = clamp(rounded(acc, 16), 24)
            e = clamp(y - entry['p'], 24)
            gains_l, gains_k = entry['gains'][1], entry['gains'][2]
            post = [clamp(x + rounded(gain * e, 13), 24) for x, gain in zip(entry['prior'], gains_l)]
            u = clamp(rounded(sum(k * x for k, x in zip(gains_k, post)), 21), 16)
            entry['post'], entry['u2'], entry['u1'] = post, entry['u1'], u
            predict(entry)
            frame_commands.append(u)
        commands.append(frame_commands)
    for mode, entry in modes.items():
        t1, t2, v1, v2 = entry['post']
        states[4 * mode] = (t1 & 0xFFFFFF) | ((t2 & 0xFFFFFF) << 24)
        states[4 * mode + 1] = (v1 & 0xFFFFFF) | ((v2 & 0xFFFFFF) << 24)
        states[4 * mode + 2] = (entry['u1'] & 0xFFFF) | ((entry['u2'] & 0xFFFF) << 16)
    return commands, states


@pytest.mark.parametrize('seed', [1, 2, 3])
def test_random_frames_against_equations(seed):
    generator = np.random.default_rng(seed)
    device = Slice()
    slope_count = 48
    coef_words = [[0] * 512 for _ in range(8)]
    for bank in range(8):
        for word in range(slope_count):
            coef_words[bank][word] = int(generator.integers(0, 1 << 63)) * 2 + int(generator.integers(0, 2))
            device.write_word(0x1000 * bank + 8 * word, coef_words[bank][word])
    scale = 1 << int(generator.integers(8, 16))
    gain_words = [pack16(generator.integers(-scale, scale, size=4).tolist()) for _ in range(256)]
    state_words = [int(generator.integers(0, 1 << 48)) for _ in range(256)]
    for index in range(256):
        device.write_word(GAIN + 8 * index, gain_words[index])
        device.write_word(STATE + 8 * index, state_words[index])
    frames = [generator.integers(-32768, 32768, size=slope_count).tolist() for _ in range(3)]
    expected, expected_states = reference_run(coef_words, gain_words, state_words, frames)

    enable(device)
    for slopes, frame_commands in zip(frames, expected):
        zero, _ = send_frame(device, slopes)
        outputs = run(device, 130)
        words = [outputs[zero + 17 + beat]['cmd_out_data'] for beat in range(8)]
        assert words == [pack16(frame_commands[4 * beat:4 * beat + 4]) for beat in range(8)]
    for mode in range(32):
        assert [device.read_word(STATE + 32 * mode + 8 * row) for row in range(3)] == expected_states[4 * mode:4 * mode + 3]


# slope stream

def test_slope_passthrough_latency_four():
    device = Slice()
    outputs = run(device, 12, {2: slope(1, 0, -2), 3: slope(0, 1, 0x1234)})
    assert valid_cycles(outputs, 'slope') == [6, 7]
    assert (outputs[6]['slope_out_first'], outputs[6]['slope_out_last'], outputs[6]['slope_out_data']) == (1, 0, 0xFFFE)
    assert (outputs[7]['slope_out_first'], outputs[7]['slope_out_last'], outputs[7]['slope_out_data']) == (0, 1, 0x1234)
    assert (outputs[8]['slope_out_first'], outputs[8]['slope_out_last'], outputs[8]['slope_out_data']) == (0, 0, 0x1234)


def test_no_forwarding_until_first_after_reset():
    device = Slice()
    outputs = run(device, 12, {1: slope(0, 0, 5), 2: slope(0, 1, 6), 3: slope(1, 1, 7)})
    assert valid_cycles(outputs, 'slope') == [7]
    assert counter(device, STRAY) == 2


def test_core_reset_outputs_and_synchronizer():
    device = Slice()
    device.write_word(STATE, 0x123456789ABC)
    device.write_reg(CTRL, 1)
    run(device, 3, {0: slope(1, 0, 1), 1: slope(0, 0, 2)})
    outputs = run(device, 1, {3: {'rst_n': 0}})
    assert all(value == 0 for value in outputs[3].values())
    assert device.read_reg(CTRL) == (0, SLVERR)

    # first flags in the two cycles after release are ignored
    stimulus = {4: slope(1, 1, 9), 5: slope(1, 1, 10), 6: slope(1, 1, 11)}
    outputs = run(device, 8, stimulus)
    assert valid_cycles(outputs, 'slope') == [10]
    assert outputs[10]['slope_out_data'] == 11
    assert device.read_reg(CTRL) == (0, OKAY)
    assert status(device) == 0
    assert device.read_word(STATE) == 0x123456789ABC


# frame tracking and outcome

def test_frame_processed_and_head_beats():
    device = filter_slice()
    zero, _ = send_frame(device, [16384])
    assert device.measurement[[0, 4]].tolist() == [384, -384]
    outputs = run(device, 40)
    assert valid_cycles(outputs) == list(range(zero + 17, zero + 25))
    assert [cycle for cycle in outputs if outputs[cycle]['cmd_out_first']] == [zero + 17]
    assert [cycle for cycle in outputs if outputs[cycle]['cmd_out_last']] == [zero + 24]
    assert outputs[zero + 17]['cmd_out_data'] == 2
    assert outputs[zero + 18]['cmd_out_data'] == 0xFFFE
    assert outputs[zero + 25]['cmd_out_data'] == outputs[zero + 24]['cmd_out_data']
    assert counter(device, FRAMES) == 1


def test_measurement_rounding_through_slice():
    device = Slice()
    set_coefficient(device, 0, 0, 0, 1)
    set_coefficient(device, 1, 0, 0, -1)
    set_coefficient(device, 5, 0, 2, 3)
    enable(device)
    send_frame(device, [-32768])
    assert device.measurement[[0, 1, 25]].tolist() == [-1, 1, -2]


def test_write_back_and_gain_timing():
    device = filter_slice()
    send_frame(device, [16384])
    run(device, 130)
    assert device.read_word(STATE) == 384
    assert device.read_word(STATE + 16) == 2
    assert device.read_word(STATE + 32 * 4) == 0xFFFE80
    assert device.read_word(STATE + 32 * 4 + 16) == 0xFFFE

    set_gains(device, 0, gains_l=(8192, 0, 0, 0), gains_k=(16384, 0, 0, 0))
    send_frame(device, [16384])
    assert device.commands[0] == 2
    run(device, 130)
    send_frame(device, [16384])
    assert device.commands[0] == 7
    run(device, 130)
    assert device.read_word(STATE) == 896 | (384 << 24)
    assert device.read_word(STATE + 16) == 7 | (2 << 16)


def test_full_frame_most_negative():
    device = Slice()
    for bank in range(8):
        for word in range(512):
            device.write_word(0x1000 * bank + 8 * word, 0x8000800080008000)
    enable(device)
    send_frame(device, [-32768] * 512)
    assert device.measurement.tolist() == [TOP24] * 32


def test_overrun_at_127_cycles():
    device = filter_slice()
    zero, _ = send_frame(device, [1])
    run(device, 126)
    assert send_frame(device, [1])[0] == zero + 127
    assert (counter(device, FRAMES), counter(device, DROPPED)) == (1, 1)


def test_processed_at_128_cycles():
    device = filter_slice()
    zero, _ = send_frame(device, [1])
    run(device, 127)
    assert send_frame(device, [1])[0] == zero + 128
    assert (counter(device, FRAMES), counter(device, DROPPED)) == (2, 0)


def test_frame_not_taken_is_ignored():
    device = Slice()
    device.step(slope(1, 0, 1))
    device.write_reg(CTRL, 1)
    run(device, 200)
    device.step(slope(0, 0, 2))
    device.step(slope(0, 1, 3))
    assert status(device) == ENABLED | READY
    assert (counter(device, FRAMES), counter(device, DROPPED), counter(device, STRAY)) == (0, 0, 0)
    assert device.events[-1][1].startswith('ignored')


def test_disable_in_mid_frame_abandons():
    device = filter_slice()
    run(device, 2, {device.cycle: slope(1, 0, 1)})
    device.write_reg(CTRL, 0)
    device.step({})
    assert status(device) == 0
    outputs = run(device, 40, {device.cycle: slope(0, 1, 1)})
    assert valid_cycles(outputs) == []
    assert (counter(device, FRAMES), counter(device, DROPPED)) == (0, 0)
    assert device.events[-1][1].startswith('abandoned')


def test_frame_before_load_ends_is_dropped():
    device = filter_slice()
    device.write_reg(CTRL, 0)
    device.step({})
    device.write_reg(CTRL, 1)
    device.step({})
    assert status(device) == ENABLED | BUSY
    send_frame(device, [1, 2])
    assert (counter(device, FRAMES), counter(device, DROPPED)) == (0, 1)


def test_first_inside_open_frame_drops_it():
    device = filter_slice()
    device.step(slope(1, 0, 5000))
    device.step(slope(0, 0, 5000))
    send_frame(device, [16384])
    assert (counter(device, FRAMES), counter(device, DROPPED)) == (1, 1)
    assert device.measurement[0] == 384


def test_more_than_512_slopes():
    device = filter_slice()
    device.step(slope(1, 0, 1))
    run(device, 512, {device.cycle + index: slope(0, 0, 1) for index in range(512)})
    device.step(slope(0, 0, 1))
    device.step(slope(0, 1, 1))
    device.step(slope(0, 0, 1))
    assert (counter(device, FRAMES), counter(device, DROPPED), counter(device, STRAY)) == (0, 1, 1)


def test_last_as_slope_513_ends_discarding():
    device = filter_slice()
    device.step(slope(1, 0, 1))
    run(device, 512, {device.cycle + index: slope(0, index == 511, 1) for index in range(512)})
    device.step(slope(0, 0, 1))
    assert (counter(device, FRAMES), counter(device, DROPPED), counter(device, STRAY)) == (0, 1, 1)


def test_512_slopes_processed():
    device = filter_slice()
    send_frame(device, [16384] + [0] * 511)
    assert (counter(device, FRAMES), counter(device, DROPPED)) == (1, 0)
    assert device.measurement[0] == 384


# command stream

def test_appending_after_upstream():
    device = filter_slice()
    zero, _ = send_frame(device, [16384])
    stimulus = {zero + 13 + index: command(index == 0, index == 3, 0x100 + index) for index in range(4)}
    outputs = run(device, 40, stimulus)
    assert valid_cycles(outputs) == list(range(zero + 17, zero + 29))
    assert outputs[zero + 17]['cmd_out_first'] == 1
    assert outputs[zero + 20]['cmd_out_data'] == 0x103
    assert [cycle for cycle in outputs if outputs[cycle]['cmd_out_last']] == [zero + 28]
    assert outputs[zero + 21]['cmd_out_data'] == 2
    assert outputs[zero + 21]['cmd_out_first'] == 0
    assert counter(device, LATE) == 0


def test_row_of_eight_ends_in_cycle_80():
    row = Row(8)
    for device in row:
        set_coefficient(device, 0, 0, 0, 1536)
        set_gains(device, 0, gains_l=(8192, 0, 0, 0), gains_k=(8192, 0, 0, 0))
        device.write_reg(CTRL, 1)
    run(row, 170)
    zero, _ = send_frame(row, [16384])
    east = {}
    for _ in range(120):
        cycle = row.cycle
        east[cycle] = row.step({})[-1]
    zero_last = zero + 4 * 7
    sent = valid_cycles(east)
    assert sent == list(range(zero_last + 17, zero_last + 81))
    assert [cycle for cycle in sent if east[cycle]['cmd_out_first']] == [zero_last + 17]
    assert [cycle for cycle in sent if east[cycle]['cmd_out_last']] == [zero_last + 80]
    assert [east[zero_last + 17 + 8 * copy]['cmd_out_data'] for copy in range(8)] == [2] * 8


def test_gap_limit_gives_up():
    device = filter_slice()
    zero, _ = send_frame(device, [16384])
    outputs = run(device, 40, {zero + 13: command(1, 0, 0xAA)})
    assert valid_cycles(outputs) == [zero + 17] + list(range(zero + 25, zero + 33))
    assert [cycle for cycle in outputs if outputs[cycle]['cmd_out_first']] == [zero + 17]
    assert [cycle for cycle in outputs if outputs[cycle]['cmd_out_last']] == [zero + 32]
    assert counter(device, LATE) == 1


def test_gap_of_seven_keeps_waiting():
    device = filter_slice()
    zero, _ = send_frame(device, [16384])
    outputs = run(device, 40, {zero + 13: command(1, 0, 1), zero + 21: command(0, 1, 2)})
    assert valid_cycles(outputs) == [zero + 17, zero + 25] + list(range(zero + 26, zero + 34))
    assert outputs[zero + 25]['cmd_out_last'] == 0
    assert counter(device, LATE) == 0


def test_wait_limit_at_cycle_80():
    device = filter_slice()
    zero, _ = send_frame(device, [16384])
    pins = list(range(13, 77, 7)) + [80]
    stimulus = {zero + cycle: command(cycle == 13, 0, cycle) for cycle in pins}
    stimulus[zero + 85] = command(0, 1, 85)
    outputs = run(device, 100, stimulus)
    forwarded = [zero + cycle + 4 for cycle in pins + [85]]
    own = [zero + cycle for cycle in (85, 86, 87, 88, 90, 91, 92, 93)]
    assert valid_cycles(outputs) == sorted(forwarded + own)
    assert outputs[zero + 80]['cmd_out_data'] == 76
    assert outputs[zero + 84]['cmd_out_data'] == 80
    assert outputs[zero + 85]['cmd_out_data'] == 2
    assert [cycle for cycle in outputs if outputs[cycle]['cmd_out_last']] == [zero + 89, zero + 93]
    assert counter(device, LATE) == 1


def test_upstream_last_in_cycle_80_is_in_time():
    device = filter_slice()
    zero, _ = send_frame(device, [16384])
    stimulus = {zero + cycle: command(cycle == 13, cycle == 80, cycle) for cycle in range(13, 81, 1)}
    outputs = run(device, 100, stimulus)
    assert valid_cycles(outputs) == list(range(zero + 17, zero + 93))
    assert [cycle for cycle in outputs if outputs[cycle]['cmd_out_last']] == [zero + 92]
    assert outputs[zero + 85]['cmd_out_data'] == 2
    assert counter(device, LATE) == 0


def test_row_copy_reset_in_mid_frame():
    row = Row(2)
    for device in row:
        device.write_reg(CTRL, 1)
    run(row, 170)
    east = {}
    for index in range(20):
        resets = [0, 1] if index == 10 else [1, 1]
        east[row.cycle] = row.step(slope(index == 0, index == 19, index), rst_n=resets)[-1]
    for _ in range(10):
        east[row.cycle] = row.step({})[-1]
    assert [east[cycle]['slope_out_data'] for cycle in valid_cycles(east, 'slope')] == list(range(6))
    assert row[1].frame_open

    send_frame(row, [1, 2])
    run(row, 6)
    assert counter(row[1], DROPPED) == 1
    assert counter(row[0], STRAY) == 7


# host access

def test_register_access():
    device = Slice()
    assert device.read_reg(MODES) == (32, OKAY)
    assert device.write_reg(STATUS, 1) == SLVERR
    assert device.write_reg(FRAMES, 1) == SLVERR
    assert device.write_reg(0xB020, 1) == SLVERR
    assert device.read_reg(0xB01C) == (0, OKAY)
    assert device.read_reg(0xB020) == (0, SLVERR)
    assert device.write_reg(CTRL, 0xFF) == OKAY
    assert device.read_reg(CTRL) == (1, OKAY)
    device.step({})
    assert status(device) == ENABLED | BUSY


def test_state_write_refused_while_enabled():
    device = Slice()
    device.write_reg(CTRL, 1)
    assert device.write_word(STATE, 5) == SLVERR
    device.step({})
    device.write_reg(CTRL, 0)
    assert device.write_word(STATE, 5) == SLVERR
    run(device, 200)
    assert status(device) == 0
    assert device.write_word(STATE, (1 << 64) - 1) == OKAY
    assert device.read_word(STATE) == (1 << 48) - 1


def test_staging_registers():
    device = Slice()
    assert device.host_write(GAIN + 12, 1) == SLVERR
    assert device.host_write(GAIN + 8, 0x11111111) == OKAY
    assert device.host_read(GAIN + 8) == (0, OKAY)
    assert device.host_write(GAIN + 20, 2) == SLVERR
    assert device.host_write(GAIN + 12, 0x22222222) == OKAY
    assert device.read_word(GAIN + 8) == 0x2222222211111111
    assert device.host_write(GAIN + 12, 3) == SLVERR
    assert device.host_read(GAIN + 12) == (0, OKAY)
    assert device.host_write(GAIN, 1, strobe=0x3) == SLVERR

    assert device.host_read(GAIN + 8) == (0x11111111, OKAY)
    device.write_word(GAIN + 8, 0)
    assert device.host_read(GAIN + 12) == (0x22222222, OKAY)
    assert device.host_read(0x8000) == (0, SLVERR)
    device.axi_reset()
    assert device.host_read(GAIN + 12) == (0, SLVERR)


def test_disable_waits_for_busy():
    device = filter_slice()
    send_frame(device, [16384])
    device.write_reg(CTRL, 0)
    run(device, 100)
    assert status(device) == ENABLED | BUSY | READY
    device.write_reg(CTRL, 1)
    run(device, 30)
    assert status(device) == ENABLED | READY
    device.write_reg(CTRL, 0)
    device.step({})
    assert status(device) == 0


def test_sixteen_modes():
    device = Slice(modes=16)
    set_coefficient(device, 0, 0, 0, 1536)
    set_gains(device, 0, gains_l=(8192, 0, 0, 0), gains_k=(8192, 0, 0, 0))
    enable(device)
    zero, _ = send_frame(device, [16384])
    outputs = run(device, 30)
    assert valid_cycles(outputs) == list(range(zero + 17, zero + 21))
    assert outputs[zero + 20]['cmd_out_last'] == 1
    with pytest.raises(ValueError):
        device.read_word(0x4000)

"""The saturation flag of release 1.1 against the rounding that it stands for.

The patched kalman_lane.sv flags a command as clamped by comparing the 42-bit
feedback sum with two bounds, so that the flag stays off the rounding adder.
This test reads the bounds and the comparison from the patched copy that
make eco1-sources builds, and holds them against the reference model's
rounding (round_shift by COMMAND_SHIFT, ties away from zero) on every sum
within 4,096 of both bounds and next to each multiple of 2^20 within 2^23 of them, on the extremes of the 42-bit
range and on random sums. A sum is clamped when its rounded value lies
outside -32768 to 32767.
"""
import pathlib
import re
import sys

import numpy as np

ECO1 = pathlib.Path(__file__).resolve().parents[1] / 'build' / 'eco1'
sys.path.insert(0, str(ECO1))

from model.lqg_model import COMMAND_SHIFT, round_shift  # noqa: E402

SUM_BITS = 42


def rtl_flag():
    """The flag of the patched RTL as a function of the signed sum."""
    text = (ECO1 / 'rtl' / 'kalman_lane.sv').read_text()
    params = dict(re.findall(r'localparam logic signed \[41:0\] (SATURATION_\w+) = ([^;]+);', text))
    assign = re.search(r'assign command_clamped = ([^;]+);', text)
    if len(params) != 2 or assign is None:
        raise AssertionError('kalman_lane.sv: saturation bounds or flag not found')

    def python(expression):
        expression = re.sub(r"\d+'sd(\d+)", r'\1', expression).replace('<<<', '<<')
        expression = expression.replace('$signed(feedback_sum)', 's').replace('|', ' or ')
        if not re.fullmatch(r"[\sA-Z_s0-9()<>=+\-or]*", expression):
            raise AssertionError(f'kalman_lane.sv: cannot read {expression!r}')
        return expression

    bounds = {name: eval(python(value)) for name, value in params.items()}  # noqa: S307
    return eval('lambda s: bool(' + python(assign.group(1)) + ')', bounds)  # noqa: S307


def clamped(s):
    rounded = round_shift(s, COMMAND_SHIFT)
    return rounded > 32767 or rounded < -32768


def sums():
    high = (1 << 36) - (1 << 20)
    low = -(1 << 36) - (1 << 20)
    near = set(range(-4096, 4097))
    near |= {k * (1 << 20) + d for k in range(-8, 9) for d in (-1, 0, 1)}
    values = [base + step for base in (high, low) for step in sorted(near)]
    values += [-(1 << (SUM_BITS - 1)), (1 << (SUM_BITS - 1)) - 1, 0, -1, 1]
    rng = np.random.default_rng(1)
    values += [int(v) for v in rng.integers(-(1 << (SUM_BITS - 1)), 1 << (SUM_BITS - 1), 100_000)]
    values += [int(v) for v in rng.integers(low - (1 << 24), high + (1 << 24), 100_000)]
    return values


def test_flag_equals_rounding():
    flag = rtl_flag()
    misses = [s for s in sums() if flag(s) != clamped(s)]
    assert not misses, f'{len(misses)} sums differ, the first {misses[:4]}'

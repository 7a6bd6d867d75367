#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import microburst_model as model

# Per-axis weights by phase -4 to 3, typed in from the specification's table
SPEC_WEIGHTS = {
    -1: [10, 9, 8, 6, 5, 4, 3, 1],
    0: [10, 11, 13, 14, 15, 14, 13, 11],
    1: [0, 1, 3, 4, 5, 6, 8, 9],
}


# SMALL ROUTINES
def dft64(re, im, inverse):
    sign = 1 if inverse else -1
    return [sum(complex(re[n], im[n]) * cmath.exp(sign * 2j * math.pi * k * n / 64) for n in range(64)) / 64
            for k in range(64)]


def transform_error(re, im, inverse=False, transform=model.fft64):
    out_re, out_im = transform(re, im, inverse)
    reference = dft64(re, im, inverse)
    return max(max(abs(out_re[k] - reference[k].real), abs(out_im[k] - reference[k].imag)) for k in range(64))


def wrapped_angle(angle):
    return (angle + math.pi) % (2 * math.pi) - math.pi


def registration_errors(seeds, count):
    errors = []
    for seed in seeds:
        offsets = model.tremor_offsets(count, seed)
        frames = model.make_scene(offsets, seed=seed)
        reference = model.register_frame(frames[0])
        for frame, (offset_x, offset_y) in zip(frames[1:], offsets[1:]):
            result = model.register_frame(frame, reference)
            errors.append(result["shift_x"] - 16 * offset_x)
            errors.append(result["shift_y"] - 16 * offset_y)
    return errors


# TABLES
def test_tables():
    assert model.HANN[0] == 0 and model.HANN[16] == 2048 and model.HANN[32] == 4095
    assert all(model.HANN[k] == model.HANN[64 - k] for k in range(1, 64))
    assert model.TWIDDLE_RE[0] == 2047 and model.TWIDDLE_IM[0] == 0
    assert model.TWIDDLE_RE[16] == 0 and model.TWIDDLE_IM[16] == -2047
    assert model.TWIDDLE_RE[8] == 1447 and model.TWIDDLE_IM[8] == -1447
    assert [model.bitrev6(k) for k in (0, 1, 2, 3, 32, 63)] == [0, 32, 16, 48, 1, 63]


def test_weight_table():
    for tap, row in SPEC_WEIGHTS.items():
        assert [model.axis_weights(phase)[tap + 1] for phase in range(-4, 4)] == row, tap


# TRANSFORM
def test_fft_against_dft():
    rng = random.Random(2)
    worst = 0.0
    for trial in range(40):
        amplitude = (200, 1000, 2047)[trial % 3]
        re = [rng.randint(-amplitude, min(amplitude, 2047)) for _ in range(64)]
        im = [rng.randint(-amplitude, min(amplitude, 2047)) for _ in range(64)] if trial % 2 else [0] * 64
        worst = max(worst, transform_error(re, im), transform_error(re, im, inverse=True))
    assert worst <= 4.0, worst


def test_fft_check_rejects_wrong_direction():
    rng = random.Random(3)
    re = [rng.randint(-1500, 1500) for _ in range(64)]
    im = [rng.randint(-1500, 1500) for _ in range(64)]

    def swapped(x_re, x_im, inverse):
        return model.fft64(x_re, x_im, not inverse)

    assert transform_error(re, im, transform=swapped) > 50


def test_fft_impulse_and_saturation():
    re, im = model.fft64([2047] + [0] * 63, [0] * 64)
    assert re == [31] * 64 and im == [0] * 64
    # Twiddle 2047 against a shift of 11 loses one count a stage at full scale.
    re, im = model.fft64([2047] * 64, [2047] * 64)
    assert re[0] == 2041 and im[0] == 2041 and re[1:] == [0] * 63


# CORDIC
def test_normalize():
    assert model.normalize(0, 0) == (0, 0)
    rng = random.Random(4)
    for _ in range(2000):
        magnitude = rng.uniform(4096, 1 << 23)
        angle = rng.uniform(-math.pi, math.pi)
        cr = round(magnitude * math.cos(angle))
        ci = round(magnitude * math.sin(angle))
        ux, uy = model.normalize(cr, ci)
        assert abs(math.hypot(ux, uy) - 2042) <= 8, (cr, ci, ux, uy)
        assert abs(math.degrees(wrapped_angle(math.atan2(uy, ux) - math.atan2(ci, cr)))) <= 0.25, (cr, ci, ux, uy)
    for cr, ci, direction in ((1 << 20, 0, 0.0), (-(1 << 20), 0, 180.0), (0, 1 << 20, 90.0), (0, -(1 << 20), -90.0)):
        ux, uy = model.normalize(cr, ci)
        assert abs(math.degrees(wrapped_angle(math.atan2(uy, ux) - math.radians(direction)))) <= 0.25


# PEAK FIT
def test_fit_peak():
    flat = [0] * 64
    assert model.fit_peak(flat) == (0, 0)
    c = [0] * 64
    c[5] = 100
    c[4] = 40
    c[6] = 40
    assert model.fit_peak(c) == (80, 100)
    c[6] = 60
    assert model.fit_peak(c) == (80 + 2, 100)
    c = [0] * 64
    c[63] = 90
    c[62] = 10
    c[0] = 50
    assert model.fit_peak(c) == (-16 + 3, 90)
    c = [0] * 64
    c[40] = 100
    c[39] = 20
    c[41] = 100
    assert model.fit_peak(c) == (-24 * 16 + 8, 100)
    assert model.fraction16(5, 2) == 3 and model.fraction16(-5, 2) == -3 and model.fraction16(4, 3) == 1


# REDUCTION
def test_reduce_axis():
    sums = [1000 * k for k in range(64)]
    centered, shift = model.block_shift(sums)
    assert centered[0] == -31500 and shift == 4
    samples = model.reduce_axis(sums, tapered=False)
    assert samples[0] == -31500 >> 4 and samples[63] == 31500 >> 4
    tapered = model.reduce_axis(sums)
    assert tapered[0] == 0 and tapered[32] == ((500 >> 4) * 4095 + 2048) >> 12
    assert all(-2048 <= value <= 2047 for value in tapered)
    assert model.reduce_axis([77] * 64) == [0] * 64


# FRAME BUFFER
def test_roi_words():
    frame = [[(row * 160 + col) & 0xFFFF for col in range(160)] for row in range(120)]
    words = model.roi_words(frame)
    assert len(words) == 576
    first = [(36 * 160 + 56 + u) & 0x3FFF for u in range(4)]
    assert words[0] == first[0] | first[1] << 16 | first[2] << 32 | first[3] << 48
    last = (83 * 160 + 103) & 0x3FFF
    assert words[575] >> 48 == last


# SCATTER
def test_pixel_taps_by_hand():
    # u = 1, v = 2, shift (3, -5): hx8 = 13, bx = 2, px = -3; hy8 = 37, by = 5, py = -3
    taps = model.pixel_taps(1, 2, 100, 3, -5)
    weights_by_point = {(hx, hy): (w, v) for _, _, hx, hy, w, v in taps}
    assert weights_by_point[(1, 4)] == (81, 8100)
    assert weights_by_point[(2, 5)] == (121, 12100)
    assert weights_by_point[(3, 6)] == (1, 100)
    assert weights_by_point[(3, 4)] == (9, 900)
    assert len(weights_by_point) == 9
    assert {model.bank_of(hx, hy) for hx, hy in weights_by_point} == set(range(9))
    assert model.bank_of(2, 5) == 8 and model.address_of(2, 5) == 32


def test_scatter_flat_by_hand():
    frame = [[1000] * 160 for _ in range(120)]
    grid = model.scatter_frame(frame, 0, 0, model.new_grid())
    # shift 0: even points take weight 15 from one pixel, odd points 5 from each of two, the last odd point one
    assert grid[10][10] == (225 * 1000, 225)
    assert grid[10][11] == (150 * 1000, 150)
    assert grid[11][11] == (100 * 1000, 100)
    assert grid[95][95] == (25 * 1000, 25)
    assert grid[0][95] == (75 * 1000, 75)
    assert set(model.readout(grid)) == {4000}
    banks = model.bank_words(grid)
    assert banks[0][0] == (225 << 40) | 225000
    assert banks[8][1023] == (25 << 40) | 25000


def test_scatter_drops_taps_off_grid():
    frame = [[1] * 160 for _ in range(120)]
    grid = model.scatter_frame(frame, 16 * 30, -16 * 30, model.new_grid())
    assert grid[0][0] == (0, 0) and grid[95][95] == (0, 0) and grid[0][95] == (0, 0)
    assert grid[95][0] != (0, 0) and grid[59][35] != (0, 0) and grid[58][35] == (0, 0)
    total = sum(weight for line in grid for _, weight in line)
    expected = 0
    for v in range(48):
        for u in range(48):
            expected += sum(w for _, _, hx, hy, w, _ in model.pixel_taps(u, v, 1, 16 * 30, -16 * 30)
                            if 0 <= hx < 96 and 0 <= hy < 96)
    assert total == expected and 0 < total < 48 * 48 * 400


def test_accumulate_wraps():
    grid = model.new_grid()
    grid[0][0] = ((1 << 40) - 5, (1 << 24) - 2)
    model.accumulate(grid, 0, 0, 3, 10)
    assert grid[0][0] == (5, 1)


# READOUT
def test_divide():
    assert model.divide(10, 3) == 13
    assert model.divide(0, 0) == 0 and model.divide(12345, 0) == 0
    assert model.divide(16383 * 14400, 14400) == 65532
    rng = random.Random(5)
    for _ in range(1000):
        weight = rng.randint(1, 14400)
        value = rng.randint(0, 16383 * weight)
        quotient = model.divide(value, weight)
        assert quotient * weight <= 4 * value < (quotient + 1) * weight


def test_readout_order():
    grid = model.new_grid()
    grid[1][2] = (7, 2)
    image = model.readout(grid)
    assert len(image) == 9216 and image[96 + 2] == 14 and sum(image) == 14


# REGISTRATION
def test_flat_scene():
    frames, _ = make_cases.flat_case()
    result = model.run_burst(frames)
    assert result["shift_x"] == [0] * 4 and result["shift_y"] == [0] * 4
    assert result["peak_x"] == [0] * 4 and result["peak_y"] == [0] * 4
    assert set(result["image"]) == {20000}


def test_high_bits_ignored():
    frames, _ = make_cases.high_bits_case()
    assert any(pixel >> 14 for pixel in frames[0][0])
    masked = [[[pixel & 0x3FFF for pixel in row] for row in frame] for frame in frames]
    assert model.run_burst(frames) == model.run_burst(masked)


def test_gradient_needs_taper():
    frames, offsets = make_cases.gradient_case()
    reference_rows, reference_cols = model.projections(frames[0])
    for frame, (offset_x, offset_y) in zip(frames[1:], offsets[1:]):
        rows, cols = model.projections(frame)
        for reference_sums, sums, offset in ((reference_cols, cols, offset_x), (reference_rows, rows, offset_y)):
            plain_reference = model.fft64(model.reduce_axis(reference_sums, tapered=False), [0] * 64)
            plain, _, _ = model.correlate_axis(model.reduce_axis(sums, tapered=False), plain_reference)
            tapered_reference = model.fft64(model.reduce_axis(reference_sums), [0] * 64)
            tapered, _, _ = model.correlate_axis(model.reduce_axis(sums), tapered_reference)
            assert abs(plain) < 8, plain
            assert abs(tapered - 16 * offset) < 8, (tapered, offset)


def test_large_shift_registers():
    for build in (make_cases.large_shift_case, make_cases.offgrid_case):
        frames, offsets = build()
        result = model.run_burst(frames)
        for index, (offset_x, offset_y) in enumerate(offsets):
            assert abs(result["shift_x"][index] - 16 * offset_x) < 40
            assert abs(result["shift_y"][index] - 16 * offset_y) < 40


def test_tremor_accuracy():
    errors = registration_errors(range(101, 106), 8)
    rms = math.sqrt(sum(error * error for error in errors) / len(errors))
    worst = max(abs(error) for error in errors)
    print("    registration error over %d axes: rms %.2f, worst %.2f sixteenths" % (len(errors), rms, worst))
    assert rms <= 2.0, "rms error %.2f sixteenths exceeds 1/8 pixel" % rms
    assert worst <= 6.0, "worst error %.2f sixteenths exceeds 3/8 pixel" % worst


# SHORT-FRAME FLAG
WHOLE = model.FRAME_PIXELS


def test_short_frame_cases():
    last = model.WINDOW_LAST_PIXEL
    assert last == 14671
    cases = [
        ("none", [WHOLE, WHOLE, WHOLE, WHOLE, None], [0, 1, 2, 3], False),
        ("first frame cut in its window", [9000, WHOLE, WHOLE, WHOLE, WHOLE], [1, 2, 3, 4], True),
        ("middle frame cut", [WHOLE, 8000, WHOLE, WHOLE, WHOLE], [0, 2, 3, 4], True),
        ("last frame cut before its window ends", [WHOLE, WHOLE, WHOLE, 10000, WHOLE], [0, 1, 2, 4], True),
        ("last frame cut one pixel short of its window", [WHOLE, WHOLE, WHOLE, last, WHOLE], [0, 1, 2, 4], True),
        ("cut in the cycle after the last window pixel", [WHOLE, WHOLE, WHOLE, last + 1], [0, 1, 2, 3], True),
        ("cut two cycles after the last window pixel", [WHOLE, WHOLE, WHOLE, last + 2], [0, 1, 2, 3], True),
        ("cut three cycles after the last window pixel", [WHOLE, WHOLE, WHOLE, last + 3], [0, 1, 2, 3], False),
        ("cut long after the last window", [WHOLE, WHOLE, WHOLE, 16000, 500], [0, 1, 2, 3], False),
        ("one-pixel first frame", [1, WHOLE, WHOLE, WHOLE, None], [1, 2, 3, 4], True),
        ("frame cut after its window in the middle", [WHOLE, 16000, WHOLE, WHOLE, None], [0, 1, 2, 3], True),
        ("pixels past the 19,200th", [WHOLE + 40, WHOLE + 1, WHOLE, WHOLE, None], [0, 1, 2, 3], False),
    ]
    for what, lengths, taken, flag in cases:
        assert model.burst_frames(lengths) == (taken, flag), what


def test_short_frame_burst_length():
    assert model.burst_frames([WHOLE] * 6 + [9000, WHOLE, WHOLE, None], burst_len=9) == (
        [0, 1, 2, 3, 4, 5, 7, 8, 9], True)
    assert model.burst_frames([WHOLE] * 16, burst_len=16) == (list(range(16)), False)


def test_short_frame_rejects_too_few_frames():
    for lengths in ([WHOLE, WHOLE, WHOLE], [WHOLE, 9000, WHOLE, None], [WHOLE, WHOLE, WHOLE, 5000]):
        try:
            model.burst_frames(lengths)
        except ValueError:
            continue
        raise AssertionError("accepted %s" % lengths)


# CASES
def test_committed_cases_match_model():
    assert make_cases.write_cases(make_cases.CASES_DIR, sorted(make_cases.CASES), check=True) == 0


def test_case_check_rejects_wrong_value():
    with tempfile.TemporaryDirectory() as folder:
        make_cases.write_cases(folder, ["flat"], check=False)
        assert make_cases.write_cases(folder, ["flat"], check=True) == 0
        path = os.path.join(folder, "flat", "expected.hex")
        with open(path) as expected_file:
            lines = expected_file.read().splitlines()
        lines[4321] = "%04x" % (int(lines[4321], 16) ^ 1)
        with open(path, "w") as expected_file:
            expected_file.write("\n".join(lines) + "\n")
        os.remove(os.path.join(folder, "flat", "shifts.hex"))
        assert make_cases.write_cases(folder, ["flat"], check=True) == 2


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            print("pass %s" % name)
    print("%d of %d tests failed" % (failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

import math
import random

# FRAME GEOMETRY
FRAME_COLS = 160
FRAME_ROWS = 120
FRAME_PIXELS = FRAME_COLS * FRAME_ROWS
WIN_ROW0 = 28
WIN_COL0 = 48
WIN_SIZE = 64
ROI_ROW0 = 36
ROI_COL0 = 56
ROI_SIZE = 48
ROI_WORDS = 576
GRID_SIZE = 96
BANKS = 9
BANK_WORDS = 1024
PIXEL_MASK = 0x3FFF

# WIDTHS
VALUE_SUM_MASK = (1 << 40) - 1
WEIGHT_SUM_MASK = (1 << 24) - 1
OUTPUT_MASK = 0xFFFF
CORDIC_START = 1240
CORDIC_STEPS = 12
SMALL_BIN = 32  # a product with |cr| + |ci| below this normalizes to zero


def sat12(value):
    return max(-2048, min(2047, value))


def bitrev6(index):
    result = 0
    for bit in range(6):
        if index & (1 << bit):
            result |= 1 << (5 - bit)
    return result


# TABLES
HANN = [min(4095, math.floor(4096 * 0.5 * (1 - math.cos(2 * math.pi * k / 64)) + 0.5)) for k in range(64)]
TWIDDLE_RE = [math.floor(2047 * math.cos(2 * math.pi * t / 64) + 0.5) for t in range(32)]
TWIDDLE_IM = [math.floor(-2047 * math.sin(2 * math.pi * t / 64) + 0.5) for t in range(32)]


def as_rows(frame):
    """Return a frame as 120 rows of 160 pixels; accepts rows or a flat raster list."""
    if len(frame) == FRAME_PIXELS:
        return [list(frame[row * FRAME_COLS:(row + 1) * FRAME_COLS]) for row in range(FRAME_ROWS)]
    if len(frame) != FRAME_ROWS or any(len(row) != FRAME_COLS for row in frame):
        raise ValueError("a frame has 120 rows of 160 pixels")
    return frame


# PROJECTIONS
def projections(frame):
    """Row sums and column sums of the 64x64 window, 20 bits each, bits 15:14 of the pixels ignored."""
    rows = as_rows(frame)
    row_sums = [0] * WIN_SIZE
    col_sums = [0] * WIN_SIZE
    for r in range(WIN_SIZE):
        line = rows[WIN_ROW0 + r]
        for c in range(WIN_SIZE):
            pixel = line[WIN_COL0 + c] & PIXEL_MASK
            row_sums[r] += pixel
            col_sums[c] += pixel
    return row_sums, col_sums


# REDUCTION TO 12 BITS
def block_shift(sums):
    """Mean-removed values d[k] and the block shift b of one axis."""
    mean = sum(sums) >> 6
    centered = [s - mean for s in sums]
    largest = max(abs(d) for d in centered)
    shift = 0
    while shift < 10 and (largest >> shift) > 2047:
        shift += 1
    return centered, shift


def taper(sample, k):
    return (sample * HANN[k] + 2048) >> 12


def reduce_axis(sums, tapered=True):
    """The 64 tapered 12-bit samples of one axis; tapered=False stops before the taper."""
    if len(sums) != WIN_SIZE:
        raise ValueError("an axis has 64 sums")
    centered, shift = block_shift(sums)
    samples = [d >> shift for d in centered]
    if not tapered:
        return samples
    return [taper(x, k) for k, x in enumerate(samples)]


# TRANSFORM
def butterfly(a_re, a_im, b_re, b_im, w_re, w_im):
    """One butterfly: returns (top_re, top_im, bottom_re, bottom_im)."""
    p_re = b_re * w_re - b_im * w_im
    p_im = b_re * w_im + b_im * w_re
    q_re = (p_re + 1024) >> 11
    q_im = (p_im + 1024) >> 11
    return (sat12((a_re + q_re) >> 1), sat12((a_im + q_im) >> 1),
            sat12((a_re - q_re) >> 1), sat12((a_im - q_im) >> 1))


def fft64(re, im, inverse=False, stages=None):
    """64-point DIT transform of natural-order input; each stage halves, so the result is the DFT / 64.

    If stages is a list, the (re, im) state after loading and after every stage is appended to it.
    """
    if len(re) != 64 or len(im) != 64:
        raise ValueError("the transform takes 64 points")
    for value in list(re) + list(im):
        if not -2048 <= value <= 2047:
            raise ValueError("transform input is 12-bit signed")
    x_re = [0] * 64
    x_im = [0] * 64
    for k in range(64):
        x_re[bitrev6(k)] = re[k]
        x_im[bitrev6(k)] = im[k]
    if stages is not None:
        stages.append((list(x_re), list(x_im)))
    for stage in range(6):
        half = 1 << stage
        for group in range(0, 64, 2 * half):
            for j in range(half):
                t = j * (32 >> stage)
                w_im = -TWIDDLE_IM[t] if inverse else TWIDDLE_IM[t]
                top = group + j
                bottom = top + half
                (x_re[top], x_im[top], x_re[bottom], x_im[bottom]) = butterfly(
                    x_re[top], x_im[top], x_re[bottom], x_im[bottom], TWIDDLE_RE[t], w_im)
        if stages is not None:
            stages.append((list(x_re), list(x_im)))
    return x_re, x_im


# CROSS-POWER SPECTRUM
def normalize(cr, ci):
    """Unit-magnitude vector (about 2042) in the direction of (cr, ci) by 12 CORDIC steps."""
    if abs(cr) + abs(ci) < SMALL_BIN:
        return 0, 0
    x, y = cr, ci
    ux, uy = CORDIC_START, 0
    if x < 0:
        x, y = -x, -y
        ux = -CORDIC_START
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            ux, uy = ux - (uy >> i), uy + (ux >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
            ux, uy = ux + (uy >> i), uy - (ux >> i)
    return sat12(ux), sat12(uy)


def cross_product(f_re, f_im, r_re, r_im):
    """F times the conjugate of R for one bin, exact."""
    return f_re * r_re + f_im * r_im, f_im * r_re - f_re * r_im


def cross_power(current, reference):
    """Normalized F conj(R) of two spectra given as (re[64], im[64]); returns 64 (ux, uy) pairs."""
    f_re, f_im = current
    r_re, r_im = reference
    return [normalize(*cross_product(f_re[k], f_im[k], r_re[k], r_im[k])) for k in range(64)]


# PEAK AND SUB-PIXEL FIT
def fraction16(num, den):
    """Parabola vertex num/den in sixteenths, rounded half away from zero, 0 when den is 0."""
    if den == 0:
        return 0
    magnitude = (2 * abs(num) + den) // (2 * den)
    return -magnitude if num < 0 else magnitude


def fit_peak(c):
    """Shift in sixteenths of a pixel and the peak value c0 of a 64-point correlation."""
    n0 = 0
    for n in range(1, 64):
        if c[n] > c[n0]:
            n0 = n
    c_minus = c[(n0 - 1) % 64]
    c_zero = c[n0]
    c_plus = c[(n0 + 1) % 64]
    den = 2 * c_zero - c_minus - c_plus
    num = 8 * (c_plus - c_minus)
    integer = n0 if n0 < 32 else n0 - 64
    return 16 * integer + fraction16(num, den), c_zero


def correlate_axis(samples, ref_spectrum):
    """Transform one axis, correlate it with the reference spectrum; returns (shift16, peak, spectrum)."""
    spectrum = fft64(samples, [0] * 64)
    bins = cross_power(spectrum, ref_spectrum)
    c_re, _ = fft64([b[0] for b in bins], [b[1] for b in bins], inverse=True)
    shift, peak = fit_peak(c_re)
    return shift, peak, spectrum


# REGISTRATION
def register_frame(frame, reference=None):
    """Register one frame against the reference (a previous result, or None for frame 0)."""
    row_sums, col_sums = projections(frame)
    samples_y = reduce_axis(row_sums)
    samples_x = reduce_axis(col_sums)
    result = {"row_sums": row_sums, "col_sums": col_sums, "samples_x": samples_x, "samples_y": samples_y}
    if reference is None:
        result.update(shift_x=0, shift_y=0, peak_x=0, peak_y=0,
                      spectrum_x=fft64(samples_x, [0] * 64), spectrum_y=fft64(samples_y, [0] * 64))
        return result
    shift_y, peak_y, spectrum_y = correlate_axis(samples_y, reference["spectrum_y"])
    shift_x, peak_x, spectrum_x = correlate_axis(samples_x, reference["spectrum_x"])
    result.update(shift_x=shift_x, shift_y=shift_y, peak_x=peak_x, peak_y=peak_y,
                  spectrum_x=spectrum_x, spectrum_y=spectrum_y)
    return result


# FRAME BUFFER
def roi_pixels(frame):
    """The 48x48 ROI as rows v of columns u, 14 bits."""
    rows = as_rows(frame)
    return [[rows[ROI_ROW0 + v][ROI_COL0 + u] & PIXEL_MASK for u in range(ROI_SIZE)] for v in range(ROI_SIZE)]


def roi_words(frame):
    """The 576 64-bit frame-buffer words: pixel (u, v) in word 12 v + u / 4 at bit 16 (u mod 4)."""
    roi = roi_pixels(frame)
    words = [0] * ROI_WORDS
    for v in range(ROI_SIZE):
        for u in range(ROI_SIZE):
            words[12 * v + u // 4] |= roi[v][u] << (16 * (u % 4))
    return words


# SCATTER
def weight(distance8):
    """Per-axis tent weight for a distance in eighths of a grid pixel."""
    if distance8 > 12:
        return 0
    return (124 - 10 * distance8) // 8


def axis_weights(phase):
    """Weights of taps -1, 0 and +1 for a phase from -4 to 3."""
    if not -4 <= phase <= 3:
        raise ValueError("phase lies in -4 to 3")
    return weight(8 + phase), weight(abs(phase)), weight(8 - phase)


def base_and_phase(position8):
    base = (position8 + 4) >> 3
    return base, position8 - 8 * base


def pixel_taps(u, v, pixel, shift_x, shift_y):
    """The nine taps of ROI pixel (u, v): (i, j, hx, hy, weight, value), j outer, grid bounds not applied."""
    bx, px = base_and_phase(16 * u - shift_x)
    by, py = base_and_phase(16 * v - shift_y)
    wx = axis_weights(px)
    wy = axis_weights(py)
    taps = []
    for j in (-1, 0, 1):
        for i in (-1, 0, 1):
            tap_weight = wx[i + 1] * wy[j + 1]
            taps.append((i, j, bx + i, by + j, tap_weight, (pixel & PIXEL_MASK) * tap_weight))
    return taps


def new_grid():
    """A 96x96 grid of (value_sum, weight_sum), indexed grid[hy][hx]."""
    return [[(0, 0) for _ in range(GRID_SIZE)] for _ in range(GRID_SIZE)]


def accumulate(grid, hx, hy, tap_weight, tap_value):
    value_sum, weight_sum = grid[hy][hx]
    grid[hy][hx] = ((value_sum + tap_value) & VALUE_SUM_MASK, (weight_sum + tap_weight) & WEIGHT_SUM_MASK)


def scatter_frame(frame, shift_x, shift_y, grid):
    """Accumulate the ROI of one frame onto the grid in raster order; taps off the grid are dropped."""
    roi = roi_pixels(frame)
    for v in range(ROI_SIZE):
        for u in range(ROI_SIZE):
            for _, _, hx, hy, tap_weight, tap_value in pixel_taps(u, v, roi[v][u], shift_x, shift_y):
                if 0 <= hx < GRID_SIZE and 0 <= hy < GRID_SIZE:
                    accumulate(grid, hx, hy, tap_weight, tap_value)
    return grid


def bank_of(hx, hy):
    return 3 * (hy % 3) + hx % 3


def address_of(hx, hy):
    return 32 * (hy // 3) + hx // 3


def bank_word(value_sum, weight_sum):
    return ((weight_sum & WEIGHT_SUM_MASK) << 40) | (value_sum & VALUE_SUM_MASK)


def bank_words(grid):
    """The grid as nine banks of 1024 words {weight_sum[23:0], value_sum[39:0]}."""
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    for hy in range(GRID_SIZE):
        for hx in range(GRID_SIZE):
            banks[bank_of(hx, hy)][address_of(hx, hy)] = bank_word(*grid[hy][hx])
    return banks


# READOUT
def divide(value_sum, weight_sum):
    """floor(4 value / weight) in unsigned 14.2, 0 when the weight is 0."""
    if weight_sum == 0:
        return 0
    quotient = (4 * value_sum) // weight_sum
    if quotient > OUTPUT_MASK:
        raise ValueError("quotient exceeds 16 bits, which no accumulated grid can produce")
    return quotient


def readout(grid):
    """The 9216 outputs in raster order, hy outer."""
    return [divide(*grid[hy][hx]) for hy in range(GRID_SIZE) for hx in range(GRID_SIZE)]


# BURST
def run_burst(frames):
    """Register and accumulate a burst; frame 0 is the reference."""
    if not 4 <= len(frames) <= 16:
        raise ValueError("a burst has 4 to 16 frames")
    grid = new_grid()
    reference = None
    result = {"shift_x": [], "shift_y": [], "peak_x": [], "peak_y": []}
    for frame in frames:
        registration = register_frame(frame, reference)
        if reference is None:
            reference = registration
        for key in ("shift_x", "shift_y", "peak_x", "peak_y"):
            result[key].append(registration[key])
        scatter_frame(frame, registration["shift_x"], registration["shift_y"], grid)
    result["grid"] = grid
    result["image"] = readout(grid)
    return result


# SHORT-FRAME FLAG
WINDOW_LAST_PIXEL = (WIN_ROW0 + WIN_SIZE - 1) * FRAME_COLS + WIN_COL0 + WIN_SIZE - 1
CUT_GRACE_CYCLES = 2  # a cut taken up to this many cycles after the last window pixel still counts


def burst_frames(lengths, burst_len=4):
    """The frames that a burst takes and its SHORT_FRAME flag, for frames streamed at one pixel a cycle.

    lengths holds the pixels of every frame from the burst's first start of frame on, each frame ended by the
    next start of frame, or None for a frame that no start of frame ends. The start of frame that begins the
    burst is not in the list, so a cut that it makes never counts. Returns the indices of the frames taken and
    the flag.
    """
    if not 4 <= burst_len <= 16:
        raise ValueError("a burst has 4 to 16 frames")
    taken = []
    flag = False
    for index, length in enumerate(lengths):
        if length is not None and length < 1:
            raise ValueError("a frame holds at least its start of frame")
        pixels = FRAME_PIXELS if length is None else min(length, FRAME_PIXELS)
        cut = length is not None and length < FRAME_PIXELS
        if pixels > WINDOW_LAST_PIXEL:
            taken.append(index)
        if len(taken) < burst_len:
            if length is None:
                break
            flag = flag or cut
            continue
        if cut and length - WINDOW_LAST_PIXEL <= CUT_GRACE_CYCLES:
            flag = True
        return taken, flag
    raise ValueError("the frames end before the burst has taken %d" % burst_len)


# SCENE GENERATOR
def cubic_weights(fraction):
    """Keys cubic convolution weights (a = -0.5) for samples -1, 0, 1 and 2 around a fractional position."""
    a = -0.5

    def kernel(distance):
        distance = abs(distance)
        if distance < 1:
            return (a + 2) * distance ** 3 - (a + 3) * distance ** 2 + 1
        if distance < 2:
            return a * distance ** 3 - 5 * a * distance ** 2 + 8 * a * distance - 4 * a
        return 0.0

    return [kernel(fraction + 1), kernel(fraction), kernel(fraction - 1), kernel(fraction - 2)]


def smooth_noise(rng, height, width, passes):
    """Unit-variance random texture, smoothed by repeated 3x3 box filters."""
    field = [[rng.gauss(0.0, 1.0) for _ in range(width)] for _ in range(height)]
    for _ in range(passes):
        rows = [[sum(line[max(0, x - 1):x + 2]) / len(line[max(0, x - 1):x + 2]) for x in range(width)]
                for line in field]
        field = [[sum(rows[yy][x] for yy in range(max(0, y - 1), min(height, y + 2)))
                  / (min(height, y + 2) - max(0, y - 1)) for x in range(width)] for y in range(height)]
    count = height * width
    mean = sum(map(sum, field)) / count
    spread = math.sqrt(sum((value - mean) ** 2 for line in field for value in line) / count) or 1.0
    return [[(value - mean) / spread for value in line] for line in field]


def soft_step(distance, edge):
    """1 inside (negative distance), 0 outside, with a logistic edge of the given width in pixels."""
    argument = max(-40.0, min(40.0, distance / edge))
    return 1.0 / (1.0 + math.exp(argument))


def scene_canvas(rng, height, width, level, gradient, warm_objects, texture, variation, object_size):
    """A thermal scene in counts (floats): background, gradient, smooth variation, texture and warm objects.

    warm_objects is a count of random ellipses or a list of (centre_x, centre_y, radius_x, radius_y, contrast,
    edge width) in canvas pixels.
    """
    canvas = [[level + gradient[0] * (x - width / 2) + gradient[1] * (y - height / 2) for x in range(width)]
              for y in range(height)]
    if variation:
        waves = [(rng.uniform(0, 2 * math.pi), 2 * math.pi / rng.uniform(50, 160), rng.uniform(0, 2 * math.pi))
                 for _ in range(3)]
        for y in range(height):
            for x in range(width):
                canvas[y][x] += variation * sum(
                    math.cos(frequency * (x * math.cos(angle) + y * math.sin(angle)) + phase) / 3
                    for angle, frequency, phase in waves)
    if texture:
        field = smooth_noise(rng, height, width, 2)
        for y in range(height):
            for x in range(width):
                canvas[y][x] += texture * field[y][x]
    if isinstance(warm_objects, int):
        warm_objects = [(rng.uniform(0.3, 0.7) * width, rng.uniform(0.3, 0.7) * height,
                         rng.uniform(0.5, 1.0) * object_size, rng.uniform(0.5, 1.0) * object_size,
                         rng.choice((-1, 1, 1, 1)) * rng.uniform(250, 1500), rng.uniform(0.6, 1.5))
                        for _ in range(warm_objects)]
    for centre_x, centre_y, radius_x, radius_y, contrast, edge in warm_objects:
        for y in range(max(0, int(centre_y - radius_y - 12)), min(height, int(centre_y + radius_y + 12))):
            for x in range(max(0, int(centre_x - radius_x - 12)), min(width, int(centre_x + radius_x + 12))):
                radial = math.hypot((x - centre_x) / radius_x, (y - centre_y) / radius_y)
                canvas[y][x] += contrast * soft_step((radial - 1.0) * min(radius_x, radius_y), edge)
    return canvas


def shift_canvas(canvas, margin, offset_x, offset_y):
    """The 160x120 window of the canvas for a scene moved by (offset_x, offset_y) pixels, cubic resampled."""
    start_x = margin - offset_x
    start_y = margin - offset_y
    base_x = math.floor(start_x)
    base_y = math.floor(start_y)
    weights_x = cubic_weights(start_x - base_x)
    weights_y = cubic_weights(start_y - base_y)
    rows = []
    for y in range(FRAME_ROWS + 3):
        line = canvas[base_y - 1 + y]
        rows.append([sum(weights_x[t] * line[base_x - 1 + x + t] for t in range(4)) for x in range(FRAME_COLS)])
    return [[sum(weights_y[t] * rows[y + t][x] for t in range(4)) for x in range(FRAME_COLS)]
            for y in range(FRAME_ROWS)]


def tremor_offsets(count, seed, amplitude=0.8):
    """Scene offsets in pixels of a hand tremor near 10 Hz at 60 frames a second, frame 0 at (0, 0)."""
    rng = random.Random(seed)
    phase_x = rng.uniform(0, 2 * math.pi)
    phase_y = rng.uniform(0, 2 * math.pi)
    rate = 2 * math.pi * rng.uniform(8.0, 12.0) / 60.0
    drift_x = drift_y = 0.0
    offsets = []
    for frame in range(count):
        offsets.append((amplitude * math.sin(rate * frame + phase_x) + drift_x,
                        amplitude * math.sin(0.9 * rate * frame + phase_y) + drift_y))
        drift_x += rng.gauss(0.0, 0.15)
        drift_y += rng.gauss(0.0, 0.15)
    first_x, first_y = offsets[0]
    return [(x - first_x, y - first_y) for x, y in offsets]


def make_scene(offsets, seed=1, level=7200.0, gradient=(0.0, 0.0), warm_objects=5, texture=25.0, variation=150.0,
               object_size=14.0, noise=6.0, high_bits=False):
    """Frames of a thermal scene moved by the given (x, y) offsets in pixels, as rows of 16-bit pixels.

    A positive offset moves the scene towards higher indices, so the true shift of frame k in sixteenths is
    16 times its offset minus that of frame 0. Counts are clipped to 14 bits; with high_bits, bits 15:14 of
    every pixel are filled at random.
    """
    rng = random.Random(seed)
    reach = max([abs(value) for offset in offsets for value in offset] + [0.0])
    margin = int(math.ceil(reach)) + 4
    canvas = scene_canvas(rng, FRAME_ROWS + 2 * margin, FRAME_COLS + 2 * margin, level, gradient, warm_objects,
                          texture, variation, object_size)
    frames = []
    for offset_x, offset_y in offsets:
        window = shift_canvas(canvas, margin, offset_x, offset_y)
        frame = []
        for line in window:
            row = []
            for value in line:
                count = max(0, min(PIXEL_MASK, math.floor(value + rng.gauss(0.0, noise) + 0.5) if noise
                                   else math.floor(value + 0.5)))
                if high_bits:
                    count |= rng.randrange(4) << 14
                row.append(count)
            frame.append(row)
        frames.append(frame)
    return frames

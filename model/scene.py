# ============================================================================
# scene.py : synthetic star fields and integer frame renderer
# ============================================================================

import math
import random
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Frame description
# ----------------------------------------------------------------------------

KIND_STAR = 1
KIND_BOXES = 2

PIXEL_MAX = 4095
LFSR_TAPS = 0xB400

# One quarter-pixel step of a star image is a blend of the binomial kernel
# and its copy shifted by one pixel, so every weight is a small integer.
BINOMIAL = (1, 4, 6, 4, 1)
KERNEL_SHIFT = 12


@dataclass
class Star:
    x: int
    y: int
    phase_x: int
    phase_y: int
    amplitude: int


@dataclass
class Boxes:
    x: int
    y: int
    width: int
    height: int
    count_x: int = 1
    count_y: int = 1
    pitch_x: int = 0
    pitch_y: int = 0
    value: int = 0


@dataclass
class Frame:
    width: int
    height: int
    pedestal: int = 0
    noise_bits: int = 0
    seed: int = 1
    objects: list = field(default_factory=list)


def kernel_taps(phase):
    taps = []
    for i in range(6):
        here = BINOMIAL[i] if i < 5 else 0
        left = BINOMIAL[i - 1] if i > 0 else 0
        taps.append((4 - phase) * here + phase * left)
    return taps


def lfsr_step(state):
    if state & 1:
        return (state >> 1) ^ LFSR_TAPS
    return state >> 1


# ----------------------------------------------------------------------------
# Renderer
# ----------------------------------------------------------------------------

def object_sums(frame):
    sums = [[0] * frame.width for _ in range(frame.height)]

    for item in frame.objects:
        if isinstance(item, Star):
            taps_x = kernel_taps(item.phase_x)
            taps_y = kernel_taps(item.phase_y)
            for j in range(6):
                row = item.y - 2 + j
                if row < 0 or row >= frame.height:
                    continue
                for i in range(6):
                    column = item.x - 2 + i
                    if column < 0 or column >= frame.width:
                        continue
                    weight = taps_x[i] * taps_y[j]
                    sums[row][column] += (item.amplitude * weight) >> KERNEL_SHIFT
        else:
            for gy in range(item.count_y):
                for gx in range(item.count_x):
                    left = item.x + gx * item.pitch_x
                    top = item.y + gy * item.pitch_y
                    for row in range(top, min(top + item.height, frame.height)):
                        for column in range(left, min(left + item.width, frame.width)):
                            sums[row][column] += item.value

    return sums


def render(frame):
    """Pixel rows of a frame, in raster order as the sensor sends them."""
    sums = object_sums(frame)
    noise_mask = (1 << frame.noise_bits) - 1
    state = frame.seed
    rows = []

    for y in range(frame.height):
        row = []
        for x in range(frame.width):
            state = lfsr_step(state)
            value = frame.pedestal + (state & noise_mask) + sums[y][x]
            row.append(min(value, PIXEL_MAX))
        rows.append(row)

    return rows


# ----------------------------------------------------------------------------
# Sky, camera and rotation
# ----------------------------------------------------------------------------

# Only +, -, *, / and sqrt touch floats here, so star positions are the same
# on every IEEE machine and the generated cases stay reproducible.

@dataclass
class Camera:
    width: int
    height: int
    center_x: int          # unsigned 11.9
    center_y: int          # unsigned 11.9
    focal_length: int      # unsigned 13.9


def normalize(vector):
    norm = math.sqrt(sum(c * c for c in vector))
    return tuple(c / norm for c in vector)


def catalogue(count, seed, half_width, amplitude_low, amplitude_high):
    """Random directions within a square field of view of tangent half_width."""
    generator = random.Random(seed)
    scale = 1 << 20
    stars = []

    for _ in range(count):
        u = generator.randrange(-scale, scale) / scale * half_width
        v = generator.randrange(-scale, scale) / scale * half_width
        amplitude = generator.randrange(amplitude_low, amplitude_high)
        stars.append((normalize((u, v, 1.0)), amplitude))

    return stars


def rotation(q0, q1, q2, q3):
    return normalize((q0, q1, q2, q3))


def rotate(q, vector):
    w, a, b, c = q
    x, y, z = vector
    tx = 2 * (b * z - c * y)
    ty = 2 * (c * x - a * z)
    tz = 2 * (a * y - b * x)
    return (x + w * tx + (b * tz - c * ty),
            y + w * ty + (c * tx - a * tz),
            z + w * tz + (a * ty - b * tx))


def project(camera, stars, q=(1.0, 0.0, 0.0, 0.0), margin=3):
    """Star images of a catalogue seen through the camera after rotation q."""
    focal = camera.focal_length / 512
    images = []

    for direction, amplitude in stars:
        x, y, z = rotate(q, direction)
        if z <= 0:
            continue
        column = camera.center_x / 512 + focal * x / z
        row = camera.center_y / 512 + focal * y / z
        quarter_x = math.floor(column * 4 + 0.5)
        quarter_y = math.floor(row * 4 + 0.5)
        star = Star(quarter_x >> 2, quarter_y >> 2, quarter_x & 3, quarter_y & 3, amplitude)
        if margin <= star.x < camera.width - margin - 1 and margin <= star.y < camera.height - margin - 1:
            images.append(star)

    return images

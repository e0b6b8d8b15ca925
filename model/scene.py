import numpy as np

# The canvas is larger than the frame, so a moved frame brings new content in at its edges
CANVAS = 256
FRAME = 128


def _smooth_noise(rng, size, scale):
    """White noise low-pass filtered with a Gaussian of `scale` pixels, unit variance."""
    noise = rng.standard_normal((size, size))
    freq = np.fft.fftfreq(size)
    gain = np.exp(-2 * (np.pi * scale) ** 2 * (freq[:, None] ** 2 + freq[None, :] ** 2))
    field = np.real(np.fft.ifft2(np.fft.fft2(noise) * gain))
    field -= field.mean()
    return field / field.std()


def _vessel(canvas, rng, start, heading, length, width, depth, branch=True):
    """Darken a wandering curve with a Gaussian cross-section; it may fork once."""
    size = canvas.shape[0]
    sigma = width / 2.355
    reach = int(np.ceil(4 * sigma)) + 1
    distance = np.full(canvas.shape, np.inf)
    y, x = start
    bend = rng.uniform(-0.006, 0.006)
    fork = int(rng.uniform(0.2, 0.6) * length) if branch else -1
    for step in range(int(length)):
        if step == fork:
            side = rng.choice((-1, 1)) * rng.uniform(0.4, 0.9)
            _vessel(canvas, rng, (y, x), heading + side, length - step, 0.7 * width, 0.8 * depth, False)
        iy, ix = int(round(y)), int(round(x))
        y0, y1 = max(iy - reach, 0), min(iy + reach + 1, size)
        x0, x1 = max(ix - reach, 0), min(ix + reach + 1, size)
        if y0 < y1 and x0 < x1:
            yy, xx = np.mgrid[y0:y1, x0:x1]
            local = (yy - y) ** 2 + (xx - x) ** 2
            distance[y0:y1, x0:x1] = np.minimum(distance[y0:y1, x0:x1], local)
        heading += bend + rng.normal(0, 0.01)
        y += np.sin(heading)
        x += np.cos(heading)
    canvas -= depth * np.exp(-distance / (2 * sigma ** 2))


def make_scene(seed, size=CANVAS, vessels=5, texture=10.0, background=8.0, grain=0.7):
    """Retina-like float scene: background near 100, fine texture, dark vessels."""
    rng = np.random.default_rng(seed)
    scene = 100 + background * _smooth_noise(rng, size, 32)
    scene += texture * _smooth_noise(rng, size, grain)
    disc = rng.uniform(0.2, 0.8, 2) * size
    for _ in range(vessels):
        heading = rng.uniform(0, 2 * np.pi)
        start = disc + rng.uniform(-6, 6, 2)
        _vessel(scene, rng, start, heading, size, rng.uniform(3.0, 6.0), rng.uniform(25, 40))
    return scene


def sample(scene, dy=0.0, dx=0.0, angle=0.0, origin=None):
    """128 x 128 8-bit frame of `scene` moved by (dy, dx) and rotated by `angle` radians.

    A feature at frame position (y, x) in the unmoved frame appears at
    (y + dy, x + dx) in the moved one. A small positive angle moves lines
    below the frame centre to the right (dx grows by `angle` per line).
    """
    size = scene.shape[0]
    if origin is None:
        origin = ((size - FRAME) // 2, (size - FRAME) // 2)
    yy, xx = np.mgrid[0:FRAME, 0:FRAME].astype(float)
    centre = (FRAME - 1) / 2
    vy, vx = yy - dy - centre, xx - dx - centre
    cos, sin = np.cos(angle), np.sin(angle)
    sy = cos * vy + sin * vx + centre + origin[0]
    sx = -sin * vy + cos * vx + centre + origin[1]
    y0 = np.clip(np.floor(sy).astype(int), 0, size - 2)
    x0 = np.clip(np.floor(sx).astype(int), 0, size - 2)
    fy, fx = sy - y0, sx - x0
    value = ((1 - fy) * (1 - fx) * scene[y0, x0] + (1 - fy) * fx * scene[y0, x0 + 1]
             + fy * (1 - fx) * scene[y0 + 1, x0] + fy * fx * scene[y0 + 1, x0 + 1])
    return np.clip(np.floor(value + 0.5), 0, 255).astype(np.uint8)


def frame_pair(seed, dy=0.0, dx=0.0, angle=0.0):
    """(reference, moved) frames of one seeded scene."""
    scene = make_scene(seed)
    return sample(scene), sample(scene, dy, dx, angle)

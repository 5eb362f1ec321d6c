"""Synthetic 4:2:0 test pictures for encoding with an outside HEVC encoder.

Every picture is computed from closed-form patterns and a hashed noise field, so
a sequence is the same on every machine and every numpy version.
"""

import numpy as np


# NOISE

def hash_noise(x, y, frame, seed):
    """Uniform values in [0, 1) from integer coordinates, by integer hashing."""
    value = (x.astype(np.uint32) * np.uint32(0x9E3779B1)
             ^ y.astype(np.uint32) * np.uint32(0x85EBCA77)
             ^ np.uint32((frame * 0xC2B2AE3D + seed * 0x27D4EB2F) & 0xFFFFFFFF))
    value ^= value >> np.uint32(15)
    value *= np.uint32(0x2C1B3C6D)
    value ^= value >> np.uint32(12)
    value *= np.uint32(0x297A2D39)
    value ^= value >> np.uint32(15)
    return (value >> np.uint32(8)).astype(np.float64) / float(1 << 24)


def smooth_noise(x, y, frame, seed, cell):
    """Value noise on a grid of cell samples, bilinear between grid points."""
    gx = x / cell
    gy = y / cell
    x0 = np.floor(gx)
    y0 = np.floor(gy)
    fx = gx - x0
    fy = gy - y0
    fx = fx * fx * (3 - 2 * fx)
    fy = fy * fy * (3 - 2 * fy)
    x0 = x0.astype(np.int64) & 0xFFFF
    y0 = y0.astype(np.int64) & 0xFFFF
    corner = [[hash_noise(x0 + i, y0 + j, frame, seed) for i in (0, 1)] for j in (0, 1)]
    top = corner[0][0] * (1 - fx) + corner[0][1] * fx
    bottom = corner[1][0] * (1 - fx) + corner[1][1] * fx
    return top * (1 - fy) + bottom * fy


# SCENE

def coverage_disc(x, y, cx, cy, radius):
    return np.clip(radius - np.hypot(x - cx, y - cy) + 0.5, 0.0, 1.0)


def coverage_box(x, y, left, top, width, height):
    horizontal = np.clip(np.minimum(x - left + 0.5, left + width - x + 0.5), 0.0, 1.0)
    vertical = np.clip(np.minimum(y - top + 0.5, top + height - y + 0.5), 0.0, 1.0)
    return horizontal * vertical


class Scene:
    """A panning textured background with moving objects, sampled per plane.

    detail scales the texture contrast and noise scales the per-frame sensor
    noise, both in 8-bit code values.
    """

    def __init__(self, width, height, seed=1, detail=1.0, noise=2.0, pan=(0.75, 0.25)):
        self.width = width
        self.height = height
        self.seed = seed
        self.detail = detail
        self.noise = noise
        self.pan = pan

    def plane(self, frame, component):
        subsample = 1 if component == 0 else 2
        rows = self.height // subsample
        columns = self.width // subsample
        y, x = np.mgrid[0:rows, 0:columns].astype(np.float64)
        x = (x + 0.5) * subsample - 0.5
        y = (y + 0.5) * subsample - 0.5

        value = self.background(x, y, frame, component)
        for alpha, colour in self.objects(x, y, frame, component):
            value = value * (1 - alpha) + colour * alpha

        grain = hash_noise(x.astype(np.int64) & 0xFFFF, y.astype(np.int64) & 0xFFFF,
                           frame, self.seed * 3 + component)
        grain += hash_noise(x.astype(np.int64) & 0xFFFF, y.astype(np.int64) & 0xFFFF,
                            frame, self.seed * 3 + component + 101)
        value += (grain - 1.0) * self.noise * (1.0 if component == 0 else 0.5)
        return value

    def background(self, x, y, frame, component):
        # Camera pan over the whole background
        u = x + self.pan[0] * frame
        v = y + self.pan[1] * frame
        d = self.detail
        if component == 0:
            value = 70 + 90 * u / self.width + 40 * v / self.height
            value += d * 18 * np.sin(u * 0.21 + v * 0.07) * np.cos(v * 0.13)
            value += d * 10 * np.sin((u - v) * 0.9)
            value += d * 36 * (smooth_noise(u, v, 0, self.seed, 11.0) - 0.5)
            stripes = coverage_box(u, v, self.width * 0.55, self.height * 0.08, self.width * 0.3, self.height * 0.25)
            value += stripes * d * 45 * np.sign(np.sin(u * 1.3))
            checker = coverage_box(u, v, self.width * 0.05, self.height * 0.6, self.width * 0.25, self.height * 0.3)
            value += checker * d * 40 * ((np.floor(u / 6) + np.floor(v / 6)) % 2 - 0.5)
            return value
        centre = 128 + (12 if component == 1 else -10) * np.sin(u * 0.02 + component)
        centre += d * 14 * (smooth_noise(u, v, 0, self.seed + 7 * component, 23.0) - 0.5)
        return centre + 20 * (v / self.height - 0.5) * (1 if component == 1 else -1)

    def objects(self, x, y, frame, component):
        w = self.width
        h = self.height
        colours = {0: (200, 40, 150), 1: (90, 170, 110), 2: (180, 100, 160)}

        # Disc moving right with a radial texture
        cx = w * 0.2 + 2.5 * frame
        cy = h * 0.35 + 0.5 * frame
        alpha = coverage_disc(x, y, cx, cy, min(w, h) * 0.16)
        ring = np.cos(np.hypot(x - cx, y - cy) * 0.8)
        yield alpha, colours[component][0] + (self.detail * 25 * ring if component == 0 else 0)

        # Box moving diagonally with a texture fixed to the box
        left = w * 0.6 - 1.75 * frame
        top = h * 0.55 - 1.25 * frame
        alpha = coverage_box(x, y, left, top, w * 0.18, h * 0.22)
        texture = np.sin((x - left) * 0.5) * np.sin((y - top) * 0.35)
        yield alpha, colours[component][1] + (self.detail * 35 * texture if component == 0 else 8 * texture)

        # Small bright box moving whole samples, with its own noise texture
        left = w * 0.1 + 3 * frame
        top = h * 0.12 + 2 * frame
        alpha = coverage_box(x, y, np.floor(left), np.floor(top), w * 0.08, h * 0.1)
        speckle = hash_noise((x - np.floor(left)).astype(np.int64) & 0xFFFF,
                             (y - np.floor(top)).astype(np.int64) & 0xFFFF, 0, self.seed + 55)
        yield alpha, colours[component][2] + (self.detail * 30 * (speckle - 0.5) if component == 0 else 0)

    def picture(self, frame, bit_depth=8):
        scale = 1 << (bit_depth - 8)
        top = (1 << bit_depth) - 1
        return [np.clip(np.rint(self.plane(frame, c) * scale), 0, top).astype(np.uint16) for c in range(3)]


# FILES

def write_yuv(path, pictures, bit_depth=8):
    """Write planar 4:2:0 frames: one byte a sample up to 8 bits, else two bytes little-endian."""
    sample_type = np.uint8 if bit_depth <= 8 else np.dtype("<u2")
    with open(path, "wb") as handle:
        for planes in pictures:
            for plane in planes:
                handle.write(np.ascontiguousarray(plane.astype(sample_type)).tobytes())


def sequence(width, height, frames, bit_depth=8, **scene_options):
    scene = Scene(width, height, **scene_options)
    return [scene.picture(frame, bit_depth) for frame in range(frames)]

# ----------------------------------------------------------------------------
# lcc_scenes.py  Seeded test scenes in integer arithmetic
# ----------------------------------------------------------------------------

MASK64 = (1 << 64) - 1
CANVAS_W = 160
CANVAS_H = 64


class Rng:
    """splitmix64, so scenes regenerate byte for byte on any Python."""

    def __init__(self, *seed):
        self.state = 0
        for part in seed:
            self.state = (self.state * 1000003 + part + 1) & MASK64
            self.next()

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n

    def between(self, lo, hi):
        return lo + self.below(hi - lo + 1)


def clamp(value):
    return max(0, min(255, value))


def blank(width, height, value=0):
    return [[value] * width for _ in range(height)]


# ----------------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------------

def value_noise(rng, width, height, cell):
    columns = width // cell + 2
    rows = height // cell + 2
    lattice = [[rng.below(256) for _ in range(columns)] for _ in range(rows)]
    area = cell * cell
    field = []
    for y in range(height):
        gy, fy = divmod(y, cell)
        line = []
        for x in range(width):
            gx, fx = divmod(x, cell)
            a = lattice[gy][gx]
            b = lattice[gy][gx + 1]
            c = lattice[gy + 1][gx]
            d = lattice[gy + 1][gx + 1]
            line.append((a * (cell - fx) * (cell - fy) + b * fx * (cell - fy)
                         + c * (cell - fx) * fy + d * fx * fy) // area)
        field.append(line)
    return field


def texture(seed, width=CANVAS_W, height=CANVAS_H):
    """Smooth random field with a ramp and a few hard-edged blocks."""
    rng = Rng(seed, 1)
    coarse = value_noise(rng, width, height, 16)
    middle = value_noise(rng, width, height, 7)
    fine = value_noise(rng, width, height, 3)
    ramp = rng.between(-48, 48)
    canvas = []
    for y in range(height):
        line = []
        for x in range(width):
            v = (2 * coarse[y][x] + middle[y][x] + fine[y][x]) // 4
            v = 128 + 2 * (v - 128) + ramp * (x - width // 2) // width
            line.append(clamp(v))
        canvas.append(line)
    for _ in range(rng.between(3, 6)):
        x0 = rng.below(width - 8)
        y0 = rng.below(height - 6)
        w = rng.between(6, 24)
        h = rng.between(4, 14)
        offset = rng.between(-90, 90)
        for y in range(y0, min(height, y0 + h)):
            for x in range(x0, min(width, x0 + w)):
                canvas[y][x] = clamp(canvas[y][x] + offset)
    return canvas


def crop(canvas, ox, oy, width=64, height=32):
    return [list(canvas[oy + y][ox:ox + width]) for y in range(height)]


def mirror(image):
    return [list(reversed(row)) for row in image]


def flat(value, width=64, height=32):
    return blank(width, height, value)


def fog(image, seed, contrast=8):
    """Low contrast veil over an image, with a little grain."""
    rng = Rng(seed, 7)
    return [[clamp(140 + (v - 128) // contrast + rng.between(-1, 1)) for v in row] for row in image]


def add_grain(image, seed, amplitude):
    rng = Rng(seed, 11)
    return [[clamp(v + rng.between(-amplitude, amplitude)) for v in row] for row in image]


def ramp(width=64, height=32, vertical=False):
    return [[clamp((y * 255) // (height - 1) if vertical else (x * 255) // (width - 1))
             for x in range(width)] for y in range(height)]


def speckle(seed, count, level=100, base=None, width=64, height=32):
    """count pixels one step above or below level, on a flat image or on base."""
    rng = Rng(seed, 13)
    image = [list(row) for row in base] if base else blank(width, height, level)
    for _ in range(count):
        image[rng.below(height)][rng.below(width)] = level + rng.between(0, 1) * 2 - 1
    return image


def stretch(image, gain, level=100):
    """Contrast stretched about level, as a display that amplifies its input."""
    return [[clamp(level + gain * (v - level)) for v in row] for row in image]


def signature_blocks(seed, image, gain, steps=2):
    """Adds gain times a step from -steps to steps to each signature block."""
    rng = Rng(seed, 17)
    out = [list(row) for row in image]
    for i in range(4):
        for j in range(4):
            offset = gain * rng.between(-steps, steps)
            for y in range(4 + 6 * i, 10 + 6 * i):
                for x in range(8 + 12 * j, 20 + 12 * j):
                    out[y][x] = clamp(out[y][x] + offset)
    return out


# ----------------------------------------------------------------------------
# Moving scenes
# ----------------------------------------------------------------------------

class Scene:
    """A canvas panned frame by frame, with moving blocks and grain."""

    def __init__(self, seed, pan=(3, 1), grain=20, movers=3, fogged=False):
        self.seed = seed
        self.canvas = texture(seed)
        self.pan = pan
        self.grain = grain
        self.fogged = fogged
        rng = Rng(seed, 3)
        self.movers = []
        for _ in range(movers):
            self.movers.append((rng.below(CANVAS_W - 20), rng.below(CANVAS_H - 10),
                                rng.between(-9, 9), rng.between(-3, 3),
                                rng.between(8, 14), rng.between(5, 9), rng.between(-120, 120)))
        self.cache = {}

    def origin(self, k):
        return 16 + self.pan[0] * k, 8 + self.pan[1] * k

    def render(self, k):
        if k in self.cache:
            return self.cache[k]
        frame = [list(row) for row in self.canvas]
        for x0, y0, vx, vy, w, h, offset in self.movers:
            px = (x0 + vx * k) % (CANVAS_W - w)
            py = (y0 + vy * k) % (CANVAS_H - h)
            for y in range(py, py + h):
                for x in range(px, px + w):
                    frame[y][x] = clamp(frame[y][x] + offset)
        if self.grain:
            frame = add_grain(frame, self.seed * 1000 + k, self.grain)
        if self.fogged:
            frame = fog(frame, self.seed * 1000 + k)
        self.cache[k] = frame
        return frame

    def camera(self, k):
        ox, oy = self.origin(k)
        return crop(self.render(k), ox, oy)

    def display(self, k, dx=0, dy=0, flip=0):
        """What a display shows when it carries frame k at this hypothesis."""
        ox, oy = self.origin(k)
        view = crop(self.render(k), ox + dx, oy + dy)
        return mirror(view) if flip else view

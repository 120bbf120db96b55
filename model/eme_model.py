import math
from dataclasses import dataclass, field, replace

MAP_SIZE = 128
STRIP = 16
TILES = 8
CELLS = MAP_SIZE * MAP_SIZE
NO_DATA = -0x8000
IMAGE_WIDTH = 64
IMAGE_HEIGHT = 48
PIXELS = IMAGE_WIDTH * IMAGE_HEIGHT
DEPTH_BEATS = 192
MEAS_BEATS = 2048
FRAME_BEATS = 1 + DEPTH_BEATS + MEAS_BEATS
LAYER_BEATS = 2048

# beat flags of a case file
FLAG_LAST = 1
FLAG_START_BEFORE = 2
FLAG_START_DURING = 4

# tile registers in ring address order
REGISTERS = ("fx", "fy", "cx", "cy", "near", "margin", "clear_step", "drift_step", "clear_limit")
DEFAULTS = (0x2000, 0x2000, 0x2000, 0x1800, 100, 50, 400, 25, 10000)
NODE_TOP = 8
NODE_ALL_TILES = 15
COMMIT_ADDRESS = 9

# ERROR register bits
ERROR_IGNORED_START = 0
ERROR_EARLY_LAST = 1
ERROR_MISSING_LAST = 2
ERROR_DISCARDED = 3
ERROR_SEQUENCE = 4

WAIT = "wait"
OPEN = "open"
DISCARD = "discard"


def rdiv(n, d):
    if n < 0:
        return -((-2 * n + d) // (2 * d))
    return (2 * n + d) // (2 * d)


def rshift(n, k):
    return rdiv(n, 1 << k)


def rsqrt(m):
    s = math.isqrt(m)
    if m - s * s > s:
        return s + 1
    return s


def sat255(x):
    return min(x, 255)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def delta16(new, old):
    return signed(new - old, 16)


@dataclass
class Parameters:
    fx: int = DEFAULTS[0]
    fy: int = DEFAULTS[1]
    cx: int = DEFAULTS[2]
    cy: int = DEFAULTS[3]
    near: int = DEFAULTS[4]
    margin: int = DEFAULTS[5]
    clear_step: int = DEFAULTS[6]
    drift_step: int = DEFAULTS[7]
    clear_limit: int = DEFAULTS[8]


@dataclass
class Header:
    rotation: tuple
    translation: tuple
    ox: int
    oy: int
    number: int

    def encode(self):
        word = 0
        for index, term in enumerate(self.rotation):
            word |= (term & 0xFFFF) << (16 * index)
        for index, term in enumerate(self.translation):
            word |= (term & 0xFFFFFF) << (144 + 24 * index)
        word |= (self.ox & 0xFFFF) << 216
        word |= (self.oy & 0xFFFF) << 232
        word |= (self.number & 0xFF) << 248
        return word

    @classmethod
    def decode(cls, word):
        rotation = tuple(signed(word >> (16 * index), 16) for index in range(9))
        translation = tuple(signed(word >> (144 + 24 * index), 24) for index in range(3))
        ox = (word >> 216) & 0xFFFF
        oy = (word >> 232) & 0xFFFF
        number = (word >> 248) & 0xFF
        return cls(rotation, translation, ox, oy, number)


def encode_cell(height, variance):
    return (variance & 0xFFFF) << 16 | (height & 0xFFFF)


def decode_cell(word):
    return signed(word, 16), (word >> 16) & 0xFFFF


def encode_depth(depth):
    beats = []
    for beat in range(DEPTH_BEATS):
        word = 0
        for index in range(16):
            word |= (depth[16 * beat + index] & 0xFFFF) << (16 * index)
        beats.append(word)
    return beats


def decode_depth(beats):
    depth = []
    for word in beats:
        for index in range(16):
            depth.append((word >> (16 * index)) & 0xFFFF)
    return depth


def encode_measurements(height, variance):
    # height and variance indexed [logical row][physical column]
    beats = []
    for row in range(MAP_SIZE):
        for column in range(STRIP):
            word = 0
            for tile in range(TILES):
                physical = STRIP * tile + column
                word |= encode_cell(height[row][physical], variance[row][physical]) << (32 * tile)
            beats.append(word)
    return beats


def ring_packet(node, address, data, write=True):
    return (int(write) << 31) | (node & 0xF) << 24 | (address & 0xFF) << 16 | (data & 0xFFFF)


def scroll_clear(origin, previous, clear_all):
    # whole map, then column and row ranges that entered
    if not clear_all:
        dx = delta16(origin[0], previous[0])
        dy = delta16(origin[1], previous[1])
        clear_all = abs(dx) >= MAP_SIZE or abs(dy) >= MAP_SIZE
    if clear_all:
        return True, (0, MAP_SIZE), (0, MAP_SIZE)
    columns = (0, 0)
    rows = (0, 0)
    if dx > 0:
        columns = (MAP_SIZE - dx, MAP_SIZE)
    elif dx < 0:
        columns = (0, -dx)
    if dy > 0:
        rows = (MAP_SIZE - dy, MAP_SIZE)
    elif dy < 0:
        rows = (0, -dy)
    return False, columns, rows


def fuse(height, variance, z, w):
    if z == NO_DATA:
        return height, variance, "unmeasured"
    if height == NO_DATA:
        return z, w, "adopted"
    if variance + w == 0:
        return height, variance, "zero gain"
    gain = rdiv(variance << 15, variance + w)
    height = height + rshift(gain * (z - height), 15)
    variance = rshift(gain * w, 15)
    return height, variance, "fused"


def project(header, parameters, column, row, height):
    # pixel is None behind the camera and -1 outside the image
    point = (40 * column + 20, 40 * row + 20, height)
    rotation = header.rotation
    q = []
    for i in range(3):
        total = rotation[3 * i] * point[0] + rotation[3 * i + 1] * point[1] + rotation[3 * i + 2] * point[2]
        q.append(rshift(total, 14) + header.translation[i])
    if q[2] < max(parameters.near, 1):
        return q, None
    uq = rdiv(parameters.fx * q[0], q[2]) + parameters.cx
    vq = rdiv(parameters.fy * q[1], q[2]) + parameters.cy
    if not (0 <= uq < IMAGE_WIDTH * 256 and 0 <= vq < IMAGE_HEIGHT * 256):
        return q, -1
    return q, (vq >> 8) * IMAGE_WIDTH + (uq >> 8)


def visibility(height, variance, distance, depth, parameters):
    if distance + parameters.margin < depth:
        variance = min(variance + parameters.clear_step, 0xFFFF)
        if variance >= parameters.clear_limit:
            return NO_DATA, 0, "ray cleared"
        return height, variance, "ray passed"
    if distance > depth + parameters.margin:
        return height, min(variance + parameters.drift_step, 0xFFFF), "occluded"
    return height, variance, "agrees"


def update_cell(height, variance, z, w, column, row, cleared, header, parameters, depth):
    outcomes = []
    if cleared:
        height, variance = NO_DATA, 0
        outcomes.append("scroll cleared")
    height, variance, outcome = fuse(height, variance, z, w)
    outcomes.append(outcome)
    if height == NO_DATA:
        outcomes.append("empty")
        return height, variance, outcomes
    q, pixel = project(header, parameters, column, row, height)
    if pixel is None:
        outcomes.append("behind")
        return height, variance, outcomes
    if pixel < 0:
        outcomes.append("outside")
        return height, variance, outcomes
    if depth[pixel] == 0:
        outcomes.append("no return")
        return height, variance, outcomes
    height, variance, outcome = visibility(height, variance, q[2], depth[pixel], parameters)
    outcomes.append(outcome)
    if variance == 0xFFFF:
        outcomes.append("saturated")
    return height, variance, outcomes


# outcomes that rest on the looked-up depth
DECIDED = ("ray passed", "ray cleared", "occluded", "agrees")


def pass_one(heights, variances, header, previous_origin, clear_all, measurements, depth, parameters):
    # updates the physical map in place
    px = header.ox % MAP_SIZE
    py = header.oy % MAP_SIZE
    whole, columns, rows = scroll_clear((header.ox, header.oy), previous_origin, clear_all)
    counts = {}
    for beat, word in enumerate(measurements):
        row = beat // STRIP
        strip_column = beat % STRIP
        row_entered = rows[0] <= row < rows[1]
        base = ((py + row) % MAP_SIZE) * MAP_SIZE
        for tile in range(TILES):
            physical = STRIP * tile + strip_column
            column = (physical - px) % MAP_SIZE
            cleared = whole or row_entered or columns[0] <= column < columns[1]
            z, w = decode_cell(word >> (32 * tile))
            index = base + physical
            height, variance, outcomes = update_cell(
                heights[index], variances[index], z, w, column, row, cleared, header, parameters[tile], depth)
            heights[index] = height
            variances[index] = variance
            for outcome in outcomes:
                counts[outcome] = counts.get(outcome, 0) + 1
            if any(outcome in DECIDED for outcome in outcomes):
                counts[("decided", tile)] = counts.get(("decided", tile), 0) + 1
    counts["whole map cleared"] = int(whole)
    return counts


def plane_fit(cells):
    # cells are the valid (x, y, z, v) of one window
    zmin = min(cell[2] for cell in cells)
    zmax = max(cell[2] for cell in cells)
    sx = sy = sxx = sxy = syy = se = sxe = sye = see = 0
    weight = 0
    for x, y, z, v in cells:
        e = min(z - zmin, 1023)
        sx += x
        sy += y
        sxx += x * x
        sxy += x * y
        syy += y * y
        se += e
        sxe += x * e
        sye += y * e
        see += e * e
        weight += 4096 - min(v, 4095)
    n = len(cells)
    a = n * sxx - sx * sx
    b = n * sxy - sx * sy
    c = n * syy - sy * sy
    p = n * sxe - sx * se
    q = n * sye - sy * se
    r = n * see - se * se
    return dict(n=n, zmin=zmin, zmax=zmax, weight=weight, A=a, B=b, C=c, P=p, Q=q, R=r, D=a * c - b * b,
                gx=c * p - b * q, gy=a * q - b * p, E=c * p * p - 2 * b * p * q + a * q * q)


def plane_layers(cells, window):
    if not cells:
        return 0, 0, 0, 0
    fit = plane_fit(cells)
    n = fit["n"]
    d = fit["D"]
    step = sat255(rdiv(fit["zmax"] - fit["zmin"], 2))
    conf = sat255(rdiv(rdiv(255 * 256, window * window) * fit["weight"], 1 << 20))
    if n < 3 or d == 0:
        return 0, 0, step, conf
    slope_x = min(255, rdiv(8 * abs(fit["gx"]), 5 * d))
    slope_y = min(255, rdiv(8 * abs(fit["gy"]), 5 * d))
    slope = sat255(rsqrt(slope_x * slope_x + slope_y * slope_y))
    msr = (fit["R"] * d - fit["E"]) // (n * n * d)
    rough = sat255(rsqrt(msr))
    return slope, rough, step, conf


def layer_word(layers):
    slope, rough, step, conf = layers
    return slope | rough << 8 | step << 16 | conf << 24


def layer_grid(heights, variances, px, py, window):
    # indexed [logical row][logical column]
    half = (window - 1) // 2
    logical_heights = []
    logical_variances = []
    for row in range(MAP_SIZE):
        base = ((py + row) % MAP_SIZE) * MAP_SIZE
        order = [base + (px + column) % MAP_SIZE for column in range(MAP_SIZE)]
        logical_heights.append([heights[index] for index in order])
        logical_variances.append([variances[index] for index in order])
    offsets = range(-half, half + 1)
    grid = []
    for row in range(MAP_SIZE):
        window_rows = [(y, logical_heights[row + y], logical_variances[row + y])
                       for y in offsets if 0 <= row + y < MAP_SIZE]
        words = []
        for column in range(MAP_SIZE):
            cells = []
            for y, row_heights, row_variances in window_rows:
                for x in offsets:
                    index = column + x
                    if 0 <= index < MAP_SIZE:
                        z = row_heights[index]
                        if z != NO_DATA:
                            cells.append((x, y, z, row_variances[index]))
            words.append(layer_word(plane_layers(cells, window)))
        grid.append(words)
    return grid


def pass_two(heights, variances, px, py, window):
    grid = layer_grid(heights, variances, px, py, window)
    beats = []
    for row in range(MAP_SIZE):
        for strip_column in range(STRIP):
            word = 0
            for tile in range(TILES):
                column = (STRIP * tile + strip_column - px) % MAP_SIZE
                word |= grid[row][column] << (32 * tile)
            beats.append(word)
    return beats


@dataclass
class Frame:
    header: Header = None
    beats: list = field(default_factory=list)
    completed: bool = False
    clear_all: bool = False
    layers: list = None
    counts: dict = None
    parameters: list = None


class Engine:
    # power-up: both resets leave the defaults committed, and the first frame applies them
    def __init__(self, window=5):
        self.window = window
        self.registers = [Parameters() for _ in range(TILES)]
        self.committed = [Parameters() for _ in range(TILES)]
        self.active = [Parameters() for _ in range(TILES)]
        self.apply_pending = False
        self.heights = [NO_DATA] * CELLS
        self.variances = [0] * CELLS
        self.frames = []
        self.reset()

    def reset(self):
        # core reset alone: the nodes send their committed copies again, and the first frame applies them
        self.active = [Parameters() for _ in range(TILES)]
        self.apply_pending = True
        self.state = DISCARD
        self.clear_next = True
        self.previous_origin = None
        self.number_checked = False
        self.last_number = 0
        self.errors = 0
        self.discarded = 0
        self.current = None

    # a COMMIT is taken to settle long before the next transform load, which the case generator ensures
    def ring_write(self, packet):
        node = (packet >> 24) & 0xF
        address = (packet >> 16) & 0xFF
        data = packet & 0xFFFF
        if not packet >> 31:
            return
        if address == COMMIT_ADDRESS:
            if node == NODE_ALL_TILES:
                self.committed = [replace(item) for item in self.registers]
                self.apply_pending = True
            return
        if address >= len(REGISTERS):
            return
        if node == NODE_ALL_TILES:
            tiles = range(TILES)
        elif node < TILES:
            tiles = [node]
        else:
            return
        for tile in tiles:
            setattr(self.registers[tile], REGISTERS[address], data)

    def transform_load(self, frame):
        if self.apply_pending:
            self.active = [replace(item) for item in self.committed]
            self.apply_pending = False
        frame.parameters = self.active

    def frame_start(self):
        if self.state == OPEN:
            self.errors |= 1 << ERROR_IGNORED_START
            return
        self.state = OPEN
        self.current = Frame()
        self.frames.append(self.current)

    def abandon(self, error, state):
        self.errors |= 1 << error
        self.state = state
        self.clear_next = True
        self.number_checked = False
        self.current = None

    def accept(self, word, last):
        if self.state == DISCARD:
            self.errors |= 1 << ERROR_DISCARDED
            self.discarded += 1
            if last:
                self.state = WAIT
            return
        frame = self.current
        count = len(frame.beats)
        if count == 0:
            frame.header = Header.decode(word)
            if self.number_checked and frame.header.number != (self.last_number + 1) % 256:
                self.errors |= 1 << ERROR_SEQUENCE
            self.last_number = frame.header.number
            self.number_checked = True
        if count == 1 + DEPTH_BEATS:
            self.transform_load(frame)
        frame.beats.append(word)
        if count < FRAME_BEATS - 1:
            if last:
                self.abandon(ERROR_EARLY_LAST, WAIT)
            return
        if not last:
            self.abandon(ERROR_MISSING_LAST, DISCARD)
            return
        self.state = WAIT
        self.current = None
        self.process(frame)

    def offer(self, flags, word):
        if flags & FLAG_START_BEFORE:
            self.frame_start()
        if flags & FLAG_START_DURING:
            if self.state != OPEN or len(self.current.beats) == FRAME_BEATS - 1:
                raise ValueError("a frame_start during a beat is defined only inside an open frame")
            self.errors |= 1 << ERROR_IGNORED_START
        if self.state == WAIT:
            raise ValueError("a beat offered in Wait is never accepted")
        self.accept(word, bool(flags & FLAG_LAST))

    def run(self, beats):
        for flags, word in beats:
            self.offer(flags, word)

    def process(self, frame):
        header = frame.header
        depth = decode_depth(frame.beats[1:1 + DEPTH_BEATS])
        measurements = frame.beats[1 + DEPTH_BEATS:]
        frame.clear_all = self.clear_next
        frame.counts = pass_one(self.heights, self.variances, header, self.previous_origin,
                                self.clear_next, measurements, depth, frame.parameters)
        self.previous_origin = (header.ox, header.oy)
        self.clear_next = False
        frame.layers = pass_two(self.heights, self.variances, header.ox % MAP_SIZE, header.oy % MAP_SIZE,
                                self.window)
        frame.completed = True

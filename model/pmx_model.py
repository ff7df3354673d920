from dataclasses import dataclass

VRF_ENTRIES = 12

MASK24 = (1 << 24) - 1
COORD_MIN = -(1 << 23)
COORD_MAX = (1 << 23) - 1
DEPTH_MAX = (1 << 24) - 1
BIAS_MIN = -(1 << 24)
BIAS_MAX = (1 << 24) - 1
MAGNITUDE_MAX = (1 << 28) - 1

MODE_FILL = 0
MODE_LINE = 1
MODE_POINT = 2

KIND_TRIANGLE = 0
KIND_LINE = 1
KIND_POINT = 2

ITEM_BEAT = 0x0
ITEM_FACE = 0x1
ITEM_END = 0xF

# error bits
ERROR_VERTEX_SLOT = 1 << 0
ERROR_FACE_SLOT = 1 << 1
ERROR_FACE_UNWRITTEN = 1 << 2
ERROR_BEAT_SAME_SLOT = 1 << 3
ERROR_CREDIT_UNDERFLOW = 1 << 4
ERROR_CREDIT_LIMIT = 1 << 5

# register map
ADDRESS = {
    "ID": 0x00,
    "RASTER": 0x01,
    "SNAP": 0x02,
    "LINE_WIDTH": 0x03,
    "OFFSET_FACTOR": 0x04,
    "OFFSET_UNITS": 0x05,
    "CREDIT_LIMIT": 0x06,
    "ERROR": 0x07,
}

FIELD_MASK = {
    "RASTER": 0x3FF,
    "SNAP": 0x7,
    "LINE_WIDTH": 0xFFFF,
    "OFFSET_FACTOR": 0xFFFF,
    "OFFSET_UNITS": 0xFFFF,
    "CREDIT_LIMIT": 0x1FF,
}

# A configuration is a dict of register contents by name, as read back from the
# registers (OFFSET_FACTOR and OFFSET_UNITS as 16-bit patterns; negative ints are
# accepted too). Missing names take their reset values.
RESET_CONFIG = {
    "RASTER": 0,
    "SNAP": 4,
    "LINE_WIDTH": 0x0100,
    "OFFSET_FACTOR": 0,
    "OFFSET_UNITS": 0,
    "CREDIT_LIMIT": 32,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def make_config(**values):
    config = dict(RESET_CONFIG)
    for name, value in values.items():
        if name not in RESET_CONFIG:
            raise KeyError(name)
        config[name] = value & FIELD_MASK[name]
    return config


def raster_word(front_cw=0, cull=0, mode_front=0, mode_back=0,
                offset_fill=0, offset_line=0, offset_point=0):
    return (front_cw & 1
            | (cull & 3) << 1
            | (mode_front & 3) << 3
            | (mode_back & 3) << 5
            | (offset_fill & 1) << 7
            | (offset_line & 1) << 8
            | (offset_point & 1) << 9)


# applies (address, data) register writes and returns (config, errors)
def apply_writes(writes, config=None, errors=0):
    config = dict(RESET_CONFIG if config is None else config)
    names = {address: name for name, address in ADDRESS.items()}
    for address, data in writes:
        name = names.get(address & 0x3F)
        data &= 0xFFFFFFFF
        if name == "ERROR":
            errors &= ~data
        elif name == "CREDIT_LIMIT":
            if 1 <= data <= 256:
                config[name] = data
            else:
                errors |= ERROR_CREDIT_LIMIT
        elif name in FIELD_MASK:
            config[name] = data & FIELD_MASK[name]
    return config, errors


# records

@dataclass(frozen=True)
class Vertex:
    x: int
    y: int
    z: int
    size: int = 0


@dataclass(frozen=True)
class Face:
    slots: tuple
    edges: int = 7
    provoking: int = 0
    tag: int = 0


@dataclass(frozen=True)
class Beat:
    write: int
    slots: tuple
    vertices: tuple


@dataclass(frozen=True)
class End:
    pass


def pack_vertex(vertex):
    return ((vertex.x & MASK24)
            | (vertex.y & MASK24) << 24
            | (vertex.z & MASK24) << 48
            | (vertex.size & 0xFF) << 72)


def unpack_vertex(word):
    return Vertex(signed(word, 24), signed(word >> 24, 24), (word >> 48) & MASK24, (word >> 72) & 0xFF)


def as_vertex(vertex):
    if isinstance(vertex, int):
        return unpack_vertex(vertex)
    return vertex


def pack_face(face):
    word = 0
    for i, slot in enumerate(face.slots):
        word |= (slot & 0x1F) << (5 * i)
    return word | (face.edges & 7) << 15 | (face.provoking & 3) << 18 | (face.tag & 0xFFF) << 20


def unpack_face(word):
    slots = tuple((word >> (5 * i)) & 0x1F for i in range(3))
    return Face(slots, (word >> 15) & 7, (word >> 18) & 3, (word >> 20) & 0xFFF)


def pack_item(item, dep=0):
    if isinstance(item, Beat):
        vertex_bits = 0
        slot_bits = 0
        for i in range(2):
            vertex_bits |= pack_vertex(item.vertices[i]) << (80 * i)
            slot_bits |= (item.slots[i] & 0x1F) << (5 * i)
        return ITEM_BEAT << 188 | (dep & 0xFFFF) << 172 | (item.write & 3) << 170 | slot_bits << 160 | vertex_bits
    if isinstance(item, Face):
        return ITEM_FACE << 188 | (dep & 0xFFFF) << 172 | pack_face(item)
    return ITEM_END << 188


# returns (item, dep)
def unpack_item(word):
    kind = word >> 188
    dep = (word >> 172) & 0xFFFF
    if kind == ITEM_BEAT:
        slots = ((word >> 160) & 0x1F, (word >> 165) & 0x1F)
        vertices = (unpack_vertex(word & ((1 << 80) - 1)), unpack_vertex((word >> 80) & ((1 << 80) - 1)))
        return Beat((word >> 170) & 3, slots, vertices), dep
    if kind == ITEM_FACE:
        return unpack_face(word & 0xFFFFFFFF), dep
    if kind == ITEM_END:
        return End(), dep
    raise ValueError(f"unknown item type {kind:#x}")


def pack_point(x, y):
    return (saturate(x, COORD_MIN, COORD_MAX) & MASK24) | (saturate(y, COORD_MIN, COORD_MAX) & MASK24) << 24


def pack_triangle(tag, back, provoking, vertices, depths):
    word = KIND_TRIANGLE | (tag & 0xFFF) << 4 | int(back) << 16 | (provoking & 3) << 17
    for i in range(3):
        field = (vertices[i].x & MASK24) | (vertices[i].y & MASK24) << 24 | (depths[i] & MASK24) << 48
        word |= field << (40 + 72 * i)
    return word


def pack_quad(kind, index, tag, corners, depth_a, depth_b):
    word = kind | (index & 3) << 2 | (tag & 0xFFF) << 4
    for i, (x, y) in enumerate(corners):
        word |= pack_point(x, y) << (16 + 48 * i)
    return word | (depth_a & MASK24) << 208 | (depth_b & MASK24) << 232


def unpack_primitive(word):
    kind = word & 3
    fields = {"kind": kind, "index": (word >> 2) & 3, "tag": (word >> 4) & 0xFFF}
    if kind == KIND_TRIANGLE:
        fields["back"] = (word >> 16) & 1
        fields["provoking"] = (word >> 17) & 3
        fields["zero"] = (word >> 19) & ((1 << 21) - 1)
        fields["vertices"] = []
        for i in range(3):
            field = word >> (40 + 72 * i)
            fields["vertices"].append((signed(field, 24), signed(field >> 24, 24), (field >> 48) & MASK24))
    else:
        fields["corners"] = []
        for i in range(4):
            field = word >> (16 + 48 * i)
            fields["corners"].append((signed(field, 24), signed(field >> 24, 24)))
        fields["za"] = (word >> 208) & MASK24
        fields["zb"] = (word >> 232) & MASK24
    return fields


# face setup arithmetic

def snap(c, k):
    if k == 0:
        return c
    value = ((c + (1 << (k - 1))) >> k) << k
    if value > COORD_MAX:
        value = (1 << 23) - (1 << k)
    return value


def group_shift(values):
    combined = 0
    for v in values:
        combined |= v if v >= 0 else -v - 1
    return max(0, combined.bit_length() - 15)


def seed_entry(index):
    return ((1 << 25) // (257 + 2 * index) + 1) // 2


SEED_TABLE = [seed_entry(i) for i in range(128)]


# returns (seed, R) for a mantissa from 2**15 to 2**16 - 1
def reciprocal(mantissa):
    seed = SEED_TABLE[(mantissa >> 8) & 0x7F]
    product = mantissa * seed
    error = (1 << 32) - product
    return seed, (seed * (error >> 15)) >> 16


def slope_magnitude(numerator, recip, q):
    product = abs(numerator) * recip
    if q >= 0:
        magnitude = product << q
    else:
        magnitude = product >> -q
    return min(magnitude, MAGNITUDE_MAX)


@dataclass
class Setup:
    area: int
    back: bool
    mode: int
    emit: bool
    culled: bool
    sxy: int
    sz: int
    nx: int
    ny: int
    p: int
    mantissa: int
    seed: int
    recip: int
    q: int
    mx: int
    my: int
    m: int
    bias: int


def setup_face(v0, v1, v2, edges, config):
    vertices = [as_vertex(v) for v in (v0, v1, v2)]
    config = {**RESET_CONFIG, **config}
    raster = config["RASTER"]
    k = config["SNAP"] & 7

    # snapping and area
    xs = [snap(v.x, k) for v in vertices]
    ys = [snap(v.y, k) for v in vertices]
    dx1 = xs[1] - xs[0]
    dy1 = ys[1] - ys[0]
    dx2 = xs[2] - xs[0]
    dy2 = ys[2] - ys[0]
    area = dx1 * dy2 - dx2 * dy1

    # facing, culling and mode
    front_cw = raster & 1
    back = area != 0 and int(area > 0) == front_cw
    cull = (raster >> 1) & 3
    culled = bool(cull & 1) if back else bool(cull & 2)
    mode = (raster >> 5) & 3 if back else (raster >> 3) & 3
    if mode == 3:
        mode = MODE_FILL
    if mode == MODE_FILL:
        emit = not culled and area != 0
    else:
        emit = not culled and (edges & 7) != 0

    # slope operands
    dz1 = vertices[1].z - vertices[0].z
    dz2 = vertices[2].z - vertices[0].z
    sxy = group_shift([dx1, dy1, dx2, dy2])
    sz = group_shift([dz1, dz2])
    nx = (dz1 >> sz) * (dy2 >> sxy) - (dz2 >> sz) * (dy1 >> sxy)
    ny = (dx1 >> sxy) * (dz2 >> sz) - (dx2 >> sxy) * (dz1 >> sz)

    # reciprocal and slopes
    p = mantissa = seed = recip = q = mx = my = 0
    if area != 0:
        magnitude = abs(area)
        p = magnitude.bit_length()
        mantissa = magnitude >> (p - 16) if p >= 16 else magnitude << (16 - p)
        seed, recip = reciprocal(mantissa)
        q = sxy + sz - p - 3
        mx = slope_magnitude(nx, recip, q)
        my = slope_magnitude(ny, recip, q)
    m = max(mx, my)

    # bias
    factor = signed(config["OFFSET_FACTOR"], 16)
    units = signed(config["OFFSET_UNITS"], 16)
    bias = saturate((factor * m + units * 16 + 2048) >> 12, BIAS_MIN, BIAS_MAX)
    if not (raster >> (7 + mode)) & 1:
        bias = 0

    return Setup(area, back, mode, emit, culled, sxy, sz, nx, ny, p, mantissa, seed, recip, q, mx, my, m, bias)


# expansion

def biased_depth(z, bias):
    return saturate(z + bias, 0, DEPTH_MAX)


def line_quad(a, b, half, tag, edge, bias):
    dx = b.x - a.x
    dy = b.y - a.y
    if abs(dx) >= abs(dy):
        corners = [(a.x, a.y - half), (a.x, a.y + half), (b.x, b.y + half), (b.x, b.y - half)]
    else:
        corners = [(a.x - half, a.y), (a.x + half, a.y), (b.x + half, b.y), (b.x - half, b.y)]
    return pack_quad(KIND_LINE, edge, tag, corners, biased_depth(a.z, bias), biased_depth(b.z, bias))


def point_quad(v, tag, index, bias):
    half = v.size * 32
    corners = [(v.x - half, v.y - half), (v.x + half, v.y - half), (v.x + half, v.y + half), (v.x - half, v.y + half)]
    depth = biased_depth(v.z, bias)
    return pack_quad(KIND_POINT, index, tag, corners, depth, depth)


# primitives of a face that is not dropped, in output order
def expand_face(v0, v1, v2, face, config, setup=None):
    vertices = [as_vertex(v) for v in (v0, v1, v2)]
    config = {**RESET_CONFIG, **config}
    if setup is None:
        setup = setup_face(*vertices, face.edges, config)
    if not setup.emit:
        return []

    if setup.mode == MODE_FILL:
        depths = [biased_depth(v.z, setup.bias) for v in vertices]
        return [pack_triangle(face.tag, setup.back, face.provoking, vertices, depths)]

    half = (config["LINE_WIDTH"] & 0xFFFF) >> 1
    prims = []
    for i in range(3):
        if not (face.edges >> i) & 1:
            continue
        if setup.mode == MODE_LINE:
            prims.append(line_quad(vertices[i], vertices[(i + 1) % 3], half, face.tag, i, setup.bias))
        else:
            prims.append(point_quad(vertices[i], face.tag, i, setup.bias))
    return prims


# stream

@dataclass
class StreamResult:
    prims: list
    counts: list
    errors: int
    face_count: int
    cull_count: int
    culled: int
    dropped: int


# items in API order, as Beat, Face and End objects or as 192-bit link items
def simulate(items, config, errors=0):
    config = {**RESET_CONFIG, **config}
    slots = [None] * VRF_ENTRIES
    result = StreamResult([], [], errors, 0, 0, 0, 0)

    for item in items:
        if isinstance(item, int):
            item, _ = unpack_item(item)
        if isinstance(item, End):
            break

        if isinstance(item, Beat):
            written = [i for i in range(2) if (item.write >> i) & 1]
            for i in written:
                slot = item.slots[i] & 0x1F
                if slot >= VRF_ENTRIES:
                    result.errors |= ERROR_VERTEX_SLOT
                else:
                    slots[slot] = as_vertex(item.vertices[i])
            # a shared slot of VRF_ENTRIES or more stores nothing, so it sets only VERTEX_SLOT
            if len(written) == 2 and item.slots[0] == item.slots[1] and item.slots[0] < VRF_ENTRIES:
                result.errors |= ERROR_BEAT_SAME_SLOT
            continue

        face = item
        if any(slot >= VRF_ENTRIES for slot in face.slots):
            result.errors |= ERROR_FACE_SLOT
            result.counts.append(0)
            result.dropped += 1
            continue
        if any(slots[slot] is None for slot in face.slots):
            result.errors |= ERROR_FACE_UNWRITTEN
            result.counts.append(0)
            result.dropped += 1
            continue

        vertices = [slots[slot] for slot in face.slots]
        setup = setup_face(*vertices, face.edges, config)
        prims = expand_face(*vertices, face, config, setup)
        result.prims.extend(prims)
        result.counts.append(len(prims))
        result.face_count += 1
        if not prims:
            result.cull_count += 1
        if setup.culled:
            result.culled += 1

    return result


def run_stream(items, config):
    result = simulate(items, config)
    return result.prims, result.counts, result.errors


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_config(path):
    writes = []
    for word in read_hex(path):
        if word == 0xFFFFFFFFFF:
            break
        writes.append((word >> 32, word & 0xFFFFFFFF))
    return writes

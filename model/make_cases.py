import math
import random
import sys
from pathlib import Path

from pmx_model import (
    ADDRESS, COORD_MAX, COORD_MIN, DEPTH_MAX, MODE_FILL, MODE_LINE, MODE_POINT, VRF_ENTRIES,
    Beat, End, Face, Vertex, apply_writes, pack_item, raster_word, simulate,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

MAX_ITEMS = 8192
MAX_FACES = 4096
MAX_PRIMS = 16384
MAX_WRITES = 64

SCREEN_WIDTH = 1920 * 256
SCREEN_HEIGHT = 1080 * 256

BLANK = Vertex(0, 0, 0, 0)


def config_writes(raster, snap=4, line_width=0x0100, offset_factor=0, offset_units=0, credit_limit=32):
    return [
        (ADDRESS["RASTER"], raster),
        (ADDRESS["SNAP"], snap),
        (ADDRESS["LINE_WIDTH"], line_width),
        (ADDRESS["OFFSET_FACTOR"], offset_factor & 0xFFFF),
        (ADDRESS["OFFSET_UNITS"], offset_units & 0xFFFF),
        (ADDRESS["CREDIT_LIMIT"], credit_limit),
    ]


def clamp_coordinate(value):
    return max(COORD_MIN, min(COORD_MAX, value))


def clamp_depth(value):
    return max(0, min(DEPTH_MAX, value))


class Ring:
    def __init__(self):
        self.next = 0
        self.pinned = set()

    def take(self):
        while self.next in self.pinned:
            self.next = (self.next + 1) % VRF_ENTRIES
        slot = self.next
        self.next = (self.next + 1) % VRF_ENTRIES
        return slot


# pairs new vertices into beats and holds each face back until its vertices are sent
class Builder:
    def __init__(self):
        self.items = []
        self.pending = []
        self.waiting = []
        self.faces = 0

    def vertex(self, slot, vertex):
        self.pending.append((slot, vertex))
        if len(self.pending) == 2:
            self.flush()
        return slot

    def flush(self):
        if len(self.pending) == 2:
            (slot0, vertex0), (slot1, vertex1) = self.pending
            self.items.append(Beat(3, (slot0, slot1), (vertex0, vertex1)))
        elif self.pending:
            slot, vertex = self.pending[0]
            # the unused slot field names another valid slot, so the beat reads as a plain one-vertex write
            self.items.append(Beat(1, (slot, (slot + 1) % VRF_ENTRIES), (vertex, BLANK)))
        self.pending = []
        self.release()

    def ready(self, face):
        pending_slots = {slot for slot, _ in self.pending}
        return not pending_slots.intersection(face.slots)

    def release(self):
        while self.waiting and self.ready(self.waiting[0]):
            self.items.append(self.waiting.pop(0))

    def face(self, slots, edges=7, provoking=0, tag=None):
        if tag is None:
            tag = self.faces & 0xFFF
        self.faces += 1
        self.waiting.append(Face(tuple(slots), edges, provoking, tag))
        self.release()

    def beat(self, write, slots, vertices):
        self.items.append(Beat(write, tuple(slots), tuple(vertices)))

    def finish(self):
        self.flush()
        self.items.extend(self.waiting)
        self.waiting = []
        return self.items + [End()]


# a beat waits for the faces that read the old contents of its slots, a face for the beats it reads
def dependencies(items):
    deps = []
    beats = 0
    faces = 0
    last_writer = {}
    last_reader = {}
    for item in items:
        if isinstance(item, Beat):
            written = [item.slots[i] for i in range(2) if (item.write >> i) & 1 and item.slots[i] < VRF_ENTRIES]
            deps.append(max([last_reader[slot] + 1 for slot in written if slot in last_reader], default=0))
            for slot in written:
                last_writer[slot] = beats
                last_reader.pop(slot, None)
            beats += 1
        elif isinstance(item, Face):
            named = [slot for slot in item.slots if slot < VRF_ENTRIES]
            deps.append(max([last_writer[slot] + 1 for slot in named if slot in last_writer], default=0))
            for slot in named:
                last_reader[slot] = faces
            faces += 1
        else:
            deps.append(0)
    return deps


# geometry

class Plane:
    def __init__(self, rng, base=None, gradient=64):
        self.base = rng.randrange(1 << 24) if base is None else base
        self.gx = rng.randint(-gradient, gradient)
        self.gy = rng.randint(-gradient, gradient)

    def depth(self, x, y):
        return clamp_depth(self.base + (self.gx * x + self.gy * y) // 256)


def screen_point(rng, margin=64 * 256):
    return rng.randrange(margin, SCREEN_WIDTH - margin), rng.randrange(margin, SCREEN_HEIGHT - margin)


def make_vertex(rng, x, y, plane, sizes=(4, 40)):
    x = clamp_coordinate(x)
    y = clamp_coordinate(y)
    return Vertex(x, y, plane.depth(x, y), rng.randint(*sizes))


def strip_points(rng, count, step, height, reverse, jitter=None):
    x0, y0 = screen_point(rng)
    if jitter is None:
        jitter = step // 5
    sign = -1 if reverse else 1
    points = []
    for n in range(count):
        x = x0 + (n // 2) * step + rng.randint(-jitter, jitter)
        y = y0 + sign * (n % 2) * height + rng.randint(-jitter, jitter)
        points.append((x, y))
    return points


def strip_face_slots(slots, n):
    if n % 2 == 0:
        return slots[n], slots[n + 1], slots[n + 2]
    return slots[n + 1], slots[n], slots[n + 2]


def add_strip(builder, ring, rng, faces, edges=None, provoking=None, reverse=False, step=None, height=None, sizes=(4, 40), plane=None):
    step = step or rng.randint(8, 48) * 256
    height = height or rng.randint(8, 48) * 256
    plane = plane or Plane(rng)
    points = strip_points(rng, faces + 2, step, height, reverse)
    slots = []
    for n, (x, y) in enumerate(points):
        slots.append(builder.vertex(ring.take(), make_vertex(rng, x, y, plane, sizes)))
        if n >= 2:
            builder.face(strip_face_slots(slots, n - 2), edges() if edges else 7, provoking() if provoking else 0)


def add_fan(builder, ring, rng, faces, edges, provoking, reverse=False):
    plane = Plane(rng)
    cx, cy = screen_point(rng, margin=128 * 256)
    radius = rng.randint(16, 100) * 256
    sweep = rng.uniform(0.5, 1.9) * math.pi
    center = builder.vertex(ring.take(), make_vertex(rng, cx, cy, plane))
    ring.pinned.add(center)
    rim = []
    for i in range(faces + 1):
        angle = sweep * i / faces * (-1 if reverse else 1)
        x = cx + int(radius * math.cos(angle))
        y = cy + int(radius * math.sin(angle))
        rim.append(builder.vertex(ring.take(), make_vertex(rng, x, y, plane)))
        if i >= 1:
            builder.face((center, rim[i - 1], rim[i]), edges(), provoking())
    ring.pinned.discard(center)


def add_list(builder, ring, rng, faces, edges, provoking, back_share=0.0, degenerate_share=0.0, sizes=(4, 40)):
    for _ in range(faces):
        plane = Plane(rng)
        x, y = screen_point(rng)
        width = rng.randint(4, 64) * 256
        height = rng.randint(4, 64) * 256
        if rng.random() < degenerate_share:
            points = [(x, y), (x + width, y), (x + 2 * width, y)]
        else:
            points = [(x, y), (x + width, y + rng.randint(-8, 8) * 256), (x + rng.randint(-16, 16) * 256, y + height)]
        if rng.random() < back_share:
            points[1], points[2] = points[2], points[1]
        slots = [builder.vertex(ring.take(), make_vertex(rng, px, py, plane, sizes)) for px, py in points]
        builder.face(slots, edges(), provoking())


def mostly_all_edges(rng, share):
    return lambda: 7 if rng.random() < share else rng.randrange(8)


# cases

# zero-area faces on one horizontal line, as at the joins of stitched strips
def add_stitch(builder, ring, rng, edges, provoking):
    plane = Plane(rng)
    x, y = screen_point(rng)
    slots = []
    for n in range(6):
        slots.append(builder.vertex(ring.take(), make_vertex(rng, x + (n // 2) * 2048, y, plane)))
        if n >= 2:
            builder.face(strip_face_slots(slots, n - 2), edges(), provoking())


def case_workload():
    rng = random.Random(1001)
    builder = Builder()
    ring = Ring()
    edges = mostly_all_edges(rng, 0.85)
    provoking = lambda: rng.randrange(3)
    while builder.faces < 1500:
        kind = rng.choices(["strip", "fan", "list"], [0.45, 0.25, 0.3])[0]
        reverse = rng.random() < 0.35
        if kind == "strip":
            add_strip(builder, ring, rng, 2 * rng.randint(2, 20), edges, provoking, reverse)
            if rng.random() < 0.3:
                add_stitch(builder, ring, rng, edges, provoking)
        elif kind == "fan":
            add_fan(builder, ring, rng, rng.randint(3, 16), edges, provoking, reverse)
        else:
            add_list(builder, ring, rng, rng.randint(2, 20), edges, provoking, back_share=0.35, degenerate_share=0.05)
    config = config_writes(raster_word(mode_front=MODE_FILL, mode_back=MODE_LINE, offset_fill=1, offset_line=1, offset_point=1),
                           snap=4, line_width=0x0180, offset_factor=0x0100, offset_units=0x0200)
    return builder.finish(), config, config


def case_strip(mode):
    def build():
        rng = random.Random(2000 + mode)
        builder = Builder()
        ring = Ring()
        plane = Plane(rng, gradient=16)
        add_strip(builder, ring, rng, 400, step=24 * 256, height=32 * 256, plane=plane)
        config = config_writes(raster_word(mode_front=mode, mode_back=mode))
        return builder.finish(), config, config
    return build


def case_list_fill():
    rng = random.Random(2100)
    builder = Builder()
    ring = Ring()
    add_list(builder, ring, rng, 400, lambda: 7, lambda: rng.randrange(3), back_share=0.3)
    config = config_writes(raster_word(mode_front=MODE_FILL, mode_back=MODE_FILL))
    return builder.finish(), config, config


def case_long(mode, seed):
    def build():
        rng = random.Random(seed)
        builder = Builder()
        ring = Ring()
        while builder.faces < 800:
            add_strip(builder, ring, rng, 100, provoking=lambda: rng.randrange(3), reverse=rng.random() < 0.5, sizes=(1, 64))
        raster = raster_word(mode_front=mode, mode_back=mode, offset_fill=1, offset_line=1, offset_point=1)
        config = config_writes(raster, snap=3, line_width=0x0233, offset_factor=0x0280, offset_units=-0x0400)
        return builder.finish(), config, config
    return build


def random_vertex(rng, recent):
    kind = rng.random()
    if recent and kind < 0.55:
        # near a recent vertex, tiny to medium distance
        base = rng.choice(recent)
        spread = rng.choices([4, 64, 1024, 1 << 14, 1 << 18], [0.1, 0.25, 0.25, 0.2, 0.2])[0]
        x = clamp_coordinate(base.x + rng.randint(-spread, spread))
        y = clamp_coordinate(base.y + rng.randint(-spread, spread))
    elif kind < 0.75:
        x = rng.randint(COORD_MIN, COORD_MAX)
        y = rng.randint(COORD_MIN, COORD_MAX)
    elif kind < 0.85:
        # range edges, for snap clamping and corner saturation
        x = rng.choice([COORD_MIN, COORD_MIN + rng.randrange(300), COORD_MAX, COORD_MAX - rng.randrange(300)])
        y = rng.choice([COORD_MIN, COORD_MIN + rng.randrange(300), COORD_MAX, COORD_MAX - rng.randrange(300)])
    else:
        x, y = screen_point(rng)
    depth_kind = rng.random()
    if depth_kind < 0.35:
        z = rng.randrange(600)
    elif depth_kind < 0.7:
        z = DEPTH_MAX - rng.randrange(600)
    else:
        z = rng.randrange(1 << 24)
    return Vertex(x, y, z, rng.randrange(256))


def case_random(seed, faces, config0, config1):
    def build():
        rng = random.Random(seed)
        builder = Builder()
        contents = {}
        recent = []
        while builder.faces < faces:
            if len(contents) < 3 or rng.random() < 0.45:
                slot0, slot1 = rng.sample(range(VRF_ENTRIES), 2)
                vertices = []
                for _ in range(2):
                    share = rng.random()
                    if contents and share < 0.1:
                        vertices.append(contents[rng.choice(list(contents))])
                    elif len(contents) >= 2 and share < 0.2:
                        # on the line through two stored vertices, for zero and near-zero areas
                        a, b = rng.sample(list(contents.values()), 2)
                        t = rng.choice([-1, 2, 3])
                        vertices.append(Vertex(clamp_coordinate(a.x + t * (b.x - a.x)), clamp_coordinate(a.y + t * (b.y - a.y)), rng.randrange(1 << 24), rng.randrange(256)))
                    else:
                        vertices.append(random_vertex(rng, recent))
                write = rng.choices([3, 1, 2], [0.8, 0.1, 0.1])[0]
                if write == 1:
                    vertices[1] = BLANK
                if write == 2:
                    vertices[0] = BLANK
                builder.beat(write, (slot0, slot1), vertices)
                for i, slot in enumerate((slot0, slot1)):
                    if (write >> i) & 1:
                        contents[slot] = vertices[i]
                        recent = (recent + [vertices[i]])[-6:]
            else:
                written = list(contents)
                if rng.random() < 0.08:
                    slot = rng.choice(written)
                    slots = [slot, slot, rng.choice(written)]
                    rng.shuffle(slots)
                else:
                    # favour the newest slots so nearby vertices meet in small faces
                    newest = [slot for slot in written if contents[slot] in recent]
                    slots = rng.sample(newest if len(newest) >= 3 and rng.random() < 0.6 else written, 3)
                builder.face(slots, rng.randrange(8), rng.randrange(4), rng.randrange(1 << 12))
        return builder.finish(), config0, config1
    return build


def add_strip_face(builder, slots, edges, provoking):
    n = len(slots) - 3
    if n >= 0:
        builder.face(strip_face_slots(slots, n), edges(), provoking())


def case_cull_strip():
    rng = random.Random(3001)
    builder = Builder()
    ring = Ring()
    provoking = lambda: rng.randrange(3)

    def edges():
        share = rng.random()
        if share < 0.4:
            return 7
        if share < 0.7:
            return 0
        return rng.randrange(1, 7)

    slots = []
    vertices = []

    def add_vertex(vertex):
        vertices.append(vertex)
        slots.append(builder.vertex(ring.take(), vertex))
        add_strip_face(builder, slots, edges, provoking)

    plane = Plane(rng)
    x, y = screen_point(rng)
    step = 16 * 256
    height = 24 * 256
    sign = 1
    column = 0
    while builder.faces < 640:
        if column > 1 and rng.random() < 0.06:
            # stitch to a new strip by repeating the last vertex of this one and the first of the next
            plane = Plane(rng)
            x, y = screen_point(rng)
            sign = rng.choice([1, -1])
            first = make_vertex(rng, x, y, plane)
            for vertex in (vertices[-1], first, first):
                add_vertex(vertex)
            column = 1
            continue
        px = x + (column // 2) * step + rng.randint(-600, 600)
        py = y + sign * (column % 2) * height
        if rng.random() < 0.08:
            # fold back over the strip, turning the next faces around
            px -= 3 * step
        add_vertex(make_vertex(rng, px, py, plane))
        column += 1
    factor = 0x0100
    units = 0x0100
    config0 = config_writes(raster_word(cull=1, mode_front=MODE_FILL, mode_back=MODE_LINE, offset_fill=1), offset_factor=factor, offset_units=units)
    config1 = config_writes(raster_word(cull=1, mode_front=MODE_LINE, mode_back=MODE_FILL, offset_line=1), offset_factor=factor, offset_units=units)
    return builder.finish(), config0, config1


def case_errors():
    rng = random.Random(4001)
    builder = Builder()
    written = set()

    def pool():
        # the top slots stay unwritten for most of the case so unwritten faces keep turning up
        return range(12) if builder.faces < 240 else range(VRF_ENTRIES)

    def good_vertex():
        x, y = screen_point(rng)
        return Vertex(x, y, rng.randrange(1 << 24), rng.randrange(64))

    def good_face():
        slots = rng.sample(sorted(written), 3)
        builder.face(slots, rng.randrange(8), rng.randrange(3))

    def good_beat(slots=None):
        slots = slots or rng.sample(pool(), 2)
        builder.beat(3, slots, [good_vertex(), good_vertex()])
        written.update(slots)

    # faces before any beat
    builder.face((0, 1, 2))
    builder.face((3, 3, 4))
    for pair in ((0, 1), (2, 3), (4, 5)):
        good_beat(pair)
    good_face()

    events = ["good_face"] * 10 + ["good_beat"] * 5 + ["face_range", "face_range_unwritten", "face_unwritten",
                                                       "beat_range", "beat_both_range", "beat_same", "beat_single"]
    while builder.faces < 300:
        event = rng.choice(events)
        unwritten = sorted(set(range(VRF_ENTRIES)) - written)
        if event == "good_face" and len(written) >= 3:
            good_face()
        elif event == "good_beat":
            good_beat()
        elif event == "face_range":
            slots = [rng.randrange(VRF_ENTRIES, 32), rng.randrange(32), rng.randrange(VRF_ENTRIES)]
            rng.shuffle(slots)
            builder.face(slots, 7, 0)
        elif event == "face_range_unwritten" and unwritten:
            slots = [rng.randrange(VRF_ENTRIES, 32), rng.choice(unwritten), rng.choice(sorted(written) or [0])]
            rng.shuffle(slots)
            builder.face(slots, 7, 0)
        elif event == "face_unwritten" and unwritten and written:
            slots = [rng.choice(unwritten), rng.choice(sorted(written)), rng.choice(sorted(written))]
            rng.shuffle(slots)
            builder.face(slots, 7, 1)
        elif event == "beat_range":
            good_slot = rng.choice(pool())
            slots = [good_slot, rng.randrange(VRF_ENTRIES, 32)]
            rng.shuffle(slots)
            builder.beat(3, slots, [good_vertex(), good_vertex()])
            written.add(good_slot)
        elif event == "beat_both_range":
            builder.beat(3, rng.sample(range(VRF_ENTRIES, 32), 2), [good_vertex(), good_vertex()])
        elif event == "beat_same":
            slot = rng.choice(pool())
            builder.beat(3, (slot, slot), [good_vertex(), good_vertex()])
            written.add(slot)
            if len(written) >= 3:
                others = rng.sample(sorted(written - {slot}), 2)
                builder.face([slot] + others, 7, 2)
        elif event == "beat_single":
            slot = rng.choice(pool())
            if rng.random() < 0.5:
                builder.beat(1, (slot, (slot + 1) % VRF_ENTRIES), [good_vertex(), BLANK])
            else:
                builder.beat(2, ((slot + 1) % VRF_ENTRIES, slot), [BLANK, good_vertex()])
            written.add(slot)
    config = config_writes(raster_word(mode_front=MODE_FILL, mode_back=MODE_POINT, offset_fill=1), offset_units=0x0300)
    return builder.finish(), config, config


# each face waits for the last beat before it, so a bench that offers one face at a time
# has it judged while that beat's write is in flight. slots 8 and 11 stay unwritten until
# the last two faces
def case_write_cycle():
    rng = random.Random(4101)
    builder = Builder()

    def vertex():
        x, y = screen_point(rng)
        return Vertex(x, y, rng.randrange(1 << 24), rng.randrange(64))

    def beat(write, slots):
        builder.beat(write, slots, [vertex() if (write >> i) & 1 else BLANK for i in range(2)])

    # vertex 1 names the face's slot in the cycle of its write
    beat(3, (0, 1))
    beat(3, (2, 3))
    builder.face((0, 1, 3), 7, 0)

    # vertex 1 names the face's slot one cycle before the face is judged
    beat(3, (4, 5))
    beat(3, (2, 0))
    builder.face((5, 2, 0), 7, 1)

    # unwritten slot while vertex 1 writes another slot
    beat(3, (6, 7))
    builder.face((8, 6, 0), 7, 2)

    # vertex 0 names the face's slot in the cycle of its write
    beat(3, (9, 4))
    builder.face((9, 4, 1), 7, 0)

    # unwritten slot while vertex 0 writes another slot
    beat(3, (1, 10))
    builder.face((11, 10, 2), 7, 1)

    # vertex 0 names the face's slot one cycle before the face is judged
    beat(3, (8, 3))
    beat(3, (0, 2))
    builder.face((8, 0, 2), 7, 2)

    # single vertex on port 1
    beat(2, (0, 11))
    builder.face((11, 8, 0), 7, 0)

    config = config_writes(raster_word(mode_front=MODE_LINE, mode_back=MODE_LINE))
    return builder.finish(), config, config


# pairs of first writes for the paced passes that follow a core reset. the second pass swaps
# the ports and writes the first pair last, so every slot is first written once on each port
# and is still unwritten in one of the passes after two other slots are
FIRST_WRITES = [(5, 10), (0, 9), (11, 2), (7, 4), (3, 8), (6, 1)]


# each pair is judged in flight by a face that reads both of its slots. ahead of a pair, each
# of its slots still unwritten is read by a face judged while a lone vertex on port 0, then on
# port 1, rewrites a written slot
def case_write_pass(seed, pairs, unwritten_checks):
    def build():
        rng = random.Random(seed)
        builder = Builder()
        written = []
        require(sorted(slot for pair in pairs for slot in pair) == list(range(VRF_ENTRIES)),
                "write pass does not write every slot once")

        def vertex():
            x, y = screen_point(rng)
            return Vertex(x, y, rng.randrange(1 << 24), rng.randrange(64))

        def face(slots):
            slots = list(slots)
            rng.shuffle(slots)
            builder.face(slots, 7, rng.randrange(3))

        for pair in pairs:
            for slot in pair:
                if slot not in unwritten_checks:
                    continue
                require(len(written) >= 2, f"slot {slot} checked unwritten before two slots are written")
                for port in range(2):
                    # the idle port's field names the unwritten slot, which the link input must ignore
                    rewrite, other = rng.sample(written, 2)
                    slots = [slot, slot]
                    slots[port] = rewrite
                    vertices = [BLANK, BLANK]
                    vertices[port] = vertex()
                    builder.beat(1 << port, slots, vertices)
                    face((slot, rewrite, other))

            builder.beat(3, pair, (vertex(), vertex()))
            face(pair + (rng.choice(written) if written else pair[0],))
            written.extend(pair)

        config = config_writes(raster_word(mode_front=MODE_LINE, mode_back=MODE_LINE))
        return builder.finish(), config, config
    return build


def case_deadlock_list():
    rng = random.Random(5001)
    builder = Builder()
    vertices = []

    def new_vertex():
        n = len(vertices)
        x, y = screen_point(rng)
        vertices.append(builder.vertex(n % VRF_ENTRIES, Vertex(x, y, rng.randrange(1 << 24), rng.randrange(64))))

    # a lone first vertex shifts the pairs so that one beat writes slots 15 and 0
    new_vertex()
    builder.flush()
    for face in range(16 * 20):
        while len(vertices) < 3 * face + 3:
            new_vertex()
        builder.face(vertices[3 * face: 3 * face + 3], 7, rng.randrange(3))
    config = config_writes(raster_word(mode_front=MODE_FILL, mode_back=MODE_FILL))
    return builder.finish(), config, config


def random_configs():
    a0 = config_writes(raster_word(front_cw=0, cull=0, mode_front=MODE_FILL, mode_back=MODE_LINE, offset_fill=1, offset_line=0, offset_point=1),
                       snap=4, line_width=0x0100, offset_factor=0x0180, offset_units=0x0100)
    a1 = config_writes(raster_word(front_cw=1, cull=1, mode_front=MODE_POINT, mode_back=3, offset_fill=0, offset_line=1, offset_point=0),
                       snap=0, line_width=0x0A55, offset_factor=-0x0400, offset_units=-0x2000)
    b0 = config_writes(raster_word(front_cw=1, cull=2, mode_front=MODE_LINE, mode_back=MODE_POINT, offset_fill=0, offset_line=0, offset_point=1),
                       snap=7, line_width=0xFFFF, offset_factor=0x7FFF, offset_units=0x7FFF)
    b1 = config_writes(raster_word(front_cw=0, cull=0, mode_front=3, mode_back=MODE_LINE, offset_fill=1, offset_line=1, offset_point=0),
                       snap=2, line_width=0x0001, offset_factor=-0x8000, offset_units=-0x8000)
    return a0, a1, b0, b1


RANDOM_A0, RANDOM_A1, RANDOM_B0, RANDOM_B1 = random_configs()

CASE_BUILDERS = {
    "workload": case_workload,
    "strip_fill": case_strip(MODE_FILL),
    "strip_line": case_strip(MODE_LINE),
    "strip_point": case_strip(MODE_POINT),
    "list_fill": case_list_fill,
    "random_a": case_random(6001, 600, RANDOM_A0, RANDOM_A1),
    "random_b": case_random(6002, 600, RANDOM_B0, RANDOM_B1),
    "cull_strip": case_cull_strip,
    "errors": case_errors,
    "write_cycle": case_write_cycle,
    "write_cycle/direct": case_write_pass(4102, FIRST_WRITES, set(range(VRF_ENTRIES)) - set(FIRST_WRITES[0])),
    "write_cycle/swapped": case_write_pass(4103, [(slot1, slot0) for slot0, slot1 in FIRST_WRITES[1:] + FIRST_WRITES[:1]],
                                           set(FIRST_WRITES[0])),
    "deadlock_list": case_deadlock_list,
    "line_long": case_long(MODE_LINE, 7001),
    "point_long": case_long(MODE_POINT, 7002),
}


# output

def require(condition, message):
    if not condition:
        raise SystemExit(f"make_cases: {message}")


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(name, items, writes0, writes1):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    deps = dependencies(items)
    faces = sum(isinstance(item, Face) for item in items)
    beats = sum(isinstance(item, Beat) for item in items)
    require(len(items) <= MAX_ITEMS and faces <= MAX_FACES, f"{name} has too many items")
    require(len(writes0) <= MAX_WRITES and len(writes1) <= MAX_WRITES, f"{name} has too many register writes")
    require(max(deps) < (1 << 16), f"{name} has a dep beyond 16 bits")

    write_lines(folder / "items.hex", [f"{pack_item(item, dep):048x}" for item, dep in zip(items, deps)])
    summary = [
        "generated by model/make_cases.py",
        f"case {name}",
        f"faces {faces}, beats {beats}, items {len(items)} with the end record",
    ]
    errors0 = None
    for variant, writes in enumerate((writes0, writes1)):
        config, errors = apply_writes(writes)
        result = simulate(items, config, errors)
        require(len(result.prims) <= MAX_PRIMS, f"{name} has too many primitives in variant {variant}")
        require(max(result.counts, default=0) <= 0xF, f"{name} has a face count beyond one digit")
        write_lines(folder / f"config_v{variant}.hex", [f"{address:02x}{data & 0xFFFFFFFF:08x}" for address, data in writes] + ["ffffffffff"])
        write_lines(folder / f"prims_v{variant}.hex", [f"{prim:064x}" for prim in result.prims] or ["0" * 64])
        write_lines(folder / f"counts_v{variant}.hex", [f"{count:x}" for count in result.counts])
        if variant == 0:
            errors0 = result.errors
        summary.append(f"variant {variant}: {len(result.prims)} primitives, {result.dropped} faces dropped, "
                       f"{result.culled} culled, {result.cull_count} emitted nothing (CULL_COUNT), "
                       f"{result.face_count} counted (FACE_COUNT), ERROR {result.errors:08x}")
    summary.append("variant 1 equals variant 0" if writes0 == writes1 else "variant 1 differs from variant 0")
    write_lines(folder / "errors.hex", [f"{errors0:08x}"])
    write_lines(folder / "summary.txt", summary)
    return summary


def main(names):
    for name in names or CASE_BUILDERS:
        items, writes0, writes1 = CASE_BUILDERS[name]()
        summary = write_case(name, items, writes0, writes1)
        print("; ".join(summary[1:]))


if __name__ == "__main__":
    main(sys.argv[1:])

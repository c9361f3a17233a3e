from collections import deque
from dataclasses import dataclass, field

STRIP_WINDOW = 12
FIFO_DEPTH = 32
BLOCK_TRIS = 64
BLOCK_VERTS = 128
FOOTPRINT = 32
TILES = 1024
CHUNK_ENTRIES = 64

GRID_SIDE = 32
BEAT_BYTES = 32
ENTRY_BYTES = 16
CHUNK_BYTES = 1024
LINK_SLOT = CHUNK_ENTRIES - 1
EMPTY_FOOTPRINT = 0xFFFFFFFF
RESTART_PERM = 0b010

# register map
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_BLOCK_BASE_LO = 0x010
REG_BLOCK_BASE_HI = 0x014
REG_BLOCK_SIZE = 0x018
REG_CHUNK_BASE_LO = 0x01C
REG_CHUNK_BASE_HI = 0x020
REG_CHUNK_COUNT = 0x024
REG_GRID = 0x028
REG_DRAIN_IDLE = 0x02C
REG_DUMP_BASE_LO = 0x030
REG_DUMP_BASE_HI = 0x034
REG_TRIANGLES = 0x040
REG_VERTICES = 0x044
REG_BLOCKS = 0x048
REG_RESTARTS = 0x04C
REG_ENTRIES = 0x050
REG_BEATS = 0x054

ID_VALUE = 0x50424301

WRITE_MASKS = {
    REG_IRQ_ENABLE: 0x00000003,
    REG_BLOCK_BASE_LO: 0xFFFFFFE0,
    REG_BLOCK_BASE_HI: 0x000000FF,
    REG_BLOCK_SIZE: 0xFFFFFFFF,
    REG_CHUNK_BASE_LO: 0xFFFFFC00,
    REG_CHUNK_BASE_HI: 0x000000FF,
    REG_CHUNK_COUNT: 0x0FFFFFFF,
    REG_GRID: 0x00003F3F,
    REG_DRAIN_IDLE: 0x0000FFFF,
    REG_DUMP_BASE_LO: 0xFFFFFFE0,
    REG_DUMP_BASE_HI: 0x000000FF,
}

RESET_VALUES = {REG_DRAIN_IDLE: 64}

STATE_IDLE = 0
STATE_CLEAR = 1
STATE_RUN = 2
STATE_FLUSH = 3
STATE_STOP = 4

ERROR_BRESP = 1
ERROR_BLOCK_REGION = 2
ERROR_CHUNK_POOL = 3


class FrameError(Exception):
    pass


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def record_fields(record):
    return (record & 0xFFFFFFFF,
            (record >> 32) & 0xFFFFFFFF,
            (record >> 64) & 0xFFFFFFFF,
            (record >> 96) & 0xFFFFFFFF)


def make_record(x, y, z, attribute=0):
    return ((x & 0xFFFFFFFF)
            | (y & 0xFFFFFFFF) << 32
            | (z & 0xFFFFFFFF) << 64
            | (attribute & 0xFFFFFFFF) << 96)


def make_box(xmin, ymin, xmax, ymax):
    return (xmin & 0xFF) | (ymin & 0xFF) << 8 | (xmax & 0xFF) << 16 | (ymax & 0xFF) << 24


def box_fields(box):
    return box & 0xFF, (box >> 8) & 0xFF, (box >> 16) & 0xFF, (box >> 24) & 0xFF


def clip_box(box, tiles_x, tiles_y):
    """Return the clipped box as (xmin, ymin, xmax, ymax), or None when empty."""
    xmin, ymin, xmax, ymax = box_fields(box)
    xmax = min(xmax, tiles_x - 1)
    ymax = min(ymax, tiles_y - 1)
    if xmin > xmax or ymin > ymax:
        return None
    return xmin, ymin, xmax, ymax


def box_area(clipped):
    if clipped is None:
        return 0
    xmin, ymin, xmax, ymax = clipped
    return (xmax - xmin + 1) * (ymax - ymin + 1)


def box_union(a, b):
    if a is None:
        return b
    if b is None:
        return a
    return min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])


def box_covers(clipped, x, y):
    return clipped is not None and clipped[0] <= x <= clipped[2] and clipped[1] <= y <= clipped[3]


def walk_tiles(footprint):
    """Tiles of a footprint in walk order: rows from ymin, then x from xmin."""
    if footprint is None:
        return []
    xmin, ymin, xmax, ymax = footprint
    return [(x, y) for y in range(ymin, ymax + 1) for x in range(xmin, xmax + 1)]


def tail_bank(x, y):
    return (x + y) % 4


def tail_address(x, y):
    return 8 * y + x // 4


def delta_width(deltas):
    for width in (8, 16, 24, 32):
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        if all(low <= d <= high for d in deltas):
            return width
    raise AssertionError("delta outside 32 bits")


def block_width(records):
    ax, ay, az, _ = record_fields(records[0])
    deltas = []
    for record in records:
        x, y, z, _ = record_fields(record)
        deltas += [signed32(x - ax), signed32(y - ay), signed32(z - az)]
    return delta_width(deltas)


def strip_perm(slots, e0, e1):
    """Perm of a strip step: position of the new vertex, bit 2 when the others read (e1, e0)."""
    new_position = next(p for p in range(3) if slots[p] not in (e0, e1))
    first, second = [p for p in range(3) if p != new_position]
    if slots[first] == e0 and slots[second] == e1:
        return new_position
    assert slots[first] == e1 and slots[second] == e0
    return new_position | 4


def beat_count(vertices, width, index_words):
    return 1 + -(-vertices * (3 * width + 32) // 256) + -(-index_words // 8)


@dataclass
class Triangle:
    slots: tuple
    box: int
    records: tuple
    number: int
    clipped: tuple = None


@dataclass
class CodedTriangle:
    triangle: Triangle
    builder_kind: str
    kind: int
    perm: int
    refs: list
    indices: tuple
    code: int
    length: int


@dataclass
class Block:
    pointer: int = 0
    triangles: list = field(default_factory=list)
    vertices: list = field(default_factory=list)
    footprint: tuple = None
    large: bool = False
    code: int = 0
    code_length: int = 0
    width: int = 0
    beats: list = field(default_factory=list)
    entries: list = field(default_factory=list)

    @property
    def index_words(self):
        return -(-self.code_length // 32)

    @property
    def vertex_beats(self):
        return -(-len(self.vertices) * (3 * self.width + 32) // 256)

    @property
    def index_beats(self):
        return -(-self.index_words // 8)


class FifoEntry:
    __slots__ = ("slot", "index", "valid")

    def __init__(self, slot, index):
        self.slot = slot
        self.index = index
        self.valid = True


class Memory:
    """Byte image of the fabric: beat address -> (32 data bytes, 32-bit byte mask)."""

    def __init__(self):
        self.beats = {}

    def write(self, address, data, strobe):
        assert address % BEAT_BYTES == 0
        data_bytes, mask = self.beats.get(address, (bytearray(BEAT_BYTES), 0))
        incoming = data.to_bytes(BEAT_BYTES, "little")
        for i in range(BEAT_BYTES):
            if strobe >> i & 1:
                data_bytes[i] = incoming[i]
        self.beats[address] = (data_bytes, mask | strobe)

    def write_bytes(self, address, data, length):
        """Write `length` bytes of `data` at a byte address inside one beat."""
        offset = address % BEAT_BYTES
        assert offset + length <= BEAT_BYTES
        strobe = ((1 << length) - 1) << offset
        self.write(address - offset, data << (8 * offset), strobe)

    def read(self, address):
        data_bytes, mask = self.beats.get(address, (bytearray(BEAT_BYTES), 0))
        return int.from_bytes(data_bytes, "little"), mask

    def image(self):
        return {address: (int.from_bytes(data_bytes, "little"), mask)
                for address, (data_bytes, mask) in self.beats.items()}

    def lines(self):
        for address in sorted(self.beats):
            data_bytes, mask = self.beats[address]
            yield address, int.from_bytes(data_bytes, "little"), mask


@dataclass
class FrameConfig:
    block_base: int
    block_size: int
    chunk_base: int
    chunk_count: int
    tiles_x: int
    tiles_y: int
    drain_idle: int
    dump_base: int


class PbcModel:
    """Transfer-level model of duxbury_pbc.

    Vertex writes enter the window in transfer order. A write whose slot is
    still named by a pending builder entry is held, and the next triangle
    makes the builder emit until the held writes can enter, which is the
    least the hardware may do there.
    """

    def __init__(self, strip_window=STRIP_WINDOW, quiet_margin=8):
        self.strip_window = strip_window
        self.quiet_margin = quiet_margin
        self.registers = {}
        self.reset_registers()
        self.window = [None] * 256
        self.memory = Memory()
        self.state = STATE_IDLE
        self.done = False
        self.error = False
        self.error_code = 0
        self.reject = False
        self.config = None
        self.held = deque()
        self.hazards = []
        self.frames = []
        self.clear_counters()
        self.clear_frame()

    # registers

    def reset_registers(self):
        self.registers = {address: RESET_VALUES.get(address, 0) for address in WRITE_MASKS}

    def clear_counters(self):
        self.counters = dict.fromkeys(
            ("triangles", "vertices", "blocks", "restarts", "entries", "beats", "links",
             "invalidations"), 0)

    def write_register(self, address, data, strobe=0xF):
        byte_mask = 0
        for i in range(4):
            if strobe >> i & 1:
                byte_mask |= 0xFF << (8 * i)
        if address == REG_CTRL:
            command = data & byte_mask & 3
            if command == 3:
                # flush is rejected because the frame is still in CLEAR
                self.start()
                self.reject = True
            elif command == 1:
                self.start()
            elif command == 2:
                self.flush()
            return
        if address == REG_STATUS:
            clear = data & byte_mask
            if clear & 0x10:
                self.done = False
            if clear & 0x20:
                self.error = False
                self.error_code = 0
            if clear & 0x40:
                self.reject = False
            return
        if address in WRITE_MASKS:
            mask = WRITE_MASKS[address] & byte_mask
            self.registers[address] = (self.registers[address] & ~mask) | (data & mask)

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return (self.state | self.done << 4 | self.error << 5 | self.reject << 6
                    | self.error_code << 8)
        counters = {REG_TRIANGLES: "triangles", REG_VERTICES: "vertices", REG_BLOCKS: "blocks",
                    REG_RESTARTS: "restarts", REG_ENTRIES: "entries", REG_BEATS: "beats"}
        if address in counters:
            return self.counters[counters[address]] & 0xFFFFFFFF
        return self.registers.get(address, 0)

    def irq(self):
        enable = self.registers[REG_IRQ_ENABLE]
        return bool((self.done and enable & 1) or (self.error and enable & 2))

    def frame_config(self):
        r = self.registers
        grid = r[REG_GRID]
        tiles_x = grid & 0x3F
        tiles_y = (grid >> 8) & 0x3F
        return FrameConfig(
            block_base=r[REG_BLOCK_BASE_HI] << 32 | r[REG_BLOCK_BASE_LO],
            block_size=r[REG_BLOCK_SIZE],
            chunk_base=r[REG_CHUNK_BASE_HI] << 32 | r[REG_CHUNK_BASE_LO],
            chunk_count=r[REG_CHUNK_COUNT],
            tiles_x=min(tiles_x, GRID_SIDE) if tiles_x else GRID_SIDE,
            tiles_y=min(tiles_y, GRID_SIDE) if tiles_y else GRID_SIDE,
            drain_idle=r[REG_DRAIN_IDLE],
            dump_base=r[REG_DUMP_BASE_HI] << 32 | r[REG_DUMP_BASE_LO],
        )

    # frame commands

    def clear_frame(self):
        self.entries = []
        self.edge = None
        self.block = None
        self.blocks = []
        self.coded = []
        self.triangles = []
        self.next_pointer = 0
        self.next_chunk = TILES
        self.tails = [(tile, 0) for tile in range(TILES)]
        self.fifo = []
        self.edge_indices = None
        self.recent = deque(maxlen=max(self.quiet_margin, 1))

    def start(self):
        if self.state != STATE_IDLE:
            self.reject = True
            return
        self.config = self.frame_config()
        self.clear_counters()
        self.clear_frame()
        self.state = STATE_RUN

    def flush(self):
        if self.state != STATE_RUN:
            self.reject = True
            return
        self.state = STATE_FLUSH
        try:
            self.drain()
            self.release_held()
            if self.block is not None and self.block.triangles:
                self.close_block()
            self.dump_tails()
        except FrameError:
            self.frames.append(self.frame_summary())
            return
        self.frames.append(self.frame_summary())
        self.done = True
        self.state = STATE_IDLE

    def stop(self, code):
        # the model has no writes in flight, so STOP ends at once
        if not self.error:
            self.error = True
            self.error_code = code
        self.entries = []
        self.release_held()
        if self.state == STATE_RUN:
            self.frames.append(self.frame_summary())
        self.state = STATE_IDLE
        raise FrameError(code)

    def frame_summary(self):
        return {"blocks": list(self.blocks), "coded": list(self.coded),
                "triangles": list(self.triangles), "config": self.config,
                "counters": dict(self.counters), "error_code": self.error_code}

    # culler streams

    def vertex(self, slot, record):
        assert 0 <= slot < 256
        self.counters["vertices"] += 1
        if self.entries and any(slot in entry.slots for entry in self.entries):
            self.hazards.append(("held", slot, self.counters["triangles"]))
        self.held.append((slot, record))
        self.release_held()

    def release_held(self):
        while self.held:
            slot, record = self.held[0]
            if any(slot in entry.slots for entry in self.entries):
                return
            self.held.popleft()
            self.enter_window(slot, record)

    def enter_window(self, slot, record):
        if self.state == STATE_RUN and any(slot in slots for slots in self.recent):
            self.hazards.append(("recent", slot, self.counters["triangles"]))
        self.window[slot] = record
        if self.edge is not None and slot in self.edge:
            if self.state == STATE_RUN:
                self.hazards.append(("edge", slot, self.counters["triangles"]))
            self.edge = None
        if self.block is not None:
            for entry in self.fifo:
                if entry.slot == slot and entry.valid:
                    entry.valid = False
                    self.counters["invalidations"] += 1

    def slot_quiet(self, slot):
        """True when a write to the slot now meets no pending triangle, edge or recent read."""
        if any(slot in entry.slots for entry in self.entries):
            return False
        if self.edge is not None and slot in self.edge:
            return False
        if any(slot in slots for slots in self.recent):
            return False
        return all(held_slot != slot for held_slot, _ in self.held)

    def triangle(self, slot0, slot1, slot2, box):
        if self.state != STATE_RUN:
            raise ValueError("triangle offered outside RUN")
        try:
            while self.held:
                self.emit()
                self.release_held()
            slots = (slot0, slot1, slot2)
            records = tuple(self.window[s] for s in slots)
            if None in records:
                raise ValueError(f"triangle names an unwritten slot: {slots}")
            triangle = Triangle(slots, box, records, self.counters["triangles"],
                                clip_box(box, self.config.tiles_x, self.config.tiles_y))
            self.counters["triangles"] += 1
            self.triangles.append(triangle)
            self.entries.append(triangle)
            while len(self.entries) >= self.strip_window:
                self.emit()
        except FrameError:
            pass

    def drain(self):
        """Emit until the builder is empty (FLUSH, or the DRAIN_IDLE timeout)."""
        while self.entries:
            self.emit()
            self.release_held()

    # strip builder

    def select(self):
        if self.edge is not None and self.edge[0] != self.edge[1]:
            e0, e1 = self.edge
            for i, entry in enumerate(self.entries):
                slots = entry.slots
                if len(set(slots)) == 3 and e0 in slots and e1 in slots:
                    return i, "strip"
        return 0, "restart"

    def emit(self):
        i, kind = self.select()
        triangle = self.entries.pop(i)
        slots = triangle.slots
        if kind == "strip":
            e0, e1 = self.edge
            perm = strip_perm(slots, e0, e1)
            new_slot = slots[perm & 3]
            self.edge = (e1, new_slot)
        else:
            self.counters["restarts"] += 1
            perm = RESTART_PERM
            self.edge = (slots[1], slots[2])
        self.recent.append(slots)
        self.code(triangle, kind, perm)

    # reference coder

    def open_block(self):
        self.block = Block()
        self.fifo = []

    def must_close(self, triangle, kind):
        block = self.block
        if block is None or not block.triangles:
            return False
        if len(block.triangles) >= BLOCK_TRIS:
            return True
        new_vertices = 1 if kind == "strip" else 3
        if len(block.vertices) + new_vertices > BLOCK_VERTS:
            return True
        if box_area(triangle.clipped) > FOOTPRINT or block.large:
            return True
        return box_area(box_union(block.footprint, triangle.clipped)) > FOOTPRINT

    def reference(self, slot):
        for position, entry in enumerate(self.fifo):
            if entry.valid and entry.slot == slot:
                return 0 | position << 1, 6, entry.index, ("hit", position)
        index = len(self.block.vertices)
        self.block.vertices.append(self.window[slot])
        self.fifo.insert(0, FifoEntry(slot, index))
        del self.fifo[FIFO_DEPTH:]
        return 1, 1, index, ("miss", index)

    def code(self, triangle, builder_kind, perm):
        if self.must_close(triangle, builder_kind):
            self.close_block()
        if self.block is None:
            self.open_block()
        block = self.block
        slots = triangle.slots
        full = builder_kind == "restart" or not block.triangles
        kind = 1 if full else 0
        code = kind | perm << 1
        length = 4
        refs = []
        indices = [None, None, None]
        positions = range(3) if full else [perm & 3]
        for p in positions:
            value, bits, index, ref = self.reference(slots[p])
            code |= value << length
            length += bits
            refs.append(ref)
            indices[p] = index
        if not full:
            e0_index, e1_index = self.edge_indices
            first, second = [p for p in range(3) if p != perm & 3]
            if perm & 4:
                indices[first], indices[second] = e1_index, e0_index
            else:
                indices[first], indices[second] = e0_index, e1_index
        indices = tuple(indices)
        for p in range(3):
            assert block.vertices[indices[p]] == triangle.records[p] == self.window[slots[p]]
        self.edge_indices = self.next_edge_indices(indices, perm)
        coded = CodedTriangle(triangle, builder_kind, kind, perm, refs, indices, code, length)
        block.triangles.append(coded)
        block.code |= code << block.code_length
        block.code_length += length
        block.footprint = box_union(block.footprint, triangle.clipped)
        if box_area(triangle.clipped) > FOOTPRINT:
            block.large = True
        self.coded.append(coded)

    @staticmethod
    def next_edge_indices(indices, perm):
        newest = perm & 3
        first, second = [p for p in range(3) if p != newest]
        other = indices[first] if perm & 4 else indices[second]
        return other, indices[newest]

    # block assembler and writer

    def close_block(self):
        block = self.block
        self.block = None
        self.fifo = []
        block.width = block_width(block.vertices)
        block.beats = block_beats(block)
        cfg = self.config
        if self.next_pointer + len(block.beats) > cfg.block_size:
            self.stop(ERROR_BLOCK_REGION)
        block.pointer = self.next_pointer
        self.next_pointer += len(block.beats)
        for i, beat in enumerate(block.beats):
            self.memory.write(cfg.block_base + BEAT_BYTES * (block.pointer + i), beat,
                              0xFFFFFFFF)
        self.counters["beats"] += len(block.beats)
        self.counters["blocks"] += 1
        self.blocks.append(block)
        self.walk_block(block)

    # tile list writer

    def walk_block(self, block):
        for x, y in walk_tiles(block.footprint):
            mask = 0
            for t, coded in enumerate(block.triangles):
                if box_covers(coded.triangle.clipped, x, y):
                    mask |= 1 << t
            if mask:
                entry = mask | block.pointer << 64
                self.append_entry(32 * y + x, entry)
                block.entries.append((x, y, mask))

    def append_entry(self, tile, entry):
        cfg = self.config
        chunk, fill = self.tails[tile]
        if fill < LINK_SLOT:
            self.write_entry(chunk, fill, entry)
            self.tails[tile] = (chunk, fill + 1)
        else:
            new_chunk = self.next_chunk
            if new_chunk >= cfg.chunk_count:
                self.stop(ERROR_CHUNK_POOL)
            self.next_chunk += 1
            self.write_entry(chunk, LINK_SLOT, new_chunk)
            self.write_entry(new_chunk, 0, entry)
            self.tails[tile] = (new_chunk, 1)
            self.counters["links"] += 1
        self.counters["entries"] += 1

    def write_entry(self, chunk, slot, value):
        address = self.config.chunk_base + CHUNK_BYTES * chunk + ENTRY_BYTES * slot
        self.memory.write_bytes(address, value, ENTRY_BYTES)
        self.counters["beats"] += 1

    def dump_tails(self):
        base = self.config.dump_base
        for beat in range(TILES // 4):
            data = 0
            for k in range(4):
                chunk, fill = self.tails[4 * beat + k]
                data |= (chunk << 6 | fill) << (64 * k)
            self.memory.write(base + BEAT_BYTES * beat, data, 0xFFFFFFFF)
        self.counters["beats"] += TILES // 4

    # summary

    def summary(self):
        return (self.counters["blocks"], self.counters["entries"], self.counters["links"],
                self.counters["triangles"])


def block_beats(block):
    records = block.vertices
    width = block.width
    anchor_x, anchor_y, anchor_z, _ = record_fields(records[0])
    field_width = 3 * width + 32
    delta_mask = (1 << width) - 1
    section = 0
    for i, record in enumerate(records):
        x, y, z, attribute = record_fields(record)
        vertex_field = ((x - anchor_x) & delta_mask
                        | ((y - anchor_y) & delta_mask) << width
                        | ((z - anchor_z) & delta_mask) << (2 * width)
                        | attribute << (3 * width))
        section |= vertex_field << (i * field_width)
    vertex_beats = block.vertex_beats
    index_beats = block.index_beats
    footprint = EMPTY_FOOTPRINT
    if block.footprint is not None:
        footprint = make_box(*block.footprint)
    header = (len(block.triangles)
              | len(records) << 8
              | (width // 8 - 1) << 16
              | block.index_words << 24
              | anchor_x << 32
              | anchor_y << 64
              | anchor_z << 96
              | footprint << 128
              | vertex_beats << 160
              | index_beats << 168)
    beat_mask = (1 << 256) - 1
    beats = [header]
    beats += [(section >> (256 * k)) & beat_mask for k in range(vertex_beats)]
    beats += [(block.code >> (256 * k)) & beat_mask for k in range(index_beats)]
    return beats


def config_writes(block_base, block_size, chunk_base, chunk_count, tiles_x, tiles_y,
                  dump_base, drain_idle=0xFFFF, irq_enable=None):
    """Register writes for one frame, in the order a driver would write them."""
    writes = [
        (REG_BLOCK_BASE_LO, block_base & 0xFFFFFFE0),
        (REG_BLOCK_BASE_HI, (block_base >> 32) & 0xFF),
        (REG_BLOCK_SIZE, block_size),
        (REG_CHUNK_BASE_LO, chunk_base & 0xFFFFFC00),
        (REG_CHUNK_BASE_HI, (chunk_base >> 32) & 0xFF),
        (REG_CHUNK_COUNT, chunk_count),
        (REG_GRID, (tiles_y & 0x3F) << 8 | (tiles_x & 0x3F)),
        (REG_DRAIN_IDLE, drain_idle),
        (REG_DUMP_BASE_LO, dump_base & 0xFFFFFFE0),
        (REG_DUMP_BASE_HI, (dump_base >> 32) & 0xFF),
    ]
    if irq_enable is not None:
        writes.append((REG_IRQ_ENABLE, irq_enable))
    return writes


def run_case(cfg, vertices, triangles, seq, strip_window=STRIP_WINDOW, model=None):
    """Run one frame: register writes, START, the interleaved transfers, FLUSH."""
    model = model or PbcModel(strip_window)
    for address, data in cfg:
        model.write_register(address, data)
    model.write_register(REG_CTRL, 1)
    vertex_stream = iter(vertices)
    triangle_stream = iter(triangles)
    for item in seq:
        if item == 0:
            model.vertex(*next(vertex_stream))
        elif model.state == STATE_RUN:
            slots, box = next(triangle_stream)
            model.triangle(*slots, box)
    model.write_register(REG_CTRL, 2)
    return model

from dataclasses import dataclass, field

BEAT = 32
BEAT_BITS = 256
ALL_BYTES = 0xFFFFFFFF
HALF_LOW = 0x0000FFFF
HALF_HIGH = 0xFFFF0000


class DecodeError(Exception):
    pass


def read_image_file(path):
    """Parse an expected-image file: address, data with byte 31 first, byte mask."""
    image = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            address, data, mask = (int(word, 16) for word in words)
            image[address] = (data, mask)
    return image


def bits(value, low, count):
    return (value >> low) & ((1 << count) - 1)


def sign_extend(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


class BitReader:
    def __init__(self, value, length):
        self.value = value
        self.length = length
        self.position = 0

    def take(self, count):
        if self.position + count > self.length:
            raise DecodeError("code stream ends inside a triangle")
        result = bits(self.value, self.position, count)
        self.position += count
        return result


@dataclass
class DecodedBlock:
    pointer: int
    beat_count: int
    width: int
    footprint: tuple
    vertices: list
    triangles: list
    kinds: list = field(default_factory=list)
    tiles: list = field(default_factory=list)

    def triangle_records(self, t):
        return tuple(self.vertices[i] for i in self.triangles[t])


def decode_block(beats, pointer=0):
    """Decode one block from its own beats only; `beats` may run past its end."""
    if not beats:
        raise DecodeError("no header beat")
    header = beats[0]
    triangle_count = bits(header, 0, 8)
    vertex_count = bits(header, 8, 8)
    width = 8 * (bits(header, 16, 2) + 1)
    index_words = bits(header, 24, 8)
    anchor = [bits(header, 32 + 32 * k, 32) for k in range(3)]
    footprint_word = bits(header, 128, 32)
    vertex_beats = bits(header, 160, 8)
    index_beats = bits(header, 168, 8)
    if bits(header, 18, 6) or header >> 176:
        raise DecodeError(f"block {pointer}: reserved header bits set")
    if not 1 <= triangle_count <= 64 or not 1 <= vertex_count <= 128:
        raise DecodeError(f"block {pointer}: counts {triangle_count}, {vertex_count}")
    field_width = 3 * width + 32
    if vertex_beats != -(-vertex_count * field_width // BEAT_BITS):
        raise DecodeError(f"block {pointer}: vertex section beats {vertex_beats}")
    if index_beats != -(-index_words // 8):
        raise DecodeError(f"block {pointer}: index section beats {index_beats}")
    beat_count = 1 + vertex_beats + index_beats
    if len(beats) < beat_count:
        raise DecodeError(f"block {pointer}: {beat_count} beats expected, {len(beats)} present")

    section = 0
    for k in range(vertex_beats):
        section |= beats[1 + k] << (BEAT_BITS * k)
    if section >> (vertex_count * field_width):
        raise DecodeError(f"block {pointer}: vertex section padding not zero")
    vertices = []
    for i in range(vertex_count):
        vertex_field = bits(section, i * field_width, field_width)
        position = []
        for k in range(3):
            delta = sign_extend(bits(vertex_field, k * width, width), width)
            position.append((anchor[k] + delta) & 0xFFFFFFFF)
        attribute = vertex_field >> (3 * width)
        if i == 0 and bits(vertex_field, 0, 3 * width):
            raise DecodeError(f"block {pointer}: anchor vertex has nonzero deltas")
        vertices.append(position[0] | position[1] << 32 | position[2] << 64 | attribute << 96)

    stream = 0
    for k in range(index_beats):
        stream |= beats[1 + vertex_beats + k] << (BEAT_BITS * k)
    if stream >> (32 * index_words):
        raise DecodeError(f"block {pointer}: index words beyond the count not zero")
    reader = BitReader(stream, 32 * index_words)

    history = []
    next_vertex = 0
    edge = None
    triangles = []
    kinds = []

    def reference():
        nonlocal next_vertex
        if reader.take(1):
            index = next_vertex
            next_vertex += 1
            history.insert(0, index)
            del history[32:]
            return index
        position = reader.take(5)
        if position >= len(history):
            raise DecodeError(f"block {pointer}: reference to empty FIFO position {position}")
        return history[position]

    for t in range(triangle_count):
        kind = reader.take(1)
        perm = reader.take(3)
        newest = perm & 3
        if newest == 3:
            raise DecodeError(f"block {pointer}: triangle {t} perm {perm:03b}")
        others = [p for p in range(3) if p != newest]
        triangle = [None] * 3
        if kind:
            for p in range(3):
                triangle[p] = reference()
            earlier = perm & 4
            edge = (triangle[others[0]] if earlier else triangle[others[1]], triangle[newest])
        else:
            if edge is None:
                raise DecodeError(f"block {pointer}: strip step {t} without an edge")
            if t == 0:
                raise DecodeError(f"block {pointer}: block starts with a strip step")
            new_vertex = reference()
            e0, e1 = edge
            triangle[newest] = new_vertex
            if perm & 4:
                triangle[others[0]], triangle[others[1]] = e1, e0
            else:
                triangle[others[0]], triangle[others[1]] = e0, e1
            edge = (e1, new_vertex)
        triangles.append(tuple(triangle))
        kinds.append(kind)

    if bits(stream, reader.position, 32 * index_words - reader.position):
        raise DecodeError(f"block {pointer}: code bits after the last triangle")
    if -(-reader.position // 32) != index_words:
        raise DecodeError(f"block {pointer}: index word count {index_words} for {reader.position} bits")
    if next_vertex != vertex_count:
        raise DecodeError(f"block {pointer}: codes name {next_vertex} vertices, header {vertex_count}")

    footprint = None
    if footprint_word != ALL_BYTES:
        footprint = tuple(bits(footprint_word, 8 * k, 8) for k in range(4))
    return DecodedBlock(pointer, beat_count, width, footprint, vertices, triangles, kinds)


@dataclass
class DecodedFrame:
    blocks: list
    lists: dict
    tails: list
    links: int
    entries: int

    def block_at(self, pointer):
        for block in self.blocks:
            if block.pointer == pointer:
                return block
        raise DecodeError(f"entry names block pointer {pointer}, which holds no block")

    def triangles(self):
        """Triangles in block order as (records, tiles that list them)."""
        result = []
        for block in self.blocks:
            for t in range(len(block.triangles)):
                result.append((block.triangle_records(t), frozenset(block.tiles[t])))
        return result


class Image:
    def __init__(self, image):
        self.image = image

    def beat(self, address, need=ALL_BYTES):
        data, mask = self.image.get(address, (0, 0))
        if mask & need != need:
            raise DecodeError(f"beat {address:010x} not written (mask {mask:08x})")
        return data

    def written(self, address):
        return self.image.get(address, (0, 0))[1] != 0

    def entry(self, address):
        beat_address = address & ~(BEAT - 1)
        high = address & 16
        data = self.beat(beat_address, HALF_HIGH if high else HALF_LOW)
        return (data >> 128) & ((1 << 128) - 1) if high else data & ((1 << 128) - 1)


def decode_frame(image, block_base, chunk_base, dump_base, block_count=None):
    """Read a frame's blocks, tail dump and tile lists back from a memory image."""
    memory = Image(image)

    blocks = []
    pointer = 0
    while block_count is None or len(blocks) < block_count:
        address = block_base + BEAT * pointer
        if block_count is None and not memory.written(address):
            break
        header = memory.beat(address)
        size = 1 + bits(header, 160, 8) + bits(header, 168, 8)
        beats = [memory.beat(block_base + BEAT * (pointer + k)) for k in range(size)]
        block = decode_block(beats, pointer)
        block.tiles = [set() for _ in block.triangles]
        blocks.append(block)
        pointer += size

    tails = []
    for beat in range(256):
        data = memory.beat(dump_base + BEAT * beat)
        for k in range(4):
            word = bits(data, 64 * k, 64)
            if word >> 34:
                raise DecodeError(f"tail {4 * beat + k}: bits above 33 set")
            tails.append((word >> 6, word & 0x3F))

    frame = DecodedFrame(blocks, {}, tails, 0, 0)
    for tile in range(1024):
        tail_chunk, tail_fill = tails[tile]
        chunk = tile
        entries = []
        seen = set()
        while True:
            if chunk in seen:
                raise DecodeError(f"tile {tile}: link loop at chunk {chunk}")
            seen.add(chunk)
            if chunk == tail_chunk:
                count = tail_fill
            else:
                count = 63
            for slot in range(count):
                entries.append(memory.entry(chunk_base + 1024 * chunk + 16 * slot))
            if chunk == tail_chunk:
                break
            link = memory.entry(chunk_base + 1024 * chunk + 16 * 63)
            if link >> 28:
                raise DecodeError(f"tile {tile}: link entry has bits above 27 set")
            frame.links += 1
            chunk = link
        if entries:
            listed = []
            for entry in entries:
                if entry >> 96:
                    raise DecodeError(f"tile {tile}: entry bits 127:96 set")
                mask = entry & ((1 << 64) - 1)
                block_pointer = (entry >> 64) & 0xFFFFFFFF
                block = frame.block_at(block_pointer)
                if not mask or mask >> len(block.triangles):
                    raise DecodeError(f"tile {tile}: mask {mask:x} for block {block_pointer}")
                for t in range(len(block.triangles)):
                    if mask >> t & 1:
                        block.tiles[t].add((tile % 32, tile // 32))
                listed.append((block_pointer, mask))
            frame.lists[tile] = listed
            frame.entries += len(listed)
    return frame

import random
from collections import Counter

import pytest

from model import (
    PbcModel,
    beat_count,
    block_width,
    clip_box,
    config_writes,
    decode_block,
    decode_frame,
    make_box,
    make_record,
    strip_perm,
    tail_bank,
    walk_tiles,
)
from model.gen_cases import CaseBuilder
from model.pbc_model import (
    ERROR_BLOCK_REGION,
    ERROR_CHUNK_POOL,
    REG_BLOCK_BASE_LO,
    REG_CTRL,
    REG_DRAIN_IDLE,
    REG_GRID,
    REG_STATUS,
    STATE_IDLE,
    STATE_RUN,
)

BLOCK_BASE = 0x01_1000_0000
CHUNK_BASE = 0x01_2000_0000
DUMP_BASE = 0x01_3000_0000
ALL_HAZARDS = ("held", "edge", "recent")


def frame(name="frame", tiles=(32, 32), block_size=0x10000, chunk_count=2048,
          hazards=ALL_HAZARDS, slots=range(256)):
    cfg = config_writes(BLOCK_BASE, block_size, CHUNK_BASE, chunk_count, tiles[0], tiles[1],
                        DUMP_BASE)
    return CaseBuilder(name, cfg, slots=slots, allowed_hazards=hazards)


def decoded(model):
    cfg = model.config
    return decode_frame(model.memory.image(), cfg.block_base, cfg.chunk_base, cfg.dump_base,
                        block_count=len(model.blocks))


def block_beats_alone(model, block):
    base = model.config.block_base + 32 * block.pointer
    beats = [model.memory.read(base + 32 * k) for k in range(len(block.beats))]
    assert all(mask == 0xFFFFFFFF for _, mask in beats)
    return [data for data, _ in beats]


def strip(builder, count, first=0, box=make_box(1, 1, 2, 2), position=None, winding=True):
    position = position or (lambda v: make_record(10 * v, 20 * (v % 2), 3, v))
    for i in range(count):
        v = first + i
        order = [v, v + 1, v + 2]
        if winding and i % 2:
            order = [v + 1, v, v + 2]
        chosen = [position(u) for u in order]
        builder.triangle(order, chosen, box(i) if callable(box) else box)


def assert_round_trip(model):
    frame_image = decoded(model)
    assert len(frame_image.blocks) == len(model.blocks)
    for block, image_block in zip(model.blocks, frame_image.blocks):
        alone = decode_block(block_beats_alone(model, block), block.pointer)
        assert alone.triangles == image_block.triangles
        expected = [c.triangle.records for c in block.triangles]
        assert [alone.triangle_records(t) for t in range(len(expected))] == expected
    triangles = frame_image.triangles()
    assert [records for records, _ in triangles] == [c.triangle.records for c in model.coded]
    assert Counter(records for records, _ in triangles) == Counter(
        t.records for t in model.triangles)
    for (records, tiles), coded in zip(triangles, model.coded):
        clipped = coded.triangle.clipped
        expected = set(walk_tiles(clipped)) if clipped else set()
        assert tiles == expected
    blocks, entries, links, count = model.summary()
    assert (blocks, entries, links, count) == (
        len(frame_image.blocks), frame_image.entries, frame_image.links, len(triangles))
    return frame_image


# write-out of a 64-triangle strip block

def test_strip_block_beats():
    builder = frame()
    strip(builder, 64, position=lambda v: make_record(100 * v, 50 * (v % 2), 7, v))
    model = builder.finish().model
    [block] = model.blocks
    assert len(block.vertices) == 66
    assert block.width == 16
    assert block.vertex_beats == 21
    assert block.code_length == 322
    assert block.index_words == 11
    assert block.index_beats == 2
    assert len(block.beats) == 24
    assert beat_count(66, 16, 11) == 24
    assert_round_trip(model)


def test_strip_block_beats_at_width_32():
    assert beat_count(66, 32, 11) == 36
    builder = frame()
    strip(builder, 64, position=lambda v: make_record(v << 24, 0, 0, v))
    model = builder.finish().model
    [block] = model.blocks
    assert block.width == 32
    assert len(block.beats) == 36
    assert_round_trip(model)


def test_strip_steps_that_hit():
    builder = frame()
    ring = 8
    records = [make_record(10 * v, 20 * (v % 2), 0, v) for v in range(ring)]
    for i in range(64):
        order = [i % ring, (i + 1) % ring, (i + 2) % ring]
        if i % 2:
            order[0], order[1] = order[1], order[0]
        builder.triangle(order, [records[v] for v in order], make_box(0, 0, 0, 0))
    model = builder.finish().model
    [block] = model.blocks
    assert all(c.kind == 0 for c in block.triangles[1:])
    assert len(block.vertices) == ring
    assert block.code_length == 7 + (ring - 3) * 5 + (63 - ring + 3) * 10
    assert block.code_length <= 7 + 63 * 10
    assert_round_trip(model)


def test_longest_codes_fit_the_header():
    builder = frame()
    for slot in range(3):
        builder.write(slot, make_record(slot, 0, 0))
    builder.send((0, 1, 2), make_box(0, 0, 0, 0))
    for i in range(63):
        builder.send((i % 3, (i + 1) % 3, (i + 1) % 3), make_box(0, 0, 0, 0))
    model = builder.finish().model
    [block] = model.blocks
    assert all(c.length == 22 for c in block.triangles[1:])
    assert block.code_length == 7 + 63 * 22
    assert block.index_words == 44 and block.index_beats == 6
    assert_round_trip(model)


# position width

@pytest.mark.parametrize("delta, width", [
    (0, 8), (127, 8), (-128, 8), (128, 16), (-129, 16),
    (32767, 16), (-32768, 16), (32768, 24), (-32769, 24),
    ((1 << 23) - 1, 24), (-(1 << 23), 24), (1 << 23, 32), (-(1 << 23) - 1, 32),
    ((1 << 31) - 1, 32), (-(1 << 31), 32),
])
@pytest.mark.parametrize("axis", [0, 1, 2])
def test_width_edges(delta, width, axis):
    anchor = [1000, -2000, 3000]
    other = list(anchor)
    other[axis] += delta
    records = [make_record(*anchor), make_record(*other), make_record(*anchor)]
    assert block_width(records) == width

    builder = frame()
    builder.triangle([0, 1, 2], records, make_box(0, 0, 0, 0))
    model = builder.finish().model
    assert model.blocks[0].width == width
    assert_round_trip(model)


def test_width_uses_modular_difference():
    records = [make_record(0x7FFFFFFF, 0, 0), make_record(0x80000000, 0, 0),
               make_record(0x7FFFFF80, 0, 0)]
    assert block_width(records) == 8
    builder = frame()
    builder.triangle([0, 1, 2], records, make_box(0, 0, 0, 0))
    model = builder.finish().model
    assert model.blocks[0].width == 8
    assert_round_trip(model)


# perm and edge

@pytest.mark.parametrize("slots, edge, perm", [
    ((5, 6, 7), (5, 6), 0b010),
    ((5, 6, 7), (6, 5), 0b110),
    ((7, 5, 6), (5, 6), 0b000),
    ((7, 6, 5), (5, 6), 0b100),
    ((6, 7, 5), (6, 5), 0b001),
    ((5, 7, 6), (6, 5), 0b101),
])
def test_strip_perm(slots, edge, perm):
    assert strip_perm(slots, *edge) == perm


def test_restart_perm_gives_slot1_slot2():
    builder = frame()
    builder.write(40, make_record(1, 1, 1))
    builder.write(41, make_record(2, 2, 2))
    builder.write(42, make_record(3, 3, 3))
    builder.write(43, make_record(4, 4, 4))
    builder.send((40, 41, 42), make_box(0, 0, 0, 0))
    builder.send((43, 42, 41), make_box(0, 0, 0, 0))
    model = builder.finish().model
    first, second = model.coded
    assert (first.kind, first.perm, first.builder_kind) == (1, 0b010, "restart")
    assert first.code == 0b1_1_1_010_1
    assert first.length == 7
    assert (second.kind, second.builder_kind) == (0, "strip")
    assert second.perm == 0b100
    assert second.refs == [("miss", 3)]
    assert second.code == 0b1_100_0
    assert_round_trip(model)


def test_block_start_strip_step_keeps_builder_edge():
    builder = frame()
    strip(builder, 67)
    model = builder.finish().model
    first_block, second_block = model.blocks
    assert len(first_block.triangles) == 64
    start = second_block.triangles[0]
    assert start.builder_kind == "strip"
    assert start.kind == 1
    assert start.refs == [("miss", 0), ("miss", 1), ("miss", 2)]
    previous = first_block.triangles[-1].triangle.slots
    new_slot = start.triangle.slots[start.perm & 3]
    assert new_slot not in previous
    assert all(c.kind == 0 for c in second_block.triangles[1:])
    assert_round_trip(model)


@pytest.mark.parametrize("perm", [0b000, 0b001, 0b010, 0b100, 0b101, 0b110])
def test_decoder_full_triangle_edge(perm):
    vertices = [make_record(0, 0, 0, 0xA0 + i) for i in range(4)]
    section = 0
    for i, record in enumerate(vertices):
        section |= (record >> 96) << (24 + 56 * i)
    full = 1 | perm << 1 | 0b111 << 4
    step = 0 | 0b010 << 1 | 1 << 4
    stream = full | step << 7
    header = 2 | 4 << 8 | 0 << 16 | 1 << 24 | 0xFFFFFFFF << 128 | 1 << 160 | 1 << 168
    block = decode_block([header, section, stream])
    newest = perm & 3
    first, second = [p for p in range(3) if p != newest]
    other = first if perm & 4 else second
    assert block.triangles == [(0, 1, 2), (other, newest, 3)]
    assert block.triangle_records(1)[2] == vertices[3]


def test_builder_prefers_oldest_edge_match():
    builder = frame()
    for slot in range(20):
        builder.write(slot, make_record(slot, 0, 0))
    builder.send((0, 1, 2), make_box(0, 0, 0, 0))
    for k in range(10):
        builder.send((10 + k % 3, 13 + k % 4, 17 + k % 3), make_box(0, 0, 0, 0))
    builder.send((2, 3, 1), make_box(0, 0, 0, 0))
    builder.send((3, 2, 4), make_box(0, 0, 0, 0))
    model = builder.model
    assert [c.triangle.slots for c in model.coded] == [(0, 1, 2), (2, 3, 1)]
    assert model.coded[1].builder_kind == "strip"
    assert model.edge == (2, 3)
    builder.finish()
    slots = [c.triangle.slots for c in model.coded]
    assert slots[2] == (3, 2, 4)
    assert_round_trip(model)


def test_repeated_slots_are_full_triangles():
    builder = frame()
    for slot in range(5):
        builder.write(slot, make_record(slot * 3, 0, 0))
    builder.send((0, 1, 2), make_box(0, 0, 0, 0))
    builder.send((1, 2, 2), make_box(0, 0, 0, 0))
    builder.send((3, 3, 3), make_box(0, 0, 0, 0))
    builder.send((4, 3, 4), make_box(0, 0, 0, 0))
    model = builder.finish().model
    kinds = [(c.builder_kind, c.kind) for c in model.coded]
    assert kinds == [("restart", 1)] * 4
    assert model.coded[1].refs == [("hit", 1), ("hit", 0), ("hit", 0)]
    assert model.coded[2].refs == [("miss", 3), ("hit", 0), ("hit", 0)]
    assert model.coded[3].refs == [("miss", 4), ("hit", 1), ("hit", 0)]
    assert_round_trip(model)


def test_fifo_depth_and_invalidation():
    builder = frame(slots=range(200))
    builder.model.strip_window = 1
    for slot in range(36):
        builder.write(slot, make_record(slot, 0, 0))
    for k in range(12):
        builder.send((3 * k, 3 * k + 1, 3 * k + 2), make_box(0, 0, 0, 0))
    builder.send((35, 4, 3), make_box(0, 0, 0, 0))
    builder.write(7, make_record(700, 0, 0))
    builder.send((7, 8, 34), make_box(0, 0, 0, 0))
    builder.send((0, 1, 2), make_box(0, 0, 0, 0))
    model = builder.finish().model
    coded = {c.triangle.slots: c for c in model.coded}
    assert coded[(35, 4, 3)].refs == [("hit", 0), ("hit", 31), ("miss", 36)]
    assert coded[(7, 8, 34)].refs == [("miss", 37), ("hit", 29), ("hit", 3)]
    assert coded[(0, 1, 2)].refs == [("miss", 38), ("miss", 39), ("miss", 40)]
    assert_round_trip(model)


# R1: a strip across blocks

def test_r1_strip_of_200_triangles_crosses_blocks():
    builder = frame(slots=range(256))
    strip(builder, 200)
    model = builder.finish().model
    assert [len(b.triangles) for b in model.blocks] == [64, 64, 64, 8]
    for block in model.blocks:
        alone = decode_block(block.beats, block.pointer)
        assert [alone.triangle_records(t) for t in range(len(alone.triangles))] == [
            c.triangle.records for c in block.triangles]
    for previous, block in zip(model.blocks, model.blocks[1:]):
        last = previous.triangles[-1]
        first = block.triangles[0]
        pushed = last.triangle.slots[last.perm & 3]
        assert last.refs[-1][0] == "miss"
        assert pushed in first.triangle.slots
        assert first.builder_kind == "strip"
        assert first.refs == [("miss", 0), ("miss", 1), ("miss", 2)]
    assert_round_trip(model)


def _restarts_then(builder, restarts, steps, first_vertex):
    v = first_vertex
    for _ in range(restarts):
        records = [make_record(10 * u, 20 * (u % 2), 3, u) for u in (v, v + 1, v + 2)]
        builder.triangle([v, v + 1, v + 2], records, make_box(1, 1, 1, 1))
        v += 3
    strip(builder, steps, first=v - 2)
    return v + steps


def test_r1_restart_at_127_vertices_moves_to_next_block():
    builder = frame()
    v = _restarts_then(builder, 42, 1, 0)
    _restarts_then(builder, 1, 0, v)
    model = builder.finish().model
    first, second = model.blocks
    assert len(first.vertices) == 127
    assert len(first.triangles) == 43
    assert second.triangles[0].builder_kind == "restart"
    assert len(second.vertices) == 3
    assert_round_trip(model)


def test_r1_strip_step_fills_block_to_128_vertices():
    builder = frame()
    v = _restarts_then(builder, 42, 2, 0)
    strip(builder, 1, first=v - 2)
    model = builder.finish().model
    first, second = model.blocks
    assert len(first.vertices) == 128
    assert len(first.triangles) == 44
    assert second.triangles[0].builder_kind == "strip"
    assert second.triangles[0].kind == 1
    assert_round_trip(model)


def test_r1_case_blocks():
    from model.gen_cases import case_review_r1
    model = case_review_r1().model
    assert [(len(b.triangles), len(b.vertices)) for b in model.blocks] == [
        (64, 66), (47, 127), (64, 66), (25, 27)]
    assert model.blocks[2].triangles[0].builder_kind == "restart"
    assert model.blocks[1].triangles[0].builder_kind == "strip"
    assert model.blocks[3].triangles[0].builder_kind == "strip"
    assert_round_trip(model)


# R2: edge cleared by a write to one of its slots

def test_r2_rewritten_edge_slot_restarts():
    from model.gen_cases import case_review_r2
    model = case_review_r2().model
    t1, t2 = model.coded
    assert t1.triangle.slots == (10, 11, 12)
    assert t2.triangle.slots == (11, 12, 13)
    assert t2.builder_kind == "restart"
    assert t2.kind == 1
    assert t2.refs == [("miss", 3), ("hit", 1), ("miss", 4)]
    [block] = decoded(model).blocks
    assert block.triangle_records(1)[0] == make_record(-5000, 9, 11, 0xB1)
    assert block.triangle_records(0)[1] == make_record(1100, 77, 11, 0xAB)
    assert ("edge", 11, 1) in model.hazards
    assert_round_trip(model)


def test_r2_without_rewrite_is_a_strip_step():
    builder = frame()
    for slot in (10, 11, 12, 13):
        builder.write(slot, make_record(slot, slot, slot))
    builder.send((10, 11, 12), make_box(1, 1, 1, 1))
    builder.send((11, 12, 13), make_box(1, 1, 1, 1))
    model = builder.finish().model
    assert model.coded[1].builder_kind == "strip"
    assert model.coded[1].kind == 0


# R4: a strip along one tile row

def test_r4_row_strip_closes_on_footprint():
    builder = frame()
    strip(builder, 96, box=lambda i: make_box(i % 32, 2 + i // 32, i % 32, 2 + i // 32),
          position=lambda v: make_record(16 * v, 160 + 31 * (v % 2), 5, v))
    model = builder.finish().model
    assert len(model.blocks) == 3
    for block in model.blocks:
        assert len(block.triangles) == 32
        assert len(block.vertices) == 34
        assert block.width == 16
        assert (block.vertex_beats, block.index_beats, len(block.entries)) == (11, 1, 32)
        beats = len(block.beats) + len(block.entries)
        assert beats == 45
        assert beats / len(block.triangles) == pytest.approx(1.40625)
        assert beats / len(block.triangles) <= 1.5
    assert_round_trip(model)


def test_r4_row_strip_with_overlapping_boxes():
    builder = frame()
    strip(builder, 90, box=lambda i: make_box(i % 30, 4 + i // 30, i % 30 + 2, 4 + i // 30),
          position=lambda v: make_record(32 * v, 130 + 20 * (v % 2), 5, v))
    model = builder.finish().model
    assert len(model.blocks) == 3
    for block in model.blocks:
        assert len(block.triangles) == 30
        assert len(block.entries) == 32
        beats = len(block.beats) + len(block.entries)
        assert beats == 1 + 10 + 1 + 32
        assert beats / len(block.triangles) <= 1.5
    assert_round_trip(model)


# R6: footprint shapes and tail banks

SHAPES = {
    "column 1 x 32": make_box(7, 0, 7, 31),
    "row 32 x 1": make_box(0, 9, 31, 9),
    "box 2 x 16": make_box(3, 10, 4, 25),
    "box 16 x 2": make_box(8, 12, 23, 13),
}


@pytest.mark.parametrize("name", SHAPES)
def test_r6_footprint_lists(name):
    box = SHAPES[name]
    builder = frame()
    corners = [0, 1, 2]
    builder.triangle(corners, [make_record(v, v, v) for v in corners], box)
    inner = clip_box(box, 32, 32)
    x, y = inner[0], inner[1]
    builder.triangle([3, 4, 5], [make_record(v, v, v) for v in (3, 4, 5)], make_box(x, y, x, y))
    model = builder.finish().model
    [block] = model.blocks
    tiles = walk_tiles(clip_box(box, 32, 32))
    assert len(tiles) == 32
    assert [(tx, ty) for tx, ty, _ in block.entries] == tiles
    assert [mask for _, _, mask in block.entries] == [3] + [1] * 31
    image = assert_round_trip(model)
    for tx, ty in tiles:
        assert image.lists[32 * ty + tx] == [(0, 3 if (tx, ty) == (x, y) else 1)]


@pytest.mark.parametrize("name", ["column 1 x 32", "row 32 x 1"])
def test_r6_consecutive_walk_tiles_use_different_banks(name):
    tiles = walk_tiles(clip_box(SHAPES[name], 32, 32))
    same = [(a, b) for a, b in zip(tiles, tiles[1:]) if tail_bank(*a) == tail_bank(*b)]
    assert not same, f"consecutive tiles in one tail bank: {same[:4]}"


def test_r6_two_wide_box_repeats_a_bank_at_row_changes():
    # the reads of a 2 x 16 box are scheduled by bank, since walk order repeats one
    tiles = walk_tiles(clip_box(SHAPES["box 2 x 16"], 32, 32))
    same = [(a, b) for a, b in zip(tiles, tiles[1:]) if tail_bank(*a) == tail_bank(*b)]
    assert len(same) == 15


@pytest.mark.parametrize("name", SHAPES)
def test_r6_footprint_reads_four_banks_a_cycle(name):
    tiles = walk_tiles(clip_box(SHAPES[name], 32, 32))
    banks = Counter(tail_bank(*tile) for tile in tiles)
    assert sorted(banks) == [0, 1, 2, 3]
    assert max(banks.values()) == len(tiles) // 4


# tile lists and chunks

def test_chunk_overflow_link_entry():
    builder = frame(chunk_count=1026)
    for k in range(130):
        base = 3 * k
        records = [make_record(v, v, v, v) for v in (base, base + 1, base + 2)]
        box = make_box(5, 6, 5, 6) if k % 2 == 0 else make_box(6, 30, 6, 30)
        builder.triangle([base, base + 1, base + 2], records, box)
    model = builder.finish().model
    tile = 32 * 6 + 5
    assert model.tails[tile] == (1024, 2)
    assert model.tails[32 * 30 + 6] == (1025, 2)
    assert model.counters["links"] == 2
    link_address = CHUNK_BASE + 1024 * tile + 16 * 63
    data, mask = model.memory.read(link_address & ~31)
    assert mask & 0xFFFF0000 == 0xFFFF0000
    assert data >> 128 == 1024
    first_in_new = CHUNK_BASE + 1024 * 1024
    data, mask = model.memory.read(first_in_new)
    assert mask & 0x0000FFFF == 0x0000FFFF
    assert (data >> 64) & 0xFFFFFFFF == model.blocks[126].pointer
    image = assert_round_trip(model)
    assert image.links == 2
    assert [pointer for pointer, _ in image.lists[tile]] == [b.pointer for b in model.blocks[::2]]


def test_chunk_pool_exhaustion_stops_frame():
    builder = frame(chunk_count=1024)
    model = builder.model
    for k in range(140):
        if model.state != STATE_RUN:
            break
        base = 3 * k
        records = [make_record(v, v, v, v) for v in (base, base + 1, base + 2)]
        box = make_box(0, 0, 0, 0) if k % 2 == 0 else make_box(1, 31, 1, 31)
        builder.triangle([base, base + 1, base + 2], records, box)
    model.write_register(REG_CTRL, 2)
    assert model.error and model.error_code == ERROR_CHUNK_POOL
    assert model.state == STATE_IDLE
    assert not model.done
    assert model.tails[0] == (0, 63)
    assert (model.read_register(REG_STATUS) >> 8) & 0xF == ERROR_CHUNK_POOL
    assert model.read_register(REG_STATUS) & 0x60 == 0x60


def test_block_region_exhaustion_stops_frame():
    builder = frame(block_size=27)
    strip(builder, 70)
    model = builder.model
    model.write_register(REG_CTRL, 2)
    assert model.error_code == ERROR_BLOCK_REGION
    assert len(model.blocks) == 1
    assert len(model.blocks[0].beats) == 24
    assert model.memory.read(BLOCK_BASE + 32 * 24)[1] == 0
    assert not model.done


def test_walk_order_and_masks():
    builder = frame()
    boxes = [make_box(2, 2, 4, 3), make_box(3, 3, 3, 3), make_box(4, 2, 4, 2),
             make_box(250, 250, 255, 255)]
    for k, box in enumerate(boxes):
        base = 3 * k
        builder.triangle([base, base + 1, base + 2],
                         [make_record(v, v, v) for v in (base, base + 1, base + 2)], box)
    model = builder.finish().model
    [block] = model.blocks
    assert block.footprint == (2, 2, 4, 3)
    assert block.entries == [(2, 2, 1), (3, 2, 1), (4, 2, 5), (2, 3, 1), (3, 3, 3), (4, 3, 1)]
    assert_round_trip(model)


# large, out-of-grid and empty boxes

def test_large_triangle_stands_alone():
    builder = frame(tiles=(20, 12))
    boxes = [make_box(0, 0, 1, 1), make_box(2, 2, 7, 7), make_box(0, 0, 0, 0),
             make_box(1, 1, 1, 1), make_box(10, 0, 255, 255), make_box(15, 3, 200, 3)]
    for k, box in enumerate(boxes):
        base = 3 * k
        builder.triangle([base, base + 1, base + 2],
                         [make_record(v, v, v) for v in (base, base + 1, base + 2)], box)
    model = builder.finish().model
    assert [len(b.triangles) for b in model.blocks] == [1, 1, 2, 1, 1]
    assert model.blocks[1].footprint == (2, 2, 7, 7)
    assert len(model.blocks[1].entries) == 36
    assert model.blocks[3].footprint == (10, 0, 19, 11)
    assert len(model.blocks[3].entries) == 120
    assert model.blocks[4].footprint == (15, 3, 19, 3)
    assert_round_trip(model)


@pytest.mark.parametrize("box", [
    make_box(20, 0, 30, 4), make_box(0, 12, 5, 20), make_box(9, 5, 3, 7),
    make_box(5, 9, 7, 2), make_box(255, 255, 255, 255),
])
def test_out_of_grid_boxes_are_empty(box):
    assert clip_box(box, 20, 12) is None
    builder = frame(tiles=(20, 12))
    builder.triangle([0, 1, 2], [make_record(v, v, v) for v in range(3)], box)
    builder.triangle([3, 4, 5], [make_record(v, v, v) for v in range(3, 6)], make_box(1, 1, 2, 1))
    builder.triangle([6, 7, 8], [make_record(v, v, v) for v in range(6, 9)], box)
    model = builder.finish().model
    [block] = model.blocks
    assert block.footprint == (1, 1, 2, 1)
    assert block.entries == [(1, 1, 2), (2, 1, 2)]
    assert_round_trip(model)


def test_block_of_empty_boxes():
    builder = frame(tiles=(8, 8))
    strip(builder, 5, box=make_box(9, 0, 12, 3))
    model = builder.finish().model
    [block] = model.blocks
    assert block.footprint is None
    assert (block.beats[0] >> 128) & 0xFFFFFFFF == 0xFFFFFFFF
    assert block.entries == []
    image = assert_round_trip(model)
    assert image.blocks[0].footprint is None
    assert image.entries == 0


def test_grid_zero_is_32():
    builder = frame(tiles=(0, 0))
    builder.triangle([0, 1, 2], [make_record(v, v, v) for v in range(3)], make_box(31, 31, 40, 40))
    model = builder.finish().model
    assert model.blocks[0].footprint == (31, 31, 31, 31)


def test_footprint_union_closes_block():
    builder = frame()
    boxes = [make_box(0, 0, 3, 3), make_box(4, 0, 7, 3), make_box(8, 0, 8, 0),
             make_box(8, 1, 8, 4)]
    for k, box in enumerate(boxes):
        base = 3 * k
        builder.triangle([base, base + 1, base + 2],
                         [make_record(v, v, v) for v in (base, base + 1, base + 2)], box)
    model = builder.finish().model
    assert [len(b.triangles) for b in model.blocks] == [2, 2]
    assert model.blocks[0].footprint == (0, 0, 7, 3)
    assert model.blocks[1].footprint == (8, 0, 8, 4)


# memory image and dump

def test_image_holds_only_named_bytes():
    builder = frame()
    strip(builder, 150, box=lambda i: make_box(i % 5, i % 3, i % 5 + 1, i % 3))
    model = builder.finish().model
    expected = {}
    for block in model.blocks:
        for k in range(len(block.beats)):
            expected[BLOCK_BASE + 32 * (block.pointer + k)] = 0xFFFFFFFF
    for tile in range(1024):
        chunk, fill = model.tails[tile]
        for slot in range(fill):
            address = CHUNK_BASE + 1024 * chunk + 16 * slot
            expected[address & ~31] = expected.get(address & ~31, 0) | (0xFFFF << (address & 16))
    for beat in range(256):
        expected[DUMP_BASE + 32 * beat] = 0xFFFFFFFF
    assert {a: m for a, (_, m) in model.memory.image().items()} == expected
    assert model.counters["beats"] == sum(len(b.beats) for b in model.blocks) + \
        model.counters["entries"] + model.counters["links"] + 256


def test_dump_format():
    builder = frame()
    builder.triangle([0, 1, 2], [make_record(v, v, v) for v in range(3)], make_box(1, 0, 2, 0))
    model = builder.finish().model
    data, mask = model.memory.read(DUMP_BASE)
    assert mask == 0xFFFFFFFF
    words = [(data >> (64 * k)) & ((1 << 64) - 1) for k in range(4)]
    assert words == [0 << 6 | 0, 1 << 6 | 1, 2 << 6 | 1, 3 << 6 | 0]
    data, _ = model.memory.read(DUMP_BASE + 32 * 255)
    assert (data >> 192) == 1023 << 6


# several blocks and several frames

@pytest.mark.parametrize("seed", range(6))
def test_random_mesh_round_trip(seed):
    rng = random.Random(seed)
    builder = frame(slots=range(rng.randrange(100, 256)), hazards=())
    vertices = 200
    scale = rng.choice([1, 100, 1 << 18, 1 << 28])
    records = [make_record(rng.randrange(-scale, scale), rng.randrange(-scale, scale),
                           rng.randrange(-scale, scale), rng.getrandbits(32))
               for _ in range(vertices)]
    for _ in range(300):
        if rng.random() < 0.7:
            v = rng.randrange(vertices - 2)
            corners = [v, v + 1, v + 2]
            rng.shuffle(corners)
        else:
            corners = [rng.randrange(vertices) for _ in range(3)]
        x, y = rng.randrange(34), rng.randrange(34)
        box = make_box(x, y, x + rng.randrange(7), y + rng.randrange(7))
        builder.triangle(corners, [records[v] for v in corners], box)
    model = builder.finish().model
    assert len(model.blocks) > 3
    assert_round_trip(model)


@pytest.mark.parametrize("seed", range(4))
def test_random_slot_reuse_round_trip(seed):
    rng = random.Random(100 + seed)
    builder = frame()
    pool = rng.randrange(6, 40)
    records = {}
    for _ in range(400):
        if rng.random() < 0.45:
            slot = rng.randrange(pool)
            builder.write(slot, make_record(rng.randrange(-900, 900), rng.randrange(900),
                                            rng.randrange(9), rng.getrandbits(32)))
            records[slot] = True
        elif len(records) >= 3:
            written = sorted(records)
            slots = tuple(rng.choice(written) for _ in range(3))
            x, y = rng.randrange(32), rng.randrange(32)
            builder.send(slots, make_box(x, y, x + rng.randrange(3), y + rng.randrange(3)))
    model = builder.finish().model
    assert any(h[0] == "held" for h in model.hazards)
    assert_round_trip(model)


def test_held_write_is_coded_with_the_old_record():
    builder = frame(hazards=ALL_HAZARDS)
    for slot in range(6):
        builder.write(slot, make_record(slot, 0, 0, slot))
    builder.send((0, 1, 2), make_box(0, 0, 0, 0))
    builder.send((3, 4, 5), make_box(0, 0, 0, 0))
    builder.write(1, make_record(99, 0, 0, 99))
    builder.send((1, 3, 4), make_box(0, 0, 0, 0))
    model = builder.finish().model
    assert ("held", 1, 2) in model.hazards
    records = [c.triangle.records for c in model.coded]
    assert records[0][1] == make_record(1, 0, 0, 1)
    assert make_record(99, 0, 0, 99) in records[2]
    assert_round_trip(model)


def test_two_frames_restart_pointers_and_keep_window():
    model = PbcModel()
    for address, data in config_writes(BLOCK_BASE, 0x1000, CHUNK_BASE, 1100, 32, 32, DUMP_BASE):
        model.write_register(address, data)
    for slot in range(3):
        model.vertex(slot, make_record(slot, slot, slot))
    for _ in range(2):
        model.write_register(REG_CTRL, 1)
        model.triangle(0, 1, 2, make_box(0, 0, 0, 0))
        model.write_register(REG_CTRL, 2)
        assert model.done
        assert model.blocks[0].pointer == 0
        assert model.tails[0] == (0, 1)
    assert len(model.frames) == 2


# registers

def test_registers():
    model = PbcModel()
    assert model.read_register(0) == 0x50424301
    assert model.read_register(REG_DRAIN_IDLE) == 64
    model.write_register(REG_BLOCK_BASE_LO, 0xFFFFFFFF)
    assert model.read_register(REG_BLOCK_BASE_LO) == 0xFFFFFFE0
    model.write_register(REG_GRID, 0x12345678, strobe=0x1)
    assert model.read_register(REG_GRID) == 0x38
    model.write_register(REG_CTRL, 2)
    assert model.read_register(REG_STATUS) & 0x40
    model.write_register(REG_STATUS, 0x40)
    assert not model.read_register(REG_STATUS) & 0x40
    model.write_register(REG_CTRL, 3)
    assert model.read_register(REG_STATUS) & 0x47 == 0x42
    assert model.read_register(REG_CTRL) == 0


def test_several_blocks_are_placed_in_close_order():
    builder = frame()
    strip(builder, 300, box=lambda i: make_box(i // 20, 3, i // 20 + 1, 4))
    model = builder.finish().model
    assert len(model.blocks) >= 5
    pointer = 0
    for block in model.blocks:
        assert block.pointer == pointer
        pointer += len(block.beats)
    assert_round_trip(model)


def test_chunk_allocation_follows_block_and_walk_order():
    from model.gen_cases import case_chunk_overflow
    model = case_chunk_overflow().model
    first, second = 32 * 3 + 2, 32 * 20 + 3
    assert model.tails[first] == (1026, 5)
    assert model.tails[second] == (1027, 5)
    image = assert_round_trip(model)
    assert len(image.lists[first]) == len(image.lists[second]) == 131
    base = model.config.chunk_base
    links = {}
    for tile in (first, second):
        chunk = tile
        while True:
            data, _ = model.memory.read((base + 1024 * chunk + 16 * 63) & ~31)
            if chunk == model.tails[tile][0]:
                break
            chunk = (data >> 128) & ((1 << 28) - 1)
            links.setdefault(tile, []).append(chunk)
    assert links == {first: [1024, 1026], second: [1025, 1027]}

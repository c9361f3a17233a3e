import os
import re
from collections import Counter

import pytest

from model import box_area, decode_frame, read_image_file, run_case
from model.gen_cases import (
    AREA_LIMIT_SHAPES,
    AREA_OVER_SHAPES,
    CASES,
    MatchRecorder,
    write_cases,
)
from model.pbc_model import STRIP_WINDOW

CASE_DIR = os.path.join(os.path.dirname(__file__), "cases")
KINDS = ("cfg", "vtx", "tri", "seq", "mem", "sum")
LINE_FORMATS = {
    "cfg": r"[0-9a-f]{3} [0-9a-f]{8}",
    "vtx": r"[0-9a-f]{34}",
    "tri": r"[0-9a-f]{14}",
    "seq": r"[01]",
    "mem": r"[0-9a-f]{10} [0-9a-f]{64} [0-9a-f]{8}",
    "sum": r"[0-9a-f]{8} [0-9a-f]{8} [0-9a-f]{8} [0-9a-f]{8} [0-9a-f]{8}",
}


def index_names():
    with open(os.path.join(CASE_DIR, "index.txt")) as index:
        return [line.strip() for line in index if line.strip()]


def case_lines(name, kind):
    with open(os.path.join(CASE_DIR, f"{name}.{kind}.hex")) as lines:
        return [line.rstrip("\n") for line in lines]


def load_case(name):
    cfg = [tuple(int(word, 16) for word in line.split()) for line in case_lines(name, "cfg")]
    vertices = [(int(line[:2], 16), int(line[2:], 16)) for line in case_lines(name, "vtx")]
    triangles = [((int(line[0:2], 16), int(line[2:4], 16), int(line[4:6], 16)),
                  int(line[6:], 16)) for line in case_lines(name, "tri")]
    seq = [int(line) for line in case_lines(name, "seq")]
    return cfg, vertices, triangles, seq


def test_index_lists_every_generated_case():
    assert index_names() == list(CASES)


def test_committed_cases_match_the_generator(tmp_path):
    write_cases(str(tmp_path))
    produced = sorted(os.listdir(tmp_path))
    committed = sorted(f for f in os.listdir(CASE_DIR) if f in produced)
    assert committed == produced
    for name in produced:
        with open(tmp_path / name) as new, open(os.path.join(CASE_DIR, name)) as old:
            assert new.read() == old.read(), f"{name} differs from the generator"


@pytest.mark.parametrize("name", list(CASES))
@pytest.mark.parametrize("kind", KINDS)
def test_line_format(name, kind):
    lines = case_lines(name, kind)
    assert lines
    pattern = re.compile(LINE_FORMATS[kind])
    bad = [line for line in lines if not pattern.fullmatch(line)]
    assert not bad, bad[:3]
    if kind == "mem":
        addresses = [int(line.split()[0], 16) for line in lines]
        assert addresses == sorted(set(addresses))
        assert all(address % 32 == 0 for address in addresses)
        for line in lines:
            _, data, mask = line.split()
            data_bytes = int(data, 16).to_bytes(32, "little")
            mask = int(mask, 16)
            assert mask
            assert all(data_bytes[i] == 0 for i in range(32) if not mask >> i & 1)


@pytest.mark.parametrize("name", list(CASES))
def test_case_round_trip(name):
    cfg, vertices, triangles, seq = load_case(name)
    assert seq.count(0) == len(vertices)
    assert seq.count(1) == len(triangles)
    model = run_case(cfg, vertices, triangles, seq)
    assert model.done and not model.error

    image = read_image_file(os.path.join(CASE_DIR, f"{name}.mem.hex"))
    assert image == model.memory.image()

    registers = dict(cfg)
    assert registers[0x02C] == 0xFFFF
    config = model.config
    summary = [int(word, 16) for word in case_lines(name, "sum")[0].split()]
    blocks, entries, links, count, restarts = summary
    frame = decode_frame(image, config.block_base, config.chunk_base, config.dump_base)
    assert (len(frame.blocks), frame.entries, frame.links) == (blocks, entries, links)
    assert count == len(triangles)
    assert restarts == model.counters["restarts"]
    assert restarts == sum(c.builder_kind == "restart" for c in model.coded)

    decoded = frame.triangles()
    assert [records for records, _ in decoded] == [c.triangle.records for c in model.coded]
    assert Counter(records for records, _ in decoded) == Counter(
        t.records for t in model.triangles)
    for (records, tiles), coded in zip(decoded, model.coded):
        clipped = coded.triangle.clipped
        expected = set()
        if clipped:
            expected = {(x, y) for x in range(clipped[0], clipped[2] + 1)
                        for y in range(clipped[1], clipped[3] + 1)}
        assert tiles == expected


def test_cases_stay_small():
    transfers = sum(len(case_lines(name, "seq")) for name in CASES)
    assert transfers < 4000


def test_cases_cover_the_required_features():
    models = {name: run_case(*load_case(name)) for name in CASES}
    strip = models["strip_plain"]
    assert len(strip.triangles) >= 300 and len(strip.blocks) >= 4
    mesh = models["mesh_random"]
    assert len(mesh.triangles) >= 300
    assert {b.width for b in mesh.blocks} == {8, 16, 24, 32}
    assert models["chunk_overflow"].counters["links"] >= 2
    assert models["slot_reuse"].counters["invalidations"] > 0
    large = models["large_boxes"]
    assert any(b.large for b in large.blocks)
    assert any(t.clipped is None for t in large.triangles)
    assert any(t.clipped is not None and t.clipped[2] < (t.box >> 16 & 0xFF)
               for t in large.triangles)
    slots = Counter(slot for slot, _ in load_case("strip_plain")[1])
    assert max(slots.values()) >= 2


def test_strip_window_matches_at_every_window_position():
    model = run_case(*load_case("strip_window"), model=MatchRecorder())
    assert set(model.match_positions) == set(range(STRIP_WINDOW))
    assert model.counters["restarts"] == 1
    assert not model.hazards


def test_footprint_union_closes_exactly_over_the_limit():
    model = run_case(*load_case("footprint_union"))
    areas = [w * h for w, h in AREA_LIMIT_SHAPES] + [w * h for w, h in AREA_OVER_SHAPES]
    assert set(areas) >= {32, 33, 34}
    assert all(box_area(t.clipped) == 1 for t in model.triangles)
    assert max(box_area(b.footprint) for b in model.blocks) == 32
    unions = [b.footprint for b in model.blocks if len(b.triangles) == 3]
    shapes = {(u[2] - u[0] + 1, u[3] - u[1] + 1) for u in unions}
    assert shapes == set(AREA_LIMIT_SHAPES)
    sizes = Counter(len(b.triangles) for b in model.blocks)
    assert sizes == {3: len(unions), 2: 6 * len(AREA_OVER_SHAPES), 1: 6 * len(AREA_OVER_SHAPES)}

#!/usr/bin/env python3
"""Item generator and memory image check for the back-end unit bench."""
import random
import sys

BLOCK_BASE = 0x10007C
BLOCK_SIZE = 0x100000
CHUNK_BASE = 0x4000
CHUNK_COUNT = 2048
DUMP_BASE = 0x600008
MASK32 = 0xFFFFFFFF


def box(x0, y0, x1, y1):
    return x0 | (y0 << 8) | (x1 << 16) | (y1 << 24)


def item_word(open_=0, close=0, recs=(), code=0, code_len=0, tri_end=0, tri_box=0, large=0):
    w = open_ | (close << 1) | (len(recs) << 2) | (code_len << 4) | (tri_end << 9) | (large << 10)
    w |= tri_box << 32
    w |= (code & ((1 << code_len) - 1)) << 64
    for k, r in enumerate(recs):
        w |= r << (128 + 128 * k)
    return w


def record(anchor, spread, rng):
    xyz = [(a + rng.randint(-spread, spread)) & MASK32 for a in anchor]
    attr = rng.getrandbits(32)
    return xyz[0] | (xyz[1] << 32) | (xyz[2] << 64) | (attr << 96)


def strip_block(rng, anchor, spread, boxes, first_open=1):
    items = []
    recs = [record(anchor, spread, rng) for _ in range(3)]
    items.append(item_word(first_open, 0, recs, rng.getrandbits(7), 7, 1, boxes[0]))
    for b in boxes[1:]:
        items.append(item_word(0, 0, [record(anchor, spread, rng)], rng.getrandbits(5), 5, 1, b))
    return items


def restart_strip(rng, triangles, restarts):
    # one strip in 64-triangle blocks, each box one tile of a 4 x 4 area
    items = []
    anchor = [rng.getrandbits(32) for _ in range(3)]
    bx, by = rng.randint(0, 28), rng.randint(0, 28)
    for t in range(triangles):
        first = t % 64 == 0
        x, y = bx + rng.randint(0, 3), by + rng.randint(0, 3)
        b = box(x, y, x, y)
        if t == 0 or t in restarts:
            for k in range(3):
                items.append(item_word(1 if (first and k == 0) else 0, 0, [record(anchor, 1000, rng)],
                                       rng.getrandbits(7), 7, 1 if k == 2 else 0, b))
        elif first:
            recs = [record(anchor, 1000, rng) for _ in range(3)]
            items.append(item_word(1, 0, recs, rng.getrandbits(7), 7, 1, b))
        else:
            items.append(item_word(0, 0, [record(anchor, 1000, rng)], rng.getrandbits(5), 5, 1, b))
    return items


def gen(scenario, seed):
    rng = random.Random(seed)
    items = []
    if scenario == "strip":
        for _ in range(8):
            anchor = [rng.getrandbits(32) for _ in range(3)]
            bx, by = rng.randint(0, 26), rng.randint(0, 27)
            boxes = []
            for _ in range(64):
                x, y = bx + rng.randint(0, 4), by + rng.randint(0, 3)
                boxes.append(box(x, y, x + rng.randint(0, 1), y + rng.randint(0, 1)))
            items += strip_block(rng, anchor, 10000, boxes)
    elif scenario == "strip32":
        # every tile of an 8 x 4 footprint is covered, 32 entries a block
        for _ in range(8):
            anchor = [rng.getrandbits(32) for _ in range(3)]
            bx, by = rng.randint(0, 24), rng.randint(0, 28)
            boxes = [box(bx + 2 * (t % 4), by + 2 * ((t // 4) % 2), bx + 2 * (t % 4) + 1,
                         by + 2 * ((t // 4) % 2) + 1) for t in range(64)]
            items += strip_block(rng, anchor, 10000, boxes)
    elif scenario == "envelope32":
        # 32-bit blocks of 28 entries at the edge of the write-out envelope, no stall
        # The bench's block base puts every 4 KB line inside a vertex section at an even beat.
        for _ in range(16):
            anchor = [rng.getrandbits(32) for _ in range(3)]
            bx, by = rng.randint(0, 28), rng.randint(0, 25)
            boxes = [box(bx + t % 4, by + (t // 4) % 7, bx + t % 4, by + (t // 4) % 7) for t in range(64)]
            items += strip_block(rng, anchor, 1 << 31, boxes)
    elif scenario == "walks":
        anchor = [rng.getrandbits(32) for _ in range(3)]
        column = [box(5, y, 5, y) for y in range(32)]
        row = [box(x, 7, x, 7) for x in range(32)]
        square = [box(9 + (t % 2), 3 + t // 2, 9 + (t % 2), 3 + t // 2) for t in range(32)]
        for boxes in (column, row, square, column, column):
            items += strip_block(rng, anchor, 100, boxes)
    elif scenario == "link":
        anchor = [rng.getrandbits(32) for _ in range(3)]
        for _ in range(70):
            items += strip_block(rng, anchor, 100, [box(3, 2, 4, 2)])
    elif scenario == "mixed":
        for blk in range(24):
            anchor = [rng.getrandbits(32) for _ in range(3)]
            spread = rng.choice([100, 30000, 8000000, 1 << 31])
            if blk % 6 == 5:
                # a large triangle stands alone
                recs = [record(anchor, spread, rng) for _ in range(3)]
                x0, y0 = rng.randint(0, 20), rng.randint(0, 20)
                b = box(x0, y0, x0 + rng.randint(6, 11), y0 + rng.randint(5, 11))
                items.append(item_word(1, 1, recs, rng.getrandbits(7), 7, 1, b, 1))
                continue
            tris = rng.randint(1, 64)
            verts = 0
            bx, by = rng.randint(0, 27), rng.randint(0, 27)
            for t in range(tris):
                if rng.random() < 0.1:
                    b = box(3, 3, 2, 2)
                else:
                    x, y = bx + rng.randint(0, 3), by + rng.randint(0, 3)
                    b = box(x, y, min(x + rng.randint(0, 1), bx + 3), min(y + rng.randint(0, 1), by + 3))
                full = t == 0 or (rng.random() < 0.3 and verts + 3 <= 128)
                if verts + 3 > 128:
                    break
                if t == 0 and rng.random() < 0.5:
                    recs = [record(anchor, spread, rng) for _ in range(3)]
                    items.append(item_word(1, 0, recs, rng.getrandbits(7), 7, 1, b))
                    verts += 3
                elif full:
                    for k in range(3):
                        new = rng.random() < 0.7 or (t == 0)
                        recs = [record(anchor, spread, rng)] if new else []
                        verts += len(recs)
                        n = rng.randint(1, 22) if k == 2 else rng.randint(0, 10)
                        items.append(item_word(1 if (t == 0 and k == 0) else 0, 0, recs,
                                               rng.getrandbits(n), n, 1 if k == 2 else 0, b))
                else:
                    items.append(item_word(0, 0, [record(anchor, spread, rng)], rng.getrandbits(5), 5, 1, b))
                    verts += 1
            # next block opens with asm_open on its first item
    elif scenario == "restart":
        # a single restart in the middle of the strip, no stall
        items = restart_strip(rng, 1600, {816})
    elif scenario == "restart108":
        # no stall
        items = restart_strip(rng, 1600, set(range(54, 1600, 108)))
    elif scenario == "restart_falls":
        # blocks of 2, 1, 1, 1 and 0 restarts in turn, no stall
        counts = [2, 1, 1, 1, 0] * 4
        items = restart_strip(rng, 64 * len(counts),
                              {64 * n + 10 + 12 * k for n, r in enumerate(counts) for k in range(r)})
    elif scenario == "restart_bound":
        # 30 blocks of 0 to 5 restarts anywhere, within the specification's bound, no stall
        counts = [rng.randint(0, 4)]
        while len(counts) < 30:
            r = rng.randint(0, 5)
            if counts[-1] - r <= 1 and (len(counts) < 2 or counts[-2] - r <= 1):
                counts.append(r)
        restarts = set()
        for n, r in enumerate(counts):
            restarts |= {64 * n + p for p in rng.sample(range(64), r)}
        items = restart_strip(rng, 64 * len(counts), restarts)
    elif scenario == "restart_pair":
        # blocks of two restarts and none in turn, no stall
        items = restart_strip(rng, 1024, {t for t in range(1024) if t % 128 in (20, 40)})
    elif scenario == "restart_peak":
        # a block of 31 restarts (128 vertices, the most a block holds), then three blocks of none, four times,
        # no stall
        counts = [31, 0, 0, 0] * 4
        items = restart_strip(rng, 64 * len(counts),
                              {64 * n + 2 + 2 * k for n, r in enumerate(counts) for k in range(r)})
    elif scenario == "restart_steps":
        # blocks of 8, 6, 4, 2 and 0 restarts in turn, no stall
        counts = [8, 6, 4, 2, 0] * 4
        items = restart_strip(rng, 64 * len(counts),
                              {64 * n + 4 + 7 * k for n, r in enumerate(counts) for k in range(r)})
    elif scenario == "restart_random":
        # 30 blocks of 0 to 31 restarts each, at random places after the first triangle, no stall
        counts = [rng.randint(0, 31) for _ in range(30)]
        restarts = set()
        for n, r in enumerate(counts):
            restarts |= {64 * n + p for p in rng.sample(range(1, 64), r)}
        items = restart_strip(rng, 64 * len(counts), restarts)
    else:
        raise SystemExit("unknown scenario " + scenario)
    return items


def parse_items(path):
    out = []
    for line in open(path):
        line = line.strip()
        if line:
            out.append(int(line, 16))
    return out


def fields(w):
    recs = [(w >> (128 + 128 * k)) & ((1 << 128) - 1) for k in range((w >> 2) & 3)]
    return dict(open=w & 1, close=(w >> 1) & 1, recs=recs, code_len=(w >> 4) & 31,
                code=(w >> 64) & ((1 << ((w >> 4) & 31)) - 1), tri_end=(w >> 9) & 1,
                large=(w >> 10) & 1, box=(w >> 32) & MASK32)


def blocks_of(items):
    blocks = []
    cur = None
    for w in items:
        f = fields(w)
        content = f["tri_end"] or f["recs"] or f["code_len"]
        if f["open"] and cur is not None:
            blocks.append(cur)
            cur = None
        if content:
            if cur is None:
                cur = dict(recs=[], bits=[], boxes=[])
            cur["recs"] += f["recs"]
            cur["bits"] += [(f["code"] >> i) & 1 for i in range(f["code_len"])]
            if f["tri_end"]:
                cur["boxes"].append(f["box"])
        if f["close"] and cur is not None:
            blocks.append(cur)
            cur = None
    if cur is not None:
        blocks.append(cur)
    return blocks


def signed(v):
    v &= MASK32
    return v - (1 << 32) if v >> 31 else v


def block_image(blk):
    recs = blk["recs"]
    anchor = recs[0]
    width = 8
    deltas = []
    for r in recs:
        d = [signed(((r >> (32 * c)) - (anchor >> (32 * c))) & MASK32) for c in range(3)]
        deltas.append(d)
        for v in d:
            while not (-(1 << (width - 1)) <= v < (1 << (width - 1))):
                width += 8
    field_bits = 3 * width + 32
    section = 0
    for i, (r, d) in enumerate(zip(recs, deltas)):
        m = (1 << width) - 1
        f = (d[0] & m) | ((d[1] & m) << width) | ((d[2] & m) << (2 * width)) | ((r >> 96) << (3 * width))
        section |= f << (i * field_bits)
    vbeats = (len(recs) * field_bits + 255) // 256
    nbits = len(blk["bits"])
    words = (nbits + 31) // 32
    ibeats = (words + 7) // 8
    code = 0
    for i, b in enumerate(blk["bits"]):
        code |= b << i
    fp = None
    for b in blk["boxes"]:
        x0, y0, x1, y1 = b & 255, (b >> 8) & 255, (b >> 16) & 255, b >> 24
        if x0 > x1 or y0 > y1:
            continue
        if fp is None:
            fp = [x0, y0, x1, y1]
        else:
            fp = [min(fp[0], x0), min(fp[1], y0), max(fp[2], x1), max(fp[3], y1)]
    fpw = MASK32 if fp is None else box(*fp)
    header = len(blk["boxes"]) | (len(recs) << 8) | ((width // 8 - 1) << 16) | (words << 24)
    header |= (anchor & ((1 << 96) - 1)) << 32
    header |= fpw << 128
    header |= vbeats << 160
    header |= ibeats << 168
    beats = [header]
    beats += [(section >> (256 * k)) & ((1 << 256) - 1) for k in range(vbeats)]
    beats += [(code >> (256 * k)) & ((1 << 256) - 1) for k in range(ibeats)]
    return beats, fp, width


def expected(items):
    mem = {}

    def put(addr, value, nbytes):
        for i in range(nbytes):
            mem[addr + i] = (value >> (8 * i)) & 255

    tails = [[i, 0] for i in range(1024)]
    next_chunk = 1024
    ptr = 0
    widths = []
    for blk in blocks_of(items):
        beats, fp, width = block_image(blk)
        widths.append(width)
        for k, b in enumerate(beats):
            put((BLOCK_BASE + ptr + k) * 32, b, 32)
        if fp is not None:
            for y in range(fp[1], fp[3] + 1):
                for x in range(fp[0], fp[2] + 1):
                    mask = 0
                    for t, b in enumerate(blk["boxes"]):
                        if (b & 255) <= x <= ((b >> 16) & 255) and ((b >> 8) & 255) <= y <= (b >> 24):
                            mask |= 1 << t
                    if not mask:
                        continue
                    tid = 32 * y + x
                    chunk, fill = tails[tid]
                    if fill == 63:
                        put((CHUNK_BASE + chunk) * 1024 + 63 * 16, next_chunk, 16)
                        chunk, fill = next_chunk, 0
                        next_chunk += 1
                    put((CHUNK_BASE + chunk) * 1024 + fill * 16, mask | (ptr << 64), 16)
                    tails[tid] = [chunk, fill + 1]
        ptr += len(beats)
    for tid in range(1024):
        put(DUMP_BASE * 32 + 8 * tid, (tails[tid][0] << 6) | tails[tid][1], 8)
    return mem, widths


def check(items_path, log_path):
    items = parse_items(items_path)
    exp, widths = expected(items)
    got = {}
    dup = 0
    for line in open(log_path):
        a, s, d = line.split()
        beat, strb, data = int(a, 16), int(s, 16), int(d, 16)
        for i in range(32):
            if (strb >> i) & 1:
                addr = beat * 32 + i
                if addr in got:
                    dup += 1
                got[addr] = (data >> (8 * i)) & 255
    bad = [a for a in sorted(set(exp) | set(got)) if exp.get(a) != got.get(a)]
    print("CHECK blocks %d widths %s bytes expected %d written %d mismatches %d rewrites %d"
          % (len(blocks_of(items)), sorted(set(widths)), len(exp), len(got), len(bad), dup))
    for a in bad[:12]:
        print("  byte %010x expected %s got %s" % (a, exp.get(a), got.get(a)))
    ok = not bad and not dup
    print("CHECK PASS" if ok else "CHECK FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    if sys.argv[1] == "gen":
        with open(sys.argv[3], "w") as fh:
            for w in gen(sys.argv[2], int(sys.argv[4]) if len(sys.argv) > 4 else 1):
                fh.write("%0128x\n" % w)
    else:
        sys.exit(check(sys.argv[2], sys.argv[3]))

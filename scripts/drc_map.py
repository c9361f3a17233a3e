"""Maps a detailed router's DRC report (detailed_route -output_drc, or one of the per-pass reports of
-drc_report_iter_step): the violations by type and layer, the 10 um squares with the most, the count per
10 um column, and the nets that take part most often. Every line of the report must parse.
python3 scripts/drc_map.py build/flow/reports/5_route_drc.rpt-3.rpt [--square 10] [--top 20]
"""
import argparse
import collections
import re
import sys

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s*(\S+)")

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--square", type=float, default=10.0, help="side of the squares, um")
parser.add_argument("--top", type=int, default=20)
args = parser.parse_args()

violations = []
current = None
try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    sys.exit(f"drc map: {error}")
for number, line in enumerate(lines, 1):
    text = line.strip()
    if not text:
        continue
    if text.startswith("violation type:"):
        current = {"type": text.split(":", 1)[1].strip(), "sources": []}
    elif text.startswith("srcs:") and current is not None:
        current["sources"] = text.split(":", 1)[1].split()
    elif text.startswith("comment:") and current is not None:
        pass
    elif text.startswith("bbox") and current is not None:
        match = BOX.search(text)
        if not match:
            sys.exit(f"drc map: line {number} does not parse: {text}")
        x0, y0, x1, y1 = map(float, match.groups()[:4])
        current.update(x=(x0 + x1) / 2, y=(y0 + y1) / 2, layer=match.group(5))
        violations.append(current)
        current = None
    else:
        sys.exit(f"drc map: line {number} does not parse: {text}")
if current is not None:
    sys.exit("drc map: the last violation has no box")

side = args.square
print(f"{args.report}: {len(violations)} violations")
print("by type and layer:")
for (kind, layer), count in collections.Counter((v["type"], v["layer"]) for v in violations).most_common(args.top):
    print(f"  {count:7d}  {kind} on {layer}")
squares = collections.Counter((int(v["x"] // side), int(v["y"] // side)) for v in violations)
print(f"{len(squares)} squares of {side:g} um with violations; the fullest:")
for (i, j), count in squares.most_common(args.top):
    print(f"  x {i * side:6.0f} to {(i + 1) * side:6.0f}  y {j * side:5.0f} to {(j + 1) * side:5.0f}  {count:6d}")
columns = collections.Counter(int(v["x"] // side) for v in violations)
print("by column: " + " ".join(f"{i * side:g}:{columns[i]}" for i in sorted(columns)))
nets = collections.Counter()
for v in violations:
    for source in set(v["sources"]):
        nets[source] += 1
print("sources taking part most often:")
for source, count in nets.most_common(args.top):
    print(f"  {count:7d}  {source}")

import argparse
from collections import Counter
import os
import sys

import odb


def location(inst):
    x, y = inst.getLocation()
    return f"{x} {y} {inst.getOrient()} {inst.getPlacementStatus()}"


def dump(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"cannot read {path}")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    sections = {"die": [f"{die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}"]}
    sections["rows"] = sorted(f"{row.getName()} {row.getOrigin()[0]} {row.getOrigin()[1]} {row.getSiteCount()}"
                              for row in block.getRows())
    sections["instances"] = sorted(f"{inst.getName()} {inst.getMaster().getName()} {location(inst)}"
                                   for inst in block.getInsts())
    pins = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                pins.append(f"{bterm.getName()} {box.getTechLayer().getName()} "
                            f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    sections["pins"] = sorted(pins)
    nets = []
    for net in block.getNets():
        terms = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        terms += sorted(bterm.getName() for bterm in net.getBTerms())
        nets.append(f"{net.getName()} {net.getSigType()} " + " ".join(terms))
    sections["nets"] = sorted(nets)
    return sections


def main():
    parser = argparse.ArgumentParser(description="compare the placement and connectivity of two databases")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--dump-dir", help="write each database's text dump here")
    args = parser.parse_args()

    dumps = [dump(args.first), dump(args.second)]
    if args.dump_dir:
        os.makedirs(args.dump_dir, exist_ok=True)
        for index, sections in enumerate(dumps):
            with open(os.path.join(args.dump_dir, f"placement_{index + 1}.txt"), "w") as file:
                for name, lines in sections.items():
                    file.writelines(f"{name} {line}\n" for line in lines)

    differing = 0
    for name in dumps[0]:
        first, second = dumps[0][name], dumps[1][name]
        only_first = Counter(first) - Counter(second)
        only_second = Counter(second) - Counter(first)
        changed = sorted("- " + line for line in only_first.elements())
        changed += sorted("+ " + line for line in only_second.elements())
        differing += len(changed)
        print(f"{name:10s} {len(first):8d} {len(second):8d} lines, {len(changed)} differing")
        for line in changed[:5]:
            print("   ", line if len(line) <= 160 else line[:160] + " ...")
    print("placement identical" if differing == 0 else f"placement differs in {differing} lines")
    sys.exit(1 if differing else 0)


main()

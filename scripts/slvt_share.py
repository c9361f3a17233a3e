import argparse
import sys

import odb

LIMIT = 0.25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        name = master.getName()
        flavour = "SLVT" if name.endswith("_SL") else "LVT" if name.endswith("_L") else "RVT" if name.endswith("_R") else "other"
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    share = counts.get("SLVT", 0) / total if total else 1.0
    print(" ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items())) + f", SLVT {100 * share:.1f}% of {total} instances (limit {100 * LIMIT:.0f}%)")
    if counts.get("RVT", 0) or counts.get("other", 0):
        print("FAIL  cells outside LVT and SLVT")
        return 1
    if share > LIMIT:
        print("FAIL  SLVT share over the limit")
        return 1
    print("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

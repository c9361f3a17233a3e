#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "clock_report.tcl"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CLOCKS = ("clk_core", "clk_reg")
SKEW_PS = 80.0
INSERTION_PS = 420.0
SLEW_PS = 40.0
UPPER_SHARE = 0.90
UPPER_LAYERS = ("M6", "M7")
WORST_PINS = 10


def run_session(args, mode, corner, folder, wire):
    results = folder / f"{mode}_{corner}.txt"
    results.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "BUILD_DIR": str(args.flow_build),
        "NUM_THREADS": str(args.threads),
        "CLOCK_REPORT_ODB": str(args.odb),
        "CLOCK_REPORT_MODE": mode,
        "CLOCK_REPORT_CORNER": corner,
        "CLOCK_REPORT_OUT": str(results),
        "CLOCK_REPORT_SPEF": str(args.spef.get(corner, "")),
        "CLOCK_REPORT_WIRE": "1" if wire else "0",
    })
    log = folder / f"{mode}_{corner}.log"
    command = ["openroad", "-no_init", "-exit", "-threads", str(args.threads), str(TCL)]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not results.exists():
        tail = log.read_text().splitlines()[-5:]
        return None, f"the {mode} {corner} session failed ({log}): {' / '.join(tail)}"
    return parse(results.read_text()), None


def parse(text):
    session = {"latency": {}, "slews": [], "wires": [], "slack": {}, "tree": None, "parasitics": "", "unclocked": []}
    for line in text.splitlines():
        head, _, rest = line.partition(" ")
        if head == "parasitics":
            session["parasitics"] = rest
        elif head == "tree":
            names = ("buffers", "gates", "others", "registers", "macros", "nets")
            session["tree"] = dict(zip(names, map(int, rest.split())))
        elif head == "latency":
            match = re.match(r"(\S+) (\d+) (\d+) (\S+) (\S+) \{?([^}]*)\}? \{?([^}]*)\}?$", rest)
            clock, count, unclocked, earliest, latest, first, last = match.groups()
            session["latency"][clock] = {
                "sinks": int(count), "unclocked": int(unclocked),
                "min": None if earliest == "-" else float(earliest),
                "max": None if latest == "-" else float(latest),
                "min_pin": first, "max_pin": last,
            }
        elif head == "unclocked":
            session["unclocked"].append(rest)
        elif head == "slew":
            match = re.match(r"(\S+) (\S+) (\S+) \{(.*)\}$", rest)
            value, kind, clock, pin = match.groups()
            session["slews"].append((None if value == "-" else float(value), kind, clock, pin))
        elif head == "slack":
            kind, worst, total = rest.split()
            session["slack"][kind] = (float(worst), float(total))
        elif head == "wire":
            match = re.match(r"\{(.*)\} (\d) (\S+) (\S+)(?: (\S+))?$", rest)
            net, leaf, clock, layer, length = match.groups()
            session["wires"].append((net, leaf == "1", clock, layer, float(length) if length else 0.0))
    return session


def main():
    parser = argparse.ArgumentParser(description="clock tree report of a placed or routed duxbury_pbc database")
    parser.add_argument("odb", type=Path)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of a corner, e.g. SS=build/flow/views/duxbury_pbc_SS.spef")
    parser.add_argument("--flow-build", type=Path, default=ROOT / "build" / "flow",
                        help="flow build folder that holds lib/ with the corner Liberty")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "clock_report")
    parser.add_argument("--report", type=Path, help="default BUILD/ODB_STEM.rpt")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    spef = {}
    for item in args.spef:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not Path(path).exists():
            raise SystemExit(f"clock report: bad --spef {item}")
        spef[corner] = Path(path).resolve()
    args.spef = spef
    args.odb = args.odb.resolve()
    args.flow_build = args.flow_build.resolve()
    if not args.odb.exists():
        raise SystemExit(f"clock report: {args.odb} does not exist")
    folder = args.build / args.odb.stem
    folder.mkdir(parents=True, exist_ok=True)
    report_path = args.report or args.build / f"{args.odb.stem}.rpt"

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    # one session for each mode and corner
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            session, error = run_session(args, mode, corner, folder, wire=(mode, corner) == ("func", "SS"))
            if error:
                failures.append(error)
            else:
                sessions[(mode, corner)] = session

    say(f"Clock report of {args.odb}")
    say("")
    if not sessions:
        say("No session ran.")
    for (mode, corner), session in sessions.items():
        say(f"{mode} {corner}: parasitics {session['parasitics']}")
    first = next(iter(sessions.values()), None)
    if first and first["tree"]:
        tree = first["tree"]
        say(f"tree: {tree['buffers']} buffer and inverter inputs, {tree['gates']} clock gate pins, {tree['others']} other "
            f"cell pins, {tree['registers']} register and latch clock pins, {tree['macros']} macro clock pins, "
            f"{tree['nets']} clock nets")
        if tree["buffers"] == 0:
            say("note: the clock nets carry no buffers, so this database has no clock tree yet and the figures below "
                "are those of unbuffered clock nets.")

    # insertion delay and skew
    say("")
    say(f"Insertion delay and skew (late rise arrival at the sinks; targets {INSERTION_PS:.0f} ps and {SKEW_PS:.0f} ps)")
    say("")
    say(f"{'mode':6s} {'corner':6s} {'clock':14s} {'sinks':>6s} {'no rise':>8s} {'min ps':>9s} {'max ps':>9s} {'skew ps':>9s}  result")
    for (mode, corner), session in sessions.items():
        spans = []
        for clock in CLOCKS:
            latency = session["latency"].get(clock)
            if not latency or latency["sinks"] == 0:
                failures.append(f"{mode} {corner}: {clock} reaches no sink with an arrival")
                say(f"{mode:6s} {corner:6s} {clock:14s} {'0':>6s} {'-':>8s} {'-':>9s} {'-':>9s} {'-':>9s}  FAIL")
                continue
            skew = latency["max"] - latency["min"]
            good = latency["max"] <= INSERTION_PS and skew <= SKEW_PS and latency["unclocked"] == 0
            if latency["max"] > INSERTION_PS:
                failures.append(f"{mode} {corner}: {clock} insertion delay {latency['max']:.1f} ps at {latency['max_pin']}")
            if skew > SKEW_PS:
                failures.append(f"{mode} {corner}: {clock} skew {skew:.1f} ps ({latency['min_pin']} to {latency['max_pin']})")
            if latency["unclocked"]:
                example = next((item for item in session["unclocked"] if item.startswith(clock)), "")
                failures.append(f"{mode} {corner}: {latency['unclocked']} {clock} sinks have no rising clock arrival, "
                                f"e.g. {example.partition(' ')[2]}")
            spans.append((latency["min"], latency["max"]))
            say(f"{mode:6s} {corner:6s} {clock:14s} {latency['sinks']:6d} {latency['unclocked']:8d} {latency['min']:9.1f} {latency['max']:9.1f} "
                f"{skew:9.1f}  {'pass' if good else 'FAIL'}")
        if len(spans) == 2:
            low = min(span[0] for span in spans)
            high = max(span[1] for span in spans)
            good = high - low <= SKEW_PS
            if not good:
                failures.append(f"{mode} {corner}: skew between the two trees {high - low:.1f} ps")
            say(f"{mode:6s} {corner:6s} {'both clocks':14s} {'':6s} {'':8s} {low:9.1f} {high:9.1f} {high - low:9.1f}  "
                f"{'pass' if good else 'FAIL'}")

    # slew
    say("")
    say(f"Slew at every pin of the clock trees (target {SLEW_PS:.0f} ps)")
    say("")
    say(f"{'mode':6s} {'corner':6s} {'pins':>7s} {'worst ps':>9s} {'over':>7s}  result")
    worst = {}
    for (mode, corner), session in sessions.items():
        values = [entry for entry in session["slews"] if entry[0] is not None]
        unknown = [entry for entry in session["slews"] if entry[0] is None and entry[1] != "driver"]
        over = [entry for entry in values if entry[0] > SLEW_PS]
        peak = max((entry[0] for entry in values), default=0.0)
        good = not over and not unknown and values
        if over:
            failures.append(f"{mode} {corner}: {len(over)} clock pins over {SLEW_PS:.0f} ps, worst {peak:.1f} ps")
        if unknown:
            failures.append(f"{mode} {corner}: no slew at {len(unknown)} clock pins, e.g. {unknown[0][3]}")
        if not values:
            failures.append(f"{mode} {corner}: no clock pin has a slew")
        say(f"{mode:6s} {corner:6s} {len(values):7d} {peak:9.1f} {len(over):7d}  {'pass' if good else 'FAIL'}")
        for value, kind, clock, pin in over:
            if pin not in worst or value > worst[pin][0]:
                worst[pin] = (value, kind, clock, f"{mode} {corner}")
    if worst:
        say("")
        say(f"Worst pins over {SLEW_PS:.0f} ps ({len(worst)} in all)")
        say("")
        for pin, (value, kind, clock, where) in sorted(worst.items(), key=lambda item: -item[1][0])[:WORST_PINS]:
            say(f"  {value:9.1f} ps  {where:9s} {clock:9s} {kind:9s} {pin}")

    # clock wire by layer
    say("")
    say(f"Clock wire by layer (target: at least {UPPER_SHARE:.0%} of the non-leaf wire on {' and '.join(UPPER_LAYERS)})")
    say("")
    wire_session = sessions.get(("func", "SS"))
    if not wire_session:
        failures.append("clock wire: the func SS session did not run, so the wire was not measured")
        say("not measured: the func SS session did not run")
    else:
        wires = wire_session["wires"]
        nets = {net for net, _, _, _, _ in wires}
        unrouted = {net for net, _, _, layer, _ in wires if layer in ("unrouted", "missing")}
        if not wires:
            failures.append("clock wire: no clock nets were found")
            say("not measured: no clock nets were found")
        elif unrouted:
            span = sum(length for _, _, _, layer, length in wires if layer == "unrouted")
            failures.append(f"clock wire: {len(unrouted)} of {len(nets)} clock nets have no routed wire, so the layer "
                            "split cannot be measured")
            say(f"not measured: {len(unrouted)} of {len(nets)} clock nets have no routed wire in this database. The "
                f"half perimeter of their pins adds up to {span:.0f} um, an estimate of length only, with no layers.")
        else:
            table = {}
            for net, leaf, clock, layer, length in wires:
                row = table.setdefault(layer, [0.0, 0.0])
                row[0 if leaf else 1] += length
            say(f"{'layer':6s} {'leaf um':>10s} {'non-leaf um':>12s}")
            for layer in sorted(table, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
                say(f"{layer:6s} {table[layer][0]:10.1f} {table[layer][1]:12.1f}")
            nonleaf = sum(row[1] for row in table.values())
            upper = sum(table.get(layer, [0.0, 0.0])[1] for layer in UPPER_LAYERS)
            share = upper / nonleaf if nonleaf else 0.0
            good = nonleaf > 0 and share >= UPPER_SHARE
            say("")
            say(f"non-leaf wire {nonleaf:.1f} um, {share:.1%} on {' and '.join(UPPER_LAYERS)}: {'pass' if good else 'FAIL'}")
            if not good:
                failures.append(f"clock wire: {share:.1%} of {nonleaf:.1f} um non-leaf wire on {'/'.join(UPPER_LAYERS)}")

    # derated slack for the hand-off
    say("")
    say("Worst derated slack (reported for the hand-off; sign-off timing judges it)")
    say("")
    say(f"{'mode':6s} {'corner':6s} {'setup ps':>9s} {'setup tns':>11s} {'hold ps':>9s} {'hold tns':>11s}")
    for (mode, corner), session in sessions.items():
        setup = session["slack"].get("setup", (float("nan"),) * 2)
        hold = session["slack"].get("hold", (float("nan"),) * 2)
        say(f"{mode:6s} {corner:6s} {setup[0]:9.1f} {setup[1]:11.1f} {hold[0]:9.1f} {hold[1]:11.1f}")

    say("")
    for failure in failures:
        say(f"missed: {failure}")
    say("CLOCK REPORT FAIL" if failures else "CLOCK REPORT PASS")
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report: {report_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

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
    session = {"latency": {}, "slews": [], "wires": [], "guides": [], "slack": {}, "tree": None, "parasitics": "",
               "unclocked": [], "case": None, "branches": {}, "cross": [], "cross_done": {}, "gcell": None}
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
            match = re.match(r"(\S+) (\S+) (\S+) \{(.*)\}$", rest)
            kind, worst, total, endpoint = match.groups()
            session["slack"][kind] = (float(worst), float(total), endpoint)
        elif head == "wire":
            match = re.match(r"\{(.*)\} (\d) (\S+) (\S+)(?: (\S+))?$", rest)
            net, leaf, clock, layer, length = match.groups()
            session["wires"].append((net, leaf == "1", clock, layer, float(length) if length else 0.0))
        elif head == "guide":
            match = re.match(r"\{(.*)\} (\d) (\S+) (\S+)(?: (\S+))?$", rest)
            net, leaf, clock, layer, length = match.groups()
            session["guides"].append((net, leaf == "1", clock, layer, float(length) if length else 0.0))
        elif head == "gcell":
            session["gcell"] = tuple(map(float, rest.split()))
        elif head == "case":
            case = session["case"] or {"held": [], "examples": {}, "changed": [], "compared": None}
            session["case"] = case
            kind, _, detail = rest.partition(" ")
            if kind == "held":
                case["held"] = detail.split()[1:]
            elif kind == "example":
                match = re.match(r"(\S+) (\S+) (\S+) (\S+) \{(.*)\}$", detail)
                case["examples"][match.groups()[:4]] = match.group(5)
            elif kind == "changed":
                cell, pin, held, free, count = detail.split()
                case["changed"].append((cell, pin, held, free, int(count)))
            elif kind == "compared":
                match = re.match(r"(\d+) (\d+) (\S+) \{(.*)\}$", detail)
                compared, gated, difference, pin = match.groups()
                case["compared"] = (int(compared), int(gated), float(difference), pin)
        elif head == "branches":
            clock, drivers, east, west, neither = rest.split()
            session["branches"][clock] = {"drivers": int(drivers), "east": int(east), "west": int(west),
                                          "neither": int(neither)}
        elif head == "cross":
            match = re.match(r"(\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) \{(.*)\} \{(.*)\}$", rest)
            check, launch, capture, slack, early, late, edge, start, end = match.groups()
            if edge == "fall":
                start += " (falling edge)"
            session["cross"].append((check, launch, capture, float(slack), float(early), float(late), start, end))
        elif head == "cross_done":
            check, launch, capture, count = rest.split()
            session["cross_done"][(check, launch, capture)] = int(count)
    return session


def layer_order(name):
    return int(re.sub(r"\D", "", name) or 0)


def layer_table(entries):
    table = {}
    for net, leaf, clock, layer, length in entries:
        row = table.setdefault(layer, [0.0, 0.0])
        row[0 if leaf else 1] += length
    return table


def upper_share(table):
    nonleaf = sum(row[1] for row in table.values())
    upper = sum(table.get(layer, [0.0, 0.0])[1] for layer in UPPER_LAYERS)
    return nonleaf, (upper / nonleaf if nonleaf else 0.0)


def main():
    parser = argparse.ArgumentParser(description="clock tree report of a placed or routed duxbury_pbc database")
    parser.add_argument("odb", type=Path)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of a corner, e.g. SS=build/flow/views/duxbury_pbc_SS.spef")
    parser.add_argument("--flow-build", type=Path, default=ROOT / "build" / "flow",
                        help="flow build folder that holds lib/ with the corner Liberty")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "clock_report")
    parser.add_argument("--report", type=Path, help="default BUILD/ODB_STEM.rpt")
    parser.add_argument("--summary", type=Path, help="short hand-off report of the run")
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
    timing = {}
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
            timing[(mode, corner, clock)] = (latency["max"], skew, good)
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
            timing[(mode, corner, "both clocks")] = (high, high - low, good)
            if not good:
                failures.append(f"{mode} {corner}: skew between the two trees {high - low:.1f} ps")
            say(f"{mode:6s} {corner:6s} {'both clocks':14s} {'':6s} {'':8s} {low:9.1f} {high:9.1f} {high - low:9.1f}  "
                f"{'pass' if good else 'FAIL'}")

    # shift mode: the clock figures without the test inputs' case analysis
    shift = [(corner, session) for (mode, corner), session in sessions.items() if mode == "shift"]
    if shift:
        held = next((session["case"]["held"] for _, session in shift if session["case"]), [])
        say("")
        say("In shift mode the constraints hold " + (" and ".join(held) if held else "no input port") + ". OpenSTA "
            "passes no rising clock edge through a clock gate whose SE or ENA input is held constant, so under these "
            "constraints no sink behind a clock gate has a rising clock arrival, although test mode opens every gate "
            "and every register takes the shift clock. As a stand-in for this limitation of the timer, the shift-mode "
            "insertion delay, skew and slew in this report are measured with the case analysis on these ports removed. "
            "The worst slack and the paths between the branches use the shift constraints unchanged.")
        for corner, session in shift:
            case = session["case"]
            if not case or case["compared"] is None:
                failures.append(f"shift {corner}: the session did not compare the arrivals with and without the case analysis")
                say(f"shift {corner}: no comparison with and without the case analysis: FAIL")
                continue
            compared, gated, difference, worst_pin = case["compared"]
            reached = []
            for cell, pin, before, after, count in case["changed"]:
                reached.append(f"{count} {pin} inputs of {cell} cells ({before} to {after})")
                if cell != "gate" or pin not in ("SE", "ENA"):
                    example = case["examples"].get((cell, pin, before, after), "")
                    failures.append(f"shift {corner}: removing the case analysis changes {count} {pin} inputs of {cell} "
                                    f"cells in the clock tree, e.g. {example}, not only clock gate SE and ENA inputs")
            good = compared > 0 and difference == 0.0
            say(f"shift {corner}: removing the case analysis changes the logic value at "
                f"{', '.join(reached) if reached else 'no input of a tree cell'}. The late and early rising arrivals at "
                f"the {compared} sinks not behind a clock gate differ by at most {difference:.1f} ps with and without it "
                f"({gated} sinks behind a gate): {'pass' if good else 'FAIL'}")
            if compared == 0:
                failures.append(f"shift {corner}: no sink outside the clock gates to compare with and without the case analysis")
            if difference != 0.0:
                failures.append(f"shift {corner}: the arrivals of the ungated sinks move by up to {difference} ps without "
                                f"the case analysis (at {worst_pin}), so it cannot stand in for the shift clocks")

    # slew
    say("")
    say(f"Slew at every pin of the clock trees (target {SLEW_PS:.0f} ps)")
    say("")
    say(f"{'mode':6s} {'corner':6s} {'pins':>7s} {'worst ps':>9s} {'over':>7s}  result")
    worst = {}
    worst_slew = {}
    for (mode, corner), session in sessions.items():
        values = [entry for entry in session["slews"] if entry[0] is not None]
        unknown = [entry for entry in session["slews"] if entry[0] is None and entry[1] != "driver"]
        over = [entry for entry in values if entry[0] > SLEW_PS]
        peak = max((entry[0] for entry in values), default=0.0)
        if values:
            worst_slew[(mode, corner)] = max(values, key=lambda entry: entry[0])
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
    wire_table = None
    wire_source = ""
    wire_session = sessions.get(("func", "SS"))
    if not wire_session:
        failures.append("clock wire: the func SS session did not run, so the wire was not measured")
        say("not measured: the func SS session did not run")
    else:
        wires = wire_session["wires"]
        guides = [entry for entry in wire_session["guides"] if entry[3] != "none"]
        nets = {net for net, _, _, _, _ in wires}
        missing = {net for net, _, _, layer, _ in wires if layer == "missing"}
        unrouted = {net for net, _, _, layer, _ in wires if layer == "unrouted"}
        guided = {net for net, _, _, _, _ in guides}
        routed = [entry for entry in wires if entry[3] not in ("unrouted", "missing")]
        gcell = wire_session["gcell"] or (0.0, 0.0)
        if not wires:
            failures.append("clock wire: no clock nets were found")
            say("not measured: no clock nets were found")
        elif missing:
            failures.append(f"clock wire: {len(missing)} of {len(nets)} clock nets are not in the database, "
                            f"e.g. {sorted(missing)[0]}")
            say(f"not measured: {len(missing)} of {len(nets)} clock nets of the timer are not in the database")
        elif unrouted - guided:
            lacking = unrouted - guided
            span = sum(length for net, _, _, layer, length in wires if layer == "unrouted" and net in lacking)
            failures.append(f"clock wire: {len(lacking)} of {len(nets)} clock nets have neither routed wire nor "
                            "global-route guides, so the layer split cannot be measured")
            say(f"not measured: {len(lacking)} of {len(nets)} clock nets have neither routed wire nor global-route "
                f"guides in this database. The half perimeter of their pins adds up to {span:.0f} um, an estimate of "
                "length only, with no layers.")
        elif unrouted and min(gcell) <= 0.0:
            failures.append("clock wire: the database has guides but no gcell grid, so the guides cannot be measured")
            say("not measured: the database has global-route guides but no gcell grid")
        else:
            entries = routed + [entry for entry in guides if entry[0] in unrouted]
            wire_table = layer_table(entries)
            if not unrouted:
                wire_source = "routed"
            elif unrouted == nets:
                wire_source = "estimated from the global-route guides"
            else:
                wire_source = (f"routed for {len(nets - unrouted)} nets, estimated from the global-route guides "
                               f"for {len(unrouted)}")
            if unrouted:
                say(f"Estimated from the global-route guides: {len(unrouted)} of {len(nets)} clock nets have no routed "
                    f"wire. For each net and layer the guide boxes of one gcell row (on a horizontal layer; a column "
                    f"on a vertical one, by the layer's preferred direction) are merged where they overlap or abut, "
                    f"and each merged run counts from the centre of its first gcell to the centre of its last "
                    f"({gcell[0]:.2f} by {gcell[1]:.2f} um gcells), so the one-gcell boxes of the via stacks and the "
                    f"gcell the boxes of one net share count nothing. The lengths are those of the global route, not "
                    f"of the detailed route.")
                say("")
            say(f"{'layer':6s} {'leaf um':>10s} {'non-leaf um':>12s}")
            for layer in sorted(wire_table, key=layer_order):
                say(f"{layer:6s} {wire_table[layer][0]:10.1f} {wire_table[layer][1]:12.1f}")
            nonleaf, share = upper_share(wire_table)
            good = nonleaf > 0 and share >= UPPER_SHARE
            mark = "" if not unrouted else " (estimated from the global-route guides)"
            say("")
            say(f"non-leaf wire {nonleaf:.1f} um, {share:.1%} on {' and '.join(UPPER_LAYERS)}{mark}: {'pass' if good else 'FAIL'}")
            if not good:
                failures.append(f"clock wire: {share:.1%} of {nonleaf:.1f} um non-leaf wire on {'/'.join(UPPER_LAYERS)}{mark}")
            if not unrouted and guided == nets:
                estimate, estimate_share = upper_share(layer_table(guides))
                say(f"for comparison, the global-route guides kept in this database give {estimate:.1f} um of non-leaf "
                    f"wire, {estimate_share:.1%} on {' and '.join(UPPER_LAYERS)} (estimate, not judged)")

    # derated slack for the hand-off
    say("")
    say("Worst derated slack (reported for the hand-off; sign-off timing judges it)")
    say("")
    say(f"{'mode':6s} {'corner':6s} {'setup ps':>9s} {'setup tns':>11s} {'hold ps':>9s} {'hold tns':>11s}")
    nothing = (float("nan"), float("nan"), "-")
    for (mode, corner), session in sessions.items():
        setup = session["slack"].get("setup", nothing)
        hold = session["slack"].get("hold", nothing)
        say(f"{mode:6s} {corner:6s} {setup[0]:9.1f} {setup[1]:11.1f} {hold[0]:9.1f} {hold[1]:11.1f}")
    say("")
    say("Endpoints of the worst paths")
    say("")
    for (mode, corner), session in sessions.items():
        for kind in ("setup", "hold"):
            worst_path = session["slack"].get(kind, nothing)
            say(f"{mode:6s} {corner:6s} {kind:6s} {worst_path[0]:9.1f}  {worst_path[2]}")

    # paths between the fishbone's branches
    say("")
    say("Paths between the fishbone branches (launch register under one branch driver, capture register under the "
        "other; setup at SS, hold at FF)")
    say("")
    branch_clocks = []
    if first:
        for clock in CLOCKS:
            branches = first["branches"].get(clock)
            if branches is None:
                failures.append(f"branches: the session did not classify the {clock} sinks by branch")
                say(f"{clock}: not classified: FAIL")
                continue
            east, west = f"clkbuf_fb_{clock}_branch_east", f"clkbuf_fb_{clock}_branch_west"
            if branches["drivers"] == 0:
                say(f"{clock}: no branch drivers ({east}, {west}), so this tree has no branches; its sinks are left "
                    "out of this section")
                continue
            if branches["drivers"] == 1:
                say(f"{clock}: one branch driver of the two, {east if branches['east'] else west}; the other branch had "
                    "nothing to drive")
            branch_clocks.append(clock)
            good = branches["neither"] == 0
            say(f"{clock}: {branches['east']} sinks under {east}, {branches['west']} under {west}, "
                f"{branches['neither']} under neither: {'pass' if good else 'FAIL'}")
            if not good:
                failures.append(f"branches: {branches['neither']} {clock} sinks hang under neither branch driver")
    if branch_clocks:
        east_sinks = sum(first["branches"][clock]["east"] for clock in branch_clocks)
        west_sinks = sum(first["branches"][clock]["west"] for clock in branch_clocks)
        say("")
        say("The launch clock is the arrival at the launch register's clock pin (late for setup, early for hold), the "
            "capture clock that of the path at the capture register (early for setup, late for hold), both less the "
            "clock edge (the falling edge, at half the period, for a lockup latch); launch less capture is the skew the path sees before the reconvergence credit. In shift mode "
            "these are the paths timed under the shift constraints, which give the registers behind a clock gate no "
            "rising clock edge.")
        say("")
        say(f"{'mode':6s} {'corner':6s} {'check':6s} {'from':5s} {'to':5s} {'slack ps':>9s} {'launch ps':>10s} "
            f"{'capture ps':>11s} {'skew ps':>8s}  launch register, endpoint")
        for (mode, corner), session in sessions.items():
            check = "hold" if corner == "FF" else "setup"
            for launch, capture in (("east", "west"), ("west", "east")):
                done = session["cross_done"].get((check, launch, capture))
                if east_sinks == 0 or west_sinks == 0:
                    continue
                if done is None:
                    failures.append(f"{mode} {corner}: no {check} search from the {launch} to the {capture} branch")
                    say(f"{mode:6s} {corner:6s} {check:6s} {launch:5s} {capture:5s} not searched: FAIL")
                    continue
                rows = [row for row in session["cross"] if row[:3] == (check, launch, capture)]
                if not rows:
                    say(f"{mode:6s} {corner:6s} {check:6s} {launch:5s} {capture:5s} no timed path")
                for _, _, _, slack, launch_arrival, capture_arrival, start, end in rows:
                    say(f"{mode:6s} {corner:6s} {check:6s} {launch:5s} {capture:5s} {slack:9.1f} {launch_arrival:10.1f} "
                        f"{capture_arrival:11.1f} {launch_arrival - capture_arrival:8.1f}  {start}, {end}")
        if east_sinks == 0 or west_sinks == 0:
            say("one branch drives no sink, so no path runs between the branches")

    say("")
    for failure in failures:
        say(f"missed: {failure}")
    say("CLOCK REPORT FAIL" if failures else "CLOCK REPORT PASS")
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report: {report_path}")

    if args.summary:
        write_summary(args, sessions, wire_table, wire_source, timing, worst_slew, failures)
        print(f"summary: {args.summary}")
    return 1 if failures else 0


def write_summary(args, sessions, wire_table, wire_source, timing, worst_slew, failures):
    lines = [f"Clock summary of {args.odb}", ""]
    lines.append("Clock wire by layer" + (f", {wire_source}" if wire_source else ""))
    lines.append("")
    if wire_table is None:
        lines.append("not measured (see the clock report)")
    else:
        leaf_total = sum(row[0] for row in wire_table.values())
        nonleaf_total = sum(row[1] for row in wire_table.values())
        lines.append(f"{'layer':6s} {'non-leaf um':>12s} {'share':>7s} {'leaf um':>10s} {'share':>7s}")
        for layer in sorted(wire_table, key=layer_order):
            leaf, nonleaf = wire_table[layer]
            lines.append(f"{layer:6s} {nonleaf:12.1f} {nonleaf / nonleaf_total if nonleaf_total else 0.0:7.1%} "
                         f"{leaf:10.1f} {leaf / leaf_total if leaf_total else 0.0:7.1%}")
        _, share = upper_share(wire_table)
        lines.append(f"{'total':6s} {nonleaf_total:12.1f} {'':7s} {leaf_total:10.1f}")
        lines.append(f"non-leaf on {' and '.join(UPPER_LAYERS)}: {share:.1%} (target {UPPER_SHARE:.0%})")
    lines.append("")
    lines.append(f"Insertion delay and skew (targets {INSERTION_PS:.0f} ps and {SKEW_PS:.0f} ps"
                 + ("; shift mode with the test inputs' case analysis removed)" if any(mode == "shift" for mode, _ in sessions) else ")"))
    lines.append("")
    lines.append(f"{'mode':6s} {'corner':6s} {'clock':12s} {'insertion ps':>13s} {'skew ps':>8s}  result")
    for (mode, corner, clock), (insertion, skew, good) in timing.items():
        lines.append(f"{mode:6s} {corner:6s} {clock:12s} {insertion:13.1f} {skew:8.1f}  {'pass' if good else 'FAIL'}")
    lines.append("")
    lines.append(f"Worst clock tree slew (target {SLEW_PS:.0f} ps)")
    lines.append("")
    for (mode, corner), (value, kind, clock, pin) in worst_slew.items():
        lines.append(f"{mode:6s} {corner:6s} {value:7.1f} ps  {pin}")
    lines.append("")
    lines.append("Worst derated slack")
    lines.append("")
    lines.append(f"{'mode':6s} {'corner':6s} {'check':6s} {'slack ps':>9s}  endpoint")
    for (mode, corner), session in sessions.items():
        for kind in ("setup", "hold"):
            if kind in session["slack"]:
                worst, _, endpoint = session["slack"][kind]
                lines.append(f"{mode:6s} {corner:6s} {kind:6s} {worst:9.1f}  {endpoint}")
    lines.append("")
    lines.append(f"clock report: {'FAIL, ' + str(len(failures)) + ' missed' if failures else 'PASS'}")
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())

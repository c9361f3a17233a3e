"""Compares the block's Liberty timing models with the flat timing of its extracted layout, port by port."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

DESIGN = "duxbury_pbc"
ROOT = pathlib.Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "model_check.tcl"
CLOCKS = ("clk_core", "clk_reg")
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02


def model_ports(lib):
    """Ports of the model cell as (name, direction, width), buses with their width."""
    text = lib.read_text()
    widths = {}
    for name, start, end in re.findall(r'type \("([^"]+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text):
        widths[name] = (int(start), int(end))
    ports = []
    lines = text.splitlines()
    for number, line in enumerate(lines):
        found = re.match(r'^    (bus|pin)\("([^"]+)"\) \{$', line)
        if not found or (found.group(1) == "pin" and "[" in found.group(2)):
            continue
        kind, name = found.groups()
        body = "\n".join(lines[number + 1:number + 4])
        direction = re.search(r"direction : (\w+);", body).group(1)
        width = widths[re.search(r"bus_type : (\S+);", body).group(1)] if kind == "bus" else None
        ports.append((name, direction, width))
    return ports


def wrapper_netlist(lib, path):
    ports = model_ports(lib)
    names = [name for name, _, _ in ports]
    lines = [f"module {DESIGN}_wrapper ({', '.join(names)});"]
    for name, direction, width in ports:
        vector = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{vector} {name};")
    for clock in CLOCKS:
        lines.append(f"  wire reference_{clock};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {DESIGN} u_block (\n    {connections});")
    for clock in CLOCKS:
        lines.append(f"  BUFx2_ASAP7_75t_L reference_{clock}_buffer (.A({clock}), .Y(reference_{clock}));")
        lines.append(f"  DFFHQNx1_ASAP7_75t_L reference_{clock}_register (.CLK(reference_{clock}), .D(1'b0), .QN());")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(command, env, log):
    with open(log, "w") as out:
        return subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def read_results(path):
    ports, references = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            ports[fields[1]] = (fields[2], slack(fields[3]), slack(fields[4]))
        elif fields[0] == "reference":
            references[fields[1]] = [float(value) for value in fields[2:]]
    return ports, references


def slack(text):
    return None if text in ("INF", "-INF") or abs(float(text)) > 1e20 else float(text)


def check_model(model, args):
    mode, corner = model.split("_")
    lib = pathlib.Path(args.lib.get(model, args.build / "views" / f"{DESIGN}_{model}.lib"))
    work = args.out / model
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, BUILD_DIR=str(args.build), NUM_THREADS=str(args.threads),
               CHECK_MODE=mode, CHECK_CORNER=corner)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")

    flat = work / "flat.tsv"
    if not (args.reuse_flat and flat.exists()):
        status = run(["openroad", "-no_init", "-exit", "-threads", str(args.threads), str(TCL)],
                     dict(env, CHECK_SIDE="flat", CHECK_OUT=str(flat)), work / "flat.log")
        if status or not flat.exists():
            return model, None, f"flat timing session failed, see {work / 'flat.log'}"

    netlist = work / "wrapper.v"
    wrapper_netlist(lib, netlist)
    result = work / "model.tsv"
    status = run(["sta", "-no_init", "-exit", str(TCL)],
                 dict(env, CHECK_SIDE="model", CHECK_OUT=str(result), CHECK_LIB=str(lib),
                      CHECK_NETLIST=str(netlist), CHECK_REFERENCE=str(flat)), work / "model.log")
    if status or not result.exists():
        return model, None, f"model timing session failed, see {work / 'model.log'}"
    return model, (read_results(flat), read_results(result), lib), None


def compare(model, flat, wrapped, lib, table, shown):
    flat_ports, flat_references = flat
    wrapped_ports, model_references = wrapped
    rows, failures = [], []
    for clock, (late, early) in flat_references.items():
        if clock not in model_references:
            failures.append(f"{clock}: no reference register in the wrapper")
            continue
        wrapper_late, wrapper_early = model_references[clock][:2]
        if abs(wrapper_late - late) > 0.5 or abs(wrapper_early - early) > 0.5:
            failures.append(f"{clock}: reference arrival {wrapper_late:.1f}/{wrapper_early:.1f} ps in the wrapper, "
                            f"{late:.1f}/{early:.1f} ps flat")
    for port, (direction, flat_setup, flat_hold) in sorted(flat_ports.items()):
        if port not in wrapped_ports:
            failures.append(f"{port}: not a pin of the model")
            continue
        _, model_setup, model_hold = wrapped_ports[port]
        for check, flat_value, model_value in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
            if flat_value is None and model_value is None:
                continue
            if flat_value is None or model_value is None:
                failures.append(f"{port} {check}: timed {'in the model only' if flat_value is None else 'flat only'}")
                rows.append((port, check, flat_value, model_value, None, True))
                continue
            difference = model_value - flat_value
            bad = abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat_value))
            rows.append((port, check, flat_value, model_value, difference, bad))
            if bad:
                failures.append(f"{port} {check}: flat {flat_value:.1f} ps, model {model_value:.1f} ps")
    if not any(row[4] is not None for row in rows):
        failures.append("no port is timed in both")
    extra = sorted(set(wrapped_ports) - set(flat_ports))
    failures.extend(f"{port}: a pin of the model only" for port in extra)

    def text(value):
        return "-" if value is None else f"{value:.1f}"

    with open(table, "w") as out:
        out.write("port\tcheck\tflat_ps\tmodel_ps\tdifference_ps\n")
        for port, check, flat_value, model_value, difference, bad in rows:
            mark = "\tFAIL" if bad else ""
            out.write(f"{port}\t{check}\t{text(flat_value)}\t{text(model_value)}\t{text(difference)}{mark}\n")

    timed = [row for row in rows if row[4] is not None]
    print(f"== {model}: {lib}")
    print(f"{len(timed)} port checks timed, {sum(row[5] for row in rows)} off by more than "
          f"{TOLERANCE_PS:.0f} ps or {TOLERANCE_SHARE:.0%}; full table {table}")
    for check in ("setup", "hold"):
        values = [row for row in timed if row[1] == check]
        if values:
            worst_flat = min(values, key=lambda row: row[2])
            worst_model = min(values, key=lambda row: row[3])
            print(f"worst {check}: flat {worst_flat[2]:.1f} ps at {worst_flat[0]}, model {worst_model[3]:.1f} ps at {worst_model[0]}")
    print(f"{'port':32} {'check':6} {'flat ps':>9} {'model ps':>9} {'diff ps':>8}")
    for port, check, flat_value, model_value, difference, bad in sorted(
            rows, key=lambda row: -1e9 if row[4] is None else -abs(row[4]))[:shown]:
        print(f"{port:32} {check:6} {text(flat_value):>9} {text(model_value):>9} {text(difference):>8}{'  FAIL' if bad else ''}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="MODE_CORNER, e.g. func_SS")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/flow"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/flow/model_check"))
    parser.add_argument("--lib", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="a model to check in place of the built one")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--rows", type=int, default=8, help="rows of the table printed for each model")
    parser.add_argument("--reuse-flat", action="store_true", help="keep the flat timing of an earlier run")
    args = parser.parse_args()
    args.build = args.build.resolve()
    args.out = args.out.resolve()
    args.lib = dict(entry.split("=", 1) for entry in args.lib)

    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda model: check_model(model, args), args.models))
    for model, timing, error in results:
        if error:
            print(f"== {model}: FAIL, {error}")
            failed = True
            continue
        flat, wrapped, lib = timing
        failures = compare(model, flat, wrapped, lib, args.out / model / "ports.tsv", args.rows)
        print(f"{model}: {'FAIL' if failures else 'pass'}")
        for failure in failures[:20]:
            print(f"  {failure}")
        if len(failures) > 20:
            print(f"  ... {len(failures) - 20} more")
        failed |= bool(failures)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

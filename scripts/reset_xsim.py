#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_xsim" / "reset_xsim_tb.sv"
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("fakeram7_*.sv"))
ICG_MODEL = ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_L.sv"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


# the kit ships models only for its R cells, so each grade gets a renamed copy.
# sequential cells get a 10 ps clock-to-output delay, because in a zero-delay netlist a flop on a short
# clock branch would otherwise update before a flop behind a buffer or gate of the same edge samples it.
def kit_models(folder, grades=("L", "SL", "R")):
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not files:
        raise SystemExit(f"no cell models in {source}")
    folder.mkdir(parents=True, exist_ok=True)
    out = folder / "kit_cells.v"
    parts = []
    for grade in grades:
        for path in files:
            text = path.read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{grade}", text)
            if "_SEQ_" in path.name:
                text = re.sub(r"\bbuf \((QN?), ", r"buf #(0.01) (\1, ", text)
            parts.append(f"// {path.name} as grade {grade}\n{text}\n")
    out.write_text("".join(parts))
    return out


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def netlist_cells(path):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                cells.add(match.group(1))
    return cells


def physical_stubs(folder, cells):
    out = folder / "physical_cells.v"
    out.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in sorted(cells)))
    return out


def netlist_sources(netlist, folder):
    kit = kit_models(folder)
    sources = [kit, *MACRO_MODELS]
    missing = netlist_cells(netlist) - defined_modules(sources) - {"duxbury_pbc"}
    physical = {cell for cell in missing if PHYSICAL_ONLY.match(cell)}
    if physical:
        sources.append(physical_stubs(folder, physical))
    missing -= physical
    if missing:
        raise SystemExit(f"reset xsim: no model for cells {' '.join(sorted(missing))}")
    return sources + [netlist]


def rtl_sources(rtl_root):
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        path = rtl_root / name
        if not path.exists():
            raise SystemExit(f"reset xsim: {path} does not exist")
        sources.append(path)
    return [*sources, ICG_MODEL, *MACRO_MODELS]


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of duxbury_pbc in Icarus Verilog")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist, e.g. build/flow/1_synth.v; default the RTL")
    parser.add_argument("--rtl-root", type=Path, default=ROOT, help="folder that holds the rtl/ files of design.json")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "reset_xsim")
    parser.add_argument("--name", help="run folder under --build; default rtl or the netlist's stem")
    args = parser.parse_args()

    name = args.name or (args.netlist.stem if args.netlist else "rtl")
    # absolute, since the simulator runs inside the folder
    folder = (args.build / name).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    if args.netlist:
        if not args.netlist.exists():
            raise SystemExit(f"reset xsim: {args.netlist} does not exist")
        sources = netlist_sources(args.netlist, folder)
        what = f"netlist {args.netlist}"
    else:
        sources = rtl_sources(args.rtl_root.resolve())
        what = f"rtl under {args.rtl_root}"

    # compile
    image = folder / "reset_xsim.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xsim_tb", *map(str, sources), str(BENCH)]
    (folder / "compile.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        print(f"RESET XSIM FAIL: {what} does not compile, see {folder / 'compile.log'}")
        return 1

    # simulate
    result = subprocess.run(["vvp", "-n", str(image.resolve())], capture_output=True, text=True, cwd=folder)
    log = result.stdout + result.stderr
    (folder / "sim.log").write_text(log)

    unknown = {}
    known = {}
    for line in log.splitlines():
        match = re.match(r"UNKNOWN (\w+) = (\S+) after clk_core edge (\d+) \((.*)\)", line)
        if match:
            unknown.setdefault(match.group(1), []).append((int(match.group(3)), match.group(2), match.group(4)))
        match = re.match(r"KNOWN (\w+) from clk_core edge (-?\d+)", line)
        if match:
            known[match.group(1)] = int(match.group(2))
    done = re.search(r"^DONE unknown_samples (\d+)$", log, re.M)
    payload = re.search(r"^PAYLOAD .*$", log, re.M)
    end_of_reset = re.search(r"^END_OF_RESET .*$", log, re.M)
    frame = re.search(r"^FRAME status (\S+) at clk_core edge (\d+), irq (\S+)$", log, re.M)

    print(f"reset xsim on {what}")
    print("rst_core_n held 16 clk_core cycles, rst_reg_n 8 clk_reg cycles, 64 idle clk_core cycles, then an empty frame")
    if not done or len(known) != 11:
        print(log[-2000:])
        print("RESET XSIM FAIL: the simulation did not finish")
        return 1
    for signal, edge in known.items():
        if signal in unknown:
            edges = [edge for edge, _, _ in unknown[signal]]
            values = sorted({value for _, value, _ in unknown[signal]})
            phases = sorted({phase for _, _, phase in unknown[signal]})
            print(f"  {signal:16s} UNKNOWN ({'/'.join(values)}) at {len(edges)} samples, clk_core edges {edges[0]} "
                  f"to {edges[-1]} ({', '.join(phases)})")
        else:
            print(f"  {signal:16s} known from clk_core edge {edge}")
    if end_of_reset:
        print(f"  {end_of_reset.group(0).lower()}")
    if payload:
        print(f"  note: {payload.group(0).lower()} (payload of a valid, not judged)")
    finished = False
    if frame:
        status = frame.group(1)
        finished = "x" not in status.lower() and "z" not in status.lower() and int(status, 16) & 0x30 != 0
        print(f"  empty frame: STATUS {status} at clk_core edge {frame.group(2)}, irq {frame.group(3)}")
    if unknown:
        print(f"RESET XSIM FAIL: unknown control outputs: {' '.join(unknown)}")
        return 1
    if not finished:
        print("RESET XSIM FAIL: the empty frame after reset did not end in DONE or ERROR")
        return 1
    print("RESET XSIM PASS: every control output is known from the end of the minimum resets on")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

from reset_xsim import MACRO_MODELS, ROOT, kit_models, physical_stubs, PHYSICAL_ONLY

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDF[HL]")
LATCHES = re.compile(r"^DLL|^DHL")
GATES = re.compile(r"^ICG")
PATTERN_BITS = 96


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.modules = []
        self.parse(tokens(Path(path).read_text()))

    def parse(self, items):
        position = 0
        count = len(items)
        module = None
        while position < count:
            item = items[position]
            if item == "module":
                module = name_of(items[position + 1])
                self.modules.append(module)
                while items[position] != ";":
                    position += 1
                position += 1
                continue
            if item == "endmodule":
                module = None
                position += 1
                continue
            end = position
            while items[end] != ";":
                end += 1
            statement = items[position:end]
            position = end + 1
            if module != self.modules[-1] or not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire", "reg"):
                self.declaration(statement)
            elif head == "assign":
                split = statement.index("=")
                left = self.bits(statement[1:split])
                right = self.bits(statement[split + 1:])
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif head not in KEYWORDS:
                self.instance(statement)

    def declaration(self, statement):
        kind = statement[0]
        rest = statement[1:]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            width = (msb, lsb)
            rest = rest[close + 1:]
        for item in rest:
            if item == ",":
                continue
            name = name_of(item)
            if width:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def bits(self, items):
        result = []
        position = 0
        while position < len(items):
            item = items[position]
            if item in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"\d+'", item):
                value = item.split("'")[1][1:].replace("_", "")
                radix = item.split("'")[1][0].lower()
                size = int(item.split("'")[0])
                if radix == "b":
                    digits = value.rjust(size, "0")
                else:
                    digits = bin(int(value, {"h": 16, "d": 10, "o": 8}[radix]))[2:].rjust(size, "0")
                result.extend(f"1'b{digit}" for digit in digits[-size:])
                position += 1
                continue
            name = name_of(item)
            if position + 1 < len(items) and items[position + 1] == "[":
                close = items.index("]", position)
                select = items[position + 2:close]
                if ":" in select:
                    msb, lsb = int(select[0]), int(select[2])
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                else:
                    result.append(f"{name}[{select[0]}]")
                position = close + 1
                continue
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                result.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                result.append(name)
            position += 1
        return result

    def instance(self, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = name_of(statement[position])
        pins = {}
        position += 2
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.bits(statement[start:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net


def pin_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(#\s*\(.*?\))?\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            header = match.group(3)
            for kind, names in re.findall(r"\b(input|output)\b\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)(?=,\s*(?:input|output)\b|$)", header, re.S):
                for pin in re.findall(r"\w+", names):
                    pins[pin] = kind
            for kind, names in re.findall(r"^\s*(input|output)\b([^;]*);", match.group(4), re.M):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for pin in re.findall(r"\w+", names):
                    if pin not in ("logic", "wire", "reg"):
                        pins[pin] = kind
            directions[match.group(1)] = pins
    return directions


def drivers_of(netlist, directions):
    drivers = {}
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        cell_pins = directions.get(cell, {})
        for pin, nets in pins.items():
            if len(nets) != 1:
                continue
            net = netlist.resolve(nets[0])
            if cell_pins.get(pin) == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def clock_root(netlist, drivers, net):
    for _ in range(64):
        if net in netlist.ports:
            return net
        if net not in drivers:
            return "?"
        name, pin = drivers[net]
        cell, pins = netlist.instances[name]
        if GATES.match(cell):
            net = netlist.resolve(pins["CLK"][0])
        elif BUFFERS.match(cell) or INVERTERS.match(cell):
            net = netlist.resolve(pins["A"][0])
        else:
            return "?"
    return "?"


# from scan_out back to a scan_in port, stages returned in shift order
def trace(netlist, drivers, index):
    net = netlist.resolve(f"scan_out[{index}]")
    stages = []
    inversions = 0
    seen = set()
    while True:
        if net.startswith("scan_in["):
            stages.reverse()
            return net, stages, inversions, None
        if net in seen:
            return None, stages, inversions, f"loop at net {net}"
        seen.add(net)
        if net not in drivers:
            return None, stages, inversions, f"net {net} has no driver"
        name, pin = drivers[net]
        cell, pins = netlist.instances[name]
        if SCAN_FLOPS.match(cell):
            if pin == "QN":
                inversions += 1
            stages.append(("flop", name, cell))
            net = netlist.resolve(pins["SI"][0]) if pins.get("SI") else "(open)"
        elif LATCHES.match(cell):
            stages.append(("latch", name, cell))
            net = netlist.resolve(pins["D"][0])
        elif BUFFERS.match(cell):
            net = netlist.resolve(pins["A"][0])
        elif INVERTERS.match(cell):
            inversions += 1
            net = netlist.resolve(pins["A"][0])
        else:
            return None, stages, inversions, f"net {net} is driven by {name} ({cell}.{pin}), no scan element"


def write_bench(path, netlist, top, cycles, stimulus, samples):
    connections = []
    for port, kind in sorted(netlist.ports.items()):
        width = netlist.widths.get(port)
        if port in ("clk_core", "clk_reg"):
            value = "clk"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif kind == "output":
            value = ""
        elif port.startswith("rst"):
            value = "1'b1" if port.endswith("_n") else "1'b0"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    path.write_text(f"""`timescale 1ps/1ps

module scan_shift_tb;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [7:0] stimulus [0:{cycles - 1}];
  integer out;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  // one tester clock on both clock ports, 100 MHz
  always #5000 clk = ~clk;

  initial begin
    $readmemb("{stimulus}", stimulus);
    out = $fopen("{samples}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      $fdisplay(out, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(out);
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a stitched netlist")
    parser.add_argument("netlist", type=Path, help="stitched gate-level netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--name", help="run folder under --build; default the netlist's stem")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # absolute, since the simulator runs inside the folder and the bench names its files by path
    folder = (args.build / (args.name or args.netlist.stem)).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if not args.netlist.exists():
        print(f"SCAN SHIFT FAIL: {args.netlist} does not exist")
        return 1

    # structure
    kit = kit_models(folder)
    netlist = Netlist(args.netlist)
    used = {cell for cell, _ in netlist.instances.values()}
    top = netlist.modules[-1]
    for module in netlist.modules:
        if module not in used:
            top = module
    directions = pin_directions([kit, *MACRO_MODELS])
    missing = {cell for cell in used if cell not in directions and cell not in netlist.modules}
    physical = {cell for cell in missing if PHYSICAL_ONLY.match(cell)}
    if missing - physical:
        print(f"SCAN SHIFT FAIL: no model for cells {' '.join(sorted(missing - physical))}")
        return 1
    drivers, _ = drivers_of(netlist, directions)

    failures = []
    chains = []
    chained = set()
    for index in range(args.chains):
        start, stages, inversions, error = trace(netlist, drivers, index)
        if error:
            failures.append(f"chain {index}: {error} after {len([s for s in stages if s[0] == 'flop'])} flops")
            chains.append(None)
            continue
        if start != f"scan_in[{index}]":
            failures.append(f"chain {index}: scan_out[{index}] traces back to {start}, not scan_in[{index}]")
        flops = [stage for stage in stages if stage[0] == "flop"]
        domains = []
        crossings = []
        latch_pending = False
        for kind, name, cell in stages:
            if kind == "latch":
                latch_pending = True
                continue
            pins = netlist.instances[name][1]
            root = clock_root(netlist, drivers, netlist.resolve(pins["CLK"][0]))
            if domains and root != domains[-1]:
                crossings.append((domains[-1], root, latch_pending))
            domains.append(root)
            latch_pending = False
        for source, target, latch in crossings:
            if not latch:
                failures.append(f"chain {index}: passes from {source} to {target} without a lockup latch")
        # a chain runs clk_reg, clk_core, clk_reg, so it passes between the trees twice at most
        if len(crossings) > 2:
            failures.append(f"chain {index}: passes between clock trees {len(crossings)} times")
        if "?" in domains:
            failures.append(f"chain {index}: a flop's clock does not trace to a clock port")
        chained.update(name for _, name, _ in stages)
        chains.append({
            "start": start,
            "length": len(flops),
            "latches": len(stages) - len(flops),
            "inversions": inversions,
            "core": domains.count("clk_core"),
            "reg": domains.count("clk_reg"),
        })

    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOPS.match(cell)]
    loose = [name for name in scan_flops if name not in chained]
    if loose:
        failures.append(f"{len(loose)} scan flops are on no chain, e.g. {loose[0]}")

    print(f"scan shift on {args.netlist} (top {top}), {len(scan_flops)} scan flops")
    if any(chain is None for chain in chains):
        for failure in failures:
            print(f"  {failure}")
        print("SCAN SHIFT FAIL: a chain does not trace from scan_out to scan_in")
        return 1

    # stimulus, a random pattern on every chain
    longest = max(chain["length"] for chain in chains)
    cycles = longest + PATTERN_BITS + 2
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(8)]
    stimulus = folder / "stimulus.txt"
    stimulus.write_text("".join("".join(str(pattern[bit][cycle]) for bit in reversed(range(8))) + "\n"
                                for cycle in range(cycles)))
    samples = folder / "samples.txt"
    bench = folder / "scan_shift_tb.sv"
    write_bench(bench, netlist, top, cycles, stimulus, samples)

    sources = [kit, *MACRO_MODELS]
    if physical:
        sources.append(physical_stubs(folder, physical))
    image = folder / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", *map(str, sources),
               str(args.netlist), str(bench)]
    (folder / "compile.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"SCAN SHIFT FAIL: the netlist does not compile, see {folder / 'compile.log'}")
        return 1
    samples.unlink(missing_ok=True)
    result = subprocess.run(["vvp", "-n", str(image.resolve())], capture_output=True, text=True, cwd=folder)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    if not samples.exists():
        print(f"SCAN SHIFT FAIL: the simulation wrote no samples, see {folder / 'sim.log'}")
        return 1
    rows = samples.read_text().split()
    if len(rows) != cycles:
        print(f"SCAN SHIFT FAIL: {len(rows)} samples of {cycles}")
        return 1

    # sample n is taken after n + 1 rising edges, so a chain of L flops shows bit k of its pattern in sample k + L
    print(f"  {cycles} shift cycles at 100 MHz, scan_en = test_mode = 1, pattern of {PATTERN_BITS} bits after each chain's length")
    print("  chain  from        length  clk_core  clk_reg  lockup  inversions  measured  result")
    for index, chain in enumerate(chains):
        source = int(chain["start"][8:-1]) if chain["start"].startswith("scan_in[") else index
        column = 7 - index
        observed = "".join(row[column] for row in rows)
        sent = pattern[source]
        flip = chain["inversions"] % 2
        length = chain["length"]
        expected = "".join(str(sent[n] ^ flip) for n in range(PATTERN_BITS))
        seen = observed[length:length + PATTERN_BITS]
        measured = "none"
        for delay in range(0, cycles - PATTERN_BITS):
            window = observed[delay:delay + PATTERN_BITS]
            for polarity in (0, 1):
                if window == "".join(str(sent[n] ^ polarity) for n in range(PATTERN_BITS)):
                    measured = f"{delay}{'' if polarity == flip else ' inv'}"
                    break
            if measured != "none":
                break
        good = seen == expected
        if not good:
            mismatch = next(n for n in range(PATTERN_BITS) if n >= len(seen) or seen[n] != expected[n])
            failures.append(f"chain {index}: scan_out[{index}] differs from the pattern after {length} shifts "
                            f"(bit {mismatch}: {seen[mismatch] if mismatch < len(seen) else '-'} for {expected[mismatch]})")
        print(f"  {index:5d}  {chain['start']:10s}  {length:6d}  {chain['core']:8d}  {chain['reg']:7d}  {chain['latches']:6d}  "
              f"{chain['inversions']:10d}  {measured:>8s}  {'pass' if good else 'FAIL'}")

    lengths = [chain["length"] for chain in chains]
    print(f"  lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops on chains")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS: every chain shifts its pattern out after its length with the expected inversions")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Proofs that the surviving mutants of sign-off's draw change no output, and the intake's order proof.

Each mutant changes one enable or select that the design only reads in cycles
where the mutant's value equals the design's. A check module beside the unit
asserts exactly that, under the behaviour that the neighbouring units
guarantee, and SymbiYosys proves it for all input sequences from reset.
Memory macros are cut out, so their read data are free in every cycle.
Run from the repository root: python3 tb/formal/run_proofs.py --build DIR
With --without-neighbours the neighbours' guarantee is left out, and each check
that assumes one must then fail with a counterexample, which shows that the
guarantee is needed and the check is not vacuous.
"""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# the mutants of sign-off's draw that a check serves, each with the RTL line that it changes, and
# the units that the check needs.
# A check marked gated is proved over both clock phases, with the clock gates' latches. dump_lock
# reads the write master's skid registers, whose last flag sets the arbiter's lock.
# The assembler's gates hold the header records and the boxes, which assembler_hold does not read.
# assembler_hold, builder_stream, writer_quiet and dump_beats prove the guarantees that
# tile_walk_rows, ref_coder_edge and dump_lock assume of the neighbouring units.
# back_idle's invariants are inductive over one step, so k-induction decides it in seconds, where
# abc pdr needed 49 minutes of the hour a check may take.
PROOFS = {
    "ref_coder_edge": {
        "mutants": {105: ("rtl/pbc_ref_coder.sv", 573, "assign edge1_load = f_adv & (f_step | (f_pos == 2'd2));")},
        "check": "ref_coder_edge_check",
        "gated": True,
        "units": ["rtl/pbc_span_limit.sv", "rtl/pbc_area_over.sv", "rtl/pbc_ref_coder.sv"],
    },
    "builder_stream": {
        "mutants": {105: ("rtl/pbc_ref_coder.sv", 573, "assign edge1_load = f_adv & (f_step | (f_pos == 2'd2));")},
        "check": "builder_stream_check",
        "alone": True,
        "gated": True,
        "units": ["rtl/pbc_strip_builder.sv"],
    },
    "tile_walk_rows": {
        "mutants": {101: ("rtl/pbc_tile_writer.sv", 244, "if (walk_start) begin")},
        "check": "tile_walk_rows_check",
        "units": ["rtl/pbc_sram_256x34.sv", "rtl/pbc_tile_writer.sv"],
    },
    "writer_skip": {
        "mutants": {0: ("rtl/pbc_block_writer.sv", 751, "assign i_skip = ptr_valid[i_sel] & blk_pending_write[i_sel] & ptr_bad[i_sel]")},
        "check": "writer_skip_check",
        "units": ["rtl/pbc_block_writer.sv"],
    },
    "assembler_hold": {
        "mutants": {101: ("rtl/pbc_tile_writer.sv", 244, "if (walk_start) begin"), 4: ("rtl/pbc_tile_writer.sv", 657, "tile_beat_last <= oq_last[oq_rd];")},
        "check": "assembler_hold_check",
        "alone": True,
        "units": ["rtl/pbc_sram_128x64.sv", "rtl/pbc_sram_256x32.sv", "rtl/pbc_block_assembler.sv"],
    },
    "back_idle": {
        "mutants": {102: ("rtl/pbc_block_writer.sv", 860, "writer_idle <= (alloc_stage == 5'd0) & ~(|blk_closed) & ~(|blk_sealed) & ~v_reading")},
        "check": "back_idle_check",
        "engine": "smtbmc yices",
        "depth": 2,
        "gated": True,
        "alone": True,
        "units": ["rtl/pbc_sram_128x64.sv", "rtl/pbc_sram_256x32.sv", "rtl/pbc_block_assembler.sv",
                  "rtl/pbc_block_writer.sv"],
    },
    "writer_quiet": {
        "mutants": {4: ("rtl/pbc_tile_writer.sv", 657, "tile_beat_last <= oq_last[oq_rd];")},
        "check": "writer_quiet_check",
        "alone": True,
        "units": ["rtl/pbc_block_writer.sv"],
    },
    "dump_beats": {
        "mutants": {4: ("rtl/pbc_tile_writer.sv", 657, "tile_beat_last <= oq_last[oq_rd];")},
        "check": "dump_beats_check",
        "units": ["rtl/pbc_sram_256x34.sv", "rtl/pbc_tile_writer.sv"],
    },
    "intake_order": {
        "mutants": {},
        "check": "intake_order_check",
        "alone": True,
        "units": ["rtl/pbc_span_limit.sv", "rtl/pbc_area_over.sv", "rtl/pbc_intake.sv"],
    },
    "dump_lock": {
        "mutants": {4: ("rtl/pbc_tile_writer.sv", 657, "tile_beat_last <= oq_last[oq_rd];")},
        "check": "dump_lock_check",
        "gated": True,
        "units": ["rtl/pbc_axi_master.sv"],
        "open": "a block writer beat held in its skid register from before the dump is taken inside "
                "the dump's first burst by the mutant",
    },
}

# the memory macros are cut out, so their read data are free
MACRO_STUB = "".join(f"""module fakeram7_{words}x{bits} (
  output logic [{bits - 1}:0] rd_out,
  input  logic [{address - 1}:0]  addr_in,
  input  logic        we_in,
  input  logic [{bits - 1}:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
""" for words, bits, address in [(128, 64, 7), (256, 32, 8), (256, 34, 8)])

SBY = """[options]
mode prove
multiclock {multiclock}
depth {depth}
aigsmt none
timeout {timeout}

[engines]
{engine}

[script]
read_slang --top {top} {parameters}{files}
prep -top {top}
flatten
setundef -undriven -anyseq
setundef -zero -init

[files]
{paths}
"""


def run(name, build, engine, open_check, timeout):
    proof = PROOFS[name]
    for path, number, text in proof["mutants"].values():
        with open(os.path.join(ROOT, path)) as source:
            line = source.read().split("\n")[number - 1]
        if text not in line:
            return name, False, [f"{path}:{number} no longer holds {text!r}, the draw has moved"]
    if open_check:
        name_dir = name + "_without_neighbours"
    else:
        name_dir = name
    work = os.path.join(build, name_dir)
    os.makedirs(work, exist_ok=True)
    stub = os.path.join(work, "macro_stub.sv")
    with open(stub, "w") as out:
        out.write(MACRO_STUB)
    paths = [os.path.join(ROOT, p) for p in ["rtl/pbc_pkg.sv", "rtl/pbc_clock_gate.sv",
                                             "tb/models/ICGx1_ASAP7_75t_L.sv"] + proof["units"]]
    paths += [stub, os.path.join(HERE, proof["check"] + ".sv")]
    config = os.path.join(work, name_dir + ".sby")
    with open(config, "w") as out:
        parameters = "" if proof.get("alone") else f"-G NEIGHBOURS={0 if open_check else 1} "
        out.write(SBY.format(parameters=parameters, engine=engine or proof.get("engine", "abc pdr"),
                             depth=proof.get("depth", 20),
                             multiclock="on" if proof.get("gated") else "off", timeout=timeout,
                             top=proof["check"],
                             files=" ".join(os.path.basename(p) for p in paths), paths="\n".join(paths)))
    result = subprocess.run(["sby", "-f", config], cwd=work, capture_output=True, text=True)
    lines = [l for l in result.stdout.split("\n") if "summary" in l or "DONE" in l or "Assert" in l]
    failed = "DONE (FAIL" in result.stdout
    return name, failed if open_check else result.returncode == 0, lines[-4:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--engine", help="engine for every check, in place of each check's own (abc pdr unless named)")
    parser.add_argument("-j", type=int, default=1)
    parser.add_argument("--without-neighbours", action="store_true")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a check may take before it fails")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or [n for n in PROOFS if not PROOFS[n].get("undecided")
                           and not (args.without_neighbours and PROOFS[n].get("alone"))]
    if not args.names:
        for name in PROOFS:
            if PROOFS[name].get("undecided"):
                mutants = ", ".join(str(m) for m in PROOFS[name]["mutants"])
                print(f"{name} (mutant {mutants}): not run, no run has decided it; name it to try")
    build = os.path.abspath(args.build)
    with ThreadPoolExecutor(args.j) as pool:
        results = list(pool.map(lambda n: run(n, build, args.engine, args.without_neighbours, args.timeout), names))
    for name, ok, lines in results:
        if args.without_neighbours:
            verdict = "fails as it must" if ok else "NO COUNTEREXAMPLE"
        else:
            verdict = "proved" if ok else "NOT PROVED"
        mutants = ", ".join(str(m) for m in PROOFS[name]["mutants"])
        print(f"{name} (mutant {mutants}): {verdict}" if mutants else f"{name}: {verdict}")
        if not args.without_neighbours and not ok and "open" in PROOFS[name]:
            print(f"  listed miss, counterexample known: {PROOFS[name]['open']}")
        for line in lines:
            print("  " + line.strip())
    sys.exit(0 if all(ok for _, ok, _ in results) else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Proofs that two surviving mutants change no output that the design uses
#
# Each proof is a miter of the RTL as written and a copy with the mutation, from the all-zero
# state as in the sign-off command's own mutant proofs, run in SymbiYosys.

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CLOCK_GATE_MODEL = ROOT / "tb" / "scan_shift_clock_gate.v"


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise RuntimeError(f"{what}: expected one '{old.strip()}', found {count}")
    return text.replace(old, new)


def rename_module(text, name, variant):
    return replace_once(text, f"module {name} ", f"module {variant} ", f"module {name}")


def run_yosys(script, work, name):
    (work / f"{name}.ys").write_text(script)
    with open(work / f"{name}.log", "w") as log:
        result = subprocess.run(["yosys", "-s", f"{name}.ys"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


# Cut queue: the reset of ready_seen lost. In reset, info_valid is 0 after the first reset
# edge, so ready_seen is not used until it has taken the reset value of cut_ready.
def cut_queue(rtl, work):
    gold = (rtl / "cnm_cut_queue.v").read_text()
    gate = rename_module(gold, "cnm_cut_queue", "cnm_cut_queue_variant")
    gate = replace_once(gate, "            ready_seen <= 1'b0;\n", "            ready_seen <= cut_ready;\n", "ready_seen reset")
    (work / "gold.v").write_text(gold)
    (work / "gate.v").write_text(gate)
    return {"files": ["gold.v", "gate.v"], "gold": "cnm_cut_queue", "gate": "cnm_cut_queue_variant"}


# Port registers: the hold value of entry_write stuck at 1. The window engine reads entry_write
# only in the cycle of entry_request, so both copies show entry_write through entry_request.
ENTRY_WRITE_PORT = "    output reg                          entry_write,\n"
ENTRY_WRITE_LOAD = "            entry_write <= wdata_r[0];\n"


def entry_write_view(text, what):
    text = replace_once(text, ENTRY_WRITE_PORT, ENTRY_WRITE_PORT.replace("reg ", "wire"), what)
    text = replace_once(text, ENTRY_WRITE_LOAD, "            entry_write_held <= wdata_r[0];\n", what)
    return replace_once(text, "    // Entry command\n",
                        "    // Entry command\n    reg entry_write_held;\n"
                        "    assign entry_write = entry_write_held & entry_request;\n", what)


def entry_write(rtl, work):
    source = (rtl / "cnm_port_registers.v").read_text()
    gold = entry_write_view(source, "entry_write view")
    gate = rename_module(gold, "cnm_port_registers", "cnm_port_registers_variant")
    gate = replace_once(gate, "            entry_write_held <= wdata_r[0];\n        end\n",
                        "            entry_write_held <= wdata_r[0];\n        end else begin\n"
                        "            entry_write_held <= 1'b1;\n        end\n", "entry_write hold")
    (work / "gold.v").write_text(gold)
    (work / "gate.v").write_text(gate)

    # The engine must read entry_write in one flop alone, enabled by entry_request
    reader = (
        f"read_verilog -I {rtl} {rtl / 'cnm_window_engine.v'}\n"
        "hierarchy -top cnm_window_engine\n"
        "proc\n"
        "opt_clean\n"
        "opt_dff\n"
        "opt_clean\n"
        "select -set readers w:entry_write %co1 c:* %i\n"
        "select -assert-count 1 @readers\n"
        "select -assert-count 1 @readers t:$dffe %i\n"
        "select -assert-count 1 @readers %x:+[EN] w:entry_request %i\n")
    if not run_yosys(reader, work, "reader"):
        raise RuntimeError(f"the window engine reads entry_write other than under entry_request (see {work / 'reader.log'})")
    return {"files": ["gold.v", "gate.v"], "gold": "cnm_port_registers", "gate": "cnm_port_registers_variant"}


PROOFS = {
    "cut-queue-reset": cut_queue,
    "entry-write-hold": entry_write,
}


def prove(name, rtl, work):
    work.mkdir(parents=True, exist_ok=True)
    try:
        proof = PROOFS[name](rtl, work)
    except RuntimeError as error:
        return f"EQUIV FAIL {name}: {error}"
    files = proof["files"]

    # Scan enable is held at 0, as in the sign-off's mutant proofs. Out-of-range part selects give
    # x bits, which the AIGER engine refuses, so both copies get zeros there.
    shutil.copy(CLOCK_GATE_MODEL, work / "clock_gate_model.v")
    shutil.copy(rtl / "cnm_clock_gate.v", work / "cnm_clock_gate.v")
    shutil.copy(rtl / "cnm_defines.vh", work / "cnm_defines.vh")
    sources = " ".join(["clock_gate_model.v", "cnm_clock_gate.v"] + files)
    (work / "proof.sby").write_text(
        "[options]\nmode prove\nmulticlock on\n\n"
        "[engines]\nabc pdr\n\n"
        "[script]\n"
        f"read_verilog -sv -formal {sources}\n"
        "prep\n"
        f"miter -equiv -make_assert -flatten {proof['gold']} {proof['gate']} miter\n"
        "hierarchy -top miter\n"
        "delete -port miter/in_scan_en\n"
        "cd miter\n"
        "connect -set in_scan_en 1'b0\n"
        "cd ..\n"
        "zinit -all\n"
        "techmap t:$shiftx\n"
        "opt_clean\n"
        "setundef -zero\n"
        "opt -full\n\n"
        "[files]\n" + "\n".join(["clock_gate_model.v", "cnm_clock_gate.v", "cnm_defines.vh"] + files) + "\n")
    with open(work / "sby.log", "w") as log:
        subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    status = work / "proof" / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    if verdict == "PASS":
        return f"EQUIV PASS {name}"
    return f"EQUIV FAIL {name}: SymbiYosys says {verdict} (see {work / 'sby.log'})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*", default=list(PROOFS), help=", ".join(PROOFS))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--work", default=str(ROOT / "build" / "equiv"))
    args = parser.parse_args()
    unknown = [name for name in args.proofs if name not in PROOFS]
    if unknown:
        parser.error(f"unknown proof {unknown[0]}")
    rtl = pathlib.Path(args.rtl).resolve()
    work = pathlib.Path(args.work).resolve()

    failed = 0
    for name in args.proofs:
        line = prove(name, rtl, work / name)
        print(line, flush=True)
        failed += line.startswith("EQUIV FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

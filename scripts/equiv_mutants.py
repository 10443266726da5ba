#!/usr/bin/env python3
# Proofs that three surviving mutants change no output that the design uses
#
# Two proofs are miters of the RTL as written and a copy with the mutation, from the all-zero
# state as in the sign-off command's own mutant proofs. The third checks a property of the RTL
# after a reset. All run in SymbiYosys.

import argparse
import pathlib
import re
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


# Port registers: write_vc_low stuck at 1 in the logic of vc_threshold_update, which sets that flag
# at every edge out of reset. The flop drives only its port, the partition joins that port to the
# tracker alone, and the tracker only ORs it into the enable of the VC bank's clock gate. The mutant
# therefore opens that gate in cycles where the RTL keeps it closed, and the proof checks on the RTL
# as written that every VC counter and flag would then load its present value. That needs one copy
# of the bank. A miter of two copies in lockstep did not finish. Before the first reset the
# thresholds read 0 and the extra compare would set the flags, so the units sit in reset for the
# first two edges. The clock toggles at every step, so that the induction depth counts cycles, and a
# lemma that the event selects are zero without their valid makes the property inductive. The
# induction runs on z3, since yices stalled on it.
PORT = re.compile(r"^\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]*\])?\s*(\w+),?\s*$", re.M)
VC_BANK_ENABLE = "    wire vc_bank_enable    = any_event | vc_threshold_update | ~rst_n;\n"
VC_BANK_GATE_COMMENT = "    // Bank clock gates\n"
VC_BANK_LOAD = (
    "                end else begin\n"
    "                    count     <= count_next;\n"
    "                    congested <= at_or_above_high | (congested & ~below_low);\n"
    "                end\n"
    "            end\n")
SELECT_LEMMA = (
    "    always @(*) begin\n"
    "        if (!enq_valid_r) begin\n"
    "            assert (enq_vc_select_r == 8'd0);\n"
    "        end\n"
    "        if (!deq_valid_r) begin\n"
    "            assert (deq_vc_select_r == 8'd0);\n"
    "        end\n"
    "    end\n\n")
VC_BANK_HOLDS = (
    "\n"
    "            always @(*) begin\n"
    "                if (!vc_bank_enable) begin\n"
    "                    assert (count_next == count);\n"
    "                    assert ((at_or_above_high | (congested & ~below_low)) == congested);\n"
    "                end\n"
    "            end\n")


def ports(text):
    return PORT.findall(text[:text.index(");")])


def threshold_check(registers, tracker):
    # The partition's wiring of the two units, every other input at the top
    outputs = {name for direction, _, name in ports(registers) + ports(tracker) if direction == "output"}
    inputs = {}
    wires = {}
    for direction, width, name in ports(registers) + ports(tracker):
        if name in ("clk", "rst_n", "scan_en"):
            continue
        if direction == "output":
            wires[name] = width
        elif name not in outputs:
            inputs[name] = width

    def connections(text):
        names = [name for _, _, name in ports(text)]
        values = {"rst_n": "rst_local_n", "scan_en": "1'b0"}
        return ",\n".join(f"        .{name}({values.get(name, name)})" for name in names)

    lines = ['`include "cnm_defines.vh"', "", "module threshold_check #(",
             "    parameter GROUP_COUNTERS = `CNM_GROUP_COUNTERS", ") (",
             "    input  wire clk,", "    input  wire rst_n,"]
    lines += [f"    input  wire {width + ' ' if width else ''}{name}," for name, width in inputs.items()]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    lines += [f"    wire {width + ' ' if width else ''}{name};" for name, width in wires.items()]
    return (
        "\n".join(lines) + "\n\n"
        "    // One clock edge every other step\n"
        "    reg last_clk = 1'b0;\n\n"
        "    always @($global_clock) begin\n"
        "        last_clk <= clk;\n"
        "    end\n\n"
        "    always @(*) begin\n"
        "        assume (clk != last_clk);\n"
        "    end\n\n"
        "    // Partition reset stage, held low for the first two edges\n"
        "    reg started;\n"
        "    reg rst_local_n;\n\n"
        "    always @(posedge clk) begin\n"
        "        started <= 1'b1;\n"
        "        rst_local_n <= rst_n & started;\n"
        "    end\n\n"
        f"    cnm_port_registers #(.GROUP_COUNTERS(GROUP_COUNTERS)) u_registers (\n{connections(registers)}\n    );\n\n"
        f"    cnm_occupancy_tracker #(.GROUP_COUNTERS(GROUP_COUNTERS)) u_occupancy_tracker (\n{connections(tracker)}\n    );\n\n"
        "endmodule\n")


def vc_threshold_update(rtl, work):
    registers = (rtl / "cnm_port_registers.v").read_text()
    tracker = (rtl / "cnm_occupancy_tracker.v").read_text()
    replace_once(tracker, VC_BANK_ENABLE, VC_BANK_ENABLE, "VC bank enable")
    tracker = replace_once(tracker, VC_BANK_GATE_COMMENT, SELECT_LEMMA + VC_BANK_GATE_COMMENT, "event selects")
    tracker = replace_once(tracker, VC_BANK_LOAD, VC_BANK_LOAD + VC_BANK_HOLDS, "VC bank load")
    (work / "registers.v").write_text(registers)
    (work / "tracker.v").write_text(tracker)
    (work / "check.v").write_text(threshold_check(registers, tracker))

    # vc_threshold_update must reach nothing but the VC bank's clock gate
    reader = (
        f"read_verilog -sv -I {rtl} {CLOCK_GATE_MODEL} " + " ".join(str(path) for path in sorted(rtl.glob("cnm*.v"))) + "\n"
        "hierarchy -top cnm_port\n"
        "proc\n"
        "select -set users cnm_port/w:vc_threshold_update %x1 cnm_port/c:* %i\n"
        "select -assert-count 2 @users\n"
        "select -assert-count 2 @users cnm_port/c:u_registers cnm_port/c:u_occupancy_tracker %u %i\n"
        "select -assert-none *cnm_port_registers*/w:vc_threshold_update %co1 *cnm_port_registers*/c:* %i\n"
        "select -assert-count 1 *cnm_occupancy_tracker*/w:vc_threshold_update %co1 *cnm_occupancy_tracker*/c:* %i\n"
        "select -set gate *cnm_occupancy_tracker*/w:vc_bank_enable %co1 *cnm_occupancy_tracker*/c:* %i\n"
        "select -assert-count 1 @gate\n"
        "select -assert-count 1 @gate *cnm_occupancy_tracker*/c:u_vc_bank_gate %i\n")
    if not run_yosys(reader, work, "reader"):
        raise RuntimeError(f"vc_threshold_update reaches more than the VC bank's clock gate (see {work / 'reader.log'})")
    return {"files": ["registers.v", "tracker.v", "check.v"], "top": "threshold_check",
            "engine": "smtbmc z3", "depth": 8}


PROOFS = {
    "cut-queue-reset": cut_queue,
    "entry-write-hold": entry_write,
    "vc-threshold-update": vc_threshold_update,
}


def prove(name, rtl, work):
    work.mkdir(parents=True, exist_ok=True)
    try:
        proof = PROOFS[name](rtl, work)
    except RuntimeError as error:
        return f"EQUIV FAIL {name}: {error}"
    files = proof["files"]

    # Scan enable is held at 0, as in the sign-off's mutant proofs. Out-of-range part selects give
    # x bits, which the AIGER engine refuses, so they are set to zero.
    shutil.copy(CLOCK_GATE_MODEL, work / "clock_gate_model.v")
    shutil.copy(rtl / "cnm_clock_gate.v", work / "cnm_clock_gate.v")
    shutil.copy(rtl / "cnm_defines.vh", work / "cnm_defines.vh")
    sources = " ".join(["clock_gate_model.v", "cnm_clock_gate.v"] + files)
    if "top" in proof:
        options = f"mode prove\nmulticlock on\ndepth {proof['depth']}\n"
        engine = proof["engine"]
        setup = f"prep -top {proof['top']}\nflatten\n"
    else:
        options = "mode prove\nmulticlock on\n"
        engine = "abc pdr"
        setup = (
            "prep\n"
            f"miter -equiv -make_assert -flatten {proof['gold']} {proof['gate']} miter\n"
            "hierarchy -top miter\n"
            "delete -port miter/in_scan_en\n"
            "cd miter\n"
            "connect -set in_scan_en 1'b0\n"
            "cd ..\n")
    (work / "proof.sby").write_text(
        f"[options]\n{options}\n"
        f"[engines]\n{engine}\n\n"
        "[script]\n"
        f"read_verilog -sv -formal {sources}\n"
        + setup +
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

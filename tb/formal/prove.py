#!/usr/bin/env python3
"""Proves that the mutant survivors of sign-off change no output where they sit."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tb", "formal")


def rtl(name):
    return os.path.join(ROOT, "rtl", name)


def mutate(source, target, module, old, new):
    text = open(source).read()
    if text.count(old) != 1:
        sys.exit(f"prove: the text to mutate is not found exactly once in {source}")
    text = text.replace(old, new).replace(f"module {module} (", f"module {module}_mutant (", 1)
    with open(target, "w") as out:
        out.write(text)


# Each proof: its top, the files it reads and whether the prover may merge its copies
def proofs(work):
    strip_mutant = os.path.join(work, "idc_strip_asm_mutant.v")
    finishing_gate = "u_gate_finishing (\n    .clk(clk_core),\n    .enable(finish | drop | offer),\n"
    mutate(rtl("idc_strip_asm.v"), strip_mutant, "idc_strip_asm",
           finishing_gate + "    .scan_en(scan_en),", finishing_gate + "    .scan_en(1'b0),")

    sync_mutant = os.path.join(work, "idc_reset_sync_mutant.v")
    mutate(rtl("idc_reset_sync.v"), sync_mutant, "idc_reset_sync", ".A1(rst_in_n)", ".A1(1'b0)")

    gates = [os.path.join(ROOT, "tb", "cells.v"), rtl("idc_clock_gate.v")]
    return {
        "strip_asm": dict(top="strip_asm_miter", merge=True, wrong="ANY_SCAN",
                          files=gates + [rtl("idc_strip_asm.v"), strip_mutant,
                                         os.path.join(HERE, "strip_asm_miter.sv")]),
        "reset_bypass": dict(top="reset_bypass_miter", merge=False, wrong="ANY_MODE",
                             files=gates + [rtl("idc_reset_sync.v"), sync_mutant,
                                            os.path.join(HERE, "reset_bypass_miter.sv")]),
    }


# The gated clocks need multiclock, with the latch of the gate cell model.
def write_sby(path, proof, define):
    defines = f" -D{define}" if define else ""
    engine = "abc scorr; pdr" if proof["merge"] else "abc pdr"
    lines = ["[options]", "mode prove", "multiclock on", "", "[engines]", engine, "", "[script]"]
    for name in proof["files"]:
        lines.append(f"read_verilog -sv -formal{defines} {os.path.basename(name)}")
    lines.append(f"prep -top {proof['top']}")

    # The out-of-range x bits of a variable part-select stop the AIGER writer.
    lines += ["techmap t:$shiftx", "setundef -anyseq"]

    # Two copies of a large unit start from one state, so that signal correspondence can pair
    # their registers before the proof. This loses no trace, because every register takes the
    # reset that the miter holds until the first clock edge, and a gate latch acts only
    # through a clock edge after that.
    if proof["merge"]:
        lines.append("setundef -zero -init")

    lines += ["", "[files]"] + proof["files"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run(work, name, proof, define, timeout):
    job = f"{name}_wrong" if define else name
    sby = os.path.join(work, f"{job}.sby")
    write_sby(sby, proof, define)
    shutil.rmtree(os.path.join(work, job), ignore_errors=True)
    try:
        done = subprocess.run(["sby", "-f", sby], cwd=work, capture_output=True, text=True, timeout=timeout)
        log = done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        log = "timeout"
    with open(os.path.join(work, f"{job}.log"), "w") as out:
        out.write(log)
    if "DONE (PASS" in log:
        return "PASS"
    if "DONE (FAIL" in log:
        return "FAIL"
    return "ERROR"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--selftest", action="store_true",
                        help="drop each proof's key assumption or property, which must then fail")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    work = os.path.abspath(args.out)
    failed = False
    for name, proof in proofs(work).items():
        define = proof["wrong"] if args.selftest else None
        verdict = run(work, name, proof, define, args.timeout)
        expected = "FAIL" if args.selftest else "PASS"
        print(f"{name + (' weakened by ' + define if define else ''):32s} {verdict}")
        failed |= verdict != expected
    if args.selftest:
        print("mutant-proofs-selftest:", "FAIL" if failed else "PASS, every weakened proof failed")
    else:
        print("mutant-proofs:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

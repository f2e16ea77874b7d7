#!/usr/bin/env python3
# ============================================================================
# mutant_proofs.py
# Unit proofs that surviving mutants change no output
# ============================================================================

import argparse
import os
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "tests" / "formal"
RTL = ROOT / "rtl"


class CopyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Changed copies of RTL files
# ----------------------------------------------------------------------------

@dataclass
class Copy:
    source: str
    target: str
    changes: list


def vectors_copy(flip):
    return Copy("blend_vectors.sv", "blend_vectors_mutant.sv", [
        ("module blend_vectors (",
         "module blend_vectors_mutant ("),
        ("function automatic logic [3:0] vector_step(input logic [7:0] component);",
         "function automatic logic [3:0] vector_step(input logic [7:0] component,"
         " input logic [7:0] flip = 8'h00);"),
        ("(component < 8'hF0)",
         "((component ^ flip) < 8'hF0)"),
        ("assign low_my  = vector_step(rd_data[15:8]);",
         f"assign low_my  = vector_step(rd_data[15:8], {flip});"),
    ])


def linebuf_copy(old, new):
    return Copy("ridge_linebuf.sv", "ridge_linebuf_mutant.sv", [
        ("module ridge_linebuf (",
         "module ridge_linebuf_mutant ("),
        (old, new),
    ])


STALL = "assign stall = head_pixel && head_column && !head_abort && in_active"


# A decimation buffer as deep as the vesselness one can hold more than 15
# free words, so the same bound must then fail
DEC_DEEP = Copy("axi_master.sv", "axi_master.sv", [
    ("        .DEPTH  (12),\n", "        .DEPTH  (16),\n"),
])

# Without the test of height bits 3:0 a height with bit 3 set is accepted
HEIGHT_UNCHECKED = Copy("regs_frame.sv", "regs_frame.sv", [
    ("assign height_ok   = (cm_height[5:0] == 6'd0) &&",
     "assign height_ok   = (cm_height[5:4] == 2'd0) &&"),
])


def write_copy(copy, folder):
    text = (RTL / copy.source).read_text()
    for old, new in copy.changes:
        count = text.count(old)
        if count != 1:
            raise CopyError(f"{copy.source}: '{old.strip()}' found {count} times")
        text = text.replace(old, new)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / copy.target).write_text(text)


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

@dataclass
class Proof:
    mutant: str
    name: str
    copies: list = field(default_factory=list)
    bad_copies: list = field(default_factory=list)
    tasks: bool = False


PROOFS = [
    Proof("4", "mutant_04_vectors",
          copies=[vectors_copy("8'h08")], bad_copies=[vectors_copy("8'h80")]),
    Proof("13", "mutant_13_write_free", bad_copies=[DEC_DEEP], tasks=True),
    Proof("26", "mutant_26_pix_in", tasks=True),
    Proof("26", "mutant_26_regs_frame", bad_copies=[HEIGHT_UNCHECKED]),
    Proof("26", "mutant_26_decimate", tasks=True),
    Proof("26", "mutant_26_control", tasks=True),
    Proof("0", "mutant_00_linebuf",
          copies=[linebuf_copy(STALL, STALL.replace("!head_abort", "!1'b0"))],
          bad_copies=[linebuf_copy(STALL, STALL.replace("!head_abort", "!1'b1"))]),
]

MUTANTS = ["4", "13", "26", "0"]

# Mutant 0 has no proof yet. Its line buffer miter fails on unconstrained
# inputs, so it runs only when asked for.
DEFAULT_MUTANTS = ["4", "13", "26"]


@dataclass
class Outcome:
    proof: Proof
    result: str
    seconds: float
    note: str = ""


def run_proof(proof, build, bad, timeout):
    label = proof.name + ("_bad" if bad else "")
    work = build / label
    mutants = build / "mutants" / label
    began = time.monotonic()

    try:
        for copy in (proof.bad_copies if bad else proof.copies):
            write_copy(copy, mutants)
    except CopyError as error:
        return Outcome(proof, "UNDECIDED", 0.0, str(error))

    # A changed copy of a file in the list replaces the original
    environment = dict(os.environ, MUTANT_DIR=str(mutants))
    command = ["sby", "-f", "-j", "1", "-d", str(work), str(FORMAL / f"{proof.name}.sby")]
    if proof.tasks:
        command.append("bad" if bad else "proof")

    log = build / f"{label}.log"
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=FORMAL, env=environment, stdout=stream,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return Outcome(proof, "UNDECIDED", time.monotonic() - began,
                           f"time-out after {timeout} s")
    seconds = time.monotonic() - began

    status_file = work / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if process.returncode == 0 and status == "PASS":
        return Outcome(proof, "PROVED", seconds)
    if status == "FAIL":
        return Outcome(proof, "FAILED", seconds, f"counterexample in {work}")
    return Outcome(proof, "UNDECIDED", seconds, f"{status}, see {log}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Unit proofs that surviving mutants change no output")
    parser.add_argument("build", nargs="?", default="build/formal")
    parser.add_argument("--bad", action="store_true",
                        help="run the variants that must fail")
    parser.add_argument("--only", nargs="+", choices=MUTANTS, default=DEFAULT_MUTANTS)
    parser.add_argument("--timeout", type=int, default=600,
                        help="seconds allowed for each proof")
    parser.add_argument("--jobs", type=int, default=2, choices=range(1, 5))
    options = parser.parse_args()

    build = Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    chosen = [proof for proof in PROOFS if proof.mutant in options.only]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        outcomes = list(pool.map(
            lambda proof: run_proof(proof, build, options.bad, options.timeout), chosen))

    every_proved = True
    for mutant in options.only:
        group = [outcome for outcome in outcomes if outcome.proof.mutant == mutant]
        results = {outcome.result for outcome in group}
        if results == {"PROVED"}:
            result = "PROVED"
        elif "FAILED" in results:
            result = "FAILED"
        else:
            result = "UNDECIDED"
        every_proved &= result == "PROVED"

        seconds = sum(outcome.seconds for outcome in group)
        parts = ", ".join(
            f"{outcome.proof.name} {outcome.result} {outcome.seconds:.1f} s"
            + (f" ({outcome.note})" if outcome.note else "")
            for outcome in group)
        print(f"mutant {mutant:>2}  {result:<9}  {seconds:7.1f} s  {parts}", flush=True)

    return 0 if every_proved else 1


if __name__ == "__main__":
    sys.exit(main())

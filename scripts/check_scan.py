#!/usr/bin/env python3
# ============================================================================
# check_scan.py
# Shift through every scan chain of a netlist
# ============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_xprop import CheckError, check_tools, kit_models, make_command  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path("build/scan_check")
TOP = "mctf"

CHAINS         = 8
# Buffers between a scan port and its end of the chain. A scan input reaches
# its chain through its delay cell alone, since repair may not buffer that
# net. The last flop's output may also drive logic, and repair may then
# buffer it ahead of the scan-out cell (the reset synchronizer at the end of
# chain 0 in release 2.2).
MAX_IN_CELLS  = 1
MAX_OUT_CELLS = 2
PERIOD_NS      = 40.0   # shift clock of both clocks
Q_DELAY_NS     = 1.0    # flop clock to output in the simulation
EXTRA_CYCLES   = 64     # shifted beyond the longest chain

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
BUFFER    = re.compile(r"sg13g2_(buf|dlygate|dlymetal)\w*")
INVERTER  = re.compile(r"sg13g2_inv_\w+")
OUTPUTS   = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN      = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
PORT     = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    module = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise CheckError(f"{path} holds no module {TOP}")
    body = module.group(1)

    ports = [(kind, name, int(high) if high else None, int(low) if low else None)
             for kind, high, low, name in PORT.findall(body)]
    cells = {}
    drivers = {}
    for master, name, connections in INSTANCE.findall(body):
        pins = dict(PIN.findall(connections))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, pin)
    return ports, cells, drivers


# ----------------------------------------------------------------------------
# Chains by structure
# ----------------------------------------------------------------------------

def trace_chain(chain, cells, drivers):
    """Flops from scan_in to scan_out, the buffers at both ends, the inversions
    and where the trace back from scan_out stopped, if it did."""
    net = f"scan_out[{chain}]"
    flops = []
    cells_before = 0
    tail_cells = None
    inversions = 0
    seen = set()
    broken = None
    while broken is None:
        if net.startswith("scan_in["):
            if net != f"scan_in[{chain}]":
                broken = f"chain {chain} starts at {net}"
            break
        if net in seen:
            broken = f"chain {chain} loops at net {net}"
            break
        seen.add(net)
        if net not in drivers:
            broken = f"chain {chain} is cut: net {net} has no buffer, inverter or scan flop driving it"
            break
        name, pin = drivers[net]
        master, pins = cells[name]
        if SCAN_FLOP.match(master) and pin == "Q":
            if tail_cells is None:
                tail_cells = cells_before
            flops.append(name)
            cells_before = 0
            net = pins.get("SCD", "")
        elif BUFFER.match(master) or INVERTER.match(master):
            if INVERTER.match(master):
                inversions += 1
            cells_before += 1
            net = pins.get("A", "")
        else:
            broken = f"chain {chain} is cut: net {net} is driven by {master} {name}"
        if broken is None and (not net or net.startswith("1'b")):
            broken = f"chain {chain} is cut at {name}: its input is '{net or 'open'}'"

    flops.reverse()
    return {"flops": flops, "head_cells": cells_before, "tail_cells": tail_cells or 0,
            "invert": inversions % 2, "broken": broken}


def check_structure(cells, drivers):
    chains = [trace_chain(chain, cells, drivers) for chain in range(CHAINS)]
    problems = []
    on_chains = {}
    for chain, found in enumerate(chains):
        if found["broken"]:
            problems.append(found["broken"])
        if not found["flops"]:
            problems.append(f"chain {chain} holds no flop")
            found["flops"] = [""]
        for flop in found["flops"]:
            if flop in on_chains:
                problems.append(f"{flop} lies on chains {on_chains[flop]} and {chain}")
            on_chains[flop] = chain
        for end, count, most in (("scan_in", found["head_cells"], MAX_IN_CELLS),
                                 ("scan_out", found["tail_cells"], MAX_OUT_CELLS)):
            if count > most:
                problems.append(f"chain {chain}: {count} cells between {end}[{chain}] and the chain")
        traced = f"{len(found['flops'])} flops back from scan_out before the cut" if found["broken"] else \
            f"{len(found['flops'])} flops"
        print(f"SCAN chain {chain}: {traced}, {found['head_cells']} cell(s) after scan_in, "
              f"{found['tail_cells']} before scan_out{', inverting' if found['invert'] else ''}")

    scan_flops = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)]
    missing = [name for name in scan_flops if name not in on_chains]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    lengths = [len(found["flops"]) for found in chains[:CHAINS - 1]]
    print(f"SCAN core chains from {min(lengths)} to {max(lengths)} flops; {len(scan_flops)} scan flops in all")
    return chains, problems


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# Flops take a model of their own with a clock-to-output delay: with the
# kit's zero-delay models, a register behind more buffers and clock gates
# would take its neighbour's new value in the same edge
FLOP_MODEL = """\
module {name} (Q, CLK, D, RESET_B, SCD, SCE);
    output reg Q;
    input CLK, D, RESET_B, SCD, SCE;
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= #{delay} 1'b0;
        else
            Q <= #{delay} (SCE ? SCD : D);
endmodule
"""

BENCH = """\
`timescale 1ns / 1ps

module scan_tb;

    localparam int CHAINS = {chains};
    localparam int CYCLES = {cycles};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit INVERT [CHAINS] = '{{{inverts}}};

    logic clk = 1'b0;
    always #({period} / 2.0) clk = ~clk;

{declarations}

    {top} dut (
{connections}
    );

    logic [CYCLES-1:0] sent [CHAINS];
    logic [CYCLES-1:0] seen [CHAINS];
    logic [31:0] pattern = 32'h1;

    initial begin
        int wrong;
        int unknown;
        int failed;
        failed = 0;
        scan_in = '0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle > 0)
                for (int chain = 0; chain < CHAINS; chain++)
                    seen[chain][cycle - 1] = scan_out[chain];
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern = {{pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]}};
                sent[chain][cycle] = pattern[chain];
                scan_in[chain] = pattern[chain];
            end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            wrong = 0;
            unknown = 0;
            for (int cycle = LENGTH[chain] - 1; cycle < CYCLES - 1; cycle++) begin
                if ($isunknown(seen[chain][cycle]))
                    unknown++;
                else if (seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain]))
                    wrong++;
            end
            $display("SCAN shift chain %0d: %0d bits after %0d cycles, %0d wrong, %0d unknown",
                     chain, CYCLES - LENGTH[chain], LENGTH[chain], wrong, unknown);
            if (wrong > 0 || unknown > 0)
                failed++;
        end
        if (failed == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
"""

HELD = {"scan_mode": "1'b1", "scan_en": "1'b1", "rst_core_n": "1'b1", "rst_reg_n": "1'b1"}


def write_bench(path, ports, chains):
    declarations = []
    connections = []
    for kind, name, high, low in ports:
        width = f"[{high}:{low}] " if high is not None else ""
        if name in ("clk_core", "clk_reg"):
            declarations.append(f"    wire {name} = clk;")
        elif name == "scan_in":
            declarations.append(f"    logic {width}{name};")
        elif kind == "input":
            declarations.append(f"    wire {width}{name} = {HELD.get(name, chr(39) + '0')};")
        else:
            declarations.append(f"    wire {width}{name};")
        connections.append(f"        .{name}({name})")

    lengths = [len(found["flops"]) for found in chains]
    path.write_text(BENCH.format(
        chains=CHAINS, cycles=max(lengths) + EXTRA_CYCLES, period=PERIOD_NS, top=TOP,
        lengths=", ".join(str(length) for length in lengths),
        inverts=", ".join(str(found["invert"]) for found in chains),
        declarations="\n".join(declarations), connections=",\n".join(connections)))


def write_flop_models(path, cells):
    masters = sorted({master for master, _ in cells.values() if SCAN_FLOP.match(master)})
    for master in masters:
        pins = next(set(pins) for name, (cell, pins) in cells.items() if cell == master)
        if "Q_N" in pins:
            raise CheckError(f"{master} uses Q_N, which the shift model leaves out")
    path.write_text("`timescale 1ns / 1ps\n\n" + "\n".join(FLOP_MODEL.format(name=master, delay=Q_DELAY_NS)
                                                          for master in masters))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(tools, sources, libraries, log, threads, timeout):
    rule = f"scan-run: ; $(call run_four_state,scan_tb,$(SCAN_SOURCES),$(SCAN_LIBRARIES),{log})"
    command = make_command(tools, threads, rule, "scan-run",
                           [f"SCAN_SOURCES={' '.join(sources)}", f"SCAN_LIBRARIES={' '.join(libraries)}"])
    process = subprocess.Popen(command, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CheckError(f"simulation stopped after the time-out of {timeout} s")


def judge(log, status):
    if not log.is_file():
        raise CheckError(f"the simulation wrote no log {log}")
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("SCAN shift"):
            print(line)
    verdicts = [line.strip() for line in lines if line.strip() in ("SCAN PASS", "SCAN FAIL")]
    if not verdicts:
        print("\n".join(lines[-30:]))
        raise CheckError(f"the bench did not finish (exit {status}); see {log}")
    return status == 0 and verdicts == ["SCAN PASS"]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a netlist and shift a pattern through each in simulation.")
    parser.add_argument("netlist", help="the layout's Verilog netlist")
    parser.add_argument("--tools", default=str(ROOT / "tools/tools.mk"),
                        help="make include that defines run_four_state (default: tools/tools.mk)")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"),
                        help="kit folder holding ihp-sg13g2 (default: $PDK_ROOT)")
    parser.add_argument("--build", default=str(BUILD), help="folder for the bench and log (default: %(default)s)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds (default: %(default)s)")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            raise CheckError(f"netlist {netlist} does not exist")
        tools = Path(args.tools).resolve()
        if not tools.is_file():
            raise CheckError(f"tools include {tools} does not exist")
        check_tools(tools)

        ports, cells, drivers = read_netlist(netlist)
        chains, problems = check_structure(cells, drivers)

        build = Path(args.build).resolve()
        build.mkdir(parents=True, exist_ok=True)
        bench = build / "scan_tb.sv"
        flops = build / "scan_flops.v"
        log = build / "sim.log"
        log.unlink(missing_ok=True)
        write_bench(bench, ports, chains)
        write_flop_models(flops, cells)
        libraries = kit_models([str(netlist)], Path(args.pdk_root))

        os.chdir(ROOT)
        status = simulate(tools, [str(flops), str(netlist), str(bench)], libraries, log, args.threads, args.timeout)
        passed = judge(log, status)
    except CheckError as error:
        print(f"scan: FAIL: {error}", file=sys.stderr)
        return 1

    for problem in problems:
        print(f"scan: FAIL: {problem}", file=sys.stderr)
    seconds = time.monotonic() - started
    if passed and not problems:
        print(f"scan: PASS in {seconds:.0f} s ({log})")
        return 0
    print(f"scan: FAIL: see the SCAN lines above and {log}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())

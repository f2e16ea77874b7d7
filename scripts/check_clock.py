#!/usr/bin/env python3
# ============================================================================
# check_clock.py
# Clock insertion, skew and SRAM lead at the slow corner
# ============================================================================

import argparse
import os
import statistics
import subprocess
import sys
import tempfile
from pathlib import Path

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

MAX_INSERTION   = 3.0    # ns, clock port to any register or macro clock pin
MAX_SKEW        = 0.7    # ns, over all registers and macro clock pins of a clock
SRAM_LEAD       = 0.4    # ns, SRAM clock pin ahead of the median flop
LEAD_TOLERANCE  = 0.15   # ns either side of the planned lead
CLOCKS          = ("clk_core", "clk_reg")
MACRO_CLOCK     = "clk_core"
MACRO_CLOCK_PIN = "A_CLK"

# ----------------------------------------------------------------------------
# Arrivals from the timer
# ----------------------------------------------------------------------------

TIMER_SCRIPT = """\
foreach lef {{{lefs}}} {{
    read_lef $lef
}}
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_def {def_file}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
source {layer_rc}
{parasitics}
foreach clock {{{clocks}}} {{
    foreach pin [all_registers -clock $clock -clock_pins] {{
        set late [get_property $pin arrival_max_rise]
        if {{$late ne ""}} {{
            puts "ARRIVAL $clock [get_full_name $pin] $late"
        }}
    }}
}}
foreach pin [all_registers -clock_pins] {{
    puts "SINK [get_full_name $pin]"
}}
foreach inst [[ord::get_db_block] getInsts] {{
    if {{[[$inst getMaster] isBlock]}} {{
        puts "MACRO [$inst getName]"
    }}
}}
puts "ARRIVAL_END"
"""


def arrivals(args):
    if args.spef:
        parasitics = f"read_spef {args.spef}"
    else:
        parasitics = "estimate_parasitics -placement"
    script = TIMER_SCRIPT.format(lefs=" ".join(args.lef), libs=" ".join(args.lib), def_file=args.def_file,
                                 sdc=args.sdc, layer_rc=args.layer_rc, parasitics=parasitics,
                                 clocks=" ".join(CLOCKS))
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "arrivals.tcl"
        path.write_text(script)
        try:
            result = subprocess.run([args.timer, "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                                     str(path)], capture_output=True, text=True, timeout=args.timeout,
                                    env=dict(os.environ, TEST_INPUTS_FREE="1"))
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the timer did not finish within {args.timeout} s")

    lines = result.stdout.splitlines()
    if result.returncode != 0 or "ARRIVAL_END" not in lines:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        raise RuntimeError(f"the timer failed (exit {result.returncode}):\n{tail}")

    found = {clock: {} for clock in CLOCKS}
    sinks = set()
    macros = set()
    for line in lines:
        if line.startswith("ARRIVAL "):
            _, clock, pin, late = line.split()
            found[clock][pin] = float(late)
        elif line.startswith("SINK "):
            sinks.add(line.split()[1])
        elif line.startswith("MACRO "):
            macros.add(line.split()[1])
    return found, sinks, macros


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(found, sinks, macro_instances):
    failures = []

    # Every register and macro clock pin must be timed, or the limits below
    # would pass on a tree that misses some of them
    reached = set().union(*found.values())
    unclocked = sorted(sinks - reached)
    if not sinks:
        failures.append("the timer listed no register clock pin")
    elif unclocked:
        failures.append(f"{len(unclocked)} register clock pins reached by no clock, first {unclocked[0]}")
    if not macro_instances:
        failures.append("the layout holds no macro")
    for instance in sorted(macro_instances):
        if f"{instance}/{MACRO_CLOCK_PIN}" not in found[MACRO_CLOCK]:
            failures.append(f"{instance}/{MACRO_CLOCK_PIN}: not reached by {MACRO_CLOCK}")

    for clock in CLOCKS:
        pins = found[clock]
        if not pins:
            failures.append(f"{clock}: no register clock pin reached")
            continue

        macros = {pin: time for pin, time in pins.items() if pin.endswith("/" + MACRO_CLOCK_PIN)}
        flops = {pin: time for pin, time in pins.items() if pin not in macros}
        insertion = max(pins.values())
        skew = insertion - min(pins.values())
        spread = max(flops.values()) - min(flops.values()) if flops else 0.0
        print(f"{clock:<9} {len(flops):6d} registers {len(macros):3d} macros  insertion {insertion:.3f} ns  "
              f"skew {skew:.3f} ns  register spread {spread:.3f} ns")

        if insertion > MAX_INSERTION:
            latest = max(pins, key=pins.get)
            failures.append(f"{clock}: insertion {insertion:.3f} ns over {MAX_INSERTION} ns at {latest}")
        if skew > MAX_SKEW:
            failures.append(f"{clock}: skew {skew:.3f} ns over {MAX_SKEW} ns "
                            f"({min(pins, key=pins.get)} to {max(pins, key=pins.get)})")

        if not macros:
            continue
        median = statistics.median(flops.values())
        for pin, time in sorted(macros.items()):
            lead = median - time
            good = abs(lead - SRAM_LEAD) <= LEAD_TOLERANCE
            print(f"  {'    ' if good else 'FAIL'} {pin:<32} {time:.3f} ns, lead {lead:+.3f} ns")
            if not good:
                failures.append(f"{pin}: lead {lead:+.3f} ns, outside {SRAM_LEAD} +- {LEAD_TOLERANCE} ns")
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Insertion delay, skew and SRAM clock lead of a layout with its clock trees, at the slow corner.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", help="parasitics of the slow corner; estimated from the placement without")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="slow-corner Liberty of the cells and macros")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--layer-rc", required=True, help="Tcl that sets the layers' resistance and capacitance")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds (default: %(default)s)")
    args = parser.parse_args()

    for path in [args.def_file, args.sdc, args.layer_rc, *args.lef, *args.lib] + ([args.spef] if args.spef else []):
        if not Path(path).is_file():
            print(f"FAIL  clock tree: {path} does not exist")
            return 1

    print(f"parasitics {args.spef or 'estimated from the placement'}")
    try:
        failures = judge(*arrivals(args))
    except RuntimeError as error:
        print(f"FAIL  clock tree: {error}")
        return 1

    for failure in failures:
        print(f"FAIL  {failure}")
    print("PASS  clock tree" if not failures else f"FAIL  clock tree: {len(failures)} limits missed")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())

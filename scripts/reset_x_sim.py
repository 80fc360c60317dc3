#!/usr/bin/env python3
# =============================================================================
# reset_x_sim.py : four-state check of control outputs after each reset
# =============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import asap7_sim_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CONTROL_OUTPUTS = ["rec_in_ready", "host_out_valid", "fail_flag", "scan_out"]

# Reset sequence in ns. Every reset is first applied together from time zero,
# then each one alone, asserted and released off the clock edges.
ALL_RESET_NS = 300.3
CHECK_FROM_NS = 150.0
SINGLE_ASSERT_NS = 200.7
SINGLE_HOLD_NS = 150.9
SAMPLE_NS = 0.1


class ResetError(Exception):
    pass


def top_ports(sources, top):
    """Port names, directions and widths from the top module's ANSI header."""
    for path in sources:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        match = re.search(rf"\bmodule\s+{top}\b\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
        if not match:
            continue
        ports = []
        direction, width = None, ""
        for item in match.group(2).split(","):
            head = re.match(r"\s*(input|output)\b(?:\s+(?:wire|logic|reg)\b)?\s*(?:\[([^\]:]+):([^\]]+)\])?", item)
            if head:
                direction = head.group(1)
                width = f"[{head.group(2)}:{head.group(3)}] " if head.group(2) else ""
            name = re.findall(r"\w+", item)[-1]
            if direction is None:
                raise ResetError(f"port {name} of {top} has no direction")
            ports.append((direction, name, width))
        return ports
    raise ResetError(f"module {top} not found in the design's files")


def instantiated_cells(sources):
    cells = set()
    macros = set()
    for path in sources:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        cells |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text))
        macros |= set(re.findall(r"\b(fakeram\w*)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text))
    return cells, macros


def write_bench(path, top, ports, clocks, resets):
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;", ""]
    for direction, name, width in ports:
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{name};")
    connections = ", ".join(f".{name}({name})" for _, name, _ in ports)
    lines += ["", f"  {top} dut ({connections});", ""]

    # Idle inputs, functional mode
    lines += ["  initial begin"]
    for direction, name, width in ports:
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines += ["  end", ""]
    for clock in clocks:
        if clock["period_ns"]:
            lines.append(f"  always #({clock['period_ns'] / 2}) {clock['port']} = ~{clock['port']};")
    lines.append("")

    # Control outputs sampled throughout
    outputs = [name for name in CONTROL_OUTPUTS if name in {p[1] for p in ports}]
    missing = sorted(set(CONTROL_OUTPUTS) - set(outputs))
    if missing:
        raise ResetError(f"control outputs {', '.join(missing)} not on {top}")
    lines += ["  reg checking = 1'b0;",
              "  reg [8*24-1:0] phase = \"all resets\";",
              "  integer samples = 0;",
              "  integer unknown = 0;", ""]
    lines += [f"  always #({SAMPLE_NS}) if (checking) begin", "    samples = samples + 1;"]
    for name in outputs:
        lines += [f"    if (^{name} === 1'bx) begin",
                  "      unknown = unknown + 1;",
                  "      if (unknown <= 20)",
                  f"        $display(\"UNKNOWN at %0.3f ns (%0s): {name} = %b\", $realtime, phase, {name});",
                  "    end"]
    lines += ["  end", ""]
    values = " ".join(f"{name}=%b" for name in outputs)
    lines += ["  task show;",
              f"    $display(\"PHASE %0s, %0.3f ns: {values}\", phase, $realtime, {', '.join(outputs)});",
              "  endtask", ""]

    # Reset sequence
    lines += ["  initial begin"]
    for reset in resets:
        lines.append(f"    {reset['port']} = {0 if reset['active'] == 'low' else 1};")
    lines += [f"    #({CHECK_FROM_NS});", "    checking = 1'b1;",
              f"    #({ALL_RESET_NS - CHECK_FROM_NS});",
              "    show;",
              "    phase = \"after all resets\";"]
    for offset, reset in enumerate(resets):
        lines.append(f"    {reset['port']} = {1 if reset['active'] == 'low' else 0};")
        lines.append(f"    #({0.37 * (offset + 1):.2f});")
    for reset in resets:
        asserted = 0 if reset["active"] == "low" else 1
        lines += [f"    #({SINGLE_ASSERT_NS});",
                  "    show;",
                  f"    phase = \"{reset['port']} alone\";",
                  f"    {reset['port']} = {asserted};",
                  f"    #({SINGLE_HOLD_NS});",
                  "    show;",
                  f"    phase = \"after {reset['port']}\";",
                  f"    {reset['port']} = {1 - asserted};"]
    lines += [f"    #({SINGLE_ASSERT_NS});",
              "    show;",
              "    $display(\"RESET_X samples %0d unknown %0d\", samples, unknown);",
              "    if (unknown == 0 && samples > 0) $display(\"RESET_X PASS\");",
              "    else $display(\"RESET_X FAIL\");",
              "    $finish;",
              "  end",
              "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL")
    parser.add_argument("--root", default=str(ROOT), help="checkout holding design.json and the RTL")
    parser.add_argument("--work", default=str(ROOT / "build/reset_x_sim"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--design", help="design.json whose paths count from ROOT (default ROOT/design.json)")
    args = parser.parse_args()

    root = Path(args.root)
    design_file = Path(args.design) if args.design else root / "design.json"
    if not design_file.is_file():
        raise ResetError(f"{design_file} not found")
    design = json.loads(design_file.read_text())
    sources = [root / name for name in design["files"]]
    for path in sources:
        if not path.is_file():
            raise ResetError(f"design file {path} not found")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ResetError(f"{tool} not found")

    top = design["top"]
    resets = [design["reset"]] + design.get("more_resets", [])
    ports = top_ports(sources, top)

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cells, macros = instantiated_cells(sources)
    defined = {path.stem for path in sources}
    models = []
    if cells:
        asap7_sim_models.write_models(cells, work / "cells.v")
        models.append(work / "cells.v")
    models += [asap7_sim_models.macro_model(m, work) for m in sorted(macros - defined)]
    write_bench(work / "reset_x_tb.sv", top, ports, design["clocks"], resets)

    compile_command = ["iverilog", "-g2012", "-o", str(work / "reset_x.vvp"), "-s", "reset_x_tb",
                       *map(str, models), *map(str, sources), str(work / "reset_x_tb.sv")]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join([line for line in result.stderr.splitlines() if "error" in line][:20]))
        raise ResetError("iverilog failed, see compile.log")

    result = subprocess.run(["vvp", "-n", str(work / "reset_x.vvp")], capture_output=True, text=True,
                            timeout=args.timeout, cwd=work)
    (work / "simulate.log").write_text(result.stdout + result.stderr)
    print("\n".join(line for line in result.stdout.splitlines() if line.startswith(("UNKNOWN", "PHASE", "RESET_X"))))
    if result.returncode != 0 or "RESET_X PASS" not in result.stdout:
        raise ResetError("control outputs unknown after reset, or the simulation failed; see simulate.log")
    print("reset_x_sim: PASS")


if __name__ == "__main__":
    try:
        main()
    except (ResetError, asap7_sim_models.ModelError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"reset_x_sim: FAIL: {error}")
        sys.exit(1)

#!/usr/bin/env python3
# =============================================================================
# functional_eco.py : changed register cones between two synthesis netlists
# =============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
MACRO_OUTPUTS = {"rd_out", "rdata_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
TIE = re.compile(r"^TIE(HI|LO)")
CELL_START = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(\s*$")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*?)\),?\s*$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);")


# =============================================================================
# Netlist
# =============================================================================

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_key(name):
    return re.sub(r"\$_\w+_$", "", plain(name))


ANONYMOUS = re.compile(r"^_\d+_$")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.anonymous = {}
        self.loads = defaultdict(list)
        current = None
        with open(path) as handle:
            for line in handle:
                if current is None:
                    match = PORT_LINE.match(line)
                    if match:
                        direction, _, high, low, name = match.groups()
                        bits = [name] if high is None else \
                            [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                        (self.inputs if direction == "input" else self.outputs).update(bits)
                        continue
                    match = CELL_START.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire"):
                        current = (match.group(1), plain(match.group(2)), {})
                    continue
                match = PIN_LINE.match(line)
                if match:
                    current[2][match.group(1)] = plain(match.group(2)) if match.group(2).strip() else None
                elif line.strip().startswith(");"):
                    master, name, pins = current
                    self.cells[name] = (master, pins)
                    current = None
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_output(master, pin):
        if master.startswith("fake"):
            return pin in MACRO_OUTPUTS
        return pin in OUTPUT_PINS

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def key(self, name):
        return self.anonymous.get(name) or register_key(name)

    def name_anonymous(self):
        """Registers that synthesis left without a name are keyed by their
        clock net and output net, which Yosys names before mapping. SAT then
        judges every cone that they feed."""
        self.anonymous = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master) and ANONYMOUS.match(name):
                self.anonymous[name] = "anonymous_" + (pins.get("CLK") or "") + "_" + \
                    (pins.get("QN") or pins.get("Q") or "")
        keys = list(self.anonymous.values())
        return sorted(k for k in set(keys) if keys.count(k) > 1)

    def endpoints(self):
        ends = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                key = self.key(name)
                for pin, net in pins.items():
                    if not self.is_output(master, pin):
                        ends[(key, pin)] = net
        for port in self.outputs:
            ends[("port", port)] = port
        return ends


# =============================================================================
# Structure
# =============================================================================

class Structure:
    """Hash of a net's fan-in cone down to registers, ports and constants."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net is None:
            return "open"
        if re.match(r"^\d+'[hb]", net):
            return "const " + str(int(re.sub(r"^\d+'[hb]", "", net), 2 if "'b" in net else 16) & 1)
        if net in netlist.inputs:
            return "port " + net
        if net not in netlist.driver:
            return "undriven"
        name, pin = netlist.driver[net]
        master = netlist.cells[name][0]
        if TIE.match(master):
            return "const " + ("1" if "HI" in master else "0")
        if netlist.is_sequential(name):
            if name in netlist.anonymous or not ANONYMOUS.match(name):
                return f"reg {netlist.key(name)} {pin}"
            return f"reg anonymous {pin}"
        return None

    def hash(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = [(p, n) for p, n in sorted(pins.items()) if not self.netlist.is_output(master, p)]
            missing = [n for p, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = master + " " + pin + " " + " ".join(f"{p}={self.memo[n]}" for p, n in inputs)
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def cone(self, net):
        """Combinational cells of a cone and its leaves (net: leaf text)."""
        cells, leaves, seen = [], {}, set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            leaf = self.leaf(top)
            if leaf is not None:
                leaves[top] = leaf
                continue
            name, _ = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            cells.append(name)
            for p, n in pins.items():
                if not self.netlist.is_output(master, p):
                    stack.append(n)
        return cells, leaves


# =============================================================================
# Functional check
# =============================================================================

def verilog_name(text):
    return "\\" + text.replace(" ", "__") + " "


def cone_module(netlist, structure, module, net, leaf_names):
    cells, leaves = structure.cone(net)
    lines = [f"module {module}(" + ", ".join(["y"] + [verilog_name(l) for l in leaf_names]) + ");",
             "  output y;"]
    lines += [f"  input {verilog_name(l)};" for l in leaf_names]
    nets = set()
    for name in cells:
        nets.update(n for n in netlist.cells[name][1].values() if n is not None)
    alias = {}
    for index, wire in enumerate(sorted(nets)):
        alias[wire] = f"n{index}"
        lines.append(f"  wire n{index};")
    for wire, leaf in leaves.items():
        if leaf.startswith("const"):
            lines.append(f"  assign {alias.get(wire, 'y')} = 1'b{leaf[-1]};")
        elif wire in alias:
            lines.append(f"  assign {alias[wire]} = {verilog_name(leaf)};")
    for index, name in enumerate(cells):
        master, pins = netlist.cells[name]
        connections = ", ".join(f".{p}({alias[n]})" for p, n in pins.items() if n is not None)
        lines.append(f"  {master} c{index} ({connections});")
    if net in alias:
        lines.append(f"  assign y = {alias[net]};")
    elif net in leaves and not leaves[net].startswith("const"):
        lines.append(f"  assign y = {verilog_name(leaves[net])};")
    lines.append("endmodule")
    return "\n".join(lines), set(leaves.values())


def equivalent(pairs, old, new, old_structure, new_structure, libraries, work, jobs=8):
    """Proves each (endpoint, old net, new net) pair equal with a miter and SAT."""
    os.makedirs(work, exist_ok=True)

    # Answers of earlier runs, by the structure of both cones
    cache_file = os.path.join(work, "proved.txt")
    cache = {}
    if os.path.exists(cache_file):
        with open(cache_file) as handle:
            for line in handle:
                old_hash, new_hash, answer = line.split()
                cache[(old_hash, new_hash)] = answer == "1"
    results = {}
    pair_keys = {}
    chunks = [[] for _ in range(jobs)]
    for index, (end, old_net, new_net) in enumerate(pairs):
        pair_keys[end] = (old_structure.hash(old_net), new_structure.hash(new_net))
        if pair_keys[end] in cache:
            results[end] = cache[pair_keys[end]]
            continue
        old_leaves = set(old_structure.cone(old_net)[1].values())
        new_leaves = set(new_structure.cone(new_net)[1].values())
        names = sorted(l for l in old_leaves | new_leaves if not l.startswith("const"))
        old_text, _ = cone_module(old, old_structure, f"cone_old_{index}", old_net, names)
        new_text, _ = cone_module(new, new_structure, f"cone_new_{index}", new_net, names)
        chunks[index % jobs].append((index, end, old_text + "\n" + new_text + "\n"))

    # One Yosys run a chunk, the libraries read once
    runs = []
    for number, chunk in enumerate(chunks):
        if not chunk:
            continue
        source = os.path.join(work, f"cones{number}.v")
        with open(source, "w") as handle:
            handle.write("".join(text for _, _, text in chunk))
        script = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
        script += [f"read_verilog -noautowire {source}", "hierarchy"]
        for index, _, _ in chunk:
            script += [f"log CONE {index}",
                       f"miter -equiv -flatten -make_assert cone_old_{index} cone_new_{index} miter_{index}",
                       f"sat -prove-asserts -timeout 120 miter_{index}"]
        script_file = os.path.join(work, f"cones{number}.ys")
        with open(script_file, "w") as handle:
            handle.write("\n".join(script) + "\n")
        log = open(os.path.join(work, f"cones{number}.log"), "w")
        runs.append((chunk, subprocess.Popen(["yosys", "-s", script_file], stdout=log,
                                             stderr=subprocess.STDOUT), log.name))

    # SUCCESS proves a cone equal; FAIL, a timeout or no answer leaves it changed
    for chunk, process, log_name in runs:
        process.wait()
        answer = {}
        current = None
        with open(log_name) as handle:
            for line in handle:
                match = re.match(r"^CONE (\d+)", line)
                if match:
                    current = int(match.group(1))
                elif current is not None and "SAT proof finished" in line:
                    answer[current] = "SUCCESS" in line
        for index, end, _ in chunk:
            results[end] = answer.get(index, False)
    with open(cache_file, "a") as handle:
        for chunk, _, _ in runs:
            for _, end, _ in chunk:
                handle.write(f"{pair_keys[end][0]} {pair_keys[end][1]} {int(results[end])}\n")
    print(f"functional_eco: {len(pairs)} cones by SAT, {sum(len(c) for c, _, _ in runs)} solved afresh")
    return results


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--patch", required=True, help="Tcl file of the cells to copy")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--rtl", help="folder of the new RTL, for synchronizer instances")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    ambiguous = old.name_anonymous() + new.name_anonymous()
    if ambiguous:
        print(f"functional_eco: unnamed registers with equal keys {ambiguous}")
        return 1
    old_structure = Structure(old)
    new_structure = Structure(new)
    old_ends = old.endpoints()
    new_ends = new.endpoints()

    # Registers added and removed
    old_registers = {key for key, _ in old_ends if key != "port"}
    new_registers = {key for key, _ in new_ends if key != "port"}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)

    # Endpoint cones compared by structure
    differing = []
    same = 0
    for end, new_net in sorted(new_ends.items()):
        if end[0] != "port" and end[0] in added:
            continue
        if end not in old_ends:
            differing.append((end, None, new_net))
            continue
        if old_structure.hash(old_ends[end]) == new_structure.hash(new_net):
            same += 1
        else:
            differing.append((end, old_ends[end], new_net))

    # Differing structure settled by SAT
    pairs = [d for d in differing if d[1] is not None]
    proofs = equivalent(pairs, old, new, old_structure, new_structure, args.liberty, args.work, args.jobs)
    changed_pins = [d for d in differing if d[1] is None or not proofs[d[0]]]
    restructured = [d for d in pairs if proofs[d[0]]]

    # Kept registers must keep their clocks
    clock_moves = [end for end, _, _ in changed_pins if end[1] == "CLK"]

    # Cells of the patch: every changed pin's cone, and every input of an
    # added register
    copy_pins = [(end, net) for end, _, net in changed_pins]
    for name, (master, pins) in new.cells.items():
        if new.is_sequential(name) and new.key(name) in added:
            for pin, net in pins.items():
                if not new.is_output(master, pin) and pin != "CLK":
                    copy_pins.append(((new.key(name), pin), net))
    patch_cells = {}
    patch_leaves = {}
    for end, net in copy_pins:
        cells, leaves = new_structure.cone(net)
        for cell in cells:
            patch_cells[cell] = new.cells[cell]
        patch_leaves.update(leaves)

    # Report
    lines = [f"old netlist         {args.old}",
             f"new netlist         {args.new}",
             f"endpoints compared  {len(new_ends)}",
             f"same structure      {same}",
             f"restructured        {len(restructured)} (proved equal by SAT)",
             f"changed pins        {len(changed_pins)}",
             f"registers added     {len(added)}",
             f"registers removed   {len(removed)}",
             f"clock sources moved {len(clock_moves)}",
             f"patch cells         {len(patch_cells)}",
             ""]
    lines += [f"added      {key}" for key in added]
    lines += [f"removed    {key}" for key in removed]
    lines += [f"changed    {end[0]} {end[1]}" for end, _, _ in changed_pins]
    lines += [f"equal      {end[0]} {end[1]}" for end, _, _ in restructured]
    lines += [f"clock      {end[0]}" for end in clock_moves]
    for name in sorted(patch_cells):
        master, pins = patch_cells[name]
        lines.append(f"cell       {name} {master} " +
                     " ".join(f"{p}={n}" for p, n in sorted(pins.items())))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:11]))

    if removed or clock_moves:
        print("functional_eco: registers removed or clocks moved, which the patch does not handle")
        return 1

    # Patch as Tcl lists
    def tcl(text):
        return "{" + text + "}"

    out = ["# cone cells: name master {pin net ...}", "set fe_cells {"]
    for name in sorted(patch_cells):
        master, pins = patch_cells[name]
        out.append("  {" + f"{tcl(name)} {master} " + "{" +
                   " ".join(f"{p} {tcl(n)}" for p, n in sorted(pins.items()) if n is not None) + "}}")
    out.append("}")
    out.append("# leaves: net {kind ...}")
    out.append("set fe_leaves {")
    for net, leaf in sorted(patch_leaves.items()):
        out.append(f"  {tcl(net)} {tcl(leaf)}")
    out.append("}")
    # Synchronizer stages stay plain flops, as in the flow's scan swap
    sync_instances = set()
    if args.rtl:
        for file in os.listdir(args.rtl):
            if file.endswith(".sv"):
                text = re.sub(r"//[^\n]*", "", open(os.path.join(args.rtl, file)).read())
                sync_instances.update(re.findall(r"\b(?:emt_sync|emt_reset_sync)\s+(\w+)\s*\(", text))
    out.append("# registers added: name master plain {pin net ...}")
    out.append("set fe_added {")
    for name, (master, pins) in sorted(new.cells.items()):
        if new.is_sequential(name) and new.key(name) in added:
            levels = new.key(name).split(".")
            is_plain = int(any(level in sync_instances for level in levels[:-1]))
            out.append("  {" + f"{tcl(name)} {master} {is_plain} " + "{" +
                       " ".join(f"{p} {tcl(n)}" for p, n in sorted(pins.items()) if n is not None) + "}}")
    out.append("}")
    out.append("# changed pins of kept registers: key pin net")
    out.append("set fe_changed {")
    for end, _, net in changed_pins:
        out.append(f"  {tcl(end[0])} {end[1]} {tcl(net)}")
    out.append("}")
    # Clock of each added register: a kept register on the same clock net
    out.append("# clock neighbours of added registers: key {kept keys}")
    out.append("set fe_clock_peers {")
    for name, (master, pins) in sorted(new.cells.items()):
        if new.is_sequential(name) and new.key(name) in added:
            peers = sorted(new.key(n) for n, p in new.loads[pins["CLK"]]
                           if p == "CLK" and new.key(n) not in added)
            out.append(f"  {tcl(new.key(name))} {{" + " ".join(tcl(p) for p in peers) + "}")
    out.append("}")
    with open(args.patch, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : trace and shift every scan chain at gate level
# ============================================================================

import argparse
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_NS = 40.0
EXTRA_BITS = 64
FLOP_DELAY_NS = 0.1


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# ============================================================================
# Cell models
# ============================================================================
def read_cell_pins(model_files):
    """Input and output pins of every module in the cell and macro models."""
    pins = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)\bendmodule\b", text, re.S | re.M):
            name, body = match.groups()
            inputs, outputs = set(), set()
            for kind, names in re.findall(r"\b(input|output)\b([^;]*);", body):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                names = re.sub(r"\b(wire|reg|logic)\b", " ", names)
                found = set(re.findall(r"[A-Za-z_]\w*", names))
                (inputs if kind == "input" else outputs).update(found)
            pins[name] = (inputs, outputs)
    return pins


def delayed_cell_models(source, target):
    """Copy of the cell models with a small delay on every register output.

    With zero delays a flop behind a gated or buffered clock can see the
    new value of its neighbour in the same time step, depending on the
    simulator's event order, and shifted data would then skip a stage. The
    delay keeps every clock edge ahead of the data it launches.
    """
    text = Path(source).read_text()
    count = 0

    def patch(match):
        nonlocal count
        body = match.group(0)
        if not re.search(r"\bihp_(dff|latch_r|latch_s|latch_sr)", body):
            return body
        body, changed = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({FLOP_DELAY_NS}) (\1,", body)
        count += changed
        return body

    text = re.sub(r"^module\s+\w+\b.*?\bendmodule\b", patch, text, flags=re.S | re.M)
    if count == 0:
        fail(f"no register outputs found in {source}")
    Path(target).write_text(text)


# ============================================================================
# Netlist
# ============================================================================
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Netlist:
    def __init__(self, path, cell_pins):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)//.*$", "", text)
        modules = re.findall(r"(?m)^\s*module\s", text)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, not one flat netlist")
        match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule\b", text, re.S)
        if not match:
            fail(f"no module in {path}")
        self.top = match.group(1)
        body = match.group(3)

        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports[name.strip()] = (kind, width)

        self.alias = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        unknown = set()

        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "inout", "wire")):
                continue
            if statement.startswith("assign"):
                parts = re.match(rf"assign\s+({IDENT})\s*=\s*({IDENT})\s*$", statement, re.S)
                if not parts:
                    fail(f"cannot read: {statement[:80]}")
                self.join(net_key(parts.group(1)), net_key(parts.group(2)))
                continue
            head = re.match(rf"(\w+)\s+({IDENT})\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                fail(f"cannot read: {statement[:80]}")
            master, name, connections = head.group(1), net_key(head.group(2)), head.group(3)
            if master not in cell_pins:
                unknown.add(master)
                continue
            inputs, outputs = cell_pins[master]
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + IDENT + r"|\d+'b[01]|)\s*\)", connections):
                if net and "'" not in net:
                    pins[pin] = net_key(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net].append((name, pin))
                elif pin in inputs:
                    self.loads[net].append((name, pin))
        if unknown:
            fail(f"no model for cells {', '.join(sorted(unknown))}")

        # Loads and drivers of aliased nets are merged onto one name
        for net in list(self.loads) + list(self.drivers):
            root = self.find(net)
            if root != net:
                self.loads[root].extend(self.loads.pop(net, []))
                self.drivers[root].extend(self.drivers.pop(net, []))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first


# ============================================================================
# Chain tracing
# ============================================================================
def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate\w*)_?\d*", master) is not None


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def is_scan_flop(pins_of_master):
    return "SCD" in pins_of_master[0]


def spare_flop_cells(setting):
    """Kind and cell of each spare flop, from the setting's triples."""
    words = setting.split()
    if len(words) % 3:
        fail(f"spare flops '{setting}' are not kind, cell and count triples")
    return dict(zip(words[0::3], words[1::3]))


def is_spare_flop(name, master, spare_cells):
    match = re.fullmatch(r"spare_\d+_([a-z0-9]+)_\d+", name)
    return match is not None and spare_cells.get(match.group(1)) == master


def is_latch(pins_of_master):
    inputs, outputs = pins_of_master
    return "D" in inputs and "Q" in outputs and ({"GATE", "GATE_N"} & inputs) and "CLK" not in inputs


def scan_steps(netlist, cell_pins, start, out_nets):
    """Chain elements reached from one net through buffers and inverters."""
    hits = []
    seen = set()
    pending = [(netlist.find(start), 0)]
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in out_nets:
            hits.append(("out", out_nets[net], inverted))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            kind = cell_pins[master]
            if is_buffer(master) and pin == "A" and "X" in pins:
                pending.append((netlist.find(pins["X"]), inverted))
            elif is_inverter(master) and pin == "A" and "Y" in pins:
                pending.append((netlist.find(pins["Y"]), inverted ^ 1))
            elif is_scan_flop(kind) and pin == "SCD":
                hits.append(("flop", name, inverted))
            elif is_latch(kind) and pin == "D":
                hits.append(("latch", name, inverted))
    return hits


def trace_chains(netlist, cell_pins, chains, spare_cells):
    out_nets = {netlist.find(f"scan_out[{k}]"): k for k in range(chains)}
    traced = []
    used = set()
    for k in range(chains):
        flops, latches, parity = [], [], 0
        net = f"scan_in[{k}]"
        where = f"scan_in[{k}]"
        while True:
            hits = scan_steps(netlist, cell_pins, net, out_nets)
            if len(hits) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _ in hits) or "nothing"
                fail(f"chain {k} after {where} ({len(flops)} flops) reaches {found}")
            kind, name, inverted = hits[0]
            parity ^= inverted
            if kind == "out":
                if name != k:
                    fail(f"chain {k} ends at scan_out[{name}]")
                break
            if name in used:
                fail(f"chain {k} passes {name} twice")
            used.add(name)
            master, pins = netlist.cells[name]
            if kind == "flop":
                flops.append(name)
            else:
                latches.append(name)
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                parity ^= 1
            else:
                fail(f"chain {k}: {name} drives nothing")
            where = name
        traced.append({"flops": flops, "latches": latches, "parity": parity})

    # Spare flops are inserted after stitching, so they stay off the chains
    left_out, spares = [], []
    for name, (master, _) in sorted(netlist.cells.items()):
        if is_scan_flop(cell_pins[master]) and name not in used:
            (spares if is_spare_flop(name, master, spare_cells) else left_out).append(name)
    return traced, left_out, spares


# ============================================================================
# Testbench
# ============================================================================
def pattern_bits(chain, length):
    generator = random.Random(1009 * (chain + 1))
    return [generator.getrandbits(1) for _ in range(length)]


def write_bench(path, netlist, traced, patterns):
    chains = len(traced)
    length = len(patterns[0])
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    for name, (kind, width) in netlist.ports.items():
        lines.append(f"  logic {width} {name};")
    lines.append("")
    lines.append(f"  logic [{length - 1}:0] pattern [{chains}];")
    lines.append(f"  int unsigned chain_length [{chains}];")
    lines.append(f"  bit chain_parity [{chains}];")
    lines.append(f"  int mismatches [{chains}];")
    lines.append(f"  int compared [{chains}];")
    lines.append("")
    connections = ",\n".join(f"    .{name} ({name})" for name in netlist.ports)
    lines.append(f"  {netlist.top} dut (\n{connections}\n  );")
    lines.append("")
    clocks = [name for name in ("clk_sample", "clk_ctrl") if name in netlist.ports]
    if len(clocks) != 2:
        fail("netlist lacks clk_sample or clk_ctrl")
    lines.append("  initial begin")
    for k, chain in enumerate(traced):
        bits = "".join(str(bit) for bit in reversed(patterns[k]))
        lines.append(f"    pattern[{k}] = {length}'b{bits};")
        lines.append(f"    chain_length[{k}] = {len(chain['flops'])};")
        lines.append(f"    chain_parity[{k}] = 1'b{chain['parity']};")
    for name, (kind, width) in netlist.ports.items():
        if kind == "input":
            value = "1'b1" if name in ("scan_en", "scan_mode", "rst_sample_n", "rst_ctrl_n") else "'0"
            lines.append(f"    {name} = {value};")
    half = CLOCK_NS / 2
    lines.append(f"""
    // Bit t goes in ahead of rising edge t and must leave the chain after
    // the edge that completes exactly chain_length shifts.
    for (int t = 0; t < {length}; t++) begin
      for (int k = 0; k < {chains}; k++)
        scan_in[k] = pattern[k][t];
      #({half / 2});
      clk_sample = 1'b1;
      clk_ctrl   = 1'b1;
      #({half / 2});
      for (int k = 0; k < {chains}; k++) begin
        if (t + 1 >= chain_length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (pattern[k][t + 1 - chain_length[k]] ^ chain_parity[k])) begin
            mismatches[k]++;
            if (mismatches[k] <= 3)
              $display("SCAN chain %0d shift %0d: scan_out %b, expected %b", k, t + 1, scan_out[k],
                       pattern[k][t + 1 - chain_length[k]] ^ chain_parity[k]);
          end
        end
      end
      #({half / 2});
      clk_sample = 1'b0;
      clk_ctrl   = 1'b0;
      #({half / 2});
    end

    for (int k = 0; k < {chains}; k++)
      $display("SCAN RESULT chain %0d length %0d compared %0d mismatches %0d", k, chain_length[k], compared[k], mismatches[k]);
    $finish;
  end

endmodule""")
    Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--sim", required=True, help="simulator command that takes -f LIST and --top NAME")
    parser.add_argument("--cells", required=True, help="cell library models")
    parser.add_argument("--udp", required=True, help="cell library primitives")
    parser.add_argument("--macro", action="append", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--spare-flops", default="", help="spare flops as kind, cell and count triples")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.cells, args.udp] + args.macro:
        if not Path(path).is_file():
            fail(f"cannot read {path}")

    # ------------------------------------------------------------- trace
    cell_pins = read_cell_pins([args.cells] + args.macro)
    netlist = Netlist(args.netlist, cell_pins)
    for k in range(args.chains):
        for port in ("scan_in", "scan_out"):
            if port not in netlist.ports:
                fail(f"netlist has no port {port}")
    traced, left_out, spares = trace_chains(netlist, cell_pins, args.chains, spare_flop_cells(args.spare_flops))

    lengths = [len(chain["flops"]) for chain in traced]
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) for length in lengths) / mean if mean else 1.0
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'inverted':>8}")
    for k, chain in enumerate(traced):
        print(f"{k:>5} {lengths[k]:>6} {len(chain['latches']):>7} {chain['parity']:>8}")
    print(f"SCAN chains {args.chains}, flops {sum(lengths)}, mean {mean:.1f}, "
          f"shortest {min(lengths)}, longest {max(lengths)}, largest deviation {100 * spread:.1f}%")
    print(f"SCAN {len(spares)} spare flops on no chain")

    errors = []
    if left_out:
        errors.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")
    if spread > args.balance:
        errors.append(f"chains differ from the mean by {100 * spread:.1f}%, over {100 * args.balance:.0f}%")

    # -------------------------------------------------------- simulation
    cells = work / "cells_delayed.v"
    delayed_cell_models(args.cells, cells)
    patterns = [pattern_bits(k, max(lengths) + EXTRA_BITS) for k in range(args.chains)]
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, netlist, traced, patterns)
    files = work / "files.f"
    files.write_text("\n".join([args.udp, str(cells)] + args.macro + [str(Path(args.netlist).resolve()), str(bench)]) + "\n")

    command = shlex.split(args.sim) + ["+nospecify", "-f", str(files), "--top", "scan_shift_tb"]
    print("SCAN simulating", max(lengths) + EXTRA_BITS, "shifts")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation took over {args.timeout} s")
    log = run.stdout + run.stderr
    (work / "sim.log").write_text(log)
    if run.returncode != 0:
        print(log[-3000:])
        fail(f"simulation exited {run.returncode}")

    results = {}
    for line in log.splitlines():
        if line.startswith("SCAN chain"):
            print(line)
        match = re.match(r"SCAN RESULT chain (\d+) length (\d+) compared (\d+) mismatches (\d+)", line)
        if match:
            chain, length, compared, mismatches = map(int, match.groups())
            results[chain] = (compared, mismatches)
    for k in range(args.chains):
        if k not in results:
            errors.append(f"chain {k} has no simulation result")
            continue
        compared, mismatches = results[k]
        if compared < EXTRA_BITS or mismatches:
            errors.append(f"chain {k}: {mismatches} of {compared} shifted bits wrong")

    if errors:
        for error in errors:
            print(f"SCAN FAIL {error}")
        sys.exit(1)
    print(f"SCAN PASS {args.chains} chains shift {sum(lengths)} flops, every bit out after exactly its chain length")


if __name__ == "__main__":
    main()

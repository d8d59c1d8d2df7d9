#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift bench inputs
# ============================================================================

import argparse
import collections
import json
import re
import sys

CHAIN_LIMIT = 500

SCAN_FLOP   = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER      = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER    = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE  = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL    = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")

# Clocks and resets are driven by the bench, and every other input is tied low.
CLOCKS = ("clk", "apb_clk")
RESETS = ("rst_n", "apb_rst_n")


def fail(message):
    print(f"SCAN_SHIFT FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell models that Liberty cannot give
# ----------------------------------------------------------------------------

# The kit's ICG is a latch_posedge_precontrol cell, which read_liberty
# leaves out, so its model is written here. The enable is caught while CLK
# is low and gates the following high phase.
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_models(lef_files, path):
    names = set()
    for lef in lef_files:
        with open(lef) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    gates = sorted(name for name in names if CLOCK_GATE.match(name))
    physical = sorted(name for name in names if PHYSICAL.match(name))
    if not gates:
        fail("no ICG cell found in the kit's LEF")
    with open(path, "w") as handle:
        handle.write("// Clock gates and physical cells of the kit\n\n")
        for name in gates:
            handle.write(ICG_MODEL.format(name=name) + "\n")
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n\n")
    print(f"scan_shift: {len(gates)} clock gate and {len(physical)} physical cell models")


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace(design, top):
    module = design["modules"].get(top)
    if module is None:
        fail(f"module {top} not in the netlist")
    cells = module["cells"]
    ports = module["ports"]
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{top} has no port {name}")

    sinks = collections.defaultdict(list)
    drivers = collections.Counter()
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    sinks[bit].append((name, pin))
            else:
                drivers.update(bits)

    outputs = {bit: index for index, bit in enumerate(ports["scan_out"]["bits"])}
    for bit, index in outputs.items():
        if drivers[bit] > 1:
            fail(f"scan_out[{index}] has {drivers[bit]} drivers")
    scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell["type"])}

    # Next stop of a chain from one net, through buffers and inverters
    def follow(start):
        found = []
        queue = [(start, 0)]
        seen = {start}
        while queue:
            bit, inversions = queue.pop()
            if bit in outputs:
                found.append(("out", outputs[bit], inversions))
            for name, pin in sinks.get(bit, ()):
                kind = cells[name]["type"]
                if pin == "SI" and name in scan_flops:
                    found.append(("flop", name, inversions))
                elif pin == "A" and (BUFFER.match(kind) or INVERTER.match(kind)):
                    out = cells[name]["connections"]["Y"][0]
                    if out not in seen:
                        seen.add(out)
                        queue.append((out, inversions + bool(INVERTER.match(kind))))
        return found

    chains = []
    visited = set()
    for index, bit in enumerate(ports["scan_in"]["bits"]):
        flops = 0
        inversions = 0
        current = bit
        while True:
            stops = follow(current)
            if len(stops) != 1:
                where = f"after {flops} flops" if flops else "at its input"
                what = "ends nowhere" if not stops else f"forks to {len(stops)} places"
                fail(f"chain {index} {what} {where}")
            kind, target, passed = stops[0]
            inversions += passed
            if kind == "out":
                if target != index:
                    fail(f"chain {index} leaves at scan_out[{target}]")
                break
            if target in visited:
                fail(f"flop {target} is reached twice, again from chain {index}")
            visited.add(target)
            flops += 1
            inversions += 1
            current = cells[target]["connections"]["QN"][0]
        if flops == 0:
            fail(f"chain {index} holds no flop")
        if flops > CHAIN_LIMIT:
            fail(f"chain {index} holds {flops} flops, over the limit of {CHAIN_LIMIT}")
        chains.append((flops, inversions % 2))

    missing = len(scan_flops - visited)
    if missing:
        fail(f"{missing} scan flops lie on no chain")
    return ports, chains


# ----------------------------------------------------------------------------
# Bench inputs
# ----------------------------------------------------------------------------

def write_wrapper(top, ports, path):
    width = len(ports["scan_in"]["bits"])
    lines = [
        "module scan_shift_dut (",
        "  input  wire              clk,",
        "  input  wire              scan_en,",
        f"  input  wire  [{width - 1}:0] scan_in,",
        f"  output wire  [{width - 1}:0] scan_out",
        ");",
        "",
        f"  {top} u_top (",
    ]
    connections = []
    for name, port in ports.items():
        size = len(port["bits"])
        if name in ("scan_en", "scan_in", "scan_out"):
            signal = name
        elif port["direction"] != "input":
            signal = ""
        elif name in CLOCKS:
            signal = "clk"
        elif name in RESETS:
            signal = "1'b1"
        else:
            signal = f"{size}'b0"
        connections.append(f"    .{name} ({signal})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_table(chains, path):
    lines = [f"localparam int CHAINS = {len(chains)};", ""]
    lines += ["function automatic int chain_length(int chain);", "  case (chain)"]
    lines += [f"    {index}: return {flops};" for index, (flops, _) in enumerate(chains)]
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]
    lines += ["function automatic bit chain_inverts(int chain);", "  case (chain)"]
    lines += [f"    {index}: return 1'b{parity};" for index, (_, parity) in enumerate(chains)]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

# The scan enable of one flop deep in a chain is tied low, so that the flop
# takes its functional input and the chain loses its pattern there.
def break_link(source, target, position=100):
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(SDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\((?:(?!\);).)*?\.SE\()([^)]*)(\))", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) <= position:
        fail(f"{source} holds {len(matches)} scan flops, too few to break one")
    chosen = matches[position]
    text = text[:chosen.start(3)] + "1'b0" + text[chosen.end(3):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"scan_shift: scan enable of {chosen.group(2)} tied low in {target}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--lef", nargs="+", required=True)
    models.add_argument("--out", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("--json", required=True)
    chains.add_argument("--top", required=True)
    chains.add_argument("--dir", required=True)
    broken = commands.add_parser("break")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "models":
        write_models(arguments.lef, arguments.out)
        return
    if arguments.command == "break":
        break_link(arguments.netlist, arguments.out)
        return

    with open(arguments.json) as handle:
        design = json.load(handle)
    ports, table = trace(design, arguments.top)
    write_wrapper(arguments.top, ports, f"{arguments.dir}/scan_shift_dut.v")
    write_table(table, f"{arguments.dir}/scan_chains.svh")
    for index, (flops, parity) in enumerate(table):
        print(f"scan_shift: chain {index:2d} {flops:4d} flops, output {'inverted' if parity else 'true'}")
    total = sum(flops for flops, _ in table)
    print(f"scan_shift: {len(table)} chains, {total} flops, longest {max(f for f, _ in table)}")


if __name__ == "__main__":
    main()

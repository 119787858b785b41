#!/usr/bin/env python3
# ==============================================================================
# scan_sim.py  scan shift simulation through every chain
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS        = 8
KIT_MODELS    = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
OUTPUT_PINS   = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
INVERTERS     = ("inv", "clkinv", "bufinv")
BUFFERS       = ("buf", "clkbuf", "dlygate", "dlymetal", "clkdlybuf")
PATTERN_BITS  = 512


class ChainError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def cell_kind(cell):
    match = re.match(r"sky130_fd_sc_hd__([a-z0-9]+?)_\d+$", cell)
    return match.group(1) if match else cell


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    ports = set()
    cells = {}
    pins = {}
    assigns = []
    instance = re.compile(r"^(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
            continue

        if words[0] in ("input", "output", "inout"):
            declaration = statement[len(words[0]):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", declaration, re.S)
            names = width.group(3) if width else declaration
            for name in names.split(","):
                name = net_name(name)
                if width:
                    low, high = sorted((int(width.group(1)), int(width.group(2))))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    ports.add(name)
            continue

        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue

        match = instance.match(statement)
        if not match:
            continue
        name = net_name(match.group(2))
        cells[name] = match.group(1)
        pins[name] = {pin: net_name(net) for pin, net in connection.findall(match.group(3))}

    drivers = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                drivers.setdefault(net, []).append((name, pin))
    for left, right in assigns:
        drivers.setdefault(left, []).append((None, right))
    return ports, cells, pins, drivers


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Each chain is walked back from its scan output, through buffers, inverters
# and the SCD pin of every scan flop, until it reaches its scan input. A net
# with a second driver ends the walk, because the two would fight in shift.
def trace_chain(index, netlist):
    ports, cells, pins, drivers = netlist
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    if net not in ports or start not in ports:
        raise ChainError(f"chain {index}: no port {net} or {start}")

    flops = []
    seen = set()
    invert = 0
    while True:
        sources = drivers.get(net, [])
        if len(sources) > 1:
            names = ", ".join(f"{name or 'assign'} {pin}" for name, pin in sources)
            raise ChainError(f"chain {index}: net {net} has {len(sources)} drivers ({names})")
        if net == start:
            break
        if not sources:
            where = "reaches input port" if net in ports else "reaches undriven net"
            raise ChainError(f"chain {index}: {where} {net}, {len(flops)} flops from the end")

        name, pin = sources[0]
        if name is None:
            net = pin
            continue
        if name in seen:
            raise ChainError(f"chain {index}: loops back to {name}")
        seen.add(name)

        kind = cell_kind(cells[name])
        if kind.startswith("sdf"):
            flops.append(name)
            invert ^= pin == "Q_N"
            net = pins[name].get("SCD", "")
        elif kind.startswith(INVERTERS):
            invert ^= 1
            net = pins[name].get("A", "")
        elif kind.startswith(BUFFERS):
            net = pins[name].get("A", "")
        else:
            raise ChainError(f"chain {index}: passes through {cells[name]} {name}, "
                             f"{len(flops)} flops from the end")

    flops.reverse()
    return flops, invert


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def write_chain_header(path, chains):
    longest = max(len(flops) for flops, _ in chains)
    invert = "".join(str(int(bit)) for _, bit in reversed(chains))
    lines = [
        f"localparam integer LONGEST      = {longest};",
        f"localparam integer PATTERN_BITS = {PATTERN_BITS};",
        f"localparam [{CHAINS - 1}:0]      INVERT       = {CHAINS}'b{invert};",
        "",
        "function integer chain_length(input integer index);",
        "    case (index)",
    ]
    lines += [f"        {index}: chain_length = {len(flops)};" for index, (flops, _) in enumerate(chains)]
    lines += [
        "        default: chain_length = 0;",
        "    endcase",
        "endfunction",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/gatesim/scan")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def fail(reason):
        print(f"scan-sim: FAIL  {args.netlist}  {reason}")
        sys.exit(1)

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_MODELS)
    models = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")]
    if not os.path.isfile(args.netlist):
        fail("netlist not found")
    for path in models:
        if not os.path.isfile(path):
            fail(f"cell models not found ({path})")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not installed")
    os.makedirs(args.out, exist_ok=True)

    # Chains
    started = time.time()
    netlist = read_netlist(args.netlist)
    cells = netlist[1]
    try:
        chains = [trace_chain(index, netlist) for index in range(CHAINS)]
    except ChainError as error:
        fail(str(error))

    chained = {name for flops, _ in chains for name in flops}
    loose = sorted(name for name, cell in cells.items()
                   if cell_kind(cell).startswith(("df", "sdf", "edf")) and name not in chained)
    # Spare flops have their clock and scan enable tied and stay off the chains.
    spares = [name for name in loose if name.startswith("spare_")]
    loose = [name for name in loose if not name.startswith("spare_")]
    for index, (flops, invert) in enumerate(chains):
        parity = "  inverting" if invert else ""
        print(f"scan-sim: chain {index}  {len(flops)} flops from {flops[0] if flops else '-'}{parity}")
    print(f"scan-sim: {len(chained)} flops on chains, traced in {time.time() - started:.0f} s")
    print(f"scan-sim: {len(spares)} spare flops off the chains")
    if loose:
        fail(f"{len(loose)} flops on no chain, first {loose[0]}")
    if any(not flops for flops, _ in chains):
        fail("a chain holds no flop")

    # Compile
    header = os.path.join(args.out, "chains.vh")
    write_chain_header(header, chains)
    image = os.path.join(args.out, "scan.vvp")
    compile_log = os.path.join(args.out, "compile.log")
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", args.out,
               "-s", "scan_tb", "-o", image,
               "tb/gate/scan_tb.v", "tb/gate/sram_model.v",
               args.netlist] + models
    status = run(command, compile_log, args.timeout)
    if status != 0:
        fail(f"compile error, see {compile_log}")

    # Shift
    started = time.time()
    run_log = os.path.join(args.out, "run.log")
    status = run(["vvp", "-n", image], run_log, args.timeout)
    seconds = time.time() - started
    if status is None:
        fail(f"timed out after {args.timeout} s")
    with open(run_log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("scan_tb:")]
    chain_of = lambda line: int(re.search(r"chain (\d+)", line).group(1))
    for line in sorted((line for line in lines if "chain" in line), key=chain_of):
        print(line.replace("scan_tb:", "scan-sim:", 1))
    if status != 0:
        fail(f"simulator exit status {status}, see {run_log}")
    if "scan_tb: PASS" not in lines:
        fail(f"shifted pattern differs, see {run_log}")

    longest = max(len(flops) for flops, _ in chains)
    print(f"scan-sim: PASS  {args.netlist}  {CHAINS} chains, {len(chained)} flops, "
          f"{longest + PATTERN_BITS} shift cycles  ({seconds:.0f} s)")


if __name__ == "__main__":
    main()

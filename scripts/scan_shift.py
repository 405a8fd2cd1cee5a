#!/usr/bin/env python3
# ---------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation of a netlist's chains
# ---------------------------------------------------------------------

import argparse
import random
import re
import sys
from pathlib import Path

HARNESS = "scan_shift_tb"
SHIFT_PERIOD_NS = 40
PATTERN_BITS = 256
RESET_PORTS = ("core_rst_n", "fabric_rst_n", "scan_rst_n")
CLOCK_PORTS = ("core_clk", "fabric_clk")
MODE_PORTS = ("scan_mode", "scan_en")


class ScanError(Exception):
    pass


# =====================================================================
# Liberty pins
# =====================================================================

class CellPins:
    """Pin directions and single-input functions of the library cells."""

    def __init__(self):
        self.outputs = {}
        self.inputs = {}
        self.function = {}

    def read(self, path):
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found[1]
                self.outputs.setdefault(cell, set())
                self.inputs.setdefault(cell, set())
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found[1]
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                (self.outputs if found[1] == "output" else self.inputs)[cell].add(pin)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                self.function[(cell, pin)] = found[1].replace(" ", "")

    def known(self, cell):
        return cell in self.outputs

    def follower(self, cell):
        """(input, output, inverting) of a buffer or inverter cell, else None."""
        inputs, outputs = self.inputs.get(cell, ()), self.outputs.get(cell, ())
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        source, = inputs
        target, = outputs
        function = self.function.get((cell, target))
        if function == source:
            return source, target, False
        if function in (f"!{source}", f"{source}'", f"!({source})"):
            return source, target, True
        return None

    def is_scan_flop(self, cell):
        return {"SCD", "SCE"} <= self.inputs.get(cell, set()) and "Q" in self.outputs.get(cell, set())


# =====================================================================
# Netlist reading
# =====================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(size) if size else 32
    return [("1'b1" if (number >> bit) & 1 else "1'b0", None) for bit in reversed(range(width))]


def read_netlist(path):
    """Modules of a structural netlist: ports, nets and instances with named pins."""
    items = tokens_of(Path(path).read_text())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = items[position]
        if expected is not None and token != expected:
            raise ScanError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits_of(module):
        """Bits of one connection expression, most significant first."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += bits_of(module)
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        net = name_of(token)
        if items[position] == "[":
            take("[")
            high = int(take())
            low = high
            if items[position] == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [(net, index) for index in range(high, low + step, step)]
        width = module.width.get(net)
        if width is None:
            return [(net, None)]
        high, low = width
        step = -1 if high >= low else 1
        return [(net, index) for index in range(high, low + step, step)]

    while position < len(items):
        if take() != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        if items[position] == "(":
            take("(")
            while items[position] != ")":
                token = take()
                if token != ",":
                    module.order.append(name_of(token))
            take(")")
        take(";")
        while items[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if items[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    net = name_of(take())
                    if width:
                        module.width[net] = width
                    if keyword != "wire":
                        module.direction[net] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = bits_of(module)
                take("=")
                source = bits_of(module)
                take(";")
                if len(target) != len(source):
                    raise ScanError(f"{path}: assignment of {len(source)} bits to {len(target)}")
                module.assigns += zip(target, source)
            else:
                cell = keyword
                if items[position] == "#":
                    depth = 0
                    while True:
                        token = take()
                        depth += token == "("
                        depth -= token == ")"
                        if depth == 0 and token == ")":
                            break
                instance = name_of(take())
                pins = {}
                take("(")
                while items[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if items[position] == ")" else bits_of(module)
                    take(")")
                    if items[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, pins))
        take("endmodule")
    return modules


# =====================================================================
# Chain tracing
# =====================================================================

class Chain:
    def __init__(self, number):
        self.number = number
        self.length = 0
        self.inverting = False
        self.clocks = set()
        self.flops = []


class Connectivity:
    """Drivers and loads of every net of one module."""

    def __init__(self, module, cells, children):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for cell, instance, pins in module.instances:
            self.instances[instance] = (cell, pins)
            if cell in children:
                directions = children[cell].direction
                outputs = {pin for pin in pins if directions.get(pin) == "output"}
            elif cells.known(cell):
                outputs = cells.outputs[cell]
            else:
                raise ScanError(f"{module.name}: cell {cell} of {instance} is in no library")
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    if bit[0].startswith("1'b"):
                        continue
                    entry = (cell, instance, pin, len(bits) - 1 - position)
                    if pin in outputs:
                        self.drivers[bit] = entry
                    else:
                        self.loads.setdefault(bit, []).append(entry)

        # An assignment acts as a buffer from its source to its target
        for target, source in module.assigns:
            if not source[0].startswith("1'b"):
                self.loads.setdefault(source, []).append(("=", target, None, 0))
                self.drivers[target] = ("=", source, None, 0)


def port_bit(module, port, index):
    return (port, index) if port in module.width else (port, None)


def trace_module(module, cells, children, traced):
    """Chains of one module from scan_in to scan_out, through buffers and child chains."""
    links = Connectivity(module, cells, children)
    width = module.width.get("scan_in")
    if width is None or "scan_out" not in module.width:
        raise ScanError(f"{module.name}: no scan_in and scan_out buses")
    chains = []
    for number in range(width[0] - width[1] + 1):
        chain = Chain(number)
        bit = port_bit(module, "scan_in", number)
        inverting = False
        visited = set()
        while True:
            sinks = []
            frontier = [(bit, inverting)]
            while frontier:
                net, parity = frontier.pop()
                if net in visited:
                    raise ScanError(f"{module.name} chain {number}: loop at net {net[0]}")
                visited.add(net)
                if module.direction.get(net[0]) == "output" and net[0] == "scan_out":
                    sinks.append(("port", net, parity))
                for cell, instance, pin, index in links.loads.get(net, ()):
                    follower = cells.follower(cell) if cell not in children else None
                    if cell == "=":
                        frontier.append((instance, parity))
                    elif follower and pin == follower[0]:
                        output = pin_bit(links, instance, follower[1])
                        frontier.append((output, parity ^ follower[2]))
                    elif cell not in children and pin == "SCD" and cells.is_scan_flop(cell):
                        sinks.append(("flop", (cell, instance), parity))
                    elif cell in children and pin == "scan_in":
                        sinks.append(("child", (cell, instance, index), parity))
            if len(sinks) != 1:
                where = "scan_in" if not chain.flops else chain.flops[-1]
                found = ", ".join(str(sink[1]) for sink in sinks) or "nothing"
                raise ScanError(f"{module.name} chain {number}: after {where} the chain reaches {found}")
            kind, target, inverting = sinks[0]
            if kind == "port":
                if target != port_bit(module, "scan_out", number):
                    raise ScanError(f"{module.name} chain {number}: ends at scan_out {target[1]}")
                chain.inverting = inverting
                break
            if kind == "flop":
                cell, instance = target
                chain.length += 1
                chain.flops.append(instance)
                chain.clocks.add(clock_port(links, cells, pin_bit(links, instance, "CLK"), instance))
                bit = pin_bit(links, instance, "Q")
            else:
                cell, instance, index = target
                inner = traced[cell][index]
                chain.length += inner.length
                chain.flops += [f"{instance}/{flop}" for flop in inner.flops]
                chain.clocks |= {clock_port(links, cells, pin_bit(links, instance, clock), instance)
                                 for clock in inner.clocks}
                inverting ^= inner.inverting
                bit = pin_bit(links, instance, "scan_out", index)
        chains.append(chain)
    return chains


def pin_bit(links, instance, pin, index=0):
    bits = links.instances[instance][1].get(pin)
    if not bits:
        raise ScanError(f"{links.module.name}: {instance}.{pin} is not connected")
    return bits[len(bits) - 1 - index]


def clock_port(links, cells, net, where):
    """Input port that drives a clock net, through buffers and clock gates."""
    for _ in range(64):
        if links.module.direction.get(net[0]) == "input":
            return net[0]
        driver = links.drivers.get(net)
        if driver is None:
            raise ScanError(f"{links.module.name}: the clock of {where} has no driver")
        cell, instance = driver[0], driver[1]
        follower = cells.follower(cell)
        if cell == "=":
            net = instance
        elif follower:
            net = pin_bit(links, instance, follower[0])
        elif "CLK" in cells.inputs.get(cell, ()):
            net = pin_bit(links, instance, "CLK")
        else:
            raise ScanError(f"{links.module.name}: the clock of {where} comes from {cell} {instance}")
    raise ScanError(f"{links.module.name}: the clock of {where} is not traced to a port")


# =====================================================================
# Reports
# =====================================================================

def read_report(path):
    """Chain lengths of a placement report."""
    lengths = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        found = re.match(r"chain\s+(\d+)\s+(?:[a-z_]+\s+)?(\d+)\s+flops\b", line)
        if not found:
            raise ScanError(f"{path}: unread line '{line}'")
        lengths[int(found[1])] = int(found[2])
    if not lengths:
        raise ScanError(f"{path}: no chain")
    return lengths


def compare_report(label, chains, path):
    """Traced lengths against those that placement wrote, where it gives one."""
    if not path:
        return
    expected = read_report(path)
    for chain in chains:
        if chain.number in expected and expected[chain.number] != chain.length:
            raise ScanError(f"{label} {chain.number}: {chain.length} flops traced, "
                            f"{expected[chain.number]} in {path}")
    if not set(expected) <= {chain.number for chain in chains}:
        raise ScanError(f"{path}: chains {sorted(expected)} against {len(chains)} traced")


# =====================================================================
# Harness
# =====================================================================

def write_harness(path, module, chains, bits, seed):
    count = len(chains)
    longest = max(chain.length for chain in chains)
    cycles = longest + bits + 2
    rng = random.Random(seed)
    seeds = [rng.getrandbits(31) | 1 for _ in chains]
    lengths = ", ".join(str(chain.length) for chain in chains)
    inversions = ", ".join(str(int(chain.inverting)) for chain in chains)
    seed_list = ", ".join(f"32'h{value:08x}" for value in seeds)

    connections = []
    for port in module.order:
        direction = module.direction.get(port)
        if port in CLOCK_PORTS:
            value = "shift_clk"
        elif port in RESET_PORTS or port in MODE_PORTS:
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")

    text = f"""// Generated scan shift harness of {module.name}
`timescale 1ns/1ps

module {HARNESS};

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int BITS   = {bits};
  localparam int LENGTH [CHAINS]    = '{{{lengths}}};
  localparam bit INVERTING [CHAINS] = '{{{inversions}}};
  localparam bit [31:0] SEED [CHAINS] = '{{{seed_list}}};

  logic              shift_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  {module.name} dut (
{(','+chr(10)).join(connections)}
  );

  initial begin
    shift_clk = 1'b0;
    forever #({SHIFT_PERIOD_NS / 2}) shift_clk = ~shift_clk;
  end

  bit [31:0] state [CHAINS];
  bit        sent [CHAINS][CYCLES];
  int        wrong [CHAINS];
  int        unknown [CHAINS];
  int        first_wrong [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] = {{state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]}};
    return state[chain][0];
  endfunction

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = SEED[chain];
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end
    scan_in = '0;

    // The bit taken at edge t leaves the chain after edge t + LENGTH - 1
    for (int edge_number = 0; edge_number < CYCLES; edge_number++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = edge_number - LENGTH[chain];
        if (age >= 0 && age < BITS) begin
          if (scan_out[chain] !== (sent[chain][age] ^ INVERTING[chain])) begin
            wrong[chain]++;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
              unknown[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = age;
          end
        end
        sent[chain][edge_number] = next_bit(chain);
        scan_in[chain] = sent[chain][edge_number];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits intact", chain, LENGTH[chain], BITS);
      end else begin
        $display("chain %0d: %0d flops, broken: %0d of %0d bits wrong (%0d unknown), first at bit %0d",
                 chain, LENGTH[chain], wrong[chain], BITS, unknown[chain], first_wrong[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains broken", failed, CHAINS);
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


# =====================================================================
# Damaged copy
# =====================================================================

def cut_link(source, target, chain):
    """Netlist copy whose middle flop of a chain takes a constant as its scan input."""
    flop = chain.flops[len(chain.flops) // 2]
    if "/" in flop:
        raise ScanError(f"chain {chain.number}: its middle flop {flop} lies in a partition")
    text = Path(source).read_text()
    escaped = "\\" + flop + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", flop) else flop
    start = text.find(f" {escaped} (")
    if start < 0:
        raise ScanError(f"{source}: instance {flop} not found")
    end = text.index(";", start)
    instance, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end], count=1)
    if count != 1:
        raise ScanError(f"{source}: {flop} has no SCD pin")
    Path(target).write_text(text[:start] + instance + text[end:])
    return flop


# =====================================================================
# Commands
# =====================================================================

def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = CellPins()
    for path in args.liberty:
        cells.read(path)

    traced = {}
    children = {}
    if args.partition:
        partition = read_netlist(args.partition)
        for name, module in partition.items():
            traced[name] = trace_module(module, cells, {}, {})
            children[name] = module
            compare_report(f"{name} chain", traced[name], args.partition_report)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise ScanError(f"{args.netlist}: no module {args.top}")
    top = modules[args.top]
    chains = trace_module(top, cells, children, traced)
    compare_report("chain", chains, args.report)

    lines = []
    for chain in chains:
        clocks = " ".join(sorted(chain.clocks))
        if len(chain.clocks) != 1:
            raise ScanError(f"chain {chain.number}: clocked by {clocks}")
        kind = "inverting" if chain.inverting else "direct"
        lines.append(f"chain {chain.number:2d}  {chain.length:5d} flops  {kind:9s}  {clocks}")
    (out / "chains.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    netlist = Path(args.netlist).resolve()
    if args.cut is not None:
        damaged = out / Path(args.netlist).name
        flop = cut_link(args.netlist, damaged, chains[args.cut])
        print(f"chain {args.cut}: scan input of {flop} tied low in {damaged}")
        netlist = damaged.resolve()

    write_harness(out / f"{HARNESS}.sv", top, chains, args.bits, args.seed)
    files = [str(Path(path).resolve()) for path in args.model]
    if args.partition:
        files.append(str(Path(args.partition).resolve()))
    files += [str(netlist), str((out / f"{HARNESS}.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")


def verdict(args):
    out = Path(args.out)
    chains = [line.split()[1] for line in (out / "chains.rpt").read_text().splitlines()]
    log = (out / "simulation.log").read_text()
    status = int((out / "simulation.status").read_text().split()[0])
    intact = set(re.findall(r"^chain (\d+): \d+ flops, \d+ bits intact$", log, flags=re.M))
    broken = set(re.findall(r"^chain (\d+): \d+ flops, broken:", log, flags=re.M))
    missing = [chain for chain in chains if chain not in intact | broken]
    if missing:
        raise ScanError(f"{out}: no result for chain {', '.join(missing)} in the simulation log")
    if args.expect_broken is None:
        if status != 0 or broken or "SCAN PASS" not in log:
            raise ScanError(f"{out}: chain {', '.join(sorted(broken, key=int)) or 'none'} broken, "
                            f"simulation status {status}")
        print(f"{out}: every chain of {len(chains)} shifts its pattern intact")
        return
    if status == 0 or broken != {str(args.expect_broken)}:
        raise ScanError(f"{out}: expected chain {args.expect_broken} alone broken, "
                        f"found {', '.join(sorted(broken, key=int)) or 'none'} (status {status})")
    print(f"{out}: the cut in chain {args.expect_broken} is found, the other chains are intact")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist's chains")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="trace the chains and write the harness")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--partition", help="netlist of the partition that the top instantiates")
    setup.add_argument("--liberty", action="append", required=True)
    setup.add_argument("--model", action="append", default=[], help="cell and macro models for the simulator")
    setup.add_argument("--report", help="chain lengths written by placement of the top")
    setup.add_argument("--partition-report", help="chain lengths written by placement of the partition")
    setup.add_argument("--cut", type=int, help="cut one link of this chain in a copy of the netlist")
    setup.add_argument("--bits", type=int, default=PATTERN_BITS)
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--out", required=True)

    judge = commands.add_parser("verdict", help="read the simulation log")
    judge.add_argument("--out", required=True)
    judge.add_argument("--expect-broken", type=int)

    args = parser.parse_args()
    try:
        (prepare if args.command == "prepare" else verdict)(args)
    except (ScanError, OSError, ValueError) as error:
        sys.exit(f"scan_shift: {error}")


if __name__ == "__main__":
    main()

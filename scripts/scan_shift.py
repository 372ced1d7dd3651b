import argparse
import os
import re
import sys

import netlist

TILE = "isect_tile"
ARRAY = "isect_array"
TILE_SCAN_CHAINS = 16
REPEATERS = re.compile(r"(BUF|INV|HB|CKINVDC)")
INVERTERS = re.compile(r"(INV|CKINVDC)")
EXTRA_SHIFTS = 64

# Ports that hold the level in scan shift; every other input is 0.
SHIFT_INPUTS = {
    TILE: {"rst_n": 1, "scan_en": 1},
    ARRAY: {"rst_n": 1, "aresetn": 1, "scan_en": 1, "test_mode": 1},
}


class ChainFault(Exception):
    pass


# SCAN RECORD
def read_record(path):
    """{scan input port index: [flop names in order]}, as the stitch wrote them."""
    chains = {}
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise ChainFault(f"cannot read the scan record {path}: {error.strerror}")
    for line in lines:
        match = re.match(r"chain (\d+) (\d+) scan_in\[(\d+)\] (.*) scan_out\[(\d+)\]$", line)
        if not match or match[3] != match[5]:
            raise ChainFault(f"{path}: cannot read the line {line[:60]}")
        # The record is a Tcl list: braces round a name that holds brackets, which are escaped inside them.
        words = re.findall(r"\{([^}]*)\}|(\S+)", match[4])
        flops = [(braced or plain).replace("\\[", "[").replace("\\]", "]") for braced, plain in words]
        if len(flops) != int(match[2]):
            raise ChainFault(f"{path}: chain {match[1]} gives a length of {match[2]} and names {len(flops)} flops")
        chains[int(match[3])] = flops
    if not chains:
        raise ChainFault(f"{path} holds no chain")
    return chains


# TRACING
def scan_targets(wiring, net):
    """Scan inputs and scan outputs that a net reaches through repeaters, each with its count of inversions."""
    module = wiring.module
    targets = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        targets += [("port", bit, inversions) for bit in wiring.ports.get(net, []) if bit.startswith("scan_out[")]
        for instance, pin, index in wiring.loads.get(net, []):
            cell, pins = module.instances[instance]
            if pin == "SI" and cell.startswith("SDF"):
                targets.append(("flop", instance, inversions))
            elif cell == TILE and pin == "scan_in":
                targets.append(("tile", (instance, index), inversions))
            elif REPEATERS.match(cell) and pin == "A":
                output = wiring.pin_net(instance, "Y")
                if output is not None:
                    queue.append((output, inversions + (1 if INVERTERS.match(cell) else 0)))
    return targets


def trace(wiring, start, tile_chains):
    """(flop names, inversions, scan output) of the chain from port bit start, through tiles where there are any."""
    flops = []
    inversions = 0
    net = wiring.find(start)
    while True:
        targets = scan_targets(wiring, net)
        if len(targets) != 1:
            found = ", ".join(f"{kind} {target}" for kind, target, _ in targets[:3]) or "nothing"
            raise ChainFault(f"{start} after {len(flops)} flops reaches {len(targets)} scan inputs ({found})")
        kind, target, count = targets[0]
        inversions += count
        if kind == "port":
            return flops, inversions, target
        if len(flops) > 100000:
            raise ChainFault(f"{start} runs in a loop")
        if kind == "flop":
            flops.append(target)
            cell, pins = wiring.module.instances[target]
            if "QN" in pins:
                inversions += 1
                output = wiring.pin_net(target, "QN")
            else:
                output = wiring.pin_net(target, "Q")
        else:
            instance, index = target
            if index not in tile_chains:
                raise ChainFault(f"{start} enters {instance}/scan_in[{index}], which starts no chain of the tile")
            tile_flops, tile_inversions = tile_chains[index]
            flops += [f"{instance}/{name}" for name in tile_flops]
            inversions += tile_inversions
            output = wiring.pin_net(instance, "scan_out", index)
        if output is None:
            raise ChainFault(f"{start}: {target} drives nothing")
        net = output


def trace_level(path, level, tile_chains):
    modules = netlist.read(path)
    if level not in modules:
        raise ChainFault(f"{path} has no module {level}")
    module = modules[level]
    wiring = netlist.Connectivity(module)
    if "scan_in" not in module.ports:
        raise ChainFault(f"{level} has no scan_in port")
    chains = {}
    for bit in module.port_bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]", bit)[1])
        chains[index] = trace(wiring, bit, tile_chains)
    return module, chains


# BENCH
def write_bench(directory, module, expected, traced):
    ports = sorted(expected)
    width = len(module.port_bits("scan_in"))
    longest = max(len(expected[port]) for port in ports)
    connections = []
    declarations = []
    for name, (direction, bits, span) in sorted(module.ports.items()):
        vector = f"[{span[0]}:{span[1]}] " if span else ""
        if name == "clk":
            connections.append(".clk(clk)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif direction == "output":
            declarations.append(f"  wire {vector}{name};")
            connections.append(f".{name}({name})")
        else:
            value = SHIFT_INPUTS[module.name].get(name, 0)
            declarations.append(f"  logic {vector}{name} = '{value};")
            connections.append(f".{name}({name})")

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    text = f"""// Written by scripts/scan_shift.py from {module.name}'s netlist and scan record.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {len(ports)};
  localparam int SHIFTS = {longest + EXTRA_SHIFTS};
  localparam int PORT [CHAINS] = {table(ports)};
  localparam int LENGTH [CHAINS] = {table(len(expected[port]) for port in ports)};
  localparam bit INVERT [CHAINS] = {table(traced[port][1] % 2 for port in ports)};

  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
{chr(10).join(declarations)}

  {module.name} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  always #5 clk = ~clk;

  // A hash of chain and cycle, so that a chain one flop longer or shorter shows within a few cycles.
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = (cycle * 32'h9e3779b1) ^ (chain * 32'h85ebca6b);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[9];
  endfunction

  // SHIFT
  // The bit driven before edge k leaves the last flop after edge k + LENGTH - 1, so it is read before edge
  // k + LENGTH, beside the next bit driven.
  initial begin
    int errors;
    int checked;
    logic expected;
    errors = 0;
    checked = 0;
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain];
          checked++;
          if (scan_out[PORT[chain]] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("scan_out[%0d] is %b in shift %0d, expected %b (chain of %0d flops)", PORT[chain],
                       scan_out[PORT[chain]], cycle, expected, LENGTH[chain]);
          end
        end
        scan_in[PORT[chain]] = pattern(chain, cycle);
      end
    end
    if (errors == 0 && checked > 0)
      $display("PASS  scan shift {module.name}: %0d chains, %0d bits read at their lengths", CHAINS, checked);
    else
      $error("FAIL  scan shift {module.name}: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
"""
    with open(os.path.join(directory, "scan_shift_tb.sv"), "w") as bench:
        bench.write(text)


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a level's netlist against the stitch's "
                                     "record and writes a shift testbench that expects exactly the recorded lengths.")
    parser.add_argument("--level", required=True, choices=(TILE, ARRAY))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitch's record of the level's chains")
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the array")
    parser.add_argument("--tile-chains", help="the tile's record, for the array")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    try:
        tile_chains = {}
        expected = read_record(args.chains)
        if args.level == ARRAY:
            if not args.tile_netlist or not args.tile_chains:
                raise ChainFault("the array needs the tile's netlist and record")
            tile_record = read_record(args.tile_chains)
            tile_module, traced_tile = trace_level(args.tile_netlist, TILE, {})
            for index, (flops, inversions, end) in traced_tile.items():
                tile_chains[index] = (flops, inversions)
            # Array chain t * 16 + k passes chain k of tile t = 4 * row + column.
            for index in range(16 * TILE_SCAN_CHAINS):
                tile, chain = divmod(index, TILE_SCAN_CHAINS)
                if chain in tile_record:
                    expected[index] = [f"u_tile_r{tile // 4}c{tile % 4}/{name}" for name in tile_record[chain]]
        module, traced = trace_level(args.netlist, args.level, tile_chains)
    except (ChainFault, netlist.NetlistError) as reason:
        print(f"FAIL  scan chains {args.level}: cannot evaluate: {reason}")
        sys.exit(1)

    # Each traced chain must be the recorded one, flop for flop, and end at its own scan output.
    for port in sorted(set(expected) | set(traced)):
        if port not in traced:
            faults.append(f"scan_in[{port}] is recorded but is no port")
            continue
        if port not in expected:
            faults.append(f"scan_in[{port}] starts a chain of {len(traced[port][0])} flops that no record names")
            continue
        flops, inversions, end = traced[port]
        if end != f"scan_out[{port}]":
            faults.append(f"scan_in[{port}] ends at {end}")
        if flops != expected[port]:
            differ = next((position for position, (left, right) in enumerate(zip(flops, expected[port]))
                           if left != right), min(len(flops), len(expected[port])))
            faults.append(f"scan_in[{port}] passes {len(flops)} flops, the record {len(expected[port])}; "
                          f"first difference at flop {differ}")
    # Spare flops have their clock and scan input tied off, and no chain may pass them.
    spares = [name for name, (cell, pins) in module.instances.items()
              if name.startswith("spare_") and cell.startswith("SDF")]
    chained = [flop for flops, inversions, end in traced.values() for flop in flops
               if flop.rsplit("/", 1)[-1].startswith("spare_")]
    if chained:
        faults.append(f"{len(chained)} spare flops on a chain, such as {chained[0]}")
    for fault in faults[:10]:
        print(f"FAIL  scan chains {args.level}: {fault}")

    os.makedirs(args.out, exist_ok=True)
    write_bench(args.out, module, expected, traced)
    lengths = [len(flops) for flops in expected.values()]
    odd = sum(1 for port in traced if traced[port][1] % 2)
    print(f"{'FAIL' if faults else 'PASS'}  scan chains {args.level}: {len(traced)} chains of {min(lengths)} to "
          f"{max(lengths)} flops traced in {args.netlist}, {odd} of them inverting, {len(faults)} faults against "
          f"the record; {len(set(spares) - set(chained))} spare flops of the level off the chains")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

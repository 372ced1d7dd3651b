import argparse
import os
import re
import sys

import netlist

TILE = "isect_tile"
ARRAY = "isect_array"
CONTROL = re.compile(r".*(valid|ready|resp)$")
RESET_CYCLES = 8                       # rst_n needs 4 core cycles and aresetn 2 clk_axi cycles
CHECKED_CYCLES = 40

# Inputs held for the run: resets are driven by the bench, scan and test are off, every valid is low and
# every ready high. Any other input gets a new random value each cycle.
HELD = {
    TILE: {"scan_en": 0, "stream_in_valid": 0, "chain_in_valid": 0},
    ARRAY: {"scan_en": 0, "test_mode": 0, "req_valid": 0, "hit_ready": 1, "l1_req_ready": 1, "l1_rsp_valid": 0,
            "axi_awvalid": 0, "axi_wvalid": 0, "axi_bready": 1, "axi_arvalid": 0, "axi_rready": 1},
}
RESETS = {TILE: ["rst_n"], ARRAY: ["rst_n", "aresetn"]}


def main():
    parser = argparse.ArgumentParser(description="Writes a four-state testbench that resets a level's netlist and "
                                     "fails where a valid, ready or response output is X or Z afterwards.")
    parser.add_argument("--level", required=True, choices=(TILE, ARRAY))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
    except netlist.NetlistError as reason:
        print(f"FAIL  reset outputs {args.level}: cannot evaluate: {reason}")
        sys.exit(1)
    if args.level not in modules:
        print(f"FAIL  reset outputs {args.level}: cannot evaluate: {args.netlist} has no module {args.level}")
        sys.exit(1)
    module = modules[args.level]

    declarations = []
    connections = []
    drives = []
    controls = []
    for name, (direction, bits, span) in sorted(module.ports.items()):
        vector = f"[{span[0]}:{span[1]}] " if span else ""
        connections.append(f".{name}({name})")
        if direction == "output":
            declarations.append(f"  wire {vector}{name};")
            if CONTROL.match(name):
                controls.append(name)
        elif name == "clk":
            declarations.append("  logic clk = 1'b0;")
        elif name in RESETS[args.level]:
            declarations.append(f"  logic {name} = 1'b0;")
        elif name == "clk_div_phase":
            declarations.append(f"  logic {name} = 1'b0;")
            drives.append(f"      {name} <= ~{name};")
        elif name in HELD[args.level]:
            declarations.append(f"  logic {vector}{name} = '{HELD[args.level][name]};")
        else:
            declarations.append(f"  logic {vector}{name} = '0;")
            words = (len(bits) + 31) // 32
            value = "{" + ", ".join(["$urandom"] * words) + "}" if words > 1 else "$urandom"
            drives.append(f"      {name} <= {value};")
    missing = [name for name in ["clk"] + RESETS[args.level] if name not in module.ports]
    if missing or not controls:
        print(f"FAIL  reset outputs {args.level}: cannot evaluate: no port {', '.join(missing) or 'valid, ready or resp'}")
        sys.exit(1)

    checks = "\n".join(f"""      if ($isunknown({name})) begin
        errors++;
        if (errors <= 10)
          $display("{name} is %b in cycle %0d after reset", {name}, cycle);
      end""" for name in controls)
    releases = "\n".join(f"    {name} <= 1'b1;" for name in RESETS[args.level])
    text = f"""// Written by scripts/reset_outputs.py from {module.name}'s netlist.
`timescale 1ns/1ps
module reset_outputs_tb;

{chr(10).join(declarations)}

  {module.name} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  always #5 clk = ~clk;

  // INPUTS
  initial begin
    forever begin
      @(negedge clk);
{chr(10).join(drives)}
    end
  end

  // RESET AND CHECK
  initial begin
    int errors;
    errors = 0;
    repeat ({RESET_CYCLES}) @(negedge clk);
{releases}
    for (int cycle = 1; cycle <= {CHECKED_CYCLES}; cycle++) begin
      @(negedge clk);
      #1;
{checks}
    end
    if (errors == 0)
      $display("PASS  reset outputs {module.name}: {len(controls)} control outputs known in each of {CHECKED_CYCLES} cycles after reset");
    else
      $error("FAIL  reset outputs {module.name}: %0d values of X or Z on control outputs", errors);
    $finish;
  end

endmodule
"""
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "reset_outputs_tb.sv"), "w") as bench:
        bench.write(text)
    print(f"reset outputs {args.level}: bench for {', '.join(controls)}")


main()

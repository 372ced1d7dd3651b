#!/usr/bin/env python3
import argparse
import json
import re
import sys

PHYSICAL_CELLS = r"(?:TAPCELL|FILLER|DECAP)\w*"
STORAGE_CELL = re.compile(r"^\s*(?:DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+\s+\\?(\S+)", re.M)
FAULT_SWAP = {"XOR2": "XNOR2", "XNOR2": "XOR2"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# NETLIST COPY
def remove_port(text, port):
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"netlist copy: no module header")
    ports = [name.strip() for name in header.group(2).split(",")]
    if port not in ports:
        fail(f"netlist copy: no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start()] + f"module {header.group(1)} ({kept});" + text[header.end():]
    text, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                          lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1, flags=re.M)
    if count != 1:
        fail(f"netlist copy: {port} is not declared as an output")
    return text


def plant_fault(text):
    match = re.search(r"^(\s*)(XOR2|XNOR2)(x\w+_ASAP7_75t_\w+)\s+(\S+)", text, re.M)
    if not match:
        fail("netlist copy: no XOR2 or XNOR2 cell for the fault")
    cell = FAULT_SWAP[match.group(2)] + match.group(3)
    text = text[:match.start(2)] + cell + text[match.end(3):]
    return text, f"{match.group(4)} {match.group(2)}{match.group(3)} -> {cell}"


# The hints pair the registers by the names that synthesis gave them, so the layout must keep every one.
def storage_names(text):
    return {match.group(1) for match in STORAGE_CELL.finditer(text)}


def check_registers(text, synthesized):
    kept = storage_names(text)
    named = storage_names(open(synthesized).read())
    lost = sorted(named - kept)
    if lost or not named:
        fail(f"netlist copy: {len(lost)} of {len(named)} registers and clock gates of {synthesized} are missing"
             f" by name{': ' + ', '.join(lost[:4]) if lost else ''}")
    return f"{len(named)} registers and clock gates named as in synthesis"


def netlist(args):
    text = open(args.input).read()
    text, dropped = re.subn(rf"^[ \t]*{PHYSICAL_CELLS}\s+\S+\s*\([^;]*\);[ \t]*\n", "", text, flags=re.M)
    for port in args.remove_port:
        text = remove_port(text, port)
    note = f"{dropped} physical cells dropped, ports removed: {' '.join(args.remove_port) or 'none'}"
    if args.registers_of:
        note += ", " + check_registers(text, args.registers_of)
    if args.fault:
        text, change = plant_fault(text)
        note += f", fault: {change}"
    with open(args.output, "w") as file:
        file.write(text)
    print(f"netlist copy: {note}")


# JOB
def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def job(args):
    design = json.load(open(args.design))
    clocks = [clock["port"] for clock in design.get("clocks") or []]
    if not clocks:
        fail(f"job: {args.design} names no clock")
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(args.lib)}",
        f"mode: {args.mode}",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    if args.registers:
        lines.append(f"registers: {args.registers}")
    if len(clocks) > 1 or args.control_rule == "off":
        lines.append("control_rule: off")
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    if args.constant:
        lines.append("constants: {" + ", ".join(item.replace("=", ": ") for item in args.constant) + "}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")


# RESULT
# The check passes only on exit 0, the fault run only on exit 1, a difference found. Any other end, a time-out
# or no answer among them, fails both.
def result(args):
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError):
        report = {}
    verdict = report.get("verdict", "no report")
    seconds = (report.get("resources") or {}).get("wall_s") or 0
    comparison = report.get("comparison") or {}
    counted = report.get("counted") or {}
    figures = (f"{comparison.get('compare_points_compared', 0)} points, {counted.get('outputs_compared', 0)} outputs,"
               f" {counted.get('box_pins_compared', 0)} box pins, {seconds:.0f} s")
    wanted = 1 if args.fault else 0
    if args.exit == wanted == 0:
        print(f"PASS  {args.name}: {verdict}, {figures}")
        print(f"      {report.get('claim', '')}")
    elif args.exit == wanted:
        points = [str(point.get("golden", point)) if isinstance(point, dict) else str(point)
                  for point in (comparison.get("differences") or [])[:3]]
        first = ", ".join(points)
        print(f"PASS  {args.name}: the check fails with {verdict}, {figures}; differs at {first or 'no point named'}")
    else:
        why = report.get("why") or "see the log"
        print(f"FAIL  {args.name}: exit {args.exit}, {verdict}, {figures}: {why}")
    return 0 if args.exit == wanted else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("netlist")
    copy.add_argument("input")
    copy.add_argument("output")
    copy.add_argument("--remove-port", action="append", default=[])
    copy.add_argument("--fault", action="store_true")
    copy.add_argument("--registers-of")

    writer = commands.add_parser("job")
    writer.add_argument("--design", required=True)
    writer.add_argument("--lib", action="append", default=[])
    writer.add_argument("--constant", action="append", default=[])
    writer.add_argument("--hints")
    writer.add_argument("--mode", default="replace")
    writer.add_argument("--registers", choices=["paired", "free"])
    writer.add_argument("--golden-x", default="free", choices=["free", "dont_care"])
    writer.add_argument("--control-rule", default="on", choices=["on", "off"])
    writer.add_argument("--threads", type=int, default=4)
    writer.add_argument("--wall", type=int, required=True)
    writer.add_argument("-o", "--output", required=True)

    reader = commands.add_parser("result")
    reader.add_argument("report")
    reader.add_argument("--exit", type=int, required=True)
    reader.add_argument("--name", required=True)
    reader.add_argument("--fault", action="store_true")

    args = parser.parse_args()
    if args.command == "netlist":
        netlist(args)
    elif args.command == "job":
        job(args)
    else:
        sys.exit(result(args))


if __name__ == "__main__":
    main()

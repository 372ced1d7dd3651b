import argparse
import os
import re
import sys

# The kit ships simulation models for its RVT cells only. The LVT and SLVT cells have the same functions, so
# their models are the RVT ones under the flavor's suffix. Primitives shared by the kit's files are written
# once, and a cell that one of the project's own model files defines is left to that file.

FLAVORS = ("L", "R", "SL")
SOURCES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Writes the kit's cell models for every threshold flavor.")
    parser.add_argument("--kit", required=True, help="the kit's folder of Verilog cell models")
    parser.add_argument("--own", action="append", default=[], help="a project model file whose cells it keeps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    own = set()
    for path in args.own:
        with open(path) as text:
            own.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))

    primitives = {}
    modules = {}
    for group in SOURCES:
        names = [name for name in sorted(os.listdir(args.kit)) if re.match(rf"asap7sc7p5t_{group}_RVT_.*\.v$", name)]
        if len(names) != 1:
            print(f"FAIL  cell models: {len(names)} model files of group {group} in {args.kit}")
            sys.exit(1)
        with open(os.path.join(args.kit, names[0])) as text:
            for match in BLOCK.finditer(text.read()):
                kind, name = match[1], match[2]
                (primitives if kind == "primitive" else modules)[name] = match[0]

    written = 0
    with open(args.out, "w") as out:
        out.write("// Written by scripts/cell_models.py from the kit's RVT models.\n`timescale 1ns/10ps\n")
        for name, text in primitives.items():
            out.write(f"\n{text}\n")
        for flavor in FLAVORS:
            for name, text in modules.items():
                renamed = re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavor}", name)
                if renamed in own:
                    continue
                out.write(f"\n`celldefine\n{text.replace(name, renamed, 1)}\n`endcelldefine\n")
                written += 1
    print(f"{written} cell models in {args.out}, {len(own)} left to the project's own models")


main()

"""Writes a sign-off configuration for a metal-only ECO: the level's own, on the patched files, with a [frozen] section."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("--synth", required=True, help="the new synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the patched DEF")
    parser.add_argument("--gds", required=True, help="the patched GDS")
    parser.add_argument("--start", required=True, help="the base layout's final DEF")
    parser.add_argument("--layers", nargs="*", default=[], help="layers whose wires, vias and fill stay as in the base")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        text = open(arguments.config).read()
    except OSError as error:
        print(f"ECO config: cannot read {arguments.config}: {error.strerror}")
        return 1
    files = re.search(r"^\[files\]\n(?:[A-Za-z_]+\s*=.*\n)*", text, re.M)
    if files is None:
        print(f"ECO config: {arguments.config} has no [files] section")
        return 1
    if "[frozen]" in text:
        print(f"ECO config: {arguments.config} has a [frozen] section of its own")
        return 1
    section = f'[files]\nsynth = "{arguments.synth}"\ndef = "{arguments.def_file}"\ngds = "{arguments.gds}"\n'
    text = text[:files.start()] + section + text[files.end():]
    layers = arguments.layers
    text += ("\n# METAL-ONLY ECO\n"
             "# The patched layout keeps the base's cells, fill, pins and outline, and the wires of the layers named\n"
             "# before the ECO ran.\n"
             f'[frozen]\nstart = "{arguments.start}"\n'
             f'keep = ["base_layers", "pins", "outline"]\n')
    if layers:
        text += "layers = [" + ", ".join(f'"{layer}"' for layer in layers) + "]\n"
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"ECO config: {arguments.out}, frozen from {arguments.start}, layers {' '.join(layers) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

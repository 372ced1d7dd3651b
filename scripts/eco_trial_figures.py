"""Collects the verdicts, items that failed and figures of a trial's sign-off runs, one run a folder."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off --out folders")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = []
    status = 0
    for folder in arguments.runs:
        path = os.path.join(folder, "report.json")
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            lines.append(f"{os.path.basename(folder)}: no report ({error})")
            status = 1
            continue
        for name, check in report.get("checks", {}).items():
            lines.append(f"{name}: {check.get('status')} in {check.get('seconds', 0):.0f} s")
            for item in check.get("items", []):
                if item.get("status") != "pass":
                    lines.append(f"  {item.get('status')} {item.get('name')}: {item.get('text', '')}")
            for figure, value in check.get("figures", {}).items():
                value = value.get("value") if isinstance(value, dict) else value
                lines.append(f"  {figure} = {value}")
            for note in check.get("notes", []):
                lines.append(f"  note: {note}")
            if check.get("status") not in ("pass", "n/a"):
                status = 1
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())

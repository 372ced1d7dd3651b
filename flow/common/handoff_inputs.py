import hashlib
import os
import sys

level, final, build = sys.argv[1:4]
stages = [argument.split("=", 1) for argument in sys.argv[4:]]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(text):
    sys.exit(f"FAIL  hand-off {level}: {text}")


# Every stage's stamp lists the hash of each input it was run on. The stage's own output must be younger than its
# stamp, or the stage stopped before writing it. Inputs in the build folder must still be what the stamp recorded,
# or the results mix layouts. A source changed since then only makes the layout older than the checkout.
changed = []
for stamp, output in stages:
    if not os.path.isfile(stamp):
        fail(f"no stamp {stamp}; build the level with make final LEVEL={level}")
    if not os.path.isfile(output):
        fail(f"no {output}; build the level with make final LEVEL={level}")
    if os.path.getmtime(output) < os.path.getmtime(stamp):
        fail(f"{output} is older than {stamp}: the stage's last run stopped; finish make final LEVEL={level}")
    with open(stamp) as lines:
        for line in lines:
            if line.startswith("settings "):
                continue
            recorded, path = line.rstrip("\n").split("  ", 1)
            if os.path.isfile(path) and sha256(path) == recorded:
                continue
            if os.path.relpath(os.path.abspath(path), build).startswith(".."):
                changed.append((path, os.path.basename(stamp)))
            else:
                fail(f"{path} is not what {stamp} recorded; rebuild with make final LEVEL={level}")

first = {}
for path, stage in changed:
    first.setdefault(path, stage)
for path, stage in first.items():
    print(f"note  hand-off {level}: {path} changed since the {stage} stage ran; the views are of the layout before")
print(f"Hand-off {level}: {len(stages)} stages of one layout up to {final}")

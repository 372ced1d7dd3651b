import filecmp
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
GENERATOR = ROOT / "tb" / "divisor_cases.py"
FILES = ("array_divisors_leaves.hex", "array_divisors_rays.hex")


def stale_files(generated, committed):
    """Names of the divisor files that differ from the generator's output."""
    return [name for name in FILES
            if not (committed / name).is_file() or not filecmp.cmp(generated / name, committed / name, shallow=False)]


def _generate(folder):
    subprocess.run([sys.executable, str(GENERATOR), "--out", str(folder)], check=True, capture_output=True)


def test_committed_divisor_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        _generate(pathlib.Path(folder))
        assert stale_files(pathlib.Path(folder), ROOT / "tb") == []


def test_stale_files_catches_a_changed_file():
    with tempfile.TemporaryDirectory() as generated, tempfile.TemporaryDirectory() as committed:
        _generate(pathlib.Path(generated))
        for name in FILES:
            text = (pathlib.Path(generated) / name).read_text()
            (pathlib.Path(committed) / name).write_text(text)
        changed = pathlib.Path(committed) / FILES[1]
        lines = changed.read_text().splitlines(keepends=True)
        lines[1] = lines[1].replace("0", "1", 1)
        changed.write_text("".join(lines))
        assert stale_files(pathlib.Path(generated), pathlib.Path(committed)) == [FILES[1]]

# =============================================================================
# selftest.py                  Own layout checks run on their test cases
# =============================================================================
#
# Run as: python3 scripts/layout_checks/selftest.py --work DIR [CASE ...]

import argparse
import glob
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import ROOT, settings  # noqa: E402

HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)
CASE_DIRS = ("utilization", "channels", "tile_tracks", "topmetal2", "macro_cells")
TIME_LIMIT = 600


def run(command, log):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIME_LIMIT)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        partial = error.stdout or ""
        output = partial.decode(errors="replace") if isinstance(partial, bytes) else partial
        output += f"\ntimed out after {TIME_LIMIT} s\n"
        status = -1
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)
    return status, output


def case_input(case, work, path):
    return os.path.join(work, "gds", path) if "GENERATOR" in case.values else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--odb-python", default="openroad -python -no_splash -exit")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE", "python3"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    odb_python = shlex.split(args.odb_python)
    klayout_python = shlex.split(args.klayout_python)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    cases = [os.path.abspath(path) for path in args.cases] or sorted(path for name in CASE_DIRS
                                 for path in glob.glob(os.path.join(ROOT, "tests", "cases", name, "*.case")))
    if not cases:
        print("no test cases found")
        return 2

    generated, wrong = set(), 0
    for path in cases:
        label = os.path.relpath(path, ROOT)
        case = settings.Settings(path)
        check = case.text("CHECK")
        stem = f"{os.path.basename(os.path.dirname(path))}.{os.path.basename(path)[:-5]}"
        log = os.path.join(work, f"{stem}.log")

        # Input database from DEF
        database = None
        if "DEF" in case.values:
            database = os.path.join(work, f"{stem}.odb")
            lefs = case.words("LEFS") if "LEFS" in case.values else []
            status, output = run(odb_python + [f"{HERE}/def_to_odb.py", database, case.text("DEF")] + lefs, log)
            if status:
                print(output)
                print(f"{label}: its database could not be built")
                wrong += 1
                continue

        # Input GDS from a generator
        if "GENERATOR" in case.values and case.text("GENERATOR") not in generated:
            gds_dir = os.path.join(work, "gds")
            status, output = run(klayout_python + [case.text("GENERATOR"), gds_dir], log)
            if status:
                print(output)
                print(f"{label}: the generator failed")
                wrong += 1
                continue
            generated.add(case.text("GENERATOR"))

        # Check
        level = case.text("LEVEL") if "LEVEL" in case.values else "vrx_slice"
        cfg = case.words("SETTINGS") if "SETTINGS" in case.values else [f"flow/{level}/floorplan.cfg"]
        if check not in ("topmetal2", "macro_cells") and database is None:
            raise ValueError(f"{label}: the {check} check needs a DEF")
        if check == "utilization":
            command = odb_python + [f"{HERE}/utilization.py", "--level", level, "--db", database, "--settings", *cfg]
        elif check == "channels":
            command = odb_python + [f"{HERE}/channels.py", "--db", database, "--settings", *cfg]
        elif check == "tile_tracks":
            command = odb_python + [f"{HERE}/tile_tracks.py", "--db", database]
        elif check == "topmetal2":
            gds = case_input(case, work, case.text("GDS"))
            command = klayout_python + [f"{HERE}/topmetal2.py", "--level", level, "--gds", gds]
        elif check == "macro_cells":
            gds = case_input(case, work, case.text("GDS"))
            kits = [case_input(case, work, path) for path in case.words("KIT_GDS")]
            command = klayout_python + [f"{HERE}/macro_cells.py", "--gds", gds, "--kit-gds", *kits]
        else:
            raise ValueError(f"{label}: no check named {check}")
        status, output = run(command, log)

        # A case that expects a failure also needs exit status 1, a failed
        # item, so that a check that crashes does not count as a catch.
        result = case.text("RESULT") if "RESULT" in case.values else "fail"
        wanted = 0 if result == "pass" else int(case.text("STATUS")) if "STATUS" in case.values else 1
        expect = case.text("EXPECT")
        found = next((line.strip() for line in output.splitlines() if expect in line), None)
        if status != wanted or found is None:
            print(output)
            reason = f"exit status {status}, not {wanted}" if status != wanted else f"no line with '{expect}'"
            print(f"{label}: {reason} (log: {log})")
            wrong += 1
        else:
            verb = "passed" if result == "pass" else "rejected"
            print(f"{label}: {verb} as expected: {found}")

    print(f"layout check selftest: {len(cases)} cases, {wrong} wrong")
    return 1 if wrong else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"layout check selftest could not run: {error}")
        sys.exit(2)

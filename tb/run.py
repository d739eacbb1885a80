# ----------------------------------------------------------------------------
# run.py  Scenario runner for the top-level testbench
# ----------------------------------------------------------------------------
# Usage: python3 tb/run.py --set ci|full [--jobs N] [--cases DIR] [--build DIR]
#                          [--coverage] [--timeout S] [--models] [scenario ...]
#
# Each scenario of tests/cases/*.json in the set is expanded by
# tb/scenario.py, simulated by build/tb/obj_<model>/Vtb and checked by
# tb/check.py. A scenario with "expect_fail" is a known failure: it still
# runs, a failure is reported as XFAIL and a pass as XPASS, which fails the
# run so that the list is kept up to date. A simulation that does not end,
# a run the checker cannot read and a failure outside the known failure's
# listed checks are a FAIL all the same. --models only lists the compiled
# models that the selected scenarios need: s<slots>, or s<slots>_d<dwell>
# for a scenario that sets its own cal_dwell.

import argparse
import concurrent.futures
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import scenario  # noqa: E402

BUILD     = os.path.join(ROOT, "build", "tb")
# A time-out only stops a simulation that does not end. The calibration
# scenarios of the ci set simulate for 220 to 300 s on a loaded machine.
TIMEOUT_S = {"ci": 900, "full": 1200, "gate": 3600}


def load_cases(folder, selected_set, names):
    cases = []
    for path in sorted(glob.glob(os.path.join(folder, "*.json"))):
        case = scenario.load_case(path)
        if names and case["name"] not in names:
            continue
        if not names and case.get("set", "ci") != selected_set:
            continue
        cases.append(case)
    missing = set(names) - {case["name"] for case in cases}
    if missing:
        raise SystemExit(f"no scenario named {', '.join(sorted(missing))}")
    return cases


def model_name(case):
    name = f"s{int(case['slots'])}"
    if "cal_dwell" in case:
        name += f"_d{int(case['cal_dwell'])}"
    return name


def run_case(case, coverage=False, timeout=None):
    name = case["name"]
    folder = os.path.join(BUILD, name)
    start = time.time()
    result = dict(name=name, expect_fail=case.get("expect_fail"), sim_s=0.0, detail="")
    try:
        os.makedirs(os.path.join(folder, "log"), exist_ok=True)
        for old in glob.glob(os.path.join(folder, "log", "*")):
            os.remove(old)
        scenario.build(case, folder)
        binary = os.path.join(BUILD, f"obj_{model_name(case)}", "Vtb")
        if not os.path.exists(binary):
            raise RuntimeError(f"no testbench model {binary}: build it with make")
        command = [binary, f"+scenario={folder}"]
        if coverage:
            data = os.path.join(folder, "coverage.dat")
            if os.path.exists(data):
                os.remove(data)
            command.append(f"+verilator+coverage+file+{data}")
        sim_start = time.time()
        with open(os.path.join(folder, "sim.log"), "w") as log:
            sim = subprocess.run(command, stdout=log,
                                 stderr=subprocess.STDOUT, timeout=timeout or case.get(
                                     "timeout_s", TIMEOUT_S[case.get("set", "ci")]))
        result["sim_s"] = time.time() - sim_start
        check = subprocess.run([sys.executable, os.path.join(ROOT, "tb", "check.py"), folder],
                               capture_output=True, text=True, timeout=900)
        with open(os.path.join(folder, "check.log"), "w") as log:
            log.write(check.stdout + check.stderr)
        lines = [line for line in (check.stdout + check.stderr).splitlines()
                 if line.startswith("FAIL") or "Error" in line]
        result["figures"] = [line.strip() for line in check.stdout.splitlines()
                             if "last chip to last strobe" in line or "before the next" in line
                             or "sweep readout" in line or "across the wrap" in line
                             or "after the clk_a reset" in line
                             or "around the clk_a release" in line or "between the reads" in line]
        passed = check.returncode == 0 and sim.returncode == 0
        unchecked = check.returncode not in (0, 1) or sim.returncode != 0
        if sim.returncode != 0:
            lines.insert(0, f"simulation exit code {sim.returncode}, see {folder}/sim.log")
        if coverage and not os.path.exists(os.path.join(folder, "coverage.dat")):
            passed = False
            lines.insert(0, "no coverage data written")
        result["detail"] = "\n".join(lines[:6])
    except subprocess.TimeoutExpired as error:
        passed, unchecked = False, True
        result["detail"] = f"time-out after {error.timeout:.0f} s"
    except Exception as error:  # any crash of the flow is a failure of the scenario
        passed, unchecked = False, True
        result["detail"] = f"{type(error).__name__}: {error}"
    result["time_s"] = time.time() - start
    if case.get("expect_fail") and not unchecked:
        result["status"] = "XPASS" if passed else "XFAIL"
    else:
        result["status"] = "PASS" if passed else "FAIL"
    return result


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Run testbench scenarios")
    parser.add_argument("--set", default="ci", choices=["ci", "full"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--timeout", type=float)
    parser.add_argument("--models", action="store_true")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    BUILD = os.path.abspath(args.build)

    cases = load_cases(args.cases, args.set, args.names)
    if not cases:
        raise SystemExit(f"no scenario in set {args.set}")
    if args.models:
        print(" ".join(sorted({model_name(case) for case in cases})))
        return 0
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, args.coverage, args.timeout),
                                 cases))

    lines = [f"{'Scenario':<28} {'Result':<6} {'Sim s':>7} {'Total s':>8}"]
    for result in results:
        lines.append(f"{result['name']:<28} {result['status']:<6} {result['sim_s']:7.1f} "
                     f"{result['time_s']:8.1f}")
        for figure in result.get("figures", []):
            lines.append(f"    {figure}")
        if result["status"] in ("FAIL", "XFAIL", "XPASS"):
            for detail in result["detail"].splitlines():
                lines.append(f"    {detail}")
            if result["expect_fail"]:
                lines.append(f"    known failure: {result['expect_fail']}")
    lines.append(f"{len(results)} scenarios in {time.time() - start:.1f} s")
    report = "\n".join(lines)
    print(report)
    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(BUILD, f"summary_{args.set}.txt"), "w") as handle:
        handle.write(report + "\n")
        json.dump(results, handle, indent=1)
    bad = [r for r in results if r["status"] in ("FAIL", "XPASS")]
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# ci.py    Check steps of the kdh block, in order
# ==============================================================================

import argparse
import filecmp
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOG_DIR = ROOT / "build" / "ci"
PENDING = ROOT / "signoff" / "pending"
PLACE_SUMMARY = ROOT / "build" / "kdh" / "reports" / "place_summary.rpt"
FINAL_SUMMARY = ROOT / "build" / "kdh" / "reports" / "final_summary.rpt"
ROUTE_DRC = ROOT / "build" / "kdh" / "reports" / "route_drc.rpt"
VERDICTS = ("SIGNOFF PARTIAL", "SIGNOFF OPEN", "SIGNOFF PASS")

MINUTE = 60
PAGE = os.sysconf("SC_PAGE_SIZE")
SAMPLE_SECONDS = 2.0


class StepFailed(Exception):
    pass


# ------------------------------------------------------------------------------
# Memory of a step
# ------------------------------------------------------------------------------

# Each command runs in a session of its own, so the resident memory of a step
# is the sum over the processes of that session. Pages shared between them
# count once for each, so the figure errs high.
peak_bytes = 0


def session_bytes(session):
    total = 0
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            with open(f"/proc/{entry.name}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        if int(fields[3]) == session:
            total += int(fields[21]) * PAGE
    return total


def watch_memory(session, done):
    global peak_bytes
    while not done.wait(SAMPLE_SECONDS):
        peak_bytes = max(peak_bytes, session_bytes(session))


# ------------------------------------------------------------------------------
# Running commands
# ------------------------------------------------------------------------------

def run(command, log, timeout):
    """Run a shell command into the log and return its output."""
    log.write(f"$ {command}\n")
    log.flush()
    process = subprocess.Popen(
        command, shell=True, executable="/bin/bash", cwd=ROOT,
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
        stdin=subprocess.DEVNULL, start_new_session=True, text=True,
        errors="replace")
    done = threading.Event()
    watcher = threading.Thread(target=watch_memory, args=(process.pid, done), daemon=True)
    watcher.start()
    try:
        return finish(process, command, log, timeout)
    finally:
        done.set()
        watcher.join()


def finish(process, command, log, timeout):
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        # The whole process group goes, since make and the tools fork.
        os.killpg(process.pid, signal.SIGTERM)
        try:
            output, _ = process.communicate(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
        log.write(output.rstrip("\n") + "\n")
        raise StepFailed(f"timed out after {timeout} s")
    log.write(output.rstrip("\n") + "\n")
    log.write(f"exit {process.returncode}\n")
    if process.returncode == 127:
        raise StepFailed("command not found")
    return process.returncode, output


def plain(command):
    def step(log, timeout):
        status, _ = run(command, log, timeout)
        if status != 0:
            raise StepFailed(f"exit {status}")
        return ""
    return step


def signoff(command):
    def step(log, timeout):
        status, output = run(command, log, timeout)
        lines = output.strip().splitlines()
        verdict = lines[-1].strip() if lines else ""
        if status != 0:
            raise StepFailed(f"exit {status}, {verdict or 'no verdict'}")
        if not verdict.startswith(VERDICTS):
            raise StepFailed(f"verdict '{verdict}'")
        return verdict
    return step


# ------------------------------------------------------------------------------
# Open items
# ------------------------------------------------------------------------------

def pending_rows():
    """Rows of signoff/pending as (key, reason)."""
    rows = []
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            rows.append((key, reason.strip()))
    return rows


def own_rows(key):
    return [reason for name, reason in pending_rows() if name == key]


def failing_items(output):
    """Items a check script reports as FAIL, or its summary if it has none."""
    items = re.findall(r"^FAIL\s+(\w+)\s", output, re.MULTILINE)
    if items:
        return items
    return re.findall(r"^FAIL:\s*(.*)$", output, re.MULTILINE) or ["no FAIL line"]


# The check scripts print no figure line, so no row can cover their misses.
def check_script(script, arguments):
    key = Path(script).stem

    def step(log, timeout):
        status, output = run(f"python3 {script} {arguments}", log, timeout)
        rows = own_rows(key)
        if status == 0:
            return f"note: signoff/pending row '{key}' covers nothing" if rows else ""
        raise StepFailed(f"exit {status}: {'; '.join(failing_items(output))}")
    return step


# ------------------------------------------------------------------------------
# Steps of their own
# ------------------------------------------------------------------------------

HAND_WRITTEN = {"hold_buffers"}


def cases(log, timeout):
    """Regenerate the cases in a copy of the tree and compare with HEAD."""
    with tempfile.TemporaryDirectory(prefix="kdh-cases-") as scratch:
        scratch = Path(scratch)
        tree = scratch / "tree"
        committed = scratch / "committed"
        shutil.copytree(ROOT, tree, symlinks=True,
                        ignore=shutil.ignore_patterns("build", ".git", "__pycache__", "cases"))
        (tree / "tests" / "cases").mkdir(parents=True)
        committed.mkdir()

        status, _ = run(f"git archive HEAD tests/cases | tar -x -C {committed}", log, timeout)
        if status != 0:
            raise StepFailed("committed tests/cases not readable")
        status, _ = run(f"cd {tree} && python3 scripts/gen_cases.py", log, timeout)
        if status != 0:
            raise StepFailed(f"gen_cases.py exit {status}")

        old_dir = committed / "tests" / "cases"
        new_dir = tree / "tests" / "cases"
        old = {p.relative_to(old_dir) for p in old_dir.rglob("*") if p.is_file()}
        new = {p.relative_to(new_dir) for p in new_dir.rglob("*") if p.is_file()}

        # Loose files beside the case folders (README.md) and the netlists of
        # the hold-cell check are written by hand, not generated.
        old = {p for p in old if len(p.parts) > 1 and p.parts[0] not in HAND_WRITTEN}
        differ = sorted(str(p) for p in old & new
                        if not filecmp.cmp(old_dir / p, new_dir / p, shallow=False))
        differ += sorted(f"{p} (not committed)" for p in new - old)
        differ += sorted(f"{p} (not generated)" for p in old - new)
        for name in differ:
            log.write(f"differs: {name}\n")
        if differ:
            raise StepFailed(f"{len(differ)} case files differ, first {differ[0]}")
        return f"{len(new)} case files as committed"


# A row covers a miss of an own check only when the check ran to its verdict
# line without an error line, printed its figure, and that figure is at or
# under the one the row lists in the same form (clock_balance_ps 11.8). A
# check that could not run, or one without a figure here, fails whatever the
# rows say.
FIGURES = {
    "clock_balance":         "clock_balance_ps",
    "signoff_clock_balance": "clock_balance_ps",
    "eco_clock_balance":     "clock_balance_ps",
    "hold_buffers":          "hold_cells_max",
    "eco_hold_buffers":      "hold_cells_max",
}
NUMBER = r"(\d+(?:\.\d+)?)"


def judged_miss(key, rows, lines, status):
    label = FIGURES[key]
    errors = [line for line in lines if line.startswith("error:")]
    verdicts = [line for line in lines if line.startswith("verdict: FAIL")]
    figures = [float(match.group(1)) for line in lines
               if (match := re.fullmatch(rf"{label}\s+{NUMBER}", line))]
    if errors:
        raise StepFailed(f"exit {status}, check did not run: {errors[0]}")
    if len(verdicts) != 1 or len(figures) != 1:
        raise StepFailed(f"exit {status}, check did not run: {len(verdicts)} verdict "
                         f"and {len(figures)} {label} lines, last '{lines[-1] if lines else 'no output'}'")

    figure = figures[0]
    listed = [float(match.group(1)) for reason in rows
              if (match := re.search(rf"\b{label} {NUMBER}\b", reason))]
    if not rows:
        raise StepFailed(f"exit {status}: {label} {figure:g}, {verdicts[0]}")
    if not listed:
        raise StepFailed(f"{label} {figure:g}: the row under {key} lists no {label}")
    if figure > max(listed):
        raise StepFailed(f"{label} {figure:g} over the listed {max(listed):g}: {verdicts[0]}")
    return f"expected miss: {label} {figure:g} within the listed {max(listed):g}  {key}"


def own_make(key, target):
    """A make target of an own check; a miss passes only within its row's figure."""
    def step(log, timeout):
        status, output = run(f"make --no-print-directory {target}", log, timeout)
        rows = own_rows(key)
        lines = [line.strip() for line in output.splitlines() if line.strip()]
        last = lines[-1] if lines else "no output"
        if status == 0:
            return f"note: signoff/pending row '{key}' covers nothing" if rows else last
        if key in FIGURES:
            return judged_miss(key, rows, lines, status)
        shown = [line for line in lines if line.startswith(("error:", "verdict: FAIL"))]
        detail = shown[0] if shown else last
        if rows:
            raise StepFailed(f"exit {status}: {detail}; no row can cover a miss of {key}")
        raise StepFailed(f"exit {status}: {detail}")
    return step


def fails_with(target, message):
    """A make target run on a planted fault, which must fail with the message."""
    def step(log, timeout):
        status, output = run(f"make --no-print-directory {target}", log, timeout)
        if status == 0:
            raise StepFailed("passed on the planted fault")
        if message not in output:
            raise StepFailed(f"exit {status} without '{message}'")
        return f"failed as planted: {message}"
    return step


def summary_figure(path, label):
    match = re.search(rf"^{re.escape(label)}\s+(-?[\d.]+)", path.read_text(), re.MULTILINE)
    if not match:
        raise StepFailed(f"no '{label}' in {path.relative_to(ROOT)}")
    return float(match.group(1))


def final_slack(log, timeout):
    """Setup at SS and hold at both corners of the routed layout."""
    log.write(f"reading {FINAL_SUMMARY}\n")
    if not FINAL_SUMMARY.exists():
        raise StepFailed(f"{FINAL_SUMMARY.relative_to(ROOT)} missing")
    figures = {
        "final_setup": summary_figure(FINAL_SUMMARY, "Setup WNS, slow (ps)"),
        "final_hold": min(summary_figure(FINAL_SUMMARY, "Hold WNS, slow (ps)"),
                          summary_figure(FINAL_SUMMARY, "Hold WNS, fast (ps)")),
    }
    notes = []
    for key, value in figures.items():
        log.write(f"{key} {value} ps\n")
        rows = own_rows(key)
        if value >= 0:
            if rows:
                notes.append(f"note: signoff/pending row '{key}' covers nothing")
            continue
        if not rows:
            raise StepFailed(f"{key} {value} ps, not listed in signoff/pending")
        notes.append(f"expected miss: {key} {value} ps")
    return "; ".join(notes) or "setup and hold met"


def route_drc(log, timeout):
    """Violations the router left, from its last report."""
    log.write(f"reading {ROUTE_DRC}\n")
    if not ROUTE_DRC.exists():
        raise StepFailed(f"{ROUTE_DRC.relative_to(ROOT)} missing")
    count = len(re.findall(r"^\s*violation type:", ROUTE_DRC.read_text(), re.MULTILINE))
    log.write(f"{count} violations\n")
    if count == 0:
        return "no router DRC violations"
    rows = own_rows("route_drc")
    if rows:
        return f"expected miss: {count} violations  {rows[0]}"
    raise StepFailed(f"{count} router DRC violations")


def equiv_command():
    makefile = (ROOT / "Makefile").read_text() if (ROOT / "Makefile").exists() else ""
    if re.search(r"^\s*-?include\s+.*tools/equiv\.mk", makefile, re.MULTILINE):
        return "make equiv"
    return "make -f Makefile -f tools/equiv.mk equiv"


# ------------------------------------------------------------------------------
# Step list
# ------------------------------------------------------------------------------

STEPS = [
    ("model", 10, plain("python3 -m pytest -q tests/test_model.py")),
    ("cases", 10, cases),
    ("function", 120, signoff("signoff run signoff/kdh.toml --only lock,design,bench,mutants,coverage "
                             "-j 4 --out build/signoff/ci-function")),
    ("eco_function", 10, signoff("make --no-print-directory eco-src && signoff run signoff/kdh_eco.toml "
                                 "--only lock,design,bench,coverage -j 4 --out build/eco_func/ci-signoff")),
    ("eco_idle_check", 10, own_make("eco_idle_check", "eco-src && make --no-print-directory idle-check "
                                    "IDLE_CHECK_DESIGN=eco/design.json IDLE_CHECK_OUT=build/eco/idle_check")),
    ("eco_idle_fault", 5, fails_with("eco-src && make --no-print-directory idle-check "
                                     "IDLE_CHECK_DESIGN=eco/design.json IDLE_CHECK_OUT=build/eco/idle_fault "
                                     "IDLE_CHECK_FAULT=tests/faults/idle_prologue_empty.patch IDLE_CHECK_RUNS=frames",
                                     "front idle would follow the prologue term")),
    ("flow", 90, plain("make gds")),
    ("early", 10, signoff("signoff run signoff/kdh.toml --early build/kdh/placed.def "
                          "--out build/signoff/ci-early")),
    ("route_drc", 5, route_drc),
    ("final_slack", 5, final_slack),
    ("equiv", 30, plain(equiv_command() + " EQUIV_NETLIST=build/kdh/synth.v && "
                        "make equiv-layout EQUIV_NETLIST=build/kdh/final.v")),
    ("utilization", 10, check_script("scripts/check_utilization.py", "build/kdh/floorplan.def")),
    ("slvt", 10, check_script("scripts/check_slvt.py", "build/kdh/final.def")),
    ("m7", 10, check_script("scripts/check_m7_tracks.py", "build/kdh/final.def")),
    ("floorplan", 10, check_script("scripts/check_floorplan.py",
                                   "--placed build/kdh/final.def --floorplan build/kdh/floorplan.def")),
    ("scan_shift", 15, own_make("scan_shift", "scan-shift NETLIST=build/kdh/final.v")),
    ("xprop", 10, own_make("xprop", "xprop")),
    ("unit_check", 10, own_make("unit_check", "unit-check")),
    ("operand_latency", 10, own_make("operand_latency", "check-operand-latency")),
    ("requant_slack", 10, own_make("requant_slack", "check-requant-slack")),
    ("hold_buffers", 15, own_make("hold_buffers", "check-hold-buffers")),
    ("clock_balance", 15, own_make("clock_balance", "check-clock-balance")),
]

# make signoff runs the whole sign-off with the release bars in place of the
# function step. A release compares the figures with runs/signoff.csv, which
# a run of its own records (signoff run ... --record). The hand-off comes
# first, since sign-off holds the committed pin order to the built one.
WHOLE_SIGNOFF = [
    ("handoff", 30, plain("make handoff")),
    ("signoff", 240, signoff("signoff run signoff/kdh.toml -j 4 --release")),
]

# The rounding ECO on the frozen database, its hand-off, its sign-off and the
# own checks on its layout. The reserves of the requantizer stages are spent by the round
# logic, so on the ECO both stages need only meet setup.
ECO = "build/eco/kdh"
ECO_RTL = "build/eco/src/rtl"
ECO_STEPS = [
    ("eco", 60, plain("make eco")),
    ("handoff_eco", 30, plain("make handoff-eco")),
    ("eco_signoff", 240, signoff("signoff run signoff/kdh_eco.toml -j 4 --release")),
    ("eco_frozen", 5, plain("make eco-frozen")),
    ("eco_equiv", 30, plain("make eco-equiv")),
    ("eco_slvt", 10, check_script("scripts/check_slvt.py", f"{ECO}/final.def")),
    ("eco_m7", 10, check_script("scripts/check_m7_tracks.py", f"{ECO}/final.def")),
    ("eco_scan_shift", 15, own_make("eco_scan_shift", f"scan-shift NETLIST={ECO}/final.v SCAN_BUILD=build/eco/scan")),
    ("eco_xprop", 10, own_make("eco_xprop", f"xprop XPROP_OUT=build/eco/xprop "
                               f"XPROP_SWAP='{ECO_RTL}/kdh_lane.sv {ECO_RTL}/kdh_lanes.sv' "
                               f"XPROP_ADD={ECO_RTL}/kdh_rounding.sv")),
    ("eco_unit_check", 10, own_make("eco_unit_check", "unit-check UNIT_CHECK_DESIGN=eco/design.json "
                                    "UNIT_CHECK_OUT=build/eco/unit_check")),
    ("eco_operand_latency", 10, own_make("eco_operand_latency",
                                         f"check-operand-latency OPERAND_NETLIST={ECO}/final.v")),
    ("eco_requant_slack", 10, own_make("eco_requant_slack",
                                       f"check-requant-slack CHECKS_DIR={ECO}/checks REQUANT_DB={ECO}/final.odb "
                                       f"REQUANT_SPEF={ECO}/final.spef "
                                       f"REQUANT_LIMITS='--shifted-limit 0 --result-limit 0'")),
    ("eco_hold_buffers", 15, own_make("eco_hold_buffers", f"check-hold-buffers CHECKS_DIR={ECO}/checks "
                                      f"HOLD_DBS={ECO}/final.odb")),
    ("eco_clock_balance", 15, own_make("eco_clock_balance", f"check-clock-balance CHECKS_DIR={ECO}/checks "
                                       f"BALANCE_DB={ECO}/final.odb "
                                       "BALANCE_SPEF_SS=build/signoff/kdh_eco/parasitics/SS.spef "
                                       "BALANCE_SPEF_FF=build/signoff/kdh_eco/parasitics/FF.spef")),
]

# make signoff judges the clock balance on sign-off's extraction of each
# corner under a key of its own, which no row covers.
SIGNOFF_BALANCE = ("signoff_clock_balance", 15, own_make("signoff_clock_balance", "check-clock-balance "
                   "BALANCE_SPEF_SS=build/signoff/kdh/parasitics/SS.spef "
                   "BALANCE_SPEF_FF=build/signoff/kdh/parasitics/FF.spef"))

NAMES = ([name for name, _, _ in STEPS] + [SIGNOFF_BALANCE[0]] + [name for name, _, _ in WHOLE_SIGNOFF]
         + [name for name, _, _ in ECO_STEPS])
AFTER_FLOW = NAMES[NAMES.index("flow") + 1:]


def name_list(text):
    names = [name for name in text.split(",") if name]
    unknown = [name for name in names if name not in NAMES]
    if unknown:
        raise argparse.ArgumentTypeError(f"no step {', '.join(unknown)}; steps: {' '.join(NAMES)}")
    return names


def timeout_override(text):
    name, _, seconds = text.partition("=")
    if name not in NAMES or not seconds.isdigit():
        raise argparse.ArgumentTypeError(f"expected STEP=SECONDS, got {text}")
    return name, int(seconds)


def main():
    parser = argparse.ArgumentParser(description="Run the check steps of the kdh block.")
    parser.add_argument("--only", type=name_list, help="steps to run, with commas between them")
    parser.add_argument("--skip", type=name_list, default=[], help="steps not to run")
    parser.add_argument("--timeout", type=timeout_override, action="append", default=[],
                        metavar="STEP=SECONDS", help="another time-out for a step")
    parser.add_argument("--list", action="store_true", help="print the steps and stop")
    parser.add_argument("--signoff", action="store_true",
                        help="run the whole sign-off of both databases in place of the function steps")
    args = parser.parse_args()

    # The whole sign-off reads the routed layout, so it follows the flow, and
    # the clock balance then reads its extraction of each corner.
    steps = STEPS
    if args.signoff:
        steps = []
        for step in STEPS:
            if step[0] == "clock_balance":
                step = SIGNOFF_BALANCE
            if step[0] not in ("function", "eco_function", "early"):
                steps.append(step)
            if step[0] == "flow":
                steps.extend(WHOLE_SIGNOFF)
        steps.extend(ECO_STEPS)
    limits = {name: minutes * MINUTE for name, minutes, _ in steps + WHOLE_SIGNOFF + ECO_STEPS}
    limits.update(dict(args.timeout))
    if args.list:
        for name, _, _ in steps:
            print(f"{name:<16} {limits[name]:>5} s")
        return 0

    LOG_DIR.mkdir(parents=True, exist_ok=True)
    chosen = [name for name in (args.only or [step[0] for step in steps]) if name not in args.skip]
    passed = failed = skipped = 0
    flow_failed = False

    global peak_bytes
    times = open(LOG_DIR / "steps.tsv", "w")
    times.write("step\tresult\tseconds\tpeak_gb\n")
    for name, _, action in steps:
        if name not in chosen:
            skipped += 1
            print(f"SKIP  {name:<16}", flush=True)
            continue

        peak_bytes = 0
        start = time.monotonic()
        with open(LOG_DIR / f"{name}.log", "w") as log:
            try:
                # Steps after flow read its layout, so they fail with it.
                if flow_failed and name in AFTER_FLOW:
                    raise StepFailed("flow failed")
                detail = action(log, limits[name])
                result = "PASS"
            except StepFailed as error:
                detail = str(error)
                result = "FAIL"
            except Exception as error:
                detail = f"{type(error).__name__}: {error}"
                result = "FAIL"
            log.write(f"{result} {detail}\n")
        seconds = time.monotonic() - start

        if result == "PASS":
            passed += 1
        else:
            failed += 1
            flow_failed = flow_failed or name == "flow"
        suffix = f"  {detail}" if detail else ""
        peak = peak_bytes / 1e9
        print(f"{result}  {name:<16} {seconds:7.1f} s {peak:5.1f} GB{suffix}", flush=True)
        times.write(f"{name}\t{result}\t{seconds:.1f}\t{peak:.2f}\n")
        times.flush()

    times.close()
    closing = f"{passed} passed, {failed} failed"
    if skipped:
        closing += f", {skipped} skipped"
    print(closing)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# xprop.py    Four-state simulation of the RTL after reset
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tb" / "xprop" / "kdh_xprop_tb.sv"
TOP = "kdh_xprop_tb"
DONE_LINE = re.compile(r"^xprop: \d+ clk cycles checked, no unknown control output$", re.M)
CELL_NAME = re.compile(r"^\s*(\w+_ASAP7_75t_[RLS]\w*)\s", re.M)
TIMEOUT_S = 600


class XpropError(Exception):
    pass


# ------------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------------

def design_files(swaps, additions):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    files += sorted((ROOT / "rtl" / "macros").glob("*.sv"))

    by_name = {path.name: path for path in files}
    for swap in swaps:
        swap = Path(swap).resolve()
        if swap.name not in by_name:
            raise XpropError(f"{swap} replaces no design file of that name")
        files[files.index(by_name[swap.name])] = swap
    for addition in additions:
        addition = Path(addition).resolve()
        if addition.name in by_name:
            raise XpropError(f"{addition} is a design file already; give it as --swap")
        files.insert(len(design["files"]), addition)

    for path in files:
        if not path.is_file():
            raise XpropError(f"{path} is missing")
    return files


# Kit cells that the RTL instantiates, each from the sequential-cell model
# that defines it
def cell_models(files):
    cells = set()
    for path in files:
        cells.update(CELL_NAME.findall(path.read_text()))
    if not cells:
        return []

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise XpropError(f"FLOW_HOME is not set, and the RTL instantiates {sorted(cells)}")
    models = sorted(path for path in Path(flow_home, "platforms", "asap7", "verilog", "stdcell").glob("*.v")
                    if "RVT" in path.name)

    chosen = []
    for cell in sorted(cells):
        pattern = re.compile(rf"^\s*module\s+{cell}\b", re.M)
        found = [model for model in models if pattern.search(model.read_text(errors="replace"))]
        if not found:
            raise XpropError(f"no RVT cell model under {flow_home} defines {cell}")
        if found[0] not in chosen:
            chosen.append(found[0])
    return chosen


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def simulate(command, file_list, seed, log):
    if not command.strip():
        raise XpropError("XPROP_SIM is empty or not set (tools/bench.mk sets it)")
    words = [word.format(files=file_list, top=TOP, seed=seed) for word in shlex.split(command)]
    print("run:", " ".join(shlex.quote(word) for word in words))
    try:
        result = subprocess.run(words, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise XpropError(f"simulator not found: {words[0]}")
    except subprocess.TimeoutExpired:
        raise XpropError(f"simulation still running after {TIMEOUT_S} s")
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of kdh from an unknown start")
    parser.add_argument("--out", default="build/xprop", help="folder for the file list and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap", action="append", default=[],
                        help="a file that replaces the design file of the same name")
    parser.add_argument("--add", action="append", default=[],
                        help="a file that the design gains")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    log = out / "xprop.log"
    if log.exists():
        log.unlink()

    try:
        files = design_files(args.swap, args.add)
        files += cell_models(files)
        files.append(HARNESS)
        file_list = out / "files.f"
        file_list.write_text("".join(f"{path}\n" for path in files))

        code, text = simulate(os.environ.get("XPROP_SIM", ""), str(file_list), args.seed, log)
        unknown = [line for line in text.splitlines() if " is " in line and "cycles into the check" in line]
        for line in unknown[:20]:
            print(line)
        print(f"simulator exit {code}, log {log}")
        if code != 0:
            raise XpropError(f"simulator exited {code}")
        if unknown:
            raise XpropError(f"{len(unknown)} unknown control outputs reported")
        if not DONE_LINE.search(text):
            raise XpropError("the harness did not report a finished check")
    except XpropError as error:
        print(f"xprop: {error}")
        print("XPROP FAIL")
        return 1

    print(DONE_LINE.search(text).group(0))
    print("XPROP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
